# -----------------------------------------------------------------------------
# stimulus.py
# Transmitted frames, multipath channels and received samples
# -----------------------------------------------------------------------------

from dataclasses import dataclass

import numpy as np

from pn import BODY_LENGTH, HEADER_AMPLITUDE

SYMBOL_RATE = 7.56e6
BODY_AMPLITUDE = 360
SAMPLE_LIMIT = 2047


@dataclass
class Channel:
    delays: np.ndarray
    gains: np.ndarray

    def response(self, length):
        taps = np.zeros(length, dtype=complex)
        np.add.at(taps, self.delays, self.gains)
        return taps

    @property
    def span(self):
        return int(self.delays.max()) + 1


@dataclass
class Transmission:
    signal: np.ndarray
    header_starts: list
    bodies: list


def transmit(mode, rng, lead, frames, tail, slip_frame=None, header_gain=1.0, body_amplitude=BODY_AMPLITUDE):
    header = mode.header_chips.astype(complex) * HEADER_AMPLITUDE * header_gain
    pieces = [np.zeros(lead, dtype=complex)]
    header_starts = []
    bodies = []
    position = lead

    # Whole frames, then one header and the start of the next body
    for frame in range(frames + 1):
        header_starts.append(position)
        pieces.append(header)
        position += len(header)
        length = BODY_LENGTH + (1 if frame == slip_frame else 0)
        if frame == frames:
            length = tail
        body = body_amplitude * (rng.choice([-1, 1], length) + 1j * rng.choice([-1, 1], length))
        bodies.append(body)
        pieces.append(body)
        position += length
    return Transmission(np.concatenate(pieces), header_starts, bodies)


def sparse_channel(delays, magnitudes, rng, phases=None):
    delays = np.asarray(delays, dtype=int)
    if phases is None:
        phases = rng.uniform(0, 2 * np.pi, len(delays))
    return Channel(delays, np.asarray(magnitudes, dtype=float) * np.exp(1j * np.asarray(phases)))


def exponential_channel(span, count, decay, echo_power, rng):
    delays = np.concatenate([[0], np.sort(rng.choice(np.arange(3, span), count - 1, replace=False))])
    magnitudes = np.exp(-delays / decay) * rng.uniform(0.5, 1.0, count)
    magnitudes[1:] *= np.sqrt(echo_power / np.sum(magnitudes[1:] ** 2))
    magnitudes[0] = 1.0
    phases = rng.uniform(0, 2 * np.pi, count)
    return Channel(delays, magnitudes * np.exp(1j * phases))


def receive(signal, channel, cfo_hz, noise, rng, start_phase=0.0):
    received = np.convolve(signal, channel.response(channel.span))[:len(signal)]
    n = np.arange(len(signal))
    received = received * np.exp(1j * (start_phase + 2 * np.pi * cfo_hz * n / SYMBOL_RATE))
    received = received + noise * (rng.standard_normal(len(signal)) + 1j * rng.standard_normal(len(signal)))
    sample_i = np.clip(np.round(received.real), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    sample_q = np.clip(np.round(received.imag), -SAMPLE_LIMIT - 1, SAMPLE_LIMIT).astype(np.int64)
    return sample_i, sample_q


def cfo_units(cfo_hz):
    return cfo_hz / SYMBOL_RATE * (1 << 20)


def circular_body(body, channel):
    taps = channel.response(channel.span)
    result = np.zeros(len(body), dtype=complex)
    for d, gain in enumerate(taps):
        if gain != 0:
            result += gain * np.roll(body, d)
    return result
