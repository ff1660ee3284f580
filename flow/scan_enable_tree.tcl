# Scan-enable distribution as a two-level buffer tree
# Timing-driven placement buffers the enable's 9,200 pins into nets of up to 70 pins, which
# the router then stretched just past the slew limit. Those buffers are taken out here, every
# enable pin hangs on a small local leaf, the leaves on regional buffers, and those on the
# port's own buffer. repair_design then sizes the tree with the flow's slew and capacitance
# margins.
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set leaf_bin [expr {round(18.0 * $dbu)}]
set leaf_sinks 24
set region_bin [expr {round(40.0 * $dbu)}]
set leaf_master [[ord::get_db] findMaster BUFx4f_ASAP7_75t_R]
set region_master [[ord::get_db] findMaster BUFx8_ASAP7_75t_R]

# Sinks behind the port, through the buffers that timing-driven placement has already put in
set port_net [[$block findBTerm scan_en] getNet]
set sinks {}
set old_buffers {}
set pending [list $port_net]
while {[llength $pending]} {
  set net [lindex $pending 0]
  set pending [lrange $pending 1 end]
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[string match BUF* [[$inst getMaster] getName]]} {
      lappend old_buffers $inst
      lappend pending [[$inst findITerm Y] getNet]
    } else {
      lassign [$iterm getAvgXY] found x y
      lappend sinks [list $x $y $iterm]
    }
  }
}
if {![llength $sinks]} {
  utl::error FLW 731 "nothing loads scan_en"
}

# The port keeps one buffer of its own, the root of the new tree
set root_net $port_net
set old_nets {}
if {[llength $old_buffers]} {
  set port_buffer [lindex $old_buffers 0]
  set root_net [[$port_buffer findITerm Y] getNet]
  set old_nets {}
  foreach inst [lrange $old_buffers 1 end] {
    lappend old_nets [[$inst findITerm Y] getNet]
    odb::dbInst_destroy $inst
  }
}

proc centroid {points} {
  set sx 0
  set sy 0
  foreach point $points {
    incr sx [lindex $point 0]
    incr sy [lindex $point 1]
  }
  return [list [expr {$sx / [llength $points]}] [expr {$sy / [llength $points]}]]
}

proc place_buffer {block master name x y} {
  set inst [odb::dbInst_create $block $master $name]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min($x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  return $inst
}

# Leaves
# Sinks are binned on an 18 um grid, and a bin of more than 24 pins is cut into runs of
# 24 along y, so that a leaf drives at most 24 pins within a few rows.
set bins {}
foreach sink $sinks {
  lassign $sink x y
  dict lappend bins "[expr {$x / $leaf_bin}],[expr {$y / $leaf_bin}]" $sink
}
set leaves {}
set leaf_count 0
foreach key [lsort [dict keys $bins]] {
  set members [lsort -integer -index 1 [dict get $bins $key]]
  set groups [expr {([llength $members] + $leaf_sinks - 1) / $leaf_sinks}]
  set size [expr {([llength $members] + $groups - 1) / $groups}]
  for {set first 0} {$first < [llength $members]} {incr first $size} {
    set group [lrange $members $first [expr {$first + $size - 1}]]
    lassign [centroid $group] x y
    set buffer [place_buffer $block $leaf_master scan_enable_leaf_buffer_$leaf_count $x $y]
    set net [odb::dbNet_create $block scan_enable_leaf_$leaf_count]
    foreach sink $group {
      set iterm [lindex $sink 2]
      $iterm disconnect
      $iterm connect $net
    }
    [$buffer findITerm Y] connect $net
    lappend leaves [list $x $y $buffer]
    incr leaf_count
  }
}

# Regions
set regions {}
foreach leaf $leaves {
  lassign $leaf x y
  dict lappend regions "[expr {$x / $region_bin}],[expr {$y / $region_bin}]" $leaf
}
set region_count 0
foreach key [lsort [dict keys $regions]] {
  set members [dict get $regions $key]
  lassign [centroid $members] x y
  set buffer [place_buffer $block $region_master scan_enable_region_buffer_$region_count $x $y]
  set net [odb::dbNet_create $block scan_enable_region_$region_count]
  [$buffer findITerm Y] connect $net
  foreach leaf $members {
    [[lindex $leaf 2] findITerm A] connect $net
  }
  [$buffer findITerm A] connect $root_net
  incr region_count
}
foreach net $old_nets {
  if {![llength [$net getITerms]] && ![llength [$net getBTerms]]} {
    odb::dbNet_destroy $net
  }
}
puts "Scan enable: [llength $sinks] pins on $leaf_count leaves and $region_count regional buffers"
