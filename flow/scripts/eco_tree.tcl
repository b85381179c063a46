# Tree round of the closure ECO: the clock tree back within the specification's insertion and skew limits
#
# The earlier rounds left the tree 3.18 ns deep with 1.28 ns of skew at the slow corner (against 2.7 and 0.6 ns):
# delay cells for useful skew on the labeler's write branch (0.29 ns at its leaves on top of 0.35 ns at its gate),
# blob_table's capture branch 3.03 ns late behind fanout buffers that stand across an SRAM from their driver and
# most of their loads (0.3 and 0.34 ns of wire), and pix_rx's frame registers 2.6 ns late behind a
# chain of far-register buffers from two rounds. The steps below take these out, and give the labeler's commit
# registers, which launch the paths that the 115 MHz revision misses, an earlier clock from higher up their own
# branch, no earlier than the tree's earliest sink, and trim the delay cells ahead of gates whose branch ends
# late, the last in the rounds after it. Sourced by eco.tcl where ECO_TREE is 1 or 2; it uses that script's helpers.

# the earliest register clock arrival at the slow corner, spares (no clock) left out
proc tree_earliest {} {
  set earliest ""
  foreach pin [all_registers -clock_pins] {
    set arrival [get_property $pin arrival_max_rise]
    if {![string is double -strict $arrival] || $arrival <= 0.0} {
      continue
    }
    if {$earliest eq "" || $arrival < $earliest} {
      set earliest $arrival
    }
  }
  if {$earliest eq ""} {
    error "no register clock pin sees a clock"
  }
  return $earliest
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# leaf delay cells
# Every eco_leaf_skew cell goes. The net that it drove joins the one that drove it, and both are routed again.
proc remove_leaf_skew {} {
  set block [ord::get_db_block]
  set names {}
  set leaves {}
  foreach inst [$block getInsts] {
    if {![string match eco_leaf_skew* [$inst getName]]} {
      continue
    }
    lappend names [$inst getName]
    foreach iterm [input_loads [[$inst findITerm X] getNet]] {
      lappend leaves [list [$iterm getInst] [[$iterm getMTerm] getName]]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  foreach leaf $leaves {
    lassign $leaf inst pin
    set net [[$inst findITerm $pin] getNet]
    $net setSigType CLOCK
    lappend ::rehung $net
  }
  utl::info FLW 950 "[llength $names] leaf delay cells removed from the clock tree."
}

# clock buffers across a macro
# A clock buffer that stands across an SRAM from the cell that drives it, where more of its loads see that driver
# without a macro between than see the buffer, moves beside its driver: blob_table's capture branch ran from its
# first buffer north of bank A to two fanout buffers south of it and back to six of their eight loads in the north
# (0.3 and 0.34 ns of wire). The loads on the far side keep one long wire, driven by a clock buffer.
proc fix_displaced_clock_buffers {} {
  set block [ord::get_db_block]
  set moved 0
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set buffer [net_driver $net]
    if {$buffer eq "" || ![string match sg13g2_buf* [[$buffer getMaster] getName]]} {
      continue
    }
    set loads [input_loads $net]
    set input [[$buffer findITerm A] getNet]
    if {![llength $loads] || $input eq "NULL"} {
      continue
    }
    set driver [net_driver $input]
    if {$driver eq ""} {
      continue
    }
    lassign [$buffer getLocation] x y
    lassign [$driver getLocation] driver_x driver_y
    if {![across_macro $x $y $driver_x $driver_y]} {
      continue
    }
    set near_driver 0
    set near_buffer 0
    foreach load $loads {
      lassign [[$load getInst] getLocation] load_x load_y
      incr near_driver [expr {![across_macro $driver_x $driver_y $load_x $load_y]}]
      incr near_buffer [expr {![across_macro $x $y $load_x $load_y]}]
    }
    if {$near_driver > $near_buffer} {
      $buffer setLocation $driver_x $driver_y
      lappend ::rehung $net $input
      utl::info FLW 951 [format "%s moves beside its driver %s across a macro: %d of its %d loads on that side, %d on its own." \
        [$buffer getName] [$driver getName] $near_driver [llength $loads] $near_buffer]
      incr moved
    }
  }
  utl::info FLW 951 "$moved clock buffers moved back across a macro."
}

# far-register buffer chains
# A far-register buffer (eco_clock) whose only load is another clock buffer adds a stage and nothing else; it goes.
proc remove_clock_chains {} {
  set block [ord::get_db_block]
  set names {}
  set kept {}
  foreach inst [$block getInsts] {
    if {![string match eco_clock* [$inst getName]]} {
      continue
    }
    set loads [input_loads [[$inst findITerm X] getNet]]
    if {[llength $loads] == 1 && [string match sg13g2_buf* [[[[lindex $loads 0] getInst] getMaster] getName]]} {
      lappend names [$inst getName]
      lappend kept [[lindex $loads 0] getInst]
    }
  }
  if {[llength $names]} {
    remove_buffers {*}$names
  }
  foreach inst $kept {
    set net [[$inst findITerm A] getNet]
    $net setSigType CLOCK
    lappend ::rehung $net
  }
  utl::info FLW 952 "[llength $names] far-register buffers that drove a single clock buffer removed: $names"
}

# early clocks for launch-critical registers
# A register whose launched paths have less than the bar of setup slack at 110 MHz, and whose own data and scan
# inputs have 0.6 ns to spare beyond the gain, takes its clock from a net higher up its own branch (below its clock
# gate, never the trunk) through a buf_8 beside that net's driver, which drives the wire to the
# register, with a buf_4 or a delay cell of the kinds that the tree's balance uses ahead of it where the buffer alone
# would land too early (a delay cell that drove the wire itself left 311 ps of slew at the register in the first run). Of the
# nets with fewer than eight loads, and the four choices, the one that lands earliest and still no earlier than the
# floor is taken. Registers that take the same net and choice share one buf_8 (up to eight loads), and a gate's
# output, whose weak driver took its whole branch 0.25 ns later with seven such buffers in the third run, feeds one
# at most. Hold repair afterwards covers the paths that the register launches.
set ::early_cells {none 0.13 sg13g2_buf_4 0.25 sg13g2_dlygate4sd1_1 0.38 sg13g2_dlygate4sd2_1 0.48}
set ::early_gates [dict create]
set ::early_nets [dict create]
set ::early_gate_nets [dict create]
proc early_clocks {bar floor} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set candidates {}
  foreach pin [all_registers -clock_pins] {
    set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
    if {[[$inst getMaster] isBlock]} {
      continue
    }
    set q [get_pins -quiet [$inst getName]/Q]
    if {$q eq ""} {
      continue
    }
    set launch [get_property $q slack_max]
    if {![string is double -strict $launch] || $launch >= $bar} {
      continue
    }
    lappend candidates [list $inst $launch [get_property $pin arrival_max_rise]]
  }
  set count 0
  foreach candidate $candidates {
    lassign $candidate inst launch arrival
    set name [$inst getName]
    set capture 1e9
    foreach input {D SCD} {
      set slack [get_property [get_pins $name/$input] slack_max]
      if {[string is double -strict $slack]} {
        set capture [expr {min($capture, $slack)}]
      }
    }
    set clock [$inst findITerm CLK]
    set leaf_net [$clock getNet]
    set best ""
    set driver [net_driver $leaf_net]
    while {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set up [[$driver findITerm A] getNet]
      set up_driver [net_driver $up]
      if {[$up getNonDefaultRule] ne "NULL" || $up_driver eq ""} {
        break
      }
      set at_gate [string match sg13g2_slgcp* [[$up_driver getMaster] getName]]
      if {!$at_gate && ![string match sg13g2_buf* [[$up_driver getMaster] getName]]} {
        break
      }
      set up_arrival [get_property [get_pins [$driver getName]/A] arrival_max_rise]
      foreach {cell delay} $::early_cells {
        set key "[$up getName] $cell"
        set shared [dict exists $::early_nets $key]
        if {$shared} {
          set fits [expr {[llength [input_loads [dict get $::early_nets $key]]] < 8}]
        } elseif {$at_gate} {
          set fits [expr {![dict exists $::early_gate_nets [$up getName]]}]
        } else {
          set fits [expr {[llength [input_loads $up]] < 8}]
        }
        set landing [expr {$up_arrival + $delay}]
        if {$fits && $landing >= $floor && ($best eq "" || $landing < [lindex $best 3])} {
          set best [list $up $up_arrival $up_driver $landing $cell $at_gate]
        }
      }
      if {$at_gate} {
        break
      }
      set driver $up_driver
    }
    if {$best eq ""} {
      utl::info FLW 953 [format "%s launches at %.3f ns of slack; no earlier net of its branch fits." $name $launch]
      dict set ::early_gates [branch_root $leaf_net] 1
      continue
    }
    lassign $best up up_arrival up_driver landing cell at_gate
    set gain [expr {$arrival - $landing}]
    if {$gain < 0.1 || $capture < $gain + 0.6} {
      utl::info FLW 953 [format "%s launches at %.3f ns of slack; not moved (gain %.3f ns, capture slack %.3f ns)." \
        $name $launch $gain $capture]
      dict set ::early_gates [branch_root $leaf_net] 1
      continue
    }
    set key "[$up getName] $cell"
    if {[dict exists $::early_nets $key]} {
      set early_net [dict get $::early_nets $key]
      $clock disconnect
      $clock connect $early_net
      lappend ::rehung $leaf_net $early_net
    } else {
      lassign [$up_driver getLocation] x y
      $clock disconnect
      $clock connect $up
      set location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
      insert_buffer -buffer_cell sg13g2_buf_8 -load_pins [get_pins $name/CLK] -location $location \
        -buffer_name eco_early -net_name eco_early_net
      set early_net [$clock getNet]
      $early_net setSigType CLOCK
      lappend ::rehung $leaf_net $up $early_net
      if {$cell ne "none"} {
        set early_buffer [net_driver $early_net]
        insert_buffer -buffer_cell $cell -load_pins [get_pins [$early_buffer getName]/A] -location $location \
          -buffer_name eco_early_delay -net_name eco_early_delay_net
        set delay_net [[$early_buffer findITerm A] getNet]
        $delay_net setSigType CLOCK
        lappend ::rehung $delay_net
      }
      dict set ::early_nets $key $early_net
      if {$at_gate} {
        dict set ::early_gate_nets [$up getName] 1
      }
    }
    utl::info FLW 953 [format "%s launches at %.3f ns of slack; clocked from %s by a buf_8, delay ahead %s (%.3f ns there, about %.3f ns at the register against %.3f ns before)." \
      $name $launch [$up getName] $cell $up_arrival $landing $arrival]
    incr count
  }
  utl::info FLW 953 "$count of [llength $candidates] launch-critical registers clocked earlier."
}

# late branches
# A clock gate whose branch still ends later than the ceiling, with a delay cell of its own ahead of its clock pin (a
# pad of the tree's balance or the write branch's skew cell), gets a smaller cell there, one step at a time down
# dlygate4sd3, dlygate4sd2, dlygate4sd1 and buf_2 (about 0.63, 0.35, 0.25 and 0.12 ns at the slow corner), until its
# latest register fits, as long as its earliest stays at or above the floor.
set ::trimmed_gates {}
set ::pad_steps {sg13g2_dlygate4sd3_1 0.63 sg13g2_dlygate4sd2_1 0.35 sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_2 0.12}
# register and SRAM clock pins below a clock gate
proc branch_sinks {gate} {
  set sinks {}
  set queue [list [$gate findITerm GCLK]]
  while {[llength $queue]} {
    set queue [lassign $queue driver_pin]
    if {$driver_pin eq "NULL" || [$driver_pin getNet] eq "NULL"} {
      continue
    }
    foreach iterm [input_loads [$driver_pin getNet]] {
      set load [$iterm getInst]
      if {[regexp {^sg13g2_(buf|dlygate)} [[$load getMaster] getName]]} {
        lappend queue [$load findITerm X]
      } elseif {[is_register $iterm] || [[$load getMaster] isBlock]} {
        lappend sinks $iterm
      }
    }
  }
  return $sinks
}

proc branch_registers {gate} {
  lmap iterm [branch_sinks $gate] {
    if {![is_register $iterm]} {
      continue
    }
    $iterm getInst
  }
}

proc branch_arrivals {gate} {
  set low ""
  set high ""
  foreach iterm [branch_sinks $gate] {
    set arrival [get_property [get_pins [sink_name $iterm]] arrival_max_rise]
    if {![string is double -strict $arrival]} {
      continue
    }
    if {$low eq "" || $arrival < $low} {
      set low $arrival
    }
    if {$high eq "" || $arrival > $high} {
      set high $arrival
    }
  }
  return [list $low $high]
}

# early branches
# A launch-critical register that no net of its branch can serve takes its whole branch earlier instead, where its
# clock gate has a delay cell of its own: one step smaller, if the branch's earliest register stays at or above the
# floor and every register of the branch keeps 0.3 ns of setup slack beyond the gain at its data and scan inputs.
proc early_branches {floor} {
  set block [ord::get_db_block]
  set stepped 0
  foreach name [dict keys $::early_gates] {
    set gate [$block findInst $name]
    if {$gate eq "NULL" || ![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
      continue
    }
    set pad [net_driver [[$gate findITerm CLK] getNet]]
    if {$pad eq "" || [lsearch -exact $::pad_steps [[$pad getMaster] getName]] < 0
        || [llength [input_loads [[$pad findITerm X] getNet]]] != 1} {
      utl::info FLW 956 "$name has no delay cell of its own to step down."
      continue
    }
    set index [lsearch -exact $::pad_steps [[$pad getMaster] getName]]
    if {$index + 2 >= [llength $::pad_steps]} {
      continue
    }
    set gain [expr {[lindex $::pad_steps [expr {$index + 1}]] - [lindex $::pad_steps [expr {$index + 3}]]}]
    lassign [branch_arrivals $gate] low high
    set capture 1e9
    foreach register [branch_registers $gate] {
      foreach input {D SCD} {
        set pin [get_pins -quiet [$register getName]/$input]
        if {$pin eq ""} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set capture [expr {min($capture, $slack)}]
        }
      }
    }
    if {$low - $gain < $floor || $capture < $gain + 0.3} {
      utl::info FLW 956 [format "%s stays: earliest register %.3f ns, capture slack %.3f ns, step %.3f ns." \
        $name $low $capture $gain]
      continue
    }
    set cell [lindex $::pad_steps [expr {$index + 2}]]
    $pad swapMaster [[ord::get_db] findMaster $cell]
    utl::info FLW 956 [format "%s takes its branch about %.3f ns earlier: %s becomes %s." $name $gain [$pad getName] $cell]
    incr stepped
  }
  utl::info FLW 956 "$stepped branches of launch-critical registers taken earlier."
}

proc trim_late_branches {floor ceiling} {
  set block [ord::get_db_block]
  set trimmed 0
  set removals {}
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]]} {
      continue
    }
    lassign [branch_arrivals $gate] low high
    if {$high eq "" || $high <= $ceiling} {
      continue
    }
    set clock_net [[$gate findITerm CLK] getNet]
    set pad [expr {$clock_net eq "NULL" ? "" : [net_driver $clock_net]}]
    if {$pad eq "" || ![regexp {^sg13g2_(buf|dlygate)} [[$pad getMaster] getName]]
        || [llength [input_loads [[$pad findITerm X] getNet]]] != 1} {
      utl::info FLW 955 [format "%s ends at %.3f ns, over the ceiling, with no cell of its own to trim." [$gate getName] $high]
      continue
    }
    set master [[$pad getMaster] getName]
    set index [lsearch -exact $::pad_steps $master]

    # A capture buf_4 from an earlier round has no smaller step, so it goes where the branch's earliest register
    # stays at or above the floor. The staged closure kept one 0.146 ns over the ceiling for want of this.
    if {$index < 0 && [string match eco_late* [$pad getName]] && $master eq "sg13g2_buf_4"} {
      if {$low - 0.12 < $floor} {
        utl::info FLW 955 [format "%s ends at %.3f ns, over the ceiling; its earliest register (%.3f ns) leaves no room." \
          [$gate getName] $high $low]
        continue
      }
      lappend removals [list [$pad getName] $gate]
      lappend ::trimmed_gates [$gate getName]
      utl::info FLW 955 [format "%s ended at %.3f ns (earliest %.3f ns): %s goes." [$gate getName] $high $low [$pad getName]]
      continue
    }
    if {$index < 0} {
      utl::info FLW 955 [format "%s ends at %.3f ns, over the ceiling, behind %s (%s)." [$gate getName] $high [$pad getName] $master]
      continue
    }
    set delay [lindex $::pad_steps [expr {$index + 1}]]
    set chosen ""
    foreach {cell step_delay} [lrange $::pad_steps [expr {$index + 2}] end] {
      set gain [expr {$delay - $step_delay}]
      if {$low - $gain < $floor} {
        break
      }
      set chosen $cell
      if {$high - $gain <= $ceiling} {
        break
      }
    }
    if {$chosen eq ""} {
      utl::info FLW 955 [format "%s ends at %.3f ns, over the ceiling; its earliest register (%.3f ns) leaves no room." \
        [$gate getName] $high $low]
      continue
    }
    $pad swapMaster [[ord::get_db] findMaster $chosen]
    utl::info FLW 955 [format "%s ended at %.3f ns (earliest %.3f ns): %s becomes %s." [$gate getName] $high $low \
      [$pad getName] $chosen]
    incr trimmed
  }

  # removals with the router stopped (GRT-0703 otherwise, as in the tree round)
  if {[llength $removals]} {
    global_route -end_incremental
    remove_buffers {*}[lmap removal $removals {lindex $removal 0}]
    global_route -start_incremental
    foreach removal $removals {
      set net [[[lindex $removal 1] findITerm CLK] getNet]
      $net setSigType CLOCK
      lappend ::rehung $net
    }
  }
  utl::info FLW 955 "$trimmed clock gate pads trimmed, [llength $removals] capture buffers removed."
}

# late branches for capture
# A clock gate whose registers capture paths with less than the bar of setup slack, and launch with 0.3 ns to spare
# beyond the delay, gets a delay cell ahead of its clock pin (a dlygate4sd1, or a buf_4 where that one does not fit),
# as long as its latest register stays under the ceiling. Where it already has a cell of its own, that one grows by a
# step instead. The labeler's slot gates capture the commit registers' paths in this way.
proc late_branches {bar ceiling} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set delayed 0
  foreach gate [$block getInsts] {
    if {![string match sg13g2_slgcp* [[$gate getMaster] getName]] || [$gate getName] in $::trimmed_gates} {
      continue
    }
    set capture 1e9
    set launch 1e9
    foreach register [branch_registers $gate] {
      foreach {input side} {D capture SCD capture Q launch} {
        set pin [get_pins -quiet [$register getName]/$input]
        if {$pin eq ""} {
          continue
        }
        set slack [get_property $pin slack_max]
        if {[string is double -strict $slack]} {
          set $side [expr {min([set $side], $slack)}]
        }
      }
    }
    if {$capture >= $bar} {
      continue
    }
    lassign [branch_arrivals $gate] low high
    set room [expr {min($ceiling - $high, $launch - 0.3)}]
    set clock_pin [$gate findITerm CLK]
    set pad [net_driver [$clock_pin getNet]]
    set own [expr {$pad ne "" && [lsearch -exact $::pad_steps [[$pad getMaster] getName]] >= 0
      && [llength [input_loads [[$pad findITerm X] getNet]]] == 1}]
    if {$own} {
      set index [lsearch -exact $::pad_steps [[$pad getMaster] getName]]
      if {$index == 0} {
        continue
      }
      set cell [lindex $::pad_steps [expr {$index - 2}]]
      set added [expr {[lindex $::pad_steps [expr {$index - 1}]] - [lindex $::pad_steps [expr {$index + 1}]]}]
    } else {
      set cell ""
      foreach {option added} {sg13g2_dlygate4sd1_1 0.25 sg13g2_buf_4 0.12} {
        if {$added <= $room} {
          set cell $option
          break
        }
      }
    }
    if {$cell eq "" || $added > $room} {
      utl::info FLW 957 [format "%s captures at %.3f ns of slack; no room (latest %.3f ns, launch slack %.3f ns)." \
        [$gate getName] $capture $high $launch]
      continue
    }
    if {$own} {
      $pad swapMaster [[ord::get_db] findMaster $cell]
    } else {
      lassign [$gate getLocation] x y
      insert_buffer -buffer_cell $cell -load_pins [get_pins [$gate getName]/CLK] \
        -location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]] \
        -buffer_name eco_late -net_name eco_late_net
      set late_net [$clock_pin getNet]
      $late_net setSigType CLOCK
      lappend ::rehung $late_net
    }
    utl::info FLW 957 [format "%s captures at %.3f ns of slack; %s ahead of it, about %.3f ns later (latest %.3f ns)." \
      [$gate getName] $capture $cell $added $high]
    incr delayed
  }
  utl::info FLW 957 "$delayed clock gates delayed for capture."
}

# early clocks again
# The tree round's early clocks landed 0.15 to 0.17 ns later than their estimate once extracted (the buffer's wire
# to registers spread over its branch), so with sign-off's extraction each early buffer whose registers still
# launch critical paths gets a smaller delay ahead of it (dlygate4sd2, dlygate4sd1, buf_4, none), one step, where its
# earliest register stays at or above the floor.
set ::early_steps {sg13g2_dlygate4sd2_1 0.48 sg13g2_dlygate4sd1_1 0.38 sg13g2_buf_4 0.25 none 0.13}
proc tune_early_clocks {bar floor} {
  set block [ord::get_db_block]
  set removals {}
  set stepped 0
  foreach buffer [$block getInsts] {
    if {![string match eco_early* [$buffer getName]] || [string match eco_early_delay* [$buffer getName]]} {
      continue
    }
    set delay [net_driver [[$buffer findITerm A] getNet]]
    if {$delay eq "" || ![string match eco_early_delay* [$delay getName]]} {
      continue
    }
    set low ""
    set launch 1e9
    foreach iterm [input_loads [[$buffer findITerm X] getNet]] {
      set arrival [get_property [get_pins [sink_name $iterm]] arrival_max_rise]
      if {[string is double -strict $arrival] && ($low eq "" || $arrival < $low)} {
        set low $arrival
      }
      set q [get_pins -quiet [[$iterm getInst] getName]/Q]
      if {$q ne ""} {
        set slack [get_property $q slack_max]
        if {[string is double -strict $slack]} {
          set launch [expr {min($launch, $slack)}]
        }
      }
    }
    set index [lsearch -exact $::early_steps [[$delay getMaster] getName]]
    if {$low eq "" || $launch >= $bar || $index < 0} {
      continue
    }
    set cell [lindex $::early_steps [expr {$index + 2}]]
    set gain [expr {[lindex $::early_steps [expr {$index + 1}]] - [lindex $::early_steps [expr {$index + 3}]]}]
    if {$low - $gain < $floor} {
      utl::info FLW 958 [format "%s stays: earliest register %.3f ns, step %.3f ns." [$buffer getName] $low $gain]
      continue
    }
    if {$cell eq "none"} {
      lappend removals [$delay getName]
      lappend ::rehung [[$delay findITerm A] getNet]
    } else {
      $delay swapMaster [[ord::get_db] findMaster $cell]
    }
    utl::info FLW 958 [format "%s: %s becomes %s, its registers about %.3f ns earlier (earliest %.3f ns, launch slack %.3f ns)." \
      [$buffer getName] [$delay getName] $cell $gain $low $launch]
    incr stepped
  }
  if {[llength $removals]} {
    global_route -end_incremental
    remove_buffers {*}$removals
    global_route -start_incremental
  }
  utl::info FLW 958 "$stepped early clocks taken a step earlier."
}

# far-register buffers over the ceiling
# A far-register buffer (eco_clock) of fix_clock_sinks whose registers end over the ceiling takes its input from the
# first net above its leaf buffer that has fewer than eight loads, which saves at least that stage. The labeler's write branch had two, 0.17 to 0.22 ns later than
# the rest of the branch.
proc lift_far_buffers {ceiling} {
  set block [ord::get_db_block]
  set lifted 0
  foreach buffer [$block getInsts] {
    if {![string match eco_clock* [$buffer getName]]} {
      continue
    }
    set high ""
    foreach iterm [input_loads [[$buffer findITerm X] getNet]] {
      set arrival [get_property [get_pins [sink_name $iterm]] arrival_max_rise]
      if {[string is double -strict $arrival] && ($high eq "" || $arrival > $high)} {
        set high $arrival
      }
    }
    if {$high eq "" || $high <= $ceiling} {
      continue
    }
    set input [$buffer findITerm A]
    set leaf_net [$input getNet]
    set driver [net_driver $leaf_net]
    set target ""
    while {$driver ne "" && [string match sg13g2_buf* [[$driver getMaster] getName]]} {
      set up [[$driver findITerm A] getNet]
      set up_driver [net_driver $up]
      if {$up_driver eq "" || ![string match sg13g2_buf* [[$up_driver getMaster] getName]]
          || [$up getNonDefaultRule] ne "NULL"} {
        break
      }
      if {[llength [input_loads $up]] < 8} {
        set target $up
        break
      }
      set driver $up_driver
    }
    if {$target eq ""} {
      utl::info FLW 959 [format "%s ends at %.3f ns; no net above its leaf can take it." [$buffer getName] $high]
      continue
    }
    $input disconnect
    $input connect $target
    lappend ::rehung $leaf_net $target
    utl::info FLW 959 [format "%s ended at %.3f ns; now fed from %s." [$buffer getName] $high [$target getName]]
    incr lifted
  }
  utl::info FLW 959 "$lifted far-register buffers lifted."
}

# The 115 MHz revision has 0.393 ns less period. Paths with less than that and 0.1 ns of slack at 110 MHz are the
# ones that its ECO, with the tree frozen, cannot close by logic alone.
set ::bar_115 0.493

proc tree_round {} {
  set earliest [tree_earliest]
  utl::info FLW 954 [format "Earliest register clock arrival %.3f ns at the slow corner." $earliest]
  # Removing a buffer while the global router works incrementally stopped the first run of this round at once
  # (GRT-0703, a route that no longer reaches a pin of the joined net), so removals happen with the router stopped.
  global_route -end_incremental
  remove_leaf_skew
  remove_clock_chains
  global_route -start_incremental
  fix_displaced_clock_buffers
  early_clocks $::bar_115 $earliest
  early_branches $earliest
}

# rounds after the tree round
# Late branches are trimmed on sign-off's extraction of the tree round, since the joined nets of removed cells keep
# only part of their wire until they are extracted again. The window is the specification's 0.6 ns of skew less
# 0.05 ns for the wires that the round changes.
proc tree_trim {} {
  set earliest [tree_earliest]
  set ceiling [expr {$earliest + 0.55}]
  utl::info FLW 954 [format "Earliest register clock arrival %.3f ns at the slow corner; ceiling %.3f ns." $earliest $ceiling]
  tune_early_clocks $::bar_115 $earliest
  lift_far_buffers $ceiling
  trim_late_branches $earliest $ceiling
  late_branches $::bar_115 $ceiling
}
