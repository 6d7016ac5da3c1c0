==========================
rx_timing interface
==========================

1. Overview
===========

rx_timing has three interfaces: the sample streams (ADC samples in, interpolated
samples out, FFT bins in), the frequency word to the ADC clock synthesizer, and
the management packet port. The sample streams and the frequency word are
synchronous to ``clk`` (1.0 GHz). The packet port is synchronous to
``mgmt_clk`` (250 MHz), which is asynchronous to ``clk``. Every port is active
high unless its name ends in ``_n``. Widths in this document are for the
phase width P = 5 and partial-error width E = 16.

Port delays count from the mean arrival of ``clk`` (or ``mgmt_clk``) at the
block's own port registers. The chip clock that launches the ADC samples and
bins and captures the outputs must therefore arrive at the neighbouring blocks
balanced to the clock insertion delay of rx_timing, which is given in the
integration notes.

2. Block ports
==============

2.1 Clocks, resets and test
---------------------------

The clock, reset and scan ports are listed in the next table. They sit on the
north edge of the control strip.

=============== ===== ===== =====================================================
Port            Dir   Bits  Description
=============== ===== ===== =====================================================
``clk``         in    1     core clock, 1.0 GHz
``rst_n``       in    1     core reset, asynchronous assertion
``mgmt_clk``    in    1     packet port clock, 250 MHz
``mgmt_rst_n``  in    1     packet port reset, asynchronous assertion
``scan_enable`` in    1     scan shift enable, 0 in functional operation
``scan_in``     in    10    scan chain inputs
``scan_out``    out   10    scan chain outputs
=============== ===== ===== =====================================================

Chains 0 to 3 pass through tiles 7 down to 0, chains 4 to 7 through tiles 15
down to 8, chain 8 holds the strip's ``clk`` registers and chain 9 its
``mgmt_clk`` registers. Every flip-flop that is not part of a synchronizer is
on a chain. The scan flip-flop of the cell library has an inverting output, so
a chain inverts its data once per flip-flop, and a shift test takes the
expected pattern from the chain's length.

2.2 Sample streams
------------------

The sample ports are listed in the next table. Sample i of a tributary
(i = 0 to 31, earliest first) occupies bits [8i+7:8i] of its bus and is an
8-bit two's complement number. ADC ports sit on the south die edge below the
tile that uses them; interpolated samples and bins sit on the north die edge
above their tile.

================ ===== ===== ======================================================
Port             Dir   Bits  Description
================ ===== ===== ======================================================
``adc_xi``       in    256   ADC samples, tributary XI
``adc_xq``       in    256   ADC samples, tributary XQ
``adc_yi``       in    256   ADC samples, tributary YI
``adc_yq``       in    256   ADC samples, tributary YQ
``adc_valid``    in    1     the 32 samples of every tributary are valid
``out_xi``       out   256   interpolated samples, tributary XI
``out_xq``       out   256   interpolated samples, tributary XQ
``out_yi``       out   256   interpolated samples, tributary YI
``out_yq``       out   256   interpolated samples, tributary YQ
``out_valid``    out   1     the interpolated samples are valid
``bin_xa_i``     in    160   bin a of polarization X, in-phase, 10 bits per tile
``bin_xa_q``     in    160   bin a of polarization X, quadrature
``bin_xb_i``     in    160   bin b of polarization X, in-phase
``bin_xb_q``     in    160   bin b of polarization X, quadrature
``bin_ya_i``     in    160   bin a of polarization Y, in-phase
``bin_ya_q``     in    160   bin a of polarization Y, quadrature
``bin_yb_i``     in    160   bin b of polarization Y, in-phase
``bin_yb_q``     in    160   bin b of polarization Y, quadrature
``bin_valid``    in    16    bit k: the bins of tile k are valid
``freq_word``    out   16    frequency word to the ADC clock synthesizer,
                             limited by FREQ_LIMIT
================ ===== ===== ======================================================

Bins are 10-bit two's complement numbers. The bins of tile k occupy bits
[10k+9:10k] of each ``bin_*`` bus, and their valid bit is ``bin_valid[k]``. The frequency word is a two's complement
number. One LSB raises the ADC sample rate by 2^-26 of its nominal value
(about 0.0149 ppm), so the word spans about +/-488 ppm.

The streams never stall. Samples presented with ``adc_valid`` high at clock
edge t leave on ``out_*`` just after edge t+9, with ``out_valid`` high. The
timing of the loop is given in section 4 of the specification. Bins presented
at edge t change ``freq_word`` just after edge t+9. In release 1.0.1 it
changed just after edge t+8, since the limit's register was added in
release 1.1.

2.3 Management packet port
--------------------------

The packet port is a pair of 32-bit valid/ready streams on ``mgmt_clk``. A word
moves at a rising edge of ``mgmt_clk`` at which both valid and ready are high.
A sender holds its word and valid until the word moves.

================== ===== ===== ===================================================
Port               Dir   Bits  Description
================== ===== ===== ===================================================
``mgmt_in_data``   in    32    request word
``mgmt_in_valid``  in    1     request word is valid
``mgmt_in_ready``  out   1     the port accepts a request word
``mgmt_out_data``  out   32    response word
``mgmt_out_valid`` out   1     response word is valid
``mgmt_out_ready`` in    1     the host accepts a response word
================== ===== ===== ===================================================

3. Packets
==========

A request is a header word, followed by one data word for a write. Every
request is answered by a response of two words, a header and a data word. The
header format is shown in the next table, for requests and responses alike.

======= ========== ==============================================================
Bits    Field      Meaning
======= ========== ==============================================================
31:28   opcode     request: 0x1 write, 0x2 read. Response: 0x9 write done,
                   0xA read data, 0xF error
27:16   reserved   0 in requests and responses, ignored in requests
15:8    tag        chosen by the host, returned unchanged
7:0     address    register address
======= ========== ==============================================================

A request header whose opcode is neither 0x1 nor 0x2 is a one-word request.
It is answered by an error response and has no other effect. A write to an
unknown or read-only address, and a read of an unknown address, are answered
by an error response with no other effect. Every response returns the
request's tag and address. The data word of an error response is 0, of a read
response the register's value, and of a write response the data word as
written, all 32 bits.

The port handles one request at a time. ``mgmt_in_ready`` is low from the edge
at which the last word of a request moves until the edge after the last word
of its response has moved, and high otherwise once both resets are released.
The response header is offered at most 7 ``mgmt_clk`` cycles after the last
word of the request moves. Responses therefore leave in the order of the
requests, and back-to-back requests are served one after the other with no
loss.

4. Registers
============

The registers lie in the ``clk`` domain. A request takes effect, and a read
samples its register, at one ``clk`` edge (the execution edge) between the
arrival of its last word and the departure of its response. Reset values
apply after ``rst_n``. Every register keeps its value through a reset of
``mgmt_rst_n`` alone. Bits that a register's description does not list are
ignored on write and read as 0.

==== ============== ====== ========== ==========================================
Addr Name           Access Reset      Content
==== ============== ====== ========== ==========================================
0x00 ID             RO     0x52540510 block identifier, bits 15:8 are P and
                                      bits 7:0 are E
0x01 CONTROL        RW     0          loop control, see 4.1
0x02 GAINS          RW     0x180C0201 loop gain shifts, see 4.2
0x03 PHASE          RW     0          phase accumulator, bits 23:0,
                                      sign-extended on read
0x04 STATUS         RO     0          loop status, see 4.3
0x05 FREQ           RO     0          frequency word at the port,
                                      sign-extended
0x06 SLIP_COUNT     RO     0          bits 15:0 positive wraps, bits 31:16
                                      negative wraps, each modulo 2^16
0x07 INTEG          RO     0          loop integrator
0x08 FREQ_INTEG     RO     0          frequency integrator, bits 39:8
0x09 FREQ_LIMIT     RW     0x00008000 magnitude limit of the frequency word,
                                      see 4.5
==== ============== ====== ========== ==========================================

FREQ_LIMIT and STATUS.LIMITED were added in release 1.1. Release 1.0.1
answers a read or write of address 0x09 with an error response.

4.1 CONTROL
-----------

The CONTROL bits are listed in the next table. Bits 1 and 2 act at the
execution edge of a write that sets them and read as 0.

=== ==================== ======================================================
Bit Name                 Function
=== ==================== ======================================================
0   FREEZE               1 holds both integrators, the accumulator and the
                         loop's frequency word, which FREQ_LIMIT still limits
1   CLEAR_INTEGRATORS    writing 1 clears the loop and frequency integrators
                         (integ and fint), nothing else
2   CLEAR_COUNTERS       writing 1 clears SLIP_COUNT, STATUS.MISMATCH and
                         STATUS.LIMITED
=== ==================== ======================================================

4.2 GAINS
---------

Every gain is an arithmetic right shift. The fields of GAINS are listed in the
next table. Bits outside the fields read as 0. The reset values lock a
detector whose error sum rises by about 10^5 per sample of timing error, over a loop
delay of up to about 60 cycles from the interpolator output through the
equalizer's FFT back to the accumulator, and pull in a clock offset of up to
50 ppm at a detector slope from 0.7 x 10^5 to 1.4 x 10^5 per sample. A link with another detector gain
sets its own.

======= ====== ===== =========================================================
Bits    Field  Reset Shift applied to
======= ====== ===== =========================================================
3:0     KP     1     error sum, proportional path
12:8    KI     2     error sum, into the loop integrator
20:16   KFP    12    accumulator, proportional part of the frequency word
28:24   KFI    24    frequency integrator, integral part of the frequency word
======= ====== ===== =========================================================

4.3 STATUS
----------

The STATUS bits are listed in the next table.

=== ============ ==============================================================
Bit Name         Meaning
=== ============ ==============================================================
0   UPDATING     the loop filter updated at the last edge (edge t+6 of
                 specification section 4.2): all 16 tiles valid, FREEZE clear
1   MISMATCH     sticky: in some cycle some but not all of the 16 partial
                 errors were valid
2   LIMITED      sticky: in some cycle the loop's frequency word lay beyond
                 +/-L of FREQ_LIMIT, so the word at the port was clipped
=== ============ ==============================================================

The sticky bits are cleared by CONTROL.CLEAR_COUNTERS and by a core reset.

4.4 Requests that meet
----------------------

Requests and the loop can act on one register in the same ``clk`` cycle. The
outcomes are fixed as follows.

* A write to GAINS or CONTROL.FREEZE while the loop updates: the new value
  applies from the first loop-filter update after the execution edge. The
  update at the execution edge itself uses the old value.
* A write to PHASE in a cycle in which the accumulator would take a step: the
  written value is loaded and that step is discarded. A wrap that the step
  would have made is not counted.
* A read of SLIP_COUNT, PHASE, STATUS, INTEG, FREQ_INTEG, FREQ or FREQ_LIMIT
  in a cycle in which the register changes: the read returns the value held
  before that edge.
* CLEAR_COUNTERS in a cycle in which a wrap occurs: the counters read 0 after
  the edge, and that wrap is not counted.
* CLEAR_COUNTERS in a cycle in which the loop's frequency word lies beyond the
  limit: LIMITED reads 0 after the edge and is set again at the next edge if
  the word is still beyond it.
* A write to FREQ_LIMIT while the loop updates: the word at the port is
  limited by the new value from just after the edge that follows the
  execution edge, also while the loop is frozen. The hold decision of the
  frequency integrator and the word loaded at the execution edge use the old
  value.
* CLEAR_INTEGRATORS in a cycle in which an integrator would update: the
  integrator reads 0 after the edge.
* Back-to-back packets: served in order, see section 3.
* A packet that arrives while either reset is asserted or while the port
  leaves reset: ``mgmt_in_ready`` is low and no word moves. A request that
  was partly received when either reset was asserted is discarded, as is its
  response, and the first word accepted after the reset is taken as a header.
  A request whose last word has moved takes effect whole or not at all, and
  its response is discarded.

4.5 FREQ_LIMIT
--------------

FREQ_LIMIT holds the magnitude limit L of the frequency word in bits 15:0,
as an unsigned number. Bits 31:16 are ignored on write and read as 0. The word
at ``freq_word`` and in FREQ is the loop's frequency word clipped to the range
-L to +L, and while the word is held at a limit the frequency integrator skips
every step that would drive it further into that limit. The rule is given edge
by edge in section 4.4 of the specification. The reset value 0x8000, and any
value above it, leaves the word unlimited. L = 0 holds the word at 0. Since
only bits 15:0 are kept, a write of 0x00010000 sets L = 0. The word itself
saturates at 0x7FFF, so L = 0x7FFF limits the negative side only.

5. Release history
==================

This document describes release 1.2.1. The ports and registers of the
releases differ as the next table shows.

======= =====================================================================
Release Difference at the ports
======= =====================================================================
1.0.1   no FREQ_LIMIT and no STATUS.LIMITED, a request to 0x09 is answered
        with an error, ``freq_word`` changes just after edge t+8
1.1     FREQ_LIMIT and STATUS.LIMITED, ``freq_word`` registered once more
        and changing just after edge t+9
1.2     as release 1.1
1.2.1   as release 1.1. A write that meets a packet port reset takes effect
        whole or not at all (section 4.4)
======= =====================================================================

6. Tile ports
=============

Every tile ``rx_timing_tile`` has the ports below. The prefix names the edge on
which the pin sits, in the tile's own frame: ``outer`` is the west edge, which
faces away from the strip and carries the lower lanes, and ``inner`` is the
east edge, which faces the strip.

=============================== ===== ===== ===== ========================================
Port                            Dir   Bits  Edge  Description
=============================== ===== ===== ===== ========================================
``clk``                         in    1     north core clock, pin at mid edge
``scan_enable``                 in    1     north scan shift enable
``scan_in``                     in    4     north tile scan chain inputs
``scan_out``                    out   4     north tile scan chain outputs
``adc_xi`` (and xq, yi, yq)     in    4x16  south samples of lanes 2k (bits 7:0), 2k+1
``adc_valid``                   in    1     south sample valid
``out_xi`` (and xq, yi, yq)     out   4x16  north interpolated samples, as ``adc_*``
``out_valid``                   out   1     north interpolated samples valid
``bin_{x,y}{a,b}_{i,q}``        in    8x10  north the tile's two bin pairs
``bin_valid``                   in    1     north bins valid (bit k of the block's)
``outer_xchg_out``              out   65    west  S stage samples to the outer neighbour
``outer_xchg_early``            out   65    west  A stage samples (early bus)
``outer_xchg_in``               in    65    west  R stage input from the outer neighbour
``outer_ft_in``                 in    65    west  inward sample feedthrough input
``outer_ft_out``                out   65    west  outward sample feedthrough output
``outer_error_in``              in    119   west  error slots 0 to 6 from outer tiles
``outer_phase_out``             out   7     west  phase broadcast, onward to outer tiles
``inner_xchg_out``              out   65    east  S stage samples to the inner neighbour
``inner_xchg_in``               in    65    east  R stage input from the inner neighbour
``inner_ft_out``                out   65    east  inward sample feedthrough output
``inner_ft_in``                 in    65    east  outward sample feedthrough input
``inner_error_out``             out   136   east  error slots 0 to 7, slot 0 the tile's own
``inner_phase_in``              in    7     east  phase broadcast from the strip
=============================== ===== ===== ===== ========================================

An exchange bus (``*_xchg_*`` and ``*_ft_*``, 65 bits) holds lane j (0 the
lower lane of the sending tile, 1 the higher) of tributary t (0 XI, 1 XQ,
2 YI, 3 YQ) at bits [8(4j+t)+7 : 8(4j+t)], and the valid bit of its cycle at
bit 64. An error slot (17 bits) holds the partial error at bits 15:0 and its
valid bit at bit 16. Slot j of ``inner_error_out`` lies at bits
[17j+16:17j]. The phase bus holds m at bits 4:0, the slip bit s at bit 5
(1 for s = -1) and the synchronous core reset at bit 6.

Feedthroughs contain buffers only: ``outer_ft_out`` equals ``inner_ft_in``,
``inner_ft_out`` equals ``outer_ft_in``, ``outer_phase_out`` equals
``inner_phase_in``, and slot j+1 of ``inner_error_out`` equals slot j of
``outer_error_in``.

6.1 Pin alignment
-----------------

All sixteen tiles are one layout, placed R0 west of the strip and MY east of
it, so every east pin lies at the height of the west pin that it meets on the
inner neighbour. The pairs are listed in the next table.

======================== ============================
East pin                 Meets west pin
======================== ============================
``inner_xchg_out[i]``    ``outer_xchg_in[i]``
``inner_xchg_in[i]``     ``outer_xchg_out[i]``
``inner_ft_out[i]``      ``outer_ft_in[i]``
``inner_ft_in[i]``       ``outer_ft_out[i]``
``inner_error_out[i]``   ``outer_error_in[i]`` (i < 119)
``inner_phase_in[i]``    ``outer_phase_out[i]``
======================== ============================

On the west edge, ``outer_xchg_early[i]`` lies beside ``outer_ft_in[i]`` and
``outer_ft_out[i]`` beside ``outer_xchg_in[i]``, so that the end loops of the
row are short stubs. ``inner_error_out`` bits 119 to 135 (slot 7) have no
west partner. East and west pins use M4 and M6, north and south pins M5.
