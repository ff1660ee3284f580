# Timing of the routed ECO on its own extraction, mended by threshold-voltage swaps only
# The repair before the route works on placement estimates, which cannot see the detours that
# the routed patch takes among the block's wires: in k2-rc-route4 the read tree's first gates
# drove 22 to 34 fF routed, and setup fell from +32 ps estimated to -131 ps. A swap between
# the kit's threshold-voltage flavours keeps a cell's footprint, pins and wires, so this stage
# changes no wire and needs no route:
# - setup: every regular- or low-threshold data gate on a path under the setup margin at the
#   slow corner goes to the super-low threshold of the same footprint, round by round;
# - hold: a data gate on a path under the hold margin at the fast corner goes one step slower
#   (super-low to low, low to regular), kept only where the block's worst setup slack stays over
#   the margin and the worst hold slack improves;
# - slew: the driver of a pin over the slew limit goes to the super-low threshold, kept as a
#   hold swap is.
# Cells of the clock network (any pin that the timer counts as clock, the test-mode clock
# multiplexers among them), registers, macros and dont_touch cells (the spares) are never
# swapped. A first version took the flavours in the wrong order (regular to low is a faster
# cell) and judged only the nets' signal type, so it swapped clock-path gates whose nets are not
# typed clock: on the database of k2-rc-route4 nine such swaps took setup from +24 ps to -433 ps.
source $::env(SCRIPTS_DIR)/load.tcl
load_design 5_eco_route.odb 5_eco_route.sdc
set block [ord::get_db_block]
set db [ord::get_db]
set_propagated_clock [all_clocks]

# Extraction (eco/extract.tcl, in a session of its own, since the extractor re-encodes the
# wires of the database it runs on), read for each corner as sign-off reads it
set spef $::env(RESULTS_DIR)/5_eco_route.spef
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $spef
}
set setup_margin $::env(SETUP_SLACK_MARGIN)
# Hold aims at 5 ps here, not at the flow's 10: each hold swap slows a gate that other paths use,
# and the block's own paths were signed off at +4.0 ps.
set hold_margin 5

# Instances with a pin in the clock network, by the timer's clock propagation
set clock_insts [dict create]
foreach net [sta::find_all_clk_nets] {
  foreach iterm [$net getITerms] {
    dict set clock_insts [[$iterm getInst] getName] 1
  }
}
puts "ECO post-route: [dict size $clock_insts] instances on clock nets, never swapped"

proc report_state {title} {
  puts "ECO post-route: $title"
  report_worst_slack -max -digits 2
  report_worst_slack -min -digits 2
  report_tns -digits 2
}
report_state "before"
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 2
report_checks -path_delay min -scenes fast -fields {cap slew fanout} -digits 2

# A data gate that may be swapped: combinational, not on a clock net, not dont_touch
proc swappable {inst} {
  global clock_insts
  if {$inst eq "NULL" || [$inst isDoNotTouch] || [dict exists $clock_insts [$inst getName]]} {
    return 0
  }
  set master [$inst getMaster]
  if {[$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} {
    return 0
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
      return 0
    }
  }
  return 1
}

proc path_insts {path_end} {
  set insts {}
  foreach pin [[$path_end path] pins] {
    set sta_inst [$pin instance]
    if {$sta_inst eq "NULL" || $sta_inst eq ""} continue
    set inst [sta::sta_to_db_inst $sta_inst]
    if {$inst ni $insts} {
      lappend insts $inst
    }
  }
  return $insts
}

# The instances on the worst path of each endpoint under a margin, gathered before any swap
proc failing_insts {delay margin} {
  set insts {}
  foreach path_end [find_timing_paths -path_delay $delay -sort_by_slack -group_path_count 500 \
      -endpoint_path_count 1 -slack_max $margin] {
    foreach inst [path_insts $path_end] {
      if {$inst ni $insts} {
        lappend insts $inst
      }
    }
  }
  return $insts
}

set log [open $::env(RESULTS_DIR)/eco_post_route_swaps.txt w]
set start_masters {}

# Setup
set setup_swaps 0
for {set round 1} {$round <= 20} {incr round} {
  set swaps 0
  # Gates first, swaps after: a timing update invalidates the paths found
  set insts [failing_insts max $setup_margin]
  foreach inst $insts {
    if {![swappable $inst]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} continue
    set target [$db findMaster $faster]
    if {$target eq "NULL"} continue
    if {![dict exists $start_masters [$inst getName]]} {
      dict set start_masters [$inst getName] $name
    }
    $inst swapMaster $target
    puts $log "setup [$inst getName] $name $faster"
    incr swaps
  }
  puts "ECO post-route: setup round $round, $swaps gates to the super-low threshold"
  incr setup_swaps $swaps
  if {!$swaps} break
}
report_state "after the setup swaps"

# Hold
set hold_swaps 0
# The setup floor of a hold or slew swap: the margin, or the worst setup slack if that is below it
set setup_floor [expr {min($setup_margin, [sta::worst_slack -max])}]

# Swap a gate, kept only if the block keeps its setup floor and its worst hold slack does not fall
proc try_swap {inst target kind} {
  global db log setup_floor start_masters
  set name [[$inst getMaster] getName]
  set hold_before [sta::worst_slack -min]
  $inst swapMaster $target
  if {[sta::worst_slack -max] < $setup_floor || [sta::worst_slack -min] < $hold_before} {
    $inst swapMaster [$db findMaster $name]
    return 0
  }
  if {![dict exists $start_masters [$inst getName]]} {
    dict set start_masters [$inst getName] $name
  }
  puts $log "$kind [$inst getName] $name [$target getName]"
  return 1
}

set slower_of {SL L L R}
for {set round 1} {$round <= 10} {incr round} {
  set swaps 0
  set insts [failing_insts min $hold_margin]
  foreach inst $insts {
    if {![swappable $inst]} continue
    set name [[$inst getMaster] getName]
    if {![regexp {^(.*_ASAP7_75t_)(SL|R|L)$} $name -> stem flavour]} continue
    if {![dict exists $slower_of $flavour]} continue
    set target [$db findMaster $stem[dict get $slower_of $flavour]]
    if {$target eq "NULL"} continue
    incr swaps [try_swap $inst $target hold]
  }
  puts "ECO post-route: hold round $round, $swaps gates one threshold slower"
  incr hold_swaps $swaps
  if {!$swaps} break
}

# Slew
# A pin over the slew limit gets a stronger driver: the net's driver goes to the super-low
# threshold, kept as a hold swap is. In k2-rc-route7 one load of a seven-load XNOR net read
# 320.17 ps against 320.
proc slew_violators {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators
  set text [sta::redirect_string_end]
  set pins {}
  foreach line [split $text "\n"] {
    if {[regexp {^(\S+)\s+[0-9.]+\s+[0-9.]+\s+-[0-9.]+ \(VIOLATED\)} $line -> pin]} {
      lappend pins $pin
    }
  }
  return $pins
}
set slew_swaps 0
for {set round 1} {$round <= 5} {incr round} {
  set swaps 0
  set drivers {}
  foreach pin [slew_violators] {
    set iterm [$block findITerm $pin]
    if {$iterm eq "NULL" || [$iterm getNet] eq "NULL"} continue
    foreach net_iterm [[$iterm getNet] getITerms] {
      if {[$net_iterm isOutputSignal] && [$net_iterm getInst] ni $drivers} {
        lappend drivers [$net_iterm getInst]
      }
    }
  }
  foreach inst $drivers {
    if {![swappable $inst]} continue
    set name [[$inst getMaster] getName]
    if {![regsub {_ASAP7_75t_(R|L)$} $name {_ASAP7_75t_SL} faster]} continue
    set target [$db findMaster $faster]
    if {$target eq "NULL"} continue
    incr swaps [try_swap $inst $target slew]
  }
  puts "ECO post-route: slew round $round, $swaps drivers to the super-low threshold"
  incr slew_swaps $swaps
  if {!$swaps} break
}
close $log

# Cells whose flavour changed in the end, against the routed database
set changed 0
dict for {name master} $start_masters {
  if {[[[$block findInst $name] getMaster] getName] ne $master} {
    incr changed
  }
}
puts "ECO post-route: $setup_swaps setup swaps, $hold_swaps hold swaps, $slew_swaps slew swaps, $changed cells of another threshold than routed"
report_state "after"
report_checks -path_delay max -scenes slow -fields {cap slew fanout} -digits 2
report_checks -path_delay min -scenes fast -fields {cap slew fanout} -digits 2
report_check_types -max_slew -max_capacitance -violators

orfs_write_db $::env(RESULTS_DIR)/6_1_fill.odb
orfs_write_sdc $::env(RESULTS_DIR)/6_1_fill.sdc
