# Detailed route of the ECO on the routed block, then fill
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_repair.odb 5_eco_repair.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]

proc read_names {file_name} {
  set in [open $file_name]
  set names [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $names {}]
}

set to_route {}
foreach name [read_names $::env(RESULTS_DIR)/eco_route_nets.txt] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    error "ECO route: no net $name"
  }
  dict set to_route $name $net
}
set changed_count [dict size $to_route]

# Pins that stopped an earlier attempt, with the nets of the cells around them
# A pin that the new cells or wires close off stops the router (DRT-1231), on a net that the
# ECO did not touch. The next attempt, in a fresh session, takes up the wires of every cell
# within a micron of each pin written down so far.
set margin [expr {round(1.0 * [$block getDbUnitsPerMicron])}]
set blocked_file $::env(RESULTS_DIR)/eco_blocked_pins.txt
if {[file exists $blocked_file]} {
  foreach pin_name [read_names $blocked_file] {
    set inst [$block findInst [file dirname $pin_name]]
    if {$inst eq "NULL"} {
      error "ECO route: no instance behind $pin_name"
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
          dict set to_route [$net getName] $net
        }
      }
    }
    puts "ECO route: nets around $pin_name taken up as well"
  }
}

# Global route
# The block is routed globally again, so that the patch's nets find room around the wires that
# stay. The detailed router takes every net that keeps its wires as it stands.
set taken 0
dict for {name net} $to_route {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
    incr taken
  }
}
puts "ECO route: [dict size $to_route] nets to route ($changed_count changed by the patch), wires of $taken taken up"
source $::env(FASTROUTE_TCL)
source flow/grt_pre.tcl
# The global router sees the patch's nets but not the wires that stay, so its overflow is only
# a hint here: it stops after a few rounds and leaves the rest to the detailed router.
global_route -congestion_report_file $::env(REPORTS_DIR)/5_eco_congestion.rpt -congestion_iterations 10 \
  -allow_congestion -verbose

# Detailed route
# Nets that keep their wires are left alone in the router's first three passes; later passes
# mend markers and may reroute the nets beside them.
set route_args [list -output_drc $::env(REPORTS_DIR)/5_eco_route_drc.rpt -output_maze $::env(RESULTS_DIR)/maze.log \
  -drc_report_iter_step 5 -verbose 1]
if {[env_var_exists_and_non_empty OR_SEED]} {
  lappend route_args -or_seed $::env(OR_SEED)
}
set start [clock seconds]
if {[catch {detailed_route {*}$route_args} message]} {
  set pin_name ""
  set log [open [file join $::env(LOG_DIR) eco_route.log]]
  foreach line [split [read $log] \n] {
    regexp {DRT-1231\] Pin (\S+) does not have access point} $line -> pin_name
  }
  close $log
  if {$pin_name ne ""} {
    set blocked [open $blocked_file a]
    puts $blocked $pin_name
    close $blocked
    puts "ECO route: $pin_name has no access point; written to $blocked_file for the next attempt"
  }
  error $message
}
puts "ECO route: detailed route in [expr {[clock seconds] - $start}] s"
check_antennas -report_file $::env(REPORTS_DIR)/5_eco_antennas.log
if {![design_is_routed]} {
  error "ECO route: nets left unrouted"
}

# Fill and supplies
filler_placement $::env(FILL_CELLS)
global_connect
check_placement

# Threshold voltages on the routed timing follow in eco/post_route.tcl
orfs_write_db $::env(RESULTS_DIR)/5_eco_route.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_route.sdc
