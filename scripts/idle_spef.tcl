# Parasitics of a routed database at the typical corner, extracted as sign-off extracts them
# (flow/common.tcl): the kit's rules, the technology LEF's via resistance, the nominal capacitance
# written once and again with the typical corner's factor in its unit, as flow/handoff.tcl writes the
# hand-off SPEF. FLOW_BUILD names the folder of final.odb, IDLE_SPEF the file to write.
source flow/settings.tcl
source flow/common.tcl

if {![info exists ::env(IDLE_SPEF)] || ![file exists $build_dir/final.odb]} {
    puts "FAIL idle spef: set IDLE_SPEF, and FLOW_BUILD to a folder with final.odb"
    exit 1
}
set spef $::env(IDLE_SPEF)
read_db $build_dir/final.odb
extract_as_signoff $spef.nominal {"" typical}
file rename -force $spef.nominal.typical $spef
file delete $spef.nominal
puts "IDLE SPEF $spef from $build_dir/final.odb, capacitance factor $capacitance_scale(typical)"
