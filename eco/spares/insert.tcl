# Spare-cell fabric on a routed 1.1 database: fill out of the chosen sites, the clusters placed, their tie nets
# routed, antennas checked, fill back and a new database

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [$block getDbUnitsPerMicron]
source $::env(MASKS_DIR)/stage.tcl
source $::env(SPARES_DIR)/route.tcl
set before [cell_state]
set nets_before [net_state]

# cluster list
set clusters [dict create]
set handle [open $::env(SPARES_CLUSTERS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line]} {
    continue
  }
  lassign [split $line \t] cluster seed name master x y orient
  dict lappend clusters $cluster [list $name $master $x $y $orient]
}
close $handle
utl::info FLW 960 "[dict size $clusters] clusters read from $::env(SPARES_CLUSTERS)."

# Every existing cell is locked while the spares go in, and keeps its own status after.
set status [dict create]
foreach inst [$block getInsts] {
  if {![is_fill $inst]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# fill out of the chosen sites only
set by_row [dict create]
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {![[$inst getMaster] isBlock]} {
    dict lappend by_row [$box yMin] $inst
  }
}
set removed 0
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell name master_name x y orient
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    set x1 [expr {$x + [$master getWidth]}]
    set kept {}
    foreach inst [dict get $by_row $y] {
      set box [$inst getBBox]
      if {[$box xMin] >= $x1 || [$box xMax] <= $x} {
        lappend kept $inst
      } elseif {[is_fill $inst]} {
        odb::dbInst_destroy $inst
        incr removed
      } else {
        error "$name at ($x, $y) overlaps [$inst getName], which is no fill"
      }
    }
    dict set by_row $y $kept
  }
}
utl::info FLW 961 "$removed fill cells removed."

# The spares are firm, so that no later legalisation moves them.
set inputs [dict create]
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell name master_name x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal]} {
        dict lappend inputs $cluster [list $x $iterm]
      }
    }
  }
}

# tie nets
# The router follows the new nets from here on.
global_route -start_incremental
set tie_nets [dict create]

# Each tie cell takes up to eight inputs (Liberty's fanout limit), the inputs in order of place.
set ties 0
dict for {cluster pins} $inputs {
  set tie_cells [lsort -command {apply {{a b} {expr {[lindex [$a getLocation] 0] - [lindex [$b getLocation] 0]}}}} \
    [lmap inst [$block getInsts] {
      if {[string match "spare_c${cluster}_tie*" [$inst getName]]} { set inst } else { continue }
    }]]
  set pins [lmap pin [lsort -integer -index 0 $pins] { lindex $pin 1 }]
  if {[llength $pins] > 8 * [llength $tie_cells]} {
    error "cluster $cluster has [llength $pins] inputs for [llength $tie_cells] tie cells"
  }
  foreach tie $tie_cells {
    set number [string range [$tie getName] end end]
    set net [odb::dbNet_create $block "spare_c${cluster}_low$number"]
    dict set tie_nets [$net getName] $net
    [$tie findITerm L_LO] connect $net
    foreach pin [lrange $pins 0 7] {
      $pin connect $net
    }
    set pins [lrange $pins 8 end]
    incr ties
  }
}
utl::info FLW 962 "$ties tie nets."
global_connect
check_placement -verbose

# The clock tree's nets lose their non-default rule and are routed once more with the tie nets. The detailed router
# rips up every net with such a rule whenever it runs, so the repair round and a metal change would otherwise route the
# whole tree again each time, and each such route moved slack by up to 0.2 ns. Without the rule the tree keeps its
# wires from here on, like any signal net.
set clock_nets [dict create]
foreach net [$block getNets] {
  if {[$net getNonDefaultRule] ne "NULL"} {
    $net setNonDefaultRule NULL
    dict set clock_nets [$net getName] $net
  }
}
utl::info FLW 963 "[dict size $clock_nets] clock nets routed again without their non-default rule."

# routing of the tie nets and the clock nets
route_nets [dict merge $tie_nets $clock_nets] $::env(REPORTS_DIR)/5_spares_drc.rpt
set antenna_rounds 0
while {[check_antennas] && $antenna_rounds < $::env(MAX_REPAIR_ANTENNAS_ITER_DRT)} {
  repair_antennas
  detailed_route -output_drc $::env(REPORTS_DIR)/5_spares_drc.rpt -save_guide_updates -verbose 1
  incr antenna_rounds
}

# fill back, and every cell's own status
filler_placement $::env(FILL_CELLS)
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}
global_connect
check_placement -verbose
changes $before

# Spares and their tie nets are dont_touch, so that no later repair sizes, buffers or removes them.
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net [$block getNets] {
  if {[string match spare_c* [$net getName]]} {
    $net setDoNotTouch 1
  }
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
