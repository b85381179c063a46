# Clock trunk nets: the clk port's net and the nets that the trunk's own buffers drive, from the root along the
# spine and the branches to the taps. The global route gives them the rule clock_trunk, and the trunk rule check
# looks for it. The heads below the trunk (clusters, gates, SRAMs), the fanout splits and the trees keep the signal
# rules: in 2.0 the trunk buffer at the blob channel feeds most of the gates' heads, and with their nets ruled too
# the global router could not clear the channel's mouth and dropped the rule from some of them.
proc clock_trunk_nets {block} {
  set nets {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set trunk [expr {[llength [$net getBTerms]] > 0}]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal] && [regexp {^clock_(root|trunk_\d+)$} [[$iterm getInst] getName]]} {
        set trunk 1
      }
    }
    if {$trunk} {
      lappend nets $net
    }
  }
  return $nets
}
