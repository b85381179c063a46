# Shared steps of the 1.1 ECO stages: the start state, the change count, and legalization, rerouting of the
# changed nets, antennas and fill at the end

# state of the start database
proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}

proc is_fill {inst} {
  expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

proc changes {before} {
  set block [ord::get_db_block]
  set added 0
  set resized 0
  set moved 0
  set present [dict create]
  foreach inst [$block getInsts] {
    if {[is_fill $inst] || [[$inst getMaster] isBlock]} {
      continue
    }
    set name [$inst getName]
    dict set present $name 1
    if {![dict exists $before $name]} {
      incr added
      continue
    }
    lassign [dict get $before $name] master x y
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {[list $x $y] ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  dict for {name state} $before {
    if {![dict exists $present $name] && [lsearch -exact $::env(FILL_CELLS) [lindex $state 0]] < 0
        && [$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  set start [expr {[dict size $present] - $added + $removed}]
  set share [expr {double($added + $removed + $resized + $moved) / $start}]
  utl::info FLW 941 [format "%d added, %d removed, %d resized, %d moved, %.2f%% of %d start cells" \
    $added $removed $resized $moved [expr {100.0 * $share}] $start]
  return $share
}

# Only new and resized cells move. Nets whose pins changed are routed again, new nets included, and so
# is every net with a non-default rule (the clock tree's): kept, their wires came out half routed.
proc begin_stage {} {
  set ::before [cell_state]
  set ::nets_before [net_state]
  remove_fillers
  global_route -start_incremental
}

proc finish_stage {budget} {
  set block [ord::get_db_block]
  if {[changes $::before] > $budget} {
    error "the stage changes more than [expr {100.0 * $budget}]% of the start cells"
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $::before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [dict get $::before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "LOCKED" && ![[$inst getMaster] isBlock]} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement -verbose
  global_connect
  changes $::before

  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name pins} [net_state] {
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      set net [$block findNet $name]
      if {[$net getSigType] ni {POWER GROUND}} {
        dict set rerouted $name $net
      }
    }
  }
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $::before $name]
        || [dict get $::before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set rerouted [$net getName] $net
      }
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 943 "[dict size $rerouted] nets routed again."
  global_route -end_incremental
  # The router's guide updates are kept, since the next stage's resizer builds its trees from them: with the
  # old guides it stopped on a rerouted net (RSZ-0074, a route that reached one of two pins).
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -save_guide_updates -verbose 1

  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -save_guide_updates -verbose 1
    incr antenna_rounds
  }

  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  changes $::before

  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
}
