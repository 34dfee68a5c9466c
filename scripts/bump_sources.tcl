# Feed points of the grid for the IR drop: the chip's bumps stand 50 um apart on each rail, VSS offset by half a pitch
# from VDD in both directions, and each bump feeds every M9 strap of its rail under its 16 um pad. Prints the
# [power] sources table of signoff/brm_slice.block.toml.
read_db $::env(ODB_FILE)
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_width [expr {double([$die dx]) / $dbu}]
set die_height [expr {double([$die dy]) / $dbu}]
set pitch 50.0
set pad 16.0

puts "\[power.sources\]"
foreach net_name {VDD VSS} first {25.0 50.0} {
  set net [$block findNet $net_name]
  if {$net eq "NULL"} {
    error "no net $net_name"
  }
  # Centre lines of the rail's M9 straps
  set straps {}
  foreach swire [$net getSWires] {
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      lappend straps [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    }
  }
  if {[llength $straps] == 0} {
    error "$net_name has no M9 strap"
  }
  set points {}
  for {set x $first} {$x < $die_width} {set x [expr {$x + $pitch}]} {
    for {set y [expr {$first == 25.0 ? 25.0 : 50.0}]} {$y < $die_height} {set y [expr {$y + $pitch}]} {
      foreach strap [lsort -real -unique $straps] {
        if {abs($strap - $x) <= $pad / 2.0} {
          lappend points [format {["M9", %.3f, %.3f]} $strap $y]
        }
      }
    }
  }
  if {[llength $points] == 0} {
    error "no bump of $net_name lies over an M9 strap"
  }
  puts "$net_name = \[[join $points {, }]\]"
}
