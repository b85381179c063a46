# Routing of the spare stages

# The given nets are routed again. Any net with a non-default rule is too: the detailed router rips those up whenever
# it runs, and kept, their wires came out with pins not reached (DRT-0206), as in the 1.1 stages. The insertion takes
# the rule off the clock tree's nets, so after it there are none.
proc route_nets {nets report} {
  set block [ord::get_db_block]
  foreach net [$block getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      dict set nets [$net getName] $net
    }
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -save_guide_updates -verbose 1
}

# The router's names of the nets that break the antenna rule, from check_antennas' report
proc antenna_nets {report} {
  set block [ord::get_db_block]
  set nets [dict create]
  if {![check_antennas -report_file $report]} {
    return $nets
  }
  set handle [open $report]
  set text [read $handle]
  close $handle
  foreach {match name} [regexp -all -inline {Net:\s+(\S+)} $text] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "the antenna report names net $name, which is not in the database"
    }
    dict set nets $name $net
  }
  if {![dict size $nets]} {
    error "check_antennas found violations, and its report names no net"
  }
  return $nets
}
