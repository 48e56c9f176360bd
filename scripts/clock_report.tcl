set root [file dirname [file dirname [file normalize [info script]]]]
source $root/flow/settings/kit.tcl

proc env_or {name default} {
  if {[info exists ::env($name)] && $::env($name) ne ""} {
    return $::env($name)
  }
  return $default
}

# limits, held in every mode at both corners
set insertion_limit 3.5
set skew_limit 0.6

# SRAM clock offset ahead of the registers' mean: the scheduled window at
# slow, and the least offset that each macro's hold needs at fast
set offset_window(slow) {0.85 1.0}
set offset_needed(fast) {
  RM_IHPSG13_1P_256x32_c2_bm_bist 0.32
  RM_IHPSG13_1P_256x64_c2_bm_bist 0.35
  RM_IHPSG13_2P_256x32_c2_bm_bist 0.34
}

set clock [env_or CLOCK clk]
set clock_port [env_or CLOCK_PORT $clock]
set modes [env_or MODES "func=$root/flow/sdc/func.sdc shift=$root/flow/sdc/shift.sdc mbist=$root/flow/sdc/func.sdc+$root/flow/sdc/mbist.sdc"]
set corners {slow fast}
set out [env_or OUT build/clock]

# one mode at one corner, in a session of its own

proc fail {message} {
  puts "error $message"
  exit 1
}

proc number {value} {
  string is double -strict $value
}

proc measure {mode corner} {
  global modes clock clock_port corner_names memories
  set odb [env_or ODB ""]
  set parasitics [env_or PARASITICS ""]
  if {$odb eq "" || ![file exists $odb]} {
    fail "database '$odb' not found"
  }
  set sdc_files {}
  foreach entry $modes {
    lassign [split $entry =] name files
    if {$name eq $mode} {
      set sdc_files [split $files +]
    }
  }
  if {$sdc_files eq ""} {
    fail "no constraints for mode $mode"
  }

  foreach lib [liberty_files $corner] {
    if {![file exists $lib]} {
      fail "Liberty $lib not found"
    }
    read_liberty $lib
  }
  read_db $odb

  set ::clock_tree_built 1
  foreach sdc $sdc_files {
    if {![file exists $sdc]} {
      fail "constraints $sdc not found"
    }
    read_sdc $sdc
  }

  # Routed databases take the extracted parasitics of their corner. Placement
  # estimates serve only a tree that is not routed yet, and they leave the
  # clock nets out unless the clocks are propagated first.
  set_propagated_clock [all_clocks]
  if {$parasitics eq "placement"} {
    source $::platform/setRC.tcl
    estimate_parasitics -placement
    puts "parasitics placement"
  } else {
    # SPEF_SLOW and SPEF_FAST name a corner's own extraction in place of
    # sign-off's folder
    set spef [env_or SPEF_[string toupper $corner] ""]
    if {$spef eq "" && $parasitics ne ""} {
      set spef [file join $parasitics [dict get $corner_names $corner stdcell].spef]
    }
    if {$spef eq "" || ![file exists $spef]} {
      fail "parasitics '$spef' not found"
    }
    read_spef $spef
    puts "parasitics $spef"
  }

  if {[llength [get_clocks -quiet $clock]] != 1} {
    fail "no clock $clock in mode $mode"
  }
  # The list of registers also builds the timing graph, which pin arrivals
  # need. It ignores case analysis, so each pin's own clocks pick the clock's.
  set clock_pins [all_registers -clock_pins]

  set port [[ord::get_db_block] findBTerm $clock_port]
  if {$port eq "NULL" || [$port getNet] eq "NULL"} {
    fail "no port $clock_port"
  }
  set source_pins {}
  foreach pin [get_pins -quiet -of_objects [get_nets [[$port getNet] getName]]] {
    set library_cell [get_property [get_cells -of_objects $pin] liberty_cell]
    if {$library_cell ni {"" NULL} && [get_property $pin direction] eq "input"} {
      lappend source_pins $pin
    }
  }
  if {[llength $source_pins] != 1} {
    fail "the $clock_port port drives [llength $source_pins] pins, one pad expected"
  }
  set source [lindex $source_pins 0]
  set source_rise [get_property $source arrival_max_rise]
  set source_fall [get_property $source arrival_max_fall]
  set source_early_rise [get_property $source arrival_min_rise]
  set source_early_fall [get_property $source arrival_min_fall]
  foreach value [list $source_rise $source_fall $source_early_rise $source_early_fall] {
    if {![number $value]} {
      fail "no arrival at [get_full_name $source]"
    }
  }
  puts "source [get_full_name $source]"

  # A pin below an odd number of inverters rises after the source falls.
  set missing 0
  set shared 0
  foreach pin $clock_pins {
    set names [lmap clock_object [get_property $pin clocks] {get_name $clock_object}]
    if {$clock ni $names} {
      continue
    }
    if {[llength $names] > 1} {
      incr shared
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    set early [get_property $pin arrival_min_rise]
    if {![number $rise] || ![number $fall] || ![number $early]} {
      incr missing
      continue
    }
    if {$rise > $fall} {
      set late [expr {$rise - $source_fall}]
      set early [expr {$early - $source_early_fall}]
    } else {
      set late [expr {$rise - $source_rise}]
      set early [expr {$early - $source_early_rise}]
    }
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[lsearch -exact $memories $master] >= 0} {
      puts "macro [get_full_name $pin] $master $late $early"
    } else {
      puts "register [get_full_name $pin] $late $early"
    }
  }
  puts "missing $missing"
  puts "shared $shared"

  # the same late arrivals without the derates, for the tree's own spread
  unset_timing_derate
  foreach pin $clock_pins {
    set names [lmap clock_object [get_property $pin clocks] {get_name $clock_object}]
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {$clock ni $names || [lsearch -exact $memories $master] >= 0} {
      continue
    }
    set rise [get_property $pin arrival_max_rise]
    set fall [get_property $pin arrival_max_fall]
    if {![number $rise] || ![number $fall]} {
      continue
    }
    puts "plain [get_full_name $pin] [expr {$rise > $fall ? $rise - $source_fall : $rise - $source_rise}]"
  }
  exit 0
}

if {[info exists ::env(MODE)]} {
  measure $::env(MODE) $::env(CORNER)
}

# every mode at both corners, each in its own session

file mkdir $out
set failures {}
set rows {}
foreach entry $modes {
  set mode [lindex [split $entry =] 0]
  foreach corner $corners {
    set log [file join $out ${mode}_${corner}.log]
    set ::env(MODE) $mode
    set ::env(CORNER) $corner
    set status [catch {exec openroad -no_init -no_splash -threads 4 -exit [info script] > $log 2>@1}]
    unset ::env(MODE) ::env(CORNER)

    set registers {}
    set plain_registers {}
    set early_registers {}
    set macros {}
    set missing ""
    set shared 0
    set error ""
    set stream [open $log]
    foreach line [split [read $stream] \n] {
      switch -- [lindex $line 0] {
        register {
          lappend registers [lindex $line 2]
          lappend early_registers [lindex $line 3]
        }
        macro {
          lappend macros [lrange $line 1 4]
        }
        plain {
          lappend plain_registers [lindex $line 2]
        }
        missing {
          set missing [lindex $line 1]
        }
        shared {
          set shared [lindex $line 1]
        }
        error {
          set error [lrange $line 1 end]
        }
      }
    }
    close $stream

    if {$status || $error ne "" || $missing eq ""} {
      if {$error eq ""} {
        set error "session ended without a result, see $log"
      }
      lappend failures "$mode $corner: $error"
      continue
    }
    if {$missing > 0} {
      lappend failures "$mode $corner: $missing register clock pins have no arrival"
    }
    if {$shared > 0} {
      lappend failures "$mode $corner: $shared register clock pins see other clocks too"
    }
    if {[llength $registers] == 0} {
      lappend failures "$mode $corner: no register is clocked by $clock"
      continue
    }

    if {[llength $plain_registers] != [llength $registers]} {
      lappend failures "$mode $corner: [llength $plain_registers] of [llength $registers] register arrivals without derates"
      continue
    }
    set spread [expr {[tcl::mathfunc::max {*}$plain_registers] - [tcl::mathfunc::min {*}$plain_registers]}]
    set late_max [tcl::mathfunc::max {*}$registers]
    set early_min [tcl::mathfunc::min {*}$early_registers]
    set mean [expr {[tcl::mathop::+ {*}$registers] / [llength $registers]}]
    # the plan's skew: latest late arrival less earliest early arrival, so
    # that the derates count in it
    set skew [expr {$late_max - $early_min}]
    if {$late_max > $insertion_limit} {
      lappend failures [format "%s %s: insertion %.3f ns over %.1f ns" $mode $corner $late_max $insertion_limit]
    }
    if {$skew > $skew_limit} {
      lappend failures [format "%s %s: skew %.3f ns over %.1f ns" $mode $corner $skew $skew_limit]
    }

    set offsets {}
    foreach macro $macros {
      lassign $macro pin master late
      set offset [expr {$mean - $late}]
      lappend offsets $offset
      if {[info exists offset_window($corner)]} {
        lassign $offset_window($corner) low high
        if {$offset < $low || $offset > $high} {
          lappend failures [format "%s %s: %s leads by %.3f ns, outside %.2f to %.2f ns" \
            $mode $corner $pin $offset $low $high]
        }
      }
      if {[info exists offset_needed($corner)] && [dict exists $offset_needed($corner) $master]} {
        set needed [dict get $offset_needed($corner) $master]
        if {$offset < $needed} {
          lappend failures [format "%s %s: %s leads by %.3f ns, %.2f ns needed" $mode $corner $pin $offset $needed]
        }
      }
    }
    if {$offsets eq ""} {
      set offset_text "no SRAM clock pin"
      if {$mode ne "shift"} {
        lappend failures "$mode $corner: no SRAM clock pin is clocked by $clock"
      }
    } else {
      set offset_text [format "%.3f to %.3f" [tcl::mathfunc::min {*}$offsets] [tcl::mathfunc::max {*}$offsets]]
    }
    lappend rows [format "  %-6s %-5s %7d %8.3f %8.3f %8.3f %7.3f %9.3f  %3d  %s" $mode $corner [llength $registers] \
      $late_max $mean $early_min $skew $spread [llength $macros] $offset_text]
  }
}

puts "clock $clock from its pad to every register clock pin; SRAM clock pins apart, as their lead on the registers' mean"
puts "skew is the latest late less the earliest early arrival, derates included; spread is the latest less the earliest late arrival without derates"
puts [format "  %-6s %-5s %7s %8s %8s %8s %7s %9s  %3s  %s" mode corner pins "max ns" "mean ns" "min ns" "skew ns" "spread ns" srams "lead ns"]
foreach row $rows {
  puts $row
}
foreach failure $failures {
  puts "  miss: $failure"
}
if {[llength $failures]} {
  puts "FAIL clock tree: [llength $failures] misses against ${insertion_limit} ns insertion, ${skew_limit} ns skew and the SRAM lead"
  exit 1
}
puts "PASS clock tree: insertion at most ${insertion_limit} ns, skew at most ${skew_limit} ns and the SRAM lead in its window, in every mode at both corners"
