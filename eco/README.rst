==============
rx_timing ECOs
==============

A change to a signed-off release is made as an ECO on its routed database.
The release's RTL and scripts stay as they are, so that make rebuilds the
database, and any change of the RTL, the models or the tests is kept in this
folder as a patch against the repository's root, which make applies to a copy
of the sources. Each ECO has its own sign-off configuration with the block's
limits, a ``[frozen]`` table and its own targets.

Releases 1.2 and 1.2.1 carry no patch. Release 1.1's patches (the
frequency limit) are part of their sources, and every release is rebuilt
from its own commit (README, section Releases). Release 1.2.1 changes one
register of the strip and was rebuilt at both levels from its sources.

The routing scripts of release 1.1's ECO are kept in ``flow/eco`` for a
metal-only fix built from the spare cells of the specification, section 7.3.
They run with the ECO stages of commit 9e250f1 (release 1.1, ``make
signoff`` there), which read the folders of ``build/eco``. At later commits
no make target and no CI step runs them.

=================== ==========================================================
Script              Work
=================== ==========================================================
route.py            the changed nets and their neighbours prepared as DEF,
                    every other net held as an obstacle
route_scratch.tcl   routing of that DEF in a session of its own
splice.py           the routed nets put back into the block's DEF
def_to_odb.tcl      the spliced DEF read back into a database
held_nets.py        the wire shapes of a net, as held obstacles
check_pass.tcl      the router's checker over a region after a pass
new_markers.py      markers that the database before the ECO does not have
corners.py          corner spacing between routed and held wires
mend.py             later passes around the markers of the pass before
critical_nets.tcl   nets of the tightest paths, whose wires are kept
netlist_to_tcl.py   a synthesized netlist as a Tcl list of cells
finish.tcl          fill, final database, netlist and parasitics
paths.tcl           worst paths through the changed logic, before and after
paths_table.py      the table of those paths
image.tcl           the changed region as boxes by kind
picture.py          picture of the changed cells
=================== ==========================================================
