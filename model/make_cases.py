#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# make_cases.py
# Generate stimulus and expected files for every case
# -----------------------------------------------------------------------------

import argparse
import os
import sys
from dataclasses import dataclass

import numpy as np

from block import Config, run_block
from casefiles import expected_files, write_expected, write_stimulus, write_truth
from pn import PN420, PN595, PN945
from stimulus import BODY_AMPLITUDE, Channel, cfo_units, exponential_channel, receive, sparse_channel, transmit

CASE_ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "tests", "cases")
CARRIER_LIMIT = 32767


@dataclass
class CaseSpec:
    name: str
    mode: object
    seed: int
    cfo_hz: float
    noise: float
    lead: int
    burst_offset: int
    carrier_count: int
    channels: object
    slip_frame: int = None
    slip_b: int = 1
    delay_b: int = 0
    end_at_header: bool = False
    threshold: int = 200
    spill_enable: bool = True
    corner_carriers: bool = False
    start_phase: float = None
    frames: int = 2
    header_gain: complex = 1.0
    skip: int = 0
    end_header: int = None
    truth: bool = False
    bodies: bool = False
    lock_delay: int = 0
    body_amplitude: float = BODY_AMPLITUDE
    lead_data: bool = False


@dataclass
class Case:
    spec: CaseSpec
    transmission: object
    channels: tuple
    samples: np.ndarray
    carriers: np.ndarray
    burst_start: int
    result: object


# ---- Channels ----

def workload_channels(rng):
    # Echo taps sit at every second lag from 450 to 510, so nearly every ranked tap stays active in
    # every spill block and the spill pass approaches its longest.
    delays = np.concatenate([[0], np.arange(450, 511, 2)])
    channels = []
    for _ in range(2):
        magnitudes = np.concatenate([[1.0], rng.uniform(0.12, 0.18, 31)])
        channels.append(sparse_channel(delays, magnitudes, rng))
    return channels


def modest_channels(rng):
    return [exponential_channel(40, 6, 20, 0.3, rng) for _ in range(2)]


def clean_and_echo_channels(rng):
    return [Channel(np.array([0]), np.array([1.0 + 0j])), exponential_channel(40, 6, 20, 0.3, rng)]


def long_channels(rng):
    # Branch A leads with a real path 5 samples ahead of a stronger imaginary one. With no frequency
    # offset and no common phase the I signs follow the first path and the Q signs the second, so the
    # lock lands on the first path and the main tap of the estimate is lag 5.
    branch_a = exponential_channel(200, 40, 70, 0.4, rng)
    branch_a.delays = np.concatenate([[0], branch_a.delays + 5])
    branch_a.gains = np.concatenate([[0.85], [1j], branch_a.gains[1:]])
    branch_b = exponential_channel(200, 40, 70, 0.4, rng)
    return [branch_a, branch_b]


# One echo per branch, close to the main path on branch A and farther from it on branch B
def sidelobe_channels(rng):
    echo_phase = np.exp(1j * np.pi / 4)
    return [Channel(np.array([0, 5]), np.array([1.0 + 0j, 0.30 * echo_phase])),
            Channel(np.array([0, 45]), np.array([1.0 + 0j, 0.25 * echo_phase]))]


# A main path of gain 1 and echoes of one magnitude, echo i turned by 67 i degrees
def echo_train(delays, magnitude):
    turns = np.deg2rad((67 * np.arange(len(delays))) % 360)
    return Channel(np.concatenate([[0], delays]), np.concatenate([[1.0 + 0j], magnitude * np.exp(1j * turns)]))


# Sixteen close echoes on branch A and twenty spread ones on branch B, more paths than 16 picks take
def dense_channels(rng):
    return [echo_train(np.arange(3, 34, 2), 0.12), echo_train(np.arange(5, 234, 12), 0.15)]


# Two paths of equal strength per branch. On branch B the earlier path is turned by 45 degrees, so
# the main tap falls on the later one.
def strong_channels(rng):
    turn = np.exp(1j * np.pi / 4)
    return [Channel(np.array([0, 200]), np.array([1.0 + 0j, turn])),
            Channel(np.array([0, 120]), np.array([turn, 1.0 + 0j]))]


# Echoes one and two chips behind the main path, the first lags that the ranking pass queues
def close_channels(rng):
    return [Channel(np.array([0, 2]), np.array([1.0 + 0j, 0.5j])),
            Channel(np.array([0, 1]), np.array([1.0 + 0j, -0.5 + 0j]))]


# A weaker path ahead of the main one. The search locks on the main path, so the weaker one lies
# before the estimate's lag 0.
def early_channels(rng):
    return [Channel(np.array([0, 20]), np.array([0.5 + 0j, 1.0 + 0j])),
            Channel(np.array([0, 40]), np.array([0.3 + 0j, 1.0 + 0j]))]


# Thirty echoes of 0.1 per branch, close on branch A and spread on branch B, more paths than a
# cancellation of one pick a pass can take
def many_channels(rng):
    return [echo_train(np.arange(3, 62, 2), 0.1), echo_train(np.arange(5, 238, 8), 0.1)]


# A weaker path 60 and 100 samples ahead of the main one, beyond the narrow early lags
def far_early_channels(rng):
    return [Channel(np.array([0, 60]), np.array([0.5 + 0j, 1.0 + 0j])),
            Channel(np.array([0, 100]), np.array([0.3 + 0j, 1.0 + 0j]))]


# Thirty-one echoes of 0.1 per branch at scattered lags, as (delay, phase in degrees)
SCATTERED_ECHOES = (
    ((16, 302), (22, 219), (35, 105), (49, 98), (52, 328), (53, 45), (54, 39), (60, 124), (62, 106),
     (78, 185), (93, 116), (97, 261), (105, 317), (107, 269), (112, 273), (119, 155), (121, 354),
     (124, 323), (137, 166), (138, 351), (141, 68), (162, 32), (167, 16), (175, 146), (183, 98),
     (192, 263), (209, 346), (229, 154), (237, 2), (251, 216), (253, 293)),
    ((7, 36), (15, 64), (35, 31), (36, 176), (39, 210), (59, 273), (60, 53), (70, 188), (75, 269),
     (77, 200), (95, 277), (97, 86), (98, 336), (99, 261), (108, 318), (150, 210), (154, 347),
     (171, 212), (172, 287), (194, 272), (205, 323), (207, 157), (212, 179), (213, 200), (219, 111),
     (234, 232), (235, 277), (236, 92), (237, 121), (243, 171), (245, 139)),
)


def echo_channels(rng):
    channels = []
    for echoes in SCATTERED_ECHOES:
        delays, phases = np.array(echoes).T
        gains = 0.1 * np.exp(1j * np.deg2rad(phases))
        channels.append(Channel(np.concatenate([[0], delays]), np.concatenate([[1.0 + 0j], gains])))
    return channels


# A weaker path 150 samples ahead of the main one, and on branch B a later echo as well
def weak_early_channels(rng):
    echo = 0.3 * np.exp(1j * np.deg2rad(60))
    return [Channel(np.array([0, 150]), np.array([0.25 + 0j, 1.0 + 0j])),
            Channel(np.array([0, 150, 170]), np.array([0.25 + 0j, 1.0 + 0j, echo]))]


# A weaker path 255 samples ahead of the main one, the longest spread that the estimate holds. The case
# sends its bodies at the header's power.
def level_channels(rng):
    return [Channel(np.array([0, 255]), np.array([0.7 + 0j, 1.0 + 0j])),
            Channel(np.array([0, 255]), np.array([0.5 + 0j, 1.0 + 0j]))]


# Forty-five echoes of 0.1 per branch at drawn lags and phases, more paths than ten apply passes pick
def crowded_channels(rng):
    channels = []
    for _ in range(2):
        delays = np.sort(rng.choice(np.arange(1, 256), 45, replace=False))
        gains = 0.1 * np.exp(1j * rng.uniform(0, 2 * np.pi, 45))
        channels.append(Channel(np.concatenate([[0], delays]), np.concatenate([[1.0 + 0j], gains])))
    return channels


# A weaker path 40 samples ahead of the main one and four echoes of about 0.5 after it, so that the
# second apply pass takes a full batch and the early path is picked after that batch has cancelled
# its sidelobes at the early lags
def batch_early_channels(rng):
    return [Channel(np.array([0, 40, 45, 50, 60, 70]), np.array([0.3, 1.0, 0.5, 0.5j, -0.5, 0.5 + 0j])),
            Channel(np.array([0, 40, 43, 52, 66, 80]), np.array([0.2, 1.0, 0.45j, -0.5, 0.5, -0.45j]))]


# Branch B of pn595_many on both branches
def train_channels(rng):
    return [echo_train(np.arange(5, 238, 8), 0.1) for _ in range(2)]


# Branch A has a main path and 31 echoes at delays 225 to 255, the echo at 255 - k of 0.12 - 0.002 k at
# a drawn phase. Branch B has one clean path. Branch A's paths stand 2,187 samples later, half a PN595
# frame, so every header of branch B completes that much earlier than branch A's.
def lead_channels(rng):
    lead = 2187
    k = np.arange(31)
    delays = np.concatenate([[0], 255 - k]) + lead
    magnitudes = np.concatenate([[1.0], 0.12 - 0.002 * k])
    phases = np.concatenate([[0.0], rng.uniform(0, 2 * np.pi, len(k))])
    return [sparse_channel(delays, magnitudes, rng, phases), Channel(np.array([0]), np.array([1.0 + 0j]))]


# ---- Carriers ----

def random_carriers(rng, count):
    exponents = rng.uniform(2.0, 14.5, (count, 2))
    channel = 2.0 ** exponents * np.exp(2j * np.pi * rng.uniform(0, 1, (count, 2)))
    symbols = (rng.choice([-1, 1], (count, 2)) + 1j * rng.choice([-1, 1], (count, 2))) / np.sqrt(2)
    values = channel * symbols * rng.uniform(0.5, 1.5, (count, 1))
    values = values + rng.standard_normal((count, 2)) * 0.05 * np.abs(channel)
    columns = []
    for branch in range(2):
        for part in (values[:, branch], channel[:, branch]):
            columns.append(np.round(part.real))
            columns.append(np.round(part.imag))
    return np.clip(np.stack(columns, axis=1), -CARRIER_LIMIT - 1, CARRIER_LIMIT).astype(np.int64)


def corner_carriers():
    low, high = -CARRIER_LIMIT - 1, CARRIER_LIMIT
    return np.array([
        [low] * 8,
        [high] * 8,
        [0] * 8,
        [high, low, low, high, high, low, low, high],
        [low, high, low, low, low, high, low, low],
        [1, -1, 1, 1, -1, 1, -1, -1],
        [0, 0, 1, 0, 0, 0, 0, 0],
        [12345, -54, 0, 0, 0, 0, 0, 0],
        [-1, -1, -1, -1, -1, -1, -1, -1],
        [16383, 16384, -16384, 16383, -16385, 16384, 16383, -16384],
    ], dtype=np.int64)


# ---- Case assembly ----

# Branch B sees the same frames, except that the body before the slipped header is
# 1 - slip_b samples shorter than on branch A. The end is padded to keep both lengths.
def branch_signals(spec, transmission):
    signal = transmission.signal
    if spec.slip_frame is None or spec.slip_b == 1:
        return signal, signal
    cut = 1 - spec.slip_b
    header = transmission.header_starts[spec.slip_frame + 1]
    signal_b = np.concatenate([signal[:header - cut], signal[header:], signal[len(signal) - cut:]])
    return signal, signal_b


def build_case(spec):
    rng = np.random.default_rng(spec.seed)
    channels = spec.channels(rng)
    channels[1].delays = channels[1].delays + spec.delay_b
    # A lock on a later path moves the frame start by its delay, so the tail grows with it
    tail = spec.burst_offset + 8 + spec.lock_delay
    transmission = transmit(spec.mode, rng, spec.lead, spec.frames, tail, spec.slip_frame, spec.header_gain,
                            spec.body_amplitude)
    if spec.lead_data:
        symbols = rng.choice([-1, 1], spec.lead) + 1j * rng.choice([-1, 1], spec.lead)
        transmission.signal[:spec.lead] = spec.body_amplitude * symbols
    start_phase = rng.uniform(0, 2 * np.pi)
    if spec.start_phase is not None:
        start_phase = spec.start_phase
    signals = branch_signals(spec, transmission)
    received = [receive(signal, channel, spec.cfo_hz, spec.noise, rng, start_phase)
                for signal, channel in zip(signals, channels)]
    samples = np.stack([received[0][0], received[0][1], received[1][0], received[1][1]], axis=1)
    config = Config(threshold=spec.threshold, spill_enable=spec.spill_enable)

    carriers = random_carriers(rng, spec.carrier_count)
    if spec.corner_carriers:
        corners = corner_carriers()
        carriers[:len(corners)] = corners

    # Input ends on the sample that opens the burst. With end_at_header it ends two
    # samples after the last header sample, which must open a buffer word. The word
    # after it is then never complete, and the CFO still gets the two samples that
    # its window lags behind the tracker. With end_header it ends a few samples after
    # that header, whether or not frame work has started.
    samples = samples[spec.skip:]
    if spec.end_header is not None:
        end = transmission.header_starts[spec.end_header] - spec.skip + spec.mode.header_length + 8
        samples = samples[:end]
        result = run_block(samples, carriers, config)
        return Case(spec, transmission, channels, samples, carriers, end - 1, result)
    first_pass = run_block(samples, config=config)
    if not first_pass.frames:
        raise RuntimeError(f"{spec.name}: no frame work in the stimulus")
    burst_start = first_pass.frames[0].start_sample + spec.burst_offset
    if spec.end_at_header:
        if first_pass.frames[0].start_sample % 2:
            raise RuntimeError(f"{spec.name}: the last header sample closes a buffer word")
        burst_start = first_pass.frames[0].start_sample + 2
    samples = samples[:burst_start + 1]
    result = run_block(samples, carriers, config)
    return Case(spec, transmission, channels, samples, carriers, burst_start, result)


# The PN595 cases take seeds 1 and 2, the first seeds of the CFO channel set, and keep them
# whatever their results.
CASES = (
    CaseSpec(name="workload", mode=PN945, seed=6, cfo_hz=300.0, noise=24.0, lead=37, burst_offset=1000,
             carrier_count=3780, channels=workload_channels, delay_b=4),
    CaseSpec(name="pn420", mode=PN420, seed=11, cfo_hz=400.0, noise=24.0, lead=53, burst_offset=200,
             carrier_count=512, channels=modest_channels, slip_frame=1, corner_carriers=True),
    CaseSpec(name="slip", mode=PN420, seed=17, cfo_hz=-600.0, noise=24.0, lead=71, burst_offset=200,
             carrier_count=128, channels=modest_channels, slip_frame=1, slip_b=-1),
    CaseSpec(name="pn595", mode=PN595, seed=1, cfo_hz=1728.0, noise=24.0, lead=29, burst_offset=200,
             carrier_count=256, channels=modest_channels),
    CaseSpec(name="pn595_1000", mode=PN595, seed=2, cfo_hz=1000.0, noise=24.0, lead=29, burst_offset=200,
             carrier_count=256, channels=modest_channels),
    CaseSpec(name="pn595_close", mode=PN595, seed=71, cfo_hz=1728.0, noise=24.0, lead=29, burst_offset=200,
             carrier_count=256, channels=close_channels),
    CaseSpec(name="restore", mode=PN420, seed=42, cfo_hz=0.0, noise=24.0, lead=61, burst_offset=200,
             carrier_count=256, channels=long_channels, start_phase=0.0, end_at_header=True),
    CaseSpec(name="pn595_paths", mode=PN595, seed=31, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=clean_and_echo_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    CaseSpec(name="pn595_sidelobes", mode=PN595, seed=53, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=sidelobe_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    CaseSpec(name="pn595_dense", mode=PN595, seed=59, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=dense_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    CaseSpec(name="pn595_strong", mode=PN595, seed=61, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=strong_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    CaseSpec(name="pn595_early", mode=PN595, seed=67, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=early_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lock_delay=40),
    CaseSpec(name="pn595_many", mode=PN595, seed=73, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=many_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    CaseSpec(name="pn595_far", mode=PN595, seed=79, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=far_early_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lock_delay=100, frames=3),
    CaseSpec(name="pn595_batch", mode=PN595, seed=79, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=batch_early_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lock_delay=40, frames=3),
    # Each of the next four cases takes the first seed from 101 up whose bodies fail the path check on
    # a branch with the PN595 estimate of commit cb231d9 and pass it on both with the current one.
    CaseSpec(name="pn595_echoes", mode=PN595, seed=102, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=echo_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    CaseSpec(name="pn595_weak", mode=PN595, seed=101, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=weak_early_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lock_delay=150, frames=3),
    CaseSpec(name="pn595_level", mode=PN595, seed=102, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=level_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lock_delay=255, frames=3, body_amplitude=512),
    CaseSpec(name="pn595_train", mode=PN595, seed=102, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=train_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True),
    # The channels of pn595_many and pn595_strong after a lead of body data. Each takes the first seed
    # from 101 up whose bodies fail the path check on a branch with the PN595 estimate of commit 86d7f10
    # and pass it on both with the current one.
    CaseSpec(name="pn595_spaced", mode=PN595, seed=290, cfo_hz=0.0, noise=0.0, lead=300, burst_offset=8,
             carrier_count=0, channels=many_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lead_data=True),
    CaseSpec(name="pn595_behind", mode=PN595, seed=106, cfo_hz=0.0, noise=0.0, lead=300, burst_offset=8,
             carrier_count=0, channels=strong_channels, start_phase=0.0, header_gain=1 + 1j,
             truth=True, bodies=True, lead_data=True),
    # The first seed from 101 up that keeps unpicked taps in both cancellations of both branches
    CaseSpec(name="pn595_crowded", mode=PN595, seed=101, cfo_hz=0.0, noise=0.0, lead=5, burst_offset=8,
             carrier_count=0, channels=crowded_channels, start_phase=0.0, header_gain=1 + 1j),
    # The skip opens the stimulus 300 body samples before branch B's first whole header
    CaseSpec(name="pn595_lead", mode=PN595, seed=83, cfo_hz=0.0, noise=4.0, lead=0, burst_offset=8,
             carrier_count=0, channels=lead_channels, start_phase=0.0, header_gain=1 + 1j, frames=3,
             skip=4075, lock_delay=2187),
    CaseSpec(name="pn945_search", mode=PN945, seed=37, cfo_hz=400.0, noise=24.0, lead=0, burst_offset=0,
             carrier_count=0, channels=modest_channels, frames=3, header_gain=1 + 1j, skip=600, end_header=2,
             slip_frame=0, slip_b=-1, truth=True),
)
CASE_BY_NAME = {spec.name: spec for spec in CASES}


def write_case(case, root):
    case_dir = os.path.join(root, case.spec.name)
    write_stimulus(case_dir, case.samples, case.carriers)
    write_expected(case_dir, expected_files(case.result, len(case.samples), len(case.carriers), case.burst_start,
                                            case.spec.threshold, case.spec.spill_enable))
    if case.spec.truth:
        spec = case.spec
        starts = [start - spec.skip for start in case.transmission.header_starts]
        bodies = case.transmission.bodies[:spec.frames] if spec.bodies else None
        channels = case.channels if spec.bodies else None
        write_truth(case_dir, spec.mode.code, round(cfo_units(spec.cfo_hz)), starts, bodies, channels)
    return case_dir


def main():
    parser = argparse.ArgumentParser(description="Generate the Bight-SYNC test cases")
    parser.add_argument("names", nargs="*", help="cases to generate (default all)")
    parser.add_argument("--root", default=CASE_ROOT)
    arguments = parser.parse_args()

    for name in arguments.names or [spec.name for spec in CASES]:
        case = build_case(CASE_BY_NAME[name])
        case_dir = write_case(case, arguments.root)
        result = case.result
        main_a, main_b = result.main_taps
        print(f"{name}: {len(case.samples)} samples, {len(case.carriers)} carriers, {len(result.fft_out)} fft_out values,"
              f" cfo {result.cfo}, timing {result.timing[0]} {result.timing[1]}, main taps {main_a} {main_b}"
              f" -> {os.path.relpath(case_dir)}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
