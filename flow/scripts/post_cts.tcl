# Timing repair with the clock tree built

# constraints
# SDC_FILE is unset by now, so the flow constraints come under our own name. With the tree built, the
# port budgets count from the mean clock arrival at the registers, and clk_ctl returns on the divider.
set ::clock_tree_built 1
source $::env(ELAENIA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# setup repair
repair_timing_helper -setup

# rebuffer chains
# Setup repair can string dozens of single-fanout rebuffer cells on one side path and then fail on it
# (40 in a row on a labeler path, 4.5 ns). Every chain of three or more is removed, and a second pass
# repairs without new buffers.
set block [ord::get_db_block]
set chained {}
foreach inst [$block getInsts] {
  if {![string match rebuffer* [$inst getName]]} {
    continue
  }
  set length 1
  set link $inst
  set members [list [$inst getName]]
  while {1} {
    set loads [[[$link findITerm X] getNet] getITerms]
    if {[llength $loads] != 2} {
      break
    }
    set next ""
    foreach iterm $loads {
      if {[$iterm isInputSignal] && [string match rebuffer* [[$iterm getInst] getName]]} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} {
      break
    }
    set link $next
    lappend members [$link getName]
  }
  if {[llength $members] >= 3} {
    lappend chained {*}$members
  }
}
set chained [lsort -unique $chained]
if {[llength $chained]} {
  remove_buffers {*}$chained
  utl::info FLW 912 "Removed [llength $chained] buffers in rebuffer chains."
  estimate_parasitics -placement
  repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -repair_tns $::env(TNS_END_PERCENT) \
    -sequence unbuffer,sizeup -match_cell_footprint -verbose
}

# hold repair
# Hold at the slow and fast corners, with the margin of the placement stage.
repair_timing_helper -hold
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
set report [open $::env(REPORTS_DIR)/cts_timing.rpt w]
foreach name [sta::scenes] {
  set scene [sta::find_scene $name]
  set line [format "After the tree (%s): WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $name \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/cts_timing.rpt
