# Capture registers at the SRAM pins, and the ring channel's mouth
# No signal layer below Metal5 crosses a bank, so a net between the two sides of a bank row runs round
# the row, while the placer and the estimates see it straight. Every read-data register therefore sits
# in front of its pin, and the channels are fenced after global placement (channels_fence.tcl).

source [file join [file dirname [info script]] channels_lib.tcl]

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set halo [expr {round($::env(FLOORPLAN_MACRO_HALO) * $microns)}]

# capture registers
# A read-data pin may drive 64 fF, so its register stands in the first free place of the two rows in
# front of the pin, and stays there.
set rows_by_y [dict create]
foreach row [$block getRows] {
  set box [$row getBBox]
  dict lappend rows_by_y [$box yMin] $row
}
set taken [dict create]

proc free_at {row x width} {
  upvar 1 taken taken
  set box [$row getBBox]
  set site [[$row getSite] getWidth]
  set x [expr {[$box xMin] + round(double($x - [$box xMin]) / $site) * $site}]
  if {$x < [$box xMin] || $x + $width > [$box xMax]} {
    return ""
  }
  set key [$box yMin]
  if {[dict exists $taken $key]} {
    foreach span [dict get $taken $key] {
      lassign $span left right
      if {$x < $right && $x + $width > $left} {
        return ""
      }
    }
  }
  return $x
}

proc place_capture {flop pin_x pin_y facing} {
  upvar 1 rows_by_y rows_by_y taken taken
  set width [[$flop getMaster] getWidth]
  set height [[$flop getMaster] getHeight]
  set candidates {}
  dict for {y rows} $rows_by_y {
    set gap [expr {$facing eq "north" ? $y - $pin_y : $pin_y - ($y + $height)}]
    if {$gap >= 0} {
      lappend candidates [list $gap $y]
    }
  }
  set candidates [lsort -integer -index 0 $candidates]
  foreach candidate [lrange $candidates 0 3] {
    lassign $candidate gap y
    foreach row [dict get $rows_by_y $y] {
      foreach shift {0 1 -1 2 -2 3 -3} {
        set x [free_at $row [expr {$pin_x - $width / 2 + $shift * $width}] $width]
        if {$x ne ""} {
          dict lappend taken $y [list $x [expr {$x + $width}]]
          $flop setOrient [$row getOrient]
          $flop setLocation $x $y
          $flop setPlacementStatus FIRM
          return
        }
      }
    }
  }
  error "no place for capture register [$flop getName] at pin [expr {$pin_x / 1000.0}] [expr {$pin_y / 1000.0}]"
}

set captured 0
foreach pattern {*u_ref_ring?u_*?macro *u_live_buf?u_bank??macro *u_blob_table?u_word_??macro} {
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock] || ![string match $pattern [$inst getName]]} {
      continue
    }
    set box [$inst getBBox]
    set facing [expr {[$inst getOrient] eq "MX" ? "north" : "south"}]
    set pins {}
    foreach iterm [$inst getITerms] {
      if {![regexp {^[AB]_DOUT\[} [[$iterm getMTerm] getName]] || [$iterm getNet] eq "NULL"} {
        continue
      }
      lassign [$iterm getAvgXY] - x y
      lappend pins [list $x $iterm]
    }
    foreach entry [lsort -integer -index 0 $pins] {
      lassign $entry x iterm
      set flops {}
      set loads 0
      foreach load [[$iterm getNet] getITerms] {
        if {[$load isInputSignal]} {
          incr loads
          if {[is_flop [$load getInst]]} {
            lappend flops [$load getInst]
          }
        }
      }
      if {$loads == 0} {
        continue
      }
      if {[llength $flops] != 1 || $loads != 1} {
        error "read pin [$iterm getName /] drives $loads loads, [llength $flops] of them registers"
      }
      set edge [expr {$facing eq "north" ? [$box yMax] + $halo : [$box yMin] - $halo}]
      place_capture [lindex $flops 0] $x $edge $facing
      incr captured
    }
  }
}
utl::info FLW 930 "Channels: $captured capture registers placed at their read pins."

# mouth
# The mouth between the odd banks is kept for the wires that leave the ring channel. Its soft blockage
# keeps the placer out, while repair buffers may still use it.
set odd_low [[macro_inst *u_ref_ring?u_odd_low?macro] getBBox]
set odd_high [[macro_inst *u_ref_ring?u_odd_high?macro] getBBox]
set mouth [odb::dbBlockage_create $block [expr {[$odd_low xMax] + $halo}] [$odd_low yMin] \
  [expr {[$odd_high xMin] - $halo}] [expr {[$odd_low yMax] + $halo}]]
$mouth setSoft
