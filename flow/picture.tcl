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
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} $build_dir/$stage.png
