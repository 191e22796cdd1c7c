# Parasitics of a routed database at the typical corner, extracted as sign-off extracts them
# (flow/common.tcl): the kit's rules, the technology LEF's via resistance, the nominal capacitance
# written once and again with the typical corner's factor in its unit, as flow/handoff.tcl writes the
# hand-off SPEF. IDLE_ODB names the routed database, IDLE_SPEF the file to write, and IDLE_DEF,
# if set, a DEF of the same database for the power session (OpenROAD cannot read this database). The
# DEF is written ahead of extraction, which drops the router's patches, as flow/route.tcl does.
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
