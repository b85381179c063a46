#!/usr/bin/env tclsh
# Expands a mode's SDC into one that reads alone, for the hand-off views

proc usage {} {
  puts stderr "usage: tclsh standalone_sdc.tcl --sdc FILE --out FILE \[--omit COMMAND\]... \[--fold CLOCK=MASTER\]...\
    \[--references FILE\] \[--helper FILE\]"
  exit 2
}

set sdc ""
set out ""
set omitted {}
set folded [dict create]
set references_file ""
set helper /opt/signoff/sdc.tcl
foreach {option value} $argv {
  switch -- $option {
    --sdc { set sdc $value }
    --out { set out $value }
    --omit { lappend omitted $value }
    --fold { dict set folded {*}[split $value =] }
    --references { set references_file $value }
    --helper { set helper $value }
    default { usage }
  }
}
if {$sdc eq "" || $out eq ""} { usage }

# reference pins by clock
# Each line reads 'CLOCK PIN'. A clock without one gets its delays against the clock alone.
set references [dict create]
if {$references_file ne ""} {
  set handle [open $references_file]
  foreach line [split [read $handle] \n] {
    if {[string trim $line] eq "" || [string index [string trim $line] 0] eq "#"} continue
    dict set references [lindex $line 0] [lindex $line 1]
  }
  close $handle
}

# output
set title ""
set root [pwd]
set lines {}
set pending_comments {}
set gap 0
set objects [dict create]
set object_count 0
set propagated_written 0

proc relative {path} {
  set full [file normalize $path]
  set base [file normalize $::root]/
  if {[string first $base $full] == 0} { return [string range $full [string length $base] end] }
  return $path
}

proc flush_comments {} {
  if {![llength $::pending_comments]} return
  if {$::gap && [llength $::lines] && [lindex $::lines end] ne ""} { lappend ::lines "" }
  lappend ::lines {*}$::pending_comments
  set ::pending_comments {}
  set ::gap 0
}

proc number {text} {
  if {[string is double -strict $text] && [regexp {[.eE]} $text]} {
    set text [format %.6f $text]
    set text [string trimright [string trimright $text 0] .]
    if {$text in {"" "-0"}} { set text 0 }
  }
  return $text
}

proc word {text} {
  if {[dict exists $::objects $text]} { return [dict get $::objects $text] }
  set text [number $text]
  if {$text eq ""} { return "{}" }
  if {[regexp {[\s\[\]\$\\;\{\}"]} $text]} { return "{$text}" }
  return $text
}

proc emit {command args} {
  if {$command in $::omitted} return
  if {$command eq "create_generated_clock" && [dict exists $::folded [name_of $args]]} return
  set args [lmap argument $args { fold $argument }]
  flush_comments
  lappend ::lines [join [concat [list $command] [lmap argument $args { word $argument }]] " "]
}

proc name_of {arguments} {
  set index [lsearch -exact $arguments -name]
  if {$index < 0} { return "" }
  return [lindex $arguments $index+1]
}

proc fold {clock} {
  if {[dict exists $::folded $clock]} { return [dict get $::folded $clock] }
  return $clock
}

# object queries stand for themselves in the output
proc make_object {command args} {
  set patterns [lmap argument $args {
    if {[string index $argument 0] eq "-"} { set argument } else { word [regsub -all {\s+} [string trim $argument] " "] }
  }]
  set token "\x01object[incr ::object_count]\x01"
  dict set ::objects $token "\[[join [concat [list $command] $patterns] " "]\]"
  return $token
}

# sandbox in which the SDC runs
interp create sandbox
foreach command {get_ports get_pins get_cells get_nets get_clocks get_lib_cells all_inputs all_outputs all_clocks
                 all_registers} {
  sandbox alias $command make_object $command
}
foreach command {create_clock create_generated_clock set_clock_uncertainty set_clock_latency set_clock_transition
                 set_propagated_clock set_clock_groups set_clock_gating_check set_timing_derate set_case_analysis
                 set_driving_cell set_drive set_input_transition set_load set_input_delay set_output_delay
                 set_max_delay set_min_delay set_false_path set_multicycle_path set_disable_timing set_max_transition
                 set_max_capacitance set_max_fanout set_clock_sense set_sense set_max_time_borrow} {
  sandbox alias $command emit $command
}
sandbox alias at_mean_arrival at_mean_arrival
sandbox alias mean_clock_arrival mean_clock_arrival
sandbox alias source source_file

# Port budgets count from the mean clock arrival at the registers. Here they count from the register that the
# references name, and the clocks are propagated, because the SDC times the routed block.
proc at_mean_arrival {clock} {
  set clock [fold $clock]
  if {!$::propagated_written} {
    set waiting $::pending_comments
    set ::pending_comments [list "# routed clock tree"]
    set ::gap 1
    emit set_propagated_clock [make_object all_clocks]
    set ::pending_comments $waiting
    set ::gap 1
    set ::propagated_written 1
  }
  set words [list -clock $clock]
  if {[dict exists $::references $clock]} {
    lappend words -reference_pin [make_object get_pins [dict get $::references $clock]]
  }
  return $words
}

proc mean_clock_arrival {args} {
  error "mean_clock_arrival gives a number that depends on the corner, which a standalone SDC cannot hold"
}

# Runs a file command by command, so that its comments can be kept next to what they explain.
proc source_file {path} {
  if {[file normalize $path] eq [file normalize $::helper]} return
  set handle [open $path]
  set text [read $handle]
  close $handle
  set command ""
  set text_lines [split $text \n]
  if {$::title eq "" && [string match "# *" [lindex $text_lines 0]]} {
    set ::title [string range [lindex $text_lines 0] 2 end]
    set text_lines [lrange $text_lines 1 end]
  }
  foreach line $text_lines {
    if {$command eq ""} {
      set trimmed [string trim $line]
      if {$trimmed eq ""} {
        if {![llength $::pending_comments]} { set ::gap 1 }
        continue
      }
      if {[string index $trimmed 0] eq "#"} {
        lappend ::pending_comments $trimmed
        continue
      }
    }
    append command $line \n
    if {![info complete $command]} continue
    if {[catch {sandbox eval $command} message]} {
      error "[relative $path]: $message\n  in: [string trim $command]"
    }
    set command ""
  }
  if {$command ne ""} { error "[relative $path]: incomplete command at the end" }
  set ::pending_comments {}
}

if {[catch {source_file $sdc} message]} {
  puts stderr "standalone_sdc: $message"
  exit 1
}

# title, then the notice
set header {}
if {$title ne ""} { lappend header "# $title" }
lappend header "# Generated by scripts/standalone_sdc.tcl from [relative $sdc]; do not edit."
if {[llength $omitted]} { lappend header "# Left out: [join $omitted {, }]." }
if {[dict size $references]} {
  lappend header "# Port delays count from the clock at the register that -reference_pin names, the one whose arrival lies" \
    "# nearest the mean of all registers at every corner."
}
dict for {clock master} $folded { lappend header "# $clock is left out, and its delays count from $master." }
set handle [open $out w]
puts $handle [join [concat $header [list ""] $lines] \n]
close $handle
