# clocks
create_clock -name clk -period 7.4074 [get_ports clk]
create_clock -name adc_clk -period 31.25 [get_ports adc_clk]
create_clock -name spi_sck -period 40.0 [get_ports spi_sck]

# res_clk is clk divided by four in hrx_result_port and forwarded through its pad
create_generated_clock -name res_clk -source [get_ports clk] -divide_by 4 [get_ports res_clk]

# functional mode, no test
set_case_analysis 0 [get_ports test_mode]

# scan shift off
set_case_analysis 0 [get_ports scan_en]

# memory self-test off
set_case_analysis 0 [get_ports mbist_en]

set_clock_uncertainty -setup 0.22 [all_clocks]
set_clock_uncertainty -hold 0.05 [all_clocks]

# on-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# board
set_driving_cell -lib_cell sg13g2_buf_8 -pin X [all_inputs]
set_load 10.0 [all_outputs]

set_max_fanout 8 [current_design]

# adc port, double data rate against the adc_clk pin
set adc_data [get_ports {adc_d[*]}]
set_input_delay -clock adc_clk -max 7.0 $adc_data
set_input_delay -clock adc_clk -min 2.0 $adc_data
set_input_delay -clock adc_clk -clock_fall -max 7.0 -add_delay $adc_data
set_input_delay -clock adc_clk -clock_fall -min 2.0 -add_delay $adc_data

# spi, mode 0: the host launches on the falling edge and samples on the rising edge
set spi_inputs [get_ports {spi_mosi spi_csn}]
set_input_delay -clock spi_sck -clock_fall -max 18.0 $spi_inputs
set_input_delay -clock spi_sck -clock_fall -min 0.0 $spi_inputs

# spi_csn clears the slave's bit counter and shift register asynchronously. The
# host drops it at least one spi_sck period before the first rising edge (the
# interface manual's SPI timing), which the bench's SPI host asserts, so its
# release is checked against the second rising edge after the falling edge.
set spi_clear_pins [get_pins u_core.u_spi.*/RESET_B]
set_multicycle_path -setup 2 -from [get_ports spi_csn] -to $spi_clear_pins

# removal stays at the edge before the release
set_multicycle_path -hold 1 -from [get_ports spi_csn] -to $spi_clear_pins

# spi_miso must be valid 18 ns after the rising edge that launches it, which is
# 22 ns ahead of the next rising edge, where the host samples it
set_output_delay -clock spi_sck -max 22.0 [get_ports spi_miso]
set_output_delay -clock spi_sck -min 0.0 [get_ports spi_miso]

# spi_csn rising clears spi_miso_en, which releases spi_miso within the
# interface manual's 18 ns. The timer does not pass a clear arc, so the 18 ns
# are split at the driver of the register's clear: 9 ns up to it here, after
# the port's 18 ns input delay, and 9 ns beyond it in make spi-release. -probe
# keeps the recovery and removal paths through the driver.
set spi_enable_clear [get_nets -of_objects [get_pins u_core.u_spi.spi_miso_en*/RESET_B]]
set_max_delay -probe 27.0 -rise_from [get_ports spi_csn] -to [get_pins -of_objects $spi_enable_clear -filter "direction==output"]

# result port against the res_clk pin
set result_data [get_ports {res_d[*] res_frame}]
set_output_delay -clock res_clk -max 12.0 $result_data
set_output_delay -clock res_clk -min 0.0 $result_data

# The port registers change only at a byte slot (phase 0), three clk cycles before
# res_clk rises and one after it, as the assertion on the port registers in
# hrx_result_port checks. Setup is therefore taken from the edge three cycles ahead.
set_multicycle_path -setup -start 3 -from [get_clocks clk] -to $result_data

# hold is taken against the next byte slot, one clk cycle after the res_clk edge
set_multicycle_path -hold -start 3 -from [get_clocks clk] -to $result_data

# The self-test flags are levels that stay put from the end of a test until
# mbist_en falls, so they are bounded rather than clocked into a 10 pF load.
set_max_delay -ignore_clock_latency 20.0 -to [get_ports {mbist_done mbist_fail}]

# Reset is asserted asynchronously and released through the synchronizers, so its
# paths get a bound of one clk period and no hold check.
set_max_delay -ignore_clock_latency 7.4 -from [get_ports rst_n]
set_false_path -hold -from [get_ports rst_n]

# trig passes a two-flop synchronizer into clk
set_max_delay -ignore_clock_latency 7.4 -from [get_ports trig]
set_false_path -hold -from [get_ports trig]

# The ADC FIFO crosses between adc_clk and clk by Gray pointers and words that are
# held until their pointer has been synchronized, so each way is bounded to one clk period.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks adc_clk] -to [get_clocks clk]
set_false_path -hold -from [get_clocks adc_clk] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk] -to [get_clocks adc_clk]
set_false_path -hold -from [get_clocks clk] -to [get_clocks adc_clk]

# The SPI slave hands requests and answers over by synchronized toggles with held
# command, address and data, so each way is bounded to one clk period.
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks spi_sck] -to [get_clocks clk]
set_false_path -hold -from [get_clocks spi_sck] -to [get_clocks clk]
set_max_delay -ignore_clock_latency 7.4 -from [get_clocks clk] -to [get_clocks spi_sck]
set_false_path -hold -from [get_clocks clk] -to [get_clocks spi_sck]

# A written word's last bit is held only in the pin flop mosi_bit, which the
# next rising edge of spi_sck may change 40 ns after the word's last. The
# register file copies the word at the fourth clk edge at the latest after the
# request toggle reaches u_req_sync, so the toggle is bounded to 2.5 ns for the
# 110 MHz floor for writes (4 x 9.09 ns + 2.5 ns = 38.9 ns).
set_max_delay -ignore_clock_latency 2.5 -from [get_cells u_core.u_spi.req_toggle*] \
  -to [get_cells u_core.u_registers.u_req_sync.stage1_q*]
