# Timing ECO on the routed database
#
# Setup and hold are read on extracted wires at both corners. Where an endpoint misses the stage's target,
# the repair runs once on the routed layout: cells that the repair does not touch are locked while the new
# and resized ones are legalized, only the nets of those cells lose their wires, and the incremental global
# and detailed routes join them again. Where every endpoint meets the target, the database is saved as it
# came, so that a level that closed before routing keeps its layout.

source flow/open_corners.tcl

extract_parasitics -ext_model_file $rcx_rules -for_timing
set before {}
foreach corner $corners {
  lappend before $corner [corner_slack $corner max] [corner_slack $corner min]
}
puts "extracted slack before the ECO (corner, setup, hold in ps): $before"

set needed 0
foreach {corner setup hold} $before {
  if {$setup eq "NaN" || $hold eq "NaN"} {
    error "no slack at $corner on the routed layout"
  }
  if {$setup < $eco_setup_target || $hold < $eco_hold_target} {
    set needed 1
  }
}

set file [open $out/eco.txt w]
puts $file "before $before"
if {!$needed} {
  puts $file "no endpoint under the targets of $eco_setup_target ps (setup) and $eco_hold_target ps (hold)"
  close $file
  save_stage
} else {
  # Each cell's master and place before the repair
  set old {}
  foreach inst [$block getInsts] {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets [$net getName]
      }
    }
    dict set old [$inst getName] [list [[$inst getMaster] getName] [$inst getLocation] [$inst getPlacementStatus] $nets]
  }

  global_route -start_incremental
  set_dont_use [get_lib_cells */HB*]
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $eco_hold_margin

  # Legalize the new and resized cells around the locked ones
  set changed {}
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {![dict exists $old $name] || [lindex [dict get $old $name] 0] ne [[$inst getMaster] getName]} {
      lappend changed $inst
    } elseif {[$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
    }
  }
  detailed_placement
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old $name] && [$inst getPlacementStatus] eq "LOCKED" && [lindex [dict get $old $name] 2] eq "PLACED"} {
      $inst setPlacementStatus PLACED
    }
  }
  check_placement

  # Take the wires off every net whose pins changed or moved
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $old $name] && [lindex [dict get $old $name] 0] eq [[$inst getMaster] getName] &&
        [lindex [dict get $old $name] 1] eq [$inst getLocation]} {
      continue
    }
    if {[dict exists $old $name]} {
      incr moved
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
      set wire [$net getWire]
      if {$wire ne "NULL"} {
        odb::dbWire_destroy $wire
      }
    }
  }
  # A removed buffer leaves the net that takes over its loads with wires to pins that are gone
  set removed 0
  foreach name [dict keys $old] {
    if {[$block findInst $name] ne "NULL"} continue
    incr removed
    foreach net_name [lindex [dict get $old $name] 3] {
      set net [$block findNet $net_name]
      if {$net ne "NULL" && [$net getWire] ne "NULL"} {
        odb::dbWire_destroy [$net getWire]
      }
    }
  }
  puts $file [format "new or resized cells %d, moved cells %d, removed cells %d" [llength $changed] $moved $removed]
  global_route -end_incremental -allow_congestion -congestion_report_file $out/congestion.rpt
  detailed_route -output_drc $out/drc.rpt -verbose 1
  save_stage

  # Timing on extracted wires, after the database is saved
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set after {}
  foreach corner $corners {
    lappend after $corner [corner_slack $corner max] [corner_slack $corner min]
  }
  puts $file "after $after"
  close $file
  puts "extracted slack after the ECO (corner, setup, hold in ps): $after"
  report_corners extracted
}
