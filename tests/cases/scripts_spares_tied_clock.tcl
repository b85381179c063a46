# expect: has a tied clock and is not a listed spare
# Bad input for the scan and clock checks with a spare list: a spare flop and its tie cell added to the database
# (spare.odb), then a working flop's clock pin moved onto a tie cell of its own (tied_clock.odb).
read_db $::env(SELFTEST_ODB)
set block [ord::get_db_block]
set core [$block getCoreArea]
set x [expr {([$core xMin] + [$core xMax]) / 2}]
set y [expr {([$core yMin] + [$core yMax]) / 2}]

proc add_tie {block name net_name x y} {
  set tie [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_tielo] $name]
  $tie setLocation $x $y
  $tie setPlacementStatus PLACED
  set net [odb::dbNet_create $block $net_name]
  [$tie findITerm L_LO] connect $net
  return $net
}

# spare
set low [add_tie $block spare_c99_tie0 spare_c99_low0 $x $y]
set spare [odb::dbInst_create $block [[ord::get_db] findMaster sg13g2_sdfrbpq_1] spare_c99_flop]
$spare setLocation [expr {$x + 1920}] $y
$spare setPlacementStatus PLACED
foreach pin {CLK D SCD SCE RESET_B} {
  [$spare findITerm $pin] connect $low
}
write_db $::env(SELFTEST_OUT)/spare.odb

# working flop with a tied clock
set flops {}
foreach inst [$block getInsts] {
  if {[string match sg13g2_sdfrbpq_* [[$inst getMaster] getName]] && ![string match spare_* [$inst getName]]} {
    lappend flops [$inst getName]
  }
}
set flop [$block findInst [lindex [lsort $flops] 0]]
set clock_pin [$flop findITerm CLK]
$clock_pin disconnect
$clock_pin connect [add_tie $block selftest_tie selftest_low $x [expr {$y + 3780}]]
puts "clock of [$flop getName] tied"
write_db $::env(SELFTEST_OUT)/tied_clock.odb
