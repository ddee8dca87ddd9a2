import numpy as np

from chitina_model import FRAME_LENGTH


SAMPLE_LOW = -8192
SAMPLE_HIGH = 8191


def to_codes(wave):
    codes = np.clip(np.floor(wave + 0.5), SAMPLE_LOW, SAMPLE_HIGH)
    return [int(v) for v in codes]


def burst_wave(offset, delay, amplitude, center=100.0, width=45.0):
    """Real burst whose line k has the phase offset - delay k / 512 turn."""
    k = np.arange(FRAME_LENGTH // 2 + 1)
    envelope = np.exp(-0.5 * ((k - center) / width) ** 2)
    spectrum = envelope * np.exp(2j * np.pi * (offset - delay * k / FRAME_LENGTH))
    spectrum[0] = 0
    spectrum[-1] = 0
    wave = np.fft.irfft(spectrum, FRAME_LENGTH)
    return wave * (amplitude / np.max(np.abs(wave)))


def burst(offset, delay, amplitude, noise=0.0, dc=0.0, rng=None, center=100.0, width=45.0):
    wave = burst_wave(offset, delay, amplitude, center, width) + dc
    if noise:
        wave = wave + rng.normal(0.0, noise, FRAME_LENGTH)
    return to_codes(wave)


def tone(bins, amplitude, phases=None):
    n = np.arange(FRAME_LENGTH)
    wave = np.zeros(FRAME_LENGTH)
    phases = phases or [0.0] * len(bins)
    for k, phase in zip(bins, phases):
        wave += amplitude * np.cos(2 * np.pi * (k * n / FRAME_LENGTH + phase))
    return to_codes(wave)


def impulse(positions, amplitudes):
    samples = [0] * FRAME_LENGTH
    for position, amplitude in zip(positions, amplitudes):
        samples[position] = amplitude
    return samples


def noise(sigma, rng):
    return to_codes(rng.normal(0.0, sigma, FRAME_LENGTH))


def uniform(limit, rng):
    return [int(v) for v in rng.randint(-limit, limit + 1, FRAME_LENGTH)]
