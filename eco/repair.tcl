# Repair of the placed patch before its route
# The patch comes from the synthesis netlist, which has no buffering: the logic stage hangs
# hundreds of new gates on a few enables. Slew, capacitance and timing are repaired here on the
# patch's own cells and nets only, every other cell and net of the routed block being
# dont_touch, so that no wire of the block changes for the repair.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_place.odb 5_eco_place.sdc
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

proc read_names {file_name} {
  set in [open $file_name]
  set names [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $names {}]
}

set patch_cells {}
foreach name [read_names $::env(RESULTS_DIR)/eco_cells.txt] {
  dict set patch_cells $name 1
}
set patch_nets {}
foreach name [read_names $::env(RESULTS_DIR)/eco_nets.txt] {
  dict set patch_nets $name 1
}

# Placement estimates for every net; the block's routed nets keep their wires in any case.
estimate_parasitics -placement
puts "Before the repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators

# Cells as they stand
set before {}
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}
# Cells of the block on the patch's nets stay free, since the resizer cannot buffer a net with
# a dont_touch load (RSZ-3006). Any of them that it resizes is set back below.
set held_cells {}
foreach inst [$block getInsts] {
  if {[dict exists $patch_cells [$inst getName]] || [$inst isDoNotTouch] || [[$inst getMaster] isBlock]} continue
  set on_patch 0
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [dict exists $patch_nets [$net getName]]} {
      set on_patch 1
      break
    }
  }
  if {!$on_patch} {
    $inst setDoNotTouch 1
    lappend held_cells $inst
  }
}
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO repair: [llength $held_cells] cells and [llength $held_nets] nets of the routed block held"

# Repair, with the flow's margins
# The spares are dont_touch already and stay as they are.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach inst $held_cells {
  $inst setDoNotTouch 0
}
foreach net $held_nets {
  $net setDoNotTouch 0
}
set restored 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $patch_cells $name]} continue
  set master_name [lindex [dict get $before $name] 0]
  if {$master_name ne [[$inst getMaster] getName]} {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr restored
  }
}
puts "ECO repair: $restored cells of the routed block resized by the repair and set back"
estimate_parasitics -placement
puts "After the repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators

# New and resized cells into free sites, the routed block locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && ![dict exists $patch_cells $name]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED"} {
    $inst setPlacementStatus PLACED
  }
}
check_placement -verbose
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $patch_cells $name]} continue
  if {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
    puts "ECO repair: $name of the routed block moved"
  }
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    incr resized
    puts "ECO repair: $name of the routed block resized"
  }
}
puts "ECO repair: [llength $changed] cells new or resized, $moved cells of the routed block moved, $resized resized"
if {$moved || $resized} {
  error "ECO repair: cells of the routed block changed"
}

# Cells and nets of the patch after the repair
set out [open $::env(RESULTS_DIR)/eco_route_cells.txt w]
foreach name [dict keys $patch_cells] {
  if {[$block findInst $name] ne "NULL"} {
    puts $out $name
  }
}
foreach inst $changed {
  if {![dict exists $patch_cells [$inst getName]]} {
    puts $out [$inst getName]
  }
}
close $out
set nets {}
foreach name [dict keys $patch_nets] {
  if {[$block findNet $name] ne "NULL"} {
    dict set nets $name 1
  }
}
foreach inst $changed {
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set out [open $::env(RESULTS_DIR)/eco_route_nets.txt w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out
puts "ECO repair: [dict size $nets] nets to route"

orfs_write_db $::env(RESULTS_DIR)/5_eco_repair.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_repair.sdc
