==========================
Run record: release-1.1
==========================

Release 1.1 adds the frequency limit of the specification, section 4.4, as
a functional ECO on release 1.0.1's routed block. The runs below were made
on the databases that run release-1.0.1 rebuilt from committed files
(commit cd54d14), whose content the ECO's stamps check. The tile was not
rebuilt or changed.

1. Function
===========

The review of the changed specification found eight faults (design review,
section 3, L1 to L8), and the specification was corrected before the RTL
was written. The patched RTL was checked by sign-off's function groups with
the ECO's configuration (``signoff run signoff/rx_timing_eco.toml --only
lock,design,bench,coverage,mutants``). The results are given in the next
table.

============================ ====================================================
Item                         Result
============================ ====================================================
lock, design                 passed (the configuration includes the locked
                             block limits)
bench                        16 of 16 items, 12 runs, 27.2 s of simulation
coverage                     100% of lines and branches
mutants                      30 of 30 drawn, 18 of 20 in control; survivors 93
                             and 102, the same as release 1.0.1 (design review,
                             section 2)
limit recovery               9,027 cycles with the anti-windup (the design),
                             10,080 without (bench model alone, hold disabled)
============================ ====================================================

The bench's release runs are unchanged apart from the port word's extra
cycle, which the bench model and the regenerated case files carry. The lock
run also runs the new limit test (``+test=lock +limit``), and the cases run
has three new cases.

2. Stitching
============

The ECO logic (``flow/eco/limit_logic.sv``) synthesizes to 670 cells with
33 flip-flops. It takes the existing registers' outputs and the old
next-state nets of the 40 frequency-integrator and 36 response flip-flops,
and drives their D pins and the 16 port buffers of ``freq_word``. The nine
inverters that drove those buffers from the freq register lost every load
and were removed. The new flip-flops take the names of the patched RTL's
synthesis and join chain 8 ahead of ``u_loop_filter.freq[0]``.

The new cells are placed in the fill near the cells they connect to, two
sites apart and never under the M7 supply straps, and 694 fill cells under
them were removed. A first trial at global routing kept the word
combinational after the freq register, as the first text of section 4.4 had
it. The port path then
missed by 296 ps (``freq_word[14]``, 7 levels of comparison and a
multiplexer behind a 153 ps clock-to-output), which confirmed review finding
L1, and the word was registered.

3. Routing
==========

The detailed router starts over on every regular net, so each net that the
ECO does not route is held as a special net with a copy of its wires. The
passes are listed in the next table, with the markers that the router
reported after each iteration.

=========================== ========= ====================================== =================================
Pass                        Nets      Markers by iteration                   Decided
=========================== ========= ====================================== =================================
every net, wires of the     all       1,190 at 20% of iteration 0, as many   stopped: every net of the block
touched nets removed                  as release 1.0.1's own first route     routed again, about 70 min
held, ECO nets only         866       3,291, 2,493, 2,528                    stopped: no room for the new
                                                                             cells' pins
held, neighbours within     2,835     3,578, 2,138, 2,290                    stopped
1 um of new cells
held, neighbours within     3,899     4,183, 2,266, 2,156, 1,002, 674,       stopped: 84% of the markers on
3 um, up to M5                        562, 525, 519                          new cells, 310 shorts with the
                                                                             supply via stacks under the M7
                                                                             straps (156 new cells there)
whole strip routed again    8,398     5,261, 2,504                           stopped: no better
new cells kept off the      5,921     4,658, 2,291, 2,131                    stopped
straps, neighbours of every
cell an ECO net reaches
as above, two sites of      3,656     3,576, 1,739, 1,484, 402, 256, 160,    kept; the session crashed on
padding, nets of cells                133, 95, 92, 85, 77, 75, 75            finishing (signal 11), so the
under the straps held                                                        router now runs from DEF in a
                                                                             session of its own
as above, routed from DEF  3,656     3,703, 1,774, 1,724, 566, 263, 186,    first pass of flow/eco.mk (seven
in a session of its own               149                                    iterations); spliced back whole
trial: also hold the 2,557  2,640     3,141, 1,552, 1,289, 596, 400, 282,    not kept: freq D still -35.3 ps,
nets of the freq and fint             210                                    fint D -5.9 ps at SS
adders
=========================== ========= ====================================== =================================


4. Timing through the changed logic
===================================

The paths through the changed logic were timed by the same script before
and after, with sign-off's Liberty of each corner and the delivered SDC of
release 1.0.1 (func mode): before on release 1.0.1's sign-off database and
parasitics, after on the first routing pass with the flow's extraction
(same rules). The worst slack of each group is given in the next table, in
ps, setup at SS and hold at FF. The first pass still has 149 router
markers, so the figures after are an estimate.

=========================== ============== ============== ============= =============
Endpoints                   Setup before   Setup after    Hold before   Hold after
=========================== ============== ============== ============= =============
``freq_word`` ports         +207.8         +193.4         +73.9         +66.4
fint D                      +75.0          -14.2          +10.5         +5.2
freq D (logic unchanged)    +0.95          -33.6          +9.6          +18.7
response_data D             +253.1         +168.7         +5.6          +4.4
response_header D           +350.2         +226.5         +12.1         +9.4
registered word (new)       n/a            +123.3         n/a           +9.0
FREQ_LIMIT (new)            n/a            +367.0         n/a           +13.5
LIMITED (new)               n/a            +284.7         n/a           +29.7
=========================== ============== ============== ============= =============

Setup misses twice. The freq register's D path is the block's worst in
release 1.0.1 (+0.95 ps) and its logic is not changed, yet it lost 34.6 ps.
The fint D path takes the hold multiplexer and lost 89.2 ps. Hold is met at
FF in every group. A trial that also held every net of the freq and fint
adders as release 1.0.1 routed them (last row of section 3) left the freq
path at -35.3 ps and brought fint D to -5.9 ps, so the freq path's loss
does not come from its rerouted adder. Its inputs do change: the hold
multiplexer reads every fint register's output, and the hold reads acc's
sign, so those nets gained a load and were routed again. The next step is
therefore to take the hold from the fint registers' existing load enable
(the delayed update flag) instead of a multiplexer fed back from their
outputs, so that no register output that the freq adder reads is tapped,
and then to repair the ECO's own cells by swapping their threshold flavour
before the second routing pass.

5. Sign-off
===========

Release 1.1 is not signed off. The second routing pass of flow/eco.mk,
around the first pass's 149 markers, routes 3,394 nets again and had not
finished when this record was written, and the setup misses above need
their own fix first. The ECO's final database, GDS, sign-off run
(``signoff/rx_timing_eco.toml``), own checks (``make eco-own-checks``) and
hand-off views were therefore not made or run. What was run is listed in the
next table.

=================================== =========================================
Run                                 Result
=================================== =========================================
ECO bench, coverage, mutants        passed (section 1)
patched RTL, four-state in Icarus   passed on the patched synthesis; the RTL
                                    run failed on a use before declaration,
                                    fixed in eco/rtl.patch
stitch and placement                670 cells, no cell of release 1.0.1 moved
                                    (every start cell compared by name,
                                    place and orientation)
routing, first pass                 149 markers after 7 iterations
sign-off of the ECO block           not run
own checks of the ECO block         not run on the ECO; each was run on
                                    release 1.0.1's files through the ECO
                                    target and gave the release's results
=================================== =========================================

The tile's GDS and views are not touched by any step of the ECO.
