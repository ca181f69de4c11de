# Read-back of a resolved SDC: it must stand alone and time the final database as the mode's own SDC did
set sdc $::env(STAGE_SDC)
set channel [open $sdc]
set text [read $channel]
close $channel
set number 0
foreach line [split $text "\n"] {
  incr number
  if {[regexp {^\s*source\s|/opt/signoff|at_mean_arrival|mean_clock_arrival|clock_arrival::} $line]} {
    error "$sdc line $number still depends on a helper of the sign-off tool: $line"
  }
}

# The resolved file is read once only, over the extracted parasitics, and they are read again for its set_load.
source $::env(FLOW_COMMON)/open.tcl
set_thread_count $::env(NUM_CORES)
source $::env(FLOW_HOME)/platforms/asap7/liberty_suppressions.tcl
foreach library $::env(CORNER_LIBS) {
  read_liberty $library
}
read_db $::env(STAGE_IN)
read_spef $::env(STAGE_SPEF)
read_constraints $sdc
read_spef $::env(STAGE_SPEF)

set channel [open $::env(SDC_SLACK)]
lassign [read $channel] source_setup source_hold source_tns
close $channel
set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
set tns [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
set differences [list [expr {$setup - $source_setup}] [expr {$hold - $source_hold}] [expr {$tns - $source_tns}]]
set equal [expr {[tcl::mathfunc::max {*}[lmap difference $differences {expr {abs($difference)}}]] <= 0.05}]
puts [format "%-6s %-12s %s: setup %.2f ps, hold %.2f ps, TNS %.2f ps, with the mode's SDC %.2f, %.2f and %.2f ps" \
  [expr {$equal ? "PASS" : "FAIL"}] resolved_sdc [file tail $sdc] $setup $hold $tns $source_setup $source_hold $source_tns]
if {!$equal} {
  exit 1
}
