if {[llength $argv] < 2} {
  puts stderr "usage: tclsh drop_link_arc.tcl INPUT.lib OUTPUT.lib \[PIN\] (default blk_d2\[5\], OUTPUT may be INPUT)"
  exit 2
}
lassign $argv input output pin
if {$pin eq ""} {
  set pin {blk_d2[5]}
}

set channel [open $input]
set text [read $channel]
close $channel

set start [string first "pin(\"$pin\")" $text]
if {$start < 0} {
  puts stderr "drop_link_arc: no pin $pin in $input"
  exit 1
}

# TIMING GROUPS
# Each timing group of the pin is cut from its first line to its closing brace.
set dropped 0
while {1} {
  set pin_end [string first "\n    pin(" $text [expr {$start + 1}]]
  set group [string first "timing()" $text $start]
  if {$group < 0 || ($pin_end >= 0 && $group > $pin_end)} {
    break
  }
  set depth 0
  set open [string first "\{" $text $group]
  for {set index $open} {$index < [string length $text]} {incr index} {
    set character [string index $text $index]
    if {$character eq "\{"} {
      incr depth
    } elseif {$character eq "\}"} {
      incr depth -1
      if {$depth == 0} {
        break
      }
    }
  }
  set line_start [expr {[string last "\n" $text $group] + 1}]
  set line_end [string first "\n" $text $index]
  set text [string replace $text $line_start $line_end]
  incr dropped
}
if {!$dropped} {
  puts stderr "drop_link_arc: $pin in $input has no timing group"
  exit 1
}

set channel [open $output w]
puts -nonewline $channel $text
close $channel
puts "drop_link_arc: $dropped timing groups of $pin taken out of $output"
