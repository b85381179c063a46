# Final round of the closure ECO: delay cells out of data nets, the clock tree into its window, weak drivers of
# the failing paths. Sourced by eco.tcl where ECO_TREE is 3, after eco_tree.tcl, whose helpers it uses.

# delay cells taken as buffers
# The rounds keep buf_1 and buf_2 from repair, and repair_design then took sg13g2_dlygate4sd3_1 as its smallest
# buffer: 78 of them drove data and reset nets in the database before this round, one of them the B_ADDR[5] net of
# both blob table banks (2.39 ns of slew at sign-off, against 0.6). Each becomes a buf_4.
proc swap_delay_buffers {} {
  set buffer [[ord::get_db] findMaster sg13g2_buf_4]
  set swapped 0
  foreach inst [[ord::get_db_block] getInsts] {
    if {![string match sg13g2_dlygate* [[$inst getMaster] getName]]
        || [regexp {^(hold|clock_pad|eco_|spare_)} [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm X] getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    $inst swapMaster $buffer
    incr swapped
  }
  utl::info FLW 960 "$swapped delay cells that repair had taken as buffers become sg13g2_buf_4."
}

# far-register buffers fed across a macro
# A far-register buffer (eco_clock) whose driver stands across an SRAM from it takes its clock from the nearest
# buffer up its branch on its own side that drives fewer than eight loads. In the database before this round two of
# them, for slot_blob registers north of blob table bank B, were fed from leaves south of it and ended 0.2 ns after
# the rest of their slots. Without the load count the three buffers of the first run went to branch roots of eight
# loads, which sign-off's fanout limit of 8 then failed.
proc lift_across_macro {} {
  set lifted 0
  foreach buffer [[ord::get_db_block] getInsts] {
    if {![string match eco_clock* [$buffer getName]]} {
      continue
    }
    lassign [$buffer getLocation] x y
    set input [$buffer findITerm A]
    set driver [net_driver [$input getNet]]
    if {$driver eq ""} {
      continue
    }
    lassign [$driver getLocation] driver_x driver_y
    if {![across_macro $x $y $driver_x $driver_y]} {
      continue
    }
    set target ""
    set up $driver
    while {[string match sg13g2_buf* [[$up getMaster] getName]]} {
      set up_net [[$up findITerm A] getNet]
      set up [net_driver $up_net]
      if {$up eq "" || [$up_net getNonDefaultRule] ne "NULL" || ![string match sg13g2_buf* [[$up getMaster] getName]]} {
        break
      }
      lassign [$up getLocation] up_x up_y
      if {![across_macro $x $y $up_x $up_y] && [llength [input_loads [[$up findITerm X] getNet]]] < 8} {
        set target [[$up findITerm X] getNet]
        break
      }
    }
    if {$target eq ""} {
      utl::info FLW 961 "[$buffer getName] is fed across a macro; no buffer up its branch with fewer than eight loads stands on its side."
      continue
    }
    set old [$input getNet]
    $input disconnect
    $input connect $target
    lappend ::rehung $old $target
    utl::info FLW 961 "[$buffer getName] now fed from [$target getName], on its side of the macro."
    incr lifted
  }
  utl::info FLW 961 "$lifted far-register buffers fed from their own side."
}

# clock window
# Cells of the tree are resized one step at a time until the register clock arrivals at the slow corner fit the
# window that the specification allows (2.7 ns insertion, 0.6 ns skew), less a margin for the nets that the round
# routes again. Each step is timed on sign-off's extraction, which a change of cell keeps, and the step that most
# narrows the tree is kept, as long as the worst setup slack of clk falls by no more than 5 ps. A late sink's path
# takes a stronger buffer or a smaller pad, an early sink's path a weaker buffer (down to buf_4) or a larger pad.
set ::buffer_steps {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set ::delay_steps {sg13g2_buf_2 sg13g2_dlygate4sd1_1 sg13g2_dlygate4sd2_1 sg13g2_dlygate4sd3_1}

proc window_sinks {} {
  set sinks {}
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {[string is double -strict $arrival] && $arrival > 0.0} {
      lappend sinks [list $arrival $pin]
    }
  }
  return [lsort -real -index 0 $sinks]
}

# early clocks at a gate's output
# An early clock buffer of the tree round (eco_early) fed straight from a clock gate's output moves with every pad
# ahead of that gate, so a pad step that takes the gate's own registers earlier would take these under the window.
# Where the window is resized for setup, each such buffer first gets a dlygate4sd1 ahead of it, at the buffer, which
# the window steps can then resize as they do the tree's pads.
proc hang_early_delays {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set hung 0
  foreach inst [$block getInsts] {
    if {![string match eco_early* [$inst getName]] || [string match eco_early_delay* [$inst getName]]} {
      continue
    }
    set net [[$inst findITerm A] getNet]
    set driver [net_driver $net]
    if {$driver eq "" || ![string match sg13g2_slgcp* [[$driver getMaster] getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell sg13g2_dlygate4sd1_1 -load_pins [get_pins [$inst getName]/A] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name eco_early_delay -net_name eco_early_delay_net
    set delay_net [[$inst findITerm A] getNet]
    $delay_net setSigType CLOCK
    lappend ::rehung $delay_net
    incr hung
  }
  utl::info FLW 964 "$hung early clock buffers at a gate's output get a delay cell ahead of them."
}

proc clk_wns {} {
  set path [lindex [find_timing_paths -path_delay max -path_group clk -sort_by_slack] 0]
  return [get_property $path slack]
}

# clock cells from a sink up to the trunk
proc clock_path {pin} {
  set cells {}
  set iterm [sta::sta_to_db_pin $pin]
  while {1} {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getNonDefaultRule] ne "NULL"} {
      break
    }
    set driver [net_driver $net]
    if {$driver eq ""} {
      break
    }
    set master [[$driver getMaster] getName]
    if {[regexp {^sg13g2_(buf|dlygate)} $master]} {
      lappend cells $driver
      set iterm [$driver findITerm A]
    } elseif {[string match sg13g2_slgcp* $master]} {
      set iterm [$driver findITerm CLK]
    } else {
      break
    }
  }
  return $cells
}

# the resizing of a clock cell that takes its sinks earlier (-1) or later (+1)
proc window_step {inst direction} {
  set master [[$inst getMaster] getName]
  set name [$inst getName]
  set pad [regexp {^(clock_pad|eco_skew|eco_late|eco_early_delay)} $name]
  if {$pad && [lsearch -exact $::delay_steps $master] >= 0 && ($direction > 0 || $master ne "sg13g2_buf_2")} {
    set index [expr {[lsearch -exact $::delay_steps $master] + $direction}]
    set steps $::delay_steps
  } elseif {[lsearch -exact $::buffer_steps $master] >= 0} {
    set index [expr {[lsearch -exact $::buffer_steps $master] - $direction}]
    set steps $::buffer_steps
    if {$direction > 0 && !$pad && $index < 1} {
      return ""
    }
  } else {
    return ""
  }
  if {$index < 0 || $index >= [llength $steps]} {
    return ""
  }
  return [lindex $steps $index]
}

# The window weighs four times the worst setup slack, so that a step may trade slack for the window but not the
# other way.
proc window_score {low high wns ceiling skew_target} {
  expr {4.0 * (max($high - $ceiling, 0.0) + max($high - $low - $skew_target, 0.0)) + max(-$wns, 0.0)}
}

proc clock_window {ceiling skew_target setup} {
  if {$setup} {
    hang_early_delays
  }
  set sinks [window_sinks]
  set low [lindex $sinks 0 0]
  set high [lindex $sinks end 0]
  set wns [clk_wns]
  utl::info FLW 962 [format "Clock window before: %.3f to %.3f ns (skew %.3f ns), clk setup %.3f ns." \
    $low $high [expr {$high - $low}] $wns]
  for {set step 0} {$step < 60} {incr step} {
    if {$high <= $ceiling && $high - $low <= $skew_target && (!$setup || $wns >= 0.0)} {
      break
    }
    set moves {}
    set worst [lindex [find_timing_paths -path_delay max -path_group clk -sort_by_slack] 0]
    set ends [list [lindex $sinks end 1] -1 [lindex $sinks 0 1] 1]
    if {[get_property $worst slack] < 0.0} {
      lappend ends [get_pins -of_objects [get_cells -of_objects [get_property $worst startpoint]] -filter "is_clock"] -1
      lappend ends [get_pins -of_objects [get_cells -of_objects [get_property $worst endpoint]] -filter "is_clock"] 1
    }
    foreach {pin direction} $ends {
      foreach inst [clock_path $pin] {
        set cell [window_step $inst $direction]
        if {$cell ne ""} {
          lappend moves [list $inst $cell]
        }
      }
    }
    set best ""
    foreach move $moves {
      lassign $move inst cell
      set old [$inst getMaster]
      $inst swapMaster [[ord::get_db] findMaster $cell]
      set trial [window_sinks]
      set trial_low [lindex $trial 0 0]
      set trial_high [lindex $trial end 0]
      set trial_wns [clk_wns]
      $inst swapMaster $old
      set score [window_score $trial_low $trial_high $trial_wns $ceiling $skew_target]
      if {$best eq "" || $score < [lindex $best 2]} {
        set best [list $inst $cell $score $trial_low $trial_high $trial_wns]
      }
    }
    set now [window_score $low $high $wns $ceiling $skew_target]
    if {$best eq "" || [lindex $best 2] > $now - 0.003} {
      break
    }
    lassign $best inst cell score low high wns
    utl::info FLW 962 [format "%s (%s) becomes %s: %.3f to %.3f ns, clk setup %.3f ns." \
      [$inst getName] [[$inst getMaster] getName] $cell $low $high $wns]
    $inst swapMaster [[ord::get_db] findMaster $cell]
    set sinks [window_sinks]
  }
  utl::info FLW 962 [format "Clock window after: %.3f to %.3f ns (skew %.3f ns), clk setup %.3f ns." \
    $low $high [expr {$high - $low}] $wns]
}

# weak drivers of failing paths
# Setup repair in these rounds finds no buffer move (RSZ-0075 on every driver of the labeler's commit paths) and no
# larger cell, so the stages that carry the failing paths are mended here. A cell with a larger size of its kind
# takes the next one up; a logic cell with no larger size that drives 20 fF or more gets a buffer beside it. Only
# stages of 0.2 ns or more count.
proc larger_size {master} {
  if {![regexp {^(.*)_([0-9]+)$} $master - base size]} {
    return ""
  }
  foreach next {2 4 8 16} {
    if {$next > $size && [[ord::get_db] findMaster ${base}_$next] ne "NULL"} {
      return ${base}_$next
    }
  }
  return ""
}

proc mend_weak_stages {} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set stages [dict create]
  foreach path [find_timing_paths -path_delay max -path_group clk -group_path_count 400 -endpoint_path_count 1 \
      -slack_max 0.0] {
    set previous ""
    foreach point [get_property $path points] {
      set pin [get_property $point pin]
      set arrival [get_property $point arrival]
      if {$previous ne "" && [get_property $pin direction] eq "output" && $arrival - $previous >= 0.2} {
        set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
        if {![[$inst getMaster] isBlock] && ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
          dict set stages [$inst getName] $pin
        }
      }
      set previous $arrival
    }
  }
  set resized 0
  set buffered 0
  dict for {name pin} $stages {
    set inst [$block findInst $name]
    set master [[$inst getMaster] getName]
    set larger [larger_size $master]
    if {$larger ne ""} {
      $inst swapMaster [[ord::get_db] findMaster $larger]
      incr resized
      continue
    }
    if {[string match sg13g2_buf* $master]} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set load [expr {[$net capacitance [sta::cmd_scene] max] * 1e15}]
    if {$load < 20.0} {
      continue
    }
    lassign [$inst getLocation] x y
    insert_buffer -buffer_cell [expr {$load < 40.0 ? "sg13g2_buf_4" : "sg13g2_buf_8"}] \
      -load_pins [get_pins -of_objects $net -filter "direction == input"] \
      -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
      -buffer_name eco_weak -net_name eco_weak_net
    incr buffered
  }
  utl::info FLW 963 "[dict size $stages] slow stages on failing paths: $resized cells resized, $buffered weak drivers buffered."
}

# Where the window is resized for setup (ECO_WINDOW_SETUP = 1), series buffers on the failing paths also go
# (flow/scripts/series_buffers.tcl, as in the 115 MHz rounds): the labeler's commit paths still ran through chains
# of buf_1 of one load each, left by the first rounds.
# nets open in sign-off's extraction
# A net whose routed wire leaves one of its pins unjoined reads as partly extracted, and sign-off's parasitics check
# fails on it. In the build of 4810342 the spare tie net spare_c19_low0 left its antenna diode unjoined from the
# base's detailed route on (its diode's wire piece joined nothing in every round's extraction), and a round routes a
# net again only when its pins or cells change. Each driver that the extraction leaves partly unannotated has its net
# routed again.
proc reroute_open_nets {} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set text [sta::redirect_string_end]
  set partial 0
  set count 0
  foreach line [split $text "\n"] {
    if {[regexp {^Found [0-9]+ partially unannotated drivers} $line]} {
      set partial 1
      continue
    }
    if {[string match "Found *" $line]} {
      set partial 0
      continue
    }
    if {!$partial || ![regexp {^ ([^ ]+)$} $line -> driver]} {
      continue
    }
    set slash [string last / $driver]
    if {$slash < 0} {
      utl::warn FLW 967 "Driver $driver of a partly extracted net is a port; its net is not routed again."
      continue
    }
    set iterm [[block_inst [string range $driver 0 [expr {$slash - 1}]]] findITerm [string range $driver [expr {$slash + 1}] end]]
    set net [$iterm getNet]
    lappend ::rehung $net
    utl::info FLW 967 "[$net getName] (driven by $driver) is open in sign-off's extraction; routed again."
    incr count
  }
  utl::info FLW 967 "$count nets open in sign-off's extraction routed again."
}

proc final_round {} {
  set setup [expr {[info exists ::env(ECO_WINDOW_SETUP)] && $::env(ECO_WINDOW_SETUP)}]
  reroute_open_nets
  swap_delay_buffers
  lift_across_macro
  clock_window 2.66 0.56 $setup
  if {$setup} {
    source [file join [file dirname [info script]] series_buffers.tcl]
    global_route -end_incremental
    global_route -start_incremental
    series_buffers 0.10 1
  }
  mend_weak_stages
}
