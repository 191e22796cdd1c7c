# FILL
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


# Repair may not size the start's cells, and it moves neighbours of a cell that it sizes unless they
# are locked, dont_touch or not. It works only on the nets that reach a new cell: left free, it
# buffered 1.2's nets of high fanout all over the die.
proc hold_start_cells {held} {
    global block start_insts in_start
    foreach net [$block getNets] {
        if {[$net getSigType] in {POWER GROUND}} {
            continue
        }
        set eco 0
        foreach iterm [$net getITerms] {
            if {![info exists in_start([[$iterm getInst] getName])]} {
                set eco 1
                break
            }
        }
        if {!$eco} {
            $net setDoNotTouch $held
        }
    }
    foreach name $start_insts {
        set inst [$block findInst $name]
        if {$inst eq "NULL"} {
            continue
        }
        $inst setDoNotTouch $held
        if {$held && [$inst getPlacementStatus] eq "PLACED"} {
            $inst setPlacementStatus LOCKED
            set ::unlock($name) 1
        } elseif {!$held && [info exists ::unlock($name)]} {
            $inst setPlacementStatus PLACED
            unset ::unlock($name)
        }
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
    extract_as_signoff $build_dir/ringreset_round_$round.spef {slow slow fast fast}
    set setup [sta::worst_slack -max]
    set hold [sta::worst_slack -min]
    puts [format "ECO ROUND %s: worst setup slack %.3f ns, hold %.3f ns" $round $setup $hold]
    return [list $setup $hold]
}

