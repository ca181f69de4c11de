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
