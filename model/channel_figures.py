# ============================================================================
# channel_figures.py : passband, alias and image rejection of the channel
# ============================================================================

import sys

import numpy as np

import channel
from filters import HILBERT_TAPS, cic_gain, comp_coefficients, comp_response, hilbert_coefficients, hilbert_response

PERIOD = 4096
BEATS = PERIOD // 4
AMPLITUDE = 100
CENTRE_BIN = PERIOD // 4                       # 250 MHz
BIN_MHZ = 1000.0 / PERIOD


def tone(bin_index, sideband, amplitude=AMPLITUDE):
    angle = 2.0 * np.pi * bin_index * np.arange(PERIOD) / PERIOD
    i_samples = np.round(amplitude * np.cos(angle)).astype(np.int64)
    q_samples = np.round(sideband * amplitude * np.sin(angle)).astype(np.int64)
    return i_samples, q_samples


def output_bin(values, bin_index):
    kernel = np.exp(-2j * np.pi * bin_index * np.arange(len(values)) / len(values))
    return np.abs(np.dot(values, kernel)) / len(values)


def sideband_levels(i_samples, q_samples, nco_bin, out_bin, ntaps):
    beats = channel.run_periodic(i_samples, q_samples, 0, 0, nco_bin << 20, 0, ntaps)
    sums = np.array([entry[1] for entry in beats], dtype=float) / (1 << channel.COMP_GUARD)
    upper = output_bin(sums[:, 0] + 1j * sums[:, 1], out_bin)
    lower = output_bin(sums[:, 2] + 1j * sums[:, 3], out_bin)
    return upper, lower


# ----------------------------------------------------------------------------
# Passband through the whole channel
# ----------------------------------------------------------------------------

def passband(ntaps):
    levels = []
    for offset in range(-408, 409, 24):
        i_samples, q_samples = tone(CENTRE_BIN + offset, 1)
        upper, _ = sideband_levels(i_samples, q_samples, CENTRE_BIN, offset % BEATS, ntaps)
        levels.append(upper)
    levels = 20.0 * np.log10(np.array(levels) / AMPLITUDE)
    return levels.max() - levels.min(), levels.max(), levels.min()


# ----------------------------------------------------------------------------
# Alias rejection of the decimator
# ----------------------------------------------------------------------------

def decimator_sums(real, imaginary):
    streams = [np.tile(real, 3), np.tile(imaginary, 3)]
    outputs = []
    for stream in streams:
        reduced = channel.cic(stream)[::2] >> channel.CIC_DROP
        outputs.append(channel.comp_fir(reduced))
    start = len(outputs[0]) - BEATS * 2
    complex_out = outputs[0][start::2] + 1j * outputs[1][start::2]
    return complex_out[:BEATS] / (1 << channel.COMP_GUARD)


def decimator_tone(bin_index, amplitude):
    angle = 2.0 * np.pi * bin_index * np.arange(PERIOD) / PERIOD
    scale = amplitude << channel.SAMPLE_FRAC
    return (np.round(scale * np.cos(angle)).astype(np.int64), np.round(scale * np.sin(angle)).astype(np.int64))


def alias_rejection():
    amplitude = 900
    rows = []
    for offset in (0, 41, 82, 164, 246, 328, 369, 389, 409):
        for sign in (1, -1):
            wanted = sign * offset
            direct = output_bin(decimator_sums(*decimator_tone(wanted, amplitude)), wanted % BEATS)
            worst = 0.0
            for fold in (-3, -2, -1, 1, 2, 3):
                source = wanted + fold * BEATS
                leaked = output_bin(decimator_sums(*decimator_tone(source, amplitude)), wanted % BEATS)
                worst = max(worst, leaked)
            rows.append((wanted * BIN_MHZ, 20.0 * np.log10(direct / worst)))
    return rows


def alias_rejection_analytic():
    rate = 1000.0
    taps = comp_coefficients()
    frequencies = np.linspace(-100.0, 100.0, 2001)

    def response(f):
        folded = ((f + 250.0) % 500.0) - 250.0
        return np.abs(cic_gain(f) * comp_response(taps, folded))

    wanted = response(frequencies)
    worst = np.zeros_like(frequencies)
    for fold in (-3, -2, -1, 1, 2, 3):
        worst = np.maximum(worst, response(((frequencies + fold * 250.0 + rate / 2) % rate) - rate / 2))
    return 20.0 * np.log10(wanted / worst).min()


# ----------------------------------------------------------------------------
# Image rejection with g = p = 0
# ----------------------------------------------------------------------------

def image_rejection(ntaps):
    rows = []
    for frequency_mhz in (50, 60, 80, 100, 150, 200, 250, 300, 350, 400, 420, 440, 450):
        bin_index = int(round(frequency_mhz / BIN_MHZ)) | 1
        nco_bin = bin_index - 82
        upper_tone = sideband_levels(*tone(bin_index, 1), nco_bin, 82, ntaps)
        lower_tone = sideband_levels(*tone(bin_index, -1), nco_bin, 82, ntaps)
        rows.append((bin_index * BIN_MHZ, 20.0 * np.log10(upper_tone[0] / upper_tone[1]),
                     20.0 * np.log10(lower_tone[1] / lower_tone[0])))
    return rows


def hilbert_design_table():
    frequencies = np.linspace(50.0, 450.0, 4001)
    rows = []
    for ntaps in HILBERT_TAPS:
        response = hilbert_response(hilbert_coefficients(ntaps), frequencies)
        delta = np.abs(response - 1.0).max()
        rows.append((ntaps, 20.0 * np.log10(2.0 / delta)))
    return rows


def main():
    ntaps = int(sys.argv[1]) if len(sys.argv) > 1 else 31
    ripple, high, low = passband(ntaps)
    print("passband to 100 MHz, NTAPS %d     : %.3f dB peak to peak (%.3f to %.3f dB)" % (ntaps, ripple, low, high))
    print("alias rejection over +-100 MHz (coefficients): %.1f dB" % alias_rejection_analytic())
    print("alias rejection by tone, output MHz and dB:")
    for frequency, rejection in alias_rejection():
        print("  %8.1f  %6.1f" % (frequency, rejection))
    print("Hilbert image rejection over 50..450 MHz (coefficients):")
    for taps, rejection in hilbert_design_table():
        print("  NTAPS %2d  %6.1f dB" % (taps, rejection))
    print("image rejection by tone, g = p = 0, NTAPS %d: IF MHz, USB tone dB, LSB tone dB" % ntaps)
    for frequency, upper, lower in image_rejection(ntaps):
        print("  %8.1f  %6.1f  %6.1f" % (frequency, upper, lower))


if __name__ == "__main__":
    main()
