# dem_top filler and decap, detailed route and antenna check
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_IN)
set reports [file rootname $::env(STAGE_OUT)]

# Filler and decap
# Both go in ahead of detailed routing, because the decap cells carry M1 shapes that a router working without
# them would break spacing to. Each gap takes the flavour of its neighbours, so all three flavours are offered.
set fill_masters {}
foreach flavour {L R SL} {
  foreach size {10 6 4 2 1} {
    lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
  }
  lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
}
filler_placement $fill_masters
check_placement -verbose
global_connect
check_supply_pins

# Detailed route
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route \
  -output_drc $reports.drc.rpt \
  -output_maze $reports.maze.log \
  -drc_report_iter_step 1 \
  -verbose 1

# Antennas
check_antennas -report_file $reports.antenna.rpt

# Routing result
# Every net must be routed and the router's own check must be clean, or the stage stops.
if {![design_is_routed]} {
  error "the top has unrouted nets"
}
# A database that still has violations is kept beside the stage's own name, where make does not delete it.
set violations [detailed_route_num_drvs]
puts "Detailed route: $violations violations"
if {$violations > 0} {
  write_db $reports.unclean.odb
  error "detailed route ends with $violations violations, listed in $reports.drc.rpt"
}
report_design_area

write_db $::env(STAGE_OUT)
