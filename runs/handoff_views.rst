.. ===========================================================================
.. handoff_views.rst  Hand-off views, power reports and check faults of R20
.. ===========================================================================

==========================================
Hand-off views and power reports, run R20
==========================================

1 Runs
======

Everything below was built from the final database of layout run R20 with
``make views`` (GDS, LEF, netlist, Liberty and SPEF of SS and FF, the four
stand-alone SDCs, their timing and the four power reports), preceded by
``make check-power``, whose results the power reports take, and followed
by ``make pin-table``. The faults of the project checks were run with
``signoff run signoff/maggiore_tr.toml --only faults -j 4``.

2 Stand-alone SDCs
==================

The views' SDCs were copies of the flow's constraints. Those source the
sign-off installation's helper for the mean clock arrival and branch on a
variable of a sign-off run, so a chip team could not read them, and in
their layout branch scan_en and test_mode got a setup false path instead of
the mission-mode case analysis. The views now hold one SDC for each mode and
corner, written by ``flow/handoff_sdc.tcl``. It runs the flow's SDC with
every SDC command caught, resolves each command to literals, applies it in
the same session and writes it out with the comments of the branch taken.
The sign-off helper measures the mean clock arrival at the point of the SDC
where the flow asks for it, on the views' netlist and SPEF, and that
arrival is added to each input delay and taken off each output delay. The
mission-mode SDCs carry ``set_case_analysis 0`` on scan_en and test_mode.

Each SDC was read back in plain OpenSTA with only the views' netlist and
SPEF and the kit's Liberty and SRAM Liberty of its corner. The same views
were also timed in OpenROAD with the flow's SDC and the helper. The summary
lines are below (port paths as setup/hold slack).

::

   func ss hand-off: setup 4.0 ps, hold 20.6 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 47.2/43.3 ps, outputs 85.4/66.7 ps, 13784 endpoints, 0 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   func ss flow: setup 4.0 ps, hold 20.6 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 25.9/27.2 ps, outputs 106.7/87.1 ps, 13784 endpoints, 0 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   func ff hand-off: setup 174.2 ps, hold 6.7 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 174.2/20.9 ps, outputs 187.0/33.0 ps, 13784 endpoints, 0 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   func ff flow: setup 161.6 ps, hold 6.7 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 161.6/11.0 ps, outputs 199.5/45.6 ps, 13784 endpoints, 0 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   scan_shift ss hand-off: setup 343.4 ps, hold 27.3 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 343.4/62.4 ps, outputs 4765.1/137.0 ps, 13784 endpoints, 11407 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   scan_shift ss flow: setup 343.4 ps, hold 27.3 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 343.4/43.7 ps, outputs 4775.4/147.2 ps, 13784 endpoints, 11407 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   scan_shift ff hand-off: setup 343.9 ps, hold 10.3 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 343.9/30.5 ps, outputs 4859.7/69.0 ps, 13784 endpoints, 11407 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n
   scan_shift ff flow: setup 343.9 ps, hold 10.3 ps, setup TNS 0.0 ps, port paths (setup/hold) inputs 343.9/21.2 ps, outputs 4865.0/74.2 ps, 13784 endpoints, 11407 unconstrained, 0 other check_setup warnings, without port delay: rst_reg_n rst_sample_n

The worst register paths are the same with either SDC. Port paths differ by
up to 21 ps, because the flow's SDC refers each budget to the clock pin of
one register, whose arrival carries the derates of its clock path, while
the hand-off SDC holds it at the mean. The 11,407 unconstrained endpoints of
scan shift lie behind the clock gates (6,030 SI and 4,678 D pins, 94 gate
enables, 540 SRAM pins and the 65 outputs that those registers drive).
OpenSTA passes no clock edge through a clock gate whose test enable is held
at 1, as scan_en holds it in shift, so these are untimed there with either
SDC. Sign-off times them, and its scan-shift items passed in S21. The resets have no input delay in
either, since each carries a maximum delay of its own.

The worst setup at SS is 4.0 ps on the views' SPEF, which the flow's
extraction writes, against 10.9 ps in sign-off run S21 on sign-off's own
extraction. Hold at FF agrees (6.7 against 6.6 ps).

.. table:: Hand-off SDCs against sign-off S21 (worst slack, ps)

   ==========  ======  ==================  ==================  ==================
   Mode        Corner  Hand-off SDC        Flow SDC            Sign-off S21
                       setup / hold        setup / hold        setup / hold
   ==========  ======  ==================  ==================  ==================
   func        SS      4.0 / 20.6          4.0 / 20.6          10.9 / 17.3
   func        FF      174.2 / 6.7         161.6 / 6.7         160.6 / 6.6
   scan_shift  SS      343.4 / 27.3        343.4 / 27.3        343.4 / 17.3
   scan_shift  FF      343.9 / 10.3        343.9 / 10.3        343.9 / 6.6
   ==========  ======  ==================  ==================  ==================

3 Power of the workloads
========================

``make check-power`` simulated the four testbench runs on the R20 netlist
and gave the figures below at TT (0.7 V, 25 C) with the final SPEF, unchanged
from the check's run on the same layout. Each power report of the views
takes its figures.

.. table:: Power at TT in mW, run R20

   ==========  =========================  ==========  =============  =====  ==============  ======
   Run         Window (ns)                Sequential  Combinational  Clock  Standard cells  SRAMs
   ==========  =========================  ==========  =============  =====  ==============  ======
   workload    13,425.7 to 21,705.7       14.38       24.96          5.79   45.13           40.06
   idle        11,883.4 to 23,880.6       0.36        0.39           0.36   1.11            8.89
   reader_a    13,080.7 to 16,185.7       7.11        11.40          2.94   21.45           24.45
   reader_b    13,080.7 to 16,185.7       7.59        12.23          3.41   23.23           24.45
   ==========  =========================  ==========  =============  =====  ==============  ======

::

   PASS  power_ratios  idle 2.5% (limit 15%), reader A 47.5% and reader B 51.5% (limit 60%) of 45.126 mW full load at TT, parasitics 6_final.spef

4 Two power figures
===================

The power check gives 45.13 mW of standard cells at full load, and sign-off
run S21 gives a workload power of 59.06 mW, of which 38.86 mW are macros,
which leaves 20.20 mW. Both use the typical corner, the same Liberty, the
final netlist with extracted parasitics and OpenSTA's grouping, so the
cause had to lie in the window, the activity or the macro model.

To separate them, the power check's workload run was simulated again on the
same netlist with its activity recorded from time 0 instead of from the
window, and its power computed with the same script (by hand, in
``build/checks/power/whole_run``). The figures are below.

.. table:: Full-load window against the whole run (mW)

   ======================  ==================  ==========  =============  =====  ==============  ==================
   Source                  Window (us)         Sequential  Combinational  Clock  Standard cells  Macros
   ======================  ==================  ==========  =============  =====  ==============  ==================
   Power check             13.43 to 21.71      14.38       24.96          5.79   45.13           40.06
   Power check, whole run  0 to 21.71          6.83        11.26          2.83   20.91           23.12
   Sign-off S21            0 to 22.30          6.69        10.80          2.70   20.20           22.86 + 8 x 2.0
   ======================  ==================  ==========  =============  =====  ==============  ==================

The window is the cause. Sign-off sets no power window in its
configuration, so it averages the whole bench run, of which only 9.66 us
stream at full load; reset, table and tap-set loading and the drain run
with the sample-domain logic mostly stopped. Over the same run the power
check's method comes within 3.5% of sign-off, and the rest is sign-off's
0.59 us longer run (at most 2.7%) and its own extraction and activity
counts. The macro figures differ further because sign-off adds the 2 mW per
macro of the locked limits to each SRAM's Liberty power. Neither figure is
wrong: the power check's is the full-load figure that the ratios need, and
sign-off's is the average of its workload run. Neither figure was changed.

Sign-off's IR drop (0.71%) was computed at the whole-run power. At full
load with the same macro allowance (about 101 mW) it is estimated at about
1.2%, within the 3% limit. That figure was not run.

5 Faults of the project checks
==============================

Each project check is listed as a fault in the sign-off configuration, with
its planted fault, the make target that runs it and the line that it prints
on failure. The pin layer swap of the floorplan check is new. The power
fault takes three minutes and is planted only at a release. The run gave:

::

   PASS  faults       6 of 6 items passed, 126 s
           pass reset_known_error_flag: the command exited with 2 and printed 'unknown values of det_valid, reg_ack, reg_error, scan_out in 1386 samples, in RTL'
           pass loop_latency_kick_stages: the command exited with 2 and printed 'FAIL  loop_latency  9 cycles'
           pass vt_mix_slvt_swap: the command exited with 2 and printed 'FAIL  vt_mix  SLVT'
           pass scan_cut_chain: the command exited with 2 and printed 'FAIL  scan_shift  1 of 16 chains differ from the stitch'
           pass pin_layer_swap: the command exited with 2 and printed 'FAIL  pin_sides  wrong: {adc_a_data[0]:notch_top:M4}'
           pass gating_bypass: the command exited with 2 and printed 'FAIL  gating_share  0.0% of'
           note: 1 faults are planted only at a release

A release run takes every check, so the release fault was run from a copy
of the configuration without its release flag, with ``--only faults``:

::

   pass power_idle_activity: the command exited with 2 and printed 'FAIL  power_ratios  idle 100.0%'

The first run failed on the floorplan fault, whose line quotes the pin in
braces; the expected line was corrected.

6 Not run
=========

No whole sign-off run and no release run were made on these files. In
scan shift, OpenSTA leaves the registers behind the clock gates untimed
with both SDCs, so the stand-alone reading of that mode covers only the
ungated registers, the resets and the crossings. The
full-load IR drop was not computed. The hand-off Liberty models were
rebuilt but not compared with the flat timing of the block, and the LEF and
GDS were not checked beyond their build. The power figures rest on the SRAM
macros' typical-only views and are estimates.
