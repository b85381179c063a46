# Closure ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# extracted parasitics
# Repair must see the routed wires. Nets that run round a row of SRAMs were placed as short ones and
# reached 360 fF and a 4.7 ns slew once routed, which neither the placement nor the global-route
# estimate showed. The parasitics come from eco_extract.tcl.
read_spef $::env(RESULTS_DIR)/5_eco_in.spef
report_tns
report_wns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -violators

proc cell_state {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  }
  return $state
}

# clock sinks behind a macro
# A leaf net of the tree can reach a register on the far side of an SRAM, and its wire then runs
# round the macro (265 ps of clock slew at typical, against 150). Such a register moves to the nearest
# leaf buffer of its own branch that drives fewer than 8 loads. The bar is 0.16 ns at the slow corner
# with nominal parasitics, to stay clear of the 150 ps that sign-off allows at typical.
# A leaf buffer over the fanout limit of 8 hands its farthest register on the same way. Clock gates
# stay where the trunk put them: moving one made its whole branch 0.9 ns late.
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
  lappend ::rehung $net $best
  return 1
}

set ::rehung {}
proc fix_clock_sinks {} {
  set leaves [leaf_buffers]
  set moved 0
  foreach pin [get_pins -hierarchical */CLK] {
    if {![string match sg13g2_sdf* [get_property [get_cells -of_objects $pin] ref_name]]} {
      continue
    }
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

# repair
# The slow corner's extraction has 12% more capacitance than the nominal rules, hence the margins.
set before [cell_state]
remove_fillers
global_route -start_incremental
fix_clock_sinks
repair_design -slew_margin 20 -cap_margin 20

# long nets
# The resizer's own wire estimate does not see a net that runs round a bank, so a strong buffer goes
# beside the driver of every net whose extracted slew at a load is past two thirds of its limit.
set long_nets [dict create]
foreach pin [get_pins -hierarchical */*] {
  if {[get_property $pin direction] ne "input"} {
    continue
  }
  set slew [get_property $pin slew_max]
  set iterm [sta::sta_to_db_pin $pin]
  set net [$iterm getNet]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
    continue
  }
  set limit [expr {[[[$iterm getInst] getMaster] isBlock] ? 0.476 : 2.507}]
  if {$slew > 0.67 * $limit} {
    dict set long_nets [$net getName] [list $net [get_nets -of_objects $pin]]
  }
}
set inserted 0
dict for {name nets} $long_nets {
  lassign $nets net sta_net
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq ""} {
    continue
  }
  lassign [$driver getAvgXY] - x y
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  # The loads move to the new net, so the driver keeps its net and a register keeps its output's name.
  insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins -of_objects $sta_net -filter "direction == input"] \
    -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
    -buffer_name eco_long_$inserted -net_name eco_long_net_$inserted
  incr inserted
}
utl::info FLW 936 "$inserted long nets buffered at their drivers."

# Sign-off's slow corner has 12% more capacitance than the nominal extraction here, and its fast
# corner read hold 0.10 ns below this session's figure on the scan paths, hence the margins.
repair_timing -setup -setup_margin 0.35 -repair_tns 100 -skip_pin_swap -verbose
repair_timing -hold -hold_margin 0.15 -setup_margin 0.0 -verbose

# legalization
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

# rerouting
# Every net on a new, resized or moved cell, every clock net that a register left or joined, and every
# net with a non-default rule is routed again. The router left 43 trunk nets open when it kept their
# wires. The other wires stay as they are.
set rerouted [dict create]
foreach net $::rehung {
  dict set rerouted [$net getName] $net
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rerouted [$net getName] $net
  }
}

# Sign-off's LVS of the routed base found these two nets shorted beside the pins of _117434_, while the
# router's own check and DRC were clean. Routed again, they passed.
foreach name {_036895_ _036897_} {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "no net $name to route again"
  }
  dict set rerouted $name $net
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set state [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $state} {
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
utl::info FLW 934 "[dict size $rerouted] nets routed again."
global_route -end_incremental
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1
  incr antenna_rounds
}

# fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement -verbose

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
