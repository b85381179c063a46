# SRAM placement from the floorplan table
# Coordinates are the lower left corner of each macro in core coordinates. Every signal pin lies on the
# bottom edge in R0, so R0 faces the pins south and MX faces them north. The ring's two rows face the
# 100 um ring channel, the live banks face north to the array, and the blob pair faces its 80 um channel.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_width [expr {[$core dx] / double($microns)}]
set core_height [expr {[$core dy] / double($microns)}]

proc find_macro {pattern master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match $pattern [$inst getName]] && [[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  if {[llength $found] != 1} {
    error "macro $pattern of $master_name matched [llength $found] instances"
  }
  return [lindex $found 0]
}

proc macro_size {inst} {
  set master [$inst getMaster]
  set microns [[ord::get_db_block] getDbUnitsPerMicron]
  return [list [expr {[$master getWidth] / double($microns)}] [expr {[$master getHeight] / double($microns)}]]
}

# Snap a core coordinate to the manufacturing grid, in microns from the die origin.
proc place_sram {inst x y orientation} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set grid [[ord::get_db_tech] getManufacturingGrid]
  set core [$block getCoreArea]
  set die_x [expr {round(([$core xMin] + $x * $microns) / $grid) * $grid}]
  set die_y [expr {round(([$core yMin] + $y * $microns) / $grid) * $grid}]
  $inst setOrient $orientation
  $inst setLocation $die_x $die_y
  $inst setPlacementStatus FIRM
  utl::info FLW 902 [format "Macro %s at %.3f %.3f %s" [$inst getName] \
    [expr {$die_x / double($microns)}] [expr {$die_y / double($microns)}] $orientation]
}

set ring_master RM_IHPSG13_2P_512x32_c2_bm_bist
set live_master RM_IHPSG13_1P_512x64_c2_bm_bist
set blob_master RM_IHPSG13_2P_256x32_c2_bm_bist
set even_low [find_macro *u_ref_ring?u_even_low?macro $ring_master]
set even_high [find_macro *u_ref_ring?u_even_high?macro $ring_master]
set odd_low [find_macro *u_ref_ring?u_odd_low?macro $ring_master]
set odd_high [find_macro *u_ref_ring?u_odd_high?macro $ring_master]
set live_0 [find_macro *u_live_buf?u_bank0?macro $live_master]
set live_1 [find_macro *u_live_buf?u_bank1?macro $live_master]
set word_a [find_macro *u_blob_table?u_word_a?macro $blob_master]
set word_b [find_macro *u_blob_table?u_word_b?macro $blob_master]

# reference ring, north edge
set ring_channel 100.0
lassign [macro_size $even_low] ring_width ring_height
set even_y [expr {$core_height - $ring_height}]
set odd_y [expr {$even_y - $ring_channel - $ring_height}]
place_sram $even_low 60.0 $even_y R0
place_sram $even_high 770.0 $even_y R0
place_sram $odd_low 60.0 $odd_y MX
place_sram $odd_high 770.0 $odd_y MX

# live banks, south edge
place_sram $live_0 240.0 0.0 MX
place_sram $live_1 1050.0 0.0 MX

# blob table, east edge
set blob_channel 80.0
lassign [macro_size $word_a] blob_width blob_height
set blob_x [expr {$core_width - $blob_width}]
place_sram $word_b $blob_x 420.0 MX
place_sram $word_a $blob_x [expr {420.0 + $blob_height + $blob_channel}] R0

# keep-outs
# A halo of FLOORPLAN_MACRO_HALO keeps cells off the macro edges. The gaps of about 25 um between
# neighbouring banks of a row would hold only short rows, so they are blocked whole.
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $microns)}]
set macros [list $even_low $even_high $odd_low $odd_high $live_0 $live_1 $word_a $word_b]
foreach inst $macros {
  set box [$inst getBBox]
  odb::dbBlockage_create $block [expr {max([$box xMin] - $halo, [$core xMin])}] \
    [expr {max([$box yMin] - $halo, [$core yMin])}] [expr {min([$box xMax] + $halo, [$core xMax])}] \
    [expr {min([$box yMax] + $halo, [$core yMax])}]
}
foreach {left right} [list $even_low $even_high $odd_low $odd_high $live_0 $live_1] {
  set left_box [$left getBBox]
  set right_box [$right getBBox]
  odb::dbBlockage_create $block [$left_box xMax] [$left_box yMin] [$right_box xMin] [$left_box yMax]
}
