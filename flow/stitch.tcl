source flow/settings.tcl
source flow/common.tcl
# The back-end stages run beside others on the machine, so they keep to six threads.
set threads 6
open_stage 8_detail

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core_chains 16
set chain_file $build_dir/scan_chains.txt

# vs_sync instances end in _sync and vs_reset_sync instances in _reset, and both name their first
# register stage. That register must be followed in its chain by the second stage it feeds, so that
# no chain ends on it and its Q drives nothing else.
set first_stage_patterns {*_sync.stage* *_reset.stage*}

proc driver_of {net} {
    foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} {
            return $iterm
        }
    }
    return NULL
}

# Clock root of a net: the port behind any clock gates, buffers and inverters.
proc clock_root {net} {
    global root_of
    set name [$net getName]
    if {[info exists root_of($name)]} {
        return $root_of($name)
    }
    set root ""
    foreach bterm [$net getBTerms] {
        if {[$bterm getIoType] eq "INPUT"} {
            set root [$bterm getName]
        }
    }
    set driver [driver_of $net]
    if {$root eq "" && $driver ne "NULL"} {
        set inst [$driver getInst]
        set master [$inst getMaster]
        if {[string match sg13g2_*lgcp* [$master getName]]} {
            set root [clock_root [[$inst findITerm CLK] getNet]]
        } elseif {[string match sg13g2_buf_* [$master getName]] || [string match sg13g2_inv_* [$master getName]]} {
            set root [clock_root [[$inst findITerm A] getNet]]
        }
    }
    set root_of($name) $root
    return $root
}

proc centre_of {inst} {
    set box [$inst getBBox]
    list [expr {([$box xMin] + [$box xMax]) / 2.0 / $::micron}] [expr {([$box yMin] + [$box yMax]) / 2.0 / $::micron}]
}

# FLOPS BY CLOCK
set flops(clk) {}
set flops(ring_clk) {}
set first_stages {}
foreach inst [$block getInsts] {
    if {[[$inst getMaster] findMTerm SCD] eq "NULL"} {
        continue
    }
    set root [clock_root [[$inst findITerm CLK] getNet]]
    if {![info exists flops($root)]} {
        error "[$inst getName] is clocked from '$root', neither clk nor ring_clk"
    }
    lappend flops($root) $inst
    foreach pattern $first_stage_patterns {
        if {[string match $pattern [$inst getName]]} {
            lappend first_stages $inst
            break
        }
    }
}
puts [format "SCAN flops: clk %d, ring_clk %d, synchronizer first stages %d" \
    [llength $flops(clk)] [llength $flops(ring_clk)] [llength $first_stages]]
if {![llength $first_stages]} {
    error "no synchronizer first stage matches $first_stage_patterns"
}

# SYNCHRONIZER PAIRS
# A first stage must drive the D pin of exactly one scan flop, its second stage, and nothing else.
# Repair may have sized the two stages apart.
foreach inst $first_stages {
    set loads {}
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal]} {
            lappend loads $iterm
        }
    }
    set load [lindex $loads 0]
    if {[llength $loads] != 1 || [[$load getMTerm] getName] ne "D"
        || [[[$load getInst] getMaster] findMTerm SCD] eq "NULL"} {
        error "synchronizer stage [$inst getName] does not feed a single second stage"
    }
    set second [$load getInst]
    set follower([$inst getName]) $second
    set paired([$second getName]) 1
}

# Units keep each synchronizer pair together, placed where its first stage stands.
proc units_of {insts} {
    global follower paired
    set units {}
    foreach inst $insts {
        set name [$inst getName]
        if {[info exists paired($name)]} {
            continue
        }
        set members [list $inst]
        if {[info exists follower($name)]} {
            lappend members $follower($name)
        }
        lappend units [list {*}[centre_of $inst] $members]
    }
    return $units
}

proc weight_of {units} {
    set count 0
    foreach unit $units {
        incr count [llength [lindex $unit 2]]
    }
    return $count
}

# REGIONS
# The flops are cut in two along the longer side of their bounding box, each part sized to the chains
# it gets, until each part holds one chain.
proc bounds_of {units} {
    set xs [lmap unit $units { lindex $unit 0 }]
    set ys [lmap unit $units { lindex $unit 1 }]
    list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]
}

proc split_regions {units chains} {
    if {$chains == 1} {
        return [list $units]
    }
    lassign [bounds_of $units] x0 y0 x1 y1
    set axis [expr {($x1 - $x0) >= ($y1 - $y0) ? 0 : 1}]
    set sorted [lsort -real -index $axis $units]
    set low_chains [expr {$chains / 2}]
    set target [expr {round(double([weight_of $units]) * $low_chains / $chains)}]
    set count 0
    set cut 0
    foreach unit $sorted {
        if {$count >= $target} {
            break
        }
        incr count [llength [lindex $unit 2]]
        incr cut
    }
    concat [split_regions [lrange $sorted 0 [expr {$cut - 1}]] $low_chains] \
        [split_regions [lrange $sorted $cut end] [expr {$chains - $low_chains}]]
}

# ORDER IN A REGION
# Up the west half and down the east half in bands that snake across, so both ends of the chain lie at
# the bottom of its region, nearest the scan ports on the south edge.
proc snake {units upward} {
    if {![llength $units]} {
        return {}
    }
    lassign [bounds_of $units] x0 y0 x1 y1
    set band [expr {max(4.0, sqrt(2.0 * max($x1 - $x0, 1.0) * max($y1 - $y0, 1.0) / [llength $units]))}]
    foreach unit $units {
        lappend bands([expr {int(([lindex $unit 1] - $y0) / $band)}]) $unit
    }
    set order {}
    set eastward 1
    foreach index [lsort -integer [expr {$upward ? "-increasing" : "-decreasing"}] [array names bands]] {
        lappend order {*}[lsort -real [expr {$eastward ? "-increasing" : "-decreasing"}] -index 0 $bands($index)]
        set eastward [expr {!$eastward}]
    }
    return $order
}

proc order_region {units} {
    set sorted [lsort -real -index 0 $units]
    set half [expr {[llength $sorted] / 2}]
    set flat {}
    foreach unit [concat [snake [lrange $sorted 0 [expr {$half - 1}]] 1] [snake [lrange $sorted $half end] 0]] {
        lappend flat {*}[lindex $unit 2]
    }
    return $flat
}

# CHAINS
# Core regions are numbered from west to east, as the scan ports stand on the south edge.
set regions {}
foreach region [split_regions [units_of $flops(clk)] $core_chains] {
    lassign [bounds_of $region] x0 y0 x1 y1
    lappend regions [list [expr {($x0 + $x1) / 2}] $region]
}
set chain_index 0
foreach region [lsort -real -index 0 $regions] {
    set chain_flops($chain_index) [order_region [lindex $region 1]]
    set chain_clock($chain_index) clk
    incr chain_index
}
set chain_flops($chain_index) [order_region [units_of $flops(ring_clk)]]
set chain_clock($chain_index) ring_clk
set chain_count [expr {$chain_index + 1}]

# CHAIN ENDS
# Every chain ends on a flop with a reset, so that scan_out is known once a functional reset is over.
# The last such flop of the chain moves to its end. A chain with none, as in the datapath, trades its
# last flop for the nearest such flop of another chain on the same clock.
proc has_reset {inst} {
    set net [[$inst findITerm RESET_B] getNet]
    while {$net ne "NULL"} {
        set driver [driver_of $net]
        if {$driver eq "NULL"} {
            return 1
        }
        set master [[[$driver getInst] getMaster] getName]
        if {[string match sg13g2_tie* $master]} {
            return 0
        }
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            return 1
        }
        set net [[[$driver getInst] findITerm A] getNet]
    }
    return 0
}

proc may_end {inst} {
    global follower paired
    expr {[has_reset $inst] && ![info exists follower([$inst getName])] && ![info exists paired([$inst getName])]}
}

for {set index 0} {$index < $chain_count} {incr index} {
    set members $chain_flops($index)
    set found -1
    for {set position [expr {[llength $members] - 1}]} {$position >= 0} {incr position -1} {
        if {[may_end [lindex $members $position]]} {
            set found $position
            break
        }
    }
    if {$found >= 0} {
        set chain_flops($index) [concat [lreplace $members $found $found] [list [lindex $members $found]]]
        continue
    }
    lassign [centre_of [lindex $members end]] x0 y0
    set best ""
    for {set other 0} {$other < $chain_count} {incr other} {
        if {$other == $index || $chain_clock($other) ne $chain_clock($index)} {
            continue
        }
        set candidates [lrange $chain_flops($other) 0 end-1]
        for {set position 0} {$position < [llength $candidates]} {incr position} {
            set inst [lindex $candidates $position]
            lassign [centre_of $inst] x1 y1
            set distance [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            if {($best eq "" || $distance < [lindex $best 0]) && [may_end $inst]} {
                set best [list $distance $other $position]
            }
        }
    }
    if {$best eq ""} {
        error "no flop with a reset on $chain_clock($index) to end chain $index on"
    }
    lassign $best distance other position
    set last [lindex $members end]
    set taken [lindex $chain_flops($other) $position]
    set chain_flops($other) [lreplace $chain_flops($other) $position $position $last]
    set chain_flops($index) [lreplace $members end end $taken]
    puts [format "CHAIN %d ends on %s from chain %d, %.0f um away" $index [$taken getName] $other $distance]
}

# STITCHING
set scan_buffer [[ord::get_db] findMaster sg13g2_buf_2]

proc net_of {iterm name} {
    set net [$iterm getNet]
    if {$net eq "NULL"} {
        set net [odb::dbNet_create $::block $name]
        $iterm connect $net
    }
    return $net
}

# Each scan_in port gets its own buffer at the pin, as every switching port has one.
proc input_buffer {port} {
    global block scan_buffer micron
    set bterm [$block findBTerm $port]
    set net [$bterm getNet]
    set name [string map {[ _ ] {}} $port]
    set buffer [odb::dbInst_create $block $scan_buffer ${name}_buffer]
    set buffered [odb::dbNet_create $block ${name}_buffered]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $buffered
    set pin [$bterm getBBox]
    set core [$block getCoreArea]
    $buffer setLocation [$pin xMin] [$core yMin]
    $buffer setPlacementStatus PLACED
    return $buffered
}

# The RTL drives scan_out low through an output buffer. That buffer is kept and takes the last flop.
proc output_buffer {port} {
    global block
    set driver [driver_of [[$block findBTerm $port] getNet]]
    if {$driver eq "NULL" || ![string match sg13g2_buf_* [[[$driver getInst] getMaster] getName]]} {
        error "$port is not driven by a buffer"
    }
    set input [[$driver getInst] findITerm A]
    set tie_net [$input getNet]
    $input disconnect
    remove_unloaded $tie_net
    return $input
}

# Repair may have buffered the tie net that held the scan outputs low. Once the last output buffer
# leaves it, its tie and every buffer or inverter in front are removed, so no cell is left without a load.
proc remove_unloaded {net} {
    while {$net ne "NULL"} {
        foreach iterm [$net getITerms] {
            if {[$iterm isInputSignal]} {
                return
            }
        }
        if {[llength [$net getBTerms]]} {
            return
        }
        set driver [driver_of $net]
        set next NULL
        if {$driver ne "NULL"} {
            set inst [$driver getInst]
            set master [[$inst getMaster] getName]
            if {![string match sg13g2_tie* $master] && ![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
                error "[$inst getName] ($master) would be left without a load"
            }
            set input [$inst findITerm A]
            if {$input ne "NULL"} {
                set next [$input getNet]
            }
            puts "SCAN removed [$inst getName] ($master), left without a load"
            odb::dbInst_destroy $inst
        }
        odb::dbNet_destroy $net
        set net $next
    }
}

# The interface holds scan_out low in functional mode, as the RTL drives it, so each chain's last flop
# reaches its port through an AND gate that scan_en opens.
set scan_gate [[ord::get_db] findMaster sg13g2_and2_1]
set scan_enable [[$block findBTerm scan_en] getNet]
proc output_gate {net index beside} {
    global block scan_gate scan_enable
    set gate [odb::dbInst_create $block $scan_gate scan_out_gate_$index]
    set gated [odb::dbNet_create $block scan_out_gate_${index}_net]
    [$gate findITerm A] connect $net
    [$gate findITerm B] connect $scan_enable
    [$gate findITerm X] connect $gated
    set box [$beside getBBox]
    $gate setLocation [$box xMin] [$box yMin]
    $gate setPlacementStatus PLACED
    return $gated
}

# A long hop gets a buffer beside the flop that drives it, so the flop's own Q net stays short.
set hop_limit 60.0
proc hop_buffer {net from} {
    global block scan_buffer hop_buffers
    set name scan_hop_[incr hop_buffers]
    set buffer [odb::dbInst_create $block $scan_buffer $name]
    set output [odb::dbNet_create $block ${name}_net]
    [$buffer findITerm A] connect $net
    [$buffer findITerm X] connect $output
    set box [$from getBBox]
    $buffer setLocation [$box xMin] [$box yMin]
    $buffer setPlacementStatus PLACED
    return $output
}

set hop_buffers 0
set scan_wire 0.0
set channel [open $chain_file w]
for {set index 0} {$index < $chain_count} {incr index} {
    set previous [input_buffer scan_in\[$index\]]
    set previous_inst ""
    foreach inst $chain_flops($index) {
        if {$previous_inst ne ""} {
            lassign [centre_of $previous_inst] x0 y0
            lassign [centre_of $inst] x1 y1
            set hop [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
            set scan_wire [expr {$scan_wire + $hop}]
            # A first stage's Q feeds its second stage alone, so that hop is never buffered.
            if {$hop > $hop_limit && ![info exists follower([$previous_inst getName])]} {
                set previous [hop_buffer $previous $previous_inst]
            }
        }
        [$inst findITerm SCD] connect $previous
        set previous [net_of [$inst findITerm Q] [$inst getName]_q]
        set previous_inst $inst
    }
    set output [output_buffer scan_out\[$index\]]
    lassign [centre_of $previous_inst] x0 y0
    lassign [centre_of [$output getInst]] x1 y1
    if {abs($x1 - $x0) + abs($y1 - $y0) > $hop_limit} {
        set previous [hop_buffer $previous $previous_inst]
    }
    $output connect [output_gate $previous $index [$output getInst]]
    puts $channel "chain $index $chain_clock($index) [llength $chain_flops($index)]"
    foreach inst $chain_flops($index) {
        puts $channel [$inst getName]
    }
    set first [lindex $chain_flops($index) 0]
    set last [lindex $chain_flops($index) end]
    puts [format "CHAIN %2d %-8s %4d flops, from %s to %s" $index $chain_clock($index) [llength $chain_flops($index)] \
        [join [lmap value [centre_of $first] { format %.0f $value }] ,] [join [lmap value [centre_of $last] { format %.0f $value }] ,]]
}
close $channel
puts [format "SCAN WIRE %.0f um between flops, %d hops over %.0f um buffered" $scan_wire $hop_buffers $hop_limit]

# CHECKS
set open 0
set tail 0
foreach inst [$block getInsts] {
    set scan_data [$inst findITerm SCD]
    if {$scan_data ne "NULL" && [$scan_data getNet] eq "NULL"} {
        incr open
    }
}
foreach inst $first_stages {
    foreach iterm [[[$inst findITerm Q] getNet] getITerms] {
        if {[$iterm isInputSignal] && [$iterm getInst] ne $follower([$inst getName])} {
            incr tail
        }
    }
}
if {$open || $tail} {
    error "$open scan inputs left open, $tail synchronizer first stages feeding more than their second stage"
}

# REPAIR AND LEGALIZATION
# The new scan nets and ports get buffers where they are long, and scan_en keeps its tree.
estimate_parasitics -placement
repair_design
detailed_placement
check_placement -verbose

# The enable must reach every scan flop and clock gate through buffers and pairs of inverters alone.
set enable_loads 0
set enable_depth 0
foreach inst [$block getInsts] {
    set enable [$inst findITerm SCE]
    if {$enable eq "NULL"} {
        continue
    }
    set net [$enable getNet]
    set depth 0
    set inverted 0
    while {$net ne "NULL" && ![llength [$net getBTerms]]} {
        set driver [driver_of $net]
        set master [expr {$driver eq "NULL" ? "" : [[[$driver getInst] getMaster] getName]}]
        if {![string match sg13g2_buf_* $master] && ![string match sg13g2_inv_* $master]} {
            set net NULL
            break
        }
        set inverted [expr {$inverted ^ [string match sg13g2_inv_* $master]}]
        set net [[[$driver getInst] findITerm A] getNet]
        incr depth
    }
    if {$net eq "NULL" || $inverted || [[lindex [$net getBTerms] 0] getName] ne "scan_en"} {
        error "SCE of [$inst getName] is not driven from scan_en through buffers"
    }
    incr enable_loads
    set enable_depth [expr {max($enable_depth, $depth)}]
}
puts "SCAN ENABLE $enable_loads pins, at most $enable_depth cells from the port"

estimate_parasitics -placement
report_stage 9_stitch
report_check_types -max_slew -max_capacitance -max_fanout -violators
save_stage 9_stitch
write_verilog $build_dir/9_stitch.v
