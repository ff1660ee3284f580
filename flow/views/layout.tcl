# Abstract and netlists of the block
source $::env(SCRIPTS_DIR)/util.tcl
source $::env(PLATFORM_TCL)
foreach library $::env(SLOW_LIB_FILES) {
  read_liberty $library
}
read_db $::env(VIEWS_ODB)
set block [ord::get_db_block]
set views $::env(VIEWS_DIR)/$::env(DESIGN_NAME)

# Netlists
write_verilog -remove_cells [find_physical_only_masters] $views.v
write_verilog -include_pwr_gnd ${views}_pg.v

# Abstract
write_abstract_lef -bloat_occupied_layers $views.lef

# Every occupied layer is obstructed over the whole block, M7 too, but the reserved M7 stripes
# are kept for routes of the level above. The M7 obstruction is therefore cut into the pieces
# between the stripes, which the floorplan left in the database as obstructions.
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set stripes {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[[$box getTechLayer] getName] eq "M7" && [$box yMin] <= [$die yMin] && [$box yMax] >= [$die yMax]} {
    lappend stripes [list [$box xMin] [$box xMax]]
  }
}
if {![llength $stripes]} {
  error "no reserved M7 stripes in $::env(VIEWS_ODB)"
}

proc lef_rect {x0 x1 die dbu} {
  set coordinates {}
  foreach value [list [expr {$x0 - [$die xMin]}] 0 [expr {$x1 - [$die xMin]}] [$die dy]] {
    lappend coordinates [format %.3f [expr {double($value) / $dbu}]]
  }
  return "     RECT  [join $coordinates] ;"
}

set pieces {}
set left [$die xMin]
foreach stripe [lsort -integer -index 0 $stripes] {
  lassign $stripe start end
  if {$start > $left} {
    lappend pieces [lef_rect $left $start $die $dbu]
  }
  set left [expr {max($left, $end)}]
}
if {$left < [$die xMax]} {
  lappend pieces [lef_rect $left [$die xMax] $die $dbu]
}

set input [open $views.lef]
set lines [split [string trimright [read $input] \n] \n]
close $input
set edited {}
set section ""
set layer ""
set replaced 0
foreach line $lines {
  if {[regexp {^\s*OBS\s*$} $line]} {
    set section obs
  } elseif {$section eq "obs" && [regexp {^\s*END\s*$} $line]} {
    set section ""
  } elseif {$section eq "obs" && [regexp {^\s*LAYER\s+(\S+)} $line -> layer]} {
    if {$layer eq "M7"} {
      lappend edited $line {*}$pieces
      incr replaced
      continue
    }
  } elseif {$section eq "obs" && $layer eq "M7" && [regexp {^\s*RECT\M} $line]} {
    continue
  }
  lappend edited $line
}
if {$replaced != 1} {
  error "$views.lef: expected one M7 obstruction, found $replaced"
}
set output [open $views.lef w]
puts $output [join $edited \n]
close $output
puts "Abstract: M7 obstruction in [llength $pieces] pieces around [llength $stripes] reserved stripes"
