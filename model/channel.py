# ============================================================================
# channel.py : bit-accurate model of one channel partition
# ============================================================================

import functools

import numpy as np

from filters import (COMP_COEFF_BITS, HILBERT_COEFF_BITS, comp_coefficients, csd_terms,
                     hilbert_coefficients)

# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

GAIN_FRAC = 15                 # ctl_gain, ctl_phase are Q1.15
SAMPLE_FRAC = 2                # Q', H, sidebands and mixer outputs carry 2 fraction bits
CORRECT_SUM_WIDTH = 25
CORRECTED_WIDTH = 12
DIFFERENCE_WIDTH = 13
HILBERT_GUARD = 4              # extra fraction bits inside the Hilbert adder tree
HILBERT_SUM_WIDTH = 17
HILBERT_WIDTH = 13
SIDEBAND_WIDTH = 13
NCO_PHASE_BITS = 10            # phase bits into the quarter-wave table
NCO_TABLE_SIZE = 1 << (NCO_PHASE_BITS - 2)
NCO_AMPLITUDE = 1023
NCO_FRAC = 10
MIX_SUM_WIDTH = 23
MIXER_WIDTH = 13
CIC_WIDTH = 17
CIC_DROP = 2                   # CIC output bits dropped before the compensation filter
COMP_INPUT_WIDTH = CIC_WIDTH - CIC_DROP
COMP_PAIR_WIDTH = 16
COMP_GUARD = 6                 # fraction bits below the output LSB in the compensation sum
COMP_SUM_WIDTH = 18
OUTPUT_WIDTH = 8
FRAME = 4
NCO_PERIOD = 64                # NCO phase period for frequencies that are multiples of 2^26
LOAD_DELAY = 20                # smp_* load on the edge ending cycle newest + LOAD_DELAY
CIC_SPAN = 4
COMP_SPAN = 52

# ----------------------------------------------------------------------------
# Constant tables
# ----------------------------------------------------------------------------


@functools.lru_cache(maxsize=None)
def nco_table():
    index = np.arange(NCO_TABLE_SIZE)
    angle = 2.0 * np.pi * (index + 0.5) / (1 << NCO_PHASE_BITS)
    return np.round(NCO_AMPLITUDE * np.sin(angle)).astype(np.int64)


def floor_bias(terms, shift_of):
    bias = 0.0
    for exponent, digit in terms:
        shift = shift_of(exponent)
        if shift > 0:
            bias += digit * (1.0 - 2.0 ** -shift) / 2.0
    return bias


@functools.lru_cache(maxsize=None)
def hilbert_plan(ntaps):
    coefficients = hilbert_coefficients(ntaps)
    plan = [csd_terms(value, HILBERT_COEFF_BITS) for value in coefficients]
    bias = sum(floor_bias(terms, lambda e: e - HILBERT_GUARD) for terms in plan)
    constant = (1 << (HILBERT_GUARD - 1)) + int(round(bias))
    return coefficients, plan, constant


@functools.lru_cache(maxsize=None)
def comp_plan():
    coefficients = comp_coefficients()
    centre = (len(coefficients) - 1) // 2
    plan = [csd_terms(value, COMP_COEFF_BITS) for value in coefficients[:centre + 1]]
    bias = sum(floor_bias(terms, lambda e: e - COMP_GUARD) * (1 if k == centre else 2)
               for k, terms in enumerate(plan))
    # truncation of the CIC output, through the filter's DC gain
    dc_gain = sum(coefficients) / float(1 << (COMP_COEFF_BITS - COMP_GUARD))
    bias += dc_gain * (1.0 - 2.0 ** -CIC_DROP) / 2.0
    constant = (1 << (COMP_GUARD - 1)) + int(round(bias))
    return coefficients, plan, constant


def check_width(values, width, name):
    values = np.asarray(values)
    if values.size and (values.min() < -(1 << (width - 1)) or values.max() >= (1 << (width - 1))):
        raise OverflowError("%s exceeds %d bits" % (name, width))
    return values


def scaled_term(values, exponent, guard):
    # floor(values * 2^(guard - exponent)) with exponent counted as fraction bits
    shift = exponent - guard
    if shift >= 0:
        return values >> shift
    return values << -shift


# ----------------------------------------------------------------------------
# Units
# ----------------------------------------------------------------------------

def iq_correct(i_samples, q_samples, gain, phase):
    i_values = np.asarray(i_samples, dtype=np.int64)
    q_values = np.asarray(q_samples, dtype=np.int64)
    correction = np.asarray(gain, dtype=np.int64) * q_values + np.asarray(phase, dtype=np.int64) * i_values
    shift = GAIN_FRAC - SAMPLE_FRAC
    check_width((q_values << GAIN_FRAC) + correction + (1 << (shift - 1)), CORRECT_SUM_WIDTH, "correction sum")
    corrected = (q_values << SAMPLE_FRAC) + ((correction + (1 << (shift - 1))) >> shift)
    return check_width(corrected, CORRECTED_WIDTH, "Q'")


def hilbert_differences(history, ntaps):
    # history holds Q' oldest first; output k uses history[k .. k + ntaps - 1]
    centre = (ntaps - 1) // 2
    count = len(history) - ntaps + 1
    differences = []
    for offset in range(1, centre + 1, 2):
        newer = history[centre + offset:centre + offset + count]
        older = history[centre - offset:centre - offset + count]
        differences.append(check_width(newer - older, DIFFERENCE_WIDTH, "Hilbert difference"))
    return differences


def hilbert(history, ntaps):
    _, plan, constant = hilbert_plan(ntaps)
    differences = hilbert_differences(history, ntaps)
    total = np.full(len(differences[0]), constant, dtype=np.int64)
    for values, terms in zip(differences, plan):
        for exponent, digit in terms:
            total += digit * scaled_term(values, exponent, HILBERT_GUARD)
    check_width(total, HILBERT_SUM_WIDTH, "Hilbert sum")
    return check_width(total >> HILBERT_GUARD, HILBERT_WIDTH, "H")


def sidebands(i_delayed, hilbert_values):
    base = np.asarray(i_delayed, dtype=np.int64) << SAMPLE_FRAC
    upper = check_width(base + hilbert_values, SIDEBAND_WIDTH, "USB")
    lower = check_width(base - hilbert_values, SIDEBAND_WIDTH, "LSB")
    return upper, lower


def nco(phases):
    table = nco_table()
    index = (np.asarray(phases, dtype=np.int64) >> (32 - NCO_PHASE_BITS)) & ((1 << NCO_PHASE_BITS) - 1)

    def sine(position):
        quadrant = (position >> (NCO_PHASE_BITS - 2)) & 3
        step = position & (NCO_TABLE_SIZE - 1)
        mirrored = np.where(quadrant & 1, NCO_TABLE_SIZE - 1 - step, step)
        magnitude = table[mirrored]
        return np.where(quadrant & 2, -magnitude, magnitude)

    cosine = sine((index + NCO_TABLE_SIZE) & ((1 << NCO_PHASE_BITS) - 1))
    return cosine, -sine(index)


def mix(sideband, cosine, negative_sine):
    rounding = 1 << (NCO_FRAC - 1)
    real_sum = check_width(sideband * cosine + rounding, MIX_SUM_WIDTH, "mixer sum")
    imaginary_sum = check_width(sideband * negative_sine + rounding, MIX_SUM_WIDTH, "mixer sum")
    return (check_width(real_sum >> NCO_FRAC, MIXER_WIDTH, "mixer"),
            check_width(imaginary_sum >> NCO_FRAC, MIXER_WIDTH, "mixer"))


def cic(history):
    # binomial form of the order-4 CIC decimating by 2; history oldest first
    count = len(history) - 4
    weights = (1, 4, 6, 4, 1)
    total = np.zeros(count, dtype=np.int64)
    for lag, weight in enumerate(weights):
        total += weight * history[4 - lag:4 - lag + count]
    return check_width(total, CIC_WIDTH, "CIC")


def comp_fir(decimated_history):
    # decimated_history: 500 MS/s CIC outputs oldest first, already reduced by CIC_DROP
    coefficients, plan, constant = comp_plan()
    taps = len(coefficients)
    centre = (taps - 1) // 2
    count = len(decimated_history) - taps + 1
    total = np.full(count, constant, dtype=np.int64)
    for k, terms in enumerate(plan):
        newest = decimated_history[taps - 1 - k:taps - 1 - k + count]
        if k == centre:
            values = newest
        else:
            values = newest + decimated_history[k:k + count]
        check_width(values, COMP_PAIR_WIDTH, "compensation pair")
        for exponent, digit in terms:
            total += digit * scaled_term(values, exponent, COMP_GUARD)
    return check_width(total, COMP_SUM_WIDTH, "compensation sum")


def requant(total):
    rounded = total >> COMP_GUARD
    return np.clip(rounded, -(1 << (OUTPUT_WIDTH - 1)), (1 << (OUTPUT_WIDTH - 1)) - 1)


def pack_beat(usb_i, usb_q, lsb_i, lsb_q):
    return ((int(lsb_q) & 255) << 24) | ((int(lsb_i) & 255) << 16) | ((int(usb_q) & 255) << 8) | (int(usb_i) & 255)


# ----------------------------------------------------------------------------
# Streaming model
# ----------------------------------------------------------------------------

class ChannelModel:
    # Sample k of the stream sits in the FIFO read register in core cycle
    # first_cycle + k, counted from the ctl_sync cycle; it meets the NCO phase
    # of that cycle, and a beat is formed for every sample whose cycle is 0
    # modulo 4 (that sample is the newest one contributing to the beat).

    def __init__(self, ntaps=31, first_cycle=0):
        hilbert_plan(ntaps)
        self.ntaps = ntaps
        self.centre = (ntaps - 1) // 2
        self.cycle = first_cycle
        self.phase = None
        self.comp_taps = len(comp_coefficients())
        self.corrected = np.zeros(ntaps - 1, dtype=np.int64)
        self.i_history = np.zeros(self.centre, dtype=np.int64)
        self.mixed = np.zeros((4, 4), dtype=np.int64)
        self.decimated = np.zeros((4, 0), dtype=np.int64)
        self.decimated_cycles = []

    def push(self, i_samples, q_samples, gain, phase, nco_freq):
        i_values = np.asarray(i_samples, dtype=np.int64)
        count = len(i_values)
        cycles = self.cycle + np.arange(count)
        if self.phase is None:
            self.phase = (self.cycle * nco_freq) & 0xFFFFFFFF
        phases = (self.phase + nco_freq * np.arange(count, dtype=np.int64)) & 0xFFFFFFFF
        self.phase = (self.phase + nco_freq * count) & 0xFFFFFFFF
        self.cycle += count

        # correction and Hilbert
        corrected = iq_correct(i_values, q_samples, gain, phase)
        q_history = np.concatenate([self.corrected, corrected])
        self.corrected = q_history[count:]
        transformed = hilbert(q_history, self.ntaps)
        i_history = np.concatenate([self.i_history, i_values])
        i_delayed = i_history[:count]
        self.i_history = i_history[count:]
        upper, lower = sidebands(i_delayed, transformed)

        # mixer
        cosine, negative_sine = nco(phases)
        streams = list(mix(upper, cosine, negative_sine)) + list(mix(lower, cosine, negative_sine))

        # CIC, kept on even cycles
        keep = (cycles % 2) == 0
        reduced = []
        for index, stream in enumerate(streams):
            history = np.concatenate([self.mixed[index], stream])
            self.mixed[index] = history[-4:]
            reduced.append(cic(history)[keep] >> CIC_DROP)
        self.decimated = np.concatenate([self.decimated, np.array(reduced)], axis=1)
        self.decimated_cycles.extend(cycles[keep].tolist())

        # compensation filter, kept on cycles 0 modulo 4
        outputs = np.array([comp_fir(self.decimated[index]) for index in range(4)])
        out_cycles = np.array(self.decimated_cycles[self.comp_taps - 1:], dtype=np.int64)
        chosen = np.nonzero(out_cycles % FRAME == 0)[0]
        sums = outputs[:, chosen].T
        lanes = requant(sums)
        beats = [(int(out_cycles[position]), lanes[row].tolist(), sums[row].tolist())
                 for row, position in enumerate(chosen)]
        keep_from = max(0, self.decimated.shape[1] - (self.comp_taps - 1))
        self.decimated = self.decimated[:, keep_from:]
        self.decimated_cycles = self.decimated_cycles[keep_from:]
        return beats


def run_periodic(i_samples, q_samples, gain, phase, nco_freq, d, ntaps=31):
    period = len(i_samples)
    if period % NCO_PERIOD:
        raise ValueError("stimulus length must be a multiple of 64")
    if (nco_freq * period) % (1 << 32):
        raise ValueError("NCO phase must repeat within the stimulus")
    model = ChannelModel(ntaps, first_cycle=d)
    warmup = 1 + (ntaps + 4 + 2 * len(comp_coefficients()) + period - 1) // period
    for _ in range(warmup):
        model.push(i_samples, q_samples, gain, phase, nco_freq)
    start = model.cycle
    beats = model.push(i_samples, q_samples, gain, phase, nco_freq)
    return [(lanes, sums) for cycle, lanes, sums in beats if cycle >= start]


def run_channel(i_samples, q_samples, gain, phase, nco_freq, d, ntaps=31):
    return [pack_beat(*lanes) for lanes, sums in run_periodic(i_samples, q_samples, gain, phase, nco_freq, d, ntaps)]


def hold_cycles(ntaps):
    needed = (ntaps - 1) + CIC_SPAN + COMP_SPAN + LOAD_DELAY
    return ((needed + FRAME - 1) // FRAME) * FRAME


def first_beat_sample(d):
    return (-d) % FRAME
