# Revision 1.2 in metal on a spares database: STATUS bit 4 OUTPUT_HELD and ID minor revision 2, from spare cells
# and wires alone. Nothing is added, removed, moved or resized, fill included.

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
source $::env(MASKS_DIR)/lookup.tcl
source $::env(MASKS_DIR)/stage.tcl
source $::env(SPARES_DIR)/route.tcl

# base layers as they stand: every instance, fill included
proc base_layers {} {
  set state [dict create]
  foreach inst [[ord::get_db_block] getInsts] {
    dict set state [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient] \
      [$inst getPlacementStatus]]
  }
  return $state
}
set base [base_layers]
set nets_before [net_state]

# The router follows the edits from here on.
global_route -start_incremental

# ---------------------------------------------------------------------------------------------------------------
# spares

# A spare is free while every input sits on its cluster's tie nets.
proc is_tie_net {net} {
  expr {$net ne "NULL" && [string match spare_c*_low* [$net getName]]}
}

proc is_free {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && ![is_tie_net [$iterm getNet]]} {
      return 0
    }
    if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL" && ![string match sg13g2_tielo [[$inst getMaster] getName]]} {
      return 0
    }
  }
  return 1
}

set spares {}
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d\d)_([a-z0-9]+?)(_?\d)?$} [$inst getName]]} {
    lappend spares $inst
  }
}
utl::info FLW 970 "[llength $spares] spare cells."

# The nearest free spare of a kind (flop, inv, nand2, nor2, and2, or2, mux2, a21oi, o21ai, buf, delay, diode)
set used {}

proc take {kind x y why} {
  set best {}
  foreach inst $::spares {
    if {![regexp "^spare_c(\\d\\d)_${kind}(_?\\d)?\$" [$inst getName]] || [lsearch -exact $::used $inst] >= 0
        || ![is_free $inst]} {
      continue
    }
    lassign [center $inst] cx cy
    lappend best [list [expr {abs($cx - $x) + abs($cy - $y)}] $inst]
  }
  if {![llength $best]} {
    error "no free spare $kind near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
  }
  lassign [lindex [lsort -integer -index 0 $best] 0] distance inst
  lappend ::used $inst
  $inst setDoNotTouch 0
  utl::info FLW 971 [format "%s: %s, %.0f um away (%s)." $kind [$inst getName] [expr {double($distance) / $::dbu}] $why]
  return $inst
}

# An input taken off its tie and joined to a net, or an output that drives a new net
proc join_pin {inst pin net} {
  set iterm [$inst findITerm $pin]
  set old [$iterm getNet]
  if {$old ne "NULL"} {
    $old setDoNotTouch 0
    $iterm disconnect
  }
  $net setDoNotTouch 0
  $iterm connect $net
}

proc drive {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  [$inst findITerm $pin] connect $net
  return $net
}

# A gate of spares whose inputs are the given nets and whose output drives a new net
proc spare_gate {kind x y why output inputs name} {
  set inst [take $kind $x $y $why]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  drive $inst $output $name
}

# A net with room for one more load, nearest the point: the net itself or one of its buffer tree. A spare buffer
# takes a load off the nearest full net where none has room.
proc reach {net x y} {
  set nets [taps $net $x $y]
  if {[llength $nets]} {
    return [lindex $nets 0]
  }
  error "no net of [$net getName]'s tree has room for another load near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
}

# ---------------------------------------------------------------------------------------------------------------
# the flag register

# The flag sits beside csr's event counters, on the ungated clk, reset with them by the core reset.
set counters [lmap inst [$block getInsts] {
  if {[string match {u_csr.counter*} [$inst getName]]} { set inst } else { continue }
}]
if {![llength $counters]} {
  error "no counter register in csr"
}
set sum_x 0
set sum_y 0
foreach counter $counters {
  lassign [center $counter] cx cy
  incr sum_x $cx
  incr sum_y $cy
}
set counters_x [expr {$sum_x / [llength $counters]}]
set counters_y [expr {$sum_y / [llength $counters]}]
set flag [take flop $counters_x $counters_y "the spare flop nearest the mean of csr's [llength $counters] counters"]
lassign [center $flag] flag_x flag_y

# The counter nearest the flag is the reference for its clock, reset and scan enable.
set reference [lindex [lsort -integer -index 0 [lmap counter $counters {
  lassign [center $counter] cx cy
  list [expr {abs($cx - $flag_x) + abs($cy - $flag_y)}] $counter
}]] 0 1]

# Clock: the nearest leaf of the counters' tree with room. Its root must be the clk port itself, so that no clock
# gate or the divider lies between them.
set clock_port [port_net clk]
set leaf [spare_net $reference CLK $flag_x $flag_y]
if {[root $leaf] ne $clock_port} {
  error "the leaf [$leaf getName] hangs below [[root $leaf] getName], not the clk port"
}
set path {}
for {set net $leaf} {$net ne $clock_port} {set net [pin_net [[driver $net] getInst] A]} {
  lappend path [[[driver $net] getInst] getName]
}
utl::info FLW 972 "clock: leaf [$leaf getName] of [$reference getName], through [join $path {, }] from clk."
join_pin $flag CLK $leaf

# Reset and scan enable: the nets of the reference's own trees with room, nearest the flag
join_pin $flag RESET_B [reach [root [pin_net $reference RESET_B]] $flag_x $flag_y]
join_pin $flag SCE [reach [root [pin_net $reference SCE]] $flag_x $flag_y]
set flag_q [drive $flag Q u_csr.output_held]

# Scan: after the nearest register on the same clock, as the 1.1 registers were stitched. The flag takes over the
# link from that register to its successor (with any hold buffers on it) and drives the successor's SCD.
set registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} && $inst ne $flag
      && ![string match spare_c* [$inst getName]] && [root [pin_net $inst CLK]] eq $clock_port} {
    lassign [center $inst] cx cy
    lappend registers [list [expr {abs($cx - $flag_x) + abs($cy - $flag_y)}] $inst]
  }
}
foreach candidate [lsort -integer -index 0 $registers] {
  set previous [lindex $candidate 1]
  set link [scan_successor $previous]
  if {$link ne "NULL"} {
    break
  }
}
set next [$link getInst]
set link_net [$link getNet]
$link disconnect
join_pin $flag SCD $link_net
join_pin $next SCD $flag_q
utl::info FLW 973 "scan: [$flag getName] goes between [$previous getName] and [$next getName]."

# ---------------------------------------------------------------------------------------------------------------
# held cycles

# m_def_tvalid high with m_def_tready low, made by def_tx's output, where both signals pass: tvalid is the net
# behind the port's output buffer, tready the port buffer's output. A spare buffer drives the term to csr.
set valid [root [port_net m_def_tvalid]]
lassign [center [[driver $valid] getInst]] valid_x valid_y
set ready [reach [port_net m_def_tready] $valid_x $valid_y]
set not_ready [spare_gate inv $valid_x $valid_y "tready inverted beside tvalid's driver" Y \
  [list A $ready] u_csr.output_held_not_ready]
set held_near [spare_gate and2 $valid_x $valid_y "tvalid and not tready" X \
  [list A [reach $valid $valid_x $valid_y] B $not_ready] u_csr.output_held_cycle_near]
set held [spare_gate buf $valid_x $valid_y "drives the held term to csr" X [list A $held_near] u_csr.output_held_cycle]

# next state: not cleared, and set or held. The clear is the counters' own clear_counters.
set clear [reach [pin_net [find_inst {u_csr.clear_counters$_DFF_PN0_}] Q] $flag_x $flag_y]
set keep_n [spare_gate nor2 $flag_x $flag_y "flag or held, inverted" Y [list A $flag_q B $held] \
  u_csr.output_held_keep_n]
set next_state [spare_gate nor2 $flag_x $flag_y "not cleared, and flag or held" Y [list A $clear B $keep_n] \
  u_csr.output_held_next]
join_pin $flag D $next_state

# ---------------------------------------------------------------------------------------------------------------
# read data

# A read is taken when arvalid meets arready. 1.1 built that term as masks_read_fire, and ID's minor revision bit
# as masks_read_minor (read, and address bits 7:2 zero), ORed into read data bit 12 by masks_read_data_12.
set read_fire [[find_inst masks_read_fire] findITerm X]
set read_fire [$read_fire getNet]
set read_minor [[[find_inst masks_read_minor] findITerm X] getNet]
set minor_or [find_inst masks_read_data_12]
if {[pin_net $minor_or B] ne $read_minor} {
  error "masks_read_data_12 B is not masks_read_minor"
}
lassign [center $minor_or] read_x read_y

# STATUS (word 6, address bits 7:2 = 000110) selects the flag into bit 4, ahead of the data register's D pin,
# where the register's hold path already passes: in a read of STATUS the old bit 4 is 0.
set address {}
foreach bit {7 6 5 4 3 2} {
  dict set address $bit [port_net "s_csr_araddr\[$bit\]"]
}
set register_4 [find_inst {u_csr.s_csr_rdata[4]$_DFFE_PN0P_}]
lassign [center $register_4] r4_x r4_y
proc address_net {bit x y} {
  reach [dict get $::address $bit] $x $y
}
set high_zero [spare_gate nor2 $r4_x $r4_y "address bits 7 and 6 low" Y \
  [list A [address_net 7 $r4_x $r4_y] B [address_net 6 $r4_x $r4_y]] u_csr.read_status_high]
set low_zero [spare_gate nor2 $r4_x $r4_y "address bits 5 and 2 low" Y \
  [list A [address_net 5 $r4_x $r4_y] B [address_net 2 $r4_x $r4_y]] u_csr.read_status_low]
set ones_n [spare_gate nand2 $r4_x $r4_y "address bits 4 and 3 high, inverted" Y \
  [list A [address_net 4 $r4_x $r4_y] B [address_net 3 $r4_x $r4_y]] u_csr.read_status_ones_n]
set zeros_n [spare_gate nand2 $r4_x $r4_y "the four zero bits, inverted" Y \
  [list A $high_zero B $low_zero] u_csr.read_status_zeros_n]
set word [spare_gate nor2 $r4_x $r4_y "word 6" Y [list A $zeros_n B $ones_n] u_csr.read_status_word]
set select [spare_gate and2 $r4_x $r4_y "a read of STATUS" X [list A $word B [reach $read_fire $r4_x $r4_y]] \
  u_csr.read_status]
set data_4 [pin_net $register_4 D]
[$register_4 findITerm D] disconnect
set status_mux [take mux2 $r4_x $r4_y "the flag into read data bit 4"]
join_pin $status_mux A0 $data_4
join_pin $status_mux A1 $flag_q
join_pin $status_mux S $select
join_pin $register_4 D [drive $status_mux X u_csr.read_data_4]

# ID 0xAE1A2102: the minor revision term leaves bit 12, whose OR input goes to a tie of the nearest cluster with
# room, and a spare OR2 puts it into bit 13.
set ties {}
foreach net [$block getNets] {
  if {[is_tie_net $net] && [loads $net] < 8} {
    lassign [center [[driver $net] getInst]] cx cy
    lappend ties [list [expr {abs($cx - $read_x) + abs($cy - $read_y)}] $net]
  }
}
set tie [lindex [lsort -integer -index 0 $ties] 0 1]
join_pin $minor_or B $tie
utl::info FLW 974 "ID bit 12: masks_read_data_12 B tied low by [$tie getName]."
set register_13 [find_inst {u_csr.s_csr_rdata[13]$_DFFE_PN0P_}]
lassign [center $register_13] r13_x r13_y
set data_13 [pin_net $register_13 D]
[$register_13 findITerm D] disconnect
set minor_13 [take or2 $r13_x $r13_y "the minor revision term into read data bit 13"]
join_pin $minor_13 A $data_13
join_pin $minor_13 B $read_minor
join_pin $register_13 D [drive $minor_13 X u_csr.read_data_13]

# ---------------------------------------------------------------------------------------------------------------
# routing of the changed nets alone

proc changed_nets {} {
  set changed [dict create]
  set block [ord::get_db_block]
  dict for {name pins} [net_state] {
    if {![dict exists $::nets_before $name] || [dict get $::nets_before $name] ne $pins} {
      dict set changed $name [$block findNet $name]
    }
  }
  dict for {name pins} $::nets_before {
    if {[$block findNet $name] eq "NULL"} {
      error "net $name is gone"
    }
  }
  return $changed
}

set rerouted [changed_nets]
utl::info FLW 975 "[dict size $rerouted] nets routed again: [lsort [dict keys $rerouted]]."
route_nets $rerouted $::env(REPORTS_DIR)/5_metal_drc.rpt

# Antennas: a spare diode of the nearest cluster joins each net that breaks the rule, and the net is routed again.
set antenna_rounds 0
while {[dict size [set nets [antenna_nets $::env(REPORTS_DIR)/5_metal_antenna.rpt]]] && $antenna_rounds < 3} {
  global_route -start_incremental
  dict for {name net} $nets {
    set gates [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    lassign [center [[lindex $gates 0] getInst]] x y
    join_pin [take diode $x $y "antenna on $name"] A $net
    dict set rerouted $name $net
  }
  route_nets $nets $::env(REPORTS_DIR)/5_metal_drc.rpt
  incr antenna_rounds
}
if {[check_antennas]} {
  error "antenna violations remain after $antenna_rounds rounds with spare diodes"
}

# Every spare stays dont_touch, used ones too.
foreach inst $spares {
  $inst setDoNotTouch 1
}

# ---------------------------------------------------------------------------------------------------------------
# base layers unchanged

set after [base_layers]
set differences {}
dict for {name state} $base {
  if {![dict exists $after $name]} {
    lappend differences "$name removed"
  } elseif {[dict get $after $name] ne $state} {
    lappend differences "$name: $state became [dict get $after $name]"
  }
}
dict for {name state} $after {
  if {![dict exists $base $name]} {
    lappend differences "$name added"
  }
}
if {[llength $differences]} {
  error "the base layers changed: [join [lrange $differences 0 19] {; }]"
}
utl::info FLW 976 "[dict size $after] instances, fill included, as in the spares database."

# rerouted nets and their layers
foreach name [lsort [dict keys $rerouted]] {
  set net [$block findNet $name]
  set layers [dict create]
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set decoder [odb::dbWireDecoder]
    $decoder begin $wire
    # 12 ends the decoding.
    while {[$decoder next] != 12} {
      set layer [$decoder getLayer]
      if {$layer ne "NULL"} {
        dict set layers [$layer getName] 1
      }
    }
  }
  utl::info FLW 977 "rerouted $name: [lsort [dict keys $layers]]"
}

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
