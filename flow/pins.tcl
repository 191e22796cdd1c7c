source flow/settings.tcl
source flow/common.tcl
open_stage 2_macros

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set die_right [expr {double([$die xMax]) / $micron}]
set die_top [expr {double([$die yMax]) / $micron}]

# EDGES
# Every port goes to the edge whose prefix it carries, in the order of the prefixes, buses bit by bit.
foreach {edge prefixes} $pin_edges {
    set ports($edge) {}
    foreach prefix $prefixes {
        set matched {}
        foreach bterm [$block getBTerms] {
            set name [$bterm getName]
            if {[string match $prefix* $name] && ![info exists edge_of($name)]} {
                lappend matched $name
                set edge_of($name) $edge
            }
        }
        lappend ports($edge) {*}[lsort -dictionary $matched]
    }
}
foreach bterm [$block getBTerms] {
    if {![info exists edge_of([$bterm getName])]} {
        error "port [$bterm getName] matches no edge prefix"
    }
}

# BANDS
# Pins stay clear of the macros on their edge: the streams between the register file and the stores,
# the ring between the two store stacks, and clocks, resets and scan between the register-file columns.
proc extent {instances side} {
    set values {}
    foreach inst $instances {
        set box [$inst getBBox]
        lappend values [expr {double([$box $side]) / $::micron}]
    }
    return $values
}

set register_file [macros_of RM_IHPSG13_2P_512x32*]
set stores [concat [macros_of RM_IHPSG13_1P_512x64*] [macros_of RM_IHPSG13_1P_256x64*]]
set side_from [expr {[tcl::mathfunc::max {*}[extent $register_file yMax]] + $pin_edge_clearance}]
set side_to [expr {[tcl::mathfunc::min {*}[extent $stores yMin]] - $pin_edge_clearance}]
set north_from [expr {[tcl::mathfunc::min {*}[extent $stores xMax]] + $pin_edge_clearance}]
set north_to [expr {[tcl::mathfunc::max {*}[extent $stores xMin]] - $pin_edge_clearance}]
set south_from [expr {[tcl::mathfunc::min {*}[extent $register_file xMax]] + $pin_edge_clearance}]
set south_to [expr {[tcl::mathfunc::max {*}[extent $register_file xMin]] - $pin_edge_clearance}]

# PLACEMENT
# Pins are spread evenly over their band, and each is pulled onto the die edge and the nearest track.
proc spread_pins {names edge from to} {
    global die_right die_top pin_layer_horizontal pin_layer_vertical
    set count [llength $names]
    set step [expr {($to - $from) / $count}]
    set index 0
    foreach name $names {
        set along [expr {$from + ($index + 0.5) * $step}]
        switch $edge {
            west  { set location [list 0 $along]; set layer $pin_layer_horizontal }
            east  { set location [list $die_right $along]; set layer $pin_layer_horizontal }
            south { set location [list $along 0]; set layer $pin_layer_vertical }
            north { set location [list $along $die_top]; set layer $pin_layer_vertical }
        }
        place_pin -pin_name $name -layer $layer -location $location -force_to_die_boundary
        incr index
    }
}

spread_pins $ports(west) west $side_from $side_to
spread_pins $ports(east) east $side_from $side_to
spread_pins $ports(north) north $north_from $north_to

# The core clock enters at the middle of the south edge, under the trunk that runs up the datapath, with
# the ports listed before it to its west and those after it to its east.
set centre [expr {($south_from + $south_to) / 2}]
set clock_index [lsearch -exact $ports(south) clk]
set before [lrange $ports(south) 0 [expr {$clock_index - 1}]]
set after [lrange $ports(south) [expr {$clock_index + 1}] end]
spread_pins $before south [expr {$centre - $south_pin_pitch * ([llength $before] + 0.5)}] [expr {$centre - $south_pin_pitch / 2}]
spread_pins clk south $centre $centre
spread_pins $after south [expr {$centre + $south_pin_pitch / 2}] [expr {$centre + $south_pin_pitch * ([llength $after] + 0.5)}]

report_stage 3_pins
save_stage 3_pins
