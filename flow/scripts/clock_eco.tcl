# Clock changes on the routed design, from the lists in the stage's settings:
# branch buffers moved beside their loads, delay cells in front of a clock
# pin, and memory clock trims made faster where a memory leads the registers
# by too little. Only the changed nets are routed again.
source [file join [file dirname [info script]] load.tcl]
source $flow/settings/place.tcl
source $flow/settings/route.tcl
source $flow/settings/clock_eco.tcl

read_db $::env(ROUTE)
set block [ord::get_db_block]
set db [ord::get_db]
set ::clock_tree_built 1
foreach sdc [concat $sdc_files flow/sdc/board.sdc] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
remove_fillers
global_route -start_incremental
read_spef $::env(SPEF_SLOW)

set report $::env(REPORTS)/clock_eco.rpt
set fh [open $report w]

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

# the database keeps the brackets of a flattened name escaped
proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  if {$inst eq "NULL"} {
    error "clock_eco: no instance $name"
  }
  return $inst
}

proc location {inst} {
  lassign [$inst getLocation] x y
  format "%.1f %.1f" [um $x] [um $y]
}

# branch buffers to the middle of their loads
foreach name $clock_eco_moves {
  set inst [find_inst $name]
  set net [[$inst findITerm X] getNet]
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [[$iterm getInst] getLocation] x y
      lappend xs $x
      lappend ys $y
    }
  }
  if {$xs eq ""} {
    error "clock_eco: $name drives no load"
  }
  set x [expr {round(([tcl::mathop::+ {*}$xs]) / double([llength $xs]))}]
  set y [expr {round(([tcl::mathop::+ {*}$ys]) / double([llength $ys]))}]
  lassign [$inst getLocation] old_x old_y
  set distance [um [expr {abs($x - $old_x) + abs($y - $old_y)}]]
  if {$distance < $clock_eco_move_distance} {
    puts $fh [format "move   %s stays at %s, %.1f um from its loads" $name [location $inst] $distance]
    continue
  }
  set from [location $inst]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  puts $fh [format "move   %s from %s to %s, %.1f um" $name $from [location $inst] $distance]
}

# delay cells in front of a pin, placed at its cell
set count 0
foreach {name pin cells} $clock_eco_delays {
  set inst [find_inst $name]
  set iterm [$inst findITerm $pin]
  if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} {
    error "clock_eco: no net on $name/$pin"
  }
  set net [$iterm getNet]
  set first [$net getName]
  foreach cell $cells {
    set master [$db findMaster $cell]
    if {$master eq "NULL"} {
      error "clock_eco: no cell $cell"
    }
    set delay [odb::dbInst_create $block $master clock_eco_delay_$count]
    set driven [odb::dbNet_create $block clock_eco_net_$count]
    $driven setSigType CLOCK
    $iterm disconnect
    [$delay findITerm A] connect $net
    [$delay findITerm X] connect $driven
    $iterm connect $driven
    $delay setLocation {*}[$inst getLocation]
    $delay setPlacementStatus PLACED
    set net $driven
    incr count
  }
  puts $fh "delay  $name/$pin behind [llength $cells] cells ([join $cells {, }]) from $first"
}

# Arrival at a clock pin from the pad, with the clock report's rule for a pin
# below an odd number of inverters. The list of registers builds the timing
# graph, without which reading an arrival crashes.
set clock_pins [all_registers -clock_pins]
set source {}
foreach pin [get_pins -of_objects [get_nets [[[$block findBTerm clk] getNet] getName]] -filter "direction == input"] {
  if {[get_property [get_cells -of_objects $pin] liberty_cell] ni {"" NULL}} {
    lappend source $pin
  }
}
if {[llength $source] != 1} {
  error "clock_eco: the clk port drives [llength $source] pins, one pad expected"
}
proc late_arrival {pin} {
  global source
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  if {$rise > $fall} {
    return [expr {$rise - [get_property $source arrival_max_fall]}]
  }
  expr {$rise - [get_property $source arrival_max_rise]}
}

set register_total 0.0
set register_count 0
set memory_pins {}
foreach pin $clock_pins {
  if {"clk" ni [lmap clock [get_property $pin clocks] {get_name $clock}]} {
    continue
  }
  if {[get_property [get_cells -of_objects $pin] ref_name] in $memories} {
    lappend memory_pins $pin
  } else {
    set register_total [expr {$register_total + [late_arrival $pin]}]
    incr register_count
  }
}
set mean [expr {$register_total / $register_count}]
puts $fh [format "mean   %.3f ns over %d registers at slow in func, before the changes" $mean $register_count]

# the trim cells in front of a memory clock pin, nearest first
proc trim_chain {pin} {
  global memory_trim_cells
  set chain {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set driver ""
    foreach other [[$iterm getNet] getITerms] {
      if {[$other isOutputSignal]} {
        set driver [$other getInst]
      }
    }
    if {$driver eq "" || ![string match $memory_trim_cells [$driver getName]]} {
      return $chain
    }
    lappend chain $driver
    set iterm [$driver findITerm A]
  }
}

lassign $memory_lead_aim aim_low aim_high
set aim [expr {($aim_low + $aim_high) / 2.0}]
set removals {}
foreach pin $memory_pins {
  set lead [expr {$mean - [late_arrival $pin]}]
  set first $lead
  set actions {}
  while {$lead < $aim_low} {
    set best ""
    foreach inst [trim_chain $pin] {
      set master [[$inst getMaster] getName]
      if {![dict exists $memory_trim_swaps $master]} {
        continue
      }
      $inst swapMaster [$db findMaster [dict get $memory_trim_swaps $master]]
      set trial [expr {$mean - [late_arrival $pin]}]
      $inst swapMaster [$db findMaster $master]
      set nearer [expr {$best eq "" || abs($trial - $aim) < abs([lindex $best 1] - $aim)}]
      if {$trial > $lead && $trial <= $aim_high && $nearer} {
        set best [list $inst $trial]
      }
    }
    if {$best eq ""} {
      break
    }
    lassign $best inst lead
    set master [[$inst getMaster] getName]
    $inst swapMaster [$db findMaster [dict get $memory_trim_swaps $master]]
    lappend actions "[$inst getName] $master to [dict get $memory_trim_swaps $master]"
  }

  # Still short of the aim: a trim cell comes out, by the step that it and
  # its net take now, and where that passes the aim another is made slower by
  # a measured swap. A removed cell's gain is estimated, since its nets keep
  # their extracted parasitics until the stage is extracted again.
  if {$lead < $aim_low} {
    set chain [trim_chain $pin]
    set best ""
    for {set index 0} {$index < [llength $chain]} {incr index} {
      set inst [lindex $chain $index]
      set load [expr {$index == 0 ? $pin : [get_pins [[lindex $chain [expr {$index - 1}]] getName]/A]}]
      set gain [expr {[get_property $load arrival_max_rise] - [get_property [get_pins [$inst getName]/A] arrival_max_rise]}]
      set options [list [list "" [expr {$lead + $gain}]]]
      foreach other $chain {
        set master [[$other getMaster] getName]
        if {$other eq $inst || ![dict exists $memory_trim_slower $master]} {
          continue
        }
        $other swapMaster [$db findMaster [dict get $memory_trim_slower $master]]
        set trial [expr {$mean - [late_arrival $pin] + $gain}]
        $other swapMaster [$db findMaster $master]
        lappend options [list $other $trial]
      }
      foreach option $options {
        lassign $option other trial
        set nearer [expr {$best eq "" || abs($trial - $aim) < abs([lindex $best 2] - $aim)}]
        if {$trial >= $aim_low && $trial <= $aim_high && $nearer} {
          set best [list $inst $other $trial]
        }
      }
    }
    if {$best ne ""} {
      lassign $best inst other lead
      if {$other ne ""} {
        set master [[$other getMaster] getName]
        $other swapMaster [$db findMaster [dict get $memory_trim_slower $master]]
        lappend actions "[$other getName] $master to [dict get $memory_trim_slower $master]"
      }
      lappend actions "[$inst getName] [[$inst getMaster] getName] taken out (estimated)"
      lappend removals $inst
    }
  }

  if {$actions ne ""} {
    puts $fh [format "trim   %s lead %.3f to %.3f ns: %s" [get_full_name $pin] $first $lead [join $actions ", "]]
  } elseif {$first < $aim_low} {
    puts $fh [format "trim   %s lead %.3f ns, nothing fits the aim" [get_full_name $pin] $first]
  }
}

foreach inst $removals {
  set input [[$inst findITerm A] getNet]
  set output [[$inst findITerm X] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $input
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $output
}

# New, moved and resized cells may move in legalisation. A cell whose
# connections alone changed stays, and only the nets on its changed pins are
# routed again.
set changed {}
set touched {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [cell_state $inst]
  if {![dict exists $before $name] || [lrange [dict get $before $name] 0 2] ne [lrange $now 0 2]} {
    dict set changed $name $inst
    continue
  }
  foreach {pin old} [lindex [dict get $before $name] 3] {new_pin new} [lindex $now 3] {
    if {$old ne $new} {
      foreach net_name [list $old $new] {
        set net [expr {$net_name eq "" ? "NULL" : [$block findNet $net_name]}]
        if {$net ne "NULL" && ![$net isSpecial]} {
          dict set touched $net_name $net
        }
      }
    }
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
dict for {name inst} $changed {
  puts $fh "placed $name [[$inst getMaster] getName] at [location $inst]"
}

dict for {name inst} $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
  puts $fh "route  $name"
}
puts $fh "[dict size $changed] cells placed, [llength $removals] removed, [dict size $touched] nets routed again"
close $fh
puts "clock_eco: [dict size $changed] cells placed, [llength $removals] removed, [dict size $touched] nets routed again"

global_route -end_incremental
detailed_route -output_drc $::env(REPORTS)/clock_eco_drc.rpt \
  -droute_end_iter $drt_end_iteration -verbose 1
set rounds 0
while {[check_antennas -report_file $::env(REPORTS)/clock_eco_antennas.rpt] && $rounds < $eco_antenna_rounds} {
  repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
  detailed_route -output_drc $::env(REPORTS)/clock_eco_drc.rpt \
    -droute_end_iter $drt_end_iteration -verbose 1
  incr rounds
}

filler_placement $filler_cells
connect_supplies
write_db $::env(ODB)
