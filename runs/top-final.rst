===============================================
Run top-final: block clock trees, routing, GDS
===============================================

The block was built on the tile views of run tile-final 3 (commit 4594d5f):
placement with the strip's scan chains (790 ``clk`` and 124 ``mgmt_clk``
flip-flops), the H-tree in the north band, the strip's trees balanced to the
tiles, repair at global route, detailed routing on M2 to M7, the ECO, fill and
the GDS with the tile's layout merged.

1. Clock trees
==============

The H-tree has 27 buffers: the root, the branch buffers of the two halves,
four quads and eight pairs, and repeaters every 60 um or less. The strip
hangs on one more buffer at the root, gets its own tree, and is delayed by a
chain of BUFx4f cells. The first balance, at SS on placement estimates,
left the block's inputs into the tiles short of hold at FF by up to 20 ps on
2,385 endpoints, and hold repair (2,490 buffers) could not be legalized in
the bands:

::

    [INFO RSZ-0032] Inserted 2490 hold buffers.
    [ERROR RSZ-0060] Max buffer count reached.

The H-tree is wire-dominated and scales less than the cell chain between
corners. The balance moved to FF, where hold binds, with the strip 10 ps
after the tiles' registers, because the routed tree came out about 13 ps
slower at FF than its estimate. Hold repair after the trees then took 86
buffers, and 28 more at global route. At SS the strip then lies about 50 ps
after the tiles' registers.

2. Setup at global route
========================

Global routing used 7.4% of the resources with no overflow. Repair inside
the incremental router stopped on a false overflow, so the top repairs on
the first route's parasitics and routes again whole:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (56, 6) usage=65529 limit=3300

Setup missed by 141 ps after repair, on the one ``adc_valid`` port that
reaches all sixteen tiles:

::

    u_tile_0/adc_valid (rx_timing_tile)  1232.37 1364.89 -132.52 (VIOLATED)
    u_tile_1/adc_valid (rx_timing_tile)  1231.73 1358.01 -126.28 (VIOLATED)
    u_tile_8/adc_valid (rx_timing_tile)  1232.44 1357.28 -124.84 (VIOLATED)

Inside the tile ``adc_valid`` reaches the enable of the A registers' clock
gate (an OR2 into ``u_a_gate``), whose clock arrives about 120 ps before the
registers'. From the strip's mean arrival, 400 ps of input delay and about
360 ps of buffered route over half the row leave no room for that. The port
budget of the tile (450 ps) holds only for the bits that arrive above their
own tile. The fix needs an RTL change, the first after freeze: the A
registers clocked without a gate, so that ``adc_valid`` reaches only a D pin
(about 120 ps more), and the H-tree's repeaters every 30 um, so that it
scales with the strip's chain and the 50 ps at SS comes back.

3. Detailed routing
===================

Detailed routing ran its 64 iterations with 4 threads in 2 h 38 min. It fell
from 5,512 markers after the first iteration to 274 after the 38th, and held
there to the end, all on M5:

::

    152 Short M5, 115 Metal Spacing M5, 7 Lef58EolKeepOut M5
    VDD and net1034 at 150.060 104.760 um, VDD and net1048 at 849.948 104.760 um ...

About 12 lie along each tile's north edge (y 104.76 um) and 5 along its south
edge, every one between a signal leaving a tile pin on M5 and a supply shape.
The band rows are joined from M2 to the M7 straps by via stacks whose M5
landings stand in the columns of the tiles' M5 pins. The next run keeps those
stacks out of the pin columns. The run is a failed one for routing, and it
was carried on to the ECO, fill and GDS so that the rest could be judged.

The ECO read setup -17.3 ps and hold -4.9 ps on the extracted database and
made 175 flavour swaps, which reached +3.1 ps of setup; hold ended at
-17.5 ps, since every hold swap would have broken setup by more than the
margin.

4. Sign-off and the project's checks
====================================

The sign-off command ran on the routed block in both modes with the layout
and timing checks only (``--only placement,macros,grid,routing,antenna,
slack,clocks,electrical,corners,parasitics,sdc,constrained,exceptions,
structure,crossings``, output build/signoff/top_layout). Bench, gate-level
simulation, equivalence, power, IR drop, DRC and LVS of the block were not
run in this session, so the block has no whole sign-off run yet. Every
check that ran passed apart from slack and routing:

::

    OPEN  slack   fail hold/func/FF: -0.015467 ns (at least 0), adc_xq[14] to u_tile_0/adc_xq[14];
                  2047 of 6430 endpoints miss
    OPEN  routing fail rules/Short/M5: 152, rules/Metal_Spacing/M5: 115, rules/Lef58EolKeepOut/M5: 7

Setup passes in both modes at every corner. The hold misses are the block's
sample inputs into the tiles at FF: the strip, whose mean arrival the input
delays count from, still lies before the tiles' registers there.

Flat timing (scripts/flat_timing.tcl, both levels' final netlists, the
tile's sign-off SPEF and the block's own extraction, four sessions) gave the
figures in the next table. Every long link and every tile-to-tile and
tile-to-strip link passed setup and hold. The worst long link at SS is B1
forward.

================================ ============== ==============
Figure                           SS             FF
================================ ============== ==============
setup WNS                        +3.1 ps        +221.6 ps
hold WNS                         -2.5 ps        -12.7 ps
worst long link setup            +139.1 ps      +471.8 ps
worst neighbour link hold        +166.9 ps      +82.4 ps
skew in a tile (limit 80)        60.2 ps        within limit
skew across the block (100)      114.0 ps       within limit
H-tree leaves (target 10)        52.7 ps        33.6 ps
``mgmt_clk`` skew                27.2 ps        within limit
================================ ============== ==============

The H-tree was built symmetric but routed by the global router, which did not
keep its branches alike, so the leaves spread by 52.7 ps at SS and the
block's skew exceeds its 100 ps limit. The next run gives the tree's nets a
fixed layer and a non-default rule, and repeaters every 30 um.

Scan shift through the block's ten chains on the final netlists passed
(33,474 scan flip-flops on chains, 8,144 cycles, no mismatch). The cell
shares passed: SLVT 3.3% of the tile, 5.9% of the top's own cells and 3.4%
of the block's 455,553 cells. The top floorplan check passed on the placed
block; on the routed database it stops at a wire it does not expect, so it
was not judged there. The idle-power check was not run on the final
netlists (its gate-level model takes about an hour to build).
