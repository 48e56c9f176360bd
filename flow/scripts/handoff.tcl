set flow [file dirname [file dirname [file normalize [info script]]]]
source $flow/settings/kit.tcl

set_thread_count $::env(THREADS)

# One corner per session, since a session with several corners loaded writes
# the slow corner's delays into every model.
set corner $::env(CORNER)
foreach lib [liberty_files $corner] {
  read_liberty $lib
}
read_db $::env(ODB)
# The timing model is written without the SDC's driving cells: with them,
# write_timing_model counts the clock port's driver into every arc, and the
# level above would read hold from this block better than flat timing does.
# The mode SDCs handed off below keep them.
file mkdir $::env(HANDOFF)
set model_sdc $::env(HANDOFF)/model_$corner.sdc.tmp
set in [open $flow/sdc/func.sdc]
set out [open $model_sdc w]
set dropped 0
foreach line [split [read $in] "\n"] {
  if {[string match "set_driving_cell *" [string trim $line]]} {
    incr dropped
    continue
  }
  puts $out $line
}
close $in
close $out
if {$dropped == 0} {
  error "func.sdc has no set_driving_cell line to leave out of the timing model's constraints"
}
read_sdc $model_sdc
read_sdc $flow/sdc/board.sdc
file delete $model_sdc
set_propagated_clock [all_clocks]

set design [[ord::get_db_block] getName]
set handoff $::env(HANDOFF)
set corner_name [dict get $corner_names $corner stdcell]
set views {}

proc view {path} {
  global views
  lappend views $path
  return $path
}

# The kit's extraction rules hold a single model. Each corner's SPEF is that
# extraction at sign-off's corner scaling, as in extract_corner.tcl: ground and
# coupling capacitance times 1.12 at slow, 1.0 at typical and 0.88 at fast,
# resistance nominal.
set cap_factor [dict get {slow 1.12 typ 1.0 fast 0.88} $corner]
define_process_corner -ext_model_index 0 nominal
extract_parasitics -ext_model_file $platform/IHP_rcx_patterns.rules
if {$cap_factor != 1.0} {
  adjust_rc -cc_factor $cap_factor -gndc_factor $cap_factor
}
set spef [view $handoff/${design}_$corner_name.spef]
write_spef $spef
if {[catch {exec grep -q {^\*D_NET} $spef}]} {
  error "no parasitics extracted, so the database is not routed"
}

# The extraction does not annotate the timer: the timing model is written
# from the SPEF read back. DAMAGE (make check-handoff-bad) spoils it first.
if {[info exists ::env(DAMAGE)]} {
  source $::env(DAMAGE)
}
read_spef $spef

# Every driver whose net reaches a load must carry parasitics. Two kinds may
# have none: outputs that drive nothing (the clock tree's dummy loads), and
# the nets of the bond pads, where a port, its bond pad cell and its pad
# cell's pad pin meet with no wire.
sta::redirect_string_begin
report_parasitic_annotation -report_unannotated
set annotation [sta::redirect_string_end]
set bare 0
set idle 0
set bond 0
foreach line [split $annotation "\n"] {
  set name [string trim $line]
  if {$name eq "" || [string match "Found *" $name]} {
    continue
  }
  set driver [get_pins -quiet $name]
  if {$driver ne ""} {
    set net [get_nets -quiet -of_objects $driver]
    set master [get_property [get_cells -of_objects $driver] ref_name]
    set pad_driver [expr {[string match sg13g2_IOPad* $master] || [string match bondpad_* $master]}]
  } else {
    set driver [get_ports -quiet $name]
    if {$driver eq ""} {
      error "parasitic annotation: cannot read the line '$line'"
    }
    set net [get_nets -quiet $name]
    set pad_driver 1
  }
  set loads {}
  if {$net ne "" && $net ne "NULL"} {
    foreach pin [get_pins -quiet -of_objects $net] {
      if {[get_property $pin direction] in {input inout} && [get_full_name $pin] ne $name} {
        lappend loads $pin
      }
    }
  }
  set pad_loads 0
  foreach pin $loads {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match sg13g2_IOPad* $master] || [string match bondpad_* $master]} {
      incr pad_loads
    }
  }
  if {[llength $loads] == 0} {
    incr idle
  } elseif {$pad_driver && $pad_loads == [llength $loads]} {
    incr bond
  } else {
    incr bare
    if {$bare <= 10} {
      puts "no parasitics on [get_full_name $net], driven by $name, [llength $loads] loads"
    }
  }
}
puts "parasitic annotation: $bare drivers of loaded nets without parasitics; $idle drivers of no load and $bond bond pad nets, without wire"
if {$bare > 0} {
  error "$bare loaded nets carry no parasitics in the $corner timing model"
}

write_timing_model -library_name ${design}_$corner_name [view $handoff/${design}_$corner_name.lib]

# views that do not change with the corner, from the slow corner's session
if {$corner eq "slow"} {
  write_verilog [view $handoff/$design.v]
  write_abstract_lef -bloat_occupied_layers [view $handoff/$design.lef]

  # Each mode's files are copied as sign-off reads them. write_sdc cannot
  # stand in, because this OpenSTA keeps one set of constraints in a session
  # and writes it for every mode read with read_sdc -mode.
  set modes {
    func {func.sdc board.sdc}
    shift {shift.sdc board.sdc}
    mbist {func.sdc mbist.sdc board.sdc}
  }
  dict for {mode files} $modes {
    set out [open [view $handoff/${design}_$mode.sdc] w]
    puts $out "# $design $mode mode: flow/sdc/[join $files {, then flow/sdc/}]"
    foreach file $files {
      set in [open $flow/sdc/$file]
      puts $out [string trimright [read $in]]
      close $in
    }
    close $out
  }
}

foreach path $views {
  if {![file exists $path] || [file size $path] == 0} {
    error "[file tail $path] is missing or empty"
  }
}
puts "handoff $corner: [join [lmap path $views {file tail $path}] {, }]"
