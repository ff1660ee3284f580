# Whether the database has detailed routing
proc has_wires {block} {
  foreach net [$block getNets] {
    if {[$net getWire] ne "NULL"} {
      return 1
    }
  }
  return 0
}
