# -----------------------------------------------------------------------------
# search.py
# Sign correlation, header lock and frequency offset
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from arith import angle, complex_product, wrap_signed
from pn import MODES, PN595, SEARCH_LENGTH

SEARCH, CONFIRM, LOCK = "search", "confirm", "lock"
MISS_LIMIT = 4
SPLIT = 128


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
    correlation: dict = field(default_factory=dict)

    def value(self, n):
        if n < 0:
            return 1, 1
        return int(self.sign_i[n]), int(self.sign_q[n])


def sign_stream(samples_i, samples_q):
    sign_i = np.where(np.asarray(samples_i) < 0, -1, 1).astype(np.int64)
    sign_q = np.where(np.asarray(samples_q) < 0, -1, 1).astype(np.int64)
    stream = SignStream(sign_i, sign_q)

    # Correlations over the delay line
    count = len(sign_i)
    fill = np.ones(SEARCH_LENGTH - 1, dtype=np.int64)
    padded_i = np.concatenate([fill, sign_i])
    padded_q = np.concatenate([fill, sign_q])
    for mode in MODES:
        reference = mode.search_chips
        parts = {}
        for name, low, high in (("full", 0, SEARCH_LENGTH), ("first", 0, SPLIT), ("second", SPLIT, SEARCH_LENGTH)):
            segment = reference[low:high]
            real = np.correlate(padded_i[low:], segment, "valid")[:count]
            imag = np.correlate(padded_q[low:], segment, "valid")[:count]
            parts[name] = (real.astype(np.int64), imag.astype(np.int64))
        real, imag = parts["full"]
        parts["metric"] = np.abs(real) + np.abs(imag)
        stream.correlation[mode.code] = parts
    return stream


def best_of_three(metric, center):
    candidates = [center - 1, center, center + 1]
    values = [int(metric[n]) for n in candidates]
    peak = max(values)
    return candidates[values.index(peak)], peak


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
            best = None
            for candidate in MODES:
                value = int(stream.correlation[candidate.code]["metric"][n])
                if value >= threshold and (best is None or value > best[0]):
                    best = (value, candidate)
            if best is not None:
                mode = best[1]
                peak = n
                state = CONFIRM
            continue

        metric = stream.correlation[mode.code]["metric"]
        expected = peak + mode.frame_length

        # Confirm
        if state == CONFIRM:
            if n == expected + 1:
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

def cfo_from_extension(stream, event):
    mode = event.mode
    end = event.header_start + mode.header_length
    if end - 1 >= len(stream.sign_i):
        return None
    real = 0
    imag = 0
    for n in range(end - mode.cfo_window, end):
        a_re, a_im = stream.value(n)
        b_re, b_im = stream.value(n - mode.period)
        product_re, product_im = complex_product(a_re, a_im, b_re, b_im, conjugate_b=True)
        real += product_re
        imag += product_im
    phase = angle(real, imag)
    return (phase * mode.cfo_factor) >> 16


def correlation_at(stream, mode, n, part):
    real, imag = stream.correlation[mode.code][part]
    return int(real[n]), int(imag[n])


def cfo_from_headers(stream, event, previous):
    first_re, first_im = correlation_at(stream, PN595, event.peak, "first")
    second_re, second_im = correlation_at(stream, PN595, event.peak, "second")
    coarse_phase = angle(*complex_product(second_re, second_im, first_re, first_im, conjugate_b=True))
    coarse = coarse_phase >> 3
    if previous is None:
        return coarse

    # Fine phase across one frame
    now_re, now_im = correlation_at(stream, PN595, event.peak, "full")
    then_re, then_im = correlation_at(stream, PN595, previous.peak, "full")
    fine_phase = angle(*complex_product(now_re, now_im, then_re, then_im, conjugate_b=True))
    predicted = ((coarse * PN595.frame_length) >> 4) & 0xFFFF
    residual = wrap_signed(fine_phase - predicted, 16)
    return coarse + ((residual * 240) >> 16)


def cfo_sequence(stream, events):
    values = []
    previous_hit = None
    for event in events:
        if event.first:
            previous_hit = None
        if event.mode.cyclic:
            value = cfo_from_extension(stream, event)
        elif event.hit:
            value = cfo_from_headers(stream, event, previous_hit)
        else:
            value = None
        if value is not None:
            values.append(value)
        previous_hit = event if event.hit else None
    return values
