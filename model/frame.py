# -----------------------------------------------------------------------------
# frame.py
# Channel estimates, tail removal and spill per branch
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from arith import sat14, sat16
from pn import BODY_LENGTH

RANKED_TAPS = 32
REBUILD_SHIFT = 4
COEFFICIENT_SHIFT = 14
COEFFICIENT_LIMIT = 32767
SPILL_BLOCK = 16
SIDELOBE_PASSES = 10
SIDELOBE_BATCH = 4
BATCH_SHIFT = 2
NARROW_EARLY_LAGS = 48
WIDE_APPLY_PASSES = 2
FIRST_STOP_SHIFT = 4
LOW_STOP_SHIFT = 5
FIRST_PICKS = 32
EARLY_PICKS = 2
SIDELOBE_SHIFT = 8
EARLY_STOP_SHIFT = 3
BOUND_LAGS = 339
CHIP_SOURCE = 1024
CLEAN_START = 255


@dataclass
class BranchWork:
    mode: object
    body_start: int
    header_start: int
    first_estimate: tuple = None
    ranked: list = field(default_factory=list)
    picks: list = field(default_factory=list)
    last_lag: int = 0
    second_picks: list = field(default_factory=list)
    early_picks: list = field(default_factory=list)
    main_tap: int = 0
    top: int = 0
    clean_start: int = 0
    coefficients: list = field(default_factory=list)
    tail: tuple = None
    body: tuple = None
    second_estimate: tuple = None
    spill_tap_blocks: int = 0
    own_signal: bool = False


# ---- Estimate ----

def estimate(buffer_i, buffer_q, mode, header_start):
    reference = mode.estimate_chips
    lags = np.arange(mode.valid_taps)
    if mode.cyclic:
        window = header_start + mode.core_start + np.arange(mode.period)
        table = reference[(np.arange(mode.period)[None, :] - lags[:, None]) % mode.period]
        acc_i = table @ buffer_i[window]
        acc_q = table @ buffer_q[window]
    else:
        offsets = header_start + lags[:, None] + np.arange(mode.linear_length)[None, :]
        acc_i = buffer_i[offsets] @ reference
        acc_q = buffer_q[offsets] @ reference

    taps_i = np.zeros(mode.lags, dtype=np.int64)
    taps_q = np.zeros(mode.lags, dtype=np.int64)
    taps_i[:mode.valid_taps] = sat16(acc_i >> mode.shift)
    taps_q[:mode.valid_taps] = sat16(acc_q >> mode.shift)
    return taps_i, taps_q


# The lags before 0 of a PN595 estimate, -early_lags..-1 in order. They correlate the header's last
# chips, so a path after the lag carries no body k into them.
def early_estimate(buffer_i, buffer_q, mode, header_start):
    lags = np.arange(-mode.early_lags, 0)
    offsets = header_start + mode.end_chip + lags[:, None] + np.arange(mode.linear_length)[None, :]
    acc_i = buffer_i[offsets] @ mode.end_chips
    acc_q = buffer_q[offsets] @ mode.end_chips
    return sat16(acc_i >> mode.shift), sat16(acc_q >> mode.shift)


# The second PN595 estimate correlates one window of header k+1 from its clean start B, which body k
# does not reach, and the spill pass has left there only what the first estimate did not explain. Lag d
# takes the chips from B - d, so no lag's window reaches body k or k+1, and the correction's sidelobes
# are those of the first estimate's error alone. Lags after B are not formed.
def correction_estimate(buffer_i, buffer_q, mode, header_start, clean_start):
    lags = np.arange(min(mode.valid_taps, clean_start + 1))
    window = header_start + clean_start + np.arange(mode.linear_length)
    table = mode.header_chips[clean_start - lags[:, None] + np.arange(mode.linear_length)[None, :]]
    acc_i = table @ buffer_i[window]
    acc_q = table @ buffer_q[window]
    delta_i = np.zeros(mode.valid_taps, dtype=np.int64)
    delta_q = np.zeros(mode.valid_taps, dtype=np.int64)
    delta_i[lags] = sat16(acc_i >> mode.shift)
    delta_q[lags] = sat16(acc_q >> mode.shift)
    return delta_i, delta_q


# The first estimate's clean start: body k reaches header k+1 only below lag 255, or below p + 256 after
# an early pick p, whose channel ends there.
def clean_start(early_picks, last_lag):
    if not early_picks:
        return CLEAN_START
    earliest = min(lag for lag, _, _ in early_picks)
    return min(earliest + BOUND_LAGS, max(earliest + CLEAN_START + 1, last_lag + 1))


# ---- Ranking ----

def magnitudes(taps_i, taps_q):
    return np.abs(taps_i) + np.abs(taps_q)


# The cancellation's magnitude varies with the phase by a factor of 1.12 at most
def cancel_magnitudes(taps_i, taps_q):
    part_i = np.abs(taps_i)
    part_q = np.abs(taps_q)
    return np.maximum(part_i, part_q) + (np.minimum(part_i, part_q) >> 1)


def rank(taps_i, taps_q, mode):
    magnitude = magnitudes(taps_i[:mode.valid_taps], taps_q[:mode.valid_taps])
    order = sorted(range(mode.valid_taps), key=lambda d: (-int(magnitude[d]), d))
    return order[:RANKED_TAPS]


# ---- Sidelobe cancellation ----

def sidelobe_table(mode):
    chips = mode.header_chips
    length = mode.linear_length
    table = {}
    for offset in range(-(length - 1), length + mode.early_lags):
        first = max(0, -offset)
        last = min(length, mode.header_length - offset)
        table[offset] = int(np.dot(chips[first + offset:last + offset], chips[first:last]))
    return table


# The same for the early lags, whose window holds the header's last chips
def early_sidelobe_table(mode):
    chips = mode.header_chips
    start = mode.end_chip
    table = {}
    for offset in range(-(mode.early_lags + mode.valid_taps - 1), mode.early_lags):
        first = max(start, -offset)
        last = min(mode.header_length, mode.header_length - offset)
        table[offset] = int(np.dot(chips[first + offset:last + offset], chips[first:last]))
    return table


# Lags run from -early_lags to valid_taps - 1. The early lags hold paths that arrive before lag 0,
# whose sidelobes reach lags 0 and later, and they are cleared after the last pass. They are picked only
# above a higher stop, because a path's chips start there in the middle of the window. A tap that is
# neither picked nor at the stop holds only sidelobes of weaker paths, body k and noise.
#
# Each apply pass cancels a batch of up to SIDELOBE_BATCH picks with their values as the previous pass
# left them, and takes the next batch from the taps that it writes: the largest unpicked taps at the
# stop or above and within a quarter of the largest of them. The first batch is the main tap alone. The
# search pass and the first WIDE_APPLY_PASSES apply passes cover every lag, and the later ones only the
# lags from -NARROW_EARLY_LAGS on.
#
# An early lag joins a batch only as its largest member, and is no candidate once a lag BOUND_LAGS + 1 or
# more after it is picked, since body k reaches it through that path. The first early pick p bounds the
# channel: from p + BOUND_LAGS + 1 on the window holds body k+1, so no later lag is picked from then on.
#
# At most FIRST_PICKS lags from 0 on are picked, so that the ranked taps hold every tap that the
# cancellation keeps. When a pass leaves no candidate at the stop of 1/16, one pass with an empty batch
# offers the taps again at 1/32, because the sidelobes of many weak paths on one another can hold them
# all under the first stop. Only the picks are kept.
def cancel_sidelobes(taps_i, taps_q, early, mode):
    if mode.cyclic:
        return taps_i.copy(), taps_q.copy(), [], [], 0

    early_count = len(early[0])
    narrow_start = early_count - NARROW_EARLY_LAGS
    lags = np.arange(-early_count, mode.valid_taps)
    values_i = np.concatenate([early[0], taps_i[:mode.valid_taps]])
    values_q = np.concatenate([early[1], taps_q[:mode.valid_taps]])
    table = sidelobe_table(mode)
    early_table = early_sidelobe_table(mode)
    picked = np.zeros(len(lags), dtype=bool)
    early_picks = []

    magnitude = cancel_magnitudes(values_i, values_q)
    index = int(np.argmax(magnitude))
    top = int(magnitude[index])
    stop = top >> FIRST_STOP_SHIFT
    early_stop = top >> EARLY_STOP_SHIFT
    batch = [index] if top > 0 else []
    lowered = False
    dropped = False
    for apply_pass in range(SIDELOBE_PASSES):
        if not batch and not lowered:
            break
        lowered = False
        start = 0 if apply_pass < WIDE_APPLY_PASSES else narrow_start
        cancel_i = np.zeros(len(lags), dtype=np.int64)
        cancel_q = np.zeros(len(lags), dtype=np.int64)
        for index in batch:
            pick = int(lags[index])
            factor = np.array([(early_table if d < 0 else table).get(d - pick, 0) for d in lags], dtype=np.int64)
            factor[index] = 0
            factor[:start] = 0
            cancel_i += (factor * int(values_i[index])) >> SIDELOBE_SHIFT
            cancel_q += (factor * int(values_q[index])) >> SIDELOBE_SHIFT
            if pick < 0 and len(early_picks) < EARLY_PICKS:
                early_picks.append((pick, int(values_i[index]), int(values_q[index])))
        values_i = sat16(values_i - cancel_i)
        values_q = sat16(values_q - cancel_q)
        picked[batch] = True

        magnitude = cancel_magnitudes(values_i, values_q)
        inside = lags <= early_picks[0][0] + BOUND_LAGS if early_picks else True
        eligible = ~picked & (magnitude > 0) & (magnitude >= stop) & inside
        eligible[:early_count] &= magnitude[:early_count] >= early_stop
        eligible[:early_count] &= lags[:early_count] + BOUND_LAGS >= int(lags[picked].max())
        eligible[:start] = False
        order = sorted(np.flatnonzero(eligible), key=lambda k: (-int(magnitude[k]), k))[:SIDELOBE_BATCH]
        if not order and not dropped:
            stop = top >> LOW_STOP_SHIFT
            batch = []
            lowered = True
            dropped = True
            continue
        batch = [int(k) for n, k in enumerate(order)
                 if magnitude[k] >= int(magnitude[order[0]]) >> BATCH_SHIFT and (n == 0 or lags[k] >= 0)]
        room = FIRST_PICKS - int(picked[early_count:].sum())
        batch = [k for k in batch if lags[k] < 0] + [k for k in batch if lags[k] >= 0][:room]

    kept = picked.copy()
    kept[:early_count] = False
    result_i = np.zeros(mode.lags, dtype=np.int64)
    result_q = np.zeros(mode.lags, dtype=np.int64)
    result_i[:mode.valid_taps] = np.where(kept, values_i, 0)[early_count:]
    result_q[:mode.valid_taps] = np.where(kept, values_q, 0)[early_count:]
    return result_i, result_q, [int(d) for d in lags[kept]], early_picks, top


# The second PN595 estimate adds its correction to the first. A tap is kept at 1/32 of the first
# cancellation's top, and from the clean start B on, beyond the channel, none is.
def merge_correction(first_i, first_q, delta_i, delta_q, mode, top, start, bounded):
    if mode.cyclic:
        return delta_i.copy(), delta_q.copy()
    lags = np.arange(mode.valid_taps)
    value_i = sat16(first_i[:mode.valid_taps] + delta_i)
    value_q = sat16(first_q[:mode.valid_taps] + delta_q)
    magnitude = cancel_magnitudes(value_i, value_q)
    picked = (first_i[:mode.valid_taps] != 0) | (first_q[:mode.valid_taps] != 0)
    low = picked & (not bounded)
    kept = (magnitude > 0) & (magnitude >= np.where(low, top >> LOW_STOP_SHIFT, top >> FIRST_STOP_SHIFT))
    if bounded:
        kept &= lags < start
    result_i = np.zeros(mode.lags, dtype=np.int64)
    result_q = np.zeros(mode.lags, dtype=np.int64)
    result_i[:mode.valid_taps] = np.where(kept, value_i, 0)
    result_q[:mode.valid_taps] = np.where(kept, value_q, 0)
    return result_i, result_q


# ---- Spill coefficients ----

def scaled_ratio(value, power):
    magnitude = (abs(value) << COEFFICIENT_SHIFT) // power
    magnitude = min(magnitude, COEFFICIENT_LIMIT)
    return -magnitude if value < 0 else magnitude


# Every PN595 frame subtracts the header's own signal from the clean part of header k+1. A source of
# body k as received would leave the echo of each echo, which the second estimate's stop does not keep
# out once there are many echoes.
def own_signal(mode):
    return not mode.cyclic


# The relative coefficients take the ranked taps after the main tap. The own signal takes every
# ranked tap as it stands, with its lag.
def coefficients(taps_i, taps_q, ranked, own, early_picks=()):
    main = ranked[0]
    main_i = int(taps_i[main])
    main_q = int(taps_q[main])
    power = main_i * main_i + main_q * main_q
    if power == 0:
        return main, None
    if own:
        return main, [(d, int(taps_i[d]), int(taps_q[d])) for d in ranked] + list(early_picks)

    result = []
    for d in ranked:
        delta = d - main
        if delta <= 0:
            continue
        tap_i = int(taps_i[d])
        tap_q = int(taps_q[d])
        product_re = tap_i * main_i + tap_q * main_q
        product_im = tap_q * main_i - tap_i * main_q
        result.append((delta, scaled_ratio(product_re, power), scaled_ratio(product_im, power)))
    return main, result


# ---- Tail rebuild and restoration ----

def rebuild(taps_i, taps_q, mode):
    lags = np.arange(mode.lags)
    table = mode.header_chips[(lags[:, None] - lags[None, :]) % mode.header_length]
    tail_i = sat16((table @ taps_i) >> REBUILD_SHIFT)
    tail_q = sat16((table @ taps_q) >> REBUILD_SHIFT)
    return tail_i, tail_q


# Samples past the last picked lag are left as received. Beyond the channel's last path the body is
# already cyclic, so restoring them could only add the estimate's error.
def last_picked(picks, mode):
    if mode.cyclic:
        return mode.lags - 1
    return max(picks, default=0)


def restore(buffer_i, buffer_q, mode, body_start, header_start, tail, last_lag):
    count = min(mode.valid_taps - 1, last_lag + 1)
    body = body_start + np.arange(count)
    header = header_start + np.arange(count)
    restored_i = sat14(buffer_i[body] + buffer_i[header] - tail[0][:count])
    restored_q = sat14(buffer_q[body] + buffer_q[header] - tail[1][:count])
    buffer_i[body] = restored_i
    buffer_q[body] = restored_q


# ---- Spill pass ----

def spill_sums(buffer_i, buffer_q, mode, body_start, count, taps):
    acc_i = np.zeros(count, dtype=np.int64)
    acc_q = np.zeros(count, dtype=np.int64)
    for delta, gain_i, gain_q in taps:
        n = np.arange(min(delta, count))
        source = body_start + BODY_LENGTH + n - delta
        x_i = buffer_i[source]
        x_q = buffer_q[source]
        acc_i[n] += gain_i * x_i - gain_q * x_q
        acc_q[n] += gain_i * x_q + gain_q * x_i
    blocks = range(0, count, SPILL_BLOCK)
    tap_blocks = sum(1 for start in blocks for delta, _, _ in taps if delta > start)
    return acc_i, acc_q, tap_blocks


# Header k+1's own signal from the ranked taps, over the linear length from the clean start B. Every tap
# that the first cancellation keeps is ranked, so what remains there is the first estimate's error.
def own_sums(mode, start, taps):
    count = mode.linear_length
    samples = start + np.arange(count)
    acc_i = np.zeros(count, dtype=np.int64)
    acc_q = np.zeros(count, dtype=np.int64)
    for lag, tap_i, tap_q in taps:
        live = samples >= lag
        chip = CHIP_SOURCE * mode.header_chips[samples[live] - lag]
        acc_i[live] += tap_i * chip
        acc_q[live] += tap_q * chip
    blocks = range(start, start + count, SPILL_BLOCK)
    tap_blocks = sum(1 for first in blocks for lag, _, _ in taps if lag < first + SPILL_BLOCK)
    return acc_i, acc_q, tap_blocks


def spill(buffer_i, buffer_q, mode, body_start, header_start, taps, start, own):
    if not own:
        count = mode.valid_taps - 1
        acc_i, acc_q, tap_blocks = spill_sums(buffer_i, buffer_q, mode, body_start, count, taps)
        header = header_start + np.arange(count)
    else:
        acc_i, acc_q, tap_blocks = own_sums(mode, start, taps)
        header = header_start + start + np.arange(mode.linear_length)

    # A header sample that is also the last body sample keeps its received value
    cleaned = header >= body_start + BODY_LENGTH
    header = header[cleaned]
    buffer_i[header] = sat14(buffer_i[header] - (acc_i[cleaned] >> COEFFICIENT_SHIFT))
    buffer_q[header] = sat14(buffer_q[header] - (acc_q[cleaned] >> COEFFICIENT_SHIFT))
    return tap_blocks


# ---- One branch of one frame ----

def branch_work(buffer_i, buffer_q, mode, previous_start, header_start, spill_enable=True):
    work = BranchWork(mode=mode, body_start=previous_start + mode.header_length, header_start=header_start)

    # First estimate, sidelobes and ranking
    first_i, first_q = estimate(buffer_i, buffer_q, mode, header_start)
    early = early_estimate(buffer_i, buffer_q, mode, header_start) if not mode.cyclic else None
    *work.first_estimate, work.picks, work.early_picks, work.top = cancel_sidelobes(
        first_i, first_q, early, mode)
    work.first_estimate = tuple(work.first_estimate)
    work.ranked = rank(*work.first_estimate, mode)
    work.own_signal = own_signal(mode)
    work.main_tap, work.coefficients = coefficients(
        *work.first_estimate, work.ranked, work.own_signal, work.early_picks)

    # Tail rebuild and restoration
    work.tail = rebuild(*work.first_estimate, mode)
    work.last_lag = last_picked(work.picks, mode)
    work.clean_start = clean_start(work.early_picks, work.last_lag)
    restore(buffer_i, buffer_q, mode, work.body_start, header_start, work.tail, work.last_lag)
    body = work.body_start + np.arange(BODY_LENGTH)
    work.body = (buffer_i[body].copy(), buffer_q[body].copy())

    # Spill pass and second estimate
    if spill_enable and work.coefficients is not None:
        work.spill_tap_blocks = spill(
            buffer_i, buffer_q, mode, work.body_start, header_start, work.coefficients, work.clean_start,
            work.own_signal)
    if mode.cyclic:
        work.second_estimate = estimate(buffer_i, buffer_q, mode, header_start)
    else:
        delta = correction_estimate(buffer_i, buffer_q, mode, header_start, work.clean_start)
        if not spill_enable:
            delta = (np.zeros_like(delta[0]), np.zeros_like(delta[1]))
        work.second_estimate = merge_correction(
            *work.first_estimate, *delta, mode, work.top, work.clean_start, bool(work.early_picks))
    work.second_picks = [int(d) for d in np.flatnonzero(work.second_estimate[0] | work.second_estimate[1])]
    return work
