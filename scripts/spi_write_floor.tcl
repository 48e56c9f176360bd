# The lowest clk for SPI writes, on the final layout's own slow extraction. A
# written word's last bit is only in mosi_bit, which the next rising edge of
# spi_sck may change 40 ns after the word's last. The register file copies the
# word at the fourth clk edge at the latest after the request toggle reaches
# u_req_sync, so the copy must come within 40 ns at FLOOR_MHZ with the toggle
# at the latest arrival that the constraints allow.
set corners slow
source [file join [file dirname [file dirname [file normalize [info script]]]] flow/scripts/load.tcl]

proc fail {message} {
  puts "error $message"
  exit 1
}

foreach name {ODB SPEF} {
  if {![info exists ::env($name)] || ![file exists $::env($name)]} {
    fail "$name not found"
  }
}
set floor_mhz [expr {[info exists ::env(FLOOR_MHZ)] ? $::env(FLOOR_MHZ) : 110.0}]
set held_ns 40.0
set edges 4

read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc {flow/sdc/func.sdc flow/sdc/board.sdc} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

set toggle [get_cells u_core.u_spi.req_toggle*]
set first [get_cells u_core.u_registers.u_req_sync.stage1_q*]
if {[llength $toggle] != 1 || [llength $first] != 1} {
  fail "no single request toggle and synchronizer flop"
}
set paths [find_timing_paths -path_delay max -from $toggle -to $first]
if {[llength $paths] != 1} {
  fail "no path from the request toggle to u_req_sync"
}

# the bound leaves clock latency out, so times count from the toggle's edge
sta::redirect_string_begin
report_checks -path_delay max -from $toggle -to $first -format json
set json [sta::redirect_string_end]
if {![regexp {"data_arrival_time": ([-+.e0-9]+)} $json -> arrival]
    || ![regexp {"path_delay": ([-+.e0-9]+)} $json -> bound]
    || ![regexp {"slack": ([-+.e0-9]+)} $json -> slack]} {
  fail "no arrival, bound or slack on the request toggle's path"
}
set delay [expr {$arrival * 1e9}]
set allowed [expr {$bound * 1e9}]
set slack [expr {$slack * 1e9}]
set period [expr {1000.0 / $floor_mhz}]
set taken [expr {$edges * $period + $allowed}]

report_checks -path_delay max -from $toggle -to $first -fields {slew cap} -digits 3
puts [format "request toggle to u_req_sync %.3f ns, bounded to %.3f ns (slack %.3f ns); word copied within %.2f ns at %.1f MHz, held %.1f ns" \
  $delay $allowed $slack $taken $floor_mhz $held_ns]
if {$slack < 0.0 || $taken > $held_ns} {
  puts "FAIL spi write floor"
  exit 1
}
puts "PASS spi write floor"
