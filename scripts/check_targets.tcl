# Floorplan and cell targets of a database

source flow/asap7.tcl
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}
foreach lef $::env(BLOCK_LEFS) {
  read_lef $lef
}
read_db $::env(IN_DB)
set block [ord::get_db_block]
set dbu [$block getDefUnits]
set facts [open $::env(FACTS) w]

proc microns {value} { expr {$value / double($::dbu)} }
proc box {object} {
  list [microns [$object xMin]] [microns [$object yMin]] [microns [$object xMax]] [microns [$object yMax]]
}
proc fact {args} {
  puts $::facts [join $args " "]
}

# Write the netlist, if asked for
if {$::env(NETLIST) ne ""} {
  write_verilog $::env(NETLIST)
}

# Outline and starting utilization, with every flop at its scan twin's size
if {$::env(STEP) eq "outline"} {
  set twins [dict create {*}$scan_twins]
  set cell_area 0.0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    if {[regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix] && [dict exists $twins $base]} {
      set master [[ord::get_db] findMaster [dict get $twins $base]$suffix]
    }
    set cell_area [expr {$cell_area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  fact die {*}[box [$block getDieArea]]
  fact core {*}[box [$block getCoreArea]]
  fact cell_area $cell_area
}

# Tiles, their pins and the top's M6 wires over them
if {$::env(STEP) eq "top"} {
  fact die {*}[box [$block getDieArea]]
  set tiles {}
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "fpi_tile"} {
      lappend tiles $inst
      fact tile [$inst getName] [$inst getOrient] {*}[box [$inst getBBox]]
    }
  }

  # Placed pins of every tile, from the abstract's shapes
  foreach tile $tiles {
    foreach iterm [$tile getITerms] {
      if {[[$iterm getMTerm] getSigType] in {POWER GROUND}} continue
      fact pin [$tile getName] [[$iterm getMTerm] getName] {*}[box [$iterm getBBox]]
    }
  }

  # M6 supply shapes of each tile, which take tracks in its band
  foreach tile $tiles {
    lassign [box [$tile getBBox]] x0 y0 x1 y1
    set width [microns [[$tile getMaster] getWidth]]
    set height [microns [[$tile getMaster] getHeight]]
    set flip_x [expr {[$tile getOrient] in {MY R180}}]
    set flip_y [expr {[$tile getOrient] in {MX R180}}]
    foreach mterm [[$tile getMaster] getMTerms] {
      if {[$mterm getSigType] ni {POWER GROUND}} continue
      foreach mpin [$mterm getMPins] {
        foreach shape [$mpin getGeometry] {
          if {[$shape getTechLayer] eq "NULL" || [[$shape getTechLayer] getName] ne "M6"} continue
          lassign [box $shape] left bottom right top
          if {$flip_x} { lassign [list [expr {$width - $right}] [expr {$width - $left}]] left right }
          if {$flip_y} { lassign [list [expr {$height - $top}] [expr {$height - $bottom}]] bottom top }
          fact strap [$tile getName] [expr {$x0 + $left}] [expr {$y0 + $bottom}] [expr {$x0 + $right}] [expr {$y0 + $top}]
        }
      }
    }
  }

  # M6 tracks
  set grid [$block findTrackGrid [[ord::get_db_tech] findLayer M6]]
  fact tracks {*}[lmap y [$grid getGridY] { microns $y }]

  # Signal wires of the top on M6
  set routed 0
  set shape [odb::new_dbShape]
  set walker [odb::new_dbWireShapeItr]
  foreach net [$block getNets] {
    if {[$net isSpecial] || [$net getWire] eq "NULL"} continue
    incr routed
    $walker begin [$net getWire]
    while {[$walker next $shape]} {
      if {[$shape isVia] || [[$shape getTechLayer] getName] ne "M6"} continue
      fact wire [$net getName] {*}[box $shape]
    }
  }
  fact routed_nets $routed
}

close $facts
