# Metal-only rehearsal on a scratch copy of a routed database, which is never shipped

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set here [file dirname [file normalize [info script]]]
source $here/lookup.tcl
source $here/route.tcl
source [file join $here stage.tcl]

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

# ruled nets
proc ruled_nets {} {
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getNonDefaultRule] ne "NULL"} {
      lappend nets $net
    }
  }
  return $nets
}

set ruled [ruled_nets]
utl::info FLW 980 "[llength $ruled] nets with a non-default rule."

# The router follows the edits from here on.
global_route -start_incremental

# ---------------------------------------------------------------------------------------------------------------
# spares

# A spare is free while every input sits on its cluster's tie nets and no output drives anything.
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
set marks [dict create]
foreach inst [$block getInsts] {
  if {[regexp {^spare_c(\d\d)_([a-z0-9]+?)(_?\d)?$} [$inst getName]]} {
    lappend spares $inst
    dict set marks [$inst getName] [$inst isDoNotTouch]
  }
}
utl::info FLW 981 "[llength $spares] spare cells."

# The nearest free spare of a kind (flop, inv, nand2, nor2, and2, or2, mux2, a21oi, o21ai, buf, delay, diode)
set used {}

proc take {kind x y why} {
  set best {}
  foreach inst $::spares {
    if {![regexp "^spare_c(\\d\\d)_${kind}(_?\\d)?\$" [$inst getName]] || [lsearch -exact $::used $inst] >= 0
        || ![is_free $inst]} {
      continue
    }
    lappend best [list [distance $inst $x $y] $inst]
  }
  if {![llength $best]} {
    error "no free spare $kind near ([expr {$x / $::dbu}], [expr {$y / $::dbu}]) um"
  }
  lassign [lindex [lsort -integer -index 0 $best] 0] away inst
  lappend ::used $inst
  $inst setDoNotTouch 0
  utl::info FLW 982 [format "%s: %s, %.0f um away (%s)." $kind [$inst getName] [expr {double($away) / $::dbu}] $why]
  return $inst
}

# An input taken off its tie and joined to a net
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

# An output that drives a new net
proc drive {inst pin name} {
  set net [odb::dbNet_create [ord::get_db_block] $name]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  [$inst findITerm $pin] connect $net
  return $net
}

proc spare_gate {kind x y why output inputs name} {
  set inst [take $kind $x $y $why]
  foreach {pin net} $inputs {
    join_pin $inst $pin $net
  }
  drive $inst $output $name
}

# ---------------------------------------------------------------------------------------------------------------
# ID minor revision 3

# A read of word 0 sets read data bit 12, so ID reads 0xAE1A3102 where it read 0xAE1A2102. The term goes ahead of
# the register's D pin. With a hold multiplexer there, D is the old bit outside a read, and the term is 0 then. On
# a gated clock, D is the new value and the term only adds to it in a read of ID.
set register_12 [find_register {u_csr.s_csr_rdata[12]}]
lassign [center $register_12] r12_x r12_y
utl::info FLW 983 [format "read data bit 12: %s at (%.1f, %.1f) um." [$register_12 getName] \
  [expr {double($r12_x) / $dbu}] [expr {double($r12_y) / $dbu}]]

proc input_tap {port} {
  reach [port_net $port] $::r12_x $::r12_y
}

# arready is the register behind the port's output buffer.
set ready [reach [root [port_net s_csr_arready]] $r12_x $r12_y]
set fire [spare_gate and2 $r12_x $r12_y "arvalid and arready" X \
  [list A [input_tap s_csr_arvalid] B $ready] u_csr.rehearsal_read_fire]
set zero_76 [spare_gate nor2 $r12_x $r12_y "address bits 7 and 6 low" Y \
  [list A [input_tap {s_csr_araddr[7]}] B [input_tap {s_csr_araddr[6]}]] u_csr.rehearsal_zero_76]
set zero_54 [spare_gate nor2 $r12_x $r12_y "address bits 5 and 4 low" Y \
  [list A [input_tap {s_csr_araddr[5]}] B [input_tap {s_csr_araddr[4]}]] u_csr.rehearsal_zero_54]
set zero_32 [spare_gate nor2 $r12_x $r12_y "address bits 3 and 2 low" Y \
  [list A [input_tap {s_csr_araddr[3]}] B [input_tap {s_csr_araddr[2]}]] u_csr.rehearsal_zero_32]
set high_n [spare_gate nand2 $r12_x $r12_y "address bits 7 to 4 low, inverted" Y \
  [list A $zero_76 B $zero_54] u_csr.rehearsal_high_n]
set low_n [spare_gate nand2 $r12_x $r12_y "address bits 3 and 2 low in a read, inverted" Y \
  [list A $zero_32 B $fire] u_csr.rehearsal_low_n]
set word_0 [spare_gate nor2 $r12_x $r12_y "a read of word 0" Y [list A $high_n B $low_n] u_csr.rehearsal_read_id]

set data_12 [pin_net $register_12 D]
[$register_12 findITerm D] disconnect
set minor [take or2 $r12_x $r12_y "the read of word 0 into read data bit 12"]
join_pin $minor A $data_12
join_pin $minor B $word_0
join_pin $register_12 D [drive $minor X u_csr.rehearsal_read_data_12]

# ---------------------------------------------------------------------------------------------------------------
# spare flop

set flop [take flop $r12_x $r12_y "the spare flop nearest read data bit 12"]
lassign [center $flop] flop_x flop_y

# Clock: the leaves below the clk port through buffers and delay cells only, so that neither a clock gate nor
# the divider lies between. Trunk nets carry the non-default rule and are left alone.
set clock_port [port_net clk]
set leaves {}
set queue [list $clock_port]
while {[llength $queue]} {
  set queue [lassign $queue net]
  set sinks 0
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[is_buffer $inst]} {
      set output [[$inst findITerm X] getNet]
      if {$output ne "NULL"} {
        lappend queue $output
      }
    } elseif {[is_register $inst] && [[$iterm getMTerm] getName] eq "CLK"} {
      incr sinks
    }
  }
  if {$sinks && [loads $net] < 8 && [$net getNonDefaultRule] eq "NULL"} {
    set nearest [tcl::mathfunc::min {*}[lmap iterm [$net getITerms] { distance [$iterm getInst] $flop_x $flop_y }]]
    lappend leaves [list $nearest $net]
  }
}
if {![llength $leaves]} {
  error "no clock leaf below the clk port has room for another sink"
}
lassign [lindex [lsort -integer -index 0 $leaves] 0] away leaf
set path {}
for {set net $leaf} {$net ne $clock_port} {set net [pin_net [[driver $net] getInst] A]} {
  lappend path [[[driver $net] getInst] getName]
}
utl::info FLW 984 [format "clock: leaf %s with %d loads, %.0f um away, through %s from clk (%d leaves with room)." \
  [$leaf getName] [loads $leaf] [expr {double($away) / $dbu}] [join [lreverse $path] {, }] [llength $leaves]]
join_pin $flop CLK $leaf

# Core reset: the root of the working registers' reset trees whose driver takes both rst_n and the core
# synchronizer's output, as clk_rst selects between them with test_mode.
set synchronizer [pin_net [find_register u_clk_rst.u_core_reset_sync.data_out] Q]
set reset_port [port_net rst_n]
set reset_roots [dict create]
foreach inst [$block getInsts] {
  if {[is_register $inst] && ![string match spare_c* [$inst getName]]} {
    set net [[$inst findITerm RESET_B] getNet]
    if {$net ne "NULL"} {
      dict incr reset_roots [root $net]
    }
  }
}
set core_reset {}
dict for {net count} $reset_roots {
  set iterm [driver $net]
  if {$iterm eq "NULL"} {
    continue
  }
  set sources [lmap input [[$iterm getInst] getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} { root [$input getNet] } else { continue }
  }]
  if {$synchronizer in $sources && $reset_port in $sources} {
    lappend core_reset $net
  }
}
if {[llength $core_reset] != 1} {
  error "[llength $core_reset] reset roots take both rst_n and the core synchronizer"
}
set core_reset [lindex $core_reset 0]
utl::info FLW 985 "core reset: [$core_reset getName], driven by [[[driver $core_reset] getInst] getName], roots\
  [dict get $reset_roots $core_reset] registers' resets."
join_pin $flop RESET_B [reach $core_reset $flop_x $flop_y]

join_pin $flop SCE [reach [port_net scan_en] $flop_x $flop_y]
set flop_q [drive $flop Q rehearsal_spare_q]

# Scan: after the nearest register on the ungated clock, whose scan enable is the same tree. The spare takes over
# the link to that register's successor (with any hold buffers on it) and drives the successor's SCD.
set registers {}
foreach inst [$block getInsts] {
  if {[is_register $inst] && $inst ne $flop && ![string match spare_c* [$inst getName]]
      && [root [pin_net $inst CLK]] eq $clock_port && [root [pin_net $inst SCE]] eq [port_net scan_en]} {
    lappend registers [list [distance $inst $flop_x $flop_y] $inst]
  }
}
set link NULL
foreach candidate [lsort -integer -index 0 $registers] {
  set previous [lindex $candidate 1]
  set link [scan_successor $previous]
  if {$link ne "NULL"} {
    break
  }
}
if {$link eq "NULL"} {
  error "no register on the ungated clock has a scan successor"
}
set next [$link getInst]
set link_net [$link getNet]
$link disconnect
join_pin $flop SCD $link_net
join_pin $next SCD $flop_q
utl::info FLW 986 "scan: [$flop getName] goes between [$previous getName] and [$next getName]."

# ---------------------------------------------------------------------------------------------------------------
# routing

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

proc drc_count {report} {
  set handle [open $report]
  set count [regexp -all {violation type:} [read $handle]]
  close $handle
  return $count
}

set rerouted [changed_nets]
utl::info FLW 987 "[dict size $rerouted] changed nets routed again: [lsort [dict keys $rerouted]]."
route_nets $rerouted $::env(REPORTS_DIR)/5_rehearsal_drc.rpt

# Antennas: a spare diode of the nearest cluster joins each net that breaks the rule, and the net is routed again.
set antenna_rounds 0
while {[dict size [set nets [antenna_nets $::env(REPORTS_DIR)/5_rehearsal_antenna.rpt]]] && $antenna_rounds < 3} {
  global_route -start_incremental
  dict for {name net} $nets {
    set gates [lmap iterm [$net getITerms] { if {[$iterm isInputSignal]} { set iterm } else { continue } }]
    lassign [center [[lindex $gates 0] getInst]] x y
    join_pin [take diode $x $y "antenna on $name"] A $net
    dict set rerouted $name $net
  }
  route_nets $nets $::env(REPORTS_DIR)/5_rehearsal_drc.rpt
  incr antenna_rounds
}
if {[check_antennas]} {
  error "antenna violations remain after $antenna_rounds rounds with spare diodes"
}
set markers [drc_count $::env(REPORTS_DIR)/5_rehearsal_drc.rpt]
if {$markers} {
  error "the detailed router left $markers violations ($::env(REPORTS_DIR)/5_rehearsal_drc.rpt)"
}

# Every spare keeps its dont_touch mark, so the used logic spares get theirs back and the flop stays free.
foreach inst $spares {
  $inst setDoNotTouch [dict get $marks [$inst getName]]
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
utl::info FLW 988 "[dict size $after] instances, fill included, as in the start database."

# ruled nets back
set ruled_after [ruled_nets]
if {[llength $ruled_after] != [llength $ruled]} {
  error "[llength $ruled] nets had a non-default rule before the routing and [llength $ruled_after] have one after it"
}

set runs [expr {1 + $antenna_rounds}]
utl::info FLW 989 "Routed again: [dict size $rerouted] changed nets in $runs router\
  [expr {$runs == 1 ? "run" : "runs"}]. [llength $ruled_after] nets keep their non-default rule."

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
