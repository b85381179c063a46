# Block pins from the port table
# Spans are in core coordinates. Each group is spread evenly over its span, in bus order, on the
# routing tracks of its layer.

proc port_names {patterns} {
  set block [ord::get_db_block]
  set names {}
  foreach pattern $patterns {
    set found {}
    foreach bterm [$block getBTerms] {
      set name [$bterm getName]
      if {[string match $pattern $name]} {
        regexp {\[(\d+)\]$} $name -> index
        lappend found [list [expr {[info exists index] ? $index : 0}] $name]
        unset -nocomplain index
      }
    }
    if {![llength $found]} {
      error "pin pattern $pattern matches no port"
    }
    foreach entry [lsort -integer -index 0 $found] {
      lappend names [lindex $entry 1]
    }
  }
  return $names
}

proc place_group {edge first last patterns} {
  set block [ord::get_db_block]
  set microns [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set core_x [expr {[$core xMin] / double($microns)}]
  set core_y [expr {[$core yMin] / double($microns)}]
  set core_width [expr {[$core dx] / double($microns)}]
  set core_height [expr {[$core dy] / double($microns)}]
  set die_height [expr {[[$block getDieArea] dy] / double($microns)}]

  set names [port_names $patterns]
  set span_end [expr {$edge in {south north} ? $core_width : $core_height}]
  if {$first < 0 || $last > $span_end} {
    error "pins $patterns: span $first to $last leaves the $edge edge (0 to $span_end)"
  }
  set step [expr {($last - $first) / double([llength $names])}]
  set position [expr {$first + $step / 2}]
  foreach name $names {
    switch $edge {
      south - north {
        set x [expr {round(($core_x + $position) / 0.48) * 0.48}]
        set y [expr {$edge eq "south" ? 0.0 : $die_height}]
        place_pin -pin_name $name -layer Metal2 -location [list $x $y] -pin_size {0.28 1.00} -force_to_die_boundary
      }
      west {
        set x 0.0
        set y [expr {round(($core_y + $position) / 0.42) * 0.42}]
        place_pin -pin_name $name -layer Metal3 -location [list $x $y] -pin_size {1.00 0.28} -force_to_die_boundary
      }
      default {
        error "no pins on the $edge edge"
      }
    }
    set position [expr {$position + $step}]
  }
}

# clock, resets and test, south edge at the west end
place_group south 10 220 {clk rst_n ctl_rst_n test_mode scan_en scan_in* scan_out*}

# live pixels, west edge, lower part
place_group west 20 620 {s_pix_tdata* s_pix_tvalid s_pix_tlast s_pix_tuser s_pix_tready}

# reference stream and defect records, north edge east of the ring
set block [ord::get_db_block]
set core_width [expr {[[$block getCoreArea] dx] / double([$block getDbUnitsPerMicron])}]
place_group north 1460 1800 {s_ref_tdata* s_ref_tvalid s_ref_tlast s_ref_tuser s_ref_tready}
place_group north 1850 [expr {min(2250.0, $core_width - 20)}] {m_def_tdata* m_def_tvalid m_def_tlast m_def_tready}

# registers and control phase, south edge, east part
place_group south 1860 [expr {$core_width - 20}] {s_csr_aw* s_csr_w* s_csr_b* s_csr_ar* s_csr_r* ctl_phase}

# every port placed
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[$bterm getFirstPinPlacementStatus] ni {PLACED FIXED LOCKED FIRM COVER}} {
    error "port [$bterm getName] has no place in the port table"
  }
}
