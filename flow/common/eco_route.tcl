# The ECO's detailed route, in a session of its own (eco_reroute in eco.tcl starts it)
# It reads the database that the ECO wrote after its incremental global route, destroys the wires of the nets that
# the file REROUTE_NETS names (those of pins that an earlier attempt found without an access point), routes,
# checks antennas and writes the stage's database.
read_db $::env(REROUTE_IN)
set block [ord::get_db_block]
set channel [open $::env(REROUTE_NETS)]
foreach name [split [string trim [read $channel]] "\n"] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "net $name is not in the database"
  }
  if {[$net getWire] ne "NULL"} {
    odb::dbWire_destroy [$net getWire]
  }
  puts "ECO route: the wires of $name destroyed"
}
close $channel

set reports $::env(REROUTE_REPORTS)
set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
  -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
detailed_route -output_drc $reports.drc.rpt -drc_report_iter_step 1 -verbose 1
if {![design_is_routed]} {
  error "unrouted nets after the ECO"
}
set violations [detailed_route_num_drvs]
puts "ECO detailed route: $violations violations"
# A database that still has violations is kept beside the stage's own name, where make does not delete it.
if {$violations > 0} {
  write_db $reports.unclean.odb
  error "the ECO's detailed route ends with $violations violations, listed in $reports.drc.rpt"
}
check_antennas -report_file $reports.antenna.rpt
report_design_area
write_db $::env(STAGE_OUT)
