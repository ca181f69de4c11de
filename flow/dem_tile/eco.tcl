# Timing and electrical ECO on the routed tile: repair over extracted parasitics at the slow and fast corners,
# then a local reroute
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco.tcl
load_stage $::env(STAGE_IN)
set reports [file rootname $::env(STAGE_OUT)]

# Filler out
# The filler comes out first and the parasitics are estimated once after it, because repair stops with EST-0104
# on a change that the estimate has not followed. The filler goes back in before the reroute.
remove_fillers
estimate_parasitics -placement

eco_time_extracted
puts "Routed tile before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_snapshot

# Repair
global_route -start_incremental
repair_design
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
eco_place_new_cells

set touched [eco_touched_nets]
puts "ECO: [llength $touched] nets to reroute"

# A routed tile that needs no repair passes unchanged, filler and wires included
if {[llength $touched] == 0} {
  # The copy takes a new date, or make would find it older than its stamp and run the stage again.
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  file mtime $::env(STAGE_OUT) [clock seconds]
  exit
}

eco_destroy_wires $touched
eco_fill
# The reroute writes the stage's database
eco_reroute $reports $::env(NUM_CORES)
