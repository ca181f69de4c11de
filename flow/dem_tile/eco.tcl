# Timing and electrical ECO on the routed tile: repair over extracted parasitics at the slow and fast corners,
# then a local reroute
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
load_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUT)]

# Filler out
# The filler comes out first and the parasitics are estimated once after it, because repair stops with EST-0104
# on a change that the estimate has not followed. The filler goes back in before the reroute.
remove_fillers
estimate_parasitics -placement

# Extracted parasitics of both corners
# The SDC is read again over them, and the parasitics once more after it, since its set_load is timed wrongly
# until they are. Repair then keeps the extracted parasitics and estimates only the nets that it changes.
proc read_extracted {} {
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
}
read_extracted
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
read_extracted
puts "Routed tile before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators

# Cells and connections before the ECO
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
}
proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}
set pins_before {}
foreach net [$block getNets] {
  if {[$net getSigType] ni {POWER GROUND}} {
    dict set pins_before [$net getName] [net_pins $net]
  }
}

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legal placement of new and resized cells
# Every other cell is locked while the placer runs, so that the routed wires around it stay valid.
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name]
      && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]
      && [$inst getPlacementStatus] eq "PLACED"} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Nets to reroute
# A net is rerouted when a pin was added or removed, or when one of its cells changed size or place.
set touched {}
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND}} {
    continue
  }
  set name [$net getName]
  set changed [expr {![dict exists $pins_before $name] || [dict get $pins_before $name] ne [net_pins $net]}]
  if {!$changed} {
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set state [list [[$inst getMaster] getName] [$inst getLocation]]
      if {![dict exists $before [$inst getName]] || [dict get $before [$inst getName]] ne $state} {
        set changed 1
        break
      }
    }
  }
  if {$changed} {
    lappend touched $net
  }
}
puts "ECO: [llength $touched] nets to reroute"

# A routed tile that needs no repair passes unchanged, filler and wires included
if {[llength $touched] == 0} {
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  exit
}

proc destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
destroy_wires $touched

# Filler and decap, ahead of the reroute as in the routing stage
set fill_masters {}
foreach flavour {R L SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect

# Reroute
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
global_route -end_incremental

# The router can stop with DRT-1231 on a pin that lost its access point beside a new cell, on a net that was not
# touched. That net's wires are then destroyed too and the route starts again, at most three times.
for {set attempt 1} {[catch {detailed_route -output_drc $reports.drc.rpt -verbose 1} message]} {incr attempt} {
  if {$attempt >= 3 || ![regexp {Pin (\S+) does not have access point} $message -> pin_name]} {
    error $message
  }
  set slash [string last / $pin_name]
  set iterm [[$block findInst [string range $pin_name 0 [expr {$slash - 1}]]] findITerm [string range $pin_name [expr {$slash + 1}] end]]
  puts "ECO: $pin_name has no access point, its net [[$iterm getNet] getName] is routed again"
  destroy_wires [list [$iterm getNet]]
}
check_antennas -report_file $reports.antenna.rpt

if {![design_is_routed]} {
  error "the tile has unrouted nets after the ECO"
}
set violations [detailed_route_num_drvs]
puts "ECO detailed route: $violations violations"
if {$violations > 0} {
  error "the ECO's detailed route ends with $violations violations, listed in $reports.drc.rpt"
}
report_design_area

write_db $::env(STAGE_OUT)
