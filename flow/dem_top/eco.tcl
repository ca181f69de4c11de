# Timing ECO on the routed top: repair over extracted parasitics at the slow and fast corners, then a local
# reroute
set ::clock_tree_built 1
source $::env(FLOW_COMMON)/open.tcl
source $::env(FLOW_COMMON)/eco.tcl
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_IN)
set_top_rc
# The stage runs twice: the second pass repairs the first one's routed result over its own extraction
set eco_pass [expr {[info exists ::env(ECO_PASS)] ? $::env(ECO_PASS) : 1}]
set reports [file rootname $::env(STAGE_OUT)][expr {$eco_pass > 1 ? ".pass$eco_pass" : ""}]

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

# Clock leaves
# A clock gate or a repeater of the tree drives its registers without a tree of its own, and where they spread
# along the spine or up the centre column the routed leaf grew to 190 um: the routed top of run 34 had 61 clock
# pins over sign-off's 60 ps at TT (worst 99.7 ps at cal_active[0], behind a repeater with 14 registers over 70 by
# 24 um), and repair_design leaves clock nets alone. So every leaf net with a register clock pin over the limit
# at SS, where these wire-bound leaves read 3 to 15% above TT, is split here: its loads are halved across the
# longer side of their box until each group spans at most max_span um (width and height together), and every
# group gets a buffer of its own at its centre, so that all the net's registers take one stage more alike. The
# hold and setup repairs below then see the new arrivals. New clock wires are estimated at 40 ohm/um until they
# are routed: the worst leaves of run 34 are routed on M2 and M3, not on the clocks' M4 to M7, and their SPEF
# gives 36 to 42 ohm/um with the vias.
proc clock_leaf_groups {loads max_span} {
  set xs [lmap load $loads {lindex $load 1}]
  set ys [lmap load $loads {lindex $load 2}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $loads] == 1 || $width + $height <= $max_span} {
    return [list $loads]
  }
  set sorted [lsort -integer -index [expr {$width >= $height ? 1 : 2}] $loads]
  set half [expr {[llength $sorted] / 2}]
  return [concat [clock_leaf_groups [lrange $sorted 0 [expr {$half - 1}]] $max_span] \
    [clock_leaf_groups [lrange $sorted $half end] $max_span]]
}

proc clock_pins_over {limit} {
  set over {}
  foreach pin [get_pins -hierarchical */CLK] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit} {
      lappend over $pin
    }
  }
  return $over
}

# Registers on port paths: the endpoints of the paths that the mode's constraints time from the inputs (clocks
# aside, and scan_en, which case analysis holds), and every startpoint in the fan-in of the outputs. Their clock
# arrival must stay within 5% of the period of the mean (sign-off's port skew), so the leaf split leaves them on
# their driver.
proc port_registers {} {
  set insts {}
  set pins [lmap path [find_timing_paths -from [all_inputs -no_clocks] -path_delay max -group_path_count 100000 \
    -endpoint_path_count 1] {get_property $path endpoint}]
  foreach pin [concat $pins [get_fanin -to [all_outputs] -startpoints_only -flat]] {
    # A port has no instance
    set iterm [sta::sta_to_db_pin $pin]
    if {$iterm ne "NULL"} {
      dict set insts [[$iterm getInst] getName] 1
    }
  }
  return $insts
}

# Port registers far from their leaf's driver
# The split leaves port registers on the leaf's driver, but one of them can sit far from it: in run 39,
# obs_chan[0]'s register sat 75 um west of its driver clkbuf_3_5_0_clk_regs, beyond the group buffers, on a leaf
# that the router took on M2 and M3, and read 148.8 ps of clock slew at TT and 56.6 ps of port skew. So port
# registers more than max_span um from a buffer that drives a split leaf are grouped as the other loads are, and
# each group gets a chain of copies of that buffer, fed from a net of the tree above it. Which net, and one copy
# or two, is chosen by timing: every net from the driver's input up its chain of buffers (at most six), with one
# copy at the group or two, the first beside the feed's driver, is tried in turn, and the one that brings the
# group's worst register nearest the mean arrival at SS and FF is kept. A clock gate driving the leaf is not
# copied, since its copy would need its enable. Each trial is timed over estimates of the nets that it changes
# (est::estimate_parasitic_net, then the delays made invalid): a net that the timer edits keeps its extracted
# parasitics, or has none when it is new, so without that the stage read run 48's chain for obs_chan[0] and [1]
# 0.3 ps from the mean, and sign-off read obs_chan[1] 99 to 114 ps late. Over the estimates the same chain read
# 58 ps late at FF and 67 ps at SS. Earlier rules were fixed, not timed: in run 41 a copy fed from the driver's
# own input left obs_chan[0] 59.4 ps from the mean at FF, and in runs 42 to 48 two copies at the group fed from
# the net one stage above it. clock.tcl gives the arrivals; it is part of the tree stage's inputs, so a change to
# it runs this stage again too.
source [file join [file dirname [info script]] clock.tcl]
set ::port_regs_on_copies 0

proc output_iterm {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

# The nets that may feed a copy of driver_inst: its input net, then up the chain of buffers that drives it, through
# the tree's delay buffers, at most 40
proc copy_feed_nets {driver_inst} {
  set feeds [list [[$driver_inst findITerm A] getNet]]
  while {[llength $feeds] < 40} {
    set feed_driver [output_iterm [lindex $feeds end]]
    if {$feed_driver eq "" || ![string match BUF* [[[$feed_driver getInst] getMaster] getName]]} {
      break
    }
    lappend feeds [[[$feed_driver getInst] findITerm A] getNet]
  }
  return $feeds
}

# A clock pin's distance from the mean clock arrival on clk, the worse of SS and FF (ps)
proc clock_offset {pin} {
  set worst 0.0
  foreach scene {slow fast} {
    set worst [expr {max($worst, abs([clock_arrival $pin $scene] - [dict get $::clock_means $scene]))}]
  }
  return $worst
}

proc copy_leaf_driver {net kept max_span} {
  set driver ""
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    }
  }
  if {$driver eq "" || [llength $kept] == 0} {
    return 0
  }
  set driver_inst [$driver getInst]
  set master [$driver_inst getMaster]
  if {![string match BUF* [$master getName]]} {
    return 0
  }
  set input [$driver_inst findITerm A]
  if {$input eq "NULL" || [$input getNet] eq "NULL"} {
    error "clock leaf [$net getName]: its driver [$driver_inst getName] has no input net"
  }
  lassign [$driver getAvgXY] found x0 y0
  set far [lmap load $kept {
    expr {abs([lindex $load 1] - $x0) + abs([lindex $load 2] - $y0) > [um $max_span] ? $load : [continue]}
  }]
  if {[llength $far] == 0} {
    return 0
  }
  set feeds [copy_feed_nets $driver_inst]
  # The driver's own Liberty cell: the same cell of another corner's library has no arcs at this one.
  set cell [get_property [get_cells -quiet [$driver_inst getName]] liberty_cell]
  set copies 0
  foreach group [clock_leaf_groups $far [um $max_span]] {
    incr copies
    copy_port_group clock_port_copy_[incr ::clock_port_copies] $net $driver_inst $cell $feeds $group
  }
  return $copies
}

# One group of port registers on a chain of copies named name, taken off the leaf net net
proc copy_port_group {name net driver_inst cell feeds group} {
  set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
  set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
  # Up the tree from the driver's input, until the worst register has passed its best by 30 ps
  set trials {}
  set best Inf
  for {set level 0} {$level < [llength $feeds]} {incr level} {
    set feed [lindex $feeds $level]
    set stages [copy_stages $feed $x $y]
    set chain [build_copy_chain ${name}_t$level $cell $feed $stages $x $y $net $group]
    set offset [group_clock_offset $group]
    remove_copy_chain $chain $net $group $feed
    lappend trials [list $offset $level $stages]
    puts [format "Clock leaf %s: %s trial %d, %d copies fed from %s, worst %.1f ps from the mean" \
      [$net getName] $name $level $stages [$feed getName] $offset]
    set best [expr {min($best, $offset)}]
    if {$best < 5 || $offset > $best + 30} {
      break
    }
  }
  lassign [lindex [lsort -real -index 0 $trials] 0] offset level stages
  set feed [lindex $feeds $level]
  set chain [build_copy_chain $name $cell $feed $stages $x $y $net $group]
  foreach changed [concat [lindex $chain 1] [list $feed $net]] {
    dict set ::split_changed_nets $changed 1
  }
  set offset [group_clock_offset $group]
  incr ::port_regs_on_copies [llength $group]
  puts [format "Clock leaf %s: %d port registers on %s, %d copies of %s fed from %s, group at (%.1f, %.1f), worst %.1f ps from the mean over estimated wires" \
    [$net getName] [llength $group] $name $stages [$driver_inst getName] [$feed getName] [dbu $x] [dbu $y] \
    $offset]
}

# Port registers far from the mean on the routed tree (third pass)
# A port register that no split leaf carries keeps the tree's arrival, and the west edge lies far from the
# trunk: after run 49's second pass, sign-off read obs_chan[2] 99.5 ps after the port registers' mean at SS (at
# most 55.6 ps), on a leaf that the split had left alone. So the third pass, over the second's extraction, takes
# every port register more than limit ps from the mean arrival at SS or FF off its leaf, in groups that span at
# most max_span um, onto a chain of copies of the leaf's driver, chosen as for the split. A leaf not driven by a
# buffer is listed and left alone.
proc repair_port_skew {limit max_span} {
  set_wire_rc -clock -resistance 4.0e-2 -capacitance 1.85e-1
  set block [ord::get_db_block]
  set port_regs [port_registers]
  set sta_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set ::sta_clock_pins $sta_pins
  set register_pins [lmap pin [all_registers -clock_pins -clock clk] {
    expr {[string match */CLK [get_full_name $pin]] ? $pin : [continue]}
  }]
  set ::clock_means [dict create slow [mean_arrival $register_pins slow] fast [mean_arrival $register_pins fast]]
  puts [format "Port skew: mean clock arrival of %d registers on clk: %.1f ps at SS, %.1f ps at FF" \
    [llength $register_pins] [dict get $::clock_means slow] [dict get $::clock_means fast]]
  set far {}
  dict for {name unused} $port_regs {
    # Flip-flops only: a clock gate on a port path carries a whole gated branch with it
    set inst [$block findInst $name]
    set iterm [$inst findITerm CLK]
    if {$iterm eq "NULL" || ![dict exists $sta_pins $iterm] || [string match ICG* [[$inst getMaster] getName]]} {
      continue
    }
    # Registers on ring_clk have no arrival on clk, and their own mean
    if {[catch {clock_offset [dict get $sta_pins $iterm]} offset] || $offset <= $limit} {
      continue
    }
    lassign [$iterm getAvgXY] found x y
    dict lappend far [$iterm getNet] [list $iterm $x $y]
    puts [format "Port skew: %s %.1f ps from the mean, on %s" $name $offset [[$iterm getNet] getName]]
  }
  set copies 0
  dict for {net loads} $far {
    set driver [output_iterm $net]
    if {$driver eq "" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} {
      puts "Port skew: [$net getName] is not driven by a buffer, and its registers are left on it"
      continue
    }
    set driver_inst [$driver getInst]
    set feeds [copy_feed_nets $driver_inst]
    set cell [get_property [get_cells -quiet [$driver_inst getName]] liberty_cell]
    foreach group [clock_leaf_groups $loads [um $max_span]] {
      copy_port_group port_skew_copy_[incr copies] $net $driver_inst $cell $feeds $group
    }
  }
  # As at the start of the stage, estimated and then extracted: with only the extraction read again, repair_design
  # stopped with EST-0104 (inconsistent parasitics state)
  estimate_parasitics -placement
  eco_read_extracted
  estimate_nets [dict keys $::split_changed_nets]
  puts [format "Port skew: %d port registers over %.0f ps, %d chains of copies" [llength [concat {*}[dict values $far]]] \
    $limit $copies]
}

# Estimates of the nets that a trial changes, and the delays made invalid so that the timer reads them
proc estimate_nets {nets} {
  foreach net $nets {
    set sta_net [get_nets -quiet [$net getName]]
    if {[llength $sta_net] != 1} {
      error "no timer net for [$net getName]"
    }
    est::estimate_parasitic_net $sta_net
  }
  sta::delays_invalid
}

# The worst clock pin of a group, from the mean
proc group_clock_offset {group} {
  set worst 0.0
  foreach load $group {
    set worst [expr {max($worst, [clock_offset [dict get $::sta_clock_pins [lindex $load 0]]])}]
  }
  return $worst
}

# Copies in a chain from the feed's driver to a group at (x, y) dbu: one every 60 um of the way, as a repeater of
# the tree spans, since an unbuffered wire's delay grows with the square of its length (over the estimates, 121
# um from clknet_1_0_2_clk_regs to obs_chan[0] and [1] in run 48 took about 60 ps)
proc feed_origin {feed x y} {
  set feed_driver [output_iterm $feed]
  if {$feed_driver eq ""} {
    return [list $x $y]
  }
  lassign [$feed_driver getAvgXY] found x0 y0
  if {!$found} {
    error "no place for the driver [[$feed_driver getInst] getName] of [$feed getName]"
  }
  return [list $x0 $y0]
}

proc copy_stages {feed x y} {
  lassign [feed_origin $feed $x $y] x0 y0
  return [expr {max(1, int(ceil((abs($x - $x0) + abs($y - $y0)) / double([um 60]))))}]
}

# A chain of copies of the driver from the feed net to the group's registers, spread evenly from the feed's
# driver to the group, the last at the group. It returns the chain's instances and nets; its nets, the feed and
# the leaf net are estimated.
proc build_copy_chain {name cell feed stages x y net group} {
  set block [ord::get_db_block]
  lassign [feed_origin $feed $x $y] x0 y0
  set insts {}
  set nets {}
  set input_net $feed
  for {set stage 0} {$stage < $stages} {incr stage} {
    set stage_name ${name}_$stage
    make_instance $stage_name $cell
    # The timer's make_net left no net in the database, so the nets are made there; the connections go through
    # the timer, so that it and the parasitics follow them
    set output_net [odb::dbNet_create $block ${stage_name}_net]
    $output_net setSigType CLOCK
    connect_pin [get_nets [$input_net getName]] $stage_name/A
    connect_pin [get_nets ${stage_name}_net] $stage_name/Y
    set inst [$block findInst $stage_name]
    set fraction [expr {($stage + 1) / double($stages)}]
    $inst setLocation [expr {round($x0 + $fraction * ($x - $x0))}] [expr {round($y0 + $fraction * ($y - $y0))}]
    $inst setPlacementStatus PLACED
    if {[[$inst findITerm A] getNet] ne $input_net || [[$inst findITerm Y] getNet] ne $output_net} {
      error "clock leaf [$net getName]: $stage_name is not connected as planned"
    }
    lappend insts $inst
    lappend nets $output_net
    set input_net $output_net
  }
  foreach load $group {
    set iterm [lindex $load 0]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    disconnect_pin [get_nets [$net getName]] $pin_name
    connect_pin [get_nets [$output_net getName]] $pin_name
  }
  if {[llength [$output_net getITerms]] != [llength $group] + 1} {
    error "clock leaf [$net getName]: the registers of $name are not on its last copy"
  }
  estimate_nets [concat $nets [list $feed $net]]
  return [list $insts $nets]
}

# A trial chain taken out again, and its registers back on the leaf net
proc remove_copy_chain {chain net group feed} {
  lassign $chain insts nets
  set last_net [lindex $nets end]
  foreach load $group {
    set iterm [lindex $load 0]
    set pin_name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
    disconnect_pin [get_nets [$last_net getName]] $pin_name
    connect_pin [get_nets [$net getName]] $pin_name
  }
  set inst_names [lmap inst $insts {$inst getName}]
  foreach inst $insts {
    set inst_name [$inst getName]
    foreach pin {A Y} {
      set iterm [$inst findITerm $pin]
      if {[$iterm getNet] ne "NULL"} {
        disconnect_pin [get_nets [[$iterm getNet] getName]] $inst_name/$pin
      }
    }
    delete_instance [get_cells $inst_name]
  }
  foreach net_name [lmap chain_net $nets {$chain_net getName}] {
    delete_net [get_nets $net_name]
  }
  foreach inst_name $inst_names {
    if {[[ord::get_db_block] findInst $inst_name] ne "NULL"} {
      error "clock leaf [$net getName]: the trial copy $inst_name was not removed"
    }
  }
  estimate_nets [list $feed $net]
}
set ::clock_port_copies 0
set ::split_changed_nets {}

proc repair_clock_leaves {limit max_span} {
  set_wire_rc -clock -resistance 4.0e-2 -capacitance 1.85e-1
  set port_regs [port_registers]
  puts [format "Registers on port paths: %d" [dict size $port_regs]]
  # The timer's pins by database pin, since names with escaped brackets do not match in get_pins
  set sta_pins {}
  foreach pin [get_pins -hierarchical */CLK] {
    dict set sta_pins [sta::sta_to_db_pin $pin] $pin
  }
  set ::sta_clock_pins $sta_pins
  # Mean clock arrival of the registers on clk, at SS and FF, before the split
  set register_pins [lmap pin [all_registers -clock_pins -clock clk] {
    expr {[string match */CLK [get_full_name $pin]] ? $pin : [continue]}
  }]
  set ::clock_means [dict create slow [mean_arrival $register_pins slow] fast [mean_arrival $register_pins fast]]
  puts [format "Mean clock arrival of %d registers on clk: %.1f ps at SS, %.1f ps at FF" [llength $register_pins] \
    [dict get $::clock_means slow] [dict get $::clock_means fast]]
  set nets {}
  foreach pin [clock_pins_over $limit] {
    set net [[sta::sta_to_db_pin $pin] getNet]
    if {[lsearch -exact $nets $net] < 0} {
      lappend nets $net
    }
  }
  set count 0
  set loads_moved 0
  set port_regs_kept 0
  set port_regs_moved 0
  set copies 0
  foreach net $nets {
    set loads {}
    set kept {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      if {[dict exists $port_regs [[$iterm getInst] getName]]} {
        incr port_regs_kept
        lassign [$iterm getAvgXY] found x y
        lappend kept [list $iterm $x $y]
        continue
      }
      # A buffer of the tree on the leaf takes the extra stage too, so that its registers move with the others.
      if {![dict exists $sta_pins $iterm]} {
        set name [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
        set pin [get_pins -quiet $name]
        if {[llength $pin] != 1} {
          error "clock leaf [$net getName]: no timer pin for $name"
        }
        dict set sta_pins $iterm $pin
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "no place for [[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
      }
      lappend loads [list $iterm $x $y]
    }
    if {[llength $loads] == 0} {
      continue
    }
    incr copies [copy_leaf_driver $net $kept $max_span]
    set groups [clock_leaf_groups $loads [um $max_span]]
    puts [format "Clock leaf %s: %d loads in %d groups" [$net getName] [llength $loads] [llength $groups]]
    foreach group $groups {
      incr count
      set pins [lmap load $group {dict get $sta_pins [lindex $load 0]}]
      set x [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 1}]] / double([llength $group]))}]
      set y [expr {round([tcl::mathop::+ {*}[lmap load $group {lindex $load 2}]] / double([llength $group]))}]
      set cell [expr {[llength $group] > 8 ? "BUFx8_ASAP7_75t_L" : "BUFx4_ASAP7_75t_L"}]
      insert_buffer -buffer_cell $cell -load_pins $pins -location [list [dbu $x] [dbu $y]] \
        -buffer_name clock_leaf_$count -net_name clock_leaf_net_$count
      incr loads_moved [llength $group]
    }
  }
  puts [format "Clock leaves: %d nets split, %d buffers for %d clock pins; %d port registers kept on their drivers, %d of them on %d chains of copies" \
    [llength $nets] $count $loads_moved $port_regs_kept $::port_regs_on_copies $copies]
  # The extracted parasitics read again, and the nets that the split changed estimated
  # A trial leaves its feed and leaf nets estimated, and in run 49's first attempt those estimates at 40 ohm/um
  # on the tree's trunk nets up to clk_regs, routed on M4 to M6, made the registers' clocks read late: hold
  # repair met 336 endpoints and put 288 buffers, and scan_en still missed hold by up to 87.8 ps into SE pins
  # with 330 ps of setup slack. So every extracted net gets its parasitics back, and only the nets of the chains
  # kept, their feeds and leaf nets, the new leaves and the nets that they were split from are estimated.
  set split_nets $::split_changed_nets
  foreach inst [[ord::get_db_block] getInsts] {
    if {[string match clock_leaf_* [$inst getName]]} {
      foreach pin {A Y} {
        dict set split_nets [[$inst findITerm $pin] getNet] 1
      }
    }
  }
  eco_read_extracted
  estimate_nets [dict keys $split_nets]
  puts [format "Clock pins over %.0f ps at SS after the split, %d nets estimated: %d" $limit \
    [dict size $split_nets] [llength [clock_pins_over $limit]]]
}

# Hold that the repairs leave
# repair_timing -hold can stop with RSZ-0064 on a few endpoints. In run 48 the second pass left six scan_en paths
# short at FF, to the SE pins of registers whose clock leaves had come out late (worst -30.2 ps at
# u_reset_dist.spine_rst_n, with 138 ps of setup slack here, where the functional constraints time scan_en with
# a budget of 500 ps; sign-off times it for setup only in the shift mode), and sign-off failed on them there. So
# every endpoint still short of the margin gets a delay cell at its own pin, which delays no other load: the
# smallest whose delay at FF covers the deficit, in at most three rounds, each timed again. The delays are the
# Liberty's LVT rise delays at 0.72 fF and a 10 ps input slew, one pin and a short wire: 11, 17, 23 and 31 ps at FF
# for HB1xp67 to HB4xp67, and 21, 31, 42 and 55 ps at SS, here raised to 25, 35, 50 and 65. A pin whose setup slack
# is under setup_margin plus the cell's delay at SS is left alone and listed, as are ports.
set ::hold_mend_cells {
  HB1xp67_ASAP7_75t_L 10 25
  HB2xp67_ASAP7_75t_L 16 35
  HB3xp67_ASAP7_75t_L 22 50
  HB4xp67_ASAP7_75t_L 31 65
}

proc mend_hold_endpoints {margin setup_margin} {
  set mended 0
  set left {}
  for {set round 1} {$round <= 3} {incr round} {
    # Every path is read before the first edit, which leaves the timer's paths invalid
    set endpoints {}
    foreach path [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
      -slack_max $margin] {
      lappend endpoints [list [get_property $path endpoint] [get_property $path slack]]
    }
    set left {}
    set inserted 0
    foreach endpoint $endpoints {
      lassign $endpoint pin slack
      set name [get_full_name $pin]
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} {
        lappend left [format "%s %.1f ps (a port)" $name $slack]
        continue
      }
      # The smallest cell that covers the deficit at FF, else the largest
      set deficit [expr {$margin - $slack}]
      foreach {cell fast slow} $::hold_mend_cells {
        if {$fast >= $deficit} {
          break
        }
      }
      set setup [get_property $pin slack_max]
      if {$setup eq "" || $setup < $setup_margin + $slow} {
        lappend left [format "%s %.1f ps (setup slack %s ps, %s needs %d)" $name $slack $setup $cell \
          [expr {$setup_margin + $slow}]]
        continue
      }
      lassign [$iterm getAvgXY] found x y
      if {!$found} {
        error "hold mend: no place for $name"
      }
      incr mended
      insert_buffer -buffer_cell $cell -load_pins $pin -location [list [dbu $x] [dbu $y]] \
        -buffer_name hold_mend_$mended -net_name hold_mend_net_$mended
      incr inserted
      puts [format "Hold mend round %d: %s at %s, hold slack %.1f ps, setup slack %.1f ps" $round $cell $name \
        $slack $setup]
    }
    if {$inserted == 0} {
      break
    }
  }
  set paths [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 -slack_max $margin]
  puts [format "Hold mend: %d delay cells; endpoints under %.1f ps after it: %d" $mended $margin [llength $paths]]
  foreach entry $left {
    puts "Hold mend: left alone: $entry"
  }
}

# Slew that the repair leaves over extracted wires
# repair_design sizes a net's driver over estimated wires, and a routed net's extraction can be far above its
# estimate. In run 49, place3879 and place3871, two BUFx2, drove aligned_err[33] and [46] about 70 um into the
# centre column over 33.2 and 27.9 fF of extracted wire; their far loads read 330 to 333 ps at SS against the
# limit of 320 after the second pass, whose repair_design had found the violations and changed nothing. So the
# third pass gives the driver of every net with a standard cell's pin over limit - margin a stronger cell of its
# kind, a buffer BUFx6f and then BUFx12f, an inverter INVx5 and then INVx11, of the driver's own library and
# threshold flavour, timed again after each round. Other drivers are listed and left alone.
proc mend_slew_drivers {limit margin} {
  set ladders {BUF {BUFx6f BUFx12f} INV {INVx5 INVx11}}
  for {set round 1} {$round <= 2} {incr round} {
    set drivers {}
    foreach pin [get_pins -hierarchical *] {
      if {[get_property $pin direction] ne "input"} {
        continue
      }
      set slew [get_property $pin slew_max]
      if {$slew eq "" || $slew <= $limit - $margin} {
        continue
      }
      # Standard cells' pins only: the tiles' and the SRAMs' pins carry limits of their own
      set load_cell [get_property [get_cells -of_objects $pin] liberty_cell]
      if {$load_cell eq "" || ![string match *_ASAP7_75t_* [get_full_name $load_cell]]} {
        continue
      }
      set net [get_nets -quiet -of_objects $pin]
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        puts [format "Slew mend: %s at %.1f ps, no single driver, left alone" [get_full_name $pin] $slew]
        continue
      }
      dict set drivers [get_full_name [get_cells -of_objects $driver]] [list [get_full_name $pin] $slew]
    }
    if {[dict size $drivers] == 0} {
      break
    }
    dict for {inst_name worst} $drivers {
      # The timer names a Liberty cell with its library, LIBRARY/CELL
      lassign [split [get_full_name [get_property [get_cells $inst_name] liberty_cell]] /] library cell_name
      if {![regexp {^(BUF|INV)x[0-9a-z]+(_ASAP7_75t_[LR])$} $cell_name -> kind flavour]} {
        puts [format "Slew mend: %s at %.1f ps, driven by %s (%s), left alone" {*}$worst $inst_name $cell_name]
        continue
      }
      set ladder [dict get $ladders $kind]
      set next [lindex $ladder [expr {[lsearch -exact [lmap size $ladder {expr {"$size$flavour"}}] $cell_name] + 1}]]
      if {$next eq ""} {
        puts [format "Slew mend: %s at %.1f ps, its driver %s is already %s" {*}$worst $inst_name $cell_name]
        continue
      }
      replace_cell [get_cells $inst_name] [get_lib_cells $library/$next$flavour]
      puts [format "Slew mend round %d: %s at %.1f ps, driver %s from %s to %s" $round {*}$worst $inst_name \
        $cell_name $next$flavour]
    }
  }
}

# Repair
# As at global route, scan_en is freed for the hold repair of the scan hops, the delay cells are freed and SLVT
# is kept out.
global_route -start_incremental
if {$eco_pass == 1} {
  repair_clock_leaves 60 30
}
if {$eco_pass >= 3} {
  repair_port_skew 45 30
}
# The slew repair works to 15% under the limit, since the nets that it buffers are timed over estimated wires
# until they are routed: of the nine nets buffered in run 28, three came back over the limit after the reroute.
# It runs with scan_en free: repair_design leaves a net under case analysis alone, and the tree's top-level
# scan_en net (32 feed_data registers and u_tile0's scan_en pin, 81 fF) reached 376 ps at SS at global route.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 15
if {$eco_pass >= 3} {
  mend_slew_drivers 320 20
}
set_case_analysis 0 [get_ports scan_en]
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
# Hold into the tiles is repaired through the tiles' views, whose check arcs carry the tiles' derates (written
# by write_derated_timing_model). A view still times the tile's clock input with an ideal edge, and flat timing
# of run 46 read hold into the tiles up to 6.4 ps worse at FF than the views did (u_broadcast.wb_data[182] into
# u_tile7/wb_data[14], +0.6 ps flat against +7.0 ps through the view). So paths captured in a tile are repaired
# to 10 ps more: the clock's 8 ps hold uncertainty is raised to 18 ps at the tiles' clock pins for the hold
# repairs of this stage, and set back after them.
set_clock_uncertainty -hold 18 [get_pins u_tile*/clk]
repair_hold_functional_first $::env(HOLD_MARGIN)
# Setup after the hold repair
# The hold repair keeps 100 ps of setup slack on each load that it delays (flow/dem_top/common.tcl), which does
# not cover a large delay cell on a loaded net: in the first pass of runs 41 to 43 it put hold9109, an HB4xp67,
# ahead of nine loads (5.9 fF) of u_write1/place3281, whose setup slack of 166.6 ps fell to -77.4 ps at SS, and
# only the second pass mended it (setup -79.1 ps at the weight memory's write data after the first reroute). As
# in the tree stage, setup is repaired again in the functional mode after the hold buffers: they stay, and the
# cells around them are resized, a delay cell among them; the delay cells are kept out of that repair, and the
# repair below mends the hold that it gives back.
set_case_analysis 0 [get_ports scan_en]
set delay_cells [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use $delay_cells
repair_timing -setup -setup_margin $::env(SETUP_MARGIN) -skip_buffer_removal
unset_dont_use $delay_cells
unset_case_analysis [get_ports scan_en]
# Hold that the setup margin leaves
# The hold repair keeps 100 ps of setup slack (flow/dem_top/common.tcl), which left eight of the observation
# inputs' edge_err registers 1.0 to 5.8 ps short at FF in run 41, with over 100 ps of setup slack at SS. A last
# repair takes only the two smallest delay cells, of which an HB2xp67 takes 36 to 63 ps at SS up to 2.9 fF with
# a 5 ps input slew (18 to 30 ps at FF), and keeps 60 ps of setup slack.
set large_delay_cells [get_lib_cells {*/HB3xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_R */HB4xp67_ASAP7_75t_L */HB4xp67_ASAP7_75t_R}]
set_dont_use $large_delay_cells
repair_timing -hold -hold_margin $::env(HOLD_MARGIN) -setup_margin 60
unset_dont_use $large_delay_cells
# From the third pass on, the hold mend reads the extraction again first, with only the nets that the repairs
# changed estimated. The hold repair re-estimates the nets that it visits: in run 49's fourth pass it read the
# scan hop into u_correlator.u_accumulators.running[1][107]/SI at +3.2 ps once it had estimated it, with nothing
# changed, after -1.0 ps over the extraction, and so did the mend.
# A changed net whose name the timer does not resolve keeps its extraction.
if {$eco_pass >= 3} {
  estimate_parasitics -placement
  eco_read_extracted
  estimate_nets [lmap net [eco_touched_nets] {
    expr {[llength [get_nets -quiet [$net getName]]] == 1 ? $net : [continue]}
  }]
}
mend_hold_endpoints $::env(HOLD_MARGIN) 40
unset_clock_uncertainty -hold [get_pins u_tile*/clk]
set_case_analysis 0 [get_ports scan_en]
eco_place_new_cells
check_macros_fixed
check_keepout_empty

set touched [eco_touched_nets]
puts "ECO: [llength $touched] nets to reroute"

# A routed top that needs no repair passes unchanged
if {[llength $touched] == 0} {
  if {$::env(STAGE_IN) ne $::env(STAGE_OUT)} {
    # The copy takes a new date, or make would find it older than its stamp and run the stage again.
    file copy -force $::env(STAGE_IN) $::env(STAGE_OUT)
    file mtime $::env(STAGE_OUT) [clock seconds]
  }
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

# Second and third passes
# The first pass repairs over the detailed route's extraction, with the new clock leaves and every rerouted net
# estimated. The clock leaf buffers' input wires came out slower than estimated: after run 38's first pass, hold
# at FF missed by 22.7 ps at cal_active[4], whose new leaf buffer clock_leaf_138930 took 76.7 ps with its wire,
# and by up to 6.2 ps on 15 other endpoints. So the routed result is extracted and the stage runs again on it in
# sessions of their own, without the leaf split, repairing what is left over extracted wires alone. The second
# pass's reroute can leave a few misses of its own: in run 49, hold at FF by 0.8 ps on a scan hop whose wires it
# had rerouted, and the slew of two nets that repair_design left alone. So a third pass, which also mends the
# slew by the drivers' size and the port registers' skew, runs on its result in the same way, and a fourth on the
# third's: run 49's third pass met the same scan hop at -0.8 ps, read it mended after moving four port registers
# onto chains of copies, and its reroute left it at -1.0 ps. A pass that touches no net ends the stage.
if {$eco_pass < 4} {
  set next_pass [expr {$eco_pass + 1}]
  set next_reports [file rootname $::env(STAGE_OUT)].pass$next_pass
  set spef_files [list ${next_reports}_slow.spef ${next_reports}_fast.spef]
  set threads $::env(NUM_CORES)
  exec env STAGE_IN=$::env(STAGE_OUT) SPEF_FILES=$spef_files openroad -no_init -no_splash -exit -threads $threads \
    [file join [file dirname [info script]] rcx.tcl] >& ${next_reports}_rcx.log
  set log $next_reports.log
  puts "ECO: pass $next_pass over the routed result, log in $log"
  exec env ECO_PASS=$next_pass STAGE_IN=$::env(STAGE_OUT) SLOW_SPEF=[lindex $spef_files 0] \
    FAST_SPEF=[lindex $spef_files 1] openroad -no_init -no_splash -exit -threads $threads [info script] >& $log
  set channel [open $log]
  foreach line [split [read $channel] \n] {
    if {[regexp {^(Routed top|worst slack|tns|\[INFO RSZ-00(3[2-9]|4[0-9]|9[0-9])\]|ECO|Slew mend|Hold mend|pass)} $line]} {
      puts "pass $next_pass: $line"
    }
  }
  close $channel
}
