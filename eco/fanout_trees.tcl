# Fanout trees on the patch's high-fanout data nets, sourced by eco/repair.tcl before its repair
# The synthesis netlist has no buffering, and the repair's slew pass mends a net of many loads
# by a serial chain of buffers along it. In k2-rc-route5 the new delivery select drove its 41
# loads through five such buffers in series (about 100 ps at the slow corner), which left setup
# at -11 ps at eval_crc_term[26]. Here each such net gets a tree instead: its loads are split
# into as few groups of at most fanout_group_size pins within fanout_group_span_um
# (half-perimeter) as the split allows, each group on a buffer of its own at the group's
# centre, and the groups' buffers are grouped again while there are more than
# fanout_group_size of them. The repair that follows sizes them.
# Needs: block, patch_cells and patch_nets (dicts of the patch's cell and net names), and
# net_driver (eco/clock_leaves.tcl) and centre (flow/clock_nets.tcl).
# New cells are named fanout_eco_N, their nets fanout_net_eco_N.

set fanout_tree_min_loads 24
set fanout_group_size 16
set fanout_group_span_um 40.0
set fanout_buffer BUFx6f_ASAP7_75t_SL

# Groups of pins, as few as max_count allows, each within max_span (half-perimeter): the pins
# are cut along the longer side of their box into two parts whose sizes follow the number of
# groups that each part needs
proc fanout_groups {iterms max_count max_span} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set x_list [lmap p $points {lindex $p 0}]
  set y_list [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$x_list] - [tcl::mathfunc::min {*}$x_list]}]
  set height [expr {[tcl::mathfunc::max {*}$y_list] - [tcl::mathfunc::min {*}$y_list]}]
  set count [llength $iterms]
  set groups [expr {($count + $max_count - 1) / $max_count}]
  if {$groups == 1 && ($width + $height <= $max_span || $count == 1)} {
    return [list $iterms]
  }
  set groups [expr {max($groups, 2)}]
  set low_groups [expr {$groups / 2}]
  set low_count [expr {max(1, round(double($count) * $low_groups / $groups))}]
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set low [lmap p [lrange $sorted 0 [expr {$low_count - 1}]] {lindex $p 2}]
  set high [lmap p [lrange $sorted $low_count end] {lindex $p 2}]
  return [concat [fanout_groups $low $max_count $max_span] [fanout_groups $high $max_count $max_span]]
}

proc fanout_buffer {block master feed iterms} {
  set count $::fanout_buffers_made
  set buffer [odb::dbInst_create $block $master fanout_eco_$count]
  $buffer setLocation {*}[centre $iterms]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block fanout_net_eco_$count]
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  incr ::fanout_buffers_made
  return $buffer
}

set ::fanout_buffers_made 0
set fanout_span [expr {round($fanout_group_span_um * [$block getDbUnitsPerMicron])}]
set fanout_master [[ord::get_db] findMaster $fanout_buffer]
if {$fanout_master eq "NULL"} {
  utl::error ECO 50 "no cell $fanout_buffer"
}
set fanout_nets 0
foreach net_name [lsort [dict keys $patch_nets]] {
  set net [$block findNet $net_name]
  if {$net eq "NULL" || [$net getSigType] ne "SIGNAL"} continue
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set driver_name [[$driver getInst] getName]
  if {![dict exists $patch_cells $driver_name] || [string match spare_* $driver_name]} continue
  set loads [lmap iterm [$net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $loads] <= $fanout_tree_min_loads || [llength [$net getBTerms]]} continue
  set all_loads $loads
  # A group of one or two pins stays on the driver's net.
  set level 0
  while {[llength $loads] > $fanout_group_size} {
    set next {}
    set made 0
    foreach group [fanout_groups $loads $fanout_group_size $fanout_span] {
      if {[llength $group] <= 2} {
        lappend next {*}$group
        continue
      }
      set buffer [fanout_buffer $block $fanout_master $net $group]
      dict set patch_cells [$buffer getName] 1
      dict set patch_nets [[[$buffer findITerm Y] getNet] getName] 1
      lappend next [$buffer findITerm A]
      incr made
    }
    set loads $next
    if {!$made} break
    incr level
  }
  incr fanout_nets
  puts "ECO fanout: $net_name of $driver_name, [llength $all_loads] loads, on a tree of $level levels, [llength $loads] pins at the driver"
}
puts "ECO fanout: $fanout_nets nets on trees, $::fanout_buffers_made buffers"
