# -----------------------------------------------------------------------------
# pn.py
# PN sequences, header tables and mode constants
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

BODY_LENGTH = 3780
HEADER_AMPLITUDE = 512
SEARCH_LENGTH = 255
BUFFER_SAMPLES = 8192


def m_sequence(order, feedback_taps):
    length = (1 << order) - 1
    bits = [0] * (order - 1) + [1]
    while len(bits) < length:
        n = len(bits) - order
        bit = 0
        for tap in feedback_taps:
            bit ^= bits[n + tap]
        bits.append(bit)
    return np.array(bits, dtype=np.int64)


M255 = m_sequence(8, (4, 3, 2, 0))
M511 = m_sequence(9, (4, 0))
M1023 = m_sequence(10, (3, 0))


def chips(bits):
    return 1 - 2 * np.asarray(bits, dtype=np.int64)


@dataclass(frozen=True)
class Mode:
    code: int
    name: str
    header_length: int
    frame_length: int
    core_start: int
    period: int
    cfo_first: tuple
    cfo_second: tuple
    cfo_factor: int
    cyclic: bool
    lags: int
    valid_taps: int
    shift: int
    linear_length: int
    search_sequence: np.ndarray
    header_bits: np.ndarray
    early_lags: int = 0

    @property
    def header_chips(self):
        return chips(self.header_bits)

    @property
    def search_chips(self):
        return chips(self.search_sequence[:SEARCH_LENGTH])

    @property
    def estimate_chips(self):
        if self.cyclic:
            return self.header_chips[self.core_start:self.core_start + self.period]
        return self.header_chips[:self.linear_length]

    # First chip of the window of the early lags, which ends with the header
    @property
    def end_chip(self):
        return self.header_length - self.linear_length

    @property
    def end_chips(self):
        return self.header_chips[self.end_chip:self.header_length]

    # The early lags take rounds of their own, since their window starts 339 chips later
    def estimate_rounds(self, lanes):
        return -(-self.early_lags // lanes) - (-self.lags // lanes)

    def estimate_cycles(self, lanes):
        rounds = self.estimate_rounds(lanes)
        if self.cyclic:
            return rounds * self.period
        return rounds * (self.linear_length + lanes - 1)


def cyclic_header(sequence, length, core_start):
    period = len(sequence)
    return np.array([sequence[(i - core_start) % period] for i in range(length)], dtype=np.int64)


PN420 = Mode(code=0, name="PN420", header_length=420, frame_length=420 + BODY_LENGTH,
             core_start=82, period=255, cfo_first=(82, 337), cfo_second=(165, 420), cfo_factor=12634, cyclic=True,
             lags=256, valid_taps=255, shift=4, linear_length=0,
             search_sequence=M255, header_bits=cyclic_header(M255, 420, 82))

PN595 = Mode(code=1, name="PN595", header_length=595, frame_length=595 + BODY_LENGTH,
             core_start=0, period=0, cfo_first=(0, 297), cfo_second=(298, 595), cfo_factor=3519, cyclic=False,
             lags=256, valid_taps=256, shift=4, linear_length=256,
             search_sequence=M1023, header_bits=M1023[:595].copy(), early_lags=255)

PN945 = Mode(code=2, name="PN945", header_length=945, frame_length=945 + BODY_LENGTH,
             core_start=217, period=511, cfo_first=(217, 728), cfo_second=(434, 945), cfo_factor=4832, cyclic=True,
             lags=512, valid_taps=511, shift=5, linear_length=0,
             search_sequence=M511, header_bits=cyclic_header(M511, 945, 217))

MODES = (PN420, PN595, PN945)
MODE_BY_NAME = {mode.name: mode for mode in MODES}
