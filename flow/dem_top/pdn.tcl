# dem_top power grid: rails, M7 to M9 straps, tile and SRAM connections, bump feed points
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] common.tcl]

load_stage $::env(STAGE_IN)
set block [ord::get_db_block]

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Top grid
# A VDD and a VSS strap on M7 every 4.32 um, so that every row span of 4.7 um or more, as in each channel
# between tiles, has both above it.
# M8 and M9 are the only layers over the keep-out, and the M9 straps are the block's supply pins.
define_pdn_grid -name top -voltage_domains CORE -pins M9
add_pdn_stripe -grid top -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid top -layer M7 -width 0.288 -spacing 1.872 -pitch 4.32 -offset 1.08
add_pdn_stripe -grid top -layer M8 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_stripe -grid top -layer M9 -width 1.6 -spacing 2.4 -pitch 8.0 -offset 2.0
add_pdn_connect -grid top -layers {M1 M2}
# V6 cuts stand 78 nm apart in these stacks and in the tile arrays below, since pdngen's default breaks the
# deck's spacing.
add_pdn_connect -grid top -layers {M2 M7} -cut_pitch 0.078
add_pdn_connect -grid top -layers {M7 M8}
# V8 arrays at pdngen's default pitch break the deck's spacing, so they are spread to 114 nm.
add_pdn_connect -grid top -layers {M8 M9} -cut_pitch 0.114

# Tiles: their M6 supply pins meet the M7 straps
define_pdn_grid -name tiles -macro -cells dem_tile -voltage_domains CORE -grid_over_boundary
add_pdn_connect -grid tiles -layers {M6 M7} -cut_pitch 0.078

# SRAMs: their M4 supply pins meet the M7 straps through stacked vias
define_pdn_grid -name srams -macro -cells {fakeram_256x64 fakeram7_256x32} -voltage_domains CORE \
  -orient {R0 MY} -halo {2.0 2.0 2.0 2.0} -grid_over_boundary
add_pdn_connect -grid srams -layers {M4 M7} -cut_pitch 0.078

pdngen

# Strip stacks under the tiles
# Every element control crosses the south strip on M5, one about every 0.5 um, and a full stack at every strap
# cuts M3 to M6 there every 2.16 um. Under each tile only every fourth strap of a net keeps its stacks down to the
# strip's rails, so that a rail runs at most 17.28 um between feeds. The channel stacks are kept.
set strap_pitch [um 4.32]
set thinned {}
foreach tile [find_insts_of dem_tile] {
  set tile_box [$tile getBBox]
  foreach net {VDD VSS} {
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        # The stacks start at V2 and their pads at M3, and the rails on M1 and M2 stay.
        if {[$box isVia]} {
          set via [expr {[$box getBlockVia] ne "NULL" ? [$box getBlockVia] : [$box getTechVia]}]
          set stack_part [expr {[[$via getBottomLayer] getName] ne "M1"}]
        } else {
          set stack_part [expr {[[$box getTechLayer] getName] ni {M1 M2}}]
        }
        set x [expr {([$box xMin] + [$box xMax]) / 2}]
        if {$stack_part && [$box yMax] <= [$tile_box yMin] && $x > [$tile_box xMin] && $x < [$tile_box xMax]
            && ($x / $strap_pitch) % 4 != 0} {
          lappend thinned $box
        }
      }
    }
  }
}
foreach box $thinned {
  odb::dbSBox_destroy $box
}
puts "Strip: [llength $thinned] via and pad shapes under the tiles removed"

# Supply pins on M9 only
# pdngen also makes pins of the rail and M8 strap ends on the die edge, which no bump reaches, so each net
# keeps a single pin of its M9 straps.
foreach net {VDD VSS} {
  set bterm [$block findBTerm $net]
  set straps {}
  foreach bpin [$bterm getBPins] {
    foreach box [$bpin getBoxes] {
      if {[[$box getTechLayer] getName] eq "M9"} {
        lappend straps [list [$box getTechLayer] [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
      }
    }
    odb::dbBPin_destroy $bpin
  }
  set bpin [odb::dbBPin_create $bterm]
  foreach strap $straps {
    odb::dbBox_create $bpin {*}$strap
  }
  $bpin setPlacementStatus FIRM
}

# Every supply pin on the grid
set_top_rc
foreach net {VDD VSS} {
  check_power_grid -net $net -error_file $::env(TOP_DIR)/pdn_$net.rpt
}
check_supply_pins

# Bump feed points
# Flip-chip bumps stand on a 40 um grid over the whole block with VDD and VSS alternating like a
# checkerboard. Each 16 um pad feeds the M9 straps of its own net that run under it, at three heights.
set bump_pitch [um 40]
set pad_half [um 8]
set die [$block getDieArea]
set columns [expr {[$die dx] / $bump_pitch}]
set rows [expr {[$die dy] / $bump_pitch}]
set first_x [expr {([$die dx] - ($columns - 1) * $bump_pitch) / 2}]
set first_y [expr {([$die dy] - ($rows - 1) * $bump_pitch) / 2}]
set sources [dict create VDD {} VSS {}]
for {set column 0} {$column < $columns} {incr column} {
  for {set row 0} {$row < $rows} {incr row} {
    set net [expr {($column + $row) % 2 ? "VSS" : "VDD"}]
    set x [expr {$first_x + $column * $bump_pitch}]
    set y [expr {$first_y + $row * $bump_pitch}]
    foreach box [net_boxes $net M9] {
      set left [expr {max([$box xMin], $x - $pad_half)}]
      set right [expr {min([$box xMax], $x + $pad_half)}]
      if {$right - $left < [$box getDX]} {
        continue
      }
      foreach height [list [expr {$y - [um 6]}] $y [expr {$y + [um 6]}]] {
        if {$height > [$box yMin] && $height < [$box yMax]} {
          dict lappend sources $net [list [dbu [expr {($left + $right) / 2}]] [dbu $height]]
        }
      }
    }
  }
}

# Sign-off reads the points from a committed file, so they are written in a fixed order and the file is
# compared with the committed copy in CI.
set bumps [open $::env(TOP_DIR)/dem_top.bumps.toml w]
puts $bumps "# Generated by flow/dem_top/pdn.tcl (make top-pdn) and copied into signoff/ by make top-bumps"
puts $bumps "# Feed points on the M9 straps under 16 um bumps at a 40 um pitch, VDD and VSS alternating"
puts $bumps ""
puts $bumps "\[power\]"
foreach net {VDD VSS} {
  set points [lsort -real -index 0 [lsort -real -index 1 [dict get $sources $net]]]
  if {[llength $points] == 0} {
    error "no bump lands on an M9 strap of $net"
  }
  puts $bumps "sources.$net = \["
  foreach point $points {
    puts $bumps "  \[\"M9\", [lindex $point 0], [lindex $point 1]\],"
  }
  puts $bumps "\]"
}
close $bumps

write_db $::env(STAGE_OUT)
