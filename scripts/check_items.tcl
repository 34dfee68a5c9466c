# Item lines of the view and spare checks, and their stop on a missing input. The sourcing script sets check_name.
set failures 0

proc report_item {name ok detail} {
  global failures
  if {$ok} {
    puts [format "PASS  %-16s %s" $name $detail]
  } else {
    puts [format "FAIL  %-16s %s" $name $detail]
    incr failures
  }
}

proc stop {name detail} {
  report_item $name 0 $detail
  puts "$::check_name: FAIL ($::failures items)"
  exit 1
}
