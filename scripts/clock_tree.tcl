# Clock insertion delay and skew at the slow corner, against the specification's limits

foreach name {CLOCK_ODB CLOCK_SDC CLOCK_LIBERTY CLOCK_INSERTION_LIMIT CLOCK_SKEW_LIMIT CLOCK_REPORT} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    error "$name is not set"
  }
}
set insertion_limit $::env(CLOCK_INSERTION_LIMIT)
set skew_limit $::env(CLOCK_SKEW_LIMIT)

# design at the slow corner
foreach liberty $::env(CLOCK_LIBERTY) {
  read_liberty $liberty
}
read_db $::env(CLOCK_ODB)
read_sdc $::env(CLOCK_SDC)
source $::env(FLOW_HOME)/platforms/ihp-sg13g2/setRC.tcl

foreach inst [[ord::get_db_block] getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] && [get_lib_cells -quiet [$master getName]] eq ""} {
    error "no Liberty view of [$master getName]"
  }
}

# Every clock is propagated, including any that the constraints leave ideal before the tree is built.
set_propagated_clock [all_clocks]
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}

# spare flops
# A listed spare must see no clock and have its clock pin on a tie cell's net. It is left out of the figures.
set spares [dict create]
if {[info exists ::env(CLOCK_SPARES)] && $::env(CLOCK_SPARES) ne ""} {
  set spare_list [open $::env(CLOCK_SPARES)]
  foreach name [split [read $spare_list] \n] {
    if {[string trim $name] ne ""} {
      dict set spares [string trim $name] {}
    }
  }
  close $spare_list
}

proc tie_net {pin} {
  set inst [sta::sta_to_db_inst [get_cells -of_objects $pin]]
  set net [[$inst findITerm [get_property $pin lib_pin_name]] getNet]
  if {$net eq "NULL"} {
    return ""
  }
  set drivers {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      lappend drivers $iterm
    }
  }
  if {[llength $drivers] != 1} {
    return ""
  }
  foreach mterm [[[[lindex $drivers 0] getInst] getMaster] getMTerms] {
    if {[$mterm getSigType] ni {POWER GROUND} && [$mterm getIoType] in {INPUT INOUT}} {
      return ""
    }
  }
  return [$net getName]
}

# sinks
# The clock pins of flops and SRAM ports (A_CLK, B_CLK) are register clocks in their Liberty views. Clock gates are
# not, and the registers behind them count instead. Latencies are late rising arrivals with the constraints'
# derates, the pessimistic reading of both limits.
set latencies [dict create]
set unclocked {}
set tied {}
set sram_pins 0
foreach pin [all_registers -clock_pins] {
  set clocks [get_property $pin clocks]
  set inst_name [[sta::sta_to_db_inst [get_cells -of_objects $pin]] getName]
  if {[dict exists $spares $inst_name]} {
    dict set spares $inst_name [list $pin $clocks]
    continue
  }
  if {[llength $clocks] == 0} {
    if {[tie_net $pin] ne ""} {
      lappend tied [get_full_name $pin]
    } else {
      lappend unclocked [get_full_name $pin]
    }
    continue
  }
  if {[llength $clocks] > 1} {
    error "[get_full_name $pin] is clocked by [llength $clocks] clocks"
  }
  set arrival [get_property $pin arrival_max_rise]
  if {![string is double -strict $arrival]} {
    error "no arrival at [get_full_name $pin]"
  }
  if {[[[sta::sta_to_db_inst [get_cells -of_objects $pin]] getMaster] isBlock]} {
    incr sram_pins
  }
  dict lappend latencies [get_property $clocks full_name] [list $arrival [get_full_name $pin]]
}
if {[dict size $latencies] == 0} {
  error "no register clock pin sees a clock"
}

# figures
set report [open $::env(CLOCK_REPORT) w]
proc say {report line} {
  puts $line
  puts $report $line
}

say $report "Clock tree of $::env(CLOCK_ODB) at the slow corner, propagated, parasitics $parasitics"
say $report [format "%-10s %7s %9s %9s %9s %9s  %s" clock sinks min_ns mean_ns max_ns skew_ns "earliest and latest sink"]
set every {}
dict for {clock sinks} $latencies {
  set sinks [lsort -real -index 0 $sinks]
  set total 0.0
  foreach sink $sinks {
    set total [expr {$total + [lindex $sink 0]}]
  }
  lassign [lindex $sinks 0] earliest earliest_pin
  lassign [lindex $sinks end] latest latest_pin
  say $report [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f  %s, %s" $clock [llength $sinks] $earliest \
    [expr {$total / [llength $sinks]}] $latest [expr {$latest - $earliest}] $earliest_pin $latest_pin]
  lappend every {*}$sinks
}
set every [lsort -real -index 0 $every]
set total 0.0
foreach sink $every {
  set total [expr {$total + [lindex $sink 0]}]
}
set insertion [lindex $every end 0]
set mean [expr {$total / [llength $every]}]
set skew [expr {$insertion - [lindex $every 0 0]}]
say $report [format "%-10s %7d %9.3f %9.3f %9.3f %9.3f" all [llength $every] [lindex $every 0 0] $mean $insertion $skew]
say $report "SRAM clock pins among the sinks: $sram_pins"

# spare report
set failures {}
if {[info exists ::env(CLOCK_SPARES)] && $::env(CLOCK_SPARES) ne ""} {
  say $report "Spare flops listed in $::env(CLOCK_SPARES): [dict size $spares]"
}
dict for {name sink} $spares {
  lassign $sink pin clocks
  if {$pin eq ""} {
    lappend failures "spare $name is not a register of the database"
    continue
  }
  set net [tie_net $pin]
  if {[llength $clocks]} {
    set fault "is clocked by [join [lmap clock $clocks {get_property $clock full_name}] {, }]"
  } elseif {$net eq ""} {
    set fault "sees no clock but is on no tie cell"
  } else {
    say $report "spare [get_full_name $pin]: no clock, tied to $net"
    continue
  }
  say $report "spare [get_full_name $pin]: $fault"
  lappend failures "spare [get_full_name $pin] $fault"
}

# limits
# A clock port that still drives more pins than IHP's fanout limit of 8 has no tree behind it yet.
foreach clock [all_clocks] {
  foreach source [get_property $clock sources] {
    set port [[ord::get_db_block] findBTerm [get_full_name $source]]
    if {$port eq "NULL" || [$port getNet] eq "NULL"} {
      continue
    }
    set loads [llength [[$port getNet] getITerms]]
    if {$loads > 8} {
      lappend failures "no clock tree: port [get_full_name $source] drives $loads pins"
    }
  }
}
if {[llength $unclocked]} {
  lappend failures "[llength $unclocked] register clock pins see no clock, the first [lindex $unclocked 0]"
}
if {[llength $tied]} {
  lappend failures "[lindex [lsort $tied] 0] has a tied clock and is not a listed spare ([llength $tied] such pins)"
}
if {$insertion > $insertion_limit} {
  lappend failures [format "insertion delay %.3f ns over the limit of %s ns" $insertion $insertion_limit]
}
dict for {clock sinks} $latencies {
  set sinks [lsort -real -index 0 $sinks]
  set clock_skew [expr {[lindex $sinks end 0] - [lindex $sinks 0 0]}]
  if {$clock_skew > $skew_limit} {
    lappend failures [format "skew of %s %.3f ns over the limit of %s ns" $clock $clock_skew $skew_limit]
  }
}
if {$skew > $skew_limit} {
  lappend failures [format "skew over all clocks %.3f ns over the limit of %s ns" $skew $skew_limit]
}
foreach failure $failures {
  say $report "FAIL $failure"
}
set verdict [expr {[llength $failures] ? "FAIL" : "PASS"}]
say $report [format "CLOCK TREE %s: insertion %.3f ns (mean %.3f), skew %.3f ns, limits %s and %s ns" $verdict \
  $insertion $mean $skew $insertion_limit $skew_limit]
close $report
if {[llength $failures]} {
  exit 1
}
