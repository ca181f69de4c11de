# dem_top global placement, port buffers and the top's own scan chains
# scan_en switches during placement, so that it gets a port buffer and a sized net.
set ::scan_en_free 1
source $::env(FLOW_COMMON)/open.tcl
source [file join [file dirname [info script]] common.tcl]
load_stage $::env(STAGE_IN)
set_top_rc
check_macros_fixed
set db [ord::get_db]
set block [ord::get_db_block]

# Port buffers
# Every port that switches gets a buffer of the top's own. Inputs land in the spine beside their pins and the
# element controls in the strip under their tile, since those are the only rows between a port and its logic.
buffer_ports -inputs -outputs -buffer_cell BUFx2_ASAP7_75t_L

# Global placement
# The top's cells fill about a sixth of the free rows, and the placer spreads them only until they are under the
# target density. At 0.60 the correlator packed into the upper SRAM row against the spine and the lower row stayed
# empty. At 0.40 it reaches down through the gap between the rows, and lower targets cost its dump paths too much.
global_placement -timing_driven -density 0.40 -pad_left 1 -pad_right 1

# Scan chains
# Chains 0 to 3 run from their inputs on the west edge to their outputs on the east edge. The flops are taken in
# columns 10 um wide from west to east, down one column and up the next, and dealt to the four chains in turn,
# so that every chain crosses the die once in short hops. The ring_clk flops lead chain 0, and a latch that is
# open while ring_clk is low holds their last bit for the first clk flop.
set ring_net [[$block findBTerm ring_clk] getNet]
set core_flops {}
set ring_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} {
    continue
  }
  lassign [$inst getLocation] x y
  if {[clock_source [[$inst findITerm CLK] getNet]] eq $ring_net} {
    lappend ring_flops [list $x $y $inst]
  } else {
    set column [expr {$x / [um 10]}]
    set height [expr {$column % 2 ? $y : -$y}]
    lappend core_flops [list $column $height $inst]
  }
}
set core_flops [lsort -integer -index 0 [lsort -integer -index 1 $core_flops]]
set ring_flops [lsort -integer -index 0 $ring_flops]

set buffer_master [$db findMaster BUFx2_ASAP7_75t_L]
set die [$block getDieArea]
set chain_file [open [file rootname $::env(STAGE_OUT)].chains w]
for {set chain 0} {$chain < 4} {incr chain} {
  # Input buffer beside the west pin
  set port [$block findBTerm "scan_in\[$chain\]"]
  set buffer [odb::dbInst_create $block $buffer_master scan_in_buffer_$chain]
  [$buffer findITerm A] connect [$port getNet]
  set previous [odb::dbNet_create $block scan_chain_$chain]
  [$buffer findITerm Y] connect $previous
  $buffer setLocation [um 1] [[$port getBBox] yMin]
  $buffer setPlacementStatus PLACED

  if {$chain == 0 && [llength $ring_flops]} {
    foreach entry $ring_flops {
      set inst [lindex $entry 2]
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      puts $chain_file "0 [$inst getName]"
    }
    set latch [odb::dbInst_create $block [$db findMaster DLLx1_ASAP7_75t_L] scan_lockup]
    lassign [lindex $ring_flops end] x y
    $latch setLocation $x $y
    $latch setPlacementStatus PLACED
    [$latch findITerm D] connect $previous
    [$latch findITerm CLK] connect $ring_net
    set previous [odb::dbNet_create $block scan_lockup_q]
    [$latch findITerm Q] connect $previous
    puts $chain_file "0 scan_lockup"
  }

  for {set index $chain} {$index < [llength $core_flops]} {incr index 4} {
    set inst [lindex $core_flops $index 2]
    [$inst findITerm SI] connect $previous
    set previous [[$inst findITerm QN] getNet]
    puts $chain_file "$chain [$inst getName]"
  }

  # Output buffer beside the east pin, in place of the tie that the RTL left there
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tie_net [$port getNet]
  if {$tie_net ne "NULL"} {
    $port disconnect
    if {[llength [$tie_net getITerms]] == 1} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
    }
    if {[llength [$tie_net getITerms]] == 0} {
      odb::dbNet_destroy $tie_net
    }
  }
  set buffer [odb::dbInst_create $block $buffer_master scan_out_buffer_$chain]
  [$buffer findITerm A] connect $previous
  set output [odb::dbNet_create $block scan_out_$chain]
  [$buffer findITerm Y] connect $output
  $port connect $output
  $buffer setLocation [expr {[$die xMax] - [um 2]}] [[$port getBBox] yMin]
  $buffer setPlacementStatus PLACED
}
close $chain_file
puts "Scan: [llength $ring_flops] ring_clk flops and [llength $core_flops] clk flops in four chains"

global_connect
write_db $::env(STAGE_OUT)
