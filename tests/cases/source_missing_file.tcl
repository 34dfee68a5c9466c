if {[llength $argv] < 2} {
  puts stderr "usage: tclsh source_missing_file.tcl INPUT.sdc OUTPUT.sdc \[FILE\] (default clock_arrival.tcl, OUTPUT may be INPUT)"
  exit 2
}
lassign $argv input output missing
if {$missing eq ""} {
  set missing clock_arrival.tcl
}
if {[file exists $missing]} {
  puts stderr "source_missing_file: $missing exists, name a file that is not there"
  exit 1
}

set channel [open $input]
set text [read $channel]
close $channel

# The source line goes ahead of the first clock, where a helper would be read.
set start [string first "\ncreate_clock " $text]
if {$start < 0} {
  puts stderr "source_missing_file: no create_clock in $input"
  exit 1
}
set text [string replace $text $start $start "\nsource $missing\n"]

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "source_missing_file: $output sources $missing"
