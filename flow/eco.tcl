# ECO on the routed block: slew and setup repair on extracted parasitics
# Sign-off of the routed block found a few slews over the Liberty limit on long scan and data
# nets, and one setup miss of a few ps, all with wires the flow had only estimated. The repair
# here reads the extraction of the routed block, changes only the cells it must, and reroutes
# only the nets of those cells.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# Extracted parasitics at both corners
read_spef -corner slow $::env(ECO_SPEF)
read_spef -corner fast $::env(ECO_SPEF)
puts "Before the ECO"
report_worst_slack -max -digits 4
report_worst_slack -min -digits 4
report_check_types -max_slew -max_capacitance -violators

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Repair
# Setup keeps a margin for the difference between this extraction and sign-off's, which sets
# its own via resistances. Hold keeps 3 ps: in k2-signoff4 this repair took the fast corner
# from -0.74 ps to 0 with one buffer, and sign-off then read +0.54 ps, too close to call.
# Slew and capacitance are repaired to their limits only, since every repaired cell costs a
# reroute whose first passes cover the whole block.
remove_fillers
global_route -start_incremental
repair_design
# Pin swaps, clones and removed buffers change nets on cells that stay as they are, which the
# reroute below would not find, so repair only resizes and adds cells.
repair_timing -setup -setup_margin 15 -repair_tns 100 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin 3 -skip_pin_swap -skip_gate_cloning -skip_buffer_removal

# Only new and resized cells move in legalization
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  } else {
    lappend changed $inst
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
puts "ECO: [llength $changed] cells new or resized"

# With nothing changed the routed block stands as it is, since any detailed route reruns
# the router's first passes over the whole block.
if {![llength $changed]} {
  global_route -end_incremental
  puts "ECO: nothing to reroute"
} else {
  # Nets to reroute
  # The nets of the changed cells, and those of every cell within a micron of them, whose pins
  # the new cells and wires can close off.
  set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
  set boxes {}
  foreach inst $changed {
    set box [$inst getBBox]
    lappend boxes [list [expr {[$box xMin] - $margin}] [expr {[$box yMin] - $margin}] \
      [expr {[$box xMax] + $margin}] [expr {[$box yMax] + $margin}]]
  }
  set neighbours {}
  foreach inst [$block getInsts] {
    set box [$inst getBBox]
    foreach area $boxes {
      lassign $area x0 y0 x1 y1
      if {[$box xMax] > $x0 && [$box xMin] < $x1 && [$box yMax] > $y0 && [$box yMin] < $y1} {
        lappend neighbours $inst
        break
      }
    }
  }
  set nets {}
  foreach inst [concat $changed $neighbours] {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      dict set nets [$net getName] $net
    }
  }
  # Pins that stopped an earlier attempt, with the nets of the cells around them
  set blocked_file $::env(RESULTS_DIR)/eco_blocked_pins.txt
  if {[file exists $blocked_file]} {
    set blocked [open $blocked_file]
    foreach pin_name [split [string trim [read $blocked]] \n] {
      set inst [$block findInst [file dirname $pin_name]]
      if {$inst eq "NULL"} {
        error "ECO: no instance behind $pin_name"
      }
      set box [$inst getBBox]
      foreach other [$block getInsts] {
        set other_box [$other getBBox]
        if {[$other_box xMax] <= [$box xMin] - $margin || [$other_box xMin] >= [$box xMax] + $margin ||
            [$other_box yMax] <= [$box yMin] - $margin || [$other_box yMin] >= [$box yMax] + $margin} {
          continue
        }
        foreach iterm [$other getITerms] {
          set net [$iterm getNet]
          if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
            dict set nets [$net getName] $net
          }
        }
      }
      puts "ECO: nets around $pin_name taken up as well"
    }
    close $blocked
  }

  set destroyed 0
  dict for {name net} $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
      incr destroyed
    }
  }
  puts "ECO: wires of $destroyed nets taken up"
  global_route -end_incremental

  # Detailed route of the changed nets, with the flow's settings
  set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
    -drc_report_iter_step 5 -verbose 1]
  if {[env_var_exists_and_non_empty OR_SEED]} {
    lappend route_args -or_seed $::env(OR_SEED)
  }

  # A pin that the new cells or wires have closed off stops the router (DRT-1231), on a net that
  # the ECO did not touch. A second detailed_route in the same session then routes the whole
  # block again, so the pin is written down and the stage ends. The next attempt, in a fresh
  # session, takes up the wires around every pin written down so far before it routes.
  if {[catch {detailed_route {*}$route_args} message]} {
    set pin_name ""
    set log [open [file join $::env(LOG_DIR) eco.log]]
    foreach line [split [read $log] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $log
    if {$pin_name ne ""} {
      set blocked [open $blocked_file a]
      puts $blocked $pin_name
      close $blocked
      puts "ECO: $pin_name has no access point; written to $blocked_file for the next attempt"
    }
    error $message
  }
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
