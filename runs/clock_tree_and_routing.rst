.. ===========================================================================
.. clock_tree_and_routing.rst  Runs R11 to R13, first tree and route
.. ===========================================================================

===========================================
First clock tree and route, runs R11 to R13
===========================================

1 Placement timing (R11)
========================

Trial placement P10 missed by 41 ps on two groups of paths. The first was
``scan_en``, timed at the mission period into about 6,000 scan-enable pins
behind its 50% input budget. It is static in mission mode, so sign-off's
func mode now holds ``scan_en`` and ``test_mode`` at 0 by case analysis.
The flow keeps them free and drops only their setup at the mission period,
so shift paths still get hold repair, and scan_shift times them at 10 ns.
The second group was the equalizer partial sums. Synthesis had met the
sample clock only by its own estimate (1 ps), with the scan swap, the wires
and the tree still to come. It now aims 40 ps inside the sign-off
uncertainty at high effort. Barring FAx1 as well was tried and dropped
(6,000 more cells, 870 um2, and -25 ps at placement).

.. table:: Placement before and after R11 (14 taps)

   ======================  =========  =========
   Figure                  P10        R11
   ======================  =========  =========
   Worst setup (ps)        -41.4      +4.9
   Total negative (ns)     -3.37      0
   Placed cells            46,412     44,557
   SLVT share              28.0%      28.7%
   ======================  =========  =========

2 Tree and route (R12)
======================

The ten gates on the clk_sample root net were placed beside the root pin.
The SRAM clock pins were taken off before the tree and hung back after it.
Hanging them straight on the nearest subtree net put them 95 to 165 ps
late at FF against a mean of 129 ps, because those nets lay 40 to 80 um
away. Each macro now gets a BUFx4f of its own beside its clock pins, fed
from the net of its own gated subtree that brings it nearest the mean less
40 ps. The tables came out 20 to 31 ps early and the tap sets 46 to 48 ps
early.

The first global route (reserve 0.25 on every layer) overflowed 194 tracks
on M4 and M6. The first detailed route left 50 violations, every one
between the ADC and clock pins and the notch obstruction. The obstruction
now stops 0.2 um short of the pin edge on M4, M5 and V4. With a reserve of
0.15 on M4 and M6 and 100 congestion iterations, R12 routed with 77
overflow tracks at the inner corner and 0 router violations.

3 Inner corner (R13)
====================

The remaining overflow sat in the 10 um channel between the notch corner
and elastic buffer A, which every wire between the arms passes. Buffer A
moved to twice the corner clearance and buffer B 20 um east of it. The
overflow fell to 37 tracks on 36 edges, with 0 router violations.
