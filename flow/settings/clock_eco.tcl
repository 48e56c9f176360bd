# Branch buffers of lane 2's sums_clk trees that legalization left on the
# other side of the memory band from their loads, so that their nets cross it
# twice more than the tree needs. Each goes to the middle of its loads, loads
# first, and only if it stands further than clock_eco_move_distance from there.
set clock_eco_moves {
  clkbuf_4_9_0_u_core.g_lane[2].u_lane.g_dump[3].g_used.sums_clk
  clkbuf_4_9_0_u_core.g_lane[2].u_lane.g_dump[2].g_used.sums_clk
  clkbuf_4_8_0_u_core.g_lane[2].u_lane.g_dump[1].g_used.sums_clk
  clkbuf_4_9_0_u_core.g_lane[2].u_lane.g_dump[1].g_used.sums_clk
  clkbuf_4_8_0_u_core.g_lane[2].u_lane.g_dump[0].g_used.sums_clk
  clkbuf_4_9_0_u_core.g_lane[2].u_lane.g_dump[0].g_used.sums_clk
  clkbuf_4_14_0_u_core.g_lane[2].u_lane.g_dump[3].g_used.sums_clk
  clkbuf_4_15_0_u_core.g_lane[2].u_lane.g_dump[3].g_used.sums_clk
  clkbuf_3_7_0_u_core.g_lane[2].u_lane.g_dump[3].g_used.sums_clk
}
set clock_eco_move_distance 100

# In shift the ADC capture domain takes clk from the first trunk repeater
# over a wide-metal tap net that is 0.45 ns faster than the tree stage
# estimated, and is then the earliest of the mode by 0.4 ns. Delay cells go
# in front of the mux's clk input, which is unused outside test mode.
set clock_eco_delays {
  u_core.u_test_control.u_adc_clk_mux.u_cell A1 {sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd1_1}
}

# Memory clock trims whose lead on the registers' mean is below the window at
# slow in func are made faster one cell at a time, by the swap that brings the
# lead nearest the middle of the aim without passing its top. The aim keeps
# 0.03 ns inside the window, since the shift mode's mean is 0.015 ns earlier.
set memory_trim_cells {*memory_clock_delay_*}
set memory_trim_swaps {
  sg13g2_dlygate4sd1_1 sg13g2_buf_2
  sg13g2_buf_2 sg13g2_buf_4
}
set memory_lead_aim {0.88 0.97}

# where a trim cell comes out and overshoots the aim, another is made slower
set memory_trim_slower {
  sg13g2_buf_2 sg13g2_dlygate4sd1_1
}
