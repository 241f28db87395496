.. ===========================================================================
.. eco1.rst  ECO 1, symmetric saturation, runs R82 to R87
.. ===========================================================================

===========================
ECO 1, symmetric saturation
===========================

1 Change
========

Each det_data byte now saturates to -127..+127, so that code 0x80, which
the detector keeps as an erasure code, never appears (specification,
sections 4.4 and 11). The change was made as a functional ECO on release
1.2's routed database. The RTL change is one compare and one constant in
``round_saturate`` of ``eq_output.sv`` (``rounded < -127`` gives 0x81),
and the model and testbench changes are in the same patch,
``eco/eco1.patch``.

Codes 0x80 and 0x81 differ in bit 0 only. The output registers are SDFHx1
with an inverter to the port, so their data inputs carry the bytes' true
values, and the ECO gives bit 0 of each byte the input
``D0 | (D7 & ~(D6|D5|D4) & ~(D3|D2|D1))``: two NOR3 and one AO31 a byte,
six SLVT cells in all. The script ``eco/eco1.tcl`` finds the registers by
tracing each det_data port back through its buffers and inverters, checks
their polarity, places the cells on fill sites whose tracks are free over
the new pins, routes the changed nets incrementally, and swaps cells of the
changed paths to SLVT where their slack at SS is short. It saves a database
after each of its three steps (cells, routing, timing).

The start is release 1.2's final database as ``make`` rebuilds it. Its DEF
had R81's MD5 ``947718ffbb7b45e6e125b29326e4a5f4`` in every build of this
work (R86, R87 and the development build), and the ``base_layout`` check
stops the ECO otherwise. That check failed as it should on a DEF with one
cell moved by one site (sign-off's fault ``base_layout_moved_cell``, S42
and S43).

2 Trial and repair
==================

The first runs were judged on the ECO's own extraction of the routed
result, at SS with clk_sample at 666.6 ps and at FF, the same constraints
as sign-off. Before the change the changed paths had +25.1 ps (lane 1) and
+62.9 ps (lane 0) of setup slack. The detect cost about 60 ps on both
lanes: 20 ps in the NOR3, 22 ps in the AO31, and the rest in the larger
loads on the register inputs, whose AO21x1 drivers were LVT.

.. table:: ECO runs on the development build (the ECO's own extraction)

   =====  ========================================  ===========  ===========  =========  =======  ========
   Run    Change                                    Routed (ps)  Final (ps)   Hold (ps)  Swaps    Verdict
   =====  ========================================  ===========  ===========  =========  =======  ========
   R82    sites by the median of the connections    -38.2        -14.9        +58.9      5        fail
   R83    sites by mean distance to connections     -32.1        -9.7         +58.8      6        fail
   R84    registers swapped first (trial)           -32.1        +5.6         +58.8      10       pass
   R85    swap margin 10 ps (final)                 -32.1        +12.3        +58.8      16       pass
   =====  ========================================  ===========  ===========  =========  =======  ========

In R82 the lower NOR3 of lane 1 went 10.5 um from its AO31, on the nearest
free site to the median of its connections. R83 took the site nearest to
its connections on average, which put both NOR3 of lane 1 beside its AO31
and gained 6 ps. In both the swaps stopped with LVT cells left on the
path: the registers of the output stage's partial-sum bank (``u_received``)
launch the worst paths, and one of them drove 9 fF with a clock-to-output
delay of 107 ps, but the script looked registers up by a name that the
database holds with escaped brackets and passed over them. R84 takes each
cell from the timer's own object and swaps the launching register first.
It met +5.6 ps with 4 registers and 6 logic cells swapped, and is the
trial from which the ECO's own bounds were set. R85, the final setting,
repairs to a margin of 10 ps rather than 5, with 8 registers and 8 logic
cells swapped. Hold at FF was +58.8 ps on the changed paths and +9.3 ps
over the design in every run, so no hold buffer was needed.

.. table:: Counts of the trial and the final ECO

   ================================  ===========  ===========
   Count                             Trial R84    Final R85
   ================================  ===========  ===========
   logic cells added                 6            6
   fill cells removed                10           10
   fill cells added                  6            6
   cells resized (threshold swaps)   10           16
   cells moved                       0            0
   nets rerouted                     22           22
   nets rerouted beside the change   0            0
   router violations                 0            0
   ================================  ===========  ===========

Sign-off's frozen check counts no fill cell: it gave 6 cells added, none
removed, 10 resized and 22 nets rerouted for the trial's DEF (a frozen run
of its own on R84's database), and 6, 0, 16 and 22 for R85. The bounds of
the ECO's own targets are twice the trial's counts in that check: 12 cells
added, none removed, 20 resized and 44 nets rerouted, with no cell moved.

No cell of the design is a spare, so a metal-only change was not possible,
and the six new cells and their fill changed the base layers in two rows
of each lane.

3 Changed area
==============

The six cells sit beside the output registers of both bytes, above the
notch's top edge in the west arm. The ECO's log gives their places, all
with a free M2 track over every pin::

   ECO: u_equalizer.u_output.u_det.eco1_lane0_bit0 AO31x2_ASAP7_75t_SL at (54.702, 76.410) MX
   ECO: u_equalizer.u_output.u_det.eco1_lane0_upper NOR3x1_ASAP7_75t_SL at (53.946, 75.060) R0
   ECO: u_equalizer.u_output.u_det.eco1_lane0_lower NOR3x1_ASAP7_75t_SL at (56.430, 76.140) R0
   ECO: u_equalizer.u_output.u_det.eco1_lane1_bit0 AO31x2_ASAP7_75t_SL at (47.628, 81.270) MX
   ECO: u_equalizer.u_output.u_det.eco1_lane1_upper NOR3x1_ASAP7_75t_SL at (49.572, 77.760) R0
   ECO: u_equalizer.u_output.u_det.eco1_lane1_lower NOR3x1_ASAP7_75t_SL at (47.952, 81.540) R0
   ECO: 6 logic cells added, 10 fill cells removed, 6 fill cells added
   ECO: router violations 0
   ECO: 22 nets rerouted, 0 of them not changed by the ECO

The sixteen output registers lie within x 45.4 to 52.3 um and y 74.8 to
77.8 um, and their drivers beside them. The rows there have no free site
wide enough for an AO31x2 (0.81 um), so the new cells are 1 to 5 um away.
No zoomed picture was made: openroad's batch picture ignored the layer and
selection settings, so this record gives the log instead.

4 Sign-off
==========

R87 ran ``make signoff SIGNOFF_FLAGS=--record`` in a fresh clone of commit
``cfe76d4`` with an empty build folder, at four threads and four sign-off
jobs, in 118 minutes. It rebuilt release 1.2 with R81's final DEF, applied
the ECO with the same figures as R85 (the ECO's final DEF has MD5
``e2b773e2c7133d4808164d754f365d11`` in R85, R87 and the CI pre-test), ran
the floorplan check and every own check on the ECO's layout, and signed off
both ECO configurations::

   SIGNOFF PASS maggiore_tr_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, record
   SIGNOFF PASS maggiore_tr_1500_eco1: 30 passed; not applicable: antenna,
   rebuilt, levels, record

The frozen check ran and passed in both, with its goals::

   cells_moved : 0 (at most 0)
   cells_added : 6 (at most 12)
   cells_removed : 0 (at most 0)
   cells_resized : 16 (at most 20)
   nets_rerouted : 22 (at most 44)

The release runs S44 and S45 read R87's build from clones of the commits
that hold its record (``2290a4a`` and ``e6cf6a0``) and gave::

   SIGNOFF PASS maggiore_tr_eco1: 31 passed; not applicable: antenna,
   rebuilt, levels
   SIGNOFF PASS maggiore_tr_1500_eco1: 31 passed; not applicable: antenna,
   rebuilt, levels

with faults 8 of 8 (the power fault and the start DEF's fault included),
the record 19 of 19 figures equal, and the mutants as in S42 and S43.

The changed paths are now the worst of the design at both grades. Their
hold at FF stayed +58.8 ps on the ECO's own extraction, far from the
design's worst. The five worst setup paths at SS and the five worst hold
paths at FF are compared below with release 1.2's (R81, S37 and S38).

.. table:: Worst setup paths at SS, grade 1500 (ps)

   ======  =====  ================================================================
   R81     R87    Path
   ======  =====  ================================================================
   \-      17.5   output stage partial sum (u_received slice 26) to det_data bit 8
   \-      19.1   output stage partial sum (u_received slice 2) to det_data bit 0
   19.7    19.7   reader B's history slice 17 to group adder slice 20
   21.7    21.7   reader A's phase detector error_sum[9] to loop filter freq[10]
   22.2    22.2   reader A's history slice 25 to group adder slice 36
   22.8    \-     reader B's history slice 73 to group adder slice 102
   23.1    \-     reader B's history slice 66 to group adder slice 77
   ======  =====  ================================================================

At grade 1450 the same paths read 40.5 and 42.1 ps for the ECO's two, and
42.7, 44.7 and 45.2 ps for release 1.2's three (S37, S42). The five worst
hold paths at FF are the same in R81 and R87 at both grades, from +9.2 ps
(reader A's history, a scan hop between slices 202 and 170, and reader A's
accumulator into lane 0's coefficients) to +9.4 ps.

.. table:: Release 1.2 (R81) against release 1.3 (R87)

   ================================  =================  =================
   Figure                            Grade 1450         Grade 1500
   ================================  =================  =================
   Setup, func, SS                   +42.7 / +40.5 ps   +19.7 / +17.5 ps
   Hold, func, FF                    +9.2 / +9.2 ps     +9.2 / +9.2 ps
   Power at full load, TT            103.58 / 103.59    106.39 / 106.41
                                     mW                 mW
   Standard cells at full load, TT   47.65 / 47.67 mW   49.33 / 49.34 mW
   Static IR drop, VDD / VSS         1.69 / 1.57%,      1.74 / 1.61%,
                                     unchanged          unchanged
   Port skew, clk_sample, SS         24.1 / 24.1 ps     24.1 / 24.1 ps
   SLVT share                        29.3 / 29.4%       same layout
   Cells in the final DEF            56,861 / 56,867    same layout
   Reference synthesis               47,649 / 48,440    same netlists
   ================================  =================  =================

The reference netlist of the patched RTL has 791 cells more than release
1.2's, because synthesis mapped the whole design again. It serves the
equivalence check alone, and the layout keeps release 1.2's cells with the
six of the ECO. The bench counted 1,307 valid output bytes in the
``tables`` run and 455 in the ``tapset`` run that release 1.2 would have
given as 0x80 (S42; 1,325 and 455 in S43), and none reached the port as
0x80. In ``tapset`` 455 lanes of updates took the sign of an output at
-127, and 370 updates moved a tap by another step than at -128.

The mutant check caught 26 of 30 and 18 of 20 at both grades, with the
same survivors as release 1.2's S37 (the output stage's gate test enable,
a redundant reset of one valid stage, the step rounding at shifts that the
port refuses, the reset value of ``acquire``, and two of the controller's
alignment and drain conditions). None lies in the new logic. Twenty hand
mutants of the clamp were run through the twelve bench runs: the 16 that
change an output fail ``tables`` and ``tapset``, and the four that keep the
clamp's function pass every run.


5 Views
=======

R87's ``make views`` wrote the ECO's hand-off views into
``build/flow/views_eco1/``, with the grade folders ``grade_1450/`` and
``grade_1500/`` as for release 1.2, and ``make views-compare`` held them
to release 1.2's::

   PASS  views_compare  build/flow/views_eco1/maggiore_tr.lef equals release 1.2's in its pins
         and on every routing and cut layer; 183 implant rectangles differ
   PASS  views_compare  the pin table of build/flow/views_eco1 equals doc/pins.rst, its source comment aside
   PASS  liberty_compare  167 pins and 662 tables alike in arcs; 62 tables changed, by at most 0.5600 (SS)
   PASS  liberty_compare  167 pins and 662 tables alike in arcs; 60 tables changed, by at most 0.2700 (FF)

The abstract's pins, size, overlap shape and obstructions on M1 to M9 are
those of release 1.2. Only its threshold implant obstructions (LVTN, LVTP,
SLVTN, SLVTP) differ, in 183 rectangles, where the ECO's new SLVT cells and
threshold swaps changed the implant of a row. The Liberty models have the
same pins and arcs. Their clock-to-output tables of det_data, det_valid
and scan_out and a few setup and hold tables of scan_in changed by at most
0.56 ps at SS and 0.27 ps at FF, from the rerouted nets beside the output
registers. The stand-alone SDCs, read back on the ECO's views, give at
grade 1500 +12.7 ps setup at SS (14.5 ps for release 1.2) and +9.3 ps hold
at FF, and at grade 1450 +35.7 ps (37.5 ps) and +9.3 ps. The power reports
of the four workloads give the standard cells 47.67 mW at full load at
689.6 ps and 49.34 mW at 667.2 ps, with idle 2.6% and 2.5%, reader A 44.9%
and 44.8%, and reader B 53.6% and 53.9%.


6 Checks seen to fail
=====================

Each check that this work added was run once on a bad input:

* ``base_layout``: sign-off's fault ``base_layout_moved_cell`` moves one
  component of the start DEF by one site, and the check fails with the
  changed MD5 (S42, S43).
* The ECO script stopped with ``ECO FAIL: changed paths miss timing`` in
  R82 and R83, and wrote no result.
* ``eco_files``: on a copy of ``signoff/maggiore_tr.toml`` without its
  ``variant`` line the script stops with ``FAIL  eco_files  variant: 0
  lines match ^variant =``, which fails ``grade-files-check``.
* ``signal_wires`` of the floorplan check: a DEF copy with one M7 wire
  moved to M8 fails it (``FAIL  signal_wires  signal wires above M7:
  _0027_``).
* ``views_compare``: with one pin of the ECO's pin table moved from M4 to
  M5 it fails (``FAIL  views_compare  the pin table of build/flow/views_eco1
  differs from doc/pins.rst``).
* ``liberty_compare``: with one det_data pin renamed in a copy of the ECO's
  SS model it fails (``FAIL  liberty_compare  the pins differ``), and on an
  empty file (``FAIL  liberty_compare  no timing table read``).

7 Failed or unchecked
=====================

* One equivalence proof of the ECO's layout netlist against the patched
  RTL ended inconclusive after 900 s, with release 1.2's synthesis hints and
  without any. The proof that CI runs is therefore two proofs, the patched
  RTL against the ECO's reference netlist with that synthesis's hints, and
  the reference netlist against the layout netlist (56 s together, both
  EQUIVALENT).
* The bench reaches rounded sums of -128 or less only in its ``tables``
  and ``tapset`` runs, through the unity path that it sets up; the read
  signal of the other ten runs never saturates.
* The bench's check of the twelve rounded-sum cases rests on the model's
  own rounding; a rounding fault shared by model and RTL would not show.
* Four hand mutants of the clamp survive every run, since they keep its
  function (``< -126`` returning -127, ``<= -127``, ``> 126`` returning
  127, ``>= 127``).
* The new paths are the worst of the design at grade 1500 in sign-off,
  where release 1.2's worst was the equalizer history's.
* The router's incremental global route of the 22 nets prints no overflow
  figure (its log has only its run time), so the ECO's global route is
  judged by the detailed router, which ended with no violation, and by
  sign-off's routing check (no open, short or rule violation).
