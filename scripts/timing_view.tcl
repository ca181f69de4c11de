# Timing view of a level at one corner, from its final database and that corner's extracted parasitics, with
# the SDC's derates in its check arcs, its clock-to-output arcs at the level's own max arrivals, and a second
# view, named _min, with the min arrivals (flow/common/timing_model.tcl)
set ::clock_tree_built 1
set ::timing_model 1
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/timing_model.tcl
source flow/dem_tile/parasitics.tcl
# The top reads its tiles' min views (flow/dem_top/common.tcl)
if {[info exists ::env(TILE_MIN_VIEWS)]} {
  source flow/dem_top/common.tcl
}

# The top's SDC drives every input, its clock ports too, and write_timing_model would count that driving cell
# into every arc of the view. So the clock ports are taken out of set_driving_cell while the SDC is read.
rename set_driving_cell set_driving_cell_on_all
proc set_driving_cell {args} {
  set clock_ports {}
  foreach clock [all_clocks] {
    foreach pin [get_property $clock sources] {
      lappend clock_ports [get_full_name $pin]
    }
  }
  set ports [lmap port [lindex $args end] {
    expr {[get_full_name $port] in $clock_ports ? [continue] : $port}
  }]
  if {[llength $ports]} {
    set_driving_cell_on_all {*}[lrange $args 0 end-1] $ports
  }
}

load_stage $::env(STAGE_IN)
load_parasitics

set level [[ord::get_db_block] getName]
write_derated_timing_model [file rootname [file tail $::env(STAGE_OUT)]] $level $::env(STAGE_OUT)
write_output_arcs $::env(STAGE_OUT) [file rootname $::env(STAGE_OUT)]_min.lib
