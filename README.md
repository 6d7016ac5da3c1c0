# rx_timing

rx_timing is the receive timing-recovery block of a 100G coherent DSP in
ASAP7 at 1.0 GHz. Every cycle it takes 32 8-bit samples of each of the four
ADC tributaries, interpolates them with a cubic Farrow interpolator at one
shared phase, and returns 32 samples per tributary with no stalls. The phase
comes from a Godard timing-error detector, a proportional-integral loop and a
24-bit accumulator, and a frequency word steers the ADC clock. It is built as
16 identical hardened tiles in one row around a control strip.

![routed block, tiles 0 to 7, strip, tiles 15 to 8](runs/top-final-4.png)

![routed tile, 56 x 100 um](runs/tile-final.png)

**The design is not signed off.** Both levels are SIGNOFF PASS in their
whole sign-off runs: the tile in run tile-final 7 and the block, built on
that tile, in run top-final-4 (DRC clean, IR drop 1.53%). The project's own
flat timing of that block still misses: its clock skew is 104.9 ps against
the limit of 100 ps, 63.4 ps in the worst tile against the design target of
55 ps, and one scan input inside the strip misses hold at FF by 0.3 ps. A
trim of the tile's routed clock tree, guarded at the port registers and the
mean arrival, narrowed the tile's registers from 33.2 to 17.0 ps with the
tile still SIGNOFF PASS (run record tile-final, run 10). The block has not
yet been rebuilt on that tile. No `make signoff` has yet run from a clean
checkout. Every miss stands in `signoff/pending`. The RTL was frozen at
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
| DRC, block | no class beyond a stock block's | 0 judged markers (238 of 1,188 windows) | top-final-4 |
| Core clock at SS, block, routed | 1.0 GHz | setup +0.96 ps, hold +2.3 ps at FF (sign-off); flat timing setup +1.0 ps, hold -0.3 ps at one strip scan input | top-final-4 |
| Skew in the tile (design target 55 ps) | 80 ps | 33.2 ps (sign-off), 63.4 ps worst in flat timing with derates | tile-final 7, top-final-4 |
| Skew across the block (target 10 ps between H-tree leaves) | 100 ps | 104.9 ps; leaves 3.5 ps apart in late arrival (flat timing at SS with derates) | top-final-4 |
| Static IR drop | 0.5% tile, 2.5% top | 0.199% tile; block 1.532% VDD, 1.519% VSS | tile-final 7, top-final-4 |
| Idle power against full load | 15% or less | 4.81% (13.9 of 289.2 mW) on the final netlists | top-final-4, power.rst |
| Feedthrough crossing | 60 ps | 44 to 46 ps (placement estimate) | tile-place |
| Tile cells (plan 23,000) | about 23,000 | 24,441 logic cells, 28,874 placed | tile-final 7 |
| Strip cells (plan 12,000) | about 12,000 | 6,566 synthesized | top-final |
| Starting utilization of the tile | 58% | 57.1% start, 67.9% routed | tile-place, tile-final 7 |
| Channels | 8 um or less | 4.008 um | top-final-4 |
| SLVT share | 25% or less | 3.2% of the block's 472,591 cells | top-final-4 |
| Line and branch coverage | 90% | 100%, 100% at both levels | tile-final 7, top-final-4 |
| Layers | tile M1 to M6, top M1 to M7, M8 and M9 power | held by the floorplan checks and sign-off | tile-final 7, top-final-4 |

## Use

The test command, which CI runs through `.ci/run`:

    make test

It runs the reference model's self-test, checks that the directed cases in
`tests/cases` match their generator, runs `signoff` on the RTL with the
bench, coverage and mutants, runs the four-state reset check in Icarus
(and sees it fail on its bad input), takes the tile and the top through
placement with their floorplan checks (each seen to fail on its bad inputs),
and runs `signoff --early` on both levels. It took 17 minutes 45 seconds on a clean clone of commit cde3786.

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
