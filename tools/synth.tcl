lassign $argv output sdc
set sources [lrange $argv 2 end]
source flow/settings.tcl
set_thread_count $threads

# LIBRARIES
# The first Liberty file sets the units, so the macros come last.
read_liberty $cell_libs(slow)
foreach lib $sram_libs(slow) {
    read_liberty $lib
}
# Without LEF the estimate falls back to the library's wire load model, which doubles a large IHP block.
read_lef $tech_lef
read_lef $cell_lef
read_lef $sram_lefs
# Scan flops replace the plain ones after the floorplan.
set_dont_use [concat $dont_use sg13g2_sdf*]

# DESIGN RULES
# Registers keep their names and polarity, and constant or equal ones stay, so the RTL check and the
# equivalence check can pair every register with the source.
set_design_rules -same_polarity
set_register_policy keep
set_keep_registers

# DESIGN
set_reset_inputs {rst_n ring_rst_n}
read_rtl -top $top $sources
read_sdc -read_dir /opt/signoff $sdc

# SYNTHESIS
# The stages beside the netlist guide the equivalence check and leave the netlist as it is.
synthesize -stages [file dirname $output]/stages
write_netlist $output
report_results
report_cell_usage -flat
