source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set threads 8
set ::clock_tree_built 1

# START
# The ECO starts from the routed database of release 1.1, whose netlist must be the released one.
set start_dir $::env(ECO_START)
set start_netlist_sum 451e2648
set sum [string range [lindex [exec sha256sum $start_dir/final.v] 0] 0 7]
if {$sum ne $start_netlist_sum} {
    error "start netlist $start_dir/final.v has checksum $sum, not the release's $start_netlist_sum"
}

set build_start $build_dir
set build_dir $start_dir
open_stage_corners final
set build_dir $build_start
set_propagated_clock [all_clocks]

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]

# The start's cells, each with its master, place and orientation, which the ECO may not change
foreach inst [$block getInsts] {
    set start_cell([$inst getName]) [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]
}

proc find_inst {name} {
    set inst [[ord::get_db_block] findInst $name]
    if {$inst eq "NULL"} {
        error "no instance $name in the start database"
    }
    return $inst
}

proc net_of {inst pin} {
    set net [[$inst findITerm $pin] getNet]
    if {$net eq "NULL"} {
        error "[$inst getName]/$pin is not connected"
    }
    return $net
}

proc loads_of {net} {
    set loads {}
    foreach iterm [$net getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    return $loads
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]
}

# SIGNALS
# The sequencer's state register and the pipe's busy signal as it stands in HALT. No slot issues in
# HALT, so busy there is the inverse of the drain counter's top bit, which an inverter of 1.1 already
# gives.
set state_low [find_inst {u_sequencer.state\[0\]$_DFF_PP0_}]
set state_high [find_inst {u_sequencer.state\[1\]$_DFF_PP0_}]

set drain_top [net_of [find_inst {u_writeback.drain\[4\]$_DFFE_PP0P_}] Q]
set drained_inverse ""
foreach iterm [loads_of $drain_top] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend drained_inverse [net_of [$iterm getInst] Y]
    }
}
if {[llength $drained_inverse] != 1} {
    error "expected one inverter on the drain counter's top bit, found [llength $drained_inverse]"
}

# STATUS reads the sequencer's idle, the inverse of its RUN decode, at the gate that also selects bit 0
# of BATCHES. The sequencer's error register says when an error is reported.
set running ""
foreach iterm [loads_of [net_of $state_high Q]] {
    if {[string match sg13g2_and2_* [[[$iterm getInst] getMaster] getName]]} {
        lappend running [net_of [$iterm getInst] X]
    }
}
if {[llength $running] != 1} {
    error "expected one AND2 on the high state bit, found [llength $running]"
}
set idle ""
foreach iterm [loads_of $running] {
    if {[string match sg13g2_inv_* [[[$iterm getInst] getMaster] getName]]} {
        lappend idle [net_of [$iterm getInst] Y]
    }
}
if {[llength $idle] != 1} {
    error "expected one inverter on the RUN decode, found [llength $idle]"
}
set batches_low [net_of [find_inst {u_ring.u_handler.batches\[0\]$_DFFE_PP0P_}] Q]
set status_pin ""
foreach iterm [loads_of $idle] {
    foreach other [[$iterm getInst] getITerms] {
        if {[$other getNet] eq $batches_low} {
            lappend status_pin $iterm
        }
    }
}
if {[llength $status_pin] != 1} {
    error "expected one gate that reads idle and BATCHES bit 0, found [llength $status_pin]"
}
set error_valid [net_of [find_inst {u_sequencer.error_valid$_DFF_PP0_}] Q]

# SPARES
# The sequencer's group of spare gates, inputs tied low by its own tie cell and outputs open.
proc spare_of {master} {
    foreach inst [[ord::get_db_block] getInsts] {
        if {![string match spare_sequencer_* [$inst getName]] || [[$inst getMaster] getName] ne $master
            || $inst in $::taken} {
            continue
        }
        set free 1
        foreach iterm [$inst getITerms] {
            if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
                set free 0
            }
        }
        if {$free} {
            lappend ::taken $inst
            return $inst
        }
    }
    error "no free spare $master beside the sequencer"
}

set taken {}
set halt_decode [spare_of sg13g2_nand2_1]
set low_select [spare_of sg13g2_mux2_1]
set high_halt [spare_of sg13g2_nor2_1]
set high_select [spare_of sg13g2_a21oi_1]
set high_invert [spare_of sg13g2_inv_1]
set status_idle [spare_of sg13g2_nor2_1]

# EDITS
# Nets whose pins change lose their wires, and the incremental router routes them again.
global_route -start_incremental

proc rewire {iterm net} {
    set old [$iterm getNet]
    if {$old ne "NULL"} {
        set ::touched([$old getName]) 1
        $iterm disconnect
    }
    $iterm connect $net
    set ::touched([$net getName]) 1
}

# In HALT both state bits take busy, so that HALT holds while the pipe is busy and then goes to IDLE.
# Outside HALT each bit takes its next state as before. The low bit goes through the MUX2. The high
# bit is the OR of (not HALT and its next state) with (HALT and busy), made as an AOI21 and an
# inverter, with the NOR2 giving (HALT and busy) from the drain counter's top bit.
set low_next [net_of $state_low D]
set high_next [net_of $state_high D]
set halt_n [odb::dbNet_create $block restart_halt_n]
set low_in_halt [odb::dbNet_create $block restart_state_low]
set high_busy [odb::dbNet_create $block restart_halt_busy]
set high_inverse [odb::dbNet_create $block restart_state_high_n]
set high_in_halt [odb::dbNet_create $block restart_state_high]

rewire [$halt_decode findITerm A] [net_of $state_low Q]
rewire [$halt_decode findITerm B] [net_of $state_high Q]
rewire [$halt_decode findITerm Y] $halt_n

rewire [$low_select findITerm A0] $drained_inverse
rewire [$low_select findITerm A1] $low_next
rewire [$low_select findITerm S] $halt_n
rewire [$low_select findITerm X] $low_in_halt
rewire [$state_low findITerm D] $low_in_halt

rewire [$high_halt findITerm A] $halt_n
rewire [$high_halt findITerm B] $drain_top
rewire [$high_halt findITerm Y] $high_busy

rewire [$high_select findITerm A1] $halt_n
rewire [$high_select findITerm A2] $high_next
rewire [$high_select findITerm B1] $high_busy
rewire [$high_select findITerm Y] $high_inverse

rewire [$high_invert findITerm A] $high_inverse
rewire [$high_invert findITerm Y] $high_in_halt
rewire [$state_high findITerm D] $high_in_halt

# STATUS reads busy in the cycle in which the error is reported: idle and no error, as a NOR2 of the
# RUN decode and the error register.
set status_idle_net [odb::dbNet_create $block restart_status_idle]
rewire [$status_idle findITerm A] $running
rewire [$status_idle findITerm B] $error_valid
rewire [$status_idle findITerm Y] $status_idle_net
rewire $status_pin $status_idle_net

# Where each spare sits against the logic it joins: the driver of each input and the loads of the
# output, by the distance between cell centres
set functions [list $halt_decode "HALT decode, low in HALT" $low_select "state bit 0, busy in HALT" \
    $high_halt "HALT and busy" $high_select "state bit 1, inverted" $high_invert "state bit 1, busy in HALT" \
    $status_idle "STATUS idle, busy while an error is reported"]
foreach {inst function} $functions {
    lassign [centre_of $inst] x y
    set joins {}
    foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [[$iterm getMTerm] getSigType] in {POWER GROUND}} {
            continue
        }
        foreach other [$net getITerms] {
            if {[$other getInst] eq $inst || [$other isOutputSignal] == [$iterm isOutputSignal]} {
                continue
            }
            lassign [centre_of [$other getInst]] other_x other_y
            set distance [expr {(abs($other_x - $x) + abs($other_y - $y)) / double($micron)}]
            lappend joins [format "%s %s/%s %.0f um" [[$iterm getMTerm] getName] [[$other getInst] getName] \
                [[$other getMTerm] getName] $distance]
        }
    }
    puts "ECO SPARE [$inst getName] [[$inst getMaster] getName] ($function): [join $joins {, }]"
}

foreach name [array names touched] {
    set net [$block findNet $name]
    set wire [$net getWire]
    if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
    }
}
global_route -end_incremental -congestion_report_file $build_dir/restart_congestion.rpt

# ROUTING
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
puts "ROUTER DRC: $markers markers"
puts "ANTENNAS: [check_antennas] nets"

# RECORD
# Every cell of the start stands with its master, place and orientation, and no cell is added.
set changed {}
set added {}
foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![info exists start_cell($name)]} {
        lappend added $name
    } elseif {$start_cell($name) ne [list [[$inst getMaster] getName] {*}[$inst getLocation] [$inst getOrient]]} {
        lappend changed $name
    }
    unset -nocomplain start_cell($name)
}
set removed [array names start_cell]
puts "ECO CELLS [llength $added] added, [llength $removed] removed, [llength $changed] moved or resized, [array size touched] nets rewired"
if {[llength $added] || [llength $removed] || [llength $changed]} {
    error "the ECO changed cells: added $added, removed $removed, changed $changed"
}

save_stage final
write_verilog -remove_cells {sg13g2_fill_1 sg13g2_fill_2 sg13g2_fill_4 sg13g2_fill_8} $build_dir/final.v
# The chains are those of the start. The file is written anew, since a copy keeps the start's date.
set channel [open $start_dir/scan_chains.txt]
set chains [read $channel]
close $channel
set channel [open $build_dir/scan_chains.txt w]
puts -nonewline $channel $chains
close $channel

# TIMING ON EXTRACTED WIRES
extract_as_signoff $build_dir/final.spef {slow slow fast fast}
report_corners final
report_check_types -max_slew -max_capacitance -max_fanout -violators
