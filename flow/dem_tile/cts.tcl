# Clock trees, then timing repair with propagated clocks at the slow and fast corners
source $::env(FLOW_COMMON)/open.tcl
load_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUT)]

# Trees
# The builder is told to ignore insertion delay. Otherwise it takes every clock gate for a macro sink, pads the free
# registers and the shallower gated branches up to the deepest one by itself, and overshot that by about 65 ps.
# Sink clustering is left off because it spread the registers' latencies further. SLVT stays out of the tree, its
# dummy loads and its repeaters, because a clock branch in another flavour drifts from its neighbours between
# corners.
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -no_insertion_delay \
  -repair_clock_nets
set_propagated_clock [all_clocks]

# Clock gates and free registers
proc clock_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} {
      continue
    }
    set inst [$iterm getInst]
    if {[regexp {^(BUF|INV|CKINV)} [[$inst getMaster] getName]]} {
      # The builder's dummy loads drive nothing
      set output [[$inst findITerm Y] getNet]
      if {$output ne "NULL"} {
        set loads [concat $loads [clock_loads $output]]
      }
    } else {
      lappend loads $iterm
    }
  }
  return $loads
}

set clock_net [[$block findBTerm clk] getNet]
set free {}
set gates {}
set coarse {}
set pending [clock_loads $clock_net]
while {[llength $pending]} {
  set iterm [lindex $pending 0]
  set pending [lrange $pending 1 end]
  set inst [$iterm getInst]
  if {![string match ICG* [[$inst getMaster] getName]]} {
    lappend free $iterm
    continue
  }
  set registers {}
  set inner {}
  foreach load [clock_loads [[$inst findITerm GCLK] getNet]] {
    if {[string match ICG* [[[$load getInst] getMaster] getName]]} {
      lappend inner $load
    } else {
      lappend registers $load
    }
  }
  if {[llength $inner]} {
    lappend coarse $inst
    set pending [concat $pending $inner]
  } else {
    dict set gates $inst $registers
  }
}

# Coarse gate
# Every lane register sits behind the coarse gate, so its branch is the deepest and sets the tile's insertion delay.
# Its clock pin is taken off the leaf of the tree, where the builder left it, and put on the root buffer's output.
if {[llength $coarse] != 1} {
  utl::error FLW 1 "expected one clock gate ahead of the lane gates, found [llength $coarse]"
}
set root_buffer [[lindex [$clock_net getITerms] 0] getInst]
set gate_clock [[lindex $coarse 0] findITerm CLK]
$gate_clock disconnect
$gate_clock connect [[$root_buffer findITerm Y] getNet]
estimate_parasitics -placement
puts "Coarse gate [[lindex $coarse 0] getName] clocked from [$root_buffer getName]"

# Long leaves
# A gate whose registers sit at both the north and the south edge gets leaves that span the tile, and after
# routing their far registers saw a clock slew of up to 105 ps at TT. Repeaters on every clock wire over 50 um
# keep the slew at the registers low.
set existing {}
foreach inst [$block getInsts] {
  dict set existing $inst 1
}
repair_clock_nets -max_wire_length 50
estimate_parasitics -placement

# Far registers
# A few registers lie far from the rest of their gate's registers, and the repeaters that reach them made them up to
# 70 ps later than the others. Each chain of repeaters is fed one level higher in the gate's tree at a time, while
# its registers are more than 15 ps late against the gate's median and the new wire stays within 50 um. A leaf
# buffer left without loads is removed.
proc median_latency {iterms} {
  set times {}
  foreach iterm $iterms {
    lappend times [get_property [get_pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"] arrival_max_rise]
  }
  set times [lsort -real $times]
  return [lindex $times [expr {[llength $times] / 2}]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return NULL
}

set owner {}
dict for {gate registers} $gates {
  foreach register $registers {
    dict set owner $register $gate
  }
}

set microns [$block getDbUnitsPerMicron]
set lifts 0
foreach repeater [$block getInsts] {
  if {[dict exists $existing $repeater]} {
    continue
  }
  set input [$repeater findITerm A]
  if {[dict exists $existing [net_driver [$input getNet]]] == 0} {
    continue
  }
  set registers [clock_loads [[$repeater findITerm Y] getNet]]
  if {![llength $registers] || ![dict exists $owner [lindex $registers 0]]} {
    continue
  }
  set gate_registers [dict get $gates [dict get $owner [lindex $registers 0]]]
  lassign [$repeater getLocation] x y
  for {set level 0} {$level < 3} {incr level} {
    if {[median_latency $registers] - [median_latency $gate_registers] < 15.0} {
      break
    }
    set driver [net_driver [$input getNet]]
    if {$driver eq "NULL" || ![string match BUF* [[$driver getMaster] getName]]} {
      break
    }
    set upper [[$driver findITerm A] getNet]
    set upper_driver [net_driver $upper]
    lassign [$upper_driver getLocation] upper_x upper_y
    if {(abs($upper_x - $x) + abs($upper_y - $y)) / double($microns) > 50.0} {
      break
    }
    set lower [$input getNet]
    $input disconnect
    $input connect $upper
    if {[llength [$lower getITerms]] == 1} {
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $lower
    }
    estimate_parasitics -placement
    incr lifts
  }
}
puts "Far registers: $lifts lifts of repeater chains"

# Gate balancing
# The lane gates behind the coarse gate carry the deepest trees. Every other gate's registers, and every free
# register, are brought to within 12 ps (half a BUFx4 at SS) of the latest gate's registers, one buffer a round.
# Clock pins on one net that are still early share their buffer, so that the delay sits as high in the tree as it
# can. The buffer goes beside the net's driver, because one placed among spread loads lengthened the net and made
# the gates left on it later.
set target 0.0
set branches {}
dict for {gate registers} $gates {
  set latency [median_latency $registers]
  if {$latency > $target} {
    set target $latency
    set deepest $gate
  }
  dict set branches [$gate findITerm CLK] $registers
}
foreach iterm $free {
  dict set branches $iterm [list $iterm]
}

set added 0
for {set round 0} {$round < 16} {incr round} {
  set early {}
  dict for {pin registers} $branches {
    if {[median_latency $registers] < $target - 12.0} {
      dict lappend early [$pin getNet] $pin
    }
  }
  if {![dict size $early]} {
    break
  }
  dict for {net pins} $early {
    set loads {}
    foreach pin $pins {
      lappend loads [get_pins "[[$pin getInst] getName]/[[$pin getMTerm] getName]"]
    }
    lassign [[net_driver $net] getLocation] x y
    incr added
    insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins $loads \
      -location [list [expr {double($x) / $microns}] [expr {double($y) / $microns}]] \
      -buffer_name clock_balance_$added -net_name clock_balance_net_$added
  }
  estimate_parasitics -placement
}
puts [format "Gate balancing: %d buffers in %d rounds ahead of %d gates and %d free registers, towards %.1f ps (%s)" \
  $added $round [dict size $gates] [llength $free] $target [$deepest getName]]
detailed_placement

# Propagated clocks
# Once the tree exists, the port delays count from the registers' mean clock arrival, which the SDC measures as it
# is read. So the SDC is read again over estimated wires.
estimate_parasitics -placement
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
report_clock_latency -scenes slow -digits 1 > $reports.skew.rpt
report_clock_skew -setup -scenes slow -digits 1 >> $reports.skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports.skew.rpt

# Setup repair
# SLVT is free again here, where a few paths need it.
unset_dont_use *_ASAP7_75t_SL
repair_timing -setup

# Hold repair
# The HB delay cells are freed here, although the platform keeps every *xp* cell out, because one of them holds
# as much as several BUFx2. SLVT stays out, since it only shortens a hold buffer. The margin covers the routed
# parasitics at both corners.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin 10

# Legal placement
detailed_placement
check_placement -verbose

# Post-tree timing
# Slack is the worst of both corners. The SDC is read once more so that the port delays follow the final tree.
estimate_parasitics -placement
read_constraints $::env(STAGE_SDC)
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_clock_latency -scenes slow -digits 1
report_clock_skew -setup -scenes slow -digits 1
report_clock_skew -hold -scenes fast -digits 1
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $reports.paths.rpt
report_cell_usage -file $reports.cells.rpt

# Flavour mix of the cells, taps left out
set cells 0
set slvt 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master getType] ne "CORE"} {
    continue
  }
  incr cells
  if {[string match *_SL [$master getName]]} {
    incr slvt
  }
}
puts [format "SLVT: %d of %d cells (%.1f%%)" $slvt $cells [expr {100.0 * $slvt / $cells}]]

write_db $::env(STAGE_OUT)
