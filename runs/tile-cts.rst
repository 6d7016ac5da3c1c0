=====================================
Run tile-cts: first tile clock tree
=====================================

The tile's clock tree was built by the tree builder from the north-edge
clock pin, with LVT buffers (BUFx12f root, BUFx4f to BUFx12f below), sink
clusters of 20 within 30 um, and the clock wires estimated as M5. Hold
padding moved from placement to after the tree, where it can see the real
arrival at each port register. Timing is at SS for setup and FF for hold,
with 5% OCV and placement parasitics.

The tree gave 54 ps of skew between registers at SS (170.5 to 224.3 ps,
mean 210.3 ps) and 33 ps at FF (99.6 to 132.8 ps, mean 123.9 ps), within
the 55 ps design target. The tool's own report measures to the clock gates
too:

::

    Clock clk
     233.64 source latency stage_valid[2]$_SDFF_PP0_/CLK ^
     -87.25 target latency g_stage_gate[3].u_gate.u_cell/CLK ^
     176.38 setup skew

With the port budgets of the first table (115 ps launch, 95 ps capture),
setup missed by 101.6 ps on 875 endpoints before repair. Every miss that
repair left lay on the capture ports:

::

    r_outer_data[37]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1138.07 1249.64 -111.57 (VIOLATED)
    phase_register[2]$_DFF_P_/D (SDFHx1_ASAP7_75t_L) 1155.20 1264.28 -109.07 (VIOLATED)

A port delay counts from the mean arrival, which the timer takes as an input
delay with no common clock path, so the full 5% OCV of both clock paths is
charged: about 21 ps at SS and 12 ps at FF. The R registers also sit on the
r_clk branch, whose wires reach both tile edges from one gate near the
middle. Without derates they are clocked 24 ps before the mean at SS and
4 ps after it at FF. The 40 ps hold rule then needs about 65 ps of minimum
delay at FF between pin and register, five SLVT BUFx4 pads, which take about
130 ps at SS.

The fix set the tile's launch budget to 140 ps and its capture budget to
220 ps, with each end's clock OCV inside it (specification section 8.2; the
long-path total is 940 of 1,000 ps, and the crossings measure about 15 ps
under their 60 ps budget each).

================================ ============ ============ ============
Figure                           115 / 95     140 / 130    140 / 220
================================ ============ ============ ============
setup WNS after repair, SS (ps)  -111.6       -82.7        -14.8
hold WNS after repair, FF (ps)   +1.3         +1.1         +2.2
capture pads                     263 (+411)   605          687
hold buffers                     642          735          1
================================ ============ ============ ============

In the first column the 411 pads from placement were still in place, and
hold repair after the tree added 642 more buffers. The last column is the
database that went on to global routing, where repair on the routed wire
lengths reached -4.2 ps setup and +0.8 ps hold with no overflow.

Left open: a gate for each edge's receive registers would shorten the r_clk
wires and bring their arrival nearer the mean at both corners.
