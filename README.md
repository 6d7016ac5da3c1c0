# rx_timing

rx_timing is the receive timing-recovery block of a 100G coherent DSP in
ASAP7 at 1.0 GHz. Every cycle it takes 32 8-bit samples of each of the four
ADC tributaries, interpolates them with a cubic Farrow interpolator at one
shared phase, and returns 32 samples per tributary with no stalls. The phase
comes from a Godard timing-error detector, a proportional-integral loop and a
24-bit accumulator, and a frequency word steers the ADC clock. It is built as
16 identical hardened tiles in one row around a control strip.

![routed block, tiles 0 to 7, strip, tiles 15 to 8](runs/top-final.png)

![routed tile, 56 x 100 um](runs/tile-final.png)

**The design is not signed off.** Both levels are taken to GDS by `make
signoff`. The tile's whole sign-off run is SIGNOFF OPEN with one listed miss
of 0.16 ps. The block is routed with 274 router markers on M5 at the tiles'
edges, and only its layout and timing checks have run (run record
top-final); its whole sign-off run and the final idle-power figure are
open. Every miss stands in `signoff/pending`. The RTL is frozen at commit
c8abc20 (specification section 11).

## Targets and results

The figures below come from the runs named in the last column, recorded in
`runs/`. Sign-off figures are the `signoff` command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per tributary per cycle | 32 | bench workload |
| Bins to phase in every tile | 12 cycles or less | 9 (exact in the bench) | bench cases |
| Core clock at SS, tile, routed | 1.0 GHz | setup WNS -0.16 ps (one launch port), hold +1.3 ps at FF | tile-final 3 |
| Core clock at SS, block, routed | 1.0 GHz | setup +3.1 ps flat and in sign-off; hold -15.5 ps at FF on 2,047 input endpoints | top-final |
| Skew in the tile (design target 55 ps) | 80 ps | 29.4 ps (sign-off), port registers 9.4 ps | tile-final 3 |
| Skew across the block (target 10 ps between H-tree leaves) | 100 ps | 114.0 ps, leaves 52.7 ps apart (flat timing at SS) | top-final |
| Static IR drop | 0.5% tile, 2.5% top | 0.313% tile; block not run | tile-final 3 |
| Idle power against full load | 15% or less | 1.32% on the synthesized netlists (estimate, no clock trees); final not run | power.rst |
| Feedthrough crossing | 60 ps | 44 to 46 ps (placement estimate) | tile-place |
| Tile cells (plan 23,000) | about 23,000 | 25,346 synthesized, 27,810 placed | tile-final 3 |
| Strip cells (plan 12,000) | about 12,000 | 6,566 synthesized | top-final |
| Starting utilization of the tile | 58% | 57.1% start, 66.4% routed | tile-place, tile-final 3 |
| Channels | 8 um or less | 4.008 um | top-final |
| SLVT share | 25% or less | 3.3% tile, 5.9% strip, 3.4% block | top-final |
| Line and branch coverage | 90% | 100%, 100% at both levels | tile-final 3, CI |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan checks and sign-off | tile-final 3, top-final |

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, checks that the directed cases in
`tests/cases` match their generator, runs `signoff` on the RTL with the
bench, coverage and mutants, runs the four-state reset check in Icarus
(and sees it fail on its bad input), takes the tile and the top through
placement with their floorplan checks (each seen to fail on its bad inputs),
and runs `signoff --early` on both levels. It took 15 minutes 38 seconds on a clean clone of commit 4594d5f.

`make signoff` rebuilds both levels from a clean checkout to GDS (the tile
first, whose views the top reads), runs `signoff` on each, and then the
project's own checks: floorplan rules of both levels, cell shares, flat
timing and skew across the hierarchy, idle against full-load power, scan
shift through every chain at both levels, and the four-state reset check.
It takes several hours and runs outside CI. `make tile-gds`, `make top-gds`
and the targets listed in `flow/tile.mk` and `flow/top.mk` run single
stages; each stage reruns when the content of its inputs changes.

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
