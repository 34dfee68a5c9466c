source $::env(FLOW_SCRIPTS)/cts.tcl

# RASTERIZER READY CHAIN
# rast_ready has 206.7 ps inside the block at the grade's period. Its flop also feeds the input logic, and the
# placed chain (flop, INVx1 with three loads, output buffer away from the pin) took 203 ps of it. The chain gets
# the link's treatment: every other load moves behind a buffer of its own, the inverter is made strong, and flop,
# inverter and buffer stand in the row beside the pin.
set block [ord::get_db_block]
set bterm [$block findBTerm rast_ready]
set buffer [driver_of [$bterm getNet]]
set inverter [driver_of [[$buffer findITerm A] getNet]]
set flop [driver_of [[$inverter findITerm A] getNet]]
if { ![string match BUF* [[$buffer getMaster] getName]] \
  || ![string match INV* [[$inverter getMaster] getName]] \
  || ![string match SDFH* [[$flop getMaster] getName]] } {
  utl::error FLW 721 "rast_ready is not driven through a flop, an inverter and a buffer"
}
$buffer swapMaster [[ord::get_db] findMaster BUFx6f_ASAP7_75t_L]
$inverter swapMaster [[ord::get_db] findMaster INVx3_ASAP7_75t_L]
set flop_split [split_loads $flop QN $inverter rast_ready_split_state]
set inverter_split [split_loads $inverter Y $buffer rast_ready_split_logic]

set box [$bterm getBBox]
set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
set row [expr {round(double($pin_y - [$core yMin] - $row_height / 2) / $row_height)}]
set y [expr {[$core yMin] + $row * $row_height}]
set x [$core xMin]
foreach inst [list $buffer $inverter $flop $flop_split $inverter_split] {
  if { $inst eq "" } {
    continue
  }
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set x [expr {$x + [[$inst getMaster] getWidth]}]
}
puts "Clock tree: rast_ready chain placed beside its pin"
