source [file join [file dirname [info script]] load.tcl]

read_db $::env(ECO)
connect_supplies

# A net named as an instance stops a netlist reader (run 22: the tree stage
# gave a root drive net and a root drive cell one name), so such a net
# takes a suffix.
set block [ord::get_db_block]
foreach net [$block getNets] {
  set name [$net getName]
  if {[$block findInst $name] ne "NULL"} {
    puts "final: net $name renamed ${name}_net"
    $net rename ${name}_net
  }
}
check_placement
write_db $::env(ODB)
write_def [file rootname $::env(ODB)].def
write_verilog [file rootname $::env(ODB)].v
write_verilog -include_pwr_gnd [file rootname $::env(ODB)]_power.v
