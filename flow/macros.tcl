source flow/settings.tcl
source flow/common.tcl
open_stage 1_floorplan

set block [ord::get_db_block]
set micron [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_left [expr {double([$core xMin]) / $micron}]
set core_bottom [expr {double([$core yMin]) / $micron}]
set core_right [expr {double([$core xMax]) / $micron}]
set core_top [expr {double([$core yMax]) / $micron}]
set row [lindex [$block getRows] 0]
set site_width [expr {double([[$row getSite] getWidth]) / $micron}]
set row_height [expr {double([[$row getSite] getHeight]) / $micron}]

proc width_of {inst} {
    expr {double([[$inst getMaster] getWidth]) / $::micron}
}
proc height_of {inst} {
    expr {double([[$inst getMaster] getHeight]) / $::micron}
}

# Macro corners lie on the site and row grid, so the rows beside them stay whole. Each is rounded away
# from its neighbour, so no channel comes out narrower than its setting.
proc on_grid {value origin step rounding} {
    set steps [expr {round(($value - $origin) / $step * 1e6) / 1e6}]
    expr {$origin + [tcl::mathfunc::$rounding $steps] * $step}
}

proc put_macro {inst x y orientation} {
    place_macro -macro_name [$inst getName] -location [list $x $y] -orientation $orientation -exact
    $inst setPlacementStatus FIRM
    puts [format "MACRO %-48s %-3s %9.2f %9.2f" [$inst getName] $orientation $x $y]
}

# REGISTER FILE
# Copy A stands at the west edge and copy B at the east, one row a component from the south edge up.
# The pins lie on one long edge, so x and y, and z and w, face each other across a channel that holds
# their capture registers and hold delay. y and z stand back to back.
# The copy is named u_copy_a or u_copy_b (or u_regfile_a, u_regfile_b), the component by its index
# 0 to 3 (g_component[2]) or its letter (u_z).
proc copy_of {name} {
    if {![regexp {u_(?:copy|regfile)_([ab])(?:[._\\]|$)} $name -> copy]} {
        error "register-file SRAM $name names neither copy a nor copy b"
    }
    return $copy
}

proc component_of {name} {
    if {[regexp {\[([0-3])\\?\]} $name -> index]} {
        return [lindex {x y z w} $index]
    }
    if {[regexp {(?:^|[._])([xyzw])(?:[._\\]|$)} $name -> letter]} {
        return $letter
    }
    error "register-file SRAM $name names no component, by index 0 to 3 or by letter"
}

foreach inst [macros_of RM_IHPSG13_2P_512x32*] {
    set name [$inst getName]
    set rank [copy_of $name],[component_of $name]
    if {[info exists bank($rank)]} {
        error "$name and [$bank($rank) getName] both hold copy and component $rank"
    }
    set bank($rank) $inst
}
if {[array size bank] != 8} {
    error "expected eight register-file SRAMs, found [array size bank]"
}

set bank_height [height_of $bank(a,x)]
set east_x [on_grid [expr {$core_right - [width_of $bank(b,x)]}] $core_left $site_width floor]
set row_y(x) $core_bottom
set row_y(y) [on_grid [expr {$row_y(x) + $bank_height + $register_channel}] $core_bottom $row_height ceil]
set row_y(z) [on_grid [expr {$row_y(y) + $bank_height + $register_gap}] $core_bottom $row_height ceil]
set row_y(w) [on_grid [expr {$row_y(z) + $bank_height + $register_channel}] $core_bottom $row_height ceil]
foreach {component orientation} {x MX y R0 z MX w R0} {
    put_macro $bank(a,$component) $core_left $row_y($component) $orientation
    put_macro $bank(b,$component) $east_x $row_y($component) $orientation
}

# INSTRUCTION AND CONSTANT STORES
# Each north corner holds one half of both stores, the low half of each word (u_low) in the west. The
# instruction store stands on top with its pins facing down into the fetch channel. The constant store
# below it also faces down, into the stream band, so that only one store's pins leave by each
# channel mouth.
proc west_then_east {pattern} {
    set halves [macros_of $pattern]
    if {[llength $halves] != 2} {
        error "expected two SRAMs of $pattern, found [llength $halves]"
    }
    if {[string match *u_low* [[lindex $halves 1] getName]]} {
        return [lreverse $halves]
    }
    return $halves
}
set instruction_store [west_then_east RM_IHPSG13_1P_512x64*]
set constant_store [west_then_east RM_IHPSG13_1P_256x64*]
foreach instruction $instruction_store constant $constant_store side {west east} {
    if {$side eq "west"} {
        set x $core_left
    } else {
        set x [on_grid [expr {$core_right - [width_of $instruction]}] $core_left $site_width floor]
    }
    set instruction_y [on_grid [expr {$core_top - [height_of $instruction]}] $core_bottom $row_height floor]
    set constant_y [on_grid [expr {$instruction_y - $fetch_channel - [height_of $constant]}] $core_bottom $row_height floor]
    put_macro $instruction $x $instruction_y R0
    put_macro $constant $x $constant_y R0
}

# KEEP-OUTS
# Rows give way around every macro. The strip between the back-to-back rows y and z is too narrow for
# useful logic and far from the datapath, so it is closed to placement.
cut_rows -halo_width_x $macro_halo -halo_width_y $macro_halo
foreach copy {a b} {
    set lower [$bank($copy,y) getBBox]
    set upper [$bank($copy,z) getBBox]
    odb::dbBlockage_create $block [$lower xMin] [$lower yMax] [$lower xMax] [$upper yMin]
}

# CHANNEL MOUTHS
# Where a register-file channel opens into the centre, a partial blockage thins the logic, so that the
# read and write wires of both rows have room to leave the channel. Only a design that sets
# mouth_depth gets one.
if {[info exists mouth_depth]} {
    foreach copy {a b} {
        foreach {lower upper} {x y z w} {
            set below [$bank($copy,$lower) getBBox]
            set above [$bank($copy,$upper) getBBox]
            set margin [expr {round($mouth_margin * $micron)}]
            set depth [expr {round($mouth_depth * $micron)}]
            if {$copy eq "a"} {
                set x0 [$below xMax]
                set x1 [expr {$x0 + $depth}]
            } else {
                set x1 [$below xMin]
                set x0 [expr {$x1 - $depth}]
            }
            set mouth [odb::dbBlockage_create $block $x0 [expr {[$below yMax] - $margin}] $x1 [expr {[$above yMin] + $margin}]]
            $mouth setMaxDensity $mouth_density
        }
    }
}

report_stage 2_macros
save_stage 2_macros
