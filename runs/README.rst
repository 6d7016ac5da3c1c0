========
Runs
========

The next table lists every run that decided something, newest last. Slack is
in ps at SS for setup and at FF for hold, with 5% OCV derates and an ideal
clock until a clock tree exists. Figures of the tile-final runs are the
sign-off command's own. Area is the cell area without taps. Overflow
and DRC are given once a run reaches global and detailed routing.

============ =========== ========= ========= ========= ========== ====== ============ =========================================
Run          Stage       WNS (ps)  TNS (ps)  Hold (ps) Overflow   DRC    Area (um2)   Decided
============ =========== ========= ========= ========= ========== ====== ============ =========================================
synth-p      synthesis   n/a       n/a       n/a       n/a        n/a    3,740, 3,050 P = 5 from the cell counts
tile-place 1 placement   -104.4    -4,373    -25.7     n/a        n/a    4,176        P = 6 Horner paths too slow with ABC speed
                                                                                      script, moved to ABC_AREA = 1
tile-place 2 placement   -20.7     -1,913    -25.6     n/a        n/a    3,423        capture ports miss setup and hold together
tile-place 3 placement   -23.6     -2,826    -0.4      n/a        n/a    3,370        95 ps capture budget, hold pads, M6
                                                                                      feedthroughs
top-place    placement   -59.0     -828      +2.9      n/a        n/a    859 (strip)  folded floorplan, fenced strip
top-place 2  placement   +7.3      0         +9.8      n/a        n/a    strip, SLVT  repair on both corners, scan ports 100 ps
                                                                                      in func mode
tile-cts 1   clock tree  -111.6    not read  +1.3      n/a        n/a    n/a          tree built; capture ports miss with the
                                                                                      115 / 95 ps budgets
tile-cts 2   clock tree  -82.7     not read  +1.1      n/a        n/a    n/a          hold pads after the tree only; 140 / 130
tile-cts 3   global      -4.2      not read  +0.8      0          n/a    n/a          140 / 220 ps budgets with clock OCV
             route
tile-final 1 route, ECO  -3.6      -3.6      +1.6      0          0      3,506        every check ran; slack and IR (0.536%)
                                                                                      open, M5 straps halved
tile-final 2 route, ECO  -0.2      -0.2      +1.3      0          0      3,479        IR passes; one launch port misses by
                                                                                      0.16 ps
top-final    placement   -2.1      not read  -5.4      n/a        n/a    strip, SLVT  scan chains 8 and 9, hold left for the trees
top-final    trees, ECO  +3.1      not read  -17.5     0          274    strip, SLVT  H-tree leaves 52.7 ps apart; M5 markers
                                                                                      at tile edges; hold at FF on the inputs
tile-final 4 route, ECO  -4.8      -24.7     -0.8      0          0      n/a          A registers ungated, 145 ps launch, 35 ps
                                                                                      input padding; SDC read before parasitics
tile-final 5 ECO         pass      0         pass      0          0      n/a          ECO reads its SDC after extraction; scan
                                                                                      enable slew 347 ps
tile-final 6 route, ECO  pass      0         -0.19     0          0      n/a          SDC after parasitics in every repair;
                                                                                      slew still over on 96-load nets
tile-final 7 route, ECO  +0.42     0         +0.07     0          0      3,556        fanout 32 and hold 8 ps at global route;
                                                                                      SIGNOFF PASS
top-final-2  trees, ECO  +2.0      0         +2.8      0          0      strip, SLVT  supply jumpers at tile edges, strip clock
                                                                                      replica; V6 spacing, skew 121.6 ps open
top-final-3  trees, ECO  +0.8      0         -3.6      0          0      strip, SLVT  trial: V6 cut pitch clean; clock cells
                                                                                      kept from repair worsen skew and hold
tile-final 8 route, ECO  -1.5      n/a       +1.0      0          0      n/a          ECO figures; gate subtrees padded at
                                                                                      placement, routed spread 37.7 ps, dropped
top-final-4  trees, ECO  +0.96     0         +2.3      0          0      strip, SLVT  branch trim, strip link pads; SIGNOFF
                                                                                      PASS; flat skew 104.9 ps open
tile-final 9 route, ECO  -0.72     -1.5      pass      0          0      n/a          clock trim 33.2 to 12.4 ps; launch ports
                                                                                      miss by 0.72 ps, trim taken out
tile-final   ECO         +1.47     0         +0.28     0          0      3,556        trim guarded at the port registers and
10                                                                                    the mean: 33.2 to 17.0 ps; SIGNOFF PASS
closing-1    tile, top   n/a       n/a       n/a       n/a        n/a    n/a          make signoff, clean clone of 9dad8af:
             tree                                                                     tile PASS; top stopped (FLW-0051, then
                                                                                      RSZ-3017 when taken on)
closing-2    make        +0.95     0         +2.8      0          0      strip, SLVT  make signoff, clean clone of a2cd3e0;
             signoff                                                                  flat skew 92.0 ps, tile 49.3 ps
release-     make,       +0.95     0         +2.8      0          0      strip, SLVT  rebuilt from 586525d on a new machine, as
1.0.1        release                                                                  many swaps and same figures as closing-2;
                                                                                      block GDS once a cell, DRC and LVS pass;
                                                                                      --release PASS at both levels with faults
release-1.1  ECO, first  -33.6     not read  +4.4      0          149    strip, 670   stitched without moving a start cell;
             route                                                router ECO cells    routing and setup open, not signed off
release-     ECO, trial  +5.95     0         +2.17     0          511    strip, 551   hold through the fint enable, buffered
1.1-2        p4 routed                                            check  ECO cells    taps, clock and scan leaves spread, SLVT
                                                                                      swaps; routing open, not signed off
release-     ECO, make   +4.4      0         +1.8      0          0      strip, 551   held patches, corner fix, later passes
1.1-3        stages                                                      ECO cells    without strap blockage; whole ECO
                                                                                      sign-off: 30 pass, record row missing
release-     make        +4.4      0         +1.8      0          0      strip, 551   make signoff, clean clone of 733915e: tile
1.1-4        signoff                                                     ECO cells    and block PASS, same netlists; ECO record
                                                                                      failed on a pending row; row committed,
                                                                                      ECO configuration whole: SIGNOFF PASS
release-     make        +4.4      0         +1.8      0          0      strip, 551   make signoff, clean clone of 9e250f1: tile,
1.1-5        signoff                                                     ECO cells    block and ECO SIGNOFF PASS, own checks of
                                                                                      both releases pass; release 1.1 signed off
release-1.2  tile GDS,   +1.63     0         +2.22     0          0      3,577 (tile) stage by stage in the working folder:
trial        block route                                                              spare flip-flops unclocked (early run),
                                                                                      ECO paths gathered in seconds; both
                                                                                      fixed, tile SIGNOFF PASS
release-     make        +6.97     0         +2.14     0          0      3,577,       make signoff, clean clone of c7254bf:
1.2-1        signoff                                                     1,481 (top)  SIGNOFF PASS at both levels; own checks
                                                                                      fail on the stale pin order table and
                                                                                      flat setup -2.1 ps (adc_valid to tile 8)
release-     make        +4.73     0         +1.29     0          0      3,578,       clean clone of 90aaafb: adc_valid takes no
1.2-2        signoff                                                     1,472 (top)  hold padding in the tile, flat setup
                                                                                      +4.7 ps; tile sdc check failed on the old
                                                                                      adc_* budget entry
release-     make        +4.73     0         +1.29     0          0      3,578,       clean clone of 7909d34: SIGNOFF PASS at
1.2-3        signoff                                                     1,472 (top)  both levels, every own check passes;
                                                                                      release 1.2 signed off
release-     make        +6.83     0         +2.48     0          0      3,578,       clean clone of f025f6b (crossing reset
1.2.1-1      signoff                                                     1,444 (top)  registered): SIGNOFF PASS at both levels;
                                                                                      own checks fail only on the stale block
                                                                                      pin order table (die 0.576 um narrower)
release-     make        +6.83     0         +2.48     0          0      3,578,       same clone at b6610fe, every build stage
1.2.1-2      signoff                                                     1,444 (top)  reused: both sign-off runs started together,
                                                                                      block levels check found no tile run; own
                                                                                      checks pass
release-     make        +6.83     0         +2.48     0          0      3,578,       same clone at f17e7f5, block sign-off after
1.2.1-3      signoff                                                     1,444 (top)  the tile's: SIGNOFF PASS at both levels,
                                                                                      every own check passes; release 1.2.1
                                                                                      signed off
============ =========== ========= ========= ========= ========== ====== ============ =========================================
