==========================
Run record: release-1.1-4
==========================

This run is ``make signoff`` on a clean clone of commit 733915e, with an
empty build folder, on this machine. Its flow up to every database is that
of commit 8db5aee (run release-1.1-3); commit 733915e only lets make signoff
run each sign-off run and own check beside the next build
(``scripts/make_signoff.sh``). It was started as::

    make signoff SIGNOFF_ECO_FLAGS=--record

so that the ECO's sign-off run would write the configuration's row of
``runs/signoff.csv``. It rebuilt release 1.0.1 (tile and block), then the
ECO block, and ran sign-off on all three and the project's own checks on
release 1.0.1 and on the ECO block. The tile and the block read SIGNOFF
PASS. The ECO's sign-off run passed 30 checks and failed its record check,
on a pending row (section 3), so make signoff exited 1. The row was then
committed (commit 2e383fc) and the ECO configuration was run whole again on
the same databases (section 4).

1. Steps
========

Wall times from ``build/make_signoff/*.log`` and make's own lines. The
builds ran on cores 7 to 14 (the tile on 8 unpinned threads), and the side
steps on cores 0 to 6.

=================== =========== =========== =====================================================
Step                Start       Wall time   Result
=================== =========== =========== =====================================================
tile build          07:22       38 min      detailed route 1,319 s, ECO 317 s, views one corner a
                                            session
tile sign-off       08:00       24 min      SIGNOFF PASS (beside the block's build)
block build         08:00       84 min      detailed route 3,395 s; ECO: 118 swaps, setup WNS
                                            0.9 ps, hold WNS 2.8 ps
block sign-off      09:24       60 min      SIGNOFF PASS (beside the ECO's build)
hand-off            10:24       10 min      23 views in build/handoff
own checks          10:34       130 min     all eleven pass; idle power's gate-level bench took
                                            60 min to compile on one core
ECO build           09:24       109 min     2,741 nets routed, 4 same-net markers, 164 SLVT swaps
ECO sign-off        11:13       32 min      30 checks pass, record fails (section 3)
ECO own checks      12:15       93 min      all eleven pass, make eco-own-checks from commit
                                            ee95149 (section 6); idle power's compile 784 s
=================== =========== =========== =====================================================

2. The rebuilt databases
========================

The netlists that the builds wrote equal those of the earlier runs, byte
for byte (``cmp``): ``build/tile/final.v`` and ``build/top/final.v`` those
of run release-1.0.1, the tile's three timing views those of run
release-1.0.1, and ``build/eco/final.v`` and ``build/eco/5_scan_chains.txt``
those of run release-1.1-3. The GDS files differ from the earlier ones
(not read further). ``build/eco/1_synth.v`` differs only in the source
paths that Yosys writes into its attributes.

The ECO's routing gave the figures of run release-1.1-3, pass by pass
(router: markers at its last iteration; checker: new markers before and
after corners.py). The first pass's router took 4,525 s, the later ones
935, 229 and 216 s.

================ ====== ========= ============== =========
Pass             Nets   Router    Checker, new   After
================ ====== ========= ============== =========
first (3_route)  2,729  11        214            26
second           34     1         33             8
third            4      0         10             7
fourth           2      0         6              4
================ ====== ========= ============== =========

The first pass's DRC reports of each router iteration had the sizes of
trial t6's in run release-1.1-3. The swap stage took 164 cells to SLVT
(163 for setup, one for slew), as in run release-1.1-3, and chain 8 has
823 flip-flops. The strip picture of this run's database,
``build/eco/final.png`` (``make eco-image``), is byte for byte
``runs/release-1.1-3.png``, so it is not committed again.

3. Sign-off in make signoff
===========================

The three sign-off runs of make signoff read::

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt

    FAIL  record       0 of 1 items passed, 0 s
            fail pending/*: nothing fails under the pending row rx_timing-eco:record: remove the row
            note: 22 figures were written to runs/signoff.csv, not compared
    SIGNOFF FAIL rx_timing-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

The tile's record check (21 figures) and the block's (22 figures) passed
against the rows of run release-1.0.1, and the block's four faults and the
tile's one were caught. The ECO's run wrote its 22 figures, and its record
check then failed on the row ``rx_timing-eco:record`` of
``signoff/pending`` in commit 733915e: the row named the missing record,
and a pending row that nothing fails under fails the check. The row
should have been taken out in the commit that the run started from.

4. The ECO's sign-off, whole, on the same databases
===================================================

Commit 2e383fc adds the 22 figures to ``runs/signoff.csv`` and removes
``signoff/pending``. From a clone of it, with the build folder of this
run, ``signoff run signoff/rx_timing_eco.toml --out
build/signoff/rx_timing-eco-pass`` read::

    PASS  frozen       6 of 6 items passed, 92 s
    PASS  routing      6 of 6 items passed, 358 s
    PASS  lvs          7 of 7 items passed, 654 s
    PASS  drc          3 of 3 items passed, 1725 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rx_timing-eco: 31 passed; not applicable: antenna, rebuilt, faults

Every check passed: lock, design, bench (16 items), coverage, mutants
(30 of 30, 18 of 20), gatesim, equiv, rtl, structure, crossings, frozen,
size, placement, macros, grid, routing, power, ir, drc, lvs, corners,
slack (36 items), clocks, electrical, sdc, constrained, exceptions,
levels, goals and record (24 items against the row that make signoff's
run wrote). The run took 31 min.

The goals of the ECO configuration read as follows in both runs.

========================== ============ ===========
Goal                       Bound        Measured
========================== ============ ===========
cells_added                at most 1500 551
nets_rerouted              at most 3500 2,657
setup_slack_ns             at least 0   +0.004409
hold_slack_ns              at least 0   +0.001825
drc_violations             at most 0    0
die_area_um2               at most      1.0937e+05
                           1.105e+05
bench_samples_per_cycle    at least 32  32
========================== ============ ===========

Frozen against release 1.0.1's routed database: 0 changes of ports, pins,
pin order, outline and placement, with the 10 removed cells allowed by the
configuration's except list. LVS: 0 shorts, 0 of 22,104 nets open. DRC: 0
judged markers on 238 of the 1,188 windows; 171,180 markers lie in 18
rules that stock blocks break too and are not judged.

5. Worst paths through the changed logic
========================================

``make eco-paths`` (commit 2e383fc) on this run's databases: release
1.0.1's routed block and the ECO block, each with its own sign-off run's
extraction and Liberty, against release 1.0.1's delivered SDC of the
functional mode. Slack in ps at the D pins of each group, setup at SS and
hold at FF; "whole block" is the worst over every endpoint. The hold
figures of run release-1.1-3 took every data pin of a group, scan inputs
included, and are lower for that reason.

=========================== ============== ============== ============= =============
Endpoints                   Setup before   Setup after    Hold before   Hold after
=========================== ============== ============== ============= =============
``freq_word`` ports         +207.75        +201.18        +73.85        +59.74
fint D                      +74.97         +53.79         +55.97        +56.99
freq D                      +0.95          +4.41          +46.13        +47.08
response_data D             +253.13        +165.04        +41.05        +56.79
response_header D           +350.19        +249.18        +27.69        +35.33
registered word D (new)     n/a            +241.19        n/a           +47.00
FREQ_LIMIT D (new)          n/a            +405.09        n/a           +47.70
LIMITED D (new)             n/a            +318.59        n/a           +47.31
whole block                 +0.95          +4.41          +2.80         +1.83
=========================== ============== ============== ============= =============

The worst setup path after ends at ``freq[6]`` D, the worst hold path at
``slip_positive_count[14]`` SI (a scan path whose logic the ECO does not
change).

6. Own checks
=============

Release 1.0.1's own checks ran inside make signoff, beside the ECO's
build, and all eleven passed::

    own checks passed: check-floorplan top-check check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-tile scan-shift-top four-state check-views
    POWER PASS idle 13.909 mW is 4.81% of full load 289.203 mW (limit 15.0%)

Flat timing read setup +0.9 ps at SS, hold +2.6 ps at FF and 92.0 ps of
skew across the block, as in run closing-2; scan shift passed four chains
in the tile and ten in the block; the views check passed at both levels.

make signoff was ended at 12:14, after its ECO sign-off had failed and
while the release's own checks ran on: it would have started the ECO's own
checks only after them, with idle power's compile on one core (about
75 min more). The release's own checks ran to their end. The ECO's own
checks ran instead as ``make eco-own-checks`` from a clone of commit
ee95149, whose idle power compiles on the eight cores it is given, on this
run's databases and make signoff's ECO sign-off run (its extraction and
netlist; its record check alone had failed)::

    make eco-own-checks POWER_CPU=7-14 FLAT_CPUS=7 SCAN_CPUS=8 PIN_ORDERS_CPUS=9 HANDOFF_CPUS=10-11

All eleven passed (``build/eco/own_checks.txt``)::

    eco-own-checks passed: check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-top four-state-rtl four-state-netlist four-state-final handoff check-views
    POWER PASS idle 13.999 mW is 4.84% of full load 289.352 mW (limit 15.0%)
    check_views: rx_timing_tile PASS, 0 of 249 checks failed
    check_views: rx_timing PASS, 0 of 215 checks failed

Flat timing read setup +4.4 ps at SS (``freq[6]`` D), hold +0.3 ps at FF
(``fint[26]`` SI), 95.8 ps of skew across the block and 49.3 ps in the
worst tile, as in run release-1.1-3. Scan shift passed all ten chains,
chain 8 at 823 flip-flops with 7,321 bits compared. The hand-off wrote 23
views of the ECO block and release 1.0.1's tile into ``build/eco/handoff``,
and the views check passed at both levels. Idle power's gate-level bench
compiled in 784 s on eight cores (3,619 s on one core for release 1.0.1's
in make signoff).

7. Not run or open
==================

- make signoff exited 1, on the ECO's record check alone (section 3). The
  ECO's SIGNOFF PASS comes from a second whole run on the same databases
  (section 4), not from make signoff itself. A make signoff from a clean
  clone of a commit with the row in place has not been run.
- ``signoff run --release`` was not run on the ECO configuration.
- The four same-net markers of the router's checker on
  ``clknet_leaf_12_strip_clk`` (M3 at 488.59, 77.46) were not traced;
  sign-off's routing check and DRC did not judge them.
- Mutants 93 and 102 survived the bench again (the draw of run
  release-1.1-3). They are findings M2 and M1 of the design review,
  section 2: neither changes a value at a port of the block, and the bench
  may not reach inside the design, so no bench test catches them.
