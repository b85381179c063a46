# Scan chains stitched by placement
# The flops are ordered along horizontal stripes, in alternating directions, and cut into SCAN_CHAINS
# chains of equal length. Chain i runs from scan_in[i] to scan_out[i], the RTL's own ports. No chain ends
# on a synchronizer's first stage, whose output must not reach a port. The chains need no lockup
# latches, because test mode opens every clock gate and one clock edge shifts every flop.

set block [ord::get_db_block]
set microns [$block getDbUnitsPerMicron]
set chains $::env(SCAN_CHAINS)
set stripe [expr {round(4 * 3.78 * $microns)}]

# order
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SCD] eq "NULL" || ![string match sg13g2_sdf* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  set row [expr {$y / $stripe}]
  set key [expr {$row % 2 ? -$x : $x}]
  lappend flops [list $row $key [$inst getName] $inst]
}
set flops [lsort -integer -index 1 $flops]
set flops [lsort -integer -index 0 $flops]
set count [llength $flops]
if {$count < $chains} {
  error "only $count scan flops for $chains chains"
}

proc net_of {iterm name} {
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create [ord::get_db_block] $name]
    $iterm connect $net
  }
  return $net
}

# The port buffer sits at the pin, and the rest of the path is left to repair_design.
proc port_buffer {bterm input_net output_net} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster sg13g2_buf_4]
  set buffer [odb::dbInst_create $block $master "scan_port_buffer_[regsub -all {[\[\]]} [$bterm getName] _]"]
  [$buffer findITerm A] connect $input_net
  [$buffer findITerm X] connect $output_net
  set box [$bterm getBBox]
  set core [$block getCoreArea]
  set x [expr {min(max([$box xMin], [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max([$box yMin], [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  global_connect
  return $buffer
}

# A scan input may already have its port buffer, with nothing behind it yet.
proc input_head {bterm name} {
  set net [$bterm getNet]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL" && [llength [$output getITerms]] == 1 && [llength [$output getBTerms]] == 0} {
        return $output
      }
    }
  }
  if {[llength [$net getITerms]]} {
    error "scan input [$bterm getName] already feeds cells"
  }
  set head [odb::dbNet_create [ord::get_db_block] $name]
  port_buffer $bterm $net $head
  return $head
}

# A scan output is tied low in the RTL. Remove its tie cell, and the port buffer behind it, and return
# the port's net with no driver left.
proc free_output {bterm} {
  set net [$bterm getNet]
  set drivers {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} {
      error "scan output [$bterm getName] also feeds [[$iterm getInst] getName]"
    }
    lappend drivers [$iterm getInst]
  }
  foreach driver $drivers {
    set master [[$driver getMaster] getName]
    if {[string match sg13g2_tie* $master]} {
      odb::dbInst_destroy $driver
    } elseif {[string match sg13g2_buf_* $master]} {
      set upstream [[$driver findITerm A] getNet]
      odb::dbInst_destroy $driver
      set upstream_iterms [$upstream getITerms]
      if {[llength $upstream_iterms] == 1 && [llength [$upstream getBTerms]] == 0} {
        set tie [[lindex $upstream_iterms 0] getInst]
        if {![string match sg13g2_tie* [[$tie getMaster] getName]]} {
          error "scan output [$bterm getName] is driven through [$tie getName]"
        }
        odb::dbInst_destroy $tie
        odb::dbNet_destroy $upstream
      }
    } else {
      error "scan output [$bterm getName] is driven by [$driver getName] ($master)"
    }
  }
  return $net
}

# stitch
set first 0
set lengths {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set members [lrange $flops $first $last]

  set ending [lindex $members end 2]
  if {[string match *first_stage* $ending]} {
    set members [lreplace $members end-1 end [lindex $members end] [lindex $members end-1]]
  }

  set scan_in [$block findBTerm "scan_in\[$chain\]"]
  set scan_out [$block findBTerm "scan_out\[$chain\]"]
  if {$scan_in eq "NULL" || $scan_out eq "NULL"} {
    error "no scan_in\[$chain\] or scan_out\[$chain\] port"
  }

  set previous [input_head $scan_in "scan_chain_${chain}_in"]
  foreach member $members {
    set inst [lindex $member 3]
    [$inst findITerm SCD] connect $previous
    set previous [net_of [$inst findITerm Q] "scan_chain_${chain}_[$inst getId]"]
  }
  port_buffer $scan_out $previous [free_output $scan_out]

  lappend lengths [llength $members]
  set first [expr {$last + 1}]
}

foreach inst [$block getInsts] {
  set scan_data [$inst findITerm SCD]
  if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
    error "scan flop [$inst getName] is on no chain"
  }
}
utl::info FLW 904 "Scan: $count flops in $chains chains of [join $lengths {, }]."
