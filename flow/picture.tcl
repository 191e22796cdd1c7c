source flow/settings.tcl

# DESIGN
read_lef $tech_lef
read_lef $cell_lef
foreach lef $sram_lefs {
    read_lef $lef
}
set stage $::env(PICTURE_STAGE)
read_def $build_dir/$stage.def

# PICTURE
# The supply grid is hidden, so that the cells show between the macros.
set width [expr {[info exists ::env(PICTURE_WIDTH)] ? $::env(PICTURE_WIDTH) : 1600}]
save_image -width $width -display_option {Nets/Power false} -display_option {Nets/Ground false} $::env(PICTURE_FILE)
