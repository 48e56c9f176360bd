set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl
source $root/flow/settings/place.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

proc fail {message} {
  puts "error $message"
  exit 1
}

proc number {value} {
  string is double -strict $value
}

set clock [env_or CLOCK clk]
set clock_port [env_or CLOCK_PORT $clock]
set corner [env_or CORNER slow]
set odb [env_or ODB ""]
set parasitics [env_or PARASITICS ""]
set sdc_files [split [env_or SDC $root/flow/sdc/func.sdc] +]
set extra_sinks [env_or SINKS ""]
set_thread_count [env_or THREADS 4]

# design, constraints and parasitics
foreach lib [liberty_files $corner] {
  if {![file exists $lib]} {
    fail "Liberty $lib not found"
  }
  read_liberty $lib
}
if {$odb eq "" || ![file exists $odb]} {
  fail "database '$odb' not found"
}
read_db $odb
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

set ::clock_tree_built 1
foreach sdc $sdc_files {
  if {![file exists $sdc]} {
    fail "constraints $sdc not found"
  }
  read_sdc $sdc
}
set_propagated_clock [all_clocks]

# The placement estimate is read as the tree stage made it: the platform's
# layer and wire RC, then the stage's routing layers.
if {$parasitics eq "placement"} {
  source $platform/setRC.tcl
  set_routing_layers -signal $signal_layers -clock $clock_layers
  estimate_parasitics -placement
} elseif {$parasitics ne "" && [file exists $parasitics]} {
  read_spef $parasitics
} else {
  fail "parasitics '$parasitics' not found"
}
puts "database $odb"
puts "parasitics $parasitics"
puts "corner $corner"

if {[llength [get_clocks -quiet $clock]] != 1} {
  fail "no clock $clock"
}
set clock_pins [all_registers -clock_pins]

# source pin and edges, as the clock report takes them
set port [$block findBTerm $clock_port]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  fail "no port $clock_port"
}
set source ""
foreach pin [get_pins -quiet -of_objects [get_nets [[$port getNet] getName]]] {
  if {[get_property [get_cells -of_objects $pin] liberty_cell] ni {"" NULL} && [get_property $pin direction] eq "input"} {
    lappend source $pin
  }
}
if {[llength $source] != 1} {
  fail "the $clock_port port drives [llength $source] pins, one pad expected"
}
set source_name [get_full_name $source]
foreach edge {rise fall} {
  set source_late($edge) [get_property $source arrival_max_$edge]
  set source_early($edge) [get_property $source arrival_min_$edge]
  if {![number $source_late($edge)] || ![number $source_early($edge)]} {
    fail "no arrival at $source_name"
  }
}

proc has_clock {pin} {
  global clock
  expr {[lsearch -exact [lmap object [get_property $pin clocks] {get_name $object}] $clock] >= 0}
}

proc late {pin edge source_edge} {
  global source_late
  set value [get_property $pin arrival_max_$edge]
  if {![number $value]} {
    fail "no late $edge arrival at [get_full_name $pin]"
  }
  expr {$value - $source_late($source_edge)}
}

proc early {pin edge source_edge} {
  global source_early
  set value [get_property $pin arrival_min_$edge]
  if {![number $value]} {
    fail "no early $edge arrival at [get_full_name $pin]"
  }
  expr {$value - $source_early($source_edge)}
}

# every register of the clock, its pin's late and early arrival
set count 0
set total 0.0
set latest ""
set earliest ""
set late_values {}
set early_values {}
set missing 0
foreach pin $clock_pins {
  if {![has_clock $pin]} {
    continue
  }
  set rise [get_property $pin arrival_max_rise]
  set fall [get_property $pin arrival_max_fall]
  set early_rise [get_property $pin arrival_min_rise]
  if {![number $rise] || ![number $fall] || ![number $early_rise]} {
    incr missing
    continue
  }

  # a pin below an odd number of inverters rises after the source falls
  set source_edge [expr {$rise > $fall ? "fall" : "rise"}]
  set late_value [expr {$rise - $source_late($source_edge)}]
  set early_value [expr {$early_rise - $source_early($source_edge)}]
  set master [get_property [get_cells -of_objects $pin] ref_name]
  if {[lsearch -exact $memories $master] >= 0} {
    continue
  }
  incr count
  set total [expr {$total + $late_value}]
  lappend late_values $late_value
  lappend early_values $early_value
  if {$latest eq "" || $late_value > [lindex $latest 1]} {
    set latest [list [get_full_name $pin] $late_value]
  }
  if {$earliest eq "" || $early_value < [lindex $earliest 1]} {
    set earliest [list [get_full_name $pin] $early_value]
  }
}
if {$count == 0} {
  fail "no register is clocked by $clock"
}
if {$missing > 0} {
  fail "$missing register clock pins have no arrival"
}
set skew [expr {max([tcl::mathfunc::max {*}$late_values] - [tcl::mathfunc::min {*}$late_values], \
  [tcl::mathfunc::max {*}$early_values] - [tcl::mathfunc::min {*}$early_values])}]
puts [format "registers %d mean %.3f skew %.3f latest %s %.3f earliest %s %.3f" $count [expr {$total / $count}] \
  $skew {*}$latest {*}$earliest]

proc add_length {lengths layer length} {
  if {[dict exists $lengths $layer]} {
    set length [expr {[dict get $lengths $layer] + $length}]
  }
  dict set lengths $layer $length
}

# wire of a routed net by layer, or its global route guides
proc wire_layers {net} {
  global micron
  set lengths {}
  set rules {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {1} {
      set opcode [$decoder next]
      if {$opcode == $odb::dbWireDecoder_END_DECODE} {
        break
      }
      if {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                        $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous ""
      } elseif {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          set length [expr {(abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])) / double($micron)}]
          set lengths [add_length $lengths [[$decoder getLayer] getName] $length]
        }
        set previous $point
      } elseif {$opcode == $odb::dbWireDecoder_RULE} {
        set rule [[$decoder getRule] getNonDefaultRule]
        if {$rule ne "NULL" && [$rule getName] ni $rules} {
          lappend rules [$rule getName]
        }
      }
    }
    return [list routed $lengths $rules]
  }
  set guides [$net getGuides]
  if {[llength $guides] > 0} {
    foreach guide $guides {
      set box [$guide getBox]
      set length [expr {(max([$box dx], [$box dy]) - min([$box dx], [$box dy])) / double($micron)}]
      set lengths [add_length $lengths [[$guide getLayer] getName] $length]
    }
    return [list guides $lengths {}]
  }
  return [list none {} {}]
}

proc half_perimeter {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {[llength $xs] < 2} {
    return 0.0
  }
  um [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
}

proc um {dbu} {
  global micron
  expr {double($dbu) / $micron}
}

proc level {name master} {
  global clock_gate_master
  set name [string map {\\ {}} $name]
  if {$master eq $clock_gate_master} {
    return gate
  }
  if {[string match sg13g2_mux2* $master]} {
    return mux
  }
  if {[string match sg13g2_xnor2* $master] || [string match sg13g2_inv* $master]} {
    return invert
  }
  if {[string match sg13g2_IOPad* $master]} {
    return pad
  }
  foreach {pattern label} {
    clock_trunk_* trunk clkbuf_regs_* root clock_tap_* tap clock_leaf_* leaf clkbuf_leaf_* leaf clock_split_* split
    clock_delay_* "gate delay" *memory_clock_delay_* "memory delay"
  } {
    if {[string match $pattern $name]} {
      return $label
    }
  }
  if {[regexp {^clkbuf_(\d+)_(.*_)?clk_core_regs$} $name -> depth]} {
    return "h-tree $depth"
  }
  if {[regexp {^clkbuf_(\d+)_} $name -> depth]} {
    return "sub-tree $depth"
  }
  return other
}

# the cell's input that carries the clock, and its edge for an output edge
proc clock_input {cell output edge} {
  set best ""
  foreach pin [get_pins -of_objects $cell -filter "direction == input"] {
    if {![has_clock $pin]} {
      continue
    }
    if {[catch {get_timing_edges -from $pin -to $output} arcs] || [llength $arcs] == 0} {
      continue
    }
    set sense [lsort -unique [lmap arc $arcs {get_property $arc sense}]]
    if {$sense eq "positive_unate"} {
      set input_edge $edge
    } elseif {$sense eq "negative_unate"} {
      set input_edge [expr {$edge eq "rise" ? "fall" : "rise"}]
    } else {
      # a gate used as a switchable inverter: the edge that arrives last before the output's
      set output_late [get_property $output arrival_max_$edge]
      set input_edge ""
      foreach candidate {rise fall} {
        set value [get_property $pin arrival_max_$candidate]
        if {[number $value] && $value <= $output_late && ($input_edge eq "" || $value > [get_property $pin arrival_max_$input_edge])} {
          set input_edge $candidate
        }
      }
      if {$input_edge eq ""} {
        continue
      }
    }
    if {[number [get_property $pin arrival_max_$input_edge]]} {
      lappend best [list $pin $input_edge]
    }
  }
  if {[llength $best] != 1} {
    fail "[get_full_name $cell] has [llength $best] inputs that carry $clock to [get_full_name $output]"
  }
  lindex $best 0
}

proc net_row {pin} {
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  set loads 0
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      incr loads
    }
  }
  set sta_net [get_nets -of_objects $pin]
  set scene [sta::cmd_scene]
  set wire_cap [expr {[$sta_net wire_capacitance $scene max] * 1e15}]
  set pin_cap [expr {[$sta_net pin_capacitance $scene max] * 1e15}]
  lassign [wire_layers $net] kind lengths rules
  set length 0.0
  set layers {}
  dict for {layer value} $lengths {
    set length [expr {$length + $value}]
    if {$value >= 0.5} {
      lappend layers [format "%s:%.0f" $layer $value]
    }
  }
  if {$rules ne ""} {
    lappend layers "rule:[join $rules ,]"
  }
  list [string map {\\ {}} [$net getName]] $loads $wire_cap $pin_cap $kind $length [half_perimeter $net] [join $layers " "]
}

proc trace {sink} {
  global source_name block
  set pin [get_pins -quiet $sink]
  if {[llength $pin] != 1} {
    fail "no pin $sink"
  }
  if {![has_clock $pin]} {
    fail "$sink is not clocked by $::clock"
  }

  # back from the sink to the pad, one cell a step
  set steps {}
  set edge rise
  set load $pin
  while {1} {
    set net [get_nets -of_objects $load]
    set drivers [get_pins -quiet -of_objects $net -filter "direction == output"]
    if {[llength $drivers] != 1} {
      fail "net [get_full_name $net] at [get_full_name $load] has [llength $drivers] drivers"
    }
    set cell [get_cells -of_objects $drivers]
    if {[get_full_name [get_cells -of_objects [get_pins $source_name]]] eq [get_full_name $cell]} {
      set steps [linsert $steps 0 [list [get_pins $source_name] $drivers $load $edge]]
      break
    }
    lassign [clock_input $cell $drivers $edge] input input_edge
    set steps [linsert $steps 0 [list $input $drivers $load $edge]]
    set load $input
    set edge $input_edge
    if {[llength $steps] > 64} {
      fail "no pad within 64 cells of $sink"
    }
  }

  set source_edge [lindex $steps 0 3]
  puts "path $sink from the pad's $source_edge"
  puts [format "  %-12s %-58s %-22s %6s %6s %6s %6s %6s  %-44s %3s %6s %6s %6s %6s  %s" \
    level cell master in_l in_e out_l out_e slew net fo wire_fF pin_fF length hpwl layers]
  foreach step $steps {
    lassign $step input output load edge
    set cell [get_cells -of_objects $output]
    set name [get_full_name $cell]
    set master [get_property $cell ref_name]
    lassign [net_row $output] net loads wire_cap pin_cap kind length hpwl layers
    if {$kind eq "none"} {
      set length -
      set layers "estimate"
    } else {
      set length [format %.0f $length]
    }
    if {$kind eq "guides"} {
      set layers "guides $layers"
    }
    puts [format "  %-12s %-58s %-22s %6.3f %6.3f %6.3f %6.3f %6.3f  %-44s %3d %6.1f %6.1f %6s %6.0f  %s" \
      [level $name $master] $name $master [late $input $edge $source_edge] [early $input $edge $source_edge] \
      [late $output $edge $source_edge] [early $output $edge $source_edge] [get_property $output slew_max_$edge] \
      $net $loads $wire_cap $pin_cap $length $hpwl $layers]
  }
  set cell [get_cells -of_objects $load]
  set load_pin [lindex $steps end 2]
  puts [format "  %-12s %-58s %-22s %6.3f %6.3f %6s %6s %6.3f" sink [get_full_name $load_pin] \
    [get_property $cell ref_name] [late $load_pin rise $source_edge] [early $load_pin rise $source_edge] - - [get_property $load_pin slew_max_rise]]
}

set sinks [list [lindex $latest 0] [lindex $earliest 0]]
foreach sink $extra_sinks {
  if {$sink ni $sinks} {
    lappend sinks $sink
  }
}
foreach sink $sinks {
  trace $sink
}
puts "traced [llength $sinks]"
