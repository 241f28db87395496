.. ===========================================================================
.. port_skew_eco.rst  Run R20, port-register skew ECO
.. ===========================================================================

==================================
Port-register skew ECO, run R20
==================================

1 Cause
=======

Sign-off of R19 failed port skew at SS: 45.3 ps against 34.5 ps, with three
of the 79 port registers of clk_sample over. One table coefficient register
of reader A was 45 ps late, and two registers of reader A's equalizer half
36 ps early. The flow moved late port registers after the tree on placement
parasitics, which put single registers up to 35 ps off their extracted
arrival, and it delayed no early register.

2 Fix
=====

A stage on the routed and repaired database, before fill, extracts the
wires, reads the constraints as sign-off does, finds the port registers by
their fan-in and fan-out to the ports, and moves each register more than
28 ps off its clock's mean at SS or FF. A move goes onto the register's own
leaf net or a net above it, directly or through one or two buffers of its
own, and never crosses a clock gate. It is kept only where the register
and the others under the same gate keep 5 ps of setup and hold. The new
buffers alone are legalized, and the touched nets are routed again.
Eleven registers were moved with 14 buffers.

3 Result
========

The figures after the ECO come from
``signoff run signoff/maggiore_tr.toml --only clocks,slack,electrical``
on the rebuilt final layout. The before figures of slack are the flow's
own extraction, because the R19 sign-off report was overwritten before they
were read.

.. table:: Before and after the ECO

   ============================  ====================  ====================
   Figure                        R19                   R20
   ============================  ====================  ====================
   Port skew, SS (ps)            45.3, 3 of 79 over    26.3, none over
   Port skew, TT / FF (ps)       passed                19.1 / 15.3
   Setup, SS (ps)                17.0 (flow)           +10.9
   Hold, FF (ps)                 9.5 (flow)            +6.6
   Hold, SS / TT (ps)            \-                     +17.3 / +10.4
   Electrical                    passed                13 of 13
   Router violations             0                     0
   ============================  ====================  ====================

The worst setup path now starts in reader A's equalizer history, under a
clock gate that also feeds a moved register. The estimate of the new load
on that gate fell short, so the path keeps 4.2 ps on the flow's extraction
rather than the 5 ps aimed at.
