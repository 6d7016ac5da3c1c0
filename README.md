# rx_timing

rx_timing is the receive timing-recovery block of a 100G coherent DSP in
ASAP7 at 1.0 GHz. Every cycle it takes 32 8-bit samples of each of the four
ADC tributaries, interpolates them with a cubic Farrow interpolator at one
shared phase, and returns 32 samples per tributary with no stalls. The phase
comes from a Godard timing-error detector, a proportional-integral loop and a
24-bit accumulator, and a frequency word steers the ADC clock. It is built as
16 identical hardened tiles in one row around a control strip.

![routed block: tiles 0 to 7, the strip, tiles 15 to 8](runs/closing-2.png)

**The design is signed off, as release 1.0.** Run closing-2, `make
signoff` on a clean clone of commit a2cd3e0, gave SIGNOFF PASS at both
levels (the tile `rx_timing_tile` and the block `rx_timing`), and every one
of the project's own checks passed, among them flat timing across the
hierarchy with 92.0 ps of clock skew across the block (limit 100 ps) and
49.3 ps in the worst tile (design target 55 ps). The run is recorded in
`runs/closing.rst`. The RTL was frozen at commit c8abc20 and changed once
since, with its reason (specification section 11). Slack is thin at both
levels (setup +1.47 ps in the tile and +0.95 ps at the top), and the
other weaknesses are listed in the integration notes (section 11).

## Targets and results

The figures below come from run closing-2, `make signoff` on a clean clone
of commit a2cd3e0, unless the last column names another run. Runs are
recorded in `runs/`, and sign-off figures are the `signoff` command's own.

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
| Line and branch coverage | 90% | 100%, 100% at both levels | closing-2 |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan checks and sign-off | closing-2 |

## Release 1.0

Release 1.0 is the RTL, constraints and flow of commit a2cd3e0, signed off
in run closing-2. Later commits change only records and documents.
`signoff run --release` gave SIGNOFF PASS at both levels on databases whose
final DEF equals that run's byte for byte (`runs/closing.rst`, section 4):

    SIGNOFF PASS rx_timing_tile: 28 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults
    SIGNOFF PASS rx_timing: 30 passed; not applicable: frozen, antenna, rebuilt, faults

The hand-off views are rebuilt by `make handoff` (integration notes,
section 10). A new user's trial, a clone of commit 9dad8af with an empty
home folder and `make test` as below, passed in 18 min 25 s. The same trial
on commit a2cd3e0 passed `make test` in 22 min 18 s on a machine shared
with other runs, and `make handoff` on the databases of run closing-2 wrote
its 19 views with every check passing.

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, checks that the directed cases in
`tests/cases` match their generator, runs `signoff` on the RTL with the
bench, coverage and mutants, runs the four-state reset check in Icarus
(and sees it fail on its bad input), takes the tile and the top through
placement with their floorplan checks (each seen to fail on its bad inputs),
and runs `signoff --early` on both levels. It took 18 minutes 25 seconds
on a clean clone of commit 9dad8af with an empty home folder.

`make signoff` rebuilds both levels from a clean checkout to GDS (the tile
first, whose views the top reads), runs `signoff` on each, writes the
hand-off views, and then runs the project's own checks: floorplan rules of
both levels, pin alignment between neighbouring tiles, the pin order tables
against `doc/`, cell shares, flat timing and skew across the hierarchy, idle
against full-load power, scan shift through every chain at both levels, the
four-state reset check, and the views against the netlists. It takes
several hours and runs outside CI. `make tile-gds`, `make top-gds` and the
targets listed in `flow/tile.mk` and `flow/top.mk` run single stages; each
stage reruns when the content of its inputs changes.

`make handoff` writes the views that chip integration reads into
`build/handoff/` from both levels' sign-off runs: the tile's abstract,
Liberty at slow, typical and fast, GDS, netlist, SPEF per corner and SDC by
mode, and the block's GDS with the tiles merged, abstract, netlist, SPEF per
corner and SDC by mode. `make check-views` checks their pins and arcs
against the netlists, and `make pin-orders` writes the pin order tables
`doc/pin_order_tile.rst` and `doc/pin_order_block.rst`. The integration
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
| `signoff/` | sign-off configurations, locked limits, open items |
| `runs/` | run table, records, layout pictures, `signoff.csv` (written by `signoff --record`) |
