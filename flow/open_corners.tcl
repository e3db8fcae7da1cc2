# Stage set-up at several corners

set level $::env(LEVEL)
set out $::env(OUT)
source flow/asap7.tcl
source flow/$level.tcl
file mkdir $out

# Views
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs $::env(BLOCK_LEFS)] {
  read_lef $lef
}

# Liberty of each corner, the slow one first
# The stages after the tree time setup and hold at SS and FF together. The views take one corner a session.
set corners [expr {[info exists ::env(CORNERS)] ? $::env(CORNERS) : {SS FF}}]
define_corners {*}$corners
# A hardened block is read at each corner from its own view of that corner. The Makefile names the slow
# views, and each corner's view lies beside it; reading the slow view at FF had hidden hold misses at the top.
foreach corner $corners {
  set block_libs {}
  foreach lib $::env(BLOCK_LIBS) {
    set corner_lib [file join [file dirname $lib] $corner.lib]
    if {![file exists $corner_lib]} {
      error "no $corner view beside $lib"
    }
    lappend block_libs $corner_lib
  }
  foreach lib [concat $cell_libs($corner) $macro_libs $block_libs] {
    read_liberty -corner $corner $lib
  }
}

read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraints against the built tree
# The port budgets count from the registers' mean clock arrival, which the SDC finds only once this is set.
# The tree is taken as built when the clock port drives no register or clock gate itself.
if {![info exists clock_tree_built]} {
  set clock_tree_built 1
  foreach iterm [[[$block findBTerm clk] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] isSequential]} {
      set clock_tree_built 0
    }
  }
}
read_sdc $::env(SDC)
source $rc_file
set rcx_rules $platform_dir/rcx_patterns.rules
set_wire_rc -clock -layer $clock_rc_layer
set_dont_use $dont_use_cells

# Free the kit's hold buffers
# They fall under the bar on small cells by name, yet one of them does the work of about three BUFx2 on
# each port input, whose budget leaves no minimum delay outside the tile.
unset_dont_use [get_lib_cells */HB*]
set_routing_layers -signal $signal_layers -clock $clock_layers

# Apply the level's settings of the router's own
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# Database and DEF of each stage
proc save_stage {} {
  write_db $::out/layout.odb
  write_def $::out/layout.def
}

# Worst slack of one corner and side
proc corner_slack {corner side} {
  with_output_to_variable text {report_checks -path_delay $side -scenes $corner -format slack_only}
  if {![regexp {core_clk\s+(-?[0-9.]+)} $text -> slack]} {
    return NaN
  }
  return $slack
}

# Spread of the registers' clock arrivals at each corner, which bounds how far a port register lies from the mean
proc report_arrivals {} {
  set file [open $::out/arrivals.txt w]
  dict for {corner pins} [::clock_arrival::sinks core_clk] {
    set times [dict values $pins]
    set early [tcl::mathfunc::min {*}$times]
    set late [tcl::mathfunc::max {*}$times]
    set mean [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]
    puts $file [format "%s registers %d arrival %.1f to %.1f mean %.1f skew %.1f from mean %.1f" $corner \
      [llength $times] $early $late $mean [expr {$late - $early}] [expr {max($late - $mean, $mean - $early)}]]
  }
  close $file
}

# Slack, skew and area figures of each stage
proc report_corners {parasitics} {
  if {$parasitics ne "extracted"} {
    estimate_parasitics $parasitics
  }
  set file [open $::out/slack.txt w]
  foreach corner $::corners {
    puts $file [format "%s setup %s hold %s" $corner [corner_slack $corner max] [corner_slack $corner min]]
  }
  close $file
  report_tns -digits 1 >> $::out/slack.txt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::out/endpoints.txt
  report_checks -path_delay min -group_path_count 20 -format end -digits 1 > $::out/hold_endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::out/paths.txt
  report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::out/hold_paths.txt
  report_clock_skew -digits 1 > $::out/skew.txt
  report_clock_skew -hold -digits 1 >> $::out/skew.txt
  report_design_area > $::out/area.txt
  if {$::clock_tree_built} {
    report_arrivals
  }
  foreach name {slack.txt arrivals.txt area.txt} {
    set file [open $::out/$name]
    puts [read $file]
    close $file
  }
}
