# Procedures on clock nets shared by the tree step (flow/cts_post.tcl) and the clock-slew repair
# on the global route (flow/grt_post.tcl)

# Clock nets with an input pin over the limit, as name -> slews of those pins (the timer's
# units, ps here). With sinks_only, only register, clock-gate and macro pins count, which are
# the pins that sign-off holds to its clock-pin slew limit.
proc clock_slew_misses {block limit {sinks_only 0}} {
  set misses {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} continue
    set sta_net [get_nets -quiet [$net getName]]
    if {$sta_net eq ""} {
      utl::error FLW 722 "clock net [$net getName] not found by the timer"
    }
    foreach pin [get_pins -quiet -of_objects $sta_net] {
      if {[get_property $pin direction] ne "input"} continue
      if {$sinks_only} {
        set master [[[sta::sta_to_db_pin $pin] getInst] getMaster]
        if {![$master isBlock] && ![$master isSequential]} continue
      }
      set slew [get_property $pin slew_max]
      if {$slew > $limit} {
        dict lappend misses [$net getName] $slew
      }
    }
  }
  return $misses
}

# Mean location of a set of pins
proc centre {iterms} {
  set sum_x 0
  set sum_y 0
  foreach iterm $iterms {
    lassign [$iterm getAvgXY] found x y
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  return [list [expr {round($sum_x / [llength $iterms])}] [expr {round($sum_y / [llength $iterms])}]]
}

# A clock buffer at the centre of the given sink pins, fed by the net feed, driving those pins
# on a net of its own. Buffers and nets are named clkbuf_KIND_N and clknet_KIND_N.
set ::clock_buffer_count {}
proc clock_buffer {block master feed iterms kind} {
  set count [clock_buffers_made $kind]
  set buffer [odb::dbInst_create $block $master clkbuf_${kind}_$count]
  $buffer setLocation {*}[centre $iterms]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_${kind}_$count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $feed
  [$buffer findITerm Y] connect $net
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $net
  }
  dict incr ::clock_buffer_count $kind
  return $buffer
}
proc clock_buffers_made {kind} {
  return [expr {[dict exists $::clock_buffer_count $kind] ? [dict get $::clock_buffer_count $kind] : 0}]
}
