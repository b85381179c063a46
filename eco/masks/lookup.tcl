# Netlist lookups of the ECO stages: instances, nets, drivers and loads, buffer trees, clock leaves with room and
# scan links

# Names as the database writes them, with escaped brackets
proc db_name {name} {
  regsub -all {([][])} $name {\\\1}
}

proc find_inst {name} {
  set inst [[ord::get_db_block] findInst [db_name $name]]
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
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

# The driven nets of a signal's buffer tree (hold buffers too), and those that can take one more load,
# nearest first. A port's own net is left to its port buffer.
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

proc taps {net x y} {
  set found {}
  foreach current [tree $net] {
    if {[loads $current] < 8} {
      lassign [center [[driver $current] getInst]] cx cy
      lappend found [list [expr {abs($cx - $x) + abs($cy - $y)}] $current]
    }
  }
  lmap item [lsort -integer -index 0 $found] { lindex $item 1 }
}

# The nearest clock leaf of a reference register's tree that can take one more sink, since the tree
# itself stays as it is
set tree_nets [dict create]

proc tree_nets {pin} {
  if {![dict exists $::tree_nets $pin]} {
    set nets {}
    foreach net [[ord::get_db_block] getNets] {
      set iterm [driver $net]
      if {$iterm eq "NULL"} {
        continue
      }
      foreach load [$net getITerms] {
        if {[[$load getMTerm] getName] eq $pin && [$load isInputSignal]} {
          lappend nets [list $net [root $net] {*}[center [$iterm getInst]]]
          break
        }
      }
    }
    dict set ::tree_nets $pin $nets
  }
  dict get $::tree_nets $pin
}

proc spare_net {reference pin x y} {
  set want [root [pin_net $reference $pin]]
  set best {}
  foreach item [tree_nets $pin] {
    lassign $item net net_root nx ny
    if {$net_root eq $want && [loads $net] < 8} {
      lappend best [list [expr {abs($nx - $x) + abs($ny - $y)}] $net]
    }
  }
  if {![llength $best]} {
    error "no net of [$want getName] can take another $pin sink"
  }
  lindex [lsort -integer -index 0 $best] 0 1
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
