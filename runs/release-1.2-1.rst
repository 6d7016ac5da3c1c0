==========================
Run record: release-1.2-1
==========================

Release 1.2 puts the frequency limit of release 1.1 into the sources and
adds spare cells at both levels (specification, section 7.3). Both levels
were first built stage by stage in the working folder (the trial below),
which found two faults. Run release-1.2-1 is then ``make signoff`` on a
clean clone of commit c7254bf, with an empty build folder, started as
``SIGNOFF_FLAGS=--record make signoff``. It gave SIGNOFF PASS at both levels::

    tile-signoff: SIGNOFF PASS rx_timing_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    top-signoff: SIGNOFF PASS rx_timing: 30 passed; not applicable: frozen, antenna, rebuilt, record

and wrote both rows of ``runs/signoff.csv``. Two own checks failed, so
release 1.2 is not signed off. The pin order check compared the block's
new table with the committed one of release 1.1, and flat timing missed
setup by 2.1 ps (sections 4 and 5). The run ended after 2 h 36 min with::

    make signoff: 2026-12-27 01:35 failed: check-pin-orders-check check-flat-timing

1. Trial
========

The trial built the tile to GDS and the block to placement from the
working folder, with each stage redone as its inputs changed. It found two
faults, and both were fixed before run release-1.2-1.

The spare flip-flops had no clock. ``signoff run --early`` on the placed
tile read::

    fail clock/func: 18 register clock pins have no clock: spare_control_flop_0/CLK, ...
    fail registers: 18 registers are clocked in no mode: spare_control_flop_1/CLK, ...

The flip-flop's CLK pin has the signal type CLOCK, and both the placement
script and ``check_spares.tcl`` skipped every pin that was not of type
SIGNAL, so the script never joined it to ``clk`` and the check never looked
at it. Both now take CLOCK pins too, and the check gained a third bad case,
a flip-flop with its clock taken off. On the trial's broken database the
corrected check read ``FAIL clocks: ... spare_control_flop_1/CLK reaches '',
not clk``.

The tile then missed sign-off timing by less than a picosecond::

    fail output_setup/func/SS: -0.000246 ns (at least 0), s_outer_data[42]$_DFF_P_/QN to outer_xchg_out[42]
    fail hold/func/FF: -9.6e-05 ns (at least 0), adc_yq[10] to early_data[58]$_DFF_P_/D

The ECO's swap rounds (``flow/common/eco.tcl``) are meant to go on until 3
ps remain on every path, but they passed the target to
``find_timing_paths -slack_max`` in seconds, while that command takes the
SDC's unit, the picosecond. Only failing paths were therefore candidates,
and the rounds stopped at +0.3 ps of setup and +0.1 ps of hold in their own
view. The inverter ``_25290_`` on the failing output path, for example,
took its SLVT twin at once in a trial session and gained 0.5 ps with 24 ps
of hold left. With the target in picoseconds the ECO read::

    ECO: setup round 0, 58 cells swapped, WNS 1.5 ps
    ECO: hold round 0, 79 cells swapped, WNS 2.4 ps
    ECO: after 143 swaps, setup WNS 1.1 ps, hold WNS 2.4 ps

and the tile's sign-off on the rebuilt ECO database read
``SIGNOFF PASS rx_timing_tile: 29 passed`` with setup +1.632 ps and hold
+2.220 ps. The same fix reaches the block's ECO, whose trial build was
stopped in detailed routing, before its ECO, to free the cores for run
release-1.2-1.

The spare check passed on the trial's placed tile and block once the
clocks were joined. The reach that it measured is given in the next table.

============ ================================ ========= ==========
Level        Types, area                      Bound     Worst
============ ================================ ========= ==========
tile         two flip-flops, core             42 um     29.6 um
tile         every other type, core           42 um     31.2 um
top          two clk flip-flops, strip        40 um     33.5 um
top          every other type, strip          40 um     33.3 um
top          two mgmt_clk flip-flops, their   40 um     20.7 um
             registers
top          band types, every row            52 um     36.4 um
============ ================================ ========= ==========

The worst setup slack of the placed tile was 13.9 ps before the spares and
14.3 ps after them, and that of the placed block 2.2 ps before and after.

2. Steps
========

Wall times from ``build/make_signoff/*.log``. The block's build ran on
cores 7 to 14, the tile's on 8 unpinned threads, the tile's sign-off on
cores 0 to 6, the block's sign-off on cores 0 to 8 and the database checks
on cores 9 to 14 beside it. The CI trial of section 7 ran beside the tile's
build.

=================== =========== =========== =====================================================
Step                Start       Wall time   Result
=================== =========== =========== =====================================================
tile build          22:59       31 min      detailed route 1,106 s, ECO 181 s (143 swaps)
tile sign-off       23:30       20 min      SIGNOFF PASS
block build         23:30       55 min      detailed route 1,999 s to 0 markers, ECO 185 s
block sign-off      00:25       35 min      SIGNOFF PASS
database checks     00:25       31 min      all pass but the pin order check (section 4)
hand-off            01:00       7 min       23 views
views check         01:07       11 min      0 of 249 and 0 of 215 checks failed
flat timing         01:07       28 min      setup -2.1 ps at SS (section 5)
=================== =========== =========== =====================================================

The tile's netlist equals the trial's (``cmp`` of ``build/tile/final.v``),
and so do its sign-off figures.

3. Sign-off
===========

Both sign-off runs passed every check that applies. The main figures are
those of ``runs/signoff.csv``:

=============================== ================ ================
Figure                          Tile             Block
=============================== ================ ================
setup slack, worst mode and     +1.632 ps        +6.974 ps
corner
hold slack                      +2.220 ps        +2.144 ps
static drop (limit 0.5%,        0.201% VSS,      1.568% VDD,
2.5%)                           0.192% VDD       1.534% VSS
DRC, judged markers             0                0
power at TT                     17.34 mW         283.58 mW
cell area                       3,577.4 um2      1,480.6 um2 (top)
die                             5,623.8 um2      109,436 um2
=============================== ================ ================

The tile's worst setup path is the receive port ``inner_xchg_in[7]`` into
``r_inner_data[7]``, and its worst hold path ``adc_yq[11]`` into
``a_data[59]``. The block's worst setup path runs from
``u_registers.gain_kfi[1]`` through the frequency word's adder into
``u_loop_filter.freq[9]``, the path that bound release 1.0.1 (+0.95 ps at
``freq[10]``) and release 1.1 (+4.4 ps at ``freq[6]``). Its worst hold
path is ``mgmt_in_valid`` into ``u_packet_port.state[4]``.

4. Own checks
=============

Every own check passed but two. The pin order check read::

    pin-orders-check: doc/pin_order_block.rst differs from build/pin_orders/pin_order_block.rst in 3346 lines:
    < The block ``rx_timing`` is 988.008 um wide and 110.700 um tall, and has 3,455
    > The block ``rx_timing`` is 988.584 um wide and 110.700 um tall, and has 3,455

The strip is sized from its synthesized cell area, which grew from 859 to
910.5 um2 with the frequency limit's logic, so the strip is 20.574 um wide
in place of 20.04 um and tiles 8 to 15 with their ports sit 0.576 um
further east. The table was regenerated from this run's database and
committed (41dd72a), and the check then passed on the same databases with
the committed table::

    pin-orders-check: doc/pin_order_block.rst matches build/pin_orders/pin_order_block.rst

The other checks read as follows.

=================== ==========================================================
Check               Result
=================== ==========================================================
floorplan, tile     every target met; starting utilization 57.5%, 57.85% with
                    the spares
floorplan, top      every rule met, every bad case failed as it must
pin alignment       14 neighbour pairs, 386 pins each, none failed
cells               SLVT 2.9% of 476,232 cells in the block, 3.3% of 11,384 at
                    the top, 2.9% of 29,053 in the tile
idle power          14.647 mW, 5.05% of 290.251 mW (limit 15%)
scan shift          tile chains 508 to 509, block chains 0 to 9 with 4,064 to
                    4,072, 823 and 124, no mismatch
four-state          RTL and netlist pass
spares              every target met on both final databases (section 6)
views               0 of 249 (tile) and 0 of 215 (block) checks failed
flat timing         setup -2.1 ps, hold +2.1 ps at FF, skew 94.1 ps across the
                    block, 50.4 ps in the worst tile (section 5)
=================== ==========================================================

5. Flat timing
==============

Flat timing at SS read::

    FAIL setup WNS: -2.1 ps at u_tile_8/early_valid$_DFF_P_/D
    PASS skew clk across the block: 94.1 ps, limit 100
    PASS target skew in a tile: worst 50.4 ps in tile 15, target 55
    PASS target skew between H-tree leaves: 4.7 ps between late arrivals over 16 tile clock pins, target 10

and at FF it passed, with hold +2.1 ps at ``u_packet_port.state[4]``. The
failing path is the ``adc_valid`` broadcast from its port on the strip's
south edge to tile 8 at the east end of the row. The top's repeaters take
217 ps to reach tile 8's pin, all of them SLVT already, and in the tile the
input's hold padding and the A-stage logic take another 259 ps to
``early_valid``. Tile 8's registers are clocked 64 ps before the reference
pin of the input delay, and flat timing derates the tile's own 190 ps clock
path by 5% at the capture end. The block's sign-off times the tile from its
Liberty view, which holds that clock path as one figure without OCV, and
read +7.0 ps or more on every setup path, so the miss lies in what the view
leaves out. The ECO's swaps cannot close it, because every cell of the top's
part of the path is SLVT already.

The miss stands in ``signoff/pending`` as the first attempt. The next
attempt is to hold back the tile's clock OCV in the top flow's budget for
``adc_valid`` (about 10 ps, 5% of the tile's insertion), so that the
top's repair sizes the broadcast's repeaters for it.

6. Spares
=========

``spares-final`` read every target met on both final databases, with the
same reach as at placement (trial, section 1): 29.6 um to two flip-flops
and 31.3 um at most to the other types in the tile, 33.5 um and 33.3 um
over the strip, 20.7 um to two ``mgmt_clk`` flip-flops and 36.4 um to the
band types. No spare moved or changed type in the later stages. The
picture ``runs/release-1.2-1.png`` shows the block, and
``runs/release-1.2-1-strip.png`` the strip at 10 pixels a micron with its
four spare clusters in red.

7. Release 1.1 against release 1.2
==================================

The next table sets the figures of release 1.2 beside those of release 1.1
(run release-1.1-5, whose block is release 1.0.1's with the ECO). The
release 1.1 drop figures are those of release 1.0.1 (run closing-2), since
the ECO's own figure was not kept.

=============================== ============================ ============================
Figure                          Release 1.1                  Release 1.2
=============================== ============================ ============================
tile setup, hold (sign-off)     +1.468 ps, +0.278 ps         +1.632 ps, +2.220 ps
block setup, hold (sign-off)    +4.409 ps, +1.825 ps         +6.974 ps, +2.144 ps
flat timing setup, hold         +4.4 ps, +0.3 ps             -2.1 ps, +2.1 ps
skew across the block, in a     95.8 ps, 49.3 ps             94.1 ps, 50.4 ps
tile
H-tree leaves                   4.1 ps                       4.7 ps
static drop, tile and block     0.199%, 1.533%               0.201%, 1.568%
idle and full-load power        13.999 and 289.352 mW        14.647 and 290.251 mW
                                (4.84%)                      (5.05%)
tile cell area                  3,556.2 um2                  3,577.4 um2
block cells (check-cells)       472,603 (release 1.0.1)      476,232
die                             109,372 um2                  109,436 um2
=============================== ============================ ============================

The block holds 3,629 cells more than release 1.0.1: 2,736 tile spares
(171 in each tile), 287 top spares, and 606 more in the strip, most of them
the frequency limit's logic. The tile's hold slack grows because the ECO's rounds now reach every path within
3 ps (section 1). The block's setup path at ``freq`` is 2.6 ps better than in release 1.1,
with the limit's logic synthesized and placed with the strip in place of
stitched into a routed block. Idle power rises by 0.65 mW. The 152 spare
flip-flops on the clock trees and the new layout of both levels both add to
it, and the run does not separate them. The H-tree's leaves and the
neighbouring tiles' clock difference (7.7 ps at most) are as in release
1.0.1.

8. Not run or not checked
=========================

``signoff run --release`` was run afterwards on the same databases, with
the pending list of commit 17a8e0b, and read::

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt

with every configured fault caught and the record check passing against
the rows that the run wrote. The hand-off views were not compared with
release 1.1's. The own checks did not run
again after the pin order table was committed, except the pin order check
itself. The block's cells were not counted on release 1.1's database by the
same check, so the table gives release 1.0.1's count (run closing-2).

