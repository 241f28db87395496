.. ===========================================================================
.. integration.rst  Notes for integrating the Maggiore-TR hard macro
.. ===========================================================================

=======================
Maggiore-TR integration
=======================

1 Macro
=======

Maggiore-TR is delivered as one hard macro, ``maggiore_tr``, in ASAP7. Its
outline is an L: a 154.44 um square box less a 69.12 um square notch at the
south-west corner, which the analog front end owns. The notch is blocked on
every layer. Signals use M1 to M7, and M8 and M9 carry the power mesh, which
the chip grid joins at the macro's M9 pins of each rail. The LEF carries the
L as an overlap shape in addition to the notch obstruction.

2 Views
=======

``make views`` builds the hand-off views into ``build/flow/views/`` from the
final database. Each Liberty view is written in a session with only its own
corner loaded, from an SDC without driving cells.

.. table:: Hand-off views

   ==============================  ===============================================
   File                            Content
   ==============================  ===============================================
   maggiore_tr.gds                 layout, SRAM macros merged as the kit gives them
   maggiore_tr.lef                 abstract with pins, obstructions and the L
   maggiore_tr.v                   final netlist, scan chains stitched
   maggiore_tr_ss.lib              timing model at SS 0.63 V 100 C, maximum RC
   maggiore_tr_ff.lib              timing model at FF, minimum RC
   maggiore_tr_ss.spef             parasitics, maximum RC
   maggiore_tr_ff.spef             parasitics, minimum RC
   maggiore_tr_func.sdc            mission-mode constraints
   maggiore_tr_scan_shift.sdc      scan-shift constraints
   ==============================  ===============================================

The SRAM macros have a typical view only, so every timing figure through
them is an estimate and carries a 10% derate.

3 Pin order
===========

The pins of the front end and the detector are placed by ``flow/pins.tcl``
in the order below. Positions are the pin centres in um from the south-west
corner of the bounding box, read from the final DEF of run R19. Bit 0 of each bus is at the first position and the bits
follow at an even pitch of about 2 um.

.. table:: Pin order at the front end and the detector

   ====================  ============================  =============  =============
   Pins                  Edge                          From           To
   ====================  ============================  =============  =============
   adc_a_data[0..11]     notch top edge, y = 69.12     x = 23.58      x = 45.56
   adc_b_data[0..11]     notch right edge, x = 69.12   y = 23.58      y = 45.56
   clk_sample            notch top edge, y = 69.12     x = 67.12      x = 67.12
   det_data[0..15],      east edge, x = 154.44         y = 75.13      y = 92.12
   det_valid[0..1]
   fmt_read_gate,        east edge, x = 154.44         y = 95.10      y = 101.10
   fmt_head[0..2],
   fmt_zone[0..2]
   ====================  ============================  =============  =============

The ADC pins are on M5 (reader A) and M4 (reader B), the detector and
sideband pins on M4. The scan ports, both resets, ``clk_reg`` and the
register port are on the north edge, on M5.

4 Timing at the boundary
========================

Every port budget counts from the mean arrival of its clock at the
registers, because the chip balances the macro's clock pins against their
neighbours. The mean arrival of clk_sample is about 253 ps at SS and 144 ps
at FF (sign-off run R19). The ADC inputs may use 35% of the sample period,
the detector outputs 45%, the formatter sideband 50%, and the register port
50% of the register period. Inputs are timed with a BUFx2_ASAP7_75t_L
driver and outputs with a 5 fF load.

``scan_en`` and ``test_mode`` must be held low in mission mode. The scan
chains shift at up to 100 MHz. The 16 chains and their lengths are given in
section 7 of the specification.

5 Power
=======

The macro's static IR drop was 0.71% of the supply at sign-off run R19, fed
over its own M9 pins. The drop of the chip grid above it adds to this, and
the chip must keep its own share so that the sum stays within its budget.
Each SRAM macro counts 2 mW for power and IR.
