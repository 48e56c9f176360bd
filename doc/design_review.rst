Thermal-HRX design review
=========================

The plan was reviewed against the requirements before design work began, by
readers who had no part in it. Each finding was worked through the plan as a
concrete case, and the plan was then corrected. A second review of the plan
found five more cases (R2-1 to R2-5), which were held against the plan and
fixed in the specification. The table keeps each failing case, its severity,
the fix and the test or run that covers it. A covering test is marked planned
until it has passed on the design; passed means at commit ce71034.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - DR-1
     - An SPI write whose ``spi_csn`` rises 20 ns after the last edge is lost
       or written as zero, because ``spi_csn`` cleared the request toggle and
       held data while ``clk`` was still synchronizing them. A later rise
       gives a spurious write of 0 to address 0.
     - serious
     - ``spi_csn`` clears only the bit counter and shift register. Toggles,
       held words and the response synchronizer are reset by ``rst_n``
       alone.
     - spi run (``spi_csn`` at 20 and 38 ns, back-to-back writes), passed
   * - DR-2
     - ``spi_miso`` launched on the falling edge has 20 - 18 = 2 ns against a
       tri-state pad of 2.68 to 4.35 ns, a slack of -1.3 to -3.4 ns.
     - serious
     - ``spi_miso`` is launched on the rising edge, a full period before the
       host samples it. Port registers sit beside the pads.
     - sign-off timing, func mode, slow and fast, planned
   * - DR-3
     - An update ready 512 cycles after the interval closes was applied at
       the next boundary, 1,080 to 17,280 cycles later.
     - serious
     - The update loads at pair K of the next interval (``UPDATE_K``, default
       96). An update not ready by then sets ``late``.
     - workload run (``loop_latency_cycles`` 410), late run, passed
   * - DR-4
     - A full-scale table entry near a quadrant boundary plus its fine
       correction gives 32,777, which wraps to -32,759 in 16 bits.
     - serious
     - The corrected cosine and sine saturate at ±32,767.
     - quadrant run, passed
   * - DR-5
     - An ADC capture reset with both FIFO pointers at 5 zeroes only the write
       pointer, so the read side pops 11 stale pairs from an 8-entry FIFO.
     - serious
     - Both resets are asserted into both FIFO sides and released through
       each side's synchronizer. Empty and full are held until both sides
       are out of reset.
     - resets_dp and resets_sweep runs, passed
   * - DR-6
     - At boot the loop either runs on the SRAMs' power-up contents and
       overwrites FITMEM while the host loads it, or the loads are refused.
     - serious
     - ``rst_n`` sets ``dp_reset``, SPI owns the memories while the datapath
       is held, and the memory wrappers are outside the datapath reset.
     - every clean run's boot, resets_dp (reload after ``rst_n``), passed
   * - DR-7
     - At ``MODES`` = 10 the fixed arm split gives 8 measurement channels for
       10 modes, and CAL indexed by bin and channel needs 320 words.
     - serious
     - The arm is chosen per slot. CAL is addressed by bin × ``CHANNELS`` +
       channel, with floor(256 / ``CHANNELS``) bins. T4 joins the north row
       of the larger core.
     - the bench at ``MODES`` = 6 and ``tests/run_modes.sh`` at 8 and 10,
       passed; the flow's floorplan check at ``MODES`` = 10, planned
   * - DR-8
     - The pad frame puts each I/O cell 140 µm inside the die edge, so a
       1.55 mm core needs a 2.23 to 2.28 mm die. At the planned 2.1 mm it
       starts at 66 to 71 % utilization.
     - serious
     - Die side = core side + 2 × (45 + 180 + 70 + 70 µm), 2.33 mm for the
       plan's 1.6 mm core.
     - floorplan stage report and the flow's floorplan check, passed
   * - DR-9
     - SRAM inputs need up to 0.94 ns (256x32) and 1.08 ns (CAL, FIFOs) of
       hold at slow against 0.3 ns of register clock-to-output, a slack of
       -0.6 to -0.8 ns with aligned clocks.
     - serious
     - The macro clock pins are on their own branch, scheduled early as the
       design plan derives. No delay cells are used for this hold.
     - sign-off hold at slow and fast in every mode, the project's clock
       script (to be written), planned
   * - DR-10
     - A supply ring drawn over the core pads' outer 70 µm pin shorts into
       the pad, and the VSS pad has no TopMetal2 pin on the core side.
     - moderate
     - VDD joins over the pad's 65 µm TopMetal2 pin, VSS over its 80 µm
       TopMetal1 pin with the TopVia2 array in the ring zone.
     - sign-off grid and ir checks, the project's EM script (to be written),
       planned
   * - DR-11
     - Without an exception the result port is timed from every ``clk`` edge,
       7.4 ns before ``res_clk`` against a 12 ns output delay.
     - moderate
     - Multicycle exception from ``clk`` to the port, backed by a testbench
       assertion that the port registers change only on phase 0.
     - the result monitor's assertion in every run, passed; sign-off timing,
       planned
   * - DR-12
     - In shift mode the ADC capture bank behind its clock inverter shifts on
       the falling edge, so data passes two flip-flops in one cycle.
     - moderate
     - ``test_mode`` bypasses the capture bank's clock inverter.
     - scan shift simulation through every chain (project script, to be
       written), sign-off timing in shift mode, planned
   * - R2-1
     - Each channel unwrapped only against its own history gives whole-cycle
       offsets between modes. With a true difference of 0.02 cycle on all 8
       modes and a reference phase of 0.10 on modes 0 to 6 and 0.49 on mode
       7, the measurement 0.51 reads as -0.49, mode 7's difference is -0.98,
       and the slope is wrong by 3.5 / 42 = 0.083 cycle per mode spacing.
     - serious
     - Fixed in the specification: the cross-mode unwrap against the host's
       coarse slope (design plan, Cross-mode unwrap and fit).
     - workload, long and bins runs, exact record compare, passed
   * - R2-2
     - A datapath reset that stops the result port's divider or shifts its
       phase breaks ``res_clk`` or the data timing at the receiver.
     - serious
     - Fixed in the specification: the divider and ``res_clk`` are reset by
       ``rst_n`` only, and the datapath reset acts on ``res_d`` and
       ``res_frame`` at a byte boundary.
     - resets_dp run, the phase-0 assertion, passed
   * - R2-3
     - An ADC capture reset alone loses samples that the tracked phases can't
       account for, leaving a hidden gap in the phase history.
     - serious
     - Fixed in the specification: the ADC capture reset restarts the
       datapath, and the first record after it carries ``restart``.
     - resets_dp and resets_sweep runs, passed
   * - R2-4
     - A temperature bin or interval length written mid-interval changes the
       settings under an interval already in progress.
     - moderate
     - Fixed in the specification: working copies are taken at each
       interval's first pair and carried with the sums into tracking and the
       summary record.
     - long and bins runs, passed
   * - R2-5
     - A second trigger replaces a snapshot while the host is reading it.
     - moderate
     - Fixed in the specification: one capture per arming, memories held
       until the next arming, and a trigger while not armed sets
       ``trig_ignored``.
     - snapshot run, passed

The review also recomputed the lane rate, accumulator width, record
bandwidth, tracking and fit time, the result port margins and the SPI read
round trip, and found them to hold. The design plan derives each of them.

Review of the layout-stage changes
----------------------------------

A third review read only the requirements and the plan's changes for the
layout stage: the SPI data pin into one flop with a write's last bit taken
from it, the records unit's late hold, the memory and clock-gate scheduling,
and the scan chains. Its findings stand below with what was done. Open means
that the change or the test has not been made yet.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R3-1
     - The EM check fails an item only above half the LEF limit, while the
       plan's Black's-law derating for 15 years at 125 C is 0.183 of it, so
       a passing grid may carry 2.7 times the derated density.
     - serious
     - Settled by a ruling on the requirement: the specification's bar
       binds, every grid wire and via at 1.25 times peak current under half
       the LEF limit. The Black's-law column stays in the EM report as an
       analysis. The plan (Power grid, Electromigration) states that its
       figure rests on copper's parameters: 0.183 with n = 1 and 0.9 eV,
       0.49 with n = 2 and 0.72 eV.
     - supply EM report, both counts
   * - R3-2
     - A write's last bit lives only in the pin flop. A rising edge of
       ``spi_sck`` within 40 ns of the word's last one, for example another
       device's clock while ``spi_csn`` is high, replaces it before the
       register file has taken it.
     - serious
     - Specified: no rising edge of ``spi_sck`` for 40 ns after a write
       word's last one, also while ``spi_csn`` is high. The pin flop has no
       clear by ``spi_csn``. The quiet time equals the least ``spi_sck``
       period that the pin must meet at all times, so a host that meets the
       pin's timing, with or without another device on the clock, meets it
       too, and no hold bit was added.
     - spi run (``spi_csn`` at 20 and 38 ns, and ``spi_sck`` clocked at
       40 ns with ``spi_csn`` high after each write, at 135 and 110 MHz),
       passed
   * - R3-3
     - The register file must take the last bit within four ``clk`` cycles,
       which bounds the request and data paths and sets a lowest ``clk`` for
       writes.
     - moderate
     - Specified: writes need ``clk`` at 110 MHz or more. The request
       toggle is bounded to 2.5 ns into the register file's synchronizer,
       so the word is taken within four ``clk`` periods and 2.5 ns, 38.9 ns
       at 110 MHz, inside the 40 ns that the last bit is held. Closed.
     - sign-off timing, func mode; ``make spi-write-floor``
   * - R3-4
     - ``spi_mosi`` setup depends on the low time of ``spi_sck``, which the
       interface manual did not give.
     - moderate
     - Specified: 20 ns minimum high and low time.
     - sign-off port budgets on ``spi_mosi`` and ``spi_csn``
   * - R3-5
     - Clock scheduling only adds delay, so a sink that is late stays late,
       and delays at the gates move the mean that the memories are placed
       against.
     - moderate
     - The gates and the test-mode domains are balanced before the mean is
       taken again. A late-side failure of the clock stage is open.
     - clock report on the final layout
   * - R3-6
     - The memory window is set once on estimated parasitics at the slow
       corner. Routing moves it, and the fast corner's lead differs.
     - moderate
     - The clock report measures leads, insertion and skew on the extracted
       layout at both corners in every mode, and sign-off hold at fast is the
       test of the offset. The 0.6 ns skew is held over registers, not over
       the memories, which are scheduled early on purpose.
     - clock report, sign-off hold
   * - R3-7
     - In the first cycle after a restart the records unit is still held, so
       a ``trig`` edge synchronized then, or a FIFO write when the memories
       change owner, needs an argument.
     - moderate
     - The resets_sweep run puts a ``trig`` edge at each ``clk`` edge from
       5 before to 9 after the write that releases ``dp_reset``, and the
       same for ``adc_reset``. The probe build asserts that no FIFO write
       request happens while the undelayed hold is high. That assertion
       fails in the hold_start run, where a hold begins during a record
       write and up to two more words are written, then rolled back, before
       the records unit's own hold catches up. The records at the pins are
       correct there. Holding the assertion needs an RTL change, which was
       not made, so this stays open as a listed miss.
     - resets_sweep, passed; probe build, hold_start fails (listed miss)
   * - R3-8
     - With details readable only when their summary ends, the outcome of a
       dropped summary with a kept detail, and the reverse, was not stated.
     - moderate
     - Specified in the interface manual (Records): a detail record whose
       summary is dropped is taken back, and a summary whose detail is
       dropped carries ``detail_dropped``.
     - overflow run for the flags; stall run of the probe build, passed
       (the port's ready signals are forced, since the manual gives the
       port no flow control and the FIFOs do not fill from the pins)
   * - R3-9
     - The via limits of the technology LEF differ by 28 times between a
       reading per square micrometre of cut and per cut, and averaging a
       merged record over its cuts hides crowding at the pad entries.
     - moderate
     - The EM check reads the limits per cut, as the process specification
       gives them (Power grid). Each entry array is also solved cut by cut
       (design plan, Grid checks). On run 18 the worst cut of the 20 entry
       arrays carries 0.496 mA at 1.25 times peak current
       (``u_pad_vss_n0``, middle array), 10 % of the bar and 27 % of the
       Black's-law figure, against a mean of 0.372 mA over its 32 cuts.
       The VDD entries of the east and west pads have no array, since
       they join the ring on TopMetal2.
     - supply EM report, entry arrays; ``make check-em-bad`` refuses a
       28-cut entry that meets the bar on average
   * - R3-10
     - The corner, supply and activity coverage behind the power figure for
       IR and EM are not stated, and MBIST may draw more near the memories.
     - minor
     - The IR and EM reports name the sign-off power run: mode, corner,
       workload, annotated pins and the database. The only power run is
       the functional workload; MBIST draw near the memories is open.
     - supply EM and IR reports
   * - R3-11
     - Chain c assumes ``adc_d[c]`` and ``res_d[c]`` in the same
       south-to-north order; the lockup count is a placement result.
     - minor
     - Both pad sides run in bit order from south to north. The floorplan
       check counts stitched flops, and ``make check-lockups`` finds one
       lockup latch at each clock domain change of each chain on the final
       netlist, and none elsewhere.
     - check_floorplan, check_lockups (refuses a missing, an extra and a
       misclocked latch)
   * - R3-12
     - A 0.4 ns delay cell can take a memory below the window, and a weak
       cell on a macro clock pin slows its edge.
     - minor
     - The large cell is used only while the lead exceeds the window by
       0.3 ns, then 0.1 ns buffers. Clock slew is held by sign-off.
     - sign-off clock slew
   * - R3-13
     - The write latency in the interface manual predates the change.
     - minor
     - Derived again in the interface manual (SPI, write latency): the
       register is written at the fourth ``clk`` edge after the word's last
       ``spi_sck`` edge, or the fifth when the synchronizer resolves late.
     - spi run (at the pins), probe build (each register write's edge)
   * - R3-14
     - The registered dump select needs a check that it is at slot 0 while
       ``dump_ready`` is high.
     - minor
     - An assertion in the lane checks it.
     - bench with assertions, passed on a build with assertions on

Review of the output pads
-------------------------

A fourth review read only the requirements and one change: the MBIST flags
moved from ``sg13g2_IOPadOut4mA`` to ``sg13g2_IOPadOut16mA``, and
``spi_miso`` kept on ``sg13g2_IOPadTriOut16mA``, under a 10 pF board load on
every output. It checked the figures in the kit's I/O Liberty with OpenSTA
at slow.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R4-1
     - At 10 pF every output pad is beyond its own ``max_capacitance`` (0.66
       pF on the 4 mA pad, 2.10 pF on the 16 mA pad, 2.22 pF on the
       tri-state pad at slow) and its 1.2 ns transition limit (edges of
       14.17, 3.75 and 3.83 ns). The 4 mA flags sat on the last table point
       (9.86 ns). The 16 mA flags take 5.50 ns, with the same footprint and
       negligible extra supply current, since a flag switches once a run.
       ``spi_miso`` must stay tri-state so that the bus can be shared; the
       0.25 pF of the pad's own pin past the table's 10 pF moves its delay
       from 4.59 to 4.63 ns rising and 4.64 to 4.68 ns falling, 0.04 ns of
       the 22 ns left in the 40 ns period.
     - serious for the limits, minor for the flags
     - The pads' own limits are listed exceptions in the sign-off
       configuration, held to the tables' range. Flags on the 16 mA pad,
       with a 20 ns maximum delay as static outputs. ``spi_miso`` beyond
       its table by 0.25 pF stays an open item with this figure.
     - sign-off electrical and port budgets at slow; spi run (high
       impedance while ``spi_csn`` is high)

Review of the SPI output's board load
-------------------------------------

A fifth review read only the requirements and one change: ``spi_miso`` on
``sg13g2_IOPadTriOut16mA`` with a board load of 9.7 pF in every mode, so
that with the pad's own pin the load stays inside the tri-state pad's delay
tables, which end at 10 pF. It measured the pads in the kit's I/O Liberty
with OpenSTA at slow (input slew 0.1 ns) and at fast.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R5-1
     - The limits that bind are the pad pin's own (2.215 pF, and the
       library's 1.2 ns transition). At 9.7 pF the pin sees 9.951 pF and a
       3.731 ns edge, as it would at 10 pF. The change removes only a
       0.25 pF extrapolation, worth 0.05 ns (rise 4.365 ns at 9.7 pF,
       4.416 ns at 10 pF, 4.458 ns at 10.25 pF). The requirements give no
       load for the SPI output.
     - serious
     - The 9.7 pF is the specification's limit for the SPI output, and
       the board must hold it (interface manual, SPI). The pad's own limits
       stay a listed exception held to the tables' range, as for R4-1.
     - sign-off electrical, where ``spi_miso``'s pad meets the tables'
       range
   * - R5-2
     - The budget's side and edge are not stated in the change. Read like
       the result port's 12 ns, "18 ns each way" would be the host's
       share, and in a half-period SPI mode 2 ns would be left for the
       board.
     - none for the design
     - The interface manual (SPI) already gives mode 0 with ``spi_miso``
       launched on the rising edge a full period before the host samples
       it, and 18 ns as the chip's share, so 22 ns are left for the board
       and the host at a 40 ns period.
     - func port budget at slow
   * - R5-3
     - A shared bus can carry more than 9.7 pF, and the pad has no pull,
       so an idle bus floats. At 15 pF the pad rises in 5.26 ns with a
       5.51 ns edge, about 0.17 ns a picofarad above 9.7 pF.
     - minor
     - The interface manual gives the load as a maximum, the derating and
       a board pull-up on ``spi_miso``.
     - none, a board rule
   * - R5-4
     - The enable and disable times are not budgeted. The pad enables in
       4.37 ns at 9.7 pF and releases in 2.04 to 3.07 ns, whatever the
       load, and a host sharing the bus needs both.
     - minor
     - The interface manual (SPI) gives a disable time of 18 ns from
       ``spi_csn`` rising to high impedance, and the enable is timed as
       every bit of ``spi_miso``. The timer does not pass the clear arc of
       ``spi_miso_en``, so the constraints split the 18 ns at the driver of
       that clear. Sign-off bounds the first 9 ns, and ``make spi-release``
       times the clear arc, the enable net and the pad's release at slow
       on the final layout's own extraction against the other 9 ns. On run
       19 the two parts take 1.717 and 4.371 ns at slow, and a budget of
       1 ns is refused.
     - sign-off maximum delay in func and mbist, release check at slow
   * - R5-5
     - Hold is judged with 9.7 pF at every corner, which is optimistic. At
       fast the pad's least delay is 1.56 ns at 9.7 pF and 0.90 ns at 1 pF.
     - minor
     - With the host sampling a full period after the launch, the host's
       hold is met by the chip's clock-to-output delay from the same edge.
       ``make light-load-hold`` times the pin at fast with 1 pF on the
       final layout's own extraction. On run 19 the data path holds by
       2.041 ns and the enable path by 2.061 ns, and a host that needs
       2.5 ns of hold is refused.
     - light-load hold at fast
   * - R5-6
     - The 10 ns budget for ``spi_miso`` in shift has no source in the
       requirements, which put scan on the ADC and result pads.
     - minor
     - ``spi_miso`` carries no chain. Its shift budget keeps the path
       timed while the slave runs on ``clk``, and is not a tester rule.
     - shift port budget

Review of the clock tree stage
------------------------------

A sixth review read only the requirements and the change to the design plan
that builds the clock tree with the memory band as its top split (Floorplan
and Clock tree). Items marked open stay in the clock tree's open row.

.. list-table::
   :header-rows: 1
   :widths: 6 36 9 31 18

   * - id
     - failing case
     - severity
     - fix
     - covered by
   * - R6-1
     - The insertion budget gave only a register at the mean on the tree
       stage's estimate, and dropped the margin that routing had needed
       (0.2 to 1.1 ns on earlier trees), so the 3.5 ns limit could not be
       checked from the plan.
     - serious
     - The budget now gives the latest register of tree E at the tree stage
       and at global route, and the routed figures of trees C and E, which
       lie 0.14 and 0.24 ns after their global route's on the latest
       register.
     - open: no whole run with tree E
   * - R6-2
     - At the estimate's 0.31 to 0.38 ns between a register's own late and
       early arrivals, the late arrivals may spread by only 0.22 ns, while
       each balancing step can leave a sub-tree up to 0.06 ns early (half a
       ``sg13g2_buf_2``) and there are up to five steps on a path.
     - serious
     - Finer steps and a last balancing on the routed, extracted design
       are still to be written.
     - open
   * - R6-3
     - The early tree's nets to the memories and gates north of the band
       cross it too, which the text did not list, and the width rule of the
       channel was not defined.
     - serious
     - The plan lists the early tree among the crossings and places its
       root at the south mouth. The channel is measured between the
       macros' edges, and it holds no row, since the 40 µm halos cut every
       row there. The crossing nets are counted in the clock tree design
       record's picture, not in a check.
     - partly: no count of crossing tracks
   * - R6-4
     - The plan did not say that the clock muxes' test inputs are trimmed
       to the registers' mean in test mode, and a shallow mux tree fed
       early would then lead in shift.
     - serious
     - The tree stage trims each mux test input by delay cells to the mean
       with ``test_mode`` high, as before; the plan now says so. Shift skew
       at slow is 1.103 ns at global route on tree E, because the ADC
       inverter's registers arrive late, not early.
     - open: shift skew
   * - R6-5
     - After routing only a memory that leads by more than 1.0 ns is
       trimmed. The halves, the sides of a gated tree, the gates and a
       memory below 0.85 ns are not measured again, at either corner.
     - serious
     - A balancing stage on the routed, extracted design at both corners.
     - open
   * - R6-6
     - The double width and spacing rule reaches the halves' roots but not
       the root delay chain up to the buffer that drives the first level.
     - minor
     - The plan names the nets that carry the rule. Extending it to the
       chain is left for the next run.
     - open
   * - R6-7
     - The 350 µm west gap is also a way across the band, and registers in
       it, level with the band, are on neither side.
     - minor
     - Registers are assigned by the band's centre line, so every register
       has a side. Clock routing through the west gap is not forbidden.
     - partly
   * - R6-8
     - A gated tree whose gate and registers lie far east of the channel
       detours through it, and since the halves wait for the latest gated
       tree, the detour delays every register.
     - minor
     - Placement regions that keep each lane's ``sums_clk`` registers on
       one side of the band, a candidate for the next tree.
     - open
