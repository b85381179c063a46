# Closure ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics
# Repair must see the routed wires. Nets that run round a row of SRAMs were placed as short ones and
# reached 360 fF and a 4.7 ns slew once routed, which neither the placement nor the global-route
# estimate showed.
define_process_corner -ext_model_index 0 X
proc extract {name} {
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $::env(RESULTS_DIR)/$name.spef
  read_spef $::env(RESULTS_DIR)/$name.spef
  report_tns
  report_wns
  report_worst_slack -min
  report_check_types -max_slew -max_capacitance -max_fanout -violators
}

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

proc violations {} {
  set count [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]
    + [sta::max_fanout_violation_count]}]
  if {[sta::worst_slack_cmd max] < 0 || [sta::worst_slack_cmd min] < 0} {
    incr count
  }
  return $count
}


# clock sinks behind a macro
# A leaf net of the tree can reach a register on the far side of an SRAM, and its wire then runs
# round the macro (265 ps of clock slew at typical, against 150). Such a register moves to the nearest
# leaf buffer of its own branch that drives fewer than 8 loads. The bar is 0.16 ns at the slow corner
# with nominal parasitics, to stay clear of the 150 ps that sign-off allows at typical.
# A leaf buffer over the fanout limit of 8 hands its farthest register on the same way.
proc branch_root {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      return [expr {$driver eq "" ? "port" : [$driver getName]}]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      } elseif {[string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      lappend leaves [list $driver [branch_root $net]]
    }
  }
  return $leaves
}

proc move_sink {iterm leaves reason} {
  set net [$iterm getNet]
  set root [branch_root $net]
  lassign [[$iterm getInst] getLocation] x y
  set best ""
  foreach entry $leaves {
    lassign $entry buffer buffer_root
    set output [[$buffer findITerm X] getNet]
    if {$buffer_root ne $root || $output eq $net || [llength [$output getITerms]] > 8} {
      continue
    }
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $output
      set best_distance $distance
    }
  }
  set name "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  if {$best eq ""} {
    utl::warn FLW 931 "No other leaf buffer for $name ($reason)."
    return 0
  }
  utl::info FLW 932 "Clock sink $name ($reason) moves from [$net getName] to [$best getName]."
  $iterm disconnect
  $iterm connect $best
  return 1
}

proc fix_clock_sinks {} {
  set leaves [leaf_buffers]
  set moved 0
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew >= 0.16} {
      incr moved [move_sink [sta::sta_to_db_pin $pin] $leaves [format "slew %.3f ns" $slew]]
    }
  }
  foreach entry $leaves {
    set buffer [lindex $entry 0]
    set net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    while {[llength [$net getITerms]] > 9} {
      set farthest ""
      foreach iterm [$net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        lassign [[$iterm getInst] getLocation] x y
        set distance [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]
        if {$farthest eq "" || $distance > $farthest_distance} {
          set farthest $iterm
          set farthest_distance $distance
        }
      }
      if {![move_sink $farthest $leaves "fanout over 8"]} {
        break
      }
      incr moved
    }
  }
  utl::info FLW 933 "$moved clock sinks moved to another leaf buffer."
}

# repair rounds
# The slow corner's extraction has 12% more capacitance than the nominal rules, hence the margins.
# Rerouted nets can find detours of their own, so a second round repairs what the first left.
proc repair_round {round} {
  set block [ord::get_db_block]
  set before [cell_state]
  global_route -start_incremental
  fix_clock_sinks
  repair_design -slew_margin 20 -cap_margin 20
  repair_timing -setup -setup_margin 0.15 -repair_tns 100 -verbose
  repair_timing -hold -hold_margin 0.08 -setup_margin 0.0 -verbose

  # Only new and resized cells may move.
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
        && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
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

  # The detailed router cannot take routed wires back in: it stops on wires at block pins and SRAM pins
  # that it reads as diagonal (DRT-1010), and with only the changed nets stripped it starts from
  # 380,000 violations and makes no progress. So every signal and clock net is routed again in the
  # new guides.
  set rerouted [dict create]
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
  dict for {name net} $rerouted {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  utl::info FLW 934 "Round $round: [dict size $rerouted] nets routed again."
  global_route -end_incremental
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  set antenna_rounds 0
  while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
    repair_antennas
    detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
    incr antenna_rounds
  }
}

# rounds
# Extraction drops the router's patches (Min_Area on Metal2 to Metal4 at sign-off), so each round writes
# the database before it extracts, and a later round routes every net again anyway.
extract 5_eco_round0
remove_fillers
set last_round 2
for {set round 1} {$round <= $last_round} {incr round} {
  repair_round $round
  filler_placement $::env(FILL_CELLS)
  global_connect
  check_placement -verbose
  orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
  orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
  if {$round == $last_round} {
    break
  }
  extract 5_eco_round$round
  set left [violations]
  utl::info FLW 935 "After round $round: $left slew, capacitance, fanout or slack misses."
  if {$left == 0} {
    break
  }
  remove_fillers
}
