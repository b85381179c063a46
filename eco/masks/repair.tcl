# Repair round after the 1.1 patch, with sign-off's parasitics of the patched database

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(MASKS_DIR)/stage.tcl

# Unchanged nets keep sign-off's own parasitics, and nets that repair changes are estimated from placement.
foreach {corner parasitics} {slow slow_1p08V_125C fast fast_1p32V_m40C} {
  read_spef -corner $corner $::env(MASKS_SPEF_DIR)/$parasitics.spef
}
est::set_parasitics_src placement
report_parasitic_annotation
report_tns
report_wns
report_worst_slack -min

# The clock tree stays as it is. Cells and nets that were dont_touch before the round (spares) stay so after it.
set untouched_before [dict create]
foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch]} {
    dict set untouched_before $object 1
  }
}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} {
    continue
  }
  set_dont_touch [get_nets -quiet [$net getName]]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set_dont_touch [get_cells [[$iterm getInst] getName]]
    }
  }
}

begin_stage
# The resizer builds its trees from the global routes, and on the patched 115 MHz database it stopped on an
# untouched net (RSZ-0074, a route that reached one of its two pins) until they were rebuilt once, as the
# timing ECO's rounds do after their moves.
global_route -end_incremental
global_route -start_incremental

# MASKS_UPSIZE names cells that take the next drive strength of their kind (_1 to _2). On the base's spares database
# the router's new wires took one long net to 300.8 fF of its driver's 300 at sign-off, which the resizer, on its own
# estimate of the wires, leaves alone.
foreach name [expr {[info exists ::env(MASKS_UPSIZE)] ? $::env(MASKS_UPSIZE) : ""}] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "MASKS_UPSIZE: no instance $name"
  }
  set size [regsub {_1$} [[$inst getMaster] getName] _2]
  set master [[ord::get_db] findMaster $size]
  if {$master eq "NULL" || $size eq [[$inst getMaster] getName]} {
    error "MASKS_UPSIZE: $name ([[$inst getMaster] getName]) has no next size $size"
  }
  $inst swapMaster $master
  utl::info FLW 955 "$name is now $size."
}

# Only failing paths are touched, with a small margin for the estimated wires of the cells that change.
# A repair with nothing to do is left out, since the resizer builds its trees even then.
# MASKS_SETUP_OPTIONS can add flags: on the spares databases the buffer removal stopped on a net that the
# insertion routed (GRT-0703, no route segment at a pin).
set setup_options [expr {[info exists ::env(MASKS_SETUP_OPTIONS)] ? $::env(MASKS_SETUP_OPTIONS) : ""}]
if {[sta::worst_slack_cmd max] < $::env(MASKS_SETUP_MARGIN)} {
  repair_timing -setup -setup_margin $::env(MASKS_SETUP_MARGIN) -skip_pin_swap -skip_buffering {*}$setup_options -verbose
}
if {[sta::worst_slack_cmd min] < $::env(MASKS_HOLD_MARGIN)} {
  repair_timing -hold -hold_margin $::env(MASKS_HOLD_MARGIN) -setup_margin 0.0 -verbose
}
report_tns
report_wns
report_worst_slack -min

# boundary antennas
# Inputs whose own wiring inside the block already breaks the kit's antenna rule get a diode beside their
# first gate, since no wire of the chip can then join them safely.
foreach port $::env(MASKS_DIODE_PORTS) {
  set net [[$block findBTerm $port] getNet]
  set gates [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
  if {[llength $gates] != 1} {
    error "$port reaches [llength $gates] gates, not one"
  }
  set gate [[lindex $gates 0] getInst]
  set diode [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_antennanp] "masks_diode_[$gate getName]"]
  $diode setLocation {*}[$gate getLocation]
  $diode setPlacementStatus PLACED
  [$diode findITerm A] connect $net
  utl::info FLW 953 "$port: a diode beside [$gate getName]."
}

foreach object [concat [$block getInsts] [$block getNets]] {
  if {[$object isDoNotTouch] && ![dict exists $untouched_before $object]} {
    $object setDoNotTouch 0
  }
}

finish_stage 0.0035
