# Stage set-up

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
foreach lib [concat $cell_libs(SS) $macro_libs $::env(BLOCK_LIBS)] {
  read_liberty $lib
}

# Design from the netlist or the last stage
if {$::env(IN_DB) eq ""} {
  read_verilog $::env(NETLIST)
  link_design $level
} else {
  read_db $::env(IN_DB)
}
set block [ord::get_db_block]
set dbu [$block getDefUnits]

# Constraints that match nothing
# The SDC reader only warns when a pattern names no object, and the line then constrains nothing, so those
# warnings stop the stage.
proc read_constraints {file args} {
  tee -variable text [list read_sdc {*}$args $file]
  set unmatched [regexp -all -inline -line {^\[WARNING STA-\d+\].*(?:not found|does nothing).*$} $text]
  if {[llength $unmatched] > 0} {
    error "[llength $unmatched] constraints in $file match nothing:\n[join $unmatched \n]"
  }
}

# Timing at the slow corner
read_constraints $::env(SDC)
source $rc_file
set_dont_use $dont_use_cells
if {$::env(IN_DB) ne ""} {
  set_routing_layers -signal $signal_layers -clock $clock_layers
}

# Apply the level's settings of the router's own
if {[info exists ::env(LAYOUT_SETTINGS)] && $::env(LAYOUT_SETTINGS) ne ""} {
  source $::env(LAYOUT_SETTINGS)
}

# Constraint gaps in the flow and functional modes
# Every register sees both clocks of the flow constraints, which are exclusive, so clocks are not counted.
# Scan inputs float from the flop swap until the chains are stitched, so the stages between the two skip
# the endpoint check. The functional constraints are read last, because reading a second mode drops the flow's.
proc check_constraints {} {
  set checks {-no_input_delay -no_output_delay -no_clock -loops -generated_clocks -clock_gating}
  if {[file tail $::out] ni {scan global}} {
    lappend checks -unconstrained_endpoints
  }
  if {![check_setup -verbose {*}$checks]} {
    error "the flow constraints leave endpoints or ports untimed"
  }
  read_constraints constraints/${::level}_func.sdc -mode func
  if {![check_setup -verbose {*}$checks]} {
    error "the functional constraints leave endpoints or ports untimed"
  }
}

# Macros fixed, inside the core, unturned and apart
# Only mirrored orientations are legal, because the macros' pins would leave in the wrong routing direction.
proc check_macros {} {
  set core [$::block getCoreArea]
  set faults {}
  set placed {}
  foreach inst [$::block getInsts] {
    if {![[$inst getMaster] isBlock]} continue
    set name [$inst getName]
    set box [$inst getBBox]
    if {![$inst isFixed]} {
      lappend faults "$name is not fixed"
    }
    if {[$inst getOrient] ni {R0 MX MY R180}} {
      lappend faults "$name is turned to [$inst getOrient]"
    }
    if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
      lappend faults "$name reaches outside the core"
    }
    foreach {other other_box} $placed {
      if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
          [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
        lappend faults "$name overlaps $other"
      }
    }
    lappend placed $name $box
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] macro placement faults:\n[join $faults \n]"
  }
  puts "[expr {[llength $placed] / 2}] macros fixed, inside the core and apart"
}

# Supply grid joined and every supply pin on its own kind of net
# Cells reach the rails only once they are legalized, so the stages before that check the grid alone.
proc check_supplies {} {
  set grid_only [expr {[file tail $::out] in {power scan global stitch} ? "-floorplanning" : ""}]
  foreach net [$::block getNets] {
    if {[$net getSigType] in {POWER GROUND}} {
      check_power_grid -net [$net getName] {*}$grid_only
    }
  }

  set faults {}
  foreach inst [$::block getInsts] {
    foreach iterm [$inst getITerms] {
      set type [[$iterm getMTerm] getSigType]
      if {$type ni {POWER GROUND}} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] ne $type} {
        lappend faults "[$inst getName]/[[$iterm getMTerm] getName] needs a $type net"
      }
    }
  }
  if {[llength $faults] > 0} {
    error "[llength $faults] supply pins are unconnected or on the other supply, for example:\n[join [lrange $faults 0 19] \n]"
  }
  puts "every supply pin is connected"
}

# Database and DEF of each stage, once the checks pass
# The supplies are connected from the power stage on.
proc save_stage {} {
  check_macros
  if {[file tail $::out] ne "floorplan"} {
    check_supplies
  }
  check_constraints
  write_db $::out/layout.odb
  write_def $::out/layout.def
}

# Slack figures of each stage
proc report_stage {} {
  estimate_parasitics -placement
  report_worst_slack -max -digits 1 > $::out/slack.txt
  report_tns -digits 1 >> $::out/slack.txt
  report_worst_slack -min -digits 1 >> $::out/slack.txt
  report_checks -path_delay max -group_path_count 20 -format end -digits 1 > $::out/endpoints.txt
  report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $::out/paths.txt
  report_design_area > $::out/area.txt
  set file [open $::out/slack.txt]
  puts [read $file]
  close $file
}
