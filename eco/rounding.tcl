# A functional ECO on a final database: convergent rounding on release 1.0's (release 1.1), with the control block
# mend (release 1.3), and the mend alone on the grade's (release 1.4). The start database and its constraints are
# copied into this variant as eco_start.*, and eco_patch.tcl is the patch that eco/cones.py wrote from the start's
# synthesized netlist and the patched RTL's.
source $::env(SCRIPTS_DIR)/load.tcl
load_design eco_start.odb eco_start.sdc
source $::env(RESULTS_DIR)/eco_patch.tcl

set block [ord::get_db_block]
set db [ord::get_db]

# START STATE
# Every instance of the start database keeps its place. Its status is restored once the new cells are legal. The
# pins of every net are kept too, since only nets whose pins change are routed again.
proc eco_net_pins { net } {
  set pins {}
  foreach iterm [$net getITerms] {
    lappend pins "[[$iterm getInst] getName]/[[$iterm getMTerm] getName]"
  }
  foreach bterm [$net getBTerms] {
    lappend pins "PIN/[$bterm getName]"
  }
  return [lsort $pins]
}

set start_status {}
set start_places {}
foreach inst [$block getInsts] {
  dict set start_status [$inst getName] [$inst getPlacementStatus]
  dict set start_places [$inst getName] [list [$inst getLocation] [$inst getOrient]]
}
set start_pins {}
foreach net [$block getNets] {
  if { ![$net isSpecial] } {
    dict set start_pins [$net getName] [eco_net_pins $net]
  }
}
puts "eco: [dict size $start_status] instances in the start database"

source $::env(FASTROUTE_TCL)
global_route -start_incremental

# The database keeps a netlist name's brackets escaped.
proc eco_db_name { name } {
  return [string map {[ \\[ ] \\]} $name]
}

proc eco_iterm { inst_name pin_name } {
  set inst [$::block findInst [eco_db_name $inst_name]]
  if { $inst eq "NULL" } {
    error "eco: no instance $inst_name in the database"
  }
  set iterm [$inst findITerm $pin_name]
  if { $iterm eq "NULL" } {
    error "eco: no pin $pin_name on $inst_name"
  }
  return $iterm
}

# The net that a patch reference names: a new net, or the net on a driver pin or port of the start database.
proc eco_net { reference } {
  lassign $reference kind name pin
  switch $kind {
    net {
      set net [$::block findNet $name]
      if { $net eq "NULL" } {
        set net [odb::dbNet_create $::block $name]
      }
      return $net
    }
    pin {
      set net [[eco_iterm $name $pin] getNet]
    }
    port {
      # An input port meets logic only through the flow's port buffer, so a new cell takes that buffer's output.
      set bterm [$::block findBTerm $name]
      set net [$bterm getNet]
      if { [$bterm getIoType] eq "INPUT" } {
        set buffers {}
        foreach iterm [$net getITerms] {
          if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
            lappend buffers [$iterm getInst]
          }
        }
        if { [llength $buffers] == 0 } {
          error "eco: input port $name has no port buffer"
        }
        set buffer [lindex [lsort -command { apply {{a b} { string compare [$a getName] [$b getName] }} } $buffers] 0]
        foreach iterm [$buffer getITerms] {
          if { [$iterm isOutputSignal] } {
            set net [$iterm getNet]
          }
        }
      }
    }
    default {
      error "eco: the patch references $reference, which this script does not connect"
    }
  }
  if { $net eq "NULL" } {
    error "eco: $reference is on no net"
  }
  return $net
}

# NEW CELLS
set new_insts {}
foreach cell $eco_cells {
  lassign $cell name master_name connections
  set master [$db findMaster $master_name]
  if { $master eq "NULL" } {
    error "eco: no master $master_name"
  }
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin_name reference
    [$inst findITerm $pin_name] connect [eco_net $reference]
  }
  lappend new_insts $inst
}
puts "eco: [llength $new_insts] cells added"

# NEW REGISTERS
# A register that the patch adds is the scan twin of its synthesized flop, as in the flow, and takes the clock
# leaf and scan enable of the nearest bit of its own bus. It enters that bit's chain just ahead of it, so only that
# bit's SI moves.
proc eco_neighbour { name } {
  if { ![regexp {^(.*)\[([0-9]+)\](.*)$} $name -> bus bit suffix] } {
    error "eco: new register $name is not a bus bit"
  }
  set best ""
  set best_distance 1e9
  set prefix [eco_db_name "$bus\["]
  foreach inst [$::block getInsts] {
    if { [string first $prefix [$inst getName]] != 0 || ![string match SDFH* [[$inst getMaster] getName]] } {
      continue
    }
    if { [dict exists $::new_registers [$inst getName]] } {
      continue
    }
    regexp {^([0-9]+)} [string range [$inst getName] [string length $prefix] end] -> other
    if { abs($other - $bit) < $best_distance } {
      set best $inst
      set best_distance [expr { abs($other - $bit) }]
    }
  }
  if { $best ne "" } {
    return $best
  }

  # A register of a new bus takes the register whose name shares the longest start with its own, one of its own
  # module. The control block's modules are each on one clock, with no clock gate.
  set own [eco_db_name $name]
  set best_length -1
  foreach inst [$::block getInsts] {
    set other [$inst getName]
    if { ![string match SDFH* [[$inst getMaster] getName]] || [dict exists $::new_registers $other] } {
      continue
    }
    set length 0
    set limit [expr { min([string length $other], [string length $own]) }]
    while { $length < $limit && [string index $other $length] eq [string index $own $length] } {
      incr length
    }
    if { $length > $best_length || ($length == $best_length && $other < [$best getName]) } {
      set best $inst
      set best_length $length
    }
  }
  if { $best eq "" || [string first . [string range $own $best_length end]] >= 0 } {
    error "eco: new register $name has no neighbour in its module"
  }
  return $best
}

set new_registers {}
foreach register $eco_registers {
  dict set new_registers [eco_db_name [lindex $register 0]] 1
}
foreach register $eco_registers {
  lassign $register netlist_name master_name connections
  set name [eco_db_name $netlist_name]
  if { ![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive flavor] } {
    error "eco: new register $name is a $master_name, which has no scan twin"
  }
  set master [$db findMaster SDFHx${drive}_ASAP7_75t_$flavor]
  set neighbour [eco_neighbour $netlist_name]
  set inst [odb::dbInst_create $block $master $name]
  foreach connection $connections {
    lassign $connection pin_name reference
    if { [lindex $reference 0] eq "clock" } {
      [$inst findITerm $pin_name] connect [[$neighbour findITerm CLK] getNet]
    } else {
      [$inst findITerm $pin_name] connect [eco_net $reference]
    }
  }
  [$inst findITerm SE] connect [[$neighbour findITerm SE] getNet]
  set chain_in [$neighbour findITerm SI]
  [$inst findITerm SI] connect [$chain_in getNet]
  $chain_in disconnect
  $chain_in connect [[$inst findITerm QN] getNet]
  $inst setLocation {*}[$neighbour getLocation]
  lappend new_insts $inst
  puts "eco: new register $name beside [$neighbour getName], ahead of it in its chain"
}

# ENDPOINTS
# Each changed register input leaves its old cone for the new one.
set dead_nets {}
foreach endpoint $eco_endpoints {
  lassign $endpoint where reference
  lassign $where kind inst_name pin_name
  if { $kind ne "pin" } {
    error "eco: endpoint $where is not a register or macro pin"
  }
  set iterm [eco_iterm $inst_name $pin_name]
  lappend dead_nets [[$iterm getNet] getName]
  $iterm disconnect
  $iterm connect [eco_net $reference]
}
puts "eco: [llength $eco_endpoints] endpoints moved to the new cones"

# SWEEP
# A gate whose outputs drive nothing is removed, and its inputs are tried in turn. Registers, macros, the clock
# tree and physical cells never are.
proc eco_removable { inst } {
  set master [$inst getMaster]
  if { [$master isBlock] || [$master getType] ne "CORE" } {
    return 0
  }
  if { [regexp {^(SDF|DFF|ICG|DHL|DLL|TAP|FILL|DECAP)} [$master getName]] } {
    return 0
  }
  foreach iterm [$inst getITerms] {
    if { [$iterm isOutputSignal] } {
      set net [$iterm getNet]
      if { $net ne "NULL" && ([llength [$net getITerms]] > 1 || [llength [$net getBTerms]] > 0) } {
        return 0
      }
    }
  }
  return 1
}

set removed {}
while { [llength $dead_nets] > 0 } {
  set net [$block findNet [lindex $dead_nets 0]]
  set dead_nets [lrange $dead_nets 1 end]
  if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
    continue
  }
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    if { ![$iterm isOutputSignal] || ![eco_removable $inst] } {
      continue
    }
    foreach input [$inst getITerms] {
      set input_net [$input getNet]
      if { [$input isInputSignal] && $input_net ne "NULL" } {
        lappend dead_nets [$input_net getName]
      }
    }
    lappend removed [$inst getName]
    odb::dbInst_destroy $inst
    break
  }
  if { [llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0 } {
    odb::dbNet_destroy $net
  }
}
puts "eco: [llength $removed] dead cells removed"
set removed_file [open $::env(RESULTS_DIR)/eco_removed.txt w]
puts $removed_file [join [lsort $removed] "\n"]
close $removed_file

# HOLD BUFFERS
# A new cone that starts at an input port lacks the hold buffers that the flow put behind that port. Each changed
# endpoint and new register input is timed with the start's parasitics and no wire on the new nets, which only makes
# hold worse, and a pin under the target gets BUFx2 cells in R ahead of it, placed and routed with the new cells.
foreach corner $::env(CORNERS) {
  read_spef -corner $corner $::env(RESULTS_DIR)/eco_start.spef
}
set ::clock_tree_built 1
read_sdc $::env(TREE_SDC_FILE)
set_propagated_clock [all_clocks]

set hold_buffer_target 5.0
set hold_pins {}
foreach endpoint $eco_endpoints {
  lassign [lindex $endpoint 0] kind inst_name pin_name
  lappend hold_pins [list $inst_name $pin_name]
}
foreach register $eco_registers {
  lappend hold_pins [list [lindex $register 0] D]
}
set hold_buffers 0
foreach hold_pin $hold_pins {
  lassign $hold_pin inst_name pin_name
  set pin [get_pins "[string map {[ \\[ ] \\]} $inst_name]/$pin_name"]
  set load [[$block findInst [eco_db_name $inst_name]] findITerm $pin_name]
  set location [[$load getInst] getLocation]
  set microns [lmap value $location { expr { double($value) / [$block getDbUnitsPerMicron] } }]
  for { set count 0 } { $count < 4 } { incr count } {
    set slack [get_property $pin slack_min]
    if { $slack eq "INF" || $slack >= $hold_buffer_target } {
      break
    }
    insert_buffer -buffer_cell BUFx2_ASAP7_75t_R -load_pins $pin -location $microns \
      -buffer_name eco_hold_$hold_buffers -net_name eco_hold_net_$hold_buffers
    # The buffer may take another name than the one asked for, so it is found as the new driver of the pin.
    set buffer ""
    foreach iterm [[$load getNet] getITerms] {
      if { [$iterm isOutputSignal] } {
        set buffer [$iterm getInst]
      }
    }
    if { $buffer eq "" || ![string match BUFx2* [[$buffer getMaster] getName]] } {
      error "eco: no hold buffer drives $inst_name/$pin_name"
    }
    lappend new_insts $buffer
    incr hold_buffers
    puts "eco: hold buffer [$buffer getName] ahead of $inst_name/$pin_name, which had [format %.2f $slack] ps"
  }
}
puts "eco: $hold_buffers hold buffers added"

# PLACEMENT
# Each new cell starts at the mean of the cells it connects to, found over a few passes, and the legalizer then
# moves it to the nearest free sites. The start database's cells are locked meanwhile, so none of them moves.
proc eco_center { inst } {
  set box [$inst getBBox]
  return [list [expr { ([$box xMin] + [$box xMax]) / 2 }] [expr { ([$box yMin] + [$box yMax]) / 2 }]]
}

set new_names {}
foreach inst $new_insts {
  dict set new_names [$inst getName] 1
}
set positions {}
for { set pass 0 } { $pass < 8 } { incr pass } {
  foreach inst $new_insts {
    set sum_x 0
    set sum_y 0
    set count 0
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if { $net eq "NULL" || [$net getSigType] ne "SIGNAL" } {
        continue
      }
      foreach other [$net getITerms] {
        set neighbour [$other getInst]
        set name [$neighbour getName]
        if { $name eq [$inst getName] } {
          continue
        }
        if { [dict exists $new_names $name] } {
          if { ![dict exists $positions $name] } {
            continue
          }
          lassign [dict get $positions $name] x y
        } else {
          lassign [eco_center $neighbour] x y
        }
        set sum_x [expr { $sum_x + $x }]
        set sum_y [expr { $sum_y + $y }]
        incr count
      }
    }
    if { $count > 0 } {
      dict set positions [$inst getName] [list [expr { $sum_x / $count }] [expr { $sum_y / $count }]]
    }
  }
}

set box_x0 1e12
set box_y0 1e12
set box_x1 -1e12
set box_y1 -1e12
foreach inst $new_insts {
  if { ![dict exists $positions [$inst getName]] } {
    error "eco: [$inst getName] connects to no placed cell"
  }
  lassign [dict get $positions [$inst getName]] x y
  $inst setLocation [expr { int($x) }] [expr { int($y) }]
  $inst setPlacementStatus PLACED
  set box_x0 [expr { min($box_x0, $x) }]
  set box_y0 [expr { min($box_y0, $y) }]
  set box_x1 [expr { max($box_x1, $x) }]
  set box_y1 [expr { max($box_y1, $y) }]
}

# Fill cells in the 3 um tiles around each new cell's start point make room for it. The rest of the fill stays.
set tile [expr { 3 * [$block getDbUnitsPerMicron] }]
set tiles {}
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  set tile_x [expr { int($x / $tile) }]
  set tile_y [expr { int($y / $tile) }]
  foreach dx {-1 0 1} {
    foreach dy {-1 0 1} {
      dict set tiles [expr { $tile_x + $dx }],[expr { $tile_y + $dy }] 1
    }
  }
}
set removed_fill 0
foreach inst [$block getInsts] {
  if { ![regexp {^(FILLER|DECAP)} [[$inst getMaster] getName]] } {
    continue
  }
  lassign [eco_center $inst] x y
  if { [dict exists $tiles [expr { int($x / $tile) }],[expr { int($y / $tile) }]] } {
    odb::dbInst_destroy $inst
    incr removed_fill
  }
}
puts "eco: $removed_fill fill cells taken out around the new cells"

foreach inst [$block getInsts] {
  if { [$inst getPlacementStatus] eq "PLACED" && ![dict exists $new_names [$inst getName]] } {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement -max_displacement {20 10}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if { [dict exists $start_status $name] } {
    $inst setPlacementStatus [dict get $start_status $name]
  }
}
check_placement -verbose

set moved 0
foreach inst $new_insts {
  lassign [dict get $positions [$inst getName]] x y
  lassign [eco_center $inst] placed_x placed_y
  set moved [expr { max($moved, abs($placed_x - $x) + abs($placed_y - $y)) }]
}
puts "eco: new cells placed, the farthest [format %.2f [expr { $moved / [$block getDbUnitsPerMicron] }]] um from its start point"

# A wire as its segments, vias and patches. The decoder gives a patch only through output arguments, so the patch
# rectangles are read from the raw opcodes (14 is RECT) in decoding order.
proc eco_wire_shapes { wire } {
  set rects {}
  for { set i 0 } { $i < [$wire length] } { incr i } {
    if { ([$wire getOpcode $i] & 0x1f) == 14 } {
      lappend rects [list [$wire getData $i] [$wire getData [expr { $i + 1 }]] \
        [$wire getData [expr { $i + 2 }]] [$wire getData [expr { $i + 3 }]]]
    }
  }
  set shapes {}
  set decoder [odb::dbWireDecoder]
  $decoder begin $wire
  set layer ""
  set previous ""
  set paths [list $odb::dbWireDecoder_PATH $odb::dbWireDecoder_JUNCTION $odb::dbWireDecoder_SHORT \
    $odb::dbWireDecoder_VWIRE]
  while { [set op [$decoder next]] != $odb::dbWireDecoder_END_DECODE } {
    if { $op in $paths } {
      set layer [[$decoder getLayer] getName]
      set previous ""
    } elseif { $op == $odb::dbWireDecoder_POINT || $op == $odb::dbWireDecoder_POINT_EXT } {
      set point [lrange [$decoder getPoint] 0 1]
      if { $previous ne "" && $point ne $previous } {
        lappend shapes [list seg $layer {*}[lsort -dictionary [list $previous $point]]]
      }
      set previous $point
    } elseif { $op == $odb::dbWireDecoder_TECH_VIA || $op == $odb::dbWireDecoder_VIA } {
      if { $op == $odb::dbWireDecoder_TECH_VIA } {
        set via [$decoder getTechVia]
      } else {
        set via [$decoder getVia]
      }
      lappend shapes [list via [$via getName] [[$via getBottomLayer] getName] {*}$previous]
      set bottom [[$via getBottomLayer] getName]
      set layer [expr { $layer eq $bottom ? [[$via getTopLayer] getName] : $bottom }]
    } elseif { $op == $odb::dbWireDecoder_RECT } {
      set rects [lassign $rects delta]
      lassign $previous x y
      lassign $delta dx1 dy1 dx2 dy2
      lappend shapes [list rect $layer [expr { $x + $dx1 }] [expr { $y + $dy1 }] [expr { $x + $dx2 }] \
        [expr { $y + $dy2 }]]
    }
  }
  return [lsort -unique $shapes]
}

# NETS TO ROUTE
# A net is routed again if its pins changed or one of its cells moved, and also if its wires on M1 or M2, or its
# vias from M1, cross a new cell, because the router cannot move a wire that keeps its place and the new cell's pins
# need that room. That holds for clock nets too: in the first trial a clock leaf's M2 wire over a new register was
# left as a short. Every other net keeps its wires.
set moved_cells {}
dict for {name place} $start_places {
  set inst [$block findInst $name]
  if { $inst ne "NULL" && $place ne [list [$inst getLocation] [$inst getOrient]] } {
    dict set moved_cells $name 1
  }
}
set footprint_tile [$block getDbUnitsPerMicron]
set halo [expr { $footprint_tile / 20 }]
set footprints {}
foreach inst $new_insts {
  set box [$inst getBBox]
  set x0 [expr { [$box xMin] - $halo }]
  set y0 [expr { [$box yMin] - $halo }]
  set x1 [expr { [$box xMax] + $halo }]
  set y1 [expr { [$box yMax] + $halo }]
  for { set tx [expr { $x0 / $footprint_tile }] } { $tx <= $x1 / $footprint_tile } { incr tx } {
    for { set ty [expr { $y0 / $footprint_tile }] } { $ty <= $y1 / $footprint_tile } { incr ty } {
      dict lappend footprints $tx,$ty [list $x0 $y0 $x1 $y1]
    }
  }
}

# A start cell that abuts a new one may lose the access point of a pin whose wire stays, and the router then stops
# (DRT-1231), so the signal nets of such cells are routed again too. Clock nets keep their wires.
proc eco_crosses_new_cell { x0 y0 x1 y1 } {
  for { set tx [expr { $x0 / $::footprint_tile }] } { $tx <= $x1 / $::footprint_tile } { incr tx } {
    for { set ty [expr { $y0 / $::footprint_tile }] } { $ty <= $y1 / $::footprint_tile } { incr ty } {
      if { ![dict exists $::footprints $tx,$ty] } {
        continue
      }
      foreach box [dict get $::footprints $tx,$ty] {
        lassign $box bx0 by0 bx1 by1
        if { $x0 <= $bx1 && $x1 >= $bx0 && $y0 <= $by1 && $y1 >= $by0 } {
          return 1
        }
      }
    }
  }
  return 0
}

proc eco_wire_blocks { wire } {
  foreach shape [eco_wire_shapes $wire] {
    switch [lindex $shape 0] {
      seg {
        lassign $shape kind layer from to
        if { $layer ni {M1 M2} } {
          continue
        }
        lassign $from ax ay
        lassign $to bx by
        set box [list [expr { min($ax, $bx) }] [expr { min($ay, $by) }] [expr { max($ax, $bx) }] [expr { max($ay, $by) }]]
      }
      via {
        lassign $shape kind via_name layer x y
        if { $layer ne "M1" } {
          continue
        }
        set box [list $x $y $x $y]
      }
      rect {
        lassign $shape kind layer rx0 ry0 rx1 ry1
        if { $layer ni {M1 M2} } {
          continue
        }
        set box [list [expr { min($rx0, $rx1) }] [expr { min($ry0, $ry1) }] [expr { max($rx0, $rx1) }] [expr { max($ry0, $ry1) }]]
      }
    }
    if { [eco_crosses_new_cell {*}$box] } {
      return 1
    }
  }
  return 0
}

# Tie nets keep no guides either, and the router stopped on the D pin of a spare flop whose tie net it ripped up near a
# new cell (DRT-1231), so they are routed again too, with the nets of any pin that a failed attempt named.
set access_nets {}
foreach inst [$block getInsts] {
  if { [regexp {^TIE(HI|LO)} [[$inst getMaster] getName]] } {
    foreach iterm [$inst getITerms] {
      if { [$iterm isOutputSignal] && [$iterm getNet] ne "NULL" } {
        dict set access_nets [[$iterm getNet] getName] 1
      }
    }
  }
}
if { [file exists $::env(RESULTS_DIR)/eco_access_pins.txt] } {
  set access_file [open $::env(RESULTS_DIR)/eco_access_pins.txt]
  foreach pin_name [split [string trim [read $access_file]] "\n"] {
    set split [string last / $pin_name]
    set inst [$block findInst [string range $pin_name 0 [expr { $split - 1 }]]]
    if { $inst eq "NULL" || [$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] eq "NULL" } {
      error "eco: no pin $pin_name for a route again"
    }
    set net [[$inst findITerm [string range $pin_name [expr { $split + 1 }] end]] getNet]
    if { $net ne "NULL" } {
      dict set access_nets [$net getName] 1
    }
  }
  close $access_file
}

set beside_cells {}
foreach inst [$block getInsts] {
  if { [dict exists $new_names [$inst getName]] || [regexp {^(FILLER|DECAP|TAP)} [[$inst getMaster] getName]] } {
    continue
  }
  set box [$inst getBBox]
  if { [eco_crosses_new_cell [$box xMin] [$box yMin] [$box xMax] [$box yMax]] } {
    dict set beside_cells [$inst getName] 1
  }
}

set route_nets {}
set crossing_nets 0
set beside_nets 0
foreach net [$block getNets] {
  if { [$net isSpecial] } {
    continue
  }
  set name [$net getName]
  set changed [expr { ![dict exists $start_pins $name] || [dict get $start_pins $name] ne [eco_net_pins $net] }]
  foreach iterm [$net getITerms] {
    if { [dict exists $moved_cells [[$iterm getInst] getName]] } {
      set changed 1
    }
  }
  if { !$changed && [$net getWire] ne "NULL" && [eco_wire_blocks [$net getWire]] } {
    set changed 1
    incr crossing_nets
  }
  if { !$changed && [dict exists $access_nets $name] } {
    set changed 1
    incr beside_nets
  }
  if { !$changed && [$net getSigType] eq "SIGNAL" } {
    foreach iterm [$net getITerms] {
      if { [dict exists $beside_cells [[$iterm getInst] getName]] } {
        set changed 1
        incr beside_nets
        break
      }
    }
  }
  if { $changed } {
    lappend route_nets $name
    if { [$net getWire] ne "NULL" } {
      odb::dbWire_destroy [$net getWire]
    }
  }
}
puts "eco: [dict size $moved_cells] start cells moved, [llength $route_nets] nets to route, $crossing_nets of them for crossing a new cell and $beside_nets for a tie cell or a cell beside one"
set route_file [open $::env(RESULTS_DIR)/eco_routed_nets.txt w]
puts $route_file [join [lsort $route_nets] "\n"]
close $route_file

global_route -end_incremental -allow_congestion

# The router rips up every net that has guides, and track assignment reads every guide, so the nets that keep their
# wires lose their guides.
foreach net [$block getNets] {
  if { ![$net isSpecial] && [$net getWire] ne "NULL" } {
    $net clearGuides
  }
}

# HELD WIRES
# The router writes back every wire that it read. A copy of each routed net's wires is kept and put back wherever
# the router left the geometry unchanged, so that a clock net keeps its own rule marks. The router reads a routed
# net with a non-default rule at that rule's spacing on its tapered pin segments, and reports markers that it cannot
# clear because the net has no guides, so the rule is taken off for the run.
set held {}
foreach net [$block getNets] {
  if { [$net isSpecial] || [$net getWire] eq "NULL" } {
    continue
  }
  set copy [odb::dbWire_create $block]
  $copy append [$net getWire]
  lappend held $net $copy
}
set ndr_nets {}
foreach net [$block getNets] {
  set rule [$net getNonDefaultRule]
  if { $rule ne "NULL" && [$net getWire] ne "NULL" } {
    lappend ndr_nets $net $rule
    $net setNonDefaultRule NULL
  }
}

# DETAILED ROUTE
detailed_route -output_drc $::env(REPORTS_DIR)/eco_route_drc.rpt -droute_end_iter 20 -verbose 1
set violations [drt::detailed_route_num_drvs]
puts "eco: detailed route left $violations violations"
foreach {net rule} $ndr_nets {
  $net setNonDefaultRule $rule
}

set rerouted {}
foreach {net copy} $held {
  set wire [$net getWire]
  if { $wire ne "NULL" && [eco_wire_shapes $wire] ne [eco_wire_shapes $copy] } {
    lappend rerouted [$net getName]
    odb::dbWire_destroy $copy
    continue
  }
  if { $wire ne "NULL" } {
    odb::dbWire_destroy $wire
  }
  $copy attach $net
}
puts "eco: [llength $rerouted] nets that kept their pins were changed by the router: [lrange $rerouted 0 9]"

# FILL
filler_placement -prefix ECOFILL_ $::env(FILL_CELLS)
check_placement
global_connect

# A database with routing violations is kept for a look, under a name that no later step reads.
if { $violations > 0 } {
  write_db $::env(RESULTS_DIR)/6_1_route_failed.odb
  error "eco: $violations routing violations left"
}
write_db $::env(RESULTS_DIR)/6_1_route.odb
write_sdc -no_timestamp $::env(RESULTS_DIR)/6_1_route.sdc
