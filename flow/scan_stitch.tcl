# Scan chains stitched by location after global placement
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set link_chains 8
set apb_chain 8
set column_width [expr {round(3.0 * $dbu)}]
set port_buffer [[ord::get_db] findMaster BUFx2_ASAP7_75t_L]

# Clock port behind a clock pin, through gates, buffers and inverters
proc clock_port {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 32 && $net ne "NULL"} {incr depth} {
    foreach bterm [$net getBTerms] {
      return [$bterm getName]
    }
    set driver ""
    foreach pin [$net getITerms] {
      if {[$pin isOutputSignal]} {
        set driver [$pin getInst]
      }
    }
    if {$driver eq ""} break
    set input [$driver findITerm CLK]
    if {$input eq "NULL"} {
      set input [$driver findITerm A]
    }
    if {$input eq "NULL"} break
    set net [$input getNet]
  }
  return ""
}

proc center {inst} {
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Flops fed from a first stage's output, through buffers and inverters
proc next_stages {inst} {
  set found {}
  set pending [list [[$inst findITerm QN] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set load [$iterm getInst]
      if {[[$load getMaster] isSequential]} {
        lappend found $load
      } elseif {[regexp {^(BUF|INV)} [[$load getMaster] getName]]} {
        lappend pending [[$load findITerm Y] getNet]
      }
    }
  }
  return [lsort -unique $found]
}

# Scan flops by clock domain
# A synchronizer's first stage only ever feeds its second stage, so the pair is stitched as
# one unit, first stage then second, and no chain can end on a first stage.
set domains {link_clk {} apb_clk {}}
set followers {}
set scan_flops {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  lappend scan_flops $inst
  if {[string match *_sync.first_q* [$inst getName]]} {
    set next [next_stages $inst]
    if {[llength $next] != 1} {
      utl::error FLW 711 "synchronizer [$inst getName] feeds [llength $next] flops"
    }
    dict set followers [$inst getName] [lindex $next 0]
  }
}
set followed {}
dict for {first second} $followers {
  lappend followed [$second getName]
}
foreach inst $scan_flops {
  if {[$inst getName] in $followed} continue
  set port [clock_port [$inst findITerm CLK]]
  if {![dict exists $domains $port]} {
    utl::error FLW 712 "scan flop [$inst getName] is clocked from '$port'"
  }
  set members [list $inst]
  if {[dict exists $followers [$inst getName]]} {
    lappend members [dict get $followers [$inst getName]]
  }
  dict lappend domains $port [list {*}[center $inst] $members]
}

# U-shaped order within a band
# The band's upper half runs east to west and its lower half back again, each in narrow
# columns walked up and down, so that both ends of a chain lie at the east edge with the
# test pins.
proc band_order {units column_width} {
  set units [lsort -integer -index 1 $units]
  set half [expr {[llength $units] / 2}]
  set order {}
  foreach part [list [lrange $units $half end] [lrange $units 0 [expr {$half - 1}]]] \
          direction {west east} {
    set keyed {}
    foreach unit $part {
      lassign $unit x y
      set column [expr {$x / $column_width}]
      set rank [expr {$direction eq "west" ? -$column : $column}]
      set height [expr {$column % 2 ? -$y : $y}]
      lappend keyed [list $rank $height $unit]
    }
    foreach item [lsort -integer -index 0 [lsort -integer -index 1 $keyed]] {
      lappend order [lindex $item 2]
    }
  }
  return $order
}

# Link chains in bands of equal length, lowest band to the lowest scan_in pin
set units [lsort -integer -index 1 [dict get $domains link_clk]]
set total 0
foreach unit $units {
  incr total [llength [lindex $unit 2]]
}
set pin_heights {}
for {set chain 0} {$chain < $link_chains} {incr chain} {
  set box [[lindex [[$block findBTerm "scan_in\[$chain\]"] getBPins] 0] getBBox]
  lappend pin_heights [list $chain [$box yMin]]
}
set bands [lsort -integer -index 1 $pin_heights]
set chains {}
set taken 0
set band 0
set current {}
foreach unit $units {
  lappend current $unit
  incr taken [llength [lindex $unit 2]]
  if {$taken >= round(double($total) * ($band + 1) / $link_chains) && $band < $link_chains - 1} {
    dict set chains [lindex $bands $band 0] [band_order $current $column_width]
    set current {}
    incr band
  }
}
dict set chains [lindex $bands $band 0] [band_order $current $column_width]
dict set chains $apb_chain [band_order [dict get $domains apb_clk] $column_width]

# Port buffers, placed at their pins for legalization
proc port_buffer {block master bterm name} {
  set box [[lindex [$bterm getBPins] 0] getBBox]
  set core [$block getCoreArea]
  set x [expr {max([$core xMin], min([$box xMin], [$core xMax] - [$master getWidth]))}]
  set y [expr {max([$core yMin], min([$box yMin], [$core yMax] - [$master getHeight]))}]
  set buffer [odb::dbInst_create $block $master $name]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# Stitching
# scan_out is tied low in the RTL, and the tie goes.
set report [open $::env(REPORTS_DIR)/scan_chains.rpt w]
puts $report "chain  clock     length  scan_in       scan_out      inverted"
set listing {}
foreach chain [lsort -integer [dict keys $chains]] {
  set in_port [$block findBTerm "scan_in\[$chain\]"]
  set out_port [$block findBTerm "scan_out\[$chain\]"]
  set out_net [$out_port getNet]
  foreach iterm [$out_net getITerms] {
    set tie [$iterm getInst]
    if {![string match TIE* [[$tie getMaster] getName]]} {
      utl::error FLW 713 "scan_out\[$chain\] is driven by [$tie getName]"
    }
    odb::dbInst_destroy $tie
  }

  set input_buffer [port_buffer $block $port_buffer $in_port scan_in_buffer_$chain]
  [$input_buffer findITerm A] connect [$in_port getNet]
  set previous [odb::dbNet_create $block scan_in_buffered_$chain]
  [$input_buffer findITerm Y] connect $previous

  set length 0
  foreach unit [dict get $chains $chain] {
    foreach flop [lindex $unit 2] {
      [$flop findITerm SI] connect $previous
      set output [$flop findITerm QN]
      set previous [$output getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$flop getName]_scan_qn]
        $output connect $previous
      }
      incr length
      lassign [center $flop] x y
      lappend listing [format "%d %5d %10.3f %10.3f %s" $chain $length \
        [expr {double($x) / $dbu}] [expr {double($y) / $dbu}] [$flop getName]]
    }
  }

  set output_buffer [port_buffer $block $port_buffer $out_port scan_out_buffer_$chain]
  [$output_buffer findITerm A] connect $previous
  [$output_buffer findITerm Y] connect $out_net
  set clock [expr {$chain == $apb_chain ? "apb_clk" : "link_clk"}]
  set inverted [expr {$length % 2 ? "yes" : "no"}]
  puts $report [format "%5d  %-8s  %6d  %-12s  %-12s  %s" $chain $clock $length \
    [$in_port getName] [$out_port getName] $inverted]
}

# Each flop inverts from SI to QN, so a chain of odd length returns its bits inverted.
puts $report "\nchain position x_um y_um instance"
puts $report [join $listing "\n"]
close $report

# Every scan flop on exactly one chain, traced back from the pins
set seen {}
foreach chain [lsort -integer [dict keys $chains]] {
  set net [[[$block findInst scan_in_buffer_$chain] findITerm Y] getNet]
  set length 0
  while 1 {
    set next ""
    foreach iterm [$net getITerms] {
      if {[[$iterm getMTerm] getName] eq "SI"} {
        set next [$iterm getInst]
      }
    }
    if {$next eq ""} break
    if {[dict exists $seen [$next getName]]} {
      utl::error FLW 714 "[$next getName] is stitched twice"
    }
    dict set seen [$next getName] $chain
    incr length
    set net [[$next findITerm QN] getNet]
  }
  set end [[[$block findInst scan_out_buffer_$chain] findITerm A] getNet]
  if {$net ne $end} {
    utl::error FLW 715 "chain $chain breaks after $length flops"
  }
  puts "Scan chain $chain: $length flops"
}
if {[dict size $seen] != [llength $scan_flops]} {
  utl::error FLW 716 "[dict size $seen] of [llength $scan_flops] scan flops stitched"
}
source flow/scan_enable_tree.tcl
