# Fenced channels across legalization
# Repair and the tree add buffers that belong to no group, and the legalizer would push those out of a
# fence, across a bank. Before each detailed placement, a buffer that stands inside a fence joins it.

source [file join [file dirname [info script]] channels_lib.tcl]

proc fence_new_cells {} {
  set block [ord::get_db_block]

  # A port buffer that repair puts on a bank moves to the nearest free place beside it, since the
  # legalizer looks only 500 sites around it.
  set banks [keepout_boxes {}]
  set lifted 0
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach bank $banks {
      lassign $bank x_min y_min x_max y_max
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        set best [nearest_free $x $y $bank $banks]
        if {$best ne ""} {
          $inst setLocation [lindex $best 1] [lindex $best 2]
          incr lifted
        }
        break
      }
    }
  }
  if {$lifted} {
    utl::info FLW 934 "Channels: $lifted cells moved off the banks."
  }

  set fences {}
  foreach region [$block getRegions] {
    set groups [$region getGroups]
    if {![llength $groups]} {
      continue
    }
    foreach box [$region getBoundaries] {
      lappend fences [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [lindex $groups 0]]
    }
  }
  set joined 0
  foreach inst [$block getInsts] {
    if {[$inst getGroup] ne "NULL" || [$inst isFixed]
        || ![regexp {^sg13g2_(buf|inv|dlygate|antennanp)} [[$inst getMaster] getName]]} {
      continue
    }
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2}]
    set y [expr {([$box yMin] + [$box yMax]) / 2}]
    foreach fence $fences {
      lassign $fence x_min y_min x_max y_max group
      if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
        $group addInst $inst
        incr joined
        break
      }
    }
  }
  utl::info FLW 932 "Channels: $joined new cells joined their fence."
}

if {[info commands ::elaenia_detailed_placement] eq ""} {
  rename ::detailed_placement ::elaenia_detailed_placement
  proc ::detailed_placement {args} {
    fence_new_cells
    uplevel 1 [list ::elaenia_detailed_placement {*}$args]
  }
}
