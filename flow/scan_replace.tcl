# Every DFFHQN becomes the SDFH of the same drive. The flop is rebuilt under its own name and place, because
# swapMaster refuses a master with more pins and scan_replace does not work on this platform. SE goes to scan_en,
# and SI takes the flop's own D until the chains are stitched after placement, so function is unchanged.
proc scan_master_for {name} {
  if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $name -> drive flavor]} {
    return ""
  }
  return "SDFHx${drive}_ASAP7_75t_$flavor"
}

set block [ord::get_db_block]
set scan_enable [[$block findBTerm scan_en] getNet]

set plain {}
set others {}
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {[scan_master_for $master_name] ne ""} {
    lappend plain $inst
  } elseif {[regexp {^(DFF|DHL|DLL)} $master_name]} {
    lappend others "[$inst getName] ($master_name)"
  }
}
if {[llength $others]} {
  utl::error FLW 701 "[llength $others] registers have no scan twin, for example [lindex $others 0]; keep DFFHQx4 and latches out of synthesis (DONT_USE_CELLS)"
}

foreach inst $plain {
  set name [$inst getName]
  set master [[ord::get_db] findMaster [scan_master_for [[$inst getMaster] getName]]]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  set location [$inst getLocation]
  set status [$inst getPlacementStatus]
  set orientation [$inst getOrient]
  odb::dbInst_destroy $inst

  set scan [odb::dbInst_create $block $master $name]
  dict for {pin net} $nets {
    [$scan findITerm $pin] connect $net
  }
  [$scan findITerm SE] connect $scan_enable
  [$scan findITerm SI] connect [dict get $nets D]
  if {$status ne "NONE" && $status ne "UNPLACED"} {
    $scan setOrient $orientation
    $scan setLocation {*}$location
    $scan setPlacementStatus $status
  }
}
puts "scan_replace: [llength $plain] registers now SDFH"
