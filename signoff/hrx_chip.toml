include = "signoff/hrx_chip.limits.toml"
design = "design.json"

# a flat chip of 90,000 cells: every tool gets three times its usual time
patience = 3

[files]
synth = "build/hrx_chip/1_synth.v"
odb = "build/hrx_chip/6_final.odb"
gds = "build/hrx_chip/6_final.gds"

[[mode]]
name = "func"
sdc = ["flow/sdc/func.sdc", "flow/sdc/board.sdc"]

[[mode]]
name = "shift"
sdc = ["flow/sdc/shift.sdc", "flow/sdc/board.sdc"]

[[mode]]
name = "mbist"
sdc = ["flow/sdc/func.sdc", "flow/sdc/mbist.sdc", "flow/sdc/board.sdc"]

# the memory self-test runs with the functional clocks and pin timing
[[timing.clock]]
name = "adc_clk"
modes = ["mbist"]
period_ns = 31.25
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "spi_sck"
modes = ["mbist"]
period_ns = 40.0
uncertainty_ns = [0.05, 0.22]

[[timing.clock]]
name = "res_clk"
modes = ["mbist"]
period_ns = 29.63
uncertainty_ns = [0.05, 0.22]

[[timing.port]]
name = "adc_d*"
modes = ["mbist"]
input_ns = [2.0, 7.0]
both_edges = true

[[timing.port]]
name = "spi_mosi"
modes = ["mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_csn"
modes = ["mbist"]
input_ns = [0.0, 18.0]

[[timing.port]]
name = "spi_miso"
modes = ["mbist"]
output_ns = [0.0, 18.0]
load_ff = 9700

[[timing.port]]
name = "res_d*"
modes = ["mbist"]
output_ns = [0.0, 12.0]

[[timing.port]]
name = "res_frame"
modes = ["mbist"]
output_ns = [0.0, 12.0]

# scan shift at 25 MHz against the tester's clk pin
[[timing.port]]
name = "adc_d*"
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = "spi_mosi"
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = "spi_csn"
modes = ["shift"]
input_ns = [5.0, 15.0]

[[timing.port]]
name = "res_d*"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_frame"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "res_clk"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "spi_miso"
modes = ["shift"]
output_ns = [0.0, 10.0]
load_ff = 9700

[[timing.port]]
name = "mbist_done"
modes = ["shift"]
output_ns = [0.0, 10.0]

[[timing.port]]
name = "mbist_fail"
modes = ["shift"]
output_ns = [0.0, 10.0]

# pads
[[corner]]
name = "slow_1p08V_125C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_slow_1p08V_3p0V_125C.lib"]

[[corner]]
name = "typ_1p20V_25C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_typ_1p2V_3p3V_25C.lib"]

[[corner]]
name = "fast_1p32V_m40C"
extra_lib = ["$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_io/lib/sg13g2_io_fast_1p32V_3p6V_m40C.lib"]

# the kit characterises its memories at -55 C for the fast corner
[[macro]]
name = "RM_IHPSG13_1P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_1P_256x64_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_1P_256x64_c2_bm_bist_fast_1p32V_m55C.lib" }

[[macro]]
name = "RM_IHPSG13_2P_256x32_c2_bm_bist"
lib = { slow = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib", typical = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_typ_1p20V_25C.lib", fast = "$PDK_ROOT/ihp-sg13g2/libs.ref/sg13g2_sram/lib/RM_IHPSG13_2P_256x32_c2_bm_bist_fast_1p32V_m55C.lib" }

# output pads' own limits lie below the board's load
[[timing.macro_pin]]
name = ["u_pad_res_d_*/pad", "u_pad_res_clk/pad", "u_pad_res_frame/pad", "u_pad_spi_miso/pad", "u_pad_mbist_done/pad", "u_pad_mbist_fail/pad"]
reason = "the board loads each output with 10 pF (spi_miso with 9.7 pF), beyond the pad's Liberty limit and within its tables: the 16 mA output pads' end at 15 pF, and the tri-state pad's at 10 pF, which its 9.7 pF and its own 0.25 pF meet"

# scan flops are swapped in at placement and stitched later
[[inserted]]
hold = { scan_en = 0 }
stage = "layout"
reason = "scan flops and chains are added after synthesis; with scan_en low they act as the RTL's registers"

# lockup latches between the clock domains of a scan chain
[[allow]]
what = "latch"
names = ["scan_lockup_*"]
reason = "each holds the last bit of one clock domain's part of a scan chain through the clock's high phase, so the next domain's first flop takes it on the same edge despite their skew"

# crossings
[[crossing]]
scheme = "other"
from = ["rst_n"]
modes = ["shift"]
reason = "test mode bypasses the reset synchronizers, and the tester holds rst_n high through shift and capture"

[[crossing]]
scheme = "reset"
from = ["rst_n"]
to = ["u_core.u_test_control.u_clk_reset_sync.stage1_q", "u_core.u_test_control.u_clk_reset_sync.stage2_q"]
modes = ["func", "mbist"]
reason = "chip reset, asserted asynchronously and released by the clk reset synchronizer"

[[crossing]]
scheme = "other"
from = ["rst_n"]
to = ["u_core.u_spi.*", "u_core.req_*", "spi_miso_core", "spi_miso_en_core"]
modes = ["func", "mbist"]
reason = "the SPI slave is reset directly, and spi_sck stays low from 200 ns before rst_n rises until 200 ns after, so the release meets no clock edge"

[[crossing]]
scheme = "synchroniser"
from = ["trig"]
reason = "outside pin, two-flop synchronizer into clk"

[[crossing]]
scheme = "synchroniser"
from = ["u_core.u_adc_capture.u_wr_gray_sync.d", "u_core.u_adc_capture.rd_gray", "u_core.u_adc_capture.rd_bin[3]", "u_core.req_toggle", "u_core.rsp_toggle", "u_core.init_done"]
reason = "ADC FIFO Gray pointers (the read pointer's top bit is the binary count's), SPI request and answer toggles and the datapath-ready level, each through a two-flop synchronizer"

[[crossing]]
scheme = "reset"
from = ["u_core.u_adc_capture.live_q", "u_core.u_adc_capture.read_live_q", "u_core.u_adc_capture.run_q", "u_core.u_test_control.u_clk_reset_sync.stage2_q"]
reason = "the capture side's resets, asserted asynchronously into the other side and released through its synchronizers"

[[crossing]]
scheme = "qualified"
from = ["u_core.req_write", "u_core.req_addr", "u_core.req_wdata", "u_core.req_next"]
reason = "SPI command, address and data bits 31 to 1, held until the request toggle has crossed into clk; data bit 0 is the pin flop mosi_bit, held until the next rising edge of spi_sck, 40 ns or more after a write word, and the toggle bounded to 2.5 ns puts the copy within four clk periods and 2.5 ns of the word, 38.9 ns at the 110 MHz floor for writes"

[[crossing]]
scheme = "qualified"
from = ["u_core.rsp_rdata"]
reason = "read data, held until the answer toggle has crossed into spi_sck"

[[crossing]]
scheme = "qualified"
from = ["u_core.u_adc_capture.entry_q"]
reason = "ADC FIFO words, read only after the write pointer has crossed into clk"

# The supply EM check must pass on the chip and fail on its currents made three
# times larger, as a grid drawn too thin for its load would carry.
[[fault]]
name = "supply_em_overload"
needs = ["build/hrx_chip/grid/ir/VDD.current.csv", "build/hrx_chip/grid/ir/VSS.current.csv", "build/hrx_chip/grid/ir/VDD.tcl", "build/hrx_chip/grid/ir/VSS.tcl", "build/hrx_chip/grid/supply_geometry.json"]
build = "python3 tests/faults/scale_grid_current.py build/hrx_chip/grid 3.0"
command = "make supply-em"
says = "FAIL supply EM"
