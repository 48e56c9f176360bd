# Setup and hold of a routed database at one corner in one mode, from that
# corner's own extraction: worst slack, total negative slack and failing
# endpoints, then the worst path of each.
if {[info exists ::env(CORNER)]} {
  set corners $::env(CORNER)
}
source [file join [file dirname [file dirname [file normalize [info script]]]] flow/scripts/load.tcl]

proc fail {message} {
  puts "error $message"
  exit 1
}

foreach name {ODB SPEF SDC CORNER MODE} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    fail "$name not set"
  }
}
if {$corners ne $::env(CORNER)} {
  fail "corner $::env(CORNER) asked, $corners loaded"
}
foreach file [concat $::env(ODB) $::env(SPEF) [split $::env(SDC) +]] {
  if {![file exists $file]} {
    fail "$file not found"
  }
}

read_db $::env(ODB)
set ::clock_tree_built 1
foreach sdc [split $::env(SDC) +] {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
read_spef $::env(SPEF)

foreach {check delay} {setup max hold min} {
  set worst [expr {[sta::worst_slack_cmd $delay] * 1e9}]
  set total [expr {[sta::total_negative_slack_cmd $delay] * 1e9}]
  set failing [llength [find_timing_paths -path_delay $delay -slack_max 0 -group_path_count 100000 -endpoint_path_count 1]]
  if {![string is double -strict $worst] || ![string is double -strict $total]} {
    fail "no $check slack"
  }
  puts [format "slack %s %s %s worst %.3f tns %.3f failing %d" $::env(CORNER) $::env(MODE) $check $worst $total $failing]
}
report_checks -path_delay max -format end -group_path_count 5
report_checks -path_delay min -format end -group_path_count 5
report_checks -path_delay min -fields {slew cap} -digits 3
