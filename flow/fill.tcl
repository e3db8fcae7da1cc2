# Row fill

source flow/open_corners.tcl

# Fill every gap, leaving the taps in place
# Decap cells stay out, because cells added after routing may break spacing to the wires above them.
filler_placement $fill_cells
add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
check_placement

save_stage
