Clock tree analysis, run 18
===========================

The clock report fails run 18's final layout at slow in func mode with
3.867 ns of insertion and 1.263 ns of skew, against 3.5 ns and 0.6 ns. The
tree stage's own database (``4_cts.odb``) reads 3.101 ns and 0.458 ns on
placement parasitics with the same report's rules, so 0.77 ns of insertion
and 0.81 ns of skew appear between the tree stage and the extracted layout.
This record traces them level by level. No database was changed.

``make clock-levels`` runs ``scripts/clock_levels.tcl`` on run 18's databases
in three states, each at slow with func constraints:

- tree stage: ``4_cts.odb``, the platform's ``setRC.tcl`` and the clock
  routing layers, ``estimate_parasitics -placement``
- routed: ``5_2_route.odb``, extracted with ``extract_corner.tcl`` at a
  capacitance factor of 1.12
- final: ``6_final.odb`` with the grid run's slow SPEF, as the clock report
  reads it

The script reproduces the clock report's figures on the final state (9,719
registers, mean 2.877 ns, latest 3.867 ns, skew 1.263 ns). It also runs the
final state at fast, the final state and the tree stage in shift mode, and
``5_1_grt.odb`` for its global route guides. The tables below were made from
its logs by ``scripts/clock_levels_table.py``. Arrivals are from the ``clk``
pad pin, late unless marked early, in ns.

Summary by state
----------------

============ ======== ======== ======== ================================ ==============================
state        mean     latest   skew     latest register                  earliest register (early)
============ ======== ======== ======== ================================ ==============================
tree stage   2.874    3.101    0.458    ``u_tracking.u_cal.rdata[34]``   ``dump_q_of[152]`` 2.309
routed       2.936    3.918    1.326    lane 2 ``dump_q_of[8]``          ``dump_phase_of[59]`` 2.264
final        2.877    3.867    1.263    lane 2 ``dump_q_of[8]``          ``dump_phase_of[80]`` 2.277
final, fast  1.352    1.928    0.750    lane 2 ``dump_q_of[8]``          ``dump_i_of[145]`` 1.019
============ ======== ======== ======== ================================ ==============================

Registers without a lane are in ``u_core``, and the lane registers are in
``u_core.g_lane[2].u_lane``. The mean hardly moves, so the tree as a whole
is estimated well. The misses come from a few branches.

========================================= ========== ======== ========
register (late / early)                   tree stage routed   final
========================================= ========== ======== ========
lane 2 ``dump_q_of[8]``                   3.098      3.918    3.867
lane 2 ``dump_q_of[48]``                  3.084      3.807    3.789
lane 2 ``dump_i_of[98]``                  2.954      3.466    3.564
``u_tracking.u_cal.rdata[34]``            3.101      3.308    3.159
lane 0 ``base_high_i[0]`` (near the mean) 2.843      2.860    2.873
lane 2 ``dump_phase_of[80]``, early       2.426      2.280    2.277
lane 2 ``dump_q_of[152]``, early          2.309      2.288    2.282
========================================= ========== ======== ========

The latest path
---------------

The in columns are the arrival at the cell's input. The step is the arrival
at the next cell's input less the arrival at this cell's input, so a cell's delay and that of the net it drives. Length is the
routed wire of the final state against the net's half perimeter.

========== ======================================= ====== ======= ====== ====== ==================
level      cell                                    tree   final   tree   final  length / HPWL (µm)
                                                   in     in      step   step
========== ======================================= ====== ======= ====== ====== ==================
pad        ``u_pad_clk``                           0.000  0.000   0.145  0.136  59 / 65
trunk      ``clock_trunk_012300``                  0.145  0.136   0.214  0.180  484 / 479
trunk      ``clock_trunk_112301``                  0.359  0.316   0.288  0.230  583 / 575
root       ``clkbuf_regs_0_clk``                   0.647  0.546   0.240  0.216  140 / 135
h-tree 0   ``clkbuf_0_clk_core_regs``              0.887  0.762   0.306  0.281  1,047 / 1,042
h-tree 1   ``clkbuf_1_1_0_clk_core_regs``          1.193  1.043   0.255  0.287  1,821 / 901
tap        ``clock_tap_2312709``                   1.448  1.330   0.190  0.351  1,383 / 450
gate       ``g_dump[3].g_used.u_sums_gate``        1.638  1.681   0.262  0.352  40 / 41
sub-tree 0 ``clkbuf_0_..._sums_clk``               1.900  2.033   0.191  0.199  228 / 222
sub-tree 1 ``clkbuf_1_1_0_..._sums_clk``           2.091  2.232   0.158  0.288  1,235 / 371
sub-tree 1 ``clkbuf_1_1_1_..._sums_clk``           2.249  2.520   0.144  0.238  164 / 151
sub-tree 2 ``clkbuf_2_2_0_..._sums_clk``           2.393  2.758   0.125  0.140  110 / 114
sub-tree 3 ``clkbuf_3_4_0_..._sums_clk``           2.518  2.898   0.162  0.309  1,120 / 415
sub-tree 4 ``clkbuf_4_9_0_..._sums_clk``           2.680  3.207   0.239  0.423  1,419 / 677
leaf       ``clock_leaf_36512667``                 2.919  3.630   0.179  0.237  51 / 51
register   lane 2 ``dump_q_of[8]/CLK``             3.098  3.867
========== ======================================= ====== ======= ====== ====== ==================

The sub-tree is that of lane 2's ``g_dump[3].g_used.sums_clk``. From pad to
root the final state is 0.10 ns earlier than the estimate. Below the tap,
four nets take 0.62 ns more than estimated: the tap's net (+0.16), the
sub-tree's ``1_1_0`` (+0.13), ``3_4_0`` (+0.15) and ``4_9_0`` (+0.18). The
slower slew they leave adds another 0.24 ns in the cells that follow (the
gate, ``1_1_1`` and the leaf). Every one of those four nets runs from one
side of the memory band to the other, and each is routed 2.5 to 3.1 times
its half perimeter. The global route guides of ``5_1_grt.odb`` take the same
lengths (1,303, 1,138, 1,130 and 1,418 µm), so the detour is decided at
global route, and detailed routing follows it.

The memory band is the row of u_snap_meas, u_snap_ref, u_fitmem (y 1,114 to
1,233 µm) and u_cal (y 1,273 to 1,392 µm), from x 770 to 2,101 µm. The
memories obstruct Metal1 to Metal4. Metal4 is the only vertical clock layer
below TopMetal1, so a vertical clock net cannot cross the band in Metal4. The
tap net of ``g_dump[3]`` leaves (1,699, 1,440) east along Metal5 to
x 2,131 µm, past the memories' edge, goes south in Metal4 and comes back west
to the gate at (1,627, 1,062). TopMetal1, which is vertical and free over the
memories, carries 1 to 6 % of the clock wire at every level. The placement
estimate sees only the Steiner length and so none of this.

Lane 2's four ``sums_clk`` trees each have registers on both sides of the
band (y 650 to 950 µm and 1,470 to 1,660 µm) with the gate south of it, at
y 1,062 µm. The tree builder's level-4 branch points of the north half were
legalized below the band at y 1,066 to 1,070 µm, so the signal crosses the
band three times: up (``1_1_0`` to ``1_1_1``), down (``3_4_0`` to the
level-4 buffer) and up again (level 4 to its leaves). This holds for
``clkbuf_4_9_0`` of ``g_dump[2]`` and ``g_dump[3]``, both ``4_8_0`` and
``4_9_0`` of ``g_dump[1]`` and of ``g_dump[0]``. Of the 97 registers over
3.2 ns, 72 are in lane 2's ``dump_q_of`` and ``dump_i_of`` behind these
trees (``dump_q_of[8..11]`` and ``[48..51]`` under ``g_dump[3]`` and
``g_dump[2]``, ``dump_i_of[95..99]`` under ``g_dump[1]``).

The earliest path
-----------------

Lane 2's ``dump_phase_of[80..89]`` hang on the ``g_dump[1].g_used.phase_clk``
gate, whose tree is compact and lies north of the band, with its gate beside
it. Its tap net (1,089 µm) is straight. This path becomes 0.17 ns earlier
after routing:

========== ================================== ====== ======= ====== ======
level      cell                               tree   final   tree   final
                                              in     in      step   step
========== ================================== ====== ======= ====== ======
root       ``clkbuf_regs_0_clk``              0.647  0.546   0.240  0.216
h-tree 1   ``clkbuf_1_0_0_clk_core_regs``     1.126  0.999   0.260  0.323
h-tree 2   ``clkbuf_2_1_0_clk_core_regs``     1.386  1.322   0.200  0.249
tap        ``clock_tap_1812704``              1.586  1.571   0.330  0.220
gate       ``g_dump[1].g_used.u_phase_gate``  1.916  1.791   0.342  0.278
sub-tree 3 ``clkbuf_3_3_0_..._phase_clk``     2.672  2.496   0.109  0.111
register   ``dump_phase_of[80]/CLK``          2.781  2.607
========== ================================== ====== ======= ====== ======

The estimate overstates the resistance of a clock wire by three to eight
times (next section), so long straight nets, such as the trunk and this tap,
are faster once routed, while the branches over the band are slower. The
gate delay cells were set on the estimate, where this gate was on time, so
it got none. The early side falls by 0.17 ns while the late side rises by
0.77 ns, which is the 0.81 ns of skew.

Wire RC
-------

``set_wire_rc -clock`` in the platform's ``setRC.tcl`` gives the placement
estimate 2.486 Ω/µm and 0.145 fF/µm for every clock net. The platform's
layer values are 0.631 Ω/µm and 0.166 fF/µm (Metal4), 0.684 Ω/µm and
0.086 fF/µm (Metal5). It gives no value for TopMetal1, whose LEF has
0.021 Ω/sq at 1.64 µm width (0.013 Ω/µm). The slow SPEF gives, over each
net's routed length (resistance includes vias and pin access):

=============================================== ======== ====== ======= ======= ========
net                                             length   R      C       C/µm    coupling
                                                (µm)     (Ω/µm) (fF)    (fF/µm) share
=============================================== ======== ====== ======= ======= ========
``clock_trunk_0_net12299`` (trunk rule)         484      0.98   67.8    0.140   2 %
``clock_trunk_1_net12300`` (trunk rule)         583      1.34   91.0    0.156   10 %
``clknet_0_clk_core_regs``                      1,047    1.23   195.8   0.187   46 %
``clknet_1_1_0_clk_core_regs``                  1,821    0.74   297.9   0.164   40 %
``clknet_1_0_0_clk_core_regs``                  1,905    0.75   424.6   0.223   60 %
``clock_tap_2312708``                           1,383    0.79   294.4   0.213   59 %
``clock_tap_4612731`` (ADC test tap)            1,936    0.30   233.3   0.121   2 %
``clknet_1_1_0`` of lane 2 ``g_dump[3]`` sums   1,235    0.80   270.0   0.219   55 %
``clknet_3_4_0`` of lane 2 ``g_dump[3]`` sums   1,120    1.01   289.1   0.258   71 %
``clknet_4_9_0`` of lane 2 ``g_dump[3]`` sums   1,419    0.72   318.0   0.224   60 %
=============================================== ======== ====== ======= ======= ========

The capacitance per µm is up to 80 % above the estimate's, mostly coupling to
the signal wires beside the untreated clock nets, while the resistance is a
third or less of it. Only the pad net, the two trunk nets and the root net
carry the ``clock_trunk`` rule.

By tree level, the clock wire of the final state is close to its global
route (``scripts/compare_clock_cells.py --wires``):

============= ======= ============ ============ ======== ======== =========
level         nets    guides (µm)  final (µm)   Metal4   Metal5   TopMetal1
============= ======= ============ ============ ======== ======== =========
trunk         2       1,073        1,067        925      37       0
h-tree        552     103,795      102,266      49,656   40,987   1,374
tap           49      48,175       49,352       16,623   28,759   2,817
sub-tree      633     137,261      127,743      53,304   58,360   2,005
gated leaf    384     24,343       23,724       6,361    1,832    0
leaf          1,367   104,594      107,739      5,690    77       0
============= ======= ============ ============ ======== ======== =========

The leaves are routed in Metal2 and Metal3 near their registers.

Cells changed after the tree stage
----------------------------------

``scripts/clock_cells.tcl`` lists every cell on the ``clk`` network of a
database, and ``scripts/compare_clock_cells.py`` compares the lists. No
clock cell was resized or removed after the tree stage, and none was moved
onto another net.

============== ======= ======= ====== ===================================
step           before  after   moved  added
============== ======= ======= ====== ===================================
tree to grt    3,138   3,138   66     none (legalization after the memory
                                      antenna diodes, up to 26.5 µm)
grt to route   3,138   3,138   0      none
route to eco   3,138   3,165   29     27 memory trim cells, 26
                                      ``sg13g2_buf_2`` and one
                                      ``sg13g2_dlygate4sd1_1``
eco to final   3,165   3,165   0      none
============== ======= ======= ====== ===================================

The eco rounds' memory trim cells are the only clock change after routing,
and none of the outliers' paths contains one.

Delay cells across corners
--------------------------

============================== ========== ========== =====
cell (step incl. its net)      slow (ns)  fast (ns)  ratio
============================== ========== ========== =====
``sg13g2_dlygate4sd1_1``       0.27-0.32  0.11-0.12  2.6
``sg13g2_buf_2``               0.17-0.18  0.06-0.08  2.5
``sg13g2_buf_16`` tree stage   0.12-0.32  0.05-0.13  2.4
register mean arrival          2.877      1.352      2.1
============================== ========== ========== =====

u_cal's clock pin takes 1.21 ns through three ``sg13g2_dlygate4sd1_1`` and
two ``sg13g2_buf_2`` at slow and 0.46 ns at fast. Delay cells scale faster
than the tree, so a memory that just meets the window at slow leads by more
at fast (u_cal 0.697 ns slow, 0.420 ns fast, where 0.35 ns is needed).

Shift mode
----------

The shift mode's earliest register in run 18 is
``u_adc_capture.meas_fall_q[9]`` (early 1.879 ns), not
``u_spi.mosi_bit``, which now arrives at 2.581 ns late and 2.264 ns early.
The whole ADC capture domain is early (``entry_q`` early 2.036 ns).

The test clock reaches the ADC domain from ``clock_trunk_012300``, the first
trunk repeater, through ``clock_tap_4612732`` and a 1,936 µm net to
``u_test_control.u_adc_clk_mux`` at the west edge. The mux
(``sg13g2_mux2_1``) drives 95 fF with a 0.61 ns slew and takes 0.64 ns, and
``u_adc_capture.u_adc_clk_inv`` (``sg13g2_xnor2_1``, 0.46 ns slew) follows for
the falling-edge captures. At the tree stage the estimate put 0.53 ns on the
tap net (4.8 kΩ at 2.486 Ω/µm), so the tap was taken at the earliest point
and the mux got no delay cells. Routed mostly above Metal4, the net has
585 Ω and takes 0.08 ns, so the domain arrives 0.59 ns earlier than planned
(``meas_fall_q[9]`` 2.842 ns at the tree stage, 2.253 ns final).

The SPI domain takes the test clock from ``clkbuf_2_0_0_clk_core_regs``
through ``clock_tap_4712733``, one ``sg13g2_buf_2`` delay cell and
``u_spi_clk_mux``, and ``mosi_bit`` takes it from ``clkbuf_5_29_0`` through
``clock_tap_4812734`` and the mux's copy beside the ``spi_mosi`` pad
(0.41 ns ahead of ``address[1]``).

Fixes on the routed database
----------------------------

These can be applied as a scripted ECO on ``6_final.odb`` (move or insert,
then reroute the touched nets). The estimates are from the steps above and
have not been run.

============================================ =================================== ======================================
instance                                     action                              expected effect at slow
============================================ =================================== ======================================
``clkbuf_4_9_0`` of lane 2 ``g_dump[3]``     move north of the band, beside its  -0.30 ns on ``dump_q_of[8..11]`` and
and ``g_dump[2]`` ``sums_clk``               leaves (about x 1,560, y 1,500 µm)  ``[48..51]``, two crossings fewer each
``clkbuf_4_8_0`` and ``clkbuf_4_9_0`` of     as above                            -0.30 ns on ``dump_i_of[95..99]``
lane 2 ``g_dump[1]`` and ``g_dump[0]``
``sums_clk``
``clock_tap_2312708`` and ``clknet_1_1_0``   reroute the band crossing in        -0.15 ns each, near the estimate's
of lane 2's ``sums_clk`` trees               TopMetal1 (unroute, then route      step
                                             with Metal4 kept off)
``u_test_control.u_adc_clk_mux.u_cell/A1``   insert two ``sg13g2_dlygate4sd1_1`` +0.55 ns on the ADC domain in shift
                                             after ``clock_tap_4612732``         (+0.22 ns at fast), earliest from
                                                                                 1.88 to about 2.4 ns
``g_dump[*].g_used.u_phase_gate.u_cell/CLK`` insert one ``sg13g2_dlygate4sd1_1`` +0.27 ns on 352 ``dump_phase_of``
of lanes 0 to 2 whose registers arrive       at each gate                        registers, earliest from 2.28 to
below 2.4 ns early, first lane 2                                                 about 2.5 ns
``g_dump[1]``
u_cal's ``memory_clock_delay_6512800``       remove (``sg13g2_buf_2``)           lead from 0.697 to about 0.86 ns
============================================ =================================== ======================================

With the moves and reroutes the lane 2 paths should return to about 3.2 ns,
and with the phase gates' delay cells the func skew at slow should be about
0.7 ns. That still misses 0.6 ns, so the remaining fixes need the tree stage
rebuilt.

Fixes that need the tree stage rebuilt
--------------------------------------

- The clock wire RC of the tree stage should be that of the routed clock
  nets, about 0.8 Ω/µm and 0.2 fF/µm (``set_wire_rc -clock`` after the
  platform's ``setRC.tcl`` in the tree stage's settings). The tap choice and
  its 0.3 ns per mm wire delay should be set from the same figures.
- Gated trees whose registers lie on both sides of the memory band should be
  built as one tree per side, or the gate cloned for each side, so that only
  the tap crosses the band.
- Branch points that legalization pushes across the band should be kept on
  the side of their loads.
- Long H-tree, tap and sub-tree nets should carry a double-spacing rule,
  since 40 to 70 % of their capacitance is coupling.

Not checked
-----------

None of the fixes was applied, so their effect is estimated only. Hold
after the ADC and phase gate delay cells, the memories' windows at fast
after the trim change, and the mbist mode were not traced. The routed
state's SPEF was extracted here with the flow's extraction script, and its
mean (2.936 ns) is 0.06 ns later than the grid run's SPEF of the final
layout gives. The cause of this difference was not looked into.
