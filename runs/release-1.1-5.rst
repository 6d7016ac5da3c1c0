==========================
Run record: release-1.1-5
==========================

This run is ``make signoff`` on a clean clone of commit 9e250f1, with an
empty build folder, on this machine. Its flow up to every database is that
of commit 8db5aee (run release-1.1-3). Against run release-1.1-4 it starts
from a commit that holds the ECO configuration's row of
``runs/signoff.csv`` and no pending list, and its ECO own checks run inside
make signoff, right after the ECO's sign-off (commit ee95149). It was
started as plain ``make signoff``. It rebuilt release 1.0.1 (tile and
block) and the ECO block, ran sign-off on all three and the project's own
checks on release 1.0.1 and on the ECO block, and ended with::

    tile-signoff: SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    top-signoff: SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt
    eco-signoff: SIGNOFF PASS rx_timing-eco: 31 passed; not applicable: antenna, rebuilt, faults
    make signoff: 2026-12-26 20:23 every level SIGNOFF PASS or OPEN, own checks passed

with exit status 0, after 6 h 8 min. Every sign-off run read SIGNOFF PASS,
with no pending list in the commit, and every own check passed.

1. Steps
========

Wall times from ``build/make_signoff/*.log``. The block's build ran on
cores 7 to 14, the tile's on 8 unpinned threads, and the side steps on
cores 0 to 6. The ECO's build, its sign-off run and its own checks are not
pinned.

=================== =========== =========== =====================================================
Step                Start       Wall time   Result
=================== =========== =========== =====================================================
tile build          14:15       48 min      detailed route 1,742 s, ECO 346 s, views one corner a
                                            session
tile sign-off       15:03       24 min      SIGNOFF PASS (beside the block's build)
block build         15:03       79 min      914 strip flip-flops swapped to scan, 14 left out
block sign-off      16:22       60 min      SIGNOFF PASS (beside the ECO's build)
hand-off            17:22       9 min       23 views in build/handoff
own checks          17:31       99 min      all eleven pass (section 5)
ECO build           16:22       108 min     2,741 nets routed, 4 same-net markers, 164 SLVT swaps
ECO sign-off        18:10       32 min      SIGNOFF PASS
ECO own checks      18:42       101 min     all eleven pass (section 5)
=================== =========== =========== =====================================================

2. The rebuilt databases
========================

The netlists that the builds wrote equal those of run release-1.1-4, byte
for byte (``cmp``): ``build/tile/final.v``, ``build/tile/1_synth.v`` and
``build/top/final.v`` those of run release-1.0.1, and
``build/eco/final.v`` and ``build/eco/5_scan_chains.txt`` those of run
release-1.1-3. The ECO's routing passes gave the same marker counts as in
run release-1.1-4, section 2 (first pass 214 new checker markers, 26 after
corners.py; then 8, 7 and 4). The first pass's router took 4,341 s, the
later ones 934, 248 and 243 s.

3. Sign-off
===========

The three sign-off runs of make signoff read::

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS rx_timing-eco: 31 passed; not applicable: antenna, rebuilt, faults

The tile's run gave setup +1.468 ps at SS and hold +0.278 ps at FF, the
block's +0.946 and +2.801 ps, as in run release-1.0.1. The ECO's run
checked every group against release 1.0.1's block limits and the ECO's own
goals; its record check compared 24 items with the row of run
release-1.1-4 and passed. Some of its lines::

    PASS  frozen       6 of 6 items passed, 97 s
    PASS  slack        36 of 36 items passed, 79 s
    PASS  mutants      2 of 2 items passed, 1103 s
    PASS  lvs          7 of 7 items passed, 676 s
    PASS  drc          3 of 3 items passed, 1923 s
    PASS  goals        7 of 7 items passed, 0 s
    PASS  record       24 of 24 items passed, 0 s

The mutant draw left survivors 93 and 102 again, the two of the design
review, section 2 (findings M2 and M1), and set aside 22, 94 and 109 by the
command's own rule. The goals of the ECO configuration read as follows.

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

4. Worst paths through the changed logic
========================================

``make eco-paths`` on this run's databases (release 1.0.1's routed block
and the ECO block, each with its own sign-off run's extraction and Liberty,
against release 1.0.1's delivered SDC of the functional mode) gave the
table of run release-1.1-4, figure for figure. Slack in ps at the D pins
of each group, setup at SS and hold at FF.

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

The worst setup path after the ECO ends at ``freq[6]`` D, the worst hold
path at ``slip_positive_count[14]`` SI.

5. Own checks
=============

Release 1.0.1's own checks ran beside the ECO's build, and all eleven
passed::

    own checks passed: check-floorplan top-check check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-tile scan-shift-top four-state check-views
    POWER PASS idle 13.909 mW is 4.81% of full load 289.203 mW (limit 15.0%)
    check_views: rx_timing_tile PASS, 0 of 249 checks failed
    check_views: rx_timing PASS, 0 of 215 checks failed

Flat timing read setup +0.9 ps at SS, hold +2.6 ps at FF and 92.0 ps of
skew across the block (49.2 ps in tile 0), as in run closing-2; scan
shift passed four chains in the tile and ten in the block.

The ECO block's own checks ran right after the ECO's sign-off, on its
extraction and netlist, and all eleven passed::

    eco-own-checks passed: check-pin-alignment pin-orders-check check-cells flat-timing idle-power scan-shift-top four-state-rtl four-state-netlist four-state-final handoff check-views
    check_views: rx_timing_tile PASS, 0 of 249 checks failed
    check_views: rx_timing PASS, 0 of 215 checks failed
    POWER PASS idle 13.999 mW is 4.84% of full load 289.352 mW (limit 15.0%)

Flat timing read setup +4.4 ps at SS (``freq[6]`` D), hold +0.3 ps at FF
(``fint[26]`` SI), 95.8 ps of skew across the block and 49.3 ps in the
worst tile, as in run release-1.1-4. Scan shift passed all ten chains,
chain 8 at 823 flip-flops. The hand-off wrote 23 views of the ECO block
and release 1.0.1's tile into ``build/eco/handoff``, and the views check
passed at both levels. Idle power's gate-level bench was compiled on all
15 cores (finished at 19:32).

6. The four same-net markers
============================

The router's checker leaves four markers after the last routing pass, all
on ``clknet_leaf_12_strip_clk`` in one box of M3, (488.592, 77.459) to
(488.610, 77.467): one metal spacing and three end-of-line keep-out
markers. The box lies on the net's own M3 wire at x = 488.601, between its
V2 landing (77.436 to 77.454) and its V3 (77.472 to 77.496). The ECO
block's GDS of this run was read with KLayout in a window round the box:
the net's M3 there is one merged shape, 18 nm wide, from below 77.300 up
to 77.501, so the layout has no edge inside the box, and a space and notch
check of 18 nm on the merged M3 of the window finds nothing. The markers
come from the checker's reading of the two via pads as separate shapes of
one net. Sign-off's DRC judged no marker in the strip.

7. The ECO configuration with the release bars
==============================================

Once make signoff's ECO sign-off had passed, the ECO configuration was run
again on the same databases with the release bars, beside the ECO's own
checks on cores 8 to 14::

    signoff run signoff/rx_timing_eco.toml --release --out build/signoff/rx_timing-eco-release

It read, in 53 min::

    PASS  drc          3 of 3 items passed, 3167 s
    PASS  record       24 of 24 items passed, 0 s
    SIGNOFF PASS rx_timing-eco: 31 passed; not applicable: antenna, rebuilt, faults

The ECO configuration lists no fault of its own, so the release bars add
nothing to the plain run here beyond requiring that nothing be open.

8. Not run or open
==================

- Mutants 93 and 102 survive the bench, as in runs release-1.0.1 and
  release-1.1-4. They are findings M2 and M1 of the design review,
  section 2: neither changes a value at a port of the block.
- Flat hold at FF is +0.3 ps on the ECO block (release 1.0.1: +2.6 ps).
- Sign-off of the tile and the block was not run with the release bars in
  this run; it was in run release-1.0.1, on the same netlists.
- The GDS files differ from those of the earlier runs (not read further,
  beyond section 6). The strip picture of this run's ECO database
  (``make eco-image``) is byte for byte ``runs/release-1.1-3.png``, so it
  is not committed again.
