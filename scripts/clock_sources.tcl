# For every flop of a database: the first cell above its clock pin that is not
# a buffer or delay cell (a clock gate, mux or the clk pad), the buffers
# between, and the flop's place in um.
source [file join [file dirname [file dirname [file normalize [info script]]]] flow/settings/kit.tcl]
foreach lef $lefs {
  read_lef $lef
}
read_db $::env(ODB)
set block [ord::get_db_block]

proc clock_source {iterm} {
  set net [$iterm getNet]
  set depth 0
  while {$net ne "NULL"} {
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver $pin
      }
    }
    if {$driver eq ""} {
      return [list PORT $depth]
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    if {![string match sg13g2_buf* $master] && ![string match sg13g2_dlygate* $master]} {
      return [list [$inst getName] $depth]
    }
    incr depth
    set net [[$inst findITerm A] getNet]
  }
  return [list NONE $depth]
}

set out [open $::env(OUT) w]
foreach inst [$block getInsts] {
  set clock [$inst findITerm CLK]
  if {$clock eq "NULL" || [[$inst getMaster] isBlock]} {
    continue
  }
  lassign [clock_source $clock] source depth
  lassign [$inst getLocation] x y
  puts $out [format "%s %s %d %.2f %.2f" [$inst getName] $source $depth [expr {$x / 1000.0}] [expr {$y / 1000.0}]]
}
close $out
