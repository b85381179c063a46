# Channel queries shared by the floorplan and placement hooks

proc macro_inst {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc is_flop {inst} {
  return [expr {[$inst findITerm CLK] ne "NULL" && [string match sg13g2_sdf* [[$inst getMaster] getName]]}]
}

proc is_logic {inst} {
  set master [$inst getMaster]
  return [expr {![$master isBlock] && [$inst findITerm CLK] eq "NULL" && [$inst findITerm GATE] eq "NULL"}]
}

proc output_nets {inst} {
  set nets {}
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
      lappend nets [$iterm getNet]
    }
  }
  return $nets
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

proc feeds_only {inst members owner {depth 3}} {
  set owned [list $inst]
  foreach net [output_nets $inst] {
    if {[llength [$net getBTerms]]} {
      return {}
    }
    foreach load [$net getITerms] {
      set load_inst [$load getInst]
      if {![$load isInputSignal] || $load_inst eq $owner || [dict exists $members [$load_inst getName]]} {
        continue
      }
      if {$depth <= 1 || ![is_logic $load_inst]} {
        return {}
      }
      set more [feeds_only $load_inst $members $owner [expr {$depth - 1}]]
      if {![llength $more]} {
        return {}
      }
      lappend owned {*}$more
    }
  }
  return $owned
}

proc matches_any {name patterns} {
  foreach pattern $patterns {
    if {[string match $pattern $name]} {
      return 1
    }
  }
  return 0
}

# fence members
# A fence holds the unit's own registers, the logic whose every load lies in the fence, and those
# registers of the guest units whose every load lies in it, found by walking back from the registers
# and the bank pins. Only a register with little logic in front of it is a guest (the ring's write data
# and address from ref_rx), since a deep cone would then reach into the fence.
proc fence_members {unit_patterns macro_pattern guest_patterns} {
  set block [ord::get_db_block]
  set members [dict create]
  foreach inst [$block getInsts] {
    if {[string match $macro_pattern [$inst getName]] && [[$inst getMaster] isBlock]} {
      dict set members [$inst getName] 1
      continue
    }
    foreach pattern $unit_patterns {
      if {[string match $pattern [$inst getName]] && [is_flop $inst]} {
        dict set members [$inst getName] 1
      }
    }
  }

  # logic whose loads all lie in the fence, then registers of the same kind
  foreach kind {logic flop} {
    set queue {}
    dict for {member -} $members {
      set inst [$block findInst $member]
      foreach iterm [$inst getITerms] {
        if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL" && [[$iterm getNet] getSigType] eq "SIGNAL"} {
          set driver [net_driver [$iterm getNet]]
          if {$driver ne ""} {
            lappend queue $driver
          }
        }
      }
    }
    while {[llength $queue]} {
      set inst [lindex $queue end]
      set queue [lrange $queue 0 end-1]
      if {[dict exists $members [$inst getName]]} {
        continue
      }
      if {$kind eq "logic" ? ![is_logic $inst] : ![is_flop $inst]} {
        continue
      }
      if {$kind eq "flop" && ![matches_any [$inst getName] $guest_patterns]} {
        continue
      }
      # A register's own hold mux (enable) goes with it.
      set inside 1
      set hold_logic {}
      foreach net [output_nets $inst] {
        if {[llength [$net getBTerms]]} {
          set inside 0
        }
        foreach load [$net getITerms] {
          set load_inst [$load getInst]
          if {![$load isInputSignal] || [dict exists $members [$load_inst getName]]} {
            continue
          }
          set owned [expr {$kind eq "flop" && [is_logic $load_inst] ? [feeds_only $load_inst $members $inst] : {}}]
          if {[llength $owned]} {
            lappend hold_logic {*}$owned
          } else {
            set inside 0
          }
        }
      }
      if {!$inside} {
        continue
      }
      foreach logic $hold_logic {
        dict set members [$logic getName] 1
      }
      dict set members [$inst getName] 1
      if {$kind eq "logic"} {
        foreach iterm [$inst getITerms] {
          if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
            set driver [net_driver [$iterm getNet]]
            if {$driver ne ""} {
              lappend queue $driver
            }
          }
        }
      }
    }
  }

  set found {}
  dict for {member -} $members {
    set inst [$block findInst $member]
    if {![$inst isFixed] && ![[$inst getMaster] isBlock]} {
      lappend found $inst
    }
  }
  return $found
}

# fence boxes
# The ring fence is the channel between the bank rows and the blob fence the channel between the blob
# banks, each inside the halos.
proc fence_boxes {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $microns)}]
  set core [$block getCoreArea]
  set even_low [[macro_inst *u_ref_ring?u_even_low?macro] getBBox]
  set even_high [[macro_inst *u_ref_ring?u_even_high?macro] getBBox]
  set odd_low [[macro_inst *u_ref_ring?u_odd_low?macro] getBBox]
  set word_a [[macro_inst *u_blob_table?u_word_a?macro] getBBox]
  set word_b [[macro_inst *u_blob_table?u_word_b?macro] getBBox]
  set ring [list [$core xMin] [expr {[$odd_low yMax] + $halo}] [expr {[$even_high xMax] + $halo}] \
    [expr {[$even_low yMin] - $halo}]]
  set blob [list [expr {[$word_a xMin] - $halo}] [expr {[$word_b yMax] + $halo}] [$core xMax] \
    [expr {[$word_a yMin] - $halo}]]
  return [dict create ring_channel [list [on_sites $ring] {u_ref_ring.*} *u_ref_ring?u_*?macro {u_ref_rx.*}] \
    blob_channel [list [on_sites $blob] {u_blob_table.*} *u_blob_table?u_word_??macro {}]]
}

# A fence edge between two sites would leave the cells beside it half outside.
proc on_sites {box} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set row [lindex [$block getRows] 0]
  set site_width [[$row getSite] getWidth]
  set row_height [[$row getSite] getHeight]
  lassign $box x_min y_min x_max y_max
  set x_min [expr {[$core xMin] + int(ceil(double($x_min - [$core xMin]) / $site_width)) * $site_width}]
  set x_max [expr {[$core xMin] + int(floor(double($x_max - [$core xMin]) / $site_width)) * $site_width}]
  set y_min [expr {[$core yMin] + int(ceil(double($y_min - [$core yMin]) / $row_height)) * $row_height}]
  set y_max [expr {[$core yMin] + int(floor(double($y_max - [$core yMin]) / $row_height)) * $row_height}]
  return [list $x_min $y_min $x_max $y_max]
}

# keep-outs
# The fences and the banks with their halos, where a cell of other logic may not stand.
proc keepout_boxes {fences} {
  set block [ord::get_db_block]
  set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * [$block getDbUnitsPerMicron])}]
  set keepouts {}
  dict for {name fence} $fences {
    lappend keepouts [lindex $fence 0]
  }
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
      set box [$inst getBBox]
      lappend keepouts [list [expr {[$box xMin] - $halo}] [expr {[$box yMin] - $halo}] \
        [expr {[$box xMax] + $halo}] [expr {[$box yMax] + $halo}]]
    }
  }
  return $keepouts
}

proc kept_out {x y keepouts} {
  set core [[ord::get_db_block] getCoreArea]
  if {$x < [$core xMin] || $x >= [$core xMax] || $y < [$core yMin] || $y >= [$core yMax]} {
    return 2
  }
  foreach box $keepouts {
    lassign $box x_min y_min x_max y_max
    if {$x >= $x_min && $x < $x_max && $y >= $y_min && $y < $y_max} {
      return 1
    }
  }
  return 0
}

# The nearest free place, straight out across one of the edges of a box that holds (x, y), in 5 um
# steps. It returns {} when every direction ends at the core's edge.
proc nearest_free {x y box keepouts} {
  set step [expr {5 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  lassign $box x_min y_min x_max y_max
  set best ""
  foreach {dx dy start_x start_y} [list -1 0 [expr {$x_min - $step}] $y 1 0 $x_max $y \
      0 -1 $x [expr {$y_min - $step}] 0 1 $x $y_max] {
    set px $start_x
    set py $start_y
    while {[set state [kept_out $px $py $keepouts]] == 1} {
      set px [expr {$px + $dx * $step}]
      set py [expr {$py + $dy * $step}]
    }
    if {$state == 0} {
      set distance [expr {abs($px - $x) + abs($py - $y)}]
      if {$best eq "" || $distance < [lindex $best 0]} {
        set best [list $distance $px $py]
      }
    }
  }
  return $best
}
