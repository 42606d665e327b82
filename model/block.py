# -----------------------------------------------------------------------------
# block.py
# Whole-block behaviour from samples and carriers
# -----------------------------------------------------------------------------

from dataclasses import dataclass, field

import numpy as np

from arith import to_unsigned
from combine import combine
from frame import branch_work
from pn import BUFFER_SAMPLES
from search import cfo_sequence, detect, sign_stream

ROOT_PER_SAMPLE = 16
ROOT_PER_CARRIER = 2
FRAME_BUDGET = 67200
COMBINE_LATENCY = 6
DRAIN_MARGIN = 2048
KIND_BODY_A, KIND_BODY_B, KIND_RESPONSE_A, KIND_RESPONSE_B = range(4)


@dataclass
class Config:
    enable: bool = True
    combine_enable: bool = True
    spill_enable: bool = True
    threshold: int = 200


@dataclass
class Frame:
    mode: object
    start_sample: int
    header_starts: tuple
    work: tuple


@dataclass
class BlockResult:
    events: tuple
    streams: tuple
    timing: tuple
    cfo: list
    frames: list = field(default_factory=list)
    fft_out: list = field(default_factory=list)
    eq: list = field(default_factory=list)
    mismatch: bool = False
    overrun: bool = False

    @property
    def main_taps(self):
        if not self.frames:
            return 0, 0
        work_a, work_b = self.frames[-1].work
        return work_a.main_tap, work_b.main_tap

    @property
    def mode_code(self):
        if self.frames:
            return self.frames[-1].mode.code
        if self.events[0]:
            return self.events[0][-1].mode.code
        return 0


# ---- Frame controller ----

def frame_starts(events_a, events_b, sample_count, result):
    timeline = sorted([(event.sample, 0, event) for event in events_a] +
                      [(event.sample, 1, event) for event in events_b], key=lambda item: (item[0], item[1]))
    previous = [None, None]
    pending = [None, None]
    locked = [False, False]
    starts = []
    last_start = None

    for _, branch, event in timeline:
        if event.first:
            previous[branch] = None
        if previous[branch] is not None:
            pending[branch] = (previous[branch], event)
        previous[branch] = None if event.lock_lost else event
        locked[branch] = not event.lock_lost
        if pending[0] is None or pending[1] is None:
            continue

        # Both headers complete
        pair_a, pair_b = pending
        if abs(pair_a[1].header_start - pair_b[1].header_start) * 2 > pair_a[1].mode.frame_length:
            stale = 0 if pair_a[1].sample < pair_b[1].sample else 1
            pending[stale] = None
            continue
        pending = [None, None]
        start_sample = max(pair_a[1].complete_sample, pair_b[1].complete_sample)
        if start_sample >= sample_count or not all(locked):
            continue
        if pair_a[1].mode is not pair_b[1].mode:
            result.mismatch = True
            continue
        if last_start is not None and (start_sample - last_start) * ROOT_PER_SAMPLE < FRAME_BUDGET:
            result.overrun = True
            continue
        last_start = start_sample
        starts.append((start_sample, pair_a, pair_b))
    return starts


# ---- Output stream ----

def block_values(kind, values_i, values_q):
    out = []
    for index, (value_i, value_q) in enumerate(zip(values_i, values_q)):
        out.append((kind, 1 if index == 0 else 0, int(value_i), int(value_q)))
    return out


def frame_output(frame):
    work_a, work_b = frame.work
    return (block_values(KIND_BODY_A, *work_a.body) +
            block_values(KIND_BODY_B, *work_b.body) +
            block_values(KIND_RESPONSE_A, *work_a.second_estimate) +
            block_values(KIND_RESPONSE_B, *work_b.second_estimate))


# ---- Block ----

def run_block(samples, carriers=(), config=Config()):
    samples = np.asarray(samples, dtype=np.int64).reshape(-1, 4)
    sample_count = len(samples)
    streams = (sign_stream(samples[:, 0], samples[:, 1]), sign_stream(samples[:, 2], samples[:, 3]))
    events = tuple(detect(stream, config.threshold, config.enable) for stream in streams)
    timing = tuple([event.timing for event in branch_events if event.timing is not None]
                   for branch_events in events)
    result = BlockResult(events=events, streams=streams, timing=timing, cfo=cfo_sequence(streams[0], events[0]))

    # Frame work on one buffer per branch
    buffers = [(samples[:, 0].copy(), samples[:, 1].copy()), (samples[:, 2].copy(), samples[:, 3].copy())]
    for start_sample, pair_a, pair_b in frame_starts(events[0], events[1], sample_count, result):
        work = []
        for branch, (previous, current) in enumerate((pair_a, pair_b)):
            check_buffer_reach(previous, current, sample_count)
            work.append(branch_work(*buffers[branch], current.mode, previous.header_start,
                                    current.header_start, config.spill_enable))
        frame = Frame(mode=pair_a[1].mode, start_sample=start_sample,
                      header_starts=(pair_a[1].header_start, pair_b[1].header_start), work=tuple(work))
        result.frames.append(frame)
        result.fft_out.extend(frame_output(frame))

    if config.combine_enable:
        result.eq = combine(carriers)
    return result


def check_buffer_reach(previous, current, sample_count):
    body_start = previous.header_start + previous.mode.header_length
    if body_start < 0:
        raise ValueError("body starts before the first sample")
    if sample_count - body_start > BUFFER_SAMPLES:
        raise ValueError("input overwrites the body before the end of the stream")


# ---- Figures for the bench ----

def drain_cycles(result, sample_count, carrier_count, burst_start):
    drain = DRAIN_MARGIN
    last = sample_count - 1
    if result.frames:
        frame = result.frames[-1]
        responses = 2 * frame.mode.lags * ROOT_PER_CARRIER
        elapsed = (last - frame.start_sample) * ROOT_PER_SAMPLE
        drain = max(drain, FRAME_BUDGET + responses + DRAIN_MARGIN - elapsed)
    if carrier_count:
        burst_end = (burst_start - last) * ROOT_PER_SAMPLE + (carrier_count + COMBINE_LATENCY) * ROOT_PER_CARRIER
        drain = max(drain, burst_end + DRAIN_MARGIN)
    return drain


def fft_word(kind, first, value_i, value_q):
    return (kind << 33) | (first << 32) | (to_unsigned(value_i, 16) << 16) | to_unsigned(value_q, 16)


def eq_word(value_i, value_q, power, exponent):
    return (to_unsigned(value_i, 16) << 37) | (to_unsigned(value_q, 16) << 21) | (power << 5) | exponent
