# Clock trunk nets: clock nets that reach no scan flop and span at least 50 um, such as the root, the trunk, the
# taps, the heads and the nets into the gates and SRAMs. The global route gives them the rule clock_trunk, and the
# trunk rule check looks for it. A balance pad's short net beside its gate is left to the signal rules, so that
# the gates' pads do not crowd Metal4 and Metal5 at double width.
proc clock_trunk_nets {block} {
  set least [expr {50 * [$block getDbUnitsPerMicron]}]
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set leaf 0
    set xs {}
    set ys {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal] && [string match sg13g2_sdf* [[[$iterm getInst] getMaster] getName]]} {
        set leaf 1
        break
      }
      lassign [$iterm getAvgXY] - x y
      lappend xs $x
      lappend ys $y
    }
    foreach bterm [$net getBTerms] {
      foreach pin [$bterm getBPins] {
        set box [$pin getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {$leaf || [llength $xs] < 2} {
      continue
    }
    set span [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] + \
      [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
    if {$span >= $least} {
      lappend nets $net
    }
  }
  return $nets
}
