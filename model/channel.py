# ===========================================================================
# channel.py: DAB mode I symbols through a multipath channel
# ===========================================================================

import numpy as np

from dvc_model import ACTIVE_CARRIERS, OFFSET_RANGE, PHASES

FFT_SIZE = 2048
GUARD_LENGTH = 504
SYMBOL_LENGTH = FFT_SIZE + GUARD_LENGTH
NULL_LENGTH = 2656
FFT_BINS = list(range(-(ACTIVE_CARRIERS + OFFSET_RANGE), ACTIVE_CARRIERS + OFFSET_RANGE + 1))
CARRIERS = np.array([k for k in range(-ACTIVE_CARRIERS, ACTIVE_CARRIERS + 1) if k != 0])
FULL_SCALE = 511

# ---------------------------------------------------------------------------
# Transmitted symbols
# ---------------------------------------------------------------------------


def phase_reference(phases=PHASES):
    """Phase reference symbol z(k) = exp(j phi(k) pi / 2) for every active k."""
    quarter_turns = np.array([phases[k] for k in CARRIERS])
    return np.exp(0.5j * np.pi * quarter_turns)


def dqpsk_step(rng):
    """Random pi/4-DQPSK phase steps and the bits that they carry.

    The first bit is the sign of the real part of the step and the second the
    sign of the imaginary part, 0 for positive.
    """
    bits = rng.integers(0, 2, size=(len(CARRIERS), 2))
    step = ((1 - 2 * bits[:, 0]) + 1j * (1 - 2 * bits[:, 1])) / np.sqrt(2)
    return step, bits


def random_symbol(rng):
    """A symbol of random quarter-turn phases, in place of a phase reference."""
    return np.exp(0.5j * np.pi * rng.integers(0, 4, size=len(CARRIERS)))


def time_samples(carriers):
    """Guard interval and useful part of one symbol, unit power a carrier."""
    spectrum = np.zeros(FFT_SIZE, dtype=complex)
    spectrum[CARRIERS % FFT_SIZE] = carriers
    useful = np.fft.ifft(spectrum) * np.sqrt(FFT_SIZE)
    return np.concatenate((useful[-GUARD_LENGTH:], useful))


# ---------------------------------------------------------------------------
# Channel
# ---------------------------------------------------------------------------


class Channel:
    """Static multipath, a whole-bin carrier offset and white noise, applied
    to the time samples of each symbol.

    The receiver places its FFT window timing samples before the end of the
    guard interval. The taps are drawn so that every echo stays within the
    part of the guard ahead of the window, and a window therefore holds one
    symbol only.

    The frequency offset turns the samples by 2 pi offset n / 2048 over the
    absolute sample count n, so consecutive windows see a phase step of
    2 pi offset 504 / 2048 on every carrier.

    gain_db scales the signal against the noise, so a fade of 20 dB is a
    gain 20 dB below that of the other branches at the same noise level.
    The tuner's gain control then brings signal and noise together to the
    rms level, because the arithmetic loses a weak branch's noise estimate
    below about 80 LSB rms.
    """

    def __init__(self, rng, offset=0, snr_db=12.0, gain_db=0.0, taps=3, max_delay=120,
                 level=120.0, timing=0, start=0):
        self.rng = rng
        self.offset = offset
        self.timing = timing
        self.clock = start
        reach = min(max_delay, GUARD_LENGTH - timing + 1)
        self.delays = np.concatenate(([0], np.sort(rng.integers(min(4, reach - 1), reach, size=taps - 1))))
        powers = np.exp(-np.arange(taps) * 0.7)
        powers /= powers.sum()
        coefficients = np.sqrt(powers / 2) * (rng.normal(size=taps) + 1j * rng.normal(size=taps))
        self.coefficients = coefficients / np.sqrt(np.sum(np.abs(coefficients) ** 2))
        signal_power = 10 ** (gain_db / 10)
        noise_power = 10 ** (-snr_db / 10)
        control = level / np.sqrt(signal_power + noise_power)
        self.amplitude = control * np.sqrt(signal_power)
        self.noise = control * np.sqrt(noise_power / 2)
        self.control = control

    def receive(self, symbol, snr_db=None, start=None):
        """FFT bins of one symbol as a dict of bin -> complex value, before
        rounding. symbol None is a null symbol.

        start is the absolute sample count at which the symbol begins, by
        default where the previous symbol ended. snr_db, where given,
        replaces the channel's own noise for this symbol.
        """
        if start is not None:
            self.clock = start
        first = self.clock + GUARD_LENGTH - self.timing
        if symbol is None:
            first += NULL_LENGTH - SYMBOL_LENGTH
            self.clock += NULL_LENGTH
            window = np.zeros(FFT_SIZE, dtype=complex)
        else:
            self.clock += SYMBOL_LENGTH
            samples = self.amplitude * time_samples(symbol)
            echoes = np.zeros(SYMBOL_LENGTH + int(self.delays.max()), dtype=complex)
            for delay, coefficient in zip(self.delays, self.coefficients):
                echoes[delay:delay + SYMBOL_LENGTH] += coefficient * samples
            window = echoes[GUARD_LENGTH - self.timing:GUARD_LENGTH - self.timing + FFT_SIZE]
        window = window * np.exp(2j * np.pi * self.offset * (first + np.arange(FFT_SIZE)) / FFT_SIZE)
        level = self.noise if snr_db is None else self.control * np.sqrt(10 ** (-snr_db / 10) / 2)
        window = window + level * (self.rng.normal(size=FFT_SIZE) + 1j * self.rng.normal(size=FFT_SIZE))
        spectrum = np.fft.fft(window) / np.sqrt(FFT_SIZE)
        return {r: spectrum[r % FFT_SIZE] for r in FFT_BINS}


def quantize(value):
    i = int(np.clip(np.round(value.real), -FULL_SCALE - 1, FULL_SCALE))
    q = int(np.clip(np.round(value.imag), -FULL_SCALE - 1, FULL_SCALE))
    return i, q
