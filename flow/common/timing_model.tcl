# Timing view of a level with the SDC's derates in its check arcs
#
# write_timing_model moves the SDC's derating factors aside while it times the level (OpenSTA's MakeTimingModel,
# saveSdc), so each setup and hold arc that it writes at an input is the margin of the underated paths inside
# the level: clock latency, data delay and the register's own check. The level above derates only its own paths
# and the view's delay arcs; a check arc is a constraint and takes no derate there. So every input's hold arc
# missed the 5% late derate on the clock tree inside the level and the 5% early derate on the data path to its
# register: on the routed top of run 35, flat timing read hold into u_tile7's weight bank about 15 ps worse at
# FF than the top read through the tile's view.
#
# write_derated_timing_model writes the view as write_timing_model does, then times every check arc's paths
# twice in the level itself: without derates, where each margin must equal the view's to 0.05 ps, and with the
# SDC's derates, whose margins replace the view's. A margin is taken as write_timing_model takes it: clock
# latency less data delay plus the register's hold check, or data delay less clock latency plus its setup check,
# the largest over the registers that the input reaches, for each clock edge and input transition. The data delay
# counts from the input's own arrival, so the SDC's input delays do not enter it.

# Margins of every clocked check behind every data input, in ps: a dict keyed by input port, clock port, Liberty
# timing type and input transition. As in write_timing_model, each input also arrives on the timer's default
# input clock, which no clock exception names, and only those paths count. The SDC's input delays stay, since
# an input delay on a reference pin cannot be removed; the default clock's arrives 20 ns late for setup
# and early for hold, so that its path is the worst at every register, and the data delay counts from it. The
# timer adds in single precision, so each stage of a path rounds by about 0.001 ps at 20 ns.
set ::default_clock_input_delay 2e4
proc level_check_margins {} {
  set ::sta_input_port_default_clock 1
  set margins {}
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    set port_name [get_full_name $port]
    if {$port_name in $clock_ports} {
      continue
    }
    foreach rf {rise fall} {
      foreach side {min max} {
        foreach path_end [find_timing_paths -${rf}_from $port -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 1] {
          if {[get_name [get_property $path_end startpoint_clock]] ne "input port clock"} {
            continue
          }
          # Output ports have no output delay while write_timing_model times the level
          if {[$path_end is_output_delay]} {
            continue
          }
          set edge [$path_end target_clk_edge]
          if {$edge eq "NULL"} {
            continue
          }
          set latency [$path_end target_clk_delay]
          set data [expr {[[$path_end path] arrival] - [[lindex [get_property $path_end points] 0] arrival]}]
          set check [$path_end margin]
          set margin [expr {1e12 * ($side eq "min" ? $latency - $data + $check : $data - $latency + $check)}]
          set type [expr {$side eq "min" ? "hold" : "setup"}]_[expr {[$edge transition] eq "^" ? "rising" : "falling"}]
          foreach source [get_property [$edge clock] sources] {
            set key [list $port_name [get_full_name $source] $type $rf]
            if {![dict exists $margins $key] || $margin > [dict get $margins $key]} {
              dict set margins $key $margin
            }
          }
        }
      }
    }
  }
  set ::sta_input_port_default_clock 0
  return $margins
}

proc write_derated_timing_model {library_name cell_name file_name} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      lappend clock_ports [get_full_name $source]
    }
  }
  foreach port [all_inputs] {
    if {[get_full_name $port] ni $clock_ports} {
      set_input_delay -max $::default_clock_input_delay -add_delay $port
      set_input_delay -min -$::default_clock_input_delay -add_delay $port
    }
  }
  set derated [level_check_margins]
  write_timing_model -library_name $library_name -cell_name $cell_name $file_name
  unset_timing_derate
  set underated [level_check_margins]

  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set related ""
  set type ""
  set rf ""
  set found {}
  set out {}
  set mismatches {}
  foreach line $lines {
    if {[regexp {^\s*pin\("(.*)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"(.*)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> name]} {
      set type $name
    } elseif {[regexp {^\s*(rise|fall)_constraint\(} $line -> name]} {
      set rf $name
    } elseif {[regexp {^(\s*values\(")([-0-9.]+)("\);.*)$} $line -> before value after]
              && [regexp {^(setup|hold)_} $type]} {
      set key [list $pin $related $type $rf]
      if {![dict exists $underated $key] || ![dict exists $derated $key]} {
        error "timing view $file_name: no paths found for the arc $key"
      }
      if {abs($value - [dict get $underated $key]) > 0.05} {
        lappend mismatches [format "%s: view %.3f ps, paths %.3f ps" $key $value [dict get $underated $key]]
      }
      dict set found $key 1
      set line [format "%s%.5f%s" $before [dict get $derated $key] $after]
      set rf ""
    }
    lappend out $line
  }
  if {[llength $mismatches]} {
    error "timing view $file_name: [llength $mismatches] check arcs differ from their paths without derates:\
      [join [lrange $mismatches 0 9] {; }]"
  }
  set missing [lmap key [dict keys $underated] {expr {[dict exists $found $key] ? [continue] : $key}}]
  if {[llength $missing]} {
    error "timing view $file_name: [llength $missing] checks have no arc in the view: [lrange $missing 0 9]"
  }
  set channel [open $file_name w]
  puts -nonewline $channel [join $out \n]
  close $channel
  set shifts [lmap key [dict keys $found] {expr {[dict get $derated $key] - [dict get $underated $key]}}]
  puts [format "Timing view %s: %d check arcs take the derates, %.1f to %.1f ps" $file_name [dict size $found] \
    [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
}

# Clock-to-output arcs
# write_timing_model writes each clock-to-output arc as one delay table over the output's load, from the timer's
# max analysis: the path's arrival less the output driver's own delay at the net's load, plus the driver's delay
# at each load of the table. The arrival counts the SDC's set_load on the output, but the driver's own delay is
# taken at the net's load without it, so at the SDC's load the arc reads late: at cal_sel[3] of the routed tile
# at FF it read 255.1 ps at 5.4 fF, where the tile's own max analysis gives 248.6 ps and its min analysis
# 237.0 ps (smaller pin capacitances and slews along the clock tree and the path). The level above times hold
# with the same arc, so flat timing of run 39 read hold from the tiles' cal_sel outputs 6 to 17 ps worse than
# the top through the views. So each clock-to-output delay table is moved so that it gives the level's own max
# arrival at the SDC's load, and a second view, for the level above to read as its min library, takes the min
# arrival. The dependence on the load stays the driver's. The transition tables stay as written.

# Net capacitance of an output, as the timer loads its driver (wire, pins and the SDC's set_load), in the
# library's unit
proc output_load {port} {
  # The port's net, whose name need not be the port's
  set bterm [[ord::get_db_block] findBTerm [get_full_name $port]]
  if {$bterm eq "NULL" || [$bterm getNet] eq "NULL"} {
    error "timing view: the output [get_full_name $port] has no net"
  }
  sta::with_output_to_variable report [list report_net -digits 6 [[$bterm getNet] getName]]
  if {![regexp {Total capacitance:\s+([-0-9.e]+)} $report -> load]} {
    error "timing view: no total capacitance for the output [get_full_name $port]"
  }
  return $load
}

# Earliest and latest arrival at every output from the level's registers, in ps from the launching clock edge,
# with the SDC's derates set aside as write_timing_model sets them aside: a dict keyed by output port, clock port
# and output transition, of {min max}. Every clock is a rising edge at time 0 (checked where the view is written).
proc level_output_arrivals {} {
  set arrivals {}
  foreach port [all_outputs] {
    set port_name [get_full_name $port]
    foreach rf {rise fall} {
      foreach side {min max} {
        foreach path_end [find_timing_paths -${rf}_to $port -path_delay $side -group_path_count 1000000 \
            -endpoint_path_count 100 -unconstrained] {
          set clock [get_property $path_end startpoint_clock]
          # Paths from the inputs have no register to launch them
          if {$clock eq "NULL" || $clock eq "" || [sta::sta_to_db_pin [get_property $path_end startpoint]] eq "NULL"} {
            continue
          }
          set arrival [expr {1e12 * [[$path_end path] arrival]}]
          foreach source [get_property $clock sources] {
            set key [list $port_name [get_full_name $source] $rf]
            if {[dict exists $arrivals $key]} {
              lassign [dict get $arrivals $key] early late
            } else {
              lassign {Inf -Inf} early late
            }
            if {$side eq "min"} {
              set early [expr {min($early, $arrival)}]
            } else {
              set late [expr {max($late, $arrival)}]
            }
            dict set arrivals $key [list $early $late]
          }
        }
      }
    }
  }
  return $arrivals
}

# A one-dimensional table's value at x, extrapolated beyond its ends as the timer does
proc table_value {index values x} {
  set n [llength $index]
  set i 0
  while {$i < $n - 2 && $x > [lindex $index [expr {$i + 1}]]} {
    incr i
  }
  set x0 [lindex $index $i]
  set x1 [lindex $index [expr {$i + 1}]]
  set y0 [lindex $values $i]
  set y1 [lindex $values [expr {$i + 1}]]
  return [expr {$y0 + ($y1 - $y0) * ($x - $x0) / ($x1 - $x0)}]
}

# Moves the clock-to-output delay tables of the view file_name to the level's max arrivals, and writes
# min_file_name with the min arrivals. Both must cover every clocked output path and every such arc.
proc write_output_arcs {file_name min_file_name} {
  foreach clock [all_clocks] {
    if {[get_property $clock period] <= 0} {
      error "timing view: clock [get_name $clock] has no period"
    }
  }
  set arrivals [level_output_arrivals]
  set loads {}
  foreach port [all_outputs] {
    dict set loads [get_full_name $port] [output_load $port]
  }
  set channel [open $file_name]
  set lines [split [read $channel] \n]
  close $channel
  set pin ""
  set related ""
  set type ""
  set table ""
  set index {}
  set max_out {}
  set min_out {}
  set found {}
  set shifts {}
  set spreads {}
  foreach line $lines {
    set max_line $line
    set min_line $line
    if {[regexp {^\s*pin\("(.*)"\)\s*\{} $line -> name]} {
      set pin $name
    } elseif {[regexp {^\s*related_pin\s*:\s*"(.*)";} $line -> name]} {
      set related $name
    } elseif {[regexp {^\s*timing_type\s*:\s*(\S+);} $line -> name]} {
      set type $name
      if {$type eq "falling_edge"} {
        error "timing view $file_name: $pin has a falling-edge arc, which write_output_arcs does not handle"
      }
    } elseif {[regexp {^\s*(cell_rise|cell_fall|rise_transition|fall_transition|rise_constraint|fall_constraint)\(} \
                 $line -> name]} {
      set table $name
      set index {}
    } elseif {[regexp {^\s*index_2\(} $line] && $type eq "rising_edge"} {
      error "timing view $file_name: the arc of $pin from $related has a two-dimensional table"
    } elseif {[regexp {^\s*index_1\("(.*)"\);} $line -> text]} {
      set index [split [string map {" " ""} $text] ,]
    } elseif {[regexp {^(\s*values\(")(.*)("\);.*)$} $line -> before text after]
              && $type eq "rising_edge" && $table in {cell_rise cell_fall}} {
      set rf [expr {$table eq "cell_rise" ? "rise" : "fall"}]
      set key [list $pin $related $rf]
      if {![dict exists $arrivals $key]} {
        error "timing view $file_name: no register paths found for the arc $key"
      }
      lassign [dict get $arrivals $key] early late
      if {$early == Inf || $late == -Inf} {
        error "timing view $file_name: the arc $key lacks a min or a max path"
      }
      set values [split [string map {" " ""} $text] ,]
      if {[llength $index] < 2 || [llength $index] != [llength $values]} {
        error "timing view $file_name: the table of $key has no load index of its size"
      }
      set written [table_value $index $values [dict get $loads $pin]]
      set max_values [lmap value $values {format %.5f [expr {$value + $late - $written}]}]
      set min_values [lmap value $values {format %.5f [expr {$value + $early - $written}]}]
      set max_line "$before[join $max_values ,]$after"
      set min_line "$before[join $min_values ,]$after"
      lappend shifts [expr {$late - $written}]
      lappend spreads [expr {$early - $late}]
      dict set found $key 1
      set table ""
    } elseif {[regexp {^(\s*library\s*\()(.*)(\)\s*\{.*)$} $line -> before name after]} {
      set min_line "$before[string trim $name \"]_min$after"
    }
    lappend max_out $max_line
    lappend min_out $min_line
  }
  set missing [lmap key [dict keys $arrivals] {expr {[dict exists $found $key] ? [continue] : $key}}]
  if {[llength $missing]} {
    error "timing view $file_name: [llength $missing] clocked output paths have no arc: [lrange $missing 0 9]"
  }
  foreach {name out} [list $file_name $max_out $min_file_name $min_out] {
    set channel [open $name w]
    puts -nonewline $channel [join $out \n]
    close $channel
  }
  puts [format "Timing view %s: %d clock-to-output arcs moved to the max arrivals by %.1f to %.1f ps" $file_name \
    [dict size $found] [tcl::mathfunc::min {*}$shifts] [tcl::mathfunc::max {*}$shifts]]
  puts [format "Timing view %s: min arrivals %.1f to %.1f ps from the max ones" $min_file_name \
    [tcl::mathfunc::min {*}$spreads] [tcl::mathfunc::max {*}$spreads]]
}
