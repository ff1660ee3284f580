# Functional constraints for the timing models, in one file and without driving cells

# write_timing_model adds the driving cell of the clock port to every arc it writes, which
# shifts the hold and clock-to-output figures that the level above reads. The models are
# therefore written from a copy of the mode's constraints with every set_driving_cell left out.
proc inline {path} {
  set input [open $path]
  set lines [split [read $input] \n]
  close $input
  foreach line $lines {
    if {[regexp {^\s*source\s+(\S+)\s*$} $line -> included] && [file pathtype $included] eq "relative"} {
      puts "# $included"
      inline $included
    } elseif {[regexp {^\s*set_driving_cell\M} $line]} {
      if {[string index $line end] eq "\\"} {
        error "$path: a set_driving_cell that runs over several lines can't be left out"
      }
    } else {
      puts $line
    }
  }
}

set mode_sdc [lindex $argv 0]
puts "# $mode_sdc with its sources inlined and no set_driving_cell, written by flow/views/model_sdc.tcl"
inline $mode_sdc
