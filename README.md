# Thermal-HRX

Thermal-HRX is the ranging receiver of a large-volume laser tracker, in IHP
SG13G2. It takes a dual 12-bit ADC stream (measurement and reference arms of a
comb-mode heterodyne interferometer, DDR on one bus, up to 32 MS/s per arm),
mixes every sample against one tracked oscillator per comb mode and arm, turns
each interval's I/Q sums into calibrated phases with a CORDIC and a
second-order loop per mode, and fits measurement-minus-reference phase against
mode frequency. The slope gives the group delay (distance) and the intercept
the fine phase. Records leave on an 8-bit result port with frame and forwarded
clock; an SPI slave holds the register map. The chip is one flat level,
`hrx_chip`: 64 pads around `hrx_core` at 135 MHz with 9 SRAM macros, built at
`MODES` = 6 comb modes per arm (12 channels, 3 lanes).

![routed die](runs/hrx_chip.png)

The picture is the routed die of run 22 (Metal1 to TopMetal2), before fill,
and `runs/hrx_chip_clock.png` draws its clock nets alone.

## Targets and measured results

The design is not signed off: run 22's whole sign-off run gave SIGNOFF FAIL
on clocks alone. Figures come from run 22 (`runs/closure_run22.rst`): `make
signoff` from a clean checkout of 8e4c4cf in an empty build folder, which
moved between stages to d7dfd26, 63df010, 85f68c1, b40a5a6 and 78fe5e4, each
time keeping the stages already built by their input checksums. The layout
is that of 78fe5e4, with the GDS of the step before it held (one net's name
differs, no shape): the RTL with `trig`'s synchronizer out of the reset and
the SPI slave's select sampled at the edge, the 2.5 ns bound on the request
toggle, and the flow's own clock tree stage. Later commits change documents,
run records and the open list only. Release 1.1 is named below, and release
1.0 was commit 8402f07.

| target | specification | measured | run |
|---|---|---|---|
| mean cycles between records, shortest interval, 32 MS/s | at most 1,081 | 1,080 | bench, `+test=workload`, sign-off run 22 |
| samples lost in the peak workload | 0 | 0 | bench, `+test=workload`, sign-off run 22 |
| interval close to NCO update | at most 512 cycles | 410 (at the pins, upper bound) | bench, `+test=workload`, sign-off run 22 |
| bench on RTL, synthesized and final netlists | all pass | 17 of 17 items; gatesim 24 of 24 | sign-off, run 22 |
| mutants, all modules and control | 85% and 70% | both bars met (2 of 2 items); the four survivors (9, 10, 18 and 28) proved to change no pin | sign-off and `make mutant-proofs`, run 22 |
| coverage, lines and branches | 90% each | both bars met (3 of 3 items) | sign-off, run 22 |
| logic cells | requirements: about 33,000; plan, corrected after trial synthesis: about 69,000 at `MODES` = 6 | 68,383 cells at synthesis | sign-off size check, run 22 |
| core utilization at floorplan | 56% | 56.18% (core 1,776 × 1,773 µm, die 2,507 µm) | `make check-floorplan`, run 16 (same floorplan) |
| setup, all modes and corners, 135 MHz | no negative slack | met; least +0.172 ns, at slow in func and mbist | sign-off, run 22 |
| hold, all modes and corners | no negative slack | met; least +0.044 ns, at fast | sign-off, run 22 |
| recovery and removal | no negative slack | met (slack, 60 of 60 items) | sign-off, run 22 |
| slew, capacitance and fanout | Liberty's limits; `spi_miso` at its 9.7 pF board load | met at every mode and corner (28 of 28 items) | sign-off, run 22 |
| clock slew at typical | 150 ps | 164.92 ps on 2 of 10,118 clock pins (`mosi_bit` and one more) in every mode (open) | sign-off, run 22 |
| `trig` held high through `rst_n` | no edge, STATUS 0x00000300 after the reset | STATUS 0x00000100 with `adc_in_reset` masked (the bench stops `adc_clk` before the release), `trig_ignored` clear; a later edge sets it | bench, `+test=snapshot` (sign-off run 22); `make modes` at 8 and 10 |
| a rising edge of `spi_sck` 2 ns after `spi_csn` rises | changes no command, address or request | every one of the 58 registers held by `spi_csn` sampled at that edge, least slack +1.050 ns at slow, +1.382 ns typical, +1.555 ns fast; the counter's clear alone would miss by 1.157 ns at slow | `make spi-csn-edge`, run 22 |
| SPI write taken before its last bit may change, at the 110 MHz floor | within 40 ns | 38.86 ns (toggle 0.442 ns of its 2.5 ns bound, slack 1.670 ns) | `make spi-write-floor`, run 22 |
| `spi_miso` hold at fast with 1 pF on the bus | no negative slack | +2.095 ns data, +2.002 ns enable | `make light-load-hold`, run 22 |
| `spi_miso` released after `spi_csn` rises | 18 ns (9 ns timed by sign-off to the driver of `spi_miso_en`'s clear, 9 ns beyond it by the project) | 1.467 ns to the driver, 4.004 ns of 9 ns beyond, 5.471 ns in all, at slow | sign-off and `make spi-release`, run 22 |
| clock insertion and skew from the `clk` pad | 3.5 ns and 0.6 ns | insertion 3.059 ns (met); skew 0.722 ns at slow in func and mbist, 1.035 ns in shift, 0.429 ns at fast (open) | `make clock-report`, run 22 |
| memory clock lead | 0.85 to 1.0 ns at slow | 0.918 to 1.090 ns at slow, five pins above (open) | `make clock-report`, run 22 |
| static IR drop at 1.25 × peak power | 2% per rail | 0.463% VDD, 0.527% VSS | `make ir-report`, run 22 |
| supply EM at 1.25 × peak current | half the LEF DC limit | worst 74% of the bar; pad entries' worst cut 11%; 489 items over the Black's-law limit alone | `make supply-em`, run 22 |
| scan shift through every chain, final netlist | pass | 8 chains, 10,109 flops, 2,721 shift cycles, 0 wrong; 9 lockup latches at 9 domain changes | `make gl-sim`, `make check-lockups`, run 22 |
| MBIST at 135 MHz, final netlist | pass, and fail on a bad memory | pass in 5,138 cycles as the gate-level bench counts them (from the first rising edge of `clk` with `mbist_en` high to the first at which it sees `mbist_done` high, one edge after the one that raises it; the same bench read 5,137 on the RTL of d7dfd26 under Verilator); bad memory flagged | `make gl-sim`, run 22 |
| no unknown output after reset (four-state) | pass | pass (1,069 cycles after a 200 ns reset, no X or Z) | `make gl-sim`, run 22 |
| equivalence and RTL match of the final netlist | proved | passed (6 of 6 items) | sign-off, run 22 |
| antennas, crossings | clean | pass (antenna 1 of 1, crossings 13 of 13) | sign-off, run 22 |
| routing and parasitics | clean | pass (routing 6 of 6, parasitics 3 of 3) | sign-off, run 22 |
| DRC, LVS, seal ring and fill | clean | pass (DRC 3 of 3 items, LVS 25 of 25) | sign-off, run 22 |

The plan's first size of about 33,000 cells came before any synthesis. Trial
synthesis at `MODES` = 6 gave 48,881 cells with area recovery and 67,402 when
mapped for delay, because the arithmetic that every lane repeats (the two
fine-correction and the two mixer products, about 7,700 cells a lane) and the
fit's wide multiply-accumulate and divider (about 9,600) are larger than the
plan had counted. The design plan (Sizes) was corrected to the measured
size, and no function was cut to reach a number.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst` with the
register map), the bit-exact model, the RTL, the self-checking bench with its
mutant and coverage bars, constraints for the three modes, and a flow that
takes the design from a clean checkout to a filled GDS with seal ring:
synthesis, floorplan, power grid, global placement, scan stitching,
placement, the project's own clock tree stage (split at the memory band,
design plan, Clock tree), global and detailed route, repair on the extracted
routed design in up to three rounds (ending with the round before one whose
route fails), up to three mend rounds (open nets found in a fresh extraction
and routed again, the last setup and hold repairs at sign-off's corner
scaling), open nets left after them routed again alone without the trunk
rule, up to three times, and a check that the result extracts with no open
net, up to three electrical rounds (every pin over its slew, capacitance or
fanout limit fixed at its driver on a fresh extraction, with only the changed
and open nets routed again), stream and fill on the 5 nm grid. The hand-off
views (`make handoff`) are written from the final database, each corner's
timing model from its own SPEF read back; they were not written from run 22.

The three repairs of this layout: a `trig` level held through `rst_n` is no
longer taken as an edge (the synchronizer and edge register follow the pin
through the reset); the SPI slave's command, address and request registers
load only at an edge with `spi_csn` low, so an edge after `spi_csn` rises is
never taken as a bit whatever the delay of the counter's clear (which misses
that edge by 2.8 ns on the placed design, `runs/spi_checks_placement.rst`,
and by 1.157 ns at slow on run 22's layout);
and the request toggle is bounded to 2.5 ns, so the 110 MHz floor for writes
holds (38.9 ns against the 40 ns that the last bit is held, where the
crossing limit alone gave 43.8 ns). Each has a check that failed before it:
the bench's snapshot run and the size builds, `make spi-csn-edge` and `make
spi-write-floor`.

Open, each listed in `signoff/pending` with its figure and cause:
- Clock skew 0.722 ns at slow in func and 1.035 ns in shift against 0.6 ns,
  and five memory clock pins leading the registers by 1.009 to 1.090 ns
  against 0.85 to 1.0 ns (`make clock-report`, run 22). Insertion, 3.059 ns,
  and the skew at fast, 0.429 ns, are met (below, Clock tree).
- Sign-off's clocks check, on two rows new with the tree stage: the ADC
  capture's falling-edge bank is clocked 1.135 ns after the port registers'
  mean against at most 0.9375 ns, and two clock pins (`mosi_bit` and one more)
  see a 164.92 ps edge at typical against 150 ps.
- The probe build's `hold_start` check fails: a FIFO write under the
  undelayed hold after a restart (design review R3-7).
- Findings of the design review (`doc/design_review.rst`) marked open.

Weaknesses found in run 22 and left as they are: the repair rounds on the
routed design count only a cell's master and place as a change, so a pin
swap there keeps its old wires (the mend and electrical stages count pin
connections too); `flow/scripts/reroute_opens.tcl` is not among the mend
stage's checksummed inputs, so a change to it alone does not rebuild that
stage; and run 22's GDS was streamed and filled before the final stage
renamed one net (`clock_root_drive15230`), so it carries that net's old name
as a shape property while every shape is the same (`runs/closure_run22.rst`).

The whole sign-off run of run 22 (`signoff run -j 12 --record`) gave
**SIGNOFF FAIL** with 29 checks passed, among them DRC (3 of 3), LVS (25 of
25), slack (60 of 60: setup +0.172 ns, hold +0.044 ns), electrical (28 of
28), sdc (31 of 31), exceptions, crossings, routing, parasitics, antennas,
bench (17 of 17), gatesim (24 of 24), mutants, coverage and the planted
supply EM fault. clocks failed on 5 of 27 items, the ADC port skew in func
and mbist and the clock slew at typical in the three modes, which the open
list did not yet hold when the run started and now holds. The run wrote
`runs/signoff.csv`. `make signoff` ends with make's status 2 when any own
check or the sign-off command fails; run 22's own checks failed on the clock
report and the probes only, and `make mutant-proofs` proved all four
survivors. With these misses the chip is not signed off.

## Clock tree

The clock tree stage is designed with the floorplan (design plan, Clock
tree; `runs/clock_tree_design.rst`). The memory band is the tree's top split,
the trunk and the gated trees that span the band cross it in the channel
between SNAP_M and SNAP_R, and each half is a grouped tree of equal depth,
four levels below its root where run 19's H-tree had eleven. Run 22 is the
first whole run with it:

| from the `clk` pad, at slow unless noted | limit | run 19 (H-tree) | run 22 |
|---|---|---|---|
| insertion, func | 3.5 ns | 3.882 ns | 3.059 ns |
| skew, func and mbist | 0.6 ns | 1.605 ns | 0.722 ns |
| skew, shift | 0.6 ns | 2.004 ns | 1.035 ns |
| skew at fast, func | 0.6 ns | 0.914 ns | 0.429 ns |
| memory clock lead | 0.85 to 1.0 ns | 0.697 to 0.985 ns | 0.918 to 1.090 ns |

Skew is the latest late less the earliest early arrival with derates; without
derates the registers spread over 0.389 ns in func. The skew and five memory
leads still miss, so `clock_tree` stays open. The detailed router left
nets with the stage's trunk rule open after every route of run 22, and the
six that the last reroutes mended are at the default width.

Release 1.2 is not made.

## Release 1.1

Release 1.1 is commit 48f2506: the RTL frozen at 6eb8dce, the flow and
configuration of run 19 with the electrical rounds, the mutant proofs of all
four survivors, the light-load hold check and the open list of its time. On run 19's layout, at that
commit (run 21), `signoff run --release` gave **SIGNOFF FAIL**: 30 checks
passed, record (19 of 19) among them, with setup +0.147 ns and hold
+0.079 ns, and sdc failed on the two rows of `spi_miso`'s load in shift and
mbist, which the release bars do not accept. The project's own checks passed
there but for the clock report and the probes, so `make` ended with status
2. `make signoff` was last run at e0dd16d (run 20), which has the same flow
and layout, and gave **SIGNOFF OPEN** with 29 checks passed and sdc open on
its two listed rows. Release 1.1 is therefore not signed off.

Release 1.0 (8402f07) gave SIGNOFF FAIL under `signoff run --release` on
run 18's build, on electrical and the planted supply EM fault, which run 19
now passes.

## Building and testing

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD, KLayout
with its Python module, Icarus Verilog, Verilator 5, SymbiYosys with Yices,
Python 3 with NumPy and GNU make,
with the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model's self-test, the builds at `MODES` = 8 and 10, the flow through placement, the floorplan check and its refusal of a damaged floorplan, `signoff run --early` on the placed database, the EM, signal-layer, lockup and open-net checks on their clean and damaged cases, and the mutant proofs' refusal of four bad inputs |
| `make gds` | every stage to `build/hrx_chip/6_final.gds` (on 14 threads by default; `THREADS` sets the count, and a run repeats exactly only at the same count) |
| `make signoff` | the GDS and the grid run, then the whole sign-off run (`signoff run --record`, on `SIGNOFF_CORES` = 12) beside the project's own checks; `make -n signoff` runs it too, since the recipe calls make |
| `make mutant-proofs` | the proofs that the mutants surviving sign-off's mutant check change no pin (about 2.5 minutes on 3 threads; `MUTANT_SECONDS` sets each proof's limit) |
| `make light-load-hold` | `spi_miso`'s hold at fast with 1 pF on the bus, on the final layout, and its refusal of a host that needs 2.5 ns of hold |
| `make spi-release` | the part of `spi_miso`'s release after `spi_csn` that sign-off cannot time (clear to output, enable net and pad), on the final layout; `make spi-release-bad` sees it refuse a 1 ns budget |
| `make spi-csn-edge` | a rising edge of `spi_sck` 20 ns after the falling edge that `spi_csn` rises 18 ns after, at slow, typical and fast on the final layout: every SPI register that only `rst_n` clears must be held by `spi_csn` sampled at that edge, or else reached by the counter's clear in time; `make spi-csn-edge-bad` sees it refuse `spi_csn` at 19.8 ns |
| `make spi-write-floor` | the copy of a write word at the 110 MHz floor, four `clk` periods after the request toggle's bound, against the 40 ns that the last bit is held, on the final layout; `make spi-write-floor-bad` sees it refuse 100 MHz |
| `make clock-levels`, `make clock-trial` | clock arrival by tree level at three stages; the clock changes on the routed design, tried out of the flow. Both were written for the H-tree of run 19: `make clock-trial` (`flow/scripts/clock_eco.tcl`), the tree trial patches in `runs/` and `make clock-levels`' default registers act on run 19's layout and run at commit 48f2506, outside the build and CI |
| `make handoff` | LEF, Liberty by corner, netlist, SPEF and SDC of the final design; each corner's SPEF at sign-off's capacitance scaling, read back before its timing model, which fails if a loaded net has no parasitics |
| `make check-handoff-bad` | the hand-off's refusal of a SPEF with 200 nets taken out (needs the final database) |
| `python3 model/gen_cases.py` | regenerates the bench cases in `tests/cases/` |

A stage reruns when the content of its inputs changes. `build/` may be a link
to a cache folder; everything in it is rebuilt from committed files.

## Layout of the repository

| folder | content |
|---|---|
| `rtl/` | SystemVerilog, one module per file; `hrx_chip` is the top |
| `tb/`, `tests/` | testbench, final-netlist benches, generated bench cases, the separate-size builds, planted faults |
| `model/` | bit-exact reference model, its self-test and the case generator |
| `flow/` | Yosys, OpenROAD and KLayout scripts by stage, settings, constraints by mode |
| `scripts/` | the project's own checks |
| `signoff/` | sign-off configuration, locked limits, open items |
| `doc/` | design plan, interface manual, verification, design review, integration notes |
| `runs/` | run table, run records and the layout pictures |
