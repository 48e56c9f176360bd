Thermal-HRX integration
=======================

``hrx_chip`` is a complete die of 2,507 µm square: ``hrx_core`` with its nine
SRAM macros, a ring of 64 pads, the seal ring and metal fill. It is bonded on
a board or in a package and is never placed inside another design. The core
runs at 1.2 V and 135 MHz, the pads at 3.3 V. The interface manual specifies
the pins, registers and records, and the design plan derives the floorplan,
clocking and margins.

The chip is not signed off. Run 17 (the flow of commit 294eba4 on the RTL of
6eb8dce with the MBIST flags on 16 mA pads, signed off at e2b8b17) is the
last run through the GDS and the whole sign-off, and a figure without another
run named is from it.

Pads
----

Each side carries 16 pads. A pad is an 80 × 180 µm I/O cell with a 70 µm
square bond pad on TopMetal2 outside it, between 70 µm and 140 µm from the die
edge, and the seal ring takes the outer 70 µm. The pads sit at a pitch of
114 µm between 180 µm corner cells. The floorplan stage places them in the
pad order of the floorplan settings, which runs from south to north on the
west and east sides and from west to east on the south and north sides.

The tables give each pad's position p in that order and its bond-pad centre
along the side, measured from the die's south-west corner, which is
394 + 114 × (p - 1) µm. Across the side the centre lies 105 µm inside the die
edge: at x = 105 µm on the west side, x = 2,402 µm on the east, y = 105 µm on
the south and y = 2,402 µm on the north. The positions are those of run 11's
floorplan. The die side and the pad order are frozen, so every later run has
the same.

West side, y of the centre:

=== ======== ==================== ============= ====================== ============================================
p   y (µm)   instance             pin           cell                   function
=== ======== ==================== ============= ====================== ============================================
1   394      ``u_pad_vss_w0``     VSS           ``sg13g2_IOPadVss``    core ground
2   508      ``u_pad_adc_d_0``    ``adc_d[0]``  ``sg13g2_IOPadIn``     ADC data bit 0, scan in of chain 0
3   622      ``u_pad_adc_d_1``    ``adc_d[1]``  ``sg13g2_IOPadIn``     ADC data bit 1, scan in of chain 1
4   736      ``u_pad_adc_d_2``    ``adc_d[2]``  ``sg13g2_IOPadIn``     ADC data bit 2, scan in of chain 2
5   850      ``u_pad_adc_d_3``    ``adc_d[3]``  ``sg13g2_IOPadIn``     ADC data bit 3, scan in of chain 3
6   964      ``u_pad_adc_d_4``    ``adc_d[4]``  ``sg13g2_IOPadIn``     ADC data bit 4, scan in of chain 4
7   1078     ``u_pad_adc_d_5``    ``adc_d[5]``  ``sg13g2_IOPadIn``     ADC data bit 5, scan in of chain 5
8   1192     ``u_pad_adc_clk``    ``adc_clk``   ``sg13g2_IOPadIn``     ADC forwarded clock
9   1306     ``u_pad_adc_d_6``    ``adc_d[6]``  ``sg13g2_IOPadIn``     ADC data bit 6, scan in of chain 6
10  1420     ``u_pad_adc_d_7``    ``adc_d[7]``  ``sg13g2_IOPadIn``     ADC data bit 7, scan in of chain 7
11  1534     ``u_pad_adc_d_8``    ``adc_d[8]``  ``sg13g2_IOPadIn``     ADC data bit 8
12  1648     ``u_pad_adc_d_9``    ``adc_d[9]``  ``sg13g2_IOPadIn``     ADC data bit 9
13  1762     ``u_pad_adc_d_10``   ``adc_d[10]`` ``sg13g2_IOPadIn``     ADC data bit 10
14  1876     ``u_pad_adc_d_11``   ``adc_d[11]`` ``sg13g2_IOPadIn``     ADC data bit 11, the sign
15  1990     ``u_pad_vdd_w0``     VDD           ``sg13g2_IOPadVdd``    core supply
16  2104     ``u_pad_iovdd_w0``   IOVDD         ``sg13g2_IOPadIOVdd``  I/O supply
=== ======== ==================== ============= ====================== ============================================

East side, y of the centre:

=== ======== ==================== ============= ========================== =========================================================
p   y (µm)   instance             pin           cell                       function
=== ======== ==================== ============= ========================== =========================================================
1   394      ``u_pad_res_d_0``    ``res_d[0]``  ``sg13g2_IOPadOut16mA``    result byte bit 0, scan out of chain 0
2   508      ``u_pad_res_d_1``    ``res_d[1]``  ``sg13g2_IOPadOut16mA``    result byte bit 1, scan out of chain 1
3   622      ``u_pad_res_d_2``    ``res_d[2]``  ``sg13g2_IOPadOut16mA``    result byte bit 2, scan out of chain 2
4   736      ``u_pad_res_d_3``    ``res_d[3]``  ``sg13g2_IOPadOut16mA``    result byte bit 3, scan out of chain 3
5   850      ``u_pad_res_clk``    ``res_clk``   ``sg13g2_IOPadOut16mA``    result port clock, ``clk`` / 4
6   964      ``u_pad_res_frame``  ``res_frame`` ``sg13g2_IOPadOut16mA``    high over every byte of a record
7   1078     ``u_pad_res_d_4``    ``res_d[4]``  ``sg13g2_IOPadOut16mA``    result byte bit 4, scan out of chain 4
8   1192     ``u_pad_res_d_5``    ``res_d[5]``  ``sg13g2_IOPadOut16mA``    result byte bit 5, scan out of chain 5
9   1306     ``u_pad_res_d_6``    ``res_d[6]``  ``sg13g2_IOPadOut16mA``    result byte bit 6, scan out of chain 6
10  1420     ``u_pad_res_d_7``    ``res_d[7]``  ``sg13g2_IOPadOut16mA``    result byte bit 7, scan out of chain 7
11  1534     ``u_pad_vss_e0``     VSS           ``sg13g2_IOPadVss``        core ground
12  1648     ``u_pad_vdd_e0``     VDD           ``sg13g2_IOPadVdd``        core supply
13  1762     ``u_pad_spi_sck``    ``spi_sck``   ``sg13g2_IOPadIn``         SPI clock
14  1876     ``u_pad_spi_csn``    ``spi_csn``   ``sg13g2_IOPadIn``         SPI select, active low
15  1990     ``u_pad_spi_mosi``   ``spi_mosi``  ``sg13g2_IOPadIn``         SPI data in
16  2104     ``u_pad_spi_miso``   ``spi_miso``  ``sg13g2_IOPadTriOut16mA`` SPI data out, high impedance while ``spi_csn`` is high
                                                                           outside test mode
=== ======== ==================== ============= ========================== =========================================================

South side, x of the centre:

=== ======== ====================== ============== ======================== ======================================
p   x (µm)   instance               pin            cell                     function
=== ======== ====================== ============== ======================== ======================================
1   394      ``u_pad_iovss_s0``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
2   508      ``u_pad_iovdd_s0``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
3   622      ``u_pad_test_mode``    ``test_mode``  ``sg13g2_IOPadIn``       test mode, static
4   736      ``u_pad_scan_en``      ``scan_en``    ``sg13g2_IOPadIn``       scan shift enable, static
5   850      ``u_pad_mbist_en``     ``mbist_en``   ``sg13g2_IOPadIn``       memory self-test run, static
6   964      ``u_pad_rst_n``        ``rst_n``      ``sg13g2_IOPadIn``       chip reset, active low
7   1078     ``u_pad_vss_s0``       VSS            ``sg13g2_IOPadVss``      core ground
8   1192     ``u_pad_clk``          ``clk``        ``sg13g2_IOPadIn``       core clock
9   1306     ``u_pad_vdd_s0``       VDD            ``sg13g2_IOPadVdd``      core supply
10  1420     ``u_pad_trig``         ``trig``       ``sg13g2_IOPadIn``       trigger, the rising edge counts
11  1534     ``u_pad_mbist_done``   ``mbist_done`` ``sg13g2_IOPadOut16mA``  memory self-test finished
12  1648     ``u_pad_mbist_fail``   ``mbist_fail`` ``sg13g2_IOPadOut16mA``  memory self-test found a fault
13  1762     ``u_pad_iovdd_s1``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
14  1876     ``u_pad_iovss_s1``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
15  1990     ``u_pad_iovdd_s2``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
16  2104     ``u_pad_iovss_s2``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
=== ======== ====================== ============== ======================== ======================================

North side, x of the centre:

=== ======== ====================== ============== ======================== ======================================
p   x (µm)   instance               pin            cell                     function
=== ======== ====================== ============== ======================== ======================================
1   394      ``u_pad_iovdd_n0``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
2   508      ``u_pad_iovss_n0``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
3   622      ``u_pad_iovdd_n1``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
4   736      ``u_pad_vdd_n0``       VDD            ``sg13g2_IOPadVdd``      core supply
5   850      ``u_pad_vss_n0``       VSS            ``sg13g2_IOPadVss``      core ground
6   964      ``u_pad_iovss_n1``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
7   1078     ``u_pad_iovdd_n2``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
8   1192     ``u_pad_iovss_n2``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
9   1306     ``u_pad_iovdd_n3``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
10  1420     ``u_pad_iovss_n3``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
11  1534     ``u_pad_iovdd_n4``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
12  1648     ``u_pad_vdd_n1``       VDD            ``sg13g2_IOPadVdd``      core supply
13  1762     ``u_pad_vss_n1``       VSS            ``sg13g2_IOPadVss``      core ground
14  1876     ``u_pad_iovss_n4``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
15  1990     ``u_pad_iovdd_n5``     IOVDD          ``sg13g2_IOPadIOVdd``    I/O supply
16  2104     ``u_pad_iovss_n5``     IOVSS          ``sg13g2_IOPadIOVss``    I/O ground
=== ======== ====================== ============== ======================== ======================================

Supplies
--------

========= ========= ======== ======= ===========================================================
supply    nominal   timed    pads    positions
========= ========= ======== ======= ===========================================================
VDD       1.2 V     1.08 to  5       west 15, east 12, south 9, north 4 and 12
                    1.32 V
VSS       0 V                5       west 1, east 11, south 7, north 5 and 13
IOVDD     3.3 V     3.0 to   10      west 16, south 2, 13 and 15, north 1, 3, 7, 9, 11 and 15
                    3.6 V
IOVSS     0 V                9       south 1, 14 and 16, north 2, 6, 8, 10, 14 and 16
========= ========= ======== ======= ===========================================================

The timed range is that of the kit's corners, at which sign-off times the
chip:

========= ========= ======== ============== ====================================
corner    VDD       IOVDD    temperature    note
========= ========= ======== ============== ====================================
slow      1.08 V    3.0 V    125 °C
typical   1.2 V     3.3 V    25 °C          power and static drop
fast      1.32 V    3.6 V    -40 °C         memories characterised at -55 °C
========= ========= ======== ============== ====================================

Each supply runs as a rail through every pad cell, filler and corner cell of
the ring, so the pads of one supply are joined on the chip. The VDD and VSS
pads also enter the core's TopMetal2 supply ring, VDD over the pad's
TopMetal2 pin and VSS over its TopMetal1 pin. The grid analysis draws the
core current through all ten core supply pads, so every one of them must be
bonded. No order between VDD and IOVDD at power-up is specified.

The east side has no I/O supply pad, and the west side only one IOVDD. The
ten 16 mA drivers of the result port and ``spi_miso`` on the east side take
their switching current through the ring from the I/O supply pads at the east
end of the south side (positions 13 to 16) and of the north side (14 to 16).
Board decoupling for IOVDD belongs at those pads.

On run 22's final layout, at 1.25 times the peak workload's power, the grid
measured:

=========================== ============================== =========================================
check                       specification                  run 22
=========================== ============================== =========================================
static drop                 2 % of 1.2 V per rail          0.463 % on VDD, 0.527 % on VSS
supply EM, every wire and   under half of the LEF limit    worst 74 % of the bar (a Metal1 rail),
via                                                        pad entries at most 25 %
                                                           (``u_pad_vss_n0``, ``u_pad_vss_s0``)
supply EM, entry arrays     under half of the LEF limit    worst cut 0.525 mA, 11 % of the bar
cut by cut                                                 (``u_pad_vss_n0``)
pad currents                within 1 % of the rail's       VDD and VSS 131.52 mA, against
                            cells and macros               131.53 mA
=========================== ============================== =========================================

Run 22's pads deliver these currents at 1.25 times the peak workload:

======= ========= ========= ========= ========= =========
supply  east      north 0   north 1   south     west
======= ========= ========= ========= ========= =========
VDD     6.7 mA    35.2 mA   37.4 mA   44.6 mA   7.6 mA
VSS     10.8 mA   35.5 mA   34.2 mA   35.0 mA   16.1 mA
======= ========= ========= ========= ========= =========

The east and west pads carry a sixth to a half of what a north or south pad
carries. The TopMetal1 straps run north-south and land on the ring only
along its north and south sides, and no other layer joins the east and west
sides of the ring to the core. An east or west pad therefore reaches the
first strap landing through the TopMetal2 ring alone, 0.33 Ω each for the
east pads (about 600 µm of ring each way to the nearest landings), 0.18 Ω for
``u_pad_vdd_w0`` and 0.055 Ω for ``u_pad_vss_w0``, which stands 71 µm from the
south-west corner. A north or south pad has landings within 50 µm of its
entry, at most 0.010 Ω. Every entry is drawn alike, for 520 mA (VDD) or
600 mA (VSS) at the bar, so each is sized for the current that it carries,
the east and west entries with the widest margin. Every pad must still be
bonded, because the grid analysis draws the current through all ten.

The design plan (Power grid, Electromigration) also gives a Black's-law
estimate of 0.183 of the LEF limit, which rests on copper's parameters. The
EM check lists the 489 items of run 22 that are above it as an analysis, and
the specification's bar is the one that binds.

Clocks
------

``clk``, ``adc_clk`` and ``spi_sck`` come from the board, and ``res_clk`` is
forwarded by the chip. ``adc_clk`` and ``spi_sck`` are asynchronous to
``clk``. The constraints take every clock at a 50 % duty cycle.

============= ============ ===================== ========================================================
clock         pad          frequency             source and use
============= ============ ===================== ========================================================
``clk``       south 8      135 MHz (7.4074 ns)   the board. The whole core, the register file,
                           in func and mbist,    the record FIFOs, the result port and the MBIST run on
                           25 MHz (40 ns) in     it. SPI writes need it at 110 MHz or more.
                           shift
``adc_clk``   west 8       up to 32 MHz          forwarded by the ADC with ``adc_d``. Both edges carry
                           (31.25 ns)            a sample. The capture side leaves reset only on its
                                                 edges, so a stopped ``adc_clk`` keeps it in reset.
``spi_sck``   east 13      up to 25 MHz          the SPI host, mode 0, idle low, at least 20 ns high and
                           (40 ns)               20 ns low
``res_clk``   east 5       ``clk`` / 4,          generated in ``hrx_result_port`` and forwarded with
              (output)     33.75 MHz (29.63 ns)  ``res_d`` and ``res_frame``. High for two ``clk``
                                                 cycles and low for two. It runs whenever ``clk`` runs
                                                 and ``rst_n`` is high, is low while ``rst_n`` is low,
                                                 and is not stopped by the datapath reset.
============= ============ ===================== ========================================================

In test mode the ADC and SPI domains run on ``clk`` through the clock muxes,
so ``adc_clk`` and ``spi_sck`` are unused there.

Reset and boot
--------------

``rst_n`` is asserted asynchronously and released through a synchronizer in
each of ``clk`` and ``adc_clk``. The SPI slave is reset by ``rst_n``
directly. After the reset every register holds its reset value, ``CONTROL``
reads 0x00000001, so the datapath is held (``dp_reset``) and SPI owns every
memory. The host loads every memory after power-up and after every
``rst_n``, because the interface manual does not promise that the memories
keep their content through ``rst_n``.

1. Start ``clk`` and ``adc_clk``. Hold ``spi_csn`` high and ``spi_sck`` low.
2. Hold ``rst_n`` low for at least 200 ns with both clocks running. Keep
   ``spi_csn`` high and ``spi_sck`` low from 200 ns before ``rst_n`` rises
   until 200 ns after.
3. Read ``ID`` (0x00). At ``MODES`` = 6 it reads 0x48525806.
4. Load the three sine and cosine tables with one burst: a write that starts
   at ``MEM_SELECT`` (0x0A) with 9, which selects every table at once, then 0
   into ``MEM_ADDR``, then the 256 table words, which all go to ``MEM_DATA``
   because the register address stops there.
5. Load CAL the same way with ``MEM_SELECT`` = 8 and 512 words.
6. Load FITMEM with ``MEM_SELECT`` = 7: the base increments at 0x00 + c, the
   integrator start values at 0x20 + c, the mode frequencies at 0x80 + k and
   the fit weights at 0xA0 + k, in one burst or one burst per group.
7. Write ``INTERVAL_LEN``, ``UPDATE_K``, ``TEMP_BIN``, ``LOOP_GAIN`` and
   ``COARSE_SLOPE``, which can be one burst from 0x02 to 0x06. ``UPDATE_K``
   must stay at or below floor(512 × f_s / 135 MHz) - 1 for the sample rate
   f_s in use, which is 120 at 32 MS/s.
8. Write ``CONTROL`` with ``dp_reset`` and ``adc_reset`` cleared and
   ``loop_en`` and ``detail_en`` as wanted. This is a datapath restart. The
   chip takes its first sample pair at most 200 ``clk`` cycles later, and the
   first summary record carries ``restart``.

At 25 MHz the table burst takes about 0.33 ms and the CAL burst about 0.66 ms
(a command byte, an address byte, then 32-bit words).

A test that must start the stream at a known pair stops ``adc_clk`` low
before step 8. The first pair written to the ADC FIFO is then the one whose
measurement sample is launched on the third rising edge of ``adc_clk`` after
the release.

Port timing
-----------

Sign-off times every port at its pin. Every input is driven through the
kit's ``sg13g2_buf_8``, ``spi_miso`` drives 9.7 pF and every other output
drives 10 pF. The board and the
devices on it must meet the input figures, and the chip must meet the output
figures. The design plan (Port timing) derives the chip's margins against
them. Run 11 missed setup inside the core, so these figures are requirements
that sign-off checks, not yet margins shown on a passing run.

================================ =================================== ======== ======== ===============================================
port                             reference                           min (ns) max (ns) meaning at the pins
================================ =================================== ======== ======== ===============================================
``adc_d[11:0]``                  each edge of ``adc_clk``            2.0      7.0      input delay. A sample settles by 7 ns after
                                                                                       its launching edge and holds until 2 ns after
                                                                                       the next edge.
``spi_mosi``, ``spi_csn``        falling edge of ``spi_sck``         0.0      18.0     input delay
``spi_miso``                     rising edge of ``spi_sck``          0.0      22.0     output delay. The data is valid 18 ns after
                                                                                       the launching edge and stays until the next
                                                                                       rising edge, where the host samples it.
``spi_miso`` release             rising edge of ``spi_csn``          \-       18.0     disable time, to high impedance
``res_d[7:0]``, ``res_frame``    rising edge of ``res_clk`` at its   0.0      12.0     output delay. The receiver and the board may
                                 pin                                                   need up to 12 ns of setup and no hold.
``mbist_done``, ``mbist_fail``   their ``clk`` register              \-       20.0     levels, bounded from the register to the pin
``rst_n``, ``trig``              asynchronous                        \-       \-       bounded to one ``clk`` period inside the chip
================================ =================================== ======== ======== ===============================================

The result port changes ``res_d`` and ``res_frame`` three ``clk`` cycles
(22.2 ns) before each rising edge of ``res_clk`` and one cycle (7.4 ns)
after it, both through the same 16 mA pad type. The plan estimates about 1 ns
of setup margin on ``spi_mosi`` and ``spi_csn`` at the slow corner, so the
18 ns has to include every board delay between ``spi_sck`` and the data.

The release runs through the asynchronous clear of ``spi_miso_en``, and the
timer does not pass a clear arc. The constraints therefore split the 18 ns at
the driver of that clear. A maximum delay of 27 ns from ``spi_csn`` rising to
the driver, which counts the port's 18 ns input delay, leaves 9 ns to the
driver, and sign-off times it in func and mbist at every corner. The delay is
set with ``-probe``, so the recovery and removal checks through the driver
are kept, and OpenSTA warns that the driver is not a valid endpoint
(STA-1551) and times it as an internal one. The other 9 ns, from the driver
through the clear arc, the enable net and the pad's release to the pin at
high impedance, are timed by ``make spi-release`` at slow on the final
layout's own extraction, with the timer's clear arcs enabled.

===================================== ================== ======== ===============
part of the release                   timed by           budget   run 22, slow
===================================== ================== ======== ===============
``spi_csn`` to the clear's driver     sign-off           9 ns     1.467 ns
driver to ``spi_miso`` released       make spi-release   9 ns     4.004 ns
whole                                                    18 ns    5.471 ns
===================================== ================== ======== ===============

The figures are ``make spi-release``'s on sign-off's extraction of run 22's
layout, the first part as the whole less the second. The typical and fast
corners were not timed for the release in run 22. In sign-off's own timing
the driver is also an endpoint of ``rst_n``'s 7.4 ns bound, so sign-off
reports that bound there rather than the release.

``trig`` is sampled on ``clk`` through a two-flop synchronizer, so it must be
high and low for at least two ``clk`` periods (14.8 ns at 135 MHz, interface
manual, Pins). The synchronizer and the edge register are not reset, so a level
held through ``rst_n`` is no edge.

SPI
~~~

The interface manual's SPI timing, at the pins:

===================================== ===============================================================
timing at the pins                    value
===================================== ===============================================================
``spi_sck`` period                    40 ns minimum
``spi_mosi``, ``spi_csn``             valid 0 ns to 18 ns after the falling edge
``spi_miso``                          valid from 18 ns after a rising edge until the next rising edge
``spi_csn`` high between transactions 200 ns minimum
``spi_csn`` fall to first rising edge 40 ns minimum (``spi_sck`` low)
``spi_miso`` disable time             high impedance 18 ns maximum after ``spi_csn`` rises
``spi_sck`` high and low time         20 ns minimum
after a write word's last rising edge no rising edge of ``spi_sck`` for 40 ns, also with ``spi_csn`` high
===================================== ===============================================================

The last rule matters on a bus that shares ``spi_sck`` with other devices.
The last bit of a write is held only in the flop that takes ``spi_mosi``, and
a rising edge for another device within 40 ns replaces it. The request toggle
is bounded to 2.5 ns into the register file's synchronizer, so the word is
copied within four ``clk`` periods and 2.5 ns of its last edge (38.9 ns at
110 MHz), and ``make spi-write-floor`` checks that bound on the final layout.

A rising edge of ``spi_sck`` may follow ``spi_csn`` rising by 2 ns. The
slave's command, address and request registers, which only ``rst_n`` clears,
load only at an edge with ``spi_csn`` low, and sign-off times ``spi_csn`` into
them as it times ``spi_mosi``. The clear of the bit counter does not reach
them through the decode before that edge. ``make spi-csn-edge`` times both
paths at each corner on the final layout, with the timer's clear arcs enabled
for the second:

====================================== ============== ============== ==============
run 22, final layout                   slow           typical        fast
====================================== ============== ============== ==============
``spi_csn`` sampled, least slack       +1.050 ns      +1.382 ns      +1.555 ns
through the counter's clear, least     -1.157 ns      +0.068 ns      +0.712 ns
====================================== ============== ============== ==============

Loads
~~~~~

============================== ============================ =========== ============= =================
output                         cell                         timed into  tables end at board load, max
============================== ============================ =========== ============= =================
``res_d``, ``res_frame``,      ``sg13g2_IOPadOut16mA``      10 pF       15 pF         10 pF
``res_clk``, ``mbist_done``,
``mbist_fail``
``spi_miso``                   ``sg13g2_IOPadTriOut16mA``   9.7 pF      10 pF         9.7 pF
============================== ============================ =========== ============= =================

The SPI output's board load is 9.7 pF. The tri-state pad's Liberty tables end
at 10 pF, as on every tri-state pad of the kit, and the pad's own pin adds
0.25 pF (the kit's Liberty), so 9.7 pF keeps ``spi_miso`` within them. The
other outputs are timed into 10 pF. The pads' own ``max_capacitance`` is below
10 pF at every corner, and sign-off accepts the board load on them as a
listed exception. An input pad presents 0.22 pF at its pin to the board.

The stages up to the mend rounds time every output into 10 pF, from the
functional constraints. The SPI output's load is set in a file of its own
(``flow/sdc/board.sdc``), which sign-off, the electrical rounds and the
hand-off read after each mode's constraints.

Inputs are timed with the edge of ``sg13g2_buf_8``. A slower board edge adds
to the input pad's delay and comes out of the margins that the design plan
derives.

Power
-----

At the peak workload the chip takes 131.8 mW at the typical corner, of which
126.0 mW is drawn from the core supply (run 22). From VDD that is about
105 mA at 1.2 V. The figure is sign-off's power analysis of run 22's final
layout. Its switching activity is the bench's workload run, with every
channel active, full-scale input and the shortest interval (256 samples) at
32 MS/s, and all 286,353 pins were annotated. The static drop
and EM figures are taken at 1.25 times this load. MBIST's own power near the
memories is not measured.

Test modes
----------

The mode pins are static within a mode. ``test_mode`` and ``scan_en`` are
constants in every constraint set, so their changes are never timed and are
made with ``clk`` stopped low. ``mbist_en`` passes a synchronizer and is
raised with ``clk`` running.

========= =========== ========= ========== ========== ==================================================
mode      test_mode   scan_en   mbist_en   ``clk``    the tester holds
========= =========== ========= ========== ========== ==================================================
func      0           0         0          135 MHz    nothing beyond the interface manual
shift     1           1         0          25 MHz     ``rst_n`` high, ``adc_clk`` and ``spi_sck`` low
capture   1           0         0          tester     ``rst_n`` high, ``adc_clk`` and ``spi_sck`` low
mbist     0           0         1          135 MHz    ``rst_n`` high, ``mbist_en`` high until the
                                                      flags are read
========= =========== ========= ========== ========== ==================================================

Scan
~~~~

``test_mode`` switches the ADC and SPI domains to ``clk`` and bypasses the
capture bank's clock inverter, so every flip-flop shifts on the rising edge
of ``clk``. It also bypasses the reset synchronizers, so ``rst_n`` acts
directly and must stay high, and it holds off the SPI slave's clear by
``spi_csn``, so ``spi_miso`` is driven whatever the level of ``spi_csn``.

There are eight chains. Chain c runs from ``adc_d[c]`` to ``res_d[c]`` for
c = 0 to 7 and holds 1,263 or 1,264 of the 10,109 scan flops (run 22), so a
full load takes 1,264 shift cycles, about 51 µs at 25 MHz.

1. With ``clk`` stopped low, set ``test_mode`` and ``scan_en`` high.
2. Run ``clk`` at 25 MHz. Drive ``adc_d[7:0]`` from 5 ns to 15 ns after each
   rising edge at the pins, and strobe ``res_d[7:0]`` 10 ns before the next
   rising edge. ``adc_d[11:8]``, ``spi_mosi`` and ``spi_csn`` are timed in
   the same window, and every output is timed into 10 pF (``spi_miso`` into
   9.7 pF).
3. For capture, stop ``clk`` low, lower ``scan_en``, give the capture
   pulses, stop ``clk`` low again and raise ``scan_en``.

The 5 ns minimum at the inputs holds the scan data against the ``clk`` tree,
which the plan budgets at 3.5 ns. In run 22 the shift on the final netlist
passed through every chain with no wrong bit, 2,721 shift cycles in all
(``make gl-sim``), and each of the 9 domain changes along the chains has its
lockup latch (``make check-lockups``). Capture has
no constraint set of its own, so its functional paths with ``test_mode`` high
are not timed, and scan capture is not simulated on the netlist.

MBIST
~~~~~

The self-test runs March C- on all nine memories at once at ``clk`` speed,
both ports of the two record FIFOs included, and destroys their contents.

1. Write ``CONTROL`` with ``dp_reset`` set, so that the datapath stays held
   after the test until the memories are loaded again.
2. With ``clk`` at 135 MHz and ``rst_n`` high, raise ``mbist_en``. The
   datapath is held and every SPI memory access is refused while it is high.
3. ``mbist_done`` is high after the 5,136th rising edge of ``clk`` counted
   from the first at which ``mbist_en`` is high, or one cycle later, because
   ``mbist_en`` passes a synchronizer. That is about 38 µs at 135 MHz.
   ``mbist_fail`` is high with it if any memory failed, and ``MBIST_RESULT``
   names the failing memories.
4. Read the flags once ``mbist_done`` is high. Both stay until ``mbist_en``
   falls.
5. Lower ``mbist_en`` and repeat boot steps 4 to 8 before the datapath is
   used again.

In run 22 the final netlist finished the test in 5,138 cycles with
``mbist_fail`` low, and flagged a memory model with one stuck cell
(``make gl-sim``). The gate-level bench counts from the first rising edge of
``clk`` at which ``mbist_en`` is high to the first at which it sees
``mbist_done`` high, one edge after the one that raises it, so 5,138 is the
one cycle later case of step 3 (the same bench read 5,137 on the RTL of
d7dfd26 under Verilator).

Views
-----

``make handoff`` writes the views of the final design, one OpenROAD session
per corner, and fails when a view is missing or empty. None is committed.
The views were last written from run 19's final database, and not from run
22's.

========= ==================================================================
view      content
========= ==================================================================
GDS       the routed die with seal ring and fill (``make gds``)
LEF       abstract of the die, with its size, bond-pad pins and obstructions
Liberty   timing model of ``hrx_chip`` at its pins in func mode, one for each
          of the slow, typical and fast corners, written from that corner's
          SPEF read back, without the SDC's driving cells
netlist   final Verilog netlist of ``hrx_chip``, pad cells included
SPEF      parasitics extracted from the routed die, one per corner: the
          kit's rules are nominal only, so the slow and fast files carry the
          capacitance times 1.12 and 0.88, as sign-off times them
SDC       the constraints of each mode: func, shift and mbist
========= ==================================================================

Open items
----------

The chip is not signed off. These items are open in run 22:

- With the flow's own tree, split at the memory band (design plan, Clock
  tree), clock insertion is 3.059 ns from the ``clk`` pad at the slow corner,
  within 3.5 ns, and skew is 0.722 ns at slow in func and 1.035 ns in shift,
  against 0.6 ns (0.429 ns at fast). Five memory clock pins lead the
  registers by 1.009 to 1.090 ns, above the 0.85 to 1.0 ns window. Setup and
  hold are met with this tree in every mode and corner (least +0.172 ns and
  +0.044 ns).
- The ADC capture's falling-edge bank, clocked through the capture's
  inverter, arrives 1.135 ns after the mean of the ``adc_d`` port registers,
  where sign-off allows 0.9375 ns, and two clock pins (``mosi_bit`` and one
  more) see a 164.92 ps edge at typical against 150 ps.
- Six nets of the clock trunk and early tree are at the default width, since
  the detailed router left them open with the trunk rule (run record 22).
- The probe build finds a FIFO write under the undelayed hold after a
  restart (design review, R3-7).
- Scan capture is neither timed nor simulated on the netlist, and no order
  of the supplies at power-up is specified.
