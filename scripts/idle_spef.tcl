source flow/settings.tcl
source flow/common.tcl

if {![info exists ::env(IDLE_SPEF)] || ![info exists ::env(IDLE_ODB)] || ![file exists $::env(IDLE_ODB)]} {
    puts "FAIL idle spef: set IDLE_SPEF, and IDLE_ODB to a routed database"
    exit 1
}
set spef $::env(IDLE_SPEF)
set odb $::env(IDLE_ODB)
read_db $odb
if {[info exists ::env(IDLE_DEF)] && $::env(IDLE_DEF) ne ""} {
    write_def $::env(IDLE_DEF)
    puts "IDLE DEF $::env(IDLE_DEF) from $odb"
}
extract_as_signoff $spef.nominal {"" typical}
file rename -force $spef.nominal.typical $spef
file delete $spef.nominal
puts "IDLE SPEF $spef from $odb, capacitance factor $capacitance_scale(typical)"
