# Router settings of the ECO's repair stage

# Let the repair on the routed ECO layout size further where the area that it costs is small against the slack
proc eco1_repair_settings {} {
  set_opt_config -area_per_period 30
}

# Repair slew, setup and, where hold misses, hold on the routed layout: each round repairs on extracted wires,
# routes its cells in detail and extracts again, and a round that does not gain is taken back
proc eco1_routed_repair {rules setup_margin hold_margin slew_margin hold_miss} {
  set options [list -rounds 3 -setup_margin $setup_margin -hold_margin $hold_margin \
    -extract_args [list -ext_model_file $rules] -design_args [list -slew_margin $slew_margin] \
    -repair_args {-skip_pin_swap} -route_args [list -output_drc $::out/route_drc.rpt]]
  if {!$hold_miss} {
    lappend options -skip_hold
  }
  repair_routed_timing {*}$options
}
