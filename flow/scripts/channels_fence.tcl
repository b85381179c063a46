# Channel fences after global placement
# The global placer diverges with a fence beside the macros (GPL-0304 and GPL-0305, also in its
# incremental mode with the fences blocked), since it counts every macro against each fence, so the
# design is placed once without fences. Each fence's cells are then mapped into it in their placed
# order, the other cells inside it move out, and the fences stand as regions for every later
# legalization, which spreads them.

source [file join [file dirname [info script]] channels_lib.tcl]

set block [ord::get_db_block]
set fences [fence_boxes]
set held {}
dict for {name fence} $fences {
  lassign $fence box unit_patterns macro_pattern guest_patterns
  lassign $box x_min y_min x_max y_max
  set members [fence_members $unit_patterns $macro_pattern $guest_patterns]

  # The members keep their order: the box that holds 96% of them maps onto the fence.
  set xs {}
  set ys {}
  foreach inst $members {
    lassign [$inst getLocation] x y
    lappend xs $x
    lappend ys $y
  }
  set xs [lsort -integer $xs]
  set ys [lsort -integer $ys]
  set low [expr {[llength $xs] / 50}]
  set high [expr {[llength $xs] - 1 - $low}]
  set from_x [lindex $xs $low]
  set from_y [lindex $ys $low]
  set span_x [expr {max([lindex $xs $high] - $from_x, 1)}]
  set span_y [expr {max([lindex $ys $high] - $from_y, 1)}]
  foreach inst $members {
    set master [$inst getMaster]
    lassign [$inst getLocation] x y
    set x [expr {$x_min + round(double($x - $from_x) / $span_x * ($x_max - $x_min - [$master getWidth]))}]
    set y [expr {$y_min + round(double($y - $from_y) / $span_y * ($y_max - $y_min - [$master getHeight]))}]
    set x [expr {min(max($x, $x_min), $x_max - [$master getWidth])}]
    set y [expr {min(max($y, $y_min), $y_max - [$master getHeight])}]
    $inst setLocation $x $y
    $inst setPlacementStatus FIRM
  }
  lappend held {*}$members
  dict set fences $name [list $box $members]
}

# other cells out
# A cell of other logic inside a fence moves to the nearest free place outside every fence and bank,
# straight out across one of the fence's edges, and the legalizer spreads them from there.
set keepouts [keepout_boxes $fences]
set moved 0
set member_names [dict create]
foreach inst $held {
  dict set member_names [$inst getName] 1
}
dict for {name fence} $fences {
  lassign [lindex $fence 0] x_min y_min x_max y_max
  foreach inst [$block getInsts] {
    if {[$inst isFixed] || [dict exists $member_names [$inst getName]]} {
      continue
    }
    lassign [$inst getLocation] x y
    if {$x < $x_min || $x >= $x_max || $y < $y_min || $y >= $y_max} {
      continue
    }
    set best [nearest_free $x $y [list $x_min $y_min $x_max $y_max] $keepouts]
    if {$best ne ""} {
      $inst setLocation [lindex $best 1] [lindex $best 2]
      incr moved
    }
  }
}
utl::info FLW 933 "Channels: $moved cells of other logic moved out of the fences."
foreach inst $held {
  $inst setPlacementStatus PLACED
}

# regions
dict for {name fence} $fences {
  lassign $fence box members
  set region [odb::dbRegion_create $block $name]
  $region setRegionType EXCLUSIVE
  odb::dbBox_create $region {*}$box
  set group [odb::dbGroup_create $region $name]
  foreach inst $members {
    $group addInst $inst
  }
  utl::info FLW 931 "Channels: fence $name holds [llength $members] cells."
}
