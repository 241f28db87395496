.. ===========================================================================
.. clean_signoff.rst  Sign-off from a clean checkout
.. ===========================================================================

==============================
Sign-off from a clean checkout
==============================

1 Run R30 and sign-off S22
==========================

R30 is ``make signoff`` in a fresh clone of commit ``fb47840`` with an empty
build folder and an empty home folder, at the pinned thread counts (four for
the flow, eight jobs for sign-off). It is the first layout of the RTL with
rounded loop steps and without the underflow status, and of the floorplan
of R28 with the routed repair of R29. Synthesis started at 02:03 and the GDS
was written at 02:10. Sign-off ended at 02:50, and the project's own checks
and the hand-off views followed.

The verdict was::

   SIGNOFF FAIL maggiore_tr (not signed off): 27 passed; failed: mutants,
   clocks, faults; not applicable: frozen, antenna, rebuilt, levels

.. table:: Failed items of S22

   ==============================  ===============================================
   Item                            Figure
   ==============================  ===============================================
   clocks, port skew, func SS      108.1 ps (at most 34.5), 4 of 79 port
                                   registers of clk_sample over
   clocks, port skew, func TT      65.8 ps, 3 of 79 over
   clocks, port skew, func FF      41.9 ps, 1 of 79 over
   mutants, all                    25 of 30 caught (at least 26), one more
                                   proved equivalent
   faults                          3 of 6 could not run: the files that they
                                   plant a fault in did not exist yet
   ==============================  ===============================================

**Port skew.** The worst register, u_tr_b.u_lane_0.coefficient[5][7], and
its neighbour [5][4] end scan chain 0, so they drive scan_out[0] and count
as port registers. They lie at the far end of the south arm, behind reader
B's unit gate and its lane gate, whose whole subtree is clocked 380 to
400 ps after the root at SS against a mean register arrival of 258 ps. Both
port-register steps of the flow refused to move a register across a clock
gate, so neither could bring the pair nearer the mean. In R20 the chain ends
happened to lie under gates near the mean. The fix is recorded in section 2.

**Faults.** ``make signoff`` ran sign-off before the project's own checks,
so the layout exports and the floorplan DEF that three of the faults are
planted in were not yet built. ``make signoff`` now runs the floorplan
check and the own checks first.

**Mutants.** The five survivors change nothing that the ports show. Each was
worked through against the specification, and no bench run can catch it.

.. table:: Surviving mutants of S22

   =====  ===================================================  =================================================
   No.    Mutant                                               Reason no port shows it
   =====  ===================================================  =================================================
   8      test enable of the output stage's gate inverted      the gate then stays open in mission mode; it
                                                               closes only outside a read, with no pair in
                                                               flight, so only clock power differs
   12     output_valid[2] takes output_valid[1] during a       the registered sample reset lasts at least two
          sample reset instead of clearing                     cycles and stage 3 stays cleared, so the stray
                                                               valid is cleared before it reaches det_valid
   13     rounding of the equalizer step at a shift of 11      the register port refuses equalizer steps
                                                               outside 3 to 7, so no written tap set holds 11
   21     load_a stuck at 0 in the equalizer's load_any        reader B's load follows reader A's in the next
                                                               cycle of the same sequence, after a drain, so
                                                               the hold-off and the fill count restart one
                                                               cycle later with no pair in flight
   24     acquire set rather than cleared by a sample reset    the loops and the equalizer use acquire only
                                                               from the first run cycle of a read, at least
                                                               five cycles after the reset ends
   =====  ===================================================  =================================================

The control-logic draw caught 18 of 20 (at least 14). Its two survivors, 98
(reader A's aligner clock left open in a reader-B-only read) and 104 (a
pending slip kept through the drain), also change only clock power or
state that the next read clears. Mutants 13 and 21 lie in logic that the
ports cannot reach: the rounding for step values that the port refuses, and
an OR of the two loads, which come one cycle apart after a drain. Survivor
12 is a reset that a longer reset makes redundant. These are listed as open in the README.

Sign-off's figures of S22 that passed are given below.

.. table:: Figures of S22

   =====================================  ======================
   Figure                                 S22
   =====================================  ======================
   Synthesized cells                      45,570
   Placed cells                           54,127
   Die area                               23,852 um2
   Setup, func SS                         +11.6 ps
   Hold, func FF / SS / TT                +4.8 / +9.5 / +6.5 ps
   Clock skew                             185.3 ps
   Mean clock arrival, SS / FF            258.4 / 145.2 ps
   Static IR drop                         0.93% (6.5 mV)
   Power, whole workload run              58.67 mW, 38.87 of it
                                          SRAM macros
   Wire length                            413,462 um
   Router violations, DRC                 0, 0
   Coverage, lines / branches             99.29% / 99.12%
   =====================================  ======================

The power and IR figures of S22 still average the whole workload run. The
bench now prints the full-load window, and sign-off takes its power there.

The five worst setup paths at SS and hold paths at FF in func mode are
listed below, from sign-off's own path reports of S22.

.. table:: Worst paths of S22, func mode

   ======  ===========  ==========================================  ==========================================
   Check   Slack (ps)   Start                                       End
   ======  ===========  ==========================================  ==========================================
   setup   +11.6        u_equalizer.u_half_a.u_history, slice 73    u_equalizer.u_half_a.u_groups, slice 103
   setup   +12.4        u_aligner.sample_a_3[2]                     u_aligner.u_filter.term_4[2][8]
   setup   +12.9        u_equalizer.u_half_b.u_history, slice 42    u_equalizer.u_half_b.u_groups, slice 58
   setup   +13.0        u_equalizer.u_half_a.u_history, slice 58    u_equalizer.u_half_a.u_groups, slice 249
   setup   +13.1        u_equalizer.u_half_b.u_history, slice 42    u_equalizer.u_half_b.u_groups, slice 57
   hold    +4.8         u_equalizer.u_output.output_valid[5][1]     u_equalizer.u_output.det_valid[1]
   hold    +5.6         u_equalizer.u_output.u_det, slice 9         u_equalizer.u_output.det_valid[1]
   hold    +7.4         u_equalizer.u_half_b.u_window, slice 48     u_equalizer.u_half_b.u_window, slice 61
   hold    +10.2        u_equalizer.u_half_b.u_history, slice 172   u_equalizer.u_half_b.u_history, slice 187
   hold    +10.3        u_equalizer.u_half_b.u_history, slice 157   u_equalizer.u_half_b.u_history, slice 202
   ======  ===========  ==========================================  ==========================================

The clocks of R30 are listed below. Mean arrival and skew are sign-off's
(S22). Insertion delay is the spread of the register clock pins' arrivals in
``make timing`` on the same layout, the flow's own extraction without OCV.

.. table:: Clocks of R30 (ps)

   ===========  ======  ============  =============================  ======
   Clock        Corner  Mean arrival  Insertion, min / mean / max    Skew
   ===========  ======  ============  =============================  ======
   clk_sample   SS      258.4         165.7 / 282.6 / 443.4          185.3
   clk_sample   FF      145.2         94.9 / 157.5 / 229.3           \-
   clk_reg      SS      158.2         167.6 / 170.2 / 171.3          \-
   clk_reg      FF      94.8          97.8 / 101.1 / 102.4           \-
   ===========  ======  ============  =============================  ======

2 Sign-off S23 on R30
=====================

S23 ran ``--only bench,coverage,mutants,power,ir,faults,goals,record`` on
the R30 layout with the bench of commit ``0dedb8f``, which adds the weak
reader-B reads and the full-load window, and with the own checks' files in
place.

.. table:: Figures of S23

   =====================================  ======================
   Figure                                 S23
   =====================================  ======================
   Bench, coverage                        pass, 100% lines and
                                          branches
   Mutants, all / control                 26 of 30 / 18 of 20
   Power at full load (13,426 to          99.77 mW, 56.30 of it
   21,706 ns of the workload run)         SRAM macros
   Static IR drop at full load            1.68% (11.8 mV)
   Faults                                 6 of 6 caught
   =====================================  ======================

Goals and record failed as expected in a partial run: the die area is
measured only by a whole run, and the record then held the power of S21.
The record was renewed from ``--only bench,power,ir --record`` on R30.

3 Run R35 and sign-off S24
==========================

R35 is ``make signoff`` in a fresh clone of commit ``66032d7``, with the
clock-tree step copying the gates above late port registers (R31) and the
port-skew stage of R34. The sign-off configuration's patience of 6 (commit
``61380e7``) was pulled into the clone while its own checks ran. No input of
the layout changed with it, and the mutant analysis' CPU limit does not
follow the patience (15 s in this run, in S22 at a patience of 3 and in the
CI pre-test at 6). The own checks
all passed on R35 (SLVT 25.6% of 54,487 cells, 97.7% of flops gated, idle
2.8%, reader A 50.0% and reader B 48.3% of 44.27 mW, loop latency 7 cycles,
no unknown output after reset, 16 chains of 6,206 flops). The verdict was::

   SIGNOFF FAIL maggiore_tr (not signed off): 28 passed; failed: mutants,
   gatesim; not applicable: frozen, antenna, rebuilt, levels

.. table:: Figures of S24

   =====================================  ======================
   Figure                                 S24
   =====================================  ======================
   Setup, func SS                         +10.8 ps
   Hold, func FF                          +5.7 ps
   Port skew, SS                          32.6 ps, passed
   Clock skew                             187.1 ps
   Power at full load                     100.04 mW
   Static IR drop at full load            1.68%
   Mutants, all                           25 of 30, failed
   Faults                                 6 of 6 caught
   =====================================  ======================

**Mutants.** The survivor that the partial runs set aside (reader A's
load taken out of the OR of the two loads, which come in consecutive
cycles of one load sequence, after a drain) stayed undecided in this whole
run too: its analysis was stopped at its 15 s CPU limit, where partial runs
had proved it in 11 to 12.7 s. The bar of 26 is then missed by one.

**Gate-level simulation.** The slip run failed from two of the three random
starts, in both netlists, on its check that the fractional filter's output
reaches full scale with an inverted weak reader B. The random start reseeds
the bench's noise, and with that noise the output stops short of full
scale. The check needs a read that reaches it for any noise.

**Equivalence.** The project's equivalence proof of R35's routed netlist
(CI's step) ended undecided after its 900 s budget: it found no partner in
the RTL for the five copied gates. Sign-off's own equivalence check passed.
The gate copies were therefore taken back from the clock-tree step, so
this commit has R30's port-skew miss again, with the port-skew stage of
R34. Pairing the copies for the proof, or keeping the scan-chain ends off
late gate subtrees at the stitch, is the next step.

4 Run R37 and sign-off S26
==========================

R37 is ``make signoff`` in a fresh clone of commit ``d00c435`` with an empty
build folder and an empty home folder, at the pinned counts (four threads
for the flow, six sign-off jobs), with the scan chains ending on mission
port registers (``runs/port_skew_scan_ends.rst``) and the bench's repeated
weak reads. The flow started at 07:06 and the GDS was written at 07:19. The
floorplan check and the own checks all passed; their lines are::

   PASS  vt_mix  SLVT 26.6% of 52552 cells (13967 SLVT, limit 32%) in 6_final.def
   PASS  gating_share  97.7% of 6210 flops behind clock gates (6066 gated, limit 90%) in 6_final.v
   PASS  power_ratios  idle 2.5% (limit 15%), reader A 49.2% and reader B 48.8% (limit 60%)
         of 43.896 mW full load at TT, parasitics 6_final.spef
   PASS  loop_latency  7 cycles from a symbol's phase to the first phase that includes its error
   PASS  reset_known  0 unknown values of det_valid, reg_ack, reg_error, scan_out in 1386 samples
         from reset to 200 register cycles after it, in RTL (and in maggiore_tr.v)
   PASS  scan_shift  16 chains shift 6206 flops as stitched, with the inversion of their QN outputs

The sign-off step of that target was given ``--release --record`` together,
which the command refuses before it runs any check (``SIGNOFF ERROR: CI and
releases compare figures with the record; write it in a run of your own``).
The hand-off views were built. Sign-off was then run on the same build as
``signoff run signoff/maggiore_tr.toml -j 6 --record`` (S26, 07:38 to
08:22), which gave::

   SIGNOFF FAIL maggiore_tr (not signed off): 28 passed; failed: mutants;
   not applicable: frozen, antenna, rebuilt, levels, record

Every check but the mutant score passed, port skew and the slip run in
gate-level simulation included. The mutant score was 25 of 30 (at least
26), with the same five survivors as S22 and S24. The analysis of survivor
21 was stopped at its 15 s CPU limit at frame 8 of its search (8.9 s), where
runs on a less loaded machine had proved it in 11 to 12.7 s.

.. table:: Figures of S26

   =====================================  ======================
   Figure                                 S26
   =====================================  ======================
   Setup, func SS                         +17.3 ps
   Hold, func FF / TT / SS                +9.5 / +15.9 / +25.9 ps
   Port skew, clk_sample SS / TT / FF     27.1 / 20.0 / 16.8 ps (at most 34.5)
   Port skew, clk_reg SS                  2.1 ps (at most 200)
   Clock skew                             100.3 ps
   Clock slew, TT                         24.9 ps (at most 60)
   Static IR drop, VDD / VSS              1.68% / 1.56% (at most 3%)
   Power at full load, TT                 99.85 mW, 56.31 of it macros
   DRC, router violations, opens          0, 0, 0
   Coverage, lines / branches             100% / 100%
   Gate-level simulation                  24 of 24 runs, four starts each
   Faults                                 6 of 6 caught
   Synthesized cells                      45,570 (45,338 logic)
   Die area                               23,852 um2
   Mutants, all / control                 25 of 30, failed / 18 of 20
   =====================================  ======================

The five worst setup paths at SS in mission mode, from sign-off's setup
report, all run from reader A's equalizer history into its group adders.

.. table:: Worst setup paths, func SS, S26

   =======  ===============================================  ===============================================
   Slack    Start                                            End
   =======  ===============================================  ===============================================
   17.3 ps  u_equalizer.u_half_a.u_history ... slice[74]     u_equalizer.u_half_a.u_groups ... slice[103]
   17.7 ps  u_equalizer.u_half_a.u_history ... slice[107]    u_equalizer.u_half_a.u_groups ... slice[311]
   17.9 ps  u_equalizer.u_half_a.u_history ... slice[121]    u_equalizer.u_half_a.u_groups ... slice[333]
   18.0 ps  u_equalizer.u_half_a.u_history ... slice[129]    u_equalizer.u_half_a.u_groups ... slice[162]
   18.1 ps  u_equalizer.u_half_a.u_history ... slice[107]    u_equalizer.u_half_a.u_groups ... slice[312]
   =======  ===============================================  ===============================================

The five worst hold paths at FF are listed below.

.. table:: Worst hold paths, func FF, S26

   =======  ===============================================  ===============================================
   Slack    Start                                            End
   =======  ===============================================  ===============================================
   9.5 ps   u_equalizer.u_output.u_received ... slice[5]     u_equalizer.u_output.det_valid[0]
   9.6 ps   u_equalizer.u_half_a.u_history ... slice[178]    u_equalizer.u_half_a.u_history ... slice[192]
   9.7 ps   u_equalizer.u_half_b.u_history ... slice[198]    u_equalizer.u_half_b.u_history ... slice[151]
   9.8 ps   u_equalizer.u_half_b.u_history ... slice[175]    u_equalizer.u_half_b.u_history ... slice[125]
   9.9 ps   u_equalizer.u_half_b.u_term ... slice[104]       u_equalizer.u_half_b.u_taps ... slice[174]
   =======  ===============================================  ===============================================

The clocks' mean register arrival is sign-off's. The insertion range comes
from ``make timing`` on the same layout (``flow/report_timing.tcl``, the
flow's own extraction).

.. table:: Clock arrival of each clock, R37 (ps)

   ==========  ======  ==================  =======================  ===========
   Clock       Corner  Mean (sign-off)     Insertion min/mean/max   Spread
   ==========  ======  ==================  =======================  ===========
   clk_sample  SS      244.7               166.7 / 268.8 / 332.0    165.4
   clk_sample  FF      137.5               94.1 / 149.7 / 175.3     81.2
   clk_reg     SS      175.6               189.1 / 189.8 / 190.6    1.5
   clk_reg     FF      102.8               108.2 / 110.4 / 111.6    3.4
   ==========  ======  ==================  =======================  ===========

The flow's own report puts one path at +1.3 ps at SS (the aligner
filter's ``term_4[1][9]`` into ``tap[1][14]``), which sign-off's extraction
times at more than +17.3 ps. The global route of R37 ended with 6 overflow
tracks after its first pass and 1 after the repair's incremental route, on
one edge at the top-left corner of elastic buffer A's SRAM; detailed
routing ended with 0 violations.

The release run S27 read the same build with ``-j 4 --release`` from 08:23
to 09:19 and gave SIGNOFF PASS with 30 checks passed. The analysis of
survivor 21 finished there in 12.05 s, the survivor was set aside and
redrawn, and the score was 26 of 30. Its other figures equal S26's record
(``runs/release_1_0.rst``).

R38 is ``make signoff`` in a fresh clone of commit ``b64f1e1``, which
differs from ``d00c435`` only in documents and in the sign-off job count,
now pinned at four. It ran in one go from 09:22 to 10:48, with the CI
pre-test of the next commit beside it for its first 12 minutes. Its final
DEF is that of R37 (the same MD5), the own checks passed with the same
figures, the views were built, and its sign-off run S28 gave::

   SIGNOFF PASS maggiore_tr: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

The analysis of survivor 21 finished in 10.82 s, and the mutant score was
26 of 30. Every figure of S28 matched the record (18 of 18 items).

5 What to change next
=====================

The clock tree is the main source of lost margin. The insertion delay of
clk_sample spreads over 165 ps at SS in R37, because the unit gates are set
beside the root before the tree is built but end next to their loads, so
reader B's subtree arrives late. Holding the unit gates at the root
(placement status locked through the tree) would shorten that subtree and
the port-skew stage would then need fewer moves. The worst setup paths all
run from reader A's equalizer history into its group adders, so a pipeline
register there would give 20 to 30 ps, at the cost of one more cycle of
latency at ``det_data`` and in the LMS update, which is an RTL change. Hold
margin is thinnest into ``det_valid[0]`` at the output stage (9.5 ps at FF),
where a hold buffer on that one input would give about 10 ps.

The mutant score rests on the analysis that sets survivor 21 aside, which
needs 11 to 13 s of its 15 s CPU limit on a quiet machine and more under a
whole run's load. The survivors change nothing at the ports, so no bench
run can catch them.

6 Run R62 and sign-off S32
==========================

R62 is ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``f445c90`` with an empty build folder, at the pinned counts (four threads
for the flow, four sign-off jobs), with the bands without rows above and
below the elastic buffers and along the notch's top edge
(``runs/global_route_overflow.rst``). It ran in one go from 13:31 to 14:32:
synthesis to GDS in 4 minutes, the floorplan check and the own checks to
13:44, the sign-off run S32 to 14:23 and the hand-off views after it. R61,
the same target on the same commit on the machine before, was cut off by
that machine's shutdown during its sign-off; R62's final DEF is R61's and
R60's (MD5 6f69cc0f9420753ee19f86d8f0b67da9).

The global route ended its first route with 2 overflow tracks, and the
repair's incremental route with none: the router reports that it stored no
congestion markers, and no edge over its capacity (router log, tool notes in
``tools/``). Detailed routing ended with 0 violations. The floorplan check
passed 14 of 14 targets on the floorplan and 17 of 17 on the placed design,
and the own checks all passed::

   PASS  vt_mix  SLVT 26.0% of 53444 cells (13884 SLVT, limit 32%) in 6_final.def
   PASS  gating_share  97.7% of 6210 flops behind clock gates (6066 gated, limit 90%) in 6_final.v
   PASS  power_ratios  idle 2.7% (limit 15%), reader A 49.2% and reader B 49.4% (limit 60%)
         of 43.849 mW full load at TT, parasitics 6_final.spef
   PASS  loop_latency  7 cycles from a symbol's phase to the first phase that includes its error
   PASS  reset_known  0 unknown values of det_valid, reg_ack, reg_error, scan_out in 1386 samples
         from reset to 200 register cycles after it, in RTL (and in maggiore_tr.v)
   PASS  scan_shift  16 chains shift 6206 flops as stitched, with the inversion of their QN outputs

S32 gave::

   SIGNOFF PASS maggiore_tr: 28 passed; not applicable: lock, frozen,
   antenna, rebuilt, levels, record

and wrote its figures to ``runs/signoff.csv``. The lock check was not
applicable because the fresh clone stood in a folder with no locked limits
beside it; the release run S33 below compared them and passed. The mutant
score was 26 of 30 over all modules (survivor 21 set aside after its
analysis, one mutant proved equivalent) and 18 of 20 in control logic, with
the survivors of S27 and S28 (8, 12, 13, 24; control 98, 104).

.. table:: Figures of S32

   =====================================  ======================
   Figure                                 S32
   =====================================  ======================
   Setup, func SS                         +12.5 ps
   Hold, func FF / TT / SS                +7.3 / +14.6 / +24.4 ps
   Port skew, clk_sample SS / TT / FF     24.1 / 14.5 / 11.9 ps (at most 34.5)
   Port skew, clk_reg SS / TT / FF        0.6 / 0.9 / 1.7 ps (at most 200)
   Clock skew                             110.2 ps
   Clock slew, TT                         42.9 ps (at most 60)
   Static IR drop, VDD / VSS              1.69% / 1.57% (at most 3%)
   Power at full load, TT                 99.80 mW, 56.31 of it macros
   DRC, router violations, opens          0, 0, 0
   Wire length                            412,644 um
   Coverage, lines / branches             100% / 100% (1,120 / 455)
   Gate-level simulation                  24 of 24 runs, four starts each
   Faults                                 6 of 6 caught (one more only at a release)
   Synthesized cells                      45,570 (45,338 logic)
   Die area                               23,852 um2
   Mutants, all / control                 26 of 30 / 18 of 20
   =====================================  ======================

The five worst setup paths at SS in mission mode, from sign-off's setup
report, are listed below.

.. table:: Worst setup paths, func SS, S32

   =======  ===============================================  ===============================================
   Slack    Start                                            End
   =======  ===============================================  ===============================================
   12.5 ps  u_tr_b.u_lane_1.product[0][2]                    u_tr_b.u_lane_1.sample[2]
   17.7 ps  u_equalizer.u_half_b.u_history ... slice[81]     u_equalizer.u_half_b.u_groups ... slice[292]
   18.5 ps  u_equalizer.u_half_b.u_history ... slice[73]     u_equalizer.u_half_b.u_groups ... slice[100]
   18.7 ps  u_equalizer.u_half_a.u_history ... slice[122]    u_equalizer.u_half_a.u_groups ... slice[166]
   19.2 ps  u_equalizer.u_half_b.u_history ... slice[121]    u_equalizer.u_half_b.u_groups ... slice[163]
   =======  ===============================================  ===============================================

The worst runs inside one interpolator lane of reader B. Its data path is
531 ps of full adders and the sum logic after the register's 62 ps, and it
loses 81 ps to the clock, of which reconvergence pessimism gives back 34.
Both ends hang below the unit gate u_gate_tr_b and the same buffer after
it. The product registers are clocked at 359 ps, through their lane gate
(53 ps, with three loads) and two buffers, the last with 25 loads; the
sample registers at 278 ps, through a small buffer, their own lane gate (16
ps, one load) and one buffer with 8 loads. The other four are the
equalizer halves' history into their group adders, as in R37.

The five worst hold paths at FF are listed below. All five are hops of a
scan chain (QN into the next flop's SI), which the mission mode times too.

.. table:: Worst hold paths, func FF, S32

   =======  ===============================================  ===============================================
   Slack    Start                                            End
   =======  ===============================================  ===============================================
   7.3 ps   u_tr_b.history[76]                               u_tr_b.history[25] (SI)
   9.9 ps   u_equalizer.u_output.u_det ... slice[10]         u_equalizer.u_output.u_det ... slice[8] (SI)
   10.1 ps  u_tr_b.history[32]                               u_tr_b.history[68] (SI)
   10.2 ps  u_control.word_gains_b[21]                       u_control.word_gains_a[22] (SI)
   10.3 ps  u_tr_b.history[41]                               u_tr_b.history[29] (SI)
   =======  ===============================================  ===============================================

The clocks' mean register arrival is sign-off's. The insertion range comes
from ``make timing`` on the same layout (``flow/report_timing.tcl``, the
flow's own extraction, setup arrivals with the late derate). Sign-off's
clock skew over both clocks is 110.2 ps.

.. table:: Clock arrival of each clock, R62 (ps)

   ==========  ======  ==================  =======================  ===========
   Clock       Corner  Mean (sign-off)     Insertion min/mean/max   Spread
   ==========  ======  ==================  =======================  ===========
   clk_sample  SS      244.7               157.3 / 266.9 / 353.5    196.2
   clk_sample  FF      140.6               94.7 / 152.0 / 189.2     94.5
   clk_reg     SS      147.6               158.3 / 160.4 / 161.3    3.0
   clk_reg     FF      87.4                91.4 / 94.1 / 95.3       3.9
   ==========  ======  ==================  =======================  ===========

The flow's own report gives +10.3 ps of setup at SS on the same worst path
and +7.4 ps of hold at FF, so the flow's extraction is now within about 2 ps
of sign-off's on the paths that bind.

The hand-off views were built after S32. Each stand-alone SDC, read back in
plain OpenSTA with only the views' netlist and SPEF and the kit's Liberty
of its corner, gives the worst slacks below (worst register paths; port
paths differ from the flow's SDC by up to 20 ps, as in R20, because the
hand-off SDC holds each budget at the mean arrival).

.. table:: Hand-off SDCs of R62 (worst slack, ps)

   ==========  ======  ===============  =================
   Mode        Corner  Setup / hold     Unconstrained
   ==========  ======  ===============  =================
   func        SS      10.6 / 23.9      0
   func        FF      183.5 / 7.3      0
   scan_shift  SS      313.5 / 34.9     11,462
   scan_shift  FF      328.1 / 14.0     11,462
   ==========  ======  ===============  =================

The unconstrained endpoints of scan shift lie behind the clock gates, whose
test enable scan_en holds at 1 in shift, and through which OpenSTA passes no
clock edge; sign-off times them, and its scan-shift items passed in S32.

The release run S33 read the same build from a clone of commit ``0c8e1ba``
(the record of S32 added to ``f445c90``), which stood beside the locked
limits, with ``signoff run signoff/maggiore_tr.toml -j 4 --release`` from
14:26 to 15:45. Its first 6 minutes ran beside R62's hand-off views, and
from 15:14 to 15:24 a CI pre-test ran beside it. It gave::

   SIGNOFF PASS maggiore_tr: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

The lock check compared the project's limits with the locked ones and
passed, every figure equalled the record of S32 (18 of 18 items), the
release faults, the power fault included, were all caught (7 of 7), and the
mutant score was again 26 of 30 and 18 of 20, survivor 21 set aside. The
run's verdict lines and the items of its clocks, ir, slack and mutants
checks are in ``runs/signoff_s33_excerpt.txt``.

6.1 What to change next
-----------------------

* The clock tree still costs the most margin. clk_sample's insertion now
  spreads over 196 ps at SS, against 165 ps in R37. The gated branches are
  balanced coarsely by the tree builder: the worst setup path loses 47 ps
  net between two gates of one lane, most of it below the gates. Delaying
  the sample registers' leaf by a buffer after the tree (with hold checked
  at their fan-out), or balancing the lane gates' subtrees, would give that
  path 20 to 40 ps.
* The placer put reader B's phase detector, loop filter and accumulator
  (1,324 cells) in the west arm, 15 to 40 um west of the corner, so reader
  B's loop turns the corner twice. A region for u_tr_b's loop in the south
  arm would shorten it; its paths meet timing now, but it is the part of the
  floorplan that least follows the plan.
* No overflow after the repair rests on this netlist and these scripts at
  four threads: the first route still ends with 2 tracks, and the trials of
  ``runs/global_route_overflow.rst`` moved the last track with every change.
  A later RTL or floorplan change is to be judged at global route again.
* Hold at FF is thinnest on scan hops in reader B's history (7.3 ps). A
  hold margin of 10 ps in the flow's repair, or a delay cell on those SI
  pins, would give about 3 ps more.
