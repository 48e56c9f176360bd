Clock tree design
=================

The tree up to run 19 was the tree builder's binary H-tree over the whole
core, with the memory band in the middle of it. Run 19's final layout reads
3.882 ns of insertion and 1.605 ns of skew at slow in func. The clock tree
analysis of run 18 and the clock tree stage trials traced the misses to
tree nets that cross the band round its ends, to eleven buffer levels below
the root whose derates alone take 0.36 ns of the skew, and to memory leads set
on an estimate that routing does not keep.

This record judges trees designed with the floorplan. The floorplan itself
is unchanged: the 40 µm gap between SNAP_M and SNAP_R, with no macro above it
in the upper row, lies over the ``clk`` pad and serves as the one planned
channel across the band. Every tree was built by a working copy of
``flow/scripts/cts.tcl`` from run 19's placed database (``3_place.odb``), then
globally routed by ``flow/scripts/grt.tcl``, whose global route parasitics
(``5_1_grt_slow.spef``, ``5_1_grt_fast.spef``) the clock report reads at that
stage. Trees A to D were steps towards the committed stage, which builds tree
E, and were not committed.

Trees
-----

==== ======================================================================
tree change to the tree stage
==== ======================================================================
A    the band as the top split: the registers on each side behind a root at
     the channel's mouth, the trunk through the channel, each gated tree
     and test clock with registers on both sides split the same way, and
     the tree builder's H-tree below each root
B    A with the tree builder replaced by grouped trees: a tree of equal
     depth to every register, at most eight loads a buffer, groups of equal
     count cut along the longer side of their box, buffers at the groups'
     centres (four levels below each half's root)
C    B with each net's sub-trees brought to its latest by delay cells, from
     the leaves up; a buffer beside each gate, clock mux and the ADC clock
     inverter; an early tree from the last trunk net for the memories, gates
     and test inputs; the halves delayed at their roots until every memory
     leads by 1.05 ns and no gated tree is later
D    C with a second balancing pass after legalization, and the ADC clock
     inverter left on its tree's root net
E    D with the early tree's buffers left out of the balancing, which had
     delayed the memories and gates that it feeds
==== ======================================================================

Tree B hung the memories and gates from the register tree, as run 19 did.
With a tree four levels deep, no point of it was early enough: the gates
came out 0.2 to 1.2 ns late and the memories led by 0.23 to 0.78 ns, so C
gave them a tree of their own.

Figures
-------

From ``scripts/clock_report.tcl`` (one session a mode and corner, as in
``make clock-report``) and ``scripts/clock_spread.py``. Skew is the latest
late arrival less the earliest early arrival, derates included, and the
ungated spread is that of the late arrivals of the 8,566 registers fed from
the pad's tree without a gate. Every column is at slow in func but those
marked fast or shift (shift at slow unless marked), and times are in ns.

Tree stage, placement estimate:

====== ===== ====== ======== ===== ======== ===== ======= =============
tree   mean  latest earliest skew  ungated  fast  shift   memory lead
                    early          spread   skew  skew
====== ===== ====== ======== ===== ======== ===== ======= =============
run 19 2.874 3.101  2.309    0.791 0.420    \-    \-      0.683-0.994
A      2.944 3.390  2.283    1.107 0.390    0.679 1.696   0.720-0.937
B      2.433 3.221  1.833    1.388 0.558    1.110 2.156   0.295-0.793
C      2.656 2.966  2.121    0.845 0.313    0.841 1.503   0.810-1.150
D      2.829 3.110  2.223    0.887 0.279    0.765 1.396   0.901-1.133
E      2.838 3.154  2.299    0.855 0.289    0.763 1.351   0.865-1.182
====== ===== ====== ======== ===== ======== ===== ======= =============

Global route, the global router's parasitics:

====== ===== ====== ======== ===== ======== ===== ======= =============
tree   mean  latest earliest skew  ungated  fast  shift   memory lead
                    early          spread   skew  skew
====== ===== ====== ======== ===== ======== ===== ======= =============
A      2.720 3.747  2.083    1.665 0.440    0.732 1.665   0.657-0.891
C      2.308 2.551  1.806    0.745 0.361    0.300 1.299   0.761-0.894
D      2.512 2.858  2.037    0.821 0.183    0.606 1.320   0.835-0.979
E      2.508 2.783  2.025    0.758 0.173    0.407 1.103   0.859-0.953
====== ===== ====== ======== ===== ======== ===== ======= =============

Tree E, the committed stage, is carried into the flow. At global route it
meets the insertion limit with 0.7 ns to spare, the skew limit at fast in func
and shift (0.407 and 0.521 ns), and the memory lead window at slow for every
memory, and it has the smallest ungated spread (0.173 ns). Its skew at slow
in func, 0.758 ns, comes from the gated ``sums_clk`` tree of lane 0's
``g_dump[3]``, which spreads over 0.266 ns and ends 0.19 ns after the
ungated registers' latest. Its global route read setup +0.259 ns and hold
+0.034 ns, with no overflow.

Tree C's routed clock nets alone are drawn in ``clock_tree_c_routed.png``
(``make picture-final``'s clock view on that database): the trunk and the
crossing nets go through the channel between SNAP_M and SNAP_R, and no tree
net runs round the ends of the band.

Trees C and E were each routed once by ``flow/scripts/route.tcl`` (7 and 12
threads, first detailed route, before its antenna rounds) and extracted by
``flow/scripts/extract_corner.tcl`` at sign-off's capacitance factors (1.12
at slow, 0.88 at fast). No repair, mend or electrical round was run on them.

============ ===== ====== ======== ===== ======== ===== ====== ======= =============
tree         mean  latest earliest skew  ungated  fast  shift  shift   memory lead
                          early          spread   skew  slow   fast
                                                        skew   skew
============ ===== ====== ======== ===== ======== ===== ====== ======= =============
C, GR        2.308 2.551  1.806    0.745 0.361    0.300 1.299  0.585   0.761-0.894
C, routed    2.388 2.689  1.942    0.747 0.484    0.418 1.336  0.671   0.744-0.954
E, GR        2.508 2.783  2.025    0.758 0.173    0.407 1.103  0.521   0.859-0.953
E, routed    2.581 3.021  2.121    0.900 0.308    0.486 1.169  0.585   0.872-1.022
run 19 final 2.877 3.882  2.277    1.605 \-       0.914 2.004  1.159   0.697-0.985
============ ===== ====== ======== ===== ======== ===== ====== ======= =============

Tree E's routed figures are later than its global route's by 0.24 ns on the
latest register and 0.14 ns in skew, more than tree C's: its latest register
is again in lane 0's ``g_dump[3]`` sums tree, which spreads over 0.380 ns once
routed against 0.266 ns at global route, and its ungated spread grows from
0.173 to 0.308 ns. Two memories lead by 1.012 and 1.022 ns, which the repair
on the routed design would trim.

The global route's figure held once routed: the skew moved from 0.745 to
0.747 ns and the latest register by 0.14 ns, where the placement estimate of
run 19's tree had been 0.8 ns short of its routed latest register. Against
run 19's final layout, the latest register arrives 1.19 ns earlier, the skew
at slow in func falls from 1.605 to 0.747 ns and at fast from 0.914 to
0.418 ns, which is within the limit. A register's own late and early
arrivals lie 0.26 to 0.33 ns apart at this insertion, against 0.36 ns in run
19.

Paths
-----

``scripts/clock_levels.tcl`` on tree C's routed database, at slow, for its
latest and earliest registers, lane 0's ``slot_pipe[1]`` and the fit's
``u_mac_y0.carry_q[44]`` (late arrival at each cell's output):

================== ============================ ============ ============
stage              cell                         latest:      earliest:
                                                lane 0       fit
                                                slot_pipe    carry_q
================== ============================ ============ ============
pad                ``sg13g2_IOPadIn``           0.137        0.137
trunk              two ``sg13g2_buf_16``        0.442        0.442
side delay         ``sg13g2_buf_8``             \-           0.611
half's root        ``sg13g2_buf_16``            0.629        0.722
root delay         two ``dlygate4sd1_1``, two   1.324        1.410
                   ``buf_2``
root drive         ``sg13g2_buf_16``            1.510        1.551
balance cell       ``sg13g2_dlygate4sd1_1``     1.932        \-
levels 1 to 4      ``sg13g2_buf_16``            2.139 to     1.709 to
                                                2.687        2.204
register (early)                                2.689        2.204 (1.942)
================== ============================ ============ ============

The latest register lies behind a delay cell that the balancing put at level
1 of the north half on the placement estimate, where that sub-tree was
0.45 ns early. Once routed, the sub-tree is no longer early, and its
registers come out 0.36 ns later than the fit's in the south half, which got
no cell. The spread of the ungated registers grew from 0.361 ns at global
route to 0.484 ns for this reason. Tree D balances a second time after
legalization, which brought the ungated spread at global route to 0.183 ns,
but its second pass also balanced the early tree and so delayed the gates
and memories that it feeds, and the gated registers of lane 2 came out
latest (2.858 ns). Tree E leaves the early tree out of the balancing, which
put the lane 2 trees back and every memory lead inside its window at global
route.

What is left
------------

None of the trees meets the 0.6 ns skew at slow on its own parasitics, in
func or in shift. In shift the ADC and SPI domain registers behind the clock
muxes arrive up to 0.6 ns after the registers' mean (tree E at global route:
the twelve registers behind the ADC clock inverter at up to 3.117 ns). Tree
E routed before repair reads 0.900 ns at slow in func, 0.486 ns at fast and
1.169 ns in shift, so the global route alone does not settle a tree of this
kind within 0.15 ns. The gated ``sums_clk``
trees spread 0.16 to 0.3 ns inside themselves, between their two sides of
the band, and the balancing decides on the placement estimate, which routing
moves by up to 0.36 ns on a branch. The remaining steps are a balancing stage
on the routed, extracted design (delay cells or leaf sizes on the early
branches, and the memory leads), and the test clock muxes' trees brought to
the mean in shift.

Setup and hold were judged only by the stages' own reports: tree C read
+0.114 and +0.022 ns after the tree stage's repair and +0.283 and +0.024 ns
at global route, tree D +0.149 and +0.026 ns, and +0.125 and +0.026 ns, and
tree E +0.259 and +0.034 ns at global route. The
repair, mend and electrical rounds, sign-off and the own checks were not run
on any of these trees.

Commands
--------

With run 19's ``3_place.odb`` in ``build/hrx_chip`` of a checkout of the
commit that holds the tree::

    THREADS=8 PLACE=build/hrx_chip/3_place.odb ODB=build/hrx_chip/4_cts.odb REPORTS=build/hrx_chip/reports \
      openroad -no_init -exit -threads 8 flow/scripts/cts.tcl
    THREADS=8 CTS=build/hrx_chip/4_cts.odb ODB=build/hrx_chip/5_1_grt.odb REPORTS=build/hrx_chip/reports \
      openroad -no_init -exit -threads 8 flow/scripts/grt.tcl
    MODE=func CORNER=slow ODB=build/hrx_chip/5_1_grt.odb PARASITICS=grt \
      SPEF_SLOW=build/hrx_chip/5_1_grt_slow.spef SPEF_FAST=build/hrx_chip/5_1_grt_fast.spef \
      openroad -no_init -exit -threads 2 scripts/clock_report.tcl > grt_func_slow.log
    ODB=build/hrx_chip/5_1_grt.odb OUT=sources.txt openroad -no_init -exit scripts/clock_sources.tcl
    python3 scripts/clock_spread.py grt_func_slow.log sources.txt

The tree stage took 25 to 35 minutes on 7 to 10 threads, most of it in the
placement estimates between the delay cell rounds, and global route 12 to
45 minutes, most of it in the repair at global route.
