set def_file [expr {[info exists ::env(CHECK_DEF)] ? $::env(CHECK_DEF) : "build/flow/final.def"}]
set lef_file [expr {[info exists ::env(CHECK_LEF)] ? $::env(CHECK_LEF) : "build/handoff/vshader.lef"}]
set closed_layers {Metal1 Metal2 Metal3 Metal4 Metal5 TopMetal1}
set failures 0

proc verdict {name passed text} {
    puts [format "%-4s %-12s %s" [expr {$passed ? "PASS" : "FAIL"}] $name $text]
    if {!$passed} {
        incr ::failures
    }
}

# A missing input fails the check rather than skipping it.
foreach file [list $def_file $lef_file flow/settings.tcl] {
    if {![file exists $file]} {
        puts "FAIL input        $file does not exist"
        exit 1
    }
}
source flow/settings.tcl

# LAYOUT AND ABSTRACT
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
read_def $def_file
read_lef $lef_file
set block [ord::get_db_block]
set micron [expr {double([$block getDbUnitsPerMicron])}]
set die [$block getDieArea]
set master [[ord::get_db] findMaster $top]
if {$master eq "NULL"} {
    puts "FAIL input        $lef_file has no macro $top"
    exit 1
}

proc rect {box} {
    list [$box xMin] [$box yMin] [$box xMax] [$box yMax]
}

proc inside {inner outer} {
    lassign $inner x0 y0 x1 y1
    lassign $outer u0 v0 u1 v1
    expr {$x0 >= $u0 && $y0 >= $v0 && $x1 <= $u1 && $y1 <= $v1}
}

# SIZE
set width [expr {[$master getWidth] / $micron}]
set height [expr {[$master getHeight] / $micron}]
verdict size [expr {[$master getWidth] == [$die dx] && [$master getHeight] == [$die dy] && [$die xMin] == 0 && [$die yMin] == 0}] \
    [format "abstract %.2f x %.2f um, die %.2f x %.2f um" $width $height [expr {[$die dx] / $micron}] [expr {[$die dy] / $micron}]]

# PINS
# Every port of the layout is a pin of the abstract, on the same layers and covering the same shapes,
# and every signal pin touches the die edge.
set outline [rect $die]
set missing {}
set layer_faults {}
set shape_faults {}
set edge_faults {}
foreach bterm [$block getBTerms] {
    set name [$bterm getName]
    set mterm [$master findMTerm $name]
    if {$mterm eq "NULL"} {
        lappend missing $name
        continue
    }
    set abstract_shapes {}
    foreach mpin [$mterm getMPins] {
        foreach box [$mpin getGeometry] {
            dict lappend abstract_shapes [[$box getTechLayer] getName] [rect $box]
        }
    }
    set layout_shapes {}
    foreach bpin [$bterm getBPins] {
        foreach box [$bpin getBoxes] {
            dict lappend layout_shapes [[$box getTechLayer] getName] [rect $box]
        }
    }
    if {[lsort [dict keys $abstract_shapes]] ne [lsort [dict keys $layout_shapes]]} {
        lappend layer_faults $name
        continue
    }
    dict for {layer shapes} $layout_shapes {
        foreach shape $shapes {
            set covered 0
            foreach other [dict get $abstract_shapes $layer] {
                if {[inside $shape $other]} {
                    set covered 1
                    break
                }
            }
            if {!$covered} {
                lappend shape_faults $name
                break
            }
        }
    }
    if {[$bterm getSigType] ni {POWER GROUND}} {
        foreach shape [concat {*}[dict values $abstract_shapes]] {
            lassign $shape x0 y0 x1 y1
            if {![inside $shape $outline] || ($x0 != 0 && $y0 != 0 && $x1 != [$die xMax] && $y1 != [$die yMax])} {
                lappend edge_faults $name
                break
            }
        }
    }
}
set extra {}
foreach mterm [$master getMTerms] {
    if {[$block findBTerm [$mterm getName]] eq "NULL"} {
        lappend extra [$mterm getName]
    }
}
set ports [llength [$block getBTerms]]
verdict pins [expr {![llength $missing] && ![llength $extra]}] \
    [string trim "$ports ports, [llength [$master getMTerms]] pins, [llength $missing] missing, [llength $extra] extra [lrange [concat $missing $extra] 0 4]"]
verdict layers [expr {![llength $layer_faults]}] \
    [string trim "[llength $layer_faults] pins on other layers than in the DEF [lrange $layer_faults 0 4]"]
verdict shapes [expr {![llength $shape_faults]}] \
    [string trim "[llength $shape_faults] pins that do not cover their DEF shapes [lrange $shape_faults 0 4]"]
verdict edges [expr {![llength $edge_faults]}] \
    [string trim "[llength $edge_faults] signal pins off the die edge [lrange $edge_faults 0 4]"]

# OBSTRUCTIONS
# The block's signal and supply layers are closed over the whole die, and TopMetal2 is left to the chip.
set closed {}
set other_layers {}
foreach box [$master getObstructions] {
    set layer [[$box getTechLayer] getName]
    if {$layer ni $closed_layers} {
        lappend other_layers $layer
    } elseif {[$box xMin] <= 0 && [$box yMin] <= 0 && [$box xMax] >= [$die dx] && [$box yMax] >= [$die dy]} {
        lappend closed $layer
    }
}
set closed [lsort -unique $closed]
set unclosed [lmap layer $closed_layers { if {$layer in $closed} continue; set layer }]
set other_layers [lsort -unique $other_layers]
set text "[join $closed] closed over the die"
if {[llength $unclosed]} {
    append text ", [join $unclosed] not closed"
}
if {[llength $other_layers]} {
    append text ", [join $other_layers] obstructed too"
}
verdict obstruction [expr {![llength $unclosed] && ![llength $other_layers]}] $text

if {$failures} {
    puts "ABSTRACT CHECK FAILED $failures"
    exit 1
}
puts "ABSTRACT CHECK PASSED"
