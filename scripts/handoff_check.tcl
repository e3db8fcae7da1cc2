# Port slacks from the hand-off folder

source flow/asap7.tcl
set corner $::env(CORNER)

# Read the corner's Liberty, the sequential views from copies without the clock gates' condition
# The kit's clock gates give GCLK a fall arc with a condition on ENA and SE. Where SE is held at 1 the timer
# then drops the plain rise arc, so no rising edge reaches the registers behind a gate in the shift mode.
file mkdir $::env(LIBERTY_DIR)
foreach lib [concat $cell_libs($corner) $macro_libs $::env(BLOCK_LIBS)] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $::env(LIBERTY_DIR)/[file tail $lib]
    if {![file exists $copy]} {
      set file [open $lib]
      set text [read $file]
      close $file
      regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text
      set file [open $copy.new w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.new $copy
    }
    set lib $copy
  }
  read_liberty $lib
}

# Read the netlist, its parasitics and the mode's constraints for this corner
read_verilog $::env(NETLIST)
link_design $::env(LEVEL)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Time recovery, removal and clock gating checks too
set sta_recovery_removal_checks_enabled 1
set sta_gated_clock_checks_enabled 1

# Write the worst path of every endpoint that a port starts or ends
set file [open $::env(OUT) w]
set count 0
foreach side {max min} {
  foreach end [find_timing_paths -path_delay $side -group_path_count 10000000] {
    set pin [$end pin]
    set start [get_property $end startpoint]
    set at_port [$pin is_top_level_port]
    if {!$at_port && ![$start is_top_level_port]} continue
    puts $file [join [list slack $side [$end check_role] $at_port [format %.6f [expr {[$end slack] * 1e9}]] \
      [string map {\\ {}} [get_full_name $pin]] [string map {\\ {}} [get_full_name $start]]] \t]
    incr count
  }
}
puts $file end
close $file
puts "$::env(LEVEL) $corner: $count port paths"
