# Die and core
# The outline is release 1.2's, which every later layout keeps. The cells' share of the core is reported, with flops
# counted at the size of their scan twins and the synthesis buffers left out, because the floorplan stage swaps the
# one and removes the other.
set block [ord::get_db_block]
set db [ord::get_db]
set microns [$block getDbUnitsPerMicron]

set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set name [$master getName]
  set area [expr {[$master getWidth] * [$master getHeight] / double($microns * $microns)}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {[regexp {^sg13g2_buf_} $name]} {
    continue
  }
  if {[regexp {^sg13g2_(df\w+)$} $name -> flop]} {
    set twin [$db findMaster sg13g2_s$flop]
    if {$twin eq "NULL"} {
      error "no scan twin for $name"
    }
    set area [expr {[$twin getWidth] * [$twin getHeight] / double($microns * $microns)}]
  }
  set cell_area [expr {$cell_area + $area}]
}

# core size
set site_width 0.48
set row_height 3.78
set margin_x [expr {21 * $site_width}]
set margin_y [expr {3 * $row_height}]
lassign $::env(ELAENIA_CORE_SIZE) core_width core_height
if {abs($core_width / $site_width - round($core_width / $site_width)) > 1e-6 ||
    abs($core_height / $row_height - round($core_height / $row_height)) > 1e-6} {
  error "core $core_width x $core_height um is not whole sites and rows"
}
set die_width [expr {$core_width + 2 * $margin_x}]
set die_height [expr {$core_height + 2 * $margin_y}]

set ::env(DIE_AREA) [format "0 0 %.3f %.3f" $die_width $die_height]
set ::env(CORE_AREA) [format "%.3f %.3f %.3f %.3f" $margin_x $margin_y \
  [expr {$margin_x + $core_width}] [expr {$margin_y + $core_height}]]

puts [format "Outline: cells %.0f um2, macros %.0f um2, core %.2f x %.2f um (%.1f%%), die %.2f x %.2f um (%.3f:1)" \
  $cell_area $macro_area $core_width $core_height \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}] \
  $die_width $die_height [expr {$die_width / $die_height}]]
