# Router settings of the ECO's repair stage

# Let the repair on the routed ECO layout size further where the area that it costs is small against the slack
proc eco1_repair_settings {} {
  set_opt_config -area_per_period 30
}
