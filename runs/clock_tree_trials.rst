Clock tree stage trials
=======================

Three changes to the tree stage were built from run 19's placed database
(``3_place.odb``, the same file as run 18's) and judged first at the tree
stage and then on the routed design, before the repair rounds. None of them
meets the skew limit, so the flow keeps run 19's tree, and each trial is kept
as a patch to the flow at commit 7fbe3e4.

========= =============================== ====================================================
trial     patch                           change to ``flow/scripts/cts.tcl``
========= =============================== ====================================================
a         ``clock_tree_trial_a.patch``    branch buffers moved past a memory, and the tree
                                          estimated with the routed clock wire's RC
b         ``clock_tree_trial_b.patch``    branch buffers moved past a memory
c         ``clock_tree_trial_c.patch``    as b, with leaf buffers sized in rounds to the
                                          registers' mean
========= =============================== ====================================================

The branch buffer move follows the clock tree analysis of run 18. Where every
load of a tree buffer lies beyond a memory from the buffer, the buffer is
placed at the centre of its loads before legalization, so that its net does
not cross the memory band. It moved 24 buffers in trials a and b. Trial a also
sets ``set_wire_rc -clock`` to 0.8 Ω/µm and 0.20 fF/µm, the middle of the
routed clock nets' figures in that analysis, in place of the platform's
2.486 Ω/µm and 0.145 fF/µm.

Tree stage
----------

The clock report in func mode at slow on each tree stage database, with the
platform's placement estimate (``PARASITICS=placement``). Skew is the latest
late arrival less the earliest early arrival, as in the design plan. The
spread columns are the late arrivals of the registers fed straight from the
``clk`` pad's tree (8,566 of 9,719) and of the widest gated tree, from
``scripts/clock_spread.py``.

======== ======= ======= ============ ====== ============ ============ ============
tree     mean    latest  earliest     skew   ungated      widest gated memory
                         early                spread       spread       lead
======== ======= ======= ============ ====== ============ ============ ============
run 19   2.874   3.101   2.309        0.791  0.420        0.320        0.683-0.994
a        2.856   3.042   2.314        0.728  0.336        0.258        0.610-0.978
b        2.842   3.017   2.292        0.724  0.355        0.258        0.721-0.974
c        2.827   3.153   2.275        0.878  0.374        0.284        0.787-0.959
======== ======= ======= ============ ====== ============ ============ ============

A register's own late and early arrivals lie 0.31 to 0.40 ns apart (0.36 ns on
average) at about 2.85 ns, so only about 0.24 ns of the 0.6 ns limit is left
for the spread of the late arrivals. Even at the estimate the ungated tree
spreads over 0.34 ns. Its 1,842 leaf buffers (mostly ``sg13g2_buf_16``, about
five registers each) hold their registers within 10 ps, but the leaves' means
range from 2.62 to 3.02 ns with a standard deviation of 0.069 ns (trial b).
The twelve ``sums_clk`` trees of the lanes each have 64 registers spread from
y 631 to 1,671 µm, across the memory band, and spread over 0.13 to 0.26 ns.

Trial c sized the 1,190 leaves whose loads are all register clock pins
against the stage's own estimate in three rounds
(519, 185 and 106 leaves resized). The lane 2 ``g_dump[3]`` sums registers
then came out later in the report, at 3.153 ns, and skew rose to 0.878 ns.
Its changes oscillate between rounds, so it was not routed.

Routed
------

Trials a and b were routed by the flow's own global route and detailed
route stages (``grt.tcl`` with its repairs, ``route.tcl`` with its antenna
rounds, 5 threads each), both ending with no violation, then extracted at
sign-off's capacitance factors (1.12 at slow, 0.88 at fast), and measured by
``make clock-report``'s script on those extractions. Run 19's column is its
final layout, after the repair, mend and electrical rounds. Run 18's routed
state gave a latest arrival of 3.918 ns at slow, and its final layout 3.867 ns.

============ ========== ========== ========== ========== ========== ========== ==============
state        max, slow  skew, slow max, fast  skew, fast skew,      skew,      memory lead,
                                                         shift slow shift fast func slow
============ ========== ========== ========== ========== ========== ========== ==============
run 19 final 3.882      1.605      1.934      0.914      2.004      1.159      0.697-0.985
a routed     3.406      1.136      1.664      0.659      1.493      0.854      0.627-1.123
b routed     3.476      1.241      1.653      0.640      1.458      0.828      0.731-1.253
============ ========== ========== ========== ========== ========== ========== ==============

The move of the branch buffers takes the latest arrival below 3.5 ns once
routed, and the lane 2 ``dump_q_of`` registers, which ended run 18 at
3.867 ns, arrive at 3.46 ns in trial b. Skew stays twice the limit. In trial
a the ungated tree's spread grows from 0.336 ns at the estimate to 0.772 ns
once routed, and the widest sums tree's from 0.258 to 0.427 ns. By region,
the ungated registers south of the memory band arrive about 0.1 ns later than
estimated and those north of it about 0.05 ns earlier, with a region west of
x 900 µm just below the band (y 900 to 1,200 µm) 0.3 ns later. The cause of
that region was not traced to a tree level.

``scripts/clock_levels.tcl`` on trial a's tree stage (placement estimate)
and routed database traces the latest register, ``u_tracking.lane_x[0][75]``
at (1,528, 1,470) µm just north of the band, which arrives 0.425 ns later
than estimated. Three of its ungated tree nets cross the band and go round
it on Metal4 and Metal5, with no TopMetal1:

=============================== ============ ======== ======================
net                             routed (µm)  HPWL     arrival at its load,
                                                      tree stage / routed
=============================== ============ ======== ======================
``clknet_1_1_0_clk_core_regs``  1,833        889      1.389 / 1.471
``clknet_7_79_0_clk_core_regs`` 1,515        478      2.620 / 2.721
``clknet_8_158_0_clk_core_regs`` 1,632       482      2.766 / 3.142
=============================== ============ ======== ======================

So the branch buffer move cures the gated trees' crossings but not those of
the ungated tree, whose level 7 and 8 branch points near the band drive
loads on its other side. The earliest register, lane 2's
``dump_phase_of[63]``, lies behind a compact phase tree north of the band
whose nets are routed at their half perimeter. The memory clock pins, which the
tree stage sets within 0.85 to 1.0 ns on its estimate, spread from 0.63 to
1.25 ns once routed.

The repair, mend and electrical rounds were not run on either trial, so
setup, hold and sign-off were not judged. The global route stage read setup
+0.045 ns and hold +0.014 ns on its own estimate in trial a.

Before the trials, run 19's tree stage database was routed globally with
the clock nets held to Metal5 and TopMetal1, so that every vertical clock
wire would take TopMetal1 over the memories. The router worked through its
congestion iterations for over 30 minutes without an end, and a run with five
iterations that accepts congestion ended with 3,414 overflows on TopMetal1,
whose capacity is a ninth of Metal5's between the grid's straps. The clock
layers stay Metal4 to TopMetal1.

What is left
------------

With 0.36 ns between each register's own late and early arrivals, the limit
needs the routed late arrivals within about 0.24 ns. These trials show that
neither the tree stage's estimate nor its leaf and branch structure gets
there. The routed ungated tree loses the most, so the next tree needs the
ungated tree's branch points kept off the far side of the band at every
level, or its crossings routed on TopMetal1 ahead of the signal nets, the lanes'
``sums_clk`` registers kept on one side of the band or given a gate on each
side, and the memory leads trimmed on the routed design rather than on the
estimate.

Commands
--------

On a checkout of 7fbe3e4 with run 19's ``3_place.odb`` copied into
``build/hrx_chip``, and the trial's patch applied by ``git apply``::

    THREADS=4 PLACE=build/hrx_chip/3_place.odb ODB=build/hrx_chip/4_cts.odb REPORTS=build/hrx_chip/reports \
      openroad -no_init -exit -threads 4 flow/scripts/cts.tcl
    THREADS=5 CTS=build/hrx_chip/4_cts.odb ODB=build/hrx_chip/5_1_grt.odb REPORTS=build/hrx_chip/reports \
      openroad -no_init -exit -threads 5 flow/scripts/grt.tcl
    THREADS=5 GRT=build/hrx_chip/5_1_grt.odb ODB=build/hrx_chip/5_2_route.odb REPORTS=build/hrx_chip/reports \
      openroad -no_init -exit -threads 5 flow/scripts/route.tcl
    THREADS=5 ODB=build/hrx_chip/5_2_route.odb SPEF=build/hrx_chip/route_slow.spef CAP_FACTOR=1.12 \
      openroad -no_init -exit -threads 5 flow/scripts/extract_corner.tcl
    THREADS=5 ODB=build/hrx_chip/5_2_route.odb SPEF=build/hrx_chip/route_fast.spef CAP_FACTOR=0.88 \
      openroad -no_init -exit -threads 5 flow/scripts/extract_corner.tcl
    SPEF_SLOW=build/hrx_chip/route_slow.spef SPEF_FAST=build/hrx_chip/route_fast.spef \
      ODB=build/hrx_chip/5_2_route.odb OUT=build/hrx_chip/clock PARASITICS=extracted \
      openroad -no_init -exit -threads 5 scripts/clock_report.tcl
    MODE=func CORNER=slow ODB=build/hrx_chip/4_cts.odb PARASITICS=placement \
      openroad -no_init -exit -threads 2 scripts/clock_report.tcl > cts_func_slow.log
    ODB=build/hrx_chip/4_cts.odb OUT=sources.txt openroad -no_init -exit scripts/clock_sources.tcl
    python3 scripts/clock_spread.py build/hrx_chip/clock/func_slow.log sources.txt
    SINKS='u_core.u_tracking.lane_x[0][75]$_DFF_P_/CLK' ODB=build/hrx_chip/5_2_route.odb \
      PARASITICS=build/hrx_chip/route_slow.spef openroad -no_init -exit -threads 4 scripts/clock_levels.tcl

The tree stage took about 20 minutes on 4 threads, global route 20 to 33
minutes and detailed route 82 minutes on 5 threads, with two trials side by
side. The patches were written by ``git diff`` in each trial's
checkout.
