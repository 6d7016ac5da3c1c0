==============================
rx_timing specification
==============================

1. Design
=========

rx_timing is the receive timing-recovery block of a 100G coherent DSP. It sits
between the ADC deserializers and the dispersion equalizer. Every cycle of its
1.0 GHz clock it takes 32 8-bit samples of each of the four ADC tributaries
(XI, XQ, YI, YQ, sampled at 32 GS/s), interpolates them with a cubic Lagrange
filter in Farrow form at one shared fractional phase, and returns 32
interpolated samples per tributary. The streams never stall.

The phase comes from a Godard timing-error detector. The equalizer's forward
FFT returns one band-edge bin pair per polarization for each of 16 tiles every
cycle. The 16 partial errors are summed, filtered by a proportional-integral
loop and accumulated into a 24-bit phase word. A second, slower loop turns the
phase word into a 16-bit frequency word that steers the ADC clock synthesizer,
so that in lock the phase word rests near zero. A 32-bit valid/ready packet
port on its own 250 MHz clock carries configuration and status.

The block is implemented in ASAP7 as one row of 16 identical hardened tiles,
eight on each side of a control strip that is the top level's own logic. The
port list, packet formats and registers are given in the interface document
(rx_timing interface). This document gives the behaviour, the structure and
the derived sizes and budgets.

2. Names and parameters
=======================

The names in the next table are used throughout the RTL, constraints, flow and
sign-off configuration.

================================ ===================================================
Item                             Name
================================ ===================================================
block, top level                 ``rx_timing``
hardened tile (16 instances)     ``rx_timing_tile``, ``u_tile_0`` to ``u_tile_15``
control strip (top-level logic)  ``rx_timing_strip``, instance ``u_strip``
core clock, 1.0 GHz              ``clk``
packet port clock, 250 MHz       ``mgmt_clk``, asynchronous to ``clk``
resets, active low               ``rst_n`` (core), ``mgmt_rst_n`` (packet port)
modes                            ``func``, and ``shift`` with both clocks at 100 MHz
================================ ===================================================

The design parameters are listed in the next table. They are package constants
in ``rx_timing_pkg`` and are never overridden per instance.

========== ======= =============================================================
Parameter  Value   Meaning
========== ======= =============================================================
LANES      32      samples per tributary per cycle
P          5       fractional phase bits used by the interpolators (5 to 8
                   accepted, set from the first synthesis, see 7.1)
F          4       guard bits kept between Horner steps
E          16      partial error width
========== ======= =============================================================

3. Interpolation
================

3.1 Timing and windows
----------------------

Samples presented at clock edge t with ``adc_valid`` high form cycle n. Their
interpolated samples leave on ``out_*`` just after edge t+9 with ``out_valid``
high. When ``adc_valid`` is low at edge t, ``out_valid`` is low just after
edge t+9, and ``out_*`` keep the last valid output (0 after a core reset).

The phase word is 24 bits, two's complement, in units of one sample. Bit 23
is the integer slip s (0 or -1) and bits 22 to 0 are the fraction. The top P
fraction bits (bits 22 to 23-P) are the interpolation phase m, an unsigned
integer, and mu = m / 2^P. The samples of cycle n are interpolated with the
phase word that the accumulator holds just after edge t+1.

Lane l (0 to 31) of cycle n returns the value at position l + s + mu, between
samples l+s and l+s+1, computed from the four samples l+s-1 to l+s+2. A sample
index i below 0 refers to sample 32+i of cycle n-1, and an index of 32 or more
to sample i-32 of cycle n+1. A sample of a cycle whose valid bit was low reads
as 0 wherever a window reaches it. This rule also defines the first and last
cycle of a burst.

3.2 Arithmetic
--------------

Let ``x_-1``, ``x_0``, ``x_1`` and ``x_2`` be the window's samples, in order. The Farrow
coefficients are scaled by 6 so that they are integers:

::

    a3 = (x_2 - x_-1) + 3 (x_0 - x_1)
    a2 = 3 (x_-1 + x_1) - 6 x_0
    a1 = 6 x_1 - 2 x_-1 - 3 x_0 - x_2
    a0 = 6 x_0

The polynomial is evaluated by Horner's rule with F guard bits. Every
division by 2^P is a floor (an arithmetic right shift):

::

    h3 = a3 * 2^F
    h2 = floor(h3 * m / 2^P) + a2 * 2^F
    h1 = floor(h2 * m / 2^P) + a1 * 2^F
    h0 = floor(h1 * m / 2^P) + a0 * 2^F
    y  = sat8( sign(h0) * floor((|h0| + 3 * 2^F) / (6 * 2^F)) )

The last line rounds h0 / (6 * 2^F) to the nearest integer with ties away from
zero, and sat8 limits the result to -128 to 127. With m = 0 the output equals
x_0. The magnitudes are bounded as follows for P = 5, which sets the register
widths.

======== ============== ============
Value    Largest size   Signed bits
======== ============== ============
a3       1,020          11
a2, a1   1,530          12
h3       16,320         15
h2       40,290         17
h1       63,511         17
h0       73,814         18
======== ============== ============

The Horner products are h * m with an unsigned P-bit m. They may be built with
radix-4 recoding and a carry-save compressor tree, as in the redundant
arithmetic circuit survey (sections 3.1 and 3.2.3).

4. Timing recovery loop
=======================

4.1 Partial errors
------------------

Each tile computes one Godard partial error per cycle from its bin pair of
each polarization, Im(X_a conj(X_b)) + Im(Y_a conj(Y_b)):

::

    G = Xa_q * Xb_i - Xa_i * Xb_q + Ya_q * Yb_i - Ya_i * Yb_q
    e = sign(G) * floor((|G| + 32) / 64)

The bins are 10-bit two's complement numbers, so the magnitude of G is at most 2^20 and e
fits in E = 16 bits. A tile whose bins are invalid drives e = 0 with its valid
bit low. The valid bit of tile k's bins is ``bin_valid[k]``. Each partial
error travels with its own valid bit (one 17-bit error slot per tile). The detector gain is positive: when the ideal sampling
instants lie later than the interpolation instants by a small tau samples, the
error sum is proportional to +tau, and the loop raises the phase word.

4.2 Loop equations
------------------

The strip sums the 16 partial errors into S (20 bits). The loop updates only
when all 16 valid bits are set and CONTROL.FREEZE is clear. When some but not
all of the valid bits are set the loop holds and STATUS.MISMATCH is set at
edge t+6, whether FREEZE is set or not. A CLEAR_COUNTERS at the same edge
wins. An invalid slot always carries 0, so no stale error can reach the
integrator when traffic resumes.

The loop is written below with the edge at which each register changes, for
bins presented at edge t. asr(v, k) is an arithmetic right shift (a floor
division by 2^k), satN limits to N-bit two's complement, and wrap24 keeps the
low 24 bits as a two's complement number. KP, KI, KFP and KFI are the fields of
the GAINS register.

::

    edge t+6, if update:    integ <= sat32(integ + asr(S, KI))
                            step  <= asr(S, KP) + asr(integ, 8)
    edge t+6, otherwise:    integ holds, step <= 0
    edge t+7:               acc   <= wrap24(acc + step)
    edge t+8, if update:    fint  <= hold ? fint : sat40(fint + acc)
                            freq  <= sat16(-(asr(acc, KFP) + asr(fint, KFI)))
    edge t+8, otherwise:    fint and freq hold

On the right-hand side every register holds its value from before the edge.
``update`` at edge t+8 is the update flag of edge t+6, delayed by two edges.
The accumulator unit is 2^-23 sample, the loop integrator's 2^-31 sample per
cycle. A positive wrap (acc + step at least 2^23) means two samples are
repeated in the output stream, a negative wrap (acc + step below -2^23) that
two are dropped. SLIP_COUNT counts each kind.

``hold`` is the frequency limit's condition of section 4.4. At the reset
value of FREQ_LIMIT it is never true.

The frequency word is a proportional plus integral term of the phase word,
not of the error. The synthesizer integrates frequency into phase, so with an
integral term alone the outer loop would hold two integrators with no damping
and oscillate. With both terms, and with the outer bandwidth far below the
inner one, the ADC clock moves until the accumulator and the loop integrator
rest near zero within the pull-in range of interface section 4.2, and in lock
the accumulator stays away from its wrap. Beyond that range the loop can
settle with the phase slipping and the frequency word of the wrong sign. One
frequency LSB moves the phase by 4 accumulator LSB per cycle. At the reset
gains (KFP 12, KFI 24) the outer loop has a natural frequency of about 2^-11
rad per cycle and a damping factor near 1, about seven times below the inner
loop. KFI 24 is the largest shift at which the 40-bit frequency integrator can
still reach the whole range of the frequency word. A loop driven to the
saturation of the frequency word itself has no anti-windup and recovers
slowly, so a chip that limits the synthesizer's pull range sets FREQ_LIMIT
instead (section 4.4).

The step register is 25 bits wide, because asr(S, KP) + asr(integ, 8) can
reach 2^23 + 2^18 in magnitude. A sum acc + step beyond 2^24 still counts as
one wrap. The frequency word at the port is the freq register limited to
FREQ_LIMIT (section 4.4). The
floor of asr(S, KI) biases the loop integrator by up to one LSB per update
towards negative values, which is below the resolution that the loop needs.

4.3 Latency
-----------

The latency from a bin pair at any tile's pins to the updated phase registered
in every tile is 9 register stages against a limit of 12, as the next table
shows.

================================================== =======
Stage                                              Cycles
================================================== =======
bin input register                                 1
Godard products and sum, in the tile               2
partial error, inward feedthrough, strip register  1
16-input error sum                                 2
loop filter                                        1
phase accumulator                                  1
outward phase broadcast to every tile's register   1
total                                              9
================================================== =======

4.4 Frequency limit
-------------------

The ADC clock synthesizer accepts the frequency word only within a pull range
that the chip sets for each part. FREQ_LIMIT (interface section 4.5) holds the
magnitude limit L, an unsigned 16-bit number. The word at the port is the freq
register clipped to the range -L to +L, registered once more. While the word is clipped, the
frequency integrator skips every step that would drive it further into that
limit (conditional integration). The proportional path, the loop integrator
and the accumulator are not affected.

Every term below is formed from register values before the edge, with freq
and L compared as integers:

::

    high      = freq > L
    low       = freq < -L
    hold      = (high and acc < 0) or (low and acc > 0)
    edge t+8, if update:    fint <= hold ? fint : sat40(fint + acc)
    every edge:             freq_word <= high ? L : low ? -L : freq
                            LIMITED <= 0 if CLEAR_COUNTERS executes,
                            else LIMITED or high or low

A core reset clears ``freq_word`` and LIMITED and sets L to 0x8000.

An acc below zero makes fint smaller and the next freq larger, so with the
word held at +L such a step is skipped, and the opposite step is taken. With
L at 0x8000 or above neither high nor low can be true, because freq lies in
-2^15 to 2^15 - 1, so the block behaves exactly as it does without a limit.
The reset value is 0x8000. L = 0 holds the word at 0. Because freq itself
saturates at 2^15 - 1, L = 0x7FFF clips only the negative side, and a limit
that acts on both sides must be 0x7FFE or less.

A limit just above the word that cancels the clock offset slows the settling
a great deal, because while the word is held at +L or -L the phase returns by
only 4 accumulator LSB per cycle for each LSB between the limit and that word.
In the loop study at +20 ppm from reset (``model/loop_study.py
--limit-settling``), the accumulator came within 0.1 sample of zero in about
8,000 cycles without a limit, 281,000 with L 2.8 LSB above that word and
959,000 with L 0.8 LSB above it, after a peak of 0.49 sample.

The decision at an update uses the freq of the previous update, since the
new freq is formed in the same cycle as the integrator step. The integrator
can therefore take one step into the limit in the update at which the word
first goes past it. That step is one acc, so it moves the word by at most
2^(23-KFI) LSB, which is below 1 LSB at the reset KFI of 24. A decision on the
new freq would put the comparison behind the frequency word's adder, which
has no time left in its cycle (section 8).

``freq_word`` is a register of its own, loaded at every edge, so the word at
the port follows the freq register by one cycle: bins presented at edge t
change it just after edge t+9. In release 1.0.1 the port was the freq
register itself, and changed just after edge t+8. A comparison and a
multiplexer between the freq register and the port left about 300 ps too
little for the output budget of section 8.3 (ECO trial at global routing),
and loading the register with the clipped new freq would put the comparison
behind the frequency word's adder, which has no time left in its cycle.
FREEZE holds the freq register, not the word at the port. A write of
FREQ_LIMIT therefore limits the word from just after the edge that follows
its execution edge, also while the loop is frozen, and the hold decision at
the execution edge still uses the old limit. CLEAR_INTEGRATORS wins over a
held step. FREEZE and invalid bins stop the update, so there is no step to
hold. STATUS.LIMITED is sticky. It is set at the first edge after any cycle
in which freq lies beyond the limit (high or low), whether the loop updates
or not. A word exactly at +L or -L does not set it. It is cleared only by
CLEAR_COUNTERS or a core reset. A CLEAR_COUNTERS at an edge at which freq is
still beyond the limit reads 0 after that edge and 1 again after the next.

5. Resets, freeze and idle
==========================

Both resets are asserted asynchronously and released through synchronizers.
Every other register uses a synchronous reset. In the ``clk`` domain each
synchronizer's output is taken only by registers, the broadcast stage for the
core reset and a register of the crossing for the packet port reset, so that a
reset that falls between two edges takes effect at an edge and a write at that
edge is done whole or not at all. The packet port reset therefore reaches the
``clk`` side of the crossing one cycle after its synchronizer.

A core reset (``rst_n`` low) clears the whole ``clk`` domain: the tiles'
pipelines, the loop, the accumulator, the frequency word, the counters and the
registers of the interface document. ``out_*``, ``out_valid`` and
``freq_word`` read 0 from just after the third rising edge of ``clk`` after
``rst_n`` falls, or the fourth when it falls within a setup time of an edge.
It also clears both sides of the packet
crossing, as a packet port reset does. The reset is synchronized once in the
strip and broadcast with the phase word, so every tile and the strip's own
control leave reset in the same cycle. The tiles' receive registers and the
strip's link registers have no reset. They reload every cycle from registers
that do, so they are clear well within the reset's minimum length. Samples and bins presented at the fifth
rising edge of ``clk`` after ``rst_n`` rises, and later, are processed; those
before are dropped as if invalid. The fifth edge is exact in simulation with
``rst_n`` changing away from clock edges. In silicon the synchronizer can add
one cycle.

A packet port reset (``mgmt_rst_n`` low) clears both sides of the packet
crossing: a partly received request and an unsent response are discarded,
``mgmt_in_ready`` and ``mgmt_out_valid`` are low, and the first word accepted
afterwards is taken as a header. The registers and the data path are not
touched. ``mgmt_in_ready`` is low while either reset is asserted and rises
within 12 cycles of ``mgmt_clk`` after the later of the two resets is
released, once both sides of the crossing are out of reset. No port accepts a
transfer while the logic behind it is in reset.

Each reset must be held low for at least 16 cycles of ``clk`` and 4 cycles of
``mgmt_clk``, with both clocks running. This covers the synchronizers in both
domains, the broadcast stage and the handshake of the crossing. The resets may
be asserted together or alone, in any cycle of a transfer.

The loop is frozen, with both integrators, the accumulator and the freq
register holding, while CONTROL.FREEZE is set or while the bins are invalid.
The word at the port still follows FREQ_LIMIT (section 4.4). Idle
is the low-power state of a dark line: the clock runs, ``adc_valid`` and
``bin_valid`` are low, the loop is frozen and the packet port is alive. The
data registers of every tile are clock-gated by the valid pipeline, and each
gate enable includes the core reset so that a reset also clears the gated
registers. The A registers are the exception and take every cycle without a
gate, because ``adc_valid`` reaches all sixteen tiles over half the row and
arrives too late for a gate enable (run record top-final). The valid bits, the reset and phase registers, the error path to
the integrator and the packet port are never gated. Idle standard-cell power
must be 15% or less of the full-load figure, clock trees included.

6. Structure
============

6.1 Lane order
--------------

Tile k carries lanes 2k and 2k+1 of all four tributaries. From west to east the
tiles are placed in the order 0 to 7, strip, 15 down to 8. Tiles 0 to 7 are
placed R0 and tiles 8 to 15 MY. In each tile's own frame the outer (west) edge
faces away from the strip and holds the lower lanes, and the inner (east) edge
faces the strip and holds the higher lanes. No tile needs a strap or a
parameter to know its side. The folding turns the cycle wrap, between lane 31
and lane 0 of the next cycle, into two links from the centre to an end, each
half a row long.

6.2 Sample exchange
-------------------

A lane reaches at most two lanes either side, and these always lie in the two
neighbouring tiles. A tile registers its ADC samples at the south edge (stage
A), registers them again for its neighbours (stage S) and captures its
neighbours' samples in receive registers (stage R). The early and S registers
sit at the edge that they drive, so a launch never crosses the tile first. The
two lane boundaries that do not lie between neighbours in the row, lanes 15
and 16 (B1) and the wrap between lanes 31 and 0 (B2), are carried in both
directions by the sample feedthroughs, as the next table shows.

=================================== ============================================== ============
Link                                Path                                           Registers
                                                                                   from A
=================================== ============================================== ============
normal, lanes 2k+1 and 2k+2         S to R across one channel                      2
B1 forward, lanes 14, 15 to tile 8  tile 7 S, strip, 8 tile crossings, tile 8 R    2
B1 reverse, lanes 16, 17 to tile 7  tile 8 early bus, 8 crossings, strip register, 2
                                    tile 7 R
B2 next, next cycle's lanes 0, 1    tile 0 early bus, 8 crossings, strip,          1
to tile 15                          tile 15 R
B2 previous, lanes 30, 31 of the    tile 15 S, strip register, 8 crossings,        3
previous cycle to tile 0            tile 0 R
=================================== ============================================== ============

Tile 15 needs tile 0's samples of the next cycle, so that link carries one
register less than a normal link, which is why every tile offers its A-stage
samples as an early bus on its outer edge. Both row ends are wired alike: the
top level loops the end tile's early bus into its own inward feedthrough, and
its outward feedthrough into its own outer receive bus. The end tiles'
``outer_xchg_out`` buses are left open and their ``outer_error_in`` inputs
are tied to zero. The valid bit that travels with each exchange bus comes from
an ungated register.

6.3 Error chain and phase broadcast
-----------------------------------

The error chain shifts by one slot per tile, so identical tiles line up. A tile
drives its own partial error register into slot 0 of ``inner_error_out`` and
passes slots 0 to 6 of ``outer_error_in`` to slots 1 to 7. The strip registers
the two sets of eight slots that arrive from tiles 7 and 15. The strip drives
the phase word, with the synchronous core reset, into both inner tiles, and
each tile passes it on to its outer neighbour and registers it for its own
lanes. Feedthroughs contain buffers only.

6.4 Strip
---------

The strip holds the error sum (a compressor tree over the 16 slots), the loop
filter, the accumulator with its one-cycle slip decision, the frequency-word
integrator, the B1 reverse and B2 previous link registers, the reset
synchronizers and broadcast stage, the register file and the packet port. The
packet port's words are assembled on ``mgmt_clk`` and passed to ``clk`` as a
whole request by a handshake with two-flop synchronizers on its request and
acknowledge levels, and the response returns the same way. Either reset clears
both sides of the crossing through its own synchronizer in each domain. The
strip's link registers have no reset.

7. Floorplan
============

7.1 Sizes
---------

The phase width P was set from the first synthesis of the tile (run record
synth-p, ORFS synthesis at SS with LVT cells), which gave 32,549 cells
(3,740 um2) at P = 6 and 25,683 cells (3,050 um2) at P = 5. P = 5 is nearest
the planned 23,000 cells and is used. The tile stays about 12% over the plan
with P set, because each Horner product of the 24 per tile carries one radix-4
row per two bits of m, and no function is cut to close the gap.

The tile outline first followed from the planned 23,000 cells per tile at an
average cell area of about 0.105 um2 and a starting utilization of 58%, which
gave about 4,200 um2, or 56 um wide by 75 um tall. The width stays at or below
64 um, because the long links cross eight tiles in one cycle, so the outline
was resized in height from the first synthesis. The synthesized area at P = 5
(3,050 um2, 2,035 flip-flops that become scan flip-flops) at 58% sets the
outline to 55.992 um by 100.44 um (run record tile-place). Inside the tile the data flows south to north:
the A registers and the exchange along the south half, the interpolators in the
middle, and the bins, Godard products and output registers at the north. The
feedthroughs run in a horizontal band at their pin heights.

The top is one row. The die height is the tile height plus a north band of
about 6 um and a south band of about 4 um, both with standard-cell rows for the
port buffers and the clock tree. The channels between tiles, and between tiles
and the strip, are 4 um wide against a limit of 8 um, have no rows and are
routed straight across at the pin heights. The strip is a region of top-level
rows sized from its synthesized cell area, with a quarter more for scan,
repair and the tree, and at least 20 um wide for its 109 north-edge ports.
Its 6,903 cells (883.1 um2) need less, so the strip is 20.04 um wide and the
die 988.008 um wide and 110.7 um tall (run record release-1.2.1-1). Block
ports sit on the die edge directly above or below the tile pins they feed, with one port buffer each in the band.
The strip's north edge carries ``freq_word``, ``mgmt_*``, the clocks, resets
and scan ports.

7.2 Layers and power
--------------------

Tiles route on M1 to M6. The top routes signals on M1 to M7 and carries power
on M7 to M9. The tile grid uses M1 and M2 rails with M5 and M6 straps, and its
M6 straps are its supply pins. The top connects them with M7 straps and an M8
and M9 mesh, fed at a bump array of about 50 um pitch per rail. The 3% static
drop limit is shared as 0.5% in the tile and 2.5% at the top, because the
tile's dense M5 and M6 straps drop about 0.1% while the thin M7 to M9 mesh over
a 1 mm row takes most of the drop. The top's supplies are modelled as several
points on the straps under each 16 um bump pad.

7.3 Spare cells
---------------

Spare cells are placed at both levels so that a later fix can be made in
metal alone. They serve no function until a fix uses them, and they are the
only cells of the design that do not. A metal-only fix in the tile is
expected to correct one term of the control and valid pipeline (a gate
enable, a reset or a valid condition) with up to about eight gates and two
flip-flops in one place, or one bit of the interpolators' rounding,
saturation or sign. The rounding stage is repeated in each of the tile's
eight interpolators, so a fix there needs its gates eight times, up to two
gates and one flip-flop a copy. All sixteen tiles are one layout, so a tile
fix repairs every instance at once. At the top a fix of the control size is
expected in the strip's loop filter, registers or packet port. The bands
hold only port buffers and the clock tree, so a fix there is a buffer, an
inverter or a two-input gate. A revision is expected to carry one fix of
each kind at each level.

The spare types follow from that logic. The registers of both levels are
SDFH scan flip-flops, so the spare flip-flop is SDFHx1. The kit has no
multiplexer cell, so AO22 with an inverter on one select serves as one, and
XOR2 with an inverter serves as XNOR. A flip-flop added to a clock-gated
stage takes such a multiplexer as its hold path, because the spares run on
the ungated clock. All spares are LVT, as the logic is. Three kinds of fix
lie outside the spares' reach and need a new revision of the base layers:
the tile's port registers (SDFHx4, at the tile's edges, where the port
budgets leave no room for a slower cell), the reset synchronizers
(asynchronous-reset flip-flops, which the kit has no scan twin of), and
any change to the feedthroughs. A cluster holds the cells of the next
table.

=============== ======================== ======= ======= ======= ======
Type            Cell                     Tile    Strip   Packet  Band
                                                         port
=============== ======================== ======= ======= ======= ======
flip-flop, clk  ``SDFHx1_ASAP7_75t_L``   2       2       2       0
flip-flop,      ``SDFHx1_ASAP7_75t_L``   0       0       2       0
mgmt_clk
NAND2           ``NAND2x1_ASAP7_75t_L``  2       3       3       1
NOR2            ``NOR2x1_ASAP7_75t_L``   2       3       3       1
AND-OR          ``AO21x1_ASAP7_75t_L``   1       2       2       0
OR-AND          ``OA21x2_ASAP7_75t_L``   1       2       2       0
XOR2            ``XOR2x1_ASAP7_75t_L``   2       2       2       0
multiplexer     ``AO22x1_ASAP7_75t_L``   2       2       2       0
inverter        ``INVx1_ASAP7_75t_L``    4       3       3       2
buffer          ``BUFx2_ASAP7_75t_L``    1       2       2       1
tie low         ``TIELOx1_ASAP7_75t_L``  2       2       3       1
cells                                    19      23      26      6
area (um2)                               2.216   2.610   3.382   0.379
=============== ======================== ======= ======= ======= ======

The tile has nine clusters, 18 spares of each type that the interpolator
fix uses. One cluster serves the control and valid pipeline and sits at the
centroid of the clock gates and the valid registers. The other eight serve
the datapath, one in each region of a grid of two columns by four rows over
the core, at the centroid of the region's flip-flops. That point is held
inside the middle half of its region, so that no point of the core lies more
than three quarters of a region's width plus three quarters of its height
from its region's cluster, which is 38.6 um on the 26.9 um by 24.6 um
regions. The cluster's cells lie in rows of 4 um centred on that point, which
adds up to about 3 um. The reach in the tile is therefore 42 um or less to
two flip-flops and to one spare of every other type, measured as wire length
(x plus y).

The top has four strip clusters and 32 band clusters. The strip clusters
serve the loop filter, the register file, the packet port and the error sum
with the link registers. Each sits at the centroid of its unit's
flip-flops, held inside the middle half of one quarter of the strip's rows,
and the quarters are given to the units in the order of their centroids from
south to north. The strip is 20 um wide and its rows 110.7 um tall, so the
reach over the strip is 35.8 um to the held point and 40 um or less to the
cells, for two ``clk`` flip-flops and one spare of every other type. The
packet port's cluster also holds two flip-flops on ``mgmt_clk``, within 40 um
of every ``mgmt_clk`` register. A band cluster sits on the middle row of
each band over each tile, at the centroid of the port buffers that serve
that tile, held inside the middle half of the tile's width. Neighbouring
band clusters are then at most 88 um apart, so the reach to the band types
(NAND2, NOR2, inverter and buffer) is 52 um or less over every row of the
top. The bands have no flip-flops or complex gates in their logic, so those
types are bounded over the strip alone.

Every spare input is tied low through a tie cell of its cluster, with the
pins spread evenly and 26 pins at most on one tie cell, and every output is
left unloaded. The gates and the tie cells are dont-touch from their
creation, so no repair step sizes, buffers or removes them. The flip-flops
become dont-touch once the clock tree is built, because the tree builder
stops on a dont-touch sink.

The spare flip-flops are clocked from the tree. In the tile they hang on the
ungated clock, 18 sinks beside the 2,035 registers (0.9%), which the tree
builder clusters by location like any other. In the strip 8 sinks join the
``clk`` tree beside its 824 registers (1.0%) and 2 the ``mgmt_clk`` tree
beside its 124 (1.6%). A spare flip-flop whose clock was tied instead would
have to be joined to a live leaf of the tree in metal, which moves the
arrival at the registers already on that leaf. The spares are registers of
the tree like any other, so they count in the tile's clock trim, in the
strip's balance to the tiles, in the mean arrival that the port budgets
count from, in the skew figures and in the idle power figure.

The spare flip-flops are not on the scan chains. D, SI and SE are tied low,
and the chains keep the lengths of section 9. The scan checks pass a spare
flip-flop off the chains only while its output drives nothing, so a fix
that puts one to use must also join its SI and SE to a chain in metal,
which changes that chain's length by one in the tile (eight on a top chain)
or one in the strip. A spare flip-flop loads 0 at the first clock edge and
drives nothing, so no control output becomes unknown after reset.

The spares are placed by ``flow/tile/spares.tcl`` and ``flow/top/spares.tcl``
in the placement stage, after timing repair and before the last
legalization, and each finds its places by query of the placed logic. The
legalization moves the neighbouring cells by a few sites. The worst setup
slack before and after the spares is written in the placement log, and the
setup repair after the clock tree takes up what the move costs. The spares
add 19.94 um2 to the tile, 0.66% of its synthesized area. The tile's
starting utilization is 57.47% without spares and 57.85% with them, against
the target of 58%. At the top they add 23.34 um2, 12.13 um2 of it in the
bands and 11.21 um2 in the strip, 1.3% of the strip's synthesized area of
883.1 um2. The spares change neither outline, so the tile stays at 5,623.8
um2 of its 5,650 um2 goal and the block at 109,372 um2 of its 110,500 um2
goal.
``scripts/check_spares.tcl`` checks both levels' databases against this
section: count and type, tied inputs, unloaded outputs, clocks, supplies and
reach.

8. Clocking and timing budgets
==============================

8.1 Clock
---------

The top clock is a hand-built H-tree in the north band, rooted at the strip and
ending at each tile's clock pin in the middle of its north edge. The strip's
registers are balanced to the tiles' insertion delay. The limits are 80 ps of
skew within a tile and 100 ps across the block. Tiles 0 and 15 share only the
root, so 5% OCV on about 400 ps of insertion already costs 40 ps. The design
targets are therefore 55 ps within a tile and 10 ps between the H-tree's
leaves, both at SS with derates, and 25 ps between neighbouring tiles.

Skew across the block and within a tile is the latest late arrival less the
earliest early arrival at the registers. Within a tile both are counted from
the tile's clock pin. Between the leaves the figure is the spread of the late
arrivals at the 16 tile clock pins, every leaf with the same late derate,
because a leaf's own late and early arrivals already lie 10% of its
insertion apart (about 30 ps) and that OCV is the 40 ps counted above.

The H-tree is built by script in the north band. Its root buffer (BUFx16f)
sits at the strip's middle. Each half of the row, each group of four tiles and
each pair of tiles has its branch buffer at its middle (BUFx12f, and BUFx8 for
a pair, which drives the two tile clock pins), so every leaf sees the same
buffers and the same wire. Spans longer than 60 um get BUFx12f repeaters at
equal steps one row above the branch buffers. The pair buffers are BUFx16f,
because BUFx8 spread the leaves by up to 6 ps with their routed loads (run
record top-final). The tree's nets are routed at twice the usual spacing on
M4 to M7, because pair nets of equal length differed by up to 3.6 ps with
their neighbours' coupling (run record top-final-2).

The routed branches still differ by their loads. Before the ECO the routed
block is extracted, and the branches of the later half of the leaves take
SLVT on one tree cell at a time, whichever narrows the leaves most, until no
swap gains 0.2 ps. The swaps keep the footprint, so no wire moves. The
strip's replica takes SLVT the same way while the strip's registers come
later than the tiles'. The ECO then leaves the tree and the strip's clock
path alone.

The strip's clk registers hang on one more buffer at the root and get a tree
of their own. Between the two, the strip's clock runs through a replica of
the H-tree's path, nine BUFx12f repeaters 55 um apart that zigzag across the
strip's rows, and then through a chain of BUFx4f cells until the strip's mean
arrival at SS equals the tiles' pins plus the insertion that the tile's slow
view states. The replica is wire-dominated like the H-tree, so the strip
stays within about 10 ps of the tiles at FF, where it comes early. A cell
chain alone, balanced at FF, left the strip about 50 ps late at SS (run
record top-final), which the block's skew limit cannot carry. The tile's
own tree is built from its clock pin with sink clusters of 20 within 30 um.

The tree builder balances each clock gate's subtree in the tile on its own,
so the routed tile's registers spread over about 33 ps at SS. Before the
tile's ECO the routed tile is extracted and its tree is trimmed by flavour
swaps of the tree's buffers and clock gates. A cell on the way to one of the
three latest registers takes its faster flavour, or one on the way to the
three earliest its slower flavour, whichever narrows the arrivals most, until
no swap gains 0.2 ps. A swap is kept only where every register next to a
port keeps its arrival within 0.3 ps and the mean arrival of all registers
moves later by 1.5 ps at most and never earlier, because the port budgets
count from that mean. The S and R registers' subtrees are left as built.

Port budgets count from the mean clock arrival at the level's registers. The chip
clock that launches the ADC samples and bins and captures the outputs must
arrive balanced to the block's insertion delay, with the tolerance given in the
integration notes.

8.2 Long links
--------------

Every long path crosses at most one strip and eight tiles in one cycle: the B1
and B2 links, the outward phase broadcast and the inward error chain. Each
crossing, port to port through the tile and its channel at SS with 5% OCV, is
budgeted at 60 ps. This needs LVT flip-flops on the port registers and an LVT
inverter pair for each feedthrough bit, one inverter at each edge of the tile.
The placed tile gives 44 to 46 ps per crossing on the placement estimate (run
record tile-place). A repeater in the middle of the tile measured 77 ps and is
not used. The worst link,
B2 next from lane 1 of tile 0, is budgeted as the next table shows.

================================================ =======
Part of the path                                 ps
================================================ =======
launch, clock to Q, port buffer, clock OCV       145
8 tile crossings                                 480
strip crossing                                   40
capture, port buffer, padding, setup, clock OCV  220
setup uncertainty                                30
clock difference between tile 0 and tile 15      30
total, of 1,000                                  945
================================================ =======

Neighbour links (S to R) are short. At FF their natural minimum delay is about
62 ps, which covers hold, 10 ps of uncertainty and OCV with about 28 ps left
for the clock difference. The clock difference between neighbouring tiles is
therefore held to 25 ps, and each tile's S and R ports give at least 40 ps of
minimum internal delay at FF, 80 ps for a link. Any hold padding sits inside
the tile next to the S and R registers, because the channels have no rows, and
is counted in the long-path table. A port buffer and the register alone give
only about 10 ps of minimum delay at FF (run record tile-place), so about
30 ps of padding sits between each R or phase pin and its register. Every cell
is about 2.1 times slower at SS with derates than at FF, so that padding takes
about 65 ps of the capture side at SS. The receive registers have no reset,
so no gate lies in that path. The same rule covers the short hop into the
strip's link registers.

Each end of the table also holds its own clock OCV, 5% of about 200 ps of
insertion in the tile, because a port delay counts from the mean arrival and
gets no common-path credit. The capture end holds more. The R registers sit at
the tile's east and west edges at the end of long clock wires, so their clock
arrives about 24 ps before the mean at SS and about 4 ps after it at FF
(run record tile-cts). With OCV, the hold padding that the 40 ps rule then
needs is about 65 ps at FF, and about 130 ps of the capture side at SS. The
launch end was therefore set to 140 ps and the capture end to 220 ps. The
launch end was later raised to 145 ps, because one early port whose hold
padding sits between the register and the pin missed 140 ps by 0.16 ps at SS
while its hold at FF was within 2 ps of the 40 ps rule (run record
tile-final, run 3). The crossings measured 44 to 46 ps of their 60 ps at
placement, so the long links keep about 120 ps beyond the table's total.

8.3 Port budgets of the tile
----------------------------

The tile's own port budgets follow from the two tables above and from the
block's port delays plus a port buffer and a short band route. They are listed
in the next table as the internal delay that the tile may use.

============================== ================ ================
Ports                          Setup, SS (ps)   Hold, FF (ps)
============================== ================ ================
``adc_*`` to A register        520              35
``adc_valid`` to its registers 330              0
``bin_*`` to bin register      420              35
out register to ``out_*``      470              0
S, early, error slot 0 launch  145              40
pin to R or phase register     220              40
feedthrough, pin to pin        60               0
============================== ================ ================

The rows of the samples, the bins and the outputs are the period less the
block's port delay, the setup uncertainty and 50 ps for the port buffer and
band route. The sample and bin inputs keep 35 ps of hold padding inside the
tile, because the block balances its strip to the tiles at SS, where the
strip's clock and so the block's input delays come about 10 ps before the
tiles' registers at FF, and the padding also covers the late derate on the
tiles' 300 ps of insertion.

``adc_valid`` is the one input that the block buffers to all sixteen tiles.
The buffers take about 240 ps at SS to the tiles at the row's ends (run
release-1.2-1), so its row gives the tile the period less the port delay,
the setup uncertainty and 240 ps. At FF they delay it by at least 19 ps
before the tiles next to the strip, which covers the strip's lead, so it
takes no hold padding in the tile. With 35 ps of padding, as the samples
have, the tile's hold buffers took about 170 ps of the valid bit's path at
SS, and flat timing missed setup by 2.1 ps at tile 8 in that run.

The same balance sets the hold of the short links from tiles 7 and 15 into
the strip's link registers, which missed by up to 3.6 ps at sign-off and
12 ps in flat timing when the strip's clock path was left as built (trial
run top-final-3). Each such register whose FF hold slack on placement
parasitics is under 20 ps therefore takes a BUFx2 in front of its D pin,
next to it and inside the strip, in up to four rounds, provided that its
setup slack at SS is at least 150 ps.

9. Scan
=======

Scan flip-flops are SDFH cells swapped in by script and stitched by location.
The cell has only an inverting output, so a chain inverts once per
flip-flop. Every tile has four chains with their ports on its north edge, and
the top concatenates them through the north band into eight top-level chains,
with one more chain for the strip's ``clk`` registers and one for its
``mgmt_clk`` registers. The reset synchronizers use asynchronous-reset
flip-flops outside the chains, and the two-flop crossing synchronizers stay
out too, so that no chain ends on a first stage. The clock gates' test
enables are driven by ``scan_enable``, so every gated register shifts. The
tile's chains hold 508 or 509 flip-flops each, the top's chains 0 to 7 hold
4,064 to 4,072 through eight tiles, chain 8 holds the strip's 824 ``clk``
flip-flops and chain 9 its 124
``mgmt_clk`` flip-flops. The spare flip-flops of section 7.3 are on no
chain.

10. Verification
================

The self-checking testbench scores every output against a behavioural model
written from this specification. A bit-exact reference model in Python
writes the vectors of the directed cases. The runs cover the sustained
workload (which measures the throughput of 32 samples per tributary per cycle
and gives the full-load activity), the idle workload, closed-loop lock at a
fixed ADC offset with a model of the synthesizer that follows ``freq_word``,
wraps in both directions, bursts of one and several cycles, each reset alone in
mid-traffic with an access in the first cycle after it ends, both resets
together at their minimum lengths from a random start, and the packet port
with colliding requests. A bench of the strip alone cuts register writes with
resets that fall between ``clk`` edges and requires the write strobes to
change only at edges.

11. RTL freeze
==============

The RTL was frozen at commit c8abc20, whose last RTL change wrote the packet
port's header decode as an if/else so that Icarus compiles it. After freeze an
RTL change needs a reason from a report, a review or a failing test, stated
in its commit. The first such change clocks each tile's A registers without
a gate (run record top-final: the ``adc_valid`` broadcast into the gate
enables missed setup by 141 ps at global route). The second adds the
frequency limit of section 4.4, because the chip must keep the synthesizer
within the pull range that it sets for each part. It was worked through
before its RTL was written (design review, section 3) and was first built
as the functional ECO of release 1.1. Coverage (90% of lines and branches, at
both levels) runs in CI from freeze on.

12. Release history
===================

The releases are listed in the next table. Each is rebuilt by ``make
signoff`` from its own commit, named in the README.

======= ============================================================================
Release Change
======= ============================================================================
1.0     first sign-off of both levels
1.0.1   hand-off views and their checks, bench runs ``resets`` and ``exchange``,
        sign-off faults; the design of release 1.0
1.1     frequency limit (section 4.4) as a functional ECO on release 1.0.1's
        routed block, with the tiles unchanged and the RTL change kept as a patch
1.2     the frequency limit in the sources, spare cells at both levels (section
        7.3), both levels rebuilt on all layers, the tile's own budget for
        ``adc_valid`` (section 8.3)
1.2.1   the packet port reset registered on ``clk`` before the crossing
        (section 5), both levels rebuilt from the sources
======= ============================================================================

The RTL of release 1.2 is that of release 1.1. Its layout is new at both
levels, because the strip's logic is synthesized with the limit and the
spares change every placement. The word at ``freq_word`` follows the freq
register by one cycle, as in release 1.1. Release 1.2.1 adds one register to
the strip. Its tile has the RTL of release 1.2, and its strip is narrower
because the strip's synthesis gives fewer cells.
