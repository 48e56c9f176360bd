Thermal-HRX design plan
=======================

Thermal-HRX is the ranging receiver of a laser tracker. It takes a dual 12-bit
ADC stream (measurement and reference arms of a heterodyne interferometer),
mixes every sample against one tracked oscillator per comb mode and arm, turns
each interval's I/Q sums into phases, and fits the measurement-minus-reference
phase against mode frequency. The slope of the fit gives the group delay, and
so the distance, and the intercept gives the fine phase. The chip is one flat
level, ``hrx_chip``, in IHP SG13G2: a 64-pad ring around ``hrx_core``, which
runs at 135 MHz with 10 SRAM macros at ``MODES`` = 8, and 9 at the ``MODES`` =
6 that the chip is built at (table T3 serves a fourth lane). What is seen at the pins and registers is
specified in the interface manual; this plan gives the arithmetic, the units
and their timing, the floorplan, clocking and power grid.

Sizes
-----

``MODES`` is the number of comb modes per arm (8; 6 and 10 are supported).
``CHANNELS`` = 2 × ``MODES``, ``LANES`` = ``CHANNELS`` / 4 (rounded up), and there
is one sine and cosine table per lane. Channel ``c`` is served by lane
``c / 4`` in slot ``c mod 4``. It is a measurement channel of mode ``c`` when
``c < MODES`` and a reference channel of mode ``c - MODES`` otherwise, so every
lane takes the whole sample pair and chooses the arm per slot.

The chip is built at ``MODES`` = 6. The first synthesis of the full RTL,
with the kit's slow library and a delay target of 7.0 ns, gave the counts
below (trial synthesis record in the runs folder). Logic cells exclude the
buffers that technology mapping inserts, as the sign-off size check does.

============ ================== ============= ============== ==============
``MODES``    mapping            logic cells   flip-flops     cell area
============ ================== ============= ============== ==============
8            delay-first        77,229        9,939          1.090 mm²
8            area recovery      58,873        9,937          0.996 mm²
6            delay-first        67,402        8,477          0.936 mm²
6            area recovery      48,881        8,472          0.838 mm²
============ ================== ============= ============== ==============

Six modes come nearest the planned 33,000 cells and are within the accepted
range of 6 to 10; the count is still 48,881, 48% above the plan. The excess is
in the arithmetic that every lane repeats: the two fine-correction products
and the two mixer products take about 7,700 cells a lane, and the fit's wide
multiply-accumulate and divider about 9,600. Nothing was added to reach a
size and no function was cut.

Area recovery lost 3.3 ns at placement, so the flow maps for delay, unit by
unit, which keeps per-lane and per-wrapper registers apart (the run records
give both runs). With the placed-timing changes that followed, synthesis gives
68,665 logic cells and 10,109 flip-flops at ``MODES`` = 6, more than twice the
plan.

The RTL is frozen at commit 6eb8dce, the RTL of the first full pass to a
filled GDS. A later change to it needs a reason from a report, a review or a
failing test, and is recorded with that reason.

Datapath arithmetic
-------------------

This section is the reference for the bit-exact model. Every quantity is an
integer. ``>>>`` is an arithmetic shift right (rounding toward minus
infinity), ``wrapN(v)`` keeps the low N bits of v as a two's complement value,
``sat16(v)`` limits v to -32,767 to +32,767, and ``sext`` sign-extends.

Samples and intervals
~~~~~~~~~~~~~~~~~~~~~

The datapath numbers the sample pairs that it takes from the ADC FIFO from 0
after each datapath restart. Interval 0 starts at pair 0. Each interval latches,
at its first pair, its working copies of ``INTERVAL_LEN`` (N), ``UPDATE_K`` (K)
and ``TEMP_BIN`` (bin); these stay fixed until the interval ends, and travel
with its sums into tracking, the fit and the summary record. ``loop_en``,
``detail_en``, ``LOOP_GAIN`` and ``COARSE_SLOPE`` are latched at the same pair
in the same way, so the loop, the fit and the records of an interval use only
that interval's copies. Interval j holds N_j pairs, and the next interval
starts at the pair after its last one. Within an interval, pairs are indexed
n = 0 .. N-1.

Oscillators
~~~~~~~~~~~

Each channel has a 48-bit phase ``P_c`` (16 bits of whole cycles, 32 bits of
fraction) and a 32-bit increment ``inc_c``. At a restart ``P_c`` = 0 and
``inc_c`` = wrap32(base_c + integ_c), both read from FITMEM. For pair n of an
interval the channel uses the phase ``p`` = ``P_c`` as it stands, then advances
``P_c`` = wrap48(``P_c`` + ``inc_c``). The increment is signed (-1/2 to just
under +1/2 cycle per sample), so it is sign-extended to 48 bits for the advance.
An update of ``inc_c`` that the loop computed from interval j takes effect for
the advance at pair n = K of interval j+1: pairs 0 .. K-1 advance on the old
increment and pairs K onward on the new one.

Table and fine correction
~~~~~~~~~~~~~~~~~~~~~~~~~

With ``a`` = p[31:24] and the table word of the channel's lane
``T[a]`` = {cos[15:0], sin[15:0]} (signed):

- ``e`` = p[23:12], 0 .. 4095
- ``eps`` = (e × 12868) >> 16, 0 .. 804: the offset from the table entry in radians at 2^-15, since one table step is 2π/256 rad and 12868 / 2^16 rounds 2π × 2^15 / 2^20
- ``c1`` = sat16(cos - ((sin × eps) >>> 15))
- ``s1`` = sat16(sin + ((cos × eps) >>> 15))

The saturation matters: a full-scale table entry near a quadrant boundary plus
its correction exceeds 16 bits.

Mixer and accumulators
~~~~~~~~~~~~~~~~~~~~~~

With x the channel's arm sample (12 bits signed):

- ``pi`` = x × c1 (28 bits)
- ``pq`` = -(x × s1) (28 bits plus sign)
- ``I_c`` = wrap40(sum of ``pi`` over the interval), ``Q_c`` likewise with ``pq``

At the interval's last pair the sums move to the dump register with the
extended phase ``D_c`` = ``P_c[47:16]`` as it stands after that pair's advance,
and the next interval's first pair starts new sums. No pair is lost or counted
twice.

Phase detector (CORDIC)
~~~~~~~~~~~~~~~~~~~~~~~

For each channel, in channel order:

1. ``x`` = ``I_c`` >>> 8, ``y`` = ``Q_c`` >>> 8 (32-bit signed), held in 34 bits.
2. If ``x`` < 0: ``x`` = -x, ``y`` = -y, ``z`` = 0x8000; else ``z`` = 0.
3. For i = 0 .. 15: if ``y`` ≥ 0, then x, y, z = x + (y >>> i), y - (x >>> i),
   z + A_i; else x, y, z = x - (y >>> i), y + (x >>> i), z - A_i. The right-hand
   sides use the values before the step. ``z`` is kept in 16 bits.
4. ``psi_c`` = z (raw residual phase, 2^-16 cycle) and ``m_c`` = x >> 1
   (32 bits unsigned; x includes the CORDIC gain of 1.6468).

A_i = round(atan(2^-i) / 2π × 2^16): 8192, 4836, 2555, 1297, 651, 326, 163, 81,
41, 20, 10, 5, 3, 1, 1, 0.

Calibration
~~~~~~~~~~~

The CAL entry at ``bin`` × ``CHANNELS`` + c gives ``o`` (signed 16 bits) and
``g`` (unsigned 16 bits). The calibrated magnitude is
``M_c`` = min((``m_c`` × g) >> 14, 2^32 - 1).

Unwrap
~~~~~~

Per channel, with ``first`` true in the first interval after a restart:

- ``d`` = wrap16(``psi_c`` - ``psi_prev_c``), or 0 when ``first``
- ``W_c`` = sext(``psi_c``) as signed 16 bits when ``first``, else wrap32(``W_c`` + ``d``)
- ``psi_prev_c`` = ``psi_c``
- ``U_c`` = wrap32(``D_c`` + ``W_c`` - sext(o)), the calibrated unwrapped phase in 2^-16 cycle

``W_c`` and ``psi_prev_c`` live in FITMEM (words 0x40 + c and 0x60 + c), and
``U_c`` is also stored at 0xC0 + c.

Loop
~~~~

With ``e`` = sext(wrap16(``psi_c``)), KP and KI from the working copy of
``LOOP_GAIN`` and ``loop_en``:

- ``integ_c`` = wrap32(``integ_c`` + (e << KI)) when ``loop_en``, unchanged otherwise
- new ``inc_c`` = wrap32(base_c + ``integ_c`` + (e << KP)) when ``loop_en``, with ``integ_c`` as just updated, else base_c

``integ_c`` lives in FITMEM at 0x20 + c. The new increment takes effect at
pair K of the next interval, as described under Oscillators.

The loop gains scale with the interval length: a phase error e moves the
phase over the next interval by e × 2^(KP-16) × N through the proportional
path and by e × 2^(KI-16) × N per interval through the integrator. The host
sets them for N, with KP = 15 - log2(N) and KI = KP - 3 as the usual choice
(0x47 at N = 256, the reset value, and 0x13 at N = 4,096), which gives a
proportional gain of 1/2 and an integral gain of 1/16 per interval. With the
update landing at pair K of the next interval, a gain pair with KI above KP,
such as 0x86 at N = 256, gives closed-loop poles outside the unit circle: the
loop diverges and the unwrap slips whole cycles.

Cross-mode unwrap and fit
~~~~~~~~~~~~~~~~~~~~~~~~~

Modes are in the order of FITMEM, with ``x_k`` = sext(FITMEM[0x80 + k][15:0]),
``w_k`` = FITMEM[0xA0 + k][7:0] and S = ``COARSE_SLOPE`` (signed 32 bits):

- ``r_k`` = wrap32(``U_k`` - ``U_(MODES+k)``), measurement minus reference
- ``y_0`` = ``r_0``
- for k ≥ 1: ``t`` = (S × (x_k - x_(k-1))) >>> 16, ``v`` = ``r_k`` - ``y_(k-1)`` - t,
  ``n`` = (v + 2^15) >>> 16, ``y_k`` = ``r_k`` - n × 2^16

``y_k`` is held in 36 bits signed; the chain adds whole cycles to each
difference so that every step between neighbouring modes lies within half a
cycle of the step expected from the coarse slope. Then, with exact integer
arithmetic:

- S0 = Σ w, S1 = Σ w·x, S2 = Σ w·x², T0 = Σ w·y, T1 = Σ w·x·y
- D = S0·S2 - S1²
- if D = 0: slope b = 0, intercept a = 0, ``singular``
- else b = trunc(((S0·T1 - S1·T0) × 2^16) / D) and a = trunc((S2·T0 - S1·T1) / D),
  each saturated to signed 32 bits; trunc rounds toward zero
- residual = min(Σ w·abs(y - a - ((b·x) >>> 16)), 2^32 - 1)

Saturation to signed 32 bits limits to -2^31 .. 2^31 - 1. The residual is
formed with the saturated b and a, and with b = a = 0 when the fit is singular.

The record gives b, a and the residual.

Units
-----

================= ======================================================================
module            function
================= ======================================================================
hrx_chip          pad ring and ``hrx_core``
hrx_core          unit instances and wiring
hrx_test_control  clock muxes, reset synchronizers and their test bypass
hrx_adc_capture   DDR capture bank and the ADC FIFO into ``clk``
hrx_sequencer     pair numbering, intervals, working copies, lane bursts, restart
hrx_lane          NCOs, table, fine correction, mixer, accumulators and dump of one lane
hrx_tracking      CORDIC, calibration, unwrap and loop; CAL and FITMEM
hrx_fit           cross-mode unwrap, weighted sums and divider
hrx_records       summary and detail records into FIFO_SUM and FIFO_DET
hrx_result_port   ``clk``/4 divider, byte serializer and ``res_clk``
hrx_snapshot      snapshot arming, trigger and SNAP_M, SNAP_R
hrx_spi_slave     SPI shift register and toggle handshake (``spi_sck`` domain)
hrx_registers     register file, memory window and refusals (``clk`` domain)
hrx_mbist         March C- sequencer
hrx_sram_sp       single-port SRAM wrapper with its MBIST comparator
hrx_sram_dp       two-port SRAM wrapper with its MBIST comparators
hrx_clock_gate    clock gate (``sg13g2_slgcp_1``)
hrx_clock_mux     clock mux (``sg13g2_mux2_1``)
hrx_clock_inv     clock inverter with test bypass
hrx_sync          two-flop synchronizer
hrx_reset_sync    reset synchronizer with test bypass
================= ======================================================================

Unit interfaces
---------------

Every unit in ``clk`` takes ``clk`` and ``rst_n`` (the synchronized chip reset,
asserted asynchronously). ``dp_hold`` is the datapath hold, high while
``dp_reset``, ``adc_reset``, the ADC capture side's reset or ``mbist_en`` is
active; units of the datapath go to their idle state while it is high, and a
fall of ``dp_hold`` is a datapath restart. Unit parameters are ``MODES`` and,
for a lane, ``LANE``. Common types are in ``hrx_pkg``.

Memory host port
~~~~~~~~~~~~~~~~

Units that own a memory give ``hrx_registers`` the same host port. The
registers unit forwards only accesses that the interface manual allows, so a
unit performs every request it gets.

================ ===== =============================================================
signal           dir   meaning
================ ===== =============================================================
host_req         in    one-cycle request
host_we          in    write
host_addr[9:0]   in    word address (CAL uses bit 0 to pick the half)
host_wdata[31:0] in    write data
host_ack         out   one-cycle pulse, at most 4 cycles after host_req
host_rdata[31:0] out   read data, valid with host_ack and 0 in every other cycle
================ ===== =============================================================

SRAM wrappers
~~~~~~~~~~~~~

``hrx_sram_sp #(WIDTH)`` (32 for the 256x32 macro, 64 for 256x64) and
``hrx_sram_dp`` (256x32 two-port, port A writes, port B reads) tie A_DLY and
B_DLY to 1, drive the macro's CLK and BIST_CLK from ``clk``, keep MEN and
BIST_MEN low when idle and for a cycle on each side of a change of BIST_EN,
register DOUT at the macro's edge, and hold the MBIST comparator.

============================ ====== ==========================================================
signal                       dir    meaning
============================ ====== ==========================================================
req, we, addr[7:0]           in     access in this cycle (sp)
wdata, wmask [WIDTH-1:0]     in     write data and bit mask (1 writes the bit)
rdata[WIDTH-1:0]             out    read data, registered: valid two cycles after req
wr_req, wr_addr, wr_data     in     port A write (dp)
rd_req, rd_addr, rd_data     in/out port B read, rd_data valid two cycles after rd_req (dp)
mbist (hrx_pkg::mbist_bus_t) in     broadcast self-test bus
mbist_fail                   out    sticky, cleared when a new test starts
============================ ====== ==========================================================

The MBIST bus carries ``active`` (test running, selects the BIST port),
``men``, ``wen``, ``ren``, ``port_b`` (the two-port macros use port B for this
operation; single-port macros ignore operations with ``port_b`` set), ``addr[7:0]``
and ``data[31:0]`` (a 64-bit macro sees the word twice), and ``check`` with
``expected[31:0]``, which arrive two cycles after the read that they judge.

Sequencer to lanes
~~~~~~~~~~~~~~~~~~

A pair is processed as a burst of four cycles, slot 0 to 3, in every lane at
once. Bursts start at least four cycles apart.

======================= ===== =========================================================
signal                  dir   meaning
======================= ===== =========================================================
burst_valid             out   this cycle carries slot burst_slot of a pair
burst_slot[1:0]         out   slot
burst_meas, burst_ref   out   the pair's samples, [11:0] each, held over the burst
burst_first             out   pair index n = 0 of an interval
burst_last              out   n = N-1
burst_at_k              out   n = K in an interval after the first since restart
======================= ===== =========================================================

Lane
~~~~

============================== ===== =============================================================================================================
signal                         dir   meaning
============================== ===== =============================================================================================================
burst_*                        in    as above
inc_write, inc_slot[1:0]       in    load an increment for slot inc_slot of this lane
inc_value[31:0], inc_now       in    inc_now = 1 loads it at once (restart), else at pair K
late                           out   one-cycle pulse: burst_at_k found no update waiting; the update then loads at the first pair after it arrives
dump_ready                     out   one-cycle pulse when the dump registers hold a closed interval
dump_slot[1:0]                 in    dump register select, registered in the lane so that dump_* follow it a cycle later; 0 while dump_ready is high
dump_i[39:0], dump_q[39:0]     out   sums of the selected slot
dump_phase[31:0]               out   extended phase D of the selected slot
host port, mbist, mbist_fail   \-    table T of this lane
============================== ===== =============================================================================================================

Tracking
~~~~~~~~

``hrx_tracking`` runs once per closed interval and once at each restart.

========================================== ===== ========================================================================
signal                                     dir   meaning
========================================== ===== ========================================================================
init_start                                 in    restart: write base + integrator of every channel with inc_now
init_done                                  out   level, high once the restart loads are written
dump_ready, dump_* [LANES]                 in    lanes' dumps
dump_slot[1:0]                             out   to every lane
interval (hrx_pkg::interval_t)             in    the closed interval's working settings and status, valid with dump_ready
inc_write[LANES-1:0], inc_slot, inc_value,       inc_now  out  to the lanes
det_begin, det_valid, det_phase, det_mag         out  start of an interval's channels, then U_c and M_c in channel order
fit_start, fit_interval                    out   every channel done; interval info for the fit
fit_mem_req, fit_mem_addr[7:0]             in    FITMEM read for the fit, served while tracking is idle
fit_mem_ack, fit_mem_rdata[31:0]           out   its answer
CAL and FITMEM host ports, mbist           \-    CAL (64-bit) and FITMEM
========================================== ===== ========================================================================

A lane decides, in the cycle that slot 0 of a pair is on the burst bus, which
increment each slot advances on, from the pending flags registered before that
cycle; an update written in that same cycle counts from the next pair. A lane
reports late within two cycles of slot 0, and the sequencer closes an interval
at slot 2 of its last burst, so a late pulse for pair K = N-1 still lands in its
own interval. A trigger stamps the first pair popped in or after the cycle of
the synchronized edge, and the snapshot starts at the same pair.

Tracking runs one CORDIC engine with a period of 16 cycles a channel. The
last update of an interval reaches its lane 205, 269 and 333 cycles after
dump_ready at ``MODES`` = 6, 8 and 10, so K = 96 at 32 MS/s (405 cycles)
leaves margin at every size.

Fit and records
~~~~~~~~~~~~~~~

``hrx_fit`` reads x_k, w_k and U_c from FITMEM after fit_start and gives
``fit_done`` with slope, intercept, residual, singular and the interval info
within 600 cycles. Since x_k and w_k can change only while the datapath is
held, the fit forms S0, S1, S2 and D once after each restart (it takes
``init_done``) and only T0, T1, the divisions and the residual per interval.
A summary record becomes readable by the result port once all eight words are
written, and a detail record only once its summary is written; if the summary
is dropped, its detail words are taken back, so ``detail_follows`` is exact. ``hrx_records`` writes the summary record to FIFO_SUM on
fit_done and the detail words to FIFO_DET as tracking gives them, and offers
each FIFO to the result port as a word stream (valid, data[31:0], ready).
It takes ``dp_hold`` through a register of its own, a cycle after the other
units. A record event in that cycle is rolled back with the record under way,
and none can arrive in the first cycle after a restart.

Other units
~~~~~~~~~~~

``hrx_adc_capture`` gives ``pair_valid``, ``pair_meas``, ``pair_ref`` and
``pair_lost[3:0]`` (pairs dropped just before this one, saturating at 15) in
``clk``, and takes ``pair_pop``. ``hrx_snapshot`` watches the sequencer's pair
stream (``pair_taken``, samples and ``pair_count[31:0]``). ``hrx_spi_slave``
hands ``hrx_registers`` a request toggle with held command, address and data,
and gets back a response toggle with held read data.

Throughput and latency
----------------------

Every lane takes a sample pair as a burst of four ``clk`` cycles, so the lanes
accept up to 33.75 MS/s and the ADC's 32 MS/s leaves 4.22 cycles for each
pair. The figures below are at 135 MHz, 32 MS/s and ``MODES`` = 8 unless a
row says otherwise.

================================== ============== ====================================================
quantity                           value          derivation
================================== ============== ====================================================
pair period                        4.22 cycles    135 MHz / 32 MS/s = 4.21875
lane capacity                      33.75 MS/s     135 MHz / 4 cycles
shortest interval                  1,080 cycles   256 × 4.21875
tracking, dump_ready to lane       320 cycles     at most, ``hrx_tracking`` interface
tracking and fit                   920 cycles     320 + 600 to ``fit_done``, within one interval
K = 96 pairs                       405 cycles     96 × 4.21875
new increment first used, K = 96   409 cycles     (K + 1) × 4.21875 after the interval's last pair
largest K for the loop limit       120            (K + 1) × 4.21875 ≤ 512
records, N = 256                   648 cycles     (160 bytes + 2 gap slots) × 4, 60 % of the interval
records, N = 256, MODES = 10       776 cycles     (192 bytes + 2 gap slots) × 4, 72 % of the interval
================================== ============== ====================================================

An update computed from interval j is first used at pair K of interval j+1,
which comes K + 1 pair periods after the last pair of interval j. The loop
must act within 512 cycles of the interval closing, so at a sample rate f_s
the host keeps ``UPDATE_K`` ≤ floor(512 × f_s / 135 MHz) - 1, which is 120 at
32 MS/s. The same K + 1 pair periods must also hold the lane's dump and the
320 cycles of tracking, or the update is flagged late and loads at the first
pair after it arrives. At the default K = 96 this leaves 88 cycles for the
dump.

A product of a 12-bit sample and a saturated table value is at most
2,048 × 32,767 < 2^26 in magnitude, and the 4,096 products of the longest
interval stay below 2^38. The 40-bit sums therefore never wrap, with one bit
to spare.

Floorplan
---------

The die is square, with 16 pads a side. The core is sized by the utilization
rule

    U = (A_cells + A_SRAM) / A_core = 0.56

taken on the netlist that enters placement, where A_cells is the area of the
standard cells (pad cells excluded) and A_SRAM that of the macros. The
plan's estimate of A_cells is 0.80 mm², for about 6,400 scan flip-flops and the
logic around them. The first synthesis replaces the estimate, and the core and
die follow from it by the same rule.

==================== ======================= ==========================================
quantity             plan's estimate         measured, ``MODES`` = 6 (run 15, f62c408)
==================== ======================= ==========================================
A_SRAM               0.632 mm² (10 macros)   0.583 mm² (9 macros)
A_cells              0.80 mm²                1.186 mm² (from U and A_core)
A_core               2.56 mm² (1.60 mm side) 3.149 mm² (1,776 × 1,773 µm)
U at the floorplan   0.56                    56.18% (``make check-floorplan``)
die side             2.33 mm                 2.507 mm, frozen in the floorplan settings
pad pitch            105.6 µm                114.0 µm on every side
==================== ======================= ==========================================

The die side is frozen at 2,507 µm, the size that the rule gave on the frozen
netlist, so that a late cell change cannot move the outline; the floorplan
check still measures U against 56 ± 1%.

A_SRAM is seven 256x32 single-port macros of 416.64 × 118.78 µm (0.346 mm²),
CAL at 784.48 × 118.78 µm (0.093 mm²) and the two 256x32 two-port FIFOs at
702.83 × 136.97 µm (0.193 mm²). Each side of the die adds 365 µm to the core:
a 45 µm ring zone, the 180 µm I/O cell, the 70 µm bond pad and the 70 µm
seal-ring offset. The pad rows start 140 µm inside the die edge and end at
180 µm corner cells, so the 16 pad cells of 80 µm share 2,330 - 280 - 360 =
1,690 µm, a pitch of 105.6 µm with fillers between them. At ``MODES`` = 10 a
fifth table T4 joins the north row, which then spans 4 × 416.64 = 1,667 µm and
needs the larger core that the rule gives at that size. The floorplan script
places the tables by count.

Macros
~~~~~~

All macros are unrotated. Their signal pins lie on one long edge, on Metal2, so
the orientation sets which way the pins face, and each row faces the logic that
uses it.

============= ============= =========== ======================================== =============
row           orientation   pins face   macros, west to east                     length (µm)
============= ============= =========== ======================================== =============
north edge    N             south       T0, T1, T2                               1,249.9
middle upper  FS            north       T3 (``MODES`` >= 8), CAL                 1,201.1
middle lower  N             south       SNAP_M, SNAP_R, FITMEM                   1,249.9
south edge    FS            north       FIFO_SUM, clock entry gap, FIFO_DET      1,405.7
============= ============= =========== ======================================== =============

The two middle rows are placed back to back against the east side of the core
and form the middle strip. At the west end of the strip they leave a gap of
about 350 µm, opposite the ADC pads. The south row leaves up to 194 µm between
the FIFOs at the centre line of the core for the clock trunk. The 40 µm gap
between SNAP_M and SNAP_R, with no macro above it in the upper row, lies over
the ``clk`` pad and is the one channel through which clock nets cross the
middle strip (Clock tree). The tree stage finds it from the macros' places and
stops if no channel of 30 µm is left.

============== ==============================================================================
place          units
============== ==============================================================================
north band     lanes 0 to 2 under T0 to T2, lane 3 above T3, ``hrx_tracking`` above CAL
west gap       ``hrx_adc_capture`` and ``hrx_sequencer``, feeding both bands
south band     ``hrx_fit`` under FITMEM, ``hrx_snapshot`` under SNAP_M and SNAP_R,
               ``hrx_records`` above the FIFOs, ``hrx_result_port`` in the south-east corner
               by the result pads, ``hrx_spi_slave`` and ``hrx_registers`` at the east by the
               SPI pads, ``hrx_mbist``
============== ==============================================================================

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

Every macro blocks Metal1 to Metal4. Metal5 and TopMetal1 pass over the
macros, where the power straps also run.

=========== ============ ========= =============================================
layer       direction    pitch     tracks over one 256x32 macro, before straps
=========== ============ ========= =============================================
Metal5      east-west    0.42 µm   282 across its 118.78 µm height
TopMetal1   north-south  3.28 µm   127 across its 416.64 µm width
=========== ============ ========= =============================================

A bus that has to run east-west over a row uses Metal5. Buses between the
bands cross the middle strip north-south on TopMetal1 over the macros, or on
Metal2 and Metal4 through the west gap. These are the detail stream from
tracking to the records, the FITMEM ports of tracking (FITMEM faces the south
band) and of the fit, the host ports from ``hrx_registers`` to the tables and
CAL, and the MBIST bus with its fail flags.

Clocking
--------

The chip takes three clocks at its pins and forwards one.

================ ============================ ==================== ===============================================
clock            source                       period               registers
================ ============================ ==================== ===============================================
``clk``          pad at the centre of the     7.4074 ns (func,     the core, record FIFOs, result port, register
                 south side                   mbist), 40 ns        file and MBIST
                                              (shift)
``adc_clk``      pad on the west side         31.25 ns minimum     capture bank and the FIFO's write side
``spi_sck``      pad on the east side         40 ns minimum        SPI shift register, bit counter, toggles and
                                                                   held words
``res_clk``      generated, ``clk`` / 4       29.63 ns             none, it is an output only
================ ============================ ==================== ===============================================

``adc_clk`` and ``spi_sck`` are asynchronous to ``clk``. Every crossing is
listed below, and no other path runs between the domains. In the constraints
each crossing is bounded to one ``clk`` period, without a hold check.

============================== ======================= ==================================================================
signal                         crossing                method
============================== ======================= ==================================================================
sample pairs                   ``adc_clk`` to ``clk``  8-entry FIFO, Gray pointers, two-flop synchronizers each way
SPI requests and answers       ``spi_sck`` and ``clk`` toggle handshake, with command, address and data held until
                                                       answered, except the last bit of a write, which holds until the
                                                       next ``spi_sck`` edge
``trig``                       pin to ``clk``          two-flop synchronizer, then edge detection
``mbist_en``                   pin to ``clk``          two-flop synchronizer
``rst_n``                      pin to ``clk`` and      asserted asynchronously, released by a reset synchronizer in
                               ``adc_clk``             each domain (the SPI slave is reset directly)
``dp_reset``, ``adc_reset``    ``clk`` to both FIFO    asserted asynchronously into both sides, released through each
                               sides                   side's synchronizer
============================== ======================= ==================================================================

Clock tree
~~~~~~~~~~

The memory band, the two middle rows of macros, blocks Metal1 to Metal4 across
most of the core's width at its middle height, and Metal4 is the only vertical
clock layer below TopMetal1. The tree is therefore built as two halves, one
on each side of the band, and the band is its top split line. A register
belongs to the half on its side of the band's centre line, which also
assigns those in the west gap. The trunk, the early tree's nets to the
memories and gates north of the band, and one net of each gated tree that
has registers on both sides cross it, through the channel between SNAP_M and
SNAP_R (x 1,187 to 1,227 µm between the macros' edges), which lies over the
``clk`` pad, holds no row and has no macro in the upper row above it. Clock
routing through the west gap is not forbidden.

============================================ =================================
target                                       value at the slow corner
============================================ =================================
insertion, ``clk`` pin to any register       3.5 ns at most
skew over all registers                      0.6 ns at most
macro clock pins                             own branch, 0.85 to 1.0 ns early
``adc_clk`` pin to the capture bank          1.2 ns at most (see Port timing)
============================================ =================================

The project's clock script measures insertion and skew and reports the macro
clock pins' offset separately, because those pins are excluded from the skew.
Skew is taken as the latest late arrival less the earliest early arrival,
with the mode's on-chip variation derates, so the derates take about 12% of
the insertion (0.32 ns at 2.7 ns) before any real spread. The report also
gives the spread of the late arrivals without derates.

The trunk runs north from the pad at double width and double spacing, with a
repeater at the core edge and one 450 µm on, to the channel's south mouth. Its
last net feeds three buffers: the roots of the two halves, one at each mouth
of the channel, and the root of the early tree at the south mouth. The rule
covers the pad's net, the trunk's nets and the nets from each half's root;
the root delay chain below them takes the default rule.

Each half is a tree of ``sg13g2_buf_16`` of equal depth to every register,
with at most eight loads a buffer. Its registers are cut into a few groups of
equal count along the longer side of their box, each group behind a buffer at
its centre, level by level: four levels below the root for the 4,654 registers
north of the band and the 3,912 south of it, with five to six loads a buffer.
The tree builder's binary H-tree, which served up to run 19, took eleven
buffers below the root at 0.12 to 0.19 ns each. The sub-trees below one net
then come out apart, because groups cut by count lie at unequal distances
from their parent, so each net, from those above the leaves upwards, brings
its earlier sub-trees to its latest by ``sg13g2_buf_2`` (about 0.12 ns) and
``sg13g2_dlygate4sd1_1`` cells (about 0.45 ns) at their buffers.

Each clock gate, clock mux and the ADC clock inverter drives one buffer beside
it. A gated tree or test clock whose registers lie on both sides of the band,
as do the twelve ``sums_clk`` trees, has a buffer for each side at the
channel's mouths, and each side is a tree of the same kind. The two sides, and
the two halves, are brought to the same mean by delay cells at the earlier
side's buffer.

The memories lead the registers, and a gated tree is deeper than the
registers' own below where it would hang, so every memory, gate and clock mux
test input gets a ``sg13g2_buf_16`` on the early tree, whose root sits beside
the halves' roots. The halves are then delayed at their roots, behind a
buffer that drives their first level, until every memory leads them by
1.05 ns and no gated tree, nor in test mode a clock mux's tree, comes later
than they do. Delay cells at each memory and at each gate's clock pin then
trim it to its target: a memory to a lead of at most 0.96 ns, a gated tree to
the registers' mean, and each clock mux's test input, with ``test_mode``
high, to the registers' mean in test mode.

The insertion budget is set on the tree stage's estimate at the slow corner,
with parasitics from placement and the routed clock wire's resistance and
capacitance (0.8 Ω and 0.2 fF a micrometre). The measured column is the tree
that the stage builds (tree E of the clock tree design record), on run 19's
placement, along the path of a register at the mean
(``u_fit.u_mac_y0.shifted[18]``, south half).

=============================================== =========== ==========================
stage                                           estimate    tree E, tree stage
                                                (ns)        (ns, arrival at output)
=============================================== =========== ==========================
``clk`` pad (``sg13g2_IOPadIn``)                0.15        0.144
trunk, two repeaters                            0.35        0.492
side delay of the earlier half, two             0 to 0.3    0.821
``sg13g2_buf_8``
half's root at the channel's mouth              0.1 to 0.2  0.930
root delay, two ``dlygate4sd1_1`` and two       0.5 to 0.9  1.615
``buf_2``
buffer that drives level 1                      0.15        1.772
balance cell above level 1                      0 to 0.45   2.192
four levels of ``sg13g2_buf_16``, the last      0.7         2.842
one the leaf
registers' mean                                 2.6 to 2.9  2.838
=============================================== =========== ==========================

For the latest register the measured figures are these (clock tree design
record). The global route and routed figures agree within 0.14 ns (tree C)
and 0.24 ns (tree E) on the latest register, where run 18's tree had moved by
0.77 ns from the tree stage to the final extraction, so about 0.3 ns is kept
in hand below the limit.

=================================== =========== =========== ===========
figure at slow, func                tree stage  global      routed,
                                                route       before repair
=================================== =========== =========== ===========
tree E, latest register             3.154       2.783       3.021
tree C, latest register             2.966       2.551       2.689
=================================== =========== =========== ===========

A register's own late and early arrivals lie 0.31 to 0.38 ns apart at this
insertion on the estimate, and 0.26 to 0.33 ns once routed (tree C), so the
skew limit leaves about 0.3 ns for the spread of the late arrivals. The
figures of each tree that was judged, at the tree stage, at global route and
once routed, are in the clock tree design record.

After routing, the repair on the routed design measures the memories' lead
again on the extracted parasitics and adds delay cells to any that lead by
more than 1.0 ns.

The window is placed by the slow corner. The fast corner's offset follows from
the same cells.

SRAM clock offset
~~~~~~~~~~~~~~~~~

The macro inputs need more hold than a flip-flop's clock-to-output gives. The
figures below are the largest holds in the kit's SRAM Liberty at
slow_1p08V_125C and fast_1p32V_m55C, for the address, data and bit-mask pins
with clock and data transitions up to 0.11 ns. At the smallest transitions the
256x32 macro needs 0.85 ns on its address and 0.91 ns on its data pins at
slow, CAL and the FIFOs 1.05 and 1.03 ns on their data pins. The control pins
(MEN, WEN, REN) need at most 0.51 ns at slow and 0.24 ns at fast. The register clock-to-output is taken as
0.3 ns at slow and 0.12 ns at fast (``sg13g2_sdfrbpq_1`` switches in 0.27 ns
and 0.12 ns at its fastest in the kit's cell Liberty), and the hold
uncertainty is 0.05 ns.

====================================== ========== ========== ============== ==============
macro                                  hold,      hold,      offset         offset
                                       slow (ns)  fast (ns)  needed, slow   needed, fast
====================================== ========== ========== ============== ==============
1P 256x32 (tables, SNAP, FITMEM)       0.94       0.39       0.69           0.32
1P 256x64 (CAL)                        1.08       0.42       0.83           0.35
2P 256x32 (FIFO_SUM, FIFO_DET)         1.07       0.41       0.82           0.34
====================================== ========== ========== ============== ==============

The offset needed is the hold less the clock-to-output plus the uncertainty.
The macro clock pins are therefore driven from their own branch, scheduled
0.85 to 1.0 ns ahead of the registers at slow. The same branch gives about
0.4 ns at fast, because its buffers speed up by about the factor that the
flip-flop does, which is an estimate until the clock tree is built. No delay
cells are used for this hold. The offset costs the paths into the macros up to
1.0 ns. Their registers sit in the wrapper beside the macro, and the worst
setup of a macro input at slow is 0.46 ns (MEN, WEN), so 5.7 ns of the period
remain for them. The address and data pins have negative setup.

SRAM read window
~~~~~~~~~~~~~~~~

DOUT goes straight into a register at the macro's edge, with no logic between.
Clock-to-output at slow, over the Liberty's load range, is 5.13 to 5.44 ns for
the 256x32 single-port macro, 5.15 to 5.46 ns for CAL and 5.25 to 5.57 ns for
the FIFOs. The period less 0.22 ns of uncertainty, about 0.3 ns of register
setup and 5 % OCV on the clock-to-output leaves 6.6 ns, so the read margin is
1.04 ns for the FIFOs and at least 1.15 ns for the others before the clock
offset, which adds its 0.85 to 1.0 ns.

Test modes
~~~~~~~~~~

================================== ========== ================ ================== ============== =================
mode                               ``clk``    ADC domain       SPI domain         capture bank   reset
                                                                                  inverter       synchronizers
================================== ========== ================ ================== ============== =================
func                               135 MHz    ``adc_clk``      ``spi_sck``        in use         in use
shift (``test_mode``, ``scan_en``) 25 MHz     ``clk``          ``clk``            bypassed       bypassed
capture (``test_mode`` alone)      tester     ``clk``          ``clk``            bypassed       bypassed
mbist (``mbist_en``)               135 MHz    ``adc_clk``      ``spi_sck``        in use         in use
================================== ========== ================ ================== ============== =================

``test_mode`` switches the ADC and SPI domains to ``clk`` through the clock-mux
wrappers and bypasses the capture bank's clock inverter, so every flip-flop
shifts on the rising edge of ``clk``. The clock gates take ``scan_en`` as
their test enable. The eight chains run from ``adc_d[7:0]`` to ``res_d[7:0]``
and have a lockup latch wherever a chain crosses from one functional domain to
another.

The chains are stitched after global placement. The scan flops are sorted by
height and cut into eight bands of equal count, so the chains differ by one
flop at most, and chain c takes the c-th band from the south. Inside a band the
ADC domain's flops come first, then ``clk``'s, then the SPI domain's, each in
columns of 40 µm from west to east that are walked north and south in turn. A
lockup latch (``sg13g2_dllrq_1``, reset tied off) is opened by the clock of the
domain that the chain leaves, so it holds that domain's last bit through the
high phase. A synchronizer's first stage never ends a chain, since its output
would then reach a pin. The scan stage writes each chain in shift order to
``scan_chains.txt`` in the reports, which the final netlist's scan run reads.
At ``MODES`` = 6 the chains hold 1,263 or 1,264 of the 10,109 flops, with a
lockup latch at each of the few places where a band's ADC or SPI flops meet
``clk``'s.

Port timing
-----------

Pad delays are from the kit's I/O Liberty at slow_1p08V_3p0V_125C and
fast_1p32V_3p6V_m40C. Output pads are read at 10 pF (interpolated between the
9 pF and 12 pF points where the table has no 10 pF point) with a 0.02 ns input
transition, the input pad at its first table point (0.12 ns at the pad, 24 fF).

=============================== ======================= ============== ==============
pad                             arc                     slow (ns)      fast (ns)
=============================== ======================= ============== ==============
``sg13g2_IOPadIn``              pad to core, rise/fall  0.13 / 0.68    0.05 / 0.30
``sg13g2_IOPadOut16mA``, 10 pF  core to pad, rise/fall  4.24 / 4.05    1.81 / 1.49
``sg13g2_IOPadTriOut16mA``      data, 1 pF to 10 pF     2.68 to 4.35   1.08 to 1.86
``sg13g2_IOPadTriOut16mA``      enable, 10 pF           4.36           1.89
=============================== ======================= ============== ==============

ADC port
~~~~~~~~

Each sample is captured on the edge opposite its launch, half a period
(15.625 ns) later. It is valid at the pin 7 ns after its launch, so 8.6 ns
remain for the pad, the wire and the register setup, against the clock's own
delay to the capture bank. The next sample changes the pins 2 ns after the
capture edge at the earliest, and that is the budget for hold. The falling
clock edge passes the input pad 0.55 ns later than rising data (0.68 against
0.13 ns at slow), which leaves about 1.4 ns for the ``adc_clk`` tree after the
pad, less OCV and the hold uncertainty. The capture bank therefore sits in the
west gap beside the ADC pads, on its own tree of at most 1.2 ns. Setup then
keeps about 7 ns.

Result port
~~~~~~~~~~~

The port registers change at phase 0 of the divide-by-4 count and the
``res_clk`` register rises three ``clk`` cycles later, both through the same
16 mA pad into 10 pF. Setup is taken from the change three cycles before the
``res_clk`` edge and hold against the next change one cycle after it (a
multicycle exception, backed by the testbench assertion on phase 0).

============================================ ============ ============
term (ns)                                    setup        hold
============================================ ============ ============
data change to and from ``res_clk`` edge     22.22        7.41
output delay at the pins (12.0 max, 0 min)   -12.00       0.00
pad mismatch with 5 % OCV, slow              -0.42        -0.61
uncertainty                                  -0.22        -0.05
skew between the port registers, at most     -0.60        -0.60
margin, slow                                 9.0          6.2
margin, fast (pad mismatch -0.49 for hold)                6.3
============================================ ============ ============

The setup mismatch is the data's late rise (4.24 × 1.05) against the clock's
early rise (4.24 × 0.95). The hold mismatch is the data's early fall against
the clock's late rise.

SPI
~~~

``spi_miso`` is launched on the rising edge of ``spi_sck`` and sampled by the
host on the next rising edge, 40 ns later. Against the 18 ns output delay this
leaves 22 ns for the clock pad (0.13 ns), the ``spi_sck`` tree to the port
register beside the pad, its clock-to-output and the tri-state pad (2.68 ns at
1 pF to 4.35 ns at 10 pF), about 5.7 ns in all at slow with OCV and 0.5 ns
for the tree. The interface manual's promise of valid data 18 ns after the
edge holds with about 12 ns to spare. Data changes no earlier than about 1.2 ns after the edge at
fast, which is the hold margin against the 0 ns minimum. Launched on the
falling edge, as mode 0 would have it, ``spi_miso`` would have 20 - 18 = 2 ns,
less than the tri-state pad alone.

``spi_mosi`` and ``spi_csn`` change up to 18 ns after the falling edge and are
sampled on the rising edge 20 ns after it, which leaves 2 ns at the pins. The
data pad's fall (0.68 ns) and the register setup (about 0.35 ns) take most of
it, offset by the clock's pad and tree, so setup keeps about 1 ns when the port
registers sit beside their pads. Hold has about 20 ns. The ``spi_mosi`` pad
drives one register only, and the slave takes command, address and data from
the shift register an edge later. ``spi_csn`` enables the command, address and
request registers at the same edge, which only ``rst_n`` clears, so an edge
2 ns after ``spi_csn`` rises changes none of them, however late the clear of
the bit counter arrives. The first read request therefore leaves at
the first edge of the dummy byte, five ``spi_sck`` periods before its answer
must be in the slave's synchronizer, against at most 13 ``clk`` cycles in the
register file.

Shift mode
~~~~~~~~~~

The tester drives ``adc_d[7:0]`` (scan in) and the other data inputs 5 ns to
15 ns after a rising edge of ``clk`` at the pins, and strobes ``res_d[7:0]``
(scan out) 10 ns before the next rising edge, with ``clk`` at 40 ns and 10 pF
on every output.

=============================== =============== ===========================================================
check, slow corner              margin (ns)     derivation
=============================== =============== ===========================================================
scan-in setup                   about 24        40 - 15 - pad 0.68 - setup, plus the clock insertion
scan-in hold                    about 1.6       5 + pad 0.13 - insertion 3.5
scan-out setup                  about 21        40 - 10 - insertion 3.5 - clock-to-output - pad 4.24 × 1.05
scan-out hold                   at least 1.5    the output pad alone at fast (1.49)
=============================== =============== ===========================================================

The 5 ns minimum at the inputs is what holds scan-in against a ``clk`` tree of
up to 3.5 ns, and the 2 ns of the functional ADC window would not.

Power grid
----------

A TopMetal2 ring around the core takes each core supply pad from the core side.
TopMetal1 straps run north-south over the whole core, macros included, Metal5
straps run east-west and meet the macros' Metal4 supply pins, and Metal1 rails
follow the rows. Widths and pitches follow from the two budgets below, with a
denser pitch or wider rails in the lanes where the EM check asks for them.

Static IR drop
~~~~~~~~~~~~~~

The specification allows 2 % at 1.25 times the peak workload's power. Static
drop scales with current, so at the peak workload itself the limit is 1.6 %, or
19.2 mV at 1.2 V, for VDD and for VSS each. The chip is one level with no
hardened block inside it, so the whole 1.6 % belongs to this level.

==================================== ===============
part of the grid                     budget (mV)
==================================== ===============
pads and TopMetal2 ring              5
TopMetal1 and Metal5 strap mesh      10
vias and Metal1 rails                4
total                                19 of 19.2
==================================== ===============

Electromigration
~~~~~~~~~~~~~~~~

Every grid wire and via, at 1.25 times the peak workload's current, must stay
under half of the kit's DC limit. This is the specification's bar. It binds,
and the grid is sized to it. The limits are the ``DCCURRENTDENSITY AVERAGE``
values of the kit's technology LEF. The LEF gives no unit for the cut layers,
and the SG13G2 Process Specification (Rev. 1.2, section 2.15, Maximum Current
Densities) gives the same numbers per via, so they are read per cut.

============ ================= ================ ============================
layer        kit limit         half (the bar)   Black's law (× 0.183)
============ ================= ================ ============================
Metal1       1 mA/µm           0.5 mA/µm        0.18 mA/µm
Metal2-5     2 mA/µm           1.0 mA/µm        0.37 mA/µm
TopMetal1    15 mA/µm          7.5 mA/µm        2.75 mA/µm
TopMetal2    16 mA/µm          8 mA/µm          2.93 mA/µm
Via1-4       0.4 mA per cut    0.2 mA per cut   0.073 mA per cut
TopVia1      1.4 mA per cut    0.7 mA per cut   0.26 mA per cut
TopVia2      10 mA per cut     5 mA per cut     1.8 mA per cut
============ ================= ================ ============================

The Black's-law column is an analysis kept beside the bar, and no item is
judged against it. It estimates the derating for a 15-year product at 125 °C
from Black's law, MTTF ∝ j^-n × exp(Ea / kT). For the same failure fraction,
the current density allowed for a life L at temperature T, relative to the
kit's limit for L_ref at T_ref, is

    j / j_kit = (L_ref / L)^(1/n) × exp((Ea / nk) × (1/T - 1/T_ref))

The technology LEF states no reference conditions. The process specification
gives them (section 2.15 and Attachment A, measurement condition A.v): less
than 0.01 % failures in 11 years at 105 °C, which is what is assumed here.

====================== ==================== ======================================================
quantity               value                source
====================== ==================== ======================================================
L_ref, T_ref           11 years, 378.15 K   SG13G2 Process Specification, section 2.15
L, T                   15 years, 398.15 K   the specification's product
Ea                     0.9 eV               Hu et al., *Electromigration of Cu/low dielectric
                                            constant interconnects*, section 7.1
n                      1                    Budiman et al., *Electromigration-Induced Plastic
                                            Deformation in Cu Interconnects: Effects on Current
                                            Density Exponent, n, and Implications for EM
                                            Reliability Assessment*, Conclusions
life term              0.733                (11 / 15)^1
temperature term       0.250                exp(-10,444 K × 1.328e-4 / K)
derating               0.183                product of the two terms
====================== ==================== ======================================================

Ea = 0.9 eV is the Cu/cap interface value of Hu et al. (section 7.1, 0.72 eV
where the liner interface was the fast path), and Gall et al., *Large-scale
statistical analysis of early failures in Cu electromigration, Part II: Scaling
behavior and short-length effects*, section II, found 0.83 eV for the early
failures that set chip life. n = 1 follows Budiman et al., who show that the
larger n of accelerated tests overestimates life at use conditions. Gall et
al. fit n = 1.5 to early failures (section III), which would derate less.

======== ======== ========= ========= =========
n        0.72 eV  0.83 eV   0.9 eV    1.1 eV
======== ======== ========= ========= =========
1        0.24     0.20      0.18      0.13
1.5      0.39     0.35      0.32      0.26
2        0.49     0.45      0.43      0.37
======== ======== ========= ========= =========

The Black's-law figure rests on these parameter choices, and they are
copper's. The papers treat copper interconnect, while SG13G2 has aluminium
metal (Process Specification, section 1), and no activation energy or
exponent for the kit's metal is available to the project. Across the table
the factor runs from 0.13 to 0.49. With the same reference conditions, n = 2
and Ea = 0.72 eV give 0.49 of the LEF limit where the chosen pair gives 0.183.

====================== ================== ==================
term                   n = 1, 0.9 eV      n = 2, 0.72 eV
====================== ================== ==================
Ea / k                 10,444 K           8,355 K
life term              0.733              0.856
temperature term       0.250              0.574
derating               0.183              0.49
====================== ================== ==================

The life term is (11 / 15)^(1/n) and the temperature term
exp((Ea / nk) × (1/398.15 K - 1/378.15 K)), with the bracket at
-1.328e-4 / K. The specification's half lies just above the whole table.

In run 11 (commit 2cb6d9c) every grid wire and via stayed under the bar, the
worst at 78 % of it (0.39 of the LEF limit, on a Metal1 rail), while 407
items were above the 0.183 figure. The worst item is also under the 0.49 of
n = 2 and Ea = 0.72 eV.

No short-line (Blech) immortality credit is taken. Gall et al. (section III)
found that early failures from small slit voids under vias can occur before a
back-stress gradient forms, and that at small failure fractions the critical
jL product falls to about 2,100 A/cm from about 3,000 A/cm. Chang et al.,
*Mortality Dependence of Cu Dual Damascene Interconnects on Adjacent
Segments* (sections III and IV), saw a segment fail at jL = 1,250 A/cm, below
the 1,500 A/cm found for a lone line, and showed that the critical jL of a
segment depends on the current in its neighbours, so no single value holds in
a connected tree such as a grid. Hu et al. (section 6) note that the effect
needs a complete blocking boundary at the anode end, and that the measured
thresholds depend on the test structure.

The ring entries beside the core supply pads carry the most current. VDD joins
the ring over the pad's 65 µm TopMetal2 pin and VSS over its 80 µm TopMetal1
pin, with the TopVia2 array in the ring zone outside the pad. At the bar a VDD
entry across the full pin carries 520 mA and a VSS entry 600 mA, and the VSS
entry needs one TopVia2 cut for each 5 mA. At the 0.183 figure these are
190 mA, 220 mA and 1.8 mA. The EM script takes each entry's current from the
sign-off run's per-segment currents at the peak workload. In run 11 the
entries reached at most 17 % of the bar (``u_pad_vss_s0``).

Grid checks
~~~~~~~~~~~

Both budgets are judged on the sign-off run's static analysis of the final
layout. Its power comes from the bench's workload run, which has every channel
active, full-scale input and the shortest interval, so it is the peak workload.
For VDD and VSS the run writes the current in every wire segment and via of the
solver's network and the voltage at every cell terminal.

The IR report takes the worst drop of each rail, the larger of the solver's
worst node and the worst cell terminal, and multiplies it by 1.25. The grid is
linear and the cells are current loads, so the drop scales with power. The
result must stay within 2 % of 1.2 V (24 mV). Sign-off holds the unscaled drop
to 1.6 %, which is the same bar.

The EM check multiplies every current by 1.25 and reads the limits from the
technology LEF. A wire segment is taken at the width, across its direction of
flow, of the narrowest grid shape that holds both of its ends: ring, strap,
rail, pad entry or the metal of a via. Where segments run side by side in one
shape, their currents are added across the section. A segment from the grid
into a cell pin is judged at the grid's width. Segments wholly inside the pins
of cells, memories or pads are counted but not judged, because that metal
belongs to the kit's cells. The solver merges the nodes of neighbouring via
cuts, so every cut is given to the nearest via record of its layer, and records
that share a node are judged together as their total current over their cuts.

An item is a miss when it exceeds half of the LEF limit. Its share of the
Black's-law figure (0.183 of the LEF value) is reported beside it as an
analysis, and items between the two are counted but do not fail. The ring
entries at the supply pads are listed first, with each pad's current, the
worst density in its entry and the worst via array there.

A pad's current is the current that leaves the solver's source box on its
bond pad. The solver holds every node inside the box at the supply, and no
node of a rail fed only from such sources and loaded only by cells lies
beyond the supply, so every record that crosses the box's edge carries
current out of the pad on VDD and into it on VSS. The sum of those records
is the pad's source current, and nothing flows back. The pads of a rail must
add up, within 1 %, to the current that the same solve drew from the rail's
cells and macros, their powers in the run's solver input over its 1.2 V,
at the same 1.25 scale. Otherwise the check fails.

Each via array under a pad's entry is also solved cut by cut, because the
merged record averages its current over the cuts while the cuts nearest the
leads carry more. The array is two plates, its metal on the lower and upper
layer on a grid of half the cut pitch, joined by one resistor per cut. Each
plate has a 10 µm lead beyond every edge where the net's metal goes on.
Current enters evenly over the far end of one lead and leaves over a lead of
the other plate. Any sharing of the array's current among its leads is a
mix of these pairs, so the largest cut over all pairs bounds the array. The
current passing by on each plate, the largest record beside it less the
array's own, is added with its own worst pair, which is exact for a plate
with two leads. The array's current is the sum of the run's via records
whose lower node lies on it. Sheet and cut resistances are read from the
kit's technology LEF and from its typical ITF, whose cuts are half as
resistive and crowd more, and the larger result is reported. A grid of a
quarter pitch moved the worst cut of a 4 by 8 array by under 1 %. A cut
above the bar fails the check. Two parts of the model are estimates: the
leads are fed evenly at their far ends, which the real strips and ring only
approach, and on a plate with three leads (the VDD strap landings under an
entry, one VSS array at a ring corner) the passing current is not exact.

A record that
cannot be matched to the database stops the check with a failure: a node off
the net's shapes, a cut without a record, a record without a cut, an unknown
layer or a malformed line.

The process specification (section 2.15) also gives absolute currents for
narrow lines, 0.36 mA for Metal1 from 0.16 to 0.36 µm wide and 0.6 mA for
Metal2 to Metal5 from 0.2 to 0.3 µm. These are above width times the LEF
value, so the LEF value is the tighter one at every width and is used
throughout.

Resets
------

The interface manual gives each reset's effect and minimum length. For the
designer, the reasons are these.

================ ============================== =================================================================
reset            minimum length                 reason
================ ============================== =================================================================
``rst_n``        200 ns, ``clk`` and            asserted asynchronously everywhere and released through the
                 ``adc_clk`` running            reset synchronizers of ``clk`` and ``adc_clk``. 200 ns is
                                                more than the 3 ``adc_clk`` plus 3 ``clk`` periods
                                                (116 ns at 32 MHz) that the ADC FIFO needs. The SPI slave is
                                                reset directly, so
                                                ``spi_sck`` must be still and ``spi_csn`` high from 200 ns before
                                                the release until 200 ns after it.
``dp_reset``     one SPI write, 48 ``spi_sck``  both sides of the ADC FIFO and their synchronizer pairs must
                 periods (1.92 µs at 25 MHz)    clear together, which takes 3 ``adc_clk`` plus 3 ``clk`` periods.
``adc_reset``    as ``dp_reset``                as ``dp_reset``. The capture side leaves reset on ``adc_clk``
                                                edges only, so a stopped ``adc_clk`` keeps it in reset.
``spi_csn`` high 200 ns                         clears only the bit counter and shift register. The toggles
                                                and held words wait for ``rst_n``, so a transfer that ends at
                                                its last edge is neither lost nor repeated.
================ ============================== =================================================================
