=====================
rx_timing release 1.1
=====================

Release 1.1 adds the frequency limit of the specification, section 4.4, as a
functional ECO on the routed block of release 1.0.1. The sources of release
1.0.1 stay as they are, so that make rebuilds its databases unchanged. The
changes to the RTL, the models and the tests are kept here as patches, which
make applies to a copy of the sources in ``build/eco/src``.

The patches are listed in the next table. Each is a unified diff against the
repository's root, applied with ``patch -p1`` in the order of their names.

================== ==========================================================
Patch              Content
================== ==========================================================
rtl.patch          FREQ_LIMIT register, clipped and registered frequency
                   word, conditional integration, STATUS.LIMITED
verification.patch reference model, bench model, testbench, directed cases
                   and the bench's run list for the limit
================== ==========================================================

The ECO itself is flow/eco.mk with the scripts in flow/eco. The added logic is
written in flow/eco/limit_logic.sv against the nets of the routed strip,
synthesized alone and stitched in by flow/eco/stitch.tcl. Sign-off proves the
result equal to the patched RTL's own synthesis (signoff/rx_timing_eco.toml).

The stages of flow/eco.mk are listed in the next table. Each writes a
database under build/eco and is redone when the content of its inputs
changes.

==================== =========================================================
Stage                Script and work
==================== =========================================================
1_stitch             stitch.tcl: ECO cells and nets, buffers on the taps and
                     on the fint enables, rewired pins, dead cells removed,
                     new cells legalized with every start cell locked, new
                     flip-flops on the clock tree's leaves and the scan
                     enable's nets (two at most to a net) and on chain 8
critical.nets        critical_nets.tcl: nets on release 1.0.1's tightest
                     paths, whose wires the routing keeps
start_check.rpt      check_pass.tcl: the router's checker over release
                     1.0.1's strip, whose own markers are not mended
3_route              route.py, route_scratch.tcl, splice.py, def_to_odb.tcl:
                     the ECO's nets and their neighbours routed from DEF with
                     every other net held as an obstacle, its patches
                     included, and M3 blocked under the supply straps; then
                     check_pass.tcl and new_markers.py over the strip,
                     corners.py on the corner markers, and the check again
4_mend               mend.py and the same scripts: up to three passes that
                     route again the nets named by the new markers of the
                     pass before, with M3 free under the supply straps
5_swap               swap.tcl: SLVT twins on paths through the routed nets
                     that are within 5 ps of setup at SS, and on the
                     drivers of nets over the slew limit at SS, chosen on
                     an extracted copy; apply_swaps.tcl applies them
final                finish.tcl: fill, final database, netlist and
                     parasitics; then the GDS and the picture
==================== =========================================================

``make eco-paths`` times the paths through the changed logic before and
after, on release 1.0.1's routed block and on the ECO block, each with its
own sign-off run's extraction and Liberty and release 1.0.1's delivered SDC
of the functional mode (flow/eco/paths.tcl): setup at SS and hold at FF at
the D pins of each group of flip-flops, and the whole block's worst.
flow/eco/paths_table.py writes the table to ``build/eco/paths/paths.rst``
and stops on a missing or unparsed line.
