# HOLD BY THRESHOLD SWAP
# A hold miss left after extraction is mended without new wires: cells on the missing path are swapped to a
# slower flavour of the same footprint (SL to L, L to R), from the endpoint backwards to the launching register,
# while the cell keeps eco_setup_reserve of setup slack. The clock tree is left alone.
set ::eco_setup_reserve 25.0
set ::eco_hold_target 2.0

proc eco_hold_paths { } {
  return [find_timing_paths -path_delay min -slack_max $::eco_hold_target -group_path_count 500 \
    -endpoint_path_count 1]
}

proc eco_slower_master { master } {
  if { [regexp {^(.*_ASAP7_75t_)SL$} $master -> stem] } {
    return ${stem}L
  }
  if { [regexp {^(.*_ASAP7_75t_)L$} $master -> stem] } {
    return ${stem}R
  }
  return ""
}

proc eco_hold_repair { } {
  set swapped 0
  for { set round 0 } { $round < 6 } { incr round } {
    set paths [eco_hold_paths]
    puts "eco: round $round, [llength $paths] hold endpoints under $::eco_hold_target ps"
    foreach path_end [lrange $paths 0 4] {
      puts "eco:   [get_full_name [[$path_end path] pin]] [sta::format_time [$path_end slack] 2] ps"
    }

    # The paths are read in full first: a slack query or a swap invalidates them. A path whose input delay
    # counts from a register's clock arrival starts with the clock tree, so only the cells after its launch
    # point, a port or a register, are taken.
    set pin_lists {}
    foreach path_end $paths {
      set outputs {}
      # The path lists its pins from the endpoint back.
      foreach pin [lreverse [[$path_end path] pins]] {
        set pin_name [get_full_name $pin]
        if { [string first / $pin_name] < 0 } {
          set outputs {}
        } elseif { [get_property $pin direction] eq "output" } {
          if { [regexp {^(SDF|DFF|DHL|DLL)} [get_name [get_lib_cells -of_objects [get_cells -of_objects $pin]]]] } {
            set outputs [list $pin_name]
          } else {
            lappend outputs $pin_name
          }
        }
      }
      lappend pin_lists [lreverse $outputs]
    }

    set swaps {}
    foreach outputs $pin_lists {
      foreach pin_name $outputs {
        # The names carry bus indices in brackets, which a pattern would read as a set.
        set pin [get_pins [string map {[ \\[ ] \\]} $pin_name]]
        set inst [get_cells -of_objects $pin]
        set master [get_name [get_lib_cells -of_objects $inst]]
        if { [regexp {^(DHL|DLL|ICG)} $master] } {
          continue
        }
        set slower [eco_slower_master $master]
        set setup [get_property $pin slack_max]
        if { $slower eq "" || $setup eq "INF" || $setup < $::eco_setup_reserve } {
          continue
        }
        dict set swaps [get_full_name $inst] [list $master $slower $setup]
        break
      }
    }
    if { ![dict size $swaps] } {
      break
    }
    dict for {name swap} $swaps {
      lassign $swap master slower setup
      replace_cell [get_cells [string map {[ \\[ ] \\]} $name]] $slower
      puts "eco: hold, $name $master to $slower (setup slack $setup ps)"
      incr swapped
    }
  }
  return [expr {$swapped + [eco_hold_registers]}]
}

# A miss left where no cell on the path can be slowed is tried at its capturing register: the R flavour of SDFHx1
# has the lower SI hold time at the fast corner. The swap stays only if that endpoint improves.
proc eco_hold_registers { } {
  set endpoints {}
  foreach path_end [eco_hold_paths] {
    lappend endpoints [get_full_name [[$path_end path] pin]]
  }
  set swapped 0
  foreach name [lsort -unique $endpoints] {
    set pin [get_pins [string map {[ \\[ ] \\]} $name]]
    set inst [get_cells -of_objects $pin]
    set original [get_name [get_lib_cells -of_objects $inst]]
    if { ![regexp {^(SDFH.*_ASAP7_75t_)(L|SL)$} $original -> stem] } {
      continue
    }
    set before [get_property $pin slack_min]
    replace_cell $inst ${stem}R
    set after [get_property $pin slack_min]
    set setup [get_property [get_pins -of_objects $inst -filter "direction == output"] slack_max]
    if { $after > $before && $setup >= $::eco_setup_reserve } {
      puts "eco: hold, register [get_full_name $inst] $original to ${stem}R, endpoint from [format %.2f $before] to [format %.2f $after] ps"
      incr swapped
    } else {
      replace_cell $inst $original
      set after $before
    }
    if { $after < $::eco_hold_target } {
      incr swapped [eco_hold_leaf $inst $pin]
    }
  }
  return $swapped
}

proc eco_worst { side } {
  set worst INF
  foreach path_end [find_timing_paths -path_delay $side -group_path_count 1] {
    set slack [sta::time_sta_ui [$path_end slack]]
    if { $worst eq "INF" || $slack < $worst } {
      set worst $slack
    }
  }
  return $worst
}

# Last, the clock leaf of the capturing register is tried at SL, which clocks its registers about 2 ps earlier.
# It stays only if the endpoint improves, every register on the leaf keeps the setup reserve, and no hold in the
# design gets worse than the worst before.
proc eco_hold_leaf { inst pin } {
  set clock_pin [get_pins -of_objects $inst -filter "name == CLK"]
  set leaf_pin [get_pins -of_objects [get_nets -of_objects $clock_pin] -filter "direction == output"]
  set leaf [get_cells -of_objects $leaf_pin]
  set original [get_name [get_lib_cells -of_objects $leaf]]
  if { ![regexp {^(BUF.*_ASAP7_75t_)(L|R)$} $original -> stem] } {
    return 0
  }
  set before [get_property $pin slack_min]
  set worst_before [eco_worst min]
  replace_cell $leaf ${stem}SL
  set after [get_property $pin slack_min]
  set setup INF
  foreach sink [get_pins -of_objects [get_nets -of_objects $leaf_pin] -filter "direction == input"] {
    foreach data [get_pins -of_objects [get_cells -of_objects $sink] -filter "direction == input && name != CLK"] {
      set slack [get_property $data slack_max]
      if { $slack ne "INF" && ($setup eq "INF" || $slack < $setup) } {
        set setup $slack
      }
    }
  }
  set worst_after [eco_worst min]
  if { $after > $before && ($setup eq "INF" || $setup >= $::eco_setup_reserve) && $worst_after >= min($worst_before, $after) } {
    puts "eco: hold, clock leaf [get_full_name $leaf] $original to ${stem}SL, endpoint from [format %.2f $before] to [format %.2f $after] ps, leaf setup [format %.2f $setup] ps"
    return 1
  }
  replace_cell $leaf $original
  return 0
}
