# TARGETS
# The outline, keep-outs, pin edges and layers that the requirements and the locked limits set.
set utilization_target 62.0                    ;# cells and macros over the core, percent
set utilization_tolerance 3.0
set aspect_target 1.3                          ;# core width over height
set aspect_tolerance 0.01
set macro_spacing 5.0                          ;# any two macros, edge to edge, um
set macro_orientations {R0 MX}
set pin_edges {
    west  {attr_}
    east  {vary_}
    north {ring_in_ ring_out_}
    south {clk rst_n ring_clk ring_rst_n scan_ test_mode}
}

set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/8_detail.def"}]
set settings_file [expr {[info exists ::env(CHECK_SETTINGS)] ? $::env(CHECK_SETTINGS) : "flow/settings.tcl"}]
set limits_file [expr {[info exists ::env(CHECK_LIMITS)] ? $::env(CHECK_LIMITS) : "signoff/vshader.limits.toml"}]
set failures 0

proc verdict {name passed text} {
    puts [format "%-4s %-14s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# A missing input fails the check rather than skipping it.
foreach file [list $def_file $settings_file $limits_file] {
    if {![file exists $file]} {
        puts "FAIL input          $file does not exist"
        exit 1
    }
}
source $settings_file

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set micron [expr {double([$block getDbUnitsPerMicron])}]

proc microns {value} {
    expr {$value / $::micron}
}

proc area_of {box} {
    expr {[microns [expr {[$box xMax] - [$box xMin]}]] * [microns [expr {[$box yMax] - [$box yMin]}]]}
}

set macros {}
set cells {}
foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock]} {
        lappend macros $inst
    } elseif {![string match sg13g2_fill* [$master getName]] && ![string match sg13g2_decap* [$master getName]]} {
        lappend cells $inst
    }
}

# OUTLINE
set core [$block getCoreArea]
set core_area [area_of $core]
set aspect [expr {[microns [$core dx]] / [microns [$core dy]]}]
verdict aspect [expr {abs($aspect - $aspect_target) <= $aspect_tolerance}] \
    [format "core %.2f x %.2f um, %.4f:1 against %.2f:1" [microns [$core dx]] [microns [$core dy]] $aspect $aspect_target]

set cell_area 0.0
foreach inst $cells {
    set cell_area [expr {$cell_area + [area_of [$inst getBBox]]}]
}
set macro_area 0.0
foreach inst $macros {
    set macro_area [expr {$macro_area + [area_of [$inst getBBox]]}]
}
set utilization [expr {100.0 * ($cell_area + $macro_area) / $core_area}]
set fitted_height [expr {sqrt(($cell_area + $macro_area) / ($utilization_target / 100.0) / $aspect_target)}]
verdict utilization [expr {abs($utilization - $utilization_target) <= $utilization_tolerance}] \
    [format "%.1f%% (cells %.0f um2, macros %.0f um2, core %.0f um2) against %.0f%%; a core of %.0f x %.0f um gives %.0f%%" \
        $utilization $cell_area $macro_area $core_area $utilization_target \
        [expr {$fitted_height * $aspect_target}] $fitted_height $utilization_target]

# MACROS
set faults {}
foreach inst $macros {
    set box [$inst getBBox]
    if {[$inst getOrient] ni $macro_orientations} {
        lappend faults "[$inst getName] is turned [$inst getOrient]"
    }
    if {![$inst isFixed] && [$inst getPlacementStatus] ne "FIRM"} {
        lappend faults "[$inst getName] is [$inst getPlacementStatus], not fixed"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
        lappend faults "[$inst getName] leaves the core"
    }
}
verdict orientation [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "[llength $macros] macros fixed in the core, turned [join $macro_orientations { or }]"}]

set faults {}
set closest {}
foreach first $macros {
    foreach second [lrange $macros [expr {[lsearch -exact $macros $first] + 1}] end] {
        set a [$first getBBox]
        set b [$second getBBox]
        set gap_x [expr {max([$a xMin] - [$b xMax], [$b xMin] - [$a xMax])}]
        set gap_y [expr {max([$a yMin] - [$b yMax], [$b yMin] - [$a yMax])}]
        set gap [microns [expr {max($gap_x, $gap_y)}]]
        if {$closest eq "" || $gap < $closest} {
            set closest $gap
        }
        if {$gap < $macro_spacing} {
            lappend faults [format "%s and %s %.2f um apart" [$first getName] [$second getName] $gap]
        }
    }
}
verdict spacing [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : [format "closest pair %.2f um apart, at least %.1f" $closest $macro_spacing]}]

# KEEP-OUTS
# No cell may stand within the halo around a macro that the rows were cut to.
set halo [expr {round($macro_halo * $micron) - 1}]
set faults {}
foreach macro $macros {
    set box [$macro getBBox]
    set x0 [expr {[$box xMin] - $halo}]
    set y0 [expr {[$box yMin] - $halo}]
    set x1 [expr {[$box xMax] + $halo}]
    set y1 [expr {[$box yMax] + $halo}]
    foreach inst $cells {
        set cell [$inst getBBox]
        if {[$cell xMax] > $x0 && [$cell xMin] < $x1 && [$cell yMax] > $y0 && [$cell yMin] < $y1} {
            lappend faults "[$inst getName] within $macro_halo um of [$macro getName]"
        }
    }
}
verdict keep-out [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] cells: [join [lrange $faults 0 4] {; }]" : "no cell within $macro_halo um of a macro"}]

# PINS
set die [$block getDieArea]
set faults {}
set placed 0
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    if {[$bterm getSigType] in {POWER GROUND}} {
        continue
    }
    set edge ""
    foreach {side prefixes} $pin_edges {
        foreach prefix $prefixes {
            if {$edge eq "" && [string match $prefix* $name]} {
                set edge $side
            }
        }
    }
    set box [$bterm getBBox]
    set found ""
    if {[$box xMin] == [$die xMin]} { set found west }
    if {[$box xMax] == [$die xMax]} { set found east }
    if {[$box yMin] == [$die yMin]} { set found south }
    if {[$box yMax] == [$die yMax]} { set found north }
    if {$edge eq ""} {
        lappend faults "$name belongs to no edge"
    } elseif {$found ne $edge} {
        lappend faults "$name on [expr {$found eq {} ? {no edge} : $found}], not $edge"
    } else {
        incr placed
    }
}
verdict pins [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] ports: [join [lrange $faults 0 4] {; }]" : "$placed ports on their edges"}]

# SCAN
set plain {}
foreach {flop twin} $scan_flops {
    lappend plain $flop
}
set faults {}
set scan 0
foreach inst $cells {
    set master [[$inst getMaster] getName]
    if {$master in $plain} {
        lappend faults [$inst getName]
    } elseif {[string match sg13g2_sdf* $master]} {
        incr scan
    }
}
verdict scan [expr {![llength $faults]}] \
    [expr {[llength $faults] ? "[llength $faults] flops without scan: [join [lrange $faults 0 4] {, }]" : "$scan scan flops, no plain flop"}]

# ROUTING LAYERS
set limits [read [set channel [open $limits_file]]]
close $channel
if {![regexp {top_layer\s*=\s*"([^"]+)"} $limits -> top_layer]} {
    puts "FAIL layers         no routing.top_layer in $limits_file"
    exit 1
}
set top_level [[$tech findLayer $top_layer] getRoutingLevel]
set faults {}
foreach {setting value} [list signal_layers $signal_layers clock_layers $clock_layers \
                             pin_layer_horizontal $pin_layer_horizontal pin_layer_vertical $pin_layer_vertical] {
    foreach name [split $value -] {
        set layer [$tech findLayer $name]
        if {$layer eq "NULL" || [$layer getRoutingLevel] == 0} {
            lappend faults "$setting names $name, no routing layer"
        } elseif {[$layer getRoutingLevel] > $top_level} {
            lappend faults "$setting reaches $name, above $top_layer"
        }
    }
}
verdict layers [expr {![llength $faults]}] \
    [expr {[llength $faults] ? [join $faults "; "] : "signal, clock and pin layers at or below $top_layer"}]

if {$failures} {
    puts "FLOORPLAN CHECK FAILED: $failures of 8 checks on $def_file with $settings_file"
    exit 1
}
puts "FLOORPLAN CHECK PASSED on $def_file with $settings_file"
