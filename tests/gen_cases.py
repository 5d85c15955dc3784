#!/usr/bin/env python3
# ============================================================================
# gen_cases.py : stimulus and expected beats for the top-level bench
# ============================================================================

import functools
import os
import sys

import numpy as np

ROOT = os.path.dirname(os.path.dirname(os.path.abspath(__file__)))
sys.path.insert(0, os.path.join(ROOT, "model"))

import channel  # noqa: E402

CASES_DIR = os.path.join(ROOT, "tests", "cases")
PERIOD = 1024
BEATS = PERIOD // 4
ALIGNMENTS = channel.NCO_PERIOD
NCO_STEP = 1 << 26
NTAPS = 31                     # the RTL's Hilbert length; --ntaps follows a change
HEADER = "// tests/gen_cases.py writes this file; case %s, %s\n"

# The model recomputes its filter designs on every call. They are pure
# functions of constants, so they are cached here to keep generation short.
channel.hilbert_plan = functools.lru_cache(maxsize=None)(channel.hilbert_plan)
channel.comp_plan = functools.lru_cache(maxsize=None)(channel.comp_plan)
_comp_coefficients = functools.lru_cache(maxsize=None)(channel.comp_coefficients)
channel.comp_coefficients = lambda: list(_comp_coefficients())


# ----------------------------------------------------------------------------
# Stimulus
# ----------------------------------------------------------------------------

def quantize(values):
    return np.clip(np.round(values), -128, 127).astype(np.int64)


def tone(bin_index, sideband, amplitude, phase=0.0):
    # sideband +1 puts the tone in the USB, -1 in the LSB
    angle = 2.0 * np.pi * bin_index * np.arange(PERIOD) / PERIOD + phase
    return amplitude * np.cos(angle), sideband * amplitude * np.sin(angle)


def mixture(seed, tones, noise):
    rng = np.random.default_rng(seed)
    i_values = np.zeros(PERIOD)
    q_values = np.zeros(PERIOD)
    for bin_index, sideband, amplitude in tones:
        i_part, q_part = tone(bin_index, sideband, amplitude, rng.uniform(0.0, 2.0 * np.pi))
        i_values += i_part
        q_values += q_part
    i_values += rng.normal(0.0, noise, PERIOD)
    q_values += rng.normal(0.0, noise, PERIOD)
    return quantize(i_values), quantize(q_values)


def burst(samples, start, stop, gain):
    # a stretch of the period driven into clipping, so that requant saturates
    i_values, q_values = (np.array(values, dtype=float) for values in samples)
    i_values[start:stop] *= gain
    q_values[start:stop] *= gain
    return quantize(i_values), quantize(q_values)


def imbalanced(i_values, q_values, gain_error, phase_error):
    # Q path of the receiver with a gain error and a leak of I into Q
    return i_values, quantize((1.0 + gain_error) * (q_values + phase_error * i_values))


def constant(i_value, q_value):
    return np.full(PERIOD, i_value, dtype=np.int64), np.full(PERIOD, q_value, dtype=np.int64)


# ----------------------------------------------------------------------------
# Cases
# ----------------------------------------------------------------------------

# Each case is one channel's stimulus and register set. Output bins are in
# units of 250 MHz / 256 over one stimulus period of 256 beats.
# kind: 0 plain, 1 USB tone and its image, 2 LSB tone and its image,
# 3 passband tone at bin_a and an alias landing at bin_b.

def case_list():
    cases = []

    def add(name, samples, nco, gain=0, phase=0, kind=0, bin_a=0, bin_b=0, clipped=0.0):
        cases.append(dict(name=name, i=samples[0], q=samples[1], nco=nco, gain=gain,
                          phase=phase, kind=kind, bin_a=bin_a, bin_b=bin_b, clipped=clipped))

    # sustained workload, four different channels, each with a clipped stretch
    add("work0", burst(mixture(11, [(101, 1, 30), (77, -1, 25), (130, 1, 20), (40, -1, 15)], 6.0),
                       600, 760, 6.0), 5 * NCO_STEP, gain=420, phase=-310, clipped=0.05)
    add("work1", burst(mixture(12, [(451, 1, 35), (400, -1, 30), (470, -1, 20)], 8.0),
                       100, 260, 6.0), 27 * NCO_STEP, gain=-650, phase=150, clipped=0.05)
    add("work2", burst(mixture(13, [(530, -1, 30), (495, 1, 25), (560, 1, 20)], 7.0),
                       300, 460, 6.0), 32 * NCO_STEP, gain=200, phase=520, clipped=0.05)
    add("work3", burst(mixture(14, [(35, 1, 30), (60, -1, 30), (12, 1, 20)], 6.0),
                       800, 960, 6.0), 0, gain=-300, phase=-120, clipped=0.05)

    # histogram runs: constant output, same bin in both lanes of a sideband
    add("hist0", constant(5, 0), 0)
    add("hist1", constant(-20, 3), 0)
    add("hist2", mixture(21, [(81, 1, 40)], 1.0), 5 * NCO_STEP)
    add("hist3", mixture(22, [(300, 1, 30), (340, -1, 30)], 10.0), 19 * NCO_STEP, gain=100, phase=90)

    # rejection runs, NCO at the band centre
    add("tone0", mixture(31, [(280, 1, 90)], 0.0), 16 * NCO_STEP, kind=1, bin_a=24)
    add("tone1", mixture(32, [(300, -1, 90)], 0.0), 15 * NCO_STEP, kind=2, bin_a=60)
    add("tone2", mixture(33, [(296, 1, 60), (456, 1, 60)], 0.0), 16 * NCO_STEP,
        kind=3, bin_a=40, bin_b=200)
    add("tone3", mixture(34, [(356, 1, 90)], 0.0), 16 * NCO_STEP, kind=3, bin_a=100, bin_b=156)

    # loop runs: receiver imbalance, expected beats with the loop frozen at g = p = 0
    for channel_index, (gain_error, phase_error) in enumerate(((0.05, 0.04), (-0.04, 0.03),
                                                               (0.03, -0.05), (-0.06, -0.02))):
        samples = mixture(41 + channel_index, [(230 + 24 * channel_index, 1, 70)], 1.0)
        add("loop%d" % channel_index, imbalanced(*samples, gain_error, phase_error),
            12 * NCO_STEP, kind=1, bin_a=(230 + 24 * channel_index - 192) % BEATS)
    return cases


# ----------------------------------------------------------------------------
# Expected beats
# ----------------------------------------------------------------------------

def distinct_alignments(nco):
    # at 0 and at half the sample rate only the decimation phase tells them apart
    if nco % (1 << 31) == 0:
        return channel.FRAME
    return ALIGNMENTS


def expected_beats(case):
    count = distinct_alignments(case["nco"])
    table = []
    for d in range(count):
        beats = channel.run_channel(case["i"], case["q"], case["gain"], case["phase"], case["nco"], d, NTAPS)
        if len(beats) != BEATS:
            raise RuntimeError("%s: %d beats for d = %d" % (case["name"], len(beats), d))
        table.append(beats)
    return table


def check_table(case, table):
    flat = [beat for beats in table for beat in beats]
    if any(beat == 0 for beat in flat):
        raise RuntimeError("%s: an expected beat is zero, which the bench reads as a hold" % case["name"])
    lanes = np.array([[(beat >> (8 * k)) & 255 for k in range(4)] for beat in flat])
    lanes = np.where(lanes > 127, lanes - 256, lanes)
    saturated = np.mean((lanes == 127) | (lanes == -128))
    if saturated > case["clipped"] + 0.005:
        raise RuntimeError("%s: %.1f%% of lanes saturate" % (case["name"], 100.0 * saturated))
    if case["clipped"] and not ((lanes == 127).any() and (lanes == -128).any()):
        raise RuntimeError("%s: the clipped stretch does not saturate both ways" % case["name"])
    return int(np.abs(lanes).max()), saturated


def measure(case, table):
    # rejection as the bench measures it from the 8-bit lanes, worst alignment
    figures = [measure_one(case, beats) for beats in table]
    return None if figures[0] is None else min(figures)


def measure_one(case, beats):
    beats = np.array(beats, dtype=np.int64)
    lanes = [((beats >> (8 * k)) & 255) for k in range(4)]
    lanes = [np.where(lane > 127, lane - 256, lane).astype(float) for lane in lanes]
    upper = lanes[0] + 1j * lanes[1]
    lower = lanes[2] + 1j * lanes[3]

    def power(values, bin_index):
        kernel = np.exp(-2j * np.pi * bin_index * np.arange(BEATS) / BEATS)
        return np.abs(np.dot(values, kernel)) ** 2

    if case["kind"] == 1:
        return 10.0 * np.log10(power(upper, case["bin_a"]) / max(power(lower, case["bin_a"]), 1e-9))
    if case["kind"] == 2:
        return 10.0 * np.log10(power(lower, case["bin_a"]) / max(power(upper, case["bin_a"]), 1e-9))
    if case["kind"] == 3:
        return 10.0 * np.log10(power(upper, case["bin_a"]) / max(power(upper, case["bin_b"]), 1e-9))
    return None


# ----------------------------------------------------------------------------
# Files
# ----------------------------------------------------------------------------

def write_case(case, table):
    name = case["name"]
    with open(os.path.join(CASES_DIR, name + ".stim.hex"), "w") as stream:
        stream.write(HEADER % (name, "ADC words {Q, I}, one per adc_clk cycle"))
        for i_value, q_value in zip(case["i"], case["q"]):
            stream.write("%04x\n" % (((int(q_value) & 255) << 8) | (int(i_value) & 255)))
    with open(os.path.join(CASES_DIR, name + ".beats.hex"), "w") as stream:
        stream.write(HEADER % (name, "expected lanes, alignment d major, beat minor"))
        for beats in table:
            for beat in beats:
                stream.write("%08x\n" % beat)
    registers = [case["nco"] & 0xFFFFFFFF, case["gain"] & 0xFFFF, case["phase"] & 0xFFFF,
                 len(table), case["kind"], case["bin_a"], case["bin_b"], 0]
    with open(os.path.join(CASES_DIR, name + ".regs.hex"), "w") as stream:
        stream.write(HEADER % (name, "NCO_FREQ, GAIN, PHASE, alignments, kind, bin a, bin b"))
        for value in registers:
            stream.write("%08x\n" % value)


def main():
    global NTAPS
    arguments = sys.argv[1:]
    if "--ntaps" in arguments:
        position = arguments.index("--ntaps")
        NTAPS = int(arguments[position + 1])
        del arguments[position:position + 2]
    os.makedirs(CASES_DIR, exist_ok=True)
    selected = set(arguments)
    for case in case_list():
        if selected and case["name"] not in selected:
            continue
        table = expected_beats(case)
        peak, saturated = check_table(case, table)
        figure = measure(case, table)
        write_case(case, table)
        text = "%-6s alignments %2d  peak lane %3d  saturated %4.1f%%" % (case["name"], len(table), peak,
                                                                        100.0 * saturated)
        if figure is not None:
            text += "  rejection %.1f dB" % figure
        print(text)


if __name__ == "__main__":
    main()
