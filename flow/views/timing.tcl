# Port timing of the block at one corner, for comparison with its timing model

# The same session as the model's: one corner, its SPEF, the model constraints
source [file join [file dirname [info script]] load_corner.tcl]

source [file join [file dirname [info script]] routed.tcl]
set routed [has_wires [ord::get_db_block]]
if {$routed} {
  read_spef -corner $corner $views.spef
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(VIEWS_MODEL_SDC)
if {$routed} {
  read_spef -corner $corner $views.spef
} else {
  estimate_parasitics -placement
}

# Sample inputs of each interface
set inputs {
  phy_rx_data[0] phy_rx_data[255] phy_rx_valid phy_rx_start phy_tx_ready
  fab_tx_data[0] fab_tx_data[255] fab_tx_valid fab_rx_ready
  apb_psel apb_penable apb_paddr[2] apb_pwdata[0] apb_pwdata[15]
}

# Every output, because the wire from an output's driver to its pin decides how well the
# model fits
set outputs [lmap port [all_outputs] {get_full_name $port}]

# Worst path from or to a port for one transition: the capture clock, arrival at the port,
# at the far end and at the pin before it, and slack
proc worst_path {direction transition port delay} {
  set paths [find_timing_paths -${transition}_$direction [get_ports $port] -path_delay $delay \
    -group_path_count 1 -endpoint_path_count 1 -sort_by_slack]
  if {![llength $paths]} {
    return {}
  }
  set path [lindex $paths 0]
  set points [get_property $path points]
  set clock [get_property $path endpoint_clock]
  return [list [get_property $clock name] [get_property $clock period] \
    [get_property [lindex $points 0] arrival] [get_property [lindex $points end] arrival] \
    [get_property [lindex $points end-1] arrival] [get_property $path slack]]
}

# Setup and hold from each input, clock to output at each output, first with the constraints'
# derates and then without them
# The table is written under a name of its own and renamed at the end, so that a session that
# stops early leaves no table behind.
set table $::env(VIEWS_DIR)/work/timing_$corner.csv
set output [open $table.part w]
puts $output "port,check,transition,derates,clock,period_ps,start_ps,end_ps,before_end_ps,slack_ps"
foreach derates {constrained none} {
  if {$derates eq "none"} {
    unset_timing_derate
  }
  foreach port [concat $inputs $outputs] {
    foreach transition {rise fall} {
      if {$port in $inputs} {
        set checks {setup from max hold from min}
      } else {
        set checks {clock_to_output to max}
      }
      foreach {check direction delay} $checks {
        set found [worst_path $direction $transition $port $delay]
        if {[llength $found]} {
          puts $output [join [list $port $check $transition $derates {*}$found] ,]
        } else {
          puts $output [join [list $port $check $transition $derates "" "" "" "" "" ""] ,]
        }
      }
    }
  }
}
close $output
file rename -force $table.part $table
puts "Port timing at $corner: [llength $inputs] inputs and [llength $outputs] outputs"
