# Timing view of the tile at one corner, for the top
# The tree is built, so the clocks propagate and the port delays count from the registers' mean arrival.
# timing_model leaves the clock ports undriven in the SDC. The check arcs take the SDC's derates, which
# write_timing_model leaves out, and its clock-to-output arcs give the tile's own max arrivals; a second view,
# named _min, gives the min ones for the top's hold (flow/common/timing_model.tcl).
set ::clock_tree_built 1
set ::timing_model 1
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/timing_model.tcl
source flow/dem_tile/parasitics.tcl
load_stage $::env(STAGE_IN)
load_parasitics

write_derated_timing_model [file rootname [file tail $::env(STAGE_OUT)]] dem_tile $::env(STAGE_OUT)
write_output_arcs $::env(STAGE_OUT) [file rootname $::env(STAGE_OUT)]_min.lib
