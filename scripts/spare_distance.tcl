# Distance from every register to the nearest spare flop, against a limit

foreach name {DISTANCE_ODB DISTANCE_LIBERTY DISTANCE_LIMIT DISTANCE_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set limit $::env(DISTANCE_LIMIT)
if {![string is double -strict $limit] || $limit <= 0} {
  error "DISTANCE_LIMIT $limit is not a distance in um"
}

foreach liberty $::env(DISTANCE_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(DISTANCE_ODB)
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

proc center {inst micron} {
  set box [$inst getBBox]
  list [expr {([$box xMin] + [$box xMax]) / 2.0 / $micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $micron}]
}

# spare flops
# A list, when given, holds the spares still free, so a spare flop that a metal change has used counts as a register.
set spares [dict create]
if {[info exists ::env(DISTANCE_SPARES)] && $::env(DISTANCE_SPARES) ne ""} {
  set spare_list [open $::env(DISTANCE_SPARES)]
  foreach name [split [read $spare_list] \n] {
    set name [string trim $name]
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "spare $name of $::env(DISTANCE_SPARES) is not in the database"
    }
    dict set spares $name [center $inst $micron]
  }
  close $spare_list
} else {
  foreach inst [$block getInsts] {
    if {[string match spare_c*_flop* [$inst getName]]} {
      dict set spares [$inst getName] [center $inst $micron]
    }
  }
}
if {[dict size $spares] == 0} {
  error "no spare flop in $::env(DISTANCE_ODB)"
}

# registers
set distances {}
foreach cell [all_registers -cells -edge_triggered] {
  set inst [sta::sta_to_db_inst $cell]
  if {[[$inst getMaster] isBlock] || [dict exists $spares [$inst getName]]} {
    continue
  }
  lassign [center $inst $micron] x y
  set nearest ""
  set distance Inf
  dict for {spare place} $spares {
    lassign $place spare_x spare_y
    set manhattan [expr {abs($x - $spare_x) + abs($y - $spare_y)}]
    if {$manhattan < $distance} {
      set distance $manhattan
      set nearest $spare
    }
  }
  lappend distances [list $distance [$inst getName] $x $y $nearest]
}
if {[llength $distances] == 0} {
  error "no register in $::env(DISTANCE_ODB)"
}
set distances [lsort -real -index 0 $distances]

# histogram
# Ten bins up to the limit and one beyond it.
set report [open $::env(DISTANCE_REPORT) w]
proc say {report line} {
  puts $line
  puts $report $line
}

say $report "Manhattan distance from each register's center to the nearest spare flop in $::env(DISTANCE_ODB)"
say $report "[llength $distances] registers, [dict size $spares] spare flops, limit $limit um"
set bin [expr {$limit / 10.0}]
set counts [lrepeat 11 0]
foreach entry $distances {
  set distance [lindex $entry 0]
  set index [expr {$distance > $limit ? 10 : min(9, int($distance / $bin))}]
  lset counts $index [expr {[lindex $counts $index] + 1}]
}
say $report [format "%10s %10s %10s" from_um to_um registers]
for {set index 0} {$index < 10} {incr index} {
  say $report [format "%10.1f %10.1f %10d" [expr {$index * $bin}] [expr {($index + 1) * $bin}] [lindex $counts $index]]
}
say $report [format "%10.1f %10s %10d" $limit - [lindex $counts 10]]

lassign [lindex $distances end] worst name x y nearest
say $report [format "worst register %s at (%.1f, %.1f) um, %.1f um from %s" $name $x $y $worst $nearest]
set over [lindex $counts 10]
if {$over} {
  say $report "FAIL $over registers farther than $limit um from a spare flop"
}
say $report [format "SPARE DISTANCE %s: worst %.1f um, limit %s um" [expr {$over ? "FAIL" : "PASS"}] $worst $limit]
close $report
if {$over} {
  exit 1
}
