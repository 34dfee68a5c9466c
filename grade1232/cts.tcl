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

# RASTERIZER INPUT REGISTERS
# The rast_* inputs keep the same 206.7 ps, and their flops were placed in a band of the west strip up to 20 um from
# their pins, behind input buffers that drove the wire (rast_valid: 52 ps in the buffer and 67 ps in the reset gate
# behind it, run grade-p2). Each input's buffer, any single gate, and its flop stand in the row beside the pin.
proc single_load { net } {
  set loads {}
  foreach iterm [$net getITerms] {
    if { [$iterm isInputSignal] } {
      lappend loads $iterm
    }
  }
  return [expr {[llength $loads] == 1 ? [lindex $loads 0] : ""}]
}

set input_chains 0
foreach bterm [$block getBTerms] {
  if { ![string match rast_* [$bterm getName]] || [$bterm getIoType] ne "INPUT" } {
    continue
  }
  set load [single_load [$bterm getNet]]
  if { $load eq "" || ![string match BUF* [[[$load getInst] getMaster] getName]] } {
    utl::error FLW 723 "[$bterm getName] does not drive a single input buffer"
  }
  set chain [list [$load getInst]]
  set load [single_load [[[$load getInst] findITerm Y] getNet]]
  if { $load ne "" && ![string match SDFH* [[[$load getInst] getMaster] getName]] } {
    set gate [$load getInst]
    set outputs {}
    foreach iterm [$gate getITerms] {
      if { [$iterm isOutputSignal] } {
        lappend outputs $iterm
      }
    }
    lappend chain $gate
    set load [expr {[llength $outputs] == 1 ? [single_load [[lindex $outputs 0] getNet]] : ""}]
  }
  if { $load eq "" || ![string match SDFH* [[[$load getInst] getMaster] getName]] || [[$load getMTerm] getName] ne "D" } {
    utl::error FLW 724 "[$bterm getName] does not reach a flop through its buffer and at most one gate"
  }
  lappend chain [$load getInst]

  set box [$bterm getBBox]
  set pin_y [expr {([$box yMin] + [$box yMax]) / 2}]
  set row [expr {round(double($pin_y - [$core yMin] - $row_height / 2) / $row_height)}]
  set y [expr {[$core yMin] + $row * $row_height}]
  set x [$core xMin]
  foreach inst $chain {
    $inst setLocation $x $y
    $inst setPlacementStatus PLACED
    set x [expr {$x + [[$inst getMaster] getWidth]}]
  }
  incr input_chains
}
puts "Clock tree: $input_chains rasterizer input chains placed beside their pins"
