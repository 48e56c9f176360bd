set corners {slow fast}
source [file join [file dirname [info script]] load.tcl]
source $flow/settings/place.tcl
source $flow/settings/route.tcl

read_db $::env(CTS)
set block [ord::get_db_block]
set ::clock_tree_built 1
foreach sdc $sdc_files {
  read_sdc $sdc
}
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
set_routing_layers -signal $signal_layers -clock $clock_layers
foreach {layer adjustment} $route_adjustments {
  set_global_routing_layer_adjustment $layer $adjustment
}
set_dont_use $dont_use

# The memories' abstracts carry no antenna values, so nets across their edge
# can break the rule in the GDS while check_antennas passes. Each memory
# input, and each gate that a memory output drives, gets a diode beside it.
set diode_master [[ord::get_db] findMaster $antenna_diode]
set diodes 0
proc add_diode {net x y} {
  global block diode_master diodes
  set diode [odb::dbInst_create $block $diode_master "memory_antenna_$diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr diodes
}
foreach memory [$block getInsts] {
  if {![[$memory getMaster] isBlock]} {
    continue
  }
  foreach iterm [$memory getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      add_diode $net $x $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal] && [$load getInst] ne $memory} {
          lassign [[$load getInst] getLocation] x y
          add_diode $net $x $y
        }
      }
    }
  }
}
puts "memory antenna diodes: $diodes"
connect_supplies
detailed_placement

global_route -congestion_iterations 50 -congestion_report_file $::env(REPORTS)/grt_congestion.rpt -verbose

# repair at global route, with the tree's parasitics
estimate_parasitics -global_routing
repair_design -slew_margin $slew_margin -cap_margin $cap_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin -skip_last_gasp
repair_timing -hold -hold_margin $hold_margin
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS)/grt_congestion_repair.rpt

repair_antennas $antenna_diode -iterations $antenna_iterations -ratio_margin $antenna_ratio_margin
check_antennas -report_file $::env(REPORTS)/grt_antennas.rpt

# fillers before detailed routing, where they route clean
filler_placement $filler_cells
connect_supplies
check_placement
write_db $::env(ODB)

estimate_parasitics -global_routing
set timing $::env(REPORTS)/grt_timing.rpt
report_worst_slack -max -digits 3 > $timing
report_tns -digits 3 >> $timing
report_worst_slack -min -digits 3 >> $timing
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -digits 3 > $::env(REPORTS)/grt_paths.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -digits 3 >> $::env(REPORTS)/grt_paths.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $::env(REPORTS)/grt_electrical.rpt
report_design_area > $::env(REPORTS)/grt_area.rpt

# the global route's own parasitics, on which the clock tree is judged before
# detailed routing
estimate_parasitics -global_routing -spef_file [file rootname $::env(ODB)].spef
