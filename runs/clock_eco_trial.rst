Clock stage trial on run 18
===========================

The clock trial (``make clock-trial``, ``flow/scripts/clock_eco.tcl`` with its
lists in ``flow/settings/clock_eco.tcl``) changes the clock network of the
routed design after the mend rounds. It was tried as a stage between the mend
and the electrical rounds, on a copy of run 18's ``5_4_mend.odb``, which is
run 18's final layout, on 4 threads. The fixes come from the section on the
routed database in the clock tree analysis of run 18. No other stage was run.
The trial left a hold miss that no later stage repairs, so it is not in the
flow, and ``make clock-trial`` runs the same scripts on the mend stage's
database into ``build/hrx_chip/clock_trial.odb`` without feeding the
electrical rounds.

Changes
-------

Nine branch buffers of lane 2's ``sums_clk`` trees were moved to the middle
of their loads, north of the memory band: ``clkbuf_4_9_0`` of ``g_dump[0..3]``,
``clkbuf_4_8_0`` of ``g_dump[0]`` and ``g_dump[1]``, and ``clkbuf_3_7_0``,
``clkbuf_4_14_0`` and ``clkbuf_4_15_0`` of ``g_dump[3]``, which sat in the
gap at x 1,240 µm and fed leaves 500 µm away. Legalization left them within
113 µm of their targets. ``dump_q_of[8]`` now arrives at 3.268 ns at slow
(3.867 before), and ``clkbuf_4_9_0`` of ``g_dump[3]`` takes 0.128 ns with its
net, where it took 0.423 ns.

Two ``sg13g2_dlygate4sd1_1`` were put in front of the ADC test clock mux
(``u_adc_clk_mux.u_cell/A1``). In shift the ADC capture domain moves 0.59 ns
later at slow and 0.23 ns at fast (``meas_fall_q[9]`` early 1.879 to 2.407 ns
and 0.775 to 1.009 ns). The mux's other input is selected outside test mode.

The stage measures each memory's lead on the registers' mean at slow in
func on the extraction of its input and makes the trim of every memory
below 0.88 ns faster. Seven trims changed: five ``sg13g2_dlygate4sd1_1``
became ``sg13g2_buf_2`` (tables of lanes 0 and 2, both ``u_fifo_det`` pins,
two in ``u_cal``), and in ``u_snap_meas`` one swap was followed by one
``sg13g2_buf_2`` taken out. In ``u_snap_ref`` one ``sg13g2_buf_2`` was taken
out and the other made a ``sg13g2_dlygate4sd1_1``. A removed cell's gain is
estimated, since its nets keep their old parasitics in that session. The
estimate was 0.928 ns for ``u_snap_ref`` and the extraction after routing
gives 0.811 ns, below the window.

Two fixes were not applied:

- A delay cell at the early phase gates. The earliest registers at slow in
  func form a plateau that is not behind the phase gates: lane 2's
  ``dump_i_of[145]`` (late 2.604, early 2.280 ns), ``dump_q_of[149]``
  (2.606, 2.281) and ``u_fine.sine_fine[4]`` (2.607, 2.282) lie within
  3 ps of ``dump_phase_of[80]`` (2.607, 2.277). Of the 423 registers that
  arrive early below 2.35 ns, 135 are not phase registers. Delaying the
  phase gates would move the earliest arrival by 3 ps and cost their
  registers 0.27 ns of hold.
- Routing the band crossings on TopMetal1. The global router takes its layer
  range for the whole design, so a crossing cannot be held to TopMetal1
  alone in an incremental route. The tap net of ``g_dump[3]``
  (``clock_tap_2312708``) and the ``clknet_1_1_0`` nets of lane 2's trees
  still go round the band, and ``g_dump[3]``'s gate is reached at 1.681 ns.

Routing
-------

The stage changed 19 cells, removed 2 and routed 33 nets again. Detailed
routing ended with no violation, and ``check_antennas`` found none. The open-net
check then found the core's clock root net ``clknet_0_clk_core`` in two
pieces, as in runs 16 to 19. The trial's rule routes the check's open
nets once more (``flow/scripts/reroute_opens.tcl``) and fails if any remain.
That pass routed the root net again with no violation and no antenna, and
the check after it found no open net among 87,005 nets. This second pass was
run with the rule's commands on the first pass's database, after the first
pass had found the open net.

=================================== ========
step                                time (s)
=================================== ========
changes and detailed route          1,095
extraction at slow and fast, check  73
open nets routed again              960
extraction at slow and fast, check  90
=================================== ========

Clock report
------------

The figures were made by the clock report on each database's own extraction
(``extract_corner.tcl`` at sign-off's capacitance factors). Before the changes
they equal those that sign-off's extraction gives for run 18.

====== ====== ========== ========== ========= ========= ============ ============
mode   corner max before max after  skew      skew      lead before  lead after
                                    before    after
====== ====== ========== ========== ========= ========= ============ ============
func   slow   3.867      3.485      1.263     0.882     0.697-0.985  0.811-0.983
func   fast   1.928      1.701      0.750     0.523     0.364-0.516  0.376-0.517
shift  slow   3.867      3.485      1.630     0.906     0.682-0.971  0.813-0.986
shift  fast   1.928      1.701      0.997     0.523     0.354-0.507  0.374-0.515
mbist  slow   3.867      3.485      1.263     0.882     0.697-0.985  0.811-0.983
mbist  fast   1.928      1.701      0.750     0.523     0.364-0.516  0.376-0.517
====== ====== ========== ========== ========= ========= ============ ============

The misses fall from 30 to 6: skew at slow in every mode (0.882 and 0.906 ns
against 0.6 ns) and ``u_snap_ref``'s lead at slow (0.811 ns in func, 0.813 ns
in shift). Insertion meets 3.5 ns by 15 ps. The latest registers are now lane
2's ``dump_q_of[21..26]`` (3.485 ns) behind ``g_dump[3]``'s south half, whose
tree still crosses the band twice above them. The latest arrival less the
earliest early arrival is 1.211 ns at slow in func (1.590 before) and
1.222 ns in shift (1.988). The analysis expected about 3.2 and 0.7 ns. The
late end is held at 3.485 ns by the crossings that were not rerouted, and
the early end by the plateau above, so the skew limit needs the tree stage
rebuilt.

Leads at slow in func, ns:

=============== ====== ======
memory pin      before after
=============== ====== ======
lane 0 table    0.843  0.940
lane 2 table    0.836  0.937
u_fifo_det A    0.836  0.927
u_fifo_det B    0.799  0.912
u_snap_meas     0.699  0.906
u_snap_ref      0.840  0.811
u_cal           0.697  0.979
=============== ====== ======

Setup and hold
--------------

Worst slack in ns with failing endpoints, from ``scripts/slack_report.tcl`` with
the mode's SDC and ``board.sdc`` on each corner's own extraction (typical at a
capacitance factor of 1.0):

====== ====== ================ ================ ================ ================
corner mode   setup before     setup after      hold before      hold after
====== ====== ================ ================ ================ ================
slow   func   -0.020 (4)       -0.015 (3)       0.083            -0.033 (1)
slow   shift  12.860           12.867           0.083            -0.033 (1)
typ    func   1.674            1.665            0.119            -0.089 (1)
typ    shift  15.522           15.528           0.119            -0.089 (1)
fast   func   1.732            1.726            0.054            -0.125 (2)
fast   shift  17.068           17.072           0.054            -0.125 (2)
====== ====== ================ ================ ================ ================

The setup misses at slow are lane 1's ``sum_high_q`` before and after, on
this extraction. The new hold miss is the scan hop from lane 2's
``dump_q_of[129]`` into ``dump_i_of[55]/SCD``, a direct wire. The move took
``dump_q_of[129]`` 0.41 ns earlier at fast while ``dump_i_of[55]`` stayed.
At fast ``u_tracking.lane_y[0][64]/D`` misses by 0.01 ns as well. No stage
after this one repairs hold.

Commands
--------

With run 18's ``5_4_mend.odb`` and ``5_4_mend_check_slow.spef`` copied into
``build/hrx_chip``, the figures were made with the same scripts wired in as
a stage ``5_5_clock`` ahead of the electrical rounds. ``make clock-trial``
runs the same scripts, writes the slack reports at slow and fast in func and
shift and ends with the clock report, and it has not been run since. The
commands of the trial were::

    make -o build/hrx_chip/5_4_mend.odb build/hrx_chip/5_5_clock.odb THREADS=4 \
      OPENROAD="openroad -no_init -exit -threads 4"
    ODB=build/hrx_chip/5_5_clock.odb SPEF=build/clock_eco/after_typ.spef CAP_FACTOR=1.0 \
      openroad -no_init -exit -threads 4 flow/scripts/extract_corner.tcl
    SPEF_SLOW=build/hrx_chip/5_5_clock_recheck_slow.spef SPEF_FAST=build/hrx_chip/5_5_clock_recheck_fast.spef \
      ODB=build/hrx_chip/5_5_clock.odb OUT=build/clock_eco/after/clock \
      openroad -no_init -exit -threads 4 scripts/clock_report.tcl
    ODB=build/hrx_chip/5_5_clock.odb SPEF=build/hrx_chip/5_5_clock_recheck_slow.spef CORNER=slow MODE=func \
      SDC=flow/sdc/func.sdc+flow/sdc/board.sdc THREADS=4 openroad -no_init -exit -threads 4 scripts/slack_report.tcl
    awk '$1=="register"{if(l==""||$3>l)l=$3; if(m==""||$4<m)m=$4} END{print l-m}' build/clock_eco/after/clock/func_slow.log

The same commands on ``5_4_mend.odb`` with ``5_4_mend_check_*.spef`` gave
the figures before, and ``scripts/clock_levels.tcl`` the path of
``dump_q_of[8]``. The slack report fails with a missing SPEF (seen on the
typical corner before its extraction existed).

Open
----

- Hold: the scan hop into lane 2's ``dump_i_of[55]/SCD`` (-0.125 ns at fast)
  and ``lane_y[0][64]/D`` (-0.01 ns at fast). One delay cell in front of the
  SCD pin would cover the first at every corner, and the stage's delay list
  can place it. The stage is not ready for the flow until these are repaired.
- ``u_snap_ref``'s lead (0.811 ns): a removed cell's estimate was 0.12 ns
  off. A trim that takes a cell out needs the measured lead from a fresh
  extraction.
- Skew at slow (0.882 ns func, 0.906 ns shift) against 0.6 ns. This needs
  the tree stage rebuilt, as the analysis lists.
- The clock report took skew as the larger of the late and the early
  spread (0.882 ns after), while the design plan defines it as the latest
  late arrival less the earliest early arrival (1.211 ns after, 1.590 ns
  before). The report now takes the plan's definition, and the skew columns
  above keep the spread as it was measured.
- The mbist mode was not timed by the slack report, and sign-off was not run
  on the result. The rule's refusal of open nets that remain after the
  second pass was not exercised, since none remained.
