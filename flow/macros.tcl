set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_llx [expr {double([$core xMin]) / $dbu}]
set core_lly [expr {double([$core yMin]) / $dbu}]
set core_urx [expr {double([$core xMax]) / $dbu}]
set core_ury [expr {double([$core yMax]) / $dbu}]
lassign $::env(MACRO_PLACE_HALO) halo_x halo_y

# Macros of one master, in name order
proc macros_of { master_name } {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    if { [[$inst getMaster] getName] == $master_name } {
      lappend found [$inst getName]
    }
  }
  return [lsort -dictionary $found]
}

# Width of the channel in front of a macro's pin edge. Every data input gets
# room for five hold buffers, as the macros need about 50 ps of hold at every
# corner, and every output one buffer, at half density over the macro's
# height. A halo on either side keeps the pins reachable.
proc channel_width { master_name halo } {
  set db [ord::get_db]
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  set master [$db findMaster $master_name]
  set buffer [$db findMaster $::env(HOLD_BUF_CELL)]
  set inputs 0
  set outputs 0
  foreach mterm [$master getMTerms] {
    if { [$mterm getSigType] != "SIGNAL" || [string match *clk [$mterm getName]] } {
      continue
    }
    if { [$mterm getIoType] == "INPUT" } {
      incr inputs
    } else {
      incr outputs
    }
  }
  set buffer_area [expr {double([$buffer getWidth]) * [$buffer getHeight] / $dbu / $dbu}]
  set height [expr {double([$master getHeight]) / $dbu}]
  set band [expr {(5 * $inputs + $outputs) * $buffer_area / (0.5 * $height)}]
  set width [expr {2.0 * $halo + $band}]
  set width [expr {0.432 * ceil($width / 0.432)}]
  puts [format "Channel of %s: %d inputs, %d outputs, %.3f um" $master_name $inputs $outputs $width]
  return $width
}

# Places a macro and then moves it by less than one M4 pitch, up or down as
# given, so that its pins on M4 sit on the routing tracks.
proc place_on_tracks { name x y orientation direction } {
  place_macro -macro_name $name -location [list $x $y] -orientation $orientation -exact

  set block [ord::get_db_block]
  set inst [$block findInst $name]
  set tracks [[$block findTrackGrid [[[ord::get_db] getTech] findLayer M4]] getGridY]
  set pitch [expr {[lindex $tracks 1] - [lindex $tracks 0]}]
  foreach iterm [$inst getITerms] {
    if { [[$iterm getMTerm] getSigType] == "SIGNAL" } {
      set box [$iterm getBBox]
      break
    }
  }
  set residue [expr {(([$box yMin] + [$box yMax]) / 2 - [lindex $tracks 0]) % $pitch}]
  if { $residue == 0 } {
    return
  }
  lassign [$inst getLocation] x y
  $inst setPlacementStatus PLACED
  if { $direction == "up" } {
    $inst setLocation $x [expr {$y + $pitch - $residue}]
  } else {
    $inst setLocation $x [expr {$y - $residue}]
  }
  $inst setPlacementStatus LOCKED
}

# LOOKUP MACROS, WEST-CENTRE
# Upright, flush with the south core edge, pins turned east toward the solver.
# The west strip holds the input registers at the rasterizer pins.
set west_strip 10.8
set lookup_master fakeram_256x128
set lookup_width [expr {double([[[ord::get_db] findMaster $lookup_master] getWidth]) / $dbu}]
set lookup_height [expr {double([[[ord::get_db] findMaster $lookup_master] getHeight]) / $dbu}]
set lookup_channel [channel_width $lookup_master $halo_x]
set x [expr {$core_llx + $west_strip}]
foreach name [macros_of $lookup_master] {
  place_on_tracks $name $x $core_lly MY up
  set x [expr {$x + $lookup_width + $lookup_channel}]
}

# REORDER BANKS, EAST-CENTRE
# Two rows of four, flush with the south and north core edges, pins facing
# west toward the crossbar. The east strip holds the output stage and the
# launch flops.
set east_strip 10.8
set bank_master fakeregfile_128x64
set bank_width [expr {double([[[ord::get_db] findMaster $bank_master] getWidth]) / $dbu}]
set bank_height [expr {double([[[ord::get_db] findMaster $bank_master] getHeight]) / $dbu}]
set bank_channel [channel_width $bank_master $halo_x]
set row_span [expr {4 * $bank_width + 3 * $bank_channel}]
set bank_llx [expr {$core_urx - $east_strip - $row_span}]
set banks [macros_of $bank_master]
for { set column 0 } { $column < 4 } { incr column } {
  set x [expr {$bank_llx + $column * ($bank_width + $bank_channel)}]
  set south [lindex $banks $column]
  set north [lindex $banks [expr {$column + 4}]]
  place_on_tracks $south $x $core_lly R0 up
  place_on_tracks $north $x [expr {$core_ury - $bank_height}] MX down
}

# CHANNEL BLOCKAGES
# Soft blockages keep global placement out of the channels between macros,
# which then take only the hold and repair buffers.
set lookups [macros_of $lookup_master]
for { set i 0 } { $i < 3 } { incr i } {
  set west [[$block findInst [lindex $lookups $i]] getBBox]
  set east [[$block findInst [lindex $lookups [expr {$i + 1}]]] getBBox]
  create_blockage -soft -region [list \
    [expr {double([$west xMax]) / $dbu + $halo_x}] [expr {double([$west yMin]) / $dbu}] \
    [expr {double([$east xMin]) / $dbu - $halo_x}] [expr {double([$west yMax]) / $dbu}]]
}
for { set column 0 } { $column < 3 } { incr column } {
  foreach row {0 4} {
    set west [[$block findInst [lindex $banks [expr {$row + $column}]]] getBBox]
    set east [[$block findInst [lindex $banks [expr {$row + $column + 1}]]] getBBox]
    create_blockage -soft -region [list \
      [expr {double([$west xMax]) / $dbu + $halo_x}] [expr {double([$west yMin]) / $dbu}] \
      [expr {double([$east xMin]) / $dbu - $halo_x}] [expr {double([$west yMax]) / $dbu}]]
  }
}

puts [format "Macros: lookup channel %.3f um, bank channel %.3f um, bank rows from x %.3f um" \
  $lookup_channel $bank_channel $bank_llx]
