set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl

proc fail {message} {
  puts "error $message"
  exit 1
}

foreach lef $lefs {
  read_lef $lef
}
if {![info exists ::env(ODB)] || ![file exists $::env(ODB)]} {
  fail "database not found"
}
read_db $::env(ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# Cells that pass the clock on. Registers, memories and pads end the walk.
set passing {sg13g2_buf_* sg13g2_dlygate* sg13g2_slgcp_* sg13g2_mux2_* sg13g2_xnor2_* sg13g2_inv_*}

proc passes {master} {
  foreach pattern $::passing {
    if {[string match $pattern $master]} {
      return 1
    }
  }
  return 0
}

# wire by layer: routed shapes, else global route guides
proc wire_layers {net} {
  global micron
  set lengths {}
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set kind routed
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    set previous ""
    while {[set opcode [$decoder next]] != $odb::dbWireDecoder_END_DECODE} {
      if {$opcode in [list $odb::dbWireDecoder_POINT $odb::dbWireDecoder_POINT_EXT]} {
        set point [lrange [$decoder getPoint] 0 1]
        if {$previous ne ""} {
          dict lappend lengths [[$decoder getLayer] getName] \
            [expr {abs([lindex $point 0] - [lindex $previous 0]) + abs([lindex $point 1] - [lindex $previous 1])}]
        }
        set previous $point
      } elseif {$opcode in [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION \
                              $odb::dbWireDecoder_SHORT $odb::dbWireDecoder_VWIRE]} {
        set previous ""
      }
    }
  } elseif {[llength [$net getGuides]] > 0} {
    set kind guides
    foreach guide [$net getGuides] {
      set box [$guide getBox]
      dict lappend lengths [[$guide getLayer] getName] [expr {max([$box dx], [$box dy]) - min([$box dx], [$box dy])}]
    }
  } else {
    return none
  }
  set parts {}
  dict for {layer values} $lengths {
    lappend parts [format "%s:%.1f" $layer [expr {[tcl::mathop::+ {*}$values] / double($micron)}]]
  }
  return "$kind [join $parts ,]"
}

set pad [$block findInst [expr {[info exists ::env(CLOCK_PAD)] ? $::env(CLOCK_PAD) : "u_pad_clk"}]]
if {$pad eq "NULL"} {
  fail "no clock pad"
}
set start [[$pad findITerm p2c] getNet]
set nets [list $start]
set seen [dict create [$start getName] 1]
set cells 0
set sinks 0
while {[llength $nets] > 0} {
  set net [lindex $nets 0]
  set nets [lrange $nets 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![passes $master] || [[$iterm getMTerm] getName] in {GATE SCE S}} {
      incr sinks
      continue
    }
    set output ""
    foreach candidate [$inst getITerms] {
      if {[$candidate isOutputSignal] && [$candidate getNet] ne "NULL"} {
        set output [$candidate getNet]
      }
    }
    if {$output eq "" || [dict exists $seen [$output getName]]} {
      continue
    }
    dict set seen [$output getName] 1
    lappend nets $output
    set loads 0
    foreach load [$output getITerms] {
      if {[$load isInputSignal]} {
        incr loads
      }
    }
    lassign [$inst getLocation] x y
    puts [format "cell %s %s %.2f %.2f %s %s %d %s" [$inst getName] $master [expr {double($x) / $micron}] \
      [expr {double($y) / $micron}] [$net getName] [$output getName] $loads [wire_layers $output]]
    incr cells
  }
}
if {$cells == 0} {
  fail "no clock cell below [$pad getName]"
}
puts "cells $cells sinks $sinks"
