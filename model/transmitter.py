"""Sync subframes at 15.36 Msps through a simple channel, as 12-bit I/Q."""

import math

import numpy as np

from model import sidelink

RAW_RATE = 15.36e6
OCCUPIED_BANDWIDTH = sidelink.SUBCARRIERS * sidelink.SUBCARRIER_SPACING
SAMPLE_MAX = 2047
SAMPLE_MIN = -2048

# LSB of complex RMS for a received symbol of unit power. At 3 dB SNR the
# noise over the full 15.36 MHz is then about 680 LSB RMS, so samples clip
# only beyond about four standard deviations.
LEVEL = 256.0


def subframe(n_id, payload, length, start, crc_mask=0, fs=RAW_RATE, broadcast_gain=1.0):
    """Samples 0..length-1 with a sync subframe whose first sample is at start.

    start may be fractional. The waveform of each symbol is evaluated at the
    sample instants, so a fractional start is an exact delay of the
    band-limited symbol and samples outside the subframe are zero.
    broadcast_gain scales the DMRS and PSBCH symbols against the sync symbols.
    """
    grid = sidelink.subframe_grid(n_id, payload, crc_mask)
    size = sidelink.fft_size(fs)
    prefixes = sidelink.cyclic_prefixes(fs)
    starts = sidelink.symbol_starts(fs)
    samples = np.zeros(length, dtype=complex)

    offsets = np.arange(length) - start
    for symbol in range(sidelink.SYMBOLS):
        begin = starts[symbol]
        end = begin + prefixes[symbol] + size
        inside = (offsets >= begin) & (offsets < end)
        if not inside.any():
            continue
        seconds = (offsets[inside] - begin - prefixes[symbol]) / fs
        scale = 1.0 if symbol in sidelink.PSSS_SYMBOLS + sidelink.SSSS_SYMBOLS else broadcast_gain
        samples[inside] = scale * sidelink.useful_part(grid[symbol], seconds)
    return samples


def apply_channel(samples, offset_hz=0.0, gain=1.0, fs=RAW_RATE):
    """Complex gain and a frequency offset whose phase is zero at sample 0."""
    index = np.arange(len(samples))
    return gain * samples * np.exp(2j * math.pi * offset_hz * index / fs)


def noise(length, power, rng):
    """Complex white Gaussian noise of the given total power."""
    scale = math.sqrt(power / 2)
    return scale * (rng.standard_normal(length) + 1j * rng.standard_normal(length))


def noise_power(snr_db, signal_power=1.0, fs=RAW_RATE):
    """Total noise power for an SNR taken in the 1.08 MHz of the 72 subcarriers.

    This is the SNR per resource element, because a symbol of unit-power
    elements has unit power per sample.
    """
    in_band = signal_power / 10 ** (snr_db / 10)
    return in_band * fs / OCCUPIED_BANDWIDTH


def quantize(samples, level=LEVEL):
    """12-bit I and Q, rounded half up and saturated to -2048..2047."""
    scaled = np.asarray(samples) * level
    in_phase = np.clip(np.floor(scaled.real + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    quadrature = np.clip(np.floor(scaled.imag + 0.5), SAMPLE_MIN, SAMPLE_MAX).astype(np.int64)
    return in_phase, quadrature


def received(length, subframes, snr_db, rng, offset_hz=0.0, gain=1.0, level=LEVEL, broadcast_gain=1.0):
    """Sum of subframes through the channel with noise, as 12-bit I and Q.

    subframes holds (n_id, payload, start, crc_mask) tuples. The SNR refers to
    the received power of a sync symbol, |gain|^2. snr_db of None gives no
    noise.
    """
    samples = np.zeros(length, dtype=complex)
    for n_id, payload, start, crc_mask in subframes:
        samples += subframe(n_id, payload, length, start, crc_mask, broadcast_gain=broadcast_gain)
    samples = apply_channel(samples, offset_hz, gain)
    if snr_db is not None:
        samples += noise(length, noise_power(snr_db, abs(gain) ** 2), rng)
    return quantize(samples, level)


def noise_only(length, power, rng, level=LEVEL):
    return quantize(noise(length, power, rng), level)


def sample_word(in_phase, quadrature):
    """{I[11:0], Q[11:0]} as on rx_data."""
    return ((int(in_phase) & 0xFFF) << 12) | (int(quadrature) & 0xFFF)
