.. ===========================================================================
.. port_registers.rst  Runs R17 to R19, repair and port registers
.. ===========================================================================

=========================================================
Routed repair and port registers, runs R17 to R19
=========================================================

1 Routed repair (R17)
=====================

A repair stage now runs on the routed database before fill. On R16's
routed database it started from setup +14.8 ps and hold +3.9 ps by its own
extraction, inserted 268 hold buffers, resized 36 cells and rerouted with 0
violations, ending at hold +10.4 ps.

2 Port registers (R17 to R19)
=============================

The first try moved each port register more than 10 ps late at SS up its
own subtree. Sign-off of R17 then read 87.4 ps of port skew at SS (18 of 79
over) and a clock slew of 204 ps on one pin, because the moved registers
hung straight on upper tree nets tens of um away. In R19 the late port
registers of one leaf net share a BUFx4f at their centroid, fed from the
upper net that brings them nearest the mean. R18 turned elastic buffer B
to face east, towards its logic, which the placed floorplan check had
failed.

3 Sign-off of R19
=================

The whole sign-off run on R19 (``signoff run signoff/maggiore_tr.toml``)
passed lock, placement, grid, size, design, structure, macros, equiv,
bench, coverage, parasitics, crossings, electrical, slack, corners, lvs,
routing, power, exceptions, constrained, sdc, drc and ir.

.. table:: Port skew at SS before and after

   ======================  =========  =========  =========
   Figure                  R15        R17        R19
   ======================  =========  =========  =========
   Port skew (ps)          57.6       87.4       45.4
   Registers over 34.5 ps  22         18         3
   ======================  =========  =========  =========

Other R19 figures: setup +19.6 ps (func, SS), hold +9.2 ps (FF), clock
latency 253.1 ps (SS) and 143.7 ps (FF), clock skew 99.7 ps, clock slew
30.3 ps, IR drop 0.71% (5.0 mV, fed over the 14 M9 pin shapes of each
rail), power 59.0 mW, 0 DRC and router violations, 54,557 placed cells,
7,673 um2 of cells, 408,765 um of wire.

The rtl check matched all but 18 of 5,931 registers: synthesis folds the
fractional filter's coefficient registers into its product registers, and
the check's matching does not follow it. The equivalence proof of the
final netlist against the RTL passes, so the module is listed as retimed.

4 Open
======

Port skew at SS stays at 45.4 ps with 3 registers over: one table
coefficient register of reader A 45 ps late and two registers of reader
A's equalizer half 36 ps early. The port-register step works on placement
parasitics, which put single registers up to 35 ps off their extracted
arrival, and it moves no early register.
