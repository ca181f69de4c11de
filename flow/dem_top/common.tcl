# Helpers shared by the dem_top stages

proc um {value} {
  return [ord::microns_to_dbu $value]
}

proc dbu {value} {
  return [format %.3f [ord::dbu_to_microns $value]]
}

proc snap {value grid} {
  return [expr {$grid * round(double($value) / $grid)}]
}

proc snap_up {value grid} {
  return [expr {$grid * int(ceil(double($value) / $grid))}]
}

proc snap_down {value grid} {
  return [expr {$grid * int(floor(double($value) / $grid))}]
}

# Min views of the tiles
# A tile's view of a corner gives its clock-to-output arcs from the max analysis, and its _min view those of the
# min analysis (flow/common/timing_model.tcl); the top reads the second as the corner's min library, so that hold
# from the tiles' outputs is timed with the tile's earliest arrivals. TILE_MIN_VIEWS names them in pairs of corner
# and file, the corner "-" in a session of one corner. The timer takes a min library's cells only when it is read
# ahead of the design (read after it, the arcs stayed those of the max view), so it is read inside read_db.
if {[info exists ::env(TILE_MIN_VIEWS)]} {
  rename read_db read_db_without_min_views
  proc read_db {args} {
    foreach {corner file} $::env(TILE_MIN_VIEWS) {
      if {$corner eq "-"} {
        read_liberty -min $file
      } else {
        read_liberty -corner $corner -min $file
      }
    }
    read_db_without_min_views {*}$args
    if {[llength [get_libs -quiet *_min]] != [llength $::env(TILE_MIN_VIEWS)] / 2} {
      error "min views: [llength [get_libs -quiet *_min]] libraries read for TILE_MIN_VIEWS $::env(TILE_MIN_VIEWS)"
    }
  }
}

# Instances of one master, sorted by name
proc find_insts_of {master_name} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} {
      lappend found $inst
    }
  }
  return [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $found]
}

proc pin_centre_x {master pin_name} {
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no pin $pin_name"
  }
  set box [$mterm getBBox]
  return [expr {([$box xMin] + [$box xMax]) / 2}]
}

proc pin_centre_y {master pin_name} {
  set mterm [$master findMTerm $pin_name]
  if {$mterm eq "NULL"} {
    error "[$master getName] has no pin $pin_name"
  }
  set box [$mterm getBBox]
  return [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Place a port on the nearest free track of its layer at the die edge through (x, y)
proc place_top_pin {name layer x y} {
  global used_tracks
  set block [ord::get_db_block]
  set tech_layer [[[ord::get_db] getTech] findLayer $layer]
  set grid [$block findTrackGrid $tech_layer]
  set vertical [expr {[$tech_layer getDirection] eq "VERTICAL"}]
  if {$vertical} {
    lassign [$grid getGridPatternX 0] origin count step
    set along $x
  } else {
    lassign [$grid getGridPatternY 0] origin count step
    set along $y
  }
  set track [expr {round(double($along - $origin) / $step)}]
  if {$vertical} {
    set edge "$layer,y$y"
  } else {
    set edge "$layer,x$x"
  }

  # Neighbouring ports keep one free track between them.
  set offsets {0}
  for {set i 1} {$i < 64} {incr i} {
    lappend offsets $i [expr {-$i}]
  }
  set found ""
  foreach offset $offsets {
    set candidate [expr {$track + $offset}]
    if {![info exists used_tracks($edge,[expr {$candidate - 1}])] &&
        ![info exists used_tracks($edge,$candidate)] &&
        ![info exists used_tracks($edge,[expr {$candidate + 1}])]} {
      set found $candidate
      break
    }
  }
  if {$found eq ""} {
    error "no free $layer track within 64 of [dbu $along] um for port $name"
  }
  set candidate $found
  set used_tracks($edge,$candidate) $name
  set position [expr {$origin + $candidate * $step}]
  set width [$tech_layer getWidth]
  set length [um 0.192]
  if {$vertical} {
    set location [list [dbu $position] [dbu $y]]
    set size [list [dbu $width] [dbu $length]]
  } else {
    set location [list [dbu $x] [dbu $position]]
    set size [list [dbu $length] [dbu $width]]
  }
  place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
}

# Spread ports evenly along a west or east edge between two heights
proc spread_top_pins {names layer x low high} {
  set step [expr {double($high - $low) / ([llength $names] + 1)}]
  set index 1
  foreach name $names {
    place_top_pin $name $layer $x [expr {round($low + $index * $step)}]
    incr index
  }
}

# Cut every row that crosses a box standing on the south edge, keeping the pieces beside it.
# The row that rests on the box goes too, since its lower rail would run along the box's edge.
proc cut_rows_across {left right top} {
  set block [ord::get_db_block]
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {[$box yMin] > $top || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set pieces [list [list [$box xMin] $left] [list $right [$box xMax]]]
    odb::dbRow_destroy $row
    foreach piece $pieces suffix {west east} {
      lassign $piece start end
      set sites [expr {($end - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$suffix $site $start $y $orient HORIZONTAL $sites $site_width
      }
    }
  }
}

# Cut the rows that end on y = south or begin on y = north between left and right
proc cut_rows_on_edge {left right south north} {
  set block [ord::get_db_block]
  set cut 0
  foreach row [$block getRows] {
    set box [$row getBBox]
    if {([$box yMax] != $south && [$box yMin] != $north) || [$box xMax] <= $left || [$box xMin] >= $right} {
      continue
    }
    set site [$row getSite]
    set site_width [$site getWidth]
    set name [$row getName]
    set y [$box yMin]
    set orient [$row getOrient]
    set origin [$box xMin]
    # Pieces stay on the row's sites
    set west_end [expr {$origin + int(floor(double($left - $origin) / $site_width)) * $site_width}]
    set east_start [expr {$origin + int(ceil(double($right - $origin) / $site_width)) * $site_width}]
    set pieces [list [list [$box xMin] $west_end] [list $east_start [$box xMax]]]
    odb::dbRow_destroy $row
    incr cut
    foreach piece $pieces suffix {west east} {
      lassign $piece start end
      set sites [expr {($end - $start) / $site_width}]
      if {$sites > 0} {
        odb::dbRow_create $block ${name}_$suffix $site $start $y $orient HORIZONTAL $sites $site_width
      }
    }
  }
  if {$cut != 2} {
    error "expected one row on each edge between [dbu $left] and [dbu $right] um, cut $cut"
  }
}

# Special-wire boxes of a supply net on one layer
proc net_boxes {net_name layer_name} {
  set found {}
  foreach swire [[[ord::get_db_block] findNet $net_name] getSWires] {
    foreach box [$swire getWires] {
      if {![$box isVia] && [[$box getTechLayer] getName] eq $layer_name} {
        lappend found $box
      }
    }
  }
  return $found
}

# Every supply pin of every instance on a supply net
proc check_supply_pins {} {
  set floating {}
  foreach inst [[ord::get_db_block] getInsts] {
    foreach iterm [$inst getITerms] {
      if {[$iterm getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
        lappend floating "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  if {[llength $floating]} {
    error "[llength $floating] supply pins on no net, first [lrange $floating 0 4]"
  }
}

# M8 and M9 have no resistance in the platform, which stops the drop analysis, so they get the
# values of the extraction rules.
proc set_top_rc {} {
  set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-1
  set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-1
}

# Tiles and SRAMs fixed, inside the die and clear of each other
proc check_macros_fixed {} {
  set block [ord::get_db_block]
  set die [$block getDieArea]
  set macros {}
  foreach inst [$block getInsts] {
    if {![[$inst getMaster] isBlock]} {
      continue
    }
    if {[$inst getPlacementStatus] ni {FIRM LOCKED COVER}} {
      error "macro [$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    set box [$inst getBBox]
    if {[$box xMin] < [$die xMin] || [$box yMin] < [$die yMin] || [$box xMax] > [$die xMax] || [$box yMax] > [$die yMax]} {
      error "macro [$inst getName] reaches outside the die"
    }
    foreach other $macros {
      set other_box [$other getBBox]
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        error "macros [$inst getName] and [$other getName] overlap"
      }
    }
    lappend macros $inst
  }
}

# No cell inside the keep-out, which is the block's only placement blockage
proc check_keepout_empty {} {
  set block [ord::get_db_block]
  set blockages [$block getBlockages]
  if {[llength $blockages] != 1} {
    error "expected the keep-out as the only placement blockage, found [llength $blockages]"
  }
  set keepout [[lindex $blockages 0] getBBox]
  set inside {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    if {[$box xMin] < [$keepout xMax] && [$keepout xMin] < [$box xMax] &&
        [$box yMin] < [$keepout yMax] && [$keepout yMin] < [$box yMax]} {
      lappend inside [$inst getName]
    }
  }
  if {[llength $inside]} {
    error "[llength $inside] instances in the keep-out, first [lrange $inside 0 4]"
  }
}

# The net that a clock pin's net comes from, through clock gates, buffers and inverters
proc clock_source {net} {
  while {1} {
    set driver ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq ""} {
      return $net
    }
    set master [[$driver getMaster] getName]
    if {[string match ICG* $master]} {
      set net [[$driver findITerm CLK] getNet]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master]} {
      set net [[$driver findITerm A] getNet]
    } else {
      return $net
    }
  }
}

# Hold repair, functional paths first
# repair_timing -hold puts each delay cell at the driver nearest the endpoint that misses hold and gives it every
# load of that driver whose own hold slack is short, so one cell can also delay loads that lead only to other
# endpoints further on. A register's Q often drives both the next scan hop's SI and functional logic: at global
# route of the first run after the tiles' views took their derates, hold7184 (HB4xp67, 184 ps at SS) went on
# u_correlator.dump_value[24] for its scan hop and, through _16355_, for the weight memory's write data, and the
# same load _16355_ leads the saturating write into all 24 bits of u_broadcast.weight_data: setup -68.9 ps at SS
# on 36 endpoints, all through that one cell. So the scan inputs' checks are set aside while the functional
# endpoints are repaired, each at its own driver, and the scan hops are repaired after them, when only the SI
# loads still miss. The scan inputs' hold checks are set aside by a false path for the first repair alone
# (set_disable_timing on the pins leaves their checks in place). The caller frees scan_en and the delay cells.
# A delay cell is chosen for the hold that it must add at FF, and costs two to three times that at SS, while
# repair_timing keeps it off a load only when the load's setup slack falls short of the hold to add plus the setup
# margin, which is zero unless given. At global route of run 40, the functional repair put hold7795 (HB4xp67,
# 137.8 ps at SS) on u_correlator.dump_value[35]'s loads toward the weight memory's write data, ahead of the tree
# stage's hold5905, in the same place as hold7184 above, and setup read -136.3 ps at SS into
# u_broadcast.weight_data (+0.35 ps before the hold repair). So the hold repair keeps 100 ps of setup slack on
# every load that it delays, the difference between an HB4xp67's delay at SS and at FF.
set ::hold_repair_setup_margin 100
proc repair_hold_functional_first {hold_margin} {
  set scan_inputs [get_pins -hierarchical */SI]
  set_false_path -hold -to $scan_inputs
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::hold_repair_setup_margin
  unset_path_exceptions -hold -to $scan_inputs
  repair_timing -hold -hold_margin $hold_margin -setup_margin $::hold_repair_setup_margin
}
