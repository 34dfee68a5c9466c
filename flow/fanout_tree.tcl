# SCAN ENABLE TREE
# scan_en reaches every SE pin, about 9,000 of them. The placer's own buffering left a BUFx10 driving 101 pins
# across the solver, whose slew read 0.51 ns after extraction against 0.32 ns. The tree is therefore rebuilt here
# from the loads' locations: the loads are cut in halves along the longer side until each group fits one buffer,
# and each buffer stands at the centre of its loads. Every level above is built the same way from the buffers
# below, until the port buffer drives few enough of them.
set ::fanout_leaf 16
set ::fanout_upper 8

# Buffers and loads below a net, through buffers only.
proc fanout_tree_walk { net } {
  set buffers {}
  set loads {}
  set nets [list $net]
  while { [llength $nets] } {
    set next {}
    foreach current $nets {
      foreach iterm [$current getITerms] {
        if { ![$iterm isInputSignal] } {
          continue
        }
        set inst [$iterm getInst]
        if { [string match BUF* [[$inst getMaster] getName]] } {
          lappend buffers $inst
          lappend next [[$inst findITerm Y] getNet]
        } else {
          lappend loads $iterm
        }
      }
    }
    set nets $next
  }
  return [list $buffers $loads]
}

proc fanout_tree_point { iterm } {
  set inst [$iterm getInst]
  if { [[$inst getMaster] isBlock] } {
    set box [$iterm getBBox]
    return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
  }
  set box [$inst getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Groups of at most size items {x y iterm}, each compact.
proc fanout_tree_split { items size } {
  if { [llength $items] <= $size } {
    return [list $items]
  }
  set xs [lmap item $items {lindex $item 0}]
  set ys [lmap item $items {lindex $item 1}]
  set width [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]
  set height [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set index [expr {$width >= $height ? 0 : 1}]
  set items [lsort -integer -index $index $items]

  # The cut keeps whole groups on the first side, so that no group comes out nearly empty.
  set groups [expr {int(ceil([llength $items] / double($size)))}]
  set first [expr {int(ceil($groups / 2.0)) * $size}]
  if { $first >= [llength $items] } {
    set first [expr {[llength $items] / 2}]
  }
  return [concat [fanout_tree_split [lrange $items 0 [expr {$first - 1}]] $size] \
    [fanout_tree_split [lrange $items $first end] $size]]
}

proc fanout_tree_build { net name master_leaf master_upper } {
  set block [ord::get_db_block]
  lassign [fanout_tree_walk $net] buffers loads
  set old_nets [lmap buffer $buffers {[$buffer findITerm Y] getNet}]
  foreach buffer $buffers {
    odb::dbInst_destroy $buffer
  }

  set items {}
  foreach iterm $loads {
    lappend items [list {*}[fanout_tree_point $iterm] $iterm]
  }
  set level 0
  set size $::fanout_leaf
  set master $master_leaf
  set added 0
  while { [llength $items] > $::fanout_upper } {
    set next {}
    set index 0
    foreach group [fanout_tree_split $items $size] {
      set x 0
      set y 0
      foreach item $group {
        set x [expr {$x + [lindex $item 0]}]
        set y [expr {$y + [lindex $item 1]}]
      }
      set x [expr {round($x / double([llength $group]))}]
      set y [expr {round($y / double([llength $group]))}]
      set buffer [odb::dbInst_create $block $master "${name}_tree_${level}_$index"]
      set output [odb::dbNet_create $block "${name}_tree_${level}_${index}_net"]
      [$buffer findITerm Y] connect $output
      foreach item $group {
        set iterm [lindex $item 2]
        $iterm disconnect
        $iterm connect $output
      }
      $buffer setLocation $x $y
      $buffer setPlacementStatus PLACED
      lappend next [list $x $y [$buffer findITerm A]]
      incr index
      incr added
    }
    puts "fanout_tree: $name level $level, [llength $next] buffers for [llength $items] loads"
    set items $next
    set size $::fanout_upper
    set master $master_upper
    incr level
  }
  foreach item $items {
    set iterm [lindex $item 2]
    $iterm disconnect
    $iterm connect $net
  }
  foreach old $old_nets {
    if { $old ne "NULL" && [llength [$old getITerms]] == 0 && [llength [$old getBTerms]] == 0 } {
      odb::dbNet_destroy $old
    }
  }
  puts "fanout_tree: $name, [llength $loads] loads, [llength $buffers] buffers removed, $added added"
}

# The port buffer's output carries scan_en to the tree.
set block [ord::get_db_block]
set scan_net [[$block findBTerm scan_en] getNet]
set port_buffer ""
foreach iterm [$scan_net getITerms] {
  if { [$iterm isInputSignal] && [string match BUF* [[[$iterm getInst] getMaster] getName]] } {
    set port_buffer [$iterm getInst]
  }
}
if { $port_buffer eq "" || [llength [$scan_net getITerms]] != 1 } {
  utl::error FLW 720 "scan_en does not drive a port buffer alone"
}
set db [ord::get_db]
fanout_tree_build [[$port_buffer findITerm Y] getNet] scan_en \
  [$db findMaster BUFx4f_ASAP7_75t_L] [$db findMaster BUFx6f_ASAP7_75t_L]
