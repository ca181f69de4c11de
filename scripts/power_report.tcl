# Power of dem_top with its eight tiles at the typical corner, on the activity of one testbench run
set report $::env(POWER_REPORT)

foreach library $::env(POWER_LIBS) {
  read_liberty $library
}
read_verilog $::env(POWER_TILE_NETLIST)
read_verilog $::env(POWER_TOP_NETLIST)
link_design dem_top

read_spef $::env(POWER_TOP_SPEF)
foreach tile [get_cells -filter "ref_name == dem_tile" *] {
  read_spef -path [get_full_name $tile] $::env(POWER_TILE_SPEF)
}
read_sdc $::env(POWER_SDC)

# Activity table, one "name density duty" line a signal bit, names relative to the design's top
set activity [dict create]
set channel [open $::env(POWER_ACTIVITY)]
while {[gets $channel line] >= 0} {
  lassign $line name density duty
  dict set activity $name [list $density $duty]
}
close $channel
if {[dict size $activity] == 0} {
  error "$::env(POWER_ACTIVITY) holds no activity"
}

# Gate-level activity
# The netlists' own simulation gives every net, clock gates' enables and gated clocks included, so each leaf pin
# takes the figures of its net and only pins that the simulation never saw are left to propagation. read_saif
# can't be used, since its reader takes no "/" inside a name and OpenROAD's netlists have such nets.
if {$::env(POWER_METHOD) eq "gate"} {
  set pins 0
  set mapped_pins 0
  foreach net [get_nets -hierarchical *] {
    set name [string map {\\ ""} [get_full_name $net]]
    set known [dict exists $activity $name]
    foreach pin [get_pins -of_objects $net] {
      if {[get_property $pin is_hierarchical]} {
        continue
      }
      incr pins
      if {$known} {
        incr mapped_pins
        sta::set_power_pin_activity $pin {*}[dict get $activity $name]
      }
    }
  }
  set annotation [format "cell pins %d of %d" $mapped_pins $pins]
} else {
  # Netlist names back to the RTL's: no escapes, one divider, and no suffix for the register's kind
  proc rtl_name {name} {
    set plain [string map {\\ "" / .} $name]
    regsub {\$_[A-Z]+_[A-Z0-9]+_$} $plain "" plain
    return $plain
  }

  # Register outputs
  # A flop is named after the register bit that it holds, so its output carries that bit's activity, with the
  # duty inverted on QN.
  set registers 0
  set mapped_registers 0
  foreach cell [all_registers -cells] {
    incr registers
    set name [rtl_name [get_full_name $cell]]
    if {![dict exists $activity $name]} {
      continue
    }
    incr mapped_registers
    lassign [dict get $activity $name] density duty
    foreach pin [get_pins -of_objects $cell -filter "direction == output"] {
      set pin_duty [expr {[get_property $pin lib_pin_name] eq "QN" ? 1.0 - $duty : $duty}]
      sta::set_power_pin_activity $pin $density $pin_duty
    }
  }

  # Named nets
  # Synthesis keeps the RTL's names on many nets, the clock gates' enables and gated clocks among them, so the
  # driver of such a net takes the activity of that signal.
  set nets 0
  set mapped_nets 0
  foreach net [get_nets -hierarchical *] {
    incr nets
    set name [rtl_name [get_full_name $net]]
    if {![dict exists $activity $name]} {
      continue
    }
    set drivers {}
    foreach pin [get_pins -of_objects $net -filter "direction == output"] {
      if {![get_property $pin is_hierarchical]} {
        lappend drivers $pin
      }
    }
    if {[llength $drivers] != 1} {
      continue
    }
    incr mapped_nets
    sta::set_power_pin_activity [lindex $drivers 0] {*}[dict get $activity $name]
  }

  set annotation [format "registers %d of %d, nets %d of %d" $mapped_registers $registers $mapped_nets $nets]
}

# Inputs, clocks aside
set inputs 0
set mapped_inputs 0
foreach port [all_inputs] {
  set name [get_full_name $port]
  if {[sta::is_clock_src [sta::get_port_pin $port]]} {
    continue
  }
  incr inputs
  if {[dict exists $activity $name]} {
    incr mapped_inputs
    sta::set_power_input_port_activity $port {*}[dict get $activity $name]
  }
}
append annotation [format ", inputs %d of %d annotated from simulation" $mapped_inputs $inputs]

report_power -digits 6 > $report

# Groups of design_power: total, sequential, combinational, clock, macro, pad, each as internal, switching,
# leakage and total in watts
set power [sta::design_power [sta::cmd_scene]]
set total [lindex $power 3]
set macros [lindex $power 19]
set channel [open $report a]
puts $channel "\n$annotation"
puts $channel "total_mw [expr {$total * 1e3}]"
puts $channel "macro_mw [expr {$macros * 1e3}]"
puts $channel "standard_cell_mw [expr {($total - $macros) * 1e3}]"
close $channel
puts $annotation
puts [format "standard_cell_mw %.4f total_mw %.4f macro_mw %.4f" \
  [expr {($total - $macros) * 1e3}] [expr {$total * 1e3}] [expr {$macros * 1e3}]]
