# Clock network census for the power analysis: every cell that the clk port reaches through buffers, gates and
# pads, with its level below the port and the clock gate above it, and every sink with its unit

foreach name {CENSUS_ODB CENSUS_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
read_db $::env(CENSUS_ODB)
set block [ord::get_db_block]
set port [$block findBTerm clk]
if {$port eq "NULL" || [$port getNet] eq "NULL"} {
  error "no clk port net"
}

proc unit_of {name} {
  if {[regexp {^(u_[A-Za-z0-9_]+?)[./]} $name - unit]} {
    return $unit
  }
  return top
}

# Level counts the cells between the port and the pin: the root buffer is level 1, and a sink on its output net
# is at level 2.
set out [open $::env(CENSUS_OUT) w]
puts $out "instance\tmaster\tkind\tlevel\tgate\tunit\tfanout"
set queue [list [list [$port getNet] 1 none]]
set seen [dict create]
set cells 0
while {[llength $queue]} {
  set queue [lassign $queue entry]
  lassign $entry net level gate
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    set name [$inst getName]
    if {[dict exists $seen $name]} {
      continue
    }
    dict set seen $name {}
    set master [[$inst getMaster] getName]
    if {[[$inst getMaster] isBlock]} {
      set kind sram
    } elseif {[regexp {^sg13g2_slgcp} $master]} {
      set kind gate
    } elseif {[regexp {^sg13g2_(buf|inv|dlygate)} $master]} {
      set kind buffer
    } else {
      set kind sink
    }
    set output ""
    if {$kind in {gate buffer}} {
      foreach pin [$inst getITerms] {
        if {[$pin isOutputSignal] && [$pin getNet] ne "NULL"} {
          set output [$pin getNet]
        }
      }
    }
    set fanout 0
    if {$output ne ""} {
      foreach pin [$output getITerms] {
        if {[$pin isInputSignal]} {
          incr fanout
        }
      }
    }
    puts $out "$name\t$master\t$kind\t$level\t$gate\t[unit_of $name]\t$fanout"
    incr cells
    if {$output ne ""} {
      lappend queue [list $output [expr {$level + 1}] [expr {$kind eq "gate" ? $name : $gate}]]
    }
  }
}
close $out
puts "CLOCK CENSUS $cells cells"
