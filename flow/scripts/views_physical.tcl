# Abstract, netlist, DEF and port nets of the routed block

read_db $::env(VIEWS_ODB)

# abstract
# Every layer that carries our shapes is blocked over the block, TopMetal1 with the supply straps too, so the chip
# crosses the block on TopMetal2 only.
write_abstract_lef -bloat_occupied_layers $::env(VIEWS_LEF_OUT)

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
