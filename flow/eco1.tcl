# ECO 1 on release 1.1's routed database

source flow/open_corners.tcl

set file [open $out/eco1.txt w]

# Apply the stage's settings of the router's own
set eco1_place_repair_options {}
if {[info exists ::env(ECO_SETTINGS)] && $::env(ECO_SETTINGS) ne ""} {
  source $::env(ECO_SETTINGS)
}
set started [clock seconds]

# Route every signal net again at the top, whose centre holds the pool and link control and has no room for the
# edit's wires around the routed ones
set eco1_reroute_all [dict get {fpi_tile 0 fpi_top 1} $level]

# Repair targets after the edit, in ps
set eco1_setup_margin [dict get {fpi_tile 5 fpi_top 5} $level]
set eco1_hold_margin [dict get {fpi_tile 5 fpi_top 10} $level]

# Repair targets on the global routes of a level that is routed anew, in ps, as the top's global-route stage
# sets them, with more setup to allow for the wires that the edit crowds
set eco1_route_setup_margin 20
set eco1_route_hold_margin 15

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
  detailed_route -output_drc $::out/drc.rpt -verbose 1
  return [format "new or resized cells %d, moved cells %d, removed cells %d, nets routed again %d" \
    [llength $changed] $moved $removed [llength $nets]]
}

# Net for a connection of the edits: a new net, a net of the database, an added register's output or a constant
proc target_net {spec} {
  lassign $spec kind name
  switch $kind {
    new {
      return [dict get $::net_map $name]
    }
    register {
      return [dict get $::register_nets $name]
    }
    old {
      set net [$::block findNet $name]
      if {$net eq "NULL"} {
        error "the database has no net $name"
      }
      return $net
    }
    const {
      set master [expr {$name ? $::tie_high : $::tie_low}]
      set tie [odb::dbInst_create $::block [[ord::get_db] findMaster $master] "${::prefix}_tie_[incr ::tie_count]"]
      set net [odb::dbNet_create $::block "${::prefix}_tie_net_$::tie_count"]
      [$tie findITerm [expr {$name ? "H" : "L"}]] connect $net
      lappend ::new_cells $tie
      return $net
    }
  }
  error "cannot read the connection $spec"
}

# Read the edits, which the Makefile writes from the synthesized netlists of release 1.1 and of the ECO
source $::env(ECO_PATCH)
set prefix eco1
set tie_high TIEHIx1_ASAP7_75t_R
set tie_low TIELOx1_ASAP7_75t_R
set tie_count 0
set net_map {}
set new_cells {}

# Clock nets, which keep their wires: back from every clock pin through the tree's buffers, inverters and gates
set clock_nets {}
set pending {}
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "CLOCK" || ([$iterm isInputSignal] && [[$iterm getMTerm] getName] in {CLK clk})} {
      if {[$iterm getNet] ne "NULL"} {
        lappend pending [$iterm getNet]
      }
    }
  }
}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $clock_nets [$net getName]]} continue
  dict set clock_nets [$net getName] 1
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} continue
    set driver [$iterm getInst]
    if {![regexp {^(BUF|INV|CKINV|HB|ICG)} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [[$input getMTerm] getName] in {A CLK} && [$input getNet] ne "NULL"} {
        lappend pending [$input getNet]
      }
    }
  }
}
puts "[dict size $clock_nets] clock nets keep their wires"

# Routing capacity of the level's global route, with the tile's M6 band closed to signal routes
if {[info exists route_adjustments]} {
  foreach {layers adjustment} $route_adjustments {
    set_global_routing_layer_adjustment $layers $adjustment
  }
} else {
  set_global_routing_layer_adjustment $signal_layers $route_adjustment
  foreach obstruction [$block getObstructions] {
    set box [$obstruction getBBox]
    if {[[$box getTechLayer] getName] ne $band_layer} continue
    set band [list [expr {[$box xMin] / double($dbu)}] [expr {[$box yMin] / double($dbu)}] \
      [expr {[$box xMax] / double($dbu)}] [expr {[$box yMax] / double($dbu)}]]
    set_global_routing_region_adjustment $band -layer $band_layer -adjustment 1.0
  }
}

remove_fillers
set old [record_cells]
global_route -start_incremental

# Make the new nets
foreach name $eco_nets {
  dict set net_map $name [odb::dbNet_create $block $name]
}

# Add the new registers as scan flops, each before the chain's flop beside which it is placed
set twins [dict create {*}$scan_twins]
set register_nets {}
set register_inputs {}
foreach register $eco_new_registers {
  lassign $register name cell pins neighbour
  if {![regexp {^([^_]+)(_.*)$} $cell -> base suffix] || ![dict exists $twins $base]} {
    error "no scan twin for $cell of $name"
  }
  set beside [$block findInst $neighbour]
  # Escape the brackets of the register's name as the database holds those of the netlist it was read from, or
  # the netlists and parasitics written from it take them for bus bits
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster [dict get $twins $base]$suffix] \
    [string map {[ \\[ ] \\]} $name]]
  foreach {pin spec} $pins {
    if {[lindex $spec 0] eq "register"} {
      set output [odb::dbNet_create $block "${prefix}_[string map {. _ [ _ ] _ $ _} $name]_$pin"]
      dict set register_nets [lindex $spec 1] $output
      [$inst findITerm $pin] connect $output
    } else {
      lappend register_inputs [list $inst $pin $spec]
    }
  }
  set output [[$inst findITerm QN] getNet]
  [$inst findITerm CLK] connect [[$beside findITerm CLK] getNet]
  [$inst findITerm SE] connect [[$beside findITerm SE] getNet]
  set scan_source [[$beside findITerm SI] getNet]
  [$beside findITerm SI] disconnect
  [$inst findITerm SI] connect $scan_source
  [$beside findITerm SI] connect $output
  lassign [$beside getLocation] x y
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  lappend new_cells $inst
  puts $file "register $name added before $neighbour in its chain"
}

# Copy the changed cones
foreach gate $eco_gates {
  lassign $gate name cell pins
  set inst [odb::dbInst_create $block [[ord::get_db] findMaster $cell] $name]
  foreach {pin spec} $pins {
    [$inst findITerm $pin] connect [target_net $spec]
  }
  lappend new_cells $inst
}
foreach input $register_inputs {
  lassign $input inst pin spec
  [$inst findITerm $pin] connect [target_net $spec]
}

# Move each changed register and output port onto its new cone
foreach sink $eco_sinks {
  lassign $sink kind name pin spec
  set net [target_net $spec]
  if {$kind eq "pin"} {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "$name is not in the database"
    }
    set iterm [$inst findITerm $pin]
    $iterm disconnect
    $iterm connect $net
  } else {
    error "output port $name changes its function, which this stage does not edit"
  }
}
puts $file "changed sinks [llength $eco_sinks], gates copied [llength $eco_gates], registers added [llength $eco_new_registers]"
puts "changed sinks [llength $eco_sinks], gates copied [llength $eco_gates], registers added [llength $eco_new_registers]"

# Remove registers that the new netlist no longer has, joining their chains around them
foreach name $eco_removed_registers {
  set inst [$block findInst $name]
  set output [[$inst findITerm QN] getNet]
  set scan_source [[$inst findITerm SI] getNet]
  foreach iterm [$output getITerms] {
    if {[$iterm getInst] ne $inst && [[$iterm getMTerm] getName] eq "SI"} {
      $iterm disconnect
      $iterm connect $scan_source
    }
  }
  odb::dbInst_destroy $inst
  puts $file "register $name removed"
}

# Remove the gates that drive nothing any more
set swept 0
while 1 {
  set dead {}
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master isSequential] || [$inst isFixed]} continue
    set outputs 0
    set used 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      incr outputs
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      if {[llength [$net getBTerms]] > 0} {
        incr used
        continue
      }
      foreach load [$net getITerms] {
        if {[$load isInputSignal]} {
          incr used
          break
        }
      }
    }
    if {$outputs > 0 && $used == 0} {
      lappend dead $inst
    }
  }
  if {[llength $dead] == 0} break
  foreach inst $dead {
    set nets {}
    foreach iterm [$inst getITerms] {
      if {[$iterm getNet] ne "NULL" && [$iterm isOutputSignal]} {
        lappend nets [$iterm getNet]
      }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} {
        odb::dbNet_destroy $net
      }
    }
    incr swept
  }
}
puts $file "gates removed as dead $swept"

# Place each new gate at the centre of the cells that it drives, working back from the changed registers, so that
# a cone stays beside the register that it feeds and only its inputs run far
set unplaced {}
foreach inst $new_cells {
  if {[$inst getPlacementStatus] eq "NONE"} {
    lappend unplaced $inst
  }
}
while {[llength $unplaced] > 0} {
  set waiting {}
  set placed_now 0
  foreach inst $unplaced {
    set xs {}
    set ys {}
    set pending_loads 0
    foreach iterm [$inst getITerms] {
      if {![$iterm isOutputSignal]} continue
      set net [$iterm getNet]
      if {$net eq "NULL"} continue
      foreach load [$net getITerms] {
        set cell [$load getInst]
        if {$cell eq $inst || ![$load isInputSignal]} continue
        if {[$cell getPlacementStatus] eq "NONE"} {
          incr pending_loads
          continue
        }
        lassign [$cell getLocation] x y
        lappend xs $x
        lappend ys $y
      }
    }
    if {$pending_loads > 0 || [llength $xs] == 0} {
      lappend waiting $inst
      continue
    }
    $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
    $inst setPlacementStatus PLACED
    incr placed_now
  }
  if {$placed_now == 0} {
    # Place what is left at the centre of whatever placed cells share its nets
    foreach inst $waiting {
      set xs {}
      set ys {}
      foreach iterm [$inst getITerms] {
        set net [$iterm getNet]
        if {$net eq "NULL" || [$net getSigType] in {POWER GROUND}} continue
        foreach other [$net getITerms] {
          set cell [$other getInst]
          if {$cell eq $inst || [$cell getPlacementStatus] eq "NONE"} continue
          lassign [$cell getLocation] x y
          lappend xs $x
          lappend ys $y
        }
      }
      if {[llength $xs] == 0} {
        set box [$block getCoreArea]
        lappend xs [expr {([$box xMin] + [$box xMax]) / 2}]
        lappend ys [expr {([$box yMin] + [$box yMax]) / 2}]
      }
      $inst setLocation [expr {int([tcl::mathop::+ {*}$xs] / [llength $xs])}] [expr {int([tcl::mathop::+ {*}$ys] / [llength $ys])}]
      $inst setPlacementStatus PLACED
    }
    break
  }
  set unplaced $waiting
}
global_connect

# Legalize the new cells around the locked ones, then buffer and size the edit on placement wires before routing,
# because a copied cone can load a far net of the database or drive a long one itself
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED" && [dict exists $old [$inst getName]]} {
    $inst setPlacementStatus LOCKED
  }
}
detailed_placement

estimate_parasitics -placement
repair_design
set_dont_use [get_lib_cells */HB*]
repair_timing -setup -setup_margin $eco1_setup_margin -skip_pin_swap {*}$eco1_place_repair_options
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $eco1_hold_margin
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "LOCKED" && [dict exists $old [$inst getName]] && [lindex [dict get $old [$inst getName]] 2] eq "PLACED"} {
    $inst setPlacementStatus PLACED
  }
}

# Legalize and route the edit
puts $file [route_changes $old $eco1_reroute_all]
puts $file [format "edit routed in %d s" [expr {[clock seconds] - $started}]]

# Setup and hold on extracted wires; the next stage repairs what misses its target on the routed layout
extract_parasitics -ext_model_file $rcx_rules -for_timing
set after {}
foreach corner $corners {
  lappend after $corner [corner_slack $corner max] [corner_slack $corner min]
}
puts "extracted slack after the edit (corner, setup, hold in ps): $after"
puts $file "after the edit $after"
puts $file [format "stage time %d s" [expr {[clock seconds] - $started}]]
close $file
report_corners extracted
save_stage
