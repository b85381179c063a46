# Clock tree power at the typical corner from a placed or routed database, with placement-estimated or extracted
# parasitics and the clocks' own activity, for each cell of the census that clock_census.tcl writes

foreach name {TREE_ODB TREE_SDC TREE_CENSUS TREE_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set platform $::env(FLOW_HOME)/platforms/ihp-sg13g2
set sram $::env(PDK_ROOT)/ihp-sg13g2/libs.ref/sg13g2_sram/lib
read_liberty $platform/lib/sg13g2_stdcell_typ_1p20V_25C.lib
foreach macro {RM_IHPSG13_1P_512x64_c2_bm_bist RM_IHPSG13_2P_512x32_c2_bm_bist RM_IHPSG13_2P_256x32_c2_bm_bist} {
  read_liberty $sram/${macro}_typ_1p20V_25C.lib
}
read_db $::env(TREE_ODB)
read_sdc $::env(TREE_SDC)
set_propagated_clock [all_clocks]
source $platform/setRC.tcl
if {[info exists ::env(TREE_SPEF)] && $::env(TREE_SPEF) ne ""} {
  read_spef $::env(TREE_SPEF)
} else {
  estimate_parasitics -placement
}

# every census cell's power, in JSON, and the design's total
set census [open $::env(TREE_CENSUS)]
gets $census
set cells {}
set missing 0
while {[gets $census line] >= 0} {
  set cell [sta::find_instance [lindex [split $line \t] 0]]
  if {$cell eq "NULL" || $cell eq ""} {
    incr missing
  } else {
    lappend cells $cell
  }
}
close $census
if {$missing} {
  error "$missing census cells are not in the database"
}
report_power -instances $cells -format json -digits 9 > $::env(TREE_OUT)
report_power -digits 6
