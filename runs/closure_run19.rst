Run 19, the electrical rounds
=============================

Run 19 is ``make signoff`` from a clean checkout of 0598bd2, with the stages
up to the mend rounds taken from run 18's build folder. Their input checksums
were unchanged, so make kept them, and run 18 had rebuilt them from an empty
build folder bit for bit. The run went on through the new electrical rounds,
the final database, stream and fill, the grid run, the project's own checks
and the whole sign-off run, on 14 threads. The grid copy's folder was named
after the sign-off target in the Makefile, so make stopped at the GDS with no
rule for ``/sources.sha256``. Commit 5fe917a moved it up, and ``make
signoff`` went on from the GDS with every stage up to date.

Electrical rounds
-----------------

Each round extracts its input at slow and fast, reads sign-off's slew,
capacitance and fanout violators from OpenSTA and fixes each at its driver:
the next size of the driving cell, or an ``sg13g2_buf_8`` beside the driver
over all its loads, antenna diodes included. Only the changed nets and the
extraction's open nets are routed again, and every other cell stays locked.
Times from ``build/hrx_chip/logs/times.txt``::

    round 1   0 open nets   6 drivers fixed (1 by a buffer)   27 nets routed again   411 s
    round 2   1 open net (clknet_0_clk_core, in 2 pieces)      1 net routed again    366 s
    round 3   0 open nets   nothing to fix                      0 nets routed again    65 s
    6_final 8 s   6_1_stream 17 s   6_2_fill 1378 s

Round 1 made ``wire8129`` an ``sg13g2_buf_8`` (the self-test address pin of
``u_snap_meas``), put an ``sg13g2_buf_8`` after the flop into ``spi_miso``,
made ``_069739_`` an ``sg13g2_inv_2`` and three lane flops
``sg13g2_sdfrbpq_2``. Fanout items whose loads are antenna diodes past the
eighth were left alone, since sign-off counts no diode. Round 2 routed the
core's clock root net again, which every detailed route on the routed design
has split once since run 16. The final database has the sha256
befd341fb812...

The flow's own view on each round's extraction read setup -0.020 ns before
round 1 and -0.021 ns after it, and hold +0.054 ns, as in run 18. Sign-off
times the same layout at +0.147 ns and +0.079 ns.

Project's own checks
--------------------

- ``make supply-em``: PASS, worst 81% of the bar (Metal1 at (1153.87,
  551.88)), the pad entries' worst cut 0.496 mA (10% of the bar), pads
  adding to 125.04 and 125.02 mA against the rails' 125.03 mA, and 535 items
  over the Black's-law limit alone (``supply_em_run19.txt``). ``make
  check-em-bad``: all eight cases as expected.
- ``make ir-report``: PASS, 0.446% on VDD and 0.529% on VSS
  (``ir_run19.txt``).
- ``make clock-report``: FAIL, 30 misses: insertion 3.882 ns at slow, seven
  memory clock pins below the lead window (``clock_run19.txt``, with the
  one-edge spread of 1.277 ns as skew). With the plan's skew, which the
  report now takes, the skew is 1.605 ns at slow in func and 2.004 ns in
  shift.
- ``make gl-sim``: 6 of 6. ``make check-lockups``: PASS, 9 lockup latches at 9
  domain changes. ``make signal-layers``: PASS.
- ``make probes``: the ``hold_start`` run fails (design review R3-7).
- ``make mutant-proofs`` was not yet among the own checks of this run.

``make handoff`` wrote every view from run 19's final database (2 threads,
about 3 minutes).

Sign-off
--------

The whole run (``signoff run -j 12 --record``)::

    PASS  lock, design, size, structure, placement, bench (17 of 17), antenna,
          equiv, grid, crossings, coverage, macros, parasitics, slack (60 of 60),
          corners, clocks, exceptions, constrained, power, routing, gatesim
          (24 of 24), mutants, ir, rtl, lvs (25 of 25), goals
    PASS  drc (3 of 3, done at 4,492 s); 925 markers where a bond pad meets its
          I/O cell, inside the kit's black boxes, not counted
    PASS  faults: the planted supply EM fault, with its needs under build/hrx_chip/grid
    FAIL  electrical (28 of 29): pending/*: nothing fails under the pending row
          hrx_chip:electrical:*: remove the row
    OPEN  sdc (29 of 31): load/shift and load/mbist, spi_miso's 9.7 pF
    figures: setup_slack_ns=0.14673 hold_slack_ns=0.078773 power_mw=125.6
             synth_cells=68700 wire_length_um=5.067e+06
    SIGNOFF FAIL hrx_chip (not signed off): 28 passed; failed: electrical; open: sdc

Every pin now meets its limits, so the electrical row was removed, and the
faults check passed with a note that its ``tool:`` row covers nothing, so that
row was removed too. ``make signoff`` ended with status 2, from the clock
report, the probes and the sign-off verdict.

Release run
-----------

Run 20 is ``make signoff`` again on run 19's build, at e0dd16d (release 1.1),
with the two rows off the open list and ``make mutant-proofs`` among the own
checks. Every stage and the grid copy were up to date, so the own checks and
the whole sign-off run ran again::

    SIGNOFF OPEN hrx_chip (not signed off): 29 passed; open: sdc

``runs/signoff.csv`` came out the same as run 19's. The own checks gave the
same results as in run 19, and ``make mutant-proofs`` proved survivors 9 and
18 and left 10 and 28 undecided within 300 s. ``make`` ended with status 2.

``signoff run --release -j 4 --out build/signoff_release`` ran beside it on
the same build and commit::

    PASS  30 checks, electrical (28 of 28), faults (1 of 1) and record (19 of 19)
          among them; drc 3 of 3, lvs 25 of 25
    FAIL  sdc (29 of 31): load/shift and load/mbist, spi_miso's 9.7 pF
    SIGNOFF FAIL hrx_chip (not signed off): 30 passed; failed: sdc

Run 21
------

Run 21 is the same layout again, at 48f2506, which adds the k-induction
proofs of survivors 10 and 28, the light-load hold check of ``spi_miso`` and
the clock tree stage trials, with the flow and configuration of e0dd16d. On
run 19's build, ``signoff run --release -j 12`` gave::

    PASS  30 checks, electrical (28 of 28), faults (1 of 1), record (19 of 19),
          slack (60 of 60, setup +0.147 ns, hold +0.079 ns), drc 3 of 3, lvs 25 of 25
    FAIL  sdc (29 of 31): load/shift and load/mbist, spi_miso's 9.7 pF
    SIGNOFF FAIL hrx_chip (not signed off): 30 passed; failed: sdc

The project's own checks were run by ``make -k`` with the final database and
the grid copy held as built (``-o``), beside it:

- ``make mutant-proofs``: all four survivors PROVED.
- ``make light-load-hold``: +2.041 ns on the data path and +2.061 ns on the
  enable at 1 pF and fast. The bad host (2.5 ns of hold) was refused.
- ``make supply-em``, ``make ir-report``, ``make check-em-bad``, ``make
  gl-sim`` (6 of 6), ``make check-lockups`` and ``make signal-layers``: as in
  run 19.
- ``make clock-report``: FAIL as in run 19. ``make probes``: the hold_start
  run fails as in run 19.

``make`` ended with status 2 from the clock report and the probes. ``make
signoff`` itself was not run at this commit, so ``runs/signoff.csv`` stays
run 19's.

