set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow/settings/place.tcl
source $flow/settings/cts.tcl

read_db $::env(PLACE)
set block [ord::get_db_block]
foreach sdc $sdc_files {
  read_sdc $sdc
}
source $platform/setRC.tcl
set_wire_rc -clock {*}$clock_wire_rc
set_routing_layers -signal $signal_layers -clock $clock_layers
set_dont_use $dont_use

proc sta_pin {iterm} {
  get_pins "[string map {\\ {}} [[$iterm getInst] getName]]/[[$iterm getMTerm] getName]"
}

proc net_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

proc clock_buffer {master} {
  expr {[string match sg13g2_buf* $master] || [string match sg13g2_dlygate* $master]}
}

proc clock_pin {iterm} {
  expr {[string match {sg13g2_*d[fl]*} [[[$iterm getInst] getMaster] getName]] &&
    [[$iterm getMTerm] getName] in {CLK GATE GATE_N}}
}

# memory band
# The middle rows of memories cut every vertical Metal4 track between the
# core's halves, and clock nets routed round them came out up to three times
# their half perimeter. The tree is therefore built as two halves, one on each
# side of the band. The trunk, the early tree, and one net of each gated tree
# or test clock that has registers on both sides cross it, at one channel.
set core [$block getCoreArea]
set core_middle [expr {([$core yMin] + [$core yMax]) / 2}]
set band {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    if {[$box yMax] > $core_middle - [$core dy] / 6 && [$box yMin] < $core_middle + [$core dy] / 6} {
      lappend band [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
    }
  }
}
set band_bottom [tcl::mathfunc::min {*}[lmap box $band {lindex $box 1}]]
set band_top [tcl::mathfunc::max {*}[lmap box $band {lindex $box 3}]]
set band_middle [expr {($band_bottom + $band_top) / 2}]

# channel across the band nearest the clock pad
set clock_pad [$block findInst u_pad_clk]
lassign [[$clock_pad findITerm p2c] getAvgXY] found pad_x pad_y
set channels {}
set free_from [$core xMin]
foreach box [lsort -integer -index 0 $band] {
  lassign $box x_min y_min x_max y_max
  if {$x_min > $free_from} {
    lappend channels [list $free_from $x_min]
  }
  set free_from [expr {max($free_from, $x_max)}]
}
if {$free_from < [$core xMax]} {
  lappend channels [list $free_from [$core xMax]]
}
set channel_x ""
set channel_distance 1e12
foreach channel $channels {
  lassign $channel from to
  if {$to - $from < [dbu $channel_width]} {
    continue
  }
  set margin [expr {[dbu $channel_width] / 2}]
  set x [expr {min(max($pad_x, $from + $margin), $to - $margin)}]
  if {abs($x - $pad_x) < $channel_distance} {
    set channel_x $x
    set channel_distance [expr {abs($x - $pad_x)}]
  }
}
if {$channel_x eq ""} {
  error "no channel of [format %.0f $channel_width] um across the memory band"
}
set south_mouth [list [um $channel_x] [um [expr {$band_bottom - [dbu $mouth_offset]}]]]
set north_mouth [list [um $channel_x] [um [expr {$band_top + [dbu $mouth_offset]}]]]
puts [format "memory band %.1f to %.1f um, channel at x %.1f um" [um $band_bottom] [um $band_top] [um $channel_x]]

# Registers of a clock net are split by side of the band, each side behind a
# buffer at its mouth of the channel, where both sides have enough of them.
set side_pairs {}
proc split_sides {net name} {
  global band_middle north_mouth south_mouth side_buffer min_side_sinks side_pairs
  set north {}
  set south {}
  foreach iterm [net_loads $net] {
    if {![clock_pin $iterm]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    if {$y > $band_middle} {
      lappend north [sta_pin $iterm]
    } else {
      lappend south [sta_pin $iterm]
    }
  }
  if {[llength $north] < $min_side_sinks || [llength $south] < $min_side_sinks} {
    return {}
  }

  set pair {}
  foreach side {north south} pins [list $north $south] location [list $north_mouth $south_mouth] {
    insert_buffer -buffer_cell $side_buffer -load_pins $pins -location $location \
      -buffer_name ${name}_$side -net_name ${name}_$side
    set buffer [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    lappend pair [[$buffer getInst] getName]
  }
  lappend side_pairs $pair
  return $pair
}

set pad_net [[$clock_pad findITerm p2c] getNet]
set root_pair [split_sides $pad_net clock_root]
if {$root_pair eq ""} {
  error "clk has no registers on one side of the memory band"
}

proc drives_registers {net} {
  foreach iterm [net_loads $net] {
    if {[clock_pin $iterm]} {
      return 1
    }
  }
  return 0
}

# Gates, clock muxes and the ADC clock inverter drive one buffer beside them.
# A gate's weak output took 0.8 ns, with a 1 ns slew, to the side buffers
# at both mouths of the channel.
set feeds {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq $clock_gate_master} {
    set output GCLK
  } elseif {[lsearch -exact $test_clock_muxes [$inst getName]] >= 0} {
    set output X
  } elseif {[string match sg13g2_xnor2* $master] && [drives_registers [[$inst findITerm Y] getNet]]} {
    set output Y
  } else {
    continue
  }
  set net [[$inst findITerm $output] getNet]
  set pins [lmap iterm [net_loads $net] {sta_pin $iterm}]
  lassign [$inst getLocation] x y
  insert_buffer -buffer_cell $feed_buffer -load_pins $pins -location [list [um $x] [um $y]] \
    -buffer_name clock_feed_[llength $feeds] -net_name clock_feed_[llength $feeds]
  set feed [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
  lappend feeds [[$feed getInst] findITerm X]
}

set sides 0
foreach feed $feeds {
  if {[split_sides [$feed getNet] clock_side_$sides] ne ""} {
    incr sides
  }
}
puts "clock nets split at the band: [expr {$sides + 1}]"

# trunk repeaters
# The pad would drive the wire to the two root buffers at the channel's mouths
# alone, so a buffer beside the pad and repeaters along the line north to the
# band carry the trunk instead.
set roots {}
set root_y 0
foreach name $root_pair {
  set iterm [[$block findInst $name] findITerm A]
  lappend roots $iterm
  lassign [$iterm getAvgXY] found x y
  set root_y [expr {$root_y + $y / 2}]
}
set trunk_y [expr {max($pad_y, [$core yMin]) + [dbu $trunk_first_offset]}]
set repeaters 0
while {$trunk_y < $root_y - [dbu $trunk_segment] / 2} {
  set name clock_trunk_$repeaters
  insert_buffer -buffer_cell $trunk_buffer -load_pins [lmap root $roots {sta_pin $root}] \
    -location [list [um $pad_x] [um $trunk_y]] -buffer_name $name -net_name ${name}_net
  incr repeaters
  set trunk_y [expr {$trunk_y + [dbu $trunk_segment]}]
}
puts "trunk repeaters: $repeaters"
set last_trunk [[lindex $roots 0] getNet]

# every net that reaches a register or latch gets a tree, but the pad's own
set clock_nets {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [clock_pin $iterm]} {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ne $pad_net && [lsearch -exact $clock_nets [$net getName]] < 0} {
        lappend clock_nets [$net getName]
      }
    }
  }
}
puts "clock nets with a tree: [llength $clock_nets]"

# register trees
# Each clock net gets a tree of equal depth to every sink, with at most eight
# loads a buffer. Its sinks are cut into a few groups of equal count along the
# longer side of their box, each group behind a buffer at its centre, level by
# level, with as many levels as eight loads a buffer need. OpenROAD's binary
# H-tree took eleven buffers below each half's root, at 0.12 to 0.19 ns each,
# and the part of the skew that the derates take grows with them.
proc parts {entries count} {
  if {$count <= 1 || [llength $entries] <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set low [expr {$count / 2}]
  set cut [expr {round([llength $sorted] * double($low) / $count)}]
  concat [parts [lrange $sorted 0 [expr {$cut - 1}]] $low] \
    [parts [lrange $sorted $cut end] [expr {$count - $low}]]
}

proc tree_depth {sinks} {
  global max_clock_fanout
  set depth 0
  while {pow($max_clock_fanout, $depth + 1) < $sinks} {
    incr depth
  }
  return $depth
}

set tree_nodes 0
proc grow {net depth {prefix clock_node}} {
  global tree_buffer tree_nodes max_clock_fanout
  if {$depth == 0} {
    return
  }
  # The ADC clock inverter stays on its tree's root net, since its own tree
  # below it is as deep as the levels that it skips.
  set entries {}
  foreach iterm [net_loads $net] {
    if {[string match sg13g2_xnor2* [[[$iterm getInst] getMaster] getName]]} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm $x $y]
  }
  set count [expr {min($max_clock_fanout, int(ceil(pow([llength $entries], 1.0 / ($depth + 1)) - 1e-6)))}]
  foreach group [parts $entries $count] {
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set pins [lmap entry $group {sta_pin [lindex $entry 0]}]
    set location [list [um [expr {$sum_x / [llength $group]}]] [um [expr {$sum_y / [llength $group]}]]]
    insert_buffer -buffer_cell $tree_buffer -load_pins $pins -location $location \
      -buffer_name ${prefix}_$tree_nodes -net_name ${prefix}_$tree_nodes
    incr tree_nodes
    grow [[lindex [lindex $group 0] 0] getNet] [expr {$depth - 1}] $prefix
  }
}

# both sides of a split net take the depth of the larger
set paired {}
foreach pair $side_pairs {
  set nets [lmap name $pair {[[$block findInst $name] findITerm X] getNet}]
  set depth [tcl::mathfunc::max {*}[lmap net $nets {tree_depth [llength [net_loads $net]]}]]
  foreach net $nets {
    grow $net $depth
    lappend paired [$net getName]
  }
}
foreach name $clock_nets {
  if {[lsearch -exact $paired $name] < 0} {
    set net [$block findNet $name]
    grow $net [tree_depth [llength [net_loads $net]]]
  }
}
puts "clock tree buffers: $tree_nodes"

# trunk rule on the pad net, the repeaters and the first buffer level
create_ndr -name clock_trunk {*}$trunk_rule
set trunk_nets [list $pad_net]
foreach root $roots {
  set net [$root getNet]
  while {$net ne $pad_net} {
    if {[lsearch -exact $trunk_nets $net] < 0} {
      lappend trunk_nets $net
    }
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  lappend trunk_nets [[[$root getInst] findITerm X] getNet]
}
foreach net $trunk_nets {
  assign_ndr -ndr clock_trunk -net [$net getName]
}
puts "trunk nets: [llength $trunk_nets]"

# clock gates and muxes beside their tree roots
# Each gate, and each test clock mux, is moved next to the buffer that it
# drives, since a gate's weak output took 1 ns with a slew of 1.3 ns to a
# tree root 212 um away once routed.
proc beside_root {inst output} {
  lassign [[$inst findITerm $output] getAvgXY] found x y
  set nearest ""
  set nearest_distance 1e12
  foreach iterm [[[$inst findITerm $output] getNet] getITerms] {
    if {[$iterm isInputSignal] && [string match sg13g2_buf* [[[$iterm getInst] getMaster] getName]]} {
      lassign [$iterm getAvgXY] found load_x load_y
      set distance [expr {abs($load_x - $x) + abs($load_y - $y)}]
      if {$distance < $nearest_distance} {
        set nearest [$iterm getInst]
        set nearest_distance $distance
      }
    }
  }
  if {$nearest ne ""} {
    lassign [$nearest getLocation] x y
    $inst setLocation [expr {$x - [[$inst getMaster] getWidth]}] $y
  }
}

foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] eq $clock_gate_master} {
    beside_root $gate GCLK
  }
}
foreach name $test_clock_muxes {
  beside_root [$block findInst $name] X
}

# Loads of a net are halved along the longer side of their box until there
# are the given number of groups, and each group gets a buffer at its centre.
proc halves {entries groups} {
  if {$groups <= 1 || [llength $entries] <= 1} {
    return [list $entries]
  }
  set xs [lmap entry $entries {lindex $entry 1}]
  set ys [lmap entry $entries {lindex $entry 2}]
  set index [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] > [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys] ? 1 : 2}]
  set sorted [lsort -integer -index $index $entries]
  set half [expr {([llength $sorted] + 1) / 2}]
  concat [halves [lrange $sorted 0 [expr {$half - 1}]] [expr {$groups / 2}]] \
    [halves [lrange $sorted $half end] [expr {$groups / 2}]]
}

proc split_loads {iterms groups cell prefix} {
  global split_buffers
  set entries {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend entries [list $iterm $x $y]
  }
  foreach group [halves $entries $groups] {
    set pins {}
    set sum_x 0
    set sum_y 0
    foreach entry $group {
      lappend pins [sta_pin [lindex $entry 0]]
      set sum_x [expr {$sum_x + [lindex $entry 1]}]
      set sum_y [expr {$sum_y + [lindex $entry 2]}]
    }
    set count [llength $group]
    insert_buffer -buffer_cell $cell -load_pins $pins \
      -location [list [um [expr {$sum_x / $count}]] [um [expr {$sum_y / $count}]]] \
      -buffer_name ${prefix}_$split_buffers -net_name ${prefix}_$split_buffers
    incr split_buffers
  }
}



set_propagated_clock [all_clocks]
estimate_parasitics -placement

# split leaves of the gated trees
# The registers behind a gate are spread over up to 1,000 um, and the gated
# trees end in leaves of registers far apart, whose routed slew reached
# 320 ps at typical. Where a leaf of a gated tree is slow, every leaf of that
# tree drives its loads through two buffers, one for each half of the loads,
# so all of its registers keep the same depth.
proc gated_leaves {net} {
  set leaves {}
  set sinks {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[clock_buffer [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend leaves {*}[gated_leaves $output]
      }
    } else {
      lappend sinks $iterm
    }
  }
  if {[llength $sinks] > 0} {
    lappend leaves $sinks
  }
  return $leaves
}

proc iterm_slew {iterm} {
  get_property [sta_pin $iterm] slew_max_rise
}

set split_buffers 0
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] ne $clock_gate_master} {
    continue
  }
  set leaves [gated_leaves [[$gate findITerm GCLK] getNet]]
  set worst 0.0
  foreach sinks $leaves {
    foreach iterm $sinks {
      set worst [expr {max($worst, [iterm_slew $iterm])}]
    }
  }
  if {$worst <= $leaf_slew_limit} {
    continue
  }
  foreach sinks $leaves {
    split_loads $sinks 2 $leaf_buffer clock_leaf
  }
  estimate_parasitics -placement
  puts [format "%-70s leaf slew %.3f ns, split" [$gate getName] $worst]
}
puts "gated leaf buffers: $split_buffers"

set ::test_mode_set 0
proc tree_sinks {net} {
  set sinks {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    # Registers behind the ADC clock inverter take the other edge, half a
    # period away, so they count in a tree's mean only in test mode, where
    # the inverter passes clk as it is.
    if {[string match sg13g2_xnor2* $master]} {
      if {$::test_mode_set} {
        lappend sinks {*}[tree_sinks [[$inst findITerm Y] getNet]]
      }
      continue
    }
    if {![clock_buffer $master]} {
      lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output ne "NULL"} {
      lappend sinks {*}[tree_sinks $output]
    }
  }
  return $sinks
}

proc pin_arrival {pin} {
  get_property $pin arrival_max_rise
}

proc sinks_mean {net} {
  set total 0.0
  set sinks [tree_sinks $net]
  foreach sink $sinks {
    set total [expr {$total + [pin_arrival [get_pins [string map {\\ {}} $sink]]]}]
  }
  expr {$total / [llength $sinks]}
}

# balance from the leaves up
# Groups cut by count lie at unequal distances from their parent, so the
# sub-trees below one net come out apart by up to half a nanosecond. Each net
# of the trees, from those above the leaves upwards, brings its earlier
# sub-trees to its latest by delay cells at their buffers, one height at a time.
# Delay cells that earlier passes put in front of a tree buffer are looked
# through, so that each pass compares the same sub-trees.
proc transparent {inst} {
  regexp {^clock_(balance|root_delay|root_drive|side_delay)} [$inst getName]
}

proc node_children {net} {
  set children {}
  foreach iterm [net_loads $net] {
    set inst [$iterm getInst]
    if {[string match clock_node_* [$inst getName]]} {
      lappend children $inst
    } elseif {[transparent $inst]} {
      lappend children {*}[node_children [[$inst findITerm X] getNet]]
    }
  }
  return $children
}

proc parent_net {inst} {
  set net [[$inst findITerm A] getNet]
  while {[$net getFirstOutput] ne "NULL" && [transparent [[$net getFirstOutput] getInst]]} {
    set net [[[[$net getFirstOutput] getInst] findITerm A] getNet]
  }
  return $net
}

set node_height {}
proc height {inst} {
  global node_height
  if {![dict exists $node_height $inst]} {
    set height 0
    foreach child [node_children [[$inst findITerm X] getNet]] {
      set height [expr {max($height, [height $child] + 1)}]
    }
    dict set node_height $inst $height
  }
  dict get $node_height $inst
}

set balance_cells 0
proc balance_trees {} {
  global block balance_delay_cells balance_cells
  set parents {}
  foreach inst [$block getInsts] {
    if {[string match clock_node_* [$inst getName]]} {
      set net [parent_net $inst]
      if {![dict exists $parents $net]} {
        dict set parents $net [height $inst]
      }
    }
  }
  set top [tcl::mathfunc::max {*}[dict values $parents]]
  for {set level 0} {$level <= $top} {incr level} {
    estimate_parasitics -placement
    set planned {}
    dict for {net height} $parents {
      if {$height != $level} {
        continue
      }
      set children [node_children $net]
      if {[llength $children] < 2} {
        continue
      }
      set means [lmap child $children {sinks_mean [[$child findITerm X] getNet]}]
      set latest [tcl::mathfunc::max {*}$means]
      foreach child $children mean $means {
        set lead [expr {$latest - $mean}]
        foreach {cell step} $balance_delay_cells {
          while {$lead > $step / 2} {
            lappend planned [$child getName] $cell
            set lead [expr {$lead - $step}]
          }
        }
      }
    }
    foreach {name cell} $planned {
      insert_buffer -buffer_cell $cell -load_pins [list $name/A] \
        -buffer_name clock_balance_$balance_cells -net_name clock_balance_$balance_cells
      incr balance_cells
    }
    puts "balance height $level: [expr {[llength $planned] / 2}] delay cells"
  }
}
balance_trees
estimate_parasitics -placement


proc branch_lead {net register_mean} {
  set total 0.0
  set sinks [tree_sinks $net]
  foreach sink $sinks {
    set total [expr {$total + [pin_arrival [get_pins [string map {\\ {}} $sink]]]}]
  }
  expr {$register_mean - $total / [llength $sinks]}
}


proc register_mean_arrival {} {
  set total 0.0
  set count 0
  foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ sg13g2_sdfrbpq*" *] -filter "name == CLK"] {
    set arrival [pin_arrival $pin]
    if {[string is double -strict $arrival]} {
      set total [expr {$total + $arrival}]
      incr count
    }
  }
  expr {$total / $count}
}

proc tap_buffer {pins} {
  global tap_buffer tap_buffers
  insert_buffer -buffer_cell $tap_buffer -load_pins [lmap pin $pins {sta_pin $pin}] \
    -buffer_name clock_tap_$tap_buffers -net_name clock_tap_$tap_buffers
  incr tap_buffers
  foreach iterm [[[lindex $pins 0] getNet] getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
}

# sides of the band
# The two halves of the register tree, and the two sides of each split gated
# tree, are brought to the same mean arrival by delay cells at the earlier
# side's buffer.

set side_delays 0
proc balance_sides {} {
  global block side_pairs side_delay_cells side_delays
  foreach pair $side_pairs {
    foreach {cell step} $side_delay_cells {
      for {set cells 0} {$cells < 10} {incr cells} {
        lassign [lmap name $pair {sinks_mean [[[$block findInst $name] findITerm X] getNet]}] north south
        if {abs($north - $south) <= $step} {
          break
        }
        set early [lindex $pair [expr {$north < $south ? 0 : 1}]]
        insert_buffer -buffer_cell $cell -load_pins [list $early/A] \
          -buffer_name clock_side_delay_$side_delays -net_name clock_side_delay_$side_delays
        incr side_delays
        estimate_parasitics -placement
      }
    }
    puts [format "%-40s north %.3f ns, south %.3f ns" [lindex $pair 0] $north $south]
  }
  puts "side delay cells: $side_delays"
}
balance_sides

# early tree
# The memories lead the registers, and the gated trees are deeper than the
# registers' below their gates, so each memory, gate and clock mux test input
# gets a buffer on a tree of its own from the last trunk net, at the channel's
# south mouth, which reaches them before the registers' halves do. Delay cells
# then trim each of them to its target.
set tap_buffers 0
set tap_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set pins {}
    foreach iterm [$inst getITerms] {
      if {[string match *CLK [[$iterm getMTerm] getName]] && [$iterm getNet] eq $pad_net} {
        lappend pins $iterm
      }
    }
  } elseif {[$master getName] eq $clock_gate_master} {
    set pins [list [$inst findITerm CLK]]
  } elseif {[lsearch -exact $test_clock_muxes [$inst getName]] >= 0} {
    set pins [list [$inst findITerm A1]]
  } else {
    continue
  }
  if {[llength $pins] > 0} {
    lappend tap_pins [sta_pin [[tap_buffer $pins] findITerm A]]
  }
}
insert_buffer -buffer_cell $tap_buffer -load_pins $tap_pins -location $south_mouth \
  -buffer_name clock_early -net_name clock_early
set early_net [[sta::sta_to_db_pin [lindex $tap_pins 0]] getNet]
set early_root [[$early_net getFirstOutput] getInst]
[$early_root findITerm A] disconnect
[$early_root findITerm A] connect $last_trunk
# its buffers are named apart, since balancing would delay the memories and
# gates that it feeds ahead of their own trims
grow $early_net [tree_depth [llength $tap_pins]] clock_early_node
puts "early tree: [llength $tap_pins] taps"

# root delay
# The registers' halves are delayed at their roots, behind a buffer that
# drives their first level, until every memory leads them by the aim and no
# gated tree, nor in test mode a clock mux's tree, comes later than they do.
proc root_delay_needed {} {
  global block clock_gate_master test_clock_muxes memory_lead_aim branch_lead_aim
  set mean [register_mean_arrival]
  set need $mean
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master getName] eq $clock_gate_master} {
      set need [expr {max($need, [sinks_mean [[$inst findITerm GCLK] getNet]] + $branch_lead_aim)}]
    } elseif {[$master isBlock]} {
      set pin [lindex [get_pins -of_objects [get_cells [string map {\\ {}} [$inst getName]]] -filter "name =~ *CLK"] 0]
      set need [expr {max($need, [pin_arrival $pin] + $memory_lead_aim)}]
    }
  }
  set_case_analysis 1 [get_ports test_mode]
  set ::test_mode_set 1
  set test_offset [expr {[register_mean_arrival] - $mean}]
  foreach name $test_clock_muxes {
    set mux [$block findInst $name]
    set need [expr {max($need, [sinks_mean [[$mux findITerm X] getNet]] + $branch_lead_aim - $test_offset)}]
  }
  set_case_analysis 0 [get_ports test_mode]
  set ::test_mode_set 0
  puts [format "register mean %.3f ns, needed %.3f ns" $mean $need]
  expr {$need - $mean}
}

set root_delays 0
set root_drives {}
proc delay_roots {} {
  global block root_pair root_drives root_delays root_delay_cells root_buffer
  estimate_parasitics -placement
  set delay [root_delay_needed]
  set cells {}
  foreach {cell step} $root_delay_cells {
    while {$delay > $step / 2} {
      lappend cells $cell
      set delay [expr {$delay - $step}]
    }
  }
  if {$cells eq ""} {
    return
  }
  if {$root_drives eq ""} {
    foreach name $root_pair {
      set output [[[$block findInst $name] findITerm X] getNet]
      set pins [lmap iterm [net_loads $output] {sta_pin $iterm}]
      insert_buffer -buffer_cell $root_buffer -load_pins $pins \
        -buffer_name clock_root_drive -net_name clock_root_drive
      lappend root_drives [[[sta::sta_to_db_pin [lindex $pins 0]] getNet] getFirstOutput]
    }
  }
  foreach drive $root_drives {
    foreach cell $cells {
      insert_buffer -buffer_cell $cell -load_pins [list [sta_pin [[$drive getInst] findITerm A]]] \
        -buffer_name clock_root_delay_$root_delays -net_name clock_root_delay_$root_delays
      incr root_delays
    }
  }
}
delay_roots
delay_roots
puts "root delay cells: $root_delays"
estimate_parasitics -placement
# Legalizing moved the new buffers off the tree buffers that they were placed
# on, and three memories came out up to 0.25 ns late, so the cells are legal
# before the delay cells trim them.
detailed_placement
puts "tap buffers: $tap_buffers"

# balance again on the legal places, with the early tree and the root delay
# in, since the first pass saw the memories and gates still on the pad's net
balance_trees
balance_sides
delay_roots
puts "root delay cells: $root_delays"
detailed_placement
estimate_parasitics -placement

# delay cells in front of each memory that leads by too much
set register_mean [register_mean_arrival]
set delays 0
foreach memory [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] {
  set groups {}
  foreach pin [get_pins -of_objects $memory -filter "name =~ *CLK"] {
    dict lappend groups [get_full_name [get_nets -of_objects $pin]] [get_full_name $pin]
  }
  dict for {net names} $groups {
    set pin [get_pins [lindex $names 0]]
    set lead [expr {$register_mean - [pin_arrival $pin]}]
    foreach {cell step} $memory_delay_cells {
      while {$lead > $memory_lead_trim + $step} {
        insert_buffer -buffer_cell $cell -load_pins $names \
          -buffer_name memory_clock_delay_$delays -net_name memory_clock_$delays
        incr delays
        estimate_parasitics -placement
        set lead [expr {$register_mean - [pin_arrival $pin]}]
      }
    }
    puts [format "%-50s lead %.3f ns" [lindex $names 0] $lead]
  }
}
puts "memory clock delay cells: $delays"

# delay cells at each gate's clock pin and each mux's test input
proc balance_branch {inst input output register_mean cells} {
  global branch_delays
  set net [[$inst findITerm $output] getNet]
  set pin "[string map {\\ {}} [$inst getName]]/$input"
  foreach {cell step} $cells {
    while {[branch_lead $net $register_mean] > $step * 0.6} {
      insert_buffer -buffer_cell $cell -load_pins [list $pin] \
        -buffer_name clock_delay_$branch_delays -net_name clock_delay_$branch_delays
      incr branch_delays
      estimate_parasitics -placement
    }
  }
  puts [format "%-70s lead %.3f ns" $pin [branch_lead $net $register_mean]]
}

set branch_delays 0
set register_mean [register_mean_arrival]
foreach gate [$block getInsts] {
  if {[[$gate getMaster] getName] eq $clock_gate_master} {
    balance_branch $gate CLK GCLK $register_mean $branch_delay_cells
  }
}

# the muxes' test inputs, which functional mode never selects
set_case_analysis 1 [get_ports test_mode]
set ::test_mode_set 1
set register_mean [register_mean_arrival]
foreach name $test_clock_muxes {
  balance_branch [$block findInst $name] A1 X $register_mean $branch_delay_cells
}
set_case_analysis 0 [get_ports test_mode]
set ::test_mode_set 0
puts "clock branch delay cells: $branch_delays"

# constraints again, with the tree in place
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement

set mode_pins [get_ports {test_mode scan_en mbist_en}]
unset_case_analysis $mode_pins
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement
connect_supplies
write_db $::env(ODB)

# report
estimate_parasitics -placement
set fh [open $::env(REPORTS)/cts_timing.rpt w]
puts $fh [format "register mean clock arrival %.3f ns" [register_mean_arrival]]
foreach pin [get_pins -of_objects [get_cells -filter "ref_name =~ RM_IHPSG13_*" *] -filter "name =~ *CLK"] {
  puts $fh [format "%-60s lead %.3f ns" [get_full_name $pin] [expr {[register_mean_arrival] - [pin_arrival $pin]}]]
}
close $fh
report_worst_slack -max -digits 3 >> $::env(REPORTS)/cts_timing.rpt
report_worst_slack -min -digits 3 >> $::env(REPORTS)/cts_timing.rpt
report_tns -digits 3 >> $::env(REPORTS)/cts_timing.rpt
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $::env(REPORTS)/cts_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $::env(REPORTS)/cts_paths.rpt
