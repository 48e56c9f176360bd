Thermal-HRX interface
=====================

This manual describes what is seen at the pins and through the SPI registers of
``hrx_chip``. The chip is built with ``MODES`` = 6 comb modes per arm, so
``CHANNELS`` = 12 and ``LANES`` = 3; the design plan gives the reason. The RTL
also builds at 8 and 10. Where a figure depends on ``MODES`` it is written in
terms of ``MODES``, ``CHANNELS`` or ``LANES``, and numbers are given at 6.

Pins
----

Every signal pin has a pad cell. Inputs use ``sg13g2_IOPadIn``.

=============== ====== ========= ======================================================
pin             dir    clock     function
=============== ====== ========= ======================================================
``clk``         in     own       core clock, up to 135 MHz, down to 110 MHz (the SPI write floor, see SPI)
``rst_n``       in     async     chip reset, active low
``trig``        in     async     trigger, rising edge counts; high and low for at least two ``clk`` periods (14.8 ns at 135 MHz)
``adc_clk``     in     own       ADC forwarded clock, up to 32 MHz
``adc_d[11:0]`` in     adc_clk   ADC data, double data rate, two's complement
``res_clk``     out    clk/4     result port forwarded clock
``res_frame``   out    res_clk   high over every byte of a record
``res_d[7:0]``  out    res_clk   result byte
``spi_sck``     in     own       SPI clock, up to 25 MHz
``spi_csn``     in     spi_sck   SPI select, active low
``spi_mosi``    in     spi_sck   SPI data in
``spi_miso``    out    spi_sck   SPI data out, high impedance while ``spi_csn`` is high (not in test mode)
``test_mode``   in     static    test mode
``scan_en``     in     static    scan shift enable (with ``test_mode``)
``mbist_en``    in     static    memory self-test run
``mbist_done``  out    clk       memory self-test finished
``mbist_fail``  out    clk       memory self-test found a fault
=============== ====== ========= ======================================================

The result port and the MBIST flags use ``sg13g2_IOPadOut16mA``, and
``spi_miso`` uses ``sg13g2_IOPadTriOut16mA``.

Modes
~~~~~

====== =========== ========= ==========
mode   test_mode   scan_en   mbist_en
====== =========== ========= ==========
func   0           0         0
shift  1           1         0
mbist  0           0         1
====== =========== ========= ==========

While ``test_mode`` is high the SPI slave's clear by ``spi_csn`` is held off,
so the slave drives ``spi_miso`` whatever the level of ``spi_csn``.

``test_mode`` = 1 with ``scan_en`` = 0 is scan capture. In shift mode every
flip-flop is clocked by the rising edge of ``clk`` (the ADC and SPI domains are
switched to ``clk`` and the ADC falling-edge bank is clocked on the rising
edge), the reset synchronizers are bypassed so that ``rst_n`` acts directly,
``adc_d[7:0]`` are the scan inputs of chains 0 to 7 and ``res_d[7:0]`` their
outputs. ``clk`` runs at 25 MHz in shift mode.

ADC port
--------

``adc_d`` carries two samples per ``adc_clk`` period. The measurement sample is
launched on the rising edge of ``adc_clk`` and the reference sample on the
falling edge. Each is valid from 2 ns to 7 ns after its launching edge at the
pin (the ADC's stated window) until the next edge's 2 ns. The chip captures the
measurement sample on the falling edge and the reference sample on the
following rising edge. A sample pair is the measurement sample launched on a
rising edge and the reference sample launched on the falling edge that follows
it. Samples are 12-bit two's complement.

The capture side leaves reset on ``adc_clk`` edges alone. With ``adc_clk``
stopped low when its reset is released, the first pair written to the FIFO is
the pair whose measurement sample is launched on the third rising edge of
``adc_clk`` after the release; the two rising edges before it only end the
reset. A test can therefore start the stream at a known pair.

A pair enters the FIFO at the rising edge of ``adc_clk`` after the one that
captures its reference sample. Pairs cross into ``clk`` through an 8-entry FIFO. The core takes at most one
pair each 4 ``clk`` cycles (33.75 MS/s), so at 32 MS/s the FIFO never fills.
If it is full when a pair arrives, the pair is discarded, the sticky status bit
``adc_overflow`` is set and the pair is counted in ``LOST_SAMPLES``.

Result port
-----------

Bytes leave on ``res_d[7:0]`` with ``res_frame``, one byte every four ``clk``
cycles. All three change together, three ``clk`` cycles before the rising edge
of ``res_clk``. ``res_clk`` is high for two ``clk`` cycles and low for two. The
receiver samples on the rising edge of ``res_clk``.

=============================== ================================
quantity                        value at 135 MHz
=============================== ================================
``res_clk`` period              29.63 ns (4 cycles of ``clk``)
data change to ``res_clk`` rise 22.2 ns (3 cycles)
``res_clk`` rise to data change 7.4 ns (1 cycle)
=============================== ================================

Each 32-bit word is sent most significant byte first. ``res_frame`` is high from
the first byte of a record to its last byte and low for at least one byte slot
between records. Records leave in this order per interval: the summary record,
then the detail record if the summary's header says that one follows.

``res_clk`` runs whenever ``clk`` runs and ``rst_n`` is high, and is low while ``rst_n`` is low. It is not stopped
by the datapath reset. While the datapath reset is asserted, ``res_d`` and
``res_frame`` are low; the reset acts on the port registers only at a byte
boundary (the cycle in which the port registers update), so no byte is
shortened. A record that was being sent when the datapath reset was asserted
is cut off at that byte boundary, and ``res_frame`` falls there. The memory
self-test acts on the port as the datapath reset does.

Records
~~~~~~~

Summary record, 8 words:

====== ================== ===========================================================================================================================================================
word   field              content
====== ================== ===========================================================================================================================================================
0      header             [31:24] 0xA5, [23:16] 0x01 summary, [15:8] words that follow (7), [7:0] sequence number (counts every summary record sent, from 0 after a datapath restart)
1      interval           interval number since the last datapath restart, from 0
2      status             see below
3      trigger            sample index within the interval of the first ``trig`` rising edge seen in it, or 0xFFFFFFFF if none
4      slope              fitted slope b, signed, 2^-32 cycle per frequency unit
5      intercept          fitted intercept a, signed, 2^-16 cycle
6      residual           weighted absolute residual, unsigned, 2^-16 cycle
7      settings           [31:16] interval length N, [15:8] update sample K, [7:0] temperature bin, all as used for this interval
====== ================== ===========================================================================================================================================================

Summary status word:

====== =================== ============================================================================
bit    name                set when
====== =================== ============================================================================
0      restart             first interval after a datapath restart
1      overflow            ``lost`` is not 0
2      late                a channel's loop update arrived after pair K of this interval
3      singular            the fit's determinant was zero; slope and intercept are 0
4      triggered           a ``trig`` rising edge was seen during the interval
5      detail_follows      a detail record follows this summary record
6      detail_dropped      detail output was enabled but FIFO_DET had no room
7      summary_dropped     one or more earlier summary records were dropped since the last summary sent
15:8   lost                pairs lost just before each pair of the interval, saturating at 255
31:16  reserved            0
====== =================== ============================================================================

A late update loads channel by channel, each at the first pair after it
arrives; ``late`` is set when any channel's update arrives after pair K.

Detail record, ``2*CHANNELS`` words (24 at ``MODES`` = 6) and no header: word
``2c`` is the calibrated unwrapped phase ``U_c`` of channel ``c`` (signed, 2^-16
cycle) and word ``2c+1`` its calibrated magnitude ``M_c`` (unsigned).

Records at the shortest interval take 8 + 24 words = 128 bytes plus two gap
slots, 520 of the 1,080 ``clk`` cycles of a 256-sample interval at 32 MS/s
(648 at ``MODES`` = 8 and 776 at 10).

A record is written to its FIFO whole or not at all. The summary FIFO drops a
record when fewer than 8 words are free; the next summary record sent carries
``summary_dropped``. The detail FIFO drops a detail record when fewer than
``2*CHANNELS`` words are free, and its summary is sent with
``detail_dropped``. A detail record whose summary is dropped is taken back,
so every detail record sent follows its own summary.

SPI
---

The SPI slave works in mode 0 as seen by the host: ``spi_sck`` idles low, the
host launches ``spi_mosi`` on the falling edge and samples ``spi_miso`` on the
rising edge. The chip samples ``spi_mosi`` and ``spi_csn`` on the rising edge
and launches ``spi_miso`` on the rising edge, one full period before the host
samples it. Bits are sent most significant first.

===================================== ===============================================================
timing at the pins                    value
===================================== ===============================================================
``spi_sck`` period                    40 ns minimum
``spi_mosi``, ``spi_csn``             valid 0 ns to 18 ns after the falling edge
``spi_miso``                          valid from 18 ns after a rising edge until the next rising edge
``spi_miso`` board load               9.7 pF maximum, with the 0.25 pF of the pad's own pin
``spi_csn`` high between transactions 200 ns minimum
``spi_csn`` fall to first rising edge 40 ns minimum (``spi_sck`` low)
``spi_miso`` disable time             high impedance 18 ns maximum after ``spi_csn`` rises
``spi_sck`` high and low time         20 ns minimum
after a write word's last rising edge no rising edge of ``spi_sck`` for 40 ns, also with ``spi_csn`` high
===================================== ===============================================================

The 18 ns hold up to the 9.7 pF load. A heavier bus slows ``spi_miso`` by
about 0.17 ns a picofarad at slow (5.26 ns for the pad alone at 15 pF). The
pad has no pull, so the board must pull ``spi_miso`` up to keep an idle bus
from floating.

The chip drives ``spi_miso`` from the first rising edge of ``spi_sck`` in a
transaction, at least 40 ns after ``spi_csn`` falls, and the pin is valid
18 ns after that edge as for every bit. ``spi_csn`` rising releases the bus
by itself, without an edge of ``spi_sck``. The disable time takes the 18 ns
that the requirements give the SPI each way, as the valid time does, and is
shorter than the 20 ns high and low time of ``spi_sck``. A host that shares
``spi_miso`` with other devices must not let another device drive it until
18 ns after ``spi_csn`` rises. The chip's own next transaction comes at
least 200 ns later. The pad itself drives 4.37 ns after its enable at 9.7 pF
and releases the bus 2.04 to 3.07 ns after the enable falls, at any load.

The last bit of a write word is held only in the flop that takes
``spi_mosi``, until the next rising edge of ``spi_sck``. The request toggle
reaches the register file within 2.5 ns of the word's last rising edge of
``spi_sck`` and crosses into ``clk`` through a two-flop synchronizer, the
register file takes the word with its last bit at the next edge, and the
register changes at the edge after that. Counted from the toggle's arrival,
the first ``clk`` edge comes within one period, and the synchronizer may
resolve one edge late:

=============================== ========== ================ ================
step                            ``clk``    latest at        latest at
                                edge       135 MHz          110 MHz
=============================== ========== ================ ================
word taken by the register file 3 or 4     24.7 or 32.1 ns  29.8 or 38.9 ns
register written                4 or 5     32.1 or 39.5 ns  38.9 or 48.0 ns
=============================== ========== ================ ================

A write therefore takes effect within five ``clk`` cycles and 2.5 ns of its
last rising edge of ``spi_sck``. The word is taken within four and 2.5 ns,
38.9 ns at 110 MHz, inside the 40 ns for which the last bit is held, so writes
need ``clk`` at 110 MHz or more. A reset bit of CONTROL holds or releases the datapath one edge after the
register changes, a SNAP_CONTROL write reaches the snapshot two edges after
it, and the datapath settings are used from the next interval.

A transaction starts with ``spi_csn`` falling and ends with it rising. It is a
command byte, an address byte and then data words of 32 bits.

======== ============ ============================================================
command  name         data
======== ============ ============================================================
0x01     write        the host sends words; each is written to the current address
0x02     read         the host sends one dummy byte, then the chip sends words
other    none         the transaction is ignored to its end
======== ============ ============================================================

The address increments after every word, and wraps from 0xFF to 0x00, except
at ``MEM_DATA``, where the memory address increments instead. A word is complete at its 32nd rising
edge; a word cut off by ``spi_csn`` is discarded. A read of a register gives
its value at the time its request crosses into ``clk``, during the dummy byte
for the first word and during the previous word for every later one. A read
burst at ``MEM_DATA`` therefore fetches each word one word ahead. The fetch of the word after the last one is never sent, and its
``MEM_ADDR`` step and any refusal take effect only if the burst goes on, so a
burst of n words leaves ``MEM_ADDR`` at its start plus n. The burst goes on
once a rising edge of ``spi_sck`` with ``spi_csn`` low follows its last whole
word. A refused access
also steps ``MEM_ADDR``, and the 10-bit address wraps at 1,024.

``spi_csn`` high resets only the bit counter and shift register of the slave,
and a rising edge of ``spi_sck`` with ``spi_csn`` high changes no command,
address or request. A transaction that ends right after its last bit is
therefore neither lost nor repeated, and the next one can start 200 ns later.

Registers
~~~~~~~~~

Addresses are word addresses. The unlisted addresses 0x10 to 0xFF read 0 and
ignore writes, and so do the bits of a register outside its fields. Reset
values apply after ``rst_n``. The access types are RW (read and write), RO
(read only, writes ignored), W1C (a written 1 clears the bit, a 0 leaves it),
WC (read only, any write clears the register) and WO (write only, reads 0).
The datapath settings (``loop_en``, ``detail_en``, INTERVAL_LEN, UPDATE_K,
TEMP_BIN, LOOP_GAIN and COARSE_SLOPE) are copied into working registers at the
first pair of each interval, and an interval uses only its own copy.

.. list-table::
   :header-rows: 1
   :widths: 6 14 8 11 30 31

   * - addr
     - name
     - access
     - reset
     - fields
     - side effect, and the outcome when the chip meets a host access
   * - 0x00
     - ID
     - RO
     - 0x485258MM
     - [31:8] 0x485258, [7:0] ``MODES``
     -
   * - 0x01
     - CONTROL
     - RW
     - 0x00000001
     - [0] dp_reset, [1] adc_reset, [2] loop_en, [3] detail_en
     - ``dp_reset`` and ``adc_reset`` hold the datapath as Resets describes,
       and it restarts when both are clear. ``loop_en`` and ``detail_en``
       apply from the next interval.
   * - 0x02
     - INTERVAL_LEN
     - RW
     - 256
     - [12:0] samples per interval N
     - Writes are clamped to 256 to 4096 on bits [12:0] alone, so a write of
       8,192 gives 256. Applies from the next interval.
   * - 0x03
     - UPDATE_K
     - RW
     - 96
     - [7:0] sample K at which loop updates load
     - Applies from the next interval.
   * - 0x04
     - TEMP_BIN
     - RW
     - 0
     - [7:0] temperature bin
     - Writes are clamped to ``BINS`` - 1 on bits [7:0] alone, so a write of
       256 gives 0. Applies from the next interval.
   * - 0x05
     - LOOP_GAIN
     - RW
     - 0x00000047
     - [3:0] proportional shift KP, [7:4] integral shift KI; see the plan,
       Loop
     - Applies from the next interval.
   * - 0x06
     - COARSE_SLOPE
     - RW
     - 0
     - [31:0] signed, expected slope for cross-mode unwrapping, 2^-32 cycle
       per frequency unit
     - Applies from the next interval.
   * - 0x07
     - STATUS
     - W1C [4:0], RO [11:5]
     - 0x00000300
     - see below
     - A sticky bit that the chip sets in the ``clk`` cycle of a clearing
       write stays set.
   * - 0x08
     - LOST_SAMPLES
     - WC
     - 0
     - [31:0] pairs lost to overflow, saturating
     - A loss is counted, and ``adc_overflow`` set, when the next pair
       written to the FIFO is taken; losses just before a hold are not
       counted. A pair lost in the ``clk`` cycle of a write is not counted,
       although it sets ``adc_overflow``. The count is kept through the datapath and
       ADC capture resets.
   * - 0x09
     - SNAP_CONTROL
     - WO
     - reads 0
     - [0] arms the snapshot, [1] software trigger
     - A write of 0x3 arms and triggers at once. Arming is taken while the
       datapath is held, and ignored during a capture. A trigger while the
       datapath is held is ignored and sets ``trig_ignored``, and the
       snapshot stays armed. A ``trig`` edge in the hold is also stamped in
       no record (see Snapshot).
   * - 0x0A
     - MEM_SELECT
     - RW
     - 0
     - [3:0] memory, see the memory table
     - Every ``MEM_DATA`` access is refused while the select names no
       memory: a table of lane ``LANES`` or above (3 and 4 at ``MODES`` = 6),
       10 to 15, and 9 for a read.
   * - 0x0B
     - MEM_ADDR
     - RW
     - 0
     - [9:0] word address in the selected memory
     - Steps with every ``MEM_DATA`` access, refused ones included, and wraps
       at 1,024. Address bits above a memory's size are ignored, so FITMEM
       word 0x1F0 is word 0xF0.
   * - 0x0C
     - MEM_DATA
     - RW
     - none
     - data window at MEM_SELECT, MEM_ADDR
     - Refused while the memory is in use (Memories): a refused write is
       dropped, a refused read gives 0, and ``refused`` is set.
   * - 0x0D
     - SNAP_INDEX
     - RO
     - 0
     - [31:0] sample count since restart of the first captured pair
     - Set when a capture stores its first pair, and kept through every reset
       but ``rst_n``.
   * - 0x0E
     - MBIST_RESULT
     - RO
     - 0
     - per-memory fail bits: [4:0] T0..T4, [5] SNAP_M, [6] SNAP_R, [7]
       FITMEM, [8] CAL, [9] FIFO_SUM, [10] FIFO_DET; [16] done
     - The fail bits hold until the next self-test starts. Done is the level
       of ``mbist_done``.
   * - 0x0F
     - INTERVAL_COUNT
     - RO
     - 0
     - [31:0] intervals closed since the last datapath restart
     - Held at 0 while the datapath is held.

``BINS`` is floor(256 / ``CHANNELS``): 16 at ``MODES`` = 8, 12 at 10 and 21 at 6.

STATUS bits (write 1 to clear the sticky ones). After ``rst_n``,
``dp_in_reset`` and ``adc_in_reset`` are set, because ``rst_n`` sets
``dp_reset``.

===== ================== ====== ===============================================================================
bit   name               kind   meaning
===== ================== ====== ===============================================================================
0     adc_overflow       sticky a pair was lost to ADC FIFO overflow
1     late               sticky a channel's loop update arrived after pair K (see Records)
2     refused            sticky an SPI memory access was refused
3     trig_ignored       sticky the snapshot ignored a trigger: not armed, capturing, or the datapath held
4     summary_dropped    sticky a summary record was dropped
5     snap_armed         level  the snapshot is armed and waiting for a trigger
6     snap_busy          level  a snapshot is being captured
7     snap_done          level  a snapshot completed since the last arming
8     dp_in_reset        level  the datapath is held by ``dp_reset``, ``adc_reset`` or the memory self-test
9     adc_in_reset       level  the ADC capture side is in reset: while the datapath is held, and after that
                                until the capture side has left reset on ``adc_clk`` edges
10    mbist_done         level  as the pin
11    mbist_fail         level  as the pin
===== ================== ====== ===============================================================================

Memories
~~~~~~~~

==== ============ ======= =========================================================================
sel  memory       words   content
==== ============ ======= =========================================================================
0-4  T0..T4       256     table of lane l: [31:16] cosine, [15:0] sine, two's complement. Only lanes
                          0 to ``LANES`` - 1 have one: T0 to T2 at ``MODES`` = 6 (the chip), T0 to T3
                          at 8, T0 to T4 at 10. A select of ``LANES`` or above (3 and 4 at 6, 4 at 8)
                          names no memory, and every ``MEM_DATA`` access to it is refused
5    SNAP_M       256     measurement samples, [31:16] sample 2i+1, [15:0] sample 2i, sign-extended
6    SNAP_R       256     reference samples, as SNAP_M
7    FITMEM       256     see below
8    CAL          512     entry e is words 2e (bits 31:0) and 2e+1 (bits 63:32)
9    all tables   256     write only: one write goes to every table that exists (three at ``MODES`` = 6)
==== ============ ======= =========================================================================

A memory access is refused, with ``refused`` set, no write done and 0 read,
when the memory is in use: tables, CAL and FITMEM while the datapath runs
(``dp_in_reset`` = 0), SNAP_M and SNAP_R while the snapshot is armed or busy,
and every memory while ``mbist_en`` is high. The memories keep their content
through the datapath and ADC capture resets, not through an MBIST run.

FITMEM word map (``c`` is a channel, ``k`` a mode):

========== ======= ==========================================================================
address    owner   content
========== ======= ==========================================================================
0x00 + c   host    base increment of channel c, 2^-32 cycle per sample
0x20 + c   chip    loop integrator of channel c, 2^-32 cycle per sample (host sets its start)
0x40 + c   chip    unwrapped residual phase of channel c, 2^-16 cycle
0x60 + c   chip    last raw residual phase of channel c, [15:0]
0x80 + k   host    mode frequency x_k, [15:0] signed, modes in increasing order
0xA0 + k   host    fit weight w_k, [7:0] unsigned
0xC0 + c   chip    calibrated unwrapped phase U_c of the last interval
========== ======= ==========================================================================

CAL entry at bin × ``CHANNELS`` + c: [15:0] phase offset o (signed, 2^-16
cycle), [31:16] gain g (unsigned, 2^-14), [63:32] stored but unused.

Snapshot
~~~~~~~~

A write of 1 to ``SNAP_CONTROL`` bit 0 arms the snapshot. The first trigger
that follows (a ``trig`` rising edge or ``SNAP_CONTROL`` bit 1) disarms it and
captures the next 512 sample pairs that the datapath takes: SNAP_M holds the
measurement samples and SNAP_R the reference samples. ``SNAP_INDEX`` gives the
sample count of the first pair. The memories then stay unchanged until the host
arms again. A trigger while the snapshot is not armed, or while it is being
captured, is ignored and sets ``trig_ignored``. Arming during a capture is
ignored. A capture stops, incomplete and without ``snap_done``, at a datapath
restart. Every ``trig`` rising edge that reaches the sequencer while the
datapath runs is also stamped into the summary record of its interval, armed or
not. A ``trig`` edge that reaches the sequencer while the datapath is still
held (``dp_in_reset`` = 1: ``dp_reset``, ``adc_reset`` or the memory self-test,
including the cycles until the write that clears the last of them has taken
effect) is ignored for the snapshot and sets ``trig_ignored``, armed or not,
and is stamped in no record: it is not kept for interval 0 of the restart,
whose summary shows no trigger unless another edge comes after the hold. The
snapshot stays armed. The hold ends one ``clk`` cycle after the write that
clears it lands, and ``trig`` takes two ``clk`` flops to reach the sequencer.
Counting ``clk`` edges from the write's last rising edge of ``spi_sck`` (edge 1
is the first after it), a ``trig`` edge that comes after ``clk`` edge 2 or
earlier is stamped in no record, one after edge 4 or later is stamped in
interval 0 (with pair 0 when it comes before that pair is taken), and one after
edge 3 is stamped when the write lands at edge 4 and not when it lands at
edge 5 (see SPI for the write latency). ``trig`` is synchronized into ``clk``, and the stamp
is the index of the first pair that the datapath takes after the synchronized
edge. The trigger path (two ``clk`` flops) is shorter than the pair path (two
``adc_clk`` periods of capture and the FIFO), so in a steady 32 MS/s stream a
``trig`` edge that comes with the launch of pair p's measurement sample is
stamped with p - 3 to p, earlier still if the FIFO holds a backlog. A snapshot
armed before the edge starts at the stamped pair.

Requests that meet
~~~~~~~~~~~~~~~~~~

============================================ ==============================================================================================================================
case                                         outcome
============================================ ==============================================================================================================================
SPI access to a memory in use                refused, ``refused`` set, write dropped, read gives 0
write to a datapath setting                  takes effect at the next interval start; the interval under way keeps the values it started with, and its summary reports them
trigger during a snapshot capture            ignored for the snapshot, ``trig_ignored`` set, still stamped in the record (the datapath runs)
trigger while the datapath is held           ignored for the snapshot, which stays armed, ``trig_ignored`` set, stamped in no record (see Snapshot)
arming during a capture                      ignored
datapath reset and ADC capture reset at once both act; the datapath restarts when both are released
write to CONTROL during an SPI read burst    order free between the two; each access sees the register before or after, never a mix
two triggers in one interval                 the first is stamped in the record
============================================ ==============================================================================================================================

Resets
------

=================== ========================================================= ============================================================================
reset               clears                                                    minimum length
=================== ========================================================= ============================================================================
``rst_n``           every register; sets ``dp_reset``                         200 ns, with ``clk`` and ``adc_clk`` running and ``spi_csn`` high
``dp_reset``        lanes, tracking, fit, record FIFOs, result port data,     set and cleared by SPI writes, so at least one write
                    snapshot capture, both sides of the ADC FIFO              (48 ``spi_sck`` periods), which exceeds 3 ``adc_clk`` plus 3 ``clk`` periods
``adc_reset``       ADC capture bank, both sides of the ADC FIFO; restarts    as ``dp_reset``
                    the datapath when released
``spi_csn`` high    SPI bit counter and shift register                        200 ns
=================== ========================================================= ============================================================================

``rst_n`` is applied asynchronously and released through a synchronizer in
each of ``clk`` and ``adc_clk``. The SPI slave is reset directly by ``rst_n``,
so the host must hold ``spi_csn`` high and ``spi_sck`` low from 200 ns before
``rst_n`` rises until 200 ns after. The ADC capture side leaves reset only on
``adc_clk`` edges: with ``adc_clk`` stopped it stays in reset.

While the datapath is held (``dp_in_reset``), the chip takes no samples from
the ADC FIFO, the FIFO is held empty, the result port sends nothing (except
under an ADC capture reset alone, below), and SPI owns every memory. An
interval that has closed but whose summary record is not yet written when the
datapath is held is not reported, and which of its channels' FITMEM words
were updated is free. Releasing ``dp_reset`` is a datapath restart: the NCO phases
start at 0, the increments start at base plus integrator from FITMEM, the
unwrap state starts afresh, the sample count, interval count and sequence
number start at 0, and the first summary record carries ``restart``. The chip
takes its first sample pair once the lanes are loaded, at most 200 ``clk``
cycles after the release. The capture side discards pairs, without counting
them as lost, until the lanes are loaded, so a restart with ``adc_clk``
running never overflows the FIFO.

An ADC capture reset alone also restarts the datapath, because samples are lost
in a way that the tracked phases can't account for: the interval under way is
discarded, and processing restarts as above when the ADC capture side leaves
reset. Records already in the record FIFOs are still sent. The lane memories,
CAL and FITMEM are not touched; the loop integrators keep their values.

MBIST
-----

``mbist_en`` high starts a March C- test of every memory at ``clk`` speed,
both ports of the two-port FIFOs included. ``mbist_done`` rises when it ends
and stays high until ``mbist_en`` falls, and falls 2 ``clk`` cycles after the
first rising edge of ``clk`` at which ``mbist_en`` is low, or one cycle later;
``mbist_fail`` is high with it if any
memory failed, and ``MBIST_RESULT`` names the memories. The memory contents are
lost. While ``mbist_en`` is high the datapath is held. The test runs 10
operations on each of 256 words, once on port A and once on port B, on every
memory at once. ``mbist_done`` is high after the 5,136th rising edge of
``clk`` counted from the first at which ``mbist_en`` is high, or one cycle
later, because ``mbist_en`` passes a synchronizer: 5,120 operations and 16
cycles of synchronizer, lead-in, drain and exit.
