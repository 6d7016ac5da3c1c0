# rx_timing

rx_timing is the receive timing-recovery block of a 100G coherent DSP in
ASAP7 at 1.0 GHz. Every cycle it takes 32 8-bit samples of each of the four
ADC tributaries, interpolates them with a cubic Farrow interpolator at one
shared phase, and returns 32 samples per tributary with no stalls. The phase
comes from a Godard timing-error detector, a proportional-integral loop and a
24-bit accumulator, and a frequency word steers the ADC clock. It is built as
16 identical hardened tiles in one row around a control strip.

![routed block: tiles 0 to 7, the strip, tiles 15 to 8](runs/closing-2.png)

**The design is signed off, as release 1.0.1.** Run closing-2, `make
signoff` on a clean clone of commit a2cd3e0, gave SIGNOFF PASS at both
levels (the tile `rx_timing_tile` and the block `rx_timing`), and every one
of the project's own checks passed, among them flat timing across the
hierarchy with 92.0 ps of clock skew across the block (limit 100 ps) and
49.3 ps in the worst tile (design target 55 ps). Release 1.0.1 keeps that
design and changes only the hand-off views, their checks, the bench and the
sign-off configuration. Its run, release-1.0.1, rebuilt the databases from
committed files, gave the same figures, and passed `signoff run --release`
at both levels (`runs/release-1.0.1.rst`). The RTL was frozen at commit
c8abc20 and changed once since, with its reason (specification section
11). Slack is thin at both levels (setup +1.47 ps in the tile and +0.95 ps
at the top), and the other weaknesses are listed in the integration notes
(section 11). Release 1.1 (commit 9e250f1), the frequency limit as an
ECO on this block, is signed off too: run release-1.1-5, `make signoff` on
a clean clone of that commit, rebuilt release 1.0.1 and the ECO block and
gave SIGNOFF PASS at the tile, the block and the ECO configuration, with
every own check passing on both (section Release 1.1 below).

## Targets and results

The figures below come from run closing-2, `make signoff` on a clean clone
of commit a2cd3e0, unless the last column names another run. Run
release-1.0.1 measured every sign-off and flat-timing figure of the table
again on the rebuilt databases and got the same values. Runs are recorded
in `runs/`, and sign-off figures are the `signoff` command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per tributary per cycle | 32 | closing-2, bench workload |
| Bins to phase in every tile | 12 cycles or less | 9 (exact in the bench) | bench cases |
| Core clock at SS, tile | 1.0 GHz | setup +1.47 ps, hold +0.28 ps at FF (sign-off) | closing-2 |
| Core clock at SS, block | 1.0 GHz | setup +0.95 ps, hold +2.8 ps at FF (sign-off); flat timing setup +0.9 ps, hold +2.6 ps | closing-2 |
| Skew in a tile (design target 55 ps) | 80 ps | 17.0 ps (sign-off), 49.3 ps worst in flat timing with derates | closing-2 |
| Skew across the block (target 10 ps between H-tree leaves) | 100 ps | 92.0 ps; leaves 4.1 ps apart in late arrival (flat timing at SS with derates) | closing-2 |
| Clock difference between neighbouring tiles | 25 ps (design target) | 7.6 ps | closing-2 |
| DRC, block | no class beyond a stock block's | 0 judged markers (238 of 1,188 windows) | closing-2 |
| Static IR drop | 0.5% tile, 2.5% top | 0.199% tile; block 1.533% VDD, 1.519% VSS | closing-2 |
| Idle power against full load | 15% or less | 4.81% (13.9 of 289.2 mW) on the final netlists | closing-2, power.rst |
| Feedthrough crossing | 60 ps | 44 to 46 ps (placement estimate) | tile-place |
| Tile cells (plan 23,000) | about 23,000 | 24,441 logic cells, 28,874 placed | closing-2 |
| Strip cells (plan 12,000) | about 12,000 | 6,568 synthesized | closing-2 |
| Starting utilization of the tile | 58% | 57.5% start, 67.9% routed | closing-2 |
| Channels | 8 um or less | 4.008 um | closing-2 |
| SLVT share | 25% or less | 3.2% of the block's 472,603 cells | closing-2 |
| Line and branch coverage | 90% | 100%, 100% at both levels | release-1.0.1 |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | tile 27 and 18, block 30 and 18; the rest reach no port (design review, section 2) | release-1.0.1 |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan checks and sign-off | closing-2 |

## Release 1.1

Release 1.1 adds a frequency-word limit with conditional-integration
anti-windup (register FREQ_LIMIT at 0x09, STATUS.LIMITED, specification
section 4.4), as a functional ECO on release 1.0.1's routed block: the tiles
are untouched, and the strip's new logic is stitched into the routed
database by `flow/eco.mk` without moving any cell of release 1.0.1. The
frequency word is now registered once more after the limit, so `freq_word`
follows the loop one cycle later than in release 1.0.1 (interface section
2.2).

**Release 1.1 is commit 9e250f1, and it is signed off.** Run
release-1.1-5 was `make signoff` on a clean clone of that commit with an
empty build folder. It rebuilt release 1.0.1 (netlists equal to run
release-1.0.1's) and the ECO block (netlist equal to run release-1.1-3's),
ran sign-off on all three, and ran every own check on release 1.0.1 and
on the ECO block. It ended with exit status 0, and its sign-off runs read:

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt
    SIGNOFF PASS rx_timing-eco: 31 passed; not applicable: antenna, rebuilt, faults

The function was reviewed before its RTL (design review, section 3), and
the bench (12 runs), coverage (100% of lines and branches) and mutants (30
of 30, 18 of 20) pass on the patched RTL in the ECO's sign-off. The bench
measures 9,027 cycles of recovery with the anti-windup and 10,080 without
it. The ECO's own targets read as follows in run release-1.1-5.

| ECO target | Bound | Measured | Run |
|---|---|---|---|
| Cells of release 1.0.1 moved | none | 0 (10 removed, as listed) | release-1.1-5 |
| Pins, pin order and outline | unchanged | unchanged | release-1.1-5 |
| Cells added | 1,500 or fewer | 551 | release-1.1-5 |
| Nets rerouted | 3,500 or fewer | 2,657 | release-1.1-5 |
| Setup slack, every corner and mode | 0 or more | +4.4 ps (func, SS) | release-1.1-5 |
| Hold slack, every corner and mode | 0 or more | +1.8 ps (FF) | release-1.1-5 |
| DRC | no judged marker | 0 judged | release-1.1-5 |

The worst paths through the changed logic, before and after, are in
`runs/release-1.1-5.rst` (section 4, `make eco-paths`): the worst setup
path after the ECO is the unchanged loop's `freq` register (+4.4 ps, +0.95
ps before), and every group of the new logic has 200 ps or more of setup
slack.

The project's own checks passed on both releases in that run. On the ECO
block all eleven passed: pin alignment, pin orders, the cell check, flat
timing (setup +4.4 ps, hold +0.3 ps at FF, skew 95.8 ps across the block
and 49.3 ps in the worst tile), idle power (4.84% of full load), scan
shift through all ten chains, four-state on the patched RTL, its synthesis
and the final netlist, the hand-off views and their check. The views of
release 1.1 are those that `make eco-own-checks` writes into
`build/eco/handoff` (23 views: the ECO block's and release 1.0.1's tile).

Still open, none of them a sign-off item: mutants 93 and 102 survive the
bench (design review, section 2, findings M1 and M2: neither reaches a
port of the block); flat hold at FF is +0.3 ps on the ECO block (release
1.0.1: +2.6 ps). The four same-net markers that the router's checker
leaves on one clock net lie inside one merged shape of the GDS
(`runs/release-1.1-5.rst`, section 6). The ECO configuration also passed
with the release bars on the same databases (`signoff run --release`,
section 7).

## Release 1.0.1

Release 1.0.1 is commit cd54d14. Its RTL, constraints and flow up to the
routed databases are those of release 1.0 (commit a2cd3e0), and later
commits change only records and documents. Against release 1.0 it changes
the following:

- Each delivered SDC is plain SDC for one mode and delay corner, with every
  port delay on the register clock pin that sign-off chose at that corner,
  and reads without the sign-off tool.
- The block GDS defines every cell once, with its shapes once.
- One SPEF a level is delivered, named for the kit's single nominal RC
  corner.
- The view check reads each SDC in plain OpenSTA and compares every port
  group's slack with the source constraints, and fails a doubled shape in
  the GDS. Both were seen to fail on release 1.0's views.
- Four sign-off faults of this block's own hazards are configured
  (`tests/faults/`), and the bench has two more runs, `resets` and
  `exchange`.
- `runs/signoff.csv` holds the figures recorded on the release databases.

`signoff run --release` gave SIGNOFF PASS at both levels in run
release-1.0.1, with every fault caught:

    SIGNOFF PASS rx_timing_tile: 29 passed; not applicable: frozen, macros, antenna, rebuilt, levels
    SIGNOFF PASS rx_timing: 31 passed; not applicable: frozen, antenna, rebuilt

The hand-off views are rebuilt by `make handoff` (integration notes,
section 10). In run release-1.0.1 it wrote 23 views, and `make check-views`
passed at both levels. Release 1.0 is recorded in `runs/closing.rst`.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, checks that the directed cases in
`tests/cases` match their generator, runs `signoff` on the RTL with the
bench, coverage and mutants, runs the four-state reset check in Icarus
(and sees it fail on its bad input), sees the crossing hold assertions of
the RTL stop the bench on two patched copies of the RTL
(`make crossing-assertions-fail`), takes the tile and the top through
placement with their floorplan checks (each seen to fail on its bad inputs),
and runs `signoff --early` on both levels. Through `.ci/run` on a clean
clone of commit cd54d14 with an empty home folder it passed in 26 min 7 s,
on a machine that was also running the scan shift and four-state checks.
The crossing check came later and adds about 2 min (1 min 45 s alone on
five cores).

`make signoff` rebuilds both levels from a clean checkout to GDS (the tile
first, whose views the top reads), runs `signoff` on each, writes the
hand-off views, and then runs the project's own checks: floorplan rules of
both levels, pin alignment between neighbouring tiles, the pin order tables
against `doc/`, cell shares, flat timing and skew across the hierarchy, idle
against full-load power, scan shift through every chain at both levels, the
four-state reset check, and the views against the netlists. It takes
several hours and runs outside CI. The builds follow one another (tile,
block, ECO), and each sign-off run and own check that the next build does
not read runs beside it on the cores that the build leaves free
(`scripts/make_signoff.sh`, whose logs go to `build/make_signoff/`). In
run release-1.1-5 it took 6 h 8 min on this machine, 4 h 27 min of it up
to the ECO's sign-off. `make tile-gds`, `make top-gds` and the
targets listed in `flow/tile.mk` and `flow/top.mk` run single stages; each
stage reruns when the content of its inputs changes.

`make eco` applies the patches in `eco/` to a copy of the sources in
`build/eco/src`, synthesizes the patched RTL and the ECO logic, stitches the
logic into release 1.0.1's routed block and routes it (`flow/eco.mk`), and
`make eco-own-checks` runs the project's own checks on the ECO block. `make
signoff` runs both after the two levels, with `signoff run
signoff/rx_timing_eco.toml` between them.

`make handoff` writes the views that chip integration reads into
`build/handoff/` from both levels' sign-off runs: the tile's abstract,
Liberty at slow, typical and fast, GDS, netlist, one SPEF of the kit's
nominal RC corner and plain SDC for each mode and delay corner, and the
block's GDS with every cell once and the sixteen tiles placed, abstract,
netlist, SPEF and SDC in the same form, 23 views in all. `make check-views`
checks their pins and arcs against the netlists and reads each SDC in a
plain OpenSTA session, which must give every port group's slack within
0.5 ps of the source constraints. The block GDS is checked against the tile
GDS, the kit's cells and the DEF. `make pin-orders` writes the pin order
tables `doc/pin_order_tile.rst` and `doc/pin_order_block.rst`. The integration
notes are `doc/integration.rst`.

Tools needed, all installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench with its behavioural model |
| `model/` | bit-exact Python reference model, case generator, loop study |
| `tests/cases/` | directed cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings and the OpenROAD stages of both levels |
| `scripts/` | the project's own checks: floorplan, cells, flat timing and skew, power, scan shift, four-state |
| `eco/` | patches of release 1.1 (RTL, models, bench) |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, records, layout pictures, `signoff.csv` (written by `signoff --record`) |
