# Hold of spi_miso at fast with a light board load, on the final layout's own
# fast extraction. The constraints judge the pin at 9.7 pF in every corner,
# while a short bus can carry 1 pF, where the pad is fastest. HOST_HOLD is the
# hold time that the host needs after its sampling edge (0 ns in the interface
# manual).
set corners fast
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
set light_load [expr {[info exists ::env(LOAD)] ? $::env(LOAD) : 1.0}]
set host_hold [expr {[info exists ::env(HOST_HOLD)] ? $::env(HOST_HOLD) : 0.0}]

read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc {flow/sdc/func.sdc flow/sdc/board.sdc} {
  read_sdc $sdc
}
set_load $light_load [get_ports spi_miso]
set_output_delay -clock spi_sck -min [expr {-$host_hold}] [get_ports spi_miso]
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

# the data pin and the enable pin of the pad
set failed 0
foreach {label pin} {data c2p enable c2p_en} {
  set paths [find_timing_paths -path_delay min -through [get_pins u_pad_spi_miso/$pin] -to [get_ports spi_miso]]
  if {[llength $paths] == 0} {
    fail "no hold path through u_pad_spi_miso/$pin"
  }
  set slack [get_property [lindex $paths 0] slack]
  if {![string is double -strict $slack]} {
    fail "no slack through u_pad_spi_miso/$pin"
  }
  puts [format "spi_miso %-6s hold slack %.3f ns at %.1f pF, fast, host hold %.2f ns" $label $slack $light_load $host_hold]
  if {$slack < 0} {
    set failed 1
  }
}
report_checks -path_delay min -to [get_ports spi_miso] -digits 3
if {$failed} {
  puts "FAIL spi_miso hold at a light load"
  exit 1
}
puts "PASS spi_miso hold at a light load"
