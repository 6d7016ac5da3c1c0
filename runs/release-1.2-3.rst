==========================
Run record: release-1.2-3
==========================

Run release-1.2-3 is ``make signoff`` on a clean clone of commit 7909d34,
with an empty build folder, started as ``SIGNOFF_FLAGS=--record make
signoff``. It gave SIGNOFF PASS at both levels::

    tile-signoff: SIGNOFF PASS rx_timing_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, record
    top-signoff: SIGNOFF PASS rx_timing: 30 passed; not applicable: frozen, antenna, rebuilt, record

and every own check passed, flat timing among them, so release 1.2 is
signed off at commit 7909d34. The run ended after 2 h 53 min with::

    make signoff: 2026-12-27 06:53 every level SIGNOFF PASS or OPEN, own checks passed

Run release-1.2-1 had missed flat timing by 2.1 ps on the ``adc_valid``
broadcast (section 1). Run release-1.2-2 built the fix and failed the tile's
sign-off on a budget entry of the sign-off configuration (section 2), which
commit 7909d34 corrected.

1. The adc_valid broadcast
==========================

In run release-1.2-1 flat timing at SS read::

    FAIL setup WNS: -2.1 ps at u_tile_8/early_valid$_DFF_P_/D

``adc_valid`` is the one input that the block buffers to all sixteen
tiles. Its port lies on the strip's south edge, and tile 8 is at the east
end of the row. The path read as follows in flat timing::

    400.00  894.44 v input external delay
     19.35  917.24 v input1/Y (BUFx12f_ASAP7_75t_SL)
    ...
     33.37 1115.02 v place4610/Y (BUFx12f_ASAP7_75t_SL)
     60.17 1175.19 v u_tile_8/hold3872/Y (BUFx2_ASAP7_75t_R)
     28.94 1204.14 v u_tile_8/hold2878/Y (BUFx2_ASAP7_75t_R)
     30.08 1234.22 v u_tile_8/hold2815/Y (BUFx2_ASAP7_75t_R)
     22.35 1256.57 v u_tile_8/input954/Y (BUFx4f_ASAP7_75t_L)
     35.10 1291.68 v u_tile_8/hold2816/Y (BUFx2_ASAP7_75t_R)
     28.35 1320.03 v u_tile_8/_48359_/Y (AND2x2_ASAP7_75t_L)
     50.86 1370.89 v u_tile_8/hold2817/Y (BUFx2_ASAP7_75t_R)
           1374.09   data arrival time
           1371.95   data required time

The block's buffers took 238 ps at SS to tile 8's pin, and five hold
buffers in the tile about 170 ps more. The tile's constraints gave every
``adc_*`` input, the valid bit too, 35 ps of hold padding at FF, which the
samples need because they enter the tile straight from the block's ports.
The valid bit crosses the block's buffers first: in a session on the run's
databases with the tile's views, its FF hold slack at the tile pins was
61.3 ps at tile 15 and 77.5 ps at tile 7, the tiles next to the strip, and
more at the others. The padding therefore sat in every tile while only the
block's delay was needed.

The block's sign-off had read this path with margin, because it times the
tile from its Liberty view. The same session gave +40.8 ps at
``u_tile_8/adc_valid``, 42.9 ps above flat timing. Of that, 11.4 ps is the
reference pin of the input delay: the block's mean clock arrival is taken
over the strip's registers, while flat timing takes it over every register
and chose one in tile 3, later at SS. The rest lies in the view, which
OpenSTA's ``write_timing_model`` writes without the SDC's derates: the
tile's slow view was the same, arc for arc, when written with the derates
and with them set to 1.0. The view's setup arc for ``adc_valid`` was 60.0
ps, and flat timing needed about 90 ps for the same path from pin to
register, with the tile's 242 ps of data and 180 ps of clock path derated
by 5% at each end.

The fix gives ``adc_valid`` a budget of its own in the tile's constraints
(specification, section 8.3): an input delay of 640 ps, which leaves the
tile 330 ps of the cycle after the broadcast's 240 ps, and a minimum of 0
ps, so that it takes no hold padding in the tile. Two hold buffers remain
on the path in the final tile, against five before.
The tile's slow view then read a setup arc of -38.6 ps and a hold arc of
82.4 ps, against 60.0 and -10.6 ps, and the fast view a hold arc of 68.8 ps
against 26.7 ps, which the block's buffers cover.

2. Run release-1.2-2
====================

Run release-1.2-2 was ``make signoff`` on a clean clone of commit 90aaafb,
which holds the fix of section 1. The tile's sign-off failed one check::

    FAIL  sdc          18 of 20 items passed, 713 s
        fail input_delay/func: adc_valid: [0, 0.64] ns against the mean clock arrival at SS (min at most -0.035, max at least 0.45)

The tile's sign-off configuration still gave every ``adc_*`` port the
samples' window, and the block's sign-off then failed its ``levels``
check on the tile's report. Every other check of both levels passed, and
so did every own check, flat timing with setup +4.7 ps at SS. Commit 7909d34
gives ``adc_valid`` its own entry (``input_ns = [0.0, 0.640]``) beside the
samples' (``adc_xi*`` to ``adc_yq*``). ``signoff run --only sdc`` on the
run's tile then read ``PASS sdc 20 of 20 items passed``. Both levels of run
release-1.2-3 have the same netlists as those of run release-1.2-2
(``cmp`` of both ``final.v`` files).

3. Steps
========

Wall times from ``build/make_signoff/*.log``. Run release-1.2-2 was still
running beside the tile's build and until 05:35, and a CI trial at low
priority from 05:26, so the times are longer than those of an idle
machine. The tile's build ran on cores 0 to 6 with 8 threads, the block's
on cores 7 to 14.

=================== =========== =========== =====================================================
Step                Start       Wall time   Result
=================== =========== =========== =====================================================
tile build          04:00       56 min      detailed route 2,090 s, ECO 546 s (135 swaps)
tile sign-off       04:56       20 min      SIGNOFF PASS
block build         04:56       45 min      detailed route 1,871 s, ECO 214 s (113 swaps)
block sign-off      05:41       37 min      SIGNOFF PASS
database checks     05:41       33 min      all pass
hand-off            06:18       8 min       23 views
views check         06:26       10 min      0 of 249 and 0 of 215 checks failed
flat timing         06:26       27 min      0 of 160 items failed in each session
=================== =========== =========== =====================================================

The tile's ECO ended at setup +2.5 ps and hold +2.3 ps in its own view, and
the block's at +4.7 ps and +1.4 ps.

4. Sign-off
===========

Both sign-off runs passed every check that applies. The main figures are
those of ``runs/signoff.csv``:

=============================== ================ ================
Figure                          Tile             Block
=============================== ================ ================
setup slack, worst mode and     +1.847 ps        +4.725 ps
corner
hold slack                      +2.324 ps        +1.290 ps
static drop (limit 0.5%,        0.200% VSS,      1.570% VDD,
2.5%)                           0.191% VDD       1.536% VSS
DRC, judged markers             0                0
power at TT                     17.36 mW         283.84 mW
cell area                       3,577.6 um2      1,471.8 um2 (top)
die                             5,623.8 um2      109,436 um2
=============================== ================ ================

The tile's worst setup path is the receive port ``outer_xchg_in[64]`` into
``r_outer_valid``, and its worst hold path ``adc_yq[13]`` into
``a_data[61]``. The block's worst setup path is the loop filter's
integrator, ``integ[1]`` to ``integ[16]``, and its worst hold path
``mgmt_out_ready`` into ``u_packet_port.state[3]``. The frequency word's
path from ``gain_kfi[1]``, which bound run release-1.2-1 at +6.97 ps, is
no longer the worst. The block's hold slack fell from +2.14 to +1.29 ps on
the same port path, and its ECO found no swap that improves it::

    ECO: hold round 0, 0 cells swapped, WNS 1.4 ps

5. Own checks
=============

Every own check passed. Their results are given in the next table.

=================== ==========================================================
Check               Result
=================== ==========================================================
floorplan, tile     every target met; starting utilization 57.5%, 57.85% with
                    the spares
floorplan, top      every rule met, every bad case failed as it must
pin alignment       14 neighbour pairs, 386 pins each, none failed
pin orders          both tables match ``doc/``
cells               SLVT 3.2% of 476,204 cells in the block, 3.1% of 11,324 at
                    the top, 3.2% of 29,055 in the tile
idle power          14.675 mW, 5.05% of 290.440 mW (limit 15%)
scan shift          tile chains 508 to 509, block chains 0 to 9 with 4,064 to
                    4,072, 823 and 124, no mismatch
four-state          RTL and netlist pass
spares              every target met on both final databases
views               0 of 249 (tile) and 0 of 215 (block) checks failed
flat timing         setup +4.7 ps at SS, hold +1.3 ps at FF, 0 of 160 items
                    failed in each mode and corner
=================== ==========================================================

Flat timing at SS read::

    PASS setup WNS: 4.7 ps at u_strip.u_loop_filter.integ[16]$_SDFFE_PP0P_/D
    PASS skew clk across the block: 94.8 ps, limit 100
    PASS target skew in a tile: worst 51.3 ps in tile 15, target 55
    PASS target skew between H-tree leaves: 4.6 ps between late arrivals over 16 tile clock pins, target 10

and at FF::

    PASS setup WNS: 270.4 ps at u_tile_8/early_valid$_DFF_P_/D
    PASS hold WNS: 1.3 ps at u_strip.u_packet_port.state[3]$_DFF_P_/D

The ``adc_valid`` path to tile 8 is no longer among the worst at SS, and its
hold at the tiles next to the strip is covered by the block's buffers.

6. Release 1.1 against release 1.2
==================================

The next table sets the figures of release 1.2 beside those of release 1.1
(run release-1.1-5) and of run release-1.2-1, the first build of release
1.2, which missed flat timing. The release 1.1 drop figures are those of
release 1.0.1 (run closing-2), since the ECO's own figure was not kept.

=============================== ===================== ===================== =====================
Figure                          Release 1.1           Run release-1.2-1     Release 1.2
                                                                            (release-1.2-3)
=============================== ===================== ===================== =====================
tile setup, hold (sign-off)     +1.468, +0.278 ps     +1.632, +2.220 ps     +1.847, +2.324 ps
block setup, hold (sign-off)    +4.409, +1.825 ps     +6.974, +2.144 ps     +4.725, +1.290 ps
flat timing setup, hold         +4.4, +0.3 ps         -2.1, +2.1 ps         +4.7, +1.3 ps
skew across the block, in a     95.8, 49.3 ps         94.1, 50.4 ps         94.8, 51.3 ps
tile
H-tree leaves                   4.1 ps                4.7 ps                4.6 ps
neighbouring tiles' clocks,     not read              7.7, 10.0 ps          5.0, 7.9 ps
SS and FF
static drop, tile and block     0.199%, 1.533%        0.201%, 1.568%        0.200%, 1.570%
idle and full-load power        13.999, 289.352 mW    14.647, 290.251 mW    14.675, 290.440 mW
                                (4.84%)               (5.05%)               (5.05%)
tile cell area                  3,556.2 um2           3,577.4 um2           3,577.6 um2
block cells (check-cells)       472,603 (1.0.1)       476,232               476,204
die                             109,372 um2           109,436 um2           109,436 um2
=============================== ===================== ===================== =====================

The tile's own results barely move: each tile holds two cells more
(29,055 against 29,053), although three hold buffers left the valid bit's
path, and the top holds 60 fewer (11,324 against 11,384). The block's
setup slack is 2.2 ps lower, now at the loop filter's integrator, and its
hold slack 0.85 ps lower on a port path into the packet port. Neither path
reaches a tile, but the block's repair read the new tile views and so sized
and placed the strip's cells differently. Both slacks stay positive at
sign-off and in flat timing. The picture ``runs/release-1.2-3.png`` shows the
block, and ``runs/release-1.2-3-strip.png`` the strip with its spare
clusters.

7. Not run or not checked
=========================

``signoff run --release`` was run afterwards on the same databases at both
levels, with ``signoff/pending`` removed as in the commit that follows the
run, and read::

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt

with every configured fault caught and the record check passing against
the rows that the run wrote (21 at the tile, 24 at the block). It does not
judge the own checks. The hand-off views were not compared with those of
run release-1.2-1. The tile's timing views still hold no OCV (integration
notes, section 10.1), and only flat timing covers what they leave out. The
block's hold slack at ``state[3]`` (+1.29 ps) is thinner than release
1.1's, and no attempt was made to widen it.
