# Top clock tree

set clock_tree_built 0
source flow/open_corners.tcl

proc microns {value} { expr {$value / double($::dbu)} }
proc to_dbu {value} { expr {round($value * $::dbu)} }

# Buffer each output that a register or gate drives itself
# Stitching joins a chain's last flop to its scan output, and no port may meet logic without a buffer.
foreach bterm [$block getBTerms] {
  if {[$bterm getIoType] ne "OUTPUT"} continue
  foreach iterm [[$bterm getNet] getITerms] {
    set master [[[$iterm getInst] getMaster] getName]
    if {[$iterm isOutputSignal] && ![regexp {^(BUF|INV)} $master]} {
      insert_buffer -buffer_cell $port_buffer -load_pins [get_ports [$bterm getName]] \
        -buffer_name port_buffer -net_name port_net
      puts "[$bterm getName]: buffered after $master"
    }
  }
}

# Find a pin's centre, a cell's output net and a net's driver
proc pin_place {iterm} {
  set box [$iterm getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

proc inst_place {inst} {
  lassign [$inst getLocation] x y
  list [microns $x] [microns $y]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getNet] }
  }
}

proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
}

proc loads_of {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {![$iterm isOutputSignal]} { lappend loads $iterm }
  }
  return $loads
}

# Mean of the early and late rising arrival at a pin, and its slew
proc rise_arrival {pin {corner SS}} {
  with_output_to_variable text {report_arrival -scene $corner -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}

# Place a clock buffer behind a net and return its output net
proc clock_buffer {name master x y input} {
  set inst [odb::dbInst_create $::block [[ord::get_db] findMaster $master] $name]
  set net [odb::dbNet_create $::block ${name}_net]
  $net setSigType CLOCK
  [$inst findITerm A] connect $input
  [$inst findITerm Y] connect $net
  $inst setLocation [to_dbu $x] [to_dbu $y]
  $inst setPlacementStatus PLACED
  return $net
}

# Put a delay cell beside the root ahead of some pins, and return the pins' new net
proc delay_pins {name iterms} {
  set output [clock_buffer $name $::delay_buffer {*}$::root_place [[lindex $iterms 0] getNet]]
  foreach iterm $iterms {
    $iterm disconnect
    $iterm connect $output
  }
  return $output
}

# Take the tiles' and SRAMs' clock pins off the net while the register tree is built
# With the tiles' pins on its net, the tree builder balanced them by their views' insertion delay over a deep
# tree and reached the top's registers at 572 ps at SS, and it put the SRAMs on a tree of their own.
set clock_port [$block findBTerm clk]
set clock_net [$clock_port getNet]
set tile_clocks {}
set sram_clocks {}
foreach iterm [$clock_net getITerms] {
  set name [[[$iterm getInst] getMaster] getName]
  if {$name eq $tile_master} {
    lappend tile_clocks $iterm
  } elseif {$name in [list $bank_master $feature_master]} {
    lappend sram_clocks $iterm
  }
}
foreach iterm [concat $tile_clocks $sram_clocks] {
  $iterm disconnect
}
puts "[llength $tile_clocks] tile and [llength $sram_clocks] SRAM clock pins held off the tree"

# Build the register tree with bounded skew
estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_skew -buf_list $tree_buffers

# Put the root beside the clk pin, ahead of the register tree
set box [[lindex [$clock_port getBPins] 0] getBBox]
set root_place [list [microns [$box xMax]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]]
set register_loads [loads_of $clock_net]
set root_net [clock_buffer clock_root $trunk_buffer {*}$root_place $clock_net]

# Hold the root on the legal site nearest its place while the cells around it are legalized
# The delay cells and the load unit's cells crowd the pin, and the legalizer once pushed the root 10.9 um away.
# Rows are cut around the macros and their halos, and the clk pin faces a bank's halo. The nearest site is
# therefore sought over the whole span of every row.
set root_inst [$block findInst clock_root]
set place_x [to_dbu [lindex $root_place 0]]
set place_y [to_dbu [lindex $root_place 1]]
set root_row [lindex [lsort -integer -index 0 [lmap row [$block getRows] {
  set box [$row getBBox]
  set dx [expr {max(0, [$box xMin] - $place_x, $place_x - [$box xMax])}]
  list [expr {$dx + abs([$box yMin] - $place_y)}] $row
}]] 0 1]
lassign [$root_row getOrigin] row_x row_y
set site_width [[$root_row getSite] getWidth]
set site [expr {min([$root_row getSiteCount] - 1, max(0, round(($place_x - $row_x) / double($site_width))))}]
set root_site_x [expr {$row_x + $site * $site_width}]
$root_inst setOrient [$root_row getOrient]
$root_inst setLocation $root_site_x $row_y
puts [format "clock root at %.2f %.2f, %.1f um from the clk pin" [microns $root_site_x] [microns $row_y] \
  [microns [expr {abs($root_site_x - $place_x) + abs($row_y - $place_y)}]]]
$root_inst setPlacementStatus FIRM
foreach iterm $register_loads {
  $iterm disconnect
  $iterm connect $root_net
}

# Find the tile columns and the spine's centre line from the tiles' clock pins
# Each column's node stands on the centre line in the channel between the column's two banks, which keeps the
# trunk out of the banks and their halos, and lies the same distance from the column's pins in every column.
set columns {}
set pin_ys {}
foreach iterm $tile_clocks {
  lassign [pin_place $iterm] x y
  dict lappend columns [format %.3f $x] $iterm
  lappend pin_ys $y
}
set spine_y [expr {([tcl::mathfunc::min {*}$pin_ys] + [tcl::mathfunc::max {*}$pin_ys]) / 2}]
set banks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ne $bank_master} continue
  set box [$inst getBBox]
  lappend banks [list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [$box xMin]] [microns [$box xMax]]]
}
set node_xs {}
foreach pin_x [lsort -real [dict keys $columns]] {
  set pair [lrange [lsort -real -index 0 [lmap bank $banks {list [expr {abs([lindex $bank 0] - $pin_x)}] {*}$bank}]] 0 1]
  set pair [lsort -real -index 1 $pair]
  set channel_x [expr {([lindex $pair 0 3] + [lindex $pair 1 2]) / 2}]
  dict set column_node $channel_x [dict get $columns $pin_x]
  lappend node_xs $channel_x
}
set centre_x [expr {[tcl::mathop::+ {*}$node_xs] / [llength $node_xs]}]

# Move a point on the centre line out of the macros and their halos, to the nearest free x
set blocked {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set box [$inst getBBox]
  if {[microns [$box yMin]] - $macro_halo > $spine_y || [microns [$box yMax]] + $macro_halo < $spine_y} continue
  lappend blocked [list [expr {[microns [$box xMin]] - $macro_halo - 1.0}] [expr {[microns [$box xMax]] + $macro_halo + 1.0}]]
}

proc free_x {x} {
  foreach span $::blocked {
    lassign $span left right
    if {$x > $left && $x < $right} {
      return [expr {$x - $left < $right - $x ? $left : $right}]
    }
  }
  return $x
}

# Build the tile trunk
# Repeaters at most trunk_span apart lead from the root to the centre of the columns, and the H tree below it
# reaches every tile pin through the same number of buffers and the same length of wire.
lassign $root_place root_x root_y
set distance [expr {abs($centre_x - $root_x) + abs($spine_y - $root_y)}]
set repeaters [expr {int(ceil($distance / $trunk_span)) - 1}]
set net $root_net
set trunk_input ""
for {set step 1} {$step <= $repeaters} {incr step} {
  set share [expr {double($step) / ($repeaters + 1)}]
  set net [clock_buffer clock_feed$step $trunk_buffer [free_x [expr {$root_x + $share * ($centre_x - $root_x)}]] \
    $spine_y $net]
  if {$trunk_input eq ""} { set trunk_input [[$block findInst clock_feed$step] findITerm A] }
}
set centre_net [clock_buffer clock_centre $trunk_buffer $centre_x $spine_y $net]
if {$trunk_input eq ""} { set trunk_input [[$block findInst clock_centre] findITerm A] }
set half [expr {[llength $node_xs] / 2}]
foreach side {west east} group [list [lrange $node_xs 0 [expr {$half - 1}]] [lrange $node_xs $half end]] {
  set side_x [expr {[tcl::mathop::+ {*}$group] / [llength $group]}]
  set side_net [clock_buffer clock_$side $trunk_buffer $side_x $spine_y $centre_net]
  foreach node_x $group {
    set column [lsearch $node_xs $node_x]
    set column_net [clock_buffer clock_column$column $trunk_buffer $node_x $spine_y $side_net]
    foreach iterm [dict get $column_node $node_x] {
      $iterm connect $column_net
    }
  }
}

# Give the feature macros taps of their own at the east end
# No net of the register tree near them arrives early enough for their aim. A chain of trunk buffers starts
# beside the trunk's centre, leads at most trunk_span a step to the middle of the feature macros' clock pins, and
# ends in one tap for the south pair and one for the north pair, so that no long wire lies between a tap and
# its SRAMs' buffers.
set feature_pins {}
foreach iterm $sram_clocks {
  if {[[[$iterm getInst] getMaster] getName] eq $feature_master} { lappend feature_pins [pin_place $iterm] }
}
set feature_x [expr {[tcl::mathop::+ {*}[lmap pin $feature_pins {lindex $pin 0}]] / [llength $feature_pins]}]
set net [clock_buffer clock_feature_start $trunk_buffer $centre_x $spine_y \
  [[[$block findInst clock_centre] findITerm A] getNet]]
set distance [expr {abs($feature_x - $centre_x)}]
set steps [expr {int(ceil($distance / $trunk_span))}]
for {set step 1} {$step <= $steps} {incr step} {
  set x [expr {$centre_x + double($step) / $steps * ($feature_x - $centre_x)}]
  set net [clock_buffer clock_feature$step $trunk_buffer [free_x $x] $spine_y $net]
}
set feature_nets {}
foreach side {south north} {
  set pins [lmap pin $feature_pins {expr {($side eq "south") == ([lindex $pin 1] < $spine_y) ? $pin : [continue]}}]
  set x [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 0}]] / [llength $pins]}]
  set y [expr {[tcl::mathop::+ {*}[lmap pin $pins {lindex $pin 1}]] / [llength $pins]}]
  lappend feature_nets [clock_buffer clock_feature_$side $trunk_buffer $x $y $net]
}
global_connect
puts [format "tile trunk: %d repeaters to the centre at %.1f %.1f, column nodes at %s" $repeaters $centre_x \
  $spine_y [lmap x $node_xs {format %.1f $x}]]

# Read the insertion delay of the tiles' slow view at its clock pin
# The midpoint of the minimum and maximum clock tree path, rising, is taken at the pin's slew.
set file [open [lindex $::env(BLOCK_LIBS) 0]]
set view [read $file]
close $file
set pin_start [string first "pin(\"$tile_clock_pin\")" $view]
foreach kind {min max} {
  set at [string first "timing_type : ${kind}_clock_tree_path" $view $pin_start]
  if {$at < 0 || ![regexp -start $at {cell_rise\((\w+)\)\s*\{\s*values\("([^"]*)"\)} $view -> template values]} {
    error "no ${kind}_clock_tree_path on $tile_clock_pin in the tile's view"
  }
  set at [string first "lu_table_template($template)" $view]
  if {$at < 0 || ![regexp -start $at {index_1\("([^"]*)"\)} $view -> slews]} { error "no template $template in the tile's view" }
  set insertion($kind) [list [split $slews ,] [split $values ,]]
}
unset view

proc view_insertion {slew} {
  set sum 0.0
  foreach kind {min max} {
    lassign $::insertion($kind) slews values
    set last [expr {[llength $slews] - 2}]
    set k 0
    while {$k < $last && $slew > [lindex $slews $k+1]} { incr k }
    set x0 [lindex $slews $k]
    set x1 [lindex $slews $k+1]
    set y0 [lindex $values $k]
    set y1 [lindex $values $k+1]
    set sum [expr {$sum + $y0 + ($y1 - $y0) * ($slew - $x0) / ($x1 - $x0)}]
  }
  expr {$sum / 2}
}

# Mean arrival at the tiles' registers and at a sample of the top's registers, at SS
proc tile_register_mean {} {
  set sum 0.0
  foreach iterm $::tile_clocks {
    set pin [get_pins [[$iterm getInst] getName]/$::tile_clock_pin]
    set slew [get_property $pin slew_max_rise]
    set sum [expr {$sum + [rise_arrival $pin] + [view_insertion $slew]}]
  }
  expr {$sum / [llength $::tile_clocks]}
}

set sample {}
set index 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isSequential] || [$master isBlock] || [string match ICG* [$master getName]]} continue
  if {[incr index] % 7 == 0} { lappend sample [get_pins [$inst getName]/CLK] }
}

proc top_register_mean {{corner SS}} {
  set sum 0.0
  foreach pin $::sample {
    set sum [expr {$sum + [rise_arrival $pin $corner]}]
  }
  expr {$sum / [llength $::sample]}
}

# Delay the early side until the top's registers lead the tiles' by register_clock_lead once routed
# A delay cell goes ahead of the register tree while the top's registers are early, and ahead of the trunk
# while they are late, until less than half a cell's delay is left.
set step_delay 15.0
set delays 0
while {1} {
  estimate_parasitics -placement
  set tiles [tile_register_mean]
  set registers [top_register_mean]
  set gap [expr {$tiles - $register_clock_lead - $registers}]
  puts [format "registers of the tiles at %.1f ps and of the top at %.1f ps at SS, %.1f ps to go" $tiles $registers $gap]
  if {abs($gap) < $step_delay / 2} break
  if {$delays >= 12} { error "the delay stage does not converge" }
  if {$gap > 0} {
    delay_pins clock_delay$delays $register_loads
  } else {
    delay_pins clock_delay$delays [list $trunk_input]
  }
  incr delays
  estimate_parasitics -placement
  set moved [expr {$gap > 0 ? [top_register_mean] - $registers : [tile_register_mean] - $tiles}]
  set step_delay [expr {max(5.0, $moved)}]
}
puts "$delays delay cells between the root and the later side"

# Find the nets of the trunk and the register tree that no clock gate lies behind, with their drivers' arrival
set target [top_register_mean]
set target_fast [top_register_mean FF]
set tree_nets {}
set pending [list [[lindex $register_loads 0] getNet] {*}$feature_nets]
set visited {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set places {}
  foreach iterm [loads_of $net] {
    lappend places {*}[pin_place $iterm]
    set inst [$iterm getInst]
    if {[regexp {^BUF} [[$inst getMaster] getName]]} {
      lappend pending [output_net $inst]
    }
  }
  set driver [driver_of $net]
  set output [lindex [lmap iterm [$driver getITerms] {expr {[$iterm isOutputSignal] ? $iterm : [continue]}}] 0]
  set arrival [rise_arrival [get_pins [$driver getName]/[[$output getMTerm] getName]]]
  if {$arrival ne ""} { lappend tree_nets [list $net $arrival $places] }
}
puts [format "%d ungated nets of the tree, registers at %.1f ps on average at SS" [llength $tree_nets] $target]

# Feed an SRAM clock pin from a net through a buffer, and delay cells while it is early
# The aim at FF is the same lead scaled by the registers' mean arrival. Wires take the same time at both corners
# and cells do not, so a tap's error is the mean of the two corners' errors.
proc sram_tap {iterm pin name x y net} {
  set output [clock_buffer $name $::sram_clock_buffer $x $y $net]
  set cells [list [$::block findInst $name]]
  $iterm connect $output
  while {1} {
    estimate_parasitics -placement
    set slow [expr {[rise_arrival $pin] - $::sram_target}]
    set fast [expr {[rise_arrival $pin FF] - $::sram_target_fast}]
    set error [expr {($slow + $fast) / 2}]
    if {$error > -8 || [llength $cells] > $::sram_delay_cells} { return [list $error $cells $slow $fast] }
    set input [[lindex $cells end] findITerm A]
    $input disconnect
    $input connect [clock_buffer ${name}_delay[llength $cells] $::delay_buffer $x $y $net]
    lappend cells [$::block findInst ${name}_delay[llength $cells]]
  }
}

proc remove_tap {iterm cells} {
  $iterm disconnect
  foreach cell $cells {
    set net [output_net $cell]
    odb::dbInst_destroy $cell
    odb::dbNet_destroy $net
  }
}

# Hang each SRAM clock pin on the register tree through a buffer of its own
# The buffer is fed from a near net of the ungated tree whose arrival, with the buffer and its wire, clocks the
# SRAM sram_clock_advance before the registers' mean, so that the SRAM inputs, which need about 50 ps of hold,
# get most of it from the offset. The buffer stands at the net and drives the wire to the SRAM, which keeps that
# wire off the tree's upper nets. The nets are tried nearest first, each timed, until one lands within 10 ps.
set sram_target [expr {$target - $sram_clock_advance}]
set sram_target_fast [expr {$target_fast - $sram_clock_advance * $target_fast / $target}]
set buffers 0
foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  set pin [get_pins [$inst getName]/$sram_clock_pin]
  lassign [pin_place $iterm] pin_x pin_y
  set candidates {}
  foreach entry $tree_nets {
    lassign $entry net arrival places
    set nearest ""
    foreach {x y} $places {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$nearest eq "" || $distance < [lindex $nearest 0]} { set nearest [list $distance $x $y] }
    }
    if {$nearest eq ""} {
      lassign [inst_place [driver_of $net]] x y
      set nearest [list [expr {abs($x - $pin_x) + abs($y - $pin_y)}] $x $y]
    }
    set expected [expr {$arrival + $sram_buffer_delay + $sram_wire_delay * [lindex $nearest 0]}]
    if {$expected > $sram_target + 10 || $expected < $sram_target - 150} continue
    lappend candidates [list {*}$nearest $net $arrival]
  }
  if {[llength $candidates] == 0} { error "no net of the tree suits [$inst getName] $sram_clock_pin" }

  # Try the nearest nets, each with as many delay cells as bring the SRAM to its aim
  set tries {}
  set kept ""
  foreach candidate [lrange [lsort -real -index 0 $candidates] 0 5] {
    lassign $candidate distance x y net arrival
    lassign [sram_tap $iterm $pin sram_clock_buffer$buffers $x $y $net] error cells slow fast
    if {abs($error) <= 12} {
      set kept [list $error $net $distance [llength $cells] $slow $fast]
      break
    }
    lappend tries [list $error $candidate]
    remove_tap $iterm $cells
  }
  if {$kept eq ""} {
    lassign [lindex [lsort -real -index 0 [lmap entry $tries {list [expr {abs([lindex $entry 0])}] [lindex $entry 1]}]] 0] \
      gap candidate
    lassign $candidate distance x y net arrival
    lassign [sram_tap $iterm $pin sram_clock_buffer$buffers $x $y $net] error cells slow fast
    set kept [list $error $net $distance [llength $cells] $slow $fast]
  }
  incr buffers
  lassign $kept error net distance count slow fast
  puts [format "%s %s on %s, %.1f um away, %d cells, %+.1f ps from the aim at SS and %+.1f at FF" \
    [$inst getName] $sram_clock_pin [$net getName] $distance $count $slow $fast]
}
global_connect
set planned {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {[string match clock_* $name] && ![string match clock_delay* $name]} { dict set planned $name [inst_place $inst] }
}
detailed_placement

# Check that legalizing moved no trunk buffer far from its planned place
dict for {name place} $planned {
  lassign $place x0 y0
  lassign [inst_place [$block findInst $name]] x1 y1
  set moved [expr {abs($x1 - $x0) + abs($y1 - $y0)}]
  if {$moved > $trunk_displacement} { error [format "legalizing moved %s by %.1f um" $name $moved] }
}
$root_inst setPlacementStatus PLACED

# Re-order the top's share of each chain by clock branch
# Stitching by place let consecutive flops hop between leaves and gated branches of the tree, where the derates
# on the uncommon clock paths took hold cells. Each chain keeps its flops, its tiles' segment and its tail.
# Its share is walked leaf by leaf, nearest first, and a leaf behind another clock gate counts as farther.
set repeater_cells {^(BUF|INV|CKINV)}

proc reaches {net target} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    if {$net eq $target} { return 1 }
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[regexp $::repeater_cells [[$inst getMaster] getName]]} { lappend pending [output_net $inst] }
    }
  }
  return 0
}

proc gate_of {net} {
  while {1} {
    set driver [driver_of $net]
    if {$driver eq "" || ![regexp {^BUF} [[$driver getMaster] getName]]} { return $driver }
    set net [[$driver findITerm A] getNet]
  }
}

proc scan_load {net} {
  set pending [list $net]
  while {[llength $pending] > 0} {
    set pending [lassign $pending net]
    foreach iterm [loads_of $net] {
      set inst [$iterm getInst]
      if {[[$iterm getMTerm] getName] eq "SI"} { return $iterm }
      if {[regexp $::repeater_cells [[$inst getMaster] getName]]} { lappend pending [output_net $inst] }
    }
  }
  return ""
}

# Follow a chain from a tile's scan output to the end of the top's flops
proc chain_flops {start} {
  set flops {}
  set net [$start getNet]
  while {[set si [scan_load $net]] ne ""} {
    lappend flops [$si getInst]
    set net [[[$si getInst] findITerm QN] getNet]
  }
  return $flops
}

set gate_penalty 100.0
set hops_before 0
set hops_after 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {(\d+)$} [$inst getName] -> index]} {
    set tile($index) $inst
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$chain / ($tile_chains / 2)}]
  set k [expr {$chain % ($tile_chains / 2)}]
  set start [$tile($index) findITerm "scan_out\[[expr {2 * $k + 1}]\]"]
  set flops [chain_flops $start]
  set port_net [[$block findBTerm "scan_out\[$chain\]"] getNet]
  set end_net [[[lindex $flops end] findITerm QN] getNet]
  if {[driver_of $port_net] ne [lindex $flops end] && ![reaches $end_net $port_net]} {
    error "chain $chain does not reach scan_out\[$chain\] from its last flop of the top"
  }
  set length($chain) [llength $flops]
  set share [lrange $flops 0 end-$chain_tail_flops]
  set tail_head [lindex $flops end-[expr {$chain_tail_flops - 1}]]

  # Group the share by leaf net and gate
  set leaves {}
  foreach inst $share {
    set leaf [[$inst findITerm CLK] getNet]
    dict lappend leaves [$leaf getName] $inst
    set gate([$leaf getName]) [gate_of $leaf]
  }
  set previous ""
  foreach inst $share {
    set leaf [[[$inst findITerm CLK] getNet] getName]
    if {$previous ne "" && $leaf ne $previous} { incr hops_before }
    set previous $leaf
  }

  # Walk the leaves nearest first, and the flops of each leaf nearest first
  set point [pin_place $start]
  set current_gate ""
  set order {}
  while {[dict size $leaves] > 0} {
    set best ""
    dict for {leaf members} $leaves {
      foreach inst $members {
        lassign [inst_place $inst] x y
        set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$gate($leaf) ne $current_gate} { set cost [expr {$cost + $gate_penalty}] }
        if {$best eq "" || $cost < [lindex $best 0]} { set best [list $cost $leaf] }
      }
    }
    set leaf [lindex $best 1]
    set members [dict get $leaves $leaf]
    dict unset leaves $leaf
    set current_gate $gate($leaf)
    while {[llength $members] > 0} {
      set nearest 0
      set nearest_cost ""
      for {set m 0} {$m < [llength $members]} {incr m} {
        lassign [inst_place [lindex $members $m]] x y
        set cost [expr {abs($x - [lindex $point 0]) + abs($y - [lindex $point 1])}]
        if {$nearest_cost eq "" || $cost < $nearest_cost} { set nearest $m; set nearest_cost $cost }
      }
      set inst [lindex $members $nearest]
      set members [lreplace $members $nearest $nearest]
      lappend order $inst
      set point [inst_place $inst]
    }
    if {[llength $order] < [llength $share]} { incr hops_after }
  }

  # Join the share in its new order, then the tail
  set head [$start getNet]
  foreach inst [concat $order [list $tail_head]] {
    set si [$inst findITerm SI]
    $si disconnect
    $si connect $head
    set head [[$inst findITerm QN] getNet]
  }
}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$chain / ($tile_chains / 2)}]
  set k [expr {$chain % ($tile_chains / 2)}]
  set flops [chain_flops [$tile($index) findITerm "scan_out\[[expr {2 * $k + 1}]\]"]]
  if {[llength $flops] != $length($chain)} {
    error "chain $chain holds [llength $flops] flops of the top after the re-order, [set length($chain)] before"
  }
}
puts "scan hops between leaves in the top's shares: $hops_before before and $hops_after after the re-order"

# Remove repeaters that the re-order left driving nothing
set removed 1
while {$removed} {
  set removed 0
  foreach inst [$block getInsts] {
    if {![regexp $repeater_cells [[$inst getMaster] getName]]} continue
    set net [output_net $inst]
    if {$net ne "" && $net ne "NULL" && [llength [loads_of $net]] == 0 && [llength [$net getBTerms]] == 0} {
      odb::dbInst_destroy $inst
      odb::dbNet_destroy $net
      set removed 1
    }
  }
}

# Report the arrivals of the tree's parts at both corners
estimate_parasitics -placement
foreach corner $corners {
  set pins {}
  foreach iterm $tile_clocks {
    lappend pins [format %.1f [rise_arrival [get_pins [[$iterm getInst] getName]/$tile_clock_pin] $corner]]
  }
  puts "$corner tile pins at $pins ps"
  set pins {}
  foreach iterm $sram_clocks {
    lappend pins [format %.1f [rise_arrival [get_pins [[$iterm getInst] getName]/$sram_clock_pin] $corner]]
  }
  puts "$corner SRAM clock pins at $pins ps"
}

# Read the budgets again against the built tree
set clock_tree_built 1
read_sdc $::env(SDC)

# Repair slew, setup, then hold at both corners
# The flow SDC leaves scan_en free, so the shift paths behind the clock gates get hold repair too. The HB
# delay cells are kept for hold repair alone, because slew and setup repair would also take them as
# buffers on long wires, where each costs 25 to 60 ps at SS.
estimate_parasitics -placement
set_dont_use [get_lib_cells */HB*]
repair_design
repair_timing -setup -setup_margin $setup_margin
unset_dont_use [get_lib_cells */HB*]
repair_timing -hold -hold_margin $hold_margin
detailed_placement
check_placement

report_corners -placement
save_stage
