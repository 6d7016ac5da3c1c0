=======================================
Run tile-final: whole tile sign-off runs
=======================================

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
