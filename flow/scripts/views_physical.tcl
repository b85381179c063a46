# Abstract, netlist and DEF of the routed block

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
