source flow/settings.tcl
set source_sdc $::env(HANDOFF_SDC)
set handoff_dir [expr {[info exists ::env(HANDOFF_BUILD)] ? $::env(HANDOFF_BUILD) : "build/handoff"}]
set output $handoff_dir/[file tail $source_sdc]

# CORNERS
# All three corners of the hand-off, each with its own SPEF, so that one reference pin per clock suits
# every corner that the chip times.
set corners {slow_1p08V_125C typ_1p20V_25C fast_1p32V_m40C}
set sram_corners [dict create slow_1p08V_125C $slow_corner typ_1p20V_25C typ_1p20V_25C fast_1p32V_m40C $sram_fast_corner]
set_thread_count 4
define_corners {*}$corners
foreach corner $corners {
    read_liberty -corner $corner $platform_dir/lib/sg13g2_stdcell_$corner.lib
    foreach sram $srams {
        read_liberty -corner $corner $sram_dir/lib/${sram}_[dict get $sram_corners $corner].lib
    }
}
read_db $build_dir/final.odb
foreach corner $corners {
    read_spef -corner $corner $handoff_dir/${top}_$corner.spef
}

# PROJECT CONSTRAINTS
set ::clock_tree_built 1
read_sdc $source_sdc

# EXPANSION
# The mode's file is run again in an interpreter of its own, in which every constraint is written out
# with its words resolved, object queries are kept as text, and each call of at_mean_arrival becomes a
# named reference pin. Comments are kept, except those above Tcl that writes no constraint.
set sdc_commands {
    create_clock create_generated_clock group_path set_case_analysis set_clock_groups set_clock_latency
    set_clock_transition set_clock_uncertainty set_disable_timing set_drive set_driving_cell set_false_path
    set_input_delay set_input_transition set_load set_max_capacitance set_max_delay set_max_fanout
    set_max_transition set_min_delay set_multicycle_path set_output_delay set_propagated_clock
    set_sense set_timing_derate
}
set queries {all_clocks all_inputs all_outputs all_registers get_cells get_clocks get_nets get_pins get_ports}
set lines {}
set pending {}
set resume_heading ""
set included 0
set propagated 0

proc heading {line} {
    regexp {^# [A-Z0-9][A-Z0-9 ,/-]*$} $line
}

# A constraint or a comment of our own, after the comments that lead to it.
proc emit {text} {
    global lines pending resume_heading
    foreach line $pending {
        if {$line ne "" || ([llength $lines] && [lindex $lines end] ne "")} {
            lappend lines $line
        }
    }
    set pending {}
    if {$resume_heading ne ""} {
        if {[llength $lines] && [lindex $lines end] ne ""} {
            lappend lines ""
        }
        lappend lines $resume_heading
        set resume_heading ""
    }
    lappend lines {*}[split $text \n]
}

proc expand_file {path} {
    global expander pending resume_heading source_sdc
    # The sign-off procedures are left out, and each call of them is resolved below.
    if {[string match */signoff/sdc.tcl $path]} {
        return
    }
    if {[file pathtype $path] ne "relative"} {
        error "$source_sdc sources $path, which is outside the repository"
    }
    incr ::included
    set channel [open $path]
    set text [read $channel]
    close $channel
    set section ""
    set command ""
    foreach line [split $text \n] {
        if {$command eq "" && [regexp {^\s*(#.*)?$} $line]} {
            if {[heading $line]} {
                set section $line
                set resume_heading ""
            }
            lappend pending [string trimright $line]
            continue
        }
        append command $line \n
        if {![info complete $command]} {
            continue
        }
        set before [llength $::lines]
        set nested $::included
        $expander eval $command
        # Back from an included file, the section heading is repeated before the next constraint.
        if {$::included > $nested} {
            set resume_heading $section
        }
        if {[llength $::lines] == $before} {
            while {[llength $pending] && [lindex $pending end] ne "" && ![heading [lindex $pending end]]} {
                set pending [lrange $pending 0 end-1]
            }
        }
        set command ""
    }
    if {$command ne ""} {
        error "$path ends inside a command"
    }
}

# An object query stays as text, with its names in one braced list.
proc query {command args} {
    set words [list $command]
    foreach arg $args {
        if {[string index $arg 0] eq "-" || [regexp {^[\w.]+$} $arg]} {
            lappend words $arg
            continue
        }
        foreach name $arg {
            if {[regexp {[\s{}\\"]} $name]} {
                error "$command: the name '$name' can't be written in a braced list"
            }
        }
        lappend words "{[join $arg]}"
    }
    return "\[[join $words]\]"
}

proc constraint {name args} {
    global sdc_commands
    # OpenSTA reads a bus index such as scan_in[16] as a command, which gives back its own text.
    if {[string is integer -strict $name] || $name eq "*"} {
        return "\[$name\]"
    }
    if {$name ni $sdc_commands} {
        error "$name is no SDC command, so it has no stand-alone form"
    }
    set words [list $name]
    foreach arg $args {
        if {[regexp {^\[(get|all)_\w+.*\]$} $arg]} {
            lappend words $arg
        } else {
            lappend words [list $arg]
        }
    }
    emit [wrap $words]
    return ""
}

# A long constraint goes on further lines, between its words where they fit and else inside a name
# list, with a backslash-newline, which Tcl reads as a space even in braces.
proc wrap {words} {
    set width 110
    set pieces {}
    foreach word $words {
        if {[string length $word] > $width - 4} {
            lappend pieces {*}[split $word " "]
        } else {
            lappend pieces $word
        }
    }
    set wrapped ""
    set line ""
    foreach piece $pieces {
        if {$line ne "" && [string length "$line $piece"] > $width} {
            append wrapped $line " \\\n"
            set line "    $piece"
        } elseif {$line eq ""} {
            set line $piece
        } else {
            append line " " $piece
        }
    }
    append wrapped $line
}

# The register nearest the mean arrival, named, with the figures it stands for.
proc port_reference {clock} {
    global corners propagated
    set words [at_mean_arrival $clock]
    if {[llength $words] != 4} {
        error "at_mean_arrival $clock gave '$words': $clock has no propagated tree"
    }
    set pin [lindex $words 3]
    set pin_name [get_full_name $pin]
    # The figures come from the same measurement that picked the pin, a procedure of the sign-off file.
    if {[info commands ::clock_arrival::sinks] eq ""} {
        error "the sign-off procedures no longer give each register's arrival (::clock_arrival::sinks)"
    }
    set sinks [::clock_arrival::sinks $clock]
    set table {}
    set off 0.0
    foreach corner $corners {
        set times [dict get $sinks $corner]
        set mean [mean_clock_arrival $clock $corner]
        set own [dict get $times $pin]
        set off [expr {max($off, abs($own - $mean))}]
        lappend table [format "#   %-18s %7.3f %11.3f" $corner $mean $own]
    }
    set count [dict size [dict get $sinks [lindex $corners 0]]]
    if {!$propagated} {
        emit "# PORT REFERENCES\n# The clocks are propagated through the routed tree of the netlist, with the SPEF of each corner.\nset_propagated_clock \[all_clocks\]\n"
        set propagated 1
    }
    lappend ::pending ""
    emit [join [list \
        "# Budgets on $clock count from its arrival at the register below, which is within\
        [format %.0f [expr {$off * 1000}]] ps of the mean" \
        "# arrival at the $count rising-edge flip-flops of $clock at every corner. Each flop's arrival is midway" \
        "# between its early and late latency, and SRAMs and clock gates are left out. The timer adds this" \
        "# pin's latency at the corner that it times to each budget on $clock." \
        [format "#   %-18s %7s %11s" corner "mean (ns)" "pin (ns)"] \
        {*}$table \
        "#   reference $pin_name"] \n]
    return [list -clock $clock -reference_pin [query get_pins $pin_name]]
}

set expander [interp create]
foreach name $queries {
    $expander alias $name query $name
}
$expander alias source expand_file
$expander alias at_mean_arrival port_reference
$expander alias unknown constraint

expand_file $source_sdc
interp delete $expander
if {!$propagated} {
    error "$source_sdc calls at_mean_arrival for no clock"
}

# OUTPUT
while {[llength $lines] && [lindex $lines end] eq ""} {
    set lines [lrange $lines 0 end-1]
}
set channel [open $output.new w]
puts $channel [join $lines \n]
close $channel
file rename -force $output.new $output
puts "HANDOFF SDC $output from $source_sdc, [llength $lines] lines"
