# Places a row of pins along one edge, in order, centred on a point of that
# edge. Pins sit every eighth track of their layer.
proc place_edge_pins { edge center names } {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set die [$block getDieArea]
  set die_width [expr {double([$die xMax]) / $dbu}]
  set die_height [expr {double([$die yMax]) / $dbu}]

  if { $edge == "west" || $edge == "east" } {
    set layer [[[ord::get_db] getTech] findLayer M4]
    set tracks [[$block findTrackGrid $layer] getGridY]
  } else {
    set layer [[[ord::get_db] getTech] findLayer M5]
    set tracks [[$block findTrackGrid $layer] getGridX]
  }
  set layer_width [expr {double([$layer getWidth]) / $dbu}]
  set pitch [expr {double([lindex $tracks 1] - [lindex $tracks 0]) / $dbu}]
  set offset [expr {double([lindex $tracks 0]) / $dbu}]
  set step [expr {8 * $pitch}]

  set first [expr {$center - ([llength $names] - 1) * $step / 2.0}]
  set first [expr {$offset + round(($first - $offset) / $pitch) * $pitch}]
  set position $first
  foreach name $names {
    switch $edge {
      west {
        set location [list 0 $position]
        set size [list 0.4 $layer_width]
      }
      east {
        set location [list $die_width $position]
        set size [list 0.4 $layer_width]
      }
      north {
        set location [list $position $die_height]
        set size [list $layer_width 0.4]
      }
      south {
        set location [list $position 0]
        set size [list $layer_width 0.4]
      }
    }
    place_pin -pin_name $name -layer [$layer getName] -location $location -pin_size $size \
      -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Bus bits in ascending order, as the netlist names them
proc bus_bits { name width } {
  set bits {}
  for { set i 0 } { $i < $width } { incr i } {
    lappend bits "${name}\[$i\]"
  }
  return $bits
}

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set die_width [expr {double([[$block getDieArea] xMax]) / $dbu}]
set die_height [expr {double([[$block getDieArea] yMax]) / $dbu}]

# RASTERIZER, WEST
# Lanes 0 to 3 enter below the controls and lanes 4 to 7 above them, as the
# solver halves sit on either side of the crossbar.
set dose [bus_bits rast_dose 64]
set west [concat [lrange $dose 0 31] rast_valid rast_ready rast_last \
  [bus_bits rast_tag 8] [lrange $dose 32 63]]
place_edge_pins west [expr {$die_height / 2.0}] $west

# AHB, NORTH
# Above the lookup macros and the register block beneath, with hclk in the
# middle of the group.
set north [concat [bus_bits ahb_haddr 16] [bus_bits ahb_hwdata 32] hresetn hclk \
  ahb_hsel [bus_bits ahb_htrans 2] ahb_hwrite [bus_bits ahb_hsize 3] \
  [bus_bits ahb_hburst 3] [bus_bits ahb_hprot 4] ahb_hready \
  ahb_hreadyout ahb_hresp ahb_irq [bus_bits ahb_hrdata 32]]
place_edge_pins north [expr {0.3 * $die_width}] $north

# BLANKER LINK, EAST
# Each group keeps its nine pins together with the clock in the middle, group
# 0 to the north. An empty pin slot separates the groups.
set group_span [expr {10 * 8 * 0.048}]
for { set group 0 } { $group < 4 } { incr group } {
  set data [bus_bits blk_d$group 8]
  set pins [concat [lrange $data 0 3] blk_clk$group [lrange $data 4 7]]
  place_edge_pins east [expr {$die_height / 2.0 + (1.5 - $group) * $group_span}] $pins
}

# CLOCK, RESET AND TEST, SOUTH
set south [concat [bus_bits scan_in 16] scan_en test_mode core_clk core_rst_n \
  [bus_bits scan_out 16]]
place_edge_pins south [expr {$die_width / 2.0}] $south
