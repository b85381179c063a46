# Closure ECO on the routed database

source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]

# sign-off's parasitics
# Repair must see the routed wires. Nets that run round a row of SRAMs were placed as short ones and
# reached 360 fF and a 4.7 ns slew once routed, which neither the placement nor the global-route
# estimate showed. The ECO reads sign-off's own extraction of the routed base at each corner, since an
# extraction in this session had no via resistance and the nominal capacitance, and read the window
# cut's worst path 0.4 ns better than sign-off did.
foreach {corner parasitics} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(ECO_SPEF_DIR)/$parasitics.spef
}
# Where a round buffers (ECO_REBUFFER = 1), the nets that repair changes are estimated from placement. Without a
# source the resizer builds no buffer tree (RSZ-0075 on every driver of the failing paths) and falls back to wire
# load models (EST-0027).
if {[info exists ::env(ECO_REBUFFER)] && $::env(ECO_REBUFFER)} {
  est::set_parasitics_src placement
}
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

# clock sinks behind a macro
# A leaf net of the tree can reach a register on the far side of an SRAM, and its wire then runs
# round the macro (228 ps of clock slew at typical at sign-off, against 150). The bar is 0.14 ns at
# the slow corner, where the same pins read 1.2 times their typical slew. A register is on the far
# side when the box between it and its leaf buffer overlaps a macro.
# - A leaf buffer whose registers all lie on the far side moves to their centre. Its input net then
#   takes the long wire, where the limit is the cell's 2.5 ns, and the registers' arrival stays.
# - A far register of a leaf that also drives near ones moves to a leaf buffer of the same branch on
#   its side (the same clock gate, or the free tree), with fewer than 8 loads and an arrival within
#   0.25 ns, so that skew stays within the tree's spread.
# - Failing that, the far registers of that leaf get a buffer of their own at their centre.
# Clock gates stay where the trunk put them: moving one made its whole branch 0.9 ns late.
set ::macro_boxes {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    set box [$inst getBBox]
    lappend ::macro_boxes [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
  }
}

proc across_macro {x0 y0 x1 y1} {
  set low_x [expr {min($x0, $x1)}]
  set high_x [expr {max($x0, $x1)}]
  set low_y [expr {min($y0, $y1)}]
  set high_y [expr {max($y0, $y1)}]
  foreach box $::macro_boxes {
    lassign $box x_min y_min x_max y_max
    if {$low_x < $x_max && $high_x > $x_min && $low_y < $y_max && $high_y > $y_min} {
      return 1
    }
  }
  return 0
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# the clock gate above a net, or "free" for the ungated tree; buffers and delay pads are passed
proc branch_root {net} {
  while {1} {
    set driver [net_driver $net]
    if {$driver eq ""} {
      return free
    }
    if {![regexp {^sg13g2_(buf|dlygate)} [[$driver getMaster] getName]]} {
      return [$driver getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}

proc is_register {iterm} {
  string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]
}

proc leaf_buffers {} {
  set leaves {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver [net_driver $net]
    set registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [is_register $iterm]} {
        incr registers
      }
    }
    if {$driver ne "" && $registers > 0 && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      lappend leaves [list $driver [branch_root $net] [get_property [get_pins [$driver getName]/X] arrival_max_rise]]
    }
  }
  return $leaves
}

proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]
}

# registers in groups with no macro between any of them and the group's first, within 200 um of it
proc side_groups {iterms} {
  set reach [expr {200 * [[ord::get_db_block] getDbUnitsPerMicron]}]
  set groups {}
  foreach iterm $iterms {
    lassign [[$iterm getInst] getLocation] x y
    set joined 0
    for {set index 0} {$index < [llength $groups]} {incr index} {
      set group [lindex $groups $index]
      lassign [[[lindex $group 0] getInst] getLocation] first_x first_y
      if {![across_macro $first_x $first_y $x $y] && abs($first_x - $x) + abs($first_y - $y) < $reach} {
        lset groups $index [linsert $group end $iterm]
        set joined 1
        break
      }
    }
    if {!$joined} {
      lappend groups [list $iterm]
    }
  }
  return $groups
}

# an instance by its sign-off name, whose brackets the database escapes
proc block_inst {name} {
  set inst [[ord::get_db_block] findInst $name]
  if {$inst eq "NULL"} {
    set inst [[ord::get_db_block] findInst [string map {[ \\[ ] \\]} $name]]
  }
  if {$inst eq "NULL"} {
    error "no instance $name"
  }
  return $inst
}

proc sink_name {iterm} {
  return "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
}

set ::rehung {}
proc fix_clock_sinks {} {
  set block [ord::get_db_block]
  # far registers over the bar, by leaf buffer
  set far [dict create]
  foreach pin [get_pins -hierarchical */CLK] {
    set iterm [sta::sta_to_db_pin $pin]
    if {![is_register $iterm] || [get_property $pin slew_max] < 0.14} {
      continue
    }
    set net [$iterm getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_buf* [[$driver getMaster] getName]]} {
      utl::warn FLW 931 "Clock sink [sink_name $iterm] over the bar has no leaf buffer."
      continue
    }
    dict set far [$driver getName] 1
  }
  set leaves [leaf_buffers]
  set moved_leaves 0
  set rehung 0
  set added 0
  dict for {name -} $far {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    set far_sinks {}
    set near_registers 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {[across_macro $buffer_x $buffer_y $x $y]} {
        if {[is_register $iterm]} {
          lappend far_sinks $iterm
        }
      } elseif {[is_register $iterm]} {
        incr near_registers
      }
    }
    if {![llength $far_sinks]} {
      utl::warn FLW 935 "Leaf $name has no register across a macro; its slew has another cause."
      continue
    }
    if {$near_registers == 0 && [llength [side_groups $far_sinks]] == 1} {
      lassign [centre $far_sinks] x y
      $buffer setLocation $x $y
      # the tree's dummy loads go along, so that the moved leaf keeps no long wire
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && ![is_register $iterm]} {
          [$iterm getInst] setLocation $x $y
        }
      }
      utl::info FLW 932 "Leaf buffer $name moves to its [llength $far_sinks] registers across a macro."
      lappend ::rehung $net [[$buffer findITerm A] getNet]
      incr moved_leaves
    }
  }
  # leaves as they now stand, with their arrival from before the moves
  set places [dict create]
  foreach entry $leaves {
    lassign $entry buffer root arrival
    dict set places [$buffer getName] [list $buffer $root $arrival {*}[$buffer getLocation]]
  }
  dict for {name -} $far {
    set buffer [$block findInst $name]
    set net [[$buffer findITerm X] getNet]
    lassign [$buffer getLocation] buffer_x buffer_y
    lassign [dict get $places $name] - root arrival
    set stranded {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal] || ![is_register $iterm]} {
        continue
      }
      lassign [[$iterm getInst] getLocation] x y
      if {![across_macro $buffer_x $buffer_y $x $y]} {
        continue
      }
      set best ""
      dict for {other place} $places {
        lassign $place other_buffer other_root other_arrival other_x other_y
        set other_net [[$other_buffer findITerm X] getNet]
        if {$other eq $name || $other_root ne $root || abs($other_arrival - $arrival) > 0.25
            || [llength [$other_net getITerms]] > 8 || [across_macro $other_x $other_y $x $y]} {
          continue
        }
        set distance [expr {abs($other_x - $x) + abs($other_y - $y)}]
        if {$distance < 250 * [$block getDbUnitsPerMicron] && ($best eq "" || $distance < $best_distance)} {
          set best $other_net
          set best_distance $distance
        }
      }
      if {$best eq ""} {
        lappend stranded $iterm
        continue
      }
      utl::info FLW 932 "Clock sink [sink_name $iterm] moves from [$net getName] to [$best getName]."
      $iterm disconnect
      $iterm connect $best
      lappend ::rehung $net $best
      incr rehung
    }
    # far registers on different sides of a macro get a leaf buffer for each side
    foreach group [side_groups $stranded] {
      lassign [centre $group] x y
      set microns [$block getDbUnitsPerMicron]
      set pins {}
      foreach iterm $group {
        lappend pins [get_pins [sink_name $iterm]]
      }
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins $pins \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name eco_clock_$added -net_name eco_clock_net_$added
      # insert_buffer may append a number to the net name it is given, so the net is taken from a load
      set new_net [[lindex $group 0] getNet]
      $new_net setSigType CLOCK
      utl::info FLW 932 "[llength $group] far registers of $name get a leaf buffer of their own."
      lappend ::rehung $net $new_net
      incr added
    }
  }
  utl::info FLW 933 "$moved_leaves leaf buffers moved, $rehung registers moved to another leaf, $added leaf buffers added."
}

# clock gates across a macro
# A gate placed on the far side of an SRAM from the buffer below it drives the wire round the macro itself
# (blob_table's capture gate in 2.0: 296 fF, 1.86 ns of slew and its branch 1.8 ns late at the slow corner). That
# buffer moves beside the gate as a buf_16, so that a clock buffer drives the long wire.
proc fix_gate_outputs {} {
  set block [ord::get_db_block]
  set strong [[ord::get_db] findMaster sg13g2_buf_16]
  set moved 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [$gate getLocation] gate_x gate_y
    set net [[$gate findITerm GCLK] getNet]
    foreach iterm [$net getITerms] {
      set load [$iterm getInst]
      if {![$iterm isInputSignal] || ![string match sg13g2_buf* [[$load getMaster] getName]]} {
        continue
      }
      lassign [$load getLocation] x y
      if {![across_macro $gate_x $gate_y $x $y]} {
        continue
      }
      $load setLocation $gate_x $gate_y
      $load swapMaster $strong
      utl::info FLW 939 "[$load getName] moves beside [$gate getName] across a macro, as sg13g2_buf_16."
      incr moved
    }
  }
  utl::info FLW 939 "$moved buffers below clock gates moved."
}

# SRAM read data
# A read-data pin of an SRAM whose net, as extracted, comes within 85% of its 64 fF limit gets a
# buffer at the pin, so that the pin drives only a stub whatever the route of the net beyond.
proc buffer_macro_outputs {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set count 0
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {![$iterm isOutputSignal] || $net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
        continue
      }
      set pin [get_pins [sink_name $iterm]]
      set cap [[get_nets -of_objects $pin] capacitance [sta::cmd_scene] max]
      if {$cap < 0.85 * 64e-15} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      insert_buffer -buffer_cell sg13g2_buf_4 \
        -load_pins [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == input"] \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name eco_read_$count -net_name eco_read_net_$count
      utl::info FLW 937 [format "%s drove %.1f fF; buffered at the pin." [sink_name $iterm] [expr {$cap * 1e15}]]
      incr count
    }
  }
  utl::info FLW 938 "$count SRAM output pins buffered."
}

# repair
# Unchanged nets carry sign-off's parasitics; new and changed nets are estimated from placement and
# routed afterwards, and the margins are for them.
set before [cell_state]
# Pins of every net, so that a net whose pins change is routed again whatever changed it.
proc net_state {} {
  set state [dict create]
  foreach net [[ord::get_db_block] getNets] {
    dict set state [$net getName] [lsort [lmap iterm [$net getITerms] {
      list [[$iterm getInst] getName] [[$iterm getMTerm] getName]
    }]]
  }
  return $state
}
set nets_before [net_state]
remove_fillers

# new buffers
# A net that repair makes is estimated from placement until it is routed, and some of them then run round a bank:
# a buf_1 that repair put on a select tree drove 163 fF once routed (0.84 ns). New and resized buffers are buf_4 or
# stronger.
set_dont_use {sg13g2_buf_1 sg13g2_buf_2}
global_route -start_incremental
fix_gate_outputs
fix_clock_sinks
buffer_macro_outputs

# tree round
# ECO_TREE is 0 in the rounds that build the closure up to its fourth, 1 in the tree round (eco_tree.tcl), 2
# in the rounds after it, which add no delay cell to the tree, and 3 in the final round (eco_final.tcl).
if {![info exists ::env(ECO_TREE)] || $::env(ECO_TREE) ni {0 1 2 3}} {
  error "ECO_TREE must be 0, 1, 2 or 3"
}
if {$::env(ECO_TREE) > 0} {
  source [file join [file dirname [info script]] eco_tree.tcl]
}
if {$::env(ECO_TREE) == 1} {
  tree_round
}
if {$::env(ECO_TREE) == 2} {
  tree_trim
}
# In the final round repair takes no delay cell as a buffer, and hold repair takes them again.
if {$::env(ECO_TREE) == 3} {
  source [file join [file dirname [info script]] eco_final.tcl]
  final_round
  set_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
}

if {$::env(ECO_TREE) == 0} {
  # useful skew for the labeler's write registers
  # u_write_gate's branch captures blob_write_data 0.3 ns before commit_end, which launches the labeler's deepest
  # path (about 8 ns of logic), and after the first rounds 29 of those registers still missed setup by up to 0.42 ns at
  # sign-off's slow corner, while every path that they launch had 2.7 ns to spare. A delay cell ahead of the gate's
  # clock pin takes the branch about 0.3 ns later there, and hold repair below covers the paths into the branch. The
  # branch ends two scan chains, whose last registers must stay within 0.5 ns of the mean arrival at the ports: a cell
  # of 0.6 ns (dlygate4sd3) put them 0.59 ns after it.
  set skew_cell [[ord::get_db] findMaster sg13g2_dlygate4sd2_1]
  set write_clock [get_pins u_labeler.u_write_gate.gate_cell/CLK]
  set write_driver [net_driver [[sta::sta_to_db_pin $write_clock] getNet]]
  if {[string match eco_skew* [$write_driver getName]]} {
    if {[$write_driver getMaster] ne $skew_cell} {
      $write_driver swapMaster $skew_cell
      utl::info FLW 940 "[$write_driver getName] becomes [$skew_cell getName]."
    }
  } else {
    lassign [[block_inst u_labeler.u_write_gate.gate_cell] getLocation] x y
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell [$skew_cell getName] -load_pins $write_clock \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name eco_skew_write -net_name eco_skew_write_net
    set skew_net [[sta::sta_to_db_pin $write_clock] getNet]
    $skew_net setSigType CLOCK
    lappend ::rehung $skew_net
    utl::info FLW 940 "u_write_gate's clock delayed by [[net_driver $skew_net] getName]."
  }

  # Two registers of that branch end scan chains and count as port registers, whose arrival sign-off holds within
  # 0.5 ns of the mean at the ports, so the branch as a whole gets no more than 0.3 ns. After that 11 write registers
  # still missed setup by up to 0.13 ns, so every leaf of the branch without a port register gets a further delay
  # cell at its input.
  set leaf_cell sg13g2_dlygate4sd1_1
  proc reaches_port {iterm direction {depth 0}} {
    set net [$iterm getNet]
    if {$net eq "NULL" || $depth > 3} {
      return 0
    }
    if {[llength [$net getBTerms]]} {
      return 1
    }
    foreach other [$net getITerms] {
      set inst [$other getInst]
      if {![string match sg13g2_buf* [[$inst getMaster] getName]]} {
        continue
      }
      if {$direction eq "out" && [$other isInputSignal] && [reaches_port [$inst findITerm X] out [expr {$depth + 1}]]} {
        return 1
      }
      if {$direction eq "in" && [$other isOutputSignal] && [reaches_port [$inst findITerm A] in [expr {$depth + 1}]]} {
        return 1
      }
    }
    return 0
  }
  set leaves {}
  set queue [list [[block_inst u_labeler.u_write_gate.gate_cell] findITerm GCLK]]
  while {[llength $queue]} {
    set queue [lassign $queue driver_pin]
    foreach iterm [[$driver_pin getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set load [$iterm getInst]
      if {[string match sg13g2_buf* [[$load getMaster] getName]] || [string match eco_leaf* [$load getName]]} {
        lappend queue [$load findITerm X]
      } elseif {[is_register $iterm]} {
        dict lappend leaves [[$driver_pin getInst] getName] $load
      }
    }
  }
  set delayed 0
  dict for {leaf registers} $leaves {
    set leaf_inst [$block findInst $leaf]
    if {[string match eco_leaf* $leaf] || [string match eco_leaf* [[net_driver [[$leaf_inst findITerm A] getNet]] getName]]} {
      continue
    }
    set port_register ""
    foreach register $registers {
      if {[reaches_port [$register findITerm Q] out] || [reaches_port [$register findITerm SCD] in]} {
        set port_register [$register getName]
      }
    }
    if {$port_register ne ""} {
      utl::info FLW 940 "Leaf $leaf keeps its clock, since $port_register is a port register."
      continue
    }
    lassign [$leaf_inst getLocation] x y
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell $leaf_cell -load_pins [get_pins [$leaf_inst getName]/A] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name eco_leaf_skew -net_name eco_leaf_skew_net
    set leaf_net [[$leaf_inst findITerm A] getNet]
    $leaf_net setSigType CLOCK
    lappend ::rehung $leaf_net
    incr delayed
  }
  utl::info FLW 940 "$delayed leaves of u_write_gate delayed by $leaf_cell."

  # useful skew at leaves
  # A register within 0.03 ns of missing setup or missing it by less than 0.1 ns, on a leaf whose registers all launch
  # with 0.5 ns to spare and hold with 0.1 ns, gets its leaf later by a delay cell. Four slot_blob registers of the labeler stayed 0.02 to
  # 0.04 ns short through five rounds of repair, on leaves whose registers launch with 1.88 ns or more to spare.
  # The endpoints are listed first, since a path found before an edit is stale after it.
  set skewed 0
  set near_misses {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100 -endpoint_path_count 1 -slack_max 0.03] {
    lappend near_misses [list [sta::sta_to_db_pin [get_property $path endpoint]] [get_property $path slack]]
  }
  foreach near_miss $near_misses {
    lassign $near_miss endpoint slack
    if {$slack < -0.1 || $endpoint eq "NULL" || ![is_register $endpoint]} {
      continue
    }
    set leaf_net [[[$endpoint getInst] findITerm CLK] getNet]
    set leaf_inst [net_driver $leaf_net]
    if {$leaf_inst eq "" || ![string match sg13g2_buf* [[$leaf_inst getMaster] getName]]
        || [string match eco_leaf* [[net_driver [[$leaf_inst findITerm A] getNet]] getName]]} {
      continue
    }
    set fit 1
    foreach iterm [$leaf_net getITerms] {
      if {![$iterm isInputSignal] || ![is_register $iterm]} {
        continue
      }
      set register [$iterm getInst]
      set name [$register getName]
      if {[reaches_port [$register findITerm Q] out] || [reaches_port [$register findITerm SCD] in]
          || [get_property [get_pins $name/Q] slack_max] < 0.5
          || [get_property [get_pins $name/D] slack_min] < 0.1 || [get_property [get_pins $name/SCD] slack_min] < 0.1} {
        set fit 0
      }
    }
    if {!$fit} {
      utl::info FLW 942 "[[$endpoint getInst] getName] has [format %.3f $slack] ns of setup slack, and its leaf cannot wait."
      continue
    }
    lassign [$leaf_inst getLocation] x y
    set microns [$block getDbUnitsPerMicron]
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$leaf_inst getName]/A] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name eco_leaf_skew -net_name eco_leaf_skew_net
    set delayed_net [[$leaf_inst findITerm A] getNet]
    $delayed_net setSigType CLOCK
    lappend ::rehung $delayed_net
    utl::info FLW 942 "Leaf [$leaf_inst getName] delayed for [[$endpoint getInst] getName], at [format %.3f $slack] ns of setup slack."
    incr skewed
  }
  utl::info FLW 942 "$skewed leaves delayed for setup."
}

# reset inputs in shift mode
# Shift mode times hold from rst_n and ctl_rst_n into their synchronizers' first stages against the mean clock
# arrival, which the flow constraints leave out, since both are asynchronous in function. In 2.0 the first stages
# are clocked 0.34 ns after that mean and rst_n missed hold by 3 ps at sign-off, so each first stage gets a delay
# cell at its D pin.
foreach stage {u_clk_rst.u_core_reset_sync.first_stage$_DFF_P_ u_clk_rst.u_control_reset_sync.first_stage$_DFF_P_} {
  set data [get_pins $stage/D]
  if {[string match eco_reset* [[net_driver [[sta::sta_to_db_pin $data] getNet]] getName]]} {
    continue
  }
  lassign [[block_inst $stage] getLocation] x y
  set microns [$block getDbUnitsPerMicron]
  insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins $data \
    -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
    -buffer_name eco_reset_hold -net_name eco_reset_hold_net
  utl::info FLW 940 "$stage/D delayed for hold in shift mode."
}

# test_mode
# The constant on test_mode hides its net from repair, and in 2.0 it reaches 139 gates and their antenna diodes
# (582 pins, 9.8 ns of slew at sign-off's slow corner), so repair sees that net without the constant.
unset_case_analysis [get_ports test_mode]
repair_design -slew_margin 20 -cap_margin 20
set_case_analysis 0 [get_ports test_mode]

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

# The margins cover the nets that repair makes or changes, whose wires are estimated until they are
# routed. Hold keeps 0.15 ns, which left 0.041 ns at sign-off's fast corner in the run before.
# Rebuffering follows a net's global route, and stopped on a net that the steps above had changed and not yet routed
# (RSZ-0074 in the fifth round of 2.0), so those nets are routed globally first. Should it stop all the same,
# repair goes on by sizing alone.
global_route -end_incremental
global_route -start_incremental
# From the tree round on, repair removes no buffer: a removal with the global router working incrementally stops
# the session (GRT-0703), as it did in the tree round's first run and in the 115 MHz round.
set repair_options {}
if {$::env(ECO_TREE) > 0} {
  lappend repair_options -skip_buffer_removal
}
if {[catch {repair_timing -setup -setup_margin 0.30 -repair_tns 100 -skip_pin_swap {*}$repair_options -verbose} message]} {
  utl::warn FLW 941 "Setup repair stopped ($message); sizing only from here."
  repair_timing -setup -setup_margin 0.30 -repair_tns 100 -skip_pin_swap -sequence sizeup -verbose
}
if {$::env(ECO_TREE) == 3} {
  unset_dont_use [get_lib_cells */sg13g2_dlygate4sd*]
}
repair_timing -hold -hold_margin 0.15 -setup_margin 0.0 -verbose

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

# rerouting
# Every net on a new, resized or moved cell, every clock net that a register left or joined, every net whose pins
# changed (a removed buffer joins two nets), and every net with a non-default rule is routed again. The router left 43 trunk nets open when it kept their
# wires. The other wires stay as they are.
set rerouted [dict create]
foreach net $::rehung {
  dict set rerouted [$net getName] $net
}
dict for {name pins} [net_state] {
  if {![dict exists $nets_before $name] || [dict get $nets_before $name] ne $pins} {
    set net [$block findNet $name]
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set rerouted $name $net
    }
  }
}
# The global router drops the rule from a trunk net that it cannot fit at double width, so every trunk net gets
# clock_trunk back here and is routed again with it.
source [file join [file dirname [info script]] clock_trunk_nets.tcl]
set trunk_rule [$block findNonDefaultRule clock_trunk]
if {$trunk_rule eq "NULL"} {
  error "no rule clock_trunk in the routed database"
}
foreach net [clock_trunk_nets $block] {
  if {[$net getNonDefaultRule] eq "NULL"} {
    $net setNonDefaultRule $trunk_rule
    utl::info FLW 935 "[$net getName] gets clock_trunk back."
  }
}
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    dict set rerouted [$net getName] $net
  }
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
