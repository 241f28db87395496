.. ===========================================================================
.. trial_placement.rst  Trial placement runs P1 to P10
.. ===========================================================================

================================
Trial placement, runs P1 to P10
================================

1 Purpose
=========

These runs placed the full design (TAPS_PER_READER = 14, 42,951 synthesized
cells) on the L outline at 689.6 ps, with scan flops swapped in and
stitched, to check the region split of the plan and the first outline.
Timing is at the slow corner with ideal clocks, 5% OCV and 20 ps setup
uncertainty, before setup repair.

2 Threshold mix (P1)
====================

The first run placed 37.4% of the cells in SLVT against the limit of 32%.
Repair buffers and sizing were taking SLVT cells. From P2 on, SLVT buffers
and inverters are kept out of repair and sizing keeps each cell's threshold,
so the share is the one synthesis gives less what repair adds in LVT
(28.0% in P10).

3 Fences (P2 to P5)
===================

The plan splits the equalizer into a half per reader arm. Fences for the
readers and the halves (P2) gave -263 ps and a routing estimate of 10.5
times capacity in the worst 1% of tiles. Larger fences (P4) and fences on
the halves alone (P5) stayed near -140 ps to -170 ps. The halves' widest
buses go to the control unit (tap words) and the output stage, not to the
16-bit sample streams, so the fences pulled the halves away from their real
neighbours. P6 dropped the fences and reached -33.9 ps with no hot spot.

4 Macro orientation and outline (P7, P8)
========================================

In P6 one elastic buffer faced away from its logic. P7 turned every macro
so that its pin edge faces the logic it serves, which the floorplan check
now holds, at a cost of 54 ps that the outline of P8 (151.74 um box,
67.77 um notch, 62.1% over the L with scan flops at their own area) won
back in part.

5 Power grid (P9, P10)
======================

The grid of P8 gave an estimated static drop of 12.7%, and M7 straps at
10.8 um gave 9.8%. M5 and M6 straps at 2.7 um brought it to 3.57% (VDD)
and 3.56% (VSS). This estimate used default switching activity and the
analysis tool's default feed points, so it is not the sign-off figure.

6 Result
========

.. table:: Trial placement before and after

   ==========================  =========  =========
   Figure                      P1         P10
   ==========================  =========  =========
   Worst setup (ps)            -106.9     -41.4
   Total negative (ns)         -0.40      -3.37
   SLVT share                  37.4%      28.0%
   Utilization over the L      \-         63.5%
   Routing estimate, top 1%    1.03x      1.02x
   ==========================  =========  =========

The worst paths in P10 are the scan enable fan-out (about 6,000 pins behind
the 50% input budget) and the equalizer partial-sum adders of reader B's
half. Hold is met with a smallest margin of 10 ps.

The cells and area of each unit by region, from P10, are given below
(cells, um2, macros included).

.. table:: Cells and area by region, P10

   ======================  ============  ============  ============  ============
   Unit                    West arm      South arm     Body          Total
   ======================  ============  ============  ============  ============
   u_tr_a                  4627 / 1404   0 / 0         0 / 0         4627 / 1404
   u_tr_b                  1269 / 175    3334 / 1230   0 / 0         4603 / 1405
   u_aligner               419 / 75      5493 / 870    814 / 613     6726 / 1558
   u_equalizer.u_half_a    16 / 4        7005 / 1043   3065 / 465    10086 / 1511
   u_equalizer.u_half_b    315 / 48      58 / 11       9690 / 1459   10063 / 1518
   u_equalizer, output     1 / 0         26 / 4        744 / 105     771 / 110
   u_control               592 / 1652    7 / 0         1074 / 1731   1673 / 3383
   u_registers             1444 / 255    30 / 5        973 / 187     2447 / 447
   top level               1141 / 77     1542 / 112    2741 / 177    5424 / 366
   Utilization             64.8%         57.6%         67.2%
   ======================  ============  ============  ============  ============

Reader A's equalizer half sits in the south arm and the body, and reader
B's in the body, the reverse of the plan's split. The placer put each half
next to its taps and the output stage. The split is kept as placed because
every region stays under 68%.

7 Not checked
=============

No clock tree, routing or hold repair was run in these trials, and the IR
figure is an estimate, not a sign-off result.
