source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set threads 8
set ::clock_tree_built 1

# START
# The ECO starts from the routed database of release 1.0, whose netlist must be the released one.
set start_dir $::env(ECO_START)
set start_netlist_sum 498cc26e
set sum [string range [lindex [exec sha256sum $start_dir/final.v] 0] 0 7]
if {$sum ne $start_netlist_sum} {
    error "start netlist $start_dir/final.v has checksum $sum, not the release's $start_netlist_sum"
}

set build_start $build_dir
set build_dir $start_dir
open_stage_corners final
set build_dir $build_start
set_propagated_clock [all_clocks]

set db [ord::get_db]
set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set site_width [[[lindex [$block getRows] 0] getSite] getWidth]

set start_insts {}
foreach inst [$block getInsts] {
    lappend start_insts [$inst getName]
    set in_start([$inst getName]) 1
}

# NAMES
# Registers keep their names from synthesis, up to the suffix that gives their kind. The database
# escapes the brackets of a name, and the patch does not.
proc key_of {name} {
    string map {\\ ""} [lindex [split $name \$] 0]
}

foreach inst [$block getInsts] {
    set by_key([key_of [$inst getName]]) $inst
}

proc inst_of {key} {
    if {![info exists ::by_key($key)]} {
        error "no instance $key in the database"
    }
    return $::by_key($key)
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc location_of {iterm} {
    set box [[$iterm getInst] getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# Nets that carry the same signal through buffers, the first given, down to the leaves.
proc copies_of {net} {
    set copies [list $net]
    for {set index 0} {$index < [llength $copies]} {incr index} {
        foreach iterm [[lindex $copies $index] getITerms] {
            set inst [$iterm getInst]
            if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[$inst getMaster] getName]]} {
                set output [[$inst findITerm X] getNet]
                if {$output ne "NULL"} {
                    lappend copies $output
                }
            }
        }
    }
    return $copies
}

proc is_leaf {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal] && [string match sg13g2_buf_* [[[$iterm getInst] getMaster] getName]]} {
            return 0
        }
    }
    return 1
}

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# The copy of a net whose driver lies nearest a point, among the leaves of its buffer tree that still
# have room under the library's fanout limit of 8. A data net without room keeps its root, which
# repair then buffers; a clock net without room stops the ECO.
proc nearest_copy {net x y} {
    set best $net
    set best_distance inf
    foreach copy [copies_of $net] {
        if {![is_leaf $copy] || [load_count $copy] >= 8} {
            continue
        }
        set driver [driver_of $copy]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location_of $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best_distance == inf && [is_clock $net]} {
        error "no leaf of clock net [$net getName] has room for another sink"
    }
    return $best
}

proc is_clock {net} {
    set driver [driver_of $net]
    expr {$driver ne "NULL" && [string match *lgcp* [[[$driver getInst] getMaster] getName]]}
}

# PATCH
# scripts/eco_patch.py lists the new registers, the gates of the changed cones and the endpoints to
# reconnect. A reference names a new net, a register or port of the database, or a gate output of the
# 1.0 netlist that the database still has under the same name and driver.
set new_insts {}
set new_nets {}
set references {}

proc root_net {reference} {
    global block
    lassign $reference kind first second third
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
                lappend ::new_nets $first
            }
            return $net
        }
        boundary {
            if {$first eq "<port>"} {
                set bterm [$block findBTerm $second]
                if {$bterm eq "NULL"} {
                    error "no port $second"
                }
                return [$bterm getNet]
            }
            set iterm [[inst_of $first] findITerm $second]
            set net [$iterm getNet]
            if {$net eq "NULL"} {
                set name [string map {[ \\[ ] \\]} $first]
                set net [odb::dbNet_create $block $name]
                lappend ::new_nets $name
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                error "net $first of the 1.0 netlist is not in the database"
            }
            set driver [driver_of $net]
            if {$driver eq "NULL" || [[$driver getInst] getName] ne $second || [[$driver getMTerm] getName] ne $third} {
                error "net $first is no longer driven by $second/$third"
            }
            return $net
        }
        default {
            error "reference $reference is not supported"
        }
    }
}

# Nets whose pins change lose their wires before the router runs again.
proc touch {net} {
    set ::touched([$net getName]) 1
}

proc connect_reference {iterm reference} {
    if {[lindex $reference 0] eq "open"} {
        return
    }
    set net [root_net $reference]
    if {[$iterm getNet] ne "NULL"} {
        touch [$iterm getNet]
        $iterm disconnect
    }
    $iterm connect $net
    touch $net
    if {[lindex $reference 0] ne "new"} {
        lappend ::references [list $iterm $net]
    }
}

proc eco_register {name master} {
    global db block scan_flops by_key
    set twin [dict get $scan_flops $master]
    set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    set by_key([key_of $name]) $inst
    lappend ::new_insts $inst
    lappend ::new_registers $inst
}

proc eco_gate {name master pins} {
    global db block
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    lappend ::new_insts $inst
    set ::pins_of($name) $pins
}

proc eco_connect {key pin reference} {
    set iterm [[inst_of $key] findITerm $pin]
    if {$iterm eq "NULL"} {
        error "$key has no pin $pin"
    }
    lappend ::endpoints [list $iterm [$iterm getNet]]
    connect_reference $iterm $reference
}

proc eco_removed {key pin} {
    error "endpoint $key/$pin is gone from the new netlist, which this ECO does not handle"
}

# DEAD LOGIC
# Gates and buffers left without a load go, back to the registers. An antenna cell goes with its net.
proc sweep {nets} {
    global block
    set removed {}
    set names {}
    foreach net $nets {
        if {$net ne "NULL"} {
            lappend names [$net getName]
        }
    }
    while {[llength $names]} {
        set net [$block findNet [lindex $names 0]]
        set names [lrange $names 1 end]
        if {$net eq "NULL" || [llength [$net getBTerms]]} {
            continue
        }
        set loads {}
        set antennas {}
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                if {[string match sg13g2_antenna* [[[$iterm getInst] getMaster] getName]]} {
                    lappend antennas [$iterm getInst]
                } else {
                    lappend loads $iterm
                }
            }
        }
        if {[llength $loads]} {
            continue
        }
        set driver [driver_of $net]
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [$inst getMaster]
            if {[$master isBlock] || [$master isSequential] || [string match *lgcp* [$master getName]]} {
                continue
            }
            foreach iterm [$inst getITerms] {
                if {[$iterm isInputSignal] && [$iterm getNet] ne "NULL"} {
                    lappend names [[$iterm getNet] getName]
                    touch [$iterm getNet]
                }
            }
            lappend removed [$inst getName]
            odb::dbInst_destroy $inst
        }
        foreach antenna $antennas {
            lappend removed [$antenna getName]
            odb::dbInst_destroy $antenna
        }
        unset -nocomplain ::touched([$net getName])
        odb::dbNet_destroy $net
    }
    return $removed
}

# SCAN CHAINS OF THE START
set chains {}
set channel [open $start_dir/scan_chains.txt]
foreach line [split [read $channel] \n] {
    if {[regexp {^chain (\d+) (\S+) (\d+)$} $line -> index clock length]} {
        lappend chains $index
        set chain_clock($index) $clock
        set chain_members($index) {}
    } elseif {$line ne ""} {
        lappend chain_members($index) $line
    }
}
close $channel

# EDITS
# The incremental router follows every change from here on.
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final.spef.$corner
}
# Fill goes for the time of the edits, and comes back by name where no new cell stands.
proc take_out_fill {} {
    global block fillers
    set before {}
    foreach inst [$block getInsts] {
        lappend before [list [$inst getName] [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
    }
    remove_fillers
    set fillers {}
    foreach record $before {
        if {[$block findInst [lindex $record 0]] eq "NULL"} {
            lappend fillers $record
        }
    }
}

proc put_back_fill {} {
    global block db fillers in_start dropped_fill
    array unset new_boxes
    foreach inst [$block getInsts] {
        if {![info exists in_start([$inst getName])]} {
            set box [$inst getBBox]
            lappend new_boxes([$box yMin]) [list [$box xMin] [$box xMax]]
        }
    }
    set kept 0
    foreach filler $fillers {
        lassign $filler name master x y orient
        set master [$db findMaster $master]
        set right [expr {$x + [$master getWidth]}]
        set free 1
        if {[info exists new_boxes($y)]} {
            foreach span $new_boxes($y) {
                lassign $span left_new right_new
                if {$left_new < $right && $right_new > $x} {
                    set free 0
                    break
                }
            }
        }
        if {!$free} {
            if {[info exists in_start($name)]} {
                set dropped_fill($name) 1
            }
            continue
        }
        set inst [odb::dbInst_create $block $master $name]
        $inst setOrient $orient
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
        incr kept
    }
    filler_placement {sg13g2_fill_8 sg13g2_fill_4 sg13g2_fill_2 sg13g2_fill_1}
    global_connect
    check_placement -verbose
    puts "ECO FILL $kept fill cells kept, [array size dropped_fill] of the start's taken out for new cells"
}

take_out_fill
global_route -start_incremental

set new_registers {}
set endpoints {}
source $build_dir/eco_patch.tcl
foreach inst $new_insts {
    if {[info exists pins_of([$inst getName])]} {
        foreach {pin reference} $pins_of([$inst getName]) {
            connect_reference [$inst findITerm $pin] $reference
        }
    }
}
foreach inst $new_registers {
    connect_reference [$inst findITerm SCE] [list boundary <port> scan_en]
}

# Endpoints whose old cones now drive nothing
set removed [sweep [lmap endpoint $endpoints { lindex $endpoint 1 }]]
puts "ECO SWEEP [llength $removed] cells removed: [join [lsort $removed] {, }]"

# SPARES
# Tied-off gates beside the sequencer, the datapath control and both stream FIFOs, for a later
# metal-only fix. Their outputs stay open.
set spare_groups {
    sequencer u_sequencer.u_gate_control.u_cell
    datapath u_datapath.u_gate_result_control.u_cell
    attribute u_attr_fifo.g_entry\[0\].u_gate.u_cell
    varying u_vary_fifo.g_entry\[0\].u_gate.u_cell
}
set spare_masters {
    sg13g2_nand2_1 sg13g2_nand2_1 sg13g2_nor2_1 sg13g2_nor2_1 sg13g2_inv_1 sg13g2_inv_1
    sg13g2_a21oi_1 sg13g2_o21ai_1 sg13g2_mux2_1 sg13g2_buf_2
}
set spares {}
foreach {group anchor} $spare_groups {
    set anchor_inst [$block findInst $anchor]
    if {$anchor_inst eq "NULL"} {
        error "spare anchor $anchor not found"
    }
    lassign [$anchor_inst getLocation] x y
    set tie [odb::dbInst_create $block [$db findMaster sg13g2_tielo] spare_${group}_tie]
    set tied [odb::dbNet_create $block spare_${group}_tied]
    [$tie findITerm L_LO] connect $tied
    lappend new_insts $tie
    set spare_at($tie) [list $x $y]
    set index 0
    foreach master $spare_masters {
        set inst [odb::dbInst_create $block [$db findMaster $master] spare_${group}_$index]
        foreach iterm [$inst getITerms] {
            if {[$iterm isInputSignal]} {
                $iterm connect $tied
            }
        }
        lappend new_insts $inst
        lappend spares $inst
        set spare_at($inst) [list $x $y]
        incr index
    }
}

# PLACEMENT
# A new gate starts at the centre of the placed pins it connects, and the legalizer then moves only
# new cells, with every cell of the start locked where it is.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[llength [$net getITerms]] > 12} {
            continue
        }
        foreach other [$net getITerms] {
            set other_inst [$other getInst]
            if {$other_inst ne $inst && [$other_inst getPlacementStatus] ne "NONE"} {
                lappend points [location_of $other]
            }
        }
    }
    return $points
}

# A new register starts beside the clock gate or buffer that drives its clock.
foreach inst $new_registers {
    set spare_at($inst) [location_of [driver_of [[$inst findITerm CLK] getNet]]]
}
foreach pass {1 2 3} {
    foreach inst $new_insts {
        if {[info exists spare_at($inst)]} {
            lassign $spare_at($inst) x y
        } else {
            set points [placed_neighbours $inst]
            if {![llength $points]} {
                continue
            }
            set x [expr {round(([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points])}]
            set y [expr {round(([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points])}]
        }
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "no place found for [$inst getName]"
    }
}

# Each pin that joins a net of the start takes the copy of that net nearest to it.
foreach reference $references {
    lassign $reference iterm net
    lassign [location_of $iterm] x y
    set copy [nearest_copy $net $x $y]
    if {$copy ne $net} {
        $iterm disconnect
        $iterm connect $copy
        touch $copy
    }
}

proc legalize {} {
    global block start_insts
    set locked {}
    foreach name $start_insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL" && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            lappend locked $inst
        }
    }
    detailed_placement
    foreach inst $locked {
        $inst setPlacementStatus PLACED
    }
}

legalize

# Scan chains: each new register goes ahead of the nearest flop on a core chain that has not taken
# one yet, so the chains stay within one flop of each other. No register goes behind the first stage
# of a synchronizer, which must feed only its second stage.
set first_stage_patterns {*_sync.stage* *_reset.stage*}
set taken {}
foreach inst $new_registers {
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    foreach index $chains {
        if {$chain_clock($index) ne "clk" || $index in $taken} {
            continue
        }
        set previous ""
        foreach name $chain_members($index) {
            set ahead $previous
            set previous $name
            set behind_first_stage 0
            foreach pattern $first_stage_patterns {
                if {$ahead ne "" && [string match $pattern [string map {\\ ""} $ahead]]} {
                    set behind_first_stage 1
                }
            }
            if {$behind_first_stage} {
                continue
            }
            set member [$block findInst $name]
            lassign [$member getLocation] member_x member_y
            set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
            if {$distance < $best_distance} {
                set best [list $index $name]
                set best_distance $distance
            }
        }
    }
    if {$best eq ""} {
        error "no scan chain left for [$inst getName]"
    }
    lassign $best chain_index follower
    lappend taken $chain_index
    set follower_input [[$block findInst $follower] findITerm SCD]
    set scan_net [$follower_input getNet]
    touch $scan_net
    $follower_input disconnect
    [$inst findITerm SCD] connect $scan_net
    $follower_input connect [[$inst findITerm Q] getNet]
    touch [[$inst findITerm Q] getNet]
    set position [lsearch -exact $chain_members($chain_index) $follower]
    set chain_members($chain_index) [linsert $chain_members($chain_index) $position [$inst getName]]
    puts "ECO SCAN [$inst getName] into chain $chain_index ahead of $follower"
}
set channel [open $build_dir/scan_chains.txt w]
foreach index $chains {
    puts $channel "chain $index $chain_clock($index) [llength $chain_members($index)]"
    foreach name $chain_members($index) {
        puts $channel $name
    }
}
close $channel

foreach name [array names touched] {
    set net [$block findNet $name]
    if {$net ne "NULL"} {
        set wire [$net getWire]
        if {$wire ne "NULL"} {
            odb::dbWire_destroy $wire
        }
    }
}
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt

# REPAIR
# Only new cells may change size. Repair buffers long new nets and mends hold on the new paths, first
# on the global routes and then on extracted wires. The clock-gate enables that the ECO adds start
# from an early clock, so they keep a margin that sign-off's extraction does not take away.
proc hold_start_cells {held} {
    global block start_insts spares
    foreach name $start_insts {
        set inst [$block findInst $name]
        if {$inst ne "NULL"} {
            $inst setDoNotTouch $held
        }
    }
    foreach inst $spares {
        $inst setDoNotTouch $held
    }
}

proc route_and_extract {round} {
    global block build_dir
    put_back_fill
    set unconnected 0
    foreach inst [$block getInsts] {
        foreach iterm [$inst getITerms] {
            if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
                incr unconnected
            }
        }
    }
    if {$unconnected} {
        error "$unconnected supply pins left unconnected"
    }
    set drc_report $build_dir/11_route_drc.rpt
    file delete $drc_report
    detailed_route -output_drc $drc_report -verbose 1
    set markers 0
    if {[file exists $drc_report]} {
        set channel [open $drc_report]
        foreach line [split [read $channel] \n] {
            if {[string match "*violation type*" $line]} {
                incr markers
            }
        }
        close $channel
    }
    puts "ROUTER DRC round $round: $markers markers"
    puts "ANTENNAS round $round: [check_antennas] nets"
    extract_as_signoff $build_dir/eco_round_$round.spef {slow slow fast fast}
    set slack [sta::worst_slack -max]
    puts [format "ECO ROUND %d: worst setup slack %.3f ns" $round $slack]
    return $slack
}

set setup_target 0.25
hold_start_cells 1
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin $setup_target
repair_timing -hold -hold_margin 0.05
legalize
global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
hold_start_cells 0
set slack [route_and_extract 1]

if {$slack < $setup_target} {
    take_out_fill
    hold_start_cells 1
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_target
    repair_timing -hold -hold_margin 0.05
    legalize
    global_route -end_incremental -congestion_report_file $build_dir/eco_congestion.rpt
    hold_start_cells 0
    set slack [route_and_extract 2]
}

# RECORD
array unset present
foreach inst [$block getInsts] {
    set present([$inst getName]) 1
}
set added 0
foreach inst [$block getInsts] {
    if {![info exists in_start([$inst getName])] && ![[$inst getMaster] isFiller]} {
        incr added
    }
}
set gone {}
foreach name $start_insts {
    if {![info exists present($name)] && ![info exists dropped_fill($name)]} {
        lappend gone $name
    }
}
puts "ECO CELLS $added added, [llength $gone] removed ([join $gone {, }]), [array size dropped_fill] fill cells taken out, [array size touched] nets touched by the patch"

save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v

# TIMING ON EXTRACTED WIRES
extract_as_signoff $build_dir/final.spef {slow slow fast fast}
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
