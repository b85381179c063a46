# Global routing of the placed design, for its congestion
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(SCRIPTS_DIR)/read_liberty.tcl
read_db $::env(CHECK_ODB)
source $::env(FASTROUTE_TCL)
global_route -allow_congestion -congestion_iterations 30 -verbose \
  -congestion_report_file $::env(CHECK_REPORT_DIR)/place_congestion.rpt
report_wire_length -net * -global_route -summary
