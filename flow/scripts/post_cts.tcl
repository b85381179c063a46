# Timing repair with the clock tree built

# constraints
# SDC_FILE is unset by now, so the flow constraints come under our own name. With the tree built, the
# port budgets count from the mean clock arrival at the registers, and clk_ctl returns on the divider.
set ::clock_tree_built 1
source $::env(ELAENIA_FLOW_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# repair
# Setup and hold at the slow and fast corners, with the margins of the placement stage.
repair_timing_helper
detailed_placement
check_placement -verbose
estimate_parasitics -placement

# figures
set report [open $::env(REPORTS_DIR)/cts_timing.rpt w]
foreach scene [sta::scenes] {
  set line [format "After the tree (%s): WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" [$scene name] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
  puts $line
  puts $report $line
}
close $report
report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/cts_timing.rpt
report_checks -path_delay min -group_path_count 10 -endpoint_path_count 1 -format end >> $::env(REPORTS_DIR)/cts_timing.rpt
