source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
source flow/ringreset_procs.tcl
set threads 8
set ::clock_tree_built 1

# START
# The ECO starts from the routed database of release 1.2, whose netlist must be the released one.
set start_dir $::env(ECO_START)
set start_netlist_sum 28f2d8dd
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

# The start's cells with their places, which the ECO may not change
set start_insts {}
foreach inst [$block getInsts] {
    lappend start_insts [$inst getName]
    set in_start([$inst getName]) 1
    set start_place([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}
set channel [open $build_dir/ringreset_start_cells.txt w]
puts $channel [join $start_insts \n]
close $channel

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

proc load_count {net} {
    set loads 0
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            incr loads
        }
    }
    return $loads
}

# Nets that carry the same signal through buffers or pairs of inverters, the first given, down to
# the leaves. Repair builds long nets such as scan_en's with inverter pairs.
proc copies_of {net} {
    set copies [list $net]
    set queue [list [list $net 0]]
    for {set index 0} {$index < [llength $queue]} {incr index} {
        lassign [lindex $queue $index] current inverted
        foreach iterm [$current getITerms] {
            set inst [$iterm getInst]
            set master [[$inst getMaster] getName]
            if {![$iterm isInputSignal]} {
                continue
            }
            if {[string match sg13g2_buf_* $master]} {
                set output [[$inst findITerm X] getNet]
                set flip $inverted
            } elseif {[string match sg13g2_inv_* $master]} {
                set output [[$inst findITerm Y] getNet]
                set flip [expr {!$inverted}]
            } else {
                continue
            }
            if {$output eq "NULL"} {
                continue
            }
            lappend queue [list $output $flip]
            if {!$flip} {
                lappend copies $output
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

# The copy of a net whose driver lies nearest a point, among the leaves of its buffer tree that still
# have room under the library's fanout limit of 8. A clock net must find such a leaf, or the ECO
# stops. A data net without one takes its nearest leaf all the same, which repair then splits on
# the spot, since its root can lie a die away, as that of scan_en does.
proc nearest_copy {net x y clock} {
    set best ""
    set best_distance inf
    set nearest $net
    set nearest_distance inf
    foreach copy [copies_of $net] {
        if {![is_leaf $copy]} {
            continue
        }
        set driver [driver_of $copy]
        if {$driver eq "NULL"} {
            continue
        }
        lassign [location_of $driver] driver_x driver_y
        set distance [expr {abs($driver_x - $x) + abs($driver_y - $y)}]
        if {$distance < $nearest_distance} {
            set nearest $copy
            set nearest_distance $distance
        }
        if {[load_count $copy] < 8 && $distance < $best_distance} {
            set best $copy
            set best_distance $distance
        }
    }
    if {$best ne ""} {
        return $best
    }
    if {$clock} {
        error "no leaf of clock net [$net getName] has room for another sink"
    }
    return $nearest
}

# PATCH
# scripts/ringreset_patch.py lists the new registers, the gates of their cones and of the two new
# signals, and the pins of 1.2 that take those signals. A reference names a new net, a register or
# port of the database, or a gate output of the 1.2 netlist that the database still has under the
# same name and driver.
set new_insts {}
set new_registers {}
set references {}

proc root_net {reference} {
    global block
    lassign $reference kind first second third
    switch $kind {
        new {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                set net [odb::dbNet_create $block $first]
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
                set net [odb::dbNet_create $block [string map {[ \\[ ] \\]} $first]]
                $iterm connect $net
            }
            return $net
        }
        net {
            set net [$block findNet $first]
            if {$net eq "NULL"} {
                error "net $first of the 1.2 netlist is not in the database"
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
    if {$iterm eq "NULL"} {
        error "no pin to connect to $reference"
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

proc eco_register {name master output} {
    global db block scan_flops by_key
    set twin [dict get $scan_flops $master]
    set inst [odb::dbInst_create $block [$db findMaster $twin] [string map {[ \\[ ] \\]} $name]]
    set by_key([key_of $name]) $inst
    [$inst findITerm Q] connect [odb::dbNet_create $block [string map {[ \\[ ] \\]} $output]]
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
    connect_reference $iterm $reference
}

# EDITS
# The incremental router follows every change from here on.
foreach corner {slow fast} {
    read_spef -corner $corner $start_dir/final.spef.$corner
}
set start_setup [sta::worst_slack -max]
set start_hold [sta::worst_slack -min]
puts [format "ECO START worst setup slack %.3f ns, hold %.3f ns" $start_setup $start_hold]
take_out_fill
global_route -start_incremental

source $build_dir/eco_patch.tcl
foreach inst $new_insts {
    if {[info exists pins_of([$inst getName])]} {
        foreach {pin reference} $pins_of([$inst getName]) {
            if {[$inst findITerm $pin] eq "NULL"} {
                error "[$inst getName] ([[$inst getMaster] getName]) has no pin $pin"
            }
            connect_reference [$inst findITerm $pin] $reference
        }
    }
}

# PLACEMENT
# A new cell starts at the centre of the placed pins that its data pins connect, and the legalizer
# then moves only new cells, with every cell of the start locked where it is. Clock, reset, scan and
# tie nets reach far and say nothing about where the logic belongs.
proc placed_neighbours {inst} {
    set points {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        if {[[$iterm getMTerm] getName] in {CLK RESET_B SCE SCD}} {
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

foreach pass {1 2 3 4} {
    foreach inst $new_insts {
        set points [placed_neighbours $inst]
        if {![llength $points]} {
            continue
        }
        set x [expr {round(([tcl::mathop::+ {*}[lmap point $points { lindex $point 0 }]]) / [llength $points])}]
        set y [expr {round(([tcl::mathop::+ {*}[lmap point $points { lindex $point 1 }]]) / [llength $points])}]
        $inst setLocation $x $y
        $inst setPlacementStatus PLACED
    }
}
foreach inst $new_insts {
    if {[$inst getPlacementStatus] eq "NONE"} {
        error "no place found for [$inst getName]"
    }
}

legalize

# Each pin that joins a net of the start takes the copy of that net nearest to it. A new flop's clock
# comes from the nearest leaf buffer of the ring_clk tree with room for it.
foreach reference $references {
    lassign $reference iterm net
    lassign [location_of $iterm] x y
    set clock [expr {[[$iterm getMTerm] getName] eq "CLK"}]
    set copy [nearest_copy $net $x $y $clock]
    if {$copy ne $net} {
        $iterm disconnect
        $iterm connect $copy
        touch $copy
    }
    if {$clock} {
        lassign [location_of [driver_of $copy]] leaf_x leaf_y
        puts [format "ECO CLOCK %s from %s, %.1f um away" [[$iterm getInst] getName] [$copy getName] \
            [expr {(abs($leaf_x - $x) + abs($leaf_y - $y)) / 1000.0}]]
    }
}

# SCAN CHAIN
# The new flops are ring_clk flops and join the ring_clk chain. Each goes ahead of the nearest member
# that does not follow a synchronizer's first stage, which must feed only its second stage, and the
# core-reset view's first stage goes directly ahead of its second.
set first_stage_patterns {*_sync.stage* *_reset.stage* *_reset_view.stage*}

proc is_first_stage {name} {
    foreach pattern $::first_stage_patterns {
        if {[string match $pattern [string map {\\ ""} $name]]} {
            return 1
        }
    }
    return 0
}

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

set ring_chain ""
foreach index $chains {
    if {$chain_clock($index) eq "ring_clk"} {
        set ring_chain $index
    }
}
if {$ring_chain eq ""} {
    error "no ring_clk chain in $start_dir/scan_chains.txt"
}

# Inserts the flops given, in order, ahead of the member follower. They take scan_en from the
# follower's own copy of it, which has no further to go than that flop's.
proc insert_ahead {flops follower} {
    global block chain_members ring_chain
    set follower_input [[$block findInst $follower] findITerm SCD]
    set enable [[[$block findInst $follower] findITerm SCE] getNet]
    touch $enable
    set scan_net [$follower_input getNet]
    touch $scan_net
    $follower_input disconnect
    foreach inst $flops {
        [$inst findITerm SCE] connect $enable
        [$inst findITerm SCD] connect $scan_net
        set scan_net [[$inst findITerm Q] getNet]
        touch $scan_net
    }
    $follower_input connect $scan_net
    set position [lsearch -exact $chain_members($ring_chain) $follower]
    set chain_members($ring_chain) [linsert $chain_members($ring_chain) $position \
        {*}[lmap inst $flops { $inst getName }]]
    puts "ECO SCAN [join [lmap inst $flops { $inst getName }] {, }] into chain $ring_chain ahead of $follower"
}

proc nearest_follower {inst} {
    global block chain_members ring_chain
    lassign [$inst getLocation] x y
    set best ""
    set best_distance inf
    set previous ""
    foreach name $chain_members($ring_chain) {
        set ahead $previous
        set previous $name
        if {$ahead ne "" && [is_first_stage $ahead]} {
            continue
        }
        lassign [[$block findInst $name] getLocation] member_x member_y
        set distance [expr {abs($member_x - $x) + abs($member_y - $y)}]
        if {$distance < $best_distance} {
            set best $name
            set best_distance $distance
        }
    }
    if {$best eq ""} {
        error "no place in the ring_clk chain for [$inst getName]"
    }
    return $best
}

set view_stages {}
foreach inst $new_registers {
    if {[string match *_reset_view.stage* [$inst getName]]} {
        set view_stages [linsert $view_stages 0 $inst]
    } elseif {[string match *_reset_view.* [$inst getName]]} {
        lappend view_stages $inst
    } else {
        insert_ahead [list $inst] [nearest_follower $inst]
    }
}
if {[llength $view_stages] != 2} {
    error "expected the two stages of the core-reset view, found [llength $view_stages]"
}
insert_ahead $view_stages [nearest_follower [lindex $view_stages 0]]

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
global_route -end_incremental -congestion_report_file $build_dir/ringreset_congestion.rpt

# REPAIR
# Only new cells may change size. Repair buffers long new nets and mends hold on the new paths, on
# the global routes first and then on extracted wires.
# Repair aims at the start's own slack where that is below the margins, since it may not touch the
# start's paths.
set setup_target [expr {min(0.20, $start_setup)}]
set hold_target [expr {min(0.05, $start_hold)}]
hold_start_cells 1
global_route -start_incremental
estimate_parasitics -global_routing
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin $setup_target
repair_timing -hold -hold_margin $hold_target
legalize
global_route -end_incremental -congestion_report_file $build_dir/ringreset_congestion.rpt
hold_start_cells 0
lassign [route_and_extract 1] setup hold

if {$setup < $setup_target - 0.005 || $hold < $hold_target - 0.005} {
    take_out_fill
    hold_start_cells 1
    global_route -start_incremental
    repair_timing -setup -setup_margin $setup_target
    repair_timing -hold -hold_margin $hold_target
    legalize
    global_route -end_incremental -congestion_report_file $build_dir/ringreset_congestion.rpt
    hold_start_cells 0
    lassign [route_and_extract 2] setup hold
}

# RECORD
# No cell of the start may move, change or go. Fill gives way to new cells and is placed again.
set moved {}
set gone {}
foreach name $start_insts {
    if {[string match sg13g2_fill_* [lindex $start_place($name) 0]]} {
        continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
        lappend gone $name
        continue
    }
    if {[list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]] ne $start_place($name)} {
        lappend moved $name
    }
}
set added 0
foreach inst [$block getInsts] {
    if {![info exists in_start([$inst getName])] && ![[$inst getMaster] isFiller]} {
        incr added
    }
}
puts "ECO CELLS $added added, [llength $gone] removed, [llength $moved] moved or resized, [array size dropped_fill] fill cells taken out, [array size touched] nets touched by the patch"
if {[llength $gone] || [llength $moved]} {
    error "start cells changed: removed [join $gone {, }]; moved or resized [join $moved {, }]"
}

save_stage ringreset_func
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/ringreset_func.v

# TIMING ON EXTRACTED WIRES
extract_as_signoff $build_dir/ringreset_func.spef {slow slow fast fast}
report_corners ringreset_func
report_check_types -max_slew -max_capacitance -max_fanout -violators
