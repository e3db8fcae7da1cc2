# Timing repair of the ECO'd layout, on its routed wires

# The typical corner is opened beside the slow and fast ones, because the clock's slew limit is judged there
if {![info exists ::env(CORNERS)]} {
  set ::env(CORNERS) {SS FF TT}
}
source flow/open_corners.tcl

set file [open $out/repair.txt w]

# Apply the stage's settings of the router's own
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}
set eco1_repair_setup_margin 10
set eco1_repair_hold_margin 10
set eco1_repair_slew_margin 5

# Each cell's master, place, status and nets before the edit
proc record_cells {} {
  set old {}
  foreach inst [$::block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $nets]
  }
  return $old
}

# Repair setup, hold and slew where the ECO stage's repair stopped short
# In run P5 the level's ECO stage left -12.5 ps at SS on two pool entries, where its repair judged further
# sizing not worth the area. After run M2 the top's layout had 25 pins over the slew limit at SS, on long nets
# that the full reroute gave to small drivers, which a timing repair does not look at. The repair is the
# router's own repair of a routed layout (eco1_routed_repair in the stage's settings), which repairs slew,
# setup and hold on extracted wires, routes each round and takes back a round that does not gain. A repair of
# our own, with an incremental route of its cells, had drawn 1,090 to 2,292 nets around the congestion over the
# SRAMs into the route, which then left 52 to 4,064 faults (working build after run M2).
proc measure {} {
  set result {}
  foreach corner $::corners {
    lappend result $corner [corner_slack $corner max] [corner_slack $corner min]
  }
  return [list $result [sta::max_slew_violation_count]]
}
proc route_faults {} {
  detailed_route -check_only -output_drc $::out/drc.rpt
  set report [open $::out/drc.rpt]
  set faults [regexp -all {violation type} [read $report]]
  close $report
  return $faults
}
# Clock pins over the clock's slew target at TT
# The specification's limit on the clock's slew is 60 ps at the typical corner. The ECO stage's repair on the
# global routes sized up 506 of the flops that release 1.1 had left at SDFHx1, and their larger clock pins load
# the leaves that the frozen tree drives; in the working build after run M2 one leaf of three flops, one of them
# 42 um from its buffer and sized up, read 62.8 ps in sign-off. The target leaves 3 ps for the difference
# between this timer and sign-off's (63.2 against 62.8 ps on that pin).
set eco1_clock_slew_target 57
proc clock_slew_misses {} {
  if {"TT" ni $::corners} {
    error "the repair stage needs the typical corner for the clock's slew"
  }
  set_max_transition $::eco1_clock_slew_target -clock_path [get_clocks core_clk]
  with_output_to_variable text {report_check_types -max_slew -violators -scene TT}
  set_max_transition 1000 -clock_path [get_clocks core_clk]
  set misses {}
  foreach line [split $text \n] {
    if {![regexp {^\s*(\S+)\s+([0-9.]+)\s+([0-9.]+)\s+(-[0-9.]+)\s+\(VIOLATED\)} $line -> name limit slew slack]} {
      continue
    }
    if {![string match */CLK $name]} {
      continue
    }
    lappend misses [list $name $slew]
  }
  return $misses
}

extract_parasitics -ext_model_file $rcx_rules -for_timing
lassign [measure] before slews
set clock_misses [clock_slew_misses]
puts $file "before $before, pins over the slew limit $slews, clock pins over $eco1_clock_slew_target ps at TT [llength $clock_misses]"

# Flops sized up on a clock leaf that misses go back to the smallest size of their flavour, and are held there
# while the repair below routes their nets again and repairs the setup that they gave
set reverted {}
foreach miss $clock_misses {
  lassign $miss name slew
  set net [sta::sta_to_db_net [get_nets -of_objects [get_pins $name]]]
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {![$iterm isInputSignal] || ![[$inst getMaster] isSequential] || ![regexp {^(SDFHx)([0-9]+)(_.*)$} $master -> stem size flavour] || $size == 1} {
      continue
    }
    if {[dict exists $reverted [$inst getName]]} {
      continue
    }
    dict set reverted [$inst getName] "$master to ${stem}1$flavour"
    foreach other [$inst getITerms] {
      set other_net [$other getNet]
      if {$other_net ne "NULL" && [$other_net getSigType] ni {POWER GROUND} && [$other_net getWire] ne "NULL"} {
        odb::dbWire_destroy [$other_net getWire]
      }
    }
    replace_cell [$inst getName] ${stem}1$flavour
    $inst setDoNotTouch 1
  }
}
dict for {name change} $reverted {
  puts $file "clock leaf load: $name $change"
}
set needed [expr {$slews > 0 || [dict size $reverted] > 0}]
set hold_miss 0
foreach {corner setup hold} $before {
  if {$setup eq "NaN" || $hold eq "NaN"} {
    error "no slack at $corner on the routed layout"
  }
  if {$setup < 0} {
    set needed 1
  }
  if {$hold < 8} {
    set needed 1
    set hold_miss 1
  }
}
if {$needed} {
  if {![llength [info procs eco1_routed_repair]]} {
    error "the stage's settings give no eco1_routed_repair"
  }
  set old [record_cells]
  if {[llength [info procs eco1_repair_settings]]} {
    eco1_repair_settings
  }
  eco1_routed_repair $rcx_rules $eco1_repair_setup_margin $eco1_repair_hold_margin $eco1_repair_slew_margin $hold_miss
  set added 0
  set resized 0
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name]} {
      incr added
      continue
    }
    lassign [dict get $old $name] master location
    if {$master ne [[$inst getMaster] getName]} {
      incr resized
    }
    if {$location ne [$inst getLocation]} {
      incr moved
    }
  }
  set removed 0
  foreach name [dict keys $old] {
    if {[$block findInst $name] eq "NULL"} {
      incr removed
    }
  }
  puts $file "cells added $added, removed $removed, resized $resized, moved $moved"
  set faults [route_faults]
  if {$faults > 0} {
    error "the repair's route left $faults router faults"
  }
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  lassign [measure] after slews
  set clock_misses [clock_slew_misses]
  puts $file "after $after, pins over the slew limit $slews, router faults $faults, clock pins over $eco1_clock_slew_target ps at TT [llength $clock_misses]"
  foreach miss $clock_misses {
    puts $file "clock pin over the target: $miss"
  }
  puts "extracted slack after the repair (corner, setup, hold in ps): $after; pins over the slew limit $slews"
} else {
  puts $file "no endpoint under 0 ps of setup or 8 ps of hold, no pin over the slew limit and no clock pin over the target"
}
close $file
report_corners extracted
save_stage
