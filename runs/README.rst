Run records
===========

Runs 1 to 10 take the RTL of their time through ``make place``: synthesis,
the floorplan with the pad ring and the memories, the power grid, global
placement with design repair and two passes of setup repair, and
legalization (``build/hrx_chip/3_place.odb``). Timing is read at the slow
corner (1.08 V, 125 °C) in the func mode, with ideal clocks, the SDC's
uncertainty and 5% derates, and with every register already a scan flop. Hold
is therefore not meaningful before the clock tree. Overflow is the global
placer's routing estimate. Area is the placed design area, standard cells and
memories.

=== ====================================== ========= ========= ========== ======== ========== ===== ============
run netlist and flow                       stage     WNS (ns)  TNS (ns)   hold     overflow   DRC   area (µm²)
=== ====================================== ========= ========= ========== ======== ========== ===== ============
1   ``MODES`` = 8, buffered delay mapping,  placed    -15.921   -37,656    -0.442   193.8      \-    not recorded
    flat, ``repair_design`` only
2   as 1, with setup repair                placed    -5.953    -7,849     -0.442   193.8      \-    1,971,955
3   ``MODES`` = 6, as 2                    placed    -3.101    -510       -0.342   133.5      \-    1,683,650
4   later RTL, area-recovery mapping        placed    -6.320    -11,071    -0.328   145.8      \-    1,609,758
5   as 4, delay mapping without buffers     placed    -3.034    -583       -0.389   119.4      \-    1,703,354
6   as 5, units mapped apart, then flat     placed    -1.589    -151       -0.455   158.1      \-    1,755,290
7   RTL after ef8ef32, tie cells per load, placed    -2.940    -826       -0.460   166.5      \-    1,770,892
    mode-pin nets repaired
8   later RTL, as 7                        placed    -2.715    -112       -0.455   126.0      \-    1,795,047
9   later RTL, chained rebuffers removed   placed    -1.949    -370       -0.511   115.4      \-    1,816,054
10  RTL of the placed-timing fixes,        placed    -1.253    -15.4      -0.488   170.5      \-    1,820,497
    ``spi_csn`` recovery multicycle
10  RTL under edit, bench failing, as 9    placed    -1.569    -69        -0.488   126.3      \-    1,821,918
11  RTL of 6eb8dce, flow of 2cb6d9c:       placed    -0.132    -1.5       -0.439   \-         \-    1,833,349
    scan stitching, pin flop by its pad
11  as above                               global    -0.052    -0.052     -0.049   0          \-    2,015,614
                                           route
11  as above, sign-off (extracted,         GDS       -4.835    -507.1     -0.147   0          0     \-
    slow max RC, fast min RC)
13  flow of 6296eb8: clock gates among     global    -0.041    -0.075     -0.020   0          \-    2,023,064
    their registers, repair margins        route
13  as above, sign-off timing only         final     -0.603    -11.2      met      0          0     \-
16  flow of 80883a3: restructured clock    global    0.062     0          -0.044   0          \-    2,040,234
    tree, repair in rounds after routing   route
16  as above, whole sign-off run           GDS       -0.301    -0.47      met      0          0     \-
17  run 16's repaired database, mend      GDS       0.148     0          met      0          0     \-
    stage and fill of 294eba4, whole
    sign-off run
18  clean checkout of 6bd2cba (flow of    GDS       0.148     0          met      0          0     \-
    294eba4, 14 threads), make signoff;
    final database equal to run 17's
19  clean checkout of 0598bd2, stages to  GDS       0.147     0          met      0          0     \-
    the mend rounds from run 18's build,
    electrical rounds, make signoff
20  run 19's layout at e0dd16d (release  GDS       0.147     0          met      0          0     \-
    1.1), make signoff and --release
21  run 19's layout at 48f2506 (release  GDS       0.147     0          met      0          0     \-
    1.1), --release and own checks
22  clean checkout of 8e4c4cf (new RTL,  GDS       0.172     0          met      0          0     \-
    tree stage), moved to b40a5a6,
    make signoff
=== ====================================== ========= ========= ========== ======== ========== ===== ============

From run 11 on, the flow runs to the filled GDS. Timing at placement and
global route is read at both corners with placement or global-route
parasitics and, after the clock tree, propagated clocks. The sign-off row is
the whole sign-off run's figures: setup at slow in func, hold at fast in
shift (func and mbist meet hold), router violations after detailed routing.
Overflow is the global router's.

The records beside this file give the runs that decided something:

- ``place_setup_repair.rst``: runs 1 and 2, setup repair in the place stage,
  and run 8, its rebuffer chains.
- ``mapping_at_placement.rst``: runs 4 to 6, delay mapping and unit boundaries.
- ``pdn_pad_entries.rst``: the supply pad entries into the core ring.
- ``place_timing.rst``: run 9, the worst paths handed to the RTL.
- ``place_timing_fixes.rst``: run 10, after the RTL changes that run 9 called for.
- ``clock_tree_scheduling.rst``: the memories, clock gates and test-mode
  domains scheduled by delay cells at the clock tree.
- ``first_full_pass.rst``: run 11, the first pass to a filled GDS and a whole
  sign-off run.
- ``clock_gates_and_margins.rst``: run 13, the fixes that run 11 called for,
  timed by sign-off without DRC, LVS or the grid checks.
- ``closure_fixes_on_run13.rst``: the fill, the signal terminals on
  TopMetal1, repair in rounds after routing, the reset distribution and the
  restructured clock tree, each tried on run 13's databases, and run 14.
- ``closure_run16.rst``: run 16, the first closure run with every fix, to a
  whole sign-off run.
- ``closure_run17.rst``: run 17, the mend stage after the repair rounds (open
  nets found in the extraction and routed again, last repairs at sign-off's
  corner scaling) and the fill on the drawing grid, to a whole sign-off run.
- ``closure_run18.rst``: run 18, the first ``make signoff`` from a clean
  checkout through every stage with no step by hand, its hand-off views and
  ``signoff run --release`` on release 1.0.
- ``closure_run19.rst``: run 19, the electrical rounds after the mend rounds,
  to a whole sign-off run, and ``signoff run --release`` on release 1.1 at
  e0dd16d (run 20) and at 48f2506 (run 21).
- ``clock_tree_analysis_run18.rst``: run 18's clock arrival by tree level at
  the tree stage, after routing and on the final extraction, with the clock
  wire's layers and RC and the clock cells changed after the tree stage.
- ``clock_eco_trial.rst``: the clock changes on the routed design that the
  analysis calls for, tried on run 18's mend database, with the clock report
  and setup and hold before and after.
- ``clock_tree_trials.rst``: three changes to the tree stage on run 19's
  placed design, judged at the tree stage and, for two of them, on the
  routed design, with their patches (``clock_tree_trial_a.patch`` to
  ``clock_tree_trial_c.patch``).
- ``clock_tree_design.rst``: the tree designed with the band as its top
  split, grouped trees of equal depth, balancing, an early tree for the
  memories and gates and a root delay, five trees judged on run 19's placed
  design at the tree stage and at global route, and one of them routed.
- ``spi_checks_placement.rst``: the SPI select-edge and write-floor checks
  on the placed designs before and after the trigger and SPI repairs.
- ``closure_run22.rst``: run 22, the new layout with those repairs and the
  flow's own clock tree stage, the repair round that the detailed router
  stopped, the clock nets that each route left open, and the whole sign-off
  run.

``hrx_chip_place.png`` is the placed die of run 10, written by ``make
picture``; ``hrx_chip.png`` the routed die of run 22 and
``hrx_chip_clock.png`` its clock nets alone, by ``make picture-final``.
