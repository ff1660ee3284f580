# Constraints of one mode as a single file, with every source and port budget resolved
set mode $::env(VIEWS_MODE)
set design $::env(DESIGN_NAME)
set stage [lindex [split $::env(VIEWS_STAGE) _] 0]

# Libraries
source $::env(PLATFORM_TCL)
define_corners slow fast
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty -corner slow $library
}
foreach library $::env(FAST_LIB_FILES) {
  read_liberty -corner fast $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]

# Parasitics
# The port budgets count from the registers' mean clock arrival at both corners, so the
# parasitics that the corner runs extracted are read before the constraints.
source [file join [file dirname [info script]] routed.tcl]
set routed [has_wires $block]
if {$routed} {
  foreach corner {slow fast} {
    read_spef -corner $corner $::env(VIEWS_DIR)/${design}_$corner.spef
  }
} else {
  source $::env(LAYER_PARASITICS_FILE)
  estimate_parasitics -placement
}

# Constraints
set ::clock_tree_built [expr {$stage >= 4}]
read_sdc constraints/$mode.sdc
write_sdc -no_timestamp $::env(VIEWS_DIR)/${design}_$mode.sdc
