if {![info exists ::env(ODB_FILE)] || ![info exists ::env(ODB_OUT)]} {
  puts stderr "usage: ODB_FILE=IN.odb ODB_OUT=OUT.odb \[SPARE=NAME\] openroad -no_init -exit spare_missing.tcl (default: the first cluster's NAND2)"
  exit 2
}
read_db $::env(ODB_FILE)
set block [ord::get_db_block]

set names {}
foreach inst [$block getInsts] {
  if {[string match spare_c*_r*_nand2 [$inst getName]]} {
    lappend names [$inst getName]
  }
}
set name [lindex [lsort $names] 0]
if {[info exists ::env(SPARE)]} {
  set name $::env(SPARE)
}
set inst [$block findInst $name]
if {$name eq "" || $inst eq "NULL"} {
  puts stderr "spare_missing: no spare '$name' in $::env(ODB_FILE)"
  exit 1
}

# A dont_touch cell cannot be destroyed (ODB-0362), nor can it leave a
# dont_touch net (ODB-0372), so both flags are cleared first.
$inst setDoNotTouch 0
foreach iterm [$inst getITerms] {
  if {[$iterm getNet] ne "NULL"} {
    [$iterm getNet] setDoNotTouch 0
  }
}
odb::dbInst_destroy $inst
write_db $::env(ODB_OUT)
puts "spare_missing: $name taken out of $::env(ODB_OUT)"
