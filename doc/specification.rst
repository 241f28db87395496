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

The block is one hard macro, ``maggiore_tr``, in ASAP7 at 1.45 GHz, with
eight SRAM macros. The same layout is also signed off at 1.5 GHz as speed
grade 1500 (section 10). Its planned size is the measured one, 47,657
synthesized and 56,861 placed cells at TAPS_PER_READER = 16 (run R72, built
at the 1.5 GHz period, the placed cells as counted by the project's Vt-mix
check on the final layout).
The requirements estimated about 80,000 placed cells, but the design at the
top of the tap range synthesizes to fewer, and it is not padded. The analog
front end abuts it at the south-west, so the outline is an L.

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
                   or 666.6 ps                       control, sample-side registers, SRAMs
                   (1.5 GHz) by grade
   clk_reg         4.0 ns (250 MHz)     10 ns        register port, its side of the crossing
   ==============  ===================  ===========  =========================================

Setup uncertainty is 20 ps and hold uncertainty 8 ps in every mode. Setup is
closed at SS 0.63 V 100 C with maximum RC, and hold at SS and at FF with
minimum RC, with 5% OCV on cells and nets and 10% on the SRAM macros, which
have a typical view only.

2.2 Resets
----------

``rst_sample_n`` and ``rst_reg_n`` are active low and asserted
asynchronously. Each is released through a two-stage synchronizer in its
own domain (``reset_sync``), whose output is registered once more to give
the domain's reset, synchronous and active high. The logic behind it resets
synchronously, because the kit's scan flops have no asynchronous reset.
Only control state, counters and valid bits are reset. A clock must run for
at least four cycles of its domain while its reset is low, which holds the
registered reset high for at least six cycles.

Every clock-gate enable is the OR of its own register and the registered
reset of its domain, so every gated register sees an edge in every cycle
of a reset.

A reset of one domain alone leaves the other domain running.

* Sample-domain reset: both loops stop, every valid is cleared, the
  controller returns to idle without a store and its flags are cleared, and
  ADC samples are dropped until the reset ends. A reset during the store
  can leave reader A's set stored and reader B's not, because the two
  memories are written at successive edges. The configuration
  registers, ``STATUS`` and ``TAPSET_CMD`` return to their reset values.
  The tap-set memories, the interpolator tables, the staging word and the
  table holding register keep their contents. The read gate's input
  register is reset, so with the read gate high through the reset the
  first read starts with *e* = *k* + 3, where *k* is the first cycle in
  which ``rst_sample_n`` is captured high. The register port stays live.
* Register-domain reset: ``SCRATCH`` and the port are reset. ``reg_ack``
  can be high in the first ``clk_reg`` cycle after ``rst_reg_n`` falls,
  for a transfer answered before the reset, and is low from the next cycle
  until the reset ends. Streaming is not disturbed, and the sample domain
  keeps its configuration.

An access that reaches the sample domain is executed at most once, and
never after a sample-domain reset that began before the sample side took
it, unless its request first reached the sample side after that reset had
ended. The crossing enforces this by edges, because a reset of four sample
cycles can fall entirely between two register-clock edges (section 4.6).
The register side answers early with an error only on evidence that the
sample side will also refuse the access. The outcome at each point of a
reset is given below.

.. table:: Register access against a reset of one domain

   ===============================================  =============================================
   Case                                             Outcome
   ===============================================  =============================================
   sample-domain access starts while the register   ``reg_error`` at once, nothing sent
   side sees the sample domain in reset
   sample reset begins while the access waits in    ``reg_error`` at once; the access is executed
   the crossing, and the register side sees it      once if the sample side took it before the
   from the third cycle of the wait                 reset, else not at all
   sample reset seen by the register side only in   the sample side decides: a request that it
   the first two cycles of the wait, or not at all  has not seen low since its reset is answered
                                                    with an error and no action, one that reaches
                                                    it after the reset is executed; the port
                                                    passes the answer on; taken before the
                                                    reset, the access is executed once
   sample reset while the sample side answers       the answer is held until the request falls,
                                                    and the access completes as answered
   sample reset while the access releases           the access has completed normally
   sample-domain access starts in the first three   ``reg_error`` or executed, as the register
   ``clk_reg`` cycles after ``rst_sample_n`` rises  side sees the reset
   (counted to the first cycle with ``reg_req``
   high)
   register reset while an access waits             the port's answer is lost; the sample side
                                                    completes the access if it took it, else
                                                    never sees it
   access in the first cycle after a register       ``ID``, ``SCRATCH``, ``PORT_STATUS`` at once;
   reset ends                                       sample-domain access waits for the release
   ===============================================  =============================================

After an early ``reg_error`` in the second row, the channel stays busy
until the sample side's own answer has risen and fallen, and sample-domain
accesses answer with ``reg_error`` meanwhile. A write cut off by a reset
after it was executed is not repeated. Its effect on a configuration
register is undone by the reset itself, and a table or tap-set write is
whole.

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
``sat_n(v)`` clamps *v* to the signed range of *n* bits, and ``sym8(v)``
clamps it to -127..+127. ``round6(v)`` and
the other rounding functions round to nearest with ties away from zero. The
shift *k* is either fixed or, for the loop and LMS steps, a register field
that may be 0:

.. code-block:: text

   round_k(v) = sign(v) * ((|v| + 2^(k-1)) >> k)      k >= 1
   round_0(v) = v

For k >= 1 this equals floor((v + 2^(k-1) - n) / 2^k), with n = 1 for a
negative *v* and 0 otherwise. Every step of a loop filter or an LMS update
is rounded in this way, so an update has no bias of half a step.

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

Each reader has one ``timing_recovery`` unit. It captures the reader's ADC
word in every cycle, keeps the last 16 samples in a history, and issues up
to two symbol positions per cycle from its phase accumulator to two
interpolator lanes. Each lane reads six coefficients from its own table at
the symbol's phase and interpolates the symbol from six samples. A slicer, a
Mueller-Muller phase detector and a proportional-integral loop filter close
the loop back onto the accumulator.

**Runs.** ``run`` rises in the cycle in which the tap set's gains are in
place (section 4.5). A run starts in cycle *s* when ``run`` is high in *s*
and was low in *s-1*, and ends at the first later cycle *r* with ``run``
low. The words captured in cycles *s+1*, *s+2*, ... give the sample stream
of the run:

.. code-block:: text

   x[2m]    = word(s+1+m)[5:0]
   x[2m+1]  = word(s+1+m)[11:6]
   n(c)     = 2(c - s)                      samples of the run captured by cycle c

Every run starts as the first one did: the accumulator, the previous symbol
of the phase detector and the history start afresh, and freq takes the
nominal frequency. When a run ends no further symbol is issued. Symbols
already issued are interpolated and leave at their normal time, but their
errors no longer reach the loop filter. While ``reset`` is high, ``run``
counts as low and the symbols in flight are dropped: every valid is low in
the cycle after a cycle with ``reset`` high.

**Positions.** A symbol position p = 65536 i + f is counted in units of
2^-16 sample, with the integer part i = p >>> 16 and the fraction f =
p[15:0]. The symbol's window is the six samples x[i-2] to x[i+3], and its
phase, the table address, is f[15:9]. Each symbol steps from the previous
one by one sample plus d = freq >>> 4, where ``freq`` is the integral
register of the loop filter, 20 bits signed in units of 2^-20 sample per
symbol. A step that carries into i skips a sample, and one that borrows
reuses a sample. The first symbol of a run is at p = 2 * 65536.

**Accumulator.** The accumulator register in cycle *c*, A(c), holds up to
two symbols, lane 0 and lane 1 in stream order, and lane 1 is never issued
without lane 0. Besides A it keeps the position P of the next symbol not yet
issued, and it reads the kick K and freq F from the loop filter registers.
In every cycle *c* the values for cycle *c+1* are computed as follows, from
the values of P, K and F in cycle *c*:

.. code-block:: text

   if run is low in c:
       A(c+1) = empty                      P and F unused until the next start
   else if c = s:
       A(c+1) = empty
       P      = 2 * 65536
       F      = nominal_freq
   else:
       d      = F >>> 4
       Q      = P + K                      proportional kick, once per cycle
       R      = Q + 65536 + d
       T      = R + 65536 + d
       lag    = n(c+1) - 4 - (Q >>> 16)    samples captured beyond the window of Q
       if lag > 10:
           A(c+1)   = empty                restart on overflow
           overflow = 1 in cycle c+1
           P        = (n(c+1) - 4) * 65536
           F        = nominal_freq
       else:
           lane 0 of A(c+1) = Q   if (Q >>> 16) + 4 <= n(c+1)
           lane 1 of A(c+1) = R   if lane 0 is issued and (R >>> 16) + 4 <= n(c+1)
           P = T if both lanes are issued, R if only lane 0, else Q

``nominal_freq`` is the input's value in cycle *c* (``TR_A_FREQ`` or
``TR_B_FREQ``, 20972 for 2% oversampling by default). The overflow output is
low in every other cycle. A symbol is thus issued once its whole window has
been captured, and in steady state two symbols issue per cycle, with lane 1
empty in a cycle where the window runs ahead of the samples. The first
symbol of a run is lane 0 of A(s+3). The history holds the samples
x[n(c+1)-16] to x[n(c+1)-1] for the symbols of A(c+1), so a window is lost
when the lag exceeds 10. The restart then sets the overflow pulse, from
which the reader's sticky overflow status is set, and places the next symbol
so that it is issued in the following cycle. The restart changes nothing in
the loop besides P, F and A(c+1). The kick, the pipeline and the previous
symbol of the phase detector carry on.

**Interpolator.** Lane 0 reads table 0 and lane 1 reads table 1, each a 128
x 64 word table addressed by the symbol's phase. The word holds six 10-bit
signed coefficients, c_j = word[10j+9:10j] for j = 0 to 5. Bits [63:60] are
stored but not used.

.. code-block:: text

   y = sat8(round6(sum over j = 0..5 of c_j * x[i - 2 + j]))

Unity gain is a coefficient of 256, and y then carries two fraction bits
beyond the ADC's 6 bits.

**Slicer and phase detector.** With the threshold T (``slicer_threshold``,
unsigned, from ``TR_SLICER``), a_k = +1 if y_k > T, -1 if y_k < -T, else 0.
The Mueller-Muller error of symbol *k* is e_k = y_k a_(k-1) - y_(k-1) a_k,
where *k-1* is the previous symbol of the same run in stream order (lane 1
of an earlier cycle or lane 0 of the same cycle). The first symbol of a run
gives e = 0. A restart on overflow does not break the chain of symbols.
e_sum(c) is the sum of e_k over the symbols of A(c), and zero if A(c) is
empty.

**Loop filter.** The loop filter registers are computed in cycle *t* for
cycle *t+1* from the errors of A(t-5):

.. code-block:: text

   e      = e_sum(t-5)  if run is high in every cycle from t-6 to t, else 0
   kp, ki = kp_acq, ki_acq  if acquire is high in t, else kp_trk, ki_trk
   K      = round_kp(e * 64)
   F      = sat20(F + round_ki(e * 16))    unless the accumulator sets F in t

The gains come from ``gains`` = {ki_trk, kp_trk, ki_acq, kp_acq}, 4 bits
each and unsigned, with the legal ranges of section 4.9. ``gains`` and
``slicer_threshold`` must be stable while ``run`` is high, and ``acquire``
is read in cycle *t*. The kick from the symbols of A(c) is therefore
applied in cycle c+6 to the next symbol, which is lane 0 of A(c+7) if that
is issued, and freq includes their error from that cycle on. A(c+7) is the
first accumulator value that includes the error of A(c), which leaves one
cycle of the 8-cycle loop limit unused.

**Output.** The interpolated samples of A(c) leave the unit in cycle c+4 as
``y0`` and ``y1`` with ``y_valid[1:0]``, and ``y_valid[1]`` is never high
without ``y_valid[0]``. A lane's output holds its last value in cycles in
which its valid is low, and is unknown after a reset until its first valid
sample.

**Table access.** A table access with ``table_en`` high in cycle *t* writes
``table_wdata`` at ``table_addr`` of the table that ``table_lane`` selects,
or of both tables with ``table_broadcast`` high,
or reads that word onto ``table_rdata`` in cycle *t+1*, where it stays until
that table is read again or another access starts. ``table_en`` may be high
only in a cycle with ``run`` low in that cycle and the one before, because
the last symbols of a run still read the tables in the cycle after it ends.

**Unit clock.** The unit's clock must give the edge that ends every cycle
from *s* to *r+4*, every cycle with ``table_en`` high and every cycle with
``reset`` high. Any other edge may be stopped.

4.3 Aligner
-----------

The aligner has one side per reader and a common part. A side holds the
reader's input register, a skip counter, the packing word, the elastic
buffer (``buffer_ram``, 64 words of eight samples, u_buffer_a or
u_buffer_b) and a read ring of four words. Side A runs on ``clk_a`` and
side B on ``clk_b``. Side B also holds the fractional-delay filter and its
LMS. The common part on ``clk`` issues the pairs, controls the slip and
drives the outputs. All three clocks are gated copies of clk_sample.

Every input except ``mode`` and ``offset`` is registered at the unit's
boundary. In this section run(c), drain(c), fd_adapt(c), fd_mu(c) and the
samples and valids of each reader denote these registers, which hold in
cycle *c* the port values of cycle *c-1*. Sample positions count modulo
1024, word counts modulo 128 and ring indices modulo 32. Every rule below
gives the value of a register in cycle *c+1* from values in cycle *c*.

**Reads.** The unit is active in cycle *c* when run(c) or the drain flag
D(c) is high. In an inactive cycle no word is written, fetched or issued,
and the unit is cleared at its end to the values below, taking ``mode`` and
``offset`` from the ports in that cycle. A read therefore uses the mode and
offset present in the first cycle in which the ``run`` port is high. Two
reads must be separated by at least one inactive cycle. Mode 3 acts as
mode 0. ``reset`` clears the unit in the same way, and also clears D and
the input registers of ``run``, ``drain``, ``fd_adapt`` and the valids.

The cleared state is listed below. Position 0 of each side is the first
sample of that reader that is not skipped.

.. table:: Aligner state at the start of a read

   ====================================  ===========================================
   State                                 Value
   ====================================  ===========================================
   skip_A                                -offset in mode 0 with offset < 0, else 0
   skip_B                                offset in mode 0 with offset > 0, else 0
   fill, W, F, tail, held, avail, pos    0 on both sides, no fetch in flight
   taps h_0, h_1, h_2, h_3               0, 16384, 0, 0
   x_prev                                0
   P, S                                  0, and no pair in flight
   ====================================  ===========================================

**Write side.** Each side packs the samples that it keeps into the packing
word, lane *fill* upwards, and writes the word to its buffer when it is
full. The samples of a cycle are taken in stream order, y0 before y1. In
every active cycle *c*:

.. code-block:: text

   n      = 0 if D(c), else the number of valid samples (0, 1 or 2)
   k      = min(skip, n)                 the first k samples are dropped
   skip   = skip - k
   m      = fill + n - k                 kept samples go to lanes fill .. m-1
   if m >= 8:                            full word, a ninth sample goes to lane 0
       write word W, lanes 0..7
       fill = m - 8
   else if D(c) and m > 0:               partial word, write mask on lanes 0..m-1
       write word W, lanes 0..m-1
       fill = 0
       tail = m                          only if the word is written
   else:
       fill = m

A word is written to buffer address W mod 64 at the edge that ends cycle
*c*, and W then increments. If W - F >= 64 in cycle *c*, the slot still
holds a word that has not been fetched: the new word is dropped instead, W
holds, its samples are lost, and the reader's overflow pulse is high in
cycle *c+1*.

**Fetch and ring.** A side fetches its words in order into a ring of 32
samples, in which the sample at position *p* is ring[p mod 32]. ``held``
counts the ring words in use and in flight. In every active cycle *c*:

.. code-block:: text

   fetch  = (W != F) and held < 4
   lanes  = tail if tail != 0 and F = W - 1, else 8
   F      = F + fetch
   held   = held + fetch - release       release from the pair issue below

A word fetched in cycle *c* is read from the buffer at the edge that ends
cycle *c*, which returns the old word if the write side writes that slot at
the same edge. It is written into ring samples 8 (F mod 4) to 8 (F mod 4)
+ 7 at the edge that ends cycle *c+1*, and from cycle *c+2* on ``avail``
includes its *lanes* samples:

.. code-block:: text

   avail(c+1) = avail(c) + (lanes of the word fetched in cycle c-1) - pop(c)

A side has ended in cycle *c* when D(c) is high, fill = 0, W = F and no
word was fetched in cycle *c-1*. Its whole stream is then in the ring.

**Pair issue.** Each cycle the common part decides from the two sides'
``avail`` whether a pair leaves. Reader A needs two samples for a pair and
reader B four, the two of the pair and two more for the filter. In every
active cycle *c*:

.. code-block:: text

   LA     = 2 if avail_A >= 2, else avail_A if A has ended, else 0
   LB     = 2 if avail_B >= 4, else min(2, avail_B) if B has ended, else 0
   L      = min(LA, LB) in mode 0, LA in mode 1, LB in mode 2
   issue  = L > 0
   pop_A  = L if issue, else 0
   pop_B  = pop_A + P if issue and D(c) is low, else pop_A
   release = issue and (pos mod 8) + pop >= 8, for each side
   pos    = pos + pop

A pair issued in cycle *v* holds reader A's samples at positions pos_A
and pos_A + 1 and reader B's filter window x_0 to x_4 (x_0 = x_prev,
x_i = ring_B[pos_B + i - 1] for i = 1 to 4). Window samples x_i with
i - 1 >= avail_B are taken as zero. With L = 1 only lane 0 is valid. After a
pair with pop_B > 0, x_prev = x_(pop_B). Before the drain L is 0 or 2 in
every mode.

**Fractional-delay filter.** The filter output for a pair issued in cycle
*v* uses the taps held in cycle *v+1*. Taps are 16 bits signed with 16384 as
unity, and a product uses the upper 12 bits of a tap:

.. code-block:: text

   f_l    = sat8(round10(sum over j = 0..3 of (h_j >>> 4) * x_(j+l)))     l = 0, 1

With unity on h_1 and zero elsewhere, f_0 and f_1 are B's samples at
positions pos_B and pos_B + 1 unchanged. Reader A's sample *n* is thus
paired with reader B's sample *n + offset*, the one that h_1 weights.

**LMS.** Reader A is the reference. For the pair issued in cycle *v*, the
error signs are formed in cycle *v+3* and the taps updated in cycle *v+4*:

.. code-block:: text

   s_l    = sign(a_l - f_l)                  in {-1, 0, +1}, s_1 = 0 when L = 1
   t_j    = s_0 * x_j + s_1 * x_(j+1)        j = 0..3, 10 bits
   h_j    = sat16(h_j + round_m(t_j * 64))  m = fd_mu(v+4), section 4.9

The update is made only if fd_adapt(v+4) is high, the mode is 0 and
D(v+4) is low, and it is held from cycle *v+5* on, so the pair issued in
cycle *v+4* is the first to use it. Updates of successive pairs accumulate
in issue order.

**Slip.** The taps estimate the delay of reader B against reader A. It
has crossed half a sample forwards when h_2 > h_1 and backwards when h_0 >
h_1. The common part holds a pending slip P and a shift S, each in {-1, 0,
+1}. In every active cycle *c*:

.. code-block:: text

   if D(c) is high:
       P = 0, S = 0
   else if P = 0 and S = 0:
       P = +1 if mode is 0 and h_2 > h_1, else -1 if mode is 0 and h_0 > h_1, else 0
       S = 0
   else if P != 0 and issue:                 the issued pair carries the slip
       S = P, P = 0
   else:
       S = 0                                 P holds

The pair that carries a slip still uses the old taps and its own window.
Its pop_B of 2 + P moves the next window by one sample, and at the edge
that ends cycle *c+1* the taps shift by one position, after any LMS update
of that edge:

.. code-block:: text

   S = +1:   (h_0, h_1, h_2, h_3) = (h_1, h_2, h_3, 0)
   S = -1:   (h_0, h_1, h_2, h_3) = (0, h_0, h_1, h_2)

An LMS update that lands after a slip is added to the shifted taps as it
stands.

**Outputs.** The pair issued in cycle *v* is presented in cycle *v+4*.
``pair_valid`` is 11 for L = 2 and 01 for L = 1, and 00 in every cycle
without a pair. ``pa0``, ``pa1``, ``pb0`` and ``pb1`` hold a_0, a_1, f_0
and f_1. Lane 1 values are 0 with L = 1, reader B's values are 0 in mode
1 and reader A's are 0 in mode 2. The four outputs hold their last value
in cycles without a pair.

**Drain and empty.** D rises in the cycle after drain(c) is high. From
then on the samples of both readers are ignored, and in the first cycle
with D high each write side writes its partial word as given above. Pairs
then issue from what remains, and the last pair of an odd count has L
= 1. Samples of one reader that find no partner in the other are dropped.
LMS updates and slips are frozen from the first cycle with D high.

.. code-block:: text

   done_X    = X has ended and avail_X = 0
   no_more   = done_A or done_B in mode 0, done_A in mode 1, done_B in mode 2
   finished  = D(c) and no_more and no pair issued in cycles c-4 to c-1
   empty(c+1) = not active(c) or finished
   D(c+1)     = drain(c) or (D(c) and (run(c) or not finished))

So ``empty`` rises two cycles after the last pair is presented. The
``run`` port must still be high in the cycle of the ``drain`` pulse and may
fall in any later cycle. If ``run`` falls with D low, the read is abandoned
and everything held is dropped. ``drain`` must come in or after the cycle
of the last valid sample of the read, since later samples are ignored.

**Status.** The status pulses are registered and last one cycle. They are
listed below.

.. table:: Aligner status bits

   ======  ===================  ================================================
   Bit     Name                 High in cycle c+1 when, in cycle c
   ======  ===================  ================================================
   2       A overflow           side A dropped a word
   1       B overflow           side B dropped a word
   0       slip                 a pair carried a slip (S(c+1) != 0)
   ======  ===================  ================================================

There is no underflow status. The read side issues a pair only when every
side in use can supply its samples, so it never reads an empty buffer.

**Single-reader fallback.** In mode 1 the pairs are paced by side A alone
and side B is not used. In mode 2 they are paced by side B, whose filter
keeps its unity taps, and side A is not used. No sample is skipped, the
taps are not adapted, no slip is made and the unused side reports no
status. The unused side's clock may be gated for the whole read. It must
run in at least one inactive cycle before a read that uses it, so that the
side starts cleared.

**Offset range.** The leading reader holds the offset in its buffer, plus
what it receives while the lagging reader fills a packing word (up to 8
samples), while that word is written, fetched and used (4 cycles, 8
samples) and while the filter's look-ahead of three samples arrives, plus
the drift between the two loops over a sector. A buffer holds 512 samples
and its ring 24 beyond the word being read. So the magnitude of the offset
plus the drift must stay within 512 + 24 - 8 - 8 - 3 = 517 samples. With a drift allowance of 64
samples the largest offset is 453 in either direction. The bound is
slightly conservative, because the packing word adds room and the inputs
average 1.96 samples per cycle.

The registers that hold a pair issued in cycle *v* are listed below.

.. table:: Aligner pipeline

   =====  =====================================  ====================================
   Cycle  Side B (clk_b)                         Side A and common part
   =====  =====================================  ====================================
   v+1    window x_0..x_4                        a_0, a_1, L
   v+2    filter products                        a_0, a_1, L
   v+3    f_0, f_1, window                       a_0, a_1, L
   v+4    LMS terms t_0..t_3                     ``pa0`` .. ``pb1``, ``pair_valid``
   v+5    taps                                   
   =====  =====================================  ====================================

4.4 Equalizer
-------------

The equalizer has one half for each reader and an output stage. A half
holds the reader's sample history, its tap vector, the products, a partial
sum for each lane and the LMS update of its taps. Half A runs on ``clk_a``
and half B on ``clk_b``. The output stage, on ``clk_out``, adds the two
partial sums, rounds and saturates them, drives the detector port and
forms the error signs that return to both halves. All three clocks are
gated copies of clk_sample.

**Pairs.** A pair is presented in cycle *u* when ``pair_valid[0]`` is high
in that cycle. Pair *p* holds a[2p] on ``pa0``, a[2p+1] on ``pa1``, b[2p]
on ``pb0`` and b[2p+1] on ``pb1``. Lane 1 is valid when ``pair_valid`` is
11. With ``pair_valid`` = 01 (an odd last sample) a[2p+1] and b[2p+1] are
taken as zero, whatever ``pa1`` and ``pb1`` hold, and ``pair_valid`` = 10 is
no pair. A pair presented while ``reset`` is high is dropped. With
``reset`` high in cycle *r*, no pair presented in cycle *r* or earlier gives
an output after cycle *r* or updates a tap.

**Filter.** Each reader's history holds the samples of the pairs presented
so far, shifted by two samples for every pair and by none in other cycles.
It is not reset. T is TAPS_PER_READER. Taps are 14 bits signed with 4096 as
unity, and a product uses the upper 12 bits of a tap. Lane 0 gives output
2p and lane 1 output 2p+1:

.. code-block:: text

   S_l  = sum over j = 0..T-1 of (wa[j] >>> 2) * a[2p+l-j] + (wb[j] >>> 2) * b[2p+l-j]
   z_l  = sym8(round10(S_l))

The products of a pair presented in cycle *u* use the taps held in cycle
*u+2*, and its outputs are on ``det_data`` in cycle *u+6*, with ``z_0`` in
bits [7:0] and ``z_1`` in bits [15:8].

**Output range.** Each output byte saturates to -127..+127 (0x81 to 0x7F),
so a rounded sum of -128 or less gives 0x81 and one of +128 or more gives
0x7F. Code 0x80 never appears on ``det_data``, because the detector keeps
it as an erasure code. This is the change of ECO 1 (release 1.3). Release
1.2 saturated to -128..+127 and gave 0x80 for a rounded sum of -128 or
less. Rounding, latency, valids and every register are unchanged.

**Fill counter.** The history is not reset, so the first pairs of a read
are held off. The pairs presented from the first cycle with ``reset`` low,
or from the cycle after the last load of either reader if that is later,
are numbered n = 0, 1, 2, and so on. No pair is presented in the cycle of
a load, because the controller loads only from idle (section 4.5). Pairs
with n < F, where F = floor(T/2), enter the history but give no output and
no update. Pair F is the first whose outputs depend only on samples of the
current read.

**Output.** For a pair with n >= F, ``det_valid`` is 01 or 11 in cycle u+6,
following the pair's ``pair_valid``. In every other cycle ``det_valid`` is
00. ``det_data`` changes only in cycles with ``det_valid`` other than 00,
and holds its value otherwise. With ``det_valid`` = 01, bits [15:8] hold
lane 1 computed with the zero sample. After a reset ``det_data`` is
undefined until the first output.

**Adaptation.** A pair's update uses ``level``, ``adapt``, ``acquire``,
``mu_a`` and ``mu_b`` as they are in cycle u+6, the cycle in which its
outputs are on ``det_data``. With the decision level L (``level``, 7 bits
unsigned):

.. code-block:: text

   d_l  = +L if z_l > (L >> 1), -L if z_l < -(L >> 1), else 0
   s_l  = sign(d_l - z_l)                              in {-1, 0, +1}
   mu   = acquire ? mu_x[3:0] : mu_x[7:4]              mu_a for reader A, mu_b for B

s_1 is 0 when lane 1 is not valid. The error signs read z_l as it stands
on ``det_data``, so they follow the output range. At L = 127 an output of
-127 gives s_l = 0, where the -128 of release 1.2 gave +1. From the first
such update on, the adapted taps, the later outputs and the tap set that a
store writes at the end of the read, which the register port reads back,
can differ from release 1.2. At every lower level, -127 and -128 give the
same sign.

A pair with n >= F updates every tap of
both readers once if ``adapt`` is high, with the step mu of each reader:

.. code-block:: text

   wa[j] = sat14(wa[j] + round_mu(s_0 * a[2p-j] + s_1 * a[2p+1-j]))      mu of reader A
   wb[j] = sat14(wb[j] + round_mu(s_0 * b[2p-j] + s_1 * b[2p+1-j]))      mu of reader B

The updated taps are held from cycle u+10 on, so they are first used by the
products of the pair presented in cycle u+8. The updates of successive
pairs accumulate in presentation order.

**Load.** A reader's taps are loaded by a one-cycle pulse on ``load_a`` or
``load_b`` in cycle *t*. The tap word must be on ``load_taps`` in cycle
t+1, and the taps hold it from cycle t+2 on, so the pair presented in
cycle *t* is the first to use it. A load of either reader also drops, in
both halves, the update of every pair presented before cycle *t* that
would be held from cycle t+2 or later. The taps are undefined after a
reset until they are loaded, so a load must come before the first pair of
a read.

**Busy.** ``busy`` is high in cycle *c* when a pair was presented in one of
cycles c-9 to c-1 and has not been dropped by a reset. When ``busy`` is
low, ``taps_a`` and ``taps_b`` hold every update of the pairs presented so
far, so a store may read them.

**Stopped half.** A half whose clock is stopped holds every register. Its
taps do not change, and the output stage keeps adding the partial sums
that the half produced for its last pair. Those sums are zero when that
reader's samples were zero in the last floor(T/2)+1 pairs before the stop
and the half's clock kept running until cycle u+4, where *u* is the cycle
in which the last of those pairs was presented. When its clock starts
again, the half first finishes the pairs that it held, which can change
its history and taps for up to ten cycles. Its clock must therefore start
only while ``busy`` is low and at least ten cycles before the next load.
A load of a half whose clock is stopped is lost.

The pipeline below gives the registers that hold a pair presented in
cycle *u*, in each half and in the output stage.

.. table:: Equalizer pipeline

   =====  ======================================  ===========================
   Cycle  Each half (clk_a, clk_b)                Output stage (clk_out)
   =====  ======================================  ===========================
   u+1    input register                          valid, pair number n >= F
   u+2    history, products formed in this cycle  valid
   u+3    sums of product groups                  valid
   u+4    partial sum of each lane                valid
   u+5                                            partial sums of both halves
   u+6                                            ``det_data``, ``det_valid``
   u+7                                            error signs, update flag
   u+8    error signs, update window, step
   u+9    update terms
   u+10   taps
   =====  ======================================  ===========================

4.5 Control
-----------

The controller (``u_control``) takes every read through five phases: idle,
load, run, drain and store. It holds the input registers of the formatter
sideband, both tap-set memories (``u_tapset_a``, ``u_tapset_b``), one tap
word register shared by the loads and stores of both readers, and the
enables of the unit clock gates and of the isolation. In this section G(c)
is the read gate and H(c) the set number {``fmt_head``, ``fmt_zone``} as
captured in cycle *c*, and ready(c) is high when ``empty`` was high and
``busy`` low in cycle *c-1*.

**Start.** A read starts in a cycle *e* in which the phase is idle and G(e)
is high or a rise is pending. A rise is pending when G rose while the phase
was not idle, and the pending rise is cleared when a read starts. In cycle
*e* the controller takes the set number N = H(e) and the mode M from
``CONTROL.MODE``, with mode 3 taken as 0. Reader A is in use in modes 0
and 1, and reader B in modes 0 and 2.

**Load.** Both readers' sets are loaded in every read, so that a stopped
equalizer half holds defined taps while it is flushed. The load runs as
follows.

.. table:: Load sequence

   =====  =================================================================
   Cycle  Action
   =====  =================================================================
   e+1    phase load, both memories read word N at the edge ending e+1
   e+2    ``load_a`` high
   e+3    tap word A on ``load_taps``, ``load_b`` high, gains and steps of
          both readers on ``gains_a``, ``gains_b``, ``mu_a``, ``mu_b``
   e+4    tap word B on ``load_taps``, start decision
   e+5    phase run, or phase store if the load is abandoned
   =====  =================================================================

The read runs only if G(c) is high and H(c) = N in every cycle *c* from
*e+1* to *e+4*. Otherwise the load is abandoned: the phase is store from
*e+5*, nothing is stored, and the phase is idle from *e+8*. A fall or a
change during the load is thus acted on after both loads have landed, and a
read gate high for fewer than five cycles gives a load and no read.

**Run.** The run starts in cycle *s* = *e+5*. ``run_a`` is high from *s*
if reader A is in use, ``run_b`` if reader B is in use, and ``align_run``
in either case. ``acquire`` is high in cycles *s* to *s* + ACQ_LENGTH - 1
(never with ``ACQ_LENGTH`` 0), and low in every other cycle. The read ends
in the first cycle *g* >= *s* with G(g) low or H(g) != N. ``run_a``,
``run_b`` and ``acquire`` are low from *g+1*. The loaded gains and steps
hold until the next load.

**Drain.** The phase is drain from *g+1*. ``align_drain`` is high in cycle
*g+9*, after the last symbols of the loops have reached the aligner's input
registers in *g+6*, and ``align_run`` is low from *g+10*. The drain ends in
the first cycle *t* >= *g+13* with ready(t) and ready(t-1) both high. The
two cycles cover a pair presented in the cycle in which ``empty`` rises,
which ``busy`` shows only from the next cycle.

**Store.** The store phase takes cycles *u* = *t+1* to *u+2*, and the phase
is idle from *u+3*.

.. table:: Store sequence

   =====  =================================================================
   Cycle  Action
   =====  =================================================================
   u      store decision for reader A, ``taps_a`` taken into the tap word
          at the edge ending u
   u+1    memory A written at the edge ending u+1 if decided, store
          decision for reader B, ``taps_b`` taken at the edge ending u+1
   u+2    memory B written at the edge ending u+2 if decided, flags
          cleared at the edge ending u+2
   =====  =================================================================

The stored word holds the taps in bits [14T-1:0], the gains and steps as
they were loaded in bits [247:224], and zero in every other bit. The tap
word layout is given in the interface document (Maggiore-TR interface,
section 6.1).

**Flags.** Each reader has three flags, cleared by reset and at the edge
ending cycle *u+2* of every store phase, abandoned loads included. A
reader's word is stored only if its loaded and adapted flags are set and
its cancelled flag is clear in its decision cycle.

.. table:: Controller flags

   ===========  ===================================================================
   Flag         Set at the edge ending
   ===========  ===================================================================
   loaded_x     the cycle with ``load_x`` high
   adapted_x    every run cycle with M = 0 and ``CONTROL.EQ_ADAPT`` high (both
                readers)
   cancelled_x  the cycle in which the register port is granted a tap-set write
                of reader x to set N, if loaded_x is set
   ===========  ===================================================================

A single-reader read never sets an adapted flag, so it stores nothing, and
a register write to the loaded set wins over the adapted taps.

**Later edges.** A head or zone change ends the read as a fall does. The
phase is then idle with G high in cycle *u+3*, so a read of the new set
starts with *e* = *u+3*. A rise during the drain or the store is pending
and starts a read in cycle *u+3* as well. Its first run cycle is then
*u+8* and the samples before it are lost. The shortest read-gate low time
that loses no sample follows from these cycles and is given in the
interface document (Maggiore-TR interface, section 3.2).

**Tap-set commands.** The register port requests a tap-set command with
``tapset_request``, holding ``tapset_write``, ``tapset_reader``,
``tapset_set`` and ``tapset_wdata``. The controller grants it in a cycle
*k* in which no read starts, the phase is not load, and the phase is not
the store of a read that ran. The store phase of an abandoned load writes
nothing, so it is open to the port. The memory access is at the edge
ending *k+1*, and ``tapset_done`` is high in *k+2* with a read word on
``tapset_rdata``. A command therefore never falls between the read of a
load and the capture of its words, nor between the two writes of a store,
and a load that starts in *k+1* reads the memory only at the edge ending
*k+2*. Each load is followed by the run or by an abandoned load's store,
both open to the port, so the longest stretch without a grantable cycle is
the store of a read that ran, a read that starts at once and its load,
eight cycles in all, and a command is granted within ten cycles of its
request.

**Table window.** ``table_free_a`` is low in cycles *e+1* to *g+4* of a
read that uses reader A (to *e+4* for an abandoned load), and high in
every other cycle, and
``table_free_b`` likewise for reader B. The register port starts a table
access only in a cycle with the reader's flag high (section 4.6), and its
``table_en`` then comes within four cycles, while ``run`` of that reader is
still low in that cycle and the one before.

**Single-reader fallback.** The stopped reader's ``run`` stays low, and
its symbols are forced to zero at the aligner's inputs from *e+1*. Its
timing recovery and aligner side are clocked in the load and the first 15
run cycles. Its equalizer half is clocked until 16 pairs have been
presented in the run and the drain and 16 cycles more, or to the end of
the drain if that comes first, so that its history holds zero samples and
its partial sums are zero before its gate closes.

The controller's ports are listed below. T is TAPS_PER_READER.

.. table:: control (u_control)

   ==========================  ===  ======  ==========================================
   Port                        Dir  Width   Function
   ==========================  ===  ======  ==========================================
   clk, reset, scan_en         in   1       clk_sample, registered reset, test enable
   fmt_read_gate               in   1       read gate port
   fmt_head, fmt_zone          in   3       head and zone ports
   reader_mode                 in   2       ``CONTROL.MODE``
   eq_adapt                    in   1       ``CONTROL.EQ_ADAPT``
   acq_length                  in   16      ``ACQ_LENGTH``
   run_a, run_b                out  1       loop runs, to each timing recovery
   acquire                     out  1       acquisition gains in force
   gains_a, gains_b            out  16      loaded loop gains
   mu_a, mu_b                  out  8       loaded equalizer steps
   align_run, align_drain      out  1       aligner ``run`` and ``drain``
   align_mode                  out  2       aligner ``mode``
   align_empty                 in   1       aligner ``empty``
   pair_valid                  in   1       ``pair_valid[0]``, for the flush
   eq_busy                     in   1       equalizer ``busy``
   load_a, load_b, load_taps   out  14T     equalizer load
   taps_a, taps_b              in   14T     equalizer taps, for a store
   enable_*                    out  1       unit clock-gate enables (section 6)
   pass_a, pass_b              out  1       isolation, 1 passes the reader's symbols
   table_request_a, _b         in   1       register port opens a table access
   table_free_a, _b            out  1       the reader's loop is frozen
   tapset_request, _write,     in           tap-set command: request, write, reader,
   _reader, _set, _wdata                    set and staging word
   tapset_done                 out  1       command done, one cycle
   tapset_rdata                out  256     word read by the command
   state                       out  32      ``STATE`` register fields
   ==========================  ===  ======  ==========================================

4.6 Register port and crossing
------------------------------

The register unit (``u_registers``) has a register side on clk_reg
(``u_port``) and a sample side on clk_sample (``u_sample``), joined by one
request channel. The registers that the sample domain uses live on the
sample side, and only ``ID``, ``SCRATCH`` and ``PORT_STATUS`` live on the
register side. The handshake of the port and the register map are given in
the interface document (Maggiore-TR interface, sections 4 and 5).

**Channel.** The channel is a four-phase level handshake. The register side
raises ``channel_request`` with ``channel_address``, ``channel_wdata`` and
``channel_write`` stable, and holds them until the request has fallen. The
sample side raises ``channel_ack`` with ``channel_rdata`` and
``channel_error`` stable, and holds them while the acknowledge is high. The
request falls only after the acknowledge has been seen high, and the
acknowledge falls only after the request has been seen low. Each side sees
the other's level through two flops of its own clock (``sync_bit``). The
sample side also drives a busy level, ``channel_busy``, which is high from
the edge at which the executor leaves idle until it is back in idle, and
the register side sees it through two flops, called B below. The register
side also sees the sample domain's registered reset through two flops,
called S below.

**Register side.** The port takes a request in a cycle *c* in which
``reg_req`` is high, was high in *c-1*, ``reg_ack`` is low and no access
waits on the channel. In cycle *c* it decodes the address:

* ``ID``, ``SCRATCH`` and ``PORT_STATUS`` are answered with ``reg_ack`` in
  *c+1*, and so is every refused access, with ``reg_error``.
* The port itself refuses every access that the interface document lists
  as an error without a crossing (Maggiore-TR interface, section 4.2): an
  unmapped address, a write to a read-only register, a read of the
  broadcast window, and a write that carries a step outside its range
  (section 4.9). The sample side therefore never sees these.
* An access to the sample domain is also refused if S is high, or if the
  channel holds an aborted access.
* Otherwise it is sent if the channel is idle: the address, data and write
  flag are taken at the edge ending *c*, and the request is high from
  *c+1*. If the channel is still releasing the previous access, the port
  decodes the same request again in the next cycle.

The channel state is idle, request or release. In the request state, the
first cycle with the synchronized acknowledge high ends the access: the
port answers in the next cycle with the channel's data and error, the
request falls and the channel goes to release. If S is high in an earlier
cycle from *c+3* on, the port answers at once with ``reg_error`` and marks
the channel aborted. S in *c+3* shows the sample domain one ``clk_reg``
cycle after the request rose, so a reset seen then ends after the request
is up, and the sample side finds the request stale. S in *c+1* or *c+2* is
no such evidence and is not acted on. After an early answer the request
stays high until the acknowledge has been seen, falls, and the answer is
dropped. Release ends in the first cycle with the synchronized acknowledge
and B both low, and the aborted mark is cleared with it. A register-domain
reset puts the channel into release with the request low, and release then
also waits for a hold-off of 15 cycles, so that CHANNEL_BUSY reads 1 for at
least 16 cycles after ``rst_reg_n`` rises. B keeps the channel closed
while the sample side finishes an access that it took before the reset,
however long that takes and whether or not clk_sample runs meanwhile, so a
new request never meets a late acknowledge. The sample side takes a
request only after seeing it high in three successive cycles (below), so B
is already high when the request falls for every access that it will
execute.

**Sample side.** The executor has the states idle, confirm, capture,
decode, table, tap set and answer. It leaves idle when it sees the
synchronized request high, and returns to idle from confirm or capture if
it sees the request low there. The three successive high samples outlast
the two that the synchronizer can still hold of a request that has fallen,
after a reset of the register side or with clk_sample stopped, so such a
request is never taken. It executes a request only if it has seen the
synchronized request low, in idle or answer, since its own reset ended. A
request that it has not seen low is stale: it passes capture and decode and
is answered with an error and no action. Every other request runs as
follows, with the request seen high in cycles *d-3* to *d-1*:

.. table:: Executor sequence

   ========  ==================================================================
   Cycle     Action
   ========  ==================================================================
   d-2       confirm
   d-1       capture of address, data and write flag from the channel
   d         decode; a register write is made at the edge ending *d*; read
             data or the error flag is taken for the answer
   d+1       answer, or table or tap-set state
   ========  ==================================================================

The acknowledge is high in every cycle of the answer state, and the
executor returns to idle after the first cycle of that state with the
synchronized request low. The answer's data and error are written in
decode and the table and tap-set states only, so they hold while the
acknowledge is high. A sample-domain reset returns the executor to idle
with the acknowledge, the table requests and the tap-set request low,
except in the answer state with the request high, which it keeps with its
acknowledge until the request falls, because the port may already be
taking the answer. Every access changes its target at a single edge, so a
reset drops an access whole.

**Table access.** A table access is refused in decode unless the
``table_free`` flag of each reader that it addresses is high (section 4.5).
An accepted access runs as listed below. The request opens the unit gate of
the timing recovery through the controller, whose enable register passes
the edge ending *d+2* onward.

.. table:: Table access

   ========  ==================================================================
   Cycle     Action
   ========  ==================================================================
   d+1       ``table_request_x`` high until the answer
   d+3       ``table_en_x`` high, lane from the address, or both lanes of
             both readers with ``table_broadcast`` for a broadcast
   d+4       read word on ``table_rdata_x``, taken at the edge ending *d+4*
   d+6       answer
   ========  ==================================================================

**Tap-set command.** A write to ``TAPSET_CMD`` stores the command fields at
the edge ending *d* and raises ``tapset_request`` from *d+1* until the
edge after ``tapset_done``. A read command takes ``tapset_rdata`` into the
staging word at that edge, and the answer follows in the next cycle.

**Status.** The sticky bits of ``STATUS`` are on the ungated clock and are
set by the ``overflow`` pulse of each timing recovery and by the aligner's
``status`` pulses (bit 2 A overflow, 1 B overflow, 0 slip, section 4.3).
A write with a 1 clears a bit at the edge ending *d*, unless its event is
high in the same cycle.

**Configuration outputs.** The configuration registers drive the units
directly. They change only at the edge ending a decode cycle, and the
units take them as quasi-static. ``reader_mode`` is used only at the start
of a read, and the aligner takes ``align_offset`` only while it is
inactive.

.. table:: Configuration outputs

   ==================  ========================  ================================
   Output              Register field            Destination
   ==================  ========================  ================================
   reader_mode         CONTROL.MODE              u_control
   eq_adapt            CONTROL.EQ_ADAPT          u_equalizer ``adapt``, u_control
   fd_adapt            CONTROL.FD_ADAPT          u_aligner
   nominal_freq_a, _b  TR_A_FREQ, TR_B_FREQ      u_tr_a, u_tr_b
   slicer_threshold    SLICER.TR_THRESHOLD       u_tr_a, u_tr_b
   eq_level            SLICER.EQ_LEVEL           u_equalizer ``level``
   acq_length          ACQ_LENGTH                u_control
   align_offset        ALIGN.OFFSET              u_aligner ``offset``
   fd_mu               ALIGN.FD_MU               u_aligner
   ==================  ========================  ================================

The ports of the register unit are listed below. The port group and the
configuration outputs are named as above, and the table and tap-set groups
match the timing recovery (section 4.8) and the controller (section 4.5).

.. table:: registers (u_registers)

   ============================  ===  ======  ========================================
   Port                          Dir  Width   Function
   ============================  ===  ======  ========================================
   clk_reg, reset_reg            in   1       register clock and its registered reset
   clk_sample, reset_sample      in   1       sample clock and its registered reset
   scan_en                       in   1       test enable of the clock gates
   reg_*                                      register port (section 3)
   configuration outputs         out          as listed above
   overflow_a, overflow_b        in   1       timing recovery overflow pulses
   align_status                  in   3       aligner status pulses
   control_state                 in   32      ``STATE`` fields from u_control
   table_free_a, _b              in   1       from u_control
   table_request_a, _b           out  1       to u_control
   table_en_a, _b                out  1       to each timing recovery
   table_write, _lane, _addr,    out          shared by both timing recoveries
   _wdata
   table_rdata_a, _b             in   64      from each timing recovery
   tapset_*                                   tap-set command (section 4.5)
   ============================  ===  ======  ========================================

4.7 Latencies
-------------

.. table:: Latencies

   ==============================================  ========
   From                                            Cycles
   ==============================================  ========
   first cycle of a run to its first symbol in A   3
   accumulator register A(c) to y0, y1, y_valid    4
   A(c) to the first A that includes e_sum(c)      7
   table_en to table_rdata                         1
   sample completing a word to its pair issue      4
   pair issue to pair_valid                        4
   pair issue to the first pair using its update   4
   last pair_valid to empty                        2
   pair presented to det_data and det_valid        6
   pair presented to the taps that it updates      10
   pair to the first pair that uses its update     8
   load_a or load_b to the loaded taps             2
   read gate captured high to load_a               2
   read gate captured high to the first run cycle  5
   last run cycle to align_drain                   9
   end of the drain to the controller idle         4
   ==============================================  ========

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
   table_broadcast    in   1      a write to both tables
   table_addr         in   7      phase
   table_wdata        in   64     write word
   table_rdata        out  64     read word, in the cycle after table_en
   y0, y1             out  8      interpolated samples of lane 0 and lane 1
   y_valid            out  2      {lane 1, lane 0}
   overflow           out  1      one-cycle pulse at a restart on overflow
   =================  ===  =====  ==============================================

Table accesses come only while ``run`` is low in that cycle and the one before.

.. table:: aligner (u_aligner)

   =================  ===  =====  ==============================================
   Port               Dir  Width  Function
   =================  ===  =====  ==============================================
   clk                in   1      common clock: pair issue, slip control
   clk_a, clk_b       in   1      clock of each reader's side
   ya0, ya1           in   8      reader A symbols, as y0 and y1
   ya_valid           in   2      reader A valids, as y_valid
   yb0, yb1           in   8      reader B symbols
   yb_valid           in   2      reader B valids
   run                in   1      a read is in progress
   drain              in   1      one-cycle pulse: write the partial words, drain
   mode               in   2      0 both readers, 1 A only, 2 B only
   offset             in   10     integer offset, signed, positive when A leads
   fd_adapt           in   1      fractional-delay LMS enabled
   fd_mu              in   4      fractional-delay LMS step shift
   pa0, pa1           out  8      aligned pair, reader A
   pb0, pb1           out  8      aligned pair, reader B
   pair_valid         out  2      {lane 1, lane 0}
   empty              out  1      no sample held anywhere in the unit
   status             out  3      pulses: A overflow, B overflow, slip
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

4.9 Adaptation steps
--------------------

Each loop adapts by a step shift: KP and KI in the timing loops, FD_MU in
the fractional-delay filter and MU in the equalizer. Every step is rounded
as section 4.1 gives, so an update below half a least significant bit of
the adapted register is zero, and a shift that is too large stops the loop
from adapting. Each shift has the legal range listed below.

.. table:: Legal step shifts

   ================  ===========================  ===========  =======
   Fields            Held in                      Legal range  Reset
   ================  ===========================  ===========  =======
   KP_ACQ, KP_TRK    tap word, bits 227:224 and   0 to 5       none
                     235:232
   KI_ACQ, KI_TRK    tap word, bits 231:228 and   4 to 8       none
                     239:236
   MU_ACQ, MU_TRK    tap word, bits 243:240 and   3 to 7       none
                     247:244
   FD_MU             ``ALIGN`` bits 19:16         4 to 9       8
   ================  ===========================  ===========  =======

The register port refuses a write of ``ALIGN`` or ``TAPSET_STAGE7`` that
carries a value outside these ranges. It answers with ``reg_error`` at once
and changes nothing (Maggiore-TR interface, section 4.2). A tap set that
was never written can still hold any value. The loops then follow the same
rules with it, but only the legal ranges are specified to settle.

**Range ends.** The ranges were set with reads of the reference model
during the design, outside the project's committed tests, on the read
signal given below, at the corner combinations of the other steps and at
frequency offsets of 200 and 1000 ppm from the programmed frequency. The
lower end of each range is the smallest step that still settles within the
error bound with its taps clear of saturation, and the upper end is the
largest step that still adapts within the settling time. The table below
gives what the value beyond each end does.

.. table:: Steps beyond the legal ranges

   ======  =========================================  =========================================
   Step    Below the range                            Above the range
   ======  =========================================  =========================================
   KP      none, since 0 settles                      6 with KI at 4 rings: freq is still 250
                                                      to 590 units from the read's frequency
                                                      after the settling time
   KI      3 with KP at 5 rings: freq is still 380    9 with KP at 0 leaves the integral step
           to 470 units off after the settling time   at zero for the errors that remain after
                                                      lock, and freq covers less than a third
                                                      of the offset
   MU      2 gives noisy taps and a mean error of     8 updates a tap only when the term
           7 LSB                                      reaches 128, and the taps stall at up to
                                                      5.9 LSB of error. From 9 on no update is
                                                      ever made
   FD_MU   3 takes a tap to 24,880, past the          10 takes about 6,000 cycles to complete a
           margin below. At 1 the taps saturate,      slip that the loops can leave the filter
           and at 0 the filter slips about 1,400      at the largest KP and KI, against about
           times in a read                            4,000 at 9
   ======  =========================================  =========================================

**Settling and error bound.** In those model reads a read settles within
4,000 cycles wherever its steps lie in their ranges. These runs took the
corners below, every pair of KP and KI with mid-range MU and FD_MU, and
every MU and FD_MU with mid-range loop gains. The 4,000 cycles cover the
acquisition and the slip of the fractional filter at its largest step. The
bound below is stated for two corners, with every step of the timing
loops, the fractional filter and the equalizer at the smallest or at the
largest legal value.

.. table:: Step corners

   ========  ==============  ==============  ==============  ======
   Corner    KP_ACQ, KP_TRK  KI_ACQ, KI_TRK  MU_ACQ, MU_TRK  FD_MU
   ========  ==============  ==============  ==============  ======
   smallest  0               4               3               4
   largest   5               8               7               9
   ========  ==============  ==============  ==============  ======

The read that the bound applies to is configured as listed below. Its read
signal is the testbench's two-reader signal at its default settings. That
is a 1+D track read back through a windowed-sinc pulse at 1.02 samples per
symbol less 200 ppm, with levels of 18 ADC LSB on reader A and 14.4 on
reader B, reader B 3.25 symbols late, and noise of 0.8 LSB rms on each
reader.

.. table:: Configuration of the bound

   ======================  =====================================================
   Register or memory      Value
   ======================  =====================================================
   CONTROL                 0x0000_000C, both readers, both LMS loops on
   TR_A_FREQ, TR_B_FREQ    20972 (2% oversampling)
   SLICER                  TR_THRESHOLD 36, EQ_LEVEL 72
   ACQ_LENGTH              600
   ALIGN                   OFFSET 3, FD_MU of the corner
   interpolator tables     the testbench's windowed-sinc tables, unity 256
   tap set read            any of the testbench's sets 0 to 7, with the six
                           gain fields of the corner
   ======================  =====================================================

The read gate is first captured high in cycle *e* (section 4.5) and stays
high for at least 12,000 cycles. Every sample z on ``det_data`` with its
``det_valid`` bit high in cycles e+4,000 to e+11,999 is measured, with d(z)
the decision of section 4.4 for L = 72. The bounds are listed below with
the figures of the testbench's ``steps`` run in sign-off run S32, which
reads set 1 at the smallest corner and set 6 at the largest.

.. table:: Error bound after settling

   =============================================  ==============  ============  ============
   Quantity                                       Bound           S32,          S32,
                                                                  smallest      largest
   =============================================  ==============  ============  ============
   mean of abs(z - d(z)) over the window          at most 6.0     4.15          2.38
                                                  LSB
   share of samples with d(z) = +L or -L          0.40 to 0.60    0.500         0.498
   largest equalizer tap magnitude, in any        at most 6,143   2,917         2,620
   cycle of the read and in the stored set
   largest fractional-delay tap magnitude, in     at most 24,575  22,160        20,052
   any cycle of the read
   STATUS TR_A_OVERFLOW and TR_B_OVERFLOW         never set       never set     never set
   =============================================  ==============  ============  ============

The tap bounds keep every tap a quarter of its full scale clear of
saturation. The share of outer decisions excludes the one state in which
the error is small without any equalization, with the taps near zero and
every output decided as 0. The fractional-delay taps are not seen at the
ports, so their bound is checked on the reference model, which matches the
design's outputs bit for bit. At 1000 ppm the model gives at most 4.3 LSB
at the smallest corner and 2.6 at the largest, over 24 reads each. With the
largest KP and the smallest KI, with the reverse, and with the acquisition
steps at one corner and the tracking steps at the other, it stays within
4.3 LSB, taps of 3,325 and fractional-delay taps of 22,652.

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

6 Power management
==================

6.1 Clock gates
---------------

Gating has two levels. The unit gates of the top level sit near the clock
root and stop a whole unit or side, and group gates next to their
registers stop the registers of one function inside a unit. Every gate is
a ``clock_gate`` wrapper with its test enable tied to ``scan_en``. The unit
gates are listed below with the phases of section 4.5 in which they are
open.

.. table:: Unit clock gates

   ==============  ===========  ==================  ==========================================
   Instance        Clock        Drives              Open in
   ==============  ===========  ==================  ==========================================
   u_gate_tr_a     clk_tr_a     u_tr_a              load, run, drain of a read using reader A;
                                                    load and first 15 run cycles of one that
                                                    does not; table access to reader A
   u_gate_tr_b     clk_tr_b     u_tr_b              the same for reader B
   u_gate_align_a  clk_align_a  u_aligner side A    as u_gate_tr_a, without table access
   u_gate_align_b  clk_align_b  u_aligner side B    as u_gate_tr_b, without table access
   u_gate_align    clk_align    u_aligner common    load, run, drain
   u_gate_eq_a     clk_eq_a     u_equalizer half A  load, run, drain of a read using reader A;
                                                    load, run and drain up to the end of the
                                                    flush of one that does not
   u_gate_eq_b     clk_eq_b     u_equalizer half B  the same for reader B
   u_gate_eq_out   clk_eq_out   u_equalizer output  load, run, drain
   ==============  ===========  ==================  ==========================================

The controller and the register unit have group gates of their own. The
tap word and the loaded gains are clocked only at the two capture edges of
a load and of a store. Each tap-set macro has a gate of its own inside
``tapset_ram``, enabled by the macro's chip-enable register
(``ram_enable_a`` or ``ram_enable_b``), so the macro is clocked only at the
edge of its access in a load, a store or a register-port command. The
macro's Liberty charges its clock pin on every edge whether or not it is
enabled, 3.9 mW a macro at 1.45 GHz, which the gate saves outside those
edges. Read data are taken in the cycle after the access, as before, and
the macro holds them until its next edge. The executor's command, configuration, staging and
answer registers are clocked only while an access executes, and the port's
data registers only while ``reg_req`` is high or an access waits. Their
control state, the sticky status and the input registers run on the
ungated clock.

6.2 Enables and isolation
-------------------------

Each enable is a register that is computed from the next phase, so it is
high in the first cycle of the phase that needs the clock, and the gate
passes the edge that ends each cycle in which the enable is high. The
enable therefore settles one cycle before the data that it acts on. Each
unit enable drives one gate, and each isolation control drives 18 AND gates
(two samples and two valids), so no copies are needed at the top level. The
group gates inside the units have their own enable registers and copies.

The isolation forces ``ya0``, ``ya1`` and ``ya_valid`` to zero when
``pass_a`` is low, and ``yb0``, ``yb1`` and ``yb_valid`` when ``pass_b`` is
low. ``pass_a`` and ``pass_b`` are set from the mode at the edge ending
the start cycle *e* and hold until the next read, and both are high after a
reset. A gated reader's outputs hold stale symbols, so the isolation rather
than its valids keeps them out of the aligner.

6.3 Workloads
-------------

Three workloads are specified for power.

.. table:: Power workloads

   ===============  ======================================  ============================
   Workload         Activity                                Standard-cell power limit
   ===============  ======================================  ============================
   full load        both readers stream, LMS on in the      reference
                    equalizer and the fractional filter
   single reader    one reader streams and paces the        60% of full load
                    pairs, the other is flushed, gated
                    and isolated
   idle             read gate low, controller idle, loops   15% of full load
                    frozen, register port busy
   ===============  ======================================  ============================

In idle every unit gate is closed, apart from a timing recovery's gate
during a table access to it. What still switches is the clock tree to the
unit gates, the controller's input registers and phase, and the register
port. In a single-reader read the stopped reader's timing recovery, aligner
side and equalizer half stop after their flush, the aligner makes no
fractional update and no slip, and the controller stores nothing. At least
90% of the flops sit behind a unit or group gate.

7 Test
======

The design is fully scanned. Every flop except the four flops of the two
reset synchronizers is swapped to an SDFH scan flop after the floorplan and
stitched by location after the first global placement into 16 chains.
Chains 0 to 14 hold clk_sample flops and chain 15 holds the clk_reg flops,
so no chain crosses a domain. Every chain ends on a register that is on a
mission port path already (section 8.6), never on the first stage of a
synchronizer. SDFH has only an inverted output, so a chain inverts at every
stage it passes.

.. table:: Scan control

   ============  ========  ==================================================
   Port          Shift     Function
   ============  ========  ==================================================
   scan_en       1         selects the scan input of every scan flop and
                           opens every clock gate through its test enable
   test_mode     1         holds both reset synchronizer outputs inactive
   scan_in[n]    data      first flop of chain n
   scan_out[n]   data      last flop of chain n
   ============  ========  ==================================================

In mission mode ``scan_en`` and ``test_mode`` are held low. ``scan_en``
changes only with the clocks at the shift rate, and the scan_shift mode
times it from its input delay, 50% of the 10 ns shift period, to every SE
pin of the scan flops and clock gates. ``test_mode`` is set with the clocks
stopped and is held by case analysis in every mode.

8 Floorplan
===========

The block is an L: a square bounding box less its south-west corner, which
the analog front end owns. The notch carries a hard placement blockage and an
obstruction on every routing and cut layer, the power grid's included, and no
row crosses it. On M4, M5 and V4 the obstruction stops 0.2 um short of the
notch's inner edges, because the ADC and clock pins lie on those edges and an
obstruction that touches a pin is a short to the router. The row whose
lower rail lies on the notch's top edge is removed as well, because that
rail would be cut by the obstruction. Signals route on M2 to M7 (cell pins
on M1), clocks on M4 to M7, and M8 and M9 carry only the power mesh.

No cell is placed at the inner corner itself. Three 5.4 um squares meet
there, one at the inner end of each arm and one in the body (x 63.72 to
74.52 and y 69.12 to 74.52 above the notch, x 69.12 to 74.52 and y 63.72 to
69.12 beside it). They carry a hard placement blockage and have no rows, so
that no cell, tap or end cap lies in them, and routing over them is free.
Every wire between the two arms turns this corner, where the notch
obstruction already takes part of the tracks, and cells placed up to it
took about a quarter of the rest for their own pins, so the global route of
R20 overflowed there. The size is the flow setting INNER_CORNER_KEEPOUT.

West of the corner square, a band 2.16 um high along the notch's top edge,
from x 47.52 to 63.72, has no rows and a hard placement blockage as well
(INNER_CORNER_BAND). The wires between the west arm and the rest of the
block run east to the corner in the first rows above the notch, and where
rows are, the grid's M2 to M5 vias at every M5 strap pair take part of the
horizontal tracks. No such band lies along the notch's right edge, where it
delayed reader B's clock to its port registers (runs R52 and R56).

8.1 Outline
-----------

The outline is sized for 62% utilization, counted as the standard cells, with
every flop at the area of its SDFH scan twin, and the SRAM macros over the
area of the L. With A the L area at 62% and the notch a fifth of the box, the
box side is S = sqrt(A / 0.8) and the notch side N = S sqrt(0.2). The box is
rounded to 0.54 um (two rows) and the notch to 0.27 um, so that the notch's
edges fall on the row and site grid of a core inset by 1.08 um.

The outline was derived at RTL freeze from the synthesized netlist of run
R16 at TAPS_PER_READER = 16, whose standard cells with scan flops took
6,848 um2, and it has been fixed since. Sign-off holds the die area to at
most 23,852 um2, the 154.44 um box. The table below repeats the derivation
for the netlist of run R62. With the tie cells and the timing repair of the
floorplan stage, it fills the fixed outline to 62.5%, within the 1.5 points
that the floorplan rules allow.

.. table:: Outline derivation, run R62

   ======================================  ================================
   Quantity                                Value
   ======================================  ================================
   Standard cells after synthesis          45,570 cells, 6,429 um2
   Scan swap of 6,206 flops                +452 um2
   Standard cells with scan flops          6,881 um2
   SRAM macros (eight)                     5,025 um2
   L area for 62%                          19,204 um2
   Box side from the L area, rounded       154.98 um
   Bounding box, fixed                     154.44 x 154.44 um
   Notch                                   69.12 x 69.12 um (20.0%)
   L area as built                         19,074 um2
   Standard cells in the floorplan         6,887 um2
   Utilization as built                    62.5%
   Core inset                              1.08 um
   ======================================  ================================

8.2 Regions
-----------

The data flow sets the regions below. Reader A's bus enters on the notch's
top edge and reader B's on its right edge, and both streams meet at the inner
corner, where the elastic buffers and the aligner sit. The contents are
those of run R72 after placement.

.. table:: Regions

   ==========  ==================================  ===================================
   Region      Bounds (um)                         Contents
   ==========  ==================================  ===================================
   West arm    x 0 to 69.12, y 69.12 to 154.44     u_tr_a and its tables, tap set A,
                                                   two fifths of reader B's equalizer
                                                   half, the output stage above the
                                                   notch, half of the register bank
   South arm   x 69.12 to 154.44, y 0 to 69.12     u_tr_b in its fence and its tables,
                                                   most of the aligner, two fifths of
                                                   reader A's equalizer half
   Body        x 69.12 to 154.44, y 69.12 to       elastic buffers at the inner corner,
               154.44                              the rest of both equalizer halves,
                                                   control and register port on the
                                                   north edge, tap set B
   ==========  ==================================  ===================================

Each reader's timing recovery follows its ADC pins and tables. u_tr_a lies
wholly in the west arm. u_tr_b is held by a fence (``flow/regions.tcl``) in
the south arm between the notch's right edge, where its ADC pins are, and
the 2 um halo of its tables, from the core's bottom edge up to the inner
corner's keep-out: x 69.12 to 105.51 um and y 1.08 to 63.72 um, 2,280 um2,
62% filled by its 4,696 cells at placement. Left unfenced (R62, R63), the
placer put reader B's phase detector, loop filter and accumulator in the
west arm just above the notch, 15 to 54 um west of the corner, so that
reader B's loop turned the corner twice and its worst path at 666.6 ps lost
58 ps to the clock (record grade_1500). Clock and repair buffers join no
group, and other cells stay out of the fence.

The equalizer halves are not fenced. Their widest connections are the tap
words to control and the partial sums to the output stage, not the 16-bit
sample streams, and the placer puts them where these are short. With reader
B's fence taking the west end of the south arm, the placer in R72 put 45%
of reader A's half in the south arm and 55% in the body, and 40% of reader
B's half in the west arm and 60% in the body, the other way round from R62.
The output stage, which adds the two halves' partial sums, followed them:
in R72 its adders and the detector port registers lie in the west arm just
above the notch, 10 to 30 um west of the inner corner, and the detector
outputs run about 100 um east to their pins, within their 45% budget. In
R62 the output stage lay at the east edge of the body, beside the pins,
and so it does again in release 1.5 (run R113), whose placer puts 70% of
reader B's half in the west arm, 75% of reader A's half in the body and
reader A's side of the aligner between the elastic buffers.
The placement density is 0.60, because in P14 the placer split one
half between the west arm and the body, across the inner corner, and its
adder trees then ran over long wires. The placer aims at 85% of the routing
capacity, which keeps the cells around the tap-set write words from filling
the tracks there (R28). The floorplan target is that no region exceeds 70%
after placement, macros included, which the releases up to R62 met. In R72
the west arm reaches 71.9%, although its global route ends without
overflow. The miss is listed as open (``signoff/open_items``), since three
attempts that met the target each lost routing or setup (record
grade_1500). The table below gives the cells and area of each
unit by region after placement, macros included.

.. table:: Cells and area by unit and region after placement, run R72 (cells / um2)

   ======================  ===============  ===============  ===============
   Unit                    West arm         South arm        Body
   ======================  ===============  ===============  ===============
   u_tr_a                  4,665 / 1,415    0                0
   u_tr_b                  0                4,696 / 1,417    0
   u_aligner               195 / 32         5,278 / 843      1,045 / 672
   u_equalizer.u_half_a    16 / 3           5,497 / 794      6,831 / 1,026
   u_equalizer.u_half_b    4,936 / 734      4 / 1            7,248 / 1,083
   u_equalizer, output     671 / 101        40 / 6           20 / 2
   u_control               454 / 1,626      0                1,277 / 1,778
   u_registers             1,278 / 225      45 / 6           1,119 / 217
   top level               1,565 / 105      1,075 / 68       2,853 / 176
   Utilization             71.9%            53.2%            68.0%
   ======================  ===============  ===============  ===============

8.3 Macros
----------

Every SRAM has all its pins on one edge, on M4. R0 turns the pins west, MY
and R180 turn them east, and R180 also turns the pin map upside down. R90
and R270 are not used, because they would lay the macro's M4 supply pins
parallel to the M5 straps above it. Each macro's pin edge faces the logic it
serves, and a band of 10 um along that edge holds no other macro, for the
hold buffers of its inputs. No macro lies within 10 um of the notch's edges
or in the 10 um square at the inner corner, and the tap sets sit on the
north edge, away from the inner corner. Every wire between the two arms
passes the inner corner, so elastic buffer A stands 20 um east of it. At
10 um the global route of R12 overflowed along its pin edge. Reader B's side
of the aligner is placed east of buffer B, which therefore faces east.
Reader A's side is placed between the two buffers, with the output stage
south of it, so buffer A faces east too (run R113). No row
lies within 4 um of a macro's side or 2 um of its top and bottom, and
none within 4 um of an elastic buffer's top and bottom (BUFFER_CHANNEL):
a wire that crosses a buffer has only M6 above it, and these channels,
without cells and so without the grid's M2 to M5 vias, carry the wires
that go round it. With them the global route of R62 ends with no overflow
(runs R39 to R62).

The two tap sets face the control logic between them, A from the west and B
from the east. A tap set's read word leaves from the lowest 12.3 um of its
pin edge and its write word from 19.5 to 31.8 um up, with a pin on every M4
track. Tap set A is placed R180, so that the pin bands of the two sets are
staggered, as listed below. Upright, the two read words and the two write
words crossed the control region on the same rows, and the global route of
R22 overflowed there.

.. table:: Tap-set pin bands (um)

   ==============  ======  ===============  ===============
   Tap set         Orient  Read word, y     Write word, y
   ==============  ======  ===============  ===============
   A (u_tapset_a)  R180    141.1 to 153.3   121.6 to 133.8
   B (u_tapset_b)  R0      106.6 to 118.8   126.1 to 138.3
   ==============  ======  ===============  ===============

The write words still share 7.7 um of rows. The macros are placed
as listed below (lower left corner).

.. table:: Macro placement

   ============================  ===================  ======  ================  ==============
   Instance                      Macro                Orient  Location (um)     Pins face
   ============================  ===================  ======  ================  ==============
   u_tr_a.u_table_0.u_macro      fakeram7_128x64      MY      1.08, 79.15       east, u_tr_a
   u_tr_a.u_table_1.u_macro      fakeram7_128x64      MY      1.08, 102.91      east, u_tr_a
   u_tr_b.u_table_0.u_macro      fakeram7_128x64      R0      107.51, 1.10      west, u_tr_b
   u_tr_b.u_table_1.u_macro      fakeram7_128x64      R0      107.51, 24.86     west, u_tr_b
   u_aligner.u_buffer_a.u_macro  fakeregfile_64x64    MY      89.12, 74.16      east, aligner A
   u_aligner.u_buffer_b.u_macro  fakeregfile_64x64    MY      117.48, 74.16     east, aligner B
   u_control.u_tapset_a.u_macro  fakeram7_64x256      R180    29.96, 106.58     east, control
   u_control.u_tapset_b.u_macro  fakeram7_64x256      R0      120.11, 106.56    west, control
   ============================  ===================  ======  ================  ==============

8.4 Pins
--------

Pins on a horizontal edge are on M5 and pins on a vertical edge on M4, each
0.024 um wide and 0.4 um deep, on the 48 nm track grid. Each group is spread
evenly over its span, in bit order from the first coordinate, as listed
below. These positions are the pin order given to the front end and the
detector.

.. table:: Pin placement

   =====================================  ===========================  =====  ======================
   Group                                  Edge                         Layer  Span (um)
   =====================================  ===========================  =====  ======================
   adc_a_data[0..11]                      notch top, y = 69.12         M5     x 23.6 to 45.6
   clk_sample                             notch top, inner corner      M5     x 67.1
   adc_b_data[0..11]                      notch right, x = 69.12       M4     y 23.6 to 45.6
   det_data[0..15], det_valid[0..1]       east                         M4     y 75.1 to 92.1
   fmt_read_gate, fmt_head, fmt_zone      east                         M4     y 95.1 to 101.1
   scan_in, scan_out, scan_en, test_mode  north                        M5     x 7.7 to 61.8
   rst_sample_n, rst_reg_n, clk_reg,      north                        M5     x 69.5 to 115.8
   reg_* (request, address, data, ack)
   =====================================  ===========================  =====  ======================

8.5 Power grid
--------------

The grid is fed on the M9 straps, which are the block's supply pins. The
SRAMs' M4 supply pins connect to the M5 straps that cross them. The straps
are listed below.

.. table:: Power grid (um)

   =====  ==========  ======  ============  ===========  ====================
   Layer  Direction   Width   Pair spacing  Pitch        Connects to
   =====  ==========  ======  ============  ===========  ====================
   M1     rows        0.018   rail          0.27 (rows)  M2
   M2     rows        0.018   rail          0.27 (rows)  M5
   M5     vertical    0.120   0.072         2.7          M6, SRAM M4 pins
   M6     horizontal  0.288   0.096         5.4          M7 (cut pitch 0.078)
   M7     vertical    0.544   0.480         10.8         M8
   M8     horizontal  1.600   1.600         10.8         M9 (cut pitch 0.114)
   M9     vertical    1.600   1.600         10.8         supply pins
   =====  ==========  ======  ============  ===========  ====================

M5 runs at half the kit's pitch because the cells draw about 6 W/mm2 at
1.45 GHz. M6 keeps the kit's 5.4 um pitch, because at 2.7 um its straps took a
third of the horizontal tracks where the tap-set words cross the control
region (R20 to R22). The cut pitches keep the V6 and V8 arrays within the
kit's spacing rules. Static IR drop is limited to 3% per rail. At the
full-load power of the workload run at 689.6 ps, sign-off run S34 reads
1.69% on VDD and 1.57% on VSS on the layout of R72 (the same as S32 on
R62). Grade 1500's figures are in section 10.

8.6 Scan
--------

Every plain flop is replaced by the SDFH scan flop of the same drive and
threshold after the floorplan, with SE on scan_en. The four asynchronous
flops of the two reset synchronizers have no scan twin and stay out of scan.
After a first global placement the flops are ordered by location, in bands of
5.4 um swept east and west in turn, and cut into the chains below. Each
chain then ends on a register that is on a mission port path already, in
the fan-out of a mission input or the fan-in of a mission output. Clocks,
resets, the scan ports and test_mode do not count, and the first stage of a
synchronizer is never taken. The last such register in the chain's order is
moved to its end, and a chain that holds none takes the nearest free one of
the same clock from another chain. The last flop drives scan_out, so it is
a port register and must be clocked near the mean arrival. The clock tree's
port groups keep the mission port registers there, whereas no later step can
move a flop's clock past a unit gate and a group gate (section 8.9). The
flops are stitched from QN to SI, and scan_out is taken from the last flop's
QN, so a chain inverts at every stage, and from end to end when its length
is odd.

The chains of R72 are listed below with the register that ends each.
Chain *n* runs from scan_in[*n*] to scan_out[*n*].

.. table:: Scan chains, run R72

   ======  ==========  =====  =============  ====================================
   Chain   Clock       Flops  End to end     Last flop
   ======  ==========  =====  =============  ====================================
   0       clk_sample  405    inverting      u_tr_b.adc_capture[9]
   1       clk_sample  404    non-inverting  u_tr_b.adc_capture[5]
   2       clk_sample  406    non-inverting  u_tr_b.adc_capture[11]
   3       clk_sample  407    inverting      u_equalizer.u_output.u_det, slice 1
   4       clk_sample  406    non-inverting  u_control.head_zone[3]
   5       clk_sample  405    inverting      u_equalizer.u_output.det_valid[1]
   6       clk_sample  403    inverting      u_equalizer.u_output.u_det, slice 0
   7       clk_sample  407    inverting      u_equalizer.u_output.u_det, slice 15
   8       clk_sample  405    inverting      u_control.read_gate
   9       clk_sample  401    inverting      u_control.head_zone[2]
   10      clk_sample  406    non-inverting  u_control.head_zone[0]
   11      clk_sample  407    inverting      u_control.head_zone[5]
   12      clk_sample  404    non-inverting  u_tr_a.adc_capture[8]
   13      clk_sample  406    non-inverting  u_tr_a.adc_capture[10]
   14      clk_sample  407    inverting      u_control.head_zone[1]
   15      clk_reg     127    inverting      u_registers.u_port.reg_rdata[9]
   ======  ==========  =====  =============  ====================================

8.7 Floorplan rules
-------------------

The floorplan check holds each placed layout and the flow's settings to the
rules below, and fails on any miss.

.. table:: Floorplan rules

   =======================================  ==========================================
   Rule                                     Limit
   =======================================  ==========================================
   Utilization over the L, floorplan        62% within 1.5 points
   Utilization over the L, placed           at most 72%
   Notch                                    hard blockage, obstruction on every
                                            routing and cut layer (on M4, M5 and V4
                                            up to 0.2 um short of the inner edges),
                                            no row or instance
   Macros near the notch or inner corner    none within 10 um
   Band along a macro's pin edge            10 um, inside the die, no macro
   Macro orientation                        R0, MY, MX or R180, pin edge towards the
                                            centroid of the cells it connects to
   Tap sets                                 within 2 um of an outer edge
   Pin sides                                as in the pin placement table
   Signal layers                            top layer equal to the limit (M7)
   Supply layers                            mesh on M8 and M9, supply pins on M9
   Scan chains                              as in the scan chain table, every scan
                                            flop in one chain and on scan_en, no plain
                                            flop left
   =======================================  ==========================================


8.8 Clock tree
--------------

clk_sample enters at the notch's inner corner, near the middle of the L, on
the notch's top edge at x 67.1 um. The ten gates on its root net, the eight
unit gates of section 6.1, the controller's tap-word gate and the register
executor's busy gate, are set before the tree is built in two rows that
start 1 um beyond the inner-corner keep-out, at x 75.52 um and y 75.52 and
76.06 um, 1.62 um apart along a row, so that every unit's subtree starts at
the root. Each is an ICGx4 from release 1.4 on, because the tree builder
may hang several long branches on a unit gate, and one ICGx1 took 132 ps
into its unit's tree (R98). The tap-set gates, which are also on the root
net, are held out of the tree as described below. Reader B's placement
region (section 8.2) is removed before the tree is built, once its cells
are placed. The tree's buffers join no group, so with the region in place
reader B's subtree was built from outside it, with three times reader A's
buffers and six times its clock wire (R97), and an inclusive region still
kept the buffers out (R102). Group gates are placed by the placer next to the registers that
they drive. The tree builder then buffers the root net and the output of
every gate, with the sinks clustered. clk_reg enters on the north edge and
has a tree of its own for the register port and its gated data registers.

The SRAM clock pins are taken off their nets before the tree is built, so
that the tree builder does not give the macros a tree of their own. After
the tree each table and elastic buffer gets a BUFx4f of its own beside its
clock pins, fed from the subtree of the gate that clocked it, so that a
macro still stops with its unit. Each tap-set macro is clocked through a
clock gate of its own (``u_control.u_tapset_a.u_gate`` and
``u_tapset_b.u_gate``), enabled by the register that drives the macro's
chip enable, so that the macro sees a clock edge only in the cycle of its
access (section 6.1). The gate's clock pin is taken off the root net before
the tree is built, and after the tree the gate is moved beside its macro's
clock pin and takes the buffer's place. Of the nets in the subtree, the one
that brings the macro's clock pin nearest the mean register arrival at FF
less 40 ps is taken, each candidate being timed in turn with the buffer's
or the gate's own delay. The port's own net is never taken, because a long
branch on it delays the whole tree (R99), and a candidate that moves the
mean register arrival later is charged that delay. The early clock gives the macro inputs part
of their 50 ps hold and costs the address paths into the macros the same
setup. The elastic buffers' unit gates are themselves late in the tree, so
those two macros are clocked near the mean, and their input hold is met by
hold buffers.

The port budgets count from the mean register arrival, so the registers on
port paths are kept near it. The registers in the fan-out of an input or the
fan-in of an output (clocks, resets, scan_en and test_mode aside) that the
tree clocks more than 10 ps after the mean at SS are taken, by the leaf net
that clocks them, onto a BUFx4f of their own beside them. The buffer is fed
from the net above that leaf which brings them nearest the mean, never
across a gate or an odd number of inverters, and never more than 10 ps
before the mean, because extraction puts such a group about 20 ps earlier
again (R101). Moving such registers onto
upper nets directly, without the buffer, left clock pins with a slew of
204 ps at TT against the limit of 60 ps (S17).

The tree builder balances the lane gates below a unit gate coarsely, by its
own estimate within 25 ps, but on the extracted layout some lanes of a unit
came 30 to 60 ps after the others at SS (R63). After the port registers,
every clock gate below a unit gate whose registers' mean arrival at SS is
more than 15 ps after the median of its unit's lanes is hung higher in the
tree, on the net above its own that brings its clock pin nearest that
median, either directly or through a BUFx4f of its own beside it. A level
of the tree is 20 to 25 ps at SS and the buffer takes back most of one, so
the two ways give steps of a level and of a few ps. The search never
crosses a gate or an odd number of inverters, and a gate that no net brings
earlier stays where it was.

The equalizer history's 14 clock gates are hung higher in the same way,
aimed 12 ps ahead of their own arrival at SS. The paths from the history
into the group adders are the longest in each half, and the history's own
inputs have over 100 ps of setup slack, so the earlier clock costs only
hold into the group adders, 27 ps at FF before the move, which the repair
after the tree restores.

Once the tree is built, the constraints are read again, so that the port
budgets count from the mean register arrival of the built tree. Setup and
hold are repaired at SS and FF after the tree, hold to 10 ps beyond zero,
and again on the global route and on the extracted routed database, hold
there to 5 ps. The routed repair reads the mode's constraints afresh on the
routed tree, because the mean arrival written at global route had left
input ports 15 to 20 ps short of hold once the tree was routed.

The tree of run R72 is described below. Its roots are the two clock ports.
The ten gates on the clk_sample root net do not stay in the rows beyond the
keep-out, because the tree builder places them among the logic that they
clock, and only their enable logic stays near the inner corner. The
arrivals after the tree, on placement parasitics, are listed below.

.. table:: Clock arrival after the tree, run R72 (ps)

   ==================================  ===============  ===============
   Sinks                               SS               FF
   ==================================  ===============  ===============
   clk_sample registers, mean          269.1            152.6
   u_tr_a table 0 / table 1            221.2 / 221.6    120.3 / 120.6
   u_tr_b table 0 / table 1            213.2 / 199.3    117.3 / 105.7
   u_control tap set A                 214.3            119.5
   u_control tap set B                 193.6            110.5
   u_aligner elastic buffer A          265.7            139.9
   u_aligner elastic buffer B          262.0            148.3
   ==================================  ===============  ===============

The tree of release 1.4 (run R106) is listed below in the same way. The
tap-set macros are now clocked through their own gates, and reader B's
region is removed before the tree.

.. table:: Clock arrival after the tree, run R106 (ps)

   ==================================  ===============  ===============
   Sinks                               SS               FF
   ==================================  ===============  ===============
   clk_sample registers, mean          243.9            140.9
   u_tr_a table 0 / table 1            216.7 / 217.7    118.2 / 119.2
   u_tr_b table 0 / table 1            177.4 / 177.4    98.6 / 98.5
   u_control tap set A, own gate       238.2            118.9
   u_control tap set B, own gate       220.5            117.5
   u_aligner elastic buffer A          236.5            129.4
   u_aligner elastic buffer B          229.3            130.1
   ==================================  ===============  ===============

In R106 the SRAM clock pins were aimed at 91.2 ps at FF, 40 ps before the
mean of 131.2 ps when they were connected, and the steps that followed
moved the mean to 140.9 ps. The tap-set macros end 22 and 23 ps before the
mean at FF, short of the aim, because the nets that would bring them
earlier are the root's first levels, 40 to 120 um away, where a branch of
that length delays the whole tree. On the extracted layout the FF hold of
every one of their 528 input pins is 20.6 ps or more (``make
tapset-hold``, R105, whose DEF R106 rebuilt).

In R72 the SRAM clock pins were aimed at 106.3 ps at FF, 40 ps before the
mean register arrival of 146.3 ps when they were connected, and the steps that
follow moved that mean to 152.6 ps. The tables and tap sets end 32 to 47 ps
before the mean at FF. The elastic buffers' unit gates are themselves late
in the tree, and the nearest nets tried left buffer A's clock 13 ps and
buffer B's 4 ps before the mean at FF, short of the aim.

The extracted insertion delay of run R72 is listed below, over the clock
pins of the registers and SRAMs, from the timing report of the final
database in the mission mode (``make timing``). The figures are setup
arrivals, with the late derate. The spread includes the tables and tap
sets, which are clocked early on purpose. Against R62 (built at 689.6 ps)
the spread of clk_sample fell from 196.2 to 141.6 ps at SS and from 94.5 to
79.4 ps at FF, by the fence for reader B and the balance of the lane gates
(record grade_1500).

.. table:: Insertion delay on the extracted layout, run R72 (ps)

   ==========  ======  =====  =======  =======  =======  =======
   Clock       Corner  Pins   Minimum  Mean     Maximum  Spread
   ==========  ======  =====  =======  =======  =======  =======
   clk_sample  SS      6,091  200.9    290.1    342.5    141.6
   clk_sample  FF      6,091  111.6    163.1    190.9    79.4
   clk_reg     SS      129    169.1    170.1    172.1    3.0
   clk_reg     FF      129    94.8     98.8     100.9    6.1
   ==========  ======  =====  =======  =======  =======  =======

Sign-off run S34, of grade 1450 on R72, reads a mean register arrival of
264.7 ps at SS and 150.1 ps at FF for clk_sample, a clock skew of 80.7 ps
(110.2 ps in S32) and a worst clock-pin slew of 30.7 ps at TT (42.9 ps in
S32), against the limit of 60 ps. The clock tree does not depend on the
grade, so grade 1500's sign-off reads the same figures.

8.9 Port registers after routing
--------------------------------

Every register on a port path must lie within 5% of the period of the mean
register arrival of its clock, at every corner (34.5 ps for clk_sample). The
moves after the tree are judged on placement parasitics, which put single
registers up to 35 ps off their extracted arrival in R19, and they never
delay an early register. The port registers are therefore checked again on
the routed and repaired database, on extracted wires, before the fill cells
go in.

A port register more than 28 ps off the mean at SS or FF is moved. A late
register is taken onto a net above its leaf, directly or through a buffer of
its own, and an early one is given one or two BUFx2 or BUFx4f buffers of its
own, fed from its leaf net or a net above it. No move crosses a clock gate or
an odd number of inverters. Each candidate is timed on placement parasitics,
and only its change in arrival and slack is added to the extracted figures.
The candidate that brings the register nearest the mean is kept, provided
that every path launched or captured by the register, or by another register
under the same gate, keeps 5 ps of setup and hold slack, or what it had if
that was less. The worst slack of the whole design is held in the same way,
and the other port registers under the same gate must stay within the bound,
or no further off than they were. A leaf net that clocks port registers
alone, as the clock tree's port groups do, is moved as a whole, by resizing
its buffer or setting the buffer beside the driver of its input net, so that
the buffer rather than the gate drives the long wire. A register that is
moved earlier can also lose a hold buffer that drives its data pin alone,
because the earlier clock returns that hold. The moves are made in two
passes with an extraction between them, and the second pass takes the
registers that the first left over the bound. Only the new buffers are
legalized, and the touched clock and data nets are routed again.

In R72 no port register is beyond the stage's bound of 28 ps on the routed
layout, so the stage moves none. Its report on the flow's extraction with
the mission-mode constraints at 666.6 ps gives a mean register arrival of
266.9 ps at SS and 150.9 ps at FF for clk_sample, 180 port registers on
both clocks, the worst of them u_tr_a.u_lane_0.coefficient[3][3] at 25.9 ps
early, and a worst setup and hold slack of 14.3 and 9.3 ps. Sign-off run
S34 passes port skew on this layout, at 24.1 ps at SS against its bound of
34.48 ps with none of the 64 clk_sample port registers over, and at 21.9 ps
at TT and 20.4 ps at FF. In R62 the stage had moved two registers of
reader B, one of them 40.0 ps late.

8.10 Threshold recovery
-----------------------

The layout is built and repaired for 666.6 ps, and the repair leaves SLVT
cells on paths that end with slack. After the port-skew stage and before
the fill cells, a stage on the routed database returns such cells to their
LVT twins, which share their footprint, so no wire changes. It extracts
the wires, reads the mission-mode constraints at 666.6 ps with 5% OCV and
the macros' 10% derate, and times SS, FF and TT together. A cell is
returned only where every timing end keeps 14 ps of setup slack at SS, or
what it had if less, hold keeps 5 ps at every corner, and no slew or
capacitance limit is newly broken. The ends of port paths keep their own
slack, and clock-tree cells, clock gates, port registers and cells that
must not be touched are left alone. The stage checks every bound again on
a new extraction and writes the database only when all hold.

The margin of 14 ps is the own goal of 10 ps of setup slack at grade 1500,
plus 2.5 ps by which sign-off read internal paths of release 1.2's layout
below this extraction (reader A's lane-0 multipliers), plus 1.5 ps for the
spread of that gap once cells change. With 10 ps the stage kept 10.0 ps by
its own figures and sign-off read 7.86 ps. Grade 1450 needs no margin of
its own, since every path gains at least 11.5 ps there. Smaller drives
change a cell's width and pins, so downsizing would route nets again, and
the router then moved untouched nets and the clock root as well
(``runs/power_recovery.rst``, section 4). The stage therefore swaps
thresholds only.

9 Sign-off
==========

9.1 Limits
----------

The sign-off limits are the specification's and are held in the locked
limits file. The port budgets below count from the mean clock arrival at the
registers. Every input is driven by BUFx2_ASAP7_75t_L and every output sees
5 fF.

.. table:: Port budgets

   ======================  ===========  ============  ============================
   Ports                   Mode         Budget        Of
   ======================  ===========  ============  ============================
   adc_a_*, adc_b_*        func         input 35%     the grade's sample period
   det_*                   func         output 45%    the grade's sample period
   fmt_*                   func         input 50%     the grade's sample period
   reg_*                   func         50%           4.0 ns
   scan_*, test_mode       func         50%           the port's clock
   every port              scan_shift   50%           10 ns
   ======================  ===========  ============  ============================

The other limits are a static IR drop of 3% per rail, signals on M1 to M7
with the supply on M8 and M9, 2 mW per macro for power and IR, a planned
size of 92,000 cells (twice the synthesized count at TAPS_PER_READER = 16),
the workload's throughput of at least 1.96 output samples per cycle, and the
goal that the die stays within the outline fixed at RTL freeze (at most
23,852 um2, the 154.44 um box).

9.2 Targets measured by the project
-----------------------------------

The project's own scripts measure the targets that the sign-off command does
not. Each is listed below with its bound.

.. table:: Own targets

   ==================================  ===========================================
   Target                              Bound
   ==================================  ===========================================
   utilization over the L              62%, scan flops at their own area
   pin sides and macro orientation     section 8
   scan chains                         16 chains, section 7, shifted end to end
   SLVT share                          at most 32% of the cells
   flops behind clock gates            at least 90%
   idle standard-cell power            at most 15% of full load
   single-reader standard-cell power   at most 60% of full load
   loop latency                        at most 8 cycles, phase to update
   four-state reset                    no control output unknown after reset
   tap-set input hold at FF            every one of the 528 pins at 0 ps or more
   abstract pins and pin table         equal to release 1.3's
   scan_en setup in scan_shift at SS   a timed path to every SE pin, 0 ps or more
   ==================================  ===========================================

The power recovery of release 1.4 added the goals below, each at both
grades on the one layout. Full-load power, setup and hold are sign-off's figures, set as
goals in each grade's configuration. The others come from the project's
power check at TT with the bench's activity.

.. table:: Own power and slack goals

   ==========================================  ===============  ===============
   Goal                                        Grade 1450       Grade 1500
   ==========================================  ===============  ===============
   full-load power (sign-off's figure)         at most 93.0 mW  at most 95.5 mW
   standard cells at full load                 at most 44.3 mW  at most 45.9 mW
   reader B alone's clock network against A's  within 0.5 mW    within 0.5 mW
   SRAM power at idle                          at most 1.5 mW   at most 1.5 mW
   worst setup slack at SS                     0 ps or more     +10 ps or more
   worst hold slack at FF                      +5 ps or more    +5 ps or more
   ==========================================  ===============  ===============

The standard-cell goals are 7% below release 1.3's 47.7 mW and 49.3 mW.

10 Speed grades
===============

The block has two speed grades, which differ only in the sample period.
Grade 1450 runs clk_sample at 689.6 ps, half the 2.9 GS/s ADC rate, and
grade 1500 at 666.6 ps, half the 3.0 GS/s rate, both at SS 0.63 V 100 C.
The register clock, scan shift, uncertainty, port budgets as shares of the
period, outline, layers, IR drop, Vt mix, power ratios, gating share, loop
latency and throughput are the same at both. The behaviour at every port is
the same cycle for cycle, so one RTL, bench and model serve both grades.

One layout serves both grades. It is built at 666.6 ps, and every path that
meets that period meets 689.6 ps with 23 ps more, since each port budget is
a share of the period. Each grade is signed off on that layout with its own
configuration and limits, and chip integration takes the same GDS, LEF,
netlist, SPEF and Liberty at either grade, with the SDCs and power reports
of its grade.

.. table:: Speed grades

   =====  ===========  ==================  ===================  ==================
   Grade  clk_sample   Bench period        Configuration        Design description
   =====  ===========  ==================  ===================  ==================
   1450   689.6 ps     689.6 ps            maggiore_tr          design.json
   1500   666.6 ps     667.2 ps            maggiore_tr_1500     design_1500.json
   =====  ===========  ==================  ===================  ==================

The testbench takes its period from the design description's first clock.
At exactly 666.6 ps the bench's sample edges, rounded to its 1 ps
resolution, meet the register clock's, which starts 1.371 ns later, so
grade 1500 is simulated at 667.2 ps (668 ps as rounded, 0.2% slow). Its
power, IR drop and power ratios come from that activity.

The timing loop closes in exactly 7 cycles from an interpolated sample to
the phase that it steers, and det_data keeps its cycle, so the limit of
8 cycles leaves no spare cycle at either grade, and no stage can be split.
The margin at 666.6 ps comes from the layout alone: reader B's placement
region (section 8.2), the balance of the lane gates and the early history
gates of the equalizer (section 8.8), and the repair within the SLVT cap.

The figures of both grades on the layout of run R81 are listed below, from
its sign-off runs S37 (grade 1450) and S38 (grade 1500) and the project's
own checks.

.. table:: Results by grade, run R81

   ==================================  ==================  ==================
   Figure                              Grade 1450          Grade 1500
   ==================================  ==================  ==================
   Setup slack, func, SS               +42.7 ps            +19.7 ps
   Hold slack, func, FF / TT / SS      +9.2 / +11.7 /      +9.2 / +11.7 /
                                       +15.8 ps            +15.8 ps
   Port skew, clk_sample, SS           24.1 ps (34.5)      24.1 ps (33.3)
   Static IR drop, VDD / VSS           1.69% / 1.57%       1.74% / 1.61%
   Power at full load, TT              103.6 mW            106.4 mW
   Standard cells at full load, TT     47.65 mW            49.33 mW
   Idle / reader A / reader B          2.6% / 44.8% /      2.5% / 44.8% /
                                       53.6%               53.9%
   ==================================  ==================  ==================

The worst setup path at both grades runs from the history of reader B's
equalizer half into its group adders, and the worst hold path at FF is a
scan hop between two history registers of reader A's equalizer half.

11 ECO 1
========

11.1 Change
-----------

This section describes release 1.3, which is built from commit
``a5f5ae6``. From release 1.4 on, the clamp is part of the RTL, the bench
and the model, and the layout is built from them (section 8.8).

ECO 1 makes each det_data byte saturate to -127..+127 (section 4.4). It was
taken as a functional change of release 1.2's routed layout, so that chip
integration keeps the floorplan, pin order, abstract and clock tree of that
release. The frozen RTL, testbench and model of release 1.2 stay as they
are, and ``make`` still rebuilds release 1.2's final database, whose DEF
must equal run R81's (MD5 ``947718ffbb7b45e6e125b29326e4a5f4``) before the
ECO starts. The change to RTL, model and testbench is the one patch
``eco/eco1.patch``, which ``make`` applies to a copy of the sources in the
build folder. The patched RTL, synthesized with the release's synthesis
script, is the ECO's reference netlist. The layout of ECO 1 is release 1.3
at both grades.

11.2 Netlist change
-------------------

Codes 0x80 and 0x81 differ in bit 0 alone, so bits 7 to 1 of each byte keep
their register inputs and bit 0 takes its input ORed with a detect of 0x80
on those inputs. The output registers of the layout are SDFHx1 with an
inverter to the port, so each register's data input carries the byte's true
value, and for each byte (D0 to D7 the register inputs):

.. code-block:: text

   D0' = D0 | (D7 & ~(D6 | D5 | D4) & ~(D3 | D2 | D1))
       = AO31(A1 = D7, A2 = NOR3(D6, D5, D4), A3 = NOR3(D3, D2, D1), B = D0)

This is three cells a byte, six in all, in SLVT, since they lengthen the
paths into bit 0. No register is added, so the scan chains and the clock
tree are unchanged. The design has no spare cells, so a metal-only change
is not possible.

11.3 Sites, fill and routing
----------------------------

Every empty site of the start layout holds fill. A new cell goes where a
run of fill in one row is wide enough, no other net has a wire or via on
M1 inside the cell, and each new pin has a free M2 track over it. Among
those sites, within 12 um of the median of the cell's connections, the one
nearest to its connections on average is taken. Only the fill under the
new cell is removed, and the rest of the gap is filled again. No existing
cell is moved. The nets whose pins change (the 16 register inputs, and the
six nets that the new cells drive) lose their wires, are routed globally in
incremental mode, and are then routed in detail. Every other net keeps its
wires.

11.4 Repair
-----------

The detect adds two cell delays and a load on each register input, so the
paths into bit 0 of each byte lose about 60 ps at SS. A changed path with
less than 10 ps of setup slack at SS at 666.6 ps, on the ECO's own
extraction, takes SLVT twins of the cells on its worst path, the
launching register first and then the slowest stage. A twin has the same
footprint and pins, so no wire changes. Buffers and inverters stay LVT, as
in the flow, and the SLVT share stays under its cap of 32%. The script
adds no hold buffer. It stops if a changed path misses hold at FF or a swap
leaves the design short of hold, and the changed paths had +58.8 ps of hold
at FF.

11.5 Sign-off
-------------

Each grade has an ECO configuration, ``maggiore_tr_eco1`` and
``maggiore_tr_1500_eco1``, with the locked limits of those names, which are
the grade's limits unchanged. Each is written from its grade's
configuration by ``make grade-files`` and differs from it only in its
limits, the ECO's common settings, the patched design description and the
ECO's netlist, DEF and GDS. The frozen check starts from release 1.2's
final DEF and keeps ports, pins, pin order, outline, clock tree and
placement. The ECO's own targets are goals on the frozen figures.

.. table:: Own targets of ECO 1

   ==================  =====  ==================================================
   Figure              Bound  Basis
   ==================  =====  ==================================================
   cells moved         0      no existing cell moves
   cells added         12     twice the trial's 6 (fill is not counted)
   cells removed       0      the trial removed none (fill is not counted)
   cells resized       20     twice the trial's 10 threshold swaps
   nets rerouted       44     twice the trial's 22
   ==================  =====  ==================================================

The equivalence check proves the ECO's final netlist against its reference
netlist, and the RTL check compares it with the patched RTL.
