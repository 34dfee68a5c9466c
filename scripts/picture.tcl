# Layout picture of a database: ODB_FILE in, PNG_FILE out, about 800 pixels wide.
read_db $::env(ODB_FILE)
gui::show "source [file join [file dirname [info script]] picture_view.tcl]" false
