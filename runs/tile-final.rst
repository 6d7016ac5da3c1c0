========================================
Run tile-final: whole tile sign-off runs
========================================

Run 1 was the first whole ``signoff run signoff/rx_timing_tile.toml`` on
the routed tile (commit 94d1015, build of the tile-cts record's third
column through detailed routing, the ECO and fill). Every check ran. The
checks that failed did so only because their pending rows were stale
(``nothing fails under the pending row``), apart from three:

::

    OPEN  slack  fail output_setup/func/SS: -0.003646 ns (at least 0),
                 s_outer_data[0]$_DFF_P_/QN to outer_xchg_out[0]
                 fail setup/func/SS: -0.001537 ns (at least 0),
                 inner_xchg_in[64] to r_inner_valid$_DFF_P_/D
    OPEN  ir     fail drop/VDD: 0.51786 % (at most 0.5), 3.62 mV at output1819 (54.621, 25.65)
                 fail drop/VSS: 0.53643 % (at most 0.5), 3.75 mV at output1819 (54.621, 25.38)
    OPEN  record runs/signoff.csv has no row for rx_timing_tile

The figures that the runs reported are listed in the next table.

============================== ==================== ====================
Figure                         Run 1                Run 2
============================== ==================== ====================
setup WNS, SS                  -3.6 ps (1 endpoint) -0.16 ps (1 endpoint)
hold WNS, FF                   +1.6 ps              +1.3 ps
clock skew                     34.4 ps              29.4 ps
port register skew             15.6 ps              9.4 ps
clock latency, SS              196.8 ps             199.1 ps
line and branch coverage       100%, 100%           100%, 100%
mutants caught                 90%, control 85%     90%, control 85%
placed cells                   28,139               27,810
utilization                    66.9%                66.4%
DRC, router markers            0, 0                 0, 0
power, workload                17.0 mW              16.9 mW
IR drop                        0.536%               0.313%
verdict                        FAIL (stale rows)    FAIL (slack only)
============================== ==================== ====================

The launch miss runs through a hold buffer (BUFx2 RVT, 48 ps at SS) that hold
repair put after the S register, where the 40 ps hold rule leaves the launch
side no slack. The ECO had left hold buffers and port padding alone. It now
tries every cell on a failing path with the next faster flavour, and keeps
the swap only where the hold slack through the cell stays above 2 ps.

The drop peaks at the port buffers along the east edge, around the via
stacks from M2 to M5, where the M5 straps stood 5.4 um apart. They were set
2.7 um apart.

Run 2 (commit c8abc20, the tile rebuilt from its floorplan with those two
changes and ``--record``) passed every check but one:

::

    FAIL  slack  fail output_setup/func/SS: -0.000164 ns (at least 0),
                 early_data[43]$_DFF_P_/QN to outer_xchg_early[43]; 1 of 537 endpoints miss

The path runs from the SDFHx4 early register through a BUFx2 RVT hold buffer,
an inverter and a BUFx2 port buffer. Its hold at FF and its setup at SS are
both within 2 ps, so no flavour swap helps one without breaking the other;
the ECO's own extraction read +0.2 ps on it. The miss stays open in
``signoff/pending`` with its figure. A launch budget a few ps above 140 ps,
or a launch register placed closer to its pin, would close it; the long-path
table has 60 ps to spare.

Run 3 repeated the sign-off on the tile rebuilt from commit 2c73d47 (the
flow's shared stage scripts changed, the tile's steps did not). Every figure
equalled run 2's, and with the miss listed the verdict was SIGNOFF OPEN:
25 checks passed, slack open. This is the tile that the top merges.

Runs 4 to 7: the first change after freeze
==========================================

Run 4 (the tile rebuilt from synthesis) carried the first RTL change after
freeze and two budget changes. The A registers take every cycle without a
clock gate, so that ``adc_valid`` reaches only D pins (run record
top-final). The launch budget rose from 140 to 145 ps, for the 0.16 ps
miss of run 3, and the sample and bin inputs keep 35 ps of hold padding at
FF inside the tile, so that the block can balance its strip to the tiles at
SS (run record top-final-2). Repair inside the incremental global route
stopped on the false edge overflow that the block had met:

::

    [ERROR GRT-0228] Horizontal edge usage exceeds the maximum allowed. (34, 104) usage=65535 limit=3300

The tile now repairs on the first route's parasitics and routes again whole,
as the block does. Sign-off of run 4 then failed on slack and slew:

::

    fail output_setup/func/SS: -0.004765 ns (at least 0), s_outer_data[33]$_DFF_P_/QN to outer_xchg_out[33]; 11 of 537 endpoints miss
    fail hold/func/FF: -0.000767 ns (at least 0), adc_yq[14] to a_data[62]$_DFF_P_/D; 3 of 4081 endpoints miss
    fail slew/func/SS: 46 pins over; worst ...horner1_a0[3]$_SDFF_PP0_/SE 0.3814 ns (at most 0.32)

The ECO had read +0.1 ps on the same launch ports. The port budgets count
from the mean clock arrival, which the SDC takes when it is read, and every
stage read its SDC before any parasitics existed. The same database gave
+0.13 ps with the SDC read before the SPEF and -4.35 ps with it read after,
as sign-off reads it. The clock-tree repair, the global-route repair and the
ECO now read the SDC again once their parasitics are in place. The ECO also
leaves paths from ``scan_enable`` alone, which exist only in the flow's
mode, and swaps the driver of a net over the slew limit to its faster
flavour.

Run 5 (the ECO again on run 4's routing) passed slack, but the widest nets
of the scan enable, 96 loads on one BUFx16f, still broke the slew limit at
347 ps. Run 6 (repair from the clock tree on) kept a 20% slew margin in the
global-route repair, which did not split them (359 ps), and one sample input
missed hold by 0.19 ps, where every cell on the path was already RVT.
Run 7 (repair from the clock tree on) bounds the fanout at 32 in the
global-route repair, which split 70 nets with 89 buffers, and repairs hold
there to 8 ps. The ECO then read setup -11.7 ps and hold -4.7 ps and made 53
swaps. The whole sign-off run with ``--record`` gave SIGNOFF PASS:

::

    SIGNOFF PASS rx_timing_tile: 26 passed; not applicable: frozen, macros, antenna, rebuilt, levels, goals, faults, record

Its figures and those of run 3 are compared in the next table.

============================== ==================== ====================
Figure                         Run 3                Run 7
============================== ==================== ====================
setup WNS, SS                  -0.16 ps             +0.42 ps
hold WNS, FF                   +1.3 ps              +0.07 ps
clock skew                     29.4 ps              33.2 ps
port register skew             9.4 ps               9.4 ps
clock latency, SS              199.1 ps             200.0 ps
line and branch coverage       100%, 100%           100%, 100%
mutants caught                 90%, control 85%     90%, control 85%
placed cells                   27,810               28,874
utilization                    66.4%                67.9%
DRC, router markers            0, 0                 0, 0
power, workload                16.9 mW              17.3 mW
IR drop                        0.313%               0.199%
verdict                        OPEN (slack)         PASS
============================== ==================== ====================

Both slacks are thin. The ECO swaps until 3 ps remain by its own
extraction, but it ran out of swaps at 0.1 ps of setup and 0.0 ps of hold,
because the worst hold paths of the sample inputs run through cells that are
already RVT. Sign-off read within 0.5 ps of the ECO in runs 5 to 7. This is the tile that the block of run top-final-2 merges.


Run 8: gated subtrees balanced at placement
===========================================

In run tile-final 7 the tile's registers arrive between 194.8 and 230.2 ps
at SS (late, from the clock port with its driving cell), a spread of 35.4 ps,
and flat timing of the block reads 63.4 ps of skew in a tile against the
55 ps target. Grouped by the clock gate in front of them, the registers
show that the tree builder balanced each gate's subtree on its own:

========================== ========== ================ ================
Registers behind           Registers  Run 7 (ps)       Run 8 (ps)
========================== ========== ================ ================
stage gate 4               88         194.8 to 203.4   213.5 to 221.4
stage gate 3               144        204.3 to 214.3   224.1 to 233.2
stage gates 0 to 2         903        209.6 to 230.2   209.6 to 231.1
S and R gates              384        209.3 to 221.3   207.2 to 219.1
ungated                    168        210.1 to 223.9   195.5 to 207.8
all                        2,035      194.8 to 230.2   195.5 to 233.2
========================== ========== ================ ================

Run 8 put a buffer in front of a gate's clock pin while the earliest
register lay behind that gate and the spread narrowed, judged on placement
parasitics right after the tree was built. Two SLVT BUFx2 went in, before
stage gates 4 and 3, and the spread on placement parasitics fell from 31.8
to 24.0 ps (``build/tile/4_1_balance.txt``). On the routed tile the
ungated registers came about 15 ps earlier than in run 7, and stage gate 3
overshot, so the spread grew to 37.7 ps. The view states 160.9 to 204.0 ps
against 156.6 to 201.7 ps, and the ECO ended at -1.5 ps of setup:

::

    before  setup   -15.3 ps  hold    -3.2 ps
    after   setup    -1.5 ps  hold     1.0 ps  swaps 75

Placement parasitics do not carry a gate's subtree latency to the routed
tile within the 10 ps that the balance needs. The change was dropped and
the block stays on the tile of run 7. A balance of the same kind belongs on
the routed tile, by same-footprint flavour swaps of the tree's buffers as
the block's branch trim does, ahead of the ECO. That has not been run.


Run 9: clock tree trimmed on the routed tile
============================================

Run 9 trimmed the routed tree in the ECO, before its timing swaps, on the
extracted tile (``flow/tile/clock_trim.tcl`` of commit 65b5688). Each step
tried the faster flavour of every tree cell on the way to the three latest
registers and the slower flavour of every one on the way to the three
earliest, and kept the swap that lowered the spread plus the distance
between the outer twentieths most. Routing was the same as in run 7 (same
arrivals before the trim), and the registers' late arrivals at SS, counted
from the clock port without its driving cell, narrowed as follows:

::

    before  spread  33.2 ps  179.4 to 212.6 ps
    swap clkbuf_0_g_lane\[0\].g_tributary\[0\].u_farrow.round_clk to BUFx12f_ASAP7_75t_R    spread  25.1 ps
    swap clkbuf_leaf_2_clk                                  to BUFx8_ASAP7_75t_SL     spread  22.1 ps
    ...
    after   spread  11.7 ps  193.2 to 204.9 ps

The run took four passes of the ECO stage, as the next table shows. The
first pass listed the ECO's swaps against the masters it read after the
trim, so the applied database lacked the trim (fixed for both levels in
commit 5181330). In the second the trim took three buffers of the S
registers' subtree to RVT, and the launch ports missed their budget. The
third and fourth left the S and R subtrees alone, and the fourth read the
SDC again after the trim.

====== =============================== ========== ============== =================================
Pass   Trim                            ECO setup  View, slow     Sign-off
====== =============================== ========== ============== =================================
1      17 swaps, not applied           +0.2 ps    156.6, 201.7   as run 7 (PASS)
2      17 swaps, 11.7 ps               +0.2 ps    169.5, 195.2   output setup -0.17 ps, 1 endpoint
3      13 swaps, S and R kept, 12.4 ps +0.1 ps    169.1, 195.2   output setup -0.72 ps, 4 endpoints
4      as 3, SDC read after the trim   +0.1 ps    not read       output setup -0.72 ps, 4 endpoints
====== =============================== ========== ============== =================================

::

    fail output_setup/func/SS: -0.000718 ns (at least 0), s_outer_data[14]$_DFF_P_/QN to outer_xchg_out[14]; 4 of 537 endpoints miss, by 0.001529 ns in all

The launch budget counts from the mean clock arrival at the port
registers, and the trim moves the root's buffers, which every port
register shares with the rest. The ECO's own session read +0.1 ps on the
same ports, so it made no swap there, and sign-off read 0.8 ps less. In run
7 the two differed by 0.3 ps the other way. The trim was therefore taken
out of the flow again, and the block stays on the tile of run 7. The
trim's gain is real (the view's spread falls from 45 to 26 ps), and its
next form needs a guard on the port slack as sign-off computes it, or a
margin of about 1 ps on the launch ports in the ECO.


Run 10: trim guarded at the port registers
==========================================

Run 10 ran the ECO again on the routing of run 7 with the trim back in,
under two guards. Every register next to a port (560 of the 2,035, found by
tracing each port through logic to the first register) must keep its
arrival within 0.3 ps, and the mean arrival of all registers may move later
by up to 1.5 ps but never earlier. Sign-off's port budgets count from that
mean, and in run 9 the trim had pulled it earlier by moving the root's
delay buffers. The three earliest and latest registers that a swap may move
are now taken among the registers away from the ports. The trim record
(``build/tile/5_3_eco_trim.txt``) reads:

::

    port registers 560 of 2035, mean 200.0 ps
    before  spread  33.2 ps  179.4 to 212.6 ps
    swap clkbuf_0_g_lane\[0\].g_tributary\[0\].u_farrow.round_clk to BUFx12f_ASAP7_75t_R    spread  25.1 ps  mean +0.35 ps
    swap clkbuf_leaf_14_g_lane\[0\].g_tributary\[0\].u_farrow.horner2_clk to BUFx8_ASAP7_75t_SL     spread  22.1 ps  mean +0.28 ps
    swap g_stage_gate\[4\].u_gate.u_cell                    to ICGx2_ASAP7_75t_R      spread  21.7 ps  mean +0.61 ps
    swap clkbuf_0_g_lane\[0\].g_tributary\[0\].u_farrow.horner0_clk to BUFx12f_ASAP7_75t_R    spread  17.0 ps  mean +1.19 ps
    ...
    after   spread  17.0 ps  192.5 to 209.5 ps
    port registers moved at most 0.00 ps, mean moved +0.52 ps

The ECO then read setup -11.1 ps and hold -4.6 ps, and 60 swaps took them to
+0.8 and +0.1 ps. The whole sign-off run (``--out`` of its own, in a copy of
the tree without the locked limits beside it, so ``lock`` was not
applicable) gave SIGNOFF PASS:

::

    SIGNOFF PASS rx_timing_tile: 27 passed; not applicable: lock, frozen, macros, antenna, rebuilt, levels, faults

The next table compares it with run 7.

============================== ==================== ====================
Figure                         Run 7                Run 10
============================== ==================== ====================
setup WNS, SS                  +0.42 ps             +1.47 ps
worst launch port, SS          +0.42 ps             +1.47 ps
worst capture port, SS         +5.2 ps              +4.1 ps
hold WNS, FF                   +0.07 ps             +0.28 ps
port register skew, SS         9.4 ps               8.9 ps
registers' spread, SS          33.2 ps              17.0 ps
view, slow (min, max)          156.6, 201.7 ps      169.0, 199.5 ps
============================== ==================== ====================

The launch ports gained 1.05 ps, as the mean moved later by 0.52 ps, and
the capture ports paid 1.1 ps of their margin for it. The flow keeps the
trim, and the closing run rebuilds the tile and the block on it.
