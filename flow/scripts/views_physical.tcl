# Abstract, netlist, DEF and port nets of the routed block

read_db $::env(VIEWS_ODB)

# abstract
# Every layer that carries our shapes is blocked over the block, TopMetal1 with the supply straps too, so the chip
# crosses the block on TopMetal2 only. The writer blocks the extent of the layout's shapes, and the router's wires in
# the east margin set it: release 1.2's ended at x = 2484.145 um, 2.0's at 2483.665 um. Release 2.0 keeps release
# 1.2's abstract, so each layer's obstruction becomes 1.2's rectangle, once the written one is seen to lie inside it.
set abstract_obstruction {0 0 2484.145 1553.58}
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_OUT).written
set handle [open $::env(VIEWS_LEF_OUT).written]
set written [split [read $handle] \n]
close $handle
set lines {}
set in_obstruction 0
set replaced 0
foreach line $written {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set in_obstruction 1
  } elseif {$in_obstruction && [regexp {^\s*END\s*$} $line]} {
    set in_obstruction 0
  } elseif {$in_obstruction && [regexp {^(\s*RECT\s+)(\S+) (\S+) (\S+) (\S+)( ;\s*)$} $line -> head x0 y0 x1 y1 tail]} {
    lassign $abstract_obstruction ox0 oy0 ox1 oy1
    if {$x0 < $ox0 || $y0 < $oy0 || $x1 > $ox1 || $y1 > $oy1} {
      error "abstract obstruction $x0 $y0 $x1 $y1 lies outside release 1.2's ($abstract_obstruction)"
    }
    set line "$head[join $abstract_obstruction { }]$tail"
    incr replaced
  } elseif {$in_obstruction} {
    if {![regexp {^\s*LAYER \S+ ;\s*$} $line]} {
      error "abstract: unparsed obstruction line '$line'"
    }
  }
  lappend lines $line
}
if {!$replaced} {
  error "abstract: no obstruction rectangle written"
}
set handle [open $::env(VIEWS_LEF_OUT) w]
puts -nonewline $handle [join $lines \n]
close $handle
utl::info FLW 970 "Abstract: $replaced obstruction rectangles set to release 1.2's ($abstract_obstruction)."

# netlist without supply pins
# Cells without a signal pin (fill and decap) are left out, since the chip's timing and simulation need only the logic.
set physical_only {}
foreach library [[ord::get_db] getLibs] {
  foreach master [$library getMasters] {
    set signals [lmap mterm [$master getMTerms] { if {[$mterm getSigType] in {POWER GROUND}} continue; set mterm }]
    if {![llength $signals]} {
      lappend physical_only [$master getName]
    }
  }
}
write_verilog -remove_cells $physical_only $::env(VIEWS_NETLIST_OUT)

# DEF for the pin order
write_def $::env(VIEWS_DEF_OUT)

# port nets for the antenna figures and the pin limits
# Each signal port is listed with its pin shapes, the cell pins on its net with their shapes, and every shape of
# its wire, vias by their layers, in database units.
set block [ord::get_db_block]
set handle [open $::env(VIEWS_PORTS_OUT) w]
puts $handle "units [$block getDefUnits]"
foreach bterm [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} [$block getBTerms]] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set net [$bterm getNet]
  puts $handle "port [$bterm getName] [$bterm getIoType] [expr {$net eq "NULL" ? "-" : [$net getName]}]"
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      puts $handle "pin [[$box getTechLayer] getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set mterm [$iterm getMTerm]
    puts $handle "term [[$iterm getInst] getName] [[$mterm getMaster] getName] [$mterm getName] [$iterm getIoType]"
    foreach {layer box} [join [$iterm getGeometries]] {
      puts $handle "term_shape [$layer getName] [$box xMin] [$box yMin] [$box xMax] [$box yMax]"
    }
  }
  foreach other [$net getBTerms] {
    if {$other ne $bterm} {
      puts $handle "other_port [$other getName]"
    }
  }
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  set paths [odb::dbWirePathItr]
  set path [odb::dbWirePath]
  set step [odb::dbWirePathShape]
  $paths begin $wire
  while {[$paths getNextPath $path]} {
    while {[$paths getNextShape $step]} {
      set shape [$step cget -shape]
      if {![$shape isVia]} {
        puts $handle "shape [[$shape getTechLayer] getName] [$shape xMin] [$shape yMin] [$shape xMax] [$shape yMax]"
        continue
      }
      set via [$shape getTechVia]
      if {$via eq "NULL"} {
        set via [$shape getVia]
      }
      set x [expr {[$shape xMin] - [[$via getBBox] xMin]}]
      set y [expr {[$shape yMin] - [[$via getBBox] yMin]}]
      foreach box [$via getBoxes] {
        puts $handle "shape [[$box getTechLayer] getName] [expr {$x + [$box xMin]}] [expr {$y + [$box yMin]}]\
          [expr {$x + [$box xMax]}] [expr {$y + [$box yMax]}]"
      }
    }
  }
}
close $handle
