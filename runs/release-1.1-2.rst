==========================
Run record: release-1.1-2
==========================

This run continues run release-1.1 on the same machine and on the
databases that run release-1.0.1 rebuilt from committed files (commit
cd54d14); the tile was not rebuilt or changed. It changes how the ECO
logic takes the conditional integration, closes setup and hold on a routed
trial of the ECO block, and finds why the ECO's routing is not yet clean.
Release 1.1 is still not signed off: its routing is open (section 4), so
no final ECO database, sign-off run of the whole configuration, own checks
or hand-off views were made.

1. The ECO logic
================

Run release-1.1 left fint D at -14.2 ps and freq D at -33.6 ps, and traced
both to the hold multiplexer, which read every fint register's output. The
hold now gates the fint registers' own load enable. The delayed update flag
reaches their next-state logic through a tree of buffers and inverters that
also serves the freq registers; stitch.tcl follows each gate fed by that
tree forward to the registers it reaches. The 58 gate pins that lead only to
fint registers read the ECO's enable of the same polarity (the flag with
the hold taken out), the 13 that lead only to freq registers keep their
nets, and none leads to both. One buffer of the tree (``fanout5185``)
served only fint registers and was removed with the nine inverters of run
release-1.1.

The trials of section 3 added what the timing asked for: the enable's 48
loads go through four buffers; SLVT cells are allowed in the ECO logic's
synthesis (87 of 482 cells took them); every register output that the ECO
reads feeds it through a buffer placed at the tapped net's driver (65);
acc's sign is read from the branch of its buffer tree with the most setup
slack in release 1.0.1 (``net4775``, 387.4 ps); the 33 new flip-flops join
the nearest clock leaves at most two to a leaf (18 leaves) and the scan
enable's tree at most two to a net (17 nets); and a last stage swaps LVT
cells for their SLVT twins on paths within 5 ps of setup that pass through
a net the ECO routed (swap.tcl, applied by apply_swaps.tcl).

The stitch now adds 551 cells (482 of ECO logic with 33 flip-flops, 69
buffers), rewires 110 pins (58 enable pins, 36 response D pins, the 16 port
buffers of ``freq_word``), removes 10 cells and touches 697 nets; no start
cell moves.

Sign-off's logic checks were run on the stitched database, with a copy of
the ECO configuration whose ``odb`` names ``build/eco/1_stitch.odb``
(``--only equiv,rtl,gatesim,structure,crossings,frozen,size``): all seven
passed. equiv compares with the patched RTL's synthesis, rtl with the
patched RTL (both with scan_enable at 0), gatesim ran its 24 items, and
frozen found no start cell moved and the ten removed cells as listed. That
run was on the stitch before the scan enables were spread (the last change
of section 3); the stitch of this commit was not checked so.

2. Timing
=========

The paths through the changed logic were timed before and after by the
same script as in run release-1.1: sign-off's Liberty of each corner, the
delivered SDC of release 1.0.1 (func mode), the flow's extraction (the same
rules as sign-off's). Before is release 1.0.1's routed database. After is
trial p4 of section 3 (first routing pass, 62 router markers) before its
swaps. Slack in ps, setup at SS and hold at FF.

=========================== ============== ============== ============= =============
Endpoints                   Setup before   Setup after    Hold before   Hold after
=========================== ============== ============== ============= =============
``freq_word`` ports         +207.8         +197.0         +73.9         +61.0
fint D                      +75.0          +55.9          +10.5         +11.8
freq D (logic unchanged)    +0.95          -5.2           +9.6          +17.1
response_data D             +253.1         +176.7         +5.6          +4.7
response_header D           +350.2         +277.4         +12.1         +12.2
registered word (new)       n/a            +223.5         n/a           +8.2
FREQ_LIMIT (new)            n/a            +401.2         n/a           +11.8
LIMITED (new)               n/a            +328.0         n/a           +18.8
whole block                 +0.95          -24.7          +2.8          +2.2
=========================== ============== ============== ============= =============

The worst paths after run from ``address[7]`` to ``error_integral[13]``
(-24.7 ps) and from ``gain_kfp`` to ``freq[6]`` (-5.2 ps). Neither has new
logic: their launching leaf, ``clknet_leaf_16_strip_clk``, became 14 ps
later at SS, of which 2.6 ps come from its rerouted wire to the register,
1.7 ps from its two new sinks, and about 9 ps from the trunk above it,
whose output nets gained 1 to 3 fF although none of them was routed
again. The router holds those nets as special wires, so the ECO's wires
run beside them at the plain spacing, not at the double spacing of the
tree's non-default rule.

With the swaps (127 cells of trial p4, all on such paths), sign-off's
timing check on trial p4 (``--only``, section 5) read setup +5.95 ps at SS
and hold +2.17 ps at FF in func mode, +495.7 ps and +2.17 ps in shift
mode, against +0.95 ps and +2.80 ps of release 1.0.1. Those figures stand
on wires that still have router markers and lost their patches (section
4), so they are an estimate of the final ones.

3. Trials
=========

Each trial routed the ECO's nets and their neighbours in a first pass of
seven router iterations, as flow/eco.mk does, and was timed as in section
2 (setup at SS). Trials a and b routed the first stitch of this run with
14 iterations to compare the neighbours' margin.

===== ========================================= ========= ============ ==================================
Trial Change                                    Nets      Markers      Timing at SS, and what it showed
===== ========================================= ========= ============ ==================================
a     neighbours within 2 um of new cells and   2,985     45 after 9   stopped (flat from iteration 7)
      of cells with a rewired pin
b     the same within 0.5 um                    2,351     59 after 9   kept: 634 nets fewer
p1    hold through the enable, unbuffered, LVT  2,261     51           fint D -133.4: one AO21x1 drove
                                                                       48 pins (421 ps slew)
p2    enable through four buffers, SLVT         2,207     56           fint D +53.3; freq D -13.8 (acc's
      allowed, buffers on freq and acc-sign                            sign tapped on the register's
      taps                                                             own net), error_integral -20.0
                                                                       (address[7] tapped unbuffered)
p3    every register tap buffered at its        2,400     64           freq D -8.4, error_integral -19.0:
      driver, acc's sign from net4775                                  launching leaf 13 ps later, with
                                                                       5 to 8 new sinks on each of 6
                                                                       leaves
p4    at most two new flip-flops a leaf         2,410     62           freq D -5.2, error_integral -24.7;
                                                                       +5.95 after 127 swaps
p5    p4 with M3 blocked under the supply       2,410     53           no marker on the supply (the
      straps while routing                                             second pass of p4 had 26 of its
                                                                       43 there)
===== ========================================= ========= ============ ==================================

A second pass around the markers (mend.py, 20 iterations at most) went
from 56 to 1 marker on trial p2 before it was stopped, and from 62 to 43
on trial p4 in ten iterations, where 26 of the 43 lay against the
supply's via stacks on M3 under the M7 straps. Trial p5 blocks M3 under
the straps in the routing session only, and flow/eco.mk keeps that.

4. Routing: what sign-off's check found
=======================================

Trial p4 was taken through the swaps, fill, GDS and sign-off's layout
groups (section 5). The routing check failed in three ways, of which two
came from the ECO's scripts and were fixed:

- Every wire had lost the router's patches (16,563 min-area markers on M2
  to M6): swap.tcl extracted the database and then wrote it, and
  extraction drops patches. The swaps are now chosen on an extracted copy
  and applied to the routed database by apply_swaps.tcl. With that,
  trial p4 again: no min-area marker, and sign-off's frozen check counts
  2,329 nets rerouted instead of 12,027. The DRC deck's 7,717 markers of
  V1 enclosure by M2 on trial p4 came from the lost patches: on trial p4
  again the deck judged 273 markers, none of them V1 enclosure (73 and
  174 corner to corner on M2 and M3, 18 and 8 spacing on M4 and M5), and
  LVS found the 34 shorts of the router markers and no missing wire.
- 1,962 supply pins of the new fill were on no net: the database read back
  from DEF carries no global connection rules. finish.tcl now gives them
  again and stops if a supply pin stays unconnected; trial p4 again: grid
  passes.
- 511 markers remain: 286 of corner spacing on M2 to M5, 117 of
  end-of-line rules, 98 shorts (the unmended router markers) and 10 of
  metal or cut spacing. The router had reported 62 after its pass. It
  takes a held net as a special net and, on this evidence, does not judge
  corner spacing or end-of-line keep-out against it. The router's checker
  over the whole strip (check_pass.tcl, 27 s) finds them: 556 markers on
  trial p4, of which 534 are not among release 1.0.1's own 37 (which
  sign-off's check of release 1.0.1 did not count).

flow/eco.mk now checks each pass that way and mends around the checker's
new markers, up to three further passes. That flow was started at the end
of this run, at commit f34d3cd (``make eco-gds``). Its first pass routed
2,426 nets; the router reported 104 markers after its seventh iteration,
and the checker over the strip found 582, of which 560 are not release
1.0.1's (270 corner spacing, 163 end-of-line, 113 shorts, 14 metal or cut
spacing). The first mend pass frees the nets within 2 um of them: 4,100
nets, 1,795 of them held before, which would take the nets rerouted past
the target of 3,500, and was stopped. Of the 560 markers, 494 lie between
a net that the pass routed and one that it held (267 of corner spacing,
120 of end-of-line keep-out, 72 shorts), 47 between a net and a cell (37
of them shorts of held nets), 13 between two routed nets and 6 on one
net. Mending around the held wires therefore does not look like the way
to close: the held wires' spacing has to be kept by the router in the
same pass.

A trial (e20, ``ECO_HELD_END_EXTENSION=20`` for route.py) made each held
wire's copy on M2 to M7 20 nm longer at both ends, so that a routed wire
ending beside a held wire's end would meet it as a parallel run. The
router then reported 307 markers after seven iterations instead of 104,
and the checker found 607 new ones, 256 of them corner spacing between a
routed and a held net: the corners are not at the held wires' ends alone
(the via pads of held nets were not extended). The next step is to give
the held nets' via pads and wires the rules' keep-out in the router's own
terms, and to find the held nets that lie over new cells (the shorts with
a cell).

The scan enables of the 33 new flip-flops were all on the reference
register's net, which broke the slew limit (67 pins up to 0.68 ns at SS).
They are now spread over the nets of the scan enable's tree.

5. Sign-off checks run
======================

Sign-off was run with copies of the ECO configuration whose ``odb`` and
``gds`` name the trial's files, with ``--only``, so none of these runs is a
sign-off. "Trial p4 again" is trial p4 with the swaps applied to the routed
database and the fill tied, as flow/eco.mk now does (section 4). The function groups (lock, design, bench, coverage, mutants)
passed in run release-1.1 on the same patches and were not run again.

=================================== ================= =====================================
Checks                              Database          Result
=================================== ================= =====================================
equiv, rtl, gatesim, structure,     stitch (before    all passed
crossings, frozen, size             the scan enables
                                    were spread)
placement, size, structure, frozen, trial p4, swaps,  passed; antenna N/A (no rules)
parasitics, slack (36 items),       fill, GDS
corners, equiv, crossings, macros,
power, ir, clocks, exceptions,
constrained, sdc, rtl
grid                                trial p4          failed: fill not tied (fixed, passes
                                                      on trial p4 again)
routing                             trial p4          failed: section 4
lvs                                 trial p4          failed: 33 shorts of the router
                                                      markers, 2 wires missing from the GDS
electrical                          trial p4          failed: scan enable slew (fixed in the
                                                      stitch, not run again)
drc                                 trial p4          failed: 8,544 judged markers in 238
                                                      windows, 7,717 of them V1 enclosure
                                                      by M2 (patches lost), 815 corner to
                                                      corner on M2 and M3, 11 V1 corner,
                                                      1 M2 spacing
goals                               trial p4          cells_added 551, setup and hold met;
                                                      nets_rerouted 12,027 (patches lost on
                                                      every net) and drc_violations failed
frozen                              trial p4 again,   passed; nets_rerouted 2,329 of 3,500,
                                    patches kept      cells_resized 127 (the swaps)
drc, lvs                            trial p4 again    failed: 273 judged markers (section 4);
                                                      34 shorts, no wire missing
levels                              trial p4          passed; faults N/A (no [[fault]])
=================================== ================= =====================================

Picture: ``runs/release-1.1-2.png``, the strip of trial p4 after the
swaps (new cells red, lifted fill orange), made by flow/eco/image.tcl and
flow/eco/picture.py from that database.
