# SRAM clock pins back on the tree, then port budgets and repair against the built tree
set block [ord::get_db_block]

# Leaves of the ungated tree that drive clock gates
# A gate's input edge sets its delay, so nothing else may load these nets. Hung straight on
# them, eight SRAM pins and their wires put the registers behind those gates 100 ps late.
proc gate_leaves {root} {
  set leaves {}
  set pending [list $root]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set gates 0
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      if {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
        lappend pending [[$inst findITerm Y] getNet]
      } elseif {[string match ICG* [[$inst getMaster] getName]]} {
        incr gates
      }
    }
    if {$gates} {
      lappend leaves $net
    }
  }
  return $leaves
}

proc driver {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getInst]
    }
  }
  return ""
}

# Each SRAM gets a buffer of its own, set beside the driver of the nearest gate leaf so that
# the leaf only sees one more input pin, with the long wire to the SRAM behind the new buffer.
# The SRAM is then clocked about a gate and a subtree ahead of the registers around it. Its
# inputs have 50 ps of hold and come straight from registers, so this saves a string of hold
# buffers on each of them, while their setup and the read paths have hundreds of ps to spare.
set sram_pins {}
foreach entry $::sram_clock_pins {
  lassign $entry inst_name pin_name root_name
  dict lappend sram_pins $inst_name [list $pin_name $root_name]
}
set taps {}
set sram_count 0
dict for {inst_name pins} $sram_pins {
  set inst [$block findInst $inst_name]
  lassign [lindex $pins 0] pin_name root_name
  lassign [[$inst findITerm $pin_name] getAvgXY] found x y
  if {![dict exists $taps $root_name]} {
    dict set taps $root_name [gate_leaves [$block findNet $root_name]]
  }
  set best_distance inf
  foreach leaf [dict get $taps $root_name] {
    lassign [[driver $leaf] getLocation] leaf_x leaf_y
    set distance [expr {abs($leaf_x - $x) + abs($leaf_y - $y)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set tap $leaf
    }
  }
  if {$best_distance == inf} {
    utl::error FLW 721 "no clock-gate leaf below $root_name for $inst_name"
  }
  set tap_driver [driver $tap]
  set buffer [odb::dbInst_create $block [$tap_driver getMaster] clkbuf_sram_$sram_count]
  $buffer setLocation {*}[$tap_driver getLocation]
  $buffer setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_sram_$sram_count]
  $net setSigType CLOCK
  [$buffer findITerm A] connect $tap
  [$buffer findITerm Y] connect $net
  foreach pin $pins {
    [$inst findITerm [lindex $pin 0]] connect $net
  }
  puts "SRAM clock $inst_name on [$buffer getName] from [$tap getName]"
  incr sram_count
}

# Late gated trees one level up
# The builder balances gated trees coarsely, and the deepest (the 256 fabric_q registers behind
# one gate, three buffer levels) lands about 30 ps after the mean, and so can the 32-register
# lane gates of the PHY input register. A gate whose registers average over 20 ps late is moved
# from its leaf onto the net that feeds the leaf if it has 200 registers or more, or if most of
# them are port registers. Other small late gates are left alone, since their registers sit on
# internal paths only.
source /opt/signoff/sdc.tcl
set ::clock_tree_built 1
proc gated_registers {net} {
  set found {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[[$inst getMaster] isSequential]} {
      lappend found [$inst getName]
    } elseif {[regexp {^(clkbuf|delaybuf)_} [$inst getName]]} {
      lappend found {*}[gated_registers [[$inst findITerm Y] getNet]]
    }
  }
  return $found
}
proc port_registers {block} {
  set found {}
  foreach bterm [$block getBTerms] {
    if {![regexp {^(phy|fab)_} [$bterm getName]]} continue
    set input [expr {[$bterm getIoType] eq "INPUT"}]
    set pending [list [$bterm getNet]]
    for {set depth 0} {$depth < 3 && [llength $pending]} {incr depth} {
      set next {}
      foreach net $pending {
        foreach iterm [$net getITerms] {
          set inst [$iterm getInst]
          if {[[$inst getMaster] isSequential]} {
            dict set found [$inst getName] 1
          } elseif {[regexp {^(BUF|INV)} [[$inst getMaster] getName]]} {
            if {$input && [$iterm isInputSignal]} {
              lappend next [[$inst findITerm Y] getNet]
            } elseif {!$input && [$iterm isOutputSignal]} {
              lappend next [[$inst findITerm A] getNet]
            }
          }
        }
      }
      set pending $next
    }
  }
  return $found
}
proc move_late_gates {block ports pattern} {
  estimate_parasitics -placement
  lassign [::clock_arrival::measure link_clk] clock_name clock_pins clock_means
  set latency {}
  dict for {pin corners} $clock_pins {
    dict set latency [[[sta::sta_to_db_pin $pin] getInst] getName] [dict get $corners slow]
  }
  set moved 0
  foreach inst [$block getInsts] {
    if {![string match ICG* [[$inst getMaster] getName]]} continue
    set gated [[$inst findITerm GCLK] getNet]
    if {$gated eq "NULL"} continue
    set times {}
    set at_ports 0
    foreach name [gated_registers $gated] {
      if {[dict exists $latency $name]} { lappend times [dict get $latency $name] }
      if {[dict exists $ports $name]} { incr at_ports }
    }
    if {![llength $times]} continue
    set late [expr {([tcl::mathop::+ {*}$times] / [llength $times] - [dict get $clock_means slow]) * 1e12}]
    if {$late < 20 || ([llength $times] < 200 && 2 * $at_ports < [llength $times])} continue
    set clock_pin [$inst findITerm CLK]
    set leaf [driver [$clock_pin getNet]]
    if {![regexp $pattern [$leaf getName]]} continue
    set feed [[$leaf findITerm A] getNet]
    if {[llength [$feed getBTerms]]} continue
    $clock_pin disconnect
    $clock_pin connect $feed
    puts [format "Clock gate %s (%d registers, %+.1f ps) moved from %s to %s" [$inst getName] [llength $times] $late [$leaf getName] [$feed getName]]
    incr moved
  }
  return $moved
}
set ports [port_registers $block]
move_late_gates $block $ports {^clkbuf_leaf_}

# One delay buffer fewer ahead of the register tree
# The builder delays the ungated registers to the latest gated tree. Once the deep gates are
# fed higher, that leaves the ungated port registers about 30 ps after the mean.
foreach inst [$block getInsts] {
  if {![string match clkbuf_regs_*_link_clk [$inst getName]]} continue
  set input [$inst findITerm A]
  set delay [driver [$input getNet]]
  if {$delay eq "" || ![string match delaybuf_* [$delay getName]]} continue
  set feed [[$delay findITerm A] getNet]
  set old [$input getNet]
  puts "Delay buffer [$delay getName] taken out ahead of [$inst getName]"
  $input disconnect
  [$delay findITerm A] disconnect
  odb::dbInst_destroy $delay
  odb::dbNet_destroy $old
  $input connect $feed
}

# Output drivers beside their pins
# The Liberty view of the block has one load axis, at the driver, so it cannot carry the
# delay of the outside load through a long wire from the driver to the pin (3 to 7 ps on
# fab_tx_ready, apb_pready and apb_pslverr in the views of k2-flow2). An output buffer more
# than 10 um from its pin is moved beside it.
set core [$block getCoreArea]
set dbu [$block getDbUnitsPerMicron]
set moved 0
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  set buffer [driver [$bterm getNet]]
  if {$buffer eq "" || ![string match BUF* [[$buffer getMaster] getName]]} continue
  set pin [[lindex [$bterm getBPins] 0] getBBox]
  set pin_x [expr {([$pin xMin] + [$pin xMax]) / 2}]
  set pin_y [expr {([$pin yMin] + [$pin yMax]) / 2}]
  lassign [$buffer getLocation] x y
  if {abs($x - $pin_x) + abs($y - $pin_y) < 10 * $dbu} continue
  set master [$buffer getMaster]
  set x [expr {max([$core xMin], min($pin_x - [$master getWidth] / 2, [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min($pin_y - [$master getHeight] / 2, [$core yMax] - [$master getHeight]))}]
  $buffer setLocation $x $y
  incr moved
}
puts "Output buffers moved beside their pins: $moved"

# Clock-pin slew
# Sign-off holds every clock pin to 60 ps at the typical corner, and the tree builder and the
# flow's repair look at Liberty's limit only. In k2-signoff3, 37 pins ended between 60 and
# 94 ps: H-tree leaf buffers 40 um from the registers they drive, leaf buffers with 24
# registers over 55 um, and registers hung straight on a trunk net. Each clock net with a sink
# over CLOCK_SLEW_LIMIT_PS at the slow corner (placement parasitics, the clock wire at M5's
# value) is mended in this order, one step a pass:
# - a buffer more than 10 um from the centre of its sinks moves there, so that the long wire
#   is driven by the level above, which has few loads;
# - a buffer below the largest is replaced by the next larger one;
# - registers hung on a net that also feeds buffers or clock gates get a buffer of their own
#   at their centre (they were a leaf level early);
# - a leaf net of registers alone is split in two halves along its longer side, each under a
#   buffer of the driver's kind at its centre, so that both keep the same depth;
# - a clock gate that drives its subtree's root buffer from more than 5 um away gets the
#   buffer beside it.
# Nets made by this repair are not split again.
set slew_limit $::env(CLOCK_SLEW_LIMIT_PS)
set clock_buffers {BUFx4f_ASAP7_75t_L BUFx6f_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12f_ASAP7_75t_L BUFx16f_ASAP7_75t_L}
source [file join [file dirname [info script]] clock_nets.tcl]
set slew_moved 0
set slew_resized 0
set slew_left {}
for {set pass 1} {$pass <= 5} {incr pass} {
  estimate_parasitics -placement
  set misses [clock_slew_misses $block $slew_limit]
  set pins 0
  set worst 0
  dict for {name slews} $misses {
    incr pins [llength $slews]
    set worst [expr {max($worst, [tcl::mathfunc::max {*}$slews])}]
  }
  puts [format "Clock slew pass %d: %d pins on %d nets over %.0f ps, worst %.1f ps" $pass $pins [dict size $misses] $slew_limit $worst]
  if {![dict size $misses] || $pass == 5} break
  dict for {name slews} $misses {
    set net [$block findNet $name]
    set drv [driver $net]
    if {$drv eq ""} {
      dict set slew_left $name "no driving cell"
      continue
    }
    set master [[$drv getMaster] getName]
    set size [lsearch $clock_buffers $master]
    set sinks {}
    foreach iterm [$net getITerms] {
      if {[$iterm isInputSignal]} { lappend sinks $iterm }
    }
    # A clock gate that drives the root buffer of its subtree from afar: the buffer moves
    # beside the gate and drives the long wire itself.
    if {$size < 0 && [llength $sinks] == 1
        && [lsearch $clock_buffers [[[[lindex $sinks 0] getInst] getMaster] getName]] >= 0} {
      set sink_buffer [[lindex $sinks 0] getInst]
      lassign [$sink_buffer getLocation] sink_x sink_y
      lassign [$drv getLocation] x y
      if {abs($x - $sink_x) + abs($y - $sink_y) > 5 * [$block getDbUnitsPerMicron]} {
        $sink_buffer setLocation $x $y
        incr slew_moved
        continue
      }
    }
    set sinks {}
    set registers {}
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      lappend sinks $iterm
      set kind [[$iterm getInst] getMaster]
      if {[$kind isSequential] && ![string match ICG* [$kind getName]] || [$kind isBlock]} {
        lappend registers $iterm
      }
    }
    lassign [centre $sinks] centre_x centre_y
    lassign [$drv getLocation] x y
    set dbu [$block getDbUnitsPerMicron]
    if {$size >= 0 && abs($x - $centre_x) + abs($y - $centre_y) > 10 * $dbu} {
      $drv setLocation $centre_x $centre_y
      incr slew_moved
    } elseif {$size >= 0 && $size < [llength $clock_buffers] - 1} {
      $drv swapMaster [[ord::get_db] findMaster [lindex $clock_buffers [expr {$size + 1}]]]
      incr slew_resized
    } elseif {[string match clknet_slew_* $name]} {
      dict set slew_left $name "made by this repair"
    } elseif {[llength $registers] && [llength $registers] < [llength $sinks]} {
      clock_buffer $block [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L] $net $registers slew
      puts "Clock slew: [llength $registers] registers on $name under a buffer of their own"
    } elseif {[llength $registers] == [llength $sinks] && [llength $sinks] >= 4 && $size >= 0} {
      set box [$net getTermBBox]
      set axis [expr {[$box dx] >= [$box dy] ? 1 : 2}]
      set placed {}
      foreach iterm $sinks {
        lassign [$iterm getAvgXY] found x y
        lappend placed [list $iterm $x $y]
      }
      set placed [lsort -integer -index $axis $placed]
      set half [expr {[llength $placed] / 2}]
      foreach group [list [lrange $placed 0 [expr {$half - 1}]] [lrange $placed $half end]] {
        clock_buffer $block [$drv getMaster] $net [lmap entry $group { lindex $entry 0 }] slew
      }
      puts "Clock slew: $name ([llength $sinks] sinks under $master) split in two"
    } else {
      dict set slew_left $name "[llength $sinks] sinks under $master"
    }
  }
}
dict for {name reason} $slew_left {
  puts "Clock slew: $name left as it is ($reason)"
}
puts "Clock slew repair: $slew_moved buffers moved, $slew_resized resized, [clock_buffers_made slew] added"

# Late gates once more, since the slew repair shifts the gated trees (in k2-clk-c the fabric
# input register ended 52.5 ps after the mean without this round). A gate may now also move up
# from a delay or trunk buffer: with leaves only (k2-clk-d) three lane gates of the PHY output
# register stayed on a delay net and its registers reached +42.5 ps at the slow corner, and
# with this round (k2-clk-i) +33.8 ps. Then the slew as it stands.
puts "Clock gates moved after the slew repair: [move_late_gates $block $ports {^(clkbuf|delaybuf)_}]"
set misses [clock_slew_misses $block $slew_limit]
puts "Clock slew after the tree step: [tcl::mathop::+ 0 {*}[lmap {name slews} $misses {llength $slews}]] pins over $slew_limit ps"
dict for {name slews} $misses {
  puts [format "  %s: %d pins, worst %.1f ps" $name [llength $slews] [tcl::mathfunc::max {*}$slews]]
}
detailed_placement

# Port budgets from the built tree
set ::clock_tree_built 1
source $::env(MISTI_SDC)
estimate_parasitics -placement

# Scan chains on the built tree
source [file join [file dirname [info script]] scan_reorder.tcl]
estimate_parasitics -placement

# Repair
# The reorder restitches the scan data nets after placement's repair. Their slew and
# capacitance repair comes after global route, since repair_design in this session stops on
# a pin that the reorder took away (ORD-2018).
repair_timing_helper
detailed_placement
check_placement -verbose
