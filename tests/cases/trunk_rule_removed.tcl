# expect: TRUNK RULE FAIL: 1 of
# Bad input for the trunk rule check: the first trunk net by name, found as the check finds it, loses clock_trunk.
read_db $::env(SELFTEST_ODB)
set block [ord::get_db_block]
source [file join $::env(SELFTEST_FLOW_SCRIPTS) clock_trunk_nets.tcl]

set trunk_nets [lsort [lmap net [clock_trunk_nets $block] {
  if {[$net getNonDefaultRule] eq "NULL"} { continue }
  $net getName
}]]
if {[llength $trunk_nets] == 0} {
  error "no trunk net with a rule in $::env(SELFTEST_ODB)"
}

set net [$block findNet [lindex $trunk_nets 0]]
$net setNonDefaultRule NULL
puts "clock_trunk taken off [$net getName]"
write_db $::env(SELFTEST_OUT)/trunk_rule_removed.odb
