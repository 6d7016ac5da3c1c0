=====================================
Runs closing-1 and closing-2
=====================================

The closing runs are ``make signoff`` from a clean clone of one commit, with
``build/`` linked to an empty folder under ``/var/cache``. The thread counts
are those of the flow's settings (eight for detailed routing at both levels,
four elsewhere), and the make ran on eight cores of its own (``taskset -c
0-7``). Wall times are read from the time stamps of the make's output.

1. Run closing-1 (commit 9dad8af)
=================================

The tile was built from synthesis to GDS in 26.5 min and its sign-off gave
SIGNOFF PASS. The block then stopped at its clock tree:

::

    [ERROR FLW-0051] build/top/views/rx_timing_tile_slow.lib states no min clock tree insertion

The top make had taken the tile views that the top writes itself from the
placed tile, which carry no clock tree path, because ``make signoff``
chose the views when it started, before the tile existed, and exported
that choice to its sub-makes. Each sub-make now chooses again (commit
0cf812a). The same build, taken on from the top, then stopped at the
hold pads of the tree stage:

::

    [ERROR RSZ-3017] insertBufferBeforeLoad: Failed to insert buffer before load for load pin 'u_strip.u_loop_filter.fint\[26\]$_SDFFE_PP0P_/SI'

``insert_buffer`` had handed the scan input's old net object to the port
buffer's output, so the ``dont_touch`` meant for the port's net held the
net into the chain's first flip-flop. The port's net is now looked up again
after the insertion (commit a2cd3e0). On that commit the tree stage added
13 pads in this build, and the block went on to SIGNOFF PASS and passed
flat timing.

2. Run closing-2 (commit a2cd3e0)
=================================

The next table gives the stages and their wall times.

=============================== =========== ==========================================
Stage                           Wall time   Result
=============================== =========== ==========================================
tile, synthesis to views        26.9 min    tile trim 33.2 to 17.0 ps, 60 ECO swaps
tile sign-off                   12.5 min    SIGNOFF PASS, 28 checks
block, synthesis to global      17.0 min    13 strip pads, no overflow
route
block, detailed route           43.5 min    0 markers (eight threads)
block, ECO to GDS               2.6 min     branch trim 17.6 to 4.1 ps, 118 swaps
block sign-off                  34.6 min    SIGNOFF PASS, 30 checks
hand-off and own checks         47.5 min    19 views, 11 own checks passed
=============================== =========== ==========================================

Detailed routing of the block took 43.5 min, against 24.7 min in run
top-final-4, because other runs shared the machine.

The tile's trim and ECO equalled those of run tile-final 10, swap for swap,
and its figures equal that run's (setup +1.47 ps, hold +0.28 ps). The block's
figures are compared with run top-final-4 in the next table. Sign-off
figures are the command's own, and flat timing is the project's
``make flat-timing`` on both sign-off runs' netlists and parasitics.

================================ ============== ==============
Figure                           top-final-4    closing-2
================================ ============== ==============
setup WNS, SS (sign-off)         +0.96 ps       +0.95 ps
hold WNS, FF (sign-off)          +2.3 ps        +2.8 ps
DRC, judged markers              0              0
static IR drop, VDD and VSS      1.532%,        1.533%,
                                 1.519%         1.519%
block power, workload            282.6 mW       282.6 mW
skew across the block, flat      104.9 ps       92.0 ps
worst tile, flat                 63.4 ps        49.3 ps
H-tree leaves, late arrivals     3.5 ps         4.1 ps
neighbouring tiles               6.8 ps         7.6 ps
hold WNS, flat, FF               -0.3 ps        +2.6 ps
weakest tile to strip link, FF   +8.4 ps        +9.8 ps
SLVT share of the block          3.2%           3.2%
================================ ============== ==============

The block's skew fell by 12.9 ps and the tiles' by 14.1 ps, the gain of the
tile's trim (its registers now arrive between 192.5 and 209.5 ps at SS in
place of 179.4 to 212.6 ps). The strip's scan input that missed hold in flat
timing now has a pad in front of it and is no longer the worst hold
endpoint. The flat timing lines are:

::

    PASS skew clk across the block: 92.0 ps, limit 100
    PASS target skew in a tile: worst 49.3 ps in tile 1, target 55
    PASS target skew between H-tree leaves: 4.1 ps between late arrivals over 16 tile clock pins, target 10
    PASS hold WNS: 2.6 ps at u_tile_1/centre_data[39]$_SDFF_PP0_/SI
    flat_timing func slow: 0 of 160 items failed
    flat_timing func fast: 0 of 160 items failed
    flat_timing shift slow: 0 of 160 items failed
    flat_timing shift fast: 0 of 160 items failed

The make ended after 3 h 4 min with:

::

    own checks passed: check-floorplan top-check check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-tile scan-shift-top four-state check-views
    make signoff: every level SIGNOFF PASS or OPEN, own checks passed

Both levels were SIGNOFF PASS (none OPEN). Idle power read 13.909 mW, 4.81%
of 289.203 mW at full load. Its gate-level bench was built and run by a
``make idle-power`` started in the same build folder while the block's
sign-off ran, because its build on one core takes most of an hour, and
the make's own step then found its reports up to date. The scan shift
passed through the tile's four chains and the block's ten, and the
four-state check and the view check passed.

With every item passing, the rows ``skew`` and ``flat_timing`` were removed
from ``signoff/pending``, which is now empty.

3. The violation classes of the closure
=======================================

Each class that the closure worked through is recorded where it was
diagnosed. The next table gives each one's figures before and after, and
the record that holds the tool's lines, the cause and the failed attempts.

================================ ================= ================ ====================================
Class                            Before            After            Record
================================ ================= ================ ====================================
skew across the block, flat      121.6 ps          92.0 ps          top-final-4 (branch trim), tile-final
                                 (top-final-2)                      runs 8 to 10 (tile trim), this record
skew in a tile, flat             63.4 ps           49.3 ps          tile-final runs 8 (failed), 9
                                                                    (failed), 10
H-tree leaves                    53.5 ps           4.1 ps           top-final-2, top-final-4
hold on the tile to strip links  -12 ps (trial     +9.8 ps          top-final-4, section 1
                                 top-final-3)
hold at a strip scan input,      -0.3 ps           +2.6 ps (block   this record, section 1
flat                                               worst)
DRC, V6 cut spacing              16,615 markers    0                top-final-2, top-final-4
IR drop at the top               3.42%             1.533%           top-final-2, top-final-4
tile setup at the launch ports   +0.42 ps          +1.47 ps         tile-final runs 7 and 10
================================ ================= ================ ====================================

4. Release runs
===============

``signoff run --release`` ran at both levels on databases equal to those of
this run. The tile's and the block's final DEF, the block's netlist, the
block ECO's swap list and the tile's slow view were compared byte for byte
with this run's and were equal. The tile GDS differed, and was not compared
further. The tile ran
on the build of run closing-1, whose tile flow equals that of commit
a2cd3e0, and the block on the same build taken on from the top with commit
a2cd3e0. Both gave SIGNOFF PASS:

::

    SIGNOFF PASS rx_timing_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rx_timing: 30 passed; not applicable: frozen, antenna, rebuilt, faults

5. Not run
==========

No fault entry (``[[fault]]``) is configured, so the release bars that such
entries add were not tried. The figures in ``runs/signoff.csv`` are still
those recorded by runs tile-final 7 and top-final-4; the record check of
every run here compared against them and passed (within 2%), and no
``--record`` run has been made since.
