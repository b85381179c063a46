# Series buffers on failing paths, for the 115 MHz ECO rounds
#
# A buffer on a path that misses the round's margin, whose output drives a single input, goes where that path then
# gains. The paths of the one-go build's closure database ran through many buffers of one load each, left by the
# rounds before (sg13g2_buf_1 to buf_16, 0.04 to 0.15 ns each), and the resizer's own removal stops a session on a
# routed database (RSZ-0074, a tree built from a net's detailed route that reaches one of its pins; GRT-0703 with
# the router working incrementally). Each removal is taken with the router stopped, and timed at the buffer's
# load, with the joined net estimated from placement: where the load's slack does not gain a picosecond, the
# buffer goes back (insert_buffer, same cell and place). Hold buffers stay, since hold repair would put them
# back. Passes repeat while one removes a buffer, at most three.
# A joined net whose pins' bounding box meets a macro would run round it once routed (write_info of the labeler,
# 260 um across a bank of the blob table, took its global route over the SRAM and left 200 shorts with its supply
# pins in the first trial), so such a buffer stays.
# With walls set (the 115 MHz rounds), only a macro that stands across the straight way from the net's driver to the
# new load counts, as a wall that spans the pair's box in one direction and meets it in the other, since a
# route can pass a macro that leaves one side of the box free.
proc series_wall {driver load} {
  lassign [$driver getAvgXY] found_driver x0 y0
  lassign [$load getAvgXY] found_load x1 y1
  if {!$found_driver || !$found_load} {
    return 1
  }
  set bx0 [expr {min($x0, $x1)}]
  set bx1 [expr {max($x0, $x1)}]
  set by0 [expr {min($y0, $y1)}]
  set by1 [expr {max($y0, $y1)}]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    set mx0 [$box xMin]
    set mx1 [$box xMax]
    set my0 [$box yMin]
    set my1 [$box yMax]
    if {($mx0 <= $bx0 && $mx1 >= $bx1 && $my0 < $by1 && $my1 > $by0)
        || ($my0 <= $by0 && $my1 >= $by1 && $mx0 < $bx1 && $mx1 > $bx0)} {
      return 1
    }
  }
  return 0
}

proc series_crosses_macro {nets extra} {
  set xs {}
  set ys {}
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found x y
      if {$found} {
        lappend xs $x
        lappend ys $y
      }
    }
  }
  foreach iterm $extra {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  if {![llength $xs]} {
    return 1
  }
  set x0 [tcl::mathfunc::min {*}$xs]
  set x1 [tcl::mathfunc::max {*}$xs]
  set y0 [tcl::mathfunc::min {*}$ys]
  set y1 [tcl::mathfunc::max {*}$ys]
  foreach inst [[ord::get_db_block] getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    set box [$inst getBBox]
    if {$x0 < [$box xMax] && $x1 > [$box xMin] && $y0 < [$box yMax] && $y1 > [$box yMin]} {
      return 1
    }
  }
  return 0
}

# A pass takes the buffers of the worst paths first, at most 200, since each removal costs an incremental global
# route and a timing update.
proc series_buffers_pass {margin walls} {
  set block [ord::get_db_block]
  set candidates [dict create]
  set started [clock seconds]
  foreach end [sta::find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 \
    -slack_max $margin -sort_by_slack] {
    if {[dict size $candidates] >= 200} {
      break
    }
    set start [get_property $end startpoint]
    foreach pin [[$end path] pins] {
      if {$pin eq $start} {
        break
      }
      if {[$pin is_top_level_port]} {
        continue
      }
      set inst [sta::sta_to_db_inst [$pin instance]]
      if {![string match sg13g2_buf_* [[$inst getMaster] getName]] || [$inst isDoNotTouch]
          || [string match hold* [$inst getName]]} {
        continue
      }
      set output [$inst findITerm X]
      set input [$inst findITerm A]
      if {[$output getNet] eq "NULL" || [$input getNet] eq "NULL"} {
        continue
      }
      set out_net [$output getNet]
      set in_net [$input getNet]
      if {[$out_net getSigType] ne "SIGNAL" || [$in_net getSigType] ne "SIGNAL"
          || [llength [$out_net getBTerms]] || [llength [$in_net getBTerms]]
          || [$out_net isDoNotTouch] || [$in_net isDoNotTouch]} {
        continue
      }
      set loads [lmap iterm [$out_net getITerms] {
        if {![$iterm isInputSignal]} {
          continue
        }
        set iterm
      }]
      if {[llength $loads] == 1} {
        dict set candidates [$inst getName] 1
      }
    }
  }
  set removed 0
  set restored 0
  set crossing 0
  # A candidate's load is looked up when its turn comes, since it may be a buffer that went before it.
  foreach name [dict keys $candidates] {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      continue
    }
    set loads [lmap iterm [[[$inst findITerm X] getNet] getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set iterm
    }]
    if {[llength $loads] != 1} {
      continue
    }
    set load [lindex $loads 0]
    set input_net [[$inst findITerm A] getNet]
    set driver ""
    foreach iterm [$input_net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver $iterm
      }
    }
    if {$walls ? ($driver eq "" || [series_wall $driver $load])
        : [series_crosses_macro [list $input_net] [list $load]]} {
      utl::info FLW 946 "$name kept: its joined net would cross a macro."
      incr crossing
      continue
    }
    set load_pin "[[$load getInst] getName]/[[$load getMTerm] getName]"
    set before [get_property [get_pins $load_pin] slack_max]
    set master [[$inst getMaster] getName]
    lassign [$inst getLocation] x y
    set microns [$block getDbUnitsPerMicron]
    global_route -end_incremental
    remove_buffers $name
    global_route -start_incremental
    set after [get_property [get_pins $load_pin] slack_max]
    set joined [[$load getNet] getName]
    lappend ::series_nets $joined
    if {$after > $before + 0.001} {
      incr removed
      utl::info FLW 946 [format "%s (%s) removed: %s %.3f to %.3f ns." $name $master $load_pin $before $after]
    } else {
      # Where the round keeps a cell from use (buf_1 and buf_2 in the closure rounds), a buf_4 goes back instead.
      set location [list [expr {$x / double($microns)}] [expr {$y / double($microns)}]]
      if {[catch {insert_buffer -buffer_cell $master -load_pins [get_pins $load_pin] -location $location \
            -buffer_name series_kept -net_name series_kept_net}]} {
        insert_buffer -buffer_cell sg13g2_buf_4 -load_pins [get_pins $load_pin] -location $location \
          -buffer_name series_kept -net_name series_kept_net
      }
      lappend ::series_nets [[$load getNet] getName]
      incr restored
      utl::info FLW 946 [format "%s (%s) kept: %s %.3f ns without it against %.3f." $name $master $load_pin $after $before]
    }
  }
  utl::info FLW 946 "$removed series buffers on failing paths removed, $restored put back, $crossing kept for a macro,\
    of [dict size $candidates], in [expr {[clock seconds] - $started}] s."
  return $removed
}

# The names of the nets whose pins a removal or a put-back changed, for the round to route again (a joined net keeps
# the wire of one of its two nets, which the detailed router then finds open: DRT-0206 in the first closure round
# that removed buffers, in a trial that ran this step in the closure rounds).
set ::series_nets {}
proc series_buffers {margin {walls 0}} {
  for {set pass 0} {$pass < 3} {incr pass} {
    if {[series_buffers_pass $margin $walls] == 0} {
      break
    }
  }
}
