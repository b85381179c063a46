# Assertion of the synchronized resets through clear and preset arcs, at one corner

foreach name {RESET_ARCS_ODB RESET_ARCS_SDC RESET_ARCS_SPEF RESET_ARCS_LIBERTY RESET_ARCS_CORNER RESET_ARCS_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set corner $::env(RESET_ARCS_CORNER)
set spef $::env(RESET_ARCS_SPEF)
set files [list $::env(RESET_ARCS_ODB) $::env(RESET_ARCS_SDC) {*}$::env(RESET_ARCS_LIBERTY)]
if {$spef ne "placement"} {
  lappend files $spef
}
foreach file $files {
  if {![file readable $file]} {
    error "no file $file"
  }
}

# design at the corner
suppress_message STA 1212
foreach liberty $::env(RESET_ARCS_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(RESET_ARCS_ODB)

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
    error "no Liberty view of [$master getName]"
  }
}

# parasitics
# Only the bad-input cases of checks-selftest estimate them (RESET_ARCS_SPEF=placement).
if {$spef eq "placement"} {
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
  set parasitics "estimated from placement"
} else {
  sta::set_path_divider [lindex [exec grep -m1 DIVIDER $spef] 1]
  read_spef $spef
  sta::set_path_divider /
  set parasitics "extracted ($spef)"
}

# constraints as sign-off reads them
set ::clock_tree_built 1
read_sdc $::env(RESET_ARCS_SDC)
set_propagated_clock [all_clocks]
set_operating_conditions -analysis_type on_chip_variation
sta::set_recovery_removal_checks_enabled 1

# A SPEF of another database leaves loaded nets without parasitics. Drivers with no load (spare cells, unread SRAM
# outputs and inputs) have none in any extraction.
if {$spef ne "placement"} {
  sta::redirect_string_begin
  report_parasitic_annotation -report_unannotated
  set annotation [sta::redirect_string_end]
  if {![regexp {Found (\d+) unannotated drivers\.\n(.*)Found (\d+) partially unannotated drivers} $annotation -> \
    count names partial]} {
    error "no annotation counts in: $annotation"
  }
  set bare {}
  foreach name [split [string trim $names] \n] {
    set name [string trim $name]
    set driver [get_pins -quiet $name]
    if {$driver ne ""} {
      set net [get_nets -quiet -of_objects $driver]
    } else {
      set net [get_nets -quiet $name]
    }
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction==input"]]} {
      lappend bare $name
    }
  }
  if {[llength $bare]} {
    error "[llength $bare] loaded drivers have no parasitics in $spef, the first [lindex $bare 0]"
  }
  if {$partial > 0} {
    error "$partial drivers are partly annotated in $spef"
  }
}

# synchronizers
set starts [dict create]
foreach {reset pattern} {control *u_control_reset_sync?data_out* core *u_core_reset_sync?data_out*} {
  set cells {}
  foreach cell [get_cells -hierarchical $pattern] {
    if {[llength [get_pins -of_objects $cell -filter is_register_clock]]} {
      lappend cells $cell
    }
  }
  if {[llength $cells] != 1} {
    error "the $reset reset synchronizer's last stage matched [llength $cells] cells"
  }
  dict set starts $reset $cells
}

# registers that each synchronizer holds in reset
# The walk goes back from every clear or preset pin through wires, gates and the clear arcs of other registers
# (csr_release for the control reset) to the registers whose outputs drive it.
proc reset_sources {pin} {
  global known_sources
  set key [get_full_name $pin]
  if {[info exists known_sources($key)]} {
    return $known_sources($key)
  }
  set known_sources($key) {}
  set found {}
  set edges [[lindex [$pin vertices] 0] in_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    switch -- [$edge role] {
      wire - combinational - "Reg Set/Clr" {
        lappend found {*}[reset_sources [$edge from_pin]]
      }
      "Reg Clk to Q" {
        lappend found [get_full_name [$pin instance]]
      }
    }
  }
  $edges finish
  set known_sources($key) [lsort -unique $found]
}

set held [dict create control {} core {}]
foreach pin [all_registers -async_pins] {
  set sources [reset_sources $pin]
  dict for {reset cell} $starts {
    if {[get_full_name $cell] in $sources} {
      dict set held $reset [get_full_name [$pin instance]] 1
    }
  }
}
dict for {reset registers} $held {
  if {[dict size $registers] == 0} {
    error "the $reset reset synchronizer holds no register in reset"
  }
}

# A clock gate is held with the registers behind it, since a gated clock does nothing to a register in reset.
proc clocked_registers {pin} {
  set found {}
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {wire combinational}} {
      continue
    }
    set next [$edge to_pin]
    if {[get_property $next is_register_clock]} {
      lappend found [get_full_name [$next instance]]
    } else {
      lappend found {*}[clocked_registers $next]
    }
  }
  $edges finish
  return $found
}

set gated [dict create]
proc holds {reset inst} {
  global held gated
  set name [get_full_name $inst]
  if {[dict exists $held $reset $name]} {
    return 1
  }
  if {[llength [get_pins -of_objects $inst -filter is_register_clock]]} {
    return 0
  }
  if {![dict exists $gated $name]} {
    set registers {}
    foreach output [get_pins -of_objects $inst -filter "direction==output"] {
      lappend registers {*}[clocked_registers $output]
    }
    dict set gated $name [lsort -unique $registers]
  }
  set registers [dict get $gated $name]
  foreach register $registers {
    if {![dict exists $held $reset $register]} {
      return 0
    }
  }
  return [expr {[llength $registers] > 0}]
}

# paths
# With the variable set, a path from a synchronizer runs on through the clear and preset arcs of the registers that
# it clears. Only paths through another register's output are taken, so every path crosses such an arc. An endpoint
# that the same synchronizer holds in reset ignores its data and is left out.
set sta_preset_clear_arcs_enabled 1
set start_pins [get_pins -of_objects [dict values $starts]]
set outputs {}
foreach pin [all_registers -output_pins] {
  if {$pin ni $start_pins} {
    lappend outputs $pin
  }
}

proc endpoint_class {pin} {
  if {[$pin is_top_level_port]} {
    return port
  }
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} {
    return SRAM
  }
  if {[regexp {^u_csr[./]} [$inst getName]]} {
    return csr
  }
  return core
}

sta::set_report_path_format full_clock_expanded
proc collect_paths {show} {
  global starts outputs counts worst left_out scan_left_out
  set counts [dict create]
  set worst [dict create]
  set left_out [dict create]
  set scan_left_out [dict create]
  dict for {reset cell} $starts {
    foreach side {max min} {
      set check [expr {$side eq "max" ? "setup" : "hold"}]
      set ends [sta::find_timing_paths -from $cell -through $outputs -path_delay $side -group_path_count 1000000 \
        -endpoint_path_count 1 -unique_paths_to_endpoint -sort_by_slack]
      foreach end $ends {
        set pin [$end pin]
        set class [endpoint_class $pin]
        if {$class ne "port" && [holds $reset [$pin instance]]} {
          dict incr left_out [list $reset $check]
          continue
        }

        # A scan flop takes SCD only in shift, and scan_en is 0 in mode func, but the kit's flops time it always.
        if {$class ne "port" && [get_property $pin lib_pin_name] eq "SCD"} {
          dict incr scan_left_out [list $reset $check]
          continue
        }
        set group [list $reset $class $check]
        dict incr counts $group
        if {![dict exists $worst $group]} {
          dict set worst $group [list [expr {[$end slack] * 1e9}] [get_full_name $pin]]
          if {$show} {
            puts "\nWorst $check path from the $reset reset to $class"
            sta::report_path_end $end
          }
        }
      }
    }
  }
}

# reset masks
# The values that cross from one reset's registers to the other's (the configuration and the counter clear into the
# core, the core's words into the read data) pass kit cells that take their reset values while the synchronized
# reset is asserted. Without the masks held those crossings must show paths, so that holding them proves something.
# With the reset input of every mask cell held at 0 they must show none, and what remains is judged by its slack.
set masked [dict create control 0 core 0]
set mask_pins {}
foreach cell [get_cells -hierarchical *u_reset_mask_cell] {
  set master [get_property $cell ref_name]
  switch -glob -- $master {
    sg13g2_and2_* { set pin [get_pins -of_objects $cell -filter "lib_pin_name==A"] }
    sg13g2_mux2_* { set pin [get_pins -of_objects $cell -filter "lib_pin_name==S"] }
    default { error "mask cell [get_full_name $cell] is a $master" }
  }
  set name [get_full_name $cell]
  set reset [expr {[string match *u_core_read_mask* $name] ? "core" : "control"}]
  dict incr masked $reset
  lappend mask_pins $pin
}
dict for {reset count} $masked {
  if {$count == 0} {
    error "no reset mask cell of the $reset reset"
  }
}
set designed_out {{control core} {control csr} {core csr}}

collect_paths 0
set unmasked $counts
set_case_analysis 0 $mask_pins
collect_paths 1

# judgement
# Output ports are reported but not judged. Every register and clock gate of the core that the core reset reaches
# is one that it holds in reset, and the control reset clears no register whose value reaches an SRAM pin, so the
# paths into SRAM pins are the ones left to time.
set expected {{core SRAM}}
set report [open $::env(RESET_ARCS_REPORT) w]
set failures {}
proc say {report line} {
  puts $line
  puts $report $line
}

say $report "Reset assertion through clear and preset arcs in $::env(RESET_ARCS_ODB) at $corner"
say $report "constraints $::env(RESET_ARCS_SDC), parasitics $parasitics"
say $report "reset mask cells held at their reset input: [dict get $masked control] of the control reset,\
  [dict get $masked core] of the core reset"
foreach group $designed_out {
  lassign $group reset class
  set before 0
  foreach check {setup hold} {
    if {[dict exists $unmasked [list $reset $class $check]]} {
      set before [expr {max($before, [dict get $unmasked [list $reset $class $check]])}]
    }
  }
  if {$before == 0} {
    lappend failures "no path from the $reset reset through a clear arc to $class even with the masks free"
  }
  say $report "$reset reset to $class: $before endpoints with the masks free"
}
say $report [format "%-8s %-6s %-6s %9s %9s  %s" reset to check endpoints slack_ns "worst endpoint"]
set worst_of [dict create]
foreach reset {control core} {
  foreach class {core csr SRAM port} {
    foreach check {setup hold} {
      set group [list $reset $class $check]
      if {![dict exists $counts $group]} {
        if {[list $reset $class] in $expected} {
          lappend failures "no $check path from the $reset reset through a clear arc to $class"
        }
        continue
      }
      lassign [dict get $worst $group] slack endpoint
      set note [expr {$class eq "port" ? "  (not judged)" : ""}]
      say $report [format "%-8s %-6s %-6s %9d %+9.3f  %s%s" $reset $class $check [dict get $counts $group] $slack \
        $endpoint $note]
      if {$class eq "port"} {
        continue
      }
      if {$slack < 0.0} {
        lappend failures [format "negative %s slack from the %s reset to %s: %.3f ns at %s" $check $reset $class \
          $slack $endpoint]
      }
      if {![dict exists $worst_of $check] || $slack < [lindex [dict get $worst_of $check] 0]} {
        dict set worst_of $check [list $slack $endpoint $reset]
      }
    }
  }
}
dict for {key count} $left_out {
  lassign $key reset check
  say $report "$reset reset, $check: $count endpoints that it holds in reset left out"
}
dict for {key count} $scan_left_out {
  lassign $key reset check
  say $report "$reset reset, $check: $count scan data inputs (SCD) left out"
}
foreach failure $failures {
  say $report "FAIL $failure"
}
set figures {}
foreach check {setup hold} {
  if {[dict exists $worst_of $check]} {
    lassign [dict get $worst_of $check] slack endpoint reset
    lappend figures [format "%s %+.3f ns at %s (%s reset)" $check $slack $endpoint $reset]
  }
}
if {[llength $figures] == 0} {
  lappend figures "no path through a clear arc"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
say $report "RESET ARCS $verdict at $corner: [join $figures {, }]"
close $report
if {[llength $failures]} {
  exit 1
}
