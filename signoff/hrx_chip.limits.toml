# Thermal-HRX chip: the specification's limits
kind = "block"
kit = "ihp-sg13g2"
cells = 66000                      # ceiling: twice the planned 33,000 cells

[[corner]]
name = "slow_1p08V_125C"
role = "slow"
[[corner]]
name = "typ_1p20V_25C"
role = "typical"
[[corner]]
name = "fast_1p32V_m40C"
role = "fast"

[limits]
ir_drop_pct = 1.6                  # 2% at 1.25 times the peak workload's power

[routing]
top_layer = "TopMetal1"
top_supply_layer = "TopMetal2"

[decks]
density = true                     # seal ring and fill in the final GDS

# clocks
[[timing.clock]]
name = "clk"
modes = ["func", "mbist"]
period_ns = 7.4074                 # 135 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "clk"
modes = ["shift"]
period_ns = 40.0                   # scan shift at 25 MHz
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "adc_clk"
modes = ["func"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sck"
modes = ["func"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "res_clk"
modes = ["func"]
period_ns = 29.63                  # clk divided by 4, forwarded
uncertainty_ns = [0.05, 0.22]

# ports
[[timing.port]]
name = "adc_d*"
modes = ["func"]
input_ns = [2.0, 7.0]
both_edges = true
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "res_d*"
modes = ["func"]
output_ns = [0.0, 12.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "res_frame"
modes = ["func"]
output_ns = [0.0, 12.0]
against = "pin"
load_ff = 10000

[[timing.port]]
name = "spi_mosi"
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"
driver = "sg13g2_buf_8"

[[timing.port]]
name = "spi_csn"
modes = ["func"]
input_ns = [0.0, 18.0]
against = "pin"
driver = "sg13g2_buf_8"

# The requirements give the board load (10 pF) for the result port only. The
# SPI output's board load is 9.7 pF, so that with the tri-state pad's own
# 0.25 pF the pin stays within 10 pF, where every tri-state pad of the kit
# ends its delay tables.
[[timing.port]]
name = "spi_miso"
modes = ["func"]
output_ns = [0.0, 18.0]
against = "pin"
load_ff = 9700

# the same board in scan shift and MBIST, where the SPI is not timed
[[timing.port]]
name = "spi_miso"
modes = ["shift", "mbist"]
load_ff = 9700

[[timing.port]]
name = "*"
driver = "sg13g2_buf_8"
load_ff = 10000

# throughput
[[goal]]
figure = "bench_record_cycles"     # mean core cycles between records, shortest interval, ADC at 32 MS/s
max = 1081

[[goal]]
figure = "bench_lost_samples"      # samples not accumulated in the same run
max = 0

[[goal]]
figure = "bench_loop_latency_cycles"   # interval close to NCO update
max = 512

# outline at RTL freeze: square die of 2,507 um from the frozen netlist at 56% core utilization
[[goal]]
figure = "die_area_um2"
max = 6285049
