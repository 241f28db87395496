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
L as an overlap shape in addition to the notch obstruction. Every figure in
these notes is from layout run R62 and its sign-off run S32 unless it
names another run. The release run S33 signed R62 off with the same
figures, and the project's own checks all passed on it.

2 Views
=======

``make views`` builds the hand-off views into ``build/flow/views/`` from the
final database. They are listed below.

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
   maggiore_tr_func_ss.sdc             mission-mode constraints at SS
   maggiore_tr_func_ff.sdc             mission-mode constraints at FF
   maggiore_tr_scan_shift_ss.sdc       scan-shift constraints at SS
   maggiore_tr_scan_shift_ff.sdc       scan-shift constraints at FF
   maggiore_tr_power_RUN.rpt           power of each workload of section 5
   ==================================  ===========================================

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
   adc_a_data, adc_b_data  func         input 35%                 689.6 ps
   det_data, det_valid     func         output 45%                689.6 ps
   fmt_*                   func         input 50%                 689.6 ps
   reg_*                   func         input and output 50%      4.0 ns
   scan_*, test_mode       func         50%                       the port's
                                                                  clock
   every port              scan_shift   50%                       10 ns
   ======================  ===========  ========================  =============

The hand-off SDCs give each budget relative to the clock edge at the port,
with the mean arrival of that corner added to an input delay and taken off
an output delay. The mean arrivals are listed below.

.. table:: Mean clock arrival at the registers, run R62 (ps)

   ==========  ======  ==========  ==========
   Mode        Corner  clk_sample  clk_reg
   ==========  ======  ==========  ==========
   func        SS      245.488     148.764
   func        FF      140.718     87.712
   scan_shift  SS      240.780     148.244
   scan_shift  FF      137.965     85.826
   ==========  ======  ==========  ==========

Every port register is clocked within 5% of its clock's period of the mean
(34.48 ps for clk_sample), as the budgets assume, and each scan chain ends
on a register that is on a mission port path already (section 8). Sign-off
reads a port skew of 24.1 ps at SS, 14.5 ps at TT and 11.9 ps at FF for
clk_sample, with none of its 64 port registers over, and at most 1.7 ps for
clk_reg (S32).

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

.. table:: Power of the workloads at TT, run R62 (mW)

   ==========================  ===========  ==========  =============  =======  ==============  ===========
   Workload                    Window (ns)  Sequential  Combinational  Clock    Standard cells  SRAM macros
   ==========================  ===========  ==========  =============  =======  ==============  ===========
   Full load, both readers     8,280        14.78       23.45          5.63     43.85           40.06
   Idle, read gate low         11,997       0.36        0.34           0.49     1.19            8.89
   Reader A alone, B isolated  3,105        7.16        11.35          3.06     21.58           24.45
   Reader B alone, A isolated  3,105        7.61        10.78          3.29     21.68           24.45
   ==========================  ===========  ==========  =============  =======  ==============  ===========

Idle standard-cell power is 2.7% of full load, and one reader 49.2% (A) or
49.4% (B), against the limits of 15% and 60%. The SRAM figures are those of
their typical Liberty views and are estimates.

Sign-off's own power check (S32) takes the full-load window of the workload
run and gives 99.80 mW. Of that, 56.31 mW is the SRAM macros, their Liberty
power plus the 2 mW per active macro that the requirements set, and 43.49
mW the standard cells, against 43.85 mW in the project's own figure. The
two figures differ by sign-off's own extraction.

6 Static IR drop
================

The static drops of the macro and of the chip grid above it add, so the
specification's 3% per rail is shared between them. Sign-off run S32
computed the macro's own drop at 0.7 V with ideal supplies at its M9 pins,
at that run's full-load power (99.80 mW, of which 56.31 mW in the SRAM
macros with 2 mW added per macro). The worst drop of
VDD is at elastic buffer B's SRAM and that of VSS at buffer A's. The drops and what remains of 3% for
the chip grid are listed below.

.. table:: Static IR drop of each rail at full load, run S32 on R62

   ======  ==================  ===========================
   Rail    Macro's own drop    Remaining for the chip grid
   ======  ==================  ===========================
   VDD     1.69% (11.8 mV)     1.31% (9.2 mV)
   VSS     1.57% (11.0 mV)     1.43% (10.0 mV)
   ======  ==================  ===========================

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
   reg_req to reg_rdata            live, and a sample-domain access answers with   no transfer is accepted, reg_ack stays low
                                   reg_error
   ==============================  ==============================================  ==============================================

After a sample-domain reset a read starts as after any idle time, and a
sample-domain access that starts three or more ``clk_reg`` cycles after the
release is executed normally. The configuration registers return to their
reset values, while the interpolator tables and the tap sets keep their
contents. After a register-domain reset the port answers its own registers
(``ID``, ``SCRATCH``, ``PORT_STATUS``) from the first cycle, within six
cycles, and sample-domain accesses wait until ``PORT_STATUS.CHANNEL_BUSY``
falls, at least 16 cycles.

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

.. table:: Scan chains, run R62

   ==========================  ==========  =====  =============
   Chains                      Clock       Flops  End to end
   ==========================  ==========  =====  =============
   0, 1, 8, 13                 clk_sample  405    inverting
   2, 11                       clk_sample  404    non-inverting
   3, 7, 14                    clk_sample  407    inverting
   4, 5, 6, 10, 12             clk_sample  406    non-inverting
   9                           clk_sample  400    non-inverting
   15                          clk_reg     127    inverting
   ==========================  ==========  =====  =============

In the scan_shift mode both clocks shift at 100 MHz with ``scan_en`` and
``test_mode`` held at 1. ``scan_en`` selects the scan input of every scan
flop and opens every clock gate through its test enable. ``test_mode`` holds
both reset synchronizer outputs inactive, so the reset ports have no effect
while it is high. In mission mode both are held at 0.
