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

The picture is the routed die of run 19 (Metal1 to TopMetal2), before fill.

## Targets and measured results

The design is not signed off. Figures come from run 19
(`runs/closure_run19.rst`): `make signoff` from a clean checkout of 0598bd2,
which moved to 5fe917a at the GDS, with the stages up to the mend rounds kept
from run 18's build by their input checksums. Run 18 had built those stages
from an empty build folder, bit for bit as in run 17. Run 19 added the
electrical rounds, the final database, the filled GDS, the grid run, the
project's own checks and the whole sign-off run. The RTL is frozen at
6eb8dce, apart from the MBIST flags' pad cells.
Release 1.1 is named below, and release 1.0 was commit 8402f07.

| target | specification | measured | run |
|---|---|---|---|
| mean cycles between records, shortest interval, 32 MS/s | at most 1,081 | 1,079.8 | bench, `+test=workload` |
| samples lost in the peak workload | 0 | 0 | bench, `+test=workload` |
| interval close to NCO update | at most 512 cycles | 410 (at the pins, upper bound) | bench, `+test=workload` |
| bench on RTL, synthesized and final netlists | all pass | 17 of 17 items; gatesim 24 of 24 | sign-off, run 19 |
| mutants, all modules and control | 85% and 70% | both bars met (2 of 2 items); the four survivors proved to change no pin | sign-off, run 19; `make mutant-proofs` on 0304eb0 |
| coverage, lines and branches | 90% each | both bars met (3 of 3 items) | sign-off, run 19 |
| logic cells | requirements: about 33,000; plan, corrected after trial synthesis: about 69,000 at `MODES` = 6 | 68,665 logic cells, 10,109 flip-flops | synthesis, run 11 (same RTL); sign-off size check, run 19 |
| core utilization at floorplan | 56% | 56.18% (core 1,776 × 1,773 µm, die 2,507 µm) | `make check-floorplan`, run 16 (same floorplan) |
| setup, all modes and corners, 135 MHz | no negative slack | met; least +0.147 ns, at slow in func and mbist | sign-off, run 19 |
| hold, all modes and corners | no negative slack | met; least +0.079 ns, at fast | sign-off, run 19 |
| recovery and removal | no negative slack | met | sign-off, run 19 |
| slew, capacitance and fanout | Liberty's limits; `spi_miso` at its 9.7 pF board load | met at every mode and corner | sign-off, run 19 |
| clock slew at typical | 150 ps | met | sign-off, run 19 |
| `spi_miso` hold at fast with 1 pF on the bus | no negative slack | +2.041 ns data, +2.061 ns enable | `make light-load-hold`, run 19 |
| `spi_miso` released after `spi_csn` rises | 18 ns (9 ns timed by sign-off to the driver of `spi_miso_en`'s clear, 9 ns beyond it by the project) | 1.717 ns to the driver (slack 7.283 ns), 4.371 ns of 9 ns beyond, 6.088 ns in all, at slow | `signoff run --only sdc,constrained,exceptions,slack,clocks` and `make spi-release` on run 19's layout at 6ca23f8 |
| clock insertion and skew from the `clk` pad | 3.5 ns and 0.6 ns | 3.882 ns and 1.605 ns at slow in func, skew 2.004 ns in shift (open) | `make clock-report`, run 19 |
| memory clock lead | 0.85 to 1.0 ns at slow | 0.697 to 0.985 ns, seven pins below (open) | `make clock-report`, run 19 |
| static IR drop at 1.25 × peak power | 2% per rail | 0.446% VDD, 0.529% VSS | `make ir-report`, run 19 |
| supply EM at 1.25 × peak current | half the LEF DC limit | worst 81% of the bar; pad entries' worst cut 10%; 535 items over the Black's-law limit alone | `make supply-em`, run 19 |
| scan shift through every chain, final netlist | pass | 8 chains, 10,109 flops, 2,721 shift cycles, 0 wrong; 9 lockup latches at 9 domain changes | `make gl-sim`, `make check-lockups`, run 19 |
| MBIST at 135 MHz, final netlist | pass, and fail on a bad memory | pass in 5,138 cycles; bad memory flagged | `make gl-sim`, run 19 |
| no unknown output after reset (four-state) | pass | pass | `make gl-sim`, run 19 |
| equivalence and RTL match of the final netlist | proved | passed | sign-off, run 19 |
| antennas, crossings | clean | pass | sign-off, run 19 |
| routing and parasitics | clean | pass | sign-off, run 19 |
| DRC, LVS, seal ring and fill | clean | pass (DRC 3 of 3 items, LVS 25 of 25) | sign-off, run 19 |

The plan's first size of about 33,000 cells came before any synthesis. Trial
synthesis at `MODES` = 6 gave 48,881 cells with area recovery and 67,402 when
mapped for delay, because the arithmetic that every lane repeats (the two
fine-correction and the two mixer products, about 7,700 cells a lane) and the
fit's wide multiply-accumulate and divider (about 9,600) are larger than the
plan had counted. The design plan (Sizes) was corrected to the measured
size, and no function was cut to reach a number.

## Status

Closed: the specification (`doc/plan.rst`, `doc/interface.rst` with the
register map), the bit-exact model, the RTL (frozen), the self-checking bench
with its mutant and coverage bars, constraints for the three modes, and a
flow that takes the design from a clean checkout to a filled GDS with seal
ring: synthesis, floorplan, power grid, global placement, scan stitching,
placement, a clock tree built by the project's own script, global and
detailed route, repair on the extracted routed design in up to three rounds,
up to three mend rounds (open nets found in a fresh extraction and routed
again, the last setup and hold repairs at sign-off's corner scaling, and a
check that the result extracts with no open net), up to three electrical
rounds (every pin over its slew, capacitance or fanout limit fixed at its
driver on a fresh extraction, with only the changed and open nets routed
again), stream and fill on the 5 nm grid. Setup, hold, recovery, slew and
load, clock slew, antennas, crossings, routing, parasitics, DRC, LVS, supply
EM and IR at 1.25 × peak, and the final-netlist scan, MBIST and four-state
reset runs pass on run 19. The hand-off views (`make handoff`) are written
from the final database, each corner's timing model from its own SPEF read
back.

Open, each listed in `signoff/pending` with its figure and cause:
- Clock insertion 3.882 ns and skew 1.605 ns at slow against 3.5 and 0.6 ns,
  and seven memory clock pins below the lead window (`make clock-report`,
  run 19, with the tree builder's H-tree). The tree stage has since been
  rebuilt with the floorplan (below, Towards release 1.2); its trees were
  judged on run 19's placed design at global route and two of them once
  routed, and no whole run has been made with it.
- The probe build's `hold_start` check fails: a FIFO write under the
  undelayed hold after a restart (design review R3-7). It needs an RTL change
  to the frozen design.
- The repair rounds before the mend stage count only a cell's master and
  place as a change, so a pin swap there would keep its old wires; no LVS has
  shown one, and the mend and electrical stages count pin connections too.
- Findings of the design review (`doc/design_review.rst`) marked open.

The whole sign-off run of run 19 gave SIGNOFF FAIL with 28 checks passed,
among them DRC (3 of 3), LVS (25 of 25), slack (60 of 60: setup +0.147 ns,
hold +0.079 ns), clocks, routing, parasitics, antennas, crossings and the
planted supply EM fault. sdc was open on the two listed rows. electrical
failed only because its pending row found nothing left to cover: every pin
met its slew, capacitance and fanout limits. That row and the planted fault's
`tool:` row were taken off the open list. The EM check now reads the grid
run's files from the copy under `build/hrx_chip/grid`, which the fault names
under its needs, so sign-off's copy of the project has them. Run 19 wrote
`runs/signoff.csv`.

`make signoff` ends with make's status 2 when any of the project's own checks
or the sign-off command itself fails (its recipe exits with 1, which make
reports as Error 1), and with 0 when every own check passes and sign-off gives
PASS or OPEN. On run 19 it ended with 2, from `make clock-report`, `make probes` and
sign-off's verdict. `make mutant-proofs` failed then on two undecided
proofs, and proves all four survivors since commit 0304eb0 (k-induction, 145 s
on three threads; `doc/verification.rst`, Surviving mutants). With these
misses the chip is not signed off.

## Towards release 1.2

Release 1.2 is not made. The chip is not signed off, and no whole run has
been made since run 19, so the table above still gives run 19's figures and
the clock tree that it had. Since release 1.1:

- The specification's limits give `spi_miso` its 9.7 pF board load in shift
  and mbist as well, and the four sdc rows of the open list for it are gone.
  `signoff run --only sdc,constrained,exceptions,slack,clocks` on run 19's
  layout at 6ca23f8 passed all five (sdc 31 of 31, exceptions 3 of 3, slack
  60 of 60), SIGNOFF PARTIAL as any such run is, and rewrote
  `runs/signoff.csv` with `--record` (the exception figures moved; the rest
  are run 19's).
- Design review R5-4 is closed: `spi_miso` is released within 18 ns of
  `spi_csn` rising (interface manual, SPI), split at the driver of
  `spi_miso_en`'s clear into 9 ns that sign-off times and 9 ns that `make
  spi-release` times, since the timer does not pass a clear arc.
- The clock tree stage is designed with the floorplan (design plan, Clock
  tree; `runs/clock_tree_design.rst`). The memory band is the tree's top
  split, the trunk and the gated trees that span the band cross it in the
  channel between SNAP_M and SNAP_R, and each half is a grouped tree of equal
  depth, four levels below its root where the H-tree had eleven. Five trees
  were judged on run 19's placed design at the tree stage, four of them
  at global route, and two of them routed once.
  Tree C, routed once before repair, reads 2.689 ns of insertion and 0.747 ns
  of skew at slow in func, 0.418 ns at fast and 1.336 ns in shift, against
  run 19's 3.882, 1.605, 0.914 and 2.004 ns; its global route had read
  0.745 ns. The committed stage builds tree E, which at global route reads
  2.783 ns and 0.758 ns at slow in func, 0.407 ns at fast, 1.103 ns in shift
  at slow, and every memory lead within 0.859 to 0.953 ns; routed once
  before repair it reads 3.021 ns and 0.900 ns, 0.486 ns at fast, 1.169 ns
  in shift, with memory leads of 0.872 to 1.022 ns. The skew limit of 0.6 ns
  is still missed at slow and in shift, so `clock_tree` stays open.
- `make clock-report` gives each mode's spread without derates beside the
  plan's skew, and `make picture-final` draws the clock nets alone
  (`runs/clock_tree_c_routed.png` is tree C's routed database).

Not run since release 1.1: `make signoff` through the new tree stage, the
repair, mend and electrical rounds on the new tree, and `signoff run
--release`. The next run is a whole `make signoff` from a clean checkout,
with a balancing stage on the routed, extracted design still to be written.

## Release 1.1

Release 1.1 is commit 48f2506: the RTL frozen at 6eb8dce, the flow and
configuration of run 19 with the electrical rounds, the mutant proofs of all
four survivors, the light-load hold check and the open list above. Later
commits change documents and run records only. On run 19's layout, at that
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
