# Registers that the port budgets of one mode count from, chosen with every corner loaded
# The mode's own SDC picks them through at_mean_arrival, as in sign-off: for each clock, the register whose clock
# arrival lies nearest the mean of all registers at every corner. Sign-off picks one a corner, and the delivered SDC
# can name only one.

set corners $::env(VIEWS_CORNERS)
define_corners {*}$corners
foreach corner $corners {
  foreach library $::env(VIEWS_LIBERTY_$corner) {
    read_liberty -corner $corner $library
  }
}
read_db $::env(VIEWS_ODB)
foreach corner $corners {
  read_spef -corner $corner $::env(VIEWS_SPEF_$corner)
}

set ::clock_tree_built 1
source $::env(VIEWS_SDC)

set references [dict create]
foreach key [lsort [array names ::clock_arrival::chosen]] {
  set clock [lindex [split $key ,] 0]
  set pin [join [lrange [split $key ,] 1 end] ,]
  if {[dict exists $references $clock] && [dict get $references $clock] ne $pin} {
    error "clock $clock has two reference registers"
  }
  dict set references $clock $pin
}
if {![dict size $references]} {
  error "the SDC chose no reference register"
}

set handle [open $::env(VIEWS_REFERENCES_OUT) w]
puts $handle "# Registers nearest the mean clock arrival at [join $corners {, }]"
dict for {clock pin} $references {
  puts $handle [list $clock $pin]
}
close $handle
