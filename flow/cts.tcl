source flow/settings.tcl
source flow/common.tcl
source flow/corners.tcl
set threads 6
open_stage_corners 9_stitch
estimate_parasitics -placement

set block [ord::get_db_block]
set db [ord::get_db]
set micron [$block getDbUnitsPerMicron]
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $micron}]
set row_height [expr {double([$site getHeight]) / $micron}]

set trunk_cell sg13g2_buf_16
set delay_cell sg13g2_buf_4
set sram_clock_cell sg13g2_buf_8
set tree_cells {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16}
set trunk_step 250.0                           ;# um between trunk buffers
set leaf_fanout 8                              ;# the Liberty fanout limit binds clock nets too
set tree_skew 0.15                             ;# ns, within the tree of one tap
set sram_lead 0.30                             ;# ns, SRAM clock pins ahead of their capture registers

proc microns {value} {
    expr {double($value) / $::micron}
}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

proc pin_centre {iterm} {
    set box [$iterm getBBox]
    list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Clock cells are put on the site grid near their spot, and legalized with the rest at the end.
proc add_cell {master name x y} {
    global block db site_width row_height
    set inst [odb::dbInst_create $block [$db findMaster $master] $name]
    $inst setLocation [expr {round(round($x / $site_width) * $site_width * $::micron)}] \
        [expr {round(round($y / $row_height) * $row_height * $::micron)}]
    $inst setPlacementStatus PLACED
    return $inst
}

# A buffer between the net and the given loads, at the spot given.
proc add_buffer {master name net loads x y} {
    global block
    set inst [add_cell $master $name $x $y]
    set output [odb::dbNet_create $block ${name}_net]
    $output setSigType CLOCK
    [$inst findITerm A] connect $net
    [$inst findITerm X] connect $output
    foreach iterm $loads {
        $iterm disconnect
        $iterm connect $output
    }
    return $inst
}

proc late_arrival {iterm} {
    get_property [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]] arrival_max_rise
}

proc mean {values} {
    expr "([join $values +]) / double([llength $values])"
}

# CORE CLOCK SINKS
set clock_net [[$block findBTerm clk] getNet]
set sinks [$clock_net getITerms]
set lowest 1e9
set highest 0.0
foreach iterm $sinks {
    set y [lindex [pin_centre $iterm] 1]
    set lowest [expr {min($lowest, $y)}]
    set highest [expr {max($highest, $y)}]
}
set band_count [expr {max(1, int(ceil(($highest - $lowest) / $trunk_step)))}]
set band_height [expr {($highest - $lowest) / $band_count}]

# TRUNK
# Large buffers climb the middle of the die, up the datapath from the clock pin, one for each band of
# sink heights. Each drives the next and one tap buffer beside it, whose net takes the sinks of its band.
set die [$block getDieArea]
set trunk_x [microns [expr {([$die xMin] + [$die xMax]) / 2}]]
foreach iterm $sinks {
    set band [expr {min($band_count - 1, int(([lindex [pin_centre $iterm] 1] - $lowest) / $band_height))}]
    lappend band_sinks($band) $iterm
}

set feed $clock_net
set taps {}
for {set band 0} {$band < $band_count} {incr band} {
    set y [expr {$lowest + ($band + 0.5) * $band_height}]
    set trunk [add_buffer $trunk_cell clock_trunk_$band $feed {} $trunk_x $y]
    set feed [[$trunk findITerm X] getNet]
    if {[info exists band_sinks($band)]} {
        add_buffer $trunk_cell clock_tap_$band $feed $band_sinks($band) [expr {$trunk_x + 20.0}] $y
        lappend taps $band
        puts [format "TAP %d at %.0f um: %d sinks" $band $y [llength $band_sinks($band)]]
    }
}

# TREES
# The tree builder works below the taps and balances each, and it builds ring_clk's tree whole. The
# trunk is held, or the builder would take it down and buffer the port net again.
set held {}
foreach inst [$block getInsts] {
    if {[string match clock_trunk_* [$inst getName]]} {
        lappend held [$inst getName] [[[$inst findITerm X] getNet] getName]
    } elseif {[string match clock_tap_* [$inst getName]]} {
        lappend held [$inst getName]
    }
}
set_dont_touch $held
clock_tree_synthesis -buf_list $tree_cells -root_buf $trunk_cell \
    -sink_clustering_size $leaf_fanout -max_skew $tree_skew
unset_dont_touch $held
set_propagated_clock [all_clocks]
estimate_parasitics -placement

# BALANCE
# Groups of registers are brought to the latest group's mean arrival by delay buffers in front of
# their entry pins, in rounds. The first round counts 0.15 ns a buffer, more than one adds, so it stops
# short of the aim, and later rounds use the delay that was measured.
proc registers {} {
    set pins {}
    foreach pin [get_pins [all_registers -clock clk -edge_triggered -clock_pins]] {
        if {![[[[[ord::get_db_block] findITerm [get_full_name $pin]] getInst] getMaster] isBlock]} {
            lappend pins $pin
        }
    }
    return $pins
}

proc delay_entry {entries name x y count} {
    global delay_cell
    set net [[lindex $entries 0] getNet]
    for {set index 1} {$index <= $count} {incr index} {
        set buffer [add_buffer $delay_cell ${name}_$index $net $entries [expr {$x - 6.0 * $index}] $y]
        set entries [list [$buffer findITerm A]]
    }
    return $entries
}

proc balance {label} {
    global block group_entry group_members
    set step 0.15
    foreach key [array names group_members] {
        set arrivals($key) [mean [lmap pin $group_members($key) { get_property $pin arrival_max_rise }]]
    }
    set aim [tcl::mathfunc::max {*}[lmap {key value} [array get arrivals] { set value }]]
    set chains 0
    for {set round 1} {$round <= 4} {incr round} {
        set added {}
        foreach key [array names group_members] {
            set count [expr {int(($aim - $arrivals($key)) / $step + 0.5)}]
            if {$count < 1} {
                continue
            }
            lassign [pin_centre [lindex $group_entry($key) 0]] x y
            set group_entry($key) [delay_entry $group_entry($key) ${label}_[incr chains] $x $y $count]
            lappend added $key $count
        }
        if {![llength $added]} {
            break
        }
        estimate_parasitics -placement
        array set before [array get arrivals]
        foreach {key count} $added {
            set arrivals($key) [mean [lmap pin $group_members($key) { get_property $pin arrival_max_rise }]]
        }
        set step [mean [lmap {key count} $added { expr {($arrivals($key) - $before($key)) / $count} }]]
        set means [lmap {key value} [array get arrivals] { set value }]
        puts [format "BALANCE %s round %d: %d groups delayed, %.3f ns a buffer, means %.3f to %.3f against %.3f" \
            $label $round [expr {[llength $added] / 2}] $step [tcl::mathfunc::min {*}$means] [tcl::mathfunc::max {*}$means] $aim]
    }
}

# A register's place in the tree: its tap and the clock gate above it, if any.
proc clock_path {net} {
    set gate ""
    while 1 {
        if {[regexp {^clock_tap_(\d+)_net$} [$net getName] -> band]} {
            return [list $band $gate]
        }
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return [list "" $gate]
        }
        set inst [$driver getInst]
        if {[string match sg13g2_*lgcp* [[$inst getMaster] getName]]} {
            set gate $inst
            set net [[$inst findITerm CLK] getNet]
        } else {
            set net [[$inst findITerm A] getNet]
        }
    }
}

# TAP BALANCE
# The taps differ by the trunk's own delay and by the size of their trees.
foreach pin [registers] {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [clock_path [$iterm getNet]] band gate
    if {$band ne ""} {
        lappend group_members($band) $pin
        set group_entry($band) [list [[$block findInst clock_tap_$band] findITerm A]]
    }
}
balance clock_tap_delay

# SRAM CLOCKS
# The 512-word read closes only with the SRAM clock pins about 0.3 ns ahead of the registers that
# capture the read data. Each SRAM gets a branch of its own: a launch buffer at the point of the tree
# where the branch leaves it, delay buffers, the wire to the SRAM and a buffer at its clock pins. The
# branch leaves the clock path of a capture register above that register's clock gate, so the SRAM
# clock is never gated, and climbs until the arrival falls below the aim. Delay buffers then bring
# it up to the aim. Delay chains, and nets that already drive eight pins, take no branch.
proc capture_registers {sram} {
    set found {}
    set nets {}
    foreach iterm [$sram getITerms] {
        if {[$iterm isOutputSignal] && [$iterm getNet] ne "NULL"} {
            lappend nets [$iterm getNet]
        }
    }
    for {set depth 0} {$depth < 6 && [llength $nets]} {incr depth} {
        set next {}
        foreach net $nets {
            foreach load [$net getITerms] {
                if {![$load isInputSignal]} {
                    continue
                }
                set inst [$load getInst]
                if {[[$inst getMaster] isBlock]} {
                    continue
                } elseif {[$inst findITerm CLK] ne "NULL" && [[$inst getMaster] isSequential]} {
                    dict set found [$inst getName] $inst
                } else {
                    foreach output [$inst getITerms] {
                        if {[$output isOutputSignal] && [$output getNet] ne "NULL"} {
                            lappend next [$output getNet]
                        }
                    }
                }
            }
        }
        set nets [lsort -unique $next]
    }
    dict values $found
}

proc remove_if_unloaded {net} {
    while {[llength [$net getITerms]] == 1 && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        if {$driver eq "NULL" || [string match clock_* [[$driver getInst] getName]]} {
            return
        }
        set inst [$driver getInst]
        set input [[$inst findITerm A] getNet]
        odb::dbInst_destroy $inst
        odb::dbNet_destroy $net
        set net $input
    }
}

proc place_near {inst net} {
    set driver [driver_of $net]
    set box [expr {$driver eq "NULL" ? [[lindex [$net getBTerms] 0] getBBox] : [[$driver getInst] getBBox]}]
    set y [expr {max([microns [$box yMin]], [microns [[$::block getCoreArea] yMin]])}]
    $inst setLocation [expr {round(round([microns [$box xMin]] / $::site_width) * $::site_width * $::micron)}] \
        [expr {round(round($y / $::row_height) * $::row_height * $::micron)}]
}

# The delay buffer that drives a pin, if one does.
proc delay_before {iterm} {
    set driver [driver_of [$iterm getNet]]
    if {$driver ne "NULL" && [string match *_delay_* [[$driver getInst] getName]]} {
        return [$driver getInst]
    }
    return ""
}

# Delay buffers between the feed and the launch buffer, rebuilt to the count asked for.
proc pad_branch {launch count} {
    set input [$launch findITerm A]
    while {[set delay [delay_before $input]] ne ""} {
        set feed [[$delay findITerm A] getNet]
        set between [$input getNet]
        $input disconnect
        odb::dbInst_destroy $delay
        odb::dbNet_destroy $between
        $input connect $feed
    }
    if {$count > 0} {
        lassign [pin_centre $input] x y
        delay_entry [list $input] [$launch getName]_delay $x $y $count
    }
}

proc sram_target {sram} {
    set captures [capture_registers $sram]
    expr {[mean [lmap inst $captures { late_arrival [$inst findITerm CLK] }]] - $::sram_lead}
}

set srams {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] isBlock]} {
        lappend srams $inst
    }
}
set srams [lsort -command {apply {{a b} {string compare [$a getName] [$b getName]}}} $srams]
set step_delay 0.13
set sram_count 0
foreach sram $srams {
    set pins {}
    foreach iterm [$sram getITerms] {
        if {[$iterm getNet] ne "NULL" && [regexp {^[AB]_CLK$} [[$iterm getMTerm] getName]]} {
            lappend pins $iterm
        }
    }
    set captures [capture_registers $sram]
    if {![llength $captures]} {
        error "no register captures the read data of [$sram getName]"
    }
    set target [sram_target $sram]
    set sram_pins($sram) $pins

    set xs [lmap iterm $pins { lindex [pin_centre $iterm] 0 }]
    set y [lindex [pin_centre [lindex $pins 0]] 1]
    set sram_box [$sram getBBox]
    set y [expr {$y > [microns [$sram_box yMin]] + 1.0 ? $y + 2.0 : $y - $row_height - 2.0}]
    set leaves [lsort -unique [lmap iterm $pins { $iterm getNet }]]
    set name clock_sram_[incr sram_count]
    set pin_buffer [add_buffer $sram_clock_cell $name [lindex $leaves 0] $pins [mean $xs] $y]
    set launch [add_buffer $trunk_cell ${name}_launch [lindex $leaves 0] [list [$pin_buffer findITerm A]] [mean $xs] $y]
    set input [$launch findITerm A]
    set launch_of($sram) $launch

    lassign [clock_path [[[lindex $captures 0] findITerm CLK] getNet]] band gate
    set candidate [expr {$gate eq "" ? [[[lindex $captures 0] findITerm CLK] getNet] : [[$gate findITerm CLK] getNet]}]
    while 1 {
        set driver [driver_of $candidate]
        set usable [expr {[llength [$candidate getITerms]] <= $leaf_fanout
            && ($driver eq "NULL" || ![string match *_delay_* [[$driver getInst] getName]])}]
        if {$usable} {
            $input disconnect
            $input connect $candidate
            place_near $launch $candidate
            estimate_parasitics -placement
            set arrival [late_arrival [lindex $pins 0]]
        }
        if {($usable && $arrival <= $target) || $driver eq "NULL" || [[$driver getInst] findITerm A] eq "NULL"} {
            break
        }
        set candidate [[[$driver getInst] findITerm A] getNet]
    }
    foreach net $leaves {
        remove_if_unloaded $net
    }
    pad_branch $launch [expr {max(0, int(($target - $arrival) / $step_delay + 0.5))}]
    puts [format "SRAM %s: %d capture registers, branch from %s" [$sram getName] [llength $captures] [$candidate getName]]
}
estimate_parasitics -placement

# GROUP BALANCE
# Each clock gate with its registers, entered at the gate, and each leaf of registers that no gate
# clocks, entered at their clock pins.
array unset group_members
array unset group_entry
foreach pin [registers] {
    set iterm [$block findITerm [get_full_name $pin]]
    lassign [clock_path [$iterm getNet]] band gate
    if {$band eq ""} {
        continue
    }
    if {$gate ne ""} {
        set key [$gate getName]
        set group_entry($key) [list [$gate findITerm CLK]]
    } else {
        set key [[$iterm getNet] getName]
        lappend group_entry($key) $iterm
    }
    lappend group_members($key) $pin
}
balance clock_group_delay

# A delay buffer moves an SRAM clock by about 0.13 ns, which left some SRAMs up to 60 ps after their
# aim, and their reads lost that much setup. The launch and pin buffers are then sized so that the
# clock lands nearest its aim without passing it.
proc trim_branch {sram target} {
    set launch $::launch_of($sram)
    set pin_buffer [$::block findInst [string range [$launch getName] 0 end-7]]
    set pin [lindex $::sram_pins($sram) 0]
    set count 0
    set input [$launch findITerm A]
    while {[set delay [delay_before $input]] ne ""} {
        set input [$delay findITerm A]
        incr count
    }
    set best {}
    foreach padding [list [expr {$count - 1}] $count] {
        if {$padding < 0} {
            continue
        }
        pad_branch $launch $padding
        estimate_parasitics -placement
        foreach launch_cell {sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
            foreach pin_cell {sg13g2_buf_2 sg13g2_buf_4 sg13g2_buf_8 sg13g2_buf_16} {
                $launch swapMaster [$::db findMaster $launch_cell]
                $pin_buffer swapMaster [$::db findMaster $pin_cell]
                set arrival [late_arrival $pin]
                set score [expr {$arrival <= $target ? $target - $arrival : 1.0 + $arrival}]
                if {$best eq "" || $score < [lindex $best 0]} {
                    set best [list $score $padding $launch_cell $pin_cell]
                }
            }
        }
    }
    lassign $best score padding launch_cell pin_cell
    pad_branch $launch $padding
    $launch swapMaster [$::db findMaster $launch_cell]
    $pin_buffer swapMaster [$::db findMaster $pin_cell]
    estimate_parasitics -placement
}

# The SRAM branches are padded again for where their capture registers now stand.
foreach sram $srams {
    set target [sram_target $sram]
    for {set round 0} {$round < 3} {incr round} {
        set arrival [late_arrival [lindex $sram_pins($sram) 0]]
        set count 0
        set input [$launch_of($sram) findITerm A]
        while {[set delay [delay_before $input]] ne ""} {
            set input [$delay findITerm A]
            incr count
        }
        set change [expr {int(($target - $arrival) / $step_delay + ($target > $arrival ? 0.5 : -0.5))}]
        if {!$change || $count + $change < 0} {
            break
        }
        pad_branch $launch_of($sram) [expr {$count + $change}]
        estimate_parasitics -placement
    }
    trim_branch $sram $target
    puts [format "SRAM %s: clock at %.3f ns, aim %.3f" [$sram getName] [late_arrival [lindex $sram_pins($sram) 0]] $target]
}
report_clock_latency -digits 3

# SRAM OUTPUTS
# Read data of the stores runs up to 1 mm to the prefetch registers in the centre, beyond the SRAM
# outputs' 64 fF limit. Setup repair moved the buffers that placement had put near the pins hundreds of
# microns along the late paths. So every SRAM output with a load further than 100 um away gets its
# own buffer beside the pin, and the short nets from the pins are held with the cells on them, capture
# registers aside.
set output_buffers 0
set output_nets {}
set near_cells {}
foreach sram $srams {
    foreach iterm [$sram getITerms] {
        set net [$iterm getNet]
        if {![$iterm isOutputSignal] || $net eq "NULL"} {
            continue
        }
        lassign [pin_centre $iterm] x0 y0
        set loads {}
        set reach 0.0
        foreach load [$net getITerms] {
            if {$load ne $iterm} {
                lassign [pin_centre $load] x1 y1
                set reach [expr {max($reach, abs($x1 - $x0) + abs($y1 - $y0))}]
                lappend loads $load
            }
        }
        if {$reach <= 100.0} {
            foreach load $loads {
                if {![[[$load getInst] getMaster] isSequential]} {
                    lappend near_cells [[$load getInst] getName]
                }
            }
        } else {
            set box [$sram getBBox]
            set y [expr {$y0 > [microns [$box yMin]] + 1.0 ? $y0 + 1.0 : $y0 - $row_height - 1.0}]
            set buffer [add_cell sg13g2_buf_4 sram_output_[incr output_buffers] $x0 $y]
            set output [odb::dbNet_create $block sram_output_${output_buffers}_net]
            foreach load $loads {
                $load disconnect
                $load connect $output
            }
            [$buffer findITerm A] connect $net
            [$buffer findITerm X] connect $output
        }
        lappend output_nets [$net getName]
    }
}
set_dont_touch $output_nets
set_dont_touch [concat $near_cells [lmap inst [$block getInsts] {
    expr {[string match sram_output_* [$inst getName]] ? [$inst getName] : [continue]}
}]]
puts "SRAM OUTPUTS $output_buffers buffered at the pin"

# Repair keeps to the hand-built part of the tree.
set_dont_touch [lmap inst [$block getInsts] { expr {[string match clock_* [$inst getName]] ? [$inst getName] : [continue]} }]

# TIMING
# The port budgets count from the mean register arrival, so the constraints are read again now that
# the tree stands. Hold is repaired at both corners. The SRAM address, data and mask pins need about
# 1 ns of hold at the slow corner, and their delay cells come from this repair.
set ::clock_tree_built 1
read_constraints
set_propagated_clock [all_clocks]
estimate_parasitics -placement
repair_design -cap_margin 15 -slew_margin 10
repair_timing -setup -setup_margin 0.05
repair_timing -hold -hold_margin 0.10
detailed_placement
check_placement -verbose

estimate_parasitics -placement
report_corners 10_cts
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 10_cts
