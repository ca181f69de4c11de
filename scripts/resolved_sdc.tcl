# Constraints of one mode as read on a final database, with each port budget tied to its reference register
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
source flow/dem_tile/parasitics.tcl
load_stage $::env(STAGE_IN)
load_parasitics

write_sdc -no_timestamp -digits 4 $::env(STAGE_OUT)

# Slack for the read-back in a fresh session
set channel [open $::env(SDC_SLACK) w]
puts $channel [format "%.3f %.3f %.3f" [sta::time_sta_ui [sta::worst_slack_cmd max]] \
  [sta::time_sta_ui [sta::worst_slack_cmd min]] [sta::time_sta_ui [sta::total_negative_slack_cmd max]]]
close $channel
