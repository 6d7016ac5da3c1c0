==========================
Run record: release-1.1-3
==========================

This run continues run release-1.1-2 on the same machine and on the
databases that run release-1.0.1 rebuilt from committed files (commit
cd54d14); the tile was not rebuilt or changed, and the stitch of commit
f34d3cd was reused as it was. It finds why the ECO's routing left markers
next to the held wires, routes the ECO block to four markers of the
router's checker, all on one clock net, and runs the ECO's sign-off
configuration whole on the final ECO database for the first time.
Release 1.1 is still not signed off (section 4).

1. Causes found
===============

The routing passes hold every net that they do not route as a special
net, with a special copy of its wires. Reading the first pass of commit
f34d3cd marker by marker showed four causes.

- The copies had no patches. held_nets.py read the wires with the
  database's path iterator, which does not return the router's patches
  (``RECT`` in a net's routing, 17,618 of them in the strip), so the
  router routed over them. The patches are now read from the DEF that
  the pass writes (``def_patches``) and copied with the wires.
- Held nets lay on the new cells' pins. A net of release 1.0.1's tightest
  paths, a port's net and a net that reaches a cell under a supply strap
  kept its wires even where they crossed a new cell, and 37 shorts with
  new cells came from them. Such a net is now routed again where its
  wires on M1 or M2 lie over a new cell (route.py); 2,032 neighbours are
  routed again instead of 1,729.
- The router does not judge corner spacing against held wires. Of 243
  corner markers on trial t1, every one lay between a routed shape (often
  a patch that the router added) and a held shape on the next track, with
  the two corners less than 20 nm apart along the track, where the rule
  (``CORNERSPACING CONVEXCORNER ... SPACING 0.02`` on M2 and M3) wants 20.
  corners.py now lengthens the routed shape along its track 2 nm past the
  held corner, which makes the two a parallel run at the track spacing.
  An overlap of 10 nm left 21 more end-of-line markers than 2 nm did.
- The last shorts reached pins under the M7 supply straps. M3 is blocked
  under the strap columns while the first pass routes, and a net that
  reaches a pin there (freed by the second change above) has no other way
  in. The later passes now route without that blockage.

2. Trials
=========

Each trial routed the stitch of f34d3cd in a first pass and was checked by
the router's checker over the strip (check_pass.tcl); "new" counts the
markers that release 1.0.1's own check does not have (37).

===== ============================================ ====== ========= =============================================
Trial Change                                       Nets   Router    Checker, new markers
===== ============================================ ====== ========= =============================================
f34   flow of f34d3cd, 7 iterations (it. 0 to 6)   2,426  104       560: 270 corner, 163 end-of-line, 113 short
t1    patches held                                 2,426  86        429: 243 corner, 102 short, 68 end-of-line
t1c   t1, corners.py with 10 nm overlap            2,426  n/a       223: 9 corner, 102 short, 96 end-of-line
t1c2  t1, corners.py with 2 nm overlap             2,426  n/a       198: 8 corner, 102 short, 72 end-of-line
t1m   t1, a second pass on the markers' nets only  798    461       stopped at iteration 8
p6    flow: held nets over new cells routed too    2,729  138       356; 158 after corners.py (49 short)
p6m   p6, second pass on the named nets, 20 it.    127    131       236; 143 after corners.py (55 short),
      with M3 blocked under the straps                                 most in the rows beside the straps at x = 494 um
t3    p6, second pass with a 0.5 um margin         599    244       stopped at iteration 7
t5    p6, the markers' nets routed in the design   102    640       stopped in iteration 0, 60% done after
      database itself, every other net regular                      20 minutes
t7    p6 with the global router's capacity cut     2,729  n/a       stopped: the region adjustments raised the
      by the held wires' share of each gcell                        router's M3 resource from 0.53 M to 23.8 M
t6    p6 to iteration 20                           2,729  11        214; 26 after corners.py (11 short, all at
                                                                    pins under or beside a strap column)
===== ============================================ ====== ========= =============================================

Trial t6 is identical to p6 up to iteration 6 (the same thread count),
and the router's later iterations took its markers from 138 to 30 at
iteration 11 and to 11 at iteration 20. Iterations 13, 16 and 19 are the
router's stubborn-tile iterations and took about 15 minutes and 17 GB
each. flow/eco.mk now runs the first pass to iteration 20 and takes the
later passes to iteration 12. Trial t6 was taken as the flow's first pass
(build/eco/3_route, the same scripts and settings as this commit), and
the stamps were written so that make continues from it.

3. The routed ECO block
=======================

The later passes of this commit route only the nets that the markers
name, without the blockage under the straps, and each ends with
corners.py and the check again.

================ ====== ========= ============== ============ =========
Pass             Nets   Router    Checker, new   Lengthened   After
================ ====== ========= ============== ============ =========
first (3_route)  2,729  11        214            188          26
second           34     1         33             25           8
third            4      0         10             3            7
fourth           2      0         6              2            4
================ ====== ========= ============== ============ =========

The four markers left are on one net, ``clknet_leaf_12_strip_clk``: an
8 nm gap between two of its own shapes on M3 at (488.59, 77.46), reported
as metal spacing and three end-of-line keep-outs. It is there after every
pass that routes the net and was not read further. 2,741 nets were routed
in all.

The swap stage then took 163 cells to SLVT on 27 endpoints within 5 ps of
setup, and a new step in swap.tcl gave the LVT driver of each net over the
slew limit at SS its SLVT twin: ``fanout5218`` (BUFx2), which drives 31
scan enables, two of them of new flip-flops, 11 ps over the 0.32 ns limit
before, none after. A first sign-off run on the database without that
step failed electrical on those 32 pins and was stopped.

The paths through the changed logic were timed as in run release-1.1-2
(sign-off's Liberty, release 1.0.1's delivered SDC in func mode), now on
sign-off's own extraction of the final database (``--only parasitics``).
Slack in ps, setup at SS and hold at FF; "before" is release 1.0.1.

=========================== ============== ============== ============= =============
Endpoints                   Setup before   Setup after    Hold before   Hold after
=========================== ============== ============== ============= =============
``freq_word`` ports         +207.8         +201.2         +73.9         +59.7
fint D                      +75.0          +53.8          +10.5         +11.4
freq D (logic unchanged)    +0.95          +4.41          +9.6          +16.8
response_data D             +253.1         +165.0         +5.6          +2.66
response_header D           +350.2         +249.2         +12.1         +11.0
registered word (new)       n/a            +241.2         n/a           +8.46
FREQ_LIMIT (new)            n/a            +405.1         n/a           +12.1
LIMITED (new)               n/a            +318.6         n/a           +19.2
whole block                 +0.95          +4.41          +2.8          +1.83
=========================== ============== ============== ============= =============

The worst setup path after ends at ``freq[6]`` D (+4.41 ps). The worst
hold at FF is +1.83 ps, 1 ps less than release 1.0.1's, on the scan path
from ``b1_reverse_out[49]`` to ``slip_positive_count[14]`` SI, whose logic
the ECO does not change; whether its wires or its clock leaf changed was
not read. The flow's own timing of the database (swap.tcl) read the same
two figures, and sign-off's slack check read +4.4 ps and +1.8 ps.

4. Sign-off
===========

``signoff run signoff/rx_timing_eco.toml -j 8`` was run whole on the final
ECO database (``build/eco/final.odb`` and ``final.gds`` of this commit's
make stages). It read::

    PASS  routing      6 of 6 items passed, 501 s
    PASS  lvs          7 of 7 items passed, 569 s
    PASS  drc          3 of 3 items passed, 2545 s
            note: 171180 markers lie in 18 rules that stock blocks break too, and are not judged
    PASS  goals        7 of 7 items passed, 0 s
    ERROR record       0 of 1 items passed, 0 s
            error run: runs/signoff.csv has no row for rx_timing-eco: run once with --record, and commit it
    SIGNOFF FAIL rx_timing-eco (not signed off): 30 passed; failed: record; not applicable: antenna, rebuilt, faults

Every check but record passed: lock, design, bench (16 items), coverage,
mutants, gatesim, equiv, rtl, structure, crossings, frozen (no start cell
moved, 10 cells removed as listed, 164 resized), size, placement, macros,
grid, routing, power, ir, drc, lvs (0 shorts, 0 of 22,104 nets open),
corners, slack, clocks, electrical, sdc, constrained, exceptions, levels
and goals. The record check wants the configuration's row in
``runs/signoff.csv``, which only a run with ``--record`` writes; this run
was made without it. An earlier run on the database before the slew step
(section 3) failed electrical and was stopped.

The goals of the ECO configuration read as follows.

========================== ============ ===========
Goal                       Bound        Measured
========================== ============ ===========
cells_added                at most 1500 551
nets_rerouted              at most 3500 2,657
setup_slack_ns             at least 0   +0.0044
hold_slack_ns              at least 0   +0.0018
drc_violations             at most 0    0
========================== ============ ===========

The own checks of the ECO block ran in three groups (``make
eco-own-checks`` with ``ECO_CHECKS`` and ``ECO_CHECKS_OUT``). Pin
alignment, pin orders, the cell check, scan shift through all ten chains
(chain 8 at 823 flip-flops), four-state on the patched RTL, its
synthesis and the final netlist, flat timing and the hand-off passed.
Flat timing read setup +4.4 ps at SS, hold +0.3 ps at FF (at
``fint[26]`` SI; release 1.0.1: +2.6 ps), 95.8 ps of skew across the
block at SS (release 1.0.1: 92.0 ps) and 49.3 ps in the worst tile. The
check of the hand-off views passed, and idle power read::

    POWER PASS idle 13.999 mW is 4.84% of full load 289.352 mW (limit 15.0%)

so all eleven own checks of the ECO block passed.

5. Not run or not checked
=========================

- ``make signoff`` from a clean checkout, which the release needs, was not
  run; these figures come from make stages on the build folder of run
  release-1.0.1, and the first pass came from trial t6 (section 2).
- The own checks ran in three groups with their own output folders; flat
  timing and the hand-off read sign-off's extraction from an ``--only
  parasitics`` run of the same database.
- The four same-net markers on ``clknet_leaf_12_strip_clk`` were not
  traced to their cause; sign-off's routing check and DRC did not judge
  them.
- Two mutants survived the bench in this run's draw: 93, a stuck-at on
  ``u_tile_11.phase_register[6]`` as the condition of ``stage_valid``'s
  clear (rx_timing_tile.sv, line 348), and 102, ``execute`` inverted as
  the condition of the response data's load (rx_timing_registers.sv, line
  251, patched copy). The mutants check passed with them, and neither has
  a better test yet.
- Hold in flat timing at FF is +0.3 ps, 2.3 ps less than release 1.0.1's,
  at a scan input of a fint register.

Picture: ``runs/release-1.1-3.png``, the strip of the final ECO database
(new cells red, lifted fill orange), made by flow/eco/image.tcl and
flow/eco/picture.py.
