# Site survey of a database for the spare fabric: rows, macros, and every cell with its worst setup and hold slack at
# the slow and fast corners, on sign-off's parasitics of a routed database or on placement's estimate

foreach name {SURVEY_ODB SURVEY_SDC SURVEY_SPEF_DIR SURVEY_SLOW_LIBERTY SURVEY_FAST_LIBERTY SURVEY_OUT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

define_corners slow fast
foreach liberty $::env(SURVEY_SLOW_LIBERTY) {
  read_liberty -corner slow $liberty
}
foreach liberty $::env(SURVEY_FAST_LIBERTY) {
  read_liberty -corner fast $liberty
}
read_db $::env(SURVEY_ODB)
read_sdc $::env(SURVEY_SDC)
# A placed database has no extraction: SURVEY_SPEF_DIR = placement estimates its wires from placement with the
# platform's layer values, as the flow does.
if {$::env(SURVEY_SPEF_DIR) eq "placement"} {
  # The clocks stay ideal, since the tree is not built.
  source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl
  estimate_parasitics -placement
} else {
  set_propagated_clock [all_clocks]
  read_spef -corner slow $::env(SURVEY_SPEF_DIR)/slow_1p08V_125C.spef
  read_spef -corner fast $::env(SURVEY_SPEF_DIR)/fast_1p32V_m40C.spef
}
report_wns
report_worst_slack -min

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set out [open $::env(SURVEY_OUT) w]

# outline and rows
set die [$block getDieArea]
puts $out [join [list die [$die xMin] [$die yMin] [$die xMax] [$die yMax] $dbu] \t]
foreach row [$block getRows] {
  set box [$row getBBox]
  set site [$row getSite]
  puts $out [join [list row [$row getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$site getWidth] \
    [$row getOrient]] \t]
}

# cells
# Slack is the worst over a cell's pins; a pin on no timed path reads as a large number.
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set box [$inst getBBox]
  set setup 1e9
  set hold 1e9
  if {![$master isBlock] && ![string match sg13g2_fill_* [$master getName]]} {
    foreach pin [get_pins -quiet -of_objects [get_cells [$inst getName]]] {
      set slack [get_property $pin slack_max]
      if {$slack ne "" && $slack < $setup} {
        set setup $slack
      }
      set slack [get_property $pin slack_min]
      if {$slack ne "" && $slack < $hold} {
        set hold $slack
      }
    }
  }
  set kind cell
  if {[$master isBlock]} {
    set kind macro
  } elseif {[string match sg13g2_fill_* [$master getName]]} {
    set kind fill
  } elseif {[$inst isFixed] || [$master getType] ne "CORE"} {
    set kind [string tolower [$master getType]]
  }
  puts $out [join [list inst [$inst getName] [$master getName] $kind [$box xMin] [$box yMin] [$box xMax] [$box yMax] \
    [$inst getOrient] $setup $hold] \t]
}
close $out
