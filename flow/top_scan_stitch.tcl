# Top scan chains by location

source flow/open.tcl

proc microns {value} { expr {$value / double($::dbu)} }

# Collect the tiles by index and the top's own scan flops with their places
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] eq $tile_master && [regexp {(\d+)$} [$inst getName] -> index]} {
    set tile($index) $inst
  }
}
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [microns $x] [microns $y]]
}
set count [llength $flops]
puts "stitching $count scan flops of the top into $chains chains"
set scan_buffer_master [[ord::get_db] findMaster $tile_scan_buffer]

# Find the centre of a port's pin
proc port_place {name} {
  set box [[$::block findBTerm $name] getBBox]
  list [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
}

# Take the free flops nearest to a point, nearest first
proc take_nearest {point number} {
  lassign $point px py
  set ranked {}
  foreach flop $::flops {
    lassign $flop inst x y
    if {[info exists ::taken($inst)]} continue
    lappend ranked [list [expr {abs($x - $px) + abs($y - $py)}] $flop]
  }
  set chosen {}
  foreach entry [lrange [lsort -real -index 0 $ranked] 0 [expr {$number - 1}]] {
    set flop [lindex $entry 1]
    set ::taken([lindex $flop 0]) 1
    lappend chosen $flop
  }
  return $chosen
}

# Take each chain's tail flops beside its scan output
# The outputs sit on the east edge, far from most tiles, so a chain that ended at a flop in its tile's column
# would carry that wire between a register and the port. Each chain enters its tile straight from its scan
# input, as the RTL joins them, and that path is buffered and timed like any other input.
for {set chain 0} {$chain < $chains} {incr chain} {
  set tail($chain) [lreverse [take_nearest [port_place "scan_out\[$chain\]"] $chain_tail_flops]]
}
set free {}
foreach flop $flops {
  if {![info exists taken([lindex $flop 0])]} { lappend free $flop }
}
set count [llength $free]

# Order the chains by their tiles' columns, west to east
# Top chain c runs through chains 2k and 2k+1 of tile c/4 (k = c mod 4) in the RTL. The top's share of
# chain c follows the tile's scan_out[2k+1], and the shares are handed out west to east in that order.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$chain / ($tile_chains / 2)}]
  lappend order [list $chain [expr {$index % $tile_columns}] $index]
}
set order [lsort -integer -index 1 $order]

# Join a list of flops behind a net and return the net of the last one
proc chain_flops {head path} {
  foreach flop $path {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $head
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $::block "[$inst getName]_scan"] }
    set head [$qn getNet]
  }
  return $head
}

# Find the instance that drives a net
proc driver_of {net} {
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} { return [$iterm getInst] }
  }
  return ""
}

# Repeaters that repair put on a path, buffers or inverters in pairs
proc is_buffer {inst} { regexp {^(BUF|INV)} [[$inst getMaster] getName] }
proc check_polarity {repeaters what} {
  set inverters 0
  foreach inst $repeaters {
    if {[string match INV* [[$inst getMaster] getName]]} { incr inverters }
  }
  if {$inverters % 2} { error "$what passes an odd number of inverters" }
}

# Remove buffers and the signal nets that they leave empty
proc remove_buffers {buffers} {
  foreach inst $buffers {
    set nets {}
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "SIGNAL"} { lappend nets $net }
    }
    odb::dbInst_destroy $inst
    foreach net $nets {
      if {[llength [$net getITerms]] == 0 && [llength [$net getBTerms]] == 0} { odb::dbNet_destroy $net }
    }
  }
}

# Share out the remaining flops in equal vertical stripes, west to east
set free [lsort -real -index 1 $free]
set band_height 2.16
set stripe_index 0
foreach entry $order {
  lassign $entry chain column index
  set first [expr {$stripe_index * $count / $chains}]
  set last [expr {($stripe_index + 1) * $count / $chains - 1}]
  set stripe [lrange $free $first $last]
  incr stripe_index

  # Snake through the stripe in bands, starting from the tile's side of the spine
  set bands {}
  foreach flop $stripe {
    dict lappend bands [expr {int([lindex $flop 2] / $band_height)}] $flop
  }
  set keys [lsort -integer [dict keys $bands]]
  if {$index >= $tile_columns} { set keys [lreverse $keys] }
  set path {}
  set turn 0
  foreach key $keys {
    set row [lsort -real -index 1 [dict get $bands $key]]
    if {$turn % 2} { set row [lreverse $row] }
    lappend path {*}$row
    incr turn
  }

  # Drive the tile's scan_in[2k] from the scan input through one buffer beside the tile's pin
  # The input sits across the tile from the pin, where no cell can stand, and repair had put its buffers beyond
  # the tile's end, which tripled the wire. Both nets are kept from later repair.
  set k [expr {$chain % ($tile_chains / 2)}]
  set tile_input [$tile($index) findITerm "scan_in\[[expr {2 * $k}]\]"]
  set net [$tile_input getNet]
  set buffers {}
  while {[$net getName] ne "scan_in\[$chain\]"} {
    set driver [driver_of $net]
    if {$driver eq "" || ![is_buffer $driver] || [llength [$net getITerms]] != 2} {
      error "[$tile($index) getName] scan_in\[[expr {2 * $k}]\] is not driven from scan_in\[$chain\] through buffers"
    }
    lappend buffers $driver
    set net [[$driver findITerm A] getNet]
  }
  check_polarity $buffers "scan_in\[$chain\]"
  $tile_input disconnect
  remove_buffers $buffers
  set buffer [odb::dbInst_create $block $scan_buffer_master "scan_in_${chain}_buffer"]
  [$buffer findITerm A] connect $net
  set tile_net [odb::dbNet_create $block "scan_in_${chain}_tile"]
  [$buffer findITerm Y] connect $tile_net
  $tile_input connect $tile_net
  $net setDoNotTouch 1
  $tile_net setDoNotTouch 1

  # Stand it in the first row beyond the tile's halo, in line with the pin
  set tile_box [$tile($index) getBBox]
  set pin_box [$tile_input getBBox]
  set x [expr {([$pin_box xMin] + [$pin_box xMax]) / 2}]
  set halo [expr {round($macro_halo * $dbu)}]
  if {[$tile($index) getOrient] eq "R0"} {
    set y [expr {[$tile_box yMax] + $halo}]
  } else {
    set y [expr {[$tile_box yMin] - $halo - [$scan_buffer_master getHeight]}]
  }
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED

  # Put the share and the tail flops between the tile's scan_out[2k+1] and the scan output, without the buffers
  # of earlier repair
  set tile_pin [$tile($index) findITerm "scan_out\[[expr {2 * $k + 1}]\]"]
  set port [$block findBTerm "scan_out\[$chain\]"]
  set net [$tile_pin getNet]
  set buffers {}
  while {$net ne [$port getNet]} {
    set sinks {}
    foreach iterm [$net getITerms] {
      if {![$iterm isOutputSignal]} { lappend sinks $iterm }
    }
    set buffer [expr {[llength $sinks] == 1 ? [[lindex $sinks 0] getInst] : ""}]
    if {$buffer eq "" || ![is_buffer $buffer]} {
      error "[$tile($index) getName] scan_out\[[expr {2 * $k + 1}]\] does not reach scan_out\[$chain\] through buffers"
    }
    lappend buffers $buffer
    set net [[$buffer findITerm Y] getNet]
  }
  check_polarity $buffers "scan_out\[$chain\]"
  set port_net [$port getNet]
  remove_buffers $buffers
  $port disconnect
  if {$port_net ne [$tile_pin getNet]} { odb::dbNet_destroy $port_net }
  $port connect [chain_flops [$tile_pin getNet] [concat $path $tail($chain)]]
  puts [format "chain %d: tile %d chains %d and %d, then %d and %d flops of the top" $chain \
    $index [expr {2 * $k}] [expr {2 * $k + 1}] [llength $path] [llength $tail($chain)]]
}

# Join the new buffers to the supplies
global_connect

report_stage
save_stage
