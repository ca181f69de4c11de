# dem_top clock trees: the top's registers, a trunk that reaches the tiles early by their own insertion delay,
# the SRAMs and ring_clk, then timing repair at the slow and fast corners
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] common.tcl]
source [file join [file dirname [info script]] clock.tcl]
load_stage $::env(STAGE_IN)
set_top_rc
# Clock wires are estimated with the resistance that the routed top's leaves showed, not M5's 19 ohm/um: its
# worst leaf had 5.0 kOhm on about 200 um of wire (run 28), some 25 ohm/um, since the leaves reach the
# registers' pins through M2 to M4.
set_wire_rc -clock -resistance 2.5e-2 -capacitance 1.72e-1
estimate_parasitics -placement
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUT)]

# Tile insertion delay
# Each tile's tree sits behind its clock pin. The slow view gives its latency as the rising max_clock_tree_path,
# and the top's registers must see the clock that much later than the tile pins.
set tile_insertion [clock_tree_path $::env(TILE_LIB) clk rise]
set tile_insertion_fast [clock_tree_path $::env(TILE_FAST_LIB) clk rise]
set ring_insertion [clock_tree_path $::env(TILE_LIB) ring_clk rise]
puts [format "Tile insertion delay: clk %.1f ps at SS and %.1f ps at FF, ring_clk %.1f ps at SS" \
  $tile_insertion $tile_insertion_fast $ring_insertion]

# Macro clock pins
# The tiles and the SRAMs leave the clk net before the tree is built. The builder would put them on one macro tree
# and balance it coarsely against the registers, so the tiles get a trunk of their own and the SRAMs are hung on
# the register tree afterwards.
set clk_port [$block findBTerm clk]
set clk_net [$clk_port getNet]
set tile_pins {}
set sram_pins {}
foreach inst [$block getInsts] {
  set master [[$inst getMaster] getName]
  if {$master eq "dem_tile"} {
    regexp {u_tile(\d+)$} [$inst getName] -> channel
    dict set tile_pins $channel [$inst findITerm clk]
  } elseif {[string match fakeram* $master]} {
    lappend sram_pins [$inst findITerm clk]
  }
}
if {[dict size $tile_pins] != 8 || [llength $sram_pins] != 4} {
  error "expected eight tile and four SRAM clock pins on clk"
}
foreach iterm [concat [dict values $tile_pins] $sram_pins] {
  if {[$iterm getNet] ne $clk_net} {
    error "[[$iterm getInst] getName]/clk is not on the clk net"
  }
  $iterm disconnect
}

# Register and ring trees
# The trees stay in LVT, as the tile's tree is, so that both scale alike from corner to corner.
# The clustering exponent is 2. The builder treats the clock gates along the spine as macro sinks, and with the
# default of 4 its clustering of them did not end within 30 minutes.
set_dont_use *_ASAP7_75t_SL
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L} \
  -sink_clustering_enable \
  -clustering_exponent 2 \
  -repair_clock_nets

# Long leaves
# A clock gate drives its registers without a tree of its own, and where they spread along the spine or the
# centre column the routed leaf grew to 200 um: 77 clock pins saw more than 60 ps at TT (run 28, worst 196.7 ps).
# Repeaters go on clock wires over 100 um, ahead of the balancing below. At the tile's 50 um they went on 70 nets,
# and the groups behind them came later than the balancing can follow, since it only delays early gates: the
# registers spread from 605 to 952 ps and setup failed by 102 ps at global route (run 30).
repair_clock_nets -max_wire_length 100
unset_dont_use *_ASAP7_75t_SL
set_dont_use $::env(STAGE_DONT_USE)
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Gate balancing
# The builder balances gated branches against free ones coarsely: after legalization the correlator's registers,
# two gates deep, come about 90 ps ahead of the spine's. Delay buffers go ahead of every gate whose registers
# are early against the 80th percentile of all registers, outer gates first, so that the registers of one gate
# move together. A gate's registers are taken at their median.
set registers {}
set pending {}
foreach sink [clock_sinks $clk_net] {
  if {[is_clock_gate $sink]} {
    lappend pending [$sink getInst]
  } else {
    lappend registers [[$sink getInst] getName]/[[$sink getMTerm] getName]
  }
}
foreach gate $pending {
  set registers [concat $registers [gated_registers $gate]]
}
set gate_step 24.0
set gate_buffers 0
while {[llength $pending]} {
  set latencies [lsort -real [lmap pin $registers {clock_arrival $pin slow}]]
  set target [lindex $latencies [expr {[llength $latencies] * 4 / 5}]]
  set inner {}
  foreach gate $pending {
    set gated [gated_registers $gate]
    if {[llength $gated] == 0} {
      continue
    }
    set count [expr {int(round(($target - [median [lmap pin $gated {clock_arrival $pin slow}]]) / $gate_step))}]
    lassign [$gate getLocation] x y
    set load [$gate getName]/CLK
    for {set i 0} {$i < $count} {incr i} {
      incr gate_buffers
      insert_buffer -buffer_cell BUFx4_ASAP7_75t_L -load_pins [get_pins $load] \
        -location [list [dbu $x] [dbu $y]] -buffer_name clock_gate_delay_$gate_buffers \
        -net_name clock_gate_delay_net_$gate_buffers
      set load [[[net_driver [[$gate findITerm CLK] getNet]] getInst] getName]/A
    }
    foreach sink [clock_sinks [[$gate findITerm GCLK] getNet]] {
      if {[is_clock_gate $sink]} {
        lappend inner [$sink getInst]
      }
    }
  }
  estimate_parasitics -placement
  set pending $inner
}
set latencies [lsort -real [lmap pin $registers {clock_arrival $pin slow}]]
puts [format "Gate balancing: %d buffers; registers from %.1f to %.1f ps, 10th to 90th percentile %.1f to %.1f ps at SS" \
  $gate_buffers [lindex $latencies 0] [lindex $latencies end] \
  [lindex $latencies [expr {[llength $latencies] / 10}]] [lindex $latencies [expr {[llength $latencies] * 9 / 10}]]]

# Tile trunk
# The trunk rises beside the keep-out and up the centre column between the SRAM rows to the spine, where a
# binary tree runs along the spine to the tiles' clock pins in the middle of their north edges. Every tile sees
# the same number of buffers and the same wire, so the eight pins are clocked together.
set die [$block getDieArea]
set centre_x [dbu [expr {([$die xMin] + [$die xMax]) / 2}]]
set tile_top 0
foreach iterm [dict values $tile_pins] {
  set tile_top [expr {max($tile_top, [[[$iterm getInst] getBBox] yMax])}]
}
set spine_y [dbu [expr {($tile_top + [$die yMax]) / 2}]]
set keepout [[lindex [$block getBlockages] 0] getBBox]
set sram_bottoms {}
set sram_tops {}
foreach iterm $sram_pins {
  lappend sram_bottoms [[[$iterm getInst] getBBox] yMin]
  lappend sram_tops [[[$iterm getInst] getBBox] yMax]
}
set between_rows_y [dbu [expr {([tcl::mathfunc::min {*}$sram_tops] + [tcl::mathfunc::max {*}$sram_bottoms]) / 2}]]
set port_box [$clk_port getBBox]
set port_x [dbu [expr {([$port_box xMin] + [$port_box xMax]) / 2}]]

set trunk_buffer BUFx16f_ASAP7_75t_L
# Each leaf buffer drives two tile pins of 14.5 fF
set leaf_buffer BUFx24_ASAP7_75t_L
set riser [clock_buffer clock_trunk_root $trunk_buffer [expr {$port_x - 3.0}] 2.0 $clk_net]
set riser [clock_buffer clock_trunk_riser_1 $trunk_buffer $centre_x [expr {[dbu [$keepout yMax]] + 4.0}] $riser]
set riser [clock_buffer clock_trunk_riser_2 $trunk_buffer $centre_x $between_rows_y $riser]

# Each branch is driven from the middle of its tiles' pins, with repeaters on hops longer than 90 um.
proc trunk_branch {name input_net pins x} {
  global trunk_buffer leaf_buffer spine_y
  set net [clock_buffer $name [expr {[llength $pins] == 2 ? $leaf_buffer : $trunk_buffer}] $x $spine_y $input_net]
  if {[llength $pins] == 2} {
    foreach pin $pins {
      [lindex $pin 1] connect $net
    }
    return
  }
  set half [expr {[llength $pins] / 2}]
  foreach side {west east} group [list [lrange $pins 0 $half-1] [lrange $pins $half end]] {
    set branch_x [expr {([lindex $group 0 0] + [lindex $group end 0]) / 2.0}]
    set hops [expr {int(ceil(abs($branch_x - $x) / 90.0))}]
    set branch_net $net
    for {set hop 1} {$hop < $hops} {incr hop} {
      set repeater_x [expr {$x + ($branch_x - $x) * $hop / $hops}]
      set branch_net [clock_buffer ${name}_${side}_repeater_$hop $trunk_buffer $repeater_x $spine_y $branch_net]
    }
    trunk_branch ${name}_$side $branch_net $group $branch_x
  }
}

set trunk_pins {}
dict for {channel iterm} $tile_pins {
  set box [$iterm getBBox]
  lappend trunk_pins [list [dbu [expr {([$box xMin] + [$box xMax]) / 2}]] $iterm]
}
set trunk_pins [lsort -real -index 0 $trunk_pins]
trunk_branch clock_trunk $riser $trunk_pins [expr {([lindex $trunk_pins 0 0] + [lindex $trunk_pins end 0]) / 2.0}]
detailed_placement
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# Boundary balance
# The tiles' pins must lead the mean arrival at the top's registers by the tile insertion delay of each corner's
# view. A chain of buffers at the clock port scales with the corner faster than the tile's tree does, so both
# corners can't be met at once: the count of buffers is chosen to make the larger of the two errors smallest.
# They go ahead of the register tree when the pins lead too little and ahead of the trunk when they lead too much.
set tile_pin_names [lmap channel [lsort -integer [dict keys $tile_pins]] {string cat u_tile$channel/clk}]
proc tile_lead {scene} {
  global tile_pin_names
  return [expr {[mean_clock_arrival clk $scene] - [mean_arrival $tile_pin_names $scene]}]
}

set delay_buffer BUFx4_ASAP7_75t_L
set added 0
set steps {slow 25.0 fast 14.0}
set targets [dict create slow $tile_insertion fast $tile_insertion_fast]
for {set round 0} {$round < 4} {incr round} {
  set errors {}
  foreach scene {slow fast} {
    set lead($scene) [tile_lead $scene]
    dict set errors $scene [expr {$lead($scene) - [dict get $targets $scene]}]
  }
  puts [format "Boundary balance, round %d: the tile pins lead the registers by %.1f ps at SS and %.1f ps at FF" \
    $round $lead(slow) $lead(fast)]

  # Buffers on the register side raise the lead, on the trunk side they lower it.
  set best 0
  set best_error 1e9
  for {set count -20} {$count <= 20} {incr count} {
    set worst 0.0
    foreach scene {slow fast} {
      set worst [expr {max($worst, abs([dict get $errors $scene] + $count * [dict get $steps $scene]))}]
    }
    if {$worst < $best_error - 0.5} {
      set best $count
      set best_error $worst
    }
  }
  if {$best == 0} {
    break
  }
  if {$round == 0} {
    set best [expr {$best > 0 ? 1 : -1}]
  }

  for {set i 0} {$i < abs($best)} {incr i} {
    incr added
    set trunk_load ""
    set register_loads {}
    foreach iterm [$clk_net getITerms] {
      set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
      if {[string match clock_trunk* $pin_name]} {
        set trunk_load $pin_name
      } else {
        lappend register_loads $pin_name
      }
    }
    set side [expr {$best > 0 ? "register" : "trunk"}]
    set loads [expr {$best > 0 ? $register_loads : $trunk_load}]
    # The first buffer on a side takes over the old net's long wire, so it is a strong one.
    set master [expr {[llength [get_cells -quiet clock_${side}_delay_*]] ? $delay_buffer : $trunk_buffer}]
    insert_buffer -buffer_cell $master -load_pins [get_pins $loads] \
      -location [list [expr {$port_x - 6.0}] [expr {2.0 + $added}]] \
      -buffer_name clock_${side}_delay_$added -net_name clock_${side}_delay_net_$added
  }
  estimate_parasitics -placement
  foreach scene {slow fast} {
    dict set steps $scene [expr {max(3.0, abs([tile_lead $scene] - $lead($scene)) / abs($best))}]
  }
}
puts [format "Boundary balance: %d delay buffers, lead %.1f ps at SS (view %.1f) and %.1f ps at FF (view %.1f)" \
  $added [tile_lead slow] $tile_insertion [tile_lead fast] $tile_insertion_fast]

# SRAMs on the register tree
# A buffer between the SRAM rows feeds one buffer for each row. It is driven from the register tree's net, before
# any clock gate, whose arrival brings the SRAM pins closest to the registers' mean arrival. The branch's own
# delay is first estimated and then measured.
set sram_x [expr {$centre_x + 4.0}]
set sram_root [clock_buffer clock_sram_root BUFx8_ASAP7_75t_L $sram_x $between_rows_y $clk_net]
set sram_root_driver [$block findInst clock_sram_root]
foreach row {lower upper} top [lsort -integer -unique $sram_tops] {
  set row_net [clock_buffer clock_sram_$row BUFx8_ASAP7_75t_L $sram_x [expr {[dbu $top] - 2.0}] $sram_root]
  foreach iterm $sram_pins {
    if {[[[$iterm getInst] getBBox] yMax] == $top} {
      $iterm connect $row_net
    }
  }
}
set sram_pin_names [lmap iterm $sram_pins {string cat [[$iterm getInst] getName]/clk}]

set candidates {}
foreach net [ungated_clock_nets $clk_net] {
  set driver [net_driver $net]
  if {$driver eq "" || [string match clock_trunk* [[$driver getInst] getName]] || [string match clock_sram* [[$driver getInst] getName]]} {
    continue
  }
  lassign [[$driver getInst] getLocation] x y
  set distance [expr {abs([dbu $x] - $sram_x) + abs([dbu $y] - $between_rows_y)}]
  set arrival [clock_arrival [[$driver getInst] getName]/[[$driver getMTerm] getName] slow]
  lappend candidates [list $net $arrival $distance]
}

proc connect_sram_root {candidate} {
  global sram_root_driver sram_pin_names
  [$sram_root_driver findITerm A] disconnect
  [$sram_root_driver findITerm A] connect [lindex $candidate 0]
  estimate_parasitics -placement
  return [expr {[mean_clock_arrival clk slow] - [mean_arrival $sram_pin_names slow]}]
}

set branch_delay 60.0
set chosen ""
for {set round 0} {$round < 3} {incr round} {
  set target [mean_clock_arrival clk slow]
  set best ""
  set best_cost 1e9
  foreach candidate $candidates {
    lassign $candidate net arrival distance
    set cost [expr {abs($arrival + $branch_delay - $target) + 0.1 * $distance}]
    if {$cost < $best_cost} {
      set best_cost $cost
      set best $candidate
    }
  }
  if {$best eq $chosen} {
    break
  }
  set chosen $best
  set early [connect_sram_root $chosen]
  set branch_delay [expr {[mean_arrival $sram_pin_names slow] - [lindex $chosen 1]}]
}

# The candidates' arrivals are some 20 to 40 ps apart. If the SRAMs come late, the next earlier net drives the
# branch, and delay buffers ahead of its root make up the rest.
if {$early < -6.0} {
  set earlier {}
  foreach candidate $candidates {
    if {[lindex $candidate 1] < [lindex $chosen 1] - 1.0 && [lindex $candidate 2] < 150.0} {
      lappend earlier $candidate
    }
  }
  set earlier [lsort -real -index 1 $earlier]
  if {[llength $earlier]} {
    set chosen [lindex $earlier end]
    set early [connect_sram_root $chosen]
  }
}
set sram_buffers 0
while {$early > 8.0 && $sram_buffers < 10} {
  incr sram_buffers
  insert_buffer -buffer_cell BUFx2_ASAP7_75t_L -load_pins [get_pins clock_sram_root/A] \
    -location [list $sram_x $between_rows_y] -buffer_name clock_sram_delay_$sram_buffers \
    -net_name clock_sram_delay_net_$sram_buffers
  estimate_parasitics -placement
  set early [expr {[mean_clock_arrival clk slow] - [mean_arrival $sram_pin_names slow]}]
}
set chosen [lindex $chosen 0]
puts [format "SRAM clocks from %s: %.1f ps at SS against the registers' mean of %.1f" \
  [$chosen getName] [mean_arrival $sram_pin_names slow] [mean_clock_arrival clk slow]]

# Legal placement of the new clock cells
detailed_placement
estimate_parasitics -placement

# Propagated clocks
# Once the tree exists the port delays count from the registers' mean clock arrival, which the SDC measures as it
# is read, so it is read again over the estimated wires.
set ::clock_tree_built 1
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
foreach scene {slow fast} {
  puts [format "Clock at %s: registers' mean %.1f ps, tile pins %.1f ps, lead %.1f ps, SRAMs %.1f ps" $scene \
    [mean_clock_arrival clk $scene] [mean_arrival $tile_pin_names $scene] [tile_lead $scene] [mean_arrival $sram_pin_names $scene]]
}
report_clock_latency -scenes slow -digits 1 > $reports.skew.rpt
report_clock_skew -setup -scenes slow -digits 1 >> $reports.skew.rpt
report_clock_skew -hold -scenes fast -digits 1 >> $reports.skew.rpt

# Setup repair in the functional mode
repair_timing -setup

# Hold repair
# scan_en is freed, so that the scan hops get their hold buffers too. The delay cells are freed and SLVT kept out,
# as in the tile, because one HB cell holds as much as several buffers and SLVT only shortens them.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_hold_functional_first $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Setup repair after the hold buffers
# A delay cell that hold repair puts at a register shared by a short and a long path can cost the long one its
# setup at SS. The buffers stay, and the cells around them are resized.
repair_timing -setup -skip_buffer_removal

# Legal placement
detailed_placement
check_placement -verbose
check_macros_fixed
check_keepout_empty

# Supply after the new cells
global_connect
check_supply_pins

# Post-tree timing, worst of both corners
estimate_parasitics -placement
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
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
