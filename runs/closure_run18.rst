Run 18, the whole flow from a clean checkout
=============================================

Run 18 is the first ``make signoff`` from a clean checkout through every
stage, the mend stage's three rounds included, with no step run by hand. It
took commit 6bd2cba (the flow of 294eba4, on 14 threads) on a machine with an
empty build folder; at the GDS the checkout moved to 88c05b4, which changes
only the sign-off target of the Makefile (the command's whole run beside the
project's own checks), and ``make signoff`` went on from there with every
stage up to date by its input checksums. ``signoff run --release`` followed
on 8402f07 (below).

Stages
------

Times from ``build/hrx_chip/logs/times.txt``, 14 threads::

    1_synth 42 s      2_1_floorplan 8 s     2_2_pdn 27 s       3_1_gpl 70 s
    3_2_scan 2 s      3_place 108 s         4_cts 1233 s       5_1_grt 302 s
    5_2_route 1765 s
    5_3_eco_1 2146 s  5_3_eco_2 1692 s      5_3_eco_3 1016 s   (extractions 24 s each)
    5_4_mend_1 1108 s 5_4_mend_2 355 s      5_4_mend_3 348 s   (extractions and pins about 1 min a round)
    6_final 6 s       6_1_stream 13 s       6_2_fill 1004 s
    to the GDS: 194 minutes (run 16, on 8 threads, to the repair rounds' end: 238)

Global route read setup +0.062 ns and hold -0.044 ns before the clock tree's
hold repair, as in run 16. The repair rounds on the routed design and the
mend rounds read, on their own extractions::

    eco round 1   worst slack max -0.730   tns max -9.889   worst slack min -0.275   5,471 nets routed again
    eco round 2   worst slack max -0.559   tns max -1.217   worst slack min -0.204   1,935 nets routed again
    eco round 3   worst slack max -0.188   tns max -1.150   worst slack min  0.036     598 nets routed again
    mend round 1  worst slack max -0.429   tns max -3.111   worst slack min  0.002   1 open net (clknet_0_clk_core), 181 nets routed again
    mend round 2  worst slack max -0.013   tns max -0.022   worst slack min  0.054   no open net, 4 nets routed again
    mend round 3  worst slack max -0.028   tns max -0.083   worst slack min  0.054   1 open net (clknet_0_clk_core, in 2 pieces), 5 nets routed again
    check         check_opens: 87005 nets of two or more terminals, 0 open

These are run 16's and run 17's lines, figure for figure, and the final
database is the same file: ``6_final.odb`` has the sha256 12016ee3f2a6... of
run 17's. The flow is therefore deterministic from a clean checkout on this
machine's tools, and the same at 14 threads as at 8 up to the repair rounds.
Run 17's third mend round, run by hand on the same input with the stage's
commands, is what the stage itself now does. The router's split of the clock
root net in round 2 comes back in every run; the open check after the rounds
is what holds it.

Project's own checks
--------------------

On this layout, as ``make signoff`` ran them:

- ``make supply-em``: PASS, worst 81% of the bar (Metal1 at (1153.87,
  551.88)), 542 items over the Black's-law limit alone
  (``supply_em_run18.txt``); ``make check-em-bad``: all six cases as
  expected.
- ``make ir-report``: PASS, 0.446% on VDD and 0.529% on VSS at 1.25 times
  the workload's power (``ir_run18.txt``).
- ``make clock-report``: FAIL, 30 misses: insertion 3.867 ns and skew 1.263
  ns at slow in func, skew 1.630 ns in shift, seven memory clock pins below
  the lead window (``clock_run18.txt``).
- ``make gl-sim``: 6 of 6 (8 chains, 10,109 flops, 2,721 shift cycles, 0
  wrong; MBIST done after 5,138 cycles at 7.4074 ns and a stuck cell flagged;
  no unknown output in 1,069 cycles after reset; each with its bad-input run
  refused).
- ``make check-lockups``: PASS, 9 lockup latches at 9 domain changes.
- ``make signal-layers``: PASS, no signal or clock wire on TopMetal2 or
  TopVia2.
- ``make probes``: the ``hold_start`` run fails (design review R3-7), the
  listed miss; the other runs pass.

Hand-off
--------

``make handoff`` on this database first wrote Liberty models with no wire
parasitics: ``extract_parasitics`` does not annotate the timer, and the script
wrote each model straight after the extraction, so all 87,830 drivers were
unannotated (``report_parasitic_annotation``). Commit 2f4c35b writes each
corner's SPEF at sign-off's capacitance scaling, reads it back, and fails when
a driver of a loaded net has no parasitics. On this database: 0 such drivers,
790 outputs that drive nothing (the clock tree's dummy loads) and 35 bond-pad
nets without wire. ``make check-handoff-bad`` takes the parasitics of 200
nets out of the fast SPEF before it is read back; the view then stops with
"200 loaded nets carry no parasitics in the fast timing model".

Sign-off
--------

The whole sign-off run of ``make signoff`` (``signoff run -j 12 --record``,
about an hour, beside the own checks; the times below are from its start)::

    PASS  lock, design, size, placement, structure, bench (17 of 17), antenna,
          grid, equiv, crossings, parasitics, corners, slack (60 of 60), macros,
          coverage, constrained, exceptions, clocks, sdc, power, gatesim (24 of
          24), mutants, routing, ir, rtl, lvs (25 of 25), goals
    PASS  drc (3 of 3 items, done at 3,563 s); 925 markers where a bond pad meets its
          I/O cell, inside the kit's black boxes, not counted, as in runs 16 and 17
    OPEN  electrical (16 of 28): at slow u_core.u_snapshot.u_snap_meas.g_w32.u_macro/A_BIST_ADDR[4]
          0.6389 ns against 0.5952; u_pad_spi_miso/pad 10,250 fF against 10,000
          at every corner; at slow 4 pins over the load limit, the worst
          u_core.u_spi.spi_miso$_DFF_PN0_/Q at 658.6 fF against 600
    OPEN  faults: supply_em_overload: the command fails without the fault, since
          the copy lacks build/grid/signoff/ir/VDD.current.csv; "the project is
          over 3 GB, so its copies lack 53 built files of over 1 MB"
    N/A   record: 17 figures written to runs/signoff.csv
    figures: setup_slack_ns=0.14787 hold_slack_ns=0.078759 power_mw=125.6
             synth_cells=68700 die_area_um2=6.285e+06 wire_length_um=5.0698e+06
    SIGNOFF OPEN hrx_chip (not signed off): 28 passed; open: electrical, faults

The verdict is SIGNOFF OPEN: every check that did not pass is on the open
list. ``runs/signoff.csv`` as written equals run 17's. ``make signoff`` itself
ends with status 1, since ``make clock-report`` and ``make probes`` fail on
their listed misses.

The planted supply EM fault was tried again, as its open row is a ``tool:``
row: the copy still lacks the current file that the fault names under its
needs, so the row stays, and ``make check-em-bad`` still stands in.

Release run
-----------

``signoff run --release -j 4 --out build/signoff_release`` ran on the same
build in the same checkout, moved to 8402f07 (the open list with run 18's
figures), beside the whole run::

    PASS  29 checks, record (19 of 19) among them; drc 3 of 3, lvs 25 of 25
    FAIL  electrical (16 of 28), faults (0 of 1): the open items above, which
          the release bars do not accept
    SIGNOFF FAIL hrx_chip (not signed off): 29 passed; failed: electrical, faults

Commit 8402f07 is release 1.0.

Hand-off views
--------------

``make handoff`` at 8402f07 on run 18's final database (2 threads) wrote all
views in 155 s: ``hrx_chip.lef``, ``hrx_chip.v``, Liberty and SPEF at
``slow_1p08V_125C``, ``typ_1p20V_25C`` and ``fast_1p32V_m40C``, and the SDC of
func, shift and mbist. Each corner reported "0 drivers of loaded nets without
parasitics; 790 drivers of no load and 35 bond pad nets, without wire". The
first arc of the slow model went from 1.047 ns, written without wires, to
1.726 ns. ``make check-handoff-bad`` refused the spoiled SPEF.
