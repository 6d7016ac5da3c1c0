=========================
rx_timing design review
=========================

1. Findings
===========

The plan was worked through with concrete cases before design work: area and
pin counts against the floorplan, timing budgets across boundaries and
corners, the clock and power plans, and the design's own hazards. A second
pass over the plan added cases D10 to D13. Every case below failed on the plan
as first written, and the specification was corrected for each. The next table
gives the failing case, its severity, the fix and the test or run that covers
it.

==== ====================== ======== ============================================ ============================================ ========================================
ID   Title                  Severity Failing case                                 Fix                                          Covered by
==== ====================== ======== ============================================ ============================================ ========================================
D1   East end loop takes    serious  With both row ends looping the S bus, tile   Both ends loop the early bus, and B1 reverse bench run workload, every lane against
     the wrong bus                   7's inner R holds lanes 16 and 17 of the     gets a strip register, so it counts two      the model in every cycle, and its link
                                     wrong cycle, so lanes 14 and 15 fail every   registers like a normal link.                check of at least 100 cycles at s = 0
                                     cycle.                                                                                    and 100 at s = -1 with m above 0 (lanes
                                                                                                                               14 to 17 and 30 to 1); cases wrap_up and
                                                                                                                               wrap_down
D2   Nothing centres the    serious  At a 20 ppm offset a frequency word from the The frequency word is formed from the phase  bench run lock, PHASE read as +0.95
     accumulator                     error integrator leaves a phase ramp and a   word, so lock drives the accumulator and the before the bins turn valid, acquisition
                                     two-sample slip every few thousand cycles.   loop integrator to zero (see D10).           check, SLIP_COUNT unchanged from
                                                                                                                               acquisition to the end, FREQ and final
                                                                                                                               timing error checks; model/loop_study.py
D3   Clock gating defeats   serious  A reset held during idle reaches no gated    Every gate enable includes the reset. The    bench run idle, core reset held while
     the reset                       register, and on wake-up stale errors reach  error path to the integrator is ungated and  idle after random traffic and loop
                                     the integrator.                              carries 0 while invalid.                     state, out_* and every register at reset
                                                                                                                               values, wake-up against the model; runs
                                                                                                                               core_reset and both_resets; four-state
                                                                                                                               reset check
D4   Long-path table short  serious  B2 next with real clock-to-Q, OCV and skew   Edge-local early and S registers, LVT port   placed tile timing of the feedthrough
     by 200 ps                       sums to about 970 ps, or 1,035 ps with RVT   flip-flops and feedthrough buffers, 60 ps    crossing, flat timing of the long links
                                     flip-flops and small port buffers.           per crossing, and a table rebuilt with OCV.
D5   Tile skew limit leaves serious  A tile at its 80 ps limit plus 40 ps of OCV  Design targets of 55 ps within a tile and 10 skew script on flat timing at SS
     no room                         between the end tiles exceeds the 100 ps     ps between H-tree leaves.
                                     block limit before any tree mismatch.
D6   IR drop split on the   serious  The top mesh with one source per bump drops  Split as 0.5% in the tile and 2.5% at the    ir at both levels
     wrong level                     about 2.1%, over a 2% top share.             top, with the bumps as several points under
                                                                                  each pad.
D7   Burst edges read       minor    In the first valid cycle lane 0 reads the    Samples of invalid cycles read as 0, and     bench run bursts, at least 20
     outside the burst               previous burst's lanes 30 and 31.            valid bits come from ungated registers.      single-cycle and 20 longer bursts with
                                                                                                                               garbage in invalid cycles, every lane
                                                                                                                               against the model; case bursts
D8   Neighbour hold margin  minor    An S to R link has about 62 ps of minimum    25 ps between neighbours, and at least 40 ps hold at FF on every tile link in flat
     below the allowed skew          delay at FF, which covers only 28 ps of      of minimum internal delay on each S and R    timing
                                     clock difference.                            port.
D9   Strip leaves reset     minor    A mid-traffic core reset clears the B2 strip The strip's control resets from the          bench run core_reset, five core resets
     before the tiles                register two cycles before the tiles, so     broadcast stage, and its link registers have alone in traffic, the sample of the
                                     lanes 0 and 1 take zeros while valid.        no reset.                                    fifth edge scored and the waiting access
                                                                                                                               moved at the first ready edge after each
D10  Frequency loop from an serious  With the frequency word an integral of the   The frequency word is a proportional plus    bench run lock with the ADC rate
     integral alone                  phase word alone, the loop holds two         integral term of the phase word (KFP and     following freq_word, model/loop_study.py
                                     integrators with no damping and oscillates   KFI).                                        with the integral-only loop
                                     until the accumulator wraps.
D11  No valid bit reaches   serious  The error slots had no valid bit, so with a  Each slot carries its valid bit (17 bits).   bench runs idle and bursts, case bursts
     the strip                       dark line the strip sees zeros while the     The loop updates only when all 16 are set    with some tiles valid
                                     integrator keeps the accumulator ramping     and holds otherwise.
                                     until it wraps.
D12  Port budgets have no   serious  From the clk pin, freq_word takes 400 ps of  Port delays count from the mean clock        sign-off timing with at_mean_arrival,
     reference edge                  insertion, the launch and 550 ps, over the   arrival at the port registers, and the chip  insertion delay in the integration notes
                                     period, and every input needs hold padding.  clock must be balanced to it.
D13  A single-domain reset  minor    A core reset alone in mid-packet left the    Either reset clears both sides of the        bench runs core_reset, mgmt_reset and
     splits a packet                 packet side sending a payload that the core  crossing, ready stays low until both are out both_resets
                                     side took as a header.                       of reset, and partial packets are discarded.
==== ====================== ======== ============================================ ============================================ ========================================

2. Mutants that no port shows
=============================

The mutants below survived the sign-off command's mutant draws after the
bench had been given a test for each. The draws were last run on the RTL of
release 1.2.1, which holds the crossing hold assertions, in both sign-off
runs of run release-1.2.1-3. The block caught 30 of 30 mutants of
its general draw and 18 of 20 of its control draw, with control mutants 93
and 102 surviving. The tile caught 27 of 30 and 18 of 20, with general
mutants 7, 10 and 29 and control mutants 102 and 111 surviving. These are
the same survivors as before, each of them listed below.

Every survivor was traced through the RTL against the specification. M2 to
M7 change no value at a port of the block, so no test of the block can
catch them. M1 changes no port value in a zero-delay simulation either, but
it breaks the hold rule of the packet crossing, which an assertion in the
RTL checks in every bench run. The mutant runs read the RTL without its
assertions, so M1 survives them. The RTL is unchanged, and no proof was
run. The survivors are listed in the next table in the form of the findings
above.

==== ====================== ======== ============================================ ============================================ ========================================
ID   Title                  Severity Failing case                                 Fix                                          Covered by
==== ====================== ======== ============================================ ============================================ ========================================
M1   Response data reloaded serious  Block control mutant 102: execute inverted   None needed. The RTL holds the word. No port make crossing-assertions-fail (patch
     while acknowledged              as the load condition of response_data. The  value differs in a zero-delay simulation,    response_data_reload, idle run stops on
                                     word loads at every clk edge but the         because the port takes the word eight or     response_held); all twelve bench runs
                                     execution edge, so it changes while          more clk edges after the execution edge,     stop on it on a copy with the change;
                                     acknowledge_level is high and the packet     when it holds a value that the interface     rx_timing testbench, sections 6 and 7
                                     port samples it on mgmt_clk as it changes.   allows. The assertion response_held fails on
                                                                                  the change, but the mutant runs read the RTL
                                                                                  without assertions, so the mutant survives.
                                                                                  RTL unchanged.
M2   Tile 11's valid        none     Block control mutant 93: the clear of        None needed. The block takes out_valid from  bench runs core_reset and resets;
     pipeline kept in reset          stage_valid lost in tile 11 alone. Only that tile 0 and leaves the pin of the other tiles rx_timing testbench, section 6
                                     tile's out_valid differs, for the first      open, and the data stages clear through
                                     edges of a reset.                            their gate enables.
M3   Outward feedthrough    none     Tile general mutant 7, in all 16 tiles: bit  None needed. B2 previous and B1 forward each bench run exchange, every bit of the
     bit inverted                    51 of the outward feedthrough inverted.      cross exactly eight tiles, so the bit is     link lanes reaches a scored output;
                                                                                  inverted eight times and arrives unchanged.  rx_timing testbench, section 6
M4   Invalid error slot not none     Tile general mutant 10: an invalid error     None needed. The loop adds the error sum     bench runs bursts and resets with
     zero                            slot carries 512 with its valid bit low.     only when all 16 valid bits are set, so an   partial tile masks; rx_timing testbench,
                                                                                  invalid slot reaches no register that a port section 6
                                                                                  shows.
M5   Outer S valid stuck at none     Tile general mutant 29: s_outer_valid stuck  None needed. It reaches only the outer       bench runs bursts and exchange;
     1                               at 1 in every tile.                          neighbour's inner receive valid, which       rx_timing testbench, section 6
                                                                                  equals that tile's centre valid whenever its
                                                                                  window loads.
M6   Centre S valid kept    none     Tile control mutant 102: the reset lost as   None needed. The register clears at the      bench runs core_reset, both_resets and
     for one reset edge              the clear of s_centre_valid.                 second reset edge and both its loads include resets; rx_timing testbench, section 6
                                                                                  the reset. The tile's reset lasts at least
                                                                                  two edges for any pulse on rst_n.
M7   S gate enable without  none     Tile control mutant 111: the reset lost from None needed at the ports. Every reader masks bench runs resets and idle; the S
     the reset                       the S stage's gate enable, so a reset leaves S data with the valid bit that loads with    registers themselves are not checked;
                                     the S data registers holding samples.        them, so stale samples reach a window only   rx_timing testbench, section 6
                                                                                  as zeros.
==== ====================== ======== ============================================ ============================================ ========================================

3. Frequency limit
==================

The frequency limit of release 1.1 was worked through before its RTL was
written, from the requirements and the changed specification alone: limits
of 0 and of the full range, a write of FREQ_LIMIT in the cycle of an update,
FREEZE and CLEAR_INTEGRATORS together with a limit, and the integrator's
saturation at 40 bits. A cycle model of the text was run on directed and
random cases, and the clipped port path was synthesized alone as a timing
estimate. The faults found are listed in the next table, and the
specification and interface were corrected for each.

==== ====================== ======== ============================================ ============================================ ========================================
ID   Title                  Severity Failing case                                 Fix                                          Covered by
==== ====================== ======== ============================================ ============================================ ========================================
L1   Clip in front of the   serious  A comparison and a multiplexer between the   The clipped word is registered, so the port  sign-off setup of freq_word in func mode
     port misses the output          freq register and freq_word took 462.6 ps of follows the freq register by one cycle (edge at every corner; the bench compares
     budget                          the 450 ps that the 550 ps output budget     t+9). The latency is stated in the interface freq_word with the model in every cycle
                                     leaves, before wires and derates. The ECO    and the integration notes.
                                     trial at global routing read -296 ps.
L2   Hold decision one      moderate L = 3000, KFP 31, KFI 0, acc -2560: the hold The lag is stated with its bound of one acc   model checks in model/test_model.py;
     update late                     decision reads the freq of the previous      step, 2^(23-KFI) LSB of the word, below 1    cases limit_mid, limit_zero, limit_top
                                     update, so the integrator takes one step     LSB at the reset KFI. Deciding on the new    bit-exact against the model
                                     into the limit and the word leaves it one    freq would put the comparison behind the
                                     update late, against text that said no step  word's adder, which has no time left.
                                     is taken.
L3   FREEZE said to hold    moderate FREEZE set, word 1000, FREQ_LIMIT written    FREEZE holds the freq register, and the word bench limit test (lock run), frozen-word
     the port word                   100: the limit section changes the word, the at the port still follows FREQ_LIMIT         step with FREQ_LIMIT writes
                                     CONTROL table said it holds.                 (interface 4.1, specification 4.4 and 5).
L4   Chain 8 length stale   moderate The limit adds flip-flops to the strip, and  Chain lengths of release 1.1 are given from  own scan shift check on the ECO netlist
                                     a shift test taken from the text expects the the ECO's stitch record.
                                     old length of chain 8.
L5   LIMITED at exactly     moderate L = 100 and freq = 100: "held at the limit"  LIMITED is set only where freq lies beyond   bench limit test, word exactly at +/-L
     the limit                       reads 1, freq > L reads 0.                   +/-L, in both documents.                     and one LSB beyond
L6   STATUS read at a       minor    A STATUS read whose execution edge sets      STATUS and FREQ_LIMIT join the list of reads bench limit test, every read against
     changing edge                   LIMITED was not in the list of reads that    that return the value before the edge.       the model's candidates for its edge
                                     return the value before the edge.
L7   L = 0x7FFF acts on     minor    freq saturates at 32767, which is never      Stated: a limit on both sides must be        case limit_top
     one side                        above 0x7FFF, so only the negative side is   0x7FFE or less.
                                     clipped and held.
L8   A read that cannot     minor    A FREQ read at the execution edge of a       The clause was removed.                      none needed
     meet the write                  FREQ_LIMIT write: the port serves one
                                     request at a time.
==== ====================== ======== ============================================ ============================================ ========================================

4. Spare cells
==============

The spare plan of the specification (section 7.3) was reviewed before the
layout by one reader who had no part in it and was given the requirements
and the changed specification. The reader worked through a fix at each
level's far corners, the utilization, the tight paths, the clock trees,
scan and the four-state check, from the plan, the cell library and the flow
settings. No placed database with spares existed then, so nothing was run.
The faults found are listed in the next table, and the plan was corrected
for each before the layout.

==== ====================== ======== ============================================ ============================================ ========================================
ID   Title                  Severity Failing case                                 Fix                                          Covered by
==== ====================== ======== ============================================ ============================================ ========================================
S1   Interpolator fixes are serious  The rounding and saturation logic is         Every tile cluster holds two XOR2, two AO22, check_spares.tcl counts each cluster's
     eight copies                    repeated in each of the tile's eight         four inverters and two flip-flops, 18 of     cells by type on the placed and the
                                     interpolators, so a one-bit fix needs its    each such type in the tile, and the plan     final tile
                                     gates eight times. Nine XOR2 and nine AO22   states one interpolator fix of up to two
                                     left no room for it.                         gates and one flip-flop a copy.
S2   A two-flip-flop fix    serious  With one flip-flop a cluster, the second     Two flip-flops in every tile and strip       check_spares.tcl measures the reach to
     leaves the reach                flip-flop of a fix at a core corner lay 50   cluster, and the reach is measured to the    the second-nearest flip-flop at every
                                     to 63 um away, over the 40 um bound.         second-nearest flip-flop.                    sample point of the core
S3   Strip flip-flops on    moderate The packet port's cluster held only          The packet port's cluster holds two clk and  check_spares.tcl checks each spare
     the wrong clock                 mgmt_clk flip-flops, so a clk fix in its     two mgmt_clk flip-flops, and the reach of    flip-flop's clock source and the reach
                                     quarter of the strip reached the next clk    the mgmt_clk pair is measured to every       of each clock's pair
                                     spare 39 to 63 um away.                      mgmt_clk register.
S4   Scan checks pass a     moderate The scan checks skipped every cell named     A spare flip-flop is passed off the chains   check-floorplan and the scan shift
     used spare                      spare, so a spare that a fix had wired into  only while its output drives nothing.        check on the placed and final databases
                                     logic would stay off the chains unseen.
S5   One flip-flop type for moderate The tile's port registers are SDFHx4, 17.6   Port registers, reset synchronizers and      the plan's scope (specification, section
     every register                  ps faster than SDFHx1 against 1.5 ps of      feedthroughs are stated as outside the       7.3); no test
                                     slack; the reset synchronizers have an       spares' reach; the gated-stage hold
                                     asynchronous reset; a register in a gated    multiplexer is counted in the clusters.
                                     stage needs a hold multiplexer.
S6   Cells that serve no    moderate The requirements ask that every cell serve   The plan states that the spares are the      none needed
     function                        the function, and the plan gave no reason    only cells that serve none until a fix uses
                                     for 2,000 that do not.                       them, for a metal-only fix.
S7   Reach to the point,    minor    The bounds were measured to the cluster's    The cells are centred on the point, and the  check_spares.tcl measures to the cells'
     not to the cells                point; the cells spread up to 4 um from it,  bounds include their spread: 42 um in the    own places
                                     so an AO22 lay 40.5 um from a corner.        tile, 40 in the strip, 52 in the bands.
S8   Clock load figures     minor    The strip's spares are 0.8% and 1.6% of its  Figures corrected; the spares count as       flat timing skew and idle power in the
     wrong                           trees' sinks, not under 0.5%, and the plan   registers in the trim, the balance, the mean release run
                                     did not say whether the trim and balance     arrival and the skew.
                                     count them.
S9   No rule for the tight  minor    The loop filter's cluster lands at the       The placement log gives the worst setup      placement logs of both levels; sign-off
     paths                           centroid of the freq path's registers, where slack before and after the spares, and the   timing
                                     the block had 0.95 ps of setup slack.        setup repair after the tree takes up the
                                                                                  move.
==== ====================== ======== ============================================ ============================================ ========================================
