# ============================================================================
# filters.py : Hilbert and compensation filter design, CSD quantization
# ============================================================================

import functools

import numpy as np

ADC_RATE_MHZ = 1000.0
HILBERT_TAPS = (23, 27, 31, 35, 39, 43, 47)
HILBERT_EDGE_MHZ = 50.0
HILBERT_COEFF_BITS = 15
COMP_TAPS = 27
COMP_PASS_MHZ = 100.0
COMP_STOP_MHZ = 150.0
COMP_STOP_WEIGHT = 3.0
COMP_COEFF_BITS = 16
CIC_ORDER = 4


# ----------------------------------------------------------------------------
# Minimax fit by iteratively reweighted least squares
# ----------------------------------------------------------------------------

def minimax_fit(basis, target, weight, iterations=400):
    lawson = np.ones(len(target)) / len(target)
    for _ in range(iterations):
        row_scale = np.sqrt(lawson) * weight
        solution, *_ = np.linalg.lstsq(basis * row_scale[:, None], target * row_scale, rcond=None)
        error = np.abs(basis @ solution - target) * weight
        lawson = lawson * error
        lawson /= lawson.sum()
    return solution


# ----------------------------------------------------------------------------
# Canonical signed digits
# ----------------------------------------------------------------------------

def csd_digits(value):
    digits = []
    position = 0
    remaining = int(value)
    while remaining != 0:
        if remaining & 1:
            digit = 2 - (remaining & 3)
            digits.append((position, digit))
            remaining -= digit
        remaining >>= 1
        position += 1
    return digits


def csd_terms(value, fraction_bits):
    return [(fraction_bits - position, digit) for position, digit in csd_digits(value)]


# ----------------------------------------------------------------------------
# Hilbert transformer, type III
# ----------------------------------------------------------------------------

def hilbert_float(ntaps):
    half = (ntaps - 1) // 2
    odd = np.arange(1, half + 1, 2)
    edge = 2.0 * np.pi * HILBERT_EDGE_MHZ / ADC_RATE_MHZ
    grid = np.linspace(edge, np.pi / 2.0, 1000)
    basis = 2.0 * np.sin(np.outer(grid, odd))
    return odd, minimax_fit(basis, np.ones_like(grid), np.ones_like(grid))


@functools.lru_cache(maxsize=None)
def hilbert_coefficients(ntaps):
    if ntaps not in HILBERT_TAPS:
        raise ValueError("NTAPS must be 4m+3 in 23..47")
    odd, weights = hilbert_float(ntaps)
    scale = 1 << HILBERT_COEFF_BITS
    return tuple(int(round(weight * scale)) for weight in weights)


def hilbert_response(coefficients, frequency_mhz):
    half_odd = np.arange(1, 2 * len(coefficients), 2)
    omega = 2.0 * np.pi * np.asarray(frequency_mhz) / ADC_RATE_MHZ
    values = np.asarray(coefficients, dtype=float) / (1 << HILBERT_COEFF_BITS)
    return 2.0 * np.sin(np.outer(omega, half_odd)) @ values


# ----------------------------------------------------------------------------
# CIC and compensation filter
# ----------------------------------------------------------------------------

def cic_gain(frequency_mhz):
    return np.abs(np.cos(np.pi * np.asarray(frequency_mhz) / ADC_RATE_MHZ)) ** CIC_ORDER


def comp_float():
    rate = ADC_RATE_MHZ / 2.0
    centre = (COMP_TAPS - 1) // 2
    passband = np.linspace(0.0, COMP_PASS_MHZ, 400)
    stopband = np.linspace(COMP_STOP_MHZ, rate / 2.0, 400)
    grid = np.concatenate([passband, stopband])
    basis = np.cos(2.0 * np.pi * np.outer(grid, np.arange(centre + 1)) / rate)
    basis[:, 1:] *= 2.0
    target = np.concatenate([1.0 / cic_gain(passband), np.zeros_like(stopband)])
    weight = np.concatenate([cic_gain(passband), COMP_STOP_WEIGHT * cic_gain(stopband)])
    half = minimax_fit(basis, target, weight)
    return np.concatenate([half[:0:-1], half])


@functools.lru_cache(maxsize=None)
def comp_coefficients():
    # CIC gain of 2^4 folded in
    scale = 1 << COMP_COEFF_BITS
    gain = 1 << CIC_ORDER
    return tuple(int(round(tap * scale / gain)) for tap in comp_float())


def comp_response(coefficients, frequency_mhz):
    rate = ADC_RATE_MHZ / 2.0
    taps = np.asarray(coefficients, dtype=float) * (1 << CIC_ORDER) / (1 << COMP_COEFF_BITS)
    centre = (len(taps) - 1) // 2
    omega = 2.0 * np.pi * np.asarray(frequency_mhz) / rate
    return np.cos(np.outer(omega, np.arange(len(taps)) - centre)) @ taps
