# ASAP7 kit files

set platform_dir $::env(FLOW_HOME)/platforms/asap7
set lib_dir $platform_dir/lib/NLDM
set lef_dir $platform_dir/lef

# Technology and cell views, regular threshold first
set tech_lef $lef_dir/asap7_tech_1x_201209.lef
set cell_lefs {}
foreach flavour {R L SL} {
  lappend cell_lefs $lef_dir/asap7sc7p5t_28_${flavour}_1x_220121a.lef
}

# Liberty of each corner, regular threshold first so that it sets the units
foreach corner {SS TT FF} {
  set cell_libs($corner) {}
  foreach flavour {RVT LVT SLVT} {
    lappend cell_libs($corner) \
      $lib_dir/asap7sc7p5t_INVBUF_${flavour}_${corner}_nldm_220122.lib.gz \
      $lib_dir/asap7sc7p5t_SIMPLE_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_AO_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_OA_${flavour}_${corner}_nldm_211120.lib.gz \
      $lib_dir/asap7sc7p5t_SEQ_${flavour}_${corner}_nldm_220123.lib
  }
}

# SRAM macros, typical view only
set macro_names {fakeram7_64x256 fakeram7_256x256}
set macro_libs {}
set macro_lefs {}
foreach name $macro_names {
  lappend macro_libs $lib_dir/$name.lib
  lappend macro_lefs $lef_dir/$name.lef
}

# Wire values for estimates
set rc_file $platform_dir/setRC.tcl

# Site, taps and fill
set site asap7sc7p5t
set tap_cell TAPCELL_ASAP7_75t_R
set tie_high {TIEHIx1_ASAP7_75t_R H}
set tie_low {TIELOx1_ASAP7_75t_R L}
set port_buffer BUFx2_ASAP7_75t_R

# Cells left out everywhere
# The smallest drive strengths crowd the pins, and flops without a scan twin (DFFHQx4, DFFLQx4, the
# set-reset flop) or latches would leave holes in the chains after the scan swap.
set dont_use_cells {*x1p*_ASAP7* *xp*_ASAP7* DFFHQx4_* DFFLQx4_* DFFASRHQNx1_* DHLx* DLLx*}

# Scan twins of the plain flops; SDFH has the same inverted output as DFFHQN
set scan_twins {DFFHQNx1 SDFHx1 DFFHQNx2 SDFHx2 DFFHQNx3 SDFHx3 DFFLQNx1 SDFLx1 DFFLQNx2 SDFLx2 DFFLQNx3 SDFLx3}

# Cells that synthesis must not pick
# Scan twins come in by the swap after the floorplan, and clock gates only where the RTL instantiates them.
set synthesis_dont_use_cells {SDF* ICG*}

# Tracks and taps
set tracks_file $platform_dir/openRoad/make_tracks.tcl
set row_height 0.27
set site_width 0.054
set tap_distance 25
