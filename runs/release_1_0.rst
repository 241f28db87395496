.. ===========================================================================
.. release_1_0.rst  Release 1.0 of the Maggiore-TR macro
.. ===========================================================================

===========
Release 1.0
===========

1 Layout and runs
=================

Release 1.0 is the layout of run R37, built by ``make signoff`` in a fresh
clone of commit ``d00c435`` with an empty build folder and an empty home
folder (``runs/clean_signoff.rst``). Its sign-off run S26 wrote the record
(``runs/signoff.csv``), and the release run S27 then read the same build
with ``signoff run signoff/maggiore_tr.toml -j 4 --release`` from 08:23 to
09:19. Its verdict was::

   SIGNOFF PASS maggiore_tr: 30 passed; not applicable: frozen, antenna,
   rebuilt, levels

Every figure of S27 equals the record of S26 (18 of 18 record items). The
mutant score was 26 of 30 over all modules and 18 of 20 in control logic.
Survivor 21 (reader A's load taken out of the OR of the two loads) was set
aside by sign-off's rule after its analysis finished in 12.05 s of its 15 s
CPU limit, and a new mutant was drawn in its place. In S26, on the same
build at six jobs, the same analysis was stopped at the limit and the score
was 25 of 30, so the mutant check is the one whose verdict can change with
the machine's load. The release faults, the power fault included, were all
caught (7 of 7). R38, a second ``make signoff`` from a fresh clone of the
release's sources, rebuilt the same final DEF and passed in one go (S28,
``runs/clean_signoff.rst``).

.. table:: Sign-off figures of the release (S27)

   =====================================  =====================================
   Figure                                 Value
   =====================================  =====================================
   Setup, func SS                         +17.3 ps
   Hold, func FF                          +9.5 ps
   Port skew, clk_sample SS               27.1 ps (at most 34.5)
   Static IR drop, VDD / VSS              1.68% / 1.56% (at most 3%)
   Power at full load, TT                 99.85 mW, 56.31 of it macros
   DRC, router violations, opens          0, 0, 0
   Coverage, lines / branches             100% / 100%
   Gate-level simulation                  24 of 24 runs from four starts
   Mutants, all / control                 26 of 30 / 18 of 20
   Die area                               23,852 um2
   Synthesized cells                      45,570
   =====================================  =====================================

2 Own checks
============

The project's own checks ran in the same ``make signoff`` on R37 and all
passed.

.. table:: Own checks of the release

   ==================  ===========================================================
   Check               Result on R37
   ==================  ===========================================================
   vt_mix              SLVT 26.6% of 52,552 cells (limit 32%)
   gating_share        97.7% of 6,210 flops behind clock gates (limit 90%)
   power_ratios        idle 2.5%, reader A 49.2%, reader B 48.8% of 43.896 mW
   loop_latency        7 cycles (limit 8)
   reset_known         no unknown control output after reset, RTL and netlist
   scan_shift          16 chains shift 6,206 flops as stitched
   floorplan checks    utilization 62.5%, every placement and pin rule passed
   ==================  ===========================================================

3 Views
=======

``make views`` built the hand-off views of R37 into ``build/flow/views``:
GDS, LEF, netlist, SS and FF Liberty and SPEF, each written in a session of
its own from the SDC without its driving cells, the stand-alone SDC of each
mode and corner, the four workload power reports and ``doc/pins.rst``. The
stand-alone SDCs were read back in plain static timing with the views and
the kit's Liberty alone, as below, next to the flow's SDC on the same
views.

.. code-block:: text

   func ss hand-off: setup 11.4 ps, hold 25.9 ps, setup TNS 0.0 ps, 13761 endpoints, 0 unconstrained
   func ff hand-off: setup 190.7 ps, hold 9.5 ps, setup TNS 0.0 ps, 13761 endpoints, 0 unconstrained
   scan_shift ss hand-off: setup 341.5 ps, hold 32.3 ps, setup TNS 0.0 ps, 11462 unconstrained
   scan_shift ff hand-off: setup 343.1 ps, hold 12.8 ps, setup TNS 0.0 ps, 11462 unconstrained

The shift mode leaves 11,462 endpoints unconstrained, with the hand-off
SDC as with the flow's on the same views.

4 Not run or not met
====================

* The sign-off step of R37's ``make signoff`` did not run: it was given
  ``--release`` and ``--record`` together, which the command refuses, and
  S26 and S27 were started by hand on the same build. R38 then ran the
  whole target in one go.
* Global route ends with 1 overflow track after the repair's incremental
  route, against a target of zero. Detailed routing is clean.
* Sign-off's DRC deck ran on 52 of the die's 256 windows, as it draws them.
* Sign-off's comparison of the netlist with the RTL rests on random
  simulation for 1,183 of 19,803 compare points.
* SRAM timing and power rest on typical-only views and are estimates.
