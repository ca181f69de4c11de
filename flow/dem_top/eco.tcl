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

# Clock sinks at the ends of long leaf nets
# Sign-off holds every clock pin to 60 ps of slew at the typical corner. The tree was built over estimated wires,
# and on the routed top the leaf nets that run along the spine (up to 5 kohm and 30 fF) reached 198 ps at
# typical; the slow corner reads within 10 ps above typical on these nets (run 28). So the clock pins over 50 ps
# at the slow corner are fed again: on each net that drives them, they are split into groups that each span at
# most 40 um, and each group gets a BUFx12 of the tree's own kind at its centre. The repeater's delay replaces
# most of the long wire's, and the timing repair below sees the new arrivals.
set eco_clock_slew_ps 50.0
set eco_clock_group_um 40.0

proc eco_clock_sink_pins {} {
  set pins [concat [all_registers -clock_pins] [get_pins -hierarchical */clk] [get_pins -hierarchical */ring_clk]]
  return [lsort -unique -command {apply {{a b} {string compare [get_full_name $a] [get_full_name $b]}}} $pins]
}

# Clock pins over the limit, by the net that drives them: a dict of net name to pins
proc eco_slow_clock_sinks {limit_ps} {
  set over [dict create]
  foreach pin [eco_clock_sink_pins] {
    set slew [get_property $pin slew_max]
    if {$slew ne "" && $slew > $limit_ps} {
      dict lappend over [get_full_name [get_nets -of_objects $pin]] $pin
    }
  }
  return $over
}

# Centre of a pin's shapes in um
proc eco_pin_xy {pin} {
  set box [[sta::sta_to_db_pin $pin] getBBox]
  set scale [ord::microns_to_dbu 1]
  return [list [expr {([$box xMin] + [$box xMax]) / 2.0 / $scale}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $scale}]]
}

# Groups of pins that each span at most span_um (half perimeter), by halving the longer side at the median
proc eco_pin_groups {pins span_um} {
  set xs {}
  set ys {}
  foreach pin $pins {
    lassign [eco_pin_xy $pin] x y
    lappend xs $x
    lappend ys $y
  }
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  if {[llength $pins] == 1 || $width + $height <= $span_um} {
    return [list [list $pins [expr {([tcl::mathfunc::max {*}$xs] + [tcl::mathfunc::min {*}$xs]) / 2.0}] \
      [expr {([tcl::mathfunc::max {*}$ys] + [tcl::mathfunc::min {*}$ys]) / 2.0}]]]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set keyed {}
  foreach pin $pins x $xs y $ys {
    lappend keyed [list [expr {$axis == 0 ? $x : $y}] $pin]
  }
  set keyed [lsort -real -index 0 $keyed]
  set half [expr {[llength $keyed] / 2}]
  return [concat [eco_pin_groups [lmap item [lrange $keyed 0 [expr {$half - 1}]] {lindex $item 1}] $span_um] \
    [eco_pin_groups [lmap item [lrange $keyed $half end] {lindex $item 1}] $span_um]]
}

proc eco_clock_repeaters {} {
  global eco_clock_slew_ps eco_clock_group_um
  set over [eco_slow_clock_sinks $eco_clock_slew_ps]
  puts "ECO clock: [llength [concat {*}[dict values $over]]] clock pins on [dict size $over] nets over $eco_clock_slew_ps ps at the slow corner"
  set count 0
  set skipped 0
  dict for {net_name pins} $over {
    set net [get_nets -of_objects [lindex $pins 0]]
    foreach group [eco_pin_groups $pins $eco_clock_group_um] {
      lassign $group members x y
      set name eco_clock_repeater_$count
      insert_buffer -buffer_cell BUFx12_ASAP7_75t_L -net $net -load_pins $members -location [list $x $y] \
        -buffer_name $name -net_name ${name}_net
      # The tool may append a number to the names that it is given, so the repeater is found as the new driver
      set driver [get_pins -of_objects [get_nets -of_objects [lindex $members 0]] -filter "direction==output"]
      if {[llength $driver] != 1} {
        error "insert_buffer left [get_full_name [lindex $members 0]] with [llength $driver] drivers"
      }
      set repeater [sta::sta_to_db_inst [get_cells -of_objects $driver]]
      if {[[$repeater getMaster] getName] ne "BUFx12_ASAP7_75t_L" || ![string match ${name}* [$repeater getName]]} {
        # Seen on the reset synchronizer's flops, whose names hold a '/': the group keeps its driver, and the
        # clock check after the reroute judges it
        puts "ECO clock: no repeater inserted ahead of [get_full_name [lindex $members 0]] and [expr {[llength $members] - 1}] more pins of $net_name"
        incr skipped
        continue
      }
      [sta::sta_to_db_net [get_nets -of_objects $driver]] setSigType CLOCK
      puts [format "ECO clock: %s at (%.1f, %.1f) um drives %d of the pins of %s" [$repeater getName] $x $y \
        [llength $members] $net_name]
      incr count
    }
  }
  puts "ECO clock: $count repeaters, $skipped groups left on their driver"
}

# Long data nets
# After the ECO's first repair three drivers still broke the 320 ps slew limit at the slow corner once rerouted
# and extracted (run 28), among them INVx2 and BUFx2 cells that drive a tile's pin 200 um away. Repair therefore
# works to 15% under the limit, and a buffer or inverter that then still breaks a limit 15% under Liberty's is
# sized up to x6.
proc eco_size_up_slow_drivers {} {
  set_max_transition 272 [current_design]
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set sized 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
    set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    set cell [get_cells -of_objects $driver]
    set master [get_property $cell ref_name]
    if {[regexp {^(INV|BUF)x([0-9]+)f?_ASAP7_75t_(.*)$} $master -> kind size flavour] && $size < 6} {
      set new [expr {$kind eq "INV" ? "INVx6" : "BUFx6f"}]_ASAP7_75t_$flavour
      puts "ECO slew: [get_full_name $cell] $master -> $new for $pin_name"
      replace_cell $cell $new
      incr sized
    }
  }
  # A load pin still over the tightened limit, at the far end of a long net, gets a repeater halfway from its
  # driver (seen on the tiles' cal_active, wb_valid and ring inputs, 200 to 280 um from their drivers)
  sta::with_output_to_variable text {report_check_types -max_slew -violators}
  set repeaters 0
  foreach line [split $text "\n"] {
    if {![regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+\s+\(VIOLATED\)} $line -> pin_name]} {
      continue
    }
    set pin [get_pins [string map [list "\[" "\\\[" "\]" "\\\]"] $pin_name]]
    if {[get_property $pin direction] ne "input"} {
      continue
    }
    set net [get_nets -of_objects $pin]
    set driver [get_pins -of_objects $net -filter "direction==output"]
    if {[llength $driver] != 1} {
      continue
    }
    lassign [eco_pin_xy $pin] x1 y1
    lassign [eco_pin_xy $driver] x0 y0
    set x [expr {($x0 + $x1) / 2.0}]
    set y [expr {($y0 + $y1) / 2.0}]
    insert_buffer -buffer_cell BUFx6f_ASAP7_75t_L -net $net -load_pins [list $pin] -location [list $x $y] \
      -buffer_name eco_slew_repeater_$repeaters -net_name eco_slew_repeater_${repeaters}_net
    puts [format "ECO slew: repeater at (%.1f, %.1f) um ahead of %s" $x $y $pin_name]
    incr repeaters
  }
  set_max_transition 320 [current_design]
  puts "ECO slew: $sized drivers sized up, $repeaters repeaters"
}

# Rails on the tiles' edges
# The M1 and M2 rails of the rows that meet a tile's north or south edge lie on that edge, so half their width
# (9 nm) covers the tile's outline, where its abstract obstructs M1 to M6; sign-off's routing check found the M2
# rail over each tile's north edge a short (run 28). The M2 rail and its M1-M2 via arrays are cut back to the
# channels between the tiles, at both edges; the M1 rail stays whole and carries the supply along the tile.
proc eco_trim_edge_rails {} {
  set block [ord::get_db_block]
  set tech [[ord::get_db] getTech]
  set m2 [$tech findLayer M2]
  set spans {}
  set edges {}
  foreach tile [find_insts_of dem_tile] {
    set box [$tile getBBox]
    lappend spans [list [$box xMin] [$box xMax]]
    lappend edges [$box yMin] [$box yMax]
  }
  set edges [lsort -unique -integer $edges]
  set cut_rails 0
  set cut_vias 0
  foreach net_name {VDD VSS} {
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getWireShapeType] ne "FOLLOWPIN"} {
          continue
        }
        set yc [expr {([$box yMin] + [$box yMax]) / 2}]
        if {$yc ni $edges} {
          continue
        }
        set is_via [$box isVia]
        if {$is_via} {
          set via [$box getBlockVia]
          if {$via eq "NULL" || [[$via getBottomLayer] getName] ne "M1" || [[$via getTopLayer] getName] ne "M2"} {
            continue
          }
        } elseif {[$box getTechLayer] ne $m2} {
          continue
        }
        # Pieces of the shape outside every tile span
        set pieces [list [list [$box xMin] [$box xMax]]]
        foreach span $spans {
          lassign $span sx0 sx1
          set next {}
          foreach piece $pieces {
            lassign $piece px0 px1
            if {$sx1 <= $px0 || $sx0 >= $px1} {
              lappend next $piece
              continue
            }
            if {$px0 < $sx0} { lappend next [list $px0 $sx0] }
            if {$px1 > $sx1} { lappend next [list $sx1 $px1] }
          }
          set pieces $next
        }
        if {[llength $pieces] == 1 && [lindex $pieces 0] eq [list [$box xMin] [$box xMax]]} {
          continue
        }
        if {!$is_via} {
          foreach piece $pieces {
            lassign $piece x0 x1
            odb::dbSBox_create $swire $m2 $x0 [$box yMin] $x1 [$box yMax] FOLLOWPIN
          }
          odb::dbSBox_destroy $box
          incr cut_rails
        } else {
          # One via array for each piece, with the original's cut pitch and enclosure, centred on the piece
          set params [$via getViaParams]
          set pitch [expr {[$params getXCutSize] + [$params getXCutSpacing]}]
          set margin [expr {max([$params getXBottomEnclosure], [$params getXTopEnclosure])}]
          foreach piece $pieces {
            lassign $piece x0 x1
            set columns [expr {(($x1 - $x0) - 2 * $margin - [$params getXCutSize]) / $pitch + 1}]
            if {$columns < 1} {
              continue
            }
            set name "[$via getName]_trim_${x0}_${yc}"
            set new [odb::dbVia_create $block $name]
            $new setViaGenerateRule [$via getViaGenerateRule]
            $params setNumCutCols $columns
            $new setViaParams $params
            odb::dbSBox_create $swire $new [expr {($x0 + $x1) / 2}] $yc FOLLOWPIN
          }
          odb::dbSBox_destroy $box
          incr cut_vias
        }
      }
    }
  }
  puts "ECO rails: $cut_rails M2 rails and $cut_vias M1-M2 via arrays cut back from the tiles' edges"
}

# Rows on the tiles' edges
# For the same reason the rail of the spine's first row has no via to M3 over a tile, only in the channels
# between tiles, 60 um apart. Sign-off's drop analysis found 8.1% on VDD there (56.5 mV at a clock buffer over
# tile 4, against 1.8%), and under 0.8% everywhere else (run 28). The rows that meet a tile's north or south edge
# are therefore blocked over the tile, and the cells in them are moved to the nearest free sites, so that those
# rail pieces feed only filler. The moved cells' nets are rerouted with the others.
proc eco_clear_tile_edge_rows {} {
  global eco_cells eco_row_blockages
  set block [ord::get_db_block]
  set row_height [[[lindex [$block getRows] 0] getSite] getHeight]
  set rows {}
  foreach tile [find_insts_of dem_tile] {
    set box [$tile getBBox]
    lappend rows [list [$box xMin] [$box yMax] [$box xMax] [expr {[$box yMax] + $row_height}]]
    lappend rows [list [$box xMin] [expr {[$box yMin] - $row_height}] [$box xMax] [$box yMin]]
  }
  # The fixed taps in these rows stay, and the blockage leaves their sites out
  set moving {}
  set eco_row_blockages {}
  foreach area $rows {
    lassign $area x0 y0 x1 y1
    set pieces [list [list $x0 $x1]]
    foreach inst [$block getInsts] {
      set box [$inst getBBox]
      if {[$inst isBlock] || [$box xMax] <= $x0 || [$box xMin] >= $x1 || [$box yMax] <= $y0 || [$box yMin] >= $y1} {
        continue
      }
      if {[$inst getPlacementStatus] eq "PLACED"} {
        lappend moving $inst
        continue
      }
      set next {}
      foreach piece $pieces {
        lassign $piece px0 px1
        if {[$box xMax] <= $px0 || [$box xMin] >= $px1} {
          lappend next $piece
          continue
        }
        if {$px0 < [$box xMin]} { lappend next [list $px0 [$box xMin]] }
        if {$px1 > [$box xMax]} { lappend next [list [$box xMax] $px1] }
      }
      set pieces $next
    }
    foreach piece $pieces {
      lassign $piece px0 px1
      lappend eco_row_blockages [odb::dbBlockage_create $block $px0 $y0 $px1 $y1]
    }
  }
  # Left out of the snapshot's cells, so that the placement of new cells may move them
  foreach inst [lsort -unique $moving] {
    dict unset eco_cells [$inst getName]
  }
  puts "ECO rows: [llength $rows] rows over the tiles' edges blocked in [llength $eco_row_blockages] pieces between their taps, [llength [lsort -unique $moving]] cells to move out of them"
}

# Once the cells have moved, the blockages go, so that filler closes the rows
proc eco_release_tile_edge_rows {} {
  global eco_row_blockages
  foreach blockage $eco_row_blockages {
    odb::dbBlockage_destroy $blockage
  }
  set eco_row_blockages {}
}

# Repair
# As at global route, scan_en is freed for the hold repair of the scan hops, the delay cells are freed and SLVT
# is kept out.
eco_trim_edge_rails
eco_clear_tile_edge_rows
global_route -start_incremental
eco_clock_repeaters
repair_design -slew_margin 15
eco_size_up_slow_drivers
repair_timing -setup -setup_margin $::env(SETUP_MARGIN)
unset_case_analysis [get_ports scan_en]
unset_dont_use [get_lib_cells {*/HB*xp67_ASAP7_75t_L */HB*xp67_ASAP7_75t_R}]
set_dont_use *_ASAP7_75t_SL
repair_timing -hold -hold_margin $::env(HOLD_MARGIN)
set_case_analysis 0 [get_ports scan_en]
eco_place_new_cells
eco_release_tile_edge_rows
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
# (run 27's ECO, stopped), so it takes the detailed route's twelve, fixed here so that runs repeat exactly.
set_thread_count 12
eco_reroute $reports.drc.rpt
check_antennas -report_file $reports.antenna.rpt
report_design_area

write_db $::env(STAGE_OUT)
