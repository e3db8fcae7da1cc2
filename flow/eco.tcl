# ECO on the routed database
#
# Three kinds of fault are mended on the routed layout, each only where it is found:
# 1. an input port that meets a gate with no buffer between, which the sign-off command's electrical check
#    fails, gets a buffer beside the port;
# 2. nets that the detailed route left with a fault are routed again;
# 3. setup and hold, read on extracted wires at both corners, are repaired once where an endpoint misses the
#    level's target.
# Cells that an edit does not touch are locked while the new and resized ones are legalized, only the nets of
# those cells lose their wires, and the incremental global and detailed routes join them again. Where nothing
# is found, the database and DEF are copied as they came, so that a level that closed before this stage keeps
# its layout to the byte.

source flow/open_corners.tcl

set file [open $out/eco.txt w]

# Each cell's master, place, status and nets before an edit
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
# or moved and off the nets given, and route them again; global_route -start_incremental comes before the edit
proc route_changes {old nets} {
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

  set moved 0
  foreach inst [$::block getInsts] {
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
      if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
        lappend nets $net
      }
    }
  }
  # A removed buffer leaves the net that takes over its loads with wires to pins that are gone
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
  foreach net [lsort -unique $nets] {
    if {[$net getWire] ne "NULL"} {
      odb::dbWire_destroy [$net getWire]
    }
  }
  global_route -end_incremental -allow_congestion -congestion_report_file $::out/congestion.rpt
  detailed_route -output_drc $::out/drc.rpt -verbose 1
  return [format "new or resized cells %d, moved cells %d, removed cells %d, nets routed again %d" \
    [llength $changed] $moved $removed [llength [lsort -unique $nets]]]
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Input ports that meet a gate themselves
# Port registers may take an input directly, and the clock port has its tree. The top's first whole sign-off
# failed electrical on m_result_tready, which synthesis left on an AND gate beside the result port; the tile's
# sign-off found no such port. The choice stands here rather than in the level's settings, which every stage
# reads, so that adding it did not lay out the levels again.
set eco_port_buffers [dict get {fpi_tile 0 fpi_top 1} $level]
set bare_inputs {}
foreach bterm [expr {$eco_port_buffers ? [$block getBTerms] : {}}] {
  if {[$bterm getIoType] ne "INPUT" || [$bterm getSigType] ne "SIGNAL" || [$bterm getName] eq "clk"} continue
  set net [$bterm getNet]
  if {$net eq "NULL"} continue
  foreach iterm [$net getITerms] {
    set master [[$iterm getInst] getMaster]
    if {![$master isBlock] && ![$master isSequential] && ![regexp {^(BUF|HB)} [$master getName]]} {
      lappend bare_inputs $bterm
      break
    }
  }
}

# Nets with a fault of the detailed route
detailed_route -check_only -output_drc $out/faults.rpt
set report [open $out/faults.rpt]
set faulty {}
foreach source [lsort -unique [regexp -all -inline {net:[^\s]+} [read $report]]] {
  set net [$block findNet [string range $source 4 end]]
  if {$net ne "NULL" && [$net getSigType] ni {POWER GROUND}} {
    lappend faulty $net
  }
}
close $report

# Port registers whose clock arrives late
# Sign-off holds every register on a port path to 5% of the period from the registers' mean clock arrival.
# In the top's clean run one register of the query ingress, which placement drew to the spine's centre, hung
# alone on a long branch of its unit's gated tree and arrived 62 ps after the mean at SS. Such a register
# loses a leaf buffer that drives it alone, and the buffers up its branch that drive two loads or fewer
# become the strongest tree buffer. The target leaves about 8 ps for the difference from sign-off's timer.
set eco_late_clock_target [dict get {fpi_tile 40 fpi_top 40} $level]
set strongest_clock_buffer [lindex [expr {[info exists tree_buffers] ? $tree_buffers : {BUFx16f_ASAP7_75t_R}}] end]
extract_parasitics -ext_model_file $rcx_rules -for_timing
set arrivals [dict get [::clock_arrival::sinks core_clk] SS]
set times [dict values $arrivals]
set mean_arrival [expr {[tcl::mathop::+ {*}$times] / [llength $times]}]

# Find the port registers through the logic between them and the ports
# The clock and the scan enable, which the functional mode holds, are left out, as sign-off does.
set port_registers {}
set pending {}
set seen {}
foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] eq "SIGNAL" && [$bterm getNet] ne "NULL" && [$bterm getName] ni {clk scan_en}} {
    lappend pending [list [$bterm getNet] [expr {[$bterm getIoType] eq "INPUT" ? "forward" : "back"}]]
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending entry]
  if {[dict exists $seen $entry]} continue
  dict set seen $entry 1
  lassign $entry net direction
  foreach iterm [$net getITerms] {
    if {($direction eq "forward") == [$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    set master [$inst getMaster]
    if {[$master isSequential]} {
      dict set port_registers [$inst getName] $inst
      continue
    }
    if {[$master isBlock]} continue
    foreach other [$inst getITerms] {
      set next [$other getNet]
      if {$next eq "NULL" || [$next getSigType] ne "SIGNAL" || [$other isOutputSignal] == ($direction eq "back")} continue
      lappend pending [list $next $direction]
    }
  }
}
set late_registers {}
dict for {pin time} $arrivals {
  set inst [sta::sta_to_db_inst [$pin instance]]
  if {$time > $mean_arrival + $eco_late_clock_target && [dict exists $port_registers [$inst getName]]} {
    lappend late_registers $inst
    puts $file [format "%s: clock at %.1f ps, %.1f ps after the mean" [$inst getName] $time [expr {$time - $mean_arrival}]]
  }
}
puts [format "%d port registers, %d of them more than %d ps after the mean clock arrival of %.1f ps at SS" \
  [dict size $port_registers] [llength $late_registers] $eco_late_clock_target $mean_arrival]

set edited 0
if {[llength $bare_inputs] > 0 || [llength $faulty] > 0 || [llength $late_registers] > 0} {
  set old [record_cells]
  global_route -start_incremental
  foreach bterm $bare_inputs {
    set buffer [insert_buffer -buffer_cell $port_buffer -net [get_nets [[$bterm getNet] getName]] \
      -buffer_name port_buffer -net_name port_net]
    # Kept through later repairs, which may take out a buffer whose removal gains setup
    set_dont_touch [get_cells [get_full_name $buffer]]
    puts $file "[$bterm getName]: buffered by [get_full_name $buffer]"
  }
  foreach inst $late_registers {
    set clock_pin [$inst findITerm CLK]
    set driver [driver_of [$clock_pin getNet]]
    if {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] && [llength [[$clock_pin getNet] getITerms]] == 2} {
      set net [[$driver findITerm A] getNet]
      puts $file "[$inst getName]: leaf [$driver getName] taken out"
      $clock_pin disconnect
      set leaf_net [[$driver findITerm Y] getNet]
      odb::dbInst_destroy $driver
      odb::dbNet_destroy $leaf_net
      $clock_pin connect $net
      set driver [driver_of $net]
    }
    while {$driver ne "" && [string match BUF* [[$driver getMaster] getName]] &&
           [llength [[[$driver findITerm Y] getNet] getITerms]] <= 3} {
      if {[[$driver getMaster] getName] ne $strongest_clock_buffer} {
        puts $file "[$inst getName]: [$driver getName] from [[$driver getMaster] getName] to $strongest_clock_buffer"
        replace_cell [$driver getName] $strongest_clock_buffer
      }
      set driver [driver_of [[$driver findITerm A] getNet]]
    }
  }
  puts $file "nets with router faults: [lmap net $faulty {$net getName}]"
  puts $file [route_changes $old $faulty]
  save_stage
  set edited 1
}

# Setup and hold on extracted wires, read after the database is saved
extract_parasitics -ext_model_file $rcx_rules -for_timing
set before {}
foreach corner $corners {
  lappend before $corner [corner_slack $corner max] [corner_slack $corner min]
}
puts "extracted slack before the timing repair (corner, setup, hold in ps): $before"
puts $file "before $before"
set needed 0
foreach {corner setup hold} $before {
  if {$setup eq "NaN" || $hold eq "NaN"} {
    error "no slack at $corner on the routed layout"
  }
  if {$setup < $eco_setup_target || $hold < $eco_hold_target} {
    set needed 1
  }
}

if {!$needed} {
  puts $file "no endpoint under the targets of $eco_setup_target ps (setup) and $eco_hold_target ps (hold)"
  if {!$edited} {
    file copy -force $::env(IN_DB) $out/layout.odb
    file copy -force [file join [file dirname $::env(IN_DB)] layout.def] $out/layout.def

    # Date the copies now, since the copy keeps the old dates and make would run the stage again
    file mtime $out/layout.odb [clock seconds]
    file mtime $out/layout.def [clock seconds]
  }
} else {
  set old [record_cells]
  global_route -start_incremental
  set_dont_use [get_lib_cells */HB*]
  repair_timing -setup -setup_margin $eco_setup_margin
  unset_dont_use [get_lib_cells */HB*]
  repair_timing -hold -hold_margin $eco_hold_margin
  puts $file [route_changes $old {}]
  save_stage

  # Timing on extracted wires, after the database is saved
  extract_parasitics -ext_model_file $rcx_rules -for_timing
  set after {}
  foreach corner $corners {
    lappend after $corner [corner_slack $corner max] [corner_slack $corner min]
  }
  puts $file "after $after"
  puts "extracted slack after the ECO (corner, setup, hold in ps): $after"
  report_corners extracted
}
close $file
