# Open nets that the open-net check found in a routed database lose their
# wires and are routed again, with nothing else changed.
source [file join [file dirname [info script]] load.tcl]
source $flow/settings/place.tcl
source $flow/settings/route.tcl

read_db $::env(ROUTE)
set block [ord::get_db_block]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}

set opens {}
set fh [open $::env(OPENS)]
foreach name [split [string trim [read $fh]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "reroute_opens: open net $name is not in the database"
  }
  dict set opens $name $net
}
close $fh
if {[dict size $opens] == 0} {
  error "reroute_opens: no open net listed in $::env(OPENS)"
}

# The trunk rule's double width and spacing left the same few nets of the
# root and early tree open after every detailed route (run 22), so an open net
# is routed again at the default width.
remove_fillers
global_route -start_incremental
dict for {name net} $opens {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  if {[$net getNonDefaultRule] ne "NULL"} {
    puts "reroute_opens: $name loses its non-default rule"
    $net setNonDefaultRule NULL
  }
}
puts "reroute_opens: [dict size $opens] nets routed again"
global_route -end_incremental

set stem $::env(REPORTS)/$::env(NAME)
detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
set rounds 0
while {[check_antennas -report_file ${stem}_antennas.rpt] && $rounds < $eco_antenna_rounds} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc ${stem}_drc.rpt -droute_end_iter $drt_end_iteration -verbose 1
  incr rounds
}

filler_placement $filler_cells
connect_supplies
write_db $::env(ODB)
