# Antenna check and repair

source flow/open_corners.tcl

# Repair with metal bridges and route again where the rules are broken
set violations [check_antennas -report_file $out/antenna.txt]
puts "antenna violations after routing: $violations"
if {$violations > 0} {
  repair_antennas -jumper_only
  detailed_route -output_drc $out/drc.rpt -verbose 1
  set violations [check_antennas -report_file $out/antenna.txt]
  puts "antenna violations after repair: $violations"
}
if {$violations > 0} {
  error "$violations antenna violations remain"
}

save_stage
