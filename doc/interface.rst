.. ===========================================================================
.. interface.rst  Maggiore-TR ports, handshakes and registers
.. ===========================================================================

=====================
Maggiore-TR interface
=====================

1 Design
========

Maggiore-TR takes two 6-bit samples per cycle from each of two readers and
gives two 8-bit equalized samples per cycle to the detector. The formatter
frames each read with ``fmt_read_gate`` and names the head and zone, which
select the tap set that the read starts from and that its adapted taps go
back to. Firmware configures the block, loads the interpolator tables and
the tap sets, and reads status through a 32-bit register port on its own
clock.

Everything on ``clk_sample`` is described in cycles of that clock, and
everything on the register port in cycles of ``clk_reg``. Cycle *t* is the
period that follows rising edge *t*, and an input "captured in cycle *t*"
is the port value at edge *t*. The internal sequence behind each rule is
given in the design specification, section 4.5 (control) and section 4.6
(register port and crossing).

2 Ports
=======

The ports are listed below by interface.

.. table:: Ports

   ==================  =====  ======  ==========  ================================================
   Port                Dir    Width   Clock       Function
   ==================  =====  ======  ==========  ================================================
   clk_sample          in     1                   sample clock, 1.45 GHz
   rst_sample_n        in     1       async       sample-domain reset, active low
   clk_reg             in     1                   register clock, 250 MHz
   rst_reg_n           in     1       async       register-domain reset, active low
   adc_a_data          in     12      clk_sample  reader A samples, earlier one in [5:0]
   adc_b_data          in     12      clk_sample  reader B samples, earlier one in [5:0]
   det_data            out    16      clk_sample  samples of -127..+127, earlier one in [7:0]
   det_valid           out    2       clk_sample  {later, earlier} sample valid
   fmt_read_gate       in     1       clk_sample  read gate
   fmt_head            in     3       clk_sample  head number
   fmt_zone            in     3       clk_sample  zone number
   reg_req             in     1       clk_reg     transfer request
   reg_write           in     1       clk_reg     1 for a write, 0 for a read
   reg_addr            in     12      clk_reg     word address
   reg_wdata           in     32      clk_reg     write data
   reg_ack             out    1       clk_reg     transfer acknowledge, one cycle
   reg_error           out    1       clk_reg     transfer refused, valid with reg_ack
   reg_rdata           out    32      clk_reg     read data, valid with reg_ack
   scan_en             in     1       both        scan shift enable, 0 in mission mode
   test_mode           in     1       static      test mode, 0 in mission mode
   scan_in             in     16      both        scan chain inputs
   scan_out            out    16      both        scan chain outputs
   ==================  =====  ======  ==========  ================================================

Each byte of ``det_data`` is a signed sample of -127..+127 (0x81 to 0x7F).
Code 0x80 never appears, because the detector keeps it as an erasure code.
Release 1.2 gave 0x80 where the rounded sum was -128 or less, and release
1.3 (ECO 1) gives 0x81 there. The equalizer's error signs follow the port's
value, so at a decision level of 127 the adapted taps, later samples and
the tap set stored at the end of the read can differ between the two
releases (Maggiore-TR design specification, section 4.4).

Each reset must be held low for at least four cycles of its own clock, with
that clock running. ``det_valid[1]`` is never high without ``det_valid[0]``.
``scan_out`` is low in the RTL, since the chains are stitched in the layout.

3 Reads
=======

3.1 Read sequence
-----------------

A read starts when the controller is idle and the read gate is high. In the
first cycle *e* with ``fmt_read_gate`` captured high, the controller takes
the set number ``{fmt_head, fmt_zone}`` and the reader mode (``CONTROL``),
and loads that set of both readers. The loops run from cycle
*e* + 5, and the first ADC word of the read is the one captured in cycle
*e* + 6. The read gate and the head and zone must hold for cycles *e* to
*e* + 4. If the read gate is captured low, or the head or zone differs, in
any of these cycles, the load still completes but the loops do not start
and nothing is stored.

The loops use their acquisition gains for the first ``ACQ_LENGTH`` cycles
of the read and their tracking gains after that. The read ends in the first
cycle in which the read gate is captured low or the head or zone differs
from the set number. The samples of the read then drain to ``det_data``,
and the adapted taps and loop gains of both readers are written back to the
set that they were loaded from. The set is written back only if the read
ran with both readers and with equalizer adaptation on (``CONTROL.EQ_ADAPT``)
in at least one cycle, and no register write reached that set of that
reader during the read (section 6.3). A head or zone change with the read
gate still high ends the read in the same way, and a new read of the new
set follows at once.

3.2 Read gate timing
--------------------

A read gate that rises while the controller is still draining or storing
is remembered, and the read starts as soon as the store has finished, with
the samples before that start lost. No sample is lost when the read gate
is low for at least

.. code-block:: text

   L_min = max(17, 15 + T_drain)   cycles

where T_drain is the number of cycles from the aligner's drain pulse to the
first cycle in which the aligner is empty and the equalizer has no pair in
flight. The pairs left at the drain are those of the lagging reader, at
most 18 samples held in its packing word, a word in flight and its ring,
which gives T_drain <= 30 cycles and L_min = 45 cycles for any offset in
range. ``STATE.PHASE`` reads 0 once the controller is idle. A read gate
that is high for fewer than five cycles gives a load and no read.

A remembered rise starts the load even if the read gate has fallen again
by then. Cycle *e* of that load is the first idle cycle after the store,
and the set number is the head and zone captured in it. With the read gate
low the load gives no read and stores nothing (section 3.1), and
``STATE.SET`` and ``STATE.MODE`` then show that load. A rise during such a
load is remembered in turn, and its read starts in the first idle cycle
after that load.

3.3 Single-reader fallback
--------------------------

``CONTROL.MODE`` selects both readers (0), reader A only (1) or reader B
only (2). The value 3 runs both readers. The mode is taken at the start of
each read. In a single-reader read the other reader's samples are forced to
zero at the aligner's inputs, its loop, buffer side and equalizer half stop
after a short flush, and the live reader paces the output alone. Both
readers' tap sets are loaded, as in every read, and nothing is written
back.

3.4 Detector output
-------------------

``det_valid[0]`` is high in each cycle that carries an output in
``det_data[7:0]``, and ``det_valid`` is 11 when the next output follows in
``det_data[15:8]``. With ``det_valid`` = 01, ``det_data[15:8]`` holds the
later lane computed with a zero sample in place of the missing one.

Outside a sample-domain reset, ``det_data`` changes only in cycles with
``det_valid[0]`` high, and in every other cycle it holds both bytes of the
last such cycle. This applies in the drain at the end of a read, in the
gaps between reads, during the load of the next read and through a
register-domain reset.

A sample-domain reset leaves ``det_data`` undefined from the fall of
``rst_sample_n`` up to cycle *k* + 3, where *k* is the first cycle in which
``rst_sample_n`` is captured high again. The value of cycle *k* + 3 is not
specified, and ``det_data`` holds it until the first output after the
reset. Before the first reset ends, ``det_data`` is undefined as well.

4 Register port
===============

4.1 Handshake
-------------

A transfer is started by the master with ``reg_req`` high and
``reg_write``, ``reg_addr`` and ``reg_wdata`` valid. The master holds all
four unchanged until the transfer completes, at the rising ``clk_reg`` edge
at which ``reg_req`` and ``reg_ack`` are both high. ``reg_ack`` is high for
exactly one cycle per transfer, and ``reg_rdata`` and ``reg_error`` are
valid in that cycle. A write answers with ``reg_rdata`` zero. After the
completing edge the master may drop ``reg_req`` or start the next transfer
in the next cycle by keeping it high with new address and data. ``reg_req``
must not fall before the transfer completes.

The port takes a request in the first cycle *c* in which ``reg_req`` is
high, was also high in cycle *c* - 1, and is not being acknowledged. The
registers of the ``clk_reg`` domain (``ID``, ``SCRATCH``, ``PORT_STATUS``)
and every refused access answer with ``reg_ack`` in cycle *c* + 1. A
transfer that starts after ``reg_req`` was low is therefore acknowledged in
its third cycle, and one that directly follows the previous transfer in its
second. An access to a register of the sample domain goes through the
crossing and takes six to nine ``clk_reg`` cycles at the nominal clocks.
A testbench must not rely on that figure. Every transfer completes within
64 ``clk_reg`` cycles while both clocks run.

4.2 Errors
----------

A transfer that answers with ``reg_error`` high has changed nothing, with
the single exception given in section 8.3. An access answers with
``reg_error`` when:

* its address is not in the register map,
* it writes a read-only register,
* it reads the broadcast table window,
* it writes ``ALIGN`` with FD_MU outside 4 to 9, or ``TAPSET_STAGE7`` with
  any of its six step fields outside its range (sections 5.9 and 6.1),
* it is a table access to a reader whose loop is not frozen (section 7),
* it reaches the sample domain while that domain is in reset, or while the
  crossing still holds an access that a sample-domain reset cut off
  (section 8.3).

The first four are refused by the port itself and answer in cycle *c* + 1
(section 4.1), whatever the state of the sample domain. A refused write of
``ALIGN`` or ``TAPSET_STAGE7`` leaves the whole register as it was, OFFSET
included, and a tap-set store that follows writes the staging word as it
stands.

5 Register map
==============

5.1 Map
-------

Addresses are word addresses. The map below gives each register's domain,
access and reset value. RO is read-only, RW read and write, W1C a
write-one-to-clear status, and a reset value of "none" means that the
register is not reset and holds its contents through a reset.

.. table:: Register map

   ===========  ==================  ======  ======  =============
   Address      Name                Domain  Access  Reset value
   ===========  ==================  ======  ======  =============
   0x000        ID                  reg     RO      0x4D54_1001
   0x001        SCRATCH             reg     RW      0x0000_0000
   0x002        PORT_STATUS         reg     RO      see 5.4
   0x010        CONTROL             sample  RW      0x0000_000C
   0x011        TR_A_FREQ           sample  RW      0x0000_51EC
   0x012        TR_B_FREQ           sample  RW      0x0000_51EC
   0x013        SLICER              sample  RW      0x0000_4020
   0x014        ACQ_LENGTH          sample  RW      0x0000_0200
   0x015        ALIGN               sample  RW      0x0008_0000
   0x016        STATUS              sample  W1C     0x0000_0000
   0x017        STATE               sample  RO      see 5.12
   0x020-0x027  TAPSET_STAGE0..7    sample  RW      none
   0x028        TAPSET_CMD          sample  RW      0x0000_0000
   0x400-0x7FF  TABLE               sample  RW      none
   0x800-0x8FF  TABLE_BROADCAST     sample  W       none
   ===========  ==================  ======  ======  =============

Every other address answers with ``reg_error``. Bits not named in the field
tables below read as zero and are ignored on a write. A sample-domain reset
returns every sample-domain register with a reset value to that value. A
register-domain reset does the same for ``SCRATCH``.

5.2 ID (0x000)
--------------

.. table:: ID fields

   ======  ===============  =================================================
   Bits    Field            Value
   ======  ===============  =================================================
   31:16   DESIGN           0x4D54
   15:8    TAPS             TAPS_PER_READER (16)
   7:0     REVISION         0x01
   ======  ===============  =================================================

5.3 SCRATCH (0x001)
-------------------

``SCRATCH`` holds any 32-bit value and has no other effect.

5.4 PORT_STATUS (0x002)
-----------------------

.. table:: PORT_STATUS fields

   ======  ===============  =================================================
   Bits    Field            Meaning
   ======  ===============  =================================================
   0       SAMPLE_RESET     the sample domain is in reset, as seen through a
                            two-stage synchronizer
   1       CHANNEL_BUSY     the crossing holds a request, or waits for its
                            acknowledge to fall and for the sample side to
                            finish the access that it holds
   2       ABORTED          the access in the crossing was answered early
                            with ``reg_error`` (section 8.3)
   ======  ===============  =================================================

CHANNEL_BUSY reads 1 for at least 16 cycles after ``rst_reg_n`` rises, and
ABORTED reads 0 after a register-domain reset. SAMPLE_RESET follows the sample domain's reset.

5.5 CONTROL (0x010)
-------------------

.. table:: CONTROL fields

   ======  ===============  =======  ========================================
   Bits    Field            Reset    Meaning
   ======  ===============  =======  ========================================
   1:0     MODE             0        0 both readers, 1 reader A only, 2
                                     reader B only, 3 both readers
   2       EQ_ADAPT         1        equalizer LMS enabled
   3       FD_ADAPT         1        fractional-delay LMS enabled
   ======  ===============  =======  ========================================

5.6 TR_A_FREQ (0x011) and TR_B_FREQ (0x012)
-------------------------------------------

.. table:: TR_A_FREQ and TR_B_FREQ fields

   ======  ===============  =======  ========================================
   Bits    Field            Reset    Meaning
   ======  ===============  =======  ========================================
   19:0    FREQ             20972    nominal frequency of that reader's loop,
                                     signed, in units of 2^-20 sample per
                                     symbol (20972 is 2% oversampling)
   ======  ===============  =======  ========================================

5.7 SLICER (0x013)
------------------

.. table:: SLICER fields

   ======  ===============  =======  ========================================
   Bits    Field            Reset    Meaning
   ======  ===============  =======  ========================================
   6:0     TR_THRESHOLD     32       threshold T of the loops' slicers
   14:8    EQ_LEVEL         64       decision level L of the equalizer
   ======  ===============  =======  ========================================

5.8 ACQ_LENGTH (0x014)
----------------------

.. table:: ACQ_LENGTH fields

   ======  ===============  =======  ========================================
   Bits    Field            Reset    Meaning
   ======  ===============  =======  ========================================
   15:0    LENGTH           512      cycles of acquisition gains at the start
                                     of each read, 0 for none
   ======  ===============  =======  ========================================

LENGTH is taken in the last load cycle, *e* + 4, so a write during a read
acts from the next read.

5.9 ALIGN (0x015)
-----------------

.. table:: ALIGN fields

   ======  ===============  =======  ========================================
   Bits    Field            Reset    Meaning
   ======  ===============  =======  ========================================
   9:0     OFFSET           0        integer offset between the readers,
                                     signed, positive when A leads
   19:16   FD_MU            8        step shift of the fractional-delay LMS,
                                     4 to 9, other values refused
   ======  ===============  =======  ========================================

5.10 STATUS (0x016)
-------------------

Each bit is set by its event and stays set until a write with a 1 in that
bit. An event in the cycle of the clearing write leaves the bit set.

.. table:: STATUS fields

   ======  ===============  =================================================
   Bits    Field            Event
   ======  ===============  =================================================
   0       TR_A_OVERFLOW    reader A's loop restarted on a history overflow
   1       TR_B_OVERFLOW    reader B's loop restarted on a history overflow
   2       BUF_A_OVERFLOW   reader A's elastic buffer overflowed
   3       reserved         reads 0, ignored on a write
   4       BUF_B_OVERFLOW   reader B's elastic buffer overflowed
   5       reserved         reads 0, ignored on a write
   6       SLIP             the aligner slipped reader B by one sample
   ======  ===============  =================================================

The elastic buffers have no underflow bit. The aligner issues a pair only
when both buffers can supply it, so it never reads an empty buffer.

5.11 TAPSET_STAGE0..7 (0x020-0x027)
-----------------------------------

The eight words form the 256-bit staging word, with ``TAPSET_STAGEk``
holding bits [32k+31:32k]. The staging word holds every bit that is
written, ``TAPSET_STAGE7[31:24]`` included, and is not reset. A tap-set read command
fills them, and a tap-set write command writes them to a set. The tap word
layout is given in section 6.1. ``TAPSET_STAGE7`` holds the loop gains and
equalizer steps, and a write to it is refused unless each of its six step
fields is within the range given there. The staging word holds no defined
value after power-up, so a set written from it before each of its eight
words has been written or filled by a tap-set read counts as never
written.

5.12 STATE (0x017)
------------------

``STATE`` shows the controller. It reads 0 after a sample-domain reset,
apart from READ_GATE.

.. table:: STATE fields

   ======  ===============  =================================================
   Bits    Field            Meaning
   ======  ===============  =================================================
   2:0     PHASE            0 idle, 1 load, 2 run, 3 drain, 4 store
   4       LOADED_A         a tap set of reader A was loaded in this read
   5       LOADED_B         a tap set of reader B was loaded in this read
   6       ADAPTED_A        reader A's taps adapted in a two-reader read
   7       ADAPTED_B        reader B's taps adapted in a two-reader read
   9:8     MODE             reader mode of the current or last read
   10      ACQUIRE          acquisition gains in force
   11      RUN_A            reader A's loop runs
   12      RUN_B            reader B's loop runs
   13      READ_GATE        read gate as captured
   14      CANCELLED_A      a register write to the loaded set of reader A
                            cancelled its store
   15      CANCELLED_B      the same for reader B
   21:16   SET              set number {head, zone} of the current or last
                            read
   ======  ===============  =================================================

5.13 TAPSET_CMD (0x028)
-----------------------

A write to ``TAPSET_CMD`` executes a tap-set transfer between the staging
word and one set. The transfer is one SRAM access, and the write is
acknowledged after it. A read returns the last command written.

.. table:: TAPSET_CMD fields

   ======  ===============  =======  ========================================
   Bits    Field            Reset    Meaning
   ======  ===============  =======  ========================================
   5:0     SET              0        set number {head, zone}
   8       READER           0        0 reader A, 1 reader B
   16      STORE            0        1 writes the staging word to the set,
                                     0 reads the set into the staging word
   ======  ===============  =======  ========================================

5.14 TABLE (0x400-0x7FF)
------------------------

The window holds the four interpolator tables, 128 words of 64 bits each.

.. table:: TABLE address fields

   ======  ===============  =================================================
   Bits    Field            Meaning
   ======  ===============  =================================================
   9       READER           0 reader A, 1 reader B
   8       LANE             0 lane 0, 1 lane 1
   7:1     PHASE            phase, 0 to 127
   0       HALF             0 bits [31:0] of the word, 1 bits [63:32]
   ======  ===============  =================================================

A write of the low half (HALF = 0) only stores ``reg_wdata`` in a 32-bit
holding register shared by all table addresses, and is accepted whether
or not the loop is frozen. A
write of the high half writes the whole word, ``{reg_wdata, holding
register}``, to the addressed table. A read of either half reads the word
from the table and returns that half. The holding register is not reset.
The coefficient layout of a word is given in the design specification,
section 4.2.

5.15 TABLE_BROADCAST (0x800-0x8FF)
----------------------------------

Address bits [7:1] give the phase and bit 0 the half, as in ``TABLE``. A
write of the low half fills the holding register, whether or not the loops
are frozen. A write of the high half
writes the same word at that phase into all four tables, and is refused
unless both readers' loops are frozen. Reads answer with ``reg_error``.

6 Tap sets
==========

6.1 Tap word
------------

Each reader has 64 tap sets, one per set number ``{head, zone}``. A set is
one 256-bit word. T is TAPS_PER_READER (16).

The fields of a tap word are listed below, with the legal range of each
step shift.

.. table:: Tap word

   ==============  ===============  ==========  ==========================================
   Bits            Field            Range       Meaning
   ==============  ===============  ==========  ==========================================
   14j+13:14j      TAP j                        equalizer tap j of this reader, signed,
                                                4096 is unity, j = 0 to 15
   227:224         KP_ACQ           0 to 5      loop proportional shift, acquisition
   231:228         KI_ACQ           4 to 8      loop integral shift, acquisition
   235:232         KP_TRK           0 to 5      loop proportional shift, tracking
   239:236         KI_TRK           4 to 8      loop integral shift, tracking
   243:240         MU_ACQ           3 to 7      equalizer step shift, acquisition
   247:244         MU_TRK           3 to 7      equalizer step shift, tracking
   255:248         reserved                     written as zero by the store
                                                at the end of a read
   ==============  ===============  ==========  ==========================================

Taps T to 15 are ignored by a load. A tap-set write command stores the
staging word whole, taps T to 15 and bits 255:248 included, and only the
store at the end of a read (section 6.2) writes those bits as zero. The
tap-set memories are not reset and not initialized, so firmware writes
every set that a read may select before the first read. Only the legal
step ranges are specified to settle (design specification, section 4.9),
and a write of ``TAPSET_STAGE7`` outside them is refused (section 4.2).

6.2 Stores
----------

The store at the end of a read writes, for each reader, its adapted taps,
the gains it was loaded with and zero in the other bits. It happens only
under the conditions of section 3.1.

6.3 Register accesses against reads
-----------------------------------

A tap-set command waits while the controller loads or stores a set, so each
set is read or written whole. The outcome where a command meets a read is
given below.

.. table:: Tap-set command during a read

   ==========================================  =================================================
   Case                                        Outcome
   ==========================================  =================================================
   write acknowledged before the read gate     the read loads the written words
   rises
   write to the loaded set of a reader while   that reader's store is cancelled, and the set
   its loop runs or drains                     keeps the written words (STATE.CANCELLED)
   write to the loaded set issued within a     free order: the set ends with the written words,
   few cycles of the read gate rising          or with the taps adapted from them
   write to any other set                      executed at once, no effect on the read
   read of any set                             returns the set as it is in the memory, which is
                                               the word before the store for the loaded set
   read of the loaded set near the store       free order: the word before or after the store
   ==========================================  =================================================

7 Interpolator tables
=====================

A table access needs its reader's loop frozen. The loop of a reader in use
is not frozen from the cycle after the rise is captured until four cycles
after its run ends, which covers the load, the run and the start of the
drain. The stopped reader of a single-reader read stays frozen. A table
access outside that window is executed, an access inside it answers with
``reg_error`` and changes nothing, and an access that meets the window's
edge has either outcome. Firmware loads the tables while the read gate is
low and ``STATE.PHASE`` is 0. The broadcast write needs both loops frozen.

8 Resets
========

8.1 Sample-domain reset
-----------------------

A reset of the sample domain stops both loops, clears every valid, drops
ADC samples and ends any read without a store. A reset during the store
can leave reader A's set stored and reader B's not, because the two
memories are written at successive edges. The configuration registers,
``STATUS``, ``TAPSET_CMD`` and ``STATE`` return to their reset values. The
tap-set memories, the interpolator tables, the staging word and the table
holding register keep their contents. The register domain keeps running.
The read gate's input register is reset, so with the read gate high through
the reset the first read starts with *e* = *k* + 3, where *k* is the first
cycle in which ``rst_sample_n`` is captured high. ``det_data`` holds an unspecified value after the reset until the
first output (section 3.4).

8.2 Register-domain reset
-------------------------

A reset of the register domain clears ``SCRATCH`` and the port.
``reg_ack`` can be high in the first ``clk_reg`` cycle after ``rst_reg_n``
falls, for a transfer answered before the reset, and is low from the next
cycle until the reset ends. Streaming and the sample domain's
registers are not disturbed. An access that was in the crossing is either
executed once in the sample domain or not at all. The port's reset is
released through a two-stage synchronizer and a register. A transfer to
the register domain's own registers that starts in the first cycle after
``rst_reg_n`` rises is acknowledged in its sixth cycle at the latest, and
later ones as section 4.1 gives. Sample-domain accesses wait until
CHANNEL_BUSY falls, which it does at least 16 cycles after ``rst_reg_n``
rises, and only once the sample side has finished an access that it took
before the reset. With clk_sample stopped while the sample side holds such
an access, CHANNEL_BUSY stays 1 until clk_sample runs again and the access
ends.

8.3 Accesses against resets
---------------------------

The outcome of a sample-domain access at each point of a sample-domain
reset is listed below. The crossing sees the reset through a two-stage
synchronizer, so an edge of the reset within three ``clk_reg`` cycles of
a point below may give the outcome of the neighbouring row.

.. table:: Sample-domain access against a sample-domain reset

   ============================================  ================================================
   Reset                                         Outcome
   ============================================  ================================================
   in force when the access starts               ``reg_error`` at once, nothing executed
   begins while the access waits in the          ``reg_error`` when the reset is seen, nothing
   crossing, and is seen from the third          executed unless the sample side had already
   ``clk_reg`` cycle of the wait on              executed it, in which case it is executed once
   begins and ends while the access waits,       ``reg_error`` after the reset if the request
   unseen or seen only in the first two          reached the sample side before the reset ended,
   cycles of the wait                            nothing executed unless already executed as
                                                 above; executed normally if the request reached
                                                 the sample side after the reset
   begins while the sample side answers          the access completes as answered
   ends, and the access starts 3 or more         executed normally
   ``clk_reg`` cycles later, counted from the
   rise of ``rst_sample_n`` to the first cycle
   of the transfer with ``reg_req`` high
   ============================================  ================================================

After an access answered early with ``reg_error`` (the second row), the
crossing waits for the sample side's own answer, and PORT_STATUS.ABORTED
reads 1. Sample-domain accesses answer with ``reg_error`` until that answer
has come and gone. A write that a reset cut off after it was executed is
never repeated. For a configuration register its effect is undone by the
reset itself. A table or tap-set write is whole or absent, and firmware
repeats it after a ``reg_error``.
