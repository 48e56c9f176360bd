Thermal-HRX verification
========================

The top-level testbench ``hrx_tb`` drives ``hrx_chip`` at its pins only, as a
board would, and checks what leaves the result port and the SPI against the
interface manual and against the bit-exact model. It is built by Verilator
(``--binary --timing``) and is run once for each test, selected with
``+test=NAME``. A run passes when its last line is ``BENCH PASS``. Every
mismatch prints a line starting with ``BENCH FAIL`` and the run goes on, so
that the first mismatch of each check is seen. Each test sets a watchdog in
simulated time.

Testbench
---------

============================ =================================================================
file                         content
============================ =================================================================
``tb/hrx_tb.sv``             top: ``dut``, pin drivers for ``trig`` and the static pins, the tests
``tb/hrx_harness.sv``        ``clk``, ``rst_n``, case files, setup, record checks, reporting
``tb/hrx_spi_host.sv``       SPI host, mode 0
``tb/hrx_adc_source.sv``     ``adc_clk`` and ``adc_d`` from the case stream
``tb/hrx_result_monitor.sv`` result port receiver and its timing assertion
``tb/hrx_tb_pkg.sv``         register addresses and bit positions
``tb/hrx_modes_tb.sv``       top for the builds at ``MODES`` = 8 and 10
``tests/run_modes.sh``       builds and runs ``hrx_modes_tb`` at both sizes
``tb/hrx_probes.sv``         checks on signals inside the design, for the probe build only
============================ =================================================================

``clk`` runs at the period given by ``+period_ns`` (7.4074 ns by default).
The SPI host runs ``spi_sck`` at 40 ns. It changes ``spi_mosi`` 2 ns after
each falling edge, samples ``spi_miso`` 1 ns before each rising edge, raises
``spi_csn`` 20 ns after the last rising edge (half a period) unless a test
asks for another delay, and keeps ``spi_csn`` high for at least 200 ns between
transactions. ``spi_miso`` is pulled up in the testbench, and the host fails
the run if it reads 0 while ``spi_csn`` is high. A test can have the host go
on clocking ``spi_sck`` after a transaction with ``spi_csn`` high, as another
device on a shared clock would. The first of these rising edges comes a set
time after the last one, 40 ns or less when a test breaks the pin timing on
purpose, and samples the inverse of the transaction's last bit. The others
follow every 40 ns with random ``spi_mosi``. A test can also move ``clk`` to
another period between transactions, in its low phase.

The ADC source runs ``adc_clk`` at the case's half period (15.625 ns, 32 MS/s)
and changes ``adc_d`` 4.5 ns after each edge, the measurement sample after the
rising edge and the reference sample after the falling edge. It starts with
``adc_clk`` low, sends zeros on the first two rising edges, and sends stream
pair 0 on the third. It stops only at the end of a period, with ``adc_clk``
low. After the case's pairs it sends zeros, or repeats the case stream where a
test needs traffic to go on. It notes the ``clk`` cycle at which each stream
pair is launched. For test mode it can instead drive ``adc_d`` from ``clk``,
with one value set 1 ns after each rising edge and another 1 ns after each
falling edge, or drive scan bits 1 ns after each rising edge.

The result monitor samples ``res_d`` and ``res_frame`` on each rising edge of
``res_clk``, splits records where ``res_frame`` is low for a byte slot, and
notes the ``clk`` cycle of each record's first byte. Between ``clk`` edges it
asserts that ``res_clk`` is high for two cycles and low for two, and that
``res_d`` and ``res_frame`` change only in the cycle after a rising edge of
``res_clk``, that is three cycles before the next one. Both checks run
whenever ``rst_n`` is high, datapath resets included, so they also show that
``res_clk`` never stops and that a cut record ends at a byte boundary. While a
test holds the datapath in reset, the monitor also requires ``res_d`` and
``res_frame`` to be low. A scan shift pauses its checks.

Case files
~~~~~~~~~~

The cases in ``tests/cases`` are written by the model's case generator. A
clean run resets the chip, writes the case's setup (consecutive ``MEM_DATA``
writes go out as one burst), clears ``dp_reset`` and ``adc_reset`` in CONTROL,
waits 400 ``clk`` cycles, sends the pairs and four zero pairs, and stops
``adc_clk``. A mid-run setup write starts when its pair is launched.

Received records are compared word by word with ``expect.hex``, and there must
be exactly as many records as listed. Independently of the model, every
summary record is checked for its header and sequence number, its interval
number, the restart bit on interval 0 only, zero reserved status bits, no
trigger, and the settings word, which must hold the N, K and temperature bin
that the case's writes give at the interval's first pair (a write applies to
intervals that start after its pair, with the clamping of INTERVAL_LEN and
TEMP_BIN). A detail record must hold ``2*CHANNELS`` words.

Runs
----

The runs are listed in ``design.json`` in this order. The findings are those of
the Thermal-HRX design review.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - run
     - what it checks
     - covers
   * - workload
     - Case ``workload``: every channel, full-scale input, N = 256, K = 96,
       32 MS/s, detail and loop on. Exact records, then STATUS = 0,
       LOST_SAMPLES = 0 and INTERVAL_COUNT = 24. Gives the three figures.
     - throughput goals, DR-3, R2-1
   * - quadrant
     - Case ``quadrant``: NCO phases just below and above the quadrant
       points with the fine offset near its maximum. Exact records.
     - DR-4
   * - long
     - Case ``long``: N = 4096, changed to 256 and back by writes in the
       middle of intervals. Exact records and settings words.
     - R2-4
   * - bins
     - Case ``bins``: TEMP_BIN written in the middle of intervals. Exact
       records, and each settings word holds the bin in force at the
       interval's first pair.
     - R2-4
   * - resets_dp
     - Case ``restart`` with the stream repeated. In mid traffic, one at a
       time: ``dp_reset`` landing inside a detail record, ``adc_reset``,
       ``rst_n`` 1 ns after a rise of ``res_clk`` inside a record. At
       minimum length: ``dp_reset``, ``adc_reset``, both in one write, both
       set and ``dp_reset`` cleared first, ``rst_n`` for 200 ns alone and
       over both CONTROL resets. Checks as described under Resets.
     - DR-5, DR-6, R2-2, R2-3
   * - resets_sweep
     - Case ``restart``. ``adc_reset`` and then ``dp_reset`` asserted in five
       steps of one ``clk`` period after an ``adc_clk`` rising edge, which
       covers one ``adc_clk`` period of FIFO traffic, and ``rst_n`` at two
       random times (``+seed``, default 1). Each restart is checked over its
       first two intervals. Then ``trig`` rises once per restart, 1 ns after
       each ``clk`` edge from edge -5 to edge 9 of the write that clears
       ``dp_reset``, edge 1 being the first after its last ``spi_sck`` edge,
       and the same for ``adc_reset``. Interval 0's summary must be the
       case's, stamped with pair 0 or not stamped, stamped for every edge
       from edge 5 (after the write has taken effect) and for every edge
       after the first stamped one, and ``trig_ignored`` must be set.
     - DR-5, R2-3, R3-7
   * - spi
     - Reset values and ID with ``MODES``, fields, clamping of INTERVAL_LEN
       and TEMP_BIN, read-only and unlisted addresses, 0x20 to 0x3F reading
       0 and changing no register when written, W1C, bursts with address
       increment, the ``MEM_DATA`` window (MEM_ADDR counts, the
       register address stays) into CAL, FITMEM and the tables, the
       all-tables write. Writes into unused FITMEM words 0xE0 onward with
       ``spi_csn`` rising 20 ns and 38 ns after the last edge, one to four
       back-to-back single writes, bursts of two and three words and a read
       in between, each counted through MEM_ADDR and read back. A word cut by
       ``spi_csn``, a command cut after 5 bits and unknown commands change
       nothing, and no other register moves. Refusals: tables, CAL and FITMEM
       while the datapath runs, SNAP_M and SNAP_R while armed. A refused read
       gives 0, a refused write is dropped, ``refused`` is set and clears only
       with a 1. Reading registers next to ``MEM_DATA`` while the datapath
       runs must not set ``refused``. Then, at 135 MHz and at 110 MHz, four
       rounds of single writes to every RW register and to a FITMEM or CAL
       word, each followed by 16 rising edges of ``spi_sck`` with
       ``spi_csn`` high, the first 40 ns after the word's last edge, the
       writes starting in eight phases of ``clk`` and their last bits
       alternating: every register and word must read back as written.
       Last, the time from a write's last edge to the next one that still
       leaves the word intact, halved down to 0.5 ns from 40 ns and 6 ns in
       four phases of ``clk`` at both frequencies: the word must be taken
       at the third or fourth ``clk`` edge after the last ``spi_sck`` edge,
       within four cycles.
     - DR-1, DR-6, R3-2, R3-13
   * - snapshot
     - First ``trig`` rises 50 cycles before a ``rst_n`` pulse and stays
       high through it: STATUS then reads 0x100 (``adc_in_reset`` masked,
       ``trig_ignored`` clear), and a later edge with the datapath held sets
       ``trig_ignored``. Then case ``restart``. Armed, ``trig`` rising with the launch of pair 300:
       SNAP_INDEX is 297 to 300 and equals interval 1's stamp, and SNAP_M and
       SNAP_R hold the 512 pairs from SNAP_INDEX. Arming during the capture
       is ignored. A second ``trig`` at pair 1100 sets ``trig_ignored``, is
       stamped in interval 4, and leaves SNAP_INDEX unchanged. Armed again
       with a software trigger while ``adc_clk`` is stopped, the capture
       starts with the next pair taken.
     - R2-5
   * - late
     - Case ``late``: loop on, UPDATE_K = 0 for intervals 0 and 1 and 96
       from interval 2. The stream stops after pair 259 is launched, the
       snapshot is armed and triggered by software, and 400 cycles later,
       with interval 0's updates arrived, the stream resumes. Exact
       records, in which interval 1 carries ``late`` and its updates load at
       pair 258, the first taken after they arrive. SNAP_INDEX must be 258,
       and STATUS.late is set and clears with a 1. The case's fit weights
       give a determinant near 2^30, while the other cases share one near
       2^42.
     - DR-3
   * - overflow
     - Case ``restart`` at 50 MS/s (``adc_clk`` 20 ns). LOST_SAMPLES is not
       0, each summary's ``overflow`` bit agrees with its ``lost`` field, the
       fields add up to LOST_SAMPLES less the open interval's share,
       INTERVAL_COUNT agrees with the pairs sent less those lost, and
       ``adc_overflow`` is sticky until written with 1.
     - ADC FIFO overflow
   * - test_modes
     - The memory self-test, then scan capture and shift. ``mbist_en``
       after reset, changed 1 ns after a ``clk`` edge: ``mbist_done`` rises
       5,137 or 5,138 cycles after the first edge that sees ``mbist_en``,
       ``mbist_fail`` low, MBIST_RESULT done with no fail bit, the STATUS
       flags, FITMEM refused while the test runs, and ``mbist_done``
       falling with ``mbist_en``. Then scan capture (``test_mode`` high,
       ``scan_en`` low) entered with ``adc_clk`` stopped and ``clk`` low,
       after a setup with cosine 1 at table entry 0, zero increments and unit
       gains. ``adc_d`` is 0 at every rising edge of ``clk`` and 0x7FF at
       every falling edge, so the lanes must see only zeros: every magnitude
       in the detail records is 0, and at least three detail records arrive.
       Then ``scan_en`` is raised and 3,072 cycles of random bits are driven
       on ``adc_d[7:0]``: each ``res_d[c]`` must repeat ``adc_d[c]`` after
       one fixed delay of at most 2,560 cycles (none in the RTL, the chain
       length in a stitched netlist). A chip reset and an ID read follow.
       The two tests were runs of their own until the register map needed
       the twelfth run.
     - MBIST, test mode clocking, scan shift path
   * - regmap
     - The register map against the bench's own table, written from the
       interface manual (Registers). Every register but ``MEM_DATA`` read
       after reset, STATUS at 0x00000300. Each RW register written with
       all ones, zeros, 0xA5A5A5A5 and 0x5A5A5A5A and read back through its
       field and clamps. RO, WC and WO registers written with all ones and
       0xA5A5A5A5 (SNAP_CONTROL without its two bits): no change, and 0
       for LOST_SAMPLES and SNAP_CONTROL. STATUS with ``refused`` and
       ``trig_ignored`` set: a write of 1 to every bit but the sticky ones
       changes nothing, each sticky bit clears with its own 1. SNAP_CONTROL:
       a trigger when not armed sets ``trig_ignored``, arming in the
       datapath hold is taken, a trigger in the hold is ignored and leaves
       the snapshot armed, and SNAP_M is refused while armed. MEM_SELECT 3
       (no table at ``MODES`` = 6) and 9 for a read are refused. MEM_DATA
       steps MEM_ADDR, FITMEM word 0x1F0 reads word 0xF0, and MEM_ADDR
       wraps from 0x3FF to 0. Unlisted addresses read 0 and writes to them
       change no register. After ``rst_n`` every register is back at its
       reset value.
     - register map
   * - every run
     - The result monitor's assertions on ``res_clk`` and on the phase of
       ``res_d`` and ``res_frame``, ``spi_miso`` released while ``spi_csn``
       is high, and ``res_clk``, ``res_d`` and ``res_frame`` low 1 ns after
       every assertion of ``rst_n`` but the first.
     - DR-11, R2-2

Resets
~~~~~~

After every reset the testbench stops ``adc_clk``, clears the reset, waits 400
``clk`` cycles and starts the stream again from pair 0. The records after the
restart must be the case's records again from the first one, with the restart
bit, and sequence and interval numbers from 0. A stale or repeated pair in the
ADC FIFO would change every later record. The records sent since the previous
restart are checked as well. They must match the case in order, and records of
the repeated stream that follow the case's records are checked for their form.
After a datapath reset or ``rst_n`` the last record may be cut short, and after
the mid-traffic ``dp_reset`` it must be cut. After an ADC capture reset alone
no record may be cut, and no summary may belong to the interval under way at
the reset. The SPI access that follows the end of each reset starts at the
first moment allowed (200 ns after ``spi_csn`` or ``rst_n`` rises) and is
checked. ``dp_in_reset`` and ``adc_in_reset`` are checked while the resets are
held.

A reset that is written through CONTROL leaves ``adc_clk`` running for at
least 1.5 us after it lands and stops ``adc_clk`` during the write that clears
it, so the ADC capture side leaves reset on the edges of the new stream. After
``rst_n`` the whole case setup is written again, because the interface manual
does not say that the memories keep their content through ``rst_n``.

Figures
-------

========================= =======================================================================
figure                    measurement in the workload run
========================= =======================================================================
``record_cycles``         ``clk`` cycles from the first byte of the first summary record to the first
                          byte of the last, divided by the number of summary records less one
``lost_samples``          LOST_SAMPLES after the run, accepted only when it equals the sum of the
                          summaries' ``lost`` fields and INTERVAL_COUNT equals the pairs sent, less
                          those lost, divided by N
``loop_latency_cycles``   the largest number of ``clk`` cycles between the launch at the ADC pins of
                          the last pair of an interval and the launch of pair K of the next interval
========================= =======================================================================

``loop_latency_cycles`` is an upper bound measured at the pins. An update
computed from interval j loads at pair K of interval j+1 unless it is late, so
the figure is accepted only when no summary record carries ``late``, and the
true latency from the close of an interval to the NCO update is no larger. At
N = 256 and K = 96 the bound is the time of 97 pairs. ``lost_samples`` is zero
also because a single lost pair would change every record after it.

Sizes
-----

``tests/run_modes.sh`` builds ``hrx_modes_tb``, which sets ``MODES`` on
``hrx_chip``, at ``MODES`` = 8 and 10, and runs cases ``modes8`` and
``modes10`` as clean runs, after checking that a ``trig`` level held
through ``rst_n`` leaves ``trig_ignored`` clear, ID and the TEMP_BIN clamp at
``BINS`` - 1 (DR-7). It exits with 1 when a build or a run fails. The
sign-off testbench never overrides a parameter.

Probe build
-----------

Some checks need signals inside the design, and the sign-off bench reads
only the pins (its design check refuses a bench that reaches inside). The
probe build is the same bench with ``tb/hrx_probes.sv`` added, built as
``tests/run_modes.sh`` builds ``hrx_modes_tb`` but with top ``hrx_tb`` and
without a parameter, and run with ``+test=NAME +period_ns=7.4074``. A run
passes when it prints ``BENCH PASS`` and no ``BENCH FAIL``, ``%Error`` or
failed assertion. The probe's summary line follows ``BENCH PASS``.

================================ =================================================================================
probe                            check
================================ =================================================================================
``hrx_records_probe``            no write request to FIFO_SUM or FIFO_DET while ``dp_hold`` (the records
                                 unit's undelayed hold) is high, in every cycle of every run
``hrx_register_probe``           the ``clk`` edge, counted from the request toggle (which changes at the
                                 write's last rising edge of ``spi_sck``), at which each register write lands:
                                 at most edge 5
``hrx_port_stall``               holds the result port's ``sum_ready`` and ``det_ready`` low while the
                                 bench asks for a stall, starting only between records
``hrx_probe_report``             prints the probes' counts, and fails a run in which they saw no hold or no
                                 write, as an unbound probe would
================================ =================================================================================

The probe build runs the twelve sign-off runs and two of its own. The stall
run needs ``hrx_port_stall`` and fails without it.

.. list-table::
   :header-rows: 1
   :widths: 12 64 24

   * - run
     - what it checks
     - covers
   * - stall
     - Case ``restart``, loop off. A reference pass gives 56 intervals of
       summary and detail records. From a second restart with the port
       stalled and detail output off, FIFO_SUM fills with summaries alone.
       Detail output is switched on for interval 32, whose summary finds
       no room while its detail record does, the stall ends at pair 9,216
       and starts again at pair 10,240 until FIFO_DET is full, then ends at
       pair 13,824. Every summary sent: header and sequence number,
       ``summary_dropped`` exactly after a gap in the interval numbers,
       the status and words 3 to 7 of the reference, ``detail_follows`` or
       ``detail_dropped`` but not both, and neither with detail output off.
       A detail record follows exactly the summaries with
       ``detail_follows`` and equals that interval's in the reference, so a
       detail record left behind by a dropped summary would be seen. At
       least one summary dropped with detail output on, one kept with
       ``detail_dropped``, and STATUS ``summary_dropped`` set and cleared
       with a 1.
     - R3-8
   * - hold_start
     - Case ``restart``. ``dp_reset`` and ``adc_reset`` in turn, landing one
       ``clk`` cycle later at each of 32 steps over the write of interval
       0's summary. The records at the pins must be the case's, a cut one
       allowed after ``dp_reset``.
     - R3-7, hold start

Results on the frozen RTL:

============== ======== ========================================================================================
run            result   probe summary
============== ======== ========================================================================================
sign-off runs  pass     no FIFO write under ``dp_hold``; every register write lands at ``clk`` edge 4, at most
                        29.62 ns after the last ``spi_sck`` edge at 135 MHz and 35.84 ns at 110 MHz (spi run)
stall          pass     52 summaries and 11 detail records sent, 3 summaries dropped with detail output on
                        (intervals 32 to 34), 9 kept with ``detail_dropped``
hold_start     fail     the records probe's assertion at 713.1 us, a FIFO_SUM write request with ``dp_hold``
                        high; the same run passes in the sign-off build, where only the pins are checked
============== ======== ========================================================================================

Review items of the layout stage
--------------------------------

.. list-table::
   :header-rows: 1
   :widths: 10 34 36 20

   * - item
     - drives
     - checks
     - run
   * - R3-2
     - 16 rising edges of ``spi_sck`` at 40 ns with ``spi_csn`` high after
       each write, the first 40 ns after the last, at 135 MHz and 110 MHz
     - every RW register and a FITMEM or CAL word read back as written, 36
       writes at each frequency
     - spi, passed
   * - R3-7
     - ``trig`` after each ``clk`` edge from -5 to 9 of the write that
       releases ``dp_reset`` or ``adc_reset``; holds landing over a summary
       write
     - interval 0 stamped with pair 0 from edge 3 on for both resets, never
       before; no FIFO write under ``dp_hold``
     - resets_sweep, passed; probe build, passed; hold_start, listed miss
   * - R3-8
     - the result port stalled into a dropped summary with a kept detail
       record and a kept summary with a dropped detail record
     - as the stall run above
     - stall (probe build), passed
   * - R3-13
     - a host that breaks the pin timing: the next ``spi_sck`` edge 6 to
       40 ns after a write's last edge, halved to 0.5 ns
     - the word is taken at ``clk`` edge 3 in all eight searches, four
       phases at each frequency, needing 15.6 to 21.4 ns at 135 MHz and
       18.8 to 25.7 ns at 110 MHz; the probe sees every register write land
       at edge 4
     - spi, passed; probe build, passed
   * - register map
     - every register and access type against the bench's table
     - as the regmap run above
     - regmap, passed

The write latency in the interface manual (SPI) was derived again from the
RTL: the request toggle and the held word change at the last rising edge of
``spi_sck``, the toggle passes two flops in ``clk``, the idle register file
loads the word at the next edge and writes the register at the one after.
The manual's earlier figure, 10 ``clk`` cycles plus 3 ``spi_sck`` edges, was
replaced by 4 or 5 ``clk`` edges. The simulations never resolve the
synchronizer late, so only edges 3 and 4 were seen.

Each new check was seen to fail once on a bad input, in a copy of the RTL
outside the repository:

==================================== ==============================================================================
bad input                            result
==================================== ==============================================================================
two more flops on the request        spi run: registers wrong after the clocked idle bus at 110 MHz; probe build:
toggle in the register file          register written at ``clk`` edge 6
the drop of a summary no longer      stall run: the detail record after summaries 35 to 40 is not that interval's
takes its detail record back
a FIFO_SUM write request in the      probe build: the records probe's assertion, in the resets_sweep run
first cycle of every hold
a trigger lost for 8 cycles after    resets_sweep: edges 5 to 9 not stamped, for both resets
the hold
UPDATE_K reset to 95                 regmap: UPDATE_K wrong at reset and after ``rst_n``
==================================== ==============================================================================

Surviving mutants
-----------------

Sign-off's mutant check on commit 04ddd7a leaves four mutants undecided by
its own prover and uncaught by the bench, and so does its run on commit
59bbe76, which has the proofs below. Each mutant was followed through the RTL
to the pins, and none was found to change a pin in any cycle, so no test at
the pins was written for it. ``make
mutant-proofs`` (``formal/mutants/prove.py``, run by SymbiYosys) proves them
instead. A run-time copy of the mutated module is placed beside the RTL
module, fed the same inputs, and an assertion requires the two to agree
wherever the rest of the design reads them. Every clock and reset is a signal
of the prover, every register starts at zero, as in sign-off's own prover, and
the RTL's own assertions are left out. Arrays that yosys keeps as memories
(the tracking's registered dumps ``lane_x``, ``lane_y`` and ``lane_phase``,
the records' ``out_data`` and the ADC capture's ``entry_q``) start with any
words, a wider start than zeros. A scope with one clock takes ``clk``
from a source that changes at every step, so a reset or an input can still
change in either phase of every cycle. The last line of each log in
``build/formal`` is PROVED or NOT PROVED, an undecided or timed-out proof is
NOT PROVED, and the target fails unless all four are proved. It takes two to
three minutes on three threads (``make mutant-proofs THREADS=3``), most of it
in the two proofs in the core.

.. list-table::
   :header-rows: 1
   :widths: 18 30 34 18

   * - survivor
     - why no pin shows it
     - proof and scope
     - result
   * - 9, ``hrx_fit.sv`` line 305, ``state == SUMS`` stuck at 1, so
       ``y1_resolve`` follows every step of the fit
     - The extra resolve turns the resolved y1 sum round its two chunks and
       back in the two cycles after a step that reads no y1, and the next
       step that reads it waits for the t unit.
     - ``fit_y1_resolve``: ``hrx_fit`` with all inputs free and a second y1
       unit taking the mutated resolve (``fit_shadow.sv``). Busy is compared
       in the four states that wait for it, the value at a t load that
       selects it, at the copy into ``s2_q`` and at the unwrap step that
       subtracts ``product_shift``, which are the only reads of the unit.
       k-induction to depth 28 (14 cycles), with invariants on the y1 unit
       by state.
     - PROVED
   * - 10, ``hrx_mixer.sv`` line 47, lane 0's in-phase ``high`` never reset
     - ``high`` is cleared by the first ``clk`` edge in reset, because the
       mixer's sample register is reset. Only a reset with no edge, possible
       with ``test_mode`` bypassing the reset synchronizer, leaves it stale,
       and then only the dump registers can take it, under ``scan_en``. The
       sums need ``valid_pipe``, which starts again at zero, and the tracking
       reads a dump only after ``dump_ready``, when every dump has been
       written again.
     - ``mixer_high_reset``: ``hrx_core`` with a mutated lane 0 beside
       ``g_lane[0]``, its table pins tied to the real table. Lane outputs and
       table requests are compared in every cycle, the dumps where the
       tracking reads them (the cordic's ``fetch_at`` and ``post_at[5]``).
       k-induction to depth 4 (``mixer_high_reset.svh``): every register of
       the shadow lane equals the real lane's but ``high``, the product,
       ``upper_i``, ``carry_i`` and the four ``held_i``, which differ only in
       turn after a reset with no edge, with the lane and the tracking as
       the reset left them, and a dump apart only while the tracking is idle
       and slot 3 of no burst in the pipeline can close before that slot;
       the sequencer's bursts and the lane's pipeline carry a pair's slots
       in order.
     - PROVED
   * - 18, ``hrx_result_port.sv`` line 109, a flush sets ``in_record``
     - The mutant keeps ``in_record`` from a slot with the flush to the next
       slot without it. The records readers restart a cycle after the port's
       flush and need three more to offer a word, so no word can be taken at
       that slot.
     - ``port_flush_in_record``: ``hrx_records`` feeding the port and its
       mutant (``port_flush_shadow.sv``), with ``flush_request``, ``dp_hold``
       and every other input free, so any flush length is covered.
       ``res_clk``, ``res_frame`` and ``res_d`` are compared in every cycle,
       the readies while a word is offered, the only time the records unit
       reads them. k-induction to depth 10, with invariants on the readers by
       port phase.
     - PROVED
   * - 28, ``hrx_lane.sv`` line 268, lane 2's ``inc_now_q`` stuck at 0 in
       ``read_restart``
     - ``read_restart`` matters only for a slot read in the cycle between a
       restart write of ``pending`` and its copy into ``increment``. Restart
       writes come only from the tracking's restart loads, which end four or
       more cycles before the sequencer's first burst, and ``step`` is used
       only for a valid burst.
     - ``lane2_read_restart``: ``hrx_core`` with a mutated lane 2 beside
       ``g_lane[2]``, table pins tied as for survivor 10, every lane output
       and table request compared in every cycle. k-induction to depth 4
       (``lane2_read_restart.svh``): every register of the shadow lane
       equals the real lane's but ``read_restart``, ``step``, ``carry_2``
       and ``step_sign_2``. Restart loads run only while the sequencer waits
       in LOADING with ``init_done`` low, a burst comes only in RUNNING, so
       no burst meets a restart write, and a step apart is never added into
       ``phase_low`` nor its carry and sign into ``phase_high``.
     - PROVED

The module scopes hold for the chip because ``hrx_fit``, ``hrx_records`` and
``hrx_result_port`` are instantiated once, their inputs are left free, and
what is compared is everything they pass on. The core scope stops at the
pads, which only buffer; its pins, ``test_mode`` and ``scan_en`` among them,
are free signals of the prover.

The invariants of the two core proofs are assertions beside the comparison,
so the induction proves them too; ``prove.py`` writes one assertion for each
register of the lane that the mutant leaves alone (the table's wrapper is
the real lane's, shared). One change to the copy helps the solver: the
shadow lane's mixers form their partial products and their sum from the real
lane's mixer registers (``sample_q``, the table value, ``low`` and ``high``,
but survivor 10's own ``high``), where the mutant's copies are read. The
proof asserts each of these equal to the shadow's own register, so in every
state where the assertions hold the copy computes what the mutant computes;
since both start alike and the proof shows the assertions hold in every
state the copy reaches, the mutant reaches the same states and the result
holds for it. Without the change the survivor 28 proof's induction step
took yices about nine minutes; a trial with the mixer registers' equalities
assumed in place of asserted took about 30 s, so nearly all of it went on
showing two copies of the mixers' rows equal.

The results are those of ``make mutant-proofs THREADS=3`` on commit 0304eb0:
all four PROVED, in 145 s of wall time. sby's elapsed times were 15 s for
``fit_y1_resolve``, 1 s for ``port_flush_in_record``, 128 s for
``lane2_read_restart`` and 144 s for ``mixer_high_reset``, each ending on
``successful proof by k-induction`` and ``DONE (PASS, rc=0)``. ``make
mutant-proofs-bad`` then refused all four bad inputs. Earlier runs of the
same proofs, before the script lost its unused PDR branch, took 109 s and
156 s. The core proofs thus keep about half of the 300 s limit free. Before them,
on commit a3a2b0e, the two core proofs were run under PDR and stayed
undecided in 300 s, and in 2,400 s each beside run 19's sign-off (PDR at
frame 54 for survivor 10 and frame 15 for survivor 28). Sign-off's mutant
check, which knows nothing of these proofs, still lists the four as
survivors.

A first form of the survivor 10 proof compared the dumps whenever the
tracking's pick rested on lane 0, which it does between runs, and PDR reported
a failing path there. sby could not write its trace, so the path was not
seen. The comparison now follows the two reads of the dumps.

``make mutant-proofs-bad`` runs four bad inputs and fails unless all are
refused (about 65 s on commit 0304eb0):

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - bad input
     - result
   * - the flush's idle byte set to 0x01
     - NOT PROVED, counterexample: ``res_d`` differs at step 6
   * - ``y1_resolve`` without the SUMS term, so y1 is read unresolved
     - NOT PROVED, the induction step fails. The base case cannot reach
       SLOPE_A in 14 cycles, so no counterexample is shown.
   * - lane 0's in-phase ``high`` formed from the sample's low half, which
       changes every sum the lane dumps
     - NOT PROVED, the induction step fails, on the invariant that ``high``
       differs only after a reset with no edge. From zeros the base case
       reaches no burst within its depth, so no counterexample is shown.
   * - lane 2's ``read_restart`` set by every write of the slot read, so a
       slot read as the tracking writes its next increment adds it early
     - NOT PROVED, the induction step fails, on the shadow's
       ``read_restart`` never being set. No counterexample is shown, as
       above.

Both new bad inputs change the pins: the bench, built with Verilator on a
copy of the RTL outside the repository with the one edit, fails on them. With
the mixer's ``high`` from the sample's low half (every lane), the workload
and quadrant runs fail on the records' words (workload record 0 word 4:
0x0054038a for 0x0050e776). With ``read_restart`` set by every write in lane
2 only (``LANE != 2 || inc_now_q``), the workload, long and late runs fail
the same way (late record 4 word 4: 0x00511719 for 0x00511708). The same
build with the RTL unchanged passes the workload and late runs.

Open items
----------

- The hold_start run fails in the probe build, a listed miss. When a hold
  begins while a record is being written, the records unit writes up to two
  more words before its own hold register follows. They lie beyond the shown
  pointer and are taken back, and the records at the pins are right, but
  the assertion that R3-7 asked for can't hold without a change of the RTL.
  The self-test is kept clear of these writes by the records unit's own
  assertion, which holds the self-test port shut until the hold register is
  set, and which is on in every run.
- The probe build is not in the sign-off run or in ``make ci``. ``make
  probes`` (``tests/run_probes.sh``) builds it and runs it, and ``make
  signoff`` runs that target among the project's own checks, where the
  hold_start run fails as above.
- The result port has no flow control at the pins, and records take 520 of at
  least 1,024 ``clk`` cycles, so neither record FIFO fills in operation and
  the drop flags can be reached only through the probe.
- The proofs start from zeros, as sign-off's prover does, so states reached
  only from other power-up values of registers without reset are not
  covered. The y1 unit's resolve in the survivor 9 proof is written into the
  wrapper from the mutated line, not read from a mutated copy of the fit.
  The shadow lane's mixers in the survivor 10 and 28 proofs read the real
  mixers' registers that are asserted equal to their own (see Surviving
  mutants).
- The bad inputs of the two core proofs, like the fit's, are refused by a
  failing induction step on an invariant written for the proved mutant, not
  by a counterexample at a compared output: from zeros, a burst or a read of
  a dump lies deeper than the base case goes.
- The regmap run clears the sticky ``refused`` and ``trig_ignored``; the
  others are cleared in the overflow, late and stall runs.

Final netlist
-------------

``make gl-sim`` runs three short benches in ``tb/gl`` on the netlist written
from the final database, with the kit's cell, pad and memory models in
Icarus (``scripts/gl_sim.py``). The flops' outputs get a delay of 0.1 ns in a
run-time copy of the cell models, because the models otherwise lose bits
behind the clock tree. These are zero-delay runs: timing is left to
sign-off.

========== ===================================================================== ===================================================
run        passes when                                                           bad input, which must fail
========== ===================================================================== ===================================================
scan       every chain in the scan stage's chain report shifts a walking and a   two neighbouring flops of a chain swapped in the
           random sequence from ``adc_d[c]`` to ``res_d[c]`` with no wrong or    chain report
           unknown bit, and a checkerboard load is read back flop by flop
mbist      at 135 MHz ``mbist_done`` rises within 5,120 to 5,400 cycles with     one cell stuck at 1 in a run-time copy of the
           ``mbist_fail`` low, and MBIST_RESULT reads done                       256x64 model, which must set ``mbist_fail`` and
                                                                                 the CAL bit
reset      after 200 ns of ``rst_n`` with clocks running, no output is           ``res_frame`` forced unknown for 2 ns
           unknown for over 1,000 cycles, ``res_clk`` runs at ``clk``/4 and
           ID reads back (``spi_miso`` is high impedance while ``spi_csn`` is
           high)
========== ===================================================================== ===================================================

A missing netlist or chain report, a chain report with an unreadable line or a
flop of the netlist that is on no chain, and a time-out each fail the run.
Scan capture is not simulated on the netlist, and only one memory fault is
injected.
