# Register clock arrivals for the hand-off constraints

source flow/asap7.tcl
set corner $::env(CORNER)

# Read the views of the cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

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
      set dropped [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      set file [open $copy.new w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.new $copy
      puts "[file tail $lib]: $dropped clock gate conditions dropped"
    }
    set lib $copy
  }
  read_liberty $lib
}

# Read the final layout, its parasitics and the constraints without port budgets
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_def $::env(DEF)
read_spef $::env(SPEF)
read_sdc $::env(SDC)

# Find the active clock edge of a register's clock pin
# A pin whose cell drives a clock (a clock gate or a divider) is no sink of the tree.
proc active_edge {pin} {
  set active ""
  set edges [[lindex [$pin vertices] 0] out_edge_iterator]
  while {[$edges has_next]} {
    set edge [$edges next]
    if {[$edge role] ni {"Reg Clk to Q" "Latch En to Q" combinational}} continue
    if {[sta::is_clock [$edge to_pin]]} {
      set active ""
      break
    }
    set active [[lindex [$edge timing_arcs] 0] from_edge_name]
  }
  $edges finish
  return $active
}

# Tcl reads INF as a number, which the timer gives for an unclocked pin
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}

# Collect each register's early and late clock arrival and their midpoint
# Macros are left out. Every register must take the rising edge, because the budgets below count from it.
set clocks [all_clocks]
if {[llength $clocks] != 1} {
  error "the constraints define [llength $clocks] clocks, and the budgets are resolved for one"
}
set clock [get_full_name [lindex $clocks 0]]
set sinks {}
set falling {}
foreach pin [all_registers -clock_pins] {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {[[$inst getMaster] isBlock]} continue
  set edge [active_edge $pin]
  if {$edge eq ""} continue
  set early [get_property $pin arrival_min_rise]
  set late [get_property $pin arrival_max_rise]
  if {$edge ne "rise"} {
    if {[timed [get_property $pin arrival_max_fall]]} {
      lappend falling [get_full_name $pin]
    }
    continue
  }
  if {![timed $early] || ![timed $late]} continue
  lappend sinks [list [get_full_name $pin] $early $late [expr {($early + $late) / 2.0}]]
}
if {[llength $falling]} {
  error "[llength $falling] registers take the falling edge, for example [lindex $falling 0]"
}
if {![llength $sinks]} {
  error "$clock reaches no register"
}
puts "$clock reaches [llength $sinks] registers at $corner"

# Pick the register nearest the mean arrival, the first by name among equals
set total 0.0
foreach sink $sinks {
  set total [expr {$total + [lindex $sink 3]}]
}
set mean [expr {$total / [llength $sinks]}]
set ranked {}
foreach sink $sinks {
  lappend ranked [list [expr {abs([lindex $sink 3] - $mean)}] {*}$sink]
}
lassign [lindex [lsort -real -index 0 [lsort -index 1 $ranked]] 0] off name early late middle

# Write every register's arrivals, and the reference for the generator
set file [open [file rootname $::env(OUT)].sinks w]
foreach sink $sinks {
  puts $file [join $sink \t]
}
close $file
set file [open $::env(OUT) w]
puts $file [format "clock %s" $clock]
puts $file [format "registers %d" [llength $sinks]]
puts $file [format "mean %.6f" $mean]
puts $file [format "reference %s" $name]
puts $file [format "early %.6f" $early]
puts $file [format "late %.6f" $late]
close $file
puts [format "%s: %s at %.3f ps early and %.3f ps late, %.3f ps from the mean of %.3f ps" $corner $name $early $late \
  $off $mean]
