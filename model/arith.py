# -----------------------------------------------------------------------------
# arith.py
# Integer helpers and the CORDIC angle
# -----------------------------------------------------------------------------

import numpy as np

ANGLE_TABLE = (8192, 4836, 2555, 1297, 651, 326, 163, 81, 41, 20, 10, 5, 3, 1)


def saturate(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    if isinstance(value, np.ndarray):
        return np.clip(value, low, high)
    return max(low, min(high, value))


def sat14(value):
    return saturate(value, 14)


def sat16(value):
    return saturate(value, 16)


def wrap_signed(value, bits):
    value &= (1 << bits) - 1
    if value >= 1 << (bits - 1):
        value -= 1 << bits
    return value


def to_unsigned(value, bits):
    return int(value) & ((1 << bits) - 1)


def angle(x, y):
    x = int(x)
    y = int(y)
    if x == 0 and y == 0:
        return 0

    # Left half plane
    accumulated = 0
    if x < 0:
        x = -x
        y = -y
        accumulated = 32768

    # Vectoring rotations
    for i, step in enumerate(ANGLE_TABLE):
        if y >= 0:
            x, y, accumulated = x + (y >> i), y - (x >> i), accumulated + step
        else:
            x, y, accumulated = x - (y >> i), y + (x >> i), accumulated - step

    return wrap_signed(accumulated, 16)

