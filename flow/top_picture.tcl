# Placement density picture of the top

source flow/asap7.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Show the density map over the macros and pins
# The top's cells are too small to see on a picture of the whole die, so the map stands in for them.
gui::set_heatmap Placement ShowLegend 1
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Blockages/Routing false} -display_option {Tracks/Pref false} \
  -display_option [list "Heat Maps/Placement Density" true] $::env(IMAGE)
