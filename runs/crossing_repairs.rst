.. ===========================================================================
.. crossing_repairs.rst  Register crossing and scan_en repairs, release 1.5
.. ===========================================================================

================================
Crossing repairs of release 1.5
================================

1 Faults
========

Release 1.4 (commit ``3c1a5b0``) broke five rules of its own interface at
the ports, at TAPS_PER_READER 16 and 6 alike, and its scan-shift
constraints timed ``scan_en`` nowhere. Each fault, its cause in the RTL of
release 1.4 and the mend are listed below. The rules are those of the
interface document and the specification as they stand now.

.. table:: Faults and mends

   ===================================  ===========================================  ==============================================
   Fault                                Cause                                        Mend
   ===================================  ===========================================  ==============================================
   1 an access answered with            the port aborted on the synchronized sample  the port aborts only from the third cycle of
   ``reg_error`` was executed after a   reset alone, while the sample side took a    its wait, when the reset that S shows began
   short sample reset                   request that rose after its short reset as   after the request rose, so the sample side
                                        fresh                                        finds the request stale
   2 a refused access answered          ``channel_error`` was written on the busy    ``channel_error`` is written in decode only,
   without ``reg_error`` when a short   clock in every cycle with the answer as      and a reset in the answer state keeps the
   sample reset met its answer          next state, and the reset opens that clock   acknowledge and its data until the request
                                                                                     falls
   3 a tap-set command never granted    every cycle was a load, a store or an idle   the store phase of an abandoned load, which
   while the read gate pulsed           cycle that starts a read, because each       writes nothing, is open to the port
                                        pulse left a pending rise
   4 after a register reset a new       the release ended on a hold-off of 15        release ends with the sample side idle
   access took the answer of the        cycles, whatever the sample side was doing   (``channel_busy``) and the acknowledge low;
   access that the reset cut off                                                     the executor takes a request only after three
                                                                                     successive high samples
   5 a sample reset cut a               the broadcast wrote lane 0 of both readers   one ``table_en`` edge writes both lanes of
   ``TABLE_BROADCAST`` write between    and then lane 1 at the next edge             both readers (``table_broadcast``)
   its lanes
   6 ``scan_en`` timed in no mode       the scan-shift SDC held it at 1 by case      the case analysis is dropped, its input delay
                                        analysis, which disables its arcs            times it to every SE pin; ``test_mode`` stays
                                                                                     held
   ===================================  ===========================================  ==============================================

Mend 4 rests on the three samples. A request that the port has dropped can
stay in the sample side's synchronizer for two more samples, after a reset
of the register side or with clk_sample stopped in between. Before, such a
leftover could be taken as a new request and its late answer given to the
next access. Three successive high samples outlast it, and ``channel_busy``
rises at the first of them, before the request falls for every access that
the sample side goes on to execute. The release therefore needs no count.
The hold-off of 15 cycles stays as the minimum time for which CHANNEL_BUSY
reads 1 after ``rst_reg_n`` rises. The extra sample costs one clk_sample
cycle per access; a sample-domain access still took 6 to 7 ``clk_reg``
cycles at the rated clocks in a simulation of 200 reads at three clock
phases.

Mend 3 is bounded for every sequence of phases. Each load is followed by
the run or by the store of an abandoned load, both open to the port, so the
longest stretch without a grantable cycle is the store of a read that ran,
a read that starts at once, and its load: eight cycles.

2 Tests
=======

Five tasks of the testbench check the faults at the ports, from the rules
of the interface document. Each accepts every outcome that the rules allow,
and each was run on the RTL of release 1.4 and on the mended RTL. The
bench's sign-off check (twelve runs) failed on release 1.4 with 37 failures
in the resets run and 4 in the tapset run, and the other ten runs passed.
On the mended RTL every run passes (S83).

.. table:: Tests and their failures on release 1.4

   ======================================  =======  ===========================================  ========
   Task                                    Run      Case                                         Failures
   ======================================  =======  ===========================================  ========
   error_answer_changes_nothing            resets   SLICER write, four-cycle sample reset 0 to   7
                                                    12 cycles after ``reg_req`` in half cycles
   error_answer_changes_nothing            resets   TABLE high-half write, the same starts       6
   refusal_kept_across_reset               resets   refused TABLE 0x413 write, reset 20 to 27.5  9
                                                    cycles after ``reg_req``
   broadcast_whole_or_absent               resets   broadcast high half, five-cycle reset 0 to   2
                                                    40 cycles after ``reg_req``, 81 starts
   no_stale_answer_after_register_reset    resets   (a) ACQ_LENGTH read after a register reset   5
                                                    cut a tap-set command, read gate pulsing
   no_stale_answer_after_register_reset    resets   (b) ACQ_LENGTH read, clk_sample stopped 16   2
                                                    to 21 cycles into a TABLE read
   no_stale_answer_after_register_reset    resets   (b) SLICER write instead, with the port      3 + 3
                                                    monitor's own failures
   tapset_grant_while_loading              tapset   read and store commands, gate high one       4
                                                    cycle in four or zone changing every three
   ======================================  =======  ===========================================  ========

Some lines of the failing runs on release 1.4::

   SLICER write, 4-cycle sample reset 0.0 cycles after reg_req: reg_error, but SLICER
   reads 00001005, not 00004020 (Maggiore-TR interface, section 8.3)

   TABLE 413 write while reader A's loop runs, 4-cycle sample reset 20.0 cycles after
   reg_req: answered without reg_error (Maggiore-TR interface, section 4.2)

   TABLE_BROADCAST write at phase 55, 5-cycle sample reset 14.0 cycles after reg_req:
   reg_error 1, the tables read 0bbb001c 0aaa00c1 0bbb001c 0aaa00c3, neither all old
   nor all new (Maggiore-TR interface, section 8.3)

   ACQ_LENGTH read after a register reset 10 cycles into a tap-set read, read gate
   pulsing: answered 00000000 without reg_error, not 00001234 (Maggiore-TR interface,
   section 4.1)

   tap-set read command, read gate high one cycle in four: no acknowledge for write of
   028 within 64 cycles with both clocks running (Maggiore-TR interface, section 4.1)

On the mended RTL every allowed outcome occurred: of the 25 SLICER starts,
18 answered with ``reg_error`` and 7 were executed, and of the 81
broadcast starts 26 were refused, 6 were executed but answered with
``reg_error`` (the exception of interface 8.3) and 49 were executed. The
resets and tapset runs also passed at sample periods of 0.6666, 0.68, 0.70
and 0.72 ns and in Verilator with seeds 2, 3 and 7. Release 1.4 failed
every test at those periods. The twelve runs took 3.8 to 4.9 s of
simulation in Verilator, against 3.6 to 5.3 s before.

The scan_en check (``make scan-enable-timing``) passed on R112's layout
with 6,338 SE pins timed and a worst setup slack of +3,439.3 ps, and failed
with the case analysis put back (``make fault-scan-enable-case``): 6,338 of
6,338 SE pins without a timed setup path.

The tests have these known limits:

* ``error_answer_changes_nothing`` rules out "executed before the reset"
  because every reset begins before the port can raise its channel
  request, at the earliest in cycle *c+1* (specification 4.6).
* On the mended RTL the tap-set command is answered before the register
  reset in three of the five cuts of case (a), because it is now granted
  at once. The cuts at 5 and 4 cycles meet it in flight.
* On the mended RTL CHANNEL_BUSY stayed 1 in all 12 stopped-clock cases,
  so the branch of case (b) in which it falls while the clock is stopped
  ran only on release 1.4.
* The broadcast window is narrow: 2 of the 81 starts fell between the two
  lane writes of release 1.4.
* An access executed twice is not told from one executed once for the
  repeatable accesses (a SLICER write, a tap-set read command).
* The 200-cycle bound on CHANNEL_BUSY in case (b) is the bench's own; the
  interface gives none.

3 Layout
========

The mended RTL was built to the final database at 666.6 ps (R112, 6
minutes at four threads). Its flow timing met (setup +13.1 ps at SS, hold
+9.4 ps at FF), the global route ended its first pass with 1 track of
overflow and the repair's routes with none, and sign-off's slack, clocks
and power passed at grade 1500 (S80: setup +16.7 ps, hold +9.3 ps, 94.94
mW). The floorplan check failed at placement::

   FAIL  macro_orientation  rotated or facing away from its logic:
   u_aligner.u_buffer_a.u_macro:R0

The placer had put reader A's side of the aligner between the two elastic
buffers (centroid at x 108 um, buffer A at 89 to 97 um with its pins west)
and the output stage at the east edge of the body, where release 1.4 had
them west of buffer A (x 75 um, R110's placement rebuilt from commit
``3c1a5b0``). The own power check of R112 also missed its goals as release
1.4 did (standard cells 44.34 and 45.89 mW, reader B's clock 0.54 and 0.55
mW over A's).

Two fixes were tried to the final database. An inclusive region that held
reader A's side between the corner's keep-out and buffer A (trial T1)
brought back release 1.4's arrangement, but its global route ended with
20 tracks of overflow and its timing fell to setup +10.4 ps and hold +5.9
ps. Turning buffer A to MY, so that its pins face east (R113), kept R112's
arrangement and passed every floorplan check but the listed region share.

.. table:: Layouts of the mended RTL at 666.6 ps

   ===============================  ==========  ==========  ==========
   Figure                           R112        T1          R113
   ===============================  ==========  ==========  ==========
   buffer A                         R0          R0, region  MY
   setup at SS, flow (ps)           +13.1       +10.4       +13.7
   hold at FF, flow (ps)            +9.4        +5.9        +9.3
   global-route overflow, first     1           20          0
   pass (tracks)
   macro_orientation                fail        pass        pass
   standard cells, 1450 (mW)        44.34       \-          43.97
   reader B's clock over A's,       +0.54       \-          +0.40
   1450 (mW)
   ===============================  ==========  ==========  ==========

R113's own power check passed at both grades::

   PASS  power_goals  standard cells at full load 43.972 mW (goal 44.3), clock
   network reader B alone 3.597 mW and reader A alone 3.199 mW (gap +0.398, goal
   0.5), SRAM at idle 1.086 mW (goal 1.5)

   PASS  power_goals  standard cells at full load 45.520 mW (goal 45.9), clock
   network reader B alone 3.716 mW and reader A alone 3.305 mW (gap +0.411, goal
   0.5), SRAM at idle 1.088 mW (goal 1.5)

A full sign-off of R113 at grade 1500 with release 1.4's bench (S81)
failed only its crossings check, on the two reset synchronizers, which the
crossing check now finds in the scan_shift mode as well: with ``scan_en``
free there it takes the pin as 0 and follows the synchronizers' functional
paths. Both reset entries list that mode now, and the check then passed
(S82).

4 Sign-off
==========

``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone of commit
``d621bc1`` with an empty build folder (R114) rebuilt R113's final DEF
(SHA-256 ``7204c47e...``) and signed it off at both grades, in 111 minutes
with exit 0 (excerpt in ``runs/signoff_s85_s86_excerpt.txt``)::

   SIGNOFF PASS maggiore_tr: 29 passed; not applicable: frozen, antenna,
   rebuilt, levels, record

   SIGNOFF PASS maggiore_tr_1500: 29 passed; not applicable: frozen,
   antenna, rebuilt, levels, record

The figures that moved against release 1.4 are listed below.

.. table:: Release 1.5 against release 1.4

   ================================  ====================  ====================
   Figure                            Release 1.4 (R110)    Release 1.5 (R114)
   ================================  ====================  ====================
   setup at SS, grade 1450 / 1500    +39.4 / +16.4 ps      +39.0 / +16.0 ps
   hold at FF                        +8.9 ps               +9.1 ps
   full-load power, 1450 / 1500      92.50 / 94.96 mW      92.06 / 94.56 mW
   standard cells, 1450 / 1500       44.35 / 45.94 mW      43.97 / 45.52 mW
   reader B's clock over A's         +0.53 / +0.55 mW      +0.40 / +0.41 mW
   port skew, clk_sample at SS       19.8 ps               14.0 ps
   clock skew, clock slew at TT      68.9 ps, 29.4 ps      56.7 ps, 25.4 ps
   global-route overflow, first      4 tracks              0
   pass
   synthesized cells                 47,715                47,290
   scan flops                        6,206                 6,212
   timed endpoints (sign-off)        27,430                33,792
   coverage, lines / branches        100% / 100%           99.6% / 99.1%
   ================================  ====================  ====================

The timed endpoints and the exceptions grew because the scan-shift mode now
times ``scan_en`` (740 excepted endpoints against 340, and the max-delay
sum 13.03 ns against 4.03 at grade 1450), and sign-off's record takes the
new figures (``runs/signoff.csv``). The read latencies, the throughput
(1.9612 output samples per cycle), the loop latency (7 cycles) and the
register latency at the rated clocks (6 to 9 ``clk_reg`` cycles) hold as
before.

5 Not covered
=============

* Coverage fell from 100% to 99.6% of lines and 99.1% of branches (S85).
  The bench no longer reaches the tap limit of the equalizer's update
  (``rtl/eq_half.sv``, the two clamps at +8191 and -8192), because the
  extra clk_sample cycle of every register access moves the steps run's
  reads against its writes; release 1.4's bench on the mended RTL misses
  them too. Nor does it reach the executor's return to idle from confirm
  or capture (``rtl/registers_sample.sv``), the path of a request that
  fell before it was taken, since no test cuts a request within two
  samples of its rise. Both are above the 90% bar and are listed in the
  README.
* Reader A's side of the aligner lies east of buffer A in the new
  placement only because the placer put it there; a region that held it
  west lost routing and slack (T1), and the orientation follows the
  placement of R113.
