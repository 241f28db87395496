.. ===========================================================================
.. design_review.rst  Review findings against the plan and their cover
.. ===========================================================================

=============
Design review
=============

1 Scope
=======

The plan was reviewed before design work by reviewers who had no part in
it, each given only the requirements and the plan. Each finding below is a
case that was worked through the plan and shown to fail. A second set of
cases (13 to 16) was found later by reading the plan and the requirements,
and case 17 is a later change of the plan. Cases 18 to 20 come from a review
of the plan for speed grade 1500, by one reviewer who was given the
requirements, the plan with that grade's section, both grades' limits and
the work order, and who worked the budgets at 666.6 ps. Cases 21 to 25 come
from a review of the plan of ECO 1, by one reviewer who was given the
requirements, that section of the plan and the sign-off command's rules for
frozen layouts, equivalence, the lock and mutants. Cases 26 to 29 come
from the analysis of the mutant check's survivors for release 1.3.1, in
which each survivor was simulated as a hand mutant and input sequences were
aimed at it. Cases 30 to 32 come from a review of the plan of release 1.4's
power recovery, by one reviewer who was given the requirements, that
section of the plan, the RTL, specification and integration notes of
release 1.3 and the tap-set macro's Liberty. Case 33 is a weakness of the
bench found in release 1.3.1's mutant analysis, which stays listed. The plan was corrected as the fix column says, and each
finding names the testbench run or flow run that covers it.

2 Findings
==========

The table gives each finding with its failing case, its severity, the fix
and its cover. Bench runs are named by their ``+test`` argument.

.. list-table:: Review findings
   :header-rows: 1
   :widths: 4 34 8 30 24

   * - #
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Reader B is gated for fallback with samples in flight and a sticky
       overflow. A seven-cycle sample reset gives its gated registers no
       edge, so stale samples enter B's buffer at the next read gate.
     - high
     - Every gate enable at both levels is forced on by the registered
       reset of its domain.
     - bench ``reset_gated``; the four-state reset check
   * - 2
     - A tap-set write is requested, and a four-cycle sample reset falls
       between two register-clock edges. The sample side sees the request
       high after its reset and executes it.
     - high
     - The sample side executes only a request it has seen low and then
       high since its reset ended, and answers one already high with an
       error acknowledge.
     - bench ``resets``
   * - 3
     - In single-reader fallback the read side waits for pairs from both
       buffers, so the output stalls, and the gated reader's aligner side and
       equalizer half keep their clocks.
     - high
     - The live reader paces the pairs alone. The other reader's units are
       flushed to zero and stopped by their unit gates.
     - bench ``reader_a``, ``reader_b``; single-reader power ratio
   * - 4
     - A falling read gate leaves samples in the packing word and the
       pipelines, and the taps are stored before the last updates.
     - high
     - Pipelines advance every cycle with valids. The partial word is
       written with the mask and the pipelines drain before the store. An
       odd last sample leaves with ``det_valid`` = 01.
     - bench ``sector``
   * - 5
     - At 62% utilization the north-east body cannot hold the equalizer,
       which is most of the cells.
     - high
     - Each reader's equalizer half runs from the inner corner into its
       arm, and only partial sums cross to the output stage.
     - trial placement density map and region table
   * - 6
     - A late macro clock makes hold at the SRAM inputs worse than the
       scan flop's clock-to-output can cover.
     - high
     - The macros' clock pins are clocked early, about 40 ps at FF.
     - fast-corner hold on every macro pin in the sign-off timing
   * - 7
     - A read gate shorter than the load, or a head change during a load,
       stores the wrong taps into a set.
     - medium
     - A loaded flag guards the store, and a fall or change during a load
       is acted on after the load lands.
     - bench ``tapset``
   * - 8
     - Unreset histories feed the first phase error and LMS updates, so
       outputs go unknown with a valid high.
     - medium
     - A fill counter in each unit holds off the detector, the LMS updates
       and the valids until the histories hold only current samples.
     - the four-state reset check; gate-level runs from random starts
   * - 9
     - A fallback read stores one-reader taps over a two-reader set.
     - medium
     - A read in fallback stores nothing back.
     - bench ``tapset``
   * - 10
     - Eight samples with valids need 72 bits against a 64-bit word.
     - medium
     - Only valid samples are written, eight to a word, and the counts live
       in the pointers.
     - bench ``offset``
   * - 11
     - Taps per reader and lane need 424 bits against the 256-bit tap word.
     - medium
     - One tap vector per reader shared by both lanes, updated once per
       pair with both lanes' terms.
     - bench ``workload``
   * - 12
     - The scan swap after the floorplan adds flop area and delay that the
       outline and the trial timing left out.
     - medium
     - The outline is sized with scan flops at their own area, and the trial
       timing includes them.
     - floorplan target check on the scanned placement; trial placement
       record
   * - 13
     - The loaded flag stays set after a register write to the loaded set
       and after a fallback read, so a later head change stores stale or
       one-reader taps.
     - medium
     - A store happens only if the taps adapted in a two-reader read since
       their load. A fallback read and a register write to the loaded set
       cancel the store.
     - bench ``tapset``
   * - 14
     - A register access in flight when a long sample reset begins waits
       for an acknowledge that cannot come, and the port hangs.
     - high
     - The waiting access is answered with ``reg_error`` when the
       synchronized reset state arrives. The channel stays busy until its
       own acknowledge has risen and fallen.
     - bench ``resets``
   * - 15
     - A tap set is loaded between the eight 32-bit writes that update it,
       so the equalizer starts from half old and half new taps.
     - medium
     - The eight words are collected in a staging register and written
       with one SRAM write on a command. A set is read back with one SRAM
       read.
     - bench ``tapset``
   * - 16
     - A read gate that rises during the drain clears the downstream valids
       and can load a set before the adapted taps are stored.
     - medium
     - A rise during the drain or store is remembered and acted on once
       both have finished. The minimum low time of the read gate is given.
     - bench ``sector``, with read gate pulses in the drain and the store
       since release 1.3.1
   * - 17
     - The plan gives each elastic buffer a sticky underflow status. The
       read side issues a pair only when both buffers can supply one, so it
       never reads an empty buffer, and the hold-back count that was to set
       the status stays below its limit for every input. The status bits
       and their counters are logic that no input reaches.
     - low
     - The underflow status, its counters and ``STATUS`` bits 3 and 5 are
       removed. The bits are reserved and read as zero, and the overflow
       bits stay as they were.
     - bench ``offset`` and ``slip``, whose ``STATUS`` reads are compared
       with the model
   * - 18
     - At grade 1500 the worst path of release 1.1 (+12.5 ps in reader B's
       interpolator lane at 689.6 ps) misses by about 10 ps. Splitting its
       stage would use the eighth cycle of the timing loop, but the model
       closes the loop in exactly 7 cycles, so det_data would no longer
       match the model and the bench would fail.
     - high
     - The loop stays at 7 cycles and det_data at its cycle. RTL work may
       only move logic between the registers that exist, and the margin
       comes from the layout (section 11 of the specification).
     - the bench, unchanged, at both grades (S38, S39), and the
       loop-latency check (R81)
   * - 19
     - The bench takes its period from the design description's first
       clock, so grade 1500's power, IR drop and power ratios would come
       from activity at 689.6 ps, 3.4% slow. At exactly 666.6 ps the half
       period rounds to 333 ps, and the register clock, which starts
       1.371 ns later, meets the sample clock's edges about sixty times in
       40 us.
     - medium
     - Grade 1500 has its own design description with a sample period of
       0.6672 ns (668 ps as simulated, 0.2% slow), whose edges miss the
       register clock's. Its power check and hand-off power reports run the
       bench at that period.
     - power and IR items of grade 1500's sign-off (S38, S39), and the
       power check at 667.2 ps (R81)
   * - 20
     - The paths from the equalizer history into the group adders, +17.7 to
       +19.2 ps in release 1.1, miss by 4 to 5 ps at 666.6 ps. The rework
       of the clock gates and reader B's region do not reach them, and a
       pipeline stage would move det_data.
     - medium
     - The history's clock gates are hung earlier on the tree, since the
       history's own inputs have over 100 ps of slack. Sizing and SLVT
       within the cap remain open to the repair.
     - grade 1500's setup slack, +19.7 ps (S38, S39), and its five worst
       setup paths (R81)
   * - 21
     - The start layout's empty sites all hold fill, so a new cell has no
       free site with every existing cell left in place, and if fill
       counts in the frozen comparison, bounds taken from the logic alone
       are exceeded.
     - high
     - The ECO removes only the fill under each new cell and fills the
       rest of the gap again. The frozen comparison counts no fill cell
       (6 cells added and none removed in the trial R84), so fill needs no
       exception, and the bounds are twice the trial's counts.
     - frozen check and goals of both ECO configurations (S42, S43); fill
       counts in the ECO's log (R85: 10 fill cells removed, 6 added)
   * - 22
     - The output stage's rows carry other nets on M1 and M2. A new cell
       under such a wire is a short or has no pin access, and the router
       then reroutes nets that the change does not touch.
     - high
     - Sites are taken only where no other net has M1 inside the cell and
       every new pin has a free M2 track above it. The router rerouted the
       22 changed nets and no other.
     - nets_rerouted 22 against a bound of 44, router violations 0 (R85,
       S42, S43)
   * - 23
     - The detect loads bits 7 to 1 and gives bit 0 two more gates, so a
       changed path with less slack than the added delay has no remedy
       when gate skew, placement and sizing of existing cells are ruled
       out.
     - high
     - Repair swaps cells of the changed paths to their SLVT twins, the
       launching registers included, within the SLVT cap. The detect cost
       58 ps on lane 1 (+26.1 to -32.1 ps at SS on the ECO's own
       extraction). Swaps of the cone alone reached -14.9 ps (R82) and -9.7
       ps (R83); with the registers, +5.6 ps after 10 swaps (trial R84) and
       +12.3 ps after 16 at a 10 ps margin (R85).
     - setup slack of both ECO configurations, the changed paths +17.5 ps
       at 666.6 ps in sign-off (S43), and the record's worst paths
   * - 24
     - At level 127 a sum below -127.5 gave -128 and error sign +1, and now
       gives -127 and 0, so every later update, later outputs and the tap
       set stored at the end of the read can differ from release 1.2,
       against a plan that says nothing else changes.
     - low
     - The specification (section 4.4) and the interface notes say that
       adapted taps, later outputs and stored tap sets follow the new error
       signs at level 127. The patched bench adapts at level 127 through
       outputs at the new bound and reads back the stored set.
     - bench ``tapset`` (455 lanes of updates with the changed sign; it
       fails on release 1.2's RTL in the stored words)
   * - 25
     - An output that release 1.2 gives as -128 can come from deep overflow
       alone, so a mutant that moves the clamp's threshold by one or two
       codes survives, and one form of the compare has an equivalent
       mutant.
     - low
     - The patched bench drives rounded sums of exactly -129, -128, -127
       and -126, and +127 and +128, on both lanes, and fails if a case is
       missing. Of 20 hand mutants of the clamp, the 16 that change an
       output fail; the four that keep the clamp's value (for example
       ``< -126`` returning -127) change no output.
     - bench ``tables``; the mutant check of both ECO configurations (S42,
       S43) and the hand mutants (``runs/eco1.rst``)
   * - 26
     - The interface did not say what ``det_data`` holds while
       ``det_valid[0]`` is low, and the bench compared it only with a
       valid, so a change of the held value went unseen, although sign-off
       counts an output in every cycle.
     - low
     - The interface (section 3.4) fixes that ``det_data`` holds the last
       output outside a sample-domain reset, and leaves the value after a
       reset unspecified until the first output. The bench checks the hold
       in every cycle of every run.
     - every bench run; fails on an output bank enabled one stage early or
       by a load
   * - 27
     - A read gate that rises during the drain or store and falls again
       before the store ends had no stated outcome.
     - low
     - The interface (section 3.2) says that such a rise starts a load of
       the set captured in the first idle cycle after the store, with no
       read and no store, shown in STATE. The bench pulses the gate in the
       drain and the store.
     - bench ``sector``
   * - 28
     - A step shift of 11 reaches the equalizer's rounding from a tap set
       stored from a staging word that was never fully written, which the
       port's range check cannot refuse.
     - low
     - The interface (section 5.11) counts such a set as never written, and
       firmware writes every set that a read may select.
     - no test: an unwritten set has no legal value to test
   * - 29
     - ECO 1's check of the rounded sums at the output bounds compared the
       port with the model only, so a rounding or saturation fault shared
       by both would pass.
     - low
     - The patched bench takes each rounded sum from the ADC words and
       compares each output with a typed table of the rule, counting every
       case on each lane.
     - bench ``tables`` of the ECO configurations; fails on the model and
       RTL both saturating at -126, at -128 or at +126
   * - 30
     - A clock gate of its own takes away the tap-set macros' early clock.
       A buffer hung under the gate arrives 10 ps early to 40 ps late at
       FF, and in a store the 224 changing bits of ``tap_word`` then fail
       hold at the macros' write-data pins, so 528 input pins would need
       hold buffers in the write-word bands.
     - serious
     - Each gate is moved beside its macro's clock pin after the tree is
       built, and its clock pin is fed from the register-tree net that
       brings the macro's clock pin nearest the mean arrival less 40 ps at
       FF, the gate's delay counted and no net being the port's own. The
       enable is timed at SS against that edge. A report of hold at FF on
       every input pin of both macros accepts the stage.
     - ``make tapset-hold`` (FF hold of all 528 pins, with both macros'
       clock arrivals) and sign-off's hold at FF at both grades
   * - 31
     - Folding ECO 1 into ``rtl/`` breaks ``make signoff``: the base layout
       no longer matches the DEF that the ECO starts from, and the patch,
       applied again in batch mode, is taken as reversed and backs the
       clamp out of the ECO's copies of RTL, model and bench together.
     - minor
     - ``make signoff`` builds and judges the new layout with the two
       grades' configurations only. The ECO's configurations leave the
       tree, its scripts and patch stay in ``eco/`` outside the build and
       CI, and releases 1.3.1, 1.3 and 1.2 are built from their own
       commit. Patches are applied with ``--forward``.
     - ``make signoff SIGNOFF_FLAGS=--record`` from a fresh clone (R103)
   * - 32
     - The hand-off of release 1.4 is more than a new timing model and
       GDS: the new gates change the netlist, the tree changes the mean
       clock arrivals that the hand-off SDCs build into their port delays,
       and the grid's share of the IR drop moves.
     - minor
     - Every view is delivered new. Only the abstract's pins and the pin
       table stay release 1.3's, which ``make views-compare`` checks.
     - ``make views`` and ``make views-compare`` in R103
   * - 33
     - The bench's slip run depends on the simulator's seed: its weak
       inverted read fails on the RTL under seeds 7 and 9 of 1 to 12, and a
       gate-level run that reseeds the bench can fail the same way.
     - low
     - None yet: release 1.5 adds the crossing tests alone to the bench.
       The weakness is listed in the README, and a gate-level failure from
       one of those starts is kept and named with its start.
     - no run: the bench is unchanged
