# Release of spi_miso after spi_csn rises, on the final layout's own slow
# extraction. Sign-off times the path up to the driver of spi_miso_en's clear,
# and this check times the rest: the clear arc, the enable net and the pad's
# release. BUDGET is that part's share of the interface manual's 18 ns.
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
set budget [expr {[info exists ::env(BUDGET)] ? $::env(BUDGET) : 9.0}]

read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc {flow/sdc/func.sdc flow/sdc/board.sdc} {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# The timer skips clear arcs unless told. Only arrivals are read here, so the
# output delay, which would time the path against spi_sck, is dropped.
sta::set_preset_clr_arcs_enabled 1
unset_output_delay -clock spi_sck [get_ports spi_miso]

set clear_pin [get_pins u_core.u_spi.spi_miso_en*/RESET_B]
set driver [get_pins -of_objects [get_nets -of_objects $clear_pin] -filter "direction==output"]
if {[llength $clear_pin] != 1 || [llength $driver] != 1} {
  fail "no single clear pin and driver for spi_miso_en"
}
set driver_name [get_full_name $driver]

set paths [find_timing_paths -unconstrained -path_delay max -rise_from [get_ports spi_csn] -through $clear_pin \
  -through [get_pins u_pad_spi_miso/c2p_en] -to [get_ports spi_miso] -group_path_count 4 -endpoint_path_count 4]
if {[llength $paths] == 0} {
  fail "no path from spi_csn through the clear of spi_miso_en to spi_miso"
}

# the arrivals include the port's input delay, so only differences are kept
set part 0.0
set whole 0.0
foreach path $paths {
  set points [get_property $path points]
  set start [get_property [lindex $points 0] arrival]
  set end [get_property [lindex $points end] arrival]
  set at_driver ""
  foreach point $points {
    if {[get_full_name [get_property $point pin]] eq $driver_name} {
      set at_driver [get_property $point arrival]
    }
  }
  if {![string is double -strict $start] || ![string is double -strict $end] || ![string is double -strict $at_driver]} {
    fail "no arrival at spi_csn, $driver_name or spi_miso"
  }
  set part [expr {max($part, $end - $at_driver)}]
  set whole [expr {max($whole, $end - $start)}]
}

report_checks -unconstrained -path_delay max -rise_from [get_ports spi_csn] -through $clear_pin -through [get_pins u_pad_spi_miso/c2p_en] \
  -to [get_ports spi_miso] -fields {slew cap} -digits 3
puts [format "spi_miso release from %s %.3f ns, budget %.2f ns, slow" $driver_name $part $budget]
puts [format "spi_miso release from spi_csn %.3f ns at the pins, slow" $whole]
if {$part > $budget} {
  puts "FAIL spi_miso release"
  exit 1
}
puts "PASS spi_miso release"
