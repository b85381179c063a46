# Spare-cell fabric on the placed design, ahead of the clock tree

set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]
foreach name {SPARES_CLUSTERS SPARES_CLUSTER_COUNT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}

# cluster list
set clusters [dict create]
set handle [open $::env(SPARES_CLUSTERS)]
while {[gets $handle line] >= 0} {
  if {[string match "#*" $line] || [string trim $line] eq ""} {
    continue
  }
  set fields [split $line \t]
  if {[llength $fields] != 7} {
    error "unreadable line in $::env(SPARES_CLUSTERS): $line"
  }
  lassign $fields cluster seed name master_name x y orient
  dict lappend clusters $cluster [list $name $master_name $x $y $orient]
}
close $handle

# Every cluster must be there, with the same cells as the first one.
set expected $::env(SPARES_CLUSTER_COUNT)
set contents ""
for {set index 0} {$index < $expected} {incr index} {
  set cluster [format %02d $index]
  if {![dict exists $clusters $cluster]} {
    error "cluster $cluster is missing from $::env(SPARES_CLUSTERS)"
  }
  set cells {}
  foreach cell [dict get $clusters $cluster] {
    lassign $cell name master_name
    if {![string match spare_c${cluster}_* $name]} {
      error "$name is listed in cluster $cluster"
    }
    lappend cells [list [string range $name [string length spare_c${cluster}_] end] $master_name]
  }
  set cells [lsort $cells]
  if {$contents eq ""} {
    set contents $cells
  } elseif {$cells ne $contents} {
    error "cluster $cluster holds [llength $cells] cells that differ from cluster 00's [llength $contents]"
  }
}
if {[dict size $clusters] != $expected} {
  error "$::env(SPARES_CLUSTERS) has [dict size $clusters] clusters, not $expected"
}
set spare_count [expr {$expected * [llength $contents]}]
foreach inst [$block getInsts] {
  if {[string match spare_c* [$inst getName]]} {
    error "the design already holds spare [$inst getName]"
  }
}

# rows
# The rows stop at the macro halos, so one height can hold several rows.
set rows [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [[$row getSite] getWidth]]
  set row_height [[$row getSite] getHeight]
}

# occupied sites
# Cells of one row height are looked up by row, and macros and taller cells against every site. A spare
# that lands on an earlier spare counts as taken too.
set by_row [dict create]
set tall {}
foreach inst [$block getInsts] {
  set box [$inst getBBox]
  if {[$box yMax] - [$box yMin] == $row_height && [dict exists $rows [$box yMin]]} {
    dict lappend by_row [$box yMin] [list [$box xMin] [$box xMax] [$inst getName]]
  } else {
    lappend tall [list [$box xMin] [$box yMin] [$box xMax] [$box yMax] [$inst getName]]
  }
}
set occupied 0
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell name master_name x y
    set master [$db findMaster $master_name]
    if {$master eq "NULL"} {
      error "no master $master_name for $name"
    }
    if {![dict exists $rows $y]} {
      error "$name at ($x, $y) is on no row"
    }
    set x1 [expr {$x + [$master getWidth]}]
    set y1 [expr {$y + [$master getHeight]}]
    set on_sites 0
    foreach row [dict get $rows $y] {
      lassign $row row_x0 row_x1 site
      if {$x >= $row_x0 && $x1 <= $row_x1 && ($x - $row_x0) % $site == 0} {
        set on_sites 1
      }
    }
    if {!$on_sites} {
      error "$name at ($x, $y) is off the sites of its row"
    }
    set covering {}
    if {[dict exists $by_row $y]} {
      foreach entry [dict get $by_row $y] {
        lassign $entry left right other
        if {$left < $x1 && $right > $x} {
          lappend covering $other
        }
      }
    }
    foreach entry $tall {
      lassign $entry left bottom right top other
      if {$left < $x1 && $right > $x && $bottom < $y1 && $top > $y} {
        lappend covering $other
      }
    }
    dict lappend by_row $y [list $x $x1 $name]
    if {[llength $covering]} {
      incr occupied
      utl::info FLW 964 "Site of $name at ([expr {double($x) / $microns}], [expr {double($y) / $microns}]) is taken by\
        [join $covering {, }]."
    }
  }
}

# Every placed cell is locked while the spares are legalized, and keeps its own status after.
set status [dict create]
foreach inst [$block getInsts] {
  if {[$inst isPlaced]} {
    dict set status [$inst getName] [$inst getPlacementStatus]
    $inst setPlacementStatus LOCKED
  }
}

# spares at their sites
set spares {}
dict for {cluster cells} $clusters {
  foreach cell $cells {
    lassign $cell name master_name x y orient
    set inst [odb::dbInst_create $block [$db findMaster $master_name] $name]
    $inst setOrient $orient
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    lappend spares [list $cluster $inst $x $y]
  }
}
if {[llength $spares] != $spare_count} {
  error "[llength $spares] spares created, not $spare_count"
}

# legalization
# A spare whose site is taken goes to the nearest free one. Beyond 20 um the cluster no longer stands
# where the fabric put it, and legalization fails so that the list is generated again.
set_placement_padding -global -left $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT) \
  -right $::env(CELL_PAD_IN_SITES_DETAIL_PLACEMENT)
if {[catch {detailed_placement -max_displacement 20} message]} {
  error "spare legalization failed with $occupied of $spare_count sites taken: $message"
}
dict for {name state} $status {
  [$block findInst $name] setPlacementStatus $state
}

# moves
set moved 0
set farthest 0.0
set farthest_name ""
foreach spare $spares {
  lassign $spare cluster inst x y
  lassign [$inst getLocation] new_x new_y
  set distance [expr {(abs($new_x - $x) + abs($new_y - $y)) / double($microns)}]
  if {$distance > 0} {
    incr moved
    utl::info FLW 965 [format "%s moved %.2f um by legalization." [$inst getName] $distance]
  }
  if {$distance > $farthest} {
    set farthest $distance
    set farthest_name [$inst getName]
  }
}

# tie nets
# Each tie cell takes up to eight inputs (Liberty's fanout limit), the inputs in order of place. The
# flop's clock pin is tied too, so that the tree builder never sees it.
set inputs [dict create]
set ties [dict create]
foreach spare $spares {
  lassign $spare cluster inst
  set x [lindex [$inst getLocation] 0]
  if {[regexp {_tie(\d+)$} [$inst getName] - number]} {
    dict lappend ties $cluster [list $x $number $inst]
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} {
      dict lappend inputs $cluster [list $x $iterm]
    }
  }
}
set tie_nets {}
dict for {cluster pins} $inputs {
  set pins [lmap pin [lsort -integer -index 0 $pins] {lindex $pin 1}]
  set cluster_ties {}
  if {[dict exists $ties $cluster]} {
    set cluster_ties [lsort -integer -index 0 [dict get $ties $cluster]]
  }
  if {[llength $pins] > 8 * [llength $cluster_ties]} {
    error "cluster $cluster has [llength $pins] inputs for [llength $cluster_ties] tie cells"
  }
  foreach tie $cluster_ties {
    lassign $tie - number inst
    set net [odb::dbNet_create $block spare_c${cluster}_low$number]
    foreach iterm [$inst getITerms] {
      if {[$iterm isOutputSignal]} {
        $iterm connect $net
      }
    }
    foreach pin [lrange $pins 0 7] {
      $pin connect $net
    }
    set pins [lrange $pins 8 end]
    lappend tie_nets $net
  }
}

# supplies
# global_connect skips dont_touch cells, so it runs first.
global_connect

# The spares are firm, so that the legalization after the tree and repair moves other cells around
# them. Logic spares, tie cells and tie nets are dont_touch, so that repair neither uses nor removes
# them. Spare flops stay free, because the tree builder stops on a dont_touch flop (ODB-0370).
foreach spare $spares {
  set inst [lindex $spare 1]
  $inst setPlacementStatus FIRM
  if {![string match *_flop* [$inst getName]]} {
    $inst setDoNotTouch 1
  }
}
foreach net $tie_nets {
  $net setDoNotTouch 1
}

# supply pins and inputs
set problems {}
foreach spare $spares {
  set inst [lindex $spare 1]
  foreach iterm [$inst getITerms] {
    set kind [[$iterm getMTerm] getSigType]
    set net [$iterm getNet]
    if {$kind in {POWER GROUND}} {
      if {$net eq "NULL" || [$net getSigType] ne $kind} {
        lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is not on a $kind net"
      }
    } elseif {[$iterm isInputSignal] && $net eq "NULL"} {
      lappend problems "[$inst getName]/[[$iterm getMTerm] getName] is open"
    }
  }
}
if {[llength $problems]} {
  error "spare fabric: [join [lrange $problems 0 19] {; }]"
}
check_placement -verbose

utl::info FLW 966 [format "Spare fabric: %d cells in %d clusters, %d tie nets; %d sites were taken, %d spares\
  moved, farthest %.2f um (%s)." $spare_count $expected [llength $tie_nets] $occupied $moved $farthest \
  [expr {$farthest_name eq "" ? "none" : $farthest_name}]]
