# A rising edge of spi_sck 20 ns after the falling edge that spi_csn rises
# after, on the final layout's own extraction at one corner. The SPI slave's
# registers that only rst_n clears must keep their value at that edge, held
# either by spi_csn sampled there or by the counter's clear arriving through
# the decode first. The second path needs the timer's clear arcs.
set corners $::env(CORNER)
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
set csn_delay [expr {[info exists ::env(CSN_DELAY)] ? $::env(CSN_DELAY) : 18.0}]

read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc {flow/sdc/func.sdc flow/sdc/board.sdc} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)
set_input_delay -clock spi_sck -clock_fall -max $csn_delay [get_ports spi_csn]

# registers that only rst_n clears
set held {}
foreach cell [get_cells u_core.u_spi.*] {
  set name [get_full_name $cell]
  if {[regexp {^u_core\.u_spi\.(command|address|req_toggle|req_write|req_addr|req_wdata|req_next)[[$]} $name]
      && [llength [get_pins -quiet $name/D]] == 1} {
    lappend held $name
  }
}
set cleared [get_pins -quiet {u_core.u_spi.stage*/RESET_B u_core.u_spi.count*/RESET_B u_core.u_spi.address_end*/RESET_B}]
if {[llength $held] < 50 || [llength $cleared] < 5} {
  fail "found [llength $held] held registers and [llength $cleared] counter clears"
}

proc worst_slacks {paths} {
  set slacks [dict create]
  foreach path $paths {
    set end [get_full_name [get_property $path endpoint]]
    set slack [get_property $path slack]
    if {![string is double -strict $slack]} {
      fail "no slack at $end"
    }
    if {![dict exists $slacks $end] || $slack < [dict get $slacks $end]} {
      dict set slacks $end $slack
    }
  }
  return $slacks
}

set data_pins {}
foreach cell $held {
  lappend data_pins [get_pins $cell/D]
}
set count [expr {4 * [llength $data_pins]}]

# spi_csn sampled at the edge
set direct [worst_slacks [find_timing_paths -path_delay max -rise_from [get_ports spi_csn] -to $data_pins \
  -group_path_count $count -endpoint_path_count 1]]

# the clear through the counter, stage and decode
sta::set_preset_clr_arcs_enabled 1
set through_clear [worst_slacks [find_timing_paths -path_delay max -rise_from [get_ports spi_csn] -through $cleared \
  -to $data_pins -group_path_count $count -endpoint_path_count 1]]
if {[dict size $through_clear] == 0} {
  fail "no path from spi_csn through the counter's clear to a held register"
}

set failed 0
set worst_direct ""
set worst_clear ""
foreach cell $held {
  set pin $cell/D
  set clear_slack [expr {[dict exists $through_clear $pin] ? [dict get $through_clear $pin] : ""}]
  if {$clear_slack ne "" && ($worst_clear eq "" || $clear_slack < $worst_clear)} {
    set worst_clear $clear_slack
  }
  if {[dict exists $direct $pin]} {
    set slack [dict get $direct $pin]
    if {$worst_direct eq "" || $slack < $worst_direct} {
      set worst_direct $slack
    }
    if {$slack < 0.0} {
      puts [format "miss %s spi_csn sampled %.3f ns" $pin $slack]
      incr failed
    }
  } elseif {$clear_slack eq "" || $clear_slack < 0.0} {
    puts [format "miss %s not sampled, through the clear %s ns" $pin $clear_slack]
    incr failed
  }
}

report_checks -path_delay max -rise_from [get_ports spi_csn] -through $cleared -to $data_pins -fields {slew cap} -digits 3
sta::set_preset_clr_arcs_enabled 0
report_checks -path_delay max -rise_from [get_ports spi_csn] -to $data_pins -fields {slew cap} -digits 3

puts [format "spi_csn at %.1f ns after the falling edge, %s corner: %d held registers, %d sampled, worst %s ns; through the clear worst %s ns" \
  $csn_delay $corners [llength $held] [dict size $direct] \
  [expr {$worst_direct eq "" ? "none" : [format %.3f $worst_direct]}] [format %.3f $worst_clear]]
if {$failed > 0} {
  puts "FAIL spi_csn edge: $failed registers"
  exit 1
}
puts "PASS spi_csn edge"
