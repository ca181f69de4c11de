# ECO steps on a routed database, shared by the tile and the top

# Extracted parasitics of both corners
# The SDC is read again over them, and the parasitics once more after it, since its set_load is timed wrongly
# until they are. Repair then keeps the extracted parasitics and estimates only the nets that it changes.
proc eco_read_extracted {} {
  read_spef -corner slow $::env(SLOW_SPEF)
  read_spef -corner fast $::env(FAST_SPEF)
}

proc eco_time_extracted {} {
  eco_read_extracted
  read_constraints $::env(STAGE_SDC)
  set_propagated_clock [all_clocks]
  eco_read_extracted
}

proc eco_net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  return [lsort $pins]
}

# Cells and connections before the ECO
proc eco_snapshot {} {
  global eco_cells eco_pins
  set block [ord::get_db_block]
  set eco_cells {}
  foreach inst [$block getInsts] {
    dict set eco_cells [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation]]
  }
  set eco_pins {}
  foreach net [$block getNets] {
    if {[$net getSigType] ni {POWER GROUND}} {
      dict set eco_pins [$net getName] [eco_net_pins $net]
    }
  }
}

# Legal placement of new and resized cells
# Every other cell is locked while the placer runs, so that the routed wires around it stay valid.
proc eco_place_new_cells {} {
  global eco_cells
  set locked {}
  foreach inst [[ord::get_db_block] getInsts] {
    set name [$inst getName]
    if {[dict exists $eco_cells $name]
        && [lindex [dict get $eco_cells $name] 0] eq [[$inst getMaster] getName]
        && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  detailed_placement
  foreach inst $locked {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
}

# Nets to reroute
# A net is rerouted when a pin was added or removed, or when one of its cells changed size or place.
proc eco_touched_nets {} {
  global eco_cells eco_pins
  set touched {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      continue
    }
    set name [$net getName]
    set changed [expr {![dict exists $eco_pins $name] || [dict get $eco_pins $name] ne [eco_net_pins $net]}]
    if {!$changed} {
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        set state [list [[$inst getMaster] getName] [$inst getLocation]]
        if {![dict exists $eco_cells [$inst getName]] || [dict get $eco_cells [$inst getName]] ne $state} {
          set changed 1
          break
        }
      }
    }
    if {$changed} {
      lappend touched $net
    }
  }
  return $touched
}

proc eco_destroy_wires {nets} {
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
}

# Filler and decap, ahead of the reroute as in the routing stage
proc eco_fill {} {
  set fill_masters {}
  foreach flavour {R L SL} {
    foreach size {10 6 4 2 1} {
      lappend fill_masters DECAPx${size}_ASAP7_75t_$flavour
    }
    lappend fill_masters FILLER_ASAP7_75t_$flavour FILLERxp5_ASAP7_75t_$flavour
  }
  filler_placement $fill_masters
  check_placement -verbose
  global_connect
}

# The pin named by the router's DRT-1231, read from a route session's log
proc eco_pin_without_access {log} {
  if {![file exists $log]} {
    return ""
  }
  set channel [open $log]
  set text [read $channel]
  close $channel
  set found [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
  if {[llength $found] == 0} {
    return ""
  }
  return [lindex $found end]
}

# Reroute of the touched nets, and the stage's database
# The incremental global route ends here and its database is written; the detailed route then runs in a session of
# its own (eco_route.tcl), which checks antennas and writes STAGE_OUT. The router can stop with DRT-1231 on a pin
# that it finds without an access point, on a net that the ECO did not touch (run 33). Routing again in the same
# session then kept the stopped attempt's routes: the top's violations stayed at 1,144 from the fourth pass on. So
# each attempt starts from the written database in a new session, with the wires of every net named so far
# destroyed, at most three times.
proc eco_reroute {reports threads} {
  set block [ord::get_db_block]
  set_routing_layers -signal $::env(MIN_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER) \
    -clock $::env(MIN_CLK_ROUTING_LAYER)-$::env(MAX_ROUTING_LAYER)
  global_route -end_incremental
  write_db $reports.reroute_in.odb
  set nets_file $reports.reroute_nets.txt
  set nets {}
  for {set attempt 1} {1} {incr attempt} {
    set channel [open $nets_file w]
    foreach name $nets {
      puts $channel $name
    }
    close $channel
    set log $reports.route$attempt.log
    puts "ECO: detailed route, attempt $attempt, log in $log"
    set ::env(REROUTE_IN) $reports.reroute_in.odb
    set ::env(REROUTE_NETS) $nets_file
    set ::env(REROUTE_REPORTS) $reports
    if {![catch {exec openroad -no_init -no_splash -exit -threads $threads \
                   [file join $::env(FLOW_COMMON) eco_route.tcl] >& $log}]} {
      break
    }
    set pin_name [eco_pin_without_access $log]
    if {$attempt >= 3 || $pin_name eq ""} {
      error "the ECO's detailed route failed, see $log"
    }
    # The log writes the name with its brackets escaped, as the database may or may not hold it
    set slash [string last / $pin_name]
    set inst_name [string range $pin_name 0 [expr {$slash - 1}]]
    set inst [$block findInst $inst_name]
    if {$inst eq "NULL"} {
      set inst [$block findInst [string map {\\ {}} $inst_name]]
    }
    if {$inst eq "NULL"} {
      error "DRT-1231 names $pin_name, which is not in the database"
    }
    set net [[$inst findITerm [string range $pin_name [expr {$slash + 1}] end]] getNet]
    puts "ECO: $pin_name has no access point, its net [$net getName] is routed again"
    lappend nets [$net getName]
  }
  puts "ECO: detailed route done in attempt $attempt"
}
