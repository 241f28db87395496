.. ===========================================================================
.. integration.rst  Notes for integrating the Maggiore-TR hard macro
.. ===========================================================================

=======================
Maggiore-TR integration
=======================

1 Macro
=======

Maggiore-TR is delivered as one hard macro, ``maggiore_tr``, in ASAP7, in
two speed grades on one layout: grade 1450 with clk_sample at 689.6 ps and
grade 1500 at 666.6 ps. Its
outline is an L: a 154.44 um square box less a 69.12 um square notch at the
south-west corner, which the analog front end owns. The notch is blocked on
every layer. Signals use M1 to M7, and M8 and M9 carry the power mesh, which
the chip grid joins at the macro's M9 pins of each rail. The LEF carries the
L as an overlap shape in addition to the notch obstruction. Every figure in
these notes is from layout run R114 of release 1.5, built by ``make
signoff`` at 666.6 ps, and its sign-off runs, S85 at grade 1450 and S86 at
grade 1500, unless it names another run.

2 Views
=======

``make views`` builds the hand-off views into ``build/flow/views/`` from the
final database. One layout serves both speed grades, 1450 (clk_sample at
689.6 ps) and 1500 (666.6 ps), so the layout, abstract, netlist, parasitics
and timing models are common, and each grade has a folder of its own,
``grade_1450/`` and ``grade_1500/``, with its constraints and power
reports. They are listed below.

.. table:: Hand-off views

   ==================================  ===========================================
   File                                Content
   ==================================  ===========================================
   maggiore_tr.gds                     layout, SRAM macros merged as the kit gives
                                       them
   maggiore_tr.lef                     abstract with pins, obstructions and the L
   maggiore_tr.v                       final netlist, scan chains stitched
   maggiore_tr_ss.lib                  timing model at SS 0.63 V 100 C, maximum RC
   maggiore_tr_ff.lib                  timing model at FF, minimum RC
   maggiore_tr_ss.spef                 parasitics, maximum RC
   maggiore_tr_ff.spef                 parasitics, minimum RC
   maggiore_tr_func_ss.sdc             mission-mode constraints at SS, in each
                                       grade's folder
   maggiore_tr_func_ff.sdc             mission-mode constraints at FF, likewise
   maggiore_tr_scan_shift_ss.sdc       scan-shift constraints at SS, likewise
   maggiore_tr_scan_shift_ff.sdc       scan-shift constraints at FF, likewise
   maggiore_tr_power_RUN.rpt           power of each workload of section 5, at
                                       the grade's bench period, likewise
   ==================================  ===========================================

The timing models are written from the mission-mode constraints at 666.6 ps.
Their arcs, clock to output and setup and hold at the inputs, do not depend
on the period: the SS model of R71 written at 689.6 ps is the same file,
byte for byte, as the one written at 666.6 ps. They serve both grades.

Each SDC holds literal commands only and sources nothing, so it reads in any
static-timing session with the netlist, the SPEF of its corner, the kit's
Liberty of that corner and the SRAM Liberty. Each Liberty view is written
with only its own corner loaded, from constraints without driving cells.
The SRAM macros have a typical view only, so every timing figure through
them is an estimate and carries a 10% derate.

3 Pin order
===========

The centre, layer and edge of every pin are listed in the document
Maggiore-TR pin positions, which is generated from the final layout and
committed with each layout that changes a pin. That list is the pin order
for the front end and the detector. The groups are placed as below, bit 0
of each bus first.

.. table:: Pin groups

   =============================================  ======================  =====  ==========================
   Pins                                           Edge                    Layer  Order
   =============================================  ======================  =====  ==========================
   adc_a_data[0..11]                              notch, horizontal edge  M5     west to east
   clk_sample                                     notch, horizontal edge  M5     east of adc_a_data
   adc_b_data[0..11]                              notch, vertical edge    M4     south to north
   det_data[0..15], det_valid[0..1]               east edge               M4     south to north
   fmt_read_gate, fmt_head[0..2], fmt_zone[0..2]  east edge               M4     north of det_valid
   scan_in, scan_out, scan_en, test_mode          north edge              M5     west to east
   rst_sample_n, rst_reg_n, clk_reg               north edge              M5     east of the scan ports
   register port, reg_req to reg_rdata            north edge              M5     east of clk_reg
   =============================================  ======================  =====  ==========================

4 Timing at the boundary
========================

Every port budget counts from the mean arrival of its clock at the
registers, because the chip balances the macro's clock pins against their
neighbours. The budgets are listed below. Inputs are timed with a
BUFx2_ASAP7_75t_L driver and outputs with a 5 fF load.

.. table:: Port budgets

   ======================  ===========  ========================  =============
   Ports                   Mode         Budget                    Of
   ======================  ===========  ========================  =============
   adc_a_data, adc_b_data  func         input 35%                 sample period
   det_data, det_valid     func         output 45%                sample period
   fmt_*                   func         input 50%                 sample period
   reg_*                   func         input and output 50%      4.0 ns
   scan_*, test_mode       func         50%                       the port's
                                                                  clock
   every port              scan_shift   50%                       10 ns
   ======================  ===========  ========================  =============

The hand-off SDCs give each budget relative to the clock edge at the port,
with the mean arrival of that corner added to an input delay and taken off
an output delay. The mean arrivals do not depend on the grade and are
listed below, and each grade's SDC applies its own period to the budgets.

.. table:: Mean clock arrival at the registers, run R114 (ps)

   ==========  ======  ==========  ==========
   Mode        Corner  clk_sample  clk_reg
   ==========  ======  ==========  ==========
   func        SS      242.395     97.033
   func        FF      141.510     54.963
   scan_shift  SS      242.395     97.033
   scan_shift  FF      141.510     54.963
   ==========  ======  ==========  ==========

Release 1.4's were 239.994 and 135.440 ps at SS in the mission mode (R110),
so every port delay of the hand-off SDCs moves with the new tree. With
``scan_en`` no longer held by case analysis, the clock gates pass the
clock in the scan_shift mode too, and its mean arrivals equal the
mission mode's.

Each stand-alone SDC, read back in plain OpenSTA with only the views'
netlist and SPEF and the kit's Liberty of its corner, gives the worst slacks
below (ps). No endpoint is unconstrained in either mode, where release 1.4
left 11,462 in scan shift behind the clock gates that ``scan_en`` held
open.

.. table:: Hand-off SDCs of R114, worst setup and hold slack (ps)

   ==========  ======  ===============  ===============  =============
   Mode        Corner  Grade 1450       Grade 1500       Unconstrained
   ==========  ======  ===============  ===============  =============
   func        SS      36.9 / 18.5      13.9 / 18.5      0
   func        FF      184.3 / 10.1     172.8 / 10.1     0
   scan_shift  SS      340.8 / 18.5     340.8 / 18.5     0
   scan_shift  FF      342.6 / 10.1     342.6 / 10.1     0
   ==========  ======  ===============  ===============  =============

Every port register is clocked within 5% of its clock's period of the mean
(33.33 ps for clk_sample at grade 1500, 34.48 ps at grade 1450), as the
budgets assume, and each scan chain ends on a register that is on a mission
port path already (section 8). Sign-off reads a port skew of 14.0 ps at SS,
11.0 ps at TT and 11.2 ps at FF for clk_sample, with none of its 64 port
registers over, and at most 0.9 ps for clk_reg (S85, S86).

The two clocks are asynchronous to each other, and every path between them
passes a synchronizer in the macro. ``scan_en`` and ``test_mode`` are held
at 0 in mission mode, and the mission-mode SDCs hold them there by case
analysis.

5 Power
=======

The power of each workload is reported at the typical corner (TT, 0.7 V,
25 C) on the final netlist with its extracted parasitics, with the activity
of a simulation of its testbench run on that netlist over the window in
which the run is in the state named. Standard-cell power is the total less
the SRAM macros, and the clock network is the clock buffers and clock gates.
The figures are listed below.

.. table:: Power of the workloads at TT, run R114 (mW)

   ==========================  =====  ===========  ==========  =============  =======  ==============  ===========
   Workload                    Grade  Window (ns)  Sequential  Combinational  Clock    Standard cells  SRAM macros
   ==========================  =====  ===========  ==========  =============  =======  ==============  ===========
   Full load, both readers     1450   8,280        14.35       23.45          6.18     43.97           32.26
   Full load, both readers     1500   8,016        14.84       24.30          6.38     45.52           33.29
   Idle, read gate low         1450   12,369       0.37        0.24           0.45     1.06            1.09
   Idle, read gate low         1500   12,036       0.38        0.24           0.47     1.09            1.09
   Reader A alone, B isolated  1450   3,105        6.92        11.03          3.20     21.15           16.65
   Reader A alone, B isolated  1500   3,006        7.16        11.40          3.31     21.87           17.16
   Reader B alone, A isolated  1450   3,105        7.42        10.91          3.60     21.93           16.65
   Reader B alone, A isolated  1500   3,006        7.71        11.46          3.72     22.89           17.16
   ==========================  =====  ===========  ==========  =============  =======  ==============  ===========

Idle standard-cell power is 2.4% of full load at both grades, and one
reader 48.1% and 48.0% (A) or 49.9% and 50.3% (B), against the limits of
15% and 60%. Reader B alone draws 0.40 mW (1450) and 0.41 mW (1500) more in
its clock network than reader A alone, within the project's goal of 0.5 mW
(release 1.4: 0.53 and 0.55 mW). The tap-set macros draw their leakage
only in idle, so the SRAMs' idle power is 1.09 mW. The SRAM figures are
those of their typical Liberty views and are estimates.

Sign-off's own power check takes the full-load window of the workload run
and gives 92.06 mW at grade 1450 (S85) and 94.56 mW at grade 1500 (S86),
the SRAM macros' Liberty power and the 2 mW per active macro that the
requirements set included (92.50 and 94.96 mW in release 1.4). Grade
1500's bench runs at 667.2 ps, whose edges miss the register clock's, and
sign-off reads it as clk_sample at 0.668 ns against the mode's 0.6666 ns.

6 Static IR drop
================

The static drops of the macro and of the chip grid above it add, so the
specification's 3% per rail is shared between them. Sign-off computed the
macro's own drop at 0.7 V with ideal supplies at its M9 pins, at the
full-load power of each grade. The worst drop of both rails is at elastic
buffer B's SRAM. The drops and what remains of 3% for the chip grid are
listed below.

.. table:: Static IR drop of each rail at full load, run R114

   ======  =====  ==================  ===========================
   Rail    Grade  Macro's own drop    Remaining for the chip grid
   ======  =====  ==================  ===========================
   VDD     1450   1.69% (11.8 mV)     1.31% (9.2 mV)
   VSS     1450   1.56% (10.9 mV)     1.44% (10.1 mV)
   VDD     1500   1.73% (12.1 mV)     1.27% (8.9 mV)
   VSS     1500   1.60% (11.2 mV)     1.40% (9.8 mV)
   ======  =====  ==================  ===========================

The split is that of release 1.4 within 0.1 mV. The macros count 2 mW
each whether or not they are clocked, since a tap-set load can start in
any read.

7 Resets
========

``rst_sample_n`` and ``rst_reg_n`` are active low and asserted
asynchronously. Each is released through a two-stage synchronizer and a
register in its own domain, so only its arrival at the synchronizer is
timed, within half a period of its clock, with no hold requirement. Each
must be held low for at least four cycles of its own clock while that clock
runs. A reset of one domain leaves the other running. What the ports do in
each reset is summarized below, and the interface document (Maggiore-TR
interface, section 8) gives every case.

.. table:: Ports during a reset of one domain

   ==============================  ==============================================  ==============================================
   Ports                           Sample-domain reset (rst_sample_n)              Register-domain reset (rst_reg_n)
   ==============================  ==============================================  ==============================================
   adc_a_data, adc_b_data          samples dropped                                 not disturbed
   fmt_read_gate, fmt_head,        no read starts, and a read in progress ends     not disturbed
   fmt_zone                        without a store
   det_valid, det_data             det_valid low, det_data undefined until the     not disturbed
                                   first output after the reset
   reg_req to reg_rdata            live, and a sample-domain access answers with   no transfer is accepted, and reg_ack is low
                                   reg_error                                       from the second cycle (in the first it can
                                                                                   answer a transfer from before the reset)
   ==============================  ==============================================  ==============================================

After a sample-domain reset with the read gate high, the first read starts
with *e* = *k* + 3, where *k* is the first cycle in which ``rst_sample_n``
is captured high. A sample-domain access is executed normally if it starts
three or more ``clk_reg`` cycles after ``rst_sample_n`` rises, counted to
the first cycle of the transfer with ``reg_req`` high. The configuration registers return to their
reset values, while the interpolator tables and the tap sets keep their
contents. After a register-domain reset the port answers its own registers
(``ID``, ``SCRATCH``, ``PORT_STATUS``) from the first cycle, within six
cycles, and sample-domain accesses wait until ``PORT_STATUS.CHANNEL_BUSY``
falls, which it does at least 16 cycles after ``rst_reg_n`` rises.

8 Test
======

The macro is fully scanned, with 16 chains stitched by location. Chains 0
to 14 hold the clk_sample flops and chain 15 the clk_reg flops, so no chain
crosses a clock domain. The four flops of the two reset synchronizers are
not scanned. Each chain ends on a register that is on a mission port path
already, so scan_out[n] is driven from a register that is clocked near the
mean arrival. Every scan flop has an inverted output, so a chain inverts at
every stage, and from end to end when its length is odd. The chains are
listed below. Chain n runs from scan_in[n] to scan_out[n].

.. table:: Scan chains, run R114

   ==========================  ==========  =====  =============
   Chains                      Clock       Flops  End to end
   ==========================  ==========  =====  =============
   0, 2, 3, 6, 8, 9, 11, 13    clk_sample  406    non-inverting
   1, 4                        clk_sample  405    inverting
   5                           clk_sample  399    inverting
   7, 12, 14                   clk_sample  407    inverting
   10                          clk_sample  403    inverting
   15                          clk_reg     131    inverting
   ==========================  ==========  =====  =============

In the scan_shift mode both clocks shift at 100 MHz with ``scan_en`` and
``test_mode`` at 1. ``scan_en`` selects the scan input of every scan flop
and opens every clock gate through its test enable. Its budget is 50% of
the shift period, and the scan_shift SDC times it to every SE pin, those of
clk_reg registers within one shift period. ``test_mode`` holds both reset
synchronizer outputs inactive, so the reset ports have no effect while it
is high. It is set with the clocks stopped, and both SDCs hold it by case
analysis. In mission mode both are held at 0.

9 Release 1.3
=============

Release 1.3 is release 1.2 with ECO 1, which makes each det_data byte
saturate to -127..+127, so that code 0x80 never appears at the port
(Maggiore-TR design specification, section 4.4). The ECO changed release
1.2's routed layout in place: six cells beside the output registers, 16
cells of the changed paths swapped to SLVT, and 22 nets rerouted, with no
cell moved and the pins, outline and clock tree kept (run R87, sign-off
S42 and S43). The ports, their timing budgets, the register map and the
latencies are those of release 1.2, and the sections above hold for it.

Release 1.3's views were written by ``make signoff`` of commit ``a5f5ae6``
into ``build/flow/views_eco1/``, with the same files and grade folders as
release 1.2's. What differs from
release 1.2's views is listed below, as ``make views-compare`` found it.

.. table:: Views of release 1.3 against release 1.2

   ==================================  ===========================================
   View                                Difference
   ==================================  ===========================================
   maggiore_tr.lef                     none in pins, size, overlap shape and
                                       obstructions on M1 to M9; 183 rectangles
                                       of the threshold implant obstructions
                                       (LVTN, LVTP, SLVTN, SLVTP)
   doc/pins.rst, pin table             none
   maggiore_tr_ss.lib, _ff.lib         same pins and arcs; 62 tables at SS and
                                       60 at FF changed, by at most 0.56 ps and
                                       0.27 ps, in the clock-to-output arcs of
                                       det_data, det_valid and scan_out and some
                                       scan_in checks
   maggiore_tr.gds, .v, .spef          the six cells, the threshold swaps and the
                                       22 rerouted nets
   SDCs of each grade                  the same commands, with the same mean
                                       clock arrivals
   ==================================  ===========================================

Read back on release 1.3's views, the stand-alone mission-mode SDCs give
+12.7 ps setup at SS and +9.3 ps hold at FF at grade 1500 (release 1.2:
+14.5 and +9.3 ps), and +35.7 and +9.3 ps at grade 1450 (+37.5 and +9.3
ps). The standard cells draw 47.67 mW at full load at grade 1450 and 49.34
mW at grade 1500, and sign-off's power and IR drop figures are those of
release 1.2 within 0.02 mW and 0.01 points (103.6 mW and 106.4 mW, 1.69%
and 1.74% on VDD).

The adapted taps, later outputs and tap sets stored at the end of a read
at decision level 127 can differ from release 1.2, since an output of -127
gives an error sign of 0 where -128 gave +1 (Maggiore-TR interface,
section 2).

10 Release 1.4
==============

Release 1.4 is a new layout of the same ports, registers and latencies as
release 1.3, with ECO 1's clamp in the RTL and the power recovery of the
design specification (sections 6.1 and 8.8). For chip integration the
following changes against release 1.3:

* The pins, the pin order and the outline are release 1.3's. ``make
  views-compare`` holds the abstract's pin shapes, line by line, to an
  extract of release 1.3's abstract (``tests/cases/pin_shapes_release_1_3.txt``,
  written by ``checks/pin_shapes.tcl`` from run R97) and the views' pin
  table to ``doc/pins.rst``. It fails on an abstract with one pin moved one
  track (``make fault-pin-move``).
* The netlist is new. It holds two more clock gates, one at each tap-set
  macro, ICGx4 unit gates, a new clock tree, a new repair and the
  threshold recovery's LVT cells, so a chip-level LVS against release
  1.3's netlist would not match.
* The abstract's obstructions follow the new placement and routing. Its
  threshold-implant rectangles differ from release 1.3's.
* The timing models, the SPEF and the GDS are new, and the hand-off SDCs
  carry the new mean clock arrivals of section 4 in their port delays.
* The power of every workload and the IR split between the macro and the
  chip grid are new (sections 5 and 6).

Release 1.4 was not signed off on the project's own power goals: the
standard cells at full load (44.35 and 45.94 mW against 44.3 and 45.9 mW)
and reader B alone's clock network (0.53 and 0.55 mW over reader A
alone's, against 0.5 mW) missed them.

11 Release 1.5
==============

Release 1.5 mends the register crossing, the tap-set grant and the table
broadcast in the RTL, and times ``scan_en`` in the scan_shift mode, in a
new layout of the same ports and pins. For chip integration the following
changes against release 1.4:

* A sample-domain access takes one more clk_sample cycle in the crossing,
  still 6 to 7 ``clk_reg`` cycles at the rated clocks. After a
  register-domain reset CHANNEL_BUSY reads 1 until the sample side has
  finished any access that it took, and while clk_sample is stopped with
  such an access it stays 1 until the clock runs again (Maggiore-TR
  interface, section 8.2). Firmware that waits for CHANNEL_BUSY to fall
  needs no change.
* A tap-set command is granted within ten clk_sample cycles whatever the
  read gate does, and a broadcast writes all four tables at one edge.
* The scan_shift SDC, and the hand-off SDC written from it, time
  ``scan_en`` from its 50% input delay to every SE pin. ``test_mode`` stays
  held by case analysis in both modes.
* The pins, the pin order and the outline are release 1.3's, as ``make
  views-compare`` checks. Elastic buffer A is turned to face east inside
  the macro, which changes only its obstructions.
* The netlist, the timing models, the SPEF and the GDS are new, and the
  hand-off SDCs carry the new mean clock arrivals of section 4.

