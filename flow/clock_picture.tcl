# Picture of the top's clock structure

source flow/asap7.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}
read_def $::env(DEF)

# Show the clock wires alone over the macros, with the trunk and the SRAM taps highlighted
# The register tree's leaves are too many to tell apart, so only its wires show, in the clock nets' colour.
select -type Inst -name clock_* -highlight 0
select -type Net -name clock_* -highlight 0
select -type Inst -name sram_clock_buffer* -highlight 1
select -type Net -name sram_clock_buffer* -highlight 1
save_image -width 1600 -display_option {Nets/Power false} -display_option {Nets/Ground false} \
  -display_option {Nets/Signal false} -display_option {Nets/Clock true} \
  -display_option {Blockages/Routing false} \
  -display_option {Tracks/Pref false} $::env(IMAGE)
