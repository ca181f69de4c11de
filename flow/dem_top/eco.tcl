# Timing ECO on the routed top: repair over extracted parasitics at the slow and fast corners, then a local
# reroute
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco.tcl
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_IN)
set_top_rc
set reports [file rootname $::env(STAGE_OUT)]

# Filler out, as in the tile's ECO
remove_fillers
estimate_parasitics -placement

eco_time_extracted
puts "Routed top before the ECO"
report_worst_slack -max
report_tns
report_worst_slack -min
report_check_types -max_slew -max_capacitance -max_fanout -violators
eco_snapshot

# Repair
# As at global route, scan_en is freed for the hold repair of the scan hops, the delay cells are freed and SLVT
# is kept out.
global_route -start_incremental
# The slew repair works to 15% under the limit, since the nets that it buffers are timed over estimated wires
# until they are routed: of the nine nets buffered in run 28, three came back over the limit after the reroute.
# It runs with scan_en free: repair_design leaves a net under case analysis alone, and the tree's top-level
# scan_en net (32 feed_data registers and u_tile0's scan_en pin, 81 fF) reached 376 ps at SS at global route.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
eco_place_new_cells
check_macros_fixed
check_keepout_empty

set touched [eco_touched_nets]
puts "ECO: [llength $touched] nets to reroute"

# A routed top that needs no repair passes unchanged
if {[llength $touched] == 0} {
  # The copy takes a new date, or make would find it older than its stamp and run the stage again.
  file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
  file mtime $::env(STAGE_OUT) [clock seconds]
  exit
}

eco_destroy_wires $touched
eco_fill
check_supply_pins
# The reroute's first pass visits the whole die. On the stage's four threads it had covered 30% after half an hour
# (run 27's ECO, stopped), so it takes the detailed route's fourteen, fixed here so that runs repeat exactly.
set_thread_count 14
# The reroute writes the stage's database
eco_reroute $reports 14
