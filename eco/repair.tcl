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
# Clock leaves of the new registers (new buffers are placed with the patch below)
source flow/clock_nets.tcl
source eco/clock_leaves.tcl
# Trees in place of slew chains on the patch's nets of many loads
source eco/fanout_trees.tcl
# The new cells and nets need estimates of their own
estimate_parasitics -placement

# The block's cells stay free, since the resizer cannot buffer a net with a dont_touch load
# (RSZ-3006), and a threshold-voltage swap of a block cell on a patch path keeps its footprint,
# pins and wires. Any other resize of a block cell is set back below.
set held_nets {}
foreach net [$block getNets] {
  if {![dict exists $patch_nets [$net getName]] && ![$net isDoNotTouch] && ![$net isSpecial]} {
    $net setDoNotTouch 1
    lappend held_nets $net
  }
}
puts "ECO repair: [llength $held_nets] nets of the routed block held"

# Repair, with the flow's margins
# The spares are dont_touch already and stay as they are.
repair_design -slew_margin $::env(SLEW_MARGIN) -cap_margin $::env(CAP_MARGIN)
repair_timing -setup -setup_margin $::env(SETUP_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
# A cell of the block keeps a new size only where it fits at its own place: a threshold-voltage
# swap always does, a larger cell where the sites it grows into are free. Such a cell keeps
# its origin, and its nets are routed again. Any other resize of a block cell is set back.
set grown {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $patch_cells $name]} continue
  if {[lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    lappend grown $inst
  }
}
set core [$block getCoreArea]
set boxes {}
foreach inst $grown {
  set box [$inst getBBox]
  lappend boxes [list $inst [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
}
set clash {}
foreach other [$block getInsts] {
  set box [$other getBBox]
  foreach entry $boxes {
    lassign $entry inst x0 y0 x1 y1
    if {$other ne $inst && [$box xMin] < $x1 && [$box xMax] > $x0 && [$box yMin] < $y1 && [$box yMax] > $y0} {
      dict set clash [$inst getName] 1
    }
  }
}
set swapped 0
set kept {}
set restored 0
foreach entry $boxes {
  lassign $entry inst x0 y0 x1 y1
  set name [$inst getName]
  set master_name [lindex [dict get $before $name] 0]
  set now [[$inst getMaster] getName]
  set inside [expr {$x0 >= [$core xMin] && $x1 <= [$core xMax] && $y0 >= [$core yMin] && $y1 <= [$core yMax]}]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $master_name {}] eq [regsub {_ASAP7_75t_[A-Z]+$} $now {}]} {
    incr swapped
    puts "ECO repair: $name of the routed block from $master_name to $now"
  } elseif {$inside && ![dict exists $clash $name]} {
    lappend kept $inst
    puts "ECO repair: $name of the routed block from $master_name to $now in its place"
  } else {
    $inst swapMaster [[ord::get_db] findMaster $master_name]
    incr restored
  }
}
puts "ECO repair: [llength $grown] cells of the routed block resized, $swapped of them in threshold voltage, [llength $kept] in size in their place, $restored set back"

# Threshold voltage on the paths that the set-back sizes leave short
# Each round takes every path under the margin and moves its regular and low-threshold data
# gates, of the block or of the patch, to the super-low threshold of the same footprint.
estimate_parasitics -placement
set vt_swaps 0
for {set round 1} {$round <= 20} {incr round} {
  set swaps 0
  foreach path_end [find_timing_paths -path_delay max -group_path_count 200 -endpoint_path_count 1 \
      -slack_max $::env(SETUP_SLACK_MARGIN)] {
    foreach pin [[$path_end path] pins] {
      set sta_inst [$pin instance]
      if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
      set inst [sta::sta_to_db_inst $sta_inst]
      if {$inst eq "NULL" || [$inst isDoNotTouch]} continue
      set master [$inst getMaster]
      if {[$master isSequential] || [$master isBlock]} continue
      # The clock network is part of a path but frozen with the 1.0 tree.
      set on_clock 0
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
          set on_clock 1
        }
      }
      if {$on_clock} continue
      set name [$master getName]
      if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} continue
      set target [[ord::get_db] findMaster $faster]
      if {$target eq "NULL"} continue
      $inst swapMaster $target
      incr swaps
    }
  }
  incr vt_swaps $swaps
  if {!$swaps} break
}
puts "ECO repair: $vt_swaps gates moved to the super-low threshold on paths under the margin"
estimate_parasitics -placement
repair_timing -hold -hold_margin $::env(HOLD_SLACK_MARGIN) -skip_pin_swap -skip_gate_cloning -skip_buffer_removal
foreach net $held_nets {
  $net setDoNotTouch 0
}
estimate_parasitics -placement
puts "After the repair"
report_worst_slack -max -digits 2
report_worst_slack -min -digits 2
report_check_types -max_slew -max_capacitance -violators

# New and resized cells into free sites, the routed block locked
set changed {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  set patch [expr {![dict exists $before $name] || [dict exists $patch_cells $name]}]
  if {![dict exists $before $name] || ($patch && [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName])} {
    lappend changed $inst
  } elseif {[$inst getPlacementStatus] eq "PLACED" && !$patch} {
    $inst setPlacementStatus LOCKED
  }
  if {$inst in $kept} {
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
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [dict exists $patch_cells $name]} continue
  if {[lrange [dict get $before $name] 1 2] ne [$inst getLocation]} {
    incr moved
    puts "ECO repair: $name of the routed block moved"
  }
  set master_name [lindex [dict get $before $name] 0]
  set now [[$inst getMaster] getName]
  if {[regsub {_ASAP7_75t_[A-Z]+$} $master_name {}] ne [regsub {_ASAP7_75t_[A-Z]+$} $now {}]} {
    incr resized
  }
}
puts "ECO repair: [llength $changed] cells new or resized, $moved cells of the routed block moved, $resized resized in their place"
if {$moved || $resized != [llength $kept]} {
  error "ECO repair: cells of the routed block moved or resized without room"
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
foreach name [dict keys $clock_leaf_nets] {
  dict set nets $name 1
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
