# Mode func at 115 MHz on a routed database with sign-off's parasitics of it

# The slow corner is read for setup and the fast one for hold. Loading both in one session mixes the
# generated clock's latency between them, so each gets a session of its own (make eco115-timing).
set corner $::env(TIME_CORNER)
set root [file dirname [file dirname [file normalize [info script]]]]
set sdc [expr {[info exists ::env(TIME_SDC)] ? $::env(TIME_SDC) : "$root/eco/constraints/func.sdc"}]

# corner libraries
set cell_libraries $::env(FLOW_HOME)/platforms/ihp-sg13g2/lib
set sram_libraries $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
set srams {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist}
switch $corner {
  slow {
    set parasitics slow_1p08V_125C
    set side max
    set libraries [list $cell_libraries/sg13g2_stdcell_slow_1p08V_125C.lib]
    foreach sram $srams { lappend libraries $sram_libraries/${sram}_slow_1p08V_125C.lib }
  }
  fast {
    set parasitics fast_1p32V_m40C
    set side min
    set libraries [list $cell_libraries/sg13g2_stdcell_fast_1p32V_m40C.lib]
    foreach sram $srams { lappend libraries $sram_libraries/${sram}_fast_1p32V_m55C.lib }
  }
  default { error "TIME_CORNER must be slow or fast, not $corner" }
}

# design, parasitics and constraints
suppress_message STA 1212
foreach library $libraries {
  read_liberty $library
}
read_db $::env(TIME_ODB)
set spef $::env(TIME_SPEF_DIR)/$parasitics.spef
sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
read_spef $spef
sta::set_path_divider /
set ::clock_tree_built 1
read_sdc $sdc
set_propagated_clock [all_clocks]

# A stale SPEF leaves the nets that an ECO added without parasitics.
report_parasitic_annotation

proc unit {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set name [get_full_name [$pin instance]]
  if {[regexp {^(u_[A-Za-z0-9_]+)[./]} $name -> prefix]} {
    return $prefix
  }
  return top
}

# failing endpoints
set ends [sta::find_timing_paths -path_delay $side -group_path_count 100000 -endpoint_path_count 1 \
  -slack_max 0.0 -sort_by_slack]
set total 0.0
set cells [dict create]
set groups [dict create]
set registers [dict create]
foreach end $ends {
  set slack [$end slack]
  set total [expr {$total + $slack}]
  # The path's pins run from the endpoint back through the launching clock tree, which is frozen, so
  # only those up to the startpoint count.
  set start [get_property $end startpoint]
  set finish [get_property $end endpoint]
  foreach pin [[$end path] pins] {
    if {![$pin is_top_level_port]} {
      dict set cells [get_full_name [$pin instance]] [get_property [$pin instance] ref_name]
    }
    if {$pin eq $start} {
      break
    }
  }
  set key [list [unit $start] [unit $finish]]
  regsub {(\[[0-9]+\])?\$_.*$} [get_full_name [$finish instance]] {} register
  dict incr registers $register
  if {[dict exists $groups $key]} {
    lassign [dict get $groups $key] count group_worst
    dict set groups $key [list [incr count] [expr {min($group_worst, $slack)}]]
  } else {
    dict set groups $key [list 1 $slack]
  }
}

# summary
set check [expr {$side eq "max" ? "setup" : "hold"}]
puts ""
puts "mode func, clk [get_property [get_clocks clk] period] ns, corner $parasitics, $check"
puts [format "WNS %.3f ns" [expr {[sta::worst_slack_cmd $side] * 1e9}]]
puts [format "TNS %.3f ns" [expr {$total * 1e9}]]
puts "failing endpoints [llength $ends]"
set logic [llength [lsearch -all -inline -not -regexp [dict values $cells] {^(sg13g2_s?df|RM_IHPSG13)}]]
puts "distinct cells on failing paths [dict size $cells], $logic of them logic"
puts ""
puts [format "%-16s %-16s %9s %10s" start end endpoints "worst (ns)"]
set rows {}
dict for {key value} $groups {
  lappend rows [list {*}$key {*}$value]
}
foreach row [lsort -integer -decreasing -index 2 $rows] {
  lassign $row start finish count group_worst
  puts [format "%-16s %-16s %9d %10.3f" $start $finish $count [expr {$group_worst * 1e9}]]
}
puts ""
puts [format "%-48s %9s" "end register" endpoints]
foreach {register count} [lsort -stride 2 -index 1 -integer -decreasing $registers] {
  puts [format "%-48s %9d" $register $count]
}
puts ""
report_checks -path_delay $side -format full_clock_expanded -digits 3
