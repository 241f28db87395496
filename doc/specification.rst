.. ===========================================================================
.. specification.rst  Maggiore-TR design specification
.. ===========================================================================

=================================
Maggiore-TR design specification
=================================

1 Design
========

Maggiore-TR is the timing recovery and two-dimensional equalizer of a TDMR
read channel. It takes two 6-bit samples per cycle from each of two readers,
recovers the symbol timing of each reader with its own interpolated loop,
aligns the two symbol streams, and combines them in an adaptive 2-D
equalizer that gives two 8-bit samples per cycle to the soft detector.

The block is one hard macro, ``maggiore_tr``, in ASAP7 at 1.45 GHz. It holds
about 80,000 placed cells and eight SRAM macros. The analog front end abuts
it at the south-west, so the outline is an L.

The design is described at the register-transfer level wherever an output
depends on it, because the reference model follows the RTL cycle for cycle
and bit for bit. Section 4 gives every such rule once.

2 Clocks, resets and modes
==========================

2.1 Clocks
----------

The two clocks are asynchronous to each other. Their SDC names are the port
names.

.. table:: Clocks by mode

   ==============  ===================  ===========  =========================================
   Clock           func                 scan_shift   Domain
   ==============  ===================  ===========  =========================================
   clk_sample      689.6 ps (1.45 GHz)  10 ns        ADC capture, loops, aligner, equalizer,
                                                     control, sample-side registers, SRAMs
   clk_reg         4.0 ns (250 MHz)     10 ns        register port, its side of the crossing
   ==============  ===================  ===========  =========================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps in every mode. Setup is
closed at SS 0.63 V 100 C with maximum RC, and hold at SS and at FF with
minimum RC, with 5% OCV on cells and nets and 10% on the SRAM macros, which
have a typical view only.

2.2 Resets
----------

``rst_sample_n`` and ``rst_reg_n`` are active low and asserted
asynchronously. Each is released through a two-stage synchronizer in its own
domain (``reset_sync``). The logic behind it uses a synchronous reset, taken
from a registered copy of the synchronizer output, because the kit's scan
flops have no asynchronous reset. Only control state, counters and valid
bits are reset. A clock must run for at least four cycles of its domain
while its reset is low.

Every clock-gate enable is forced on by the registered reset of its domain,
so that every gated register sees at least two edges in reset.

A reset of one domain alone leaves the other domain running.

* Sample-domain reset: both loops stop, every valid is cleared, the adapted
  state is lost, and ADC samples are dropped until the reset ends. The
  configuration registers of the sample domain return to their reset values.
  The register port stays live. Section 4.6 gives the outcome of each access.
* Register-domain reset: streaming is not disturbed and the sample domain
  keeps its configuration. An access in flight at that moment either
  completes in the sample domain or is dropped whole. It is never executed
  twice.

2.3 Modes
---------

``func`` is the mission mode. In ``scan_shift`` both clocks shift at
100 MHz, and ``scan_en`` and ``test_mode`` are held at 1. ``test_mode``
holds the reset synchronizer outputs inactive, and the test enable of every
clock gate follows ``scan_en``.

3 Ports
=======

Every port name starts with its group's prefix. Each ADC word holds the
earlier sample in bits [5:0] and the later one in [11:6], in two's
complement. The detector word follows the same order, and ``det_valid[1]``
is never high without ``det_valid[0]``. The port budgets are given in
section 9.

.. table:: Ports

   ==================  =====  ======  ==========  ===========================================
   Port                Dir    Width   Clock       Function
   ==================  =====  ======  ==========  ===========================================
   clk_sample          in     1                   sample clock, 1.45 GHz
   rst_sample_n        in     1       async       sample-domain reset, active low
   clk_reg             in     1                   register clock, 250 MHz
   rst_reg_n           in     1       async       register-domain reset, active low
   adc_a_data          in     12      clk_sample  reader A samples, two per cycle
   adc_b_data          in     12      clk_sample  reader B samples, two per cycle
   det_data            out    16      clk_sample  equalized samples, two per cycle
   det_valid           out    2       clk_sample  valid of each detector sample
   fmt_read_gate       in     1       clk_sample  read gate from the formatter
   fmt_head            in     3       clk_sample  head number
   fmt_zone            in     3       clk_sample  zone number
   reg_req             in     1       clk_reg     register request
   reg_write           in     1       clk_reg     1 for a write
   reg_addr            in     12      clk_reg     word address
   reg_wdata           in     32      clk_reg     write data
   reg_ack             out    1       clk_reg     acknowledge, one cycle
   reg_error           out    1       clk_reg     error, valid with reg_ack
   reg_rdata           out    32      clk_reg     read data, valid with reg_ack
   scan_en             in     1       both        scan shift enable
   test_mode           in     1       static      test mode
   scan_in             in     16      both        scan chain inputs
   scan_out            out    16      both        scan chain outputs
   ==================  =====  ======  ==========  ===========================================

Chains 0 to 14 are on clk_sample and chain 15 is on clk_reg. The RTL holds
the scan ports, with ``scan_out`` driven low, and the chains are stitched in
the layout.

4 Units and pipeline
====================

4.1 Conventions
---------------

Cycle *t* is the clk_sample period that follows rising edge *t*. A register
"in cycle *t*" holds the value written at edge *t*. Every sample-domain input
port is captured in an input register, so the ADC word "captured in cycle
*t*" is the port value at edge *t*. Arithmetic is two's complement. ``>>>``
is an arithmetic shift right, which rounds towards minus infinity.
``sat_n(v)`` clamps *v* to the signed range of *n* bits. ``round6(v)`` and
the other rounding functions round to nearest with ties away from zero:

.. code-block:: text

   round_k(v) = sign(v) * ((|v| + 2^(k-1)) >> k)

.. table:: Units

   ==============  ==================  ===============================================
   Instance        Module              Function
   ==============  ==================  ===============================================
   u_tr_a, u_tr_b  timing_recovery     capture, history, interpolator, slicer,
                                       phase detector, loop filter, phase accumulator
   u_aligner       aligner             elastic buffers, integer delay, fractional
                                       delay filter with LMS, slip
   u_equalizer     equalizer           2-D equalizer, sign-error LMS, output stage
   u_control       control             read-gate sequencer, tap-set load and store,
                                       reader mode, clock-gate and isolation enables
   u_registers     registers           register port, crossing, configuration
   ==============  ==================  ===============================================

The sections below give each unit's rules. Section 4.7 lists the latencies
that the reference model follows.

4.2 Timing recovery
-------------------

Each reader has one ``timing_recovery`` unit. While its ``run`` input is
low the unit is frozen: its history is not written, its accumulator holds
its initial state and its output valids are low. ``run`` rises in the cycle
in which the tap set's gains are in place (section 4.5). Let *s* be the
first cycle with ``run`` high. The ADC words captured in cycles *s*, *s+1*,
... give the sample stream x[0], x[1], ..., with x[2m] = word(s+m)[5:0] and
x[2m+1] = word(s+m)[11:6].

**Symbols and positions.** Symbol *k* has the position p_k = i_k + f_k /
65536, with integer part i_k and a 16-bit fraction f_k. Its window is the six
samples x[i_k-2] to x[i_k+3], and its phase is f_k[15:9]. The first symbol of
a run has i_0 = 2 and f_0 = 0. Each symbol steps by one sample plus the
frequency term:

.. code-block:: text

   d        = freq >>> 4                        16-bit step fraction, signed
   sum      = f_k + d                           17 bits, signed
   carry    = -1 if sum < 0, +1 if sum >= 65536, else 0
   f_(k+1)  = sum - 65536 * carry
   i_(k+1)  = i_k + 1 + carry

``freq`` is the integral register, 20 bits signed, in units of 2^-20 sample
per symbol. A forward carry skips a sample. A backward carry reuses one.

**Issue.** The accumulator register in cycle *c*, A(c), holds up to two
symbols: the lane 0 symbol and the lane 1 symbol, in stream order. It is
computed in cycle *c-1*. A symbol may be issued into A(c) only when its
whole window has been captured by cycle *c*, that is when
i_k + 3 <= 2(c - s) + 1. Lane 1 is issued only if lane 0 is. So in
steady state two symbols issue per cycle, and a forward carry leaves lane 1
empty for one cycle. The first symbol of a run is in A(s+2).

The lag is the number of captured samples that lie beyond the next
symbol's window, ``lag = 2(c - s) + 1 - (i_next + 3)``, counted for A(c). If
the lag would exceed 8 (the history holds 16 samples) the sticky overflow
status of that reader is set and the accumulator restarts: the next symbol
is placed at i_next = 2(c - s) + 1 - 3 with f = 0, and freq takes the
nominal frequency. Nothing else in the loop is cleared by the restart.

**Phase correction.** Once per cycle, after the issue into A(c), the
fraction of the next symbol is moved by the proportional term ``prop``:

.. code-block:: text

   sum      = f_next + prop                     with carry as above
   f_next   = sum - 65536 * carry
   i_next   = i_next + carry

**Interpolator.** Each lane reads its own 128 x 64 table at the symbol's
phase. The word holds six 10-bit signed coefficients, c_j = word[10j+9:10j]
for j = 0 to 5. Bits [63:60] are stored but not used.

.. code-block:: text

   y = sat8(round6(sum over j = 0..5 of c_j * x[i_k - 2 + j]))

Unity gain is a coefficient of 256, and y then carries two fraction bits
beyond the ADC's 6 bits.

**Slicer and phase detector.** With the threshold T (``TR_SLICER``),
a_k = +1 if y_k > T, -1 if y_k < -T, else 0. The Mueller-Muller error of
symbol *k* is e_k = y_k a_(k-1) - y_(k-1) a_k, where *k-1* is the previous
symbol of the same run in stream order (lane 1 of an earlier cycle or lane 0
of the same cycle). The first symbol of a run gives e = 0.

**Loop filter.** e_sum(c) is the sum of e_k over the symbols of A(c), zero
if none. With the gains kp and ki of the current phase of the read
(acquisition or tracking):

.. code-block:: text

   prop     = (e_sum * 64) >>> kp                 applied in the computation of A(c+7)
   freq     = sat20(freq + ((e_sum * 16) >>> ki)) written at the edge that starts
                                                  cycle c+6, used for A(c+7) onward

So A(c+7) is the first accumulator value that includes the error of the
symbols in A(c), which leaves one cycle of the 8-cycle loop limit unused.
At the start of a run freq holds the nominal frequency (``TR_A_FREQ`` or
``TR_B_FREQ``, 20972 for 2% oversampling by default).

**Output.** The interpolated samples of A(c) leave the unit in cycle c+4,
as ``y0``, ``y1`` and ``y_valid[1:0]``. ``y_valid[1]`` is never high without
``y_valid[0]``.

4.3 Aligner
-----------

(rules to be written with the aligner RTL)

4.4 Equalizer
-------------

Each output lane sums TAPS_PER_READER products from each reader's aligned
stream. Pair *p* holds the aligned samples a[2p], a[2p+1], b[2p] and b[2p+1];
lane 0 gives output 2p and lane 1 output 2p+1. Taps are 14 bits signed with
4096 as unity; a product uses the upper 12 bits of a tap.

.. code-block:: text

   S_l  = sum over j = 0..T-1 of (wa[j] >>> 2) * a[2p+l-j] + (wb[j] >>> 2) * b[2p+l-j]
   z_l  = sat8(round10(S_l))

**Adaptation.** With the decision level L (``EQ_LEVEL``), the decision is
+L if z > L >>> 1, -L if z < -(L >>> 1), else 0, and s_l = sign(z_l -
decision) in {-1, 0, +1}, with s_1 = 0 when lane 1 is not valid. Each valid
pair updates every tap once, with the step mu of the current phase of the
read:

.. code-block:: text

   wa[j] = sat14(wa[j] + ((s_0 * a[2p-j] + s_1 * a[2p+1-j]) >>> mu))
   wb[j] = sat14(wb[j] + ((s_0 * b[2p-j] + s_1 * b[2p+1-j]) >>> mu))

The history behind a pair holds only samples of the current read: samples
before the first pair of a read count as zero.

4.5 Control
-----------

(rules to be written with the control RTL)

4.6 Register port and crossing
------------------------------

(rules to be written with the register RTL; registers in the interface
document)

4.7 Latencies
-------------

.. table:: Latencies

   =========================================  ========
   From                                       Cycles
   =========================================  ========
   accumulator register A(c) to y_valid       4
   A(c) to the first A that includes e(c)     7
   =========================================  ========

5 Memories
==========

All eight memories are kit macros behind the project's own wrappers, with
behavioural models of the project's own.

.. table:: Memories

   =============  ======================  ==============  ===================================
   Wrapper        Macro                   Size (um)       Use
   =============  ======================  ==============  ===================================
   table_ram      fakeram7_128x64         16.7 x 21.6     interpolator coefficients, 4 copies
   buffer_ram     fakeregfile_64x64       8.4 x 28.0      elastic buffers, 2 copies
   tapset_ram     fakeram7_64x256         33.3 x 46.8     tap sets and loop gains, 2 copies
   =============  ======================  ==============  ===================================

A single-port macro reads when ``ce_in`` is high and ``we_in`` low: the word
at the address taken at the edge is on ``rd_out`` after the access time and
holds until the next read. A write leaves ``rd_out`` as it was.

4.8 Unit interfaces
-------------------

Each unit's ports are listed below. Every unit takes ``reset`` (synchronous,
active high, the registered reset of its domain) and ``scan_en`` (the test
enable of its clock gates). A clock listed per side is the output of that
side's unit gate in the top level.

.. table:: timing_recovery (u_tr_a, u_tr_b)

   =================  ===  =====  ==============================================
   Port               Dir  Width  Function
   =================  ===  =====  ==============================================
   clk                in   1      unit clock
   adc_data           in   12     ADC port, captured inside the unit
   run                in   1      loop runs (section 4.2)
   acquire            in   1      acquisition gains in force (section 4.5)
   gains              in   16     {ki_trk, kp_trk, ki_acq, kp_acq}, 4 bits each
   nominal_freq       in   20     initial and restart value of freq
   slicer_threshold   in   7      slicer threshold T
   table_en           in   1      register access to a table, one cycle
   table_write        in   1      1 for a write
   table_lane         in   1      table of lane 0 or lane 1
   table_addr         in   7      phase
   table_wdata        in   64     write word
   table_rdata        out  64     read word, in the cycle after table_en
   y0, y1             out  8      interpolated samples of lane 0 and lane 1
   y_valid            out  2      {lane 1, lane 0}
   overflow           out  1      one-cycle pulse at a restart on overflow
   =================  ===  =====  ==============================================

Table accesses come only while ``run`` is low.

.. table:: aligner (u_aligner)

   =================  ===  =====  ==============================================
   Port               Dir  Width  Function
   =================  ===  =====  ==============================================
   clk                in   1      common clock: pair issue, slip control
   clk_a, clk_b       in   1      clock of each reader's side
   ya0, ya1, ya_valid in          reader A symbols, as y0, y1, y_valid
   yb0, yb1, yb_valid in          reader B symbols
   run                in   1      a read is in progress
   drain              in   1      one-cycle pulse: write the partial words, drain
   mode               in   2      0 both readers, 1 A only, 2 B only
   offset             in   10     integer offset, signed, positive when A leads
   fd_adapt           in   1      fractional-delay LMS enabled
   fd_mu              in   4      fractional-delay LMS step shift
   pa0, pa1, pb0, pb1 out  8      aligned pair
   pair_valid         out  2      {lane 1, lane 0}
   empty              out  1      no sample held anywhere in the unit
   status             out  5      pulses: A overflow, A underflow, B overflow,
                                  B underflow, slip
   =================  ===  =====  ==============================================

.. table:: equalizer (u_equalizer)

   =================  ===  ======  =============================================
   Port               Dir  Width   Function
   =================  ===  ======  =============================================
   clk_a, clk_b       in   1       clock of each reader's half
   clk_out            in   1       output stage clock
   pa0 .. pb1         in   8       aligned pair
   pair_valid         in   2       {lane 1, lane 0}
   adapt              in   1       LMS enabled
   acquire            in   1       acquisition step in force
   mu_a, mu_b         in   8       {mu_trk, mu_acq} of each reader, 4 bits each
   level              in   7       decision level L
   load_a, load_b     in   1       one-cycle load of a reader's taps
   load_taps          in   14T     tap word for the load (section 4.5)
   taps_a, taps_b     out  14T     current taps, for a store
   det_data           out  16      detector port
   det_valid          out  2       detector port
   busy               out  1       a pair is in flight
   =================  ===  ======  =============================================

The tap word of a reader holds tap *j* in bits [14j+13:14j]. T is
TAPS_PER_READER.
