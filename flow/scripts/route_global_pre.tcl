# Clock trunk wiring and SRAM pin diodes, ahead of global routing

# clock trunk
# Trunk nets (clock_trunk_nets.tcl) route on Metal4 and Metal5 at twice the width and spacing.
source [file join [file dirname [info script]] clock_trunk_nets.tcl]
set_routing_layers -signal Metal2-Metal5 -clock Metal4-Metal5
create_ndr -name clock_trunk -width {Metal4:Metal5 *2} -spacing {Metal4:Metal5 *2}

set block [ord::get_db_block]
set trunk_nets 0
foreach net [clock_trunk_nets $block] {
  assign_ndr -ndr clock_trunk -net [$net getName]
  incr trunk_nets
}
utl::info FLW 910 "Clock trunk: $trunk_nets nets on Metal4 and Metal5 with rule clock_trunk."

# incremental routes
# The flow's incremental global routes after repair take neither the stage's congestion iterations nor its leave to
# end with congestion, so with the overflow at the blob channel's mouth they iterated for over 20 minutes and then
# stopped the stage (GRT-0116). Each incremental end gets the stage's settings.
if {[info commands ::global_route_stage] eq ""} {
  rename ::global_route ::global_route_stage
  proc ::global_route {args} {
    if {"-end_incremental" in $args} {
      lappend args -allow_congestion -congestion_iterations 30
    }
    ::global_route_stage {*}$args
  }
}

# blob channel
# Every net of the two blob banks leaves their 80 um channel by its west mouth. With release 1.0's tree the
# mouth overflowed by one to three horizontal tracks in about 20 gcells, which a Metal3 reserve of 40% in
# place of 50% and no reserve on Metal5 cleared. Release 2.0's gated trees put 22 clock nets and 149 signal
# nets across the mouth (1.0: 6 and 122). From 2.0's tree database, a Metal3 reserve of 30% left 56 tracks
# of overflow there, 20% left 26 and 15% left 3, two of them at SRAM pins in gcells of no horizontal capacity
# beside the banks' corners, which the antenna repair's own reroute then refused (GRT-0232). Letting the leaf
# clock nets down to Metal2 or Metal3 did not help. Without a reserve on Metal3 the global route has no
# overflow, at 17% of the routing resources used overall.
set_global_routing_layer_adjustment Metal3 0.0
set_global_routing_layer_adjustment Metal5 0.0

# SRAM pin diodes
# The SRAM abstracts carry no antenna figures, so the router cannot see a long net into an SRAM input
# or from an SRAM output as an antenna. A diode goes beside every SRAM input pin and beside every gate
# that an SRAM output drives. Inputs held by a tie cell are left out, since their nets are short.
set diode_master [[ord::get_db] findMaster sg13g2_antennanp]
set microns [$block getDbUnitsPerMicron]
set offset [expr {round(($::env(FLOORPLAN_MACRO_HALO) + 2) * $microns)}]
set ::sram_diodes 0

proc add_diode {block master net x y} {
  set diode [odb::dbInst_create $block $master "sram_diode_$::sram_diodes"]
  [$diode findITerm A] connect $net
  $diode setLocation $x $y
  $diode setPlacementStatus PLACED
  incr ::sram_diodes
}

foreach sram [$block getInsts] {
  if {![[$sram getMaster] isBlock]} {
    continue
  }
  set box [$sram getBBox]
  foreach iterm [$sram getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    if {[$iterm isInputSignal]} {
      set tied 0
      foreach driver [$net getITerms] {
        if {[$driver isOutputSignal] && [string match sg13g2_tie* [[[$driver getInst] getMaster] getName]]} {
          set tied 1
        }
      }
      if {$tied} {
        continue
      }
      set pin [$iterm getBBox]
      set y [expr {[$pin yMin] <= [$box yMin] ? [$box yMin] - $offset : [$box yMax] + $offset}]
      add_diode $block $diode_master $net [$pin xMin] $y
    } elseif {[$iterm isOutputSignal]} {
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          lassign [[$load getInst] getLocation] x y
          add_diode $block $diode_master $net $x $y
        }
      }
    }
  }
}
global_connect
detailed_placement
check_placement -verbose
utl::info FLW 911 "SRAM pins: $::sram_diodes antenna diodes placed."

# repair at global routing
# The global-route estimate reads setup about 0.6 ns worse than extraction does, so repair in this stage
# aims at the constraints themselves and leaves the margin toward 8.70 ns to the repair after the tree.
set ::env(SETUP_SLACK_MARGIN) 0.0
