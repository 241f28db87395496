.. ===========================================================================
.. mutants.rst  Survivors of the mutant check and the bench's new tests
.. ===========================================================================

==============================================
Survivors of the mutant check, release 1.3.1
==============================================

1 Starting point
================

The sign-off's mutant check draws 30 mutants over all modules and 20 more
in control logic, and needs 26 and 14 of them caught. Since release 1.0 the
same seven mutants have survived the bench in every configuration: six
survivors and one that the check sets aside when its analysis finishes
within a CPU limit (number 21). With 21 set aside and redrawn, the score was
26 of 30 and 18 of 20 (S42 to S45, and S46 and S47 below), and the check
was kept out of CI because 21 stayed a survivor in some runs (S26 gave 25
of 30).

The survivors are the same in the two grades' configurations on release
1.2's RTL and in the two ECO configurations on the patched RTL. Their
numbers move by one between runs (24 or 25 for ``acquire``), because the
redraw of number 21 can take a different place, so they are named here by
their change.

.. table:: Survivors of S47 (the four configurations, before this work)

   ====  =======  ================  ======================================  ==================================
   #     Draw     Place             Change                                  What it changes at the ports
   ====  =======  ================  ======================================  ==================================
   8     all      clock_gate.sv:12  test enable of the output stage's       ``det_data`` within a sample reset
                                    gate (``u_gate_eq_out``) inverted, so   and the value held after it, which
                                    that clock runs                         the interface leaves unspecified
   12    all      eq_output.sv:67   the reset lost in ``output_valid[d]     ``det_valid`` after a reset
                                    <= output_valid[d-1]``                  shorter than the interface allows
   13    all      eq_half.sv:248    bit 10 of ``extended & half`` stuck     taps after a step shift of 11,
                                    at 0 in ``round_up`` (half A's update   which no written set can hold
                                    terms)
   21    all      equalizer.sv:48   ``load_a`` stuck at 0 in ``load_a |     nothing: no update is held near
                                    load_b``, half A's ``load_any`` (set    a load
                                    aside)
   24    all      control.sv:230    reset value of ``acquire`` inverted     ``det_data`` in one cycle of each
                                                                            reset
   98    control  control.sv:543    ``settle_next`` stuck at 1 in           nothing: side A carries zeros in a
                                    ``open_align_a``                        reader-B read
   104   control  aligner.sv:376    ``draining`` stuck at 0 in the reset    nothing: no slip is carried in the
                                    of the slip registers (``shift``)       drain
   ====  =======  ================  ======================================  ==================================

No register read shows any of them.

2 Method
========

Each survivor was written as a hand mutant of the RTL in a scratch copy
(never committed), in every form that the check's wording allows (for
number 12 all of stages 2 to 5, stage 5 alone and stage 2 alone). Each was
run through all twelve bench runs, and its trace of every port in every
cycle (``det_valid`` and ``det_data`` whether valid or not, and every
``reg_ack`` with ``reg_error`` and ``reg_rdata``) was compared with the
trace of the real RTL. Probes in the scratch copies watched the signals
that each argument below rests on. Input sequences were then aimed at each
case that the interface allows: a reset that cuts a streaming read, STATE
read as early as the port allows after 60 resets at different phases,
read gate pulses that rise and fall again in the drain and the store, a
slip pending when the drain begins, and step shifts at both ends of what
the register port accepts. None of this is a formal proof.

3 Survivors
===========

3.1 Output stage clock (8)
--------------------------

The gate closes only after the drain or at the end of a reset, when the
output stage's valids, ``busy``, ``update`` and both register banks'
enable copies are clear. With the clock running freely, the only register
that changes is the held error sign, and only when ``EQ_LEVEL`` is written
while idle. That sign reaches the equalizer halves only when their term
bank captures, which is on an update or during a sample-domain reset. The
mutant therefore changes the taps' drift during a reset, and with them
``det_data`` inside the reset and the value that it holds after it until
the first output. The trace differs from the real RTL only there, in the
``resets`` run, with ``det_valid`` 00, and in no register read. The
interface leaves that value unspecified (section 3.4), and rightly so: it
comes from tap and history registers that no reset defines, so a netlist
started from random values gives another value. No legal input shows the
mutant.

3.2 Output valid reset (12)
---------------------------

A legal reset holds ``rst_sample_n`` low for four cycles, and the reset
synchronizer then holds the internal reset for at least six edges of the
running clock. ``output_valid[1]`` and ``det_valid`` keep their own reset,
so zeros reach stage 5 within five edges, and a pair in flight when the
reset began never reaches ``det_valid``. The traces of every form of the
mutant equal the real RTL's in all twelve runs. A pulse of 0.2 ns on
``rst_sample_n``, which the interface does not allow, shows the all-stages
form as ``det_valid`` 11 after the reset. No legal input shows it.

3.3 Step rounding at a shift of 11 (13)
---------------------------------------

Bit 10 of ``half`` is set only for a step shift of 11. The shift is
MU_ACQ or MU_TRK of the loaded tap set. A set is written by a tap-set store
of the staging word, whose ``TAPSET_STAGE7`` write is refused outside 3 to
7 before it reaches the crossing, or by the store at the end of a read,
which writes back the gains that were loaded. A shift of 11 therefore needs
a set that was never written, or one stored from a staging word not fully
written since power-up, which the interface now treats alike (sections 5.11
and 6.1). No legal input shows it. The shifts at both ends of each range,
accepted and refused, are tested in the ``steps`` run.

3.4 Half A's load hold-off (21)
-------------------------------

With the mutant, half A drops updates from the cycle after its load to
eight cycles later, one cycle later than the real RTL. That matters only
with an update held in the load cycle or eight cycles after it, which
needs a pair presented around the load. A load starts only from idle,
after a drain whose end waits for the equalizer to hold no pair, after a
reset, or after an abandoned load, and loads of A and B are never split
except by a reset, which clears everything. The probe saw no update held
within nine cycles of any load in all twelve runs. No legal input shows
it. This is the hold-off that the README lists as unable to act. The check
sets the mutant aside as changing only unused reads when its analysis
finishes, and keeps it as a survivor otherwise.

3.5 Reset value of acquire (24)
-------------------------------

With the mutant, ``acquire`` is 1 during a reset and in the first cycle
after it. The loop filters ignore it while their loops do not run. The
equalizer's step register follows it in those cycles, which changes only
``det_data`` inside the reset window, and the step is loaded anew long
before the first update of the next read. STATE cannot show it, because
the register side decodes no access before the second cycle after the
reset. The trace differs from the real RTL in one cycle of each reset,
inside the window that the interface leaves undefined. Of 60 STATE reads
started at different phases after a reset, 45 were executed and all read
0, on the real RTL and on the mutant alike, and the rest were refused.
No legal input shows it.

3.6 Side A's clock in a reader-B read (98)
------------------------------------------

The mutant keeps side A's aligner clock running for the rest of a reader-B
read and its drain. In that read side A's samples and valids are forced to
zero from the load on, so nothing moves on side A. The probe saw two
registers differ: ``in_flight_lanes`` (8 against 0), which is read only
while ``in_flight`` is set and is cleared by the next load, and two held
samples of side A, which the output multiplexer forces to zero in that
mode and the next read that uses A reloads before its first pair. No legal
input shows it.

3.7 Slip registers in the drain (104)
-------------------------------------

During the drain the mutant can keep or set a pending slip, but
``carry_slip`` is gated by ``draining``, so nothing is carried, and
``shift``, the buffer pops, the filter taps and STATUS.SLIP do not change.
The drain ends only with the run low, so the aligner turns inactive at the
same edge and the slip registers are cleared before the next read. The
probe saw ``shift`` never differ, and the registers differ only inside
drains (124 cycles in the ``slip`` run). No legal input shows it.

4 New tests
===========

The bench gained the tests below. Each was seen to fail on the hand mutant
named, in a scratch copy of the RTL, and to pass on the real RTL. The
bench stays at twelve runs.

.. table:: New checks and the hand mutants that fail them

   ======================  ==================================  =============================================
   Run                     Check                               Hand mutant that fails it
   ======================  ==================================  =============================================
   every run               ``det_data`` holds while            output register bank enabled from
                           ``det_valid[0]`` is low, from the   ``output_valid[3]`` (fails 11 of 12 runs);
                           third cycle after each reset        bank also enabled by a load (fails
                           (interface section 3.4)             ``resets`` and ``reset_gated``, which the old
                                                               bench passed)
   ``resets``              a reset cuts a streaming read,      control flags not cleared by the reset
                           then STATE is read from the first   (STATE 0x000000F0; the old bench passed)
                           register cycle and must read 0
   ``sector``              five read gate pulses that rise     a remembered rise that starts nothing; a
                           and fall again in the drain or      remembered rise forgotten when the gate falls
                           store, two followed by a second     (both STATE.SET 4 against 5; the old bench
                           rise; STATE and sets 4 to 6 of      passed both)
                           both readers against the model
   ``slip``                reads with reader B far off its     slip control that ignores the drain (the old
                           frequency until four drains begin   bench caught it only by chance)
                           with a slip pending, at most 40
                           reads (21 in the real RTL)
   ``tables`` (ECO 1)      the twelve rounded-sum cases        model and RTL both saturating at -126
                           against a typed table of the        (183 failures; the old patched bench passed
                           rule, with the sum taken from the   it), both at -128, and both at +126
                           ADC words, and each case counted
                           exactly on each lane
   ======================  ==================================  =============================================

The interface gained section 3.4 (what ``det_data`` holds while
``det_valid[0]`` is low and after a reset), a paragraph of section 3.2 (a
remembered rise whose gate has fallen again) and one of section 5.11 (a
set stored from a staging word not written since power-up), each written
from what release 1.2's RTL does before the test that rests on it.

5 Results
=========

Every mutant run of this work is listed below. S46 ran the check of
``maggiore_tr`` alone, and S47 to S50 are ``make ci-mutants``: the four
configurations, two at a time, each at four sign-off jobs, as CI runs
them. S50 is the mutant step of the CI pre-test R92, which ran beside two
sign-off runs. The runs from S51 on are the mutant checks inside the
sign-off runs, also at four jobs. The logs of S51 to S54 went with the
machine that ran them, so their minutes are not kept; their verdicts and
survivors were read from the logs before then. S55 and S56 were cut off
when that machine was shut down and gave no verdict, and so were S59 and
S60 on the next machine, whose build of R93 went with it. S63 is the
mutant step of the CI pre-test R96, which ran beside the sign-off run R95;
its minutes are the check times of its two pairs (242 to 246 s each), as
its log gives no clock times.

.. table:: Mutant runs

   ====  ===========================================  =========  ========  =======  ==========
   Run   Bench and configurations                     All        Control   21       Minutes
   ====  ===========================================  =========  ========  =======  ==========
   S46   release 1.3, ``maggiore_tr``                 26 of 30   18 of 20  aside    5
   S47   release 1.3, all four                        26 of 30   18 of 20  aside    10
   S48   hold and reset checks, typed table, four     26 of 30   18 of 20  aside    12
   S49   release 1.3.1, all four                      26 of 30   18 of 20  aside    11
   S50   release 1.3.1, all four (CI pre-test R92)    26 of 30   18 of 20  aside    12
   S51   1.3.1, ``maggiore_tr_eco1``, R90             26 of 30   18 of 20  aside    not kept
   S52   1.3.1, ``maggiore_tr_1500_eco1``, R90        26 of 30   18 of 20  aside    not kept
   S53   1.3.1, ``maggiore_tr``, R91                  26 of 30   18 of 20  aside    not kept
   S54   1.3.1, ``maggiore_tr_1500``, R91             26 of 30   18 of 20  aside    not kept
   S55   release run of S51's configuration           none       none      none     cut off
   S56   release run of S52's configuration           none       none      none     cut off
   S57   1.3.1, ``maggiore_tr_eco1``, R93             26 of 30   18 of 20  aside    27
   S58   1.3.1, ``maggiore_tr_1500_eco1``, R93        26 of 30   18 of 20  aside    26
   S59   release run of S57's configuration           none       none      none     cut off
   S60   release run of S58's configuration           none       none      none     cut off
   S61   1.3.1, ``maggiore_tr_eco1``, R95             26 of 30   18 of 20  aside    26
   S62   1.3.1, ``maggiore_tr_1500_eco1``, R95        26 of 30   18 of 20  aside    28
   S63   release 1.3.1, all four (CI pre-test R96)    26 of 30   18 of 20  aside    8
   S64   release, ``maggiore_tr_eco1``, R95           26 of 30   18 of 20  aside    33
   S65   release, ``maggiore_tr_1500_eco1``, R95      26 of 30   18 of 20  aside    33
   ====  ===========================================  =========  ========  =======  ==========

In every run that ended and in every configuration the survivors were the same six, with 21
set aside: the bench catches 25 of 30 and 18 of 20 by itself. The new
tests caught no mutant of the draw, since each survivor is unshowable
(section 3). They close the gaps that the survivors pointed to: the held
output, STATE straight after a reset, a gate pulse in the drain and a slip
pending at the drain.

CI now runs the mutant step after the sign-off groups. The CI pre-test
R92, a fresh clone of commit ``a5e2c3c`` with an empty HOME, passed
``.ci/run`` with 11 steps in 34 minutes, the mutant step taking 12 of
them, while the sign-off runs R90 and R91 ran on the same machine. R96, a
fresh clone of commit ``2b4cf5c`` with an empty HOME, passed it with 11
steps in 23 minutes 32 seconds beside the sign-off run R95. The
step was seen to fail: on a copy of the bench whose result line always
reads BENCH PASS it gave ``FAIL mutants 0 of 2 items passed`` and exit 1
(its first form also failed there, because it did not make its own log
folder, which was then fixed).

6 Failed or unchecked
=====================

* The target of 26 of 30 caught by the bench alone, whatever the set-aside
  analysis decides, is missed: the bench catches 25 of 30, and the 26th is
  number 21 set aside. Every survivor of the all-modules draw was found
  unshowable by legal inputs (section 3). Three attempts were made: port
  traces of every survivor in every form across all twelve runs; inputs
  aimed at each case that the interface allows (resets that cut reads,
  early STATE reads, read gate pulses in the drain, pending slips, shifts
  at the edges of their ranges); and specifying and testing what
  ``det_data`` holds while ``det_valid`` is low. The miss stands in
  ``signoff/pending``.
* The arguments of section 3 rest on simulation and reading, not on a
  proof.
* No clamp case of ECO 1 is a rounding tie, because every sum through the
  unity path is a multiple of 1024, so a tie-rounding fault shared by the
  model and the RTL would still pass.
* The ``slip`` run's weak inverted read fails on the real RTL under
  simulator seeds 7 and 9 of 1 to 12 (no tap of the model at its limit in
  six reads), run on the final bench. Gate-level simulation reseeds the
  bench, so that check can fail there.
