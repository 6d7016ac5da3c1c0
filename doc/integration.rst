===============================
rx_timing integration notes
===============================

1. Placement in the chip
========================

rx_timing is one row, 988.0 um wide and 110.7 um tall (run record
top-place), placed under the dispersion equalizer. ADC sample ports lie on
its south edge below the tiles that use them, and interpolated samples and
bins lie on its north edge above their tiles, so the neighbouring blocks'
pins should face them column by column. The frequency word, the packet port,
the clocks, the resets and the scan ports lie on the north edge of the
control strip, in the middle of the row. The port order is written by the
flow into ``build/top/3_ports.txt``.

The block routes signals on M1 to M7 and keeps M8 and M9 for its power mesh.
The chip's supply must be fed from bumps of about 50 um pitch per rail over
the block, because the static drop budget at the block level is 2.5% of the
supply, on top of 0.5% inside each tile.

2. Clocks and port timing
=========================

The port delays of the specification (ADC samples 400 ps, bins 500 ps,
interpolated samples 450 ps, frequency word 550 ps, packet port 2.0 ns) count
from the mean arrival of ``clk`` or ``mgmt_clk`` at the block's port
registers, not from the clock pin. The chip clock that launches the samples
and bins and captures the outputs must therefore reach the neighbouring
blocks' registers balanced to the block's clock insertion delay. In the
block of run record top-final-2, at its clock-tree stage, the tiles'
registers are clocked about 480 ps after the ``clk`` pin at SS and 298 ps at
FF, and the strip's registers within 6 ps of them at both corners.
The tolerance on that balance is the 30 ps of setup and
10 ps of hold uncertainty in the budgets.

``mgmt_clk`` is asynchronous to ``clk``. No timing relation between them is
needed.

3. Resets and start-up
======================

Both resets are active low and asserted asynchronously. Each must be held
low for at least 16 cycles of ``clk`` and 4 cycles of ``mgmt_clk``, with both
clocks running. Samples and bins presented at the fifth rising edge of
``clk`` after ``rst_n`` rises are the first processed. ``mgmt_in_ready``
rises within 12 cycles of ``mgmt_clk`` after the later of the two resets is
released. A reset of ``mgmt_rst_n`` alone leaves the registers and the data
path running.

The loop starts with the gains of the GAINS register's reset value, which
lock a detector whose error sum rises by about 10^5 per sample of timing
error. A link with another detector gain writes its own gains before
``bin_valid`` is raised.

4. Test
=======

In shift mode both clocks run at 100 MHz and ``scan_enable`` is high. The
block has ten chains. Chains 0 to 3 run through tiles 7 down to 0, chains 4
to 7 through tiles 15 down to 8, chain 8 holds the strip's ``clk`` registers
and chain 9 its ``mgmt_clk`` registers. The scan flip-flop has an inverting
output, so each chain inverts once per flip-flop. The chain lengths are given
by the flow in ``build/tile/scan_chains.txt`` for the tile.

5. Hand-off views
=================

The tile's abstract, its timing views for the slow, typical and fast corners
and its GDS, the block GDS with the sixteen placed instances, the pin orders
and the power figures are built by the Makefile. At the current state of the
design the views are written from the placed tile with an ideal clock, which
makes them placement estimates; the routed views follow with the clock tree.
