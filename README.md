# rx_timing

rx_timing is the receive timing-recovery block of a 100G coherent DSP in
ASAP7 at 1.0 GHz. Every cycle it takes 32 8-bit samples of each of the four
ADC tributaries, interpolates them with a cubic Farrow interpolator at one
shared phase, and returns 32 samples per tributary with no stalls. The phase
comes from a Godard timing-error detector, a proportional-integral loop and a
24-bit accumulator, and a frequency word, held within a programmable limit,
steers the ADC clock. It is built as 16 identical hardened tiles in one row
around a control strip.

![routed block: tiles 0 to 7, the strip, tiles 15 to 8](runs/release-1.2.1-1.png)

Release 1.2.1 (commit f17e7f5) registers the packet port reset on `clk`
before it reaches the register file, so that a write which meets that reset
loads each register whole or not at all. It is signed off. Run
release-1.2.1-1, `make signoff` on a clean clone of commit f025f6b, rebuilt
both levels and gave SIGNOFF PASS at both (`rx_timing_tile` and
`rx_timing`). One own check failed there, because the committed block pin
order table still showed release 1.2's wider die. The later commits add the
regenerated table and bump plan and a fix to the order of `make signoff`'s
steps, and change no build input. Run release-1.2.1-3, `make signoff` at
f17e7f5 in the same clone, reused every build stage and gave SIGNOFF PASS at
both levels, and every one of the project's own checks passed, flat timing
across the hierarchy among them. Releases 1.0.1, 1.1 and 1.2 are signed off
too (section Releases).

## Targets and results

The figures below come from run release-1.2.1-3 (`runs/release-1.2.1.rst`),
and sign-off figures are the `signoff` command's own. Runs are recorded in
`runs/`.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per tributary per cycle | 32 | release-1.2.1-3, bench workload |
| Bins to phase in every tile | 12 cycles or less | 9 (exact in the bench) | bench cases |
| Core clock at SS, tile | 1.0 GHz | setup +1.31 ps, hold +2.95 ps at FF (sign-off) | release-1.2.1-3 |
| Core clock at SS, block | 1.0 GHz | sign-off setup +6.83 ps, hold +2.48 ps at FF; flat timing setup +6.8 ps, hold +2.5 ps | release-1.2.1-3 |
| Skew in a tile (design target 55 ps) | 80 ps | 49.9 ps worst in flat timing with derates | release-1.2.1-3 |
| Skew across the block (target 10 ps between H-tree leaves) | 100 ps | 94.3 ps; leaves 4.9 ps apart in late arrival | release-1.2.1-3 |
| Clock difference between neighbouring tiles | 25 ps (design target) | 8.7 ps | release-1.2.1-3 |
| DRC | no class beyond a stock block's | 0 judged markers at both levels | release-1.2.1-3 |
| Static IR drop | 0.5% tile, 2.5% top | 0.198% tile; block 1.538% VDD, 1.524% VSS | release-1.2.1-3 |
| Idle power against full load | 15% or less | 5.06% (14.7 of 290.3 mW) on the final netlists | release-1.2.1-3 |
| Tile cells (plan 23,000) | about 23,000 | 25,630 synthesized, 29,058 in the final tile with 171 spares | release-1.2.1-3 |
| Strip cells (plan 12,000) | about 12,000 | 6,903 synthesized | release-1.2.1-3 |
| Starting utilization of the tile | 58% | 57.5%, 57.85% with the spares; 67.7% routed | release-1.2.1-3 |
| Tile and block area | 5,650 and 110,500 um2 | 5,623.8 and 109,372 um2 | release-1.2.1-3 |
| Channels | 8 um or less | 4.008 um | release-1.2.1-3 |
| SLVT share | 25% or less | 3.0% of the block's 476,025 cells | release-1.2.1-3 |
| Line and branch coverage | 90% | 100% at both levels | release-1.2.1-3 sign-off |
| Mutants caught | 26 of 30 drawn, 14 of 20 in control | tile 27 and 18, block 30 and 18; the rest reach no port (design review, section 2) | release-1.2.1-3 sign-off |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan checks and sign-off | release-1.2.1-3 |

## Spare cells

Both levels carry spare cells for a metal-only fix: nine clusters of 19
cells in the tile (two scan flip-flops, NAND2, NOR2, AO21, OA21, XOR2, AO22,
inverters and a buffer, tied low through their own tie cells) and 36
clusters at the top, four in the strip and one in each band over each tile.
Every point of the tile lies within 42 um of two spare flip-flops and of a
spare of every other type (specification, section 7.3), and
`scripts/check_spares.tcl` holds the placed and the final databases to that
plan.

## Releases

Each release is rebuilt by `make signoff` from its own commit, in a clean
checkout of that commit.

| Release | Commit | Content | Signed off by |
|---|---|---|---|
| 1.0.1 | cd54d14 | both levels, hand-off views and their checks | runs closing-2 and release-1.0.1 |
| 1.1 | 9e250f1 | frequency limit as a functional ECO on release 1.0.1's routed block | run release-1.1-5 |
| 1.2 | 7909d34 | the limit in the sources, spare cells, both levels rebuilt on all layers | run release-1.2-3 |
| 1.2.1 | f17e7f5 | packet port reset registered before the register file, both levels rebuilt | runs release-1.2.1-1 and release-1.2.1-3 |

Release 1.2.1 differs from release 1.2 by one register of the strip. The
changes are listed in the specification (section 12), and
`runs/release-1.2.1.rst` sets the figures of both releases side by side.
Commits after f17e7f5 change only documents, run records and
`runs/signoff.csv`.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, checks that the directed cases in
`tests/cases` match their generator, runs `signoff` on the RTL with the
bench, coverage and mutants, runs the four-state reset check in Icarus
(and sees it fail on its bad input), sees the crossing hold assertions of
the RTL stop the bench on two patched copies of the RTL
(`make crossing-assertions-fail`), cuts register writes with resets that
fall between `clk` edges and sees the strobes change only at edges
(`make port-reset-edges`, and its failure on a patched copy), takes the tile and the top through
placement with their floorplan and spare checks (each seen to fail on its
bad inputs), and runs `signoff --early` on both levels. The function checks
and the layout checks run side by side, each in a make of its own on its
own cores. CI's own run of `.ci/run` at commit 6e6c4bf passed in 19 min
12 s. A trial on a clean clone of commit f17e7f5 with an empty home folder
passed too, in 15 min 27 s on cores 7 to 14 beside the tile's sign-off of
run release-1.2.1-3, so that time is not a CI figure.

`make signoff` rebuilds both levels from a clean checkout to GDS (the tile
first, whose views the top reads), runs `signoff` on each, writes the
hand-off views, and runs the project's own checks: floorplan rules of both
levels, pin alignment between neighbouring tiles, the pin order tables
against `doc/`, cell shares, flat timing and skew across the hierarchy, idle
against full-load power, scan shift through every chain at both levels, the
four-state reset check, the spares as routed, and the views against the
netlists. It runs outside CI. The checks that read only the databases run
beside the block's sign-off, one core each, and flat timing and the views
follow the hand-off (`scripts/make_signoff.sh`, whose logs go to
`build/make_signoff/`). It took 2 h 53 min in run release-1.2-3, which
shared the machine with another run for its first hour and a half, and 2 h
15 min in run release-1.2.1-1. The block's sign-off waits for the tile's,
whose run its levels check reads. `make tile-gds`, `make top-gds` and the targets listed in `flow/tile.mk` and `flow/top.mk` run single stages;
each stage reruns when the content of its inputs changes.

`make handoff` writes the views that chip integration reads into
`build/handoff/` from both levels' sign-off runs: the tile's abstract,
Liberty at slow, typical and fast, GDS, netlist, one SPEF of the kit's
nominal RC corner and plain SDC for each mode and delay corner, and the
block's GDS with every cell once and the sixteen tiles placed, abstract,
netlist, SPEF and SDC in the same form, 23 views in all. `make check-views`
checks their pins and arcs against the netlists and reads each SDC in a
plain OpenSTA session, which must give every port group's slack within
0.5 ps of the source constraints. `make pin-orders` writes the pin order
tables `doc/pin_order_tile.rst` and `doc/pin_order_block.rst`. The
integration notes are `doc/integration.rst`.

Tools needed, all installed on the build machine: `signoff` (the project's
sign-off command), OpenROAD and OpenROAD-flow-scripts (`$FLOW_HOME`), Yosys,
Verilator, Icarus Verilog, KLayout and Python 3. Only SIGNOFF PASS from
`signoff` counts as signed off.

## Open items

- `signoff run --release` passed at both levels on the databases of run
  release-1.2.1-3 (tile 29 checks, block 31); it does not run the project's
  own checks. Runs release-1.2.1-2 and release-1.2.1-3 reused the build of
  run release-1.2.1-1, the last run from an empty build folder.
- Mutants 93 and 102 of the block and five of the tile survive the bench
  (design review, section 2). Mutant 102 breaks the packet crossing's hold
  rule, which an assertion in the RTL catches in every bench run, but the
  mutant runs read the RTL without its assertions.
- Slack is thin: tile setup +1.31 ps on a receive port path, block hold
  +2.48 ps on a port path into the packet port (sign-off).
- The tile's timing views hold no OCV, so a top timed on them reads the
  tile's input checks 20 to 30 ps better than flat timing (integration
  notes, section 10.1). Flat timing covers the block.
- Other weaknesses are listed in the integration notes (section 11).

## Contents

| Folder | Content |
|---|---|
| `doc/` | specification, interface, design review, integration notes |
| `rtl/` | SystemVerilog, one module per file |
| `tb/` | self-checking testbench with its behavioural model |
| `model/` | bit-exact Python reference model, case generator, loop study |
| `tests/cases/` | directed cases and the bad inputs of the project's own checks |
| `constraints/` | SDC by level and mode |
| `flow/` | synthesis settings, the OpenROAD stages of both levels, release 1.1's ECO routing scripts (`flow/eco`, run at commit 9e250f1 only) |
| `scripts/` | the project's own checks: floorplan, spares, cells, flat timing and skew, power, scan shift, four-state, views |
| `eco/` | how an ECO is kept; no patch in releases 1.2 and 1.2.1 |
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, records, layout pictures, `signoff.csv` (written by `signoff --record`) |
