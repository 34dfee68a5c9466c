# Sourced by synthesis right after the RTL is read (SYNTH_CANONICALIZE_TCL).
#
# The small register arrays of the RTL (pending bits, line buffers, slot registers) come out of the frontend as
# memories. Left to the stock script, opt_mem_widen packs four words into one before they are mapped, and the
# flops are then named by the packed word: u_xbar.pending[1][0] held the RTL's pending[4][0]. Sign-off's rtl check
# pairs registers by name, so each array is mapped to flops here, one word at a time, and every flop keeps the
# name of the RTL element that it holds.
memory_collect
memory_map
