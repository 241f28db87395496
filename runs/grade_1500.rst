.. ===========================================================================
.. grade_1500.rst  Closure of speed grade 1500, runs R63 to R72
.. ===========================================================================

=========================
Speed grade 1500, closure
=========================

1 Starting point
================

Release 1.1 (R62) met setup by +12.5 ps at SS with clk_sample at 689.6 ps
(S32). Speed grade 1500 runs clk_sample at 666.6 ps with every port budget
the same share of the period, so the release's worst path would miss by
about 10 ps. R63 rebuilt the release's scripts unchanged at 666.6 ps, from
synthesis on, with the sample period taken from the grade. Synthesis
mapped 47,657 cells (45,570 at 689.6 ps) and estimated a miss of 1 ps on a
detector output, as it did for the release. The flow's own extraction of
the final database (``make timing``) gave::

   == func at ss
   worst slack max 11.35
   == func at ff
   worst slack min 9.26
   clock clk_sample pins  6091  insertion min 172.8 mean 282.8 max 353.6 ps  spread 180.8 ps

The repair at 666.6 ps closed most of the release's worst paths, but the
global route did not: its first pass ended with 21 tracks of overflow, and
the repair's incremental route with 5, around the top edge of elastic
buffer B. The worst setup path ran inside reader B's loop, from the phase
detector into the loop filter, both in the west arm::

   337.7  clock network delay (propagated)    u_tr_b.u_phase_detector.error_sum[8]/CLK
    72.4  ... QN, then 16 cells of the loop filter's adder
    53.3  hold9770/Y, hold14538/Y (two hold buffers on the endpoint)
   279.8  clock network delay (propagated)    u_tr_b.u_loop_filter.freq[8]/CLK
    34.0  clock reconvergence pessimism
    11.3  slack (MET)

The launch came 58 ps after the capture, and the endpoint carried 53 ps of
hold buffers for its short paths from the same clock skew. Both ends hung
below the unit gate of reader B, whose registers' clock arrival spread from
268 to 354 ps at SS. The placer had put the phase detector, loop filter and
accumulator (1,244 cells in R63) in the west arm, 23 to 54 um west of the
inner corner and near the clock root, while the rest of reader B lay in the
south arm 40 to 80 um away.

Per unit gate, the clock arrival at the registers on R63's layout (SS, the
flow's extraction, late derate) showed that only the timing recovery units
and the aligner's sides are spread. The equalizer halves sat within a few
ps of their own means (245 to 280 ps), so their worst paths, from the
history into the group adders at +12.5 to +14 ps, were set by logic and
fan-out, not by the tree.

2 Changes and trials
====================

Each change was judged at global route, or, since the flow from the
floorplan to the final database takes four minutes, at the flow's own
extraction of the final database once global route ended without overflow.
Four threads were used throughout.

R64 added a fence for reader B's timing recovery (``flow/regions.tcl``):
all 4,714 cells of ``u_tr_b``, 1,418 um2 at the floorplan, in x 69.12 to
105.51 um and y 1.08 to 63.72 um, between the notch's right edge, where
reader B's ADC pins are, and the halo of its tables, up to the inner
corner's keep-out. The region is 2,280 um2 and 62% full. Global route
ended its first pass with 4 tracks and the repair with 1. Reader B's loop
left the list of worst paths, and the spread of its unit gate fell from
268 to 354 ps to 258 to 296 ps. The worst setup path became a scan input
(+9.4 ps, scan_in[8] into the first flop of a chain in reader A, behind
eight hold buffers that its 0 ps minimum input delay needs at FF), then the
equalizer history at +12.1 ps.

R65 moved the equalizer history's clock gates one level up the tree. One
level is about 24 ps at SS, twice the aim, and only 4 of the 14 gates
moved; global route left 1 track after the repair, and the run was stopped
there.

R66 and R67 bounded the tree builder's skew at 50 ps and 30 ps. The tree
builder reported a skew of 25 ps by its own estimate in both, as in R64,
but the extracted spread of clk_sample at SS rose to 180.8 ps and 211.5 ps,
and setup fell to +6.5 ps and +3.9 ps. The spread is made below the lane
gates and by the repairs after the tree, which the bound does not reach, so
the tree builder keeps its own settings.

R68 fed each history gate through a buffer of its own from the net above
(11 of 14 moved, by 1 to 6 ps, since the buffer takes back most of a
level). Global route ended with 5 tracks after the first pass and none
after the repair, but setup fell to +4.9 ps on the scan input of R64.

R69 added the balance of lane gates (``flow/cts_finish.tcl``): a lane gate
whose registers come more than 15 ps after the median of its unit's lanes
at SS is hung higher in the tree, aimed at that median. Two lanes of reader
A, its interpolator windows, came 28 and 40 ps after its median of 300 ps
at SS and were moved 15 and 23 ps earlier. Setup rose to +12.3 ps and the
first pass of the global route ended without overflow.

R70 also let the repair resize the scan flops, which the flow's list of
cells not to use had kept at the drive that synthesis gave. Setup after the
tree fell to +0.2 ps and the first global route ended with 8 tracks, and
the run was stopped at global route.

R71 let a gate be hung either directly on a net above or through a buffer,
whichever comes nearer the aim, which gives steps of a few ps and of a
level. Reader A's two window lanes moved 42 and 27 ps earlier, four history
gates moved about 22 ps directly and the other ten 1 to 6 ps through a
buffer. The first global route and the repair
ended without overflow, detailed routing left no violation, and the flow's
extraction gave::

   == func at ss
   worst slack max 14.22
   == func at ff
   worst slack min 9.30
   clock clk_sample pins  6091  insertion min 200.9 mean 290.1 max 342.5 ps  spread 141.6 ps
   clock clk_sample pins  6091  insertion min 111.6 mean 163.1 max 190.9 ps  spread 79.4 ps

The project's Vt-mix check counted 29.3% SLVT cells of 56,861 on R71's
final layout (limit 32%), against 26.0% of 53,444 in R62. The extra SLVT
comes from synthesis at the shorter period; the repair swaps no threshold.
The clock changes add 10 LVT buffers (BUFx4f), one for each history gate
hung through a buffer, while the two lane gates and four history gates
were hung directly (R81's final DEF). They add no SLVT cell, so they take
none of the cap's headroom of about 1,500 cells.

.. table:: Trials at 666.6 ps (flow's extraction of the final database)

   =====  ==============================================  =========  ========  ===========  ==============
   Run    Change                                          Setup SS   Hold FF   Overflow     Spread SS / FF
   =====  ==============================================  =========  ========  ===========  ==============
   R63    release 1.1 scripts at 666.6 ps                 +11.4      +9.3      21 / 5       180.8 / 88.0
   R64    fence for reader B                              +9.4       +8.1      4 / 1        162.9 / 82.7
   R65    R64, history gates one level up                 \-         \-        1 / 1        \-
   R66    R65, tree skew bound 50 ps                      +6.5       +8.3      4 / 0        180.8 / 89.5
   R67    R65, tree skew bound 30 ps                      +3.9       +9.2      0 / 0        211.5 / 110.0
   R68    R64, history gates through a buffer             +4.9       +9.1      5 / 0        164.2 / 84.5
   R69    R68 and lane gates balanced                     +12.3      +8.7      0 / 0        172.0 / 88.0
   R70    R69, scan flops resizable                       \-         \-        8 / 0        \-
   R71    R69, directly or through a buffer               +14.2      +9.3      0 / 0        141.6 / 79.4
   =====  ==============================================  =========  ========  ===========  ==============

Overflow is in tracks, after the first pass of the global route and after
the repair's incremental routes, read from the router's log. The spread is
over the clock pins of registers and SRAMs, and includes the tap-set SRAMs,
which are clocked early on purpose. R65 and R70 were stopped at global
route, so their slack is not given.

3 The west arm's share after placement
======================================

R72, the clean rebuild of R71 by ``make signoff`` in a fresh clone, gave the
same final DEF as R71. Its floorplan check passed every target but one::

   FAIL  region_utilization  west_arm 71.9%, south_arm 53.2%, body 68.0%, at most 70.0%

The fence takes the west end of the south arm, where reader B's equalizer
half had been (R62), and the placer then put 40% of that half, 734 um2, and
the output stage in the west arm above the notch. The west arm also holds
tap set A and reader A's tables, 2,278 um2 of its 5,897 um2. Its global
route and detailed routing are clean. Eight runs then tried to bring the
west arm under 70% with the fence kept, each from R71's synthesized netlist
and judged first at placement.

.. table:: Attempts at the west arm's share (flow's extraction at 666.6 ps)

   =====  ===========================================  =========  ========  ========  ===========  ===============
   Run    Change from R71                              West arm   Setup SS  Hold FF   Overflow     Port skew, SS
   =====  ===========================================  =========  ========  ========  ===========  ===============
   R73    fence top at 54 um                           70.6%      \-        \-        \-           \-
   R74    fence top at 58 um                           70.8%      \-        \-        \-           \-
   R75    fence top at 51 um                           70.3%      +13.9     +8.0      6 / 5        31.7 ps
   R76    fence top at 48 um (83% full)                69.7%      -5.1      +2.1      2 / 0        42.3 ps
   R77    output stage fenced on the east edge         71.3%      -23.6     +0.5      11 / 5       78.4 ps
   R78    R77 and fence top at 58 um                   70.9%      \-        \-        \-           \-
   R79    R77, fence for reader B's loop alone         68.2%      +4.2      +3.1      5 / 3        58.2 ps
   R80    fence for reader B's loop alone              68.1%      +6.1      +4.3      9 / 4        \-
   =====  ===========================================  =========  ========  ========  ===========  ===============

Port skew is the worst port register's distance from the mean arrival at
SS after the port-skew stage (bound 34.5 ps), where it is over the bound or
was reported. Runs with dashes were judged at placement only.

Lowering the fence's top edge gives the equalizer room in the south arm
near the inner corner, but the west arm stays near 70% until the fence is
83% full, and reader B's port registers then come up to 42 ps early, past
the 34.5 ps bound, and its lanes miss setup. Fencing the output stage beside
the detector pins, as the plan places it, moved only its own 101 um2 out
of the west arm and pulled the partial sums of both halves across the
body. Fencing only reader B's phase detector, loop filter and accumulator
(1,248 cells, 16 by 24 um at the notch's right edge) met the share, but the
interpolator lanes spread and the global route kept 4 to 5 tracks of
overflow after the repair. These are three different attempts at the
target, and each lost routing or setup. R71's layout, with the fence of
section 2, is kept, and the miss is listed in ``signoff/pending``, where
the floorplan check reports it as pending.

The floorplan check's handling of a listed target was tried both ways on
a layout that meets it: on R62's placed DEF, with the row in place, the
check failed with ``FAIL  region_utilization  west_arm 66.5%, south_arm
61.1%, body 63.1%, at most 70.0%, but signoff/pending lists it as a miss``
and exited 1, and on R72's it reported the target as pending and passed.

4 Sign-off
==========

R72 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``c62bb23`` with an empty build folder, 18:37 to 20:08 at four threads and
four jobs. Its sign-off runs S34 (grade 1450) and S35 (grade 1500) passed
28 checks each and failed one::

   SIGNOFF FAIL maggiore_tr (not signed off): 28 passed; failed: faults;
   not applicable: frozen, antenna, rebuilt, levels, record
   error pin_layer_swap: the command fails without the fault: make[1]: ***
   [Makefile:365: checks] Error 1

The fault of the pin check needs ``make checks`` to pass on a clean copy,
and the floorplan check failed there on the west arm's share (section 3).
With that miss listed, the check passes on a clean copy and fails on the
planted pin. The power check of grade 1450 also failed in R72: a parallel
make wrote the layout copy twice at the same time, and one export crashed
(``Bus error``). The checks' makefile now makes the layout copy before the
power check of each grade (commit ``c419101``). The records of S34 and S35
were written to ``runs/signoff.csv``.

R81 then ran the same target in a fresh clone of ``c419101`` with an empty
build folder, from 19:32, and its final DEF equals R72's and R71's (MD5
``947718ffbb7b45e6e125b29326e4a5f4``). Its floorplan check and own checks
gave::

   floorplan_targets (floorplan): 14 passed, 0 failed, 0 pending
   PENDING  region_utilization  west_arm 71.9%, south_arm 53.2%, body 68.0%, at most 70.0% (listed in signoff/pending)
   floorplan_targets (placed): 16 passed, 0 failed, 1 pending
   PASS  vt_mix  SLVT 29.3% of 56861 cells (16678 SLVT, limit 32%) in 6_final.def
   PASS  gating_share  97.7% of 6210 flops behind clock gates (6066 gated, limit 90%) in 6_final.v
   PASS  power_ratios  idle 2.6% (limit 15%), reader A 44.8% and reader B 53.6% (limit 60%) of 47.651 mW full load at TT, sample period 689.6 ps, parasitics 6_final.spef
   PASS  power_ratios  idle 2.5% (limit 15%), reader A 44.8% and reader B 53.9% (limit 60%) of 49.329 mW full load at TT, sample period 667.2 ps, parasitics 6_final.spef
   PASS  loop_latency  7 cycles from a symbol's phase to the first phase that includes its error (11 of 12 trials, up to 8, limit 8)
   PASS  reset_known  0 unknown values of det_valid, reg_ack, reg_error, scan_out in 1386 samples from reset to 200 register cycles after it, in RTL
   PASS  scan_shift  16 chains shift 6206 flops as stitched, with the inversion of their QN outputs, in 6_final.v

Its sign-off runs, S37 for grade 1450 and S38 for grade 1500, gave::

   SIGNOFF PASS maggiore_tr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record
   SIGNOFF PASS maggiore_tr_1500: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, record

Every figure of S37 and S38 equals that of S34 and S35, but for the time
that the rtl check's simulation took. R81 took 102 minutes in one go (19:32 to 21:14): the flow
from synthesis to GDS 4, the floorplan check and the own checks 20, S37 37,
S38 29 and the hand-off views 11. The release runs S36 and S39 and the CI
pre-test ran beside it, so its times are longer than alone. The views of
grade 1500 were read back as in section 3 of the integration notes.

The release runs read R72's build, which has the same final DEF, with
``signoff run CONFIG -j 4 --release --out FOLDER`` from clones of the
commits that hold the records, standing beside the locked limits. S36
(grade 1450, commit ``0db876b``) ran from 19:30 to 20:42 and S39 (grade
1500, commit ``13765b7``) from 20:09 to 21:07, beside R81 and each other::

   SIGNOFF PASS maggiore_tr: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels
   SIGNOFF PASS maggiore_tr_1500: 30 passed; not applicable: frozen,
   antenna, rebuilt, levels

Both compared the project with the locked limits (15 files equal), every
figure with the record (18 of 18), caught all seven faults, the power fault
included, and scored 26 of 30 mutants and 18 of 20 in control logic, with
survivor 21 set aside after its analysis, as in S33. Their verdict lines
and the items of their slack, clocks, ir and mutants checks are in
``runs/signoff_s36_s39_excerpt.txt``.

The grade's power and IR drop come from the bench at 667.2 ps, which
sign-off reads as the workload running clk_sample at 0.668 ns against the
mode's 0.6666 ns (S38). The full load then draws 106.4 mW at TT, against
103.6 mW at 689.6 ps, and the drop rises from 1.69% to 1.74% on VDD and
from 1.57% to 1.61% on VSS, against 3%.

4.1 Worst paths
---------------

The five worst setup paths at SS in the mission mode at 666.6 ps, and the
five worst hold paths at FF, are listed below from ``make timing`` on R81's
final database (the flow's own extraction). Sign-off's worst paths are the
first setup path, at +19.7 ps in S38, and the fifth hold path, at +9.2 ps.

.. table:: Worst setup paths, func SS at 666.6 ps, R81

   =======  ===============================================  ===============================================
   Slack    Start                                            End
   =======  ===============================================  ===============================================
   14.2 ps  u_equalizer.u_half_b.u_history ... slice[17]     u_equalizer.u_half_b.u_groups ... slice[20]
   15.5 ps  u_equalizer.u_half_a.u_groups ... slice[118]     u_equalizer.u_half_a.u_partial ... slice[21]
   15.8 ps  u_tr_a.u_phase_detector.error_sum[9]             u_tr_a.u_loop_filter.freq[10]
   17.2 ps  u_tr_a.u_phase_detector.error_sum[9]             u_tr_a.u_loop_filter.freq[0]
   17.3 ps  u_tr_b.u_lane_1.product[2][3]                    u_tr_b.u_lane_1.sample[0]
   =======  ===============================================  ===============================================

.. table:: Worst hold paths, func FF, R81

   =======  ===============================================  ===============================================
   Slack    Start                                            End
   =======  ===============================================  ===============================================
   9.3 ps   u_aligner.u_filter.window_2[34]                  u_aligner.u_side_b.g_ring[1].word[43] (SI)
   9.4 ps   u_equalizer.u_half_a.u_term ... slice[35]        u_equalizer.u_half_a.u_term ... slice[3] (SI)
   9.7 ps   u_equalizer.u_half_a.u_history ... slice[154]    u_equalizer.u_half_a.u_history ... slice[177] (SI)
   9.9 ps   u_aligner.u_side_a.g_ring[3].word[60]            u_aligner.u_side_a.g_ring[1].word[52] (SI)
   10.0 ps  u_equalizer.u_half_a.u_history ... slice[202]    u_equalizer.u_half_a.u_history ... slice[170] (SI)
   =======  ===============================================  ===============================================

All five hold paths are hops of a scan chain, which the mission mode times
too. The thinnest hold is 9.2 ps at FF in sign-off, against 7.3 ps on a
scan hop in reader B's history in S32.

4.2 Clocks
----------

The mean register arrival is sign-off's (S38, the same in S37). Insertion
delay is from ``make timing`` on R81, over the clock pins of registers and
SRAMs, with the late derate.

.. table:: Clock figures by clock and corner, R81 (ps)

   ==========  ======  ==================  =======================  ========
   Clock       Corner  Mean (sign-off)     Insertion min/mean/max   Spread
   ==========  ======  ==================  =======================  ========
   clk_sample  SS      264.7               200.9 / 290.1 / 342.5    141.6
   clk_sample  TT      191.3               \-                       \-
   clk_sample  FF      150.1               111.6 / 163.1 / 190.9    79.4
   clk_reg     SS      156.7               169.1 / 170.1 / 172.1    3.0
   clk_reg     TT      115.5               \-                       \-
   clk_reg     FF      91.8                94.8 / 98.8 / 100.9      6.1
   ==========  ======  ==================  =======================  ========

Sign-off reads a clock skew of 80.7 ps over both clocks and a worst clock
pin slew of 30.7 ps at TT (limit 60 ps), and a port skew for clk_sample of
24.1, 21.9 and 20.4 ps at SS, TT and FF, against 33.3 ps at grade 1500 and
34.5 ps at grade 1450.

4.3 Before and after
--------------------

The figures of release 1.1 (R62, built at 689.6 ps) and of release 1.2
(R81, built at 666.6 ps) are compared below.

.. table:: R62 against R81

   =====================================  ====================  ====================  ====================
   Figure                                 R62 (S32), 689.6 ps   R81 (S37), 689.6 ps   R81 (S38), 666.6 ps
   =====================================  ====================  ====================  ====================
   Setup slack, func SS                   +12.5 ps              +42.7 ps              +19.7 ps
   Hold slack, func FF                    +7.3 ps               +9.2 ps               +9.2 ps
   Port skew, clk_sample SS               24.1 ps               24.1 ps               24.1 ps
   Clock skew                             110.2 ps              80.7 ps               80.7 ps
   Clock slew, TT                         42.9 ps               30.7 ps               30.7 ps
   clk_sample spread, SS / FF             196.2 / 94.5 ps       141.6 / 79.4 ps       141.6 / 79.4 ps
   Static IR drop, VDD / VSS              1.69% / 1.57%         1.69% / 1.57%         1.74% / 1.61%
   Power at full load, TT                 99.80 mW              103.58 mW             106.39 mW
   Synthesized cells                      45,570                47,649                47,649
   Placed cells (own check)               53,444                56,861                56,861
   SLVT share                             26.0%                 29.3%                 29.3%
   Wire length                            412,644 um            415,387 um            415,387 um
   Global route overflow, first / after   2 / 0                 0 / 0                 0 / 0
   West arm after placement               66.5%                 71.9%                 71.9%
   =====================================  ====================  ====================  ====================

The layout at 666.6 ps costs 3.8 mW more at 689.6 ps than release 1.1,
from the larger netlist that synthesis gives at the shorter period (2,079
more cells), and 3.3 points more SLVT, within the cap of 32%.
