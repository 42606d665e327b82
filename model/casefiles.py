# -----------------------------------------------------------------------------
# casefiles.py
# Hex vector files of one test case
# -----------------------------------------------------------------------------

import os

from arith import to_unsigned
from block import drain_cycles, eq_word, fft_word

INFO_WORDS = 14
CONTROL_DEFAULT = 0x7
CONTROL_NO_SPILL = 0x3


def write_hex(path, values, bits):
    digits = (bits + 3) // 4
    with open(path, "w") as handle:
        for value in values:
            handle.write(f"{value:0{digits}x}\n")


def read_hex(path):
    if not os.path.exists(path):
        return []
    with open(path) as handle:
        return [int(line, 16) for line in handle if line.strip()]


def signed_field(word, low, bits):
    value = (word >> low) & ((1 << bits) - 1)
    return value - (1 << bits) if value >> (bits - 1) else value


# ---- Stimulus ----

def sample_word(a_i, a_q, b_i, b_q):
    return (to_unsigned(a_i, 12) << 36) | (to_unsigned(a_q, 12) << 24) | (to_unsigned(b_i, 12) << 12) | to_unsigned(b_q, 12)


def carrier_word(carrier):
    word = 0
    for value in carrier:
        word = (word << 16) | to_unsigned(value, 16)
    return word


def read_samples(case_dir):
    return [[signed_field(word, low, 12) for low in (36, 24, 12, 0)]
            for word in read_hex(os.path.join(case_dir, "input.hex"))]


def read_carriers(case_dir):
    return [[signed_field(word, low, 16) for low in range(112, -1, -16)]
            for word in read_hex(os.path.join(case_dir, "fft_in.hex"))]


def write_stimulus(case_dir, samples, carriers):
    os.makedirs(case_dir, exist_ok=True)
    write_hex(os.path.join(case_dir, "input.hex"), [sample_word(*sample) for sample in samples], 48)
    write_hex(os.path.join(case_dir, "fft_in.hex"), [carrier_word(carrier) for carrier in carriers], 128)


# ---- Expected results ----

def expected_files(result, sample_count, carrier_count, burst_start, threshold, spill_enable=True):
    main_a, main_b = result.main_taps
    info = [sample_count, carrier_count, burst_start, len(result.fft_out), len(result.cfo),
            len(result.timing[0]), len(result.timing[1]), result.mode_code, main_a, main_b,
            len(result.frames), drain_cycles(result, sample_count, carrier_count, burst_start), threshold,
            CONTROL_DEFAULT if spill_enable else CONTROL_NO_SPILL]
    return {
        "info.hex": ([to_unsigned(word, 32) for word in info], 32),
        "expect_eq.hex": ([eq_word(*value) for value in result.eq], 53),
        "expect_fft.hex": ([fft_word(*value) for value in result.fft_out], 35),
        "expect_cfo.hex": ([to_unsigned(value, 16) for value in result.cfo], 16),
        "expect_timing_a.hex": ([to_unsigned(value, 4) for value in result.timing[0]], 4),
        "expect_timing_b.hex": ([to_unsigned(value, 4) for value in result.timing[1]], 4),
    }


# ---- Transmitted frames ----

CHANNEL_SCALE = 1 << 14


def complex_word(value):
    return (to_unsigned(int(round(value.real)), 16) << 16) | to_unsigned(int(round(value.imag)), 16)


def write_truth(case_dir, mode_code, cfo, header_starts, bodies=None, channels=None):
    body_count = len(bodies) if bodies is not None else 0
    path_counts = [len(channel.delays) for channel in channels] if channels is not None else [0, 0]
    words = [mode_code, to_unsigned(cfo, 32), len(header_starts), body_count] + path_counts
    words += [to_unsigned(start, 32) for start in header_starts]
    write_hex(os.path.join(case_dir, "transmit.hex"), words, 32)
    if bodies is not None:
        write_hex(os.path.join(case_dir, "bodies.hex"), [complex_word(value) for body in bodies for value in body], 32)
    if channels is not None:
        for name, channel in zip(("channel_a.hex", "channel_b.hex"), channels):
            taps = [(int(delay) << 32) | complex_word(gain * CHANNEL_SCALE)
                    for delay, gain in zip(channel.delays, channel.gains)]
            write_hex(os.path.join(case_dir, name), taps, 48)


def write_expected(case_dir, files):
    for name, (values, bits) in files.items():
        write_hex(os.path.join(case_dir, name), values, bits)


def compare_expected(case_dir, files):
    differences = []
    for name, (values, _) in files.items():
        stored = read_hex(os.path.join(case_dir, name))
        if stored != values:
            first = next((i for i, (a, b) in enumerate(zip(stored, values)) if a != b), min(len(stored), len(values)))
            differences.append(f"{name}: {len(stored)} stored, {len(values)} computed, first difference at line {first + 1}")
    return differences
