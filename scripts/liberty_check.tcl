set tolerance 2.0   ;# ps, a wire's skew in the Liberty model against the skew table

set check_name liberty_check
source [file join [file dirname [info script]] check_items.tcl]

# INPUTS
# CORNER is SS, read from the slow Liberty, or FF, from the fast one, each in a session of its own. VIEWS_DIR holds
# the hand-off views (LIBERTY_FILE may name another model), SKEW_TABLE is the skew table from sign-off's
# parasitics, and CHECK_DIR takes the wrapper and its constraints.
set root [file normalize [file join [file dirname [info script]] ..]]
if {![info exists ::env(CORNER)] || $::env(CORNER) ni {SS FF}} {
  stop inputs "give CORNER as SS or FF"
}
set corner $::env(CORNER)
set flavor [dict get {SS slow FF fast} $corner]
set views_dir $root/build/views
if {[info exists ::env(VIEWS_DIR)]} {
  set views_dir $::env(VIEWS_DIR)
}
set liberty_file $views_dir/brm_slice_$flavor.lib
if {[info exists ::env(LIBERTY_FILE)]} {
  set liberty_file $::env(LIBERTY_FILE)
}
set lef_file $views_dir/brm_slice.lef
set table_file $root/doc/link_skew.rst
if {[info exists ::env(SKEW_TABLE)]} {
  set table_file $::env(SKEW_TABLE)
}
set check_dir $root/build/views_check
if {[info exists ::env(CHECK_DIR)]} {
  set check_dir $::env(CHECK_DIR)
}
file mkdir $check_dir

# PLANNED PIN SIDES
set pin_sides {
  west  {rast_*}
  north {hclk hresetn ahb_*}
  east  {blk_*}
  south {core_clk core_rst_n scan_en test_mode scan_in* scan_out*}
}

# The grid's straps reach M9, so every metal layer of the block must be obstructed.
set obstructed_layers {M1 M2 M3 M4 M5 M6 M7 M8 M9}

# LEF
# The abstract is read as text. Any statement that the parser does not know fails the check.
if {[catch {open $lef_file} channel]} {
  stop lef "cannot read $lef_file: $channel"
}
set lef_text [read $channel]
close $channel
set size {}
set pin_uses {}
set pin_shapes {}
set obstructions {}
set unread {}
set pin ""
set layer ""
set in_obs 0
foreach line [split $lef_text "\n"] {
  set line [string trim $line]
  if {$line eq "" || [string match "#*" $line]} {
    continue
  }
  if {[regexp {^SIZE ([\d.]+) BY ([\d.]+) ;$} $line -> width height]} {
    set size [list $width $height]
  } elseif {[regexp {^PIN (\S+)$} $line -> pin]} {
    dict set pin_uses $pin SIGNAL
    dict set pin_shapes $pin {}
  } elseif {$pin ne "" && [regexp {^USE (\w+) ;$} $line -> use]} {
    dict set pin_uses $pin $use
  } elseif {[regexp {^END (\S+)$} $line -> name] && $name eq $pin} {
    set pin ""
  } elseif {$line eq "OBS"} {
    set in_obs 1
  } elseif {[regexp {^LAYER (\S+) ;$} $line -> layer]} {
  } elseif {[regexp {^RECT\s+(-?[\d.]+) (-?[\d.]+) (-?[\d.]+) (-?[\d.]+) ;$} $line -> x0 y0 x1 y1]} {
    if {$pin ne ""} {
      dict lappend pin_shapes $pin [list $layer $x0 $y0 $x1 $y1]
    } elseif {$in_obs} {
      dict lappend obstructions $layer [list $x0 $y0 $x1 $y1]
    } else {
      lappend unread $line
    }
  } elseif {[regexp {^(VERSION|BUSBITCHARS|DIVIDERCHAR|UNITS|DATABASE|MACRO|FOREIGN|CLASS|DIRECTION|PORT|END)\M} $line]} {
  } else {
    lappend unread $line
  }
}
if {[llength $unread] || [llength $size] != 2} {
  stop lef "$lef_file: [llength $unread] lines not understood, first '[lindex $unread 0]', size '$size'"
}
lassign $size width height

# The side of a pin is the die edge that every one of its shapes touches.
set misplaced {}
set signal_pins {}
dict for {name use} $pin_uses {
  if {$use in {POWER GROUND}} {
    continue
  }
  lappend signal_pins $name
  set planned ""
  foreach {side patterns} $pin_sides {
    foreach pattern $patterns {
      if {[string match $pattern $name]} {
        set planned $side
      }
    }
  }
  set sides {}
  foreach shape [dict get $pin_shapes $name] {
    lassign $shape layer x0 y0 x1 y1
    set touched {}
    if {$x0 <= 0} { lappend touched west }
    if {$x1 >= $width} { lappend touched east }
    if {$y0 <= 0} { lappend touched south }
    if {$y1 >= $height} { lappend touched north }
    lappend sides [join $touched /]
  }
  set sides [lsort -unique $sides]
  if {$planned eq "" || $sides ne [list $planned]} {
    lappend misplaced "$name on '[join $sides ,]', planned '$planned'"
  }
}
report_item "lef pin sides" [expr {[llength $signal_pins] > 0 && ![llength $misplaced]}] \
  [expr {[llength $misplaced] ? "[llength $misplaced] of [llength $signal_pins] pins off their side, first [lindex $misplaced 0]" \
    : "[llength $signal_pins] signal pins on their planned sides"}]

# Each obstructed layer must be covered over the whole outline. The rectangles are cut on the grid of their own
# edges, and every cell of that grid must lie inside one of them.
proc covered {rectangles width height} {
  set xs [list 0 $width]
  set ys [list 0 $height]
  foreach box $rectangles {
    lassign $box x0 y0 x1 y1
    lappend xs $x0 $x1
    lappend ys $y0 $y1
  }
  set xs [lsort -real -unique $xs]
  set ys [lsort -real -unique $ys]
  for {set i 0} {$i < [llength $xs] - 1} {incr i} {
    set x [expr {([lindex $xs $i] + [lindex $xs $i+1]) / 2.0}]
    if {$x < 0 || $x > $width} continue
    for {set j 0} {$j < [llength $ys] - 1} {incr j} {
      set y [expr {([lindex $ys $j] + [lindex $ys $j+1]) / 2.0}]
      if {$y < 0 || $y > $height} continue
      set inside 0
      foreach box $rectangles {
        lassign $box x0 y0 x1 y1
        if {$x > $x0 && $x < $x1 && $y > $y0 && $y < $y1} {
          set inside 1
          break
        }
      }
      if {!$inside} {
        return 0
      }
    }
  }
  return 1
}
set open_layers {}
foreach layer $obstructed_layers {
  if {![dict exists $obstructions $layer] || ![covered [dict get $obstructions $layer] $width $height]} {
    lappend open_layers $layer
  }
}
report_item "lef obstruction" [expr {![llength $open_layers]}] \
  [expr {[llength $open_layers] ? "not covered over $width x $height um: [join $open_layers {, }]" \
    : "[join $obstructed_layers {, }] covered over $width x $height um"}]

# LIBERTY
if {[catch {read_liberty $liberty_file} message] || [set cell [sta::find_liberty_cell brm_slice]] eq "NULL"} {
  stop liberty "cannot read brm_slice from $liberty_file: [expr {[info exists message] ? $message : {}}]"
}
set library_ports {}
set buses {}
set iterator [$cell liberty_port_iterator]
while {[$iterator has_next]} {
  set port [$iterator next]
  set direction [sta::liberty_port_direction $port]
  if {[$port is_bus]} {
    set indices {}
    set members [$port member_iterator]
    while {[$members has_next]} {
      set member [$members next]
      dict set library_ports [$member name] $direction
      regexp {\[(\d+)\]$} [$member name] -> index
      lappend indices $index
    }
    $members finish
    dict set buses [$port name] [list $direction [tcl::mathfunc::max {*}$indices] [tcl::mathfunc::min {*}$indices]]
  } else {
    dict set library_ports [$port name] $direction
  }
}
$iterator finish

# Both views must list the same signal pins.
set only_lef {}
foreach name $signal_pins {
  if {![dict exists $library_ports $name]} {
    lappend only_lef $name
  }
}
set only_liberty {}
dict for {name direction} $library_ports {
  if {$name ni $signal_pins && $name ni {VDD VSS}} {
    lappend only_liberty $name
  }
}
report_item "liberty pins" [expr {![llength $only_lef] && ![llength $only_liberty]}] \
  [expr {[llength $only_lef] || [llength $only_liberty] ? \
    "in the LEF alone: [lrange $only_lef 0 2] ([llength $only_lef]); in the Liberty alone: [lrange $only_liberty 0 2]\
 ([llength $only_liberty])" : "[llength $signal_pins] signal pins, the same in the LEF and the Liberty"}]

# PIN ARCS
# Every port pin of the rasterizer, AHB and link interfaces needs its arcs in the model, with both transitions of
# the pin: setup and hold for an input, clock to output for an output.
set arcs {}
foreach arc_set [$cell timing_arc_sets] {
  if {[$arc_set from] eq "NULL"} {
    continue
  }
  set key [list [[$arc_set from] name] [[$arc_set to] name] [$arc_set role]]
  foreach arc [$arc_set timing_arcs] {
    dict set arcs $key [$arc to_edge_name] 1
  }
}
# Every AHB access is a 32-bit word access, so size, burst, protection, the byte address and htrans[0] are read by
# nothing and have no arcs. Such a pin must stay without one.
set unread_inputs {ahb_hsize ahb_hburst ahb_hprot ahb_haddr[0] ahb_haddr[1] ahb_htrans[0]}

proc unread {name} {
  regsub {\[\d+\]$} $name "" bus
  return [expr {$name in $::unread_inputs || $bus in $::unread_inputs}]
}

proc has_arc {from to role} {
  set key [list $from $to $role]
  return [expr {[dict exists $::arcs $key rise] && [dict exists $::arcs $key fall]}]
}
foreach {interface clock pattern} {rasterizer core_clk rast_* ahb hclk ahb_* link core_clk blk_*} {
  set missing {}
  set count 0
  set unread_count 0
  foreach name [lsort -dictionary [concat $signal_pins $only_liberty]] {
    if {![string match $pattern $name]} {
      continue
    }
    incr count
    if {![dict exists $library_ports $name]} {
      lappend missing "$name has no port"
    } elseif {[unread $name]} {
      incr unread_count
      if {[has_arc $clock $name setup] || [has_arc $clock $name hold]} {
        lappend missing "$name is listed as unread but has an arc"
      }
    } elseif {[dict get $library_ports $name] eq "input"} {
      foreach role {setup hold} {
        if {![has_arc $clock $name $role]} {
          lappend missing "$name has no $clock $role arc"
        }
      }
    } elseif {![has_arc $clock $name "Reg Clk to Q"]} {
      lappend missing "$name has no $clock arc"
    }
  }
  report_item "$interface arcs" [expr {$count > 0 && ![llength $missing]}] \
    [expr {[llength $missing] ? "[llength $missing] missing: [join [lrange $missing 0 3] {, }]" \
      : "[expr {$count - $unread_count}] pins with both edges timed from $clock[expr {$unread_count ? \
        ", $unread_count unread pins without one" : ""}]"}]
}

# SKEW TABLE
# The table gives, for each wire, corner and clock edge, the earliest and latest skew over its rising and falling
# transitions, in the column order SS rising, SS falling, FF rising, FF falling.
set table {}
set header_count 0
if {[catch {open $table_file} channel]} {
  stop table "cannot read $table_file: $channel"
}
gets $channel first_line
if {![regexp {^\.\. Generated by scripts/link_skew\.tcl from run (\S+) at commit (\w+)\.} $first_line -> run commit]} {
  close $channel
  stop table "$table_file does not begin with the generator's line"
}
while {[gets $channel line] >= 0} {
  if {[regexp {^Clock edge\s+SS, rising\s+SS, falling\s+FF, rising\s+FF, falling\s*$} $line]} {
    incr header_count
  } elseif {[regexp {^blk_d} $line]} {
    set fields [regexp -all -inline {\S+} $line]
    if {[llength $fields] != 9 || ![regexp {^blk_d[0-3]\[[0-7]\]$} [lindex $fields 0]]} {
      close $channel
      stop table "cannot read the row '$line'"
    }
    foreach value [lrange $fields 1 end] {
      if {![string is double -strict $value]} {
        close $channel
        stop table "cannot read the row '$line'"
      }
    }
    lassign $fields wire
    foreach {table_corner edge} {SS rise SS fall FF rise FF fall} {low high} [lrange $fields 1 end] {
      dict set table $wire $table_corner $edge [list $low $high]
    }
  }
}
close $channel
report_item table [expr {$header_count == 4 && [dict size $table] == 32}] \
  "run $run, commit $commit: [dict size $table] wires in $header_count group tables, of 32 in 4"

# WRAPPER
# A small top holds the model as u_slice, with a port for each of its pins.
set wrapper_file $check_dir/brm_slice_wrapper_$corner.v
set names {}
set declarations {}
set connections {}
dict for {name direction} $library_ports {
  if {[regexp {\[} $name]} {
    continue
  }
  lappend names $name
  lappend declarations "  $direction $name;"
  lappend connections "    .$name\($name\)"
}
dict for {name bus} $buses {
  lassign $bus direction high low
  lappend names $name
  lappend declarations "  $direction \[$high:$low\] $name;"
  lappend connections "    .$name\($name\)"
}
set channel [open $wrapper_file w]
puts $channel "module brm_slice_wrapper ([join $names {, }]);"
puts $channel [join $declarations "\n"]
puts $channel "  brm_slice u_slice (\n[join $connections ",\n"]\n  );"
puts $channel "endmodule"
close $channel
if {[catch {read_verilog $wrapper_file; link_design brm_slice_wrapper} message]} {
  stop wrapper "cannot link $wrapper_file: $message"
}

# CONSTRAINTS
# The clocks and forwarded clocks of the func mode SDC, with its link loads. Derates and uncertainty stay out,
# as they do in the table. CORE_PERIOD_NS gives the core_clk period of another grade.
set core_period 892.857
if {[info exists ::env(CORE_PERIOD_NS)]} {
  if {![string is double -strict $::env(CORE_PERIOD_NS)] || $::env(CORE_PERIOD_NS) <= 0} {
    stop inputs "CORE_PERIOD_NS '$::env(CORE_PERIOD_NS)' is not a period in ns"
  }
  set core_period [format %.3f [expr {$::env(CORE_PERIOD_NS) * 1000.0}]]
}
set sdc_file $check_dir/link_$corner.sdc
set channel [open $sdc_file w]
puts $channel "create_clock -name core_clk -period $core_period \[get_ports core_clk\]"
puts $channel "create_clock -name hclk -period 4000 \[get_ports hclk\]"
foreach group {0 1 2 3} {
  puts $channel "create_generated_clock -name fclk$group -source \[get_ports core_clk\] -divide_by 2\
 \[get_ports blk_clk$group\]"
}
puts $channel "set_propagated_clock \[all_clocks\]"
puts $channel "set_load 10 \[get_ports {blk_clk* blk_d*}\]"
close $channel
if {[catch {read_sdc $sdc_file} message]} {
  stop constraints "cannot read $sdc_file: $message"
}
sta::worst_slack_cmd max

# ARRIVALS
# As in scripts/link_skew.tcl, in ps: a forwarded clock's falling edge counts from its own edge, so that data and
# clock both count from the launching core_clk edge. An empty result is returned for a pin that nothing reaches.
proc port_arrival {port clock transition side} {
  set vertex [lindex [[sta::get_port_pin [get_ports $port]] vertices] 0]
  set found {}
  set paths [$vertex path_iterator $transition $side]
  while {[$paths has_next]} {
    set path [$paths next]
    if {![regexp {^\S+ \S+ \S+ (\S+) ([v^])} [$path tag] -> tag_clock mark] || $tag_clock ne $clock} {
      continue
    }
    set time [expr {[$path arrival] * 1e12}]
    if {[string match fclk* $clock] && $mark eq "v"} {
      set time [expr {$time - [[sta::find_clock $clock] period] * 1e12 / 2.0}]
    }
    lappend found $time
  }
  $paths finish
  if {![llength $found]} {
    return {}
  }
  return [tcl::mathfunc::$side {*}$found]
}

# WINDOW
# The model has one delay for each transition, so the early and late sides agree, and a wire's skew range is that of
# its rising and falling transitions. Its ends are held to the table's.
#
# The tolerance covers what the model leaves out of the flat timing. The model's session extracts the layout itself,
# without the via resistances that sign-off sets, and drives core_clk with no driving cell, so its arcs are about
# 10 ps shorter than the table's arrivals at SS. Each arc is also a table over load, read at the 10 fF of the link
# pins. These shift a group's clock and data pins nearly alike, since all nine leave from launch flops of one cell
# type on one clock leaf, but the rising and falling transitions by different amounts. On the database of run
# signoff-r1 the model and the table differ by at most 1.3 ps at SS and 0.6 ps at FF, so 2 ps is allowed against the
# 30 ps limit.
set worst 0.0
set worst_wire ""
set compared 0
set clock_times {}
set unreached {}
set missing_entries {}
set over {}
set windows {}
foreach group {0 1 2 3} {
  foreach edge {rise fall} {
    set clock_time {}
    foreach side {min max} {
      set time [port_arrival blk_clk$group fclk$group $edge $side]
      if {$time eq ""} {
        lappend unreached "fclk$group $edge at blk_clk$group"
        continue
      }
      dict set clock_time $side $time
      dict lappend clock_times $edge $time
    }
    if {[dict size $clock_time] != 2} {
      continue
    }
    set group_skews {}
    for {set bit 0} {$bit < 8} {incr bit} {
      set wire "blk_d$group\[$bit\]"
      set skews {}
      foreach transition {rise fall} {
        foreach side {min max} {
          set time [port_arrival $wire core_clk $transition $side]
          if {$time eq ""} {
            lappend unreached "$wire $transition"
            continue
          }
          lappend skews [expr {$time - [dict get $clock_time $side]}]
        }
      }
      if {[llength $skews] != 4} {
        continue
      }
      set model [list [tcl::mathfunc::min {*}$skews] [tcl::mathfunc::max {*}$skews]]
      lappend group_skews {*}$model
      if {![dict exists $table $wire $corner $edge]} {
        lappend missing_entries "$wire $edge"
        continue
      }
      foreach value $model reference [dict get $table $wire $corner $edge] {
        set difference [expr {$value - $reference}]
        incr compared
        if {abs($difference) > abs($worst)} {
          set worst $difference
          set worst_wire "$wire $edge"
        }
        if {abs($difference) > $tolerance} {
          lappend over [format "%s %s %.1f against %.1f" $wire $edge $value $reference]
        }
      }
    }
    if {[llength $group_skews]} {
      lappend windows [format "%d %s %.1f..%.1f" $group $edge \
        [tcl::mathfunc::min {*}$group_skews] [tcl::mathfunc::max {*}$group_skews]]
    }
  }
}
puts "data-to-clock window at $corner from the model, per group and clock edge (ps): [join $windows {; }]"
set unreached [lsort -unique $unreached]
report_item "link timing" [expr {![llength $unreached]}] \
  [expr {[llength $unreached] ? "[llength $unreached] link pins with no arrival: [join [lrange $unreached 0 3] {, }]" \
    : "every blk_clk and blk_d pin reached from core_clk"}]
report_item "table entries" [expr {![llength $missing_entries]}] \
  [expr {[llength $missing_entries] ? "[llength $missing_entries] missing for $corner: [join [lrange $missing_entries 0 3] {, }]" \
    : "every wire and edge has its $corner figures"}]
report_item "link skew" [expr {![llength $over] && $compared == 128}] \
  [format "model against the table at %s, %d of 128 figures: largest difference %+.2f ps (%s), tolerance %.1f ps%s" \
    $corner $compared $worst $worst_wire $tolerance [expr {[llength $over] ? ", [llength $over] over: [lindex $over 0]" : ""}]]

# GROUP CLOCKS
set spreads {}
set spread_ok [expr {[dict size $clock_times] == 2}]
dict for {edge times} $clock_times {
  set spread [expr {[tcl::mathfunc::max {*}$times] - [tcl::mathfunc::min {*}$times]}]
  lappend spreads [format "%s %.1f" $edge $spread]
  if {$spread > 150.0 || [llength $times] != 8} {
    set spread_ok 0
  }
}
report_item "group clocks" $spread_ok "spread of the four clocks in the model at $corner: [join $spreads {, }] ps (limit 150)"

if {$failures} {
  puts "liberty_check: FAIL at $corner ($failures items)"
  exit 1
}
puts "liberty_check: PASS at $corner"
