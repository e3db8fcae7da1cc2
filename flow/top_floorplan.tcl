# Top floorplan

source flow/open.tcl

proc microns {value} { expr {$value / double($::dbu)} }
proc snap {value step} { expr {round($value / $step) * $step} }
proc snap_down {value step} { expr {floor($value / $step + 1e-9) * $step} }

# Find the macros by master
proc instances_of {master_name} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] eq $master_name} { lappend found $inst }
  }
  return $found
}
set tiles [instances_of $tile_master]
set banks [instances_of $bank_master]
set features [lsort -command {apply {{a b} {string compare -nocase [$a getName] [$b getName]}}} [instances_of $feature_master]]
puts "[llength $tiles] tiles, [llength $banks] banks, [llength $features] feature macros"
if {[llength $tiles] != 2 * $tile_columns || [llength $banks] != [llength $tiles] || [llength $features] != 4} {
  error "the top needs [expr {2 * $tile_columns}] tiles, as many banks and four feature macros"
}

# Read the macro sizes
set tile_cell [[ord::get_db] findMaster $tile_master]
set tile_width [microns [$tile_cell getWidth]]
set tile_height [microns [$tile_cell getHeight]]
set bank_cell [[ord::get_db] findMaster $bank_master]
set bank_width [microns [$bank_cell getWidth]]
set bank_height [microns [$bank_cell getHeight]]
set feature_cell [[ord::get_db] findMaster $feature_master]
set feature_width [microns [$feature_cell getWidth]]
set feature_height [microns [$feature_cell getHeight]]

# Centre the bank channel under the tile's bank pins
set pin_left {}
set pin_right {}
foreach mterm [$tile_cell getMTerms] {
  foreach pattern $bank_tile_pins {
    if {![string match $pattern [$mterm getName]]} continue
    set box [$mterm getBBox]
    if {$pin_left eq "" || [$box xMin] < $pin_left} { set pin_left [$box xMin] }
    if {$pin_right eq "" || [$box xMax] > $pin_right} { set pin_right [$box xMax] }
  }
}
set channel_center [microns [expr {($pin_left + $pin_right) / 2}]]
puts [format "tile %.3f x %.3f um, bank pins %.3f to %.3f um, channel centre %.3f um" $tile_width $tile_height \
  [microns $pin_left] [microns $pin_right] $channel_center]

# Size the die around the tiles and the east end
set tile_pitch [expr {$tile_width + $tile_gap}]
set south_top $tile_height
set north_bottom [expr {$tile_height + $spine_height}]
set die_height [expr {2 * $tile_height + $spine_height}]
set west_feature_x [expr {$tile_columns * $tile_pitch}]
set east_feature_x [snap [expr {$west_feature_x + $feature_width + $blend_strip}] $site_width]
set die_width [snap [expr {$east_feature_x + $feature_width + $east_margin}] $site_width]
if {$die_height < 2 * ($feature_height + $macro_halo) + $macro_halo} {
  error "the die is too low for two feature macros and their halos"
}
puts [format "die %.3f x %.3f um, spine from y = %.3f to %.3f um" $die_width $die_height $south_top $north_bottom]
initialize_floorplan -site $site -die_area [list 0 0 $die_width $die_height] -core_area [list 0 0 $die_width $die_height]
source $tracks_file
set_routing_layers -signal $signal_layers -clock $clock_layers

# Place the tiles, the north row mirrored toward the spine
# Every macro goes to the nearest place that puts its pins on their layers' tracks, a few tens of nanometres
# from the one asked for, because the router finds no access to a pin between tracks.
foreach tile $tiles {
  if {![regexp {(\d+)$} [$tile getName] -> index]} { error "no tile index in [$tile getName]" }
  set column [expr {$index % $tile_columns}]
  set x [expr {$column * $tile_pitch}]
  if {$index < $tile_columns} {
    place_macro -macro_name [$tile getName] -location [list $x 0] -orientation R0
  } else {
    place_macro -macro_name [$tile getName] -location [list $x $north_bottom] -orientation MX
  }
  $tile setPlacementStatus FIRM
  set tile_index([$tile getName]) $index
}

# Place each bank at the tile that its read data reaches
# The south tile's bank stands west of the channel mirrored about y (pins east, read data south), the north
# tile's east of it mirrored about x (pins west, read data north), so each read-data end faces its own tile.
foreach bank $banks {
  set owner ""
  foreach iterm [[[$bank findITerm {rd_out[0]}] getNet] getITerms] {
    if {[[[$iterm getInst] getMaster] getName] eq $tile_master} { set owner [[$iterm getInst] getName] }
  }
  if {$owner eq ""} { error "the read data of [$bank getName] reaches no tile" }
  set index $tile_index($owner)
  set center [expr {($index % $tile_columns) * $tile_pitch + $channel_center}]
  if {$index < $tile_columns} {
    set x [snap [expr {$center - $bank_channel / 2 - $bank_width}] $site_width]
    set y [expr {$south_top + $bank_spine_gap}]
    set orientation MY
  } else {
    set x [snap [expr {$center + $bank_channel / 2}] $site_width]
    set y [snap_down [expr {$north_bottom - $bank_spine_gap - $bank_height}] $row_height]
    set orientation MX
  }
  place_macro -macro_name [$bank getName] -location [list $x $y] -orientation $orientation
  $bank setPlacementStatus FIRM
  puts [format "%s for %s at %.3f %.3f %s" [$bank getName] $owner $x $y $orientation]
}

# Place the feature macros against the north and south edges, read-data ends toward the middle
set feature_top [snap_down [expr {$die_height - $feature_height}] $row_height]
set feature_places [list \
  $west_feature_x 0 R180 \
  $west_feature_x $feature_top MY \
  $east_feature_x 0 MX \
  $east_feature_x $feature_top R0]
foreach feature $features {x y orientation} $feature_places {
  place_macro -macro_name [$feature getName] -location [list $x $y] -orientation $orientation
  $feature setPlacementStatus FIRM
  puts [format "%s at %.3f %.3f %s" [$feature getName] $x $y $orientation]
}

# Cut the rows around the macros and insert taps
# Row pieces under 14 um beside a macro would get no tap, so they are dropped, which also empties the
# channels between tiles and the narrow middle of each bank channel.
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo -row_min_width $row_min_width

# Close the tiles' layers to the top, all but the M6 band along each spine-facing edge
# The placed tile's abstract shows only its straps, so the layers that its own routing will fill are blocked
# here. The blockage stops short of the pin edge so that the pins stay reachable.
set pin_clearance 0.5
foreach tile $tiles {
  set box [$tile getBBox]
  set x1 [microns [$box xMin]]
  set x2 [microns [$box xMax]]
  set y1 [microns [$box yMin]]
  set y2 [microns [$box yMax]]
  set band [expr {$tile_band_share * ($y2 - $y1)}]
  if {[$tile getOrient] eq "R0"} {
    set closed [list $x1 $y1 $x2 [expr {$y2 - $pin_clearance}]]
    set below_band [list $x1 $y1 $x2 [expr {$y2 - $band}]]
  } else {
    set closed [list $x1 [expr {$y1 + $pin_clearance}] $x2 $y2]
    set below_band [list $x1 [expr {$y1 + $band}] $x2 $y2]
  }
  foreach layer {M1 M2 M3 M4 M5} {
    create_obstruction -layer $layer -region $closed -except_pg
  }
  create_obstruction -layer $tile_band_layer -region $below_band -except_pg
}

# Place the pins on the west and east edges
set west_names {}
set east_names {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set on_tile_edge 0
  foreach pattern $tile_scan_pins {
    if {[string match $pattern $name]} { set on_tile_edge 1 }
  }
  if {$on_tile_edge} continue
  set side ""
  foreach pattern $west_pins {
    if {[string match $pattern $name]} { set side west_names }
  }
  foreach pattern $east_pins {
    if {[string match $pattern $name]} { set side east_names }
  }
  if {$side eq ""} { error "no side for port $name" }
  lappend $side $name
}
set west_region [format "left:%.3f-%.3f" [expr {$south_top + $macro_halo}] [expr {$north_bottom - $macro_halo}]]
set east_region [format "right:%.3f-%.3f" [expr {$feature_height + $macro_halo}] [expr {$feature_top - $macro_halo}]]
set_io_pin_constraint -region $west_region -pin_names $west_names
set_io_pin_constraint -region $east_region -pin_names $east_names

# Keep the pins off the M6 strap pairs, which the grid runs to the die's edge
# A pin on a strap's track shorts with it, and one beside it breaks the end-of-line rules, so every pair's
# height and a clearance on each side is closed to pins on both edges.
set strap_clearance 0.25
set strap_pitch [dict get $m6_strap -pitch]
set pair_bottom [expr {[dict get $m6_strap -offset] - [dict get $m6_strap -width] / 2 - $strap_clearance}]
set pair_height [expr {2 * [dict get $m6_strap -width] + [dict get $m6_strap -spacing] + 2 * $strap_clearance}]
set closed_stretches {}
for {set y $pair_bottom} {$y < $die_height} {set y [expr {$y + $strap_pitch}]} {
  foreach edge {left right} {
    lappend closed_stretches -exclude [format "%s:%.3f-%.3f" $edge [expr {max(0.0, $y)}] [expr {min($die_height, $y + $pair_height)}]]
  }
}
# Place each scan input across its tile from the tile's scan_in pin that it drives
# Top chain c enters tile c/4 at its scan_in[2k], k = c mod 4. The pin goes on the nearest M7 track that keeps
# the clearance from both straps of every M7 pair.
set strap_width [dict get $m7_strap -width]
set pair_start [expr {[dict get $m7_strap -offset] - $strap_width / 2}]
set pair_width [expr {2 * $strap_width + [dict get $m7_strap -spacing]}]
set m7_pitch [dict get $m7_strap -pitch]
set track [$block findTrackGrid [[[ord::get_db] getTech] findLayer $tile_scan_layer]]
set track_origin [microns [lindex [$track getGridX] 0]]
set track_step [microns [expr {[lindex [$track getGridX] 1] - [lindex [$track getGridX] 0]}]]
foreach tile $tiles {
  regexp {(\d+)$} [$tile getName] -> index
  set box [$tile getBBox]
  set edge_y [expr {[$tile getOrient] eq "R0" ? 0.0 : $die_height}]
  for {set k 0} {$k < $tile_chains / 2} {incr k} {
    set chain [expr {$index * $tile_chains / 2 + $k}]
    set mterm [[$tile findITerm "scan_in\[[expr {2 * $k}]\]"] getMTerm]
    set pin_box [lindex [[lindex [$mterm getMPins] 0] getGeometry] 0]
    set target [microns [expr {[$box xMin] + ([$pin_box xMin] + [$pin_box xMax]) / 2}]]
    set best ""
    for {set step 0} {$best eq ""} {incr step} {
      foreach x [list [expr {$target + $step * $track_step}] [expr {$target - $step * $track_step}]] {
        set x [expr {$track_origin + round(($x - $track_origin) / $track_step) * $track_step}]
        set phase [expr {fmod($x - $pair_start + 100 * $m7_pitch, $m7_pitch)}]
        if {$phase > $pair_width + $tile_scan_strap_clearance && $phase < $m7_pitch - $tile_scan_strap_clearance} {
          set best $x
          break
        }
      }
    }
    place_pin -pin_name "scan_in\[$chain\]" -layer $tile_scan_layer -location [list $best $edge_y] \
      -pin_size $tile_scan_pin_size -force_to_die_boundary
    puts [format "scan_in\[%d\] on %s at x = %.3f um, %.3f um from %s scan_in\[%d\]" $chain $tile_scan_layer $best \
      [expr {abs($best - $target)}] [$tile getName] [expr {2 * $k}]]
  }
}

# Place the rest by the pin placer, unless the settings give every port's place
if {[info exists pin_places]} {
  source $pin_places
} else {
  place_pins -hor_layers $pin_layers_horizontal -ver_layers $pin_layers_vertical -min_distance 1 -min_distance_in_tracks \
    {*}$closed_stretches
}
puts "[llength $west_names] pins on the west edge, [llength $east_names] on the east edge"

save_stage
