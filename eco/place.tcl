# Placement of the ECO's new cells and of the spares
source $::env(SCRIPTS_DIR)/load.tcl
# The logic stage keeps the routed block's constraints (5_eco_in.sdc).
load_design 5_eco_logic.odb [expr {[file exists $::env(RESULTS_DIR)/5_eco_logic.sdc] ? "5_eco_logic.sdc" : "5_eco_in.sdc"}]
set block [ord::get_db_block]
set_propagated_clock [all_clocks]
if {[env_var_exists_and_non_empty DONT_USE_CELLS]} {
  set_dont_use $::env(DONT_USE_CELLS)
}

# New cells and changed nets
# Found against the routed block that the logic stage started from (ECO_START), together with
# the logic stage's own lists where it wrote them. A net with two pins or more and no wire is
# taken as changed too.
proc read_names {file_name} {
  if {![file exists $file_name]} {
    return {}
  }
  set in [open $file_name]
  set names [split [string trim [read $in]] \n]
  close $in
  return [lsearch -all -inline -not -exact $names {}]
}

proc net_pins {net} {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]
  }
  foreach bterm [$net getBTerms] {
    lappend pins [$bterm getName]
  }
  return [lsort $pins]
}

set new_names {}
set changed {}
foreach name [read_names $::env(RESULTS_DIR)/5_eco_logic_cells.txt] {
  dict set new_names $name 1
}
foreach name [read_names $::env(RESULTS_DIR)/5_eco_logic_nets.txt] {
  dict set changed $name 1
}
set removed 0
set start_pins {}
if {[env_var_exists_and_non_empty ECO_START]} {
  set start_db [odb::dbDatabase_create]
  odb::read_db $start_db $::env(ECO_START)
  set start_block [[$start_db getChip] getBlock]
  foreach inst [$block getInsts] {
    if {[$start_block findInst [$inst getName]] eq "NULL"} {
      dict set new_names [$inst getName] 1
    }
  }
  foreach inst [$start_block getInsts] {
    if {[$block findInst [$inst getName]] eq "NULL" && [[$inst getMaster] getType] ne "CORE_SPACER"} {
      incr removed
    }
  }
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    set start_net [$start_block findNet [$net getName]]
    if {$start_net eq "NULL"} {
      dict set changed [$net getName] 1
    } elseif {[net_pins $start_net] ne [net_pins $net]} {
      dict set changed [$net getName] 1
      dict set start_pins [$net getName] [net_pins $start_net]
    }
  }
  odb::dbDatabase_destroy $start_db
}
foreach net [$block getNets] {
  if {![$net isSpecial] && [$net getWire] eq "NULL" && [llength [net_pins $net]] > 1} {
    dict set changed [$net getName] 1
  }
}
set new_cells {}
foreach name [dict keys $new_names] {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    error "ECO place: no instance $name"
  }
  lappend new_cells $inst
}
set changed_nets {}
foreach name [dict keys $changed] {
  if {[$block findNet $name] ne "NULL"} {
    lappend changed_nets $name
  }
}
puts "ECO place: [llength $new_cells] new cells, $removed removed, [llength $changed_nets] changed nets"

# Cells of the routed block, fill aside
remove_fillers
set before {}
foreach inst [$block getInsts] {
  if {![dict exists $new_names [$inst getName]]} {
    dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getPlacementStatus]]
  }
}

# Start points
# A new cell that the logic stage left unplaced starts at the mean of the placed pins on its
# nets. Cells whose nets reach only other new cells take a second round, from the first round's
# places. The logic stage's own seeds stand.
foreach round {1 2} {
  foreach inst $new_cells {
    if {[$inst getPlacementStatus] ne "NONE"} continue
    set xs {}
    set ys {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND CLOCK}} continue
      foreach other [$net getITerms] {
        set other_inst [$other getInst]
        if {$other_inst eq $inst || [$other_inst getPlacementStatus] eq "NONE"} continue
        lassign [$other_inst getLocation] x y
        lappend xs $x
        lappend ys $y
      }
      foreach bterm [$net getBTerms] {
        set box [$bterm getBBox]
        lappend xs [$box xMin]
        lappend ys [$box yMin]
      }
    }
    if {[llength $xs]} {
      $inst setLocation [expr {round([tcl::mathop::+ {*}$xs] / double([llength $xs]))}] \
        [expr {round([tcl::mathop::+ {*}$ys] / double([llength $ys]))}]
      $inst setPlacementStatus PLACED
    }
  }
}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    error "ECO place: [$inst getName] has no placed neighbour"
  }
}

# Legalisation with the routed block locked
proc lock_block {names status} {
  set block [ord::get_db_block]
  foreach name $names {
    set inst [$block findInst $name]
    if {[$inst getPlacementStatus] eq [lindex {PLACED LOCKED} [expr {$status eq "PLACED"}]]} {
      $inst setPlacementStatus $status
    }
  }
}
# The start points only seed a global placement of the new cells among the locked block. Left
# at the seeds, the read tree's 4,000 gates spread over the receive side with 178 mm of
# half-perimeter wire on the patch's nets (k2-rc-route3); placed globally at a target density
# of 0.5 they need 81 mm, and the lower density leaves room for their pins and wires.
lock_block [dict keys $before] LOCKED
global_placement -skip_initial_place -density 0.5
detailed_placement
lock_block [dict keys $before] PLACED
set dbu [$block getDbUnitsPerMicron]
foreach inst $new_cells {
  lassign [$inst getLocation] x y
  puts [format "ECO place: %-40s %-24s (%.3f, %.3f)" [$inst getName] [[$inst getMaster] getName] \
    [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}

# Clock pins of new cells on the nearest leaf of their tree
# A new register or clock gate that the logic stage joined to a net of the clock tree moves to
# the nearest register leaf with room for it in the same branch (below the same clock gate or
# root), so that the tree's buffers, wires and other sinks stay as they are and no leaf grows
# past its limit. A new clock gate stays where the logic stage joined it.
set leaf_limit [expr {[info exists ::env(ECO_LEAF_SINKS)] ? $::env(ECO_LEAF_SINKS) : 26}]
proc clock_leaves {net} {
  set leaves {}
  set queue [list $net]
  set seen {}
  while {[llength $queue]} {
    set queue [lassign $queue current]
    if {[dict exists $seen [$current getName]]} continue
    dict set seen [$current getName] 1
    set sinks 0
    foreach iterm [$current getITerms] {
      if {[[$iterm getMTerm] getIoType] ne "INPUT"} continue
      set master [[$iterm getInst] getMaster]
      if {[string match BUF* [$master getName]]} {
        set output [[$iterm getInst] findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend queue [$output getNet]
        }
      } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]]} {
        incr sinks
      }
    }
    if {$sinks} {
      lappend leaves [list $current $sinks]
    }
  }
  return $leaves
}
set new_set {}
foreach inst $new_cells {
  dict set new_set $inst 1
}
foreach inst $new_cells {
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net eq "NULL" || [[$iterm getMTerm] getSigType] ne "CLOCK" || [[$iterm getMTerm] getIoType] ne "INPUT"} continue
    set driver ""
    foreach other [$net getITerms] {
      if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
        set driver [$other getInst]
      }
    }
    if {$driver ne "" && [dict exists $new_set $driver]} continue
    set domain $net
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]]} {
      set domain [[$driver findITerm A] getNet]
      set driver ""
      foreach other [$domain getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          set driver [$other getInst]
        }
      }
    }
    lassign [$inst getLocation] x y
    set best {}
    foreach leaf [clock_leaves $domain] {
      lassign $leaf leaf_net sinks
      if {$leaf_net eq $net ? $sinks > $leaf_limit : $sinks >= $leaf_limit} continue
      foreach other [$leaf_net getITerms] {
        if {[[$other getMTerm] getIoType] eq "OUTPUT"} {
          lassign [[$other getInst] getLocation] leaf_x leaf_y
          set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
          if {![llength $best] || $distance < [lindex $best 0]} {
            set best [list $distance $leaf_net]
          }
        }
      }
    }
    if {![llength $best] || [lindex $best 1] eq $net} continue
    set leaf_net [lindex $best 1]
    $iterm disconnect
    $iterm connect $leaf_net
    dict set changed [$net getName] 1
    dict set changed [$leaf_net getName] 1
    puts "ECO place: [$inst getName]/[[$iterm getMTerm] getName] from [$net getName] to leaf [$leaf_net getName]"
  }
}
set changed_nets {}
foreach name [dict keys $changed] {
  set net [$block findNet $name]
  if {$net eq "NULL"} continue
  if {[dict exists $start_pins $name] && [dict get $start_pins $name] eq [net_pins $net]} continue
  lappend changed_nets $name
}

# Spares
source [file normalize eco/spares.tcl]

check_placement -verbose

# Changes against the routed block
set moved 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name]} continue
  lassign [dict get $before $name] master x y
  if {[[$inst getMaster] getName] ne $master} {
    incr resized
  }
  if {[list $x $y] ne [$inst getLocation]} {
    incr moved
    puts "ECO place: $name moved"
  }
}
set added [expr {[llength [$block getInsts]] - [dict size $before]}]
puts "ECO place: $added cells added, $resized resized, $moved moved"
if {$moved} {
  error "ECO place: $moved cells of the routed block moved"
}

# Nets to route: the changed ones and every net of a new cell
set nets {}
foreach name $changed_nets {
  dict set nets $name 1
}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[dict exists $before $name] && [lindex [dict get $before $name] 0] eq [[$inst getMaster] getName]} continue
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set nets [$net getName] 1
    }
  }
}
set out [open $::env(RESULTS_DIR)/eco_cells.txt w]
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [lindex [dict get $before $name] 0] ne [[$inst getMaster] getName]} {
    puts $out $name
  }
}
close $out
set out [open $::env(RESULTS_DIR)/eco_nets.txt w]
puts $out [join [lsort [dict keys $nets]] \n]
close $out
puts "ECO place: [dict size $nets] nets to route"

orfs_write_db $::env(RESULTS_DIR)/5_eco_place.odb
orfs_write_sdc $::env(RESULTS_DIR)/5_eco_place.sdc
