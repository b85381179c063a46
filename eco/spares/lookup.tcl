# Netlist lookups of the metal stages: registers, nets, drivers and loads, buffer trees and scan links

# A register's name without the cell type that synthesis appends ($_DFFE_PN0P_, $_DFF_PN0_ and the like) and
# without the database's escapes. The type changes when a hold multiplexer becomes a clock gate, the name does not.
proc register_name {inst} {
  regsub {\$_[A-Z0-9_]+_$} [string map {\\ {}} [$inst getName]] {}
}

proc is_register {inst} {
  regexp {^sg13g2_s?df} [[$inst getMaster] getName]
}

proc find_register {name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[is_register $inst] && [register_name $inst] eq $name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "register $name matches [llength $found] instances"
  }
  return [lindex $found 0]
}

proc pin_net {inst pin} {
  set net [[$inst findITerm $pin] getNet]
  if {$net eq "NULL"} {
    error "[$inst getName] $pin is not connected"
  }
  return $net
}

proc port_net {name} {
  set bterm [[ord::get_db_block] findBTerm $name]
  if {$bterm eq "NULL"} {
    error "no port $name"
  }
  return [$bterm getNet]
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return NULL
}

proc loads {net} {
  set count 0
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      incr count
    }
  }
  return $count
}

proc center {inst} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

proc distance {inst x y} {
  lassign [center $inst] cx cy
  expr {abs($cx - $x) + abs($cy - $y)}
}

proc is_buffer {inst} {
  regexp {^sg13g2_(buf|dlygate4sd\d)_\d+$} [[$inst getMaster] getName]
}

# The root of a net is the first net above it that no buffer drives: a port, a register, a gate.
proc root {net} {
  while {1} {
    set iterm [driver $net]
    if {$iterm eq "NULL" || ![is_buffer [$iterm getInst]]} {
      return $net
    }
    set net [pin_net [$iterm getInst] A]
  }
}

# The driven nets of a signal's buffer tree (hold buffers too). A port's own net is left to its port buffer.
proc tree {net} {
  set nets {}
  set queue [list $net]
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[driver $current] ne "NULL" && ![llength [$current getBTerms]]} {
      lappend nets $current
    }
    foreach load [$current getITerms] {
      set inst [$load getInst]
      if {[$load isInputSignal] && [is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  if {![llength $nets]} {
    error "[$net getName] has no driven net"
  }
  return $nets
}

# The nets of a tree that can take one more load (Liberty's fanout limit is 8), nearest the point first
proc taps {net x y} {
  set found {}
  foreach current [tree $net] {
    if {[loads $current] < 8} {
      lappend found [list [distance [[driver $current] getInst] $x $y] $current]
    }
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

proc reach {net x y} {
  set nets [taps $net $x $y]
  if {![llength $nets]} {
    error "no net of [$net getName]'s tree has room for another load near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
  }
  lindex $nets 0
}

# The register's successor in its scan chain: the SCD pin that its Q reaches, through hold buffers if any
proc scan_successor {register} {
  set queue [list [pin_net $register Q]]
  while {[llength $queue]} {
    set queue [lassign $queue net]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SCD"} {
        return $iterm
      }
      if {[is_buffer $inst]} {
        set output [[$inst findITerm X] getNet]
        if {$output ne "NULL"} {
          lappend queue $output
        }
      }
    }
  }
  return NULL
}
