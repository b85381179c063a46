# Routing of the spare stages

# Segments of a wire that are wider than their layer's default, as layer and box
proc wide_segments {wire} {
  set boxes {}
  set paths [odb::dbWirePathItr]
  $paths begin $wire
  set path [odb::dbWirePath]
  set item [odb::dbWirePathShape]
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $item]} {
      set shape [$item cget -shape]
      if {![$shape isSegment]} {
        continue
      }
      set layer [$shape getTechLayer]
      set box [$shape getBox]
      if {min([$box dx], [$box dy]) > [$layer getWidth]} {
        lappend boxes [list $layer [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
  }
  return $boxes
}

# The given nets are routed again, and no other. The detailed router rips up every net with a non-default rule
# whenever it runs, so each ruled net outside the set loses its rule for the run and gets it back afterwards.
# Without the rule the router reads the net at the default widths and writes it back so (clock_trunk's 400 nm on
# Metal4 and Metal5 become 200 nm). Each wide segment therefore gets a patch of its full width for the run, to keep
# new wires at the spacing of the real metal, and a copy of the net's wires replaces what the router wrote. A ruled
# net in the set keeps its rule and is routed with it.
proc route_nets {nets report} {
  set block [ord::get_db_block]
  set held [dict create]
  foreach net [$block getNets] {
    set rule [$net getNonDefaultRule]
    set wire [$net getWire]
    if {$rule eq "NULL" || $wire eq "NULL" || [dict exists $nets [$net getName]]} {
      continue
    }
    set copy [odb::dbWire_create $block]
    $copy append $wire
    dict set held $net [list [$rule getName] $copy]
    $net setNonDefaultRule NULL

    set encoder [odb::dbWireEncoder]
    $encoder append $wire
    foreach segment [wide_segments $copy] {
      lassign $segment layer x1 y1 x2 y2
      set x [expr {($x1 + $x2) / 2}]
      set y [expr {($y1 + $y2) / 2}]
      $encoder newPath $layer ROUTED
      $encoder addPoint $x $y
      $encoder addRect [expr {$x1 - $x}] [expr {$y1 - $y}] [expr {$x2 - $x}] [expr {$y2 - $y}]
    }
    $encoder end
  }
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
  }
  global_route -end_incremental
  detailed_route -output_drc $report -save_guide_updates -verbose 1

  dict for {net kept} $held {
    lassign $kept rule copy
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    $copy attach $net
    $net setNonDefaultRule [$block findNonDefaultRule $rule]
  }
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
