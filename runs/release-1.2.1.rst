==========================================
Runs release-1.2.1-1 to release-1.2.1-3
==========================================

1. Cause and fix
================

The ``clk``-side synchronizer of the packet port reset clears
asynchronously, so its output fell at the time of ``mgmt_rst_n`` and reached
``execute`` and every write strobe of the register file without a register.
A packet port reset that fell just before the edge at which a write
executed could then leave a loop register with some bits old and some new
(FREQ_LIMIT at 0x8100, for example), or a metastable FREEZE. Commit f025f6b
takes that output through one more flip-flop on ``clk`` before it reaches the
crossing, so ``execute`` and the strobes change only at ``clk`` edges
(specification, section 5). The core reset already reached its logic through
the broadcast stage and ``control_reset``. On the ``mgmt_clk`` side every
register that the reset reaches is one that it clears.

``make port-reset-edges`` (commit 242c945) drives the strip alone and cuts
52 writes with resets between ``clk`` edges. On the RTL before the fix it
stops in its first trial::

    PORT RESET FAIL: execute changed at 129.600 ns, between clk edges (last rise at 129.500 ns), trial 1 (mgmt_rst_n, FREQ_LIMIT)

and on the fixed RTL every strobe changes only at an edge and every register
reads back whole. The bench of the sign-off command passed 16 of 16 on the
fixed RTL before the run (``make bench``).

2. Runs
=======

Run release-1.2.1-1 was ``SIGNOFF_FLAGS=--record make signoff`` on a clean
clone of f025f6b with an empty build folder, on a newly installed machine.
It took 2 h 15 min and ended with::

    tile-signoff: SIGNOFF PASS rx_timing_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    top-signoff: SIGNOFF PASS rx_timing: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff: 2026-12-27 15:42 failed: check-pin-orders-check

The strip now synthesizes to 6,903 cells (883.1 um2) against 7,089 (910.5
um2) for release 1.2, so it takes its minimum width of 20.04 um, the die is
0.576 um narrower (988.008 um) and tiles 8 to 15 sit that much further west.
The committed block pin order table still gave release 1.2's positions::

    pin-orders-check: doc/pin_order_block.rst differs from build/pin_orders/pin_order_block.rst in 3346 lines:
    < The block ``rx_timing`` is 988.584 um wide and 110.700 um tall, and has 3,455
    > The block ``rx_timing`` is 988.008 um wide and 110.700 um tall, and has 3,455

Every other own check passed. The release 1.2 RTL synthesized on the same
machine gives 7,089 strip cells, so the smaller strip follows from the RTL
change in synthesis, not from the machine. The counts of many cell types
differ between the two mappings, and the cause inside the mapping was not
traced.

Commit b6610fe adds the regenerated block table and the bump plan that the
block build wrote for the narrower die, and changes no build input. Run
release-1.2.1-2 was ``SIGNOFF_FLAGS=--record make signoff`` at b6610fe in
the same clone and build folder. Every build stage was reused, since its
inputs' content had not changed, so the tile's and the block's sign-off
runs started in the same minute. The block's levels check then found no
finished run of the tile::

    FAIL  levels       0 of 1 items passed, 0 s
            fail rx_timing_tile: no run of its own has judged this GDS; see 'signoff help levels'
    top-signoff: SIGNOFF FAIL rx_timing (not signed off): 29 passed; failed: levels; not applicable: frozen, antenna, rebuilt, record

Every other check of both levels passed, and so did every own check, the
pin order tables among them. In a build from an empty folder the block's
build takes longer than the tile's sign-off, which hid this order fault.
Commit f17e7f5 makes ``scripts/make_signoff.sh`` wait for the tile's
sign-off before the block's starts. Run release-1.2.1-3 was the same command
at f17e7f5, again in the same clone and build folder, and read::

    tile-signoff: SIGNOFF PASS rx_timing_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    top-signoff: SIGNOFF PASS rx_timing: 30 passed; not applicable: frozen, antenna, rebuilt, record
    make signoff: 2026-12-27 17:48 every level SIGNOFF PASS or OPEN, own checks passed

It reused every build stage, and every own check's simulation whose inputs
had not changed (the idle-power simulation among them) was judged again
from its reports. Both sign-off runs, the hand-off, the views check, flat
timing, scan shift, the four-state check and the database checks ran again.
It took 63 min. Every figure of both sign-off reports equals that of run
release-1.2.1-1, the bench's run time aside, and so does every own check's
result. The mutant draws left the same survivors as release 1.2 (block
control mutants 93 and 102, tile general mutants 7, 10 and 29 and control
mutants 102 and 111).

3. Steps
========

Wall times of run release-1.2.1-1, from ``build/make_signoff/*.log``. The
tile's build ran with 8 threads on cores 0 to 8 and the block's on cores 7
to 14. Two short studies ran beside the tile's build on cores 9 to 14.

=================== =========== =========== =====================================================
Step                Start       Wall time   Result
=================== =========== =========== =====================================================
tile build          13:27       38 min      detailed route 20 min 49 s, ECO 209 swaps
tile sign-off       14:05       21 min      SIGNOFF PASS
block build         14:05       50 min      detailed route 29 min 21 s, ECO 188 swaps
block sign-off      14:55       25 min      SIGNOFF PASS
database checks     14:55       19 min      all pass but the pin order table
hand-off            15:20       5 min       23 views
views check         15:25       7 min       0 of 249 and 0 of 215 checks failed
flat timing         15:25       17 min      0 of 160 items failed in each session
=================== =========== =========== =====================================================

The tile's ECO ended at setup +1.1 ps and hold +3.0 ps in its own view, and
the block's at +6.8 ps and +2.5 ps.

4. Sign-off
===========

The figures of both sign-off runs were the same in all three runs, which
read the same databases. The main figures are those of ``runs/signoff.csv``,
written by run release-1.2.1-3:

=============================== ================ ================
Figure                          Tile             Block
=============================== ================ ================
setup slack, worst mode and     +1.313 ps        +6.825 ps
corner
hold slack                      +2.950 ps        +2.477 ps
static drop (limit 0.5%,        0.198% VSS,      1.538% VDD,
2.5%)                           0.190% VDD       1.524% VSS
DRC, judged markers             0                0
power at TT                     17.34 mW         283.65 mW
cell area                       3,577.7 um2      1,444.0 um2 (top)
die                             5,623.8 um2      109,372 um2
=============================== ================ ================

The tile's worst setup path is the receive port ``outer_xchg_in[56]`` into
``r_outer_data[56]``, and its worst hold path a scan input,
``horner0[4]`` into ``round_dividend[0]``. The block's worst setup path is
the frequency word, ``u_registers.gain_kfp[1]`` into ``u_loop_filter.freq[10]``,
and its worst hold path the port ``mgmt_in_data[9]`` into
``u_packet_port.request_tag[1]``. The path from ``mgmt_out_ready`` into
``state[3]``, which bound release 1.2 at +1.29 ps, is no longer the worst.

5. Own checks
=============

The own checks of run release-1.2.1-3 are given in the next table.

=================== ==========================================================
Check               Result
=================== ==========================================================
floorplan, tile     every target met; starting utilization 57.5%, 57.85% with
                    the spares
floorplan, top      every rule met, every bad case failed as it must
pin alignment       14 neighbour pairs, 386 pins each, none failed
pin orders          both tables match ``doc/``
cells               SLVT 3.0% of 476,025 cells in the block, 5.0% of 11,097 at
                    the top, 2.9% of 29,058 in the tile
idle power          14.682 mW, 5.06% of 290.287 mW (limit 15%)
scan shift          tile chains 508 to 509, block chains 0 to 9 with 4,064 to
                    4,072, 824 and 124, no mismatch
four-state          RTL and netlist pass
spares              every target met on both final databases
views               0 of 249 (tile) and 0 of 215 (block) checks failed
flat timing         setup +6.8 ps at SS, hold +2.5 ps at FF, 0 of 160 items
                    failed in each mode and corner
=================== ==========================================================

Flat timing at SS read::

    PASS setup WNS: 6.8 ps at u_strip.u_loop_filter.freq[10]$_SDFFE_PP0P_/D
    PASS skew clk across the block: 94.3 ps, limit 100
    PASS target skew in a tile: worst 49.9 ps in tile 13, target 55
    PASS target skew between H-tree leaves: 4.9 ps between late arrivals over 16 tile clock pins, target 10

and at FF::

    PASS setup WNS: 247.7 ps at u_tile_8/early_valid$_DFF_P_/D
    PASS hold WNS: 2.5 ps at u_strip.u_packet_port.request_tag[1]$_SDFFE_PP0P_/D

6. Release 1.2 against release 1.2.1
====================================

The next table sets the figures of release 1.2.1 beside those of release 1.2
(run release-1.2-3).

=============================== ===================== =====================
Figure                          Release 1.2           Release 1.2.1
                                (release-1.2-3)       (release-1.2.1-3)
=============================== ===================== =====================
tile setup, hold (sign-off)     +1.847, +2.324 ps     +1.313, +2.950 ps
block setup, hold (sign-off)    +4.725, +1.290 ps     +6.825, +2.477 ps
flat timing setup, hold         +4.7, +1.3 ps         +6.8, +2.5 ps
skew across the block, in a     94.8, 51.3 ps         94.3, 49.9 ps
tile
H-tree leaves                   4.6 ps                4.9 ps
neighbouring tiles' clocks,     5.0, 7.9 ps           7.1, 8.7 ps
SS and FF
static drop, tile and block     0.200%, 1.570%        0.198%, 1.538%
idle and full-load power        14.675, 290.440 mW    14.682, 290.287 mW
                                (5.05%)               (5.06%)
tile cells, cell area           29,055, 3,577.6 um2   29,058, 3,577.7 um2
strip cells synthesized         7,089                 6,903
block cells (check-cells)       476,204               476,025
die                             109,436 um2           109,372 um2
=============================== ===================== =====================

The tile has the RTL and the flow of release 1.2 and synthesizes to the same
25,630 cells, but its layout is not the same: it holds three cells more and
its setup slack is 0.53 ps lower. The flow runs with a fixed thread count.
The machine was replaced between the two runs, and the cause of the
difference was not traced. Both slacks stay positive at sign-off. The picture ``runs/release-1.2.1-1.png`` shows the block, and
``runs/release-1.2.1-1-strip.png`` the narrower strip with its spare
clusters.

7. Not run or not checked
=========================

``signoff run --release`` was run afterwards on the databases of run
release-1.2.1-3 at both levels, each with its own ``--out``, and read::

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt

with every configured fault caught and the record check passing against
the rows that the run wrote (21 at the tile, 24 at the block). It does not
judge the own checks. Runs release-1.2.1-2 and release-1.2.1-3 did not
rebuild from an empty build folder. Their builds are those of run
release-1.2.1-1, which did, and the commits between change no build input.
The hand-off views were not compared with those of release 1.2. The tile's
timing views still hold no OCV (integration notes, section 10.1), and only
flat timing covers what they leave out. The netlist was not simulated with
delays, so the new register's effect on a write that meets a packet port
reset rests on the zero-delay strobe check of ``make port-reset-edges``, on
the RTL only, and on sign-off's timing of the register like any other.
