# Global route, antenna repair, and timing repair with global-route parasitics at the slow and fast corners
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
load_stage $::env(STAGE_IN)
set block [ord::get_db_block]
set reports [file rootname $::env(STAGE_OUT)]
set_propagated_clock [all_clocks]

# Routing layers
# At the platform's flat 0.25, M2 and M3 took 49% and 53% of their tracks while M4 took 9% and M6 almost nothing.
# Reserving more of M2 and M3 for pin access moves about a third of their wire up to M4 and M5, which eases
# detailed routing at the same wire length.
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
foreach {layer adjustment} $::env(ROUTING_ADJUSTMENTS) {
  set_global_routing_layer_adjustment $layer $adjustment
}

# Global route
pin_access
global_route -congestion_report_file $reports.congestion_placed.rpt -verbose

# Port delays over routed wires
# The port delays count from the registers' mean clock arrival, so the SDC is read again once the clock nets have
# their global routes.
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
# The margin leaves room for the detours of detailed routing.
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)

# Hold repair
# The delay cells are freed and SLVT kept out as in the tree stage. The margin covers the few picoseconds by which
# hold inside the tile reads worse in flat timing at the top, and the move from global-route to extracted
# parasitics.
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)

# Legal placement
detailed_placement
check_placement -verbose

# Hold after legalization
# Legalizing several hundred hold buffers and routing them again took up to 5 ps of the margin, so hold is
# repaired once more over the new routes.
global_route -congestion_report_file $reports.congestion_hold.rpt
estimate_parasitics -global_routing
global_route -start_incremental
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
detailed_placement
check_placement -verbose
global_route -end_incremental

# Global route of the repaired tile
# A full route, although the repair touched only a few hundred nets, so that the congestion report covers them.
global_route -congestion_report_file $reports.congestion.rpt -verbose

# Antennas
# The platform's technology LEF has no antenna rules, so this finds nothing unless that changes.
repair_antennas -iterations 5
check_placement -verbose
check_antennas -report_file $reports.antenna.rpt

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
report_checks -path_delay max -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  > $reports.paths.rpt
report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 -fields {slew cap fanout} -digits 1 \
  >> $reports.paths.rpt
report_cell_usage -file $reports.cells.rpt

write_guides $reports.guide
write_db $::env(STAGE_OUT)
