# The clock gate's CLK to GCLK arcs in the platform's SEQ libraries carry the condition "(ENA) + (!ENA * SE)". With
# scan_en, and so SE, held at 1 in shift mode, OpenSTA then passes no clock edge through a gate, and every register
# behind a clock gate drops out of shift timing. Sign-off times those arcs without the condition. read_seq_liberty
# reads a SEQ library from a copy without it, with read_liberty's further arguments, and raises an error when the
# library holds no such condition.
set seq_gate_condition {when : "(ENA) + (!ENA * SE)";}

proc read_seq_liberty {library args} {
  set channel [open $library]
  set text [read $channel]
  close $channel
  set stripped [string map [list $::seq_gate_condition ""] $text]
  if {$stripped eq $text} {
    error "no clock gate condition found in $library"
  }
  set copy [file tempfile copy_name seq.lib]
  puts -nonewline $copy $stripped
  close $copy
  set status [catch {read_liberty {*}$args $copy_name} message]
  file delete $copy_name
  if {$status} {
    error $message
  }
}
