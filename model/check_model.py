#!/usr/bin/env python3
# -----------------------------------------------------------------------------
# check_model.py
# Physical sanity checks of the reference model
# -----------------------------------------------------------------------------

import argparse
import sys
from dataclasses import replace

import numpy as np

from make_cases import CASE_BY_NAME, CaseSpec, build_case, modest_channels
from pn import HEADER_AMPLITUDE, PN420, PN595, PN945
from search import cfo_sequence, detect, sign_stream
from stimulus import SYMBOL_RATE, Channel, circular_body, cfo_units, receive, transmit

# Error on the true paths and mean floor elsewhere, both relative. Taps beyond the cyclic prefix of a
# PN945 header are read from a partial window, and the workload's 32 echoes exceed the 16 sidelobe
# picks of a PN595 estimate, so those cases get wider limits.
ESTIMATE_LIMITS = {
    "workload":   (0.20, 0.04),
    "pn420":      (0.05, 0.02),
    "pn595":      (0.12, 0.02),
    "pn595_1000": (0.12, 0.02),
    "restore":    (0.08, 0.02),
    "pn945_cfo":  (0.05, 0.02),
}
SCALE_TOLERANCE = 0.06
CFO_TOLERANCE = {"PN420": 30, "PN595": 15, "PN945": 30}
RESTORE_TOLERANCE = 0.15


def fit(measured, reference):
    gain = np.vdot(reference, measured) / np.vdot(reference, reference)
    error = np.linalg.norm(measured - gain * reference) / np.linalg.norm(gain * reference)
    return gain, error


# The stimulus starts skip samples into the transmission
def frame_offsets(case, branch):
    frame = case.result.frames[0]
    return frame.header_starts[branch] + case.spec.skip - case.transmission.header_starts[-1]


# ---- Lock ----

def check_lock(case):
    lines = []
    passed = True
    frame = case.result.frames[0]
    for branch, name in enumerate("AB"):
        offset = frame_offsets(case, branch)
        previous = frame.work[branch].body_start - frame.mode.header_length - case.transmission.header_starts[-2]
        expected = case.spec.delay_b if branch else 0
        good = offset == previous == expected
        passed &= good
        lines.append(f"branch {name} header start offset {offset}, previous {previous}")
    return passed, lines


# ---- Channel estimate ----

def expected_response(case, branch):
    mode = case.spec.mode
    channel = case.channels[branch]
    offset = frame_offsets(case, branch)
    response = np.zeros(mode.lags, dtype=complex)
    for delay, gain in zip(channel.delays, channel.gains):
        lag = delay - offset
        if 0 <= lag < mode.valid_taps:
            weight = 1.0
            if mode.cyclic and lag > mode.core_start:
                weight = (mode.period - (lag - mode.core_start)) / mode.period
            response[lag] += gain * weight
    return response


def estimate_scale(mode):
    length = mode.period if mode.cyclic else mode.linear_length
    return HEADER_AMPLITUDE * length / (1 << mode.shift)


def l1(values):
    return np.abs(values.real) + np.abs(values.imag)


def check_estimate(case):
    lines = []
    passed = True
    mode = case.spec.mode
    path_limit, floor_limit = ESTIMATE_LIMITS[case.spec.name]
    for branch, name in enumerate("AB"):
        work = case.result.frames[0].work[branch]
        measured = work.second_estimate[0] + 1j * work.second_estimate[1]
        expected = expected_response(case, branch)
        paths = np.flatnonzero(expected)
        others = np.setdiff1d(np.arange(mode.valid_taps), np.flatnonzero(expected))
        gain, error = fit(measured[paths], expected[paths])
        scale = abs(gain) / estimate_scale(mode)
        floor = np.sqrt(np.mean(np.abs(measured[others]) ** 2)) / np.max(np.abs(measured))
        found = len(set(paths.tolist()) & set(work.ranked))
        good = error < path_limit and floor < floor_limit and abs(scale - 1) < SCALE_TOLERANCE
        passed &= good
        lines.append(f"branch {name} error on {len(paths)} paths {error:.4f},"
                     f" floor elsewhere {floor:.4f} of the main tap, scale {scale:.4f}, main tap {work.main_tap},"
                     f" ranked on paths {found} of {min(len(paths), 32)}")
    return passed, lines


# ---- Frequency offset ----

def check_cfo(case):
    mode = case.spec.mode
    truth = cfo_units(case.spec.cfo_hz)
    estimate = case.result.cfo[-1]
    error = estimate - truth
    passed = abs(error) <= CFO_TOLERANCE[mode.name]
    hertz = estimate / (1 << 20) * SYMBOL_RATE
    return passed, [f"{mode.name} true {case.spec.cfo_hz:.0f} Hz ({truth:.1f}), estimate {estimate} ({hertz:.0f} Hz),"
                    f" error {error:.1f} units"]


# ---- Restored body ----

def check_restore(case):
    lines = []
    passed = True
    mode = case.spec.mode
    body = case.transmission.bodies[-2]
    for branch, name in enumerate("AB"):
        work = case.result.frames[0].work[branch]
        restored = work.body[0] + 1j * work.body[1]
        reference = circular_body(body, case.channels[branch])
        span = mode.valid_taps - 1
        gain, error = fit(restored[:span], reference[:span])
        raw_index = work.body_start + np.arange(span)
        raw = case.samples[raw_index, 2 * branch] + 1j * case.samples[raw_index, 2 * branch + 1]
        _, raw_error = fit(raw, reference[:span])
        _, whole_error = fit(restored, reference)
        good = error < RESTORE_TOLERANCE and 2 * error < raw_error and abs(abs(gain) - 1) < 0.05
        passed &= good
        lines.append(f"branch {name} restored samples 0..{span - 1} error {error:.4f} (as received {raw_error:.4f}),"
                     f" whole body {whole_error:.4f}, gain {abs(gain):.4f}")
    return passed, lines


# ---- Noiseless channels ----

# One clean path, and echoes within every estimate window (lags up to 82). Each error is relative to the transmitted body, the channel or the cyclic convolution of the
# two, and it is taken without a fitted gain, so a wrong scale counts too.
NOISELESS_LIMIT = 0.1
NOISELESS_CHANNELS = (
    ("one path",   (0,),           (1.0,)),
    ("two paths",  (0, 9),         (1.0, 0.5 * np.exp(2.0j))),
    ("four paths", (0, 3, 17, 60), (1.0, 0.45j, 0.4 * np.exp(2.9j), 0.3)),
)
NOISELESS_LEADS = {"PN420": 53, "PN595": 29, "PN945": 37}


def relative_error(measured, reference):
    return np.linalg.norm(measured - reference) / np.linalg.norm(reference)


def decibels(ratio):
    return f"{20 * np.log10(ratio):.1f} dB" if ratio else "0"


def noiseless_case(mode, label, delays, gains):
    def channels(rng):
        return [Channel(np.array(delays), np.array(gains, dtype=complex)) for _ in range(2)]
    spec = CaseSpec(name=f"{mode.name} {label}", mode=mode, seed=5, cfo_hz=0.0, noise=0.0,
                    lead=NOISELESS_LEADS[mode.name], burst_offset=10, carrier_count=0, channels=channels,
                    start_phase=0.0)
    return build_case(spec)


def check_noiseless():
    lines = []
    passed = True
    for mode in (PN420, PN595, PN945):
        for label, delays, gains in NOISELESS_CHANNELS:
            case = noiseless_case(mode, label, delays, gains)
            work = case.result.frames[0].work[0]
            body = case.transmission.bodies[-2]
            restored = work.body[0] + 1j * work.body[1]
            if len(delays) == 1:
                response = work.second_estimate[0] + 1j * work.second_estimate[1]
                expected = expected_response(case, 0) * estimate_scale(mode)
                body_error = relative_error(restored, body)
                response_error = relative_error(response, expected)
                good = body_error < NOISELESS_LIMIT and response_error < NOISELESS_LIMIT
                lines.append(f"{mode.name} {label}: error of the body sent {decibels(body_error)},"
                             f" of the response {decibels(response_error)}")
            else:
                span = mode.valid_taps - 1
                reference = circular_body(body, case.channels[0])[:span]
                raw_index = work.body_start + np.arange(span)
                raw = case.samples[raw_index, 0] + 1j * case.samples[raw_index, 1]
                error = relative_error(restored[:span], reference)
                raw_error = relative_error(raw, reference)
                good = error < NOISELESS_LIMIT and error < raw_error
                lines.append(f"{mode.name} {label}: error of restored samples 0..{span - 1}"
                             f" {decibels(error)} (as received {decibels(raw_error)})")
            passed &= good
    return passed, lines


# ---- Combining ----

def check_combine(case):
    worst = 0.0
    passed = True
    for carrier, (value_i, value_q, power, exponent) in zip(case.carriers, case.result.eq):
        ya_i, ya_q, ha_i, ha_q, yb_i, yb_q, hb_i, hb_q = (int(value) for value in carrier)
        combined = np.conj(complex(ha_i, ha_q)) * complex(ya_i, ya_q) + np.conj(complex(hb_i, hb_q)) * complex(yb_i, yb_q)
        total = ha_i * ha_i + ha_q * ha_q + hb_i * hb_i + hb_q * hb_q
        step = float(1 << exponent)
        errors = (value_i * step - combined.real, value_q * step - combined.imag, power * step - total)
        if any(e > 0 or e <= -step for e in errors):
            passed = False
        if not all(-32768 <= v <= 32767 for v in (value_i, value_q, power)):
            passed = False
        if exponent and max(abs(value_i), abs(value_q), power) < 1 << 13:
            passed = False
        largest = max(abs(combined.real), abs(combined.imag), total, 1.0)
        worst = max(worst, max(abs(e) for e in errors) / largest)
    return passed, [f"{len(case.result.eq)} carriers, worst error {worst:.2e} of the largest part"]


# ---- Frequency offset over the channel set ----

# The seeds are 1 to 200 by rule, and a miss stays a miss.
SET_SEEDS = range(1, 201)
SET_NOISE = 24.0
SET_LEAD = 29
SET_TAIL = 50
UNIT_HZ = SYMBOL_RATE / (1 << 20)
RESOLVED_HZ = 200.0
RESOLVED_RATE = 0.99

# Mode, offset, and the bias and spread limits in Hz
CFO_BOUNDS = (
    (PN420, 400.0,   15.0, 50.0),
    (PN420, -1728.0, 15.0, 90.0),
    (PN945, 400.0,   15.0, 25.0),
    (PN945, -1728.0, 15.0, 50.0),
    (PN595, 1728.0,  15.0, 10.0),
    (PN595, -1728.0, 15.0, 10.0),
    (PN595, 1000.0,  15.0, 10.0),
)


# Branch A of three headers with two bodies between them. Each value is the error of the last
# estimate in units, or None when the second header event produced none.
def set_errors(mode, cfo_hz):
    errors = []
    truth = cfo_units(cfo_hz)
    for seed in SET_SEEDS:
        rng = np.random.default_rng(seed)
        channel = modest_channels(rng)[0]
        transmission = transmit(mode, rng, SET_LEAD, 2, SET_TAIL)
        start_phase = rng.uniform(0, 2 * np.pi)
        samples_i, samples_q = receive(transmission.signal, channel, cfo_hz, SET_NOISE, rng, start_phase)
        stream = sign_stream(samples_i, samples_q)
        values = cfo_sequence(stream, detect(stream))
        errors.append(values[1] - truth if len(values) == 2 else None)
    return errors


def check_cfo_set():
    passed = True
    lines = []
    for mode, cfo_hz, bias_limit, spread_limit in CFO_BOUNDS:
        errors = set_errors(mode, cfo_hz)
        found = np.array([error for error in errors if error is not None]) * UNIT_HZ
        bias = float(np.mean(found)) if len(found) else float("inf")
        spread = float(np.std(found)) if len(found) else float("inf")
        worst = float(np.max(np.abs(found))) if len(found) else float("inf")
        if mode.cyclic:
            counted = len(found)
            kind = "with an estimate"
            misses = [seed for seed, error in zip(SET_SEEDS, errors) if error is None]
        else:
            counted = int(np.sum(np.abs(found) <= RESOLVED_HZ))
            kind = f"resolved within {RESOLVED_HZ:.0f} Hz"
            misses = [seed for seed, error in zip(SET_SEEDS, errors)
                      if error is None or abs(error * UNIT_HZ) > RESOLVED_HZ]
        rate = counted / len(errors)
        good = rate >= RESOLVED_RATE and abs(bias) <= bias_limit and spread <= spread_limit
        passed &= good
        line = (f"{mode.name} {cfo_hz:+.0f} Hz, seeds {SET_SEEDS[0]} to {SET_SEEDS[-1]}: bias {bias:.1f} Hz"
                f" (limit {bias_limit:.0f}), spread {spread:.1f} Hz (limit {spread_limit:.0f}), worst {worst:.1f} Hz,"
                f" {counted} of {len(errors)} {kind} ({100 * rate:.1f}%, limit {100 * RESOLVED_RATE:.0f}%)")
        if misses:
            line += f", missed seeds {misses}"
        lines.append(line)
    return passed, lines


# ---- PN595 echo set ----

# Section 4.3's channel draw without noise, seeds 1 to 200 by rule. Each response is judged against
# the channel without a fitted gain, and each restored body whole against its cyclic convolution.
ECHO_SEEDS = range(1, 201)
ECHO_RESPONSE_DB = 20.0
ECHO_RESTORE_GAIN_DB = 10.0
ECHO_PATH_SHARE = 0.1
ECHO_PATH_TOLERANCE = 0.05


def echo_case(seed):
    spec = CaseSpec(name=f"PN595 echo set seed {seed}", mode=PN595, seed=seed, cfo_hz=0.0, noise=0.0,
                    lead=NOISELESS_LEADS["PN595"], burst_offset=10, carrier_count=0, channels=modest_channels,
                    start_phase=0.0)
    return build_case(spec)


def check_echo_set():
    responses = []
    gains = []
    missing = []
    for seed in ECHO_SEEDS:
        case = echo_case(seed)
        work = case.result.frames[0].work[0]
        expected = expected_response(case, 0) * estimate_scale(PN595)
        response = work.second_estimate[0] + 1j * work.second_estimate[1]
        responses.append(-20 * np.log10(relative_error(response, expected)))

        main = np.max(np.abs(expected))
        paths = np.flatnonzero(np.abs(expected) >= ECHO_PATH_SHARE * main)
        if np.any(np.abs(response[paths] - expected[paths]) > ECHO_PATH_TOLERANCE * main):
            missing.append(seed)

        body = case.transmission.bodies[-2]
        reference = circular_body(body, case.channels[0])
        restored = work.body[0] + 1j * work.body[1]
        raw_index = work.body_start + np.arange(len(body))
        raw = case.samples[raw_index, 0] + 1j * case.samples[raw_index, 1]
        gains.append(20 * np.log10(relative_error(raw, reference) / relative_error(restored, reference)))

    response_median = float(np.median(responses))
    gain_median = float(np.median(gains))
    passed = response_median >= ECHO_RESPONSE_DB and gain_median >= ECHO_RESTORE_GAIN_DB and not missing
    lines = [f"PN595, seeds {ECHO_SEEDS[0]} to {ECHO_SEEDS[-1]}, branch A: response {response_median:.1f} dB from the"
             f" channel in the median (worst {min(responses):.1f} dB, limit {ECHO_RESPONSE_DB:.0f} dB),"
             f" restored body {gain_median:.1f} dB closer to its cyclic convolution than as received in the median"
             f" (worst {min(gains):.1f} dB, limit {ECHO_RESTORE_GAIN_DB:.0f} dB),"
             f" {len(ECHO_SEEDS) - len(missing)} of {len(ECHO_SEEDS)} with every path of {ECHO_PATH_SHARE} or more"
             f" at its lag within {ECHO_PATH_TOLERANCE} of the main tap"]
    if missing:
        lines.append(f"seeds with a path missing: {missing}")
    return passed, lines


# ---- PN595 path cases ----

# Dense, strong, early, many, scattered and far early paths, and late echoes behind a half-frame lead, judged like
# the echo set against the paths within the window. A path before the window must leave no tap where the window
# has no path.
PATH_CASES = ("pn595_dense", "pn595_strong", "pn595_early", "pn595_many", "pn595_far", "pn595_lead",
              "pn595_echoes", "pn595_weak", "pn595_level", "pn595_train", "pn595_spaced", "pn595_behind")
PATH_NO_FALSE_TAPS = ("pn595_early", "pn595_far", "pn595_weak", "pn595_level")


def check_path_cases():
    lines = []
    passed = True
    for name in PATH_CASES:
        case = build_case(CASE_BY_NAME[name])
        for branch, label in enumerate("AB"):
            work = case.result.frames[0].work[branch]
            expected = expected_response(case, branch) * estimate_scale(PN595) * case.spec.header_gain
            response = work.second_estimate[0] + 1j * work.second_estimate[1]
            decibel = -20 * np.log10(relative_error(response, expected))
            main = np.max(np.abs(expected))
            paths = np.flatnonzero(np.abs(expected) >= ECHO_PATH_SHARE * main)
            missing = [int(d) for d in paths if abs(response[d] - expected[d]) > ECHO_PATH_TOLERANCE * main]
            false = [int(d) for d in np.flatnonzero(response) if expected[d] == 0]
            good = decibel >= ECHO_RESPONSE_DB and not missing
            if name in PATH_NO_FALSE_TAPS:
                good &= not false
            passed &= good
            lines.append(f"{name} branch {label}: response {decibel:.1f} dB from the channel, missing paths"
                         f" {missing or 'none'}, {len(false)} taps at lags without a path")
    return passed, lines


# ---- PN595 far echo ----

# One echo of half the main path's amplitude late in the window, header and body at equal power
FAR_ECHO_LAGS = (200, 230, 255)
FAR_ECHO_TURNS = (0, 45, 90, 135)
FAR_ECHO_GAIN = 0.5


def far_echo_case(lag, turn):
    gains = (1.0, FAR_ECHO_GAIN * np.exp(1j * np.deg2rad(turn)))

    def channels(rng):
        return [Channel(np.array([0, lag]), np.array(gains, dtype=complex)) for _ in range(2)]
    spec = CaseSpec(name=f"PN595 far echo {lag} {turn}", mode=PN595, seed=5, cfo_hz=0.0, noise=0.0,
                    lead=NOISELESS_LEADS["PN595"], burst_offset=10, carrier_count=0, channels=channels,
                    start_phase=0.0)
    return build_case(spec)


def check_far_echo():
    lines = []
    passed = True
    for lag in FAR_ECHO_LAGS:
        figures = []
        for turn in FAR_ECHO_TURNS:
            case = far_echo_case(lag, turn)
            work = case.result.frames[0].work[0]
            expected = expected_response(case, 0) * estimate_scale(PN595)
            response = work.second_estimate[0] + 1j * work.second_estimate[1]
            decibel = -20 * np.log10(relative_error(response, expected))
            main = np.max(np.abs(expected))
            paths = np.flatnonzero(np.abs(expected) >= ECHO_PATH_SHARE * main)
            missing = any(abs(response[d] - expected[d]) > ECHO_PATH_TOLERANCE * main for d in paths)
            passed &= decibel >= ECHO_RESPONSE_DB and not missing
            figures.append(f"{turn} deg {decibel:.1f} dB{' (path missing)' if missing else ''}")
        lines.append(f"echo {FAR_ECHO_GAIN} at lag {lag}: " + ", ".join(figures))
    return passed, lines


# PN945 offset estimate on a channel inside the cyclic prefix, which the workload channel is not
SPECS = dict(CASE_BY_NAME)
SPECS["pn945_cfo"] = replace(CASE_BY_NAME["workload"], name="pn945_cfo", seed=58, cfo_hz=400.0,
                             channels=modest_channels, burst_offset=10, carrier_count=0)

CHECKS = {
    "workload":   (check_lock, check_estimate, check_combine),
    "pn420":      (check_lock, check_estimate, check_cfo, check_combine),
    "pn595":      (check_lock, check_estimate, check_cfo, check_combine),
    "pn595_1000": (check_lock, check_estimate, check_cfo, check_combine),
    "restore":    (check_lock, check_estimate, check_restore, check_combine),
    "pn945_cfo":  (check_lock, check_estimate, check_cfo),
    "cfo_set":    (check_cfo_set,),
    "noiseless":  (check_noiseless,),
    "echo_set":   (check_echo_set,),
    "path_cases": (check_path_cases,),
    "far_echo":   (check_far_echo,),
}


def main():
    parser = argparse.ArgumentParser(description="Physical checks of the Bight-SYNC model")
    parser.add_argument("names", nargs="*")
    arguments = parser.parse_args()

    failures = 0
    checks = 0
    for name in arguments.names or list(CHECKS):
        case = build_case(SPECS[name]) if name in SPECS else None
        for check in CHECKS[name]:
            passed, lines = check(case) if case else check()
            checks += 1
            failures += not passed
            print(f"{'PASS' if passed else 'FAIL'} {name} {check.__name__}")
            for line in lines:
                print(f"     {line}")
    print(f"{checks - failures} passed, {failures} failed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
