.. ===========================================================================
.. sixteen_taps.rst  Runs P14 to R16, the 16-tap design
.. ===========================================================================

=================================
Sixteen taps, runs P14 to R16
=================================

1 Cause
=======

TAPS_PER_READER went from 14 to 16, the top of its range and the nearest
to the planned size (45,639 synthesized cells). Placement P14 missed by
128 ps. The worst paths were in the group sums of reader B's equalizer
half, with FAx1 carry outputs driving about 50 um of wire (207 ps slew),
because the placer split the half across the inner corner: 6,778 cells in
the west arm and 4,771 in the body.

2 Trials and fix
================

Trials on the same netlist, at placement only, are listed below.

.. table:: Placement trials at 16 taps

   =====================================  ===========
   Change                                 Worst (ps)
   =====================================  ===========
   placement density 0.75                 -101
   placement density 0.60                 -43
   FAx1 barred in synthesis               -33
   synthesis margin 80 ps, density 0.60   -97
   =====================================  ===========

Barring FAx1 gave 54,363 cells and 800 um2 more. An inclusive region for
the equalizer and aligner acted as a fence and packed the rest into the
west arm at 89%. Density 0.60 kept both halves in the south arm and the
body and was kept (R15). After the tree R15 was at -7.5 ps and the repair
at global route met setup.

3 Outline (R16)
===============

At 16 taps the first outline gave 64.4% utilization, outside the 62% target.
The outline was derived again: 6,848 um2 of cells with scan flops and
5,025 um2 of macros at 62% need 19,150 um2 of L, so the box is 154.44 um
(286 rows) and the notch 69.12 um (20.0% of the box), for 62.2%. R16
routed with 0 violations, but its own extraction showed hold at -15.6 ps at
FF (``scan_in[14]`` into a history flop's scan input), because hold repair
had run on estimated wires and nothing repaired the routed database.

4 Sign-off of R15
=================

The whole sign-off run on R15 passed 25 checks. Port skew failed: 57.6 ps
at SS against 34.5 ps, with 22 of 79 port registers over, the ADC capture
registers of reader B 40 to 51 ps late.
