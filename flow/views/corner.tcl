# Parasitics and timing model of the block at one corner

# One corner a session, because with several loaded the fast model takes the slow
# clock-to-output.
source [file join [file dirname [info script]] load_corner.tcl]
set block [ord::get_db_block]

# Parasitics
# The kit has one set of extraction rules, so every corner gets the same RC.
source [file join [file dirname [info script]] routed.tcl]
set routed [has_wires $block]
if {$routed} {
  define_process_corner -ext_model_index 0 $corner
  extract_parasitics -ext_model_file $::env(RCX_RULES)
  write_spef $views.spef
  read_spef -corner $corner $views.spef
  puts "SPEF $corner: extracted with $::env(RCX_RULES), the same RC as the other corners"
} else {
  puts "SPEF $corner: not written, $::env(VIEWS_STAGE) has no detailed routing"
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Constraints
# The port budgets need the clock arrivals, so the parasitics come first. OpenSTA then times
# the loads that the constraints set wrongly until the parasitics are read again.
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc $::env(VIEWS_MODEL_SDC)
if {$routed} {
  read_spef -corner $corner $views.spef
} else {
  estimate_parasitics -placement
}

# Timing model
write_timing_model -scene $corner -library_name ${design}_$corner -cell_name $design $views.lib
