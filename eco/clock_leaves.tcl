# Clock leaves of the patch's new registers, sourced by eco/repair.tcl
# The logic stage hangs each new register on the 1.0 leaf nearest to its first place, and a new
# clock gate drives all its registers on one net. After placement such registers can lie far
# from that leaf, and a leaf can take a dozen more registers than the tree step sized it for:
# in k2-rc-route4 four 1.0 leaves reached 81 to 124 ps at the slow corner, and the new counter's
# gate (32 registers, no tree) 416 ps. Here
# - a new register stays on its 1.0 leaf only if that leaf gains at most two new registers, all
#   inside the box of its 1.0 sinks; the others, gathered by the net that feeds their leaf's
#   buffer, go on copies of a leaf buffer fed by that net (so at the same depth of the tree),
#   one copy for each group of them;
# - a feed that would take more than two such copies keeps its 1.0 loads: the copies hang on
#   copies of the feed's own buffer, fed by that buffer's input net, where a clock buffer
#   drives that net;
# - a new clock gate with more registers than a leaf takes gets the shape of the 1.0 counter
#   gates beside it: one buffer at the gate and a buffer for each group of its registers.
# The 1.0 leaves then keep their own sinks, and the tree's new cells are named clkbuf_eco_N.
# Needs: block, patch_cells (dict of the patch's cell names), and clock_buffer from
# flow/clock_nets.tcl. Sets clock_leaf_nets, the nets whose sinks changed here.

set leaf_group_size 12
set leaf_group_span_um 30.0
set gate_leaf_size 10
set gate_buffer BUFx12f_ASAP7_75t_L
set feed_copies_max 2
set feed_group_size 8
set feed_span_um 60.0

# Groups of sink pins of at most max_count pins and a half-perimeter of at most max_span,
# by splitting at the median along the longer side
proc sink_groups {iterms max_count max_span} {
  set points {}
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    lappend points [list $x $y $iterm]
  }
  set x_list [lmap p $points {lindex $p 0}]
  set y_list [lmap p $points {lindex $p 1}]
  set width [expr {[tcl::mathfunc::max {*}$x_list] - [tcl::mathfunc::min {*}$x_list]}]
  set height [expr {[tcl::mathfunc::max {*}$y_list] - [tcl::mathfunc::min {*}$y_list]}]
  if {[llength $iterms] <= $max_count && $width + $height <= $max_span} {
    return [list $iterms]
  }
  if {[llength $iterms] == 1} {
    return [list $iterms]
  }
  set axis [expr {$width >= $height ? 0 : 1}]
  set sorted [lsort -integer -index $axis $points]
  set half [expr {[llength $sorted] / 2}]
  set low [lmap p [lrange $sorted 0 [expr {$half - 1}]] {lindex $p 2}]
  set high [lmap p [lrange $sorted $half end] {lindex $p 2}]
  return [concat [sink_groups $low $max_count $max_span] [sink_groups $high $max_count $max_span]]
}

proc net_driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return $iterm
    }
  }
  return ""
}

set dbu [$block getDbUnitsPerMicron]
set span [expr {round($leaf_group_span_um * $dbu)}]
set feed_span [expr {round($feed_span_um * $dbu)}]
set clock_leaf_nets {}
set leaf_copies 0
set feed_copies 0
set gate_buffers 0
set leaf_masters_by_feed {}

# New clocked cells by the net on their clock pin
set new_sinks {}
set new_gates {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $patch_cells $name] || [string match spare_* $name]} continue
  set master [$inst getMaster]
  set is_gate [string match ICG* [$master getName]]
  if {![$master isSequential] && !$is_gate} continue
  set clock_pin [$inst findITerm CLK]
  if {$clock_pin eq "NULL" || [$clock_pin getNet] eq "NULL"} {
    utl::error ECO 40 "new clocked cell $name has no clock net"
  }
  dict lappend new_sinks [[$clock_pin getNet] getName] $clock_pin
  if {$is_gate} {
    lappend new_gates $inst
  }
}

# New registers on 1.0 leaves
# Registers that leave their 1.0 leaf are gathered by the net that feeds the leaf's buffer, and
# each group of them gets a copy of a leaf buffer on that level of the tree.
set moved_by_feed {}
foreach net_name [lsort [dict keys $new_sinks]] {
  set net [$block findNet $net_name]
  set driver [net_driver $net]
  if {$driver eq ""} continue
  set driver_inst [$driver getInst]
  # Leaves of the 1.0 tree only: nets driven by a 1.0 clock buffer
  if {[dict exists $patch_cells [$driver_inst getName]] || ![string match BUF* [[$driver_inst getMaster] getName]]} continue
  set moved_sinks [dict get $new_sinks $net_name]
  set old_sinks {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal] && $iterm ni $moved_sinks} {
      lappend old_sinks $iterm
    }
  }
  set keep 0
  if {[llength $moved_sinks] <= 2 && [llength $old_sinks]} {
    set xs {}
    set ys {}
    foreach iterm $old_sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set keep 1
    foreach iterm $moved_sinks {
      lassign [$iterm getAvgXY] found x y
      if {$x < [tcl::mathfunc::min {*}$xs] || $x > [tcl::mathfunc::max {*}$xs] ||
          $y < [tcl::mathfunc::min {*}$ys] || $y > [tcl::mathfunc::max {*}$ys]} {
        set keep 0
      }
    }
  }
  if {$keep} continue
  set feed_name [[[$driver_inst findITerm A] getNet] getName]
  dict lappend moved_by_feed $feed_name {*}$moved_sinks
  dict lappend leaf_masters_by_feed $feed_name [[$driver_inst getMaster] getName]
  dict set clock_leaf_nets $net_name 1
  puts "ECO clock: [llength $moved_sinks] new registers leave $net_name ([llength $old_sinks] 1.0 sinks) for copies of leaves fed by $feed_name"
}

# Leaf copies, and copies of the feed's buffer where a feed would take more than
# feed_copies_max leaf copies
# In k2-rcc-signoff1 each leaf had copies of its own, all on the 1.0 feed net: one feed took
# eight more buffers out to 32 um past its 1.0 loads, and its routed wire brought the input slew
# of a 1.0 leaf buffer at the fast corner from 17 to 102 ps. That leaf's registers were clocked
# 42 ps late, and a scan path into them missed hold by 10.85 ps. Now a feed keeps its 1.0 loads
# unless it takes at most feed_copies_max copies; more copies hang on copies of the feed's
# buffer, fed by that buffer's own input net, so that the new registers stay at the depth of
# their 1.0 leaves.
dict for {feed_name moved_sinks} $moved_by_feed {
  set feed [$block findNet $feed_name]
  # The leaf cell most used on this feed
  set counts {}
  foreach master_name [dict get $leaf_masters_by_feed $feed_name] {
    dict incr counts $master_name
  }
  set leaf_master_name [lindex [lsort -stride 2 -index 1 -integer -decreasing $counts] 0]
  set leaf_master [[ord::get_db] findMaster $leaf_master_name]
  set copies {}
  foreach group [sink_groups $moved_sinks $leaf_group_size $span] {
    set copy [clock_buffer $block $leaf_master $feed $group eco]
    dict set patch_cells [$copy getName] 1
    dict set clock_leaf_nets [[[$copy findITerm Y] getNet] getName] 1
    lappend copies $copy
    incr leaf_copies
  }
  # The feed's buffer is copied only where it and the driver of its input net are 1.0 clock
  # buffers: a clock gate's output (an ICGx1 drives the subtree below _059806_) would slow the
  # whole subtree with the copy's load.
  set feed_driver [net_driver $feed]
  set feed_inst [expr {$feed_driver eq "" ? "" : [$feed_driver getInst]}]
  set parent_inst ""
  if {$feed_inst ne "" && [string match BUF* [[$feed_inst getMaster] getName]]} {
    set parent_driver [net_driver [[$feed_inst findITerm A] getNet]]
    set parent_inst [expr {$parent_driver eq "" ? "" : [$parent_driver getInst]}]
  }
  if {[llength $copies] <= $feed_copies_max || $parent_inst eq "" || [dict exists $patch_cells [$feed_inst getName]] ||
      ![string match BUF* [[$parent_inst getMaster] getName]]} {
    dict set clock_leaf_nets $feed_name 1
    puts "ECO clock: [llength $moved_sinks] new registers on [llength $copies] copies of $leaf_master_name on $feed_name"
    continue
  }
  set parent [[$feed_inst findITerm A] getNet]
  set copy_inputs [lmap copy $copies {$copy findITerm A}]
  set feed_groups [sink_groups $copy_inputs $feed_group_size $feed_span]
  foreach group $feed_groups {
    set feed_copy [clock_buffer $block [$feed_inst getMaster] $parent $group eco]
    dict set patch_cells [$feed_copy getName] 1
    dict set clock_leaf_nets [[[$feed_copy findITerm Y] getNet] getName] 1
    incr feed_copies
  }
  dict set clock_leaf_nets [$parent getName] 1
  puts "ECO clock: [llength $moved_sinks] new registers on [llength $copies] copies of $leaf_master_name under\
    [llength $feed_groups] copies of [$feed_inst getName] on [$parent getName]"
}

# New clock gates: a buffer at the gate, and one for each group of registers
foreach gate $new_gates {
  set gate_net [[$gate findITerm GCLK] getNet]
  if {$gate_net eq "NULL"} {
    utl::error ECO 41 "new clock gate [$gate getName] drives nothing"
  }
  $gate_net setSigType CLOCK
  set sinks [lmap iterm [$gate_net getITerms] {expr {[$iterm isInputSignal] ? $iterm : [continue]}}]
  if {[llength $sinks] <= $gate_leaf_size} continue
  set master [[ord::get_db] findMaster $gate_buffer]
  set root [clock_buffer $block $master $gate_net $sinks eco]
  lassign [[$gate findITerm GCLK] getAvgXY] found x y
  $root setLocation $x $y
  dict set patch_cells [$root getName] 1
  set root_net [[$root findITerm Y] getNet]
  incr gate_buffers
  foreach group [sink_groups $sinks $gate_leaf_size $span] {
    set leaf [clock_buffer $block $master $root_net $group eco]
    dict set patch_cells [$leaf getName] 1
    dict set clock_leaf_nets [[[$leaf findITerm Y] getNet] getName] 1
    incr gate_buffers
  }
  dict set clock_leaf_nets [$gate_net getName] 1
  dict set clock_leaf_nets [$root_net getName] 1
  puts "ECO clock: new gate [$gate getName] with [llength $sinks] registers on [expr {$gate_buffers}] buffers so far"
}
puts "ECO clock: $leaf_copies copies of 1.0 leaves, $feed_copies copies of their feeds, $gate_buffers buffers under new clock gates"
