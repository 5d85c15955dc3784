# ============================================================================
# top.py : bit-accurate model of the top's frame, statistics and loop
# ============================================================================

import numpy as np

# ----------------------------------------------------------------------------
# Word formats
# ----------------------------------------------------------------------------

FRAME = 4
HIST_BINS = 32
COUNT_BITS = 40
COUNT_MAX = (1 << COUNT_BITS) - 1
POWER_BITS = 64
POWER_MASK = (1 << POWER_BITS) - 1
COEFF_BITS = 16                # g and p, signed Q1.15
ACCUMULATOR_BITS = 37          # 17-bit products over at most 2^20 samples
STEP_CLAMP_BITS = 19           # shifted sum is clamped to this width before rounding
BLOCK_LOG2_MIN = 4
BLOCK_LOG2_MAX = 20
SHIFT_OFFSET = 4               # step = round(sum / 2^(K + shift - 4))
INTEGRATION_BITS = {"1.0": 8, "1.1": 16}   # INTEGRATION width by release

# ----------------------------------------------------------------------------
# Cycle relations of the RTL, in core cycles
# ----------------------------------------------------------------------------
#
# Edge T is the core_clk edge at which pps_in is first sampled high. Cycle c is
# the period that follows edge c, and a register "in cycle c" holds the value
# loaded at edge c.

ALIGN_TO_PHASE0 = 1            # aligning edge T: frame phase 0 in cycle T + 1
CAPTURE_PHASE = 1              # capture strobe in phase 1, beat taken at the edge into phase 2
ALIGN_TO_FIRST_CAPTURE = 3     # capture edges at T + 3 + 4 m, m >= 0
ALIGN_TO_FIRST_VALID = 4       # first out_valid in cycle T + 4, then every 4 cycles (phase 3)
ON_PHASE = 3                   # a later edge is on time when the phase in cycle T is 3
SWAP_AFTER_EDGE = 2            # swap at the first capture edge at or after T + 2
BEAT_AFTER_CAPTURE = 1         # out_valid in the cycle after the capture edge
STEP_AFTER_BEAT = 8            # g, p change at out_valid cycle + 8 + max(sh, 1)
HIST_READABLE_AFTER_SWAP = 3   # host reads of the finished bank from cycle S + 3


# ----------------------------------------------------------------------------
# Beats
# ----------------------------------------------------------------------------

def signed8(value):
    value &= 0xFF
    return value - 256 if value & 0x80 else value


def unpack_beat(word):
    # channel slice {LSB Q, LSB I, USB Q, USB I}
    return (signed8(word), signed8(word >> 8), signed8(word >> 16), signed8(word >> 24))


def channel_word(out_data, channel):
    return (out_data >> (32 * channel)) & 0xFFFFFFFF


def hist_bin(value):
    return (value & 0xFF) >> 3


# ----------------------------------------------------------------------------
# Frame, alignment and integration control (pps_frame, packer)
# ----------------------------------------------------------------------------

class FrameModel:
    """Register-level copy of pps_frame and the packer's strobes.

    edge() advances one core_clk edge with the level of pps_in sampled there.
    After the call the attributes hold the registers' values in the cycle that
    follows the edge.
    """

    def __init__(self, integration_bits=INTEGRATION_BITS["1.0"]):
        self.integration_bits = integration_bits
        self.reset()

    def reset(self):
        self.pps_sample = 1
        self.pps_previous = 1
        self.phase = 0
        self.aligned = False
        self.sync = False
        self.capture = False
        self.swap = False
        self.pending = False
        self.pps_count = 0
        self.sequence = 0
        self.phase_error = False
        self.beat_new = False
        self.out_valid = False

    def edge(self, pps_level, integration_length=1, clear_phase_error=False):
        pps_edge = bool(self.pps_sample and not self.pps_previous)
        align_now = (not self.aligned) and pps_edge
        phase_next = 0 if align_now else (self.phase + 1) % FRAME
        aligned_next = self.aligned or pps_edge
        capture_next = aligned_next and phase_next == CAPTURE_PHASE
        aligned_edge = self.aligned and pps_edge
        target = integration_target(integration_length, self.integration_bits)
        end_request = aligned_edge and self.pps_count + 1 >= target
        pending_next = end_request or (self.pending and not self.swap)

        if aligned_edge and self.phase != 3:
            phase_error = True
        elif clear_phase_error:
            phase_error = False
        else:
            phase_error = self.phase_error

        if align_now or end_request:
            pps_count = 0
        elif aligned_edge:
            pps_count = self.pps_count + 1
        else:
            pps_count = self.pps_count

        swapped = self.swap
        self.out_valid = self.beat_new
        self.beat_new = self.capture
        self.sequence = (self.sequence + 1) & 0xFFFF if self.swap else self.sequence
        self.swap = capture_next and pending_next
        self.pending = pending_next
        self.pps_count = pps_count
        self.capture = capture_next
        self.sync = align_now
        self.aligned = aligned_next
        self.phase = phase_next
        self.phase_error = phase_error
        self.pps_previous = self.pps_sample
        self.pps_sample = 1 if pps_level else 0
        return swapped


def swap_edge(pps_edge, align_edge):
    """Capture edge at which the integration ended by the PPS sampled at
    edge pps_edge swaps, for a frame aligned by the PPS sampled at align_edge.

    Capture edges enter frame phase 2: align_edge + 3 + 4 m for m >= 0.
    """
    first = align_edge + ALIGN_TO_FIRST_CAPTURE
    distance = pps_edge + SWAP_AFTER_EDGE - first
    return first + FRAME * max(0, -(-distance // FRAME))


def integration_of_beat(valid_cycle, swap_edges):
    """Index of the integration that holds the beat whose out_valid is in
    valid_cycle: the number of swap edges before that cycle."""
    return int(np.searchsorted(np.asarray(swap_edges), valid_cycle, side="left"))


def integration_write(previous, data, strobes, integration_bits=INTEGRATION_BITS["1.0"]):
    """INTEGRATION after an AXI write. Each byte lane of the field takes the
    written byte when its strobe is set."""
    value = previous
    for lane in range(integration_bits // 8):
        if (strobes >> lane) & 1:
            mask = 0xFF << (8 * lane)
            value = (value & ~mask) | (data & mask)
    return value


def integration_target(integration_length, integration_bits=INTEGRATION_BITS["1.0"]):
    # the register keeps only its own width, and 0 acts as 1
    value = integration_length & ((1 << integration_bits) - 1)
    return value if value else 1


def end_pps_edges(pps_edges, integration_length, integration_bits=INTEGRATION_BITS["1.0"]):
    """The PPS edges (after the aligning one) that end integrations, for a
    constant INTEGRATION value."""
    target = integration_target(integration_length, integration_bits)
    return [edge for number, edge in enumerate(pps_edges[1:], start=1) if number % target == 0]


# ----------------------------------------------------------------------------
# Histogram (hist)
# ----------------------------------------------------------------------------

def histogram(words):
    """Counts of one channel over its counted beats, shape (2, 32): sideband
    (0 USB, 1 LSB) by bin. Both lanes of a sideband go to its bins."""
    counts = np.zeros((2, HIST_BINS), dtype=np.int64)
    for word in words:
        usb_i, usb_q, lsb_i, lsb_q = unpack_beat(word)
        counts[0, hist_bin(usb_i)] += 1
        counts[0, hist_bin(usb_q)] += 1
        counts[1, hist_bin(lsb_i)] += 1
        counts[1, hist_bin(lsb_q)] += 1
    return np.minimum(counts, COUNT_MAX)


def hist_word_sequence(words):
    """Word addresses {sideband, bin} in the order that hist updates them."""
    sequence = []
    for word in words:
        usb_i, usb_q, lsb_i, lsb_q = unpack_beat(word)
        sequence += [hist_bin(usb_i), hist_bin(usb_q), 32 + hist_bin(lsb_i), 32 + hist_bin(lsb_q)]
    return sequence


# ----------------------------------------------------------------------------
# Total power (power)
# ----------------------------------------------------------------------------

def power_sums(words):
    usb = 0
    lsb = 0
    for word in words:
        usb_i, usb_q, lsb_i, lsb_q = unpack_beat(word)
        usb += usb_i * usb_i + usb_q * usb_q
        lsb += lsb_i * lsb_i + lsb_q * lsb_q
    return usb & POWER_MASK, lsb & POWER_MASK


# ----------------------------------------------------------------------------
# Image-rejection loop (irr_loop)
# ----------------------------------------------------------------------------

def clamp(value, bits):
    low = -(1 << (bits - 1))
    high = (1 << (bits - 1)) - 1
    return min(max(value, low), high)


def correlation(word):
    # USB times conj(LSB), 17 bits per component, with the imaginary part negated
    usb_i, usb_q, lsb_i, lsb_q = unpack_beat(word)
    return usb_i * lsb_i + usb_q * lsb_q, usb_i * lsb_q - usb_q * lsb_i


def shift_total(block_log2, step_shift):
    return block_log2 + step_shift - SHIFT_OFFSET


def loop_step(total, block_log2, step_shift):
    """round(total / 2^sh), half up, with sh = K + shift - 4. The sum is
    shifted by sh - 1, clamped to 19 bits, then rounded by one more bit."""
    sh = shift_total(block_log2, step_shift)
    if sh == 0:
        return clamp(total, STEP_CLAMP_BITS)
    return (clamp(total >> (sh - 1), STEP_CLAMP_BITS) + 1) >> 1


def clamp_block_log2(value):
    value &= 0x1F
    return min(max(value, BLOCK_LOG2_MIN), BLOCK_LOG2_MAX)


class ImageRejectionLoop:
    """irr_loop of one channel, one counted beat at a time.

    Over a block of 2^K counted beats the loop sums C = USB x conj(LSB). g then
    steps by round(Re C / 2^sh) and p by round(-Im C / 2^sh), sh = K + shift - 4.
    beat() returns True when the beat ends a block and g and p have stepped.
    """

    def __init__(self, block_log2=10, step_shift=4, gain=0, phase=0):
        self.block_log2 = clamp_block_log2(block_log2)
        self.step_shift = step_shift & 0xF
        self.gain = gain
        self.phase = phase
        self.frozen = False
        self.restart()

    def restart(self):
        self.count = 0
        self.real_sum = 0
        self.imag_sum = 0

    def freeze(self, frozen):
        self.frozen = frozen
        if frozen:
            self.restart()

    def load(self, gain=None, phase=None):
        if gain is not None:
            self.gain = clamp(gain, COEFF_BITS)
        if phase is not None:
            self.phase = clamp(phase, COEFF_BITS)

    def beat(self, word, counted=True):
        if self.frozen or not counted:
            return False
        real, imag = correlation(word)
        self.real_sum += real
        self.imag_sum += imag
        self.count += 1
        if self.count < (1 << self.block_log2):
            return False
        self.gain = clamp(self.gain + loop_step(self.real_sum, self.block_log2, self.step_shift), COEFF_BITS)
        self.phase = clamp(self.phase + loop_step(self.imag_sum, self.block_log2, self.step_shift), COEFF_BITS)
        self.restart()
        return True

    def step_cycle(self, valid_cycle):
        """Cycle from which the stepped g and p are seen, for the block's last
        beat with out_valid in valid_cycle."""
        return valid_cycle + STEP_AFTER_BEAT + max(shift_total(self.block_log2, self.step_shift), 1)
