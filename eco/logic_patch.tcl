# Logic patch of the release 1.1 read check on the 1.0 database
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_in.odb 5_eco_in.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set start_time [clock seconds]

proc transparent {inst} {
  return [regexp {^(BUF|HB)} [[$inst getMaster] getName]]
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Nets that carry the signal of a net: the net and everything behind buffers on it
proc tree {net} {
  set found [list $net]
  set pending [list $net]
  while {[llength $pending]} {
    set current [lindex $pending end]
    set pending [lrange $pending 0 end-1]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {![transparent $inst]} continue
      foreach output [$inst getITerms] {
        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
          lappend found [$output getNet]
          lappend pending [$output getNet]
        }
      }
    }
  }
  return $found
}

# A net with a sink that is not a buffer, for clock pins
proc feeds_sinks {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && ![transparent [$iterm getInst]]} {
      return 1
    }
  }
  return 0
}

proc distance {net point} {
  lassign $point x y
  set best ""
  foreach iterm [$net getITerms] {
    lassign [center [$iterm getInst]] px py
    set d [expr {abs($px - $x) + abs($py - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  foreach bterm [$net getBTerms] {
    set box [$bterm getBBox]
    set d [expr {abs(([$box xMin] + [$box xMax]) / 2 - $x) + abs(([$box yMin] + [$box yMax]) / 2 - $y)}]
    if {$best eq "" || $d < $best} {
      set best $d
    }
  }
  if {$best eq ""} {
    return 1e18
  }
  return $best
}

# Cells whose outputs reach nothing
proc sweepable {inst} {
  set master [$inst getMaster]
  if {[$master isBlock] || [$inst isDoNotTouch]} {
    return 0
  }
  if {[regexp {^(SDF|DFF)} [$master getName]]} {
    return 0
  }
  set outputs 0
  foreach iterm [$inst getITerms] {
    if {![$iterm isOutputSignal]} continue
    incr outputs
    set net [$iterm getNet]
    if {$net eq "NULL"} continue
    if {[llength [$net getBTerms]]} {
      return 0
    }
    foreach other [$net getITerms] {
      if {[$other isInputSignal]} {
        return 0
      }
    }
  }
  return [expr {$outputs > 0}]
}

# Cells that drive nothing already, such as the tree's dummy loads, are left alone
set idle_before {}
foreach inst [$block getInsts] {
  if {[sweepable $inst]} {
    dict set idle_before [$inst getName] 1
  }
}

# Patch lines
set patch_file $::env(ECO_LOGIC_PATCH)
set handle [open $patch_file]
set patch_lines [split [string trim [read $handle]] \n]
close $handle

set signals {}
set removed_flops {}
set new_cells {}
set operations {}
foreach line $patch_lines {
  set words [split $line]
  switch -- [lindex $words 0] {
    signal { dict set signals [lindex $words 1] [lrange $words 2 end] }
    remove { lappend removed_flops [lindex $words 1] }
    cell { lappend new_cells [lrange $words 1 end] }
    connect - output - rewire { lappend operations $words }
    default { utl::error ECO 1 "unknown patch line: $line" }
  }
}
puts "Logic patch: [llength $new_cells] new cells, [llength $operations] connections, [llength $removed_flops] registers removed"

# New cells, unplaced, each with its output net
set created {}
set changed_nets {}
foreach entry $new_cells {
  lassign $entry name master_name output_pin
  set master [$db findMaster $master_name]
  if {$master eq "NULL"} {
    utl::error ECO 2 "no master $master_name for $name"
  }
  if {[$block findInst $name] ne "NULL"} {
    utl::error ECO 3 "instance $name exists already"
  }
  set inst [odb::dbInst_create $block $master $name]
  regsub {^eco_cell} [regsub {\$.*$} $name {}] eco_net net_name
  if {$net_name eq $name} {
    set net_name "${name}_out"
  }
  while {[$block findNet $net_name] ne "NULL"} {
    append net_name _eco
  }
  set net [odb::dbNet_create $block $net_name]
  [$inst findITerm $output_pin] connect $net
  dict set created $name $inst
  dict set changed_nets $net_name 1
}

# Signals: the net at the driver of each
set roots {}
dict for {id spec} $signals {
  set root ""
  if {[lindex $spec 0] eq "const"} {
    set root [list const [lindex $spec 1]]
  } else {
    set index 0
    while {$root eq "" && $index < [llength $spec]} {
      set kind [lindex $spec $index]
      if {$kind eq "port"} {
        set bterm [$block findBTerm [lindex $spec $index+1]]
        if {$bterm ne "NULL" && [$bterm getNet] ne "NULL"} {
          set root [$bterm getNet]
        }
        incr index 2
      } else {
        set inst [$block findInst [lindex $spec $index+1]]
        if {$inst ne "NULL"} {
          set iterm [$inst findITerm [lindex $spec $index+2]]
          if {$iterm ne "NULL" && [$iterm getNet] ne "NULL"} {
            set root [$iterm getNet]
          }
        }
        incr index 3
      }
    }
  }
  if {$root eq ""} {
    utl::error ECO 4 "signal $id ($spec) is not in the database"
  }
  dict set roots $id $root
}

# Nets of each signal as the database stands
set trees {}
proc signal_tree {id} {
  global trees roots
  if {![dict exists $trees $id]} {
    set root [dict get $roots $id]
    if {[lindex $root 0] eq "const"} {
      dict set trees $id {}
    } else {
      dict set trees $id [tree $root]
    }
  }
  return [dict get $trees $id]
}

proc carries {net id} {
  global roots
  if {$net eq "NULL"} {
    return 0
  }
  set root [dict get $roots $id]
  if {[lindex $root 0] eq "const"} {
    set driver [driver_of $net]
    if {$driver eq ""} {
      return 0
    }
    set tie [expr {[lindex $root 1] ? "TIEHI*" : "TIELO*"}]
    return [string match $tie [[[$driver getInst] getMaster] getName]]
  }
  return [expr {[lsearch -exact [signal_tree $id] $net] >= 0}]
}

# Pins to connect, found on the database as it stands
set targets {}
set claimed {}
set unchanged 0
foreach words $operations {
  switch -- [lindex $words 0] {
    connect {
      lassign $words - inst_name pin id kind
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error ECO 5 "no instance $inst_name"
      }
      set iterm [$inst findITerm $pin]
      if {$iterm eq "NULL"} {
        utl::error ECO 6 "no pin $pin on $inst_name"
      }
      if {![dict exists $created $inst_name] && [carries [$iterm getNet] $id]} {
        incr unchanged
        continue
      }
      lappend targets [list $iterm $id $kind]
    }
    output {
      lassign $words - port id
      set bterm [$block findBTerm $port]
      set driver [driver_of [$bterm getNet]]
      if {$driver eq "" || ![transparent [$driver getInst]]} {
        utl::error ECO 7 "output $port has no port buffer"
      }
      set iterm [[$driver getInst] findITerm A]
      if {[carries [$iterm getNet] $id]} {
        incr unchanged
        continue
      }
      lappend targets [list $iterm $id data]
    }
    rewire {
      # Repair may have swapped like pins, so the pin that reads the old signal is taken
      lassign $words - inst_name pin old_id new_id
      set inst [$block findInst $inst_name]
      if {$inst eq "NULL"} {
        utl::error ECO 8 "no instance $inst_name to rewire"
      }
      set iterm [$inst findITerm $pin]
      set found ""
      if {[carries [$iterm getNet] $old_id]} {
        set found $iterm
      } else {
        foreach other [$inst getITerms] {
          set other_pin [[$other getMTerm] getName]
          if {![$other isInputSignal] || [string index $other_pin 0] ne [string index $pin 0]} continue
          if {[carries [$other getNet] $old_id] && ![dict exists $claimed $inst_name/$other_pin]} {
            set found $other
            break
          }
        }
      }
      if {$found eq ""} {
        if {[carries [$iterm getNet] $new_id]} {
          incr unchanged
          continue
        }
        utl::error ECO 9 "$inst_name/$pin does not read the signal it should replace"
      }
      dict set claimed $inst_name/[[$found getMTerm] getName] 1
      lappend targets [list $found $new_id data]
    }
  }
}

# Loose first, so that no pin is tapped from a branch that is about to change
set seeds {}
foreach target $targets {
  set iterm [lindex $target 0]
  set net [$iterm getNet]
  if {$net ne "NULL"} {
    dict set seeds [$net getName] $net
    dict set changed_nets [$net getName] 1
    $iterm disconnect
  }
}
set trees {}

# Seed locations of new cells, next to their loads, or else their sources
set loads_of {}
foreach target $targets {
  lassign $target iterm id kind
  lappend loads_of $id $iterm
}
proc located {inst} {
  return [expr {[$inst getPlacementStatus] ne "NONE"}]
}
set signal_of_cell {}
dict for {id root} $roots {
  if {[lindex $root 0] eq "const"} continue
  set driver [driver_of $root]
  if {$driver ne "" && [dict exists $created [[$driver getInst] getName]]} {
    dict set signal_of_cell [[$driver getInst] getName] $id
  }
}
set sources_of {}
foreach target $targets {
  lassign $target iterm id kind
  if {$kind eq "clock"} continue
  set name [[$iterm getInst] getName]
  if {[dict exists $created $name]} {
    dict lappend sources_of $name $id
  }
}
proc signal_point {id} {
  global roots
  set root [dict get $roots $id]
  if {[lindex $root 0] eq "const"} {
    return ""
  }
  set driver [driver_of $root]
  if {$driver eq ""} {
    foreach bterm [$root getBTerms] {
      set box [$bterm getBBox]
      return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
    }
    return ""
  }
  if {![located [$driver getInst]]} {
    return ""
  }
  return [center [$driver getInst]]
}
set unplaced [dict keys $created]
for {set pass 0} {$pass < 50 && [llength $unplaced]} {incr pass} {
  set still {}
  foreach name $unplaced {
    set inst [dict get $created $name]
    set points {}
    if {[dict exists $signal_of_cell $name]} {
      set id [dict get $signal_of_cell $name]
      foreach {load_id iterm} $loads_of {
        if {$load_id eq $id && [located [$iterm getInst]]} {
          lappend points [center [$iterm getInst]]
        }
      }
    }
    if {![llength $points] && $pass > 0 && [dict exists $sources_of $name]} {
      foreach id [dict get $sources_of $name] {
        set point [signal_point $id]
        if {$point ne ""} {
          lappend points $point
        }
      }
    }
    if {![llength $points]} {
      lappend still $name
      continue
    }
    set x 0
    set y 0
    foreach point $points {
      set x [expr {$x + [lindex $point 0]}]
      set y [expr {$y + [lindex $point 1]}]
    }
    set master [$inst getMaster]
    set x [expr {round($x / [llength $points]) - [$master getWidth] / 2}]
    set y [expr {round($y / [llength $points]) - [$master getHeight] / 2}]
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
  }
  set unplaced $still
}
if {[llength $unplaced]} {
  utl::warn ECO 10 "[llength $unplaced] new cells without a seed location, left unplaced"
}

# Connections, each to the branch of its signal nearest to the pin
set tie_count 0
set rewired 0
foreach target $targets {
  lassign $target iterm id kind
  set inst [$iterm getInst]
  set point [center $inst]
  set root [dict get $roots $id]
  if {[lindex $root 0] eq "const"} {
    set master [$db findMaster [expr {[lindex $root 1] ? "TIEHIx1_ASAP7_75t_L" : "TIELOx1_ASAP7_75t_L"}]]
    set tie_name "eco_tie_$tie_count"
    set tie [odb::dbInst_create $block $master $tie_name]
    set net [odb::dbNet_create $block "eco_tie_net_$tie_count"]
    incr tie_count
    [$tie findITerm [expr {[lindex $root 1] ? "H" : "L"}]] connect $net
    $tie setLocation {*}$point
    $tie setPlacementStatus PLACED
    dict set created $tie_name $tie
    $iterm connect $net
    dict set changed_nets [$net getName] 1
    incr rewired
    continue
  }
  # A port's own net feeds only its port buffer (the electrical check on port buffers), so a
  # pin takes a net behind the buffer where the signal has one
  set candidates {}
  foreach net [signal_tree $id] {
    if {![llength [$net getBTerms]]} {
      lappend candidates $net
    }
  }
  if {![llength $candidates]} {
    set candidates [signal_tree $id]
  }
  # A clock pin goes on a leaf of its tree; a new clock gate's own net has no leaf yet
  if {$kind eq "clock"} {
    set leaves {}
    foreach net $candidates {
      if {[feeds_sinks $net]} {
        lappend leaves $net
      }
    }
    if {[llength $leaves]} {
      set candidates $leaves
    }
  }
  set best ""
  set best_distance ""
  foreach net $candidates {
    set d [distance $net $point]
    if {$best eq "" || $d < $best_distance} {
      set best $net
      set best_distance $d
    }
  }
  if {$best eq ""} {
    utl::error ECO 11 "no net for signal $id at [$inst getName]/[[$iterm getMTerm] getName]"
  }
  $iterm connect $best
  dict set changed_nets [$best getName] 1
  incr rewired
}

# Removed registers leave the scan chain: the next flop takes this one's scan input
set removed_names {}
foreach name $removed_flops {
  set inst [$block findInst $name]
  if {$inst eq "NULL"} {
    utl::error ECO 12 "no register $name to remove"
  }
  set scan_in [$inst findITerm SI]
  if {$scan_in ne "NULL" && [$scan_in getNet] ne "NULL"} {
    set chain_net [$scan_in getNet]
    foreach net [tree [[$inst findITerm QN] getNet]] {
      foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] eq "SI"} {
          $iterm disconnect
          $iterm connect $chain_net
          dict set changed_nets [$chain_net getName] 1
        }
      }
    }
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
      dict set seeds [$net getName] $net
      dict set changed_nets [$net getName] 1
    }
  }
  lappend removed_names $name
  odb::dbInst_destroy $inst
}

set pending [dict values $seeds]
set swept {}
while {[llength $pending]} {
  set net [lindex $pending end]
  set pending [lrange $pending 0 end-1]
  set driver [driver_of $net]
  if {$driver eq ""} continue
  set inst [$driver getInst]
  if {[dict exists $created [$inst getName]] || ![sweepable $inst]} continue
  set inputs {}
  set outputs {}
  foreach iterm [$inst getITerms] {
    set input_net [$iterm getNet]
    if {$input_net eq "NULL" || [$input_net getSigType] in {POWER GROUND}} continue
    if {[$iterm isInputSignal]} {
      lappend inputs $input_net
    } else {
      lappend outputs $input_net
    }
  }
  lappend swept [$inst getName]
  odb::dbInst_destroy $inst
  foreach output $outputs {
    dict unset changed_nets [$output getName]
    if {![llength [$output getITerms]] && ![llength [$output getBTerms]]} {
      odb::dbNet_destroy $output
    }
  }
  foreach input_net $inputs {
    dict set changed_nets [$input_net getName] 1
    lappend pending $input_net
  }
}
# Logic behind a removed register, and anything else that lost its loads
set again 1
while {$again} {
  set again 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $idle_before $name] || [dict exists $created $name] || ![sweepable $inst]} continue
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    lappend swept $name
    odb::dbInst_destroy $inst
    foreach net $nets {
      dict set changed_nets [$net getName] 1
    }
    set again 1
  }
}

# Nets that lost every pin
foreach name [dict keys $changed_nets] {
  set net [$block findNet $name]
  if {$net eq "NULL"} {
    dict unset changed_nets $name
  } elseif {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
    dict unset changed_nets $name
  }
}

# Every input must still have a driver
set undriven 0
foreach net [$block getNets] {
  if {[$net getSigType] in {POWER GROUND} || [llength [$net getBTerms]] || [driver_of $net] ne ""} continue
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      puts "Logic patch: [[$iterm getInst] getName]/[[$iterm getMTerm] getName] has no driver"
      incr undriven
    }
  }
}
if {$undriven} {
  utl::error ECO 13 "$undriven pins without a driver"
}

global_connect

# Lists for the physical stage
set cell_list [open $::env(RESULTS_DIR)/5_eco_logic_cells.txt w]
foreach name [lsort [dict keys $created]] {
  puts $cell_list $name
}
close $cell_list
set net_list [open $::env(RESULTS_DIR)/5_eco_logic_nets.txt w]
foreach name [lsort [dict keys $changed_nets]] {
  puts $net_list $name
}
close $net_list
set removed_list [open $::env(RESULTS_DIR)/5_eco_logic_removed.txt w]
foreach name [lsort [concat $removed_names $swept]] {
  puts $removed_list $name
}
close $removed_list

puts [format "Logic patch: %d cells added (%d ties), %d registers removed, %d gates swept, %d pins connected, %d already right, %d nets changed, %d s" \
  [dict size $created] $tie_count [llength $removed_names] [llength $swept] $rewired $unchanged \
  [dict size $changed_nets] [expr {[clock seconds] - $start_time}]]

orfs_write_db $::env(RESULTS_DIR)/5_eco_logic.odb
