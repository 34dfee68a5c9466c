# CROSSBAR WRITE ROW TREES
# One bit of each bank's write row selects among the bank's 128 occupancy flags and decodes its row, 116 to 141
# loads (bit 1 in banks 0 to 5, bit 0 in banks 6 and 7, as synthesis built the decoders; the other bits have 45 at
# most, read on the global placement of run grade-p2). In run grade-r1 the placement repair drove 114 of them from one BUFx24 across the bank's
# decoder, which read 0.3445 ns of slew at FF after extraction (limit 0.32 ns) and gave the 72 setup misses of the
# bank write mask at SS (-26.2 ps before the ECO). Each write row register with more than write_row_loads loads
# therefore gets a tree by location, built as the scan enable tree is (flow/fanout_tree.tcl, whose procedures the
# flow's global placement hook has defined): leaves of at most 16 loads at the centre of their loads, each a
# BUFx4f, under the register.
set write_row_loads 64

set block [ord::get_db_block]
set db [ord::get_db]
set write_row_trees 0
foreach inst [$block getInsts] {
  if { ![regexp {^u_xbar\.wr_row\[(\d+)\]} [string map {"\\" ""} [$inst getName]] -> bit] } {
    continue
  }
  foreach iterm [$inst getITerms] {
    if { ![$iterm isOutputSignal] || [$iterm getNet] eq "NULL" } {
      continue
    }
    lassign [fanout_tree_walk [$iterm getNet]] buffers loads
    if { [llength $loads] <= $write_row_loads } {
      continue
    }
    fanout_tree_build [$iterm getNet] wr_row_$bit \
      [$db findMaster BUFx4f_ASAP7_75t_L] [$db findMaster BUFx6f_ASAP7_75t_L]
    incr write_row_trees
  }
}
# One register a bank: eight trees.
if { $write_row_trees != 8 } {
  utl::error FLW 723 "$write_row_trees write row registers have more than $write_row_loads loads, not 8"
}
puts "Write row trees: $write_row_trees"
