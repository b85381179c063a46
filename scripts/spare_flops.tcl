# Spare flops of a database: instances named spare_c*_flop* whose clock pin is tied

foreach name {SPARES_ODB SPARES_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(SPARES_ODB)
set block [ord::get_db_block]

# A tie cell is told by its pins, an output and no signal input, so that tiehi and tielo both count.
proc is_tie_cell {master} {
  set outputs 0
  foreach mterm [$master getMTerms] {
    if {[$mterm getSigType] in {POWER GROUND}} {
      continue
    }
    switch [$mterm getIoType] {
      INPUT - INOUT {return 0}
      OUTPUT {incr outputs}
    }
  }
  return [expr {$outputs == 1}]
}

set spares {}
set named 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![string match spare_c*_flop* $name]} {
    continue
  }
  incr named
  set clock_pins {}
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK"} {
      lappend clock_pins $iterm
    }
  }
  if {[llength $clock_pins] != 1} {
    error "$name ([[$inst getMaster] getName]) has [llength $clock_pins] clock pins"
  }
  set net [[lindex $clock_pins 0] getNet]
  if {$net eq "NULL"} {
    puts "$name left off: its clock pin is open"
    continue
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers [[$iterm getInst] getMaster]
    }
  }
  if {[llength $drivers] == 1 && [is_tie_cell [lindex $drivers 0]]} {
    lappend spares $name
  } else {
    puts "$name left off: its clock is net [$net getName]"
  }
}

set out [open $::env(SPARES_OUT) w]
foreach name [lsort $spares] {
  puts $out $name
}
close $out
puts "[llength $spares] spare flops with tied clocks of $named instances named spare_c*_flop* in $::env(SPARES_ODB)"
