source flow/settings.tcl
source flow/common.tcl
open_stage 3_pins

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# SCAN FLOPS
# Every flop becomes its scan twin under the same name, with the same connections and scan_en on SCE.
# Scan data stays open until the chains are stitched by location after global placement.
foreach {plain scan} $scan_flops {
    set twin($plain) [$db findMaster $scan]
}

set swapped 0
foreach inst [$block getInsts] {
    set master [[$inst getMaster] getName]
    if {![info exists twin($master)]} {
        continue
    }
    set name [$inst getName]
    set replacement [odb::dbInst_create $block $twin($master) ${name}__scan]
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL"} {
            [$replacement findITerm [[$iterm getMTerm] getName]] connect $net
        }
    }
    [$replacement findITerm SCE] connect $scan_enable
    odb::dbInst_destroy $inst
    $replacement rename $name
    incr swapped
}
puts "SCAN $swapped flops swapped"

set left {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isSequential] && [string match sg13g2_dfr* [[$inst getMaster] getName]]} {
        lappend left [$inst getName]
    }
}
if {[llength $left]} {
    error "flops left without a scan twin: [lrange $left 0 9]"
}

report_stage 4_scan
save_stage 4_scan
