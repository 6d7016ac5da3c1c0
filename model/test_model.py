# ============================================================================
# test_model.py : self-test of the rx_timing reference model
# ============================================================================

import os
import random
import sys
import traceback
from fractions import Fraction

sys.path.insert(0, os.path.dirname(os.path.abspath(__file__)))
import rx_timing_model as model  # noqa: E402
from rx_timing_model import (ALL_TILES, IDLE_ADC, IDLE_BINS, LoopCore,  # noqa: E402
                             RxTiming, interpolate, partial_error)

SEED = 20240611
OUTPUT_BOUND = Fraction(1, 2) + Fraction(3, 6 << model.F)


# ----------------------------------------------------------------------------
# Helpers
# ----------------------------------------------------------------------------

HALF = 1 << (model.P - 1)
TOP = (1 << model.P) - 1

def lagrange(window, mu):
    xm1, x0, x1, x2 = (Fraction(v) for v in window)
    return (-mu * (mu - 1) * (mu - 2) / 6 * xm1
            + (mu + 1) * (mu - 1) * (mu - 2) / 2 * x0
            - (mu + 1) * mu * (mu - 2) / 2 * x1
            + (mu + 1) * mu * (mu - 1) / 6 * x2)


def horner_h0(window, m):
    xm1, x0, x1, x2 = window
    f, p = model.F, model.P
    a3 = (x2 - xm1) + 3 * (x0 - x1)
    a2 = 3 * (xm1 + x1) - 6 * x0
    a1 = 6 * x1 - 2 * xm1 - 3 * x0 - x2
    h2 = ((a3 << f) * m >> p) + (a2 << f)
    h1 = (h2 * m >> p) + (a1 << f)
    return (h1 * m >> p) + (6 * x0 << f)


def away_from_zero(value):
    magnitude = abs(value) + Fraction(1, 2)
    rounded = magnitude.numerator // magnitude.denominator
    return -rounded if value < 0 else rounded


def tile_bins(xa_i=0, xa_q=0, xb_i=0, xb_q=0, ya_i=0, ya_q=0, yb_i=0, yb_q=0):
    return [xa_i, xa_q, xb_i, xb_q, ya_i, ya_q, yb_i, yb_q]


def write(address, data, tag=0):
    return (model.OP_WRITE, tag, address, data)


def read(address, tag=0):
    return (model.OP_READ, tag, address, 0)


def idle_edges(loop, count):
    for _ in range(count):
        loop.edge(0, 0)


# ----------------------------------------------------------------------------
# Interpolator
# ----------------------------------------------------------------------------

def test_phase_zero_returns_centre_sample():
    rng = random.Random(SEED)
    for _ in range(20000):
        window = [rng.randint(-128, 127) for _ in range(4)]
        assert interpolate(window, 0) == window[1], window
    for window in ([-128, -128, -128, -128], [127, 127, 127, 127],
                   [127, -128, 127, -128], [-128, 127, -128, 127]):
        assert interpolate(window, 0) == window[1], window


def test_random_windows_within_rounding_bound():
    rng = random.Random(SEED + 1)
    for _ in range(20000):
        window = [rng.randint(-128, 127) for _ in range(4)]
        m = rng.randrange(1 << model.P)
        exact = lagrange(window, Fraction(m, 1 << model.P))
        y = interpolate(window, m)
        if -128 <= exact <= 127:
            assert abs(y - exact) <= OUTPUT_BOUND, (window, m, y, exact)
        else:
            assert y == (127 if exact > 0 else -128), (window, m, y)


def test_cubic_stream_through_block():
    # samples of one cubic on lanes 4 to 28, read back at several phases
    def cubic(u):
        return (u ** 3 - 145 * u) / 6 + 3

    samples = [int(cubic(Fraction(lane - 16))) if 4 <= lane <= 28 else
               (lane * 37 % 200) - 100 for lane in range(model.LANES)]
    adc = [samples, samples[::-1], samples, samples[::-1]]
    for acc in (0, 1 << 17, 0x3F << 17, 0x2A5A5A, -(1 << 23) + (5 << 17),
                -1, -(1 << 22) - 1):
        block = RxTiming()
        block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_CONTROL, 1))
        block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_PHASE, acc))
        results = []
        for k in range(12):
            stimulus = adc if k == 1 else IDLE_ADC
            results.append(block.clock(k == 1, stimulus, 0, IDLE_BINS))
        out_valid, out = results[10][0], results[10][1]
        assert out_valid == 1 and results[9][0] == 0 and results[11][0] == 0
        s, m = model.phase_fields(acc)
        mu = Fraction(m, 1 << model.P)
        checked = 0
        for lane in range(model.LANES):
            if lane + s - 1 >= 4 and lane + s + 2 <= 28:
                exact = cubic(lane + s + mu - 16)
                assert abs(out[0][lane] - exact) <= OUTPUT_BOUND, (acc, lane)
                checked += 1
        assert checked >= 20


def test_ramp_across_cycles():
    # a ramp over three cycles is interpolated exactly up to rounding
    ramp = [lane - 48 for lane in range(3 * model.LANES)]
    cycles = [ramp[k * model.LANES:(k + 1) * model.LANES] for k in range(3)]
    for acc in (0, 0x2A5A5A, -1, -(1 << 23) + (17 << 17)):
        block = RxTiming()
        block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_PHASE, acc))
        results = [block.clock(k < 3, [cycles[min(k, 2)]] * 4, 0, IDLE_BINS)
                   for k in range(12)]
        s, m = model.phase_fields(acc)
        out = results[10][1][0]
        for lane in range(model.LANES):
            exact = lane + s + Fraction(m, 1 << model.P) + model.LANES - 48
            assert abs(out[lane] - exact) <= OUTPUT_BOUND, (acc, lane)


def test_phase_of_edge_after_samples():
    # PHASE is written at every edge, and cycle t must use the value of t+1
    rng = random.Random(SEED + 4)
    ramp = [7 * (lane - 16) for lane in range(model.LANES)]
    block = RxTiming()
    written = []
    outputs = []
    for k in range(60):
        written.append(rng.randrange(1 << 24))
        outputs.append(block.clock(1, [ramp] * 4, 0, IDLE_BINS,
                                   write(model.ADDR_PHASE, written[-1]))[:2])

    def matches(t, acc):
        s, m = model.phase_fields(model.wrap(acc, 24))
        exact = 7 * (10 + s + Fraction(m, 1 << model.P) - 16)
        return abs(outputs[t + 9][1][0][10] - exact) <= OUTPUT_BOUND

    for t in range(1, 48):
        assert outputs[t + 9][0] == 1
        assert matches(t, written[t + 1]), t
    assert not all(matches(t, written[t]) for t in range(1, 48))
    assert not all(matches(t, written[t + 2]) for t in range(1, 48))


def test_ties_round_away_from_zero():
    # two hand-worked ties at mu = 1/2, exact values -1/2 and +1/2
    assert interpolate([0, 0, 0, 8], HALF) == -1
    assert interpolate([0, 0, 0, -8], HALF) == 1
    rng = random.Random(SEED + 2)
    ties = 0
    while ties < 200:
        window = [rng.randint(-128, 127) for _ in range(4)]
        m = rng.randrange(1, 1 << model.P)
        h0 = horner_h0(window, m)
        if h0 % (6 << model.F) != 3 << model.F:
            continue
        ties += 1
        expected = away_from_zero(Fraction(h0, 6 << model.F))
        expected = max(-128, min(127, expected))
        assert interpolate(window, m) == expected, (window, m, h0)


def test_output_saturation():
    assert lagrange([-128, 127, 127, -128], Fraction(1, 2)) > 127
    assert interpolate([-128, 127, 127, -128], HALF) == 127
    assert lagrange([127, -128, -128, 127], Fraction(1, 2)) < -128
    assert interpolate([127, -128, -128, 127], HALF) == -128
    assert interpolate([127, 127, 127, 127], TOP) == 127
    assert interpolate([-128, -128, -128, -128], TOP) == -128


def test_invalid_neighbours_read_zero():
    # one valid cycle alone: lane 0 with s = 0 and lane 31 see zeros outside
    block = RxTiming()
    ones = [[100] * model.LANES for _ in range(4)]
    garbage = [[-77] * model.LANES for _ in range(4)]
    block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_PHASE, 1 << 22))
    results = [block.clock(k == 1, ones if k == 1 else garbage, 0, IDLE_BINS)
               for k in range(12)]
    out = results[10][1][0]
    assert out[0] == interpolate([0, 100, 100, 100], HALF)
    assert out[31] == interpolate([100, 100, 0, 0], HALF)
    assert out[15] == 100
    # output holds while out_valid is low
    assert results[11][0] == 0 and results[11][1][0] == out


# ----------------------------------------------------------------------------
# Detector
# ----------------------------------------------------------------------------

def test_godard_rounding():
    cases = [(tile_bins(xa_q=4, xb_i=8), 1),       # G = 32, tie
             (tile_bins(xa_q=31, xb_i=1), 0),
             (tile_bins(xa_i=4, xb_q=8), -1),      # G = -32, tie
             (tile_bins(ya_i=31, yb_q=1), 0),
             (tile_bins(ya_q=32, yb_i=3), 2),      # G = 96, tie
             (tile_bins(ya_i=32, yb_q=3), -2),
             (tile_bins(xa_q=95, xb_i=1), 1),
             (tile_bins(xa_q=-512, xb_i=-512, xa_i=-512, xb_q=511,
                        ya_q=-512, yb_i=-512, ya_i=-512, yb_q=511), 16368),
             (tile_bins(xa_q=-512, xb_i=511, xa_i=-512, xb_q=-512,
                        ya_q=-512, yb_i=511, ya_i=-512, yb_q=-512), -16368)]
    for bins, expected in cases:
        assert partial_error(bins) == expected, (bins, expected)


# ----------------------------------------------------------------------------
# Loop
# ----------------------------------------------------------------------------

def test_loop_edge_timing():
    loop = LoopCore()
    loop.edge(0, 0, write(model.ADDR_GAINS, 0x03020102))
    history = []
    loop.edge(1000, ALL_TILES)
    words = []
    for _ in range(10):
        loop.edge(0, 0)
        history.append((loop.integ, loop.step, loop.acc, loop.fint, loop.freq))
        words.append(loop.freq_word)
    # history[j] is the state after edge j+1 from the bins
    assert history[4] == (0, 0, 0, 0, 0)
    assert history[5][:2] == (1000 >> 1, 1000 >> 2)
    assert history[5][2] == 0
    assert history[6][2] == 250 and history[6][3] == 0
    assert history[7][3] == 250 and history[7][4] == -(250 >> 2)
    assert history[9] == (500, 0, 250, 250, -62)

    # the port word follows the freq register one edge later
    assert words == [0] * 8 + [-62, -62]


def test_wrap_counters():
    loop = LoopCore()
    loop.edge(0, 0, write(model.ADDR_GAINS, 0x14000000 | 0x0A0000))
    loop.edge(0, 0, write(model.ADDR_PHASE, (1 << 23) - 10))
    loop.edge(20, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.positive_wraps == 1 and loop.negative_wraps == 0
    assert loop.acc == -(1 << 23) + 10
    loop.edge(0, 0, write(model.ADDR_PHASE, -(1 << 23) + 5))
    loop.edge(-6, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.acc == (1 << 23) - 1
    assert (loop.positive_wraps, loop.negative_wraps) == (1, 1)

    # landing exactly on -2^23 is no wrap
    loop.edge(0, 0, write(model.ADDR_PHASE, -(1 << 23) + 5))
    loop.edge(-5, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.acc == -(1 << 23)
    assert loop.read_register(model.ADDR_SLIP_COUNT) == 0x00010001

    # counters wrap modulo 2^16
    loop.positive_wraps = 0xFFFF
    loop.edge(0, 0, write(model.ADDR_PHASE, (1 << 23) - 1))
    loop.edge(1, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.read_register(model.ADDR_SLIP_COUNT) == 0x00010000


def test_integrator_saturation():
    loop = LoopCore()
    loop.edge(0, 0, write(model.ADDR_GAINS, 0))
    loop.integ = (1 << 31) - 100
    loop.edge(5000, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.integ == (1 << 31) - 1
    loop.integ = 0
    loop.fint = -(1 << 39) + 3
    loop.acc = -1000
    loop.edge(0, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.fint == -(1 << 39)
    assert loop.freq == 32767


def test_freeze_and_mismatch():
    loop = LoopCore()
    loop.edge(0, 0, write(model.ADDR_CONTROL, 1))
    loop.edge(4096, ALL_TILES)
    idle_edges(loop, 8)
    assert (loop.integ, loop.acc, loop.fint, loop.freq) == (0, 0, 0, 0)
    assert loop.read_register(model.ADDR_STATUS) == 0
    loop.edge(0, 0, write(model.ADDR_CONTROL, 0))
    loop.edge(4096, 0x7FFF)
    idle_edges(loop, 8)
    assert (loop.integ, loop.acc) == (0, 0)
    assert loop.read_register(model.ADDR_STATUS) == 2
    loop.edge(0, 0, write(model.ADDR_CONTROL, 4))
    assert loop.read_register(model.ADDR_STATUS) == 0


def test_mismatch_edge():
    # partial mask at edge 0: MISMATCH after edge 6, FREEZE or not
    for freeze in (0, 1):
        for mask in (1, 1 << 15, ALL_TILES ^ 1, ALL_TILES ^ 1 << 15, 0x00FF):
            loop = LoopCore()
            loop.edge(0, 0, write(model.ADDR_CONTROL, freeze))
            loop.edge(4096, mask)
            status = []
            for _ in range(8):
                loop.edge(0, 0)
                status.append(loop.read_register(model.ADDR_STATUS))
            assert status == [0] * 5 + [2] * 3, (freeze, mask, status)
            assert (loop.integ, loop.step, loop.acc, loop.fint) == (0, 0, 0, 0)

    # CLEAR_COUNTERS wins at edge 6, and clears a flag set before
    def run(clear_edge):
        loop = LoopCore()
        loop.edge(0, 0, write(model.ADDR_CONTROL, 1))
        loop.edge(0, 0x0F0F)
        for edge in range(1, 9):
            loop.edge(0, 0, write(model.ADDR_CONTROL, 5)
                      if edge == clear_edge else None)
        return loop.read_register(model.ADDR_STATUS)

    assert run(5) == 2
    assert run(6) == 0
    assert run(7) == 0
    assert run(None) == 2

    # no mask and a full mask leave it clear
    loop = LoopCore()
    loop.edge(0, 0)
    loop.edge(0, ALL_TILES)
    idle_edges(loop, 8)
    assert loop.mismatch == 0


def test_status_updating():
    # UPDATING is the update flag of edge 6 and lasts one edge
    for freeze, mask, expected in ((0, ALL_TILES, 1), (1, ALL_TILES, 0),
                                   (0, 0x7FFF, 0), (0, 0, 0)):
        loop = LoopCore()
        loop.edge(0, 0, write(model.ADDR_CONTROL, freeze))
        loop.edge(0, mask)
        status = []
        for _ in range(8):
            loop.edge(0, 0)
            status.append(loop.read_register(model.ADDR_STATUS) & 1)
        assert status == [0] * 5 + [expected, 0, 0], (freeze, mask, status)

    # a read at edge 7 returns the flag set at edge 6
    loop = LoopCore()
    loop.edge(0, ALL_TILES)
    responses = [loop.edge(0, 0, read(model.ADDR_STATUS)) for _ in range(8)]
    assert [r[1] for r in responses] == [0] * 6 + [1, 0]


def test_step_width():
    # largest step either way needs all 25 bits and still counts one wrap
    largest_sum = model.TILES * 16368
    for direction in (1, -1):
        loop = LoopCore()
        loop.edge(0, 0, write(model.ADDR_GAINS, 0))
        loop.integ = (1 << 31) - 1 if direction > 0 else -(1 << 31)
        loop.acc = (1 << 23) - 1 if direction > 0 else -(1 << 23)
        start, integ = loop.acc, loop.integ
        loop.edge(direction * largest_sum, ALL_TILES)
        idle_edges(loop, 6)
        assert loop.step == direction * largest_sum + (integ >> 8)
        assert abs(loop.step) > 1 << 23
        assert model.wrap(loop.step, 25) == loop.step
        assert abs(start + loop.step) > 1 << 24
        expected = model.wrap(start + loop.step, 24)
        loop.edge(0, 0)
        assert loop.acc == expected
        wraps = (loop.positive_wraps, loop.negative_wraps)
        assert wraps == ((1, 0) if direction > 0 else (0, 1)), wraps


def test_clear_integrators_only():
    # CLEAR_INTEGRATORS leaves step, acc, freq and the counters alone
    loop = LoopCore()
    loop.edge(0, 0, write(model.ADDR_GAINS, 0x0A0A0000))
    loop.positive_wraps, loop.negative_wraps, loop.mismatch = 3, 4, 1
    loop.integ, loop.fint, loop.freq, loop.acc = 5 << 8, 77 << 10, -9, 1000
    loop.edge(0, ALL_TILES)
    idle_edges(loop, 6)
    assert loop.step == 5
    loop.edge(0, 0, write(model.ADDR_CONTROL, 2))
    assert (loop.integ, loop.fint) == (0, 0)
    assert (loop.acc, loop.freq, loop.freeze) == (1005, -9, 0)
    assert loop.positive_wraps == 3 and loop.negative_wraps == 4
    assert loop.mismatch == 1


def test_response_fields():
    # every response echoes tag and address and keeps bits 27:16 clear
    rng = random.Random(SEED + 5)
    loop = LoopCore()
    for _ in range(3000):
        opcode = rng.randrange(16)
        tag = rng.randrange(256)
        address = rng.choice((rng.randrange(256), rng.randrange(12)))
        data = rng.randrange(1 << 32)
        header, value = loop.edge(0, 0, (opcode, tag, address, data))
        assert header & 0xFFFF == tag << 8 | address, (opcode, tag, address)
        assert header >> 16 & 0xFFF == 0
        if header >> 28 == model.OP_WRITE_DONE:
            assert value == data
        if header >> 28 == model.OP_ERROR:
            assert value == 0


def test_unused_bits_read_zero():
    loop = LoopCore()
    loop.edge(0, 0, write(model.ADDR_CONTROL, 0xFFFFFFFE))
    assert loop.read_register(model.ADDR_CONTROL) == 0
    loop.edge(0, 0, write(model.ADDR_GAINS, 0xE0E0E0F0))
    assert loop.read_register(model.ADDR_GAINS) == 0
    loop.edge(0, 0, write(model.ADDR_PHASE, 0x00FFFFFF))
    assert loop.read_register(model.ADDR_PHASE) == 0xFFFFFFFF
    loop.edge(0, 0, write(model.ADDR_PHASE, 0xFF7FFFFF))
    assert loop.read_register(model.ADDR_PHASE) == 0x007FFFFF
    loop.mismatch, loop.updating = 1, 1
    assert loop.read_register(model.ADDR_STATUS) == 3
    loop.freq_word = -1
    assert loop.read_register(model.ADDR_FREQ) == 0xFFFFFFFF
    loop.fint = 0x12345678FF
    assert loop.read_register(model.ADDR_FREQ_INTEG) == 0x12345678
    loop.fint = -(1 << 39)
    assert loop.read_register(model.ADDR_FREQ_INTEG) == 0x80000000


def test_requests_that_meet():
    # loop update at edge 6 after the bins; writes land on that edge
    def run(request_edge, request, error=4096, preset=None):
        loop = LoopCore()
        loop.edge(0, 0, write(model.ADDR_GAINS, 0x0A0A0000))
        if preset:
            preset(loop)
        responses = {}
        loop.edge(error, ALL_TILES, request if request_edge == 0 else None)
        for edge in range(1, 12):
            responses[edge] = loop.edge(
                0, 0, request if edge == request_edge else None)
        return loop, responses

    # GAINS at the update edge: old KP and KI apply there
    loop, _ = run(6, write(model.ADDR_GAINS, 0x0A0A0202))
    assert loop.integ == 4096 and loop.acc == 4096

    # FREEZE at the update edge: that update still happens
    loop, _ = run(6, write(model.ADDR_CONTROL, 1))
    assert loop.integ == 4096 and loop.acc == 4096 and loop.freeze == 1
    loop, _ = run(5, write(model.ADDR_CONTROL, 1))
    assert loop.integ == 0 and loop.acc == 0

    # PHASE at the step edge: written value loaded, step discarded
    loop, _ = run(7, write(model.ADDR_PHASE, 0x123456))
    assert loop.acc == 0x123456

    # PHASE write that discards a step which would have wrapped
    def near_top(loop):
        loop.acc = (1 << 23) - 100
    loop, _ = run(7, write(model.ADDR_PHASE, 0x7FFFF0), preset=near_top)
    assert loop.acc == 0x7FFFF0 and loop.positive_wraps == 0

    # reads return the value held before the edge
    loop, responses = run(7, read(model.ADDR_PHASE))
    assert responses[7] == (0xA0000003, 0) and loop.acc == 4096
    loop, responses = run(6, read(model.ADDR_INTEG))
    assert responses[6] == (0xA0000007, 0)
    loop, responses = run(8, read(model.ADDR_FREQ))
    assert responses[8] == (0xA0000005, 0) and loop.freq == -4
    loop, responses = run(9, read(model.ADDR_FREQ))
    assert responses[9] == (0xA0000005, 0) and loop.freq_word == -4
    loop, responses = run(10, read(model.ADDR_FREQ))
    assert responses[10] == (0xA0000005, 0xFFFFFFFC)
    loop, responses = run(8, read(model.ADDR_FREQ_INTEG))
    assert responses[8][1] == 0 and loop.fint == 4096

    # CLEAR_COUNTERS on a wrap edge: 0 after, wrap not counted
    loop, _ = run(7, write(model.ADDR_CONTROL, 4), preset=near_top)
    assert loop.positive_wraps == 0 and loop.acc == -(1 << 23) + 3996
    loop, _ = run(8, write(model.ADDR_CONTROL, 4), preset=near_top)
    assert loop.positive_wraps == 0
    loop, _ = run(6, write(model.ADDR_CONTROL, 4), preset=near_top)
    assert loop.positive_wraps == 1

    # CLEAR_INTEGRATORS on an integrator update edge
    loop, _ = run(6, write(model.ADDR_CONTROL, 2))
    assert loop.integ == 0 and loop.acc == 4096
    loop, _ = run(8, write(model.ADDR_CONTROL, 2))
    assert loop.fint == 0 and loop.freq == -4 and loop.integ == 0


def test_register_file():
    loop = LoopCore()
    assert loop.edge(0, 0, read(0x00, 0x5A)) == (0xA0005A00, 0x52540000 | model.P << 8 | model.E)
    assert loop.edge(0, 0, read(model.ADDR_GAINS)) == (0xA0000002, 0x180C0201)
    assert loop.edge(0, 0, write(model.ADDR_CONTROL, 0xFFFFFFFF, 7)) == \
        (0x90000701, 0xFFFFFFFF)
    assert loop.edge(0, 0, read(model.ADDR_CONTROL)) == (0xA0000001, 1)
    assert loop.edge(0, 0, write(model.ADDR_GAINS, 0xFFFFFFFF))[1] == 0xFFFFFFFF
    assert loop.read_register(model.ADDR_GAINS) == 0x1F1F1F0F
    assert loop.edge(0, 0, write(model.ADDR_PHASE, 0xFF800000)) == \
        (0x90000003, 0xFF800000)
    assert loop.edge(0, 0, read(model.ADDR_PHASE)) == (0xA0000003, 0xFF800000)
    loop.edge(0, 0, write(model.ADDR_PHASE, 0x00400000))
    assert loop.edge(0, 0, read(model.ADDR_PHASE))[1] == 0x00400000

    assert loop.edge(0, 0, write(model.ADDR_FREQ_LIMIT, 0xFFFF1234, 4)) == \
        (0x90000409, 0xFFFF1234)
    assert loop.edge(0, 0, read(model.ADDR_FREQ_LIMIT)) == (0xA0000009, 0x1234)

    for address in (0x00, 0x04, 0x05, 0x06, 0x07, 0x08, 0x0A, 0xFF):
        assert loop.edge(0, 0, write(address, 0x12345678, 3)) == \
            (0xF0000300 | address, 0), address
    for address in (0x0A, 0x10, 0xFF):
        assert loop.edge(0, 0, read(address, 1)) == (0xF0000100 | address, 0)
    for opcode in (0x0, 0x3, 0x9, 0xF):
        assert loop.edge(0, 0, (opcode, 2, 0x01, 0)) == (0xF0000201, 0)
    assert loop.read_register(model.ADDR_CONTROL) == 1
    assert loop.read_register(model.ADDR_PHASE) == 0x00400000


def test_block_bin_valid():
    # bin_valid bit k gates exactly the bins of tile k
    for tile in (0, 7, 8, 15):
        bins = [[0] * model.TILES for _ in model.BINS]
        bins[model.BINS.index("xa_q")][tile] = 100
        bins[model.BINS.index("xb_i")][tile] = 64
        for mask, step, status in ((ALL_TILES, 100, 1),
                                   (ALL_TILES ^ 1 << tile, 0, 2),
                                   (1 << tile, 0, 2),
                                   (ALL_TILES | 1 << 16, 100, 1)):
            block = RxTiming()
            block.clock(0, IDLE_ADC, 0, IDLE_BINS,
                        write(model.ADDR_GAINS, 0x0A0A0000))
            block.clock(0, IDLE_ADC, mask, bins)
            for _ in range(6):
                block.clock(0, IDLE_ADC, 0, IDLE_BINS)
            assert block.loop.step == step, (tile, mask)
            assert block.loop.read_register(model.ADDR_STATUS) == status


def test_case_word_layout():
    import make_cases
    bins = [[0] * model.TILES for _ in model.BINS]
    bins[0][0] = -1
    bins[model.BINS.index("yb_q")][model.TILES - 1] = 1
    word = make_cases.bin_word(0x8001, bins)
    assert len(word) == 324
    value = int(word, 16)
    assert value >> 1280 == 0x8001
    assert value & 0x3FF == 0x3FF
    assert value >> 1270 & 0x3FF == 1 and value >> 1120 & 0x3FF == 0
    assert value & ~(0x8001 << 1280 | 1 << 1270 | 0x3FF) == 0
    assert make_cases.bin_word(0, IDLE_BINS) == "0" * 324


def test_block_latency():
    # one sample cycle at edge 0 leaves after edge 9
    block = RxTiming()
    rng = random.Random(SEED + 3)
    adc = [[rng.randint(-128, 127) for _ in range(model.LANES)]
           for _ in range(4)]
    valid = [block.clock(k == 0, adc, 0, IDLE_BINS)[0] for k in range(12)]
    assert valid == [0] * 9 + [1, 0, 0]


def test_frequency_word_latency():
    # bins at edge 0 reach freq after edge 8 and freq_word after edge 9
    bins = [[0] * model.TILES for _ in model.BINS]
    bins[model.BINS.index("xa_q")] = [100] * model.TILES
    bins[model.BINS.index("xb_i")] = [64] * model.TILES
    block = RxTiming()
    block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_GAINS, 0x03020000))
    block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_PHASE, 1 << 20))
    freqs, words, reads = [], [], []
    for k in range(12):
        request = read(model.ADDR_FREQ) if k >= 7 else None
        result = block.clock(0, IDLE_ADC, ALL_TILES if k == 0 else 0,
                             bins if k == 0 else IDLE_BINS, request)
        freqs.append(block.loop.freq)
        words.append(result[2])
        if request:
            reads.append(model.wrap(result[4][1], 32))
    first = freqs[8]
    assert first != freqs[7] and freqs[7] == freqs[0]
    assert words[:9] == [freqs[0]] * 9 and words[9] == first
    # a FREQ read returns the port word before its edge
    assert reads == [words[6], words[7], words[8], words[9], words[10]]
    assert reads[2] != reads[3]

    # a core reset clears the port word
    assert block.loop.freq_word != 0
    block.reset()
    assert block.loop.freq_word == 0
    assert block.loop.read_register(model.ADDR_FREQ) == 0


# ----------------------------------------------------------------------------
# Frequency limit
# ----------------------------------------------------------------------------

def limited_loop(freq, acc, fint=0, limit=model.FREQ_LIMIT_RESET):
    loop = LoopCore()
    loop.freq, loop.acc, loop.fint, loop.freq_limit = freq, acc, fint, limit
    return loop


def frequency_edge(loop, request=None):
    # an edge at which the frequency stage updates, with no step pending
    loop.update_pipe[0] = 1
    loop.step = 0
    return loop.edge(0, 0, request)


def clip(value, limit):
    return max(-limit, min(limit, value))


def test_limit_register():
    loop = LoopCore()
    assert loop.edge(0, 0, read(model.ADDR_FREQ_LIMIT, 9)) == (0xA0000909, 0x8000)
    assert loop.read_register(model.ADDR_STATUS) == 0
    assert loop.edge(0, 0, write(model.ADDR_FREQ_LIMIT, 0xA5A50155)) == \
        (0x90000009, 0xA5A50155)
    assert loop.read_register(model.ADDR_FREQ_LIMIT) == 0x0155
    loop.edge(0, 0, write(model.ADDR_CONTROL, 6))
    assert loop.read_register(model.ADDR_FREQ_LIMIT) == 0x0155

    # a core reset restores 0x8000 and clears LIMITED
    block = RxTiming()
    block.clock(0, IDLE_ADC, 0, IDLE_BINS, write(model.ADDR_FREQ_LIMIT, 3))
    block.loop.freq = 40
    block.clock(0, IDLE_ADC, 0, IDLE_BINS)
    assert block.loop.read_register(model.ADDR_STATUS) == 4
    assert block.loop.freq_word == 3
    block.reset()
    assert block.loop.read_register(model.ADDR_FREQ_LIMIT) == 0x8000
    assert block.loop.read_register(model.ADDR_STATUS) == 0
    assert block.loop.freq_word == 0


def test_limit_clip():
    for limit in (0, 1, 0x155, 0x7FFE, 0x7FFF, 0x8000, 0x8001, 0xFFFF):
        for freq in (-32768, -32767, -limit - 1, -limit, -1, 0, 1, limit,
                     limit + 1, 32767):
            freq = model.saturate(freq, 16)
            loop = limited_loop(freq, 0, limit=limit)
            loop.freq_word = 12345
            response = loop.edge(0, 0, read(model.ADDR_FREQ))
            word = loop.freq_word
            assert word == clip(freq, limit), (limit, freq, word)
            assert response[1] == 12345
            assert loop.read_register(model.ADDR_FREQ) == \
                model.to_unsigned(word, 32)
            # LIMITED is set at the same edge exactly when the word is clipped
            assert loop.limited == int(word != freq), (limit, freq)


def test_limit_hold_rule():
    # (freq, acc, held) at L = 100
    cases = [(101, -5, True), (101, 5, False), (101, 0, False),
             (-101, 5, True), (-101, -5, False), (-101, 0, False),
             (100, -5, False), (-100, 5, False), (32767, -1, True),
             (-32768, 1, True)]
    for freq, acc, held in cases:
        fint = 7 << 24
        loop = limited_loop(freq, acc, fint, 100)
        assert loop.hold() == held
        kfp, kfi = loop.gain_fields()[2:]
        expected_freq = loop.frequency_word(acc, fint, kfp, kfi)
        frequency_edge(loop)
        assert loop.fint == (fint if held else fint + acc), (freq, acc)
        assert loop.freq == expected_freq
        assert loop.limited == int(abs(freq) > 100)

    # no update, no step to hold
    loop = limited_loop(101, 5, 3 << 24, 100)
    loop.edge(0, 0)
    assert loop.fint == 3 << 24 and loop.limited == 1


def test_limit_zero():
    for freq, acc, held in ((5, -1, True), (5, 1, False), (-5, 1, True),
                            (-5, -1, False), (0, 1, False), (0, -1, False)):
        loop = limited_loop(freq, acc, 0, 0)
        frequency_edge(loop)
        assert loop.freq_word == 0
        assert loop.fint == (0 if held else acc), (freq, acc)
        assert loop.limited == int(freq != 0)


def test_limit_saturated_integrator():
    top, bottom = (1 << 39) - 1, -(1 << 39)
    for freq, acc, fint, expected in ((-200, 1000, top - 3, top - 3),
                                      (200, 1000, top - 3, top),
                                      (200, -1000, bottom + 3, bottom + 3),
                                      (-200, -1000, bottom + 3, bottom)):
        loop = limited_loop(freq, acc, fint, 100)
        frequency_edge(loop)
        assert loop.fint == expected, (freq, acc)


def test_limit_values_without_effect():
    # 0x8000 and above never limit; 0x7FFF limits a word of -32768 only
    def run(limit):
        rng = random.Random(SEED + 6)
        loop = LoopCore()
        loop.edge(0, 0, write(model.ADDR_GAINS, 0))
        if limit is not None:
            loop.edge(0, 0, write(model.ADDR_FREQ_LIMIT, limit))
        history = []
        for k in range(3000):
            error = rng.choice((-1, 1)) * rng.randrange(1 << 18) \
                if k % 400 < 300 else 0
            loop.edge(error, ALL_TILES)
            history.append((loop.integ, loop.acc, loop.fint, loop.freq,
                            loop.freq_word, loop.read_register(model.ADDR_STATUS)))
        return history

    plain = run(None)
    assert min(h[3] for h in plain) == -32768 and max(h[3] for h in plain) == 32767
    assert all(h[5] & 4 == 0 for h in plain)
    assert all(plain[k][4] == plain[k - 1][3] for k in range(1, len(plain)))
    for limit in (0x8000, 0x8001, 0xC000, 0xFFFF):
        assert run(limit) == plain, hex(limit)
    edge = run(0x7FFF)
    first = next(k for k, h in enumerate(plain) if h[3] == -32768)
    assert edge[:first + 1] == plain[:first + 1]
    assert plain[first + 1][4] == -32768 and edge[first + 1][4] == -32767


def test_limit_write_meets_update():
    # tightening write: the hold and the word at its edge use the old limit
    fint = 500 << 24
    loop = limited_loop(-500, 1000, fint)
    frequency_edge(loop, write(model.ADDR_FREQ_LIMIT, 100))
    assert loop.fint == fint + 1000 and loop.limited == 0
    assert loop.freq_word == -500 and loop.freq_limit == 100
    new_freq = loop.freq
    assert new_freq < -100
    frequency_edge(loop)
    assert loop.fint == fint + 1000 and loop.limited == 1
    assert loop.freq_word == -100

    # relaxing write: held and clipped by the old limit at its edge
    loop = limited_loop(-500, 1000, fint, 100)
    frequency_edge(loop, write(model.ADDR_FREQ_LIMIT, 0x8000))
    assert loop.fint == fint and loop.freq_word == -100
    assert loop.limited == 1
    new_freq = loop.freq
    loop.edge(0, 0)
    assert loop.freq_word == new_freq and loop.fint == fint

    # a FREQ read at the edge that loads a new word returns the old one
    loop = limited_loop(-500, 1000, fint, 100)
    loop.freq_word = -7
    response = frequency_edge(loop, read(model.ADDR_FREQ))
    assert response == (0xA0000005, model.to_unsigned(-7, 32))
    assert loop.freq_word == -100
    response = loop.edge(0, 0, read(model.ADDR_FREQ))
    assert response == (0xA0000005, model.to_unsigned(-100, 32))

    # frozen loop: the new limit reaches the word one edge after its own
    loop = limited_loop(-500, 1000, fint)
    loop.freeze, loop.freq_word = 1, -500
    loop.edge(4096, ALL_TILES, write(model.ADDR_FREQ_LIMIT, 64))
    assert (loop.freq, loop.freq_word, loop.limited) == (-500, -500, 0)
    loop.edge(4096, ALL_TILES)
    assert (loop.freq, loop.freq_word, loop.limited) == (-500, -64, 1)
    idle_edges(loop, 10)
    assert (loop.freq, loop.freq_word, loop.fint) == (-500, -64, fint)

    # a write at every phase of a frequency update, against a later write
    for offset in range(4):
        loop = limited_loop(-500, 1000, fint)
        loop.update_pipe[0] = 1 if offset == 0 else 0
        words = []
        for edge in range(6):
            request = write(model.ADDR_FREQ_LIMIT, 200) if edge == offset else None
            loop.edge(0, 0, request)
            words.append(loop.freq_word)
        assert words[offset] == -500, (offset, words)
        assert words[offset + 1:] == [-200] * (5 - offset), (offset, words)


def test_limited_sticky_and_clear():
    loop = limited_loop(50, 0, 0, 10)
    loop.edge(0, 0)
    assert loop.read_register(model.ADDR_STATUS) == 4

    # CLEAR_COUNTERS at a limited edge: 0 after it, 1 after the next
    loop.edge(0, 0, write(model.ADDR_CONTROL, 4))
    assert loop.read_register(model.ADDR_STATUS) == 0
    loop.edge(0, 0)
    assert loop.read_register(model.ADDR_STATUS) == 4

    # the flag stays after the word leaves the limit, until cleared
    loop.edge(0, 0, write(model.ADDR_FREQ_LIMIT, 0x8000))
    idle_edges(loop, 20)
    assert loop.read_register(model.ADDR_STATUS) == 4
    loop.edge(0, 0, write(model.ADDR_CONTROL, 4))
    idle_edges(loop, 20)
    assert loop.read_register(model.ADDR_STATUS) == 0

    # a write of a new limit sets the flag from the edge after its own
    loop.edge(0, 0, write(model.ADDR_FREQ_LIMIT, 49))
    assert loop.limited == 0
    loop.edge(0, 0)
    assert loop.limited == 1


def test_clear_integrators_over_hold():
    for acc in (-1000, 1000):
        loop = limited_loop(300, acc, 5 << 24, 100)
        frequency_edge(loop, write(model.ADDR_CONTROL, 2))
        assert loop.fint == 0 and loop.integ == 0, acc
        assert loop.limited == 1


def test_limit_in_closed_loop_cases():
    import make_cases
    for name in ("limit_mid", "limit_zero", "limit_top"):
        rng = random.Random(make_cases.SEED + list(make_cases.CASE_BUILDERS).index(name))
        config, stimulus = make_cases.CASE_BUILDERS[name](rng)
        result = model.run_case(config, stimulus, make_cases.final_reads(config))
        limit = dict(result["final"])[model.ADDR_FREQ_LIMIT]
        assert all(-limit <= word <= limit for word in result["freq"]), name


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

# ----------------------------------------------------------------------------
# Deliberate faults for --break
# ----------------------------------------------------------------------------

def ties_toward_zero(h0):
    return model.sign(h0) * ((abs(h0) + 3 * (1 << model.F) - 1)
                             // (6 << model.F))


def break_rounding():
    model.round_output = ties_toward_zero
    return "output rounding replaced by ties toward zero"


def break_mismatch():
    edge = LoopCore.edge

    def frozen_edge(self, error, valid_mask, request=None):
        before = self.mismatch
        frozen = self.freeze
        response = edge(self, error, valid_mask, request)
        if frozen and not before:
            self.mismatch = 0
        return response

    LoopCore.edge = frozen_edge
    return "MISMATCH only set while FREEZE is clear"


def break_step():
    edge = LoopCore.edge

    def narrow_edge(self, error, valid_mask, request=None):
        response = edge(self, error, valid_mask, request)
        self.step = model.wrap(self.step, 24)
        return response

    LoopCore.edge = narrow_edge
    return "step register cut to 24 bits"


def break_hold():
    LoopCore.hold = lambda self: False
    return "frequency integrator never held at the limit"


def break_limit_read():
    LoopCore.read_register_exact = LoopCore.read_register

    def unlimited_read(self, address):
        if address == model.ADDR_FREQ:
            return model.to_unsigned(self.freq, 32)
        return self.read_register_exact(address)

    LoopCore.read_register = unlimited_read
    return "FREQ reads the freq register instead of the word at the port"


def break_word_latency():
    edge = LoopCore.edge

    def direct_edge(self, error, valid_mask, request=None):
        response = edge(self, error, valid_mask, request)
        self.freq_word = self.clipped_word()
        return response

    LoopCore.edge = direct_edge
    return "port word clipped from the new freq register, as in release 1.0.1"


def break_word_new_limit():
    edge = LoopCore.edge

    def early_edge(self, error, valid_mask, request=None):
        limit = self.freq_limit
        response = edge(self, error, valid_mask, request)
        if self.freq_limit != limit:
            self.freq_word = clip(self.freq_word, self.freq_limit)
        return response

    LoopCore.edge = early_edge
    return "a FREQ_LIMIT write limits the word loaded at its own edge"


def break_limit_boundary():
    LoopCore.limit_flags = lambda self: (self.freq >= self.freq_limit,
                                         self.freq <= -self.freq_limit)
    return "a word exactly at +L or -L counts as beyond the limit"


FAULTS = {"rounding": break_rounding, "mismatch": break_mismatch,
          "step": break_step, "hold": break_hold,
          "limit_read": break_limit_read, "word_latency": break_word_latency,
          "word_new_limit": break_word_new_limit,
          "limit_boundary": break_limit_boundary}


# ----------------------------------------------------------------------------
# Runner
# ----------------------------------------------------------------------------

def main():
    arguments = sys.argv[1:]
    if "--break" in arguments:
        position = arguments.index("--break") + 1
        fault = arguments[position] if position < len(arguments) else \
            "rounding"
        if fault not in FAULTS:
            print(f"unknown fault {fault}, known: {', '.join(FAULTS)}")
            return 2
        print(f"--break {fault}: {FAULTS[fault]()}")

    tests = [(name, value) for name, value in globals().items()
             if name.startswith("test_") and callable(value)]
    failures = 0
    for name, test in tests:
        try:
            test()
            print(f"PASS  {name}")
        except Exception:
            failures += 1
            print(f"FAIL  {name}")
            traceback.print_exc(limit=2)
    print(f"{len(tests) - failures} of {len(tests)} passed")
    return 1 if failures else 0


if __name__ == "__main__":
    sys.exit(main())
