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

The picture is the routed die of run 17 (Metal1 to TopMetal2), before fill;
run 18 rebuilt the same final database, bit for bit, from a clean checkout.

## Targets and measured results

The design is not signed off. Figures come from run 18
(`runs/closure_run18.rst`): one `make signoff` from a clean checkout of
6bd2cba, through every stage to the filled GDS, the grid run, the project's
own checks and the whole sign-off run, with no step by hand. At the GDS the
checkout moved to 88c05b4, which only runs the sign-off command beside the
own checks, and every stage stayed up to date by its input checksums. Its
final database is the same file as run 17's. The RTL is frozen at 6eb8dce,
apart from the MBIST flags' pad cells. Release 1.0 is commit 8402f07 (below);
later commits change the hand-off views' documents, records and the open
list's wording only.

| target | specification | measured | run |
|---|---|---|---|
| mean cycles between records, shortest interval, 32 MS/s | at most 1,081 | 1,079.8 | bench, `+test=workload` |
| samples lost in the peak workload | 0 | 0 | bench, `+test=workload` |
| interval close to NCO update | at most 512 cycles | 410 (at the pins, upper bound) | bench, `+test=workload` |
| bench on RTL, synthesized and final netlists | all pass | 17 of 17 items; gatesim 24 of 24 | sign-off, run 18 |
| mutants, all modules and control | 85% and 70% | both bars met (2 of 2 items) | sign-off, run 18 |
| coverage, lines and branches | 90% each | both bars met (3 of 3 items) | sign-off, run 18 |
| cells (planned 33,000) | near 33,000 | 68,665 logic cells, 10,109 flip-flops (open) | synthesis, run 11 (same RTL) |
| core utilization at floorplan | 56% | 56.18% (core 1,776 × 1,773 µm, die 2,507 µm) | `make check-floorplan`, run 16 (same floorplan) |
| setup, all modes and corners, 135 MHz | no negative slack | met; least +0.148 ns, at slow in func and mbist | sign-off, run 18 |
| hold, all modes and corners | no negative slack | met; least +0.079 ns, at fast | sign-off, run 18 |
| recovery and removal | no negative slack | met | sign-off, run 18 |
| slew and capacitance | Liberty's limits | 1 pin over in slew, 3 pins and `spi_miso`'s pad in load (open) | sign-off, run 18 |
| clock slew at typical | 150 ps | met | sign-off, run 18 |
| clock insertion and skew from the `clk` pad | 3.5 ns and 0.6 ns | 3.867 ns and 1.263 ns at slow in func, skew 1.630 ns in shift (open) | `make clock-report`, run 18 |
| memory clock lead | 0.85 to 1.0 ns at slow | 0.697 to 0.985 ns, seven pins below (open) | `make clock-report`, run 18 |
| static IR drop at 1.25 × peak power | 2% per rail | 0.446% VDD, 0.529% VSS | `make ir-report`, run 18 |
| supply EM at 1.25 × peak current | half the LEF DC limit | worst 81% of the bar; 542 items over the Black's-law limit alone | `make supply-em`, run 18 |
| scan shift through every chain, final netlist | pass | 8 chains, 10,109 flops, 2,721 shift cycles, 0 wrong; 9 lockup latches at 9 domain changes | `make gl-sim`, `make check-lockups`, run 18 |
| MBIST at 135 MHz, final netlist | pass, and fail on a bad memory | pass in 5,138 cycles; bad memory flagged | `make gl-sim`, run 18 |
| no unknown output after reset (four-state) | pass | pass | `make gl-sim`, run 18 |
| equivalence and RTL match of the final netlist | proved | passed | sign-off, run 18 |
| antennas, crossings | clean | pass | sign-off, run 18 |
| routing and parasitics | clean | pass | sign-off, run 18 |
| DRC, LVS, seal ring and fill | clean | pass (DRC 3 of 3 items, LVS 25 of 25) | sign-off, run 18 |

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
check that the result extracts with no open net), stream and fill on the
5 nm grid. Setup, hold, recovery, clock slew, antennas, crossings, routing,
parasitics, supply EM and IR at 1.25 × peak, and the final-netlist scan,
MBIST and four-state reset runs pass on run 18. The hand-off views
(`make handoff`) are written from the final database, each corner's timing
model from its own SPEF read back.

Open, each listed in `signoff/pending` with its figure and cause:
- Loads and slews: `spi_miso`'s board load of 10 pF with the tri-state
  pad's own 0.25 pF lies beyond the pad's tables, as on every tri-state pad
  of the kit (design review R4-1); at slow the flop into `spi_miso` drives
  659 fF against 600, a lane flop and a gate drive up to 310 fF against 300,
  and one memory self-test address pin has a 0.639 ns slew against 0.595.
  The mend stage leaves them, since the resizer's design repair counts
  antenna diodes as fanout and its fanout buffer cost 0.8 ns of setup.
- Clock insertion 3.867 ns and skew 1.263 ns at slow against 3.5 and 0.6 ns,
  and seven memory clock pins below the lead window (`make clock-report`).
- The planted supply EM fault errs in sign-off's copy of the project, which
  lacks the grid run's current file although the fault names it under its
  needs (tried again in run 18: the same): a `tool:` row. `make check-em-bad`, in CI, stands in: it plants an
  over-limit case, among others, into the same check and sees it fail.
- The repair rounds before the mend stage count only a cell's master and
  place as a change, so a pin swap there would keep its old wires; no LVS has
  shown one, and the mend stage counts pin connections too.
- The probe build's `hold_start` check fails: a FIFO write under the
  undelayed hold after a restart (design review R3-7). Listed as the
  project's own row `probes` after release 1.0, whose list left it to this
  README.
- The cell count is about twice the planned 33,000.
- Findings of the design review (`doc/design_review.rst`) marked open.

The whole sign-off run of run 18 gave SIGNOFF OPEN: 28 checks passed, among
them DRC (3 of 3), LVS (25 of 25), slack (60 of 60: setup +0.148 ns, hold
+0.079 ns), clocks, routing, parasitics, antennas and crossings; electrical
and faults are open on the items above, and nothing else failed. It wrote
`runs/signoff.csv`, whose figures equal run 17's. `make signoff` ends with
status 1, since `make clock-report` and `make probes` fail on their listed
misses. With these misses the chip is not signed off.

## Release 1.0

Release 1.0 is commit 8402f07: the RTL frozen at 6eb8dce, the flow and
configuration of run 18, the corrected hand-off views, and the open list as
it then stood (`hrx_chip:electrical:*`, the `tool:` row `hrx_chip:faults`,
and the project's own `clock_tree`). It is not signed off.
`signoff run --release` on it, on run 18's build, gave **SIGNOFF FAIL**: 29
checks passed, record among them, and electrical and faults failed on the
open items, which the release bars do not accept. The commits after it
change documents, records and the wording of the open list only.

## Building and testing

Tools the project needs, all installed on the build machine: the `signoff`
command (the project's sign-off), Yosys with `read_slang`, OpenROAD, KLayout
with its Python module, Icarus Verilog, Verilator 5, Python 3 and GNU make,
with the IHP SG13G2 kit at `$PDK_ROOT`.

| command | what it does |
|---|---|
| `make ci` | the test command: sign-off's lock, design, bench, coverage and mutant checks, the model's self-test, the builds at `MODES` = 8 and 10, the flow through placement, the floorplan check and its refusal of a damaged floorplan, `signoff run --early` on the placed database, the EM, signal-layer, lockup and open-net checks on their clean and damaged cases |
| `make gds` | every stage to `build/hrx_chip/6_final.gds` (on 14 threads by default; `THREADS` sets the count, and a run repeats exactly only at the same count) |
| `make signoff` | the GDS and the grid run, then the whole sign-off run (`signoff run --record`, on `SIGNOFF_CORES` = 12) beside the project's own checks |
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
