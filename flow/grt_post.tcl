# Clock-pin slew on the global route
# The tree step judges clock-pin slew on placement parasitics, which keep the wire of a leaf net
# short and cheap: in k2-signoff4 the leaf clknet_leaf_3__059788_ (a BUFx6f, 24 registers over
# 25 x 9 um) read 31.5 ps there and 63.4 ps once routed and extracted, both at the typical
# corner, with 37.2 ps at the driver's output, so the wire made the difference. The global
# route's estimate follows the routed figures: over the 724 clock nets of that run, the routed
# typical-corner slew was 0.65 to 0.94 times the global route's slow-corner estimate (runs/
# k2_closure.rst). Sign-off's limit is 60 ps at the typical corner, so every register, clock
# gate and macro clock pin is held here to CLOCK_SLEW_GRT_LIMIT_PS at the slow corner on the
# global route's parasitics.
#
# A net over the limit with four sinks or more is split in two halves along its longer side:
# the driver moves to the centre of one half, and a copy of it, fed by the same net, goes to
# the centre of the other. The registers keep their depth in the tree, so their arrival moves
# by a few ps only. A net with fewer sinks, or one already split here, gets the next larger
# buffer. Nets are re-routed incrementally and measured again, at most three rounds.
#
# Timing is not repaired in this session: the edits leave the timer's parasitics marked stale,
# and repair_timing then stops (EST-0104). The worst slacks before and after are reported
# here, and the detailed router's session repairs timing before it routes (flow/drt_pre.tcl).
set block [ord::get_db_block]
set limit $::env(CLOCK_SLEW_GRT_LIMIT_PS)
set sizes {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}

source [file join [file dirname [info script]] clock_nets.tcl]

set ::grt_slew_copies 0
set ::grt_slew_resized 0
set grt_slew_left {}
set grt_split {}
estimate_parasitics -global_routing
puts "Worst slack before the clock-slew repair on the global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
for {set round 1} {$round <= 4} {incr round} {
  estimate_parasitics -global_routing
  set misses {}
  dict for {name slews} [clock_slew_misses $block $limit 1] {
    dict set misses $name [tcl::mathfunc::max {*}$slews]
  }
  set worst 0
  dict for {name slew} $misses { set worst [expr {max($worst, $slew)}] }
  puts [format "Clock slew on the global route, round %d: %d nets over %.0f ps at the slow corner, worst %.1f ps" \
    $round [dict size $misses] $limit $worst]
  dict for {name slew} $misses {
    puts [format "  %s %.1f ps" $name $slew]
  }
  if {![dict size $misses] || $round == 4} break

  global_route -start_incremental
  dict for {name slew} $misses {
    set net [$block findNet $name]
    set drv ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} { set drv [$iterm getInst] }
    }
    set size [expr {$drv eq "" ? -1 : [lsearch $sizes [[$drv getMaster] getName]]}]
    if {$size < 0} {
      dict set grt_slew_left $name "driven by [expr {$drv eq {} ? {a port} : [[$drv getMaster] getName]}]"
      continue
    }
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    if {[llength $sinks] < 4 || [dict exists $grt_split $name] || [string match clknet_grt_* $name]} {
      if {$size < [llength $sizes] - 1} {
        $drv swapMaster [[ord::get_db] findMaster [lindex $sizes [expr {$size + 1}]]]
        incr ::grt_slew_resized
      } else {
        dict set grt_slew_left $name "[llength $sinks] sinks under the largest buffer after a split"
      }
      continue
    }
    set feed [[$drv findITerm A] getNet]
    set box [$net getTermBBox]
    set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
    set placed [lsort -integer -index $axis [lmap iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      list $iterm $x $y
    }]]
    set half [expr {[llength $placed] / 2}]
    set first [lmap entry [lrange $placed 0 [expr {$half - 1}]] { lindex $entry 0 }]
    set second [lmap entry [lrange $placed $half end] { lindex $entry 0 }]
    $drv setLocation {*}[centre $first]
    clock_buffer $block [$drv getMaster] $feed $second grt
    incr ::grt_slew_copies
    dict set grt_split $name 1
    puts "Clock slew: $name ([llength $sinks] sinks under [[$drv getMaster] getName]) split in two"
  }
  detailed_placement
  global_route -end_incremental \
    -congestion_report_file $::env(REPORTS_DIR)/congestion_post_clock_slew.rpt
}
dict for {name reason} $grt_slew_left {
  puts "Clock slew: $name left as it is ($reason)"
}
puts "Clock slew repair on the global route: $::grt_slew_copies leaf buffers copied, $::grt_slew_resized resized"

estimate_parasitics -global_routing
puts "Worst slack after the clock-slew repair on the global route"
report_worst_slack -max -digits 3
report_worst_slack -min -digits 3
if {$::grt_slew_copies + $::grt_slew_resized} {
  # The copies take their supplies from the block's connection rules
  global_connect
  write_guides $::env(RESULTS_DIR)/route.guide
}
