# Pictures of the areas that the 1.1 patch changed, its cells highlighted and the signal wires hidden:
# one of csr and one of the mask table beside def_tx
read_db $::env(IMAGE_ODB)
set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set groups [dict create \
  csr {masks_write_* masks_read_* u_csr.mask_*} \
  table {masks_frame_* masks_extra_* masks_missing_* masks_write_entry_* masks_lookup_* masks_blob_* masks_accept_* masks_drop_* u_pix_rx.frame_masks*}]

foreach pattern [concat {*}[dict values $groups] masks_tap_* masks_diode_*] {
  select -type Inst -name $pattern -highlight 0
}
foreach point {_093779_ _095014_} {
  select -type Inst -name $point -highlight 1
}

dict for {group patterns} $groups {
  set xs {}
  set ys {}
  foreach pattern $patterns {
    foreach inst [$block getInsts] {
      if {[string match $pattern [$inst getName]] && ![string match masks_write_entry_* [$inst getName]] ||
          ($group eq "table" && [string match $pattern [$inst getName]])} {
        lappend xs [[$inst getBBox] xMin] [[$inst getBBox] xMax]
        lappend ys [[$inst getBBox] yMin] [[$inst getBBox] yMax]
      }
    }
  }
  set margin [expr {15 * $microns}]
  set area [list [expr {[tcl::mathfunc::min {*}$xs] - $margin}] [expr {[tcl::mathfunc::min {*}$ys] - $margin}] \
    [expr {[tcl::mathfunc::max {*}$xs] + $margin}] [expr {[tcl::mathfunc::max {*}$ys] + $margin}]]
  set area [lmap value $area { expr {double($value) / $microns} }]
  utl::info FLW 954 "$group: [expr {[llength $xs] / 2}] cells in $area um."
  save_image -area $area -resolution $::env(IMAGE_RESOLUTION) \
    -display_option {Nets/Signal false} -display_option {Nets/Power false} -display_option {Nets/Ground false} \
    -display_option {Nets/Clock false} -display_option {Misc/Instances/Names false} \
    [file rootname $::env(IMAGE_PNG)]_$group.png
}
