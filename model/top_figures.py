# ============================================================================
# top_figures.py : convergence of the image-rejection loop
# ============================================================================

import sys

import numpy as np

import channel
import top

# ----------------------------------------------------------------------------
# Test imbalance and stimulus
# ----------------------------------------------------------------------------

GAIN_ERROR = 0.05              # Q path 5% strong
PHASE_ERROR_DEG = 3.0          # Q path 3 degrees early
NCO_FREQ = 1 << 30             # 250 MHz
USB_BIN = 205                  # +50.0 MHz at baseband, IF 300.0 MHz
LSB_BIN = -287                 # -70.1 MHz at baseband, IF 179.9 MHz
USB_AMPLITUDE = 40
LSB_AMPLITUDE = 25
NOISE_RMS = 8.0                # white on I and Q before the imbalance
BLOCKS = 48


def ideal_coefficients(gain_error=GAIN_ERROR, phase_error_deg=PHASE_ERROR_DEG):
    delta = np.deg2rad(phase_error_deg)
    gain = 1.0 / ((1.0 + gain_error) * np.cos(delta)) - 1.0
    phase = -np.tan(delta)
    return int(round(gain * 32768)), int(round(phase * 32768))


def stimulus(block_log2, noise_rms=NOISE_RMS, seed=1):
    # The noise enters before the imbalance, like the receiver's own noise, so
    # it lies in both sidebands. Q = (1 + gain error) (cos(d) Q_ideal + sin(d) I)
    # models a Q path whose gain and local-oscillator phase are off, and
    # Q = +sin is the upper sideband.
    length = 4 << block_log2
    n = np.arange(length)
    usb_angle = 2.0 * np.pi * ((1 << block_log2) + USB_BIN) * n / length
    lsb_angle = 2.0 * np.pi * ((1 << block_log2) + LSB_BIN) * n / length
    generator = np.random.default_rng(seed)
    i_ideal = (USB_AMPLITUDE * np.cos(usb_angle) + LSB_AMPLITUDE * np.cos(lsb_angle)
               + noise_rms * generator.standard_normal(length))
    q_ideal = (USB_AMPLITUDE * np.sin(usb_angle) - LSB_AMPLITUDE * np.sin(lsb_angle)
               + noise_rms * generator.standard_normal(length))
    delta = np.deg2rad(PHASE_ERROR_DEG)
    q_real = (1.0 + GAIN_ERROR) * (np.cos(delta) * q_ideal + np.sin(delta) * i_ideal)
    return (np.clip(np.round(i_ideal), -128, 127).astype(np.int64),
            np.clip(np.round(q_real), -128, 127).astype(np.int64))


# ----------------------------------------------------------------------------
# Image rejection at fixed coefficients
# ----------------------------------------------------------------------------

def image_rejection(gain, phase, block_log2):
    # tones alone, so that the noise does not fill the image bins
    i_samples, q_samples = stimulus(block_log2, noise_rms=0.0)
    beats = channel.run_periodic(i_samples, q_samples, gain, phase, NCO_FREQ, 0)
    sums = np.array([entry[1] for entry in beats], dtype=float)
    upper = sums[:, 0] + 1j * sums[:, 1]
    lower = sums[:, 2] + 1j * sums[:, 3]
    count = len(upper)

    def level(values, bin_index):
        kernel = np.exp(-2j * np.pi * (bin_index % count) * np.arange(count) / count)
        return np.abs(np.dot(values, kernel))

    usb = 20.0 * np.log10(level(upper, USB_BIN) / level(lower, USB_BIN))
    lsb = 20.0 * np.log10(level(lower, LSB_BIN) / level(upper, LSB_BIN))
    return usb, lsb


# ----------------------------------------------------------------------------
# Closed loop
# ----------------------------------------------------------------------------

def closed_loop(block_log2, step_shift, blocks=BLOCKS):
    # Each block of samples is pushed with the coefficients of the last step.
    # The RTL applies a step a fixed number of cycles after the block's last
    # beat instead, so the trajectories agree closely but not bit for bit.
    # The tones repeat every block and the noise is drawn afresh for each.
    model = channel.ChannelModel(31, 0)
    loop = top.ImageRejectionLoop(block_log2, step_shift)
    trajectory = [(0, loop.gain, loop.phase)]
    for block in range(blocks):
        i_samples, q_samples = stimulus(block_log2, seed=block + 1)
        for _, lanes, _ in model.push(i_samples, q_samples, loop.gain, loop.phase, NCO_FREQ):
            if loop.beat(channel.pack_beat(*lanes)):
                trajectory.append((len(trajectory), loop.gain, loop.phase))
    return trajectory


def report(block_log2, step_shift, out):
    gain_ideal, phase_ideal = ideal_coefficients()
    trajectory = closed_loop(block_log2, step_shift)
    out.write("K = %d, step shift = %d, loop gain per step about %.3f\n"
              % (block_log2, step_shift,
                 (USB_AMPLITUDE ** 2 + LSB_AMPLITUDE ** 2) * 2.0 ** (4 - step_shift) / 65536.0))
    out.write("%5s  %7s  %7s  %8s  %8s\n" % ("step", "g", "p", "USB dB", "LSB dB"))
    for step, gain, phase in trajectory:
        if step in (0, 1, 2, 4, 8, 12, 16, 24, 32, 40, 48) or step == len(trajectory) - 1:
            usb, lsb = image_rejection(gain, phase, block_log2)
            out.write("%5d  %7d  %7d  %8.1f  %8.1f\n" % (step, gain, phase, usb, lsb))
    usb, lsb = image_rejection(gain_ideal, phase_ideal, block_log2)
    out.write("%5s  %7d  %7d  %8.1f  %8.1f\n\n" % ("ideal", gain_ideal, phase_ideal, usb, lsb))


def main():
    out = sys.stdout
    out.write("imbalance: gain %.0f%%, phase %.1f degrees; USB tone %d at %+.1f MHz, "
              "LSB tone %d at %+.1f MHz, noise %.1f rms\n\n"
              % (GAIN_ERROR * 100.0, PHASE_ERROR_DEG, USB_AMPLITUDE, USB_BIN * 250.0 / 1024,
                 LSB_AMPLITUDE, LSB_BIN * 250.0 / 1024, NOISE_RMS))
    report(10, 2, out)
    report(10, 4, out)


if __name__ == "__main__":
    main()
