# -----------------------------------------------------------------------------
# combine.py
# Maximum-ratio combining with a block exponent
# -----------------------------------------------------------------------------

OUTPUT_BITS = 15


def combine_carrier(ya_i, ya_q, ha_i, ha_q, yb_i, yb_q, hb_i, hb_q):
    # conj(H) * Y per branch
    real = ha_i * ya_i + ha_q * ya_q + hb_i * yb_i + hb_q * yb_q
    imag = ha_i * ya_q - ha_q * ya_i + hb_i * yb_q - hb_q * yb_i
    power = ha_i * ha_i + ha_q * ha_q + hb_i * hb_i + hb_q * hb_q

    # Block exponent
    largest = max(abs(real), abs(imag), power)
    exponent = max(0, largest.bit_length() - OUTPUT_BITS)
    return real >> exponent, imag >> exponent, power >> exponent, exponent


def combine(carriers):
    return [combine_carrier(*(int(value) for value in carrier)) for carrier in carriers]
