# Timing view, abstract, netlist and parasitics of a level, one corner a session

source flow/open_corners.tcl
set corner [lindex $corners 0]

# Parasitics of the routed wires, or placement estimates before routing
set routed 0
foreach net [$block getNets] {
  if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
    set routed 1
    break
  }
}
if {$routed} {
  extract_parasitics -ext_model_file $rcx_rules
  write_spef $out/$corner.spef
  read_spef $out/$corner.spef
} else {
  estimate_parasitics -placement
}
write_timing_model -library_name ${level}_$corner -cell_name $level $out/$corner.lib
puts "timing view at $corner from [expr {$routed ? {extracted} : {estimated}}] wires"

# State the registers' own minimum period on the clock pin
# The model's figure follows neither the register paths nor the clock, and reads 1,100.9 ps at SS against the
# registers' 971.2 ps and 560.4 ps at FF against 670.7 ps. It is replaced by the core clock's minimum over
# register paths, which counts the setup uncertainty and derates as the tile's own timing does.
set least [sta::time_sta_ui [sta::find_clk_min_period [lindex [get_clocks core_clk] 0] 1]]
set file [open $out/$corner.lib]
set view [read $file]
close $file
set count [regsub -all {(timing_type : minimum_period;\s*rise_constraint\(scalar\) \{\s*values\(")[0-9.]+("\);\s*\}\s*fall_constraint\(scalar\) \{\s*values\(")[0-9.]+} \
  $view "\\1[format %.3f $least]\\2[format %.3f $least]" view]
if {$count != 1} {
  error "the timing view at $corner has $count minimum periods on its clock pin"
}
set file [open $out/$corner.lib w]
puts -nonewline $file $view
close $file
puts [format "minimum period at %s: %.1f ps" $corner $least]

# Abstract and netlist once, in the slow corner's session
# The M6 band's blockage is taken out first. It only keeps the level's own signal routing out, because the
# band belongs to the top.
if {$corner eq "SS"} {
  write_verilog -remove_cells [concat $fill_cells $tap_cell] $out/$level.v
  foreach obstruction [$block getObstructions] {
    if {[info exists band_layer] && [[[$obstruction getBBox] getTechLayer] getName] eq $band_layer} {
      odb::dbObstruction_destroy $obstruction
    }
  }
  write_abstract_lef $out/abstract.lef

  # Clear the obstructions around each signal pin on its own layer
  # The merged obstructions run over the pins at the edge, which the top's router takes as faults. A window
  # of the layer's spacing around each pin is cut out, because metal of another net can't lie closer. At each
  # end of a pin the window covers the layer's end-of-line keep-out, ahead of the end and back along the pin,
  # which the level's own routing keeps free of other nets. The merged obstruction there is the pin's own wire,
  # or nothing, and a top wire that ends on the pin reads it as another net inside its keep-out. Merging can
  # leave slivers 1 nm wide beside a pin's end, inside the keep-out's back extension.
  set windows {}
  foreach bterm [$block getBTerms] {
    if {[$bterm getSigType] in {POWER GROUND}} {
      continue
    }
    foreach bpin [$bterm getBPins] {
      foreach box [$bpin getBoxes] {
        set layer [$box getTechLayer]
        set gap [$layer getSpacing]
        set side $gap
        set reach $gap
        set behind 0
        set rule [odb::dbStringProperty_find $layer LEF58_EOLKEEPOUT]
        if {$rule ne "NULL" && [regexp {EXTENSION\s+(\S+)\s+(\S+)\s+(\S+)} [$rule getValue] -> back lateral ahead]} {
          set side [expr {max($gap, int(ceil($lateral * $dbu)))}]
          set reach [expr {max($gap, int(ceil($ahead * $dbu)) + 1)}]
          set behind [expr {int(ceil($back * $dbu)) + 1}]
        }
        set x0 [$box xMin]
        set y0 [$box yMin]
        set x1 [$box xMax]
        set y1 [$box yMax]
        dict lappend windows [$layer getName] [list [expr {$x0 - $gap}] [expr {$y0 - $gap}] \
          [expr {$x1 + $gap}] [expr {$y1 + $gap}]]
        if {$x1 - $x0 < $y1 - $y0} {
          set ends [list [list [expr {$x0 - $side}] [expr {$y0 - $reach}] [expr {$x1 + $side}] [expr {min($y1, $y0 + $behind)}]] \
            [list [expr {$x0 - $side}] [expr {max($y0, $y1 - $behind)}] [expr {$x1 + $side}] [expr {$y1 + $reach}]]]
        } else {
          set ends [list [list [expr {$x0 - $reach}] [expr {$y0 - $side}] [expr {min($x1, $x0 + $behind)}] [expr {$y1 + $side}]] \
            [list [expr {max($x0, $x1 - $behind)}] [expr {$y0 - $side}] [expr {$x1 + $reach}] [expr {$y1 + $side}]]]
        }
        dict lappend windows [$layer getName] {*}$ends
      }
    }
  }
  set file [open $out/abstract.lef]
  set lines [split [read -nonewline $file] \n]
  close $file
  set kept {}
  set section ""
  set cut 0
  foreach line $lines {
    set words [regexp -inline -all {\S+} $line]
    if {[lindex $words 0] eq "OBS"} {
      set section OBS
    } elseif {$section eq "OBS" && $words eq "END"} {
      set section ""
    } elseif {$section eq "OBS" && [lindex $words 0] eq "LAYER"} {
      set layer_name [lindex $words 1]
    } elseif {$section eq "OBS" && [lindex $words 0] eq "RECT" && [dict exists $windows $layer_name]} {
      set pieces [list [lmap value [lrange $words 1 4] {expr {round($value * $dbu)}}]]
      foreach window [dict get $windows $layer_name] {
        lassign $window wx0 wy0 wx1 wy1
        set next {}
        foreach piece $pieces {
          lassign $piece x0 y0 x1 y1
          if {$x0 >= $wx1 || $x1 <= $wx0 || $y0 >= $wy1 || $y1 <= $wy0} {
            lappend next $piece
            continue
          }
          incr cut
          foreach part [list [list $x0 $y0 $wx0 $y1] [list $wx1 $y0 $x1 $y1] \
                             [list [expr {max($x0, $wx0)}] $y0 [expr {min($x1, $wx1)}] $wy0] \
                             [list [expr {max($x0, $wx0)}] $wy1 [expr {min($x1, $wx1)}] $y1]] {
            lassign $part px0 py0 px1 py1
            if {$px1 > $px0 && $py1 > $py0} {
              lappend next $part
            }
          }
        }
        set pieces $next
      }
      foreach piece $pieces {
        lappend kept "     RECT  [join [lmap value $piece {expr {double($value) / $dbu}}]] ;"
      }
      continue
    }
    lappend kept $line
  }
  set file [open $out/abstract.lef w]
  puts $file [join $kept \n]
  close $file
  puts "abstract: $cut obstructions cut back from the signal pins"
}
