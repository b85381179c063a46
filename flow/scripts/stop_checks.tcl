# Stop checks shared by the floorplan and placement stages

proc stop_if_problems {stage problems} {
  if {[llength $problems]} {
    foreach problem [lrange $problems 0 49] {
      puts "Error: $problem"
    }
    error "$stage check: [llength $problems] problems"
  }
}

# Every macro fixed, on the manufacturing grid, inside the core and clear of the others.
proc macro_problems {} {
  set block [ord::get_db_block]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set problems {}
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    lappend macros $inst
    set box [$inst getBBox]
    set name [$inst getName]
    if {[$inst getPlacementStatus] ni {FIRM LOCKED}} {
      lappend problems "macro $name is not fixed"
    }
    if {[$box xMin] % $grid || [$box yMin] % $grid} {
      lappend problems "macro $name is off the manufacturing grid"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend problems "macro $name leaves the core"
    }
    foreach other $macros {
      set a [$other getBBox]
      if {$other ne $inst && [$a xMin] < [$box xMax] && [$box xMin] < [$a xMax] && [$a yMin] < [$box yMax] && [$box yMin] < [$a yMax]} {
        lappend problems "macros [$other getName] and $name overlap"
      }
    }
  }
  if {![llength $macros]} {
    lappend problems "no macros found"
  }
  return $problems
}

# Every supply pin on a supply net of its kind, and both grids whole.
proc supply_problems {floorplanning} {
  set block [ord::get_db_block]
  set problems {}
  foreach inst [$block getInsts] {
    foreach iterm [$inst getITerms] {
      set kind [[$iterm getMTerm] getSigType]
      if {$kind ni {POWER GROUND}} {
        continue
      }
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend problems "supply pin [$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    }
  }
  set options [expr {$floorplanning ? "-floorplanning" : ""}]
  foreach net_name {VDD VSS} {
    if {[catch {check_power_grid -net $net_name {*}$options} message]} {
      lappend problems "check_power_grid $net_name: $message"
    }
  }
  return $problems
}
