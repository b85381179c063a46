# Placement stop checks and placed timing, for one set of constraints
# The flow stops on a constraint that matches nothing, an unconstrained endpoint, an illegal macro or
# cell and an unconnected supply.
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
source [file join [file dirname [info script]] stop_checks.tcl]
read_db $::env(CHECK_ODB)
set mode $::env(CHECK_MODE)
set problems {}

# constraints
sta::redirect_string_begin
read_sdc $::env(CHECK_SDC)
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[regexp {STA-0(363|366|367|368|369|471)|not found|no valid objects} $line]} {
    lappend problems "$mode constraints: $line"
  }
}
source $::env(PLATFORM_DIR)/setRC.tcl
estimate_parasitics -placement

# endpoints and ports
sta::redirect_string_begin
check_setup -verbose
set messages [sta::redirect_string_end]
foreach line [split $messages "\n"] {
  if {[string match Warning* $line]} {
    lappend problems "$mode check_setup: $line"
  }
}

# layout
lappend problems {*}[macro_problems] {*}[supply_problems 0]
if {[catch {check_placement -verbose} message]} {
  lappend problems "check_placement: $message"
}

# placed timing
set report $::env(CHECK_REPORT)
report_tns -digits 3 > $report
report_wns -digits 3 >> $report
report_worst_slack -max -digits 3 >> $report
report_worst_slack -min -digits 3 >> $report
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 -fields {slew cap fanout} \
  -digits 3 >> $report
report_checks -path_delay min -group_path_count 5 -digits 3 >> $report
puts [format "Placed timing (%s): WNS %.3f ns, TNS %.3f ns, worst hold %.3f ns" $mode \
  [sta::time_sta_ui [sta::worst_slack_cmd max]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]]]

# size
set cells 0
set cell_area 0.0
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock]} {
    incr cells
    set cell_area [expr {$cell_area + [$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  }
}
puts [format "Placed size: %d cells, %.0f um2" $cells $cell_area]
report_design_area

stop_if_problems "$mode placement" $problems
utl::info FLW 905 "Placement check ($mode): constraints match, every endpoint constrained, layout legal."
