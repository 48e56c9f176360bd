# One electrical round on the routed design: every pin over its slew,
# capacitance or fanout limit on this round's extraction is fixed at its
# driver, the changed and the open nets are routed again and nothing else
# moves. The
# resizer's whole-design repair is not used, because it counts antenna diodes
# as fanout, which sign-off does not (run 17's try cost 0.8 ns of setup).
set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow/settings/place.tcl
source $flow/settings/route.tcl
source $flow/settings/electrical.tcl

read_db $::env(ROUTE)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc [concat $sdc_files flow/sdc/board.sdc] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# changed nets are estimated from placement, the rest keep sign-off's scaling
remove_fillers
global_route -start_incremental
estimate_parasitics -placement
read_spef -corner slow $::env(SPEF_SLOW)
read_spef -corner fast $::env(SPEF_FAST)

set round $::env(ROUND)
set report $::env(REPORTS)/electrical_${round}.rpt
set checks $::env(REPORTS)/electrical_${round}_checks.rpt
set fh [open $report w]
puts $fh "before"
close $fh
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators > $checks

# pins over a limit, read back from the check's report
set violators {}
set section ""
set fh [open $checks]
foreach line [split [read $fh] "\n"] {
  set line [string trim $line]
  switch -regexp -- $line {
    {^$} - {^-+$} - {^Pin\s+Limit} {}
    {^max slew$} { set section slew }
    {^max capacitance$} { set section capacitance }
    {^max fanout$} { set section fanout }
    {\(VIOLATED\)$} {
      if {$section eq ""} {
        error "electrical: violation outside a section: $line"
      }
      lassign $line pin limit value slack
      lappend violators [list $section $pin $limit $value]
    }
    default {
      error "electrical: line not read in $checks: $line"
    }
  }
}
close $fh

# Brackets in a cell's name are escaped in the database and read as patterns
# by get_pins, while a bus pin's index is neither, so the pin is found among
# its cell's pins by its full name.
proc sta_pin {name} {
  set slash [string last / $name]
  set cell [get_cells -quiet [string map {[ \\[ ] \\]} [string range $name 0 [expr {$slash - 1}]]]]
  if {[llength $cell] == 1} {
    foreach pin [get_pins -of_objects $cell] {
      if {[get_full_name $pin] eq $name} {
        return $pin
      }
    }
  }
  error "electrical: pin $name not found"
}

# the next drive strength of a cell, if the library has it and it is allowed
proc larger_master {name} {
  global dont_use
  if {![regexp {^(.*)_(\d+)$} $name -> stem size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    set candidate ${stem}_$next
    if {$next <= $size || [llength [get_lib_cells -quiet $candidate]] == 0} {
      continue
    }
    set excluded 0
    foreach pattern $dont_use {
      if {[string match $pattern $candidate]} {
        set excluded 1
      }
    }
    if {!$excluded} {
      return $candidate
    }
  }
  return ""
}

# Open nets of this round's extraction are routed again with the changes.
# Every detailed route on the routed design has split the core's clock root
# net (clknet_0_clk_core) at least once in runs 16 to 19.
set opens {}
set fh [open $::env(OPENS)]
foreach name [split [string trim [read $fh]] "\n"] {
  if {$name eq ""} {
    continue
  }
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "electrical: open net $name is not in the database"
  }
  dict set opens $name $net
}
close $fh
puts "electrical: [dict size $opens] open nets"

proc cell_state {inst} {
  set pins {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    lappend pins [[$iterm getMTerm] getName] [expr {$net eq "NULL" ? "" : [$net getName]}]
  }
  list [[$inst getMaster] getName] {*}[$inst getLocation] $pins
}
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [cell_state $inst]
}

# one fix a driver: a larger cell of its kind, else a buffer at its place
# that takes every load of the net, diodes included
set fixed {}
set skipped 0
set buffers 0
set fh [open $report a]
foreach entry $violators {
  lassign $entry kind name limit value
  set pin [sta_pin $name]
  if {[string match sg13g2_IOPad* [get_property [get_cells -of_objects $pin] ref_name]]} {
    incr skipped
    continue
  }
  set net [get_nets -quiet -of_objects $pin]
  set driver [get_pins -quiet -of_objects $net -filter "direction == output"]
  if {[llength $net] != 1 || [llength $driver] != 1} {
    error "electrical: no single driver for $name"
  }
  set driver_name [get_full_name $driver]
  if {[dict exists $fixed $driver_name]} {
    continue
  }
  set driver_cell [get_cells -of_objects $driver]
  set loads [get_pins -of_objects $net -filter "direction == input"]

  # sign-off leaves antenna diodes out of the fanout
  set counted 0
  foreach load $loads {
    if {[get_property [get_cells -of_objects $load] ref_name] ne $antenna_diode} {
      incr counted
    }
  }
  if {$kind eq "fanout" && $counted <= 8} {
    puts $fh [format "%-12s %s %s %s: %d loads without diodes, no change" $kind $name $limit $value $counted]
    continue
  }

  # The edits are made in the database, which the timer follows. The
  # resizer's own commands stop here with EST-0104, since the nets carry
  # parasitics read from a SPEF.
  set driver_iterm [sta::sta_to_db_pin $driver]
  set driver_inst [$driver_iterm getInst]
  set larger [larger_master [get_property $driver_cell ref_name]]
  if {$kind ne "fanout" && $larger ne "" && [$driver_inst swapMaster [[ord::get_db] findMaster $larger]]} {
    set action "[get_full_name $driver_cell] to $larger"
  } else {
    set db_net [$driver_iterm getNet]
    set buffer [odb::dbInst_create $block [[ord::get_db] findMaster $electrical_buffer] electrical_${round}_buffer_$buffers]
    set driven [odb::dbNet_create $block electrical_${round}_net_$buffers]
    foreach load $loads {
      set iterm [sta::sta_to_db_pin $load]
      $iterm disconnect
      $iterm connect $driven
    }
    [$buffer findITerm A] connect $db_net
    [$buffer findITerm X] connect $driven
    $buffer setLocation {*}[$driver_inst getLocation]
    $buffer setPlacementStatus PLACED
    set action "$electrical_buffer at $driver_name over [llength $loads] loads"
    incr buffers
  }
  dict set fixed $driver_name $action
  puts $fh [format "%-12s %s %s %s: %s" $kind $name $limit $value $action]
}
puts $fh "[dict size $fixed] drivers fixed, $buffers by a buffer; $skipped pad pins left to the board load's listing"
close $fh
puts "electrical: [dict size $fixed] drivers fixed, $buffers by a buffer, $skipped pad pins left"

# No hold repair follows: the resizer stops with EST-0104 once the database
# has been edited under parasitics read from a SPEF. The next round's report
# gives setup and hold on a fresh extraction.

# only new and changed cells may move in legalisation
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    dict set changed $name $inst
  }
}
set locked {}
foreach inst [$block getInsts] {
  if {![dict exists $changed [$inst getName]] && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}

set touched $opens
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict get $before $name] ne [cell_state $inst]} {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
puts "electrical: [dict size $touched] nets routed again"
set fh [open $::env(CHANGES) w]
puts $fh [dict size $touched]
close $fh
global_route -end_incremental
if {[dict size $touched] > 0} {
  detailed_route -output_drc $::env(REPORTS)/electrical_${round}_drc.rpt \
    -droute_end_iter $drt_end_iteration -verbose 1
  set rounds 0
  while {[check_antennas -report_file $::env(REPORTS)/electrical_${round}_antennas.rpt] && $rounds < $eco_antenna_rounds} {
    repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
    detailed_route -output_drc $::env(REPORTS)/electrical_${round}_drc.rpt \
      -droute_end_iter $drt_end_iteration -verbose 1
    incr rounds
  }
}

filler_placement $filler_cells
connect_supplies
write_db $::env(ODB)
