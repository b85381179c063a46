# Clock trunk nets of a routed database without the rule clock_trunk

if {![info exists ::env(TRUNK_ODB)] || $::env(TRUNK_ODB) eq ""} {
  error "TRUNK_ODB is not set"
}
read_db $::env(TRUNK_ODB)
set block [ord::get_db_block]
set failures {}

set rule [$block findNonDefaultRule clock_trunk]
if {$rule eq "NULL"} {
  lappend failures "no rule named clock_trunk"
}

# trunk nets
# The same nets as the global-route step that assigns the rule gives it to.
source [file join [file dirname [info script]] .. flow scripts clock_trunk_nets.tcl]
set trunk_nets {}
set bare_nets {}
foreach net [clock_trunk_nets $block] {
  lappend trunk_nets [$net getName]
  set net_rule [$net getNonDefaultRule]
  if {$net_rule eq "NULL" || [$net_rule getName] ne "clock_trunk"} {
    lappend bare_nets [$net getName]
  }
}
if {[llength $trunk_nets] == 0} {
  lappend failures "no trunk net"
}

# verdict
foreach name [lsort $bare_nets] {
  puts "without clock_trunk: $name"
}
set count [llength $trunk_nets]
if {[llength $bare_nets]} {
  lappend failures "[llength $bare_nets] of $count trunk nets without clock_trunk"
}
if {[llength $failures]} {
  puts "TRUNK RULE FAIL: [join $failures {, }] in $::env(TRUNK_ODB)"
  exit 1
}
puts "TRUNK RULE PASS: $count trunk nets, all with clock_trunk, in $::env(TRUNK_ODB)"
