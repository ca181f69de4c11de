# dem_top global route, antenna repair, and timing repair with global-route parasitics at the slow and fast corners
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_IN)
set_top_rc
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUT)]
set_propagated_clock [all_clocks]

# Routing layers
# Signals route on M2 to M7 and clocks on M4 to M7. The tiles block M1 to M6 and the keep-out M1 to M7, so top
# nets cross a tile only on M7 and cross the keep-out not at all.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
# The router stops with an error if it can't clear every overflow, so a stage that ends has none.
pin_access
global_route -congestion_report_file $reports.congestion.rpt -verbose

# Port delays over routed wires
estimate_parasitics -global_routing
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
puts "Global route, before repair"
report_worst_slack -max
report_tns
report_worst_slack -min

# Electrical repair
repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $reports.congestion_design.rpt

# Setup repair
estimate_parasitics -global_routing
repair_timing -setup

# Hold repair
# As in the tree stage, scan_en is freed for the scan hops, the delay cells are freed and SLVT is kept out.
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_hold_functional_first $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]

# Setup repair after the hold buffers
# As in the tree stage and the ECO, a delay cell that hold repair puts ahead of a loaded net can cost a long path
# its setup at SS: hold7812, an HB4xp67 ahead of four loads of u_write1/place3293, took the weight memory's write
# data from about +127 ps to -51.8 ps in run 47. The buffers stay, the cells around them are resized, and the
# delay cells are kept out of this repair.
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use $delay_cells
repair_timing -setup -skip_buffer_removal
unset_dont_use $delay_cells

# Legal placement and the nets that repair changed
global_route -start_incremental
detailed_placement
check_placement -verbose
global_route -end_incremental -congestion_report_file $reports.congestion_timing.rpt

# Antennas
# The platform's technology LEF has no antenna rules, so this finds nothing unless that changes.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports.antenna.rpt
check_macros_fixed
check_keepout_empty
global_connect
check_supply_pins

# Global-route timing, worst of both corners
estimate_parasitics -global_routing
read_constraints $::env(STAGE_SDC)
set_propagated_clock [all_clocks]
estimate_parasitics -global_routing
report_worst_slack -max
report_tns
report_worst_slack -min
report_design_area
report_check_types -max_slew -max_capacitance -max_fanout -violators
report_cell_usage -file $reports.cells.rpt

write_guides $reports.guide
write_db $::env(STAGE_OUT)
