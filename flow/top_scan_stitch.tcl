# Top scan chains by location

source flow/open.tcl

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
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set count [llength $flops]
puts "stitching $count scan flops of the top into $chains chains"

# Order the chains by their tiles' columns, west to east
# Top chain c runs through chains 2k and 2k+1 of tile c/4 (k = c mod 4) in the RTL. The top's share of
# chain c follows the tile's scan_out[2k+1], and the shares are handed out west to east in that order.
set order {}
for {set chain 0} {$chain < $chains} {incr chain} {
  set index [expr {$chain / ($tile_chains / 2)}]
  lappend order [list $chain [expr {$index % $tile_columns}] $index]
}
set order [lsort -integer -index 1 $order]

# Share out the flops in equal vertical stripes, west to east
set flops [lsort -real -index 1 $flops]
set band_height 2.16
set stripe_index 0
foreach entry $order {
  lassign $entry chain column index
  set first [expr {$stripe_index * $count / $chains}]
  set last [expr {($stripe_index + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]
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

  # Insert the share between the tile's scan_out[2k+1] and whatever it drove
  set k [expr {$chain % ($tile_chains / 2)}]
  set tile_pin [$tile($index) findITerm "scan_out\[[expr {2 * $k + 1}]\]"]
  set source [$tile_pin getNet]
  set sinks {}
  foreach iterm [$source getITerms] {
    if {$iterm ne $tile_pin} { lappend sinks $iterm }
  }
  set ports [$source getBTerms]
  if {[llength $sinks] + [llength $ports] == 0} { error "[$tile($index) getName] scan_out\[[expr {2 * $k + 1}]\] drives nothing" }
  set head $source
  foreach flop $path {
    set inst [lindex $flop 0]
    set si [$inst findITerm SI]
    if {[$si getNet] ne "NULL"} { $si disconnect }
    $si connect $head
    set qn [$inst findITerm QN]
    if {[$qn getNet] eq "NULL"} { $qn connect [odb::dbNet_create $block "[$inst getName]_scan"] }
    set head [$qn getNet]
  }
  foreach iterm $sinks {
    $iterm disconnect
    $iterm connect $head
  }
  foreach port $ports {
    $port disconnect
    $port connect $head
  }
  puts [format "chain %d: tile %d chains %d and %d, then %d flops of the top" $chain $index [expr {2 * $k}] [expr {2 * $k + 1}] [llength $path]]
}

report_stage
save_stage
