===============================
rx_timing integration notes
===============================

1. Block
========

rx_timing is one row of sixteen identical hardened tiles (``rx_timing_tile``)
around a control strip of top-level logic. The die is 988.008 um wide and
110.7 um tall, 109,372.5 um2 (run release-1.2.1-3). Tiles 0 to 7 are placed R0
west of the strip and tiles 15 to 8 MY east of it, so tile 8 sits at the east
end of the row. Every tile is 55.992 um wide and 100.44 um tall, and the
channels between tiles, and those on either side of the strip, are 4.008 um
wide.
A south band of 4.224 um and a north band of 6.036 um hold the port buffers
and the top clock tree. The block should be placed under the dispersion
equalizer, with the ADC interface on its south side, because every sample
port lies on the south edge below the tile that uses it and every
interpolated-sample and bin port on the north edge above its tile.

The placement in the block of run release-1.2.1-3 is given in the next table,
as the lower-left corner of each instance's box in the die's frame.

============================ =========== ======================= =======
Instance                     Orientation x (um)                  y (um)
============================ =========== ======================= =======
``u_tile_k``, k = 0 to 7     R0          3.984 + 60 k            4.224
strip (top-level rows)       none        483.984 to 504.024      4.224
``u_tile_k``, k = 15 to 8    MY          508.032 + 60 (15 - k)   4.224
============================ =========== ======================= =======

Both levels hold spare cells for a metal-only fix (specification, section
7.3). No spare is in use in release 1.2.1, so every one of them is free. Each
tile holds the nine clusters of the next table, given at the middle of each
cluster's cells in the tile's own frame (run release-1.2.1-3). Every cluster
holds two SDFHx1, two NAND2x1, two NOR2x1, one AO21x1, one OA21x2, two
XOR2x1, two AO22x1, four INVx1 and one BUFx2 (LVT), tied low through two
TIELOx1 cells of its own.

====================== ========= =========
Cluster                x (um)    y (um)
====================== ========= =========
``spare_control``      23.6      48.8
``spare_data_0_0``     10.7      14.2
``spare_data_0_1``     13.0      38.1
``spare_data_0_2``     12.9      62.3
``spare_data_0_3``     15.9      87.6
``spare_data_1_0``     43.6      14.5
``spare_data_1_1``     43.3      36.7
``spare_data_1_2``     42.1      61.8
``spare_data_1_3``     40.2      92.1
====================== ========= =========

The top holds four clusters in the strip, each with two SDFHx1 on ``clk``,
three NAND2x1, three NOR2x1, two each of AO21x1, OA21x2, XOR2x1, AO22x1 and
BUFx2, and three INVx1. The packet port's cluster also holds two SDFHx1 on
``mgmt_clk``. They are tied low through two TIELOx1 cells each, three in the
packet port's. One cluster in each band over each tile holds one NAND2x1,
one NOR2x1, two INVx1 and one BUFx2. The strip clusters lie at the places
of the next table in the die's frame (run release-1.2.1-3), and each band
cluster on the middle row of its band within the middle half of its tile's
width.

========================== ========= =========
Cluster                    x (um)    y (um)
========================== ========= =========
``spare_loop_filter``      494.3     20.7
``spare_error_sum``        495.4     48.6
``spare_registers``        489.2     75.0
``spare_packet_port``      489.2     98.3
========================== ========= =========

Every spare is named ``spare_CLUSTER_TYPE_N`` (for example
``spare_data_1_2_xor2_1``), its inputs are on the net
``spare_CLUSTER_low_N`` of its tie cell, and its outputs are open. A fix that
uses a spare flip-flop also joins its SI and SE to a chain, or the scan
checks fail on it.

2. Pins
=======

The block has 3,455 signal ports, all on M5. The north edge holds 2,430 of
them, of which the 109 on the strip's north edge carry ``freq_word``, the
packet port, both clocks, both resets and the scan ports. The south edge holds
the 1,024 sample bits and ``adc_valid``, which is buffered to every tile. The
east and west edges have no port. Each sample or bin port sits directly above
or below the tile pin it feeds, with one port buffer in the band. The complete orders, with the offset
of every port and the tile pin it reaches, are given in the documents
*rx_timing block port order* (section 1) and *rx_timing tile pin order*
(section 1). The neighbouring blocks' pins should face the block's ports
column by column, so that no channel of the chip crosses the row.

3. Layers
=========

The layers are shared between the levels as the next table shows. The block
uses every metal layer of the kit, M1 to M9, so the chip routes no signal
over it.

========= ======================================= ======================================
Layer     Tiles                                   Top level (bands, channels, strip)
========= ======================================= ======================================
M1        cells, supply rails                     cells, supply rails
M2        signals, supply rails                   signals, supply rails
M3        signals                                 signals
M4        signals, east and west pins             signals
M5        signals, supply straps, north and       signals, block ports
          south pins
M6        signals, supply straps (the tile's      signals
          supply pins), east and west pins
M7        not used                                signals, also over the tiles; supply
                                                  straps onto the tiles' M6
M8        not used                                supply mesh
M9        not used                                supply mesh, the block's supply pins
========= ======================================= ======================================

The block abstract blocks every used layer whole and keeps the M9 mesh as the
VDD and VSS pins.

4. Supply
=========

4.1 Pins and bumps
------------------

The block has one supply, VDD at the kit's 0.7 V, and its ground VSS. The M9
mesh has one VDD and one VSS strap, each 1.6 um wide, every 10.8 um, and
these straps are the block's only supply pins. The static drop figure
assumes the bump plan of ``flow/top/bumps.tcl`` with the settings of the top
flow, which the chip must reproduce or improve on. The plan is given in the next table.

============================= ==============================================
Item                          Value
============================= ==============================================
pitch per rail                50 um in both directions
bump rows                     2, at y = 30.35 um and 80.35 um
sites along a row             39, every 25 um from x = 19.004 to 969.004 um
rails on the sites            VDD and VSS alternate, swapped from row to row
bumps                         39 VDD and 39 VSS
pad                           16 um, on the M9 straps of its own net
model in the drop analysis    3 points along each M9 strap under a pad,
                              189 VDD and 192 VSS points
============================= ==============================================

The alternation gives each rail a bump within 20 um of both ends of the row.
An earlier array with every VDD column at one offset left the east tile's
nearest VDD bump 31 um away on one side only.

4.2 Static drop
---------------

The 3% static drop limit is shared as 0.5% inside each tile and 2.5% at the
top level. The figures measured against these shares are listed in the next
table.

============ ========= ================================= ====================================
Level        Limit     Measured                          Run
============ ========= ================================= ====================================
tile         0.5%      0.198% VSS, 0.190% VDD            release-1.2.1-3, sign-off
top level    2.5%      1.538% VDD, 1.524% VSS, tile 8    release-1.2.1-3, sign-off
============ ========= ================================= ====================================

4.3 Power
---------

Standard-cell power at TT is 290.3 mW under the sustained workload and
14.7 mW when idle (5.06%), clock trees of both levels included, on the final
netlists of run release-1.2.1-3 with the activity of the
testbench. The method and the split by level are given in the document
*rx_timing idle against full-load power* (section 7).

5. Clocks
=========

5.1 Arrival at the port registers
---------------------------------

``clk`` runs at 1.0 GHz and ``mgmt_clk`` at 250 MHz. They are asynchronous,
and no timing relation between them is needed. Every port delay of section 6
counts from the mean arrival of its clock at the block's own registers, not
from the clock port. The chip clock that launches the samples and bins and
captures the interpolated samples and ``freq_word`` must therefore reach the
neighbouring blocks' registers balanced to that arrival. The same holds for
the packet port's host on ``mgmt_clk``. The delivered SDC files set each
port delay against the clock pin of the register nearest that mean, one pin
a delay corner (section 10.2).

The mean arrivals measured by sign-off of run release-1.2.1-3 are given in the
next table. They are taken over the strip's registers, which the top tree
balances to the tiles' registers at SS.

============== ============ ============ ============
Clock          SS (ps)      TT (ps)      FF (ps)
============== ============ ============ ============
``clk``        448          348          292
``mgmt_clk``   90           66           53
============== ============ ============ ============

On the extracted block of the same run, the H-tree delivered ``clk`` to the
tiles' clock pins 263.2 to 267.5 ps after the port at SS (the middle of early
and late arrival, ``build/top/7_3_eco_trim.txt``), and the tile's own tree
has a mean latency of 201.8 ps at SS (the tile's sign-off in run
release-1.2.1-3).

5.2 Tolerance
-------------

The port budgets hold the block's clock uncertainty, 30 ps for setup and
10 ps for hold, and this is the tolerance on the balance. The chip clock at a
neighbouring register must stay within 30 ps of the mean arrival of section
5.1 for setup and within 10 ps for hold, jitter included.

6. Port budgets
===============

The budgets count from the mean arrival of section 5.1, with 5% early and
late derates on cells and nets. Every input is driven by a BUFx4f cell and
every output drives 4 fF. The budgets of both modes are given in the next
table as the external delay that the chip may use, maximum and minimum.

=============================================== ========== ================== ==================
Ports                                           Clock      Functional (ps)    Scan shift (ps)
=============================================== ========== ================== ==================
``adc_*`` (input)                               clk        400, 0             400, 0
``bin_*`` (input)                               clk        500, 0             500, 0
``out_*`` (output)                              clk        450, 0             450, 0
``freq_word`` (output)                          clk        550, 0             550, 0
packet port inputs                              mgmt_clk   2,000, 0           2,000, 0
packet port outputs                             mgmt_clk   2,000, 0           2,000, 0
``scan_in[8:0]``, ``scan_out[8:0]``             clk        100, 0             5,000, 0
``scan_in[9]``, ``scan_out[9]``                 mgmt_clk   100, 0             5,000, 0
``scan_enable`` (input)                         none       held at 0          held at 1
``rst_n``, ``mgmt_rst_n`` (input)               none       1,000 to the       1,000 to the
                                                           synchronizers      synchronizers
=============================================== ========== ================== ==================

The packet port inputs are ``mgmt_in_data``, ``mgmt_in_valid`` and
``mgmt_out_ready``, its outputs ``mgmt_out_data``, ``mgmt_out_valid`` and
``mgmt_in_ready``. In functional mode ``clk`` has a period of 1,000 ps and
``mgmt_clk`` of 4,000 ps. In scan shift both run at 10,000 ps. The scan ports keep a 100 ps
budget in functional mode because the last flip-flop of each chain still
drives ``scan_out``. The resets are bounded to 1,000 ps without clock latency
and their hold is not checked, because they reach only the clear pins of the
reset synchronizers. Paths between ``clk`` and ``mgmt_clk`` inside the block
are bounded to 1,000 ps in the same way.

7. Resets
=========

Both resets are active low, asserted asynchronously and released through
synchronizers in the block. Their requirements are given in the next table.

================ ============================================================
Reset            Requirement
================ ============================================================
``rst_n``        held low for at least 16 ``clk`` cycles and 4 ``mgmt_clk``
                 cycles, with both clocks running. Samples and bins presented
                 at the fifth rising edge of ``clk`` after the release, and
                 later, are processed. In silicon the synchronizer can add
                 one cycle.
``mgmt_rst_n``   held low for at least 16 ``clk`` cycles and 4 ``mgmt_clk``
                 cycles, with both clocks running. The registers and the data
                 path keep running through it.
================ ============================================================

``mgmt_in_ready`` is low while either reset is asserted and rises within 12
``mgmt_clk`` cycles after the later of the two is released. The resets may be
asserted together or alone, in any cycle of a packet transfer.
``mgmt_in_ready`` and ``mgmt_out_valid`` fall as soon as either reset is
asserted, not at an edge of ``mgmt_clk``. Because ``rst_n`` is asynchronous to
``mgmt_clk``, a host that keeps transferring through a core reset must treat
both as asynchronous in the cycle in which ``rst_n`` falls.

8. Packet port
==============

The packet port is a pair of 32-bit valid/ready streams on ``mgmt_clk``
(``mgmt_in_*`` for requests and ``mgmt_out_*`` for responses). A word moves at
a rising edge at which both valid and ready are high, and a sender holds its
word and valid until the word moves. A read request is one header word, a
write request a header and a data word, and every request is answered by a
header and a data word. The port serves one request at a time, in order.
The packet format, the registers and their reset values are given in the
document *rx_timing interface* (sections 3 and 4). The loop starts with the
reset value of GAINS, so a link whose detector gain differs must write its
own gains before ``bin_valid`` is raised.

9. Scan
=======

In scan shift ``scan_enable`` is high and both clocks run at 100 MHz. The
block has ten chains of SDFH scan flip-flops. The cell has only an inverting
output, so each chain inverts its data once per flip-flop, and the expected
pattern follows from the chain's length. The reset synchronizers and the
two-flop crossing synchronizers are on no chain. The chains are listed in the
next table. The lengths follow from the tile (four chains of 508, 509, 509
and 509 flip-flops) and the strip of run release-1.2.1-3. The spare
flip-flops (section 1) are on no chain.

======= ========== ============================== ================
Chain   Clock      Path                           Flip-flops
======= ========== ============================== ================
0       clk        tile chain 0, tiles 7 to 0     4,064
1 to 3  clk        tile chains 1 to 3, tiles 7    4,072 each
                   to 0
4       clk        tile chain 0, tiles 15 to 8    4,064
5 to 7  clk        tile chains 1 to 3, tiles 15   4,072 each
                   to 8
8       clk        strip                          824
9       mgmt_clk   strip                          124
======= ========== ============================== ================

The frequency limit of release 1.1 added 33 flip-flops to chain 8: its
register, the registered frequency word and STATUS.LIMITED. Release 1.2.1
added one, the register of the packet port reset at the crossing. In release 1.2
the strip's chain is stitched by location with them, so the order along the
chain differs from release 1.1's.

Chain i enters at ``scan_in[i]`` and leaves at ``scan_out[i]``. The block holds
33,508 scan flip-flops in all, and a shift
through every chain of the final netlists of run release-1.2.1-3 passed with
no mismatch. Sign-off of that run met setup and hold in the scan shift mode
at every corner.

10. Hand-off views
==================

10.1 Content
------------

``make handoff`` writes the views below into ``build/handoff/``, with a
manifest that gives each file's size, checksum and source. Release 1.2.1's
views were written from the databases and sign-off runs of run
release-1.2.1-3, in which both levels are SIGNOFF PASS, and the views check
passed on them. Every block figure in these notes belongs to run
release-1.2.1-3 unless a section names another. The tile's views are listed in the next
table.

================================================ ============================================= ===============
File (in ``tile/``)                              Built from                                    Signed off
================================================ ============================================= ===============
``rx_timing_tile.lef``                           abstract of the routed tile, used layers      release-1.2.1-3
                                                 blocked whole, M6 straps as supply pins
``rx_timing_tile_{slow,typical,fast}.lib``       timing model of the routed tile with the      release-1.2.1-3
                                                 flow's extraction and propagated clock, at
                                                 SS, TT and FF
``rx_timing_tile.gds``                           the tile's final GDS                          release-1.2.1-3
``rx_timing_tile.v``                             the tile's final netlist                      release-1.2.1-3
``rx_timing_tile_nominal.spef``                  sign-off's extraction of that netlist, the    release-1.2.1-3
                                                 kit's one RC corner
``rx_timing_tile_{func,shift}_{SS,TT,FF}.sdc``   the tile's constraints, one file a mode and   release-1.2.1-3
                                                 delay corner
================================================ ============================================= ===============

The tile's timing views hold no on-chip variation. OpenSTA's
``write_timing_model`` leaves the SDC's 5% derates out of every arc (the tile of run
release-1.2-1 gave the same slow view with and without them), so a check at a
tile input in a top timed on the views misses 5% of the tile's own data and
clock paths, 20 to 30 ps on ``adc_valid``. A top that is timed on the views
must keep that margin on the tiles' inputs, or be timed flat with the
tiles' netlist and SPEF (``make flat-timing``). The views' output arcs are
delays, to which the top's derates apply.

The block's views are listed in the next table.

================================================ ============================================= ================
File (in ``block/``)                             Built from                                    Signed off
================================================ ============================================= ================
``rx_timing.lef``                                abstract of the routed block, used layers     release-1.2.1-3
                                                 blocked whole, M9 mesh as supply pins
``rx_timing.gds``                                the block's final GDS, every cell once, with  release-1.2.1-3
                                                 the sixteen tile instances
``rx_timing.v``                                  the top netlist, which instantiates           release-1.2.1-3
                                                 ``rx_timing_tile`` from the tile's netlist
``rx_timing_nominal.spef``                       sign-off's extraction of the top netlist,     release-1.2.1-3
                                                 the kit's one RC corner
``rx_timing_{func,shift}_{SS,TT,FF}.sdc``        the block's constraints, one file a mode and  release-1.2.1-3
                                                 delay corner
================================================ ============================================= ================

The hand-off stops when a SPEF belongs to another netlist than the delivered
one, when sign-off's three SPEF files of a level differ, when an SDC refers
its port delays to other register pins than sign-off's session of the same
mode and corner, or when the block GDS fails the layout check of section
10.4.

10.2 Constraints
----------------

Each SDC file holds one mode at one delay corner in plain SDC, with no Tcl
variable, procedure or ``source``. It is written by OpenSTA, in OpenROAD as
in sign-off, from the mode's constraints (``constraints/rx_timing_func.sdc``
and its siblings), read as sign-off reads them on the delivered netlist and
SPEF with sign-off's Liberty of that corner, and opens with a ``set_units``
of ps and fF. It holds the
propagated clocks with their uncertainty, the 5% derates, the case analysis
on ``scan_enable``, the drivers and loads, the exceptions of sections 6 and 7
and every port delay.

The port delays count from the mean clock arrival at the registers (section
5.1). Sign-off gives that arrival as the clock pin of the register nearest
the mean, found in each corner's own session, and every port delay of a file
is set against that pin (``-reference_pin``). The pin differs between the
corners, so a file holds at its own corner only, and a chip timed at SS, TT
and FF reads the file of each. Both modes use the same pins. A file gives the
same port slacks with the SPEF read before or after it. The pins of
release 1.2.1 (run release-1.2.1-3) are given in the next table.

============ ============ ====== ====================================================================
Level        Clock        Corner Reference pin
============ ============ ====== ====================================================================
tile         ``clk``      SS     ``g_lane[0].g_tributary[1].u_farrow.horner2[5]$_SDFF_PP0_/CLK``
tile         ``clk``      TT     ``g_lane[0].g_tributary[3].u_farrow.round_negative$_SDFF_PP0_/CLK``
tile         ``clk``      FF     ``g_lane[0].g_tributary[0].u_farrow.horner1[15]$_SDFF_PP0_/CLK``
block        ``clk``      SS     ``u_strip.u_registers.data[11]$_SDFFE_PP0P_/CLK``
block        ``clk``      TT     ``u_strip.u_error_sum.slot[3][61]$_SDFF_PP0_/CLK``
block        ``clk``      FF     ``u_strip.u_error_sum.slot[3][17]$_SDFF_PP0_/CLK``
block        ``mgmt_clk`` SS     ``u_strip.u_packet_port.request_address[2]$_SDFFE_PP0P_/CLK``
block        ``mgmt_clk`` TT     ``u_strip.u_packet_port.request_address[2]$_SDFFE_PP0P_/CLK``
block        ``mgmt_clk`` FF     ``u_strip.u_packet_port.request_address[2]$_SDFFE_PP0P_/CLK``
============ ============ ====== ====================================================================

The block's pins are registers of the strip, since the mean arrival is taken
over the block's own registers and leaves the tiles out. Flat timing takes
the mean over every register, the tiles' included, and its SS reference pin
came 11.4 ps after the block's in run release-1.2-1, so every block input
delay counts from a later edge there.

Sign-off reads the kit's Liberty with its own copies of the sequential cells,
which drop the conditions on the clock gates' clock arcs. With the kit's
files as they are, OpenSTA disables those arcs when ``scan_enable`` is held
at 1, so in scan shift every register behind a clock gate loses its clock,
the tile's reference pins among them, and the port paths of the shift files
are not timed. Scan shift must be timed with the same change to the kit's
clock gates. In functional mode, with ``scan_enable`` held at 0, the arcs
stay enabled.

10.3 Parasitics
---------------

The kit has one set of extraction rules (``rcx_patterns.rules``), a single
model that names no corner. Sign-off extracts each level once with it and
times SS, TT and FF on the same parasitics, so one SPEF a level is delivered
under the name of that nominal RC corner. No other RC corner is derived by
scaling. The combination of views that sign-off timed at each delay corner
is given in the next table.

============ ======================= ======================= ========================= =====================================
Delay corner Kit Liberty             Tile view               Parasitics                Constraints
============ ======================= ======================= ========================= =====================================
SS           ``*_SS_*`` (slow)       ``..._slow.lib``        ``*_nominal.spef``        ``*_func_SS.sdc``, ``*_shift_SS.sdc``
TT           ``*_TT_*`` (typical)    ``..._typical.lib``     ``*_nominal.spef``        ``*_func_TT.sdc``, ``*_shift_TT.sdc``
FF           ``*_FF_*`` (fast)       ``..._fast.lib``        ``*_nominal.spef``        ``*_func_FF.sdc``, ``*_shift_FF.sdc``
============ ======================= ======================= ========================= =====================================

10.4 Layout
-----------

The block GDS defines every cell once and holds each shape of a cell as
often as the cell's source does. The strip's standard cells come from the
kit's cell GDS, the sixteen tile instances are placed as in the block's DEF,
and the tile cell, with every cell under it, equals the tile GDS. The top
flow reads the tile GDS into a layout of its own and copies only the cells
that the block lacks, because the tile GDS repeats the standard cells that
it uses. The kit's cell GDS and the routed DEFs themselves hold some shapes
twice within a cell, and these are kept as they are. Sign-off's DRC and LVS
read this GDS.

10.5 Checks
-----------

``make check-views`` checks the views of both levels. The pins of the LEF,
Liberty and SPEF are checked against the netlist, and each SDC is read by a
plain OpenSTA session with the delivered netlist and SPEF and the Liberty
that sign-off read at its corner (the tile's delivered view at the block).
An SDC fails on any command that is not SDC, any warning or error of the
read, any input or output without a delay, constraints as read that differ
from those of the mode's source file, read with its procedure in OpenROAD as
sign-off reads it, or a port group (a bus or a single port) whose worst
setup or hold slack differs from the source's by more than 0.5 ps. The hand-off itself checks the block GDS
against the tile GDS, the kit's cell GDS and the block's DEF.

10.6 Rebuilding
---------------

The views are rebuilt from a clean checkout in three steps:

1. ``make signoff-tile`` builds the tile to GDS with its views and runs its
   sign-off.
2. ``make signoff-top`` builds the block on that tile, writes the bump plan
   and runs the block's sign-off.
3. ``make handoff`` collects the views, and ``make check-views`` checks
   them.

``make handoff`` reads ``build/tile``, ``build/top`` and the two sign-off
runs by default. ``HANDOFF_TILE``, ``HANDOFF_TOP``,
``HANDOFF_TILE_PARASITICS``, ``HANDOFF_TOP_PARASITICS`` and ``HANDOFF_OUT``
point it at other folders, which are read as they are. Each sign-off
parasitics folder must keep its run's ``timing`` folder beside it, from which
the Liberty files and the reference pins of each session are read.

11. Open items
==============

Release 1.2.1 is signed off: run release-1.2.1-3 gave SIGNOFF PASS at both
levels, and every own check of that run passed. Releases 1.0.1, 1.1 and 1.2
are signed off too (runs closing-2, release-1.0.1, release-1.1-5 and
release-1.2-3). The
weaknesses that integration should know are listed in the next table.

============================ ==============================================
Item                         State
============================ ==============================================
thin slack                   setup +1.31 ps and hold +2.95 ps in the tile
                             (sign-off); hold +2.48 ps at the top
                             (sign-off) and +2.5 ps in flat timing at FF,
                             both from ``mgmt_in_data[9]`` into the packet
                             port's ``request_tag[1]``
views without OCV            a top timed on the tile's views reads its
                             input checks 20 to 30 ps better than flat
                             timing (section 10.1)
SDC per delay corner         the port delays refer to sign-off's reference
                             pin of each corner, so each corner has its own
                             file (section 10.2)
scan shift timing            the shift files time the ports only with
                             clock-gate Liberty that leaves the gates' clock
                             arcs enabled under ``scan_enable`` = 1, as
                             sign-off's copies do (section 10.2)
one RC corner                the kit has one set of extraction rules, so
                             SS and FF were timed on the same nominal
                             parasitics, with no RC spread (section 10.3)
============================ ==============================================
