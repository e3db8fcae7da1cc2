# Scan chains by location

source flow/open.tcl

# Scan flops with their places
set flops {}
foreach inst [$block getInsts] {
  if {[$inst findITerm SI] eq "NULL" || ![string match SDF* [[$inst getMaster] getName]]} continue
  lassign [$inst getLocation] x y
  lappend flops [list $inst [expr {$x / double($dbu)}] [expr {$y / double($dbu)}]]
}
set count [llength $flops]
puts "stitching $count scan flops into $chains chains"

# Equal shares in vertical stripes, west to east, one for each chain's ports
set flops [lsort -real -index 1 $flops]
set die [$block getDieArea]
set top [expr {[$die yMax] / double($dbu)}]
for {set chain 0} {$chain < $chains} {incr chain} {
  set first [expr {$chain * $count / $chains}]
  set last [expr {($chain + 1) * $count / $chains - 1}]
  set stripe [lrange $flops $first $last]

  # Order each stripe down its west half and back up its east half, so that both ends lie near the pins
  set middle [expr {([lindex $stripe 0 1] + [lindex $stripe end 1]) / 2}]
  set west {}
  set east {}
  foreach flop $stripe {
    if {[lindex $flop 1] < $middle} { lappend west $flop } else { lappend east $flop }
  }
  set order {}
  set band_height 2.16
  foreach {half direction} [list $west decreasing $east increasing] {
    set bands {}
    foreach flop $half {
      dict lappend bands [expr {int(($top - [lindex $flop 2]) / $band_height)}] $flop
    }
    set keys [lsort -integer [dict keys $bands]]
    if {$direction eq "increasing"} { set keys [lreverse $keys] }
    set turn 0
    foreach key $keys {
      set row [lsort -real -index 1 [dict get $bands $key]]
      if {$turn % 2} { set row [lreverse $row] }
      lappend order {*}$row
      incr turn
    }
  }

  # Scan input to the first flop, each output to the next, the last to the scan output
  set source [$block findNet "scan_in\[$chain\]"]
  foreach flop $order {
    set inst [lindex $flop 0]
    [$inst findITerm SI] connect $source
    set source [[$inst findITerm QN] getNet]
  }
  set port [$block findBTerm "scan_out\[$chain\]"]
  set tied [$port getNet]
  $port connect $source

  # Remove the tie cell and port buffer that held the scan output low in the RTL
  # They would stay on a net with the port's name, which a netlist written from the DEF joins to the port.
  set nets [list $tied]
  while {[llength $nets]} {
    set net [lindex $nets 0]
    set nets [lrange $nets 1 end]
    set iterms [$net getITerms]
    if {[llength [$net getBTerms]] || [llength $iterms] != 1 || ![[lindex $iterms 0] isOutputSignal]} continue
    set driver [[lindex $iterms 0] getInst]
    if {![regexp {^(TIE|BUF)} [[$driver getMaster] getName]]} continue
    foreach input [$driver getITerms] {
      if {[$input isInputSignal] && [$input getNet] ne "NULL"} { lappend nets [$input getNet] }
    }
    odb::dbInst_destroy $driver
    odb::dbNet_destroy $net
  }
  puts [format "chain %d: %d flops" $chain [llength $order]]
}

report_stage
save_stage
