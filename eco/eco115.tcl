# 115 MHz timing ECO round on a routed database

source $::env(SCRIPTS_DIR)/load.tcl
# The tree is built, so the port budgets count from the registers' mean clock arrival.
set ::clock_tree_built 1
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off's parasitics
# The round reads sign-off's extraction of its start database instead of extracting here, because
# extraction in this session would drop the router's patches from the wires before they are written.
foreach {corner parasitics} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO115_SPEF_DIR)/$parasitics.spef
}
# Nets that repair changes are estimated from placement, and every other net keeps its SPEF. Without a
# source the resizer cannot build a buffer tree (RSZ-0075) and falls back to wire load models (EST-0027).
est::set_parasitics_src placement
report_parasitic_annotation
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

proc is_fill {inst} {
  expr {[lsearch -exact $::env(FILL_CELLS) [[$inst getMaster] getName]] >= 0}
}

# Counted as the frozen check counts them, where a cell that is resized and moved counts twice.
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
  set placed [dict size $present]
  set share [expr {double($added + $removed + $resized + $moved) / ($placed - $added + $removed)}]
  utl::info FLW 941 [format "%d added, %d removed, %d resized, %d moved, %.2f%% of %d start cells" \
    $added $removed $resized $moved [expr {100.0 * $share}] [expr {$placed - $added + $removed}]]
  return $share
}

# clock tree
# The tree is frozen: its nets and every cell that drives one stay as they are.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets -quiet [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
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

set before [cell_state]
set nets_before [net_state]
remove_fillers
# The changed nets are routed incrementally from here. Without the global router started, a cell's
# new master stops the session (a crash in its dirty-net callback).
global_route -start_incremental

# moves on failing paths
# A logic cell on a failing path moves to the median of the pins that it connects to, where that
# shortens its nets by more than 20 um in all. Registers stay, so that no clock wire changes.
proc pin_points {inst} {
  set points {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    set others {}
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [$other getAvgXY] found x y
        if {$found} {
          lappend others [list $x $y]
        }
      }
    }
    foreach bterm [$net getBTerms] {
      lassign [$bterm getFirstPinLocation] found x y
      if {$found} {
        lappend others [list $x $y]
      }
    }
    if {[llength $others]} {
      lappend points $others
    }
  }
  return $points
}

proc wire_length {points x y} {
  set length 0
  foreach others $points {
    set xs [list $x]
    set ys [list $y]
    foreach point $others {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
    incr length [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]
      + [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  }
  return $length
}

proc median {values} {
  set values [lsort -integer $values]
  return [lindex $values [expr {[llength $values] / 2}]]
}

set microns [$block getDbUnitsPerMicron]
set failing [dict create]
foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0] {
  set start [get_property $end startpoint]
  foreach pin [[$end path] pins] {
    if {$pin eq $start} {
      break
    }
    if {![$pin is_top_level_port]} {
      dict set failing [sta::sta_to_db_inst [$pin instance]] 1
    }
  }
}
set moved 0
# A sizing round (ECO115_SIZING = 1) keeps every cell where it stands.
if {$::env(ECO115_SIZING)} {
  set failing [dict create]
}
foreach inst [dict keys $failing] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch] || [$inst getPlacementStatus] ne "PLACED"
      || [regexp {^sg13g2_(s?df|dl)} [$master getName]]} {
    continue
  }
  set box [$inst getBBox]
  set center_x [expr {([$box xMin] + [$box xMax]) / 2}]
  set center_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set points [pin_points $inst]
  set xs {}
  set ys {}
  foreach others $points {
    foreach point $others {
      lappend xs [lindex $point 0]
      lappend ys [lindex $point 1]
    }
  }
  if {![llength $xs]} {
    continue
  }
  set target_x [median $xs]
  set target_y [median $ys]
  set gain [expr {[wire_length $points $center_x $center_y] - [wire_length $points $target_x $target_y]}]
  if {$gain > 20 * $microns} {
    lassign [$inst getLocation] x y
    $inst setLocation [expr {$x + $target_x - $center_x}] [expr {$y + $target_y - $center_y}]
    incr moved
  }
}
utl::info FLW 942 "$moved of [dict size $failing] cells on failing paths moved toward their pins."
# The moved cells' nets are routed globally again before repair, which builds its buffer trees from
# the global routes: on stale routes it stopped with RSZ-0074 (a route that reached one of two pins).
global_route -end_incremental
global_route -start_incremental

# repair
# Unchanged nets carry sign-off's own parasitics, so the setup margin only covers the new nets' wires.
# A margin of 0.10 ns left -0.148 ns at sign-off after round 1 and -0.102 ns after round 2, where this
# session read 0 each time, so the margin is 0.25 ns.
repair_design -slew_margin 20 -cap_margin 20

# series buffers on failing paths (flow/scripts/series_buffers.tcl)
source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts series_buffers.tcl]
if {$::env(ECO115_SIZING)} {
  series_buffers 0.10 1
  report_tns
  report_wns
}

# weak drivers of failing paths (flow/scripts/eco_final.tcl), where the round asks for it (ECO115_WEAK = 1)
if {$::env(ECO115_WEAK)} {
  source [file join [file dirname [file dirname [file normalize [info script]]]] flow scripts eco_final.tcl]
  mend_weak_stages
  report_tns
  report_wns
}

# A sizing round resizes cells on failing paths and adds none: the buffers that the resizer strings in by estimate
# lost more than they gained once routed (round 1 of the one-go build: -0.123 ns before, -0.809 ns after, with five
# rebuffer chains of 46 cells), while a resized cell keeps its wires. Its margin covers only the resized cells' own
# nets, which the session estimates from placement.
if {$::env(ECO115_SIZING)} {
  repair_timing -setup -setup_margin 0.10 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_gate_cloning \
    -skip_buffer_removal -verbose
} else {
# Pin swaps are left out, because sign-off's rtl check then loses the partners of merged registers.
# Buffer removal is left out too: with the global router working incrementally, a removed buffer left the joined
# net's route short of a pin and stopped the session (GRT-0703 in 2.0's first round, in the sizing-only retry as
# well, and in the closure's tree round when its delay cells were removed). Should repair stop all the same, it
# goes on by sizing alone.
if {[catch {repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_pin_swap -skip_buffer_removal -verbose} message]} {
  utl::warn FLW 945 "Setup repair stopped ($message); sizing only from here."
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_pin_swap -sequence sizeup -verbose
}
}

# rebuffer chains
# Round 2 on 6bae2a0 ended with 41 new buffers in a row, each driving only the next, on one labeler
# path (sign-off read -1.062 ns there where this session read the path as met). Where the round asks
# for it (ECO115_REMOVE_CHAINS = 1), every run of three or more rebuffer cells of that kind is
# removed (the proc counts the cells that are not in 'before'; given an empty list, every rebuffer
# cell of the database), and the resizer repairs the paths again by sizing and cloning, without new
# buffers. Round 1 keeps its chains (4 chains of 29 cells, longest 10, on the closure database):
# with them removed, round 2's resizer stopped at once on the round-1 database (RSZ-0074, a global
# route of a round-1 buffer's net that reached one of its two loads), also after a full global
# route and with that net set dont_touch (runs/eco.rst).
proc rebuffer_chains {before} {
  set block [ord::get_db_block]
  set new [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[string match rebuffer* $name] && ![dict exists $before $name]
        && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      dict set new $name $inst
    }
  }
  set next [dict create]
  set has_previous [dict create]
  dict for {name inst} $new {
    set loads {}
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal] || [$iterm getNet] eq "NULL"} {
        continue
      }
      set net [$iterm getNet]
      if {[llength [$net getBTerms]]} {
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lappend loads [[$load getInst] getName]
        }
      }
    }
    if {[llength $loads] == 1 && [dict exists $new [lindex $loads 0]]} {
      dict set next $name [lindex $loads 0]
      dict set has_previous [lindex $loads 0] 1
    }
  }
  set chains {}
  dict for {name inst} $new {
    if {[dict exists $has_previous $name]} {
      continue
    }
    set chain [list $name]
    while {[dict exists $next [lindex $chain end]]} {
      lappend chain [dict get $next [lindex $chain end]]
    }
    if {[llength $chain] >= 3} {
      lappend chains $chain
    }
  }
  return $chains
}

# Every rebuffer chain of the database counts, those of the rounds before included: with only the round's own,
# round 2 left round 1's chains in place, and about 25 of their cells stood in series on the worst path (-0.728 ns
# at sign-off; with all chains removed, -0.543 ns by the slack check).
set chains [rebuffer_chains {}]
set names [concat {*}$chains]
utl::info FLW 944 "[llength $chains] rebuffer chains of [llength $names] cells, longest\
  [tcl::mathfunc::max 0 {*}[lmap chain $chains {llength $chain}]]."
# remove_buffers with no argument would strip every buffer, the clock tree's too.
if {$::env(ECO115_REMOVE_CHAINS) && [llength $names]} {
  global_route -end_incremental
  remove_buffers {*}$names
  global_route -start_incremental
  repair_timing -setup -setup_margin 0.25 -repair_tns 100 -skip_pin_swap -skip_buffering -skip_buffer_removal -verbose
  set left [concat {*}[rebuffer_chains {}]]
  if {[llength $left]} {
    error "[llength $left] cells still stand in rebuffer chains"
  }
}
# Hold keeps the closure ECO's margin, which left 0.057 ns at sign-off's fast corner. A sizing round repairs
# only what its own resizing broke: the closure database holds +0.078 ns at sign-off's fast corner, and a margin
# of 0.15 ns would string delay cells into every path under it.
repair_timing -hold -hold_margin [expr {$::env(ECO115_SIZING) ? 0.05 : 0.15}] -setup_margin 0.0 -verbose
report_tns
report_wns
report_worst_slack -min

# release the tree
foreach net [$block getNets] {
  if {[$net isDoNotTouch]} {
    $net setDoNotTouch 0
  }
}
foreach inst [$block getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
  }
}

# change budget
# The revision may touch at most 4% of the start database's cells over all rounds, so a round that
# alone takes more stops before routing.
if {[changes $before] > 0.04} {
  error "the round changes more than 4% of the start cells"
}

# legalization
# Only new, resized and moved cells may move.
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [$inst getPlacementStatus] eq "PLACED"
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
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
changes $before

# rerouting
# Every net on a new, resized or moved cell is routed again, every net whose pins changed (a removed
# buffer joins its two nets), and every net with a non-default rule, since the router left such nets
# half routed when it kept their wires. The other wires stay.
set rerouted [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rerouted [$net getName] $net
  }
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [dict get $before $name] eq [list [[$inst getMaster] getName] {*}[$inst getLocation]]} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set rerouted [$net getName] $net
    }
  }
}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set rerouted $name $net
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
detailed_route -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -verbose 1

# antennas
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
