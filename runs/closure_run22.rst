Run 22, the new layout
======================

Run 22 is ``make signoff`` from a clean checkout of 8e4c4cf on 14 threads,
from an empty build folder, with the RTL of the trigger and SPI repairs, the
2.5 ns bound on the request toggle and the flow's own clock tree stage (tree
E of the clock tree design record). The checkout moved four times, each time
between stages and with the stages already built kept by their input
checksums:

- to d7dfd26 after the tree stage, because sign-off's design check allows at
  most 12 bench runs and the trigger check had been added as a 13th. It now
  runs inside the snapshot run. Synthesis ran again on the changed
  ``design.json`` and wrote the same netlist, so floorplan to tree stage were
  kept.
- to 63df010 after repair round 2 stopped (below), for the rule that ends the
  rounds with the one before a failed round.
- to 85f68c1 after mend round 2, for the rule that routes the open nets left
  after the mend rounds again on their own.
- to b40a5a6 after mend round 3, for that reroute without the trunk rule.

Commit d486d46 and later also changed the own checks' scripts and the
documents, which no stage reads.

Stages
------

From ``build/hrx_chip/logs/times.txt``::

    1_synth 66 s   2_1_floorplan 13 s   2_2_pdn 38 s   3_1_gpl 132 s   3_2_scan 2 s   3_place 217 s
    4_cts 1713 s   1_synth 38 s (at d7dfd26)   5_1_grt 1444 s   5_2_route 2170 s
    5_3_extract_1 29 s   5_3_eco_1 1886 s   5_3_eco_2 539 s (failed), 577 s (failed again at 63df010)
    5_4_mend_1 965 s   5_4_mend_2 549 s   5_4_mend_3 488 s
    5_4_mend_opens_1 433 s   5_4_mend_opens_2 408 s   each extraction and open check about 80 s

Global route had no overflow, with setup +0.051 ns and hold +0.041 ns on
its own parasitics.

Repair rounds
-------------

Round 1 started from setup -0.651 ns and hold -0.106 ns on the routed
extraction, inserted 546 hold buffers and routed 4,763 nets again. Round 2
found 13 setup misses (-0.122 ns) and 96 hold misses (-0.019 ns) on round 1's
extraction, and its detailed route stopped::

    Error: clock_early_node_277915225 3 pin not visited #guides = 43
    Error: clock_early_node_278015226 7 pin not visited #guides = 52
    Error: clock_early_node_278115227 2 pin not visited #guides = 85
    Error: clock_delay_9715414 1 pin not visited #guides = 5
    Error: clock_trunk_0_net12370 2 pin not visited #guides = 13
    Error: clock_trunk_1_net12371 1 pin not visited #guides = 39
    [ERROR DRT-0206] checkConnectivity error.

The same six nets were open in round 1's database, as the first mend
round's open check showed, so round 1's route had left them open without an
error, and round 2's router stopped on them because it was not asked to route
them. Run again at 63df010 the round failed on the same six nets. The rounds
now end with the round before a failed one, and round 1's database went on to
the mend rounds.

Open clock nets
---------------

Each mend round's open check found clock nets open that the route before it
had left, though every one of them had been routed again in full:

============ ========== ======================================================
database     open nets  nets
============ ========== ======================================================
repair 1     6          the six above
mend 1       5          ``clock_early15222``, ``clock_early_node_277715223``,
                        ``clock_root_drive15229``, ``clock_tap_3315220``,
                        ``memory_clock_015292``
mend 2       3          ``clock_delay_9715414``, ``clock_early_node_278015226``,
                        ``clock_trunk_1_net12371``
mend 3       3          ``clock_early15222``, ``clock_root_drive15229``,
                        ``memory_clock_015292``
reroute 1    3          ``clock_delay_9715414``, ``clock_early_node_278015226``,
                        ``clock_trunk_1_net12371``
reroute 2    0
============ ========== ======================================================

All eleven nets carry the tree stage's trunk rule (double width and spacing
on Metal4 to TopMetal1), which the stage puts on the pad net, the trunk, the
root's delay chain and the first level below each root, early tree included.
No net without the rule was ever open. The mend stage now routes the open
nets left after its rounds again on their own, up to three times, and such a
net loses the rule. The first reroute mended its three nets and left the
other three open, and the second left none. Six trunk and early tree nets
are therefore at the default width in the final layout.

Grid run and the final netlist
------------------------------

In the first grid run (``signoff run --only power,ir,parasitics``) power and
IR stopped after 100 s and parasitics failed (0 of 3). Yosys refused
sign-off's export of the final netlist, in which a wire and a cell were both
named ``clock_root_drive15230``::

    ERROR: Cannot add cell `\clock_root_drive15230' because a signal with the same name was already created

It was the only such name among 86,357 nets and 88,626 cells. The final
stage now gives a net that shares its name with an instance a suffix
(78fe5e4), and ``make -o build/hrx_chip/6_final.gds signoff`` went on from
there, so the GDS streamed and filled before the rename was kept. The
rename changes no shape, and the GDS carries the net's old name only as a
shape property. The recipe's own checks are run by sub-makes, which do not
inherit ``-o``, so the second of them (``grid-geometry``) began to stream and
fill the GDS again beside the running sign-off. That sub-make and its fill
were stopped before the fill wrote the GDS, and the recipe's shell with them,
while the whole sign-off run went on. The own checks then ran beside it in one ``make -k`` with the
final database, the GDS and the grid copy held (``-o``). The second grid run
passed power, IR and parasitics.

Project's own checks
--------------------

- ``make check-em-bad``: all eight cases as expected. ``make supply-em``:
  PASS, worst 74% of the bar (Metal1 at (1150.62, 551.88)), the pad entries'
  worst cut 0.525 mA (11% of the bar), pads adding to 131.52 mA against the
  rails' 131.53 mA, and 489 items over the Black's-law limit alone.
- ``make ir-report``: PASS, 0.463% on VDD and 0.527% on VSS at 1.25 times
  131.8 mW.
- ``make clock-report``: FAIL, 18 misses::

      mode   corner    pins   max ns  mean ns   min ns skew ns spread ns  srams  lead ns
      func   slow     9719    3.059    2.805    2.337   0.722     0.389   11  0.918 to 1.090
      func   fast     9719    1.438    1.221    1.009   0.429     0.266   11  0.416 to 0.484
      shift  slow    10118    3.372    2.804    2.337   1.035     0.687   11  0.918 to 1.089
      shift  fast    10118    1.527    1.224    1.009   0.519     0.352   11  0.419 to 0.487

- ``make light-load-hold``: +2.095 ns data and +2.002 ns enable at 1 pF and
  fast; the 2.5 ns host was refused.
- ``make spi-release``: 4.004 ns from the clear's driver against 9 ns, 5.471 ns
  from ``spi_csn`` at the pins; the 1 ns budget was refused.
- ``make spi-csn-edge``: PASS at slow, typical and fast, all 58 registers
  sampled with +1.050, +1.382 and +1.555 ns; through the counter's clear
  -1.157, +0.068 and +0.712 ns. ``spi_csn`` at 19.8 ns was refused.
- ``make spi-write-floor``: PASS, toggle 0.442 ns against its 2.5 ns bound,
  copy within 38.86 ns at 110 MHz; 100 MHz was refused.
- ``make gl-sim``: 6 of 6 (scan through 8 chains, 10,109 flops and 2,721
  shift cycles with no wrong bit, MBIST in 5,138 cycles, the four-state reset
  run with no X or Z, each with its bad input refused). ``make
  check-lockups``: PASS, 9 lockup latches at 9 domain changes. ``make
  signal-layers``: PASS.
- ``make probes``: ``hold_start`` fails as before (design review R3-7); the
  other 13 runs pass.
- ``make mutant-proofs``: all four survivors PROVED.

``make`` ended with status 2, from the clock report and the probes.

Sign-off
--------

The whole run (``signoff run -j 12 --record``), on the final database of
78fe5e4 and the GDS held from before the rename::

    PASS  lock, design (14 of 14), size, structure, placement, bench (17 of 17),
          antenna, equiv (6 of 6), grid, crossings (13 of 13), coverage, macros,
          parasitics, electrical (28 of 28), slack (60 of 60), corners,
          constrained, exceptions, sdc (31 of 31), routing, power, gatesim
          (24 of 24), mutants, ir, rtl, lvs (25 of 25, 3,035 s), goals, faults
    PASS  drc (3 of 3, 4,505 s); 925 markers where a bond pad meets its I/O
          cell, inside the kit's black boxes, not counted
    FAIL  clocks (22 of 27)
          port_skew/func/slow_1p08V_125C/adc_clk: 1.1354 ns (at most 0.9375),
            u_core.u_adc_capture.meas_fall_q[11]$_DFF_P_/CLK at 2.243, mean 1.108; 12 of 30 port registers over
          slew/func/typ_1p20V_25C: 164.92 ps (at most 150), u_core.u_spi.mosi_bit$_DFF_PN0_/CLK; 2 of 10118 pins over
          and the same in mbist, and the slew in shift and mbist
    figures: bench_record_cycles=1080 synth_cells=68383 power_mw=131.84
             setup_slack_ns=0.17215 hold_slack_ns=0.043857 wire_length_um=4.8842e+06
    SIGNOFF FAIL hrx_chip (not signed off): 29 passed; failed: clocks

Setup is least at slow in func and mbist, hold at fast. Both clocks items are
new with the tree stage, since run 19's tree passed them. The ADC capture's
falling-edge bank (``meas_fall_q``), clocked through the capture's inverter,
arrives at 2.148 to 2.243 ns and the rising-edge banks (``meas_q``,
``ref_q``) at 1.016 to 1.065 ns. The slew is at the clock pin of the SPI
pin flop ``mosi_bit`` and one more. Neither was analysed further or mended
by an ECO in this run, and both now stand in the open list, so that the next
run reads them as open. ``runs/signoff.csv`` was rewritten by this run.

Not run: ``make handoff``, ``signoff run --release``, and the clock tree's
per-level tables on the final layout.
