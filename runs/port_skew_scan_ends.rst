.. ===========================================================================
.. port_skew_scan_ends.rst  Runs R30 to R36, port skew at the scan ends
.. ===========================================================================

==============================================
Port skew at the scan ends, runs R30 to R36
==============================================

1 Cause
=======

The clean rebuild of the current RTL (R30) failed sign-off's port skew for
clk_sample. The two registers at the end of scan chain 0
(u_tr_b.u_lane_0.coefficient[5][7] and [5][4]) drive scan_out[0], so they
are port registers. They sit at the south-east end of the south arm, behind
the unit gate of reader B and the group gate of its lane 0, and the whole
subtree of that gate pair arrives at 380 to 400 ps at SS against a mean of
257 ps. Both port-register steps of the flow stopped at a clock gate, so
neither could bring them nearer.

.. table:: Port skew of R30 at sign-off

   =======  ===================  =======================
   Corner   Worst (ps)           Port registers over
   =======  ===================  =======================
   SS       108                  4 of 79
   TT       \-                   3 of 79
   FF       \-                   1 of 79
   =======  ===================  =======================

R31 let the clock-tree step climb above the gates, copying each gate it
passes beside the registers on the enable and test enable of its original.
That took the chain-end pair from 394 to 306 ps at SS by its placement
estimate. After routing, the port-skew stage then hung three of the twelve
ADC capture registers of reader B straight onto the unit gate's output net.
The added wire delayed everything below that gate, so the unmoved capture
registers went from 34.0 to 42.5 ps, and no single move could bring them
back.

Two further findings shaped the fix. Above the unit gate of reader B the
clock is about 110 ps early at SS, so a register moved there by the routed
stage needs a chain of six or seven buffers, and the hold of its own paths
into the lane then falls by about 25 ps, because launch and capture no
longer share the gate's subtree. The capture registers also have only
15.7 ps of hold on their outputs at FF, so no move of a single register
onto the gate net (39 ps earlier at SS) is allowed.

2 Fix
=====

The change is in the port-skew stage after routing. A leaf net that clocks
port registers alone, as the clock tree's port groups do, is now moved as a
whole, by resizing its buffer or setting the buffer beside the driver of its
input net, so that the buffer drives the long wire instead of the gate. The
stage also holds every trial to the worst setup and hold slack of the whole
design, and keeps the other port registers under the same gate within the
bound, or no further off than they were. It makes its moves in two passes
with an extraction between them. In the first pass the registers that are
themselves over the bound are left out of that rule, since each has a move
of its own to come, and the second pass holds them all. The clock-tree step
keeps its R31 gate copies.

3 Result
========

The figures below come from the port-skew stage's own report, which
measures SS and FF on its extraction of the routed layout.

.. table:: Before and after the change

   ==============================  ==========  ==========  ==========  ==========
   Figure                          R31         R32         R33         R34
   ==============================  ==========  ==========  ==========  ==========
   Worst port skew, flow (ps)      42.5        51.3        46.3        29.7
   Register at the worst           adc [10]    adc [1]     freq [1]    adc [0]
   Registers moved                 25          35          36          34
   Setup, flow (ps)                8.0         7.9         7.9         4.4
   Hold, flow (ps)                 4.4         4.4         4.6         4.6
   Router violations               0           0           0           0
   ==============================  ==========  ==========  ==========  ==========

In the table adc stands for u_tr_b.adc_capture and freq for
u_tr_b.u_loop_filter.freq. All four runs start from the same routed and
repaired database, on which the stage measured 65.8 ps (u_tr_b.history[44],
early), 3.0 ps of setup and 10.4 ps of hold.

R32 ran the move loop twice and let single registers climb above a gate.
The climbs were all refused on hold, and the second pass hung more capture
registers onto the gate net. R33 added the group moves and the sibling
rule in both passes, with the registers over the bound left out of it,
which again let the second pass load the gate net. R34 is the change
described above. Its ADC capture group was moved as a whole, by a BUFx12f
beside the unit gate of reader B, and the chain-end pair went straight onto
the net of its gate copy.

The registers that decided the result are listed below at SS, as the
stage measured them before its moves and after them.

.. table:: Port registers of reader B, offset from the mean at SS (ps)

   ====================================  ==========  ==========  ==========
   Register                              Before      R31         R34
   ====================================  ==========  ==========  ==========
   u_tr_b.u_lane_0.coefficient[5][7]     38.1        32.7        25.4
   u_tr_b.u_lane_0.coefficient[5][4]     38.1        32.6        25.3
   u_tr_b.history[44]                    \-65.8      \-31.1      5.4
   u_tr_b.adc_capture[10]                34.0        42.5        29.5
   ====================================  ==========  ==========  ==========

Sign-off of R34 with ``signoff run signoff/maggiore_tr.toml -j 8 --only
clocks,slack`` passed both checks, with 0 of 79 clk_sample port registers
over at every corner. Its figures are listed below.

.. table:: Sign-off of R34, functional mode

   ==========================  ==============  =================================
   Figure                      Result          Limit or worst pin
   ==========================  ==============  =================================
   Port skew, SS (ps)          32.6            34.48, u_tr_b.adc_capture[0]
   Port skew, TT (ps)          20.8            34.48, u_aligner.pa1[5]
   Port skew, FF (ps)          16.9            34.48, u_aligner.pa1[5]
   Clock slew, TT (ps)         29.9            60
   Setup, SS (ps)              +10.8           0
   Hold, FF (ps)               +5.7            0
   Hold, TT / SS (ps)          +6.0 / +10.1    0
   ==========================  ==============  =================================

The margin at SS is 1.9 ps, on the ADC capture group.

4 Open
======

The ADC capture group of reader B ends 29.7 ps late at SS on the flow's
extraction. That is inside sign-off's bound but over the stage's own bound
of 28 ps, and the routed stage has no further move for it. The clock-tree
step put the group 7.7 ps late by its placement estimate, and it came out
34 ps late after routing, so the better fix is in the clock-tree step,
which was not changed here. That step also still overshoots
u_tr_b.history[44] to about 55 ps early, which the routed stage then mends.

The stage's worst-slack rule works on placement estimates, and hold on its
extraction fell from 10.4 ps to 4.6 ps, below its 5 ps margin. In its second
pass the stage also set the ADC group's buffer beside the gate a second
time, at the same size, which counts as a move but changes nothing. TT is
not measured by the stage. The full sign-off was not run.

5 Chain ends on port registers, run R36
=======================================

R35 passed port skew only with the clock-tree step's gate copies, which the
project's equivalence proof cannot pair with the RTL. Its options for clock
gates that stand for enables, or for copied gates, still left the five
copies without partner and the proof undecided, and a proof with registers
paired one to one found no partner for about 12,000 registers
(``tools/log_excerpts.rst``). The copies stay out.

The cause is the choice of chain end. The stitch ended chain 0 on whatever
flop its serpentine order put last, and that flop sat behind the unit gate
of reader B and a group gate of lane 0. Driving ``scan_out[0]`` made it a
port register, and neither port-register step can bring one register
forward past two gates. The stitch (``flow/scan_stitch.tcl``) now ends each
chain on a register that is on a mission port path already: it finds the
registers in the fan-out of the mission inputs and the fan-in of the
mission outputs, ends each chain on the last of them in its own order, and
gives a chain that holds none the nearest free one of the same clock from
another chain. The set of port registers that sign-off judges is then the
mission set, which the clock tree's port groups and the port-skew stage
already keep near the mean.

R36 is the flow from placement on, at 8 threads, on the netlist and
floorplan of the final flow of R35 without gate copies. The stitch found 165
mission port registers. Chains 0 to 14 now end on ADC capture registers of
both readers, output-stage slices, ``u_control.read_gate`` and
``u_control.head_zone`` bits, chain 15 on ``reg_rdata[31]``, with 400 to
407 flops in each sample chain.

.. table:: Port skew of R36

   ===================================  ============================
   Figure                               R36
   ===================================  ============================
   Port skew stage, before its moves    39.1 ps (u_aligner.sample_a_3[12])
   Port skew stage, after 5 moves       27.3 ps (det_valid[1])
   Sign-off port skew, SS               27.1 ps of 34.48, 0 of 64 over
   Sign-off port skew, TT / FF          20.0 / 16.8 ps
   Setup, func SS                       +17.3 ps
   Hold, func FF                        +9.5 ps
   Clock skew                           100.3 ps
   ===================================  ============================

The sign-off figures come from ``signoff run signoff/maggiore_tr.toml -j 8
--only clocks,slack`` on R36 (S25, partial). The global route of R36 leaves
6 overflow tracks after its first pass and 1 after the repair's incremental
route, on one edge at the top-left corner of elastic buffer A's SRAM.
