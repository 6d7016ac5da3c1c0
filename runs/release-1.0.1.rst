=====================
Run release-1.0.1
=====================

Release 1.0.1 keeps the placed and routed design of release 1.0 and changes
only how the hand-off views are written, their checks, the bench and the
sign-off configuration. Run release-1.0.1 rebuilt the release databases from
committed files on a new build machine, recorded their figures, remade the
block GDS, and ran the release bars at both levels with the new fault
entries. ``build/`` was linked to an empty folder under ``/var/cache``, and
the thread counts were those of the flow's settings.

1. Rebuild
==========

``make tile-gds tile-views`` and then ``make top-gds top-bumps`` ran on a
clean clone of commit 586525d, whose RTL, constraints and flow equal those of
release 1.0 (commit a2cd3e0). The machine was shared with the other runs of
this record, so wall times are longer than in run closing-2.

=============================== =========== ==========================================
Stage                           Wall time   Result
=============================== =========== ==========================================
tile, synthesis to views        49 min      trim 33.2 to 17.0 ps, 60 ECO swaps
block, synthesis to global      20 min      13 strip pads, no overflow
route
block, detailed route           69.6 min    0 markers
block, ECO to GDS               7 min       118 swaps, setup +0.9 ps, hold +2.8 ps
=============================== =========== ==========================================

The tile's trim and ECO and the block's ECO made as many swaps as in run
closing-2 and gave the same figures. The swap lists of run closing-2 were not
on the new machine, so they were not compared.

::

    ECO: after 118 swaps, setup WNS 0.9 ps, hold WNS 2.8 ps

2. Recorded figures
===================

``signoff run --record`` ran at both levels on the rebuilt databases, from
the clean clone. Both gave SIGNOFF PASS, and ``runs/signoff.csv`` was
committed from them (commit 0336180). The figures that moved against those
recorded by runs tile-final 7 and top-final-4 are given in the next table.

============================== ============== ==============
Figure                         Before         Recorded
============================== ============== ==============
tile setup slack               +0.424 ps      +1.468 ps
tile hold slack                +0.074 ps      +0.278 ps
tile power                     17.281 mW      17.286 mW
block setup slack              +0.957 ps      +0.946 ps
block hold slack               +2.296 ps      +2.801 ps
block power                    282.573 mW     282.646 mW
block cell area (strip)        1,402.2 um2    1,402.9 um2
block wire length              117,872 um     118,267 um
============================== ============== ==============

::

    SIGNOFF PASS rx_timing_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
    SIGNOFF PASS rx_timing: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

3. Views
========

The release 1.0 views were written by the release 1.0 scripts from these
databases and kept in ``build/h_views/release_1.0``, and the new checks were
run on them first.

The release 1.0 SDC files call ``at_mean_arrival`` and use Tcl variables,
``if`` and ``expr``. Read in a plain OpenSTA session, the tile's functional
file failed 208 of 249 items and the block's 220 of 233, with port slacks 20
to 68 ps away from those of the source constraints:

::

    FAIL sdc rx_timing_tile_func.sdc SS commands: line 12: if, no SDC command
    FAIL sdc rx_timing_tile_func.sdc SS slack adc_xi: setup 193.59 (173.75 from the source), hold 129.52 (91.84) ps, setup off by +19.84 ps, hold off by +37.68 ps

The new SDC files are written by OpenSTA's ``write_sdc`` from the source
constraints read as sign-off reads them, one file a mode and delay corner,
because sign-off chose a different reference pin at SS, TT and FF. Every
pin equals the one in sign-off's own session. The release 1.0 block GDS
failed the new layout check in 87 cells, which held every shape twice:

::

    FAIL doubled shapes: SDFHx4_ASAP7_75t_L holds 333 shapes more often than the tile GDS
    FAIL doubled shapes: 75 more

The top's GDS stage now reads the tile GDS into a layout of its own and
copies only the 28 cells that the block lacks (``flow/top/gds.py``), which
leaves 9,593 shapes fewer. Only that stage reran (9 s). The remade GDS passed
the block's layout checks of sign-off, run alone with its own output folder:

::

    PASS  lvs          7 of 7 items passed, 435 s
    PASS  drc          3 of 3 items passed, 1560 s
            note: 166181 markers lie in 18 rules that stock blocks break too, and are not judged

The DRC deck ran on the same 238 of 1,188 windows as in the record run and
found the same 166,181 unjudged markers there. Sign-off's SS, TT and FF
SPEF files were identical at both levels and are delivered once a level as
``*_nominal.spef``.

``make handoff`` then wrote 23 views from the rebuilt databases, the tile's
sign-off parasitics of its release run and the block's of its record run
(the same database and extraction), and ``make check-views`` passed at both
levels. Every port group's slack from the delivered SDC equalled the
source's:

::

    PASS sdc rx_timing_tile_func_SS.sdc SS slack outer_xchg_out: 65 output bits, setup 1.47 (1.47 from the source), hold 54.68 (54.68) ps
    check_views: rx_timing_tile PASS, 0 of 249 checks failed
    check_views: rx_timing PASS, 0 of 215 checks failed

4. Faults and mutants
=====================

Four fault entries were added, each seen caught in a ``--only faults`` run
before the release runs. They are listed in ``tests/faults/README.rst``.

========================== ========= =================================================
Fault                      Level     Caught by
========================== ========= =================================================
tile_phase_unregistered    tile      bench, output mismatch in the workload run
acknowledge_single_flop    block     crossings, handshake synchronizer entry
east_pin_moved             block     ``make check-pin-alignment``, ``FAIL heights``
scan_link_open             block     ``make scan-shift-top``, chain 1 open after 2,036 flops
========================== ========= =================================================

The bench gained the runs ``resets`` and ``exchange`` and a sweep of every
request kind in ``packets``. Of the eight survivors of the mutant draw, tile
mutant 98 is now caught by ``resets``. The seven others change no value at a
port of the block and are listed with their reasons in the design review,
section 2. The mutant scores, from ``signoff --only
lock,design,bench,coverage,mutants`` before and after, are given in the next
table.

======= ============== ============== ============== ==============
Level   General before General after  Control before Control after
======= ============== ============== ============== ==============
tile    27 of 30       27 of 30       17 of 20       18 of 20
block   30 of 30       30 of 30       18 of 20       18 of 20
======= ============== ============== ============== ==============

5. Own checks
=============

The project's own checks ran on the rebuilt databases with ``make
own-checks`` in the clean clone of commit 586525d, whose check scripts equal
the release's. ``check-views`` was left out here, since section 3 ran it on
the new views. Flat timing read the netlists and parasitics of the record
runs. Every figure equalled run closing-2's:

::

    PASS skew clk across the block: 92.0 ps, limit 100
    PASS target skew in a tile: worst 49.3 ps in tile 1, target 55
    PASS target skew between H-tree leaves: 4.1 ps between late arrivals over 16 tile clock pins, target 10
    PASS hold WNS: 2.6 ps at u_tile_1/centre_data[39]$_SDFF_PP0_/SI
    flat_timing func slow: 0 of 160 items failed
    flat_timing func fast: 0 of 160 items failed
    flat_timing shift slow: 0 of 160 items failed
    flat_timing shift fast: 0 of 160 items failed
    POWER PASS idle 13.909 mW is 4.81% of full load 289.203 mW (limit 15.0%)
    scan-shift block: PASS
    own checks passed: check-floorplan top-check check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-tile scan-shift-top four-state

6. Release runs
===============

``signoff run --release`` ran at both levels from a clean clone, the tile on
commit f286fb0 and the block on commit cd54d14, whose files that the tile's
run reads are the same. The block ran on the remade GDS. Both gave SIGNOFF
PASS, with the fault entries caught and the figures within 2% of those
recorded in section 2:

::

    PASS  faults       1 of 1 items passed, 243 s
    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    PASS  drc          3 of 3 items passed, 1732 s
    PASS  faults       3 of 3 items passed, 397 s
    PASS  record       22 of 22 items passed, 0 s
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt

The tile's run took 18 min and the block's 36 min.

7. Not run
==========

The DRC deck judged 238 of the block's 1,188 windows and 36 of the tile's
66, as in every run. The delivered SDC files were read only by OpenSTA
(OpenROAD 26Q2 and sta 3.1.0). The scan shift files time their ports only
with clock-gate Liberty whose clock arcs stay enabled when ``scan_enable``
is 1, as in sign-off's session (integration notes, section 10.2).
