# rx_timing

rx_timing is the receive timing-recovery block of a 100G coherent DSP in
ASAP7 at 1.0 GHz. Every cycle it takes 32 8-bit samples of each of the four
ADC tributaries, interpolates them with a cubic Farrow interpolator at one
shared phase, and returns 32 samples per tributary with no stalls. The phase
comes from a Godard timing-error detector, a proportional-integral loop and a
24-bit accumulator, and a frequency word steers the ADC clock. It is built as
16 identical hardened tiles in one row around a control strip.

![routed block, tiles 0 to 7, strip, tiles 15 to 8](runs/top-final-2.png)

![routed tile, 56 x 100 um](runs/tile-final.png)

**The design is not signed off.** The tile's whole sign-off run is SIGNOFF
PASS (run record tile-final, run 7). The block is routed with no router
marker, and its whole sign-off run passes every check but two: DRC (16,615
V6 spacing markers in the supply stacks of the bands and strip) and IR drop,
which passes at 1.53% with the bump array of this commit but was 3.42% in
the whole run (run record top-final-2). A trial run with a wider cut pitch
in those stacks, kept in this commit, had a clean DRC, but the flow as
committed has not been routed whole. The block's skew from flat timing,
121.6 ps against the limit of 100 ps, misses. Idle power on the final
netlists is 4.81% of full load. Every miss stands in `signoff/pending`. The RTL was frozen at
commit c8abc20 and changed once since, with its reason (specification
section 11).

## Targets and results

The figures below come from the runs named in the last column, recorded in
`runs/`. Sign-off figures are the `signoff` command's own.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Throughput | 32 samples per tributary per cycle | 32 | bench workload |
| Bins to phase in every tile | 12 cycles or less | 9 (exact in the bench) | bench cases |
| Core clock at SS, tile, routed | 1.0 GHz | setup +0.42 ps, hold +0.07 ps at FF (sign-off) | tile-final 7 |
| Core clock at SS, block, routed | 1.0 GHz | setup +2.0 ps, hold +2.8 ps at FF, in sign-off and flat timing | top-final-2 |
| Skew in the tile (design target 55 ps) | 80 ps | 33.2 ps (sign-off), 63.4 ps worst in flat timing with derates | tile-final 7, top-final-2 |
| Skew across the block (target 10 ps between H-tree leaves) | 100 ps | 121.6 ps, leaves 53.5 ps apart (flat timing at SS with derates) | top-final-2 |
| Static IR drop | 0.5% tile, 2.5% top | 0.199% tile; block 1.53% (alternated bumps, `--only ir`) | tile-final 7, top-final-2 |
| Idle power against full load | 15% or less | 4.81% (13.9 of 289.1 mW) on the final netlists | top-final-2, power.rst |
| Feedthrough crossing | 60 ps | 44 to 46 ps (placement estimate) | tile-place |
| Tile cells (plan 23,000) | about 23,000 | 24,441 logic cells, 28,874 placed | tile-final 7 |
| Strip cells (plan 12,000) | about 12,000 | 6,566 synthesized | top-final |
| Starting utilization of the tile | 58% | 57.1% start, 67.9% routed | tile-place, tile-final 7 |
| Channels | 8 um or less | 4.008 um | top-final-2 |
| SLVT share | 25% or less | 3.2% of the block's 472,515 cells | top-final-2 |
| Line and branch coverage | 90% | 100%, 100% at both levels | tile-final 7, top-final-2 |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan checks and sign-off | tile-final 7, top-final-2 |

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, checks that the directed cases in
`tests/cases` match their generator, runs `signoff` on the RTL with the
bench, coverage and mutants, runs the four-state reset check in Icarus
(and sees it fail on its bad input), takes the tile and the top through
placement with their floorplan checks (each seen to fail on its bad inputs),
and runs `signoff --early` on both levels. It took 14 minutes 34 seconds on a clean clone of commit 18127a4.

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
