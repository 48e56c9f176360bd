# A spoiled SPEF that the hand-off's annotation check must refuse: the
# parasitics of the first 200 nets taken out of the file before it is read back.
set in [open $spef]
set text [read $in]
close $in
set out [open $spef w]
set dropped 0
set skipping 0
foreach line [split $text "\n"] {
  if {[string match "\*D_NET *" $line]} {
    set skipping [expr {$dropped < 200}]
    if {$skipping} {
      incr dropped
    }
  }
  if {!$skipping} {
    puts $out $line
  }
  if {$skipping && [string match "\*END*" $line]} {
    set skipping 0
  }
}
close $out
puts "damage: parasitics of $dropped nets taken out of [file tail $spef]"
