# Pictures of the spare fabric: the whole block with every spare highlighted (IMAGE_PNG), and where a metal change
# used spares, the area of csr that it changed with its nets (IMAGE_PNG with _change)
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]

# Free spares in one colour, used ones (an input off its tie) in another
set used {}
foreach inst [$block getInsts] {
  if {![string match spare_c* [$inst getName]]} {
    continue
  }
  set free 1
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {[$iterm isInputSignal] && $net ne "NULL" && ![string match spare_c*_low* [$net getName]]} {
      set free 0
    }
  }
  if {$free} {
    select -type Inst -name [$inst getName] -highlight 0
  } else {
    lappend used $inst
    select -type Inst -name [$inst getName] -highlight 1
  }
}
set die [$block getDieArea]
save_image -area [lmap value [list [$die xMin] [$die yMin] [$die xMax] [$die yMax]] { expr {double($value) / $microns} }] \
  -resolution $::env(IMAGE_RESOLUTION) -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} $::env(IMAGE_PNG)
utl::info FLW 978 "[llength $used] spares in use."

if {[llength $used]} {
  gui::clear_selections
  set xs {}
  set ys {}
  # csr's corner: the spares below 400 um, not those by def_tx's output
  foreach inst $used {
    if {[lindex [$inst getLocation] 1] > 400 * $microns} {
      continue
    }
    select -type Inst -name [$inst getName] -highlight 1
    lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
    lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
  }
  foreach net [$block getNets] {
    if {[string match {u_csr.output_held*} [$net getName]] || [string match {u_csr.read_*} [$net getName]]} {
      select -type Net -name [$net getName] -highlight 2
    }
  }
  set margin [expr {20 * $microns}]
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  set area [lmap value $area { expr {double($value) / $microns} }]
  utl::info FLW 979 "changed area of csr: $area um."
  save_image -area $area -resolution 0.25 \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} \
    [file rootname $::env(IMAGE_PNG)]_change.png
}
