# ============================================================================
# rx_timing_model.py : bit-exact reference model of rx_timing
# ============================================================================
"""Cycle-accurate model of rx_timing at its ports and registers."""

from collections import deque

LANES = 32
TILES = 16
P = 5
F = 4
E = 16
ALL_TILES = (1 << TILES) - 1

TRIBUTARIES = ("xi", "xq", "yi", "yq")
BINS = ("xa_i", "xa_q", "xb_i", "xb_q", "ya_i", "ya_q", "yb_i", "yb_q")

# register map
ADDR_ID = 0x00
ADDR_CONTROL = 0x01
ADDR_GAINS = 0x02
ADDR_PHASE = 0x03
ADDR_STATUS = 0x04
ADDR_FREQ = 0x05
ADDR_SLIP_COUNT = 0x06
ADDR_INTEG = 0x07
ADDR_FREQ_INTEG = 0x08
ADDR_FREQ_LIMIT = 0x09
REGISTER_COUNT = 10
WRITABLE = (ADDR_CONTROL, ADDR_GAINS, ADDR_PHASE, ADDR_FREQ_LIMIT)

ID_VALUE = 0x52540000 | (P << 8) | E
GAINS_RESET = 0x180C0201
GAINS_MASK = 0x1F1F1F0F
FREQ_LIMIT_RESET = 0x8000
FREQ_LIMIT_MASK = 0xFFFF

OP_WRITE = 0x1
OP_READ = 0x2
OP_WRITE_DONE = 0x9
OP_READ_DATA = 0xA
OP_ERROR = 0xF

# pipeline depths from the specification, in clk edges
LOOP_STAGE = 6
FREQ_STAGE = 8
OUTPUT_LATENCY = 9
PHASE_SAMPLE_EDGE = 1


# ----------------------------------------------------------------------------
# Fixed-point helpers
# ----------------------------------------------------------------------------

def asr(value, shift):
    return value >> shift


def saturate(value, bits):
    top = (1 << (bits - 1)) - 1
    return max(-top - 1, min(top, value))


def wrap(value, bits):
    value &= (1 << bits) - 1
    return value - (1 << bits) if value >> (bits - 1) else value


def to_unsigned(value, bits):
    return value & ((1 << bits) - 1)


def sign(value):
    return (value > 0) - (value < 0)


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def round_output(h0):
    # nearest integer of h0 / (6 * 2^F), ties away from zero
    return sign(h0) * ((abs(h0) + 3 * (1 << F)) // (6 << F))


def horner(window, m):
    """Scaled value h0 of one window. window = (x_-1, x_0, x_1, x_2)."""
    xm1, x0, x1, x2 = window
    a3 = (x2 - xm1) + 3 * (x0 - x1)
    a2 = 3 * (xm1 + x1) - 6 * x0
    a1 = 6 * x1 - 2 * xm1 - 3 * x0 - x2
    a0 = 6 * x0

    h3 = a3 << F
    h2 = ((h3 * m) >> P) + (a2 << F)
    h1 = ((h2 * m) >> P) + (a1 << F)
    return ((h1 * m) >> P) + (a0 << F)


def interpolate(window, m):
    return saturate(round_output(horner(window, m)), 8)


def phase_fields(acc):
    """Slip s (0 or -1) and interpolation phase m of a 24-bit phase word."""
    s = -1 if acc < 0 else 0
    m = (to_unsigned(acc, 24) >> (23 - P)) & ((1 << P) - 1)
    return s, m


def lane_windows(previous, current, following, s):
    """The 32 four-sample windows of one tributary and one cycle.

    Each argument is a list of 32 samples, all zero for an invalid cycle.
    """
    span = previous + current + following
    base = LANES + s - 1
    return [span[base + lane:base + lane + 4] for lane in range(LANES)]


def interpolate_cycle(previous, current, following, acc):
    s, m = phase_fields(acc)
    return [interpolate(window, m)
            for window in lane_windows(previous, current, following, s)]


# ----------------------------------------------------------------------------
# Godard detector
# ----------------------------------------------------------------------------

def godard_product(xa_i, xa_q, xb_i, xb_q, ya_i, ya_q, yb_i, yb_q):
    return xa_q * xb_i - xa_i * xb_q + ya_q * yb_i - ya_i * yb_q


def round_error(g):
    return sign(g) * ((abs(g) + 32) // 64)


def partial_error(tile_bins):
    """tile_bins: the eight bins of one tile in the order of BINS."""
    return round_error(godard_product(*tile_bins))


def error_sum(bins, valid_mask):
    """Sum of the partial errors. bins[b][k] is bin b of tile k."""
    total = 0
    for tile in range(TILES):
        if valid_mask >> tile & 1:
            total += partial_error([bins[b][tile] for b in range(len(BINS))])
    return total


# ----------------------------------------------------------------------------
# Loop and register file
# ----------------------------------------------------------------------------

class LoopCore:
    """Strip loop, accumulator, frequency word and register file."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.integ = 0
        self.step = 0
        self.acc = 0
        self.fint = 0
        self.freq = 0
        self.freq_word = 0
        self.freeze = 0
        self.gains = GAINS_RESET
        self.positive_wraps = 0
        self.negative_wraps = 0
        self.updating = 0
        self.mismatch = 0
        self.freq_limit = FREQ_LIMIT_RESET
        self.limited = 0

        # error sums and masks on their way to the loop stage
        self.error_pipe = deque([(0, 0)] * LOOP_STAGE, maxlen=LOOP_STAGE)
        self.update_pipe = deque([0] * (FREQ_STAGE - LOOP_STAGE),
                                 maxlen=FREQ_STAGE - LOOP_STAGE)

    def gain_fields(self):
        g = self.gains
        return g & 0xF, g >> 8 & 0x1F, g >> 16 & 0x1F, g >> 24 & 0x1F

    def frequency_word(self, acc, fint, kfp, kfi):
        return saturate(-(asr(acc, kfp) + asr(fint, kfi)), 16)

    # frequency limit, from the registers before the edge
    def limit_flags(self):
        return self.freq > self.freq_limit, self.freq < -self.freq_limit

    def clipped_word(self):
        high, low = self.limit_flags()
        if high:
            return self.freq_limit
        if low:
            return -self.freq_limit
        return self.freq

    def hold(self):
        high, low = self.limit_flags()
        return (high and self.acc < 0) or (low and self.acc > 0)

    # register reads
    def read_register(self, address):
        if address == ADDR_ID:
            return ID_VALUE
        if address == ADDR_CONTROL:
            return self.freeze
        if address == ADDR_GAINS:
            return self.gains
        if address == ADDR_PHASE:
            return to_unsigned(self.acc, 32)
        if address == ADDR_STATUS:
            return self.updating | self.mismatch << 1 | self.limited << 2
        if address == ADDR_FREQ:
            return to_unsigned(self.freq_word, 32)
        if address == ADDR_SLIP_COUNT:
            return self.positive_wraps | self.negative_wraps << 16
        if address == ADDR_INTEG:
            return to_unsigned(self.integ, 32)
        if address == ADDR_FREQ_INTEG:
            return to_unsigned(self.fint >> 8, 32)
        if address == ADDR_FREQ_LIMIT:
            return self.freq_limit
        return None

    def respond(self, opcode, tag, address, data):
        """Response (header, data) of a request, from pre-edge values."""
        def header(code):
            return code << 28 | (tag & 0xFF) << 8 | (address & 0xFF)

        if opcode == OP_WRITE and address in WRITABLE:
            return header(OP_WRITE_DONE), data & 0xFFFFFFFF
        if opcode == OP_READ:
            value = self.read_register(address)
            if value is not None:
                return header(OP_READ_DATA), value
        return header(OP_ERROR), 0

    def edge(self, error, valid_mask, request=None):
        """One clk edge. error and valid_mask come from the bins of this edge.

        request is (opcode, tag, address, data) executing at this edge.
        Returns the response (header, data) or None.
        """
        kp, ki, kfp, kfi = self.gain_fields()
        response = None if request is None else self.respond(*request)

        # loop stage, for the bins of edge t-6
        loop_error, loop_mask = self.error_pipe[0]
        update = loop_mask == ALL_TILES and not self.freeze
        mismatched = loop_mask not in (0, ALL_TILES)

        if update:
            integ = saturate(self.integ + asr(loop_error, ki), 32)
            step = asr(loop_error, kp) + asr(self.integ, 8)
        else:
            integ = self.integ
            step = 0

        # accumulator, for the step of edge t-1
        total = self.acc + self.step
        acc = wrap(total, 24)
        positive_wraps = self.positive_wraps
        negative_wraps = self.negative_wraps
        if total >= 1 << 23:
            positive_wraps = (positive_wraps + 1) & 0xFFFF
        elif total < -(1 << 23):
            negative_wraps = (negative_wraps + 1) & 0xFFFF

        # frequency stage, for the update flag of edge t-2
        fint = self.fint
        freq = self.freq
        if self.update_pipe[0]:
            if not self.hold():
                fint = saturate(self.fint + self.acc, 40)
            freq = self.frequency_word(self.acc, self.fint, kfp, kfi)

        # port word, loaded at every edge with the limit before the edge
        freq_word = self.clipped_word()

        freeze = self.freeze
        gains = self.gains
        freq_limit = self.freq_limit
        mismatch = self.mismatch | mismatched
        limited = self.limited or any(self.limit_flags())

        # register writes override the loop at their execution edge
        if request is not None and request[0] == OP_WRITE:
            address, data = request[2], request[3] & 0xFFFFFFFF
            if address == ADDR_CONTROL:
                freeze = data & 1
                if data & 2:
                    integ = 0
                    fint = 0
                if data & 4:
                    positive_wraps = 0
                    negative_wraps = 0
                    mismatch = 0
                    limited = 0
            elif address == ADDR_GAINS:
                gains = data & GAINS_MASK
            elif address == ADDR_PHASE:
                # The discarded step is not counted as a wrap either.
                acc = wrap(data, 24)
                positive_wraps = self.positive_wraps
                negative_wraps = self.negative_wraps
            elif address == ADDR_FREQ_LIMIT:
                freq_limit = data & FREQ_LIMIT_MASK

        self.integ = integ
        self.step = step
        self.acc = acc
        self.fint = fint
        self.freq = freq
        self.freq_word = freq_word
        self.freeze = freeze
        self.gains = gains
        self.freq_limit = freq_limit
        self.positive_wraps = positive_wraps
        self.negative_wraps = negative_wraps
        self.updating = int(update)
        self.mismatch = int(mismatch)
        self.limited = int(limited)
        self.error_pipe.append((error, valid_mask))
        self.update_pipe.append(int(update))
        return response


# ----------------------------------------------------------------------------
# Whole block
# ----------------------------------------------------------------------------

ZERO_CYCLE = [0] * LANES


class RxTiming:
    """The block at its clk-domain ports and at register level."""

    def __init__(self):
        self.reset()

    def reset(self):
        self.loop = LoopCore()

        # samples by edge, oldest first, (valid, [4][32]) per edge
        depth = OUTPUT_LATENCY + 1
        self.samples = deque([(0, [ZERO_CYCLE] * 4)] * depth, maxlen=depth)
        depth = OUTPUT_LATENCY - PHASE_SAMPLE_EDGE
        self.phases = deque([0] * depth, maxlen=depth)

        self.out_valid = 0
        self.out = [list(ZERO_CYCLE) for _ in TRIBUTARIES]

    def clock(self, adc_valid, adc, bin_valid, bins, request=None):
        """One rising edge of clk.

        adc[t][i] is sample i of tributary t, bins[b][k] bin b of tile k,
        and bit k of bin_valid the valid bit of tile k.
        Returns (out_valid, out, freq_word, acc, response) after the edge.
        """
        bin_valid &= ALL_TILES
        error = error_sum(bins, bin_valid) if bin_valid else 0

        # output stage: samples of edge e-9 with the phase after edge e-8
        previous, current, following = (self.samples[0], self.samples[1],
                                        self.samples[2])
        acc = self.phases[0]
        if current[0]:
            self.out = [interpolate_cycle(previous[1][t], current[1][t],
                                          following[1][t], acc)
                        for t in range(len(TRIBUTARIES))]
        self.out_valid = current[0]

        response = self.loop.edge(error, bin_valid, request)

        valid = 1 if adc_valid else 0
        data = [list(adc[t]) if valid else ZERO_CYCLE
                for t in range(len(TRIBUTARIES))]
        self.samples.append((valid, data))
        self.phases.append(self.loop.acc)
        return (self.out_valid, [list(lane) for lane in self.out],
                self.loop.freq_word, self.loop.acc, response)


# ----------------------------------------------------------------------------
# Directed cases
# ----------------------------------------------------------------------------

IDLE_ADC = [ZERO_CYCLE] * 4
IDLE_BINS = [[0] * TILES for _ in BINS]
DRAIN = 16


def run_case(config, stimulus, final_reads=ADDR_FREQ_LIMIT):
    """Expected results of one directed case.

    config is a list of (address, data) writes applied before t0.
    stimulus is a list of (adc_valid, adc, bin_valid, bins) for edges
    t0, t0+1, ..., with bin_valid the 16-bit mask of the port. Returns a
    dict with per-cycle lists out, freq and phase (each entry the value
    just after edge t0+k+9), the final reads of addresses 0 to
    final_reads-1, acc, the accumulator just before edge t0+k, and limits,
    the flags (high, low, hold, update) of the frequency stage at edge
    t0+k.
    """
    block = RxTiming()
    for address, data in config:
        block.clock(0, IDLE_ADC, 0, IDLE_BINS, (OP_WRITE, 0, address, data))
    for _ in range(DRAIN):
        block.clock(0, IDLE_ADC, 0, IDLE_BINS)

    outputs = []
    freqs = []
    phases = []
    trace = [block.loop.acc]
    limits = []
    for k in range(len(stimulus) + OUTPUT_LATENCY + DRAIN):
        if k < len(stimulus):
            adc_valid, adc, bin_valid, bins = stimulus[k]
        else:
            adc_valid, adc, bin_valid, bins = 0, IDLE_ADC, 0, IDLE_BINS
        high, low = block.loop.limit_flags()
        limits.append((high, low, block.loop.hold(),
                       bool(block.loop.update_pipe[0])))
        out_valid, out, freq, acc, _ = block.clock(adc_valid, adc,
                                                   bin_valid, bins)
        trace.append(acc)
        if OUTPUT_LATENCY <= k < len(stimulus) + OUTPUT_LATENCY:
            outputs.append((out_valid, out))
            freqs.append(freq)
            phases.append(acc)

    reads = []
    for address in range(final_reads):
        response = block.clock(0, IDLE_ADC, 0, IDLE_BINS,
                               (OP_READ, 0, address, 0))[4]
        reads.append((address, response[1]))
    return {"out": outputs, "freq": freqs, "phase": phases, "final": reads,
            "acc": trace, "limits": limits}
