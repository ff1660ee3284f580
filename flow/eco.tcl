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
# The margins cover the difference between this extraction and sign-off's, which sets its own
# via resistances.
remove_fillers
global_route -start_incremental
repair_design -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 10 -repair_tns 100
repair_timing -hold -hold_margin 5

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
# A pin that the new cells or wires have closed off stops the router (DRT-1231), on a net the
# ECO did not touch. Access points are computed afresh first. If the router still stops, the
# pin's name is read from this run's log, the wires of its net and of the cells around it are
# taken up, and the route is run again.
pin_access
proc nets_around {block inst margin} {
  set box [$inst getBBox]
  set x0 [expr {[$box xMin] - $margin}]
  set y0 [expr {[$box yMin] - $margin}]
  set x1 [expr {[$box xMax] + $margin}]
  set y1 [expr {[$box yMax] + $margin}]
  set found {}
  foreach other [$block getInsts] {
    set other_box [$other getBBox]
    if {[$other_box xMax] <= $x0 || [$other_box xMin] >= $x1 || [$other_box yMax] <= $y0 || [$other_box yMin] >= $y1} {
      continue
    }
    foreach iterm [$other getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        dict set found [$net getName] $net
      }
    }
  }
  return $found
}
set log_file [file join $::env(LOG_DIR) eco.log]
for {set attempt 1} {1} {incr attempt} {
  if {![catch {detailed_route {*}$route_args} message]} break
  set pin_name ""
  if {[file exists $log_file]} {
    set log [open $log_file]
    foreach line [split [read $log] \n] {
      regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
    }
    close $log
  }
  if {$attempt >= 4 || $pin_name eq ""} {
    error $message
  }
  set inst_name [file dirname $pin_name]
  set inst [$block findInst $inst_name]
  if {$inst eq "NULL"} {
    error "ECO: no instance $inst_name behind $pin_name"
  }
  global_route -start_incremental
  set taken 0
  dict for {name net} [nets_around $block $inst $margin] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
      incr taken
    }
  }
  global_route -end_incremental
  puts "ECO: $pin_name has no access point, wires of $taken nets around it taken up"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
