# Clock trunk from the clk pin to taps in the ring, blob and live channels

# spare fabric
source [file join [file dirname [info script]] spares_place.tcl]

# wire model, buffers and divider
source [file join [file dirname [info script]] cts_pre.tcl]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]

proc macro_box {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] isBlock] && [string match $pattern [$inst getName]]} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern matched [llength $found] instances"
  }
  set box [[lindex $found 0] getBBox]
  return [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}

# channels
# A tap stands on the middle line of its channel. The live channel has banks on one side only, so its
# tap stands 25 um above them.
lassign [macro_box *u_ref_ring?u_even_low?macro] ring_west even_bottom
lassign [macro_box *u_ref_ring?u_odd_low?macro] - - - odd_top
lassign [macro_box *u_ref_ring?u_even_high?macro] - - ring_east
lassign [macro_box *u_blob_table?u_word_a?macro] blob_west word_a_bottom blob_east
lassign [macro_box *u_blob_table?u_word_b?macro] - - - word_b_top
lassign [macro_box *u_live_buf?u_bank0?macro] live_west - - live_top
lassign [macro_box *u_live_buf?u_bank1?macro] - - live_east
set live_offset [expr {round(25 * $microns)}]
set taps [dict create \
  ring [list $ring_west $ring_east [expr {($odd_top + $even_bottom) / 2}]] \
  blob [list $blob_west $blob_east [expr {($word_b_top + $word_a_bottom) / 2}]] \
  live [list $live_west $live_east [expr {$live_top + $live_offset}]]]

# clock sinks
set clock_port [$block findBTerm clk]
set root_net [$clock_port getNet]
set sinks {}
foreach iterm [$root_net getITerms] {
  if {![$iterm isInputSignal]} {
    continue
  }
  set master [[$iterm getInst] getMaster]
  if {[$master isBlock]} {
    set kind sram
  } elseif {[string match sg13g2_slgcp* [$master getName]]} {
    set kind gate
  } else {
    set kind flop
  }
  lassign [$iterm getAvgXY] - x y
  lappend sinks [list $iterm $kind $x $y]
}

# regions
# Every sink goes to the nearest tap. A tap starts at the middle of the channel and moves along it to
# the mean position of the flops it serves, and the sinks are then assigned again.
proc nearest_tap {tap_places x y} {
  set best ""
  dict for {name place} $tap_places {
    lassign $place tap_x tap_y
    set distance [expr {abs($x - $tap_x) + abs($y - $tap_y)}]
    if {$best eq "" || $distance < $best_distance} {
      set best $name
      set best_distance $distance
    }
  }
  return $best
}

set tap_places [dict create]
dict for {name channel} $taps {
  lassign $channel west east middle
  dict set tap_places $name [list [expr {($west + $east) / 2}] $middle]
}
for {set round 0} {$round < 2} {incr round} {
  set sum [dict create]
  foreach sink $sinks {
    lassign $sink iterm kind x y
    if {$kind eq "flop"} {
      set name [nearest_tap $tap_places $x $y]
      dict lappend sum $name $x
    }
  }
  dict for {name channel} $taps {
    lassign $channel west east middle
    if {![dict exists $sum $name]} {
      continue
    }
    set xs [dict get $sum $name]
    set mean [expr {[tcl::mathop::+ {*}$xs] / double([llength $xs])}]
    dict set tap_places $name [list [expr {round(min(max($mean, $west), $east))}] $middle]
  }
}

# buffers
# A clock buffer stands where it is put until the detailed placement after the tree legalizes it. Its
# output net takes another name, since a netlist reader cannot have a cell and a wire of one name.
proc clock_buffer {master_name x y input_net name} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master_name] $name]
  set output_net [odb::dbNet_create $block ${name}_net]
  $output_net setSigType CLOCK
  [$inst findITerm A] connect $input_net
  [$inst findITerm X] connect $output_net
  $inst setLocation [expr {round($x)}] [expr {round($y)}]
  $inst setPlacementStatus PLACED
  return $output_net
}

# Buffers are spread evenly along a straight run, about CTS_BUF_DISTANCE apart, and the last one
# stands at the end of the run. A short run on the spine gets none.
set ::trunk_spacing [expr {round($::env(CTS_BUF_DISTANCE) * $microns)}]
set ::trunk_points {}
proc trunk_run {net x0 y0 x1 y1 least} {
  set length [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  set count [expr {max($least, round($length / double($::trunk_spacing)))}]
  for {set step 1} {$step <= $count} {incr step} {
    set x [expr {$x0 + ($x1 - $x0) * $step / $count}]
    set y [expr {$y0 + ($y1 - $y0) * $step / $count}]
    set net [clock_buffer sg13g2_buf_16 $x $y $net clock_trunk_[llength $::trunk_points]]
    lappend ::trunk_points [list $x $y $net]
  }
  return $net
}

# root
set pin_box [[lindex [$clock_port getBPins] 0] getBBox]
set root_x [expr {max([$pin_box xMin], [$core xMin])}]
set root_y [$core yMin]
foreach sink $sinks {
  [lindex $sink 0] disconnect
}
set root_net [clock_buffer sg13g2_buf_16 $root_x $root_y $root_net clock_root]
lappend ::trunk_points [list $root_x $root_y $root_net]

# trunk
# A spine runs north along the west edge from the root, and at the height of each tap a branch turns
# east to it.
set spine_net $root_net
set spine_y $root_y
set tap_inputs [dict create]
set order {}
dict for {name place} $tap_places {
  lappend order [list [lindex $place 1] $name]
}
foreach entry [lsort -integer -index 0 $order] {
  set name [lindex $entry 1]
  lassign [dict get $tap_places $name] tap_x tap_y
  set spine_net [trunk_run $spine_net $root_x $spine_y $root_x $tap_y 0]
  set spine_y $tap_y
  dict set tap_inputs $name [trunk_run $spine_net $root_x $tap_y $tap_x $tap_y 1]
}

# clusters
# The flops of a region are grouped by squares of 400 um, and a group of fewer than 24 joins the
# nearest other group. Each group gets a head buffer at its middle and a tree of its own below it.
# One tree over a whole region spread the arrivals by up to 0.45 ns, because the regions are not
# compact. A gated net keeps one tree from its gate.
set ::cluster_size [expr {round(400 * $microns)}]
set ::balance_heads {}
set ::cluster_nets {}

proc middle {iterms} {
  set sum_x 0.0
  set sum_y 0.0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {$sum_x / [llength $iterms]}] [expr {$sum_y / [llength $iterms]}]]
}

proc cluster_heads {iterms input_net prefix} {
  set groups [dict create]
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] - x y
    dict lappend groups [expr {int($x / $::cluster_size)}],[expr {int($y / $::cluster_size)}] $iterm
  }
  set small {}
  dict for {key members} $groups {
    if {[llength $members] < 24 && [dict size $groups] > 1} {
      lappend small $key
    }
  }
  foreach key $small {
    lassign [middle [dict get $groups $key]] x y
    set best ""
    dict for {other members} $groups {
      if {$other eq $key || $other in $small} {
        continue
      }
      lassign [middle $members] other_x other_y
      set distance [expr {abs($x - $other_x) + abs($y - $other_y)}]
      if {$best eq "" || $distance < $best_distance} {
        set best $other
        set best_distance $distance
      }
    }
    if {$best ne ""} {
      dict lappend groups $best {*}[dict get $groups $key]
      dict unset groups $key
    }
  }
  set index 0
  dict for {key members} $groups {
    lassign [middle $members] x y
    set name ${prefix}_$index
    set net [clock_buffer sg13g2_buf_16 $x $y $input_net $name]
    foreach iterm $members {
      $iterm connect $net
    }
    lappend ::balance_heads $name
    lappend ::cluster_nets [$net getName]
    incr index
  }
}

# heads
# Flops and SRAMs hang on the tap of their region. Each SRAM gets a head buffer beside its clock pins.
# Clock gates hang from the nearest trunk buffer outside the channels, ahead of the taps, because a gate
# makes its branch deeper.
set flops [dict create]
set srams [dict create]
set sram_regions [dict create]
set gate_heads {}
set gates [dict create]
# The last trunk buffer of a run stands in its channel, and the heads' wires from there crowded the blob channel's
# mouth past what the global router could clear, so the gates hang from the buffers before it.
set tap_nets [dict values $tap_inputs]
foreach sink $sinks {
  lassign $sink iterm kind x y
  set region [nearest_tap $tap_places $x $y]
  set inst [$iterm getInst]
  switch $kind {
    flop {
      dict lappend flops $region $iterm
    }
    sram {
      dict lappend srams [$inst getName] $iterm
      dict set sram_regions [$inst getName] $region
    }
    gate {
      set best ""
      foreach point $::trunk_points {
        lassign $point trunk_x trunk_y trunk_net
        if {$trunk_net in $tap_nets} {
          continue
        }
        set distance [expr {abs($x - $trunk_x) + abs($y - $trunk_y)}]
        if {$best eq "" || $distance < $best_distance} {
          set best $point
          set best_distance $distance
        }
      }
      dict lappend gates [lindex $best 2] $iterm
      # The tree builder cannot find a net named with brackets from a generate loop, so those lose them.
      set gated [[$inst findITerm GCLK] getNet]
      if {[regexp {[][]} [$gated getName]]} {
        $gated rename [regsub -all {\\?[][]} [$gated getName] _]
      }
      lappend ::cluster_nets [$gated getName]
    }
  }
}

# gate heads
# The clock gates that share a trunk buffer are grouped by squares of 300 um, and each group gets one head at its
# middle, so that one wire runs from the trunk to a group of gates rather than one to each gate. Each gate is a
# branch of its own for the balance, since the gates of a group drive trees of very different depth.
set gate_square [expr {round(300 * $microns)}]
dict for {trunk_net members} $gates {
  set groups [dict create]
  foreach iterm $members {
    lassign [$iterm getAvgXY] - x y
    dict lappend groups [expr {int($x / $gate_square)}],[expr {int($y / $gate_square)}] $iterm
  }
  dict for {key group} $groups {
    lassign [middle $group] x y
    set name clock_gate_[llength $gate_heads]
    lappend gate_heads $name
    set head_net [clock_buffer sg13g2_buf_8 $x $y $trunk_net $name]
    foreach iterm $group {
      $iterm connect $head_net
      lappend ::balance_heads [[$iterm getInst] getName]
    }
  }
}
utl::info FLW 923 "[llength [concat {*}[dict values $gates]]] clock gates under [llength $gate_heads] heads."
dict for {region members} $flops {
  cluster_heads $members [dict get $tap_inputs $region] clock_tap_$region
}
set index 0
dict for {sram members} $srams {
  lassign [middle $members] x y
  set name clock_sram_$index
  incr index
  set net [clock_buffer sg13g2_buf_8 $x $y [dict get $tap_inputs [dict get $sram_regions $sram]] $name]
  foreach iterm $members {
    $iterm connect $net
  }
  lappend ::balance_heads $name
}

# fanout
# IHP's fanout limit of 8 holds on the clock too. Where a clock buffer drives more, the loads are
# split by direction into groups of at most 8, each behind a buffer beside the driver.
set ::fanout_buffers 0
proc limit_fanout {net} {
  set driver ""
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver [$iterm getInst]
    }
  }
  if {$driver eq ""} {
    return
  }
  lassign [$driver getLocation] driver_x driver_y
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] - x y
      lappend loads [list [expr {atan2($y - $driver_y, $x - $driver_x)}] $iterm]
    }
  }
  if {[llength $loads] <= 8} {
    return
  }
  set groups [expr {int(ceil([llength $loads] / 8.0))}]
  set size [expr {int(ceil([llength $loads] / double($groups)))}]
  set loads [lsort -real -index 0 $loads]
  for {set first 0} {$first < [llength $loads]} {incr first $size} {
    set group_net [clock_buffer sg13g2_buf_16 $driver_x $driver_y $net clock_fanout_$::fanout_buffers]
    incr ::fanout_buffers
    foreach load [lrange $loads $first [expr {$first + $size - 1}]] {
      set iterm [lindex $load 1]
      $iterm disconnect
      $iterm connect $group_net
    }
  }
}

foreach point $::trunk_points {
  limit_fanout [lindex $point 2]
}

utl::info FLW 920 "Clock trunk: [llength $::trunk_points] trunk buffers, [llength $::cluster_nets] trees, [llength $::balance_heads] branches."

# tree below the heads
# CTS_ARGS replaces the flow's own arguments, so the stage settings are repeated here. Only the listed
# nets get a tree, so the trunk and the heads stay as they are.
set ::env(CTS_ARGS) [list -sink_clustering_enable -repair_clock_nets -apply_ndr none \
  -sink_clustering_size $::env(CTS_CLUSTER_SIZE) -sink_clustering_max_diameter $::env(CTS_CLUSTER_DIAMETER) \
  -distance_between_buffers $::env(CTS_BUF_DISTANCE) -buf_list $::env(CTS_BUF_LIST) -clk_nets $::cluster_nets]

# balance
# The widest branch sets the skew, so every branch is centred in a window of that width which ends at
# the latest sink of the unbalanced tree. Pads go in front of the head of a branch until the middle of
# its arrivals reaches the middle of the window, the largest pad that fits the gap first. Pad delays
# are those of the slow corner into a buffer input, with the head slowed by the pad edge. The routed
# clock will lie between the platform wire estimate and the Metal4 and Metal5 one, which part far on
# long nets, so both are averaged, and the log gives the platform figures first. The flow calls the
# tree builder right after this hook, so the balance runs at the end of that call.
set ::pad_cells {sg13g2_dlygate4sd3_1 0.65 sg13g2_dlygate4sd2_1 0.36 sg13g2_dlygate4sd1_1 0.27 sg13g2_buf_2 0.12}

proc branch_sinks {net} {
  set sinks {}
  if {$net eq "NULL"} {
    return {}
  }
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^sg13g2_(buf|inv|dlygate|slgcp)} [[$inst getMaster] getName]]} {
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal]} {
          lappend sinks {*}[branch_sinks [$output getNet]]
        }
      }
    } else {
      lappend sinks [$iterm getName /]
    }
  }
  return $sinks
}

# sizing
# Below the trunk each clock buffer gets the smallest drive whose load, pins and wire, stays within its limit at
# the slow corner, which keeps every edge under about 100 ps. The wire is the net's half perimeter at the
# platform's clock capacitance, with a third added for the branching of a tree. Leaves, which drive registers and
# SRAMs, may go down to buf_4. A buffer that drives other buffers or gates keeps at least buf_8, since its delay
# repeats in every sink below it and the gated branches are the latest of the tree.
set ::leaf_limits {sg13g2_buf_4 0.055 sg13g2_buf_8 0.110 sg13g2_buf_16 1.0}
set ::inner_limits {sg13g2_buf_8 0.080 sg13g2_buf_16 1.0}

proc net_load {net} {
  set load 0.0
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] - x y
    lappend xs $x
    lappend ys $y
    if {[$iterm isInputSignal]} {
      set master [[$iterm getInst] getMaster]
      set pin [get_lib_pins -quiet */[$master getName]/[[$iterm getMTerm] getName]]
      if {$pin ne ""} {
        set load [expr {$load + [get_property [lindex $pin 0] capacitance]}]
      }
    }
  }
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  set span [expr {([tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
    [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]) / double($microns)}]
  return [expr {$load + $span * 1.33 * 1.448e-4}]
}

proc size_clock_buffers {} {
  set block [ord::get_db_block]
  set counts [dict create]
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [regexp {^clock_(root|trunk_)} $name]} {
      continue
    }
    set output [[$inst findITerm X] getNet]
    if {$output eq "NULL" || [$output getSigType] ne "CLOCK"} {
      continue
    }
    set load [net_load $output]
    set limits $::inner_limits
    foreach iterm [$output getITerms] {
      if {[$iterm isInputSignal] && ![regexp {^sg13g2_(buf|dlygate|slgcp)} [[[$iterm getInst] getMaster] getName]]} {
        set limits $::leaf_limits
        break
      }
    }
    foreach {master limit} $limits {
      if {$load <= $limit} {
        break
      }
    }
    if {$master ne [[$inst getMaster] getName]} {
      $inst swapMaster [[ord::get_db] findMaster $master]
    }
    dict incr counts $master
  }
  utl::info FLW 922 "Clock buffers below the trunk: [join [lmap {master count} $counts {format "%d %s" $count $master}] {, }]."
}

# A branch starts at a head buffer or at a clock gate.
proc head_pin {name direction} {
  set inst [[ord::get_db_block] findInst $name]
  set gate [string match sg13g2_slgcp* [[$inst getMaster] getName]]
  if {$direction eq "input"} {
    return [$inst findITerm [expr {$gate ? "CLK" : "A"}]]
  }
  return [$inst findITerm [expr {$gate ? "GCLK" : "X"}]]
}

proc balance_branches {args} {
  trace remove execution clock_tree_synthesis leave balance_branches
  set block [ord::get_db_block]

  # At a buffer distance of 700 um the first buffer below a head drives 16 or 32 loads.
  foreach net [$block getNets] {
    if {[$net getSigType] eq "CLOCK"} {
      limit_fanout $net
    }
  }
  size_clock_buffers

  set branch_pins [dict create]
  foreach head_name $::balance_heads {
    set pins {}
    foreach pin_name [branch_sinks [[head_pin $head_name output] getNet]] {
      lappend pins [get_pins $pin_name]
    }
    dict set branch_pins $head_name $pins
  }
  set_propagated_clock [all_clocks]
  set pads 0
  for {set round 0} {$round < 20} {incr round} {
    set middles [dict create]
    set spreads [dict create]
    set figures {}
    foreach estimate {platform layers} {
      if {$estimate eq "platform"} {
        source $::env(PLATFORM_DIR)/setRC.tcl
      } else {
        set_wire_rc -clock -layers {Metal4 Metal5}
      }
      estimate_parasitics -placement
      set every {}
      dict for {head_name pins} $branch_pins {
        set arrivals {}
        foreach pin $pins {
          lappend arrivals [get_property $pin arrival_max_rise]
        }
        set arrivals [lsort -real $arrivals]
        lappend every {*}$arrivals
        dict lappend middles $head_name [expr {([lindex $arrivals 0] + [lindex $arrivals end]) / 4}]
        dict lappend spreads $head_name [expr {([lindex $arrivals end] - [lindex $arrivals 0]) / 2}]
      }
      set every [lsort -real $every]
      lappend figures [lindex $every end] [expr {[lindex $every end] - [lindex $every 0]}]
    }
    set latest {}
    set widest 0.0
    dict for {head_name halves} $middles {
      dict set middles $head_name [tcl::mathop::+ {*}$halves]
      set spread [tcl::mathop::+ {*}[dict get $spreads $head_name]]
      lappend latest [expr {[dict get $middles $head_name] + $spread / 2}]
      set widest [expr {max($widest, $spread)}]
    }
    if {$round == 0} {
      set target [expr {[tcl::mathfunc::max {*}$latest] - $widest / 2}]
    }
    utl::info FLW 921 [format "Clock balance round %d, %d pads: insertion %.3f and %.3f ns, skew %.3f and %.3f ns." \
      $round $pads [lindex $figures 0] [lindex $figures 2] [lindex $figures 1] [lindex $figures 3]]
    set added 0
    dict for {head_name middle} $middles {
      set gap [expr {$target - $middle}]
      foreach {master delay} $::pad_cells {
        if {$delay < $gap + 0.02} {
          set head [head_pin $head_name input]
          lassign [[$head getInst] getLocation] x y
          set pad_net [clock_buffer $master $x $y [$head getNet] clock_pad_$pads]
          $head disconnect
          $head connect $pad_net
          incr pads
          incr added
          break
        }
      }
    }
    if {$added == 0} {
      break
    }
  }
}
trace add execution clock_tree_synthesis leave balance_branches
