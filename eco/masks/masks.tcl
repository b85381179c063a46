# Revision 1.1 functional ECO on a routed revision: class masks in csr, the mask table of pix_rx and the
# blob offer of def_tx

source $::env(SCRIPTS_DIR)/load.tcl
set ::clock_tree_built 1
load_design 5_eco_in.odb 5_eco_in.sdc
set_propagated_clock [all_clocks]
set block [ord::get_db_block]
source $::env(MASKS_POINTS)
source $::env(MASKS_DIR)/stage.tcl
begin_stage

# ---------------------------------------------------------------------------------------------------------------
# lookups

source $::env(MASKS_DIR)/lookup.tcl

# Where every net of the tree already has eight loads, a new buffer on the nearest net takes over that
# net's nearest load, and its output is the tap.
set tap_buffers 0

proc tap {net x y} {
  set nets [taps $net $x $y]
  if {[llength $nets]} {
    return [lindex $nets 0]
  }
  set best {}
  foreach candidate [tree $net] {
    lassign [center [[driver $candidate] getInst]] cx cy
    lappend best [list [expr {abs($cx - $x) + abs($cy - $y)}] $candidate]
  }
  set full [lindex [lsort -integer -index 0 $best] 0 1]
  set nearest {}
  foreach load [$full getITerms] {
    if {[$load isInputSignal]} {
      lassign [center [$load getInst]] lx ly
      lappend nearest [list [expr {abs($lx - $x) + abs($ly - $y)}] $load]
    }
  }
  set load [lindex [lsort -integer -index 0 $nearest] 0 1]
  set name "masks_tap_[incr ::tap_buffers]"
  set buffer [add_cell sg13g2_buf_2 $name $x $y]
  set output [add_net "${name}_out"]
  set load_inst [$load getInst]
  set load_pin [[$load getMTerm] getName]
  $load disconnect
  connect $load_inst $load_pin $output
  connect $buffer A $full
  connect $buffer X $output
  return $output
}

# ---------------------------------------------------------------------------------------------------------------
# cells and nets of the patch

set new_cells {}
set new_flops {}

proc add_cell {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $master] [db_name $name]]
  if {$inst eq "NULL"} {
    error "cannot create $name ($master)"
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend ::new_cells $inst
  return $inst
}

proc add_net {name} {
  set net [odb::dbNet_create [ord::get_db_block] [db_name $name]]
  if {$net eq "NULL"} {
    error "cannot create net $name"
  }
  return $net
}

proc connect {inst pin net} {
  set iterm [$inst findITerm $pin]
  if {[$iterm getNet] ne "NULL"} {
    $iterm disconnect
  }
  $iterm connect $net
}

# A gate at (x, y) whose inputs tap the given signals and whose output is a new net
proc gate {master name x y output inputs} {
  set inst [add_cell $master $name $x $y]
  foreach {pin net} $inputs {
    connect $inst $pin [tap $net $x $y]
  }
  set net [add_net "${name}_out"]
  connect $inst $output $net
  return $net
}

# Every load of a net moves to a new gate that drives it in its place. The gate's inputs are the old net
# and the given extra signals.
proc insert_after {net master name pin output inputs} {
  set iterm [driver $net]
  lassign [center [$iterm getInst]] x y
  set inst [add_cell $master $name $x $y]
  set moved [add_net "${name}_out"]
  foreach load [$net getITerms] {
    if {[$load isInputSignal]} {
      set load_inst [$load getInst]
      set load_pin [[$load getMTerm] getName]
      $load disconnect
      connect $load_inst $load_pin $moved
    }
  }
  connect $inst $pin $net
  foreach {extra_pin extra_net} $inputs {
    connect $inst $extra_pin [tap $extra_net $x $y]
  }
  connect $inst $output $moved
  return $inst
}

# A scan register whose D input is given, on the tree of a reference register for CLK, RESET_B and SCE. Resets and
# the scan enable are tapped like other signals.
proc add_register {name x y data reference} {
  set inst [add_cell sg13g2_sdfrbpq_1 "$name\$_DFFE_PN0P_" $x $y]
  lappend ::new_flops $inst
  connect $inst CLK [spare_net $reference CLK $x $y]
  foreach pin {RESET_B SCE} {
    connect $inst $pin [tap [root [pin_net $reference $pin]] $x $y]
  }
  connect $inst D $data
  set output [add_net $name]
  connect $inst Q $output
  return $inst
}

# A register that holds its value unless enable is high
proc add_enabled_register {name x y enable value reference} {
  set hold [add_cell sg13g2_mux2_1 "${name}_hold" $x $y]
  set data [add_net "${name}_next"]
  connect $hold X $data
  connect $hold S [tap $enable $x $y]
  connect $hold A1 [tap $value $x $y]
  set register [add_register $name $x $y $data $reference]
  connect $hold A0 [pin_net $register Q]
  return $register
}

# ---------------------------------------------------------------------------------------------------------------
# registers that 1.1 adds

set expected [list {u_csr.mask_extra$_DFFE_PN0P_} {u_csr.mask_missing$_DFFE_PN0P_}]
for {set bit 0} {$bit < 16} {incr bit} {
  lappend expected "u_pix_rx.frame_masks\[$bit\]\$_DFFE_PN0P_"
}
if {[lsort $expected] ne [lsort $added_registers]} {
  error "the 1.1 synthesis adds other registers than this patch: $added_registers"
}

# ---------------------------------------------------------------------------------------------------------------
# csr: CONTROL bits 2 and 3, read back, and ID bit 12

set enable [find_inst {u_csr.enable$_DFFE_PN0P_}]
lassign [center $enable] csr_x csr_y

# write of CONTROL byte 0
set address [lmap bit {7 6 5 4 3 2} { port_net "s_csr_awaddr\[$bit\]" }]
set write_valid [gate sg13g2_and4_1 masks_write_valid $csr_x $csr_y X [list \
  A [pin_net [find_inst {u_csr.s_csr_awready$_DFF_PN0_}] Q] B [port_net s_csr_awvalid] \
  C [port_net s_csr_wvalid] D [port_net {s_csr_wstrb[0]}]]]
set write_high [gate sg13g2_nor4_1 masks_write_high $csr_x $csr_y Y [list \
  A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]
set write_low [gate sg13g2_nor2b_1 masks_write_low $csr_x $csr_y Y [list \
  A [lindex $address 4] B_N [lindex $address 5]]]
set write_control [gate sg13g2_and3_1 masks_write_control $csr_x $csr_y X [list \
  A $write_valid B $write_high C $write_low]]

set mask_extra [add_enabled_register u_csr.mask_extra $csr_x $csr_y $write_control \
  [port_net {s_csr_wdata[2]}] $enable]
set mask_missing [add_enabled_register u_csr.mask_missing $csr_x $csr_y $write_control \
  [port_net {s_csr_wdata[3]}] $enable]

# read data
# A read is taken when arvalid meets arready, and the data register's hold logic is left as it is: the new
# terms are ORed in behind it, gated by the same read.
set address [lmap bit {7 6 5 4 3 2} { port_net "s_csr_araddr\[$bit\]" }]
set read_fire [gate sg13g2_and2_1 masks_read_fire $csr_x $csr_y X [list \
  A [port_net s_csr_arvalid] B [pin_net [find_inst {u_csr.s_csr_arready$_DFF_PN0_}] Q]]]
set read_high [gate sg13g2_nor4_1 masks_read_high $csr_x $csr_y Y [list \
  A [lindex $address 0] B [lindex $address 1] C [lindex $address 2] D [lindex $address 3]]]
set read_id [gate sg13g2_nor2_1 masks_read_id $csr_x $csr_y Y [list \
  A [lindex $address 4] B [lindex $address 5]]]
set read_control [gate sg13g2_nor2b_1 masks_read_control $csr_x $csr_y Y [list \
  A [lindex $address 4] B_N [lindex $address 5]]]
set read_terms [dict create]
dict set read_terms 12 [gate sg13g2_and3_1 masks_read_minor $csr_x $csr_y X [list \
  A $read_fire B $read_high C $read_id]]
dict set read_terms 2 [gate sg13g2_and4_1 masks_read_extra $csr_x $csr_y X [list \
  A $read_fire B $read_high C $read_control D [pin_net $mask_extra Q]]]
dict set read_terms 3 [gate sg13g2_and4_1 masks_read_missing $csr_x $csr_y X [list \
  A $read_fire B $read_high C $read_control D [pin_net $mask_missing Q]]]
dict for {bit term} $read_terms {
  set register [find_inst "u_csr.s_csr_rdata\[$bit\]\$_DFFE_PN0P_"]
  insert_after [pin_net $register D] sg13g2_or2_1 "masks_read_data_$bit" A X [list B $term]
}

# ---------------------------------------------------------------------------------------------------------------
# pix_rx: mask table, written at a frame's first beat into the entry of the frame that starts

# The table sits by def_tx, which reads it. frame_number's registers hold the inverted count (they
# reset to 0 for a count that resets to all ones), so entry k is written when they read (8 - k) mod 8.
# Synthesis flattens an unpacked array with element 0 at the top, so entry k is frame_masks[15 - 2k]
# (missing copper) and [14 - 2k] (extra copper), and tiles[0] is bits 115:58 of def_tx's tiles.
set accept_driver [find_inst [lindex [dict get $points u_def_tx.accept] 0]]
lassign [center $accept_driver] table_x table_y
set frame_start_driver [find_inst [lindex [dict get $points u_pix_rx.frame_start] 0]]
set frame_start [pin_net $frame_start_driver [lindex [dict get $points u_pix_rx.frame_start] 1]]
set frame_start [gate sg13g2_buf_2 masks_frame_start $table_x $table_y X [list A $frame_start]]
set count {}
set count_inverted {}
foreach bit {0 1 2} {
  set register [find_inst "u_pix_rx.frame_number\[$bit\]\$_DFFE_PN1P_"]
  lappend count [pin_net $register Q]
  lappend count_inverted [gate sg13g2_inv_1 "masks_frame_number_$bit" $table_x $table_y Y \
    [list A [pin_net $register Q]]]
}
set mask_extra_table [gate sg13g2_buf_2 masks_extra_table $table_x $table_y X [list A [pin_net $mask_extra Q]]]
set mask_missing_table [gate sg13g2_buf_2 masks_missing_table $table_x $table_y X \
  [list A [pin_net $mask_missing Q]]]
set reference [find_inst {u_pix_rx.frame_number[0]$_DFFE_PN1P_}]
set entries {}
for {set entry 0} {$entry < 8} {incr entry} {
  set stored [expr {(8 - $entry) % 8}]
  set literals {}
  foreach bit {0 1 2} {
    lappend literals [lindex [expr {($stored >> $bit) & 1 ? $count : $count_inverted}] $bit]
  }
  set write [gate sg13g2_and4_1 "masks_write_entry_$entry" $table_x $table_y X [list \
    A $frame_start B [lindex $literals 0] C [lindex $literals 1] D [lindex $literals 2]]]
  set bit [expr {2 * (7 - $entry)}]
  lappend entries [add_enabled_register "u_pix_rx.frame_masks\[$bit\]" $table_x $table_y \
    $write $mask_extra_table $reference]
  lappend entries [add_enabled_register "u_pix_rx.frame_masks\[[expr {$bit + 1}]\]" $table_x $table_y \
    $write $mask_missing_table $reference]
}

# ---------------------------------------------------------------------------------------------------------------
# def_tx: a masked blob is not offered

# A blob record is offered only with read_pipe[1] high, and then the finishing tile is the one of
# read_parity_pipe[1]. Its frame number is the top field of the tile entry, bits 115:112 for tiles[0] and
# 57:54 for tiles[1].
set parity [pin_net [find_inst {u_def_tx.read_parity_pipe[1]$_DFF_PN0_}] Q]
set frame {}
foreach bit {0 1 2} {
  lappend frame [gate sg13g2_mux2_1 "masks_blob_frame_$bit" $table_x $table_y X [list \
    A0 [pin_net [find_inst "u_def_tx.tiles\[[expr {112 + $bit}]\]\$_DFFE_PN0P_"] Q] \
    A1 [pin_net [find_inst "u_def_tx.tiles\[[expr {54 + $bit}]\]\$_DFFE_PN0P_"] Q] S $parity]]
}
set class_masks {}
foreach class {0 1} name {extra missing} {
  set halves {}
  foreach half {0 1} {
    set inputs [list S0 [lindex $frame 0] S1 [lindex $frame 1]]
    foreach pin {A0 A1 A2 A3} entry [lrange {0 1 2 3 4 5 6 7} [expr {4 * $half}] [expr {4 * $half + 3}]] {
      lappend inputs $pin [pin_net [lindex $entries [expr {2 * $entry + $class}]] Q]
    }
    lappend halves [gate sg13g2_mux4_1 "masks_lookup_${name}_$half" $table_x $table_y X $inputs]
  }
  lappend class_masks [gate sg13g2_mux2_1 "masks_lookup_$name" $table_x $table_y X [list \
    A0 [lindex $halves 0] A1 [lindex $halves 1] S [lindex $frame 2]]]
}
set masked [gate sg13g2_mux2_1 masks_blob_masked $table_x $table_y X [list \
  A0 [lindex $class_masks 0] A1 [lindex $class_masks 1] S [pin_net [find_inst {u_blob_table.blob_read_data[46]$_DFF_PN0_}] Q]]]
set skip [gate sg13g2_and2_1 masks_blob_skip $table_x $table_y X [list \
  A [pin_net [find_inst {u_def_tx.read_pipe[1]$_DFF_PN0_}] Q] B $masked]]

# accept and drop are 1.0's offer gated by the room in the FIFO (neither full nor held by a waiting status),
# so the mask term gates both, on the early inputs only, so that the late offer passes no extra stage. accept
# is an inverter of a NAND2 of the offer and the room, and drop an AOI21 whose OR input is that same room
# net: the NAND2 takes the room without the mask term, and the AOI21 the room or the mask term. A NOR2 in
# place of the inverter cost the 115 MHz revision 0.07 ns, and an AOI221 in place of the AOI21 0.3 ns.
foreach point {u_def_tx.accept u_def_tx.drop} {
  lassign [dict get $points $point] name pin master
  set inst [find_inst $name]
  regsub {_\d+$} $master {} function
  set actual [[$inst getMaster] getName]
  if {![string match "${function}_*" $actual]} {
    error "$point: $name is $actual, not a $function as in the 1.0 netlist"
  }
  dict set drivers $point $inst
}
set accept_inverter [dict get $drivers u_def_tx.accept]
set drop_gate [dict get $drivers u_def_tx.drop]
if {![string match sg13g2_inv_* [[$accept_inverter getMaster] getName]]
    || ![string match sg13g2_a21oi_* [[$drop_gate getMaster] getName]]} {
  error "accept and drop are not an inverter and an AOI21"
}
set room [pin_net $drop_gate B1]
set accept_nand [[driver [pin_net $accept_inverter A]] getInst]
set room_pin {}
foreach pin {A B} {
  if {[string match sg13g2_nand2_* [[$accept_nand getMaster] getName]] && [pin_net $accept_nand $pin] eq $room} {
    set room_pin $pin
  }
}
if {$room_pin eq ""} {
  error "the NAND2 behind accept ([$accept_nand getName]) does not read drop's OR input [$room getName]"
}
lassign [center $accept_nand] x y
connect $accept_nand $room_pin [gate sg13g2_nor2b_1 masks_accept_room $x $y Y [list A $skip B_N $room]]
lassign [center $drop_gate] x y
connect $drop_gate B1 [gate sg13g2_or2_1 masks_drop_room $x $y X [list A $room B $skip]]
utl::info FLW 952 "accept: [$accept_nand getName] $room_pin and drop: [$drop_gate getName] B1 take the mask term."

# ---------------------------------------------------------------------------------------------------------------
# placement near the loads

# Each new cell moves to the mean of the pins that it connects to, new cells included, a few times over,
# and is then legalized with every other cell locked.
proc pin_mean {inst} {
  set xs {}
  set ys {}
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} {
      continue
    }
    foreach other [$net getITerms] {
      if {[$other getInst] ne $inst} {
        lassign [center [$other getInst]] x y
        lappend xs $x
        lappend ys $y
      }
    }
  }
  list [expr {[tcl::mathop::+ {*}$xs] / [llength $xs]}] [expr {[tcl::mathop::+ {*}$ys] / [llength $ys]}]
}

for {set pass 0} {$pass < 8} {incr pass} {
  foreach inst $new_cells {
    lassign [pin_mean $inst] x y
    lassign [center $inst] cx cy
    lassign [$inst getLocation] lx ly
    $inst setLocation [expr {$lx + $x - $cx}] [expr {$ly + $y - $cy}]
  }
}

# ---------------------------------------------------------------------------------------------------------------
# scan chains

# Each new register goes into the chain of the nearest old register on its clock, right after it. The link from that
# register to the next one's SCD may pass through hold buffers, and the new register takes it over.
set old_registers {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] in {sg13g2_sdfrbpq_1 sg13g2_sdfrbpq_2} && [lsearch -exact $new_flops $inst] < 0} {
    lappend old_registers $inst
  }
}
foreach register $new_flops {
  lassign [center $register] x y
  set best {}
  set clock [root [pin_net $register CLK]]
  foreach old $old_registers {
    if {[root [pin_net $old CLK]] ne $clock} {
      continue
    }
    lassign [center $old] ox oy
    lappend best [list [expr {abs($ox - $x) + abs($oy - $y)}] $old]
  }
  foreach candidate [lsort -integer -index 0 $best] {
    set previous [lindex $candidate 1]
    set link [scan_successor $previous]
    if {$link ne "NULL"} {
      break
    }
  }
  set next [$link getInst]
  set net [$link getNet]
  $link disconnect
  connect $register SCD $net
  connect $next SCD [pin_net $register Q]
  lappend old_registers $register
  utl::info FLW 951 "[$register getName] goes between [$previous getName] and [$next getName]."
}

# ---------------------------------------------------------------------------------------------------------------
# legalization, rerouting and fill

finish_stage 0.005
