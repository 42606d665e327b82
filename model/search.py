# -----------------------------------------------------------------------------
# search.py
# Sign correlation, header lock and frequency offset
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from arith import angle, wrap_signed
from pn import MODES, PN420, SEARCH_LENGTH

SEARCH, CONFIRM, LOCK = "search", "confirm", "lock"
MISS_LIMIT = 4
RESIDUAL_GAIN = 240


@dataclass
class HeaderEvent:
    sample: int
    mode: object
    peak: int
    header_start: int
    hit: bool
    first: bool
    timing: int = None
    lock_lost: bool = False

    @property
    def complete_sample(self):
        return self.header_start + self.mode.header_length - 1


@dataclass
class SignStream:
    sign_i: np.ndarray
    sign_q: np.ndarray
    samples_i: np.ndarray
    samples_q: np.ndarray
    correlation: dict = field(default_factory=dict)


def sign_stream(samples_i, samples_q):
    samples_i = np.asarray(samples_i, dtype=np.int64)
    samples_q = np.asarray(samples_q, dtype=np.int64)
    sign_i = np.where(samples_i < 0, -1, 1).astype(np.int64)
    sign_q = np.where(samples_q < 0, -1, 1).astype(np.int64)
    stream = SignStream(sign_i, sign_q, samples_i, samples_q)

    # Correlations over the delay line
    count = len(sign_i)
    fill = np.ones(SEARCH_LENGTH - 1, dtype=np.int64)
    padded_i = np.concatenate([fill, sign_i])
    padded_q = np.concatenate([fill, sign_q])
    for mode in MODES:
        reference = mode.search_chips
        real = np.correlate(padded_i, reference, "valid")[:count].astype(np.int64)
        imag = np.correlate(padded_q, reference, "valid")[:count].astype(np.int64)
        stream.correlation[mode.code] = {"full": (real, imag), "metric": np.abs(real) + np.abs(imag)}
    return stream


def best_of_three(metric, center):
    candidates = [center - 1, center, center + 1]
    values = [int(metric[n]) for n in candidates]
    peak = max(values)
    return candidates[values.index(peak)], peak


# Largest M at or above THR, ties to the lower code
def search_mode(stream, n, threshold):
    best = None
    for candidate in MODES:
        value = int(stream.correlation[candidate.code]["metric"][n])
        if value >= threshold and (best is None or value > best[0]):
            best = (value, candidate)
    return None if best is None else best[1]


# A look takes the best of the three samples around its own sample, as the
# window at pos + F + 1 does, and moves pos there if SEARCH would choose the
# recorded mode at that best sample. The PN420 prefix repeats the last 82 chips
# of the reference, so in PN420 a peak one period away can pass THR as well and
# the best sample must also beat M(pos).
def look(stream, mode, peak, center, threshold):
    metric = stream.correlation[mode.code]["metric"]
    best, value = best_of_three(metric, center)
    if search_mode(stream, best, threshold) is not mode:
        return peak
    if mode is PN420 and value <= int(metric[peak]):
        return peak
    return best


def detect(stream, threshold=200, enable=True):
    events = []
    state = SEARCH
    mode = None
    peak = 0
    misses = 0
    count = len(stream.sign_i)

    for n in range(count):
        if not enable:
            state = SEARCH
            continue

        # Search
        if state == SEARCH:
            found = search_mode(stream, n, threshold)
            if found is not None:
                mode = found
                peak = n
                state = CONFIRM
            continue

        metric = stream.correlation[mode.code]["metric"]
        expected = peak + mode.frame_length

        # Confirm, with looks one period away
        if state == CONFIRM:
            if mode is PN420 and n == peak + mode.period + 1:
                peak = look(stream, mode, peak, n - 1, threshold)
            elif mode.period and n == expected - mode.period + 1:
                peak = look(stream, mode, peak, n - 1, threshold)
            elif n == expected + 1:
                best, value = best_of_three(metric, expected)
                if value >= threshold:
                    peak = best
                    misses = 0
                    state = LOCK
                    events.append(make_event(n, mode, peak, hit=True, first=True))
                else:
                    state = SEARCH
            continue

        # Track
        if n == expected + 1:
            best, value = best_of_three(metric, expected)
            if value >= threshold:
                peak = best
                misses = 0
                event = make_event(n, mode, peak, hit=True, first=False)
                event.timing = best - expected
            else:
                peak = expected
                misses += 1
                event = make_event(n, mode, peak, hit=False, first=False)
                if misses == MISS_LIMIT:
                    event.lock_lost = True
                    state = SEARCH
            events.append(event)
    return events


def make_event(n, mode, peak, hit, first):
    header_start = peak - (SEARCH_LENGTH - 1) - mode.core_start
    return HeaderEvent(sample=n, mode=mode, peak=peak, header_start=header_start, hit=hit, first=first)


# ---- Frequency offset ----

def despread(stream, mode, header_start, window):
    low, high = window
    chips = mode.header_chips[low:high]
    index = header_start + np.arange(low, high)
    return int(chips @ stream.samples_i[index]), int(chips @ stream.samples_q[index])


def window_angles(stream, event):
    mode = event.mode
    if event.header_start + mode.header_length > len(stream.samples_i):
        return None
    first_re, first_im = despread(stream, mode, event.header_start, mode.cfo_first)
    second_re, second_im = despread(stream, mode, event.header_start, mode.cfo_second)
    return angle(first_re >> 1, first_im >> 1), angle(second_re >> 1, second_im >> 1)


def window_cfo(mode, angles):
    phase = wrap_signed(angles[1] - angles[0], 16)
    return (phase * mode.cfo_factor) >> 16


# The phase step between consecutive headers is the mean of the two windows' own steps.
def refine(mode, coarse, angles, previous):
    step_first = wrap_signed(angles[0] - previous[0], 16)
    step_second = wrap_signed(angles[1] - previous[1], 16)
    spread = wrap_signed(step_second - step_first, 16)
    fine_phase = wrap_signed(step_first + (spread >> 1), 16)
    predicted = ((coarse * mode.frame_length) >> 4) & 0xFFFF
    residual = wrap_signed(fine_phase - predicted, 16)
    return coarse + ((residual * RESIDUAL_GAIN) >> 16)


def cfo_sequence(stream, events):
    values = []
    previous = None
    for event in events:
        if event.first:
            previous = None
        if not event.mode.cyclic and not event.hit:
            previous = None
            continue
        angles = window_angles(stream, event)
        if angles is None:
            continue
        value = window_cfo(event.mode, angles)
        if not event.mode.cyclic:
            if previous is not None:
                value = refine(event.mode, value, angles, previous)
            previous = angles
        values.append(value)
    return values
