# The platform's clock wire is an average over the signal layers. Routed clock
# nets showed a third of its resistance and up to 80% more capacitance, mostly
# coupling, in the slow extraction (0.72 to 1.34 ohm and 0.14 to 0.26 fF per um).
set clock_wire_rc {-resistance 8.0e-04 -capacitance 2.0e-04}

# IHP's Liberty limits fanout to 8, clock nets included
set max_clock_fanout 8
set tree_buffer sg13g2_buf_16
set root_buffer sg13g2_buf_16

# trunk repeaters from the core edge beside the pad, one a segment
set trunk_buffer sg13g2_buf_16
set trunk_first_offset 10
set trunk_segment 450

# Pad to the first buffer level at double width and spacing. create_ndr takes
# layer and value as pairs of list items; a single item such as
# Metal4:0.40,Metal5:0.40 is refused with ODB-1009 and leaves the default rule.
set trunk_rule {
  -width {Metal4:TopMetal1 *2}
  -spacing {Metal4:TopMetal1 *2}
}

# The tree's halves meet the trunk in a channel across the memory band at
# least this wide, at buffers this far beyond the band's edges, outside the
# memories' 40 um halo.
set channel_width 30.0
set mouth_offset 50.0
set side_buffer sg13g2_buf_16
set feed_buffer sg13g2_buf_16
set root_delay_cells {sg13g2_dlygate4sd1_1 0.33 sg13g2_buf_2 0.1}
set balance_delay_cells {sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.12}
set min_side_sinks 8
set side_delay_cells {sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_8 0.08}

# Gates, muxes and memories hang from the early tree, each behind a buffer of
# its own, and the registers' roots are delayed until every gated tree comes
# this far ahead of them.
set tap_buffer sg13g2_buf_16
set branch_lead_aim 0.06

# gated leaves slower than this at slow, placement estimate, are split
set leaf_slew_limit 0.10
set leaf_buffer sg13g2_buf_8

# Memories are fed for a lead of memory_lead_aim on the registers' mean and trimmed by
# delay cells while they lead by more than 0.96 ns and the cell's step, since
# the shift mode's mean is about 0.03 ns later than the functional one.
set memory_lead_max 1.0
set memory_lead_trim 0.96

# Memories aim a little further ahead, since delay cells can only take a
# lead back.
set memory_lead_aim 1.05
set memory_delay_cells {sg13g2_dlygate4sd1_1 0.3 sg13g2_buf_2 0.0}

# Registers behind a clock gate, and in test mode those behind the clock
# muxes, are trimmed to the others' mean arrival by delay cells at the gate or
# mux, the larger while they lead by more than its step.
set clock_gate_master sg13g2_slgcp_1
set test_clock_muxes {
  u_core.u_test_control.u_adc_clk_mux.u_cell
  u_core.u_test_control.u_spi_clk_mux.u_cell
}
set branch_delay_cells {sg13g2_dlygate4sd1_1 0.45 sg13g2_buf_2 0.12}

# repair after the tree
set setup_margin 0.05
set hold_margin 0.05
