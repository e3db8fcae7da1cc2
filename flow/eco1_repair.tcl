# Timing repair of the ECO'd layout, on its routed wires

source flow/open_corners.tcl

set file [open $out/repair.txt w]

# Apply the stage's settings of the router's own
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}
set eco1_repair_setup_margin 10
set eco1_repair_hold_margin 10
set eco1_reroute_all 0
set clock_nets {}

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

# Legalize the new and resized cells around the locked ones, take the wires off every net whose pins changed
# or moved, and route them again; global_route -start_incremental comes before the edit
proc route_changes {old reroute_all} {
  set changed {}
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [lindex [dict get $old $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    if {[dict exists $old $name] && [$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $old $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  set nets {}
  set moved 0
  foreach inst [$::block getInsts] {
    set name [$inst getName]
    set record [expr {[dict exists $old $name] ? [dict get $old $name] : {}}]
    set same_pins 1
    if {$record ne ""} {
      set pins {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
          lappend pins [$net getName]
        }
      }
      set same_pins [expr {$pins eq [lindex $record 3]}]
      if {[lindex $record 0] eq [[$inst getMaster] getName] && [lindex $record 1] eq [$inst getLocation] && $same_pins} {
        continue
      }
      if {[lindex $record 1] ne [$inst getLocation]} {
        incr moved
      }
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
    if {$record ne ""} {
      foreach net_name [lindex $record 3] {
        set net [$::block findNet $net_name]
        if {$net ne "NULL"} {
          lappend nets $net
        }
      }
    }
  }

  # A removed cell leaves its nets with wires to pins that are gone
  set removed 0
  foreach name [dict keys $old] {
    if {[$::block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [lindex [dict get $old $name] 3] {
      set net [$::block findNet $net_name]
      if {$net ne "NULL"} {
        lappend nets $net
      }
    }
  }
  # Route every signal net again where the edit lands in logic that is too dense to route around, keeping the
  # clock nets and their trees
  if {$reroute_all} {
    foreach net [$::block getNets] {
      if {[$net getSigType] eq "SIGNAL" && ![dict exists $::clock_nets [$net getName]]} {
        lappend nets $net
      }
    }
  }
  set nets [lsort -unique $nets]
  foreach net $nets {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::out/congestion.rpt
  if {$reroute_all} {
    # Route every net globally anew, which reaches far less overflow than rerouting them one by one, and repair
    # on the global routes as the level's own global-route stage does, so that the wires are drawn once
    global_route -allow_congestion -congestion_report_file $::out/congestion.rpt
    estimate_parasitics -global_routing
    global_route -start_incremental
    set_dont_use [get_lib_cells */HB*]
    repair_design
    repair_timing -setup -setup_margin $::eco1_route_setup_margin -skip_pin_swap
    unset_dont_use [get_lib_cells */HB*]
    repair_timing -hold -hold_margin $::eco1_route_hold_margin
    foreach inst [$::block getInsts] {
      set name [$inst getName]
      if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq [[$inst getMaster] getName] &&
          [$inst getPlacementStatus] eq "PLACED"} {
        $inst setPlacementStatus LOCKED
      }
    }
    detailed_placement
    foreach inst [$::block getInsts] {
      if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $old [$inst getName]] &&
          [lindex [dict get $old [$inst getName]] 2] eq "PLACED"} {
        $inst setPlacementStatus PLACED
      }
    }
    check_placement
    global_route -end_incremental -allow_congestion -congestion_report_file $::out/congestion_repaired.rpt
  }
  # A call that leaves faults is followed by another, which goes on from its wires: in the working build after
  # run M2 the repair's 50 cells drew 2,292 nets into the incremental route around the congestion over the
  # SRAMs, and the first call ended with 52 faults
  set calls 0
  while {1} {
    incr calls
    detailed_route -output_drc $::out/drc.rpt -verbose 1
    set report [open $::out/drc.rpt]
    set faults [regexp -all {violation type} [read $report]]
    close $report
    if {$faults == 0 || $calls >= $::eco1_route_calls} {
      break
    }
  }
  return [format "new or resized cells %d, moved cells %d, removed cells %d, nets routed again %d, detailed routes %d" \
    [llength $changed] $moved $removed [llength $nets] $calls]
}

# Repair setup, hold and slew where the ECO stage's repair stopped short
# In run P5 the level's ECO stage left -12.5 ps at SS on two pool entries, where its repair judged further
# sizing not worth the area; the router's setting in the stage's settings lets this repair go on. After run M2
# the top's layout had 25 pins over the slew limit at SS (scan inputs behind hold buffers on rerouted nets),
# which repair_timing does not look at: each round repairs slew first, on the extracted wires. A round that
# leaves a miss is followed by another, up to three.
set eco1_repair_slew_margin 5
set eco1_repair_rounds 3
set eco1_route_calls 4
proc measure {} {
  set result {}
  foreach corner $::corners {
    lappend result $corner [corner_slack $corner max] [corner_slack $corner min]
  }
  return [list $result [sta::max_slew_violation_count]]
}
extract_parasitics -ext_model_file $rcx_rules -for_timing
lassign [measure] before slews
puts $file "before $before, pins over the slew limit $slews"
foreach {corner setup hold} $before {
  if {$setup eq "NaN" || $hold eq "NaN"} {
    error "no slack at $corner on the routed layout"
  }
}
set needed [expr {$slews > 0}]
foreach {corner setup hold} $before {
  if {$setup < 0 || $hold < 8} {
    set needed 1
  }
}
set round 0
while {$needed} {
  incr round
  set old [record_cells]
  global_route -start_incremental
  if {[llength [info procs eco1_repair_settings]]} {
    eco1_repair_settings
  }
  # Each repair runs only where its side misses: the router pads hold on endpoints that meet it narrowly, and
  # every added cell draws nets around it into the incremental route
  set setup_miss 0
  set hold_miss 0
  foreach {corner setup hold} $before {
    if {$setup < 0} {
      set setup_miss 1
    }
    if {$hold < 8} {
      set hold_miss 1
    }
  }
  if {$slews > 0} {
    repair_design -slew_margin $eco1_repair_slew_margin
  }
  if {$setup_miss} {
    set_dont_use [get_lib_cells */HB*]
    repair_timing -setup -setup_margin $eco1_repair_setup_margin -skip_pin_swap
    unset_dont_use [get_lib_cells */HB*]
  }
  if {$hold_miss} {
    repair_timing -hold -hold_margin $eco1_repair_hold_margin
  }
  puts $file "round $round: [route_changes $old 0]"
  set report [open $out/drc.rpt]
  set faults [regexp -all {violation type} [read $report]]
  close $report
  if {$faults > 0} {
    error "the repair's route left $faults router faults"
  }
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  lassign [measure] after slews
  set before $after
  puts $file "after round $round $after, pins over the slew limit $slews"
  puts "extracted slack after repair round $round (corner, setup, hold in ps): $after; pins over the slew limit $slews"
  set needed [expr {$slews > 0}]
  foreach {corner setup hold} $after {
    if {$setup < 0 || $hold < 0} {
      set needed 1
    }
  }
  if {$needed && $round >= $eco1_repair_rounds} {
    puts $file "misses left after $round rounds; sign-off judges them"
    break
  }
}
if {$round == 0} {
  puts $file "no endpoint under 0 ps of setup or 8 ps of hold, and no pin over the slew limit"
}
close $file
report_corners extracted
save_stage
