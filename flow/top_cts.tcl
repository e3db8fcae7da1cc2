# Top clock tree

set clock_tree_built 0
source flow/open_corners.tcl

proc microns {value} { expr {$value / double($::dbu)} }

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

# Take the SRAMs' clock pins off the net while the tree is built
# The tree builder would put them on a tree of their own with the tiles, clocked well before the registers
# that talk to them, and every SRAM input would then need hold cells.
set clock_net [[$block findBTerm clk] getNet]
set sram_clocks {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getName] ni [list $bank_master $feature_master]} continue
  set iterm [$inst findITerm $sram_clock_pin]
  if {[$iterm getNet] ne $clock_net} { error "[$inst getName] $sram_clock_pin is not on [$clock_net getName]" }
  $iterm disconnect
  lappend sram_clocks $iterm
}
puts "[llength $sram_clocks] SRAM clock pins held off the tree"

# Build the tree with bounded skew
# The tiles' clock pins are balanced by the insertion delays of their timing views.
estimate_parasitics -placement
clock_tree_synthesis -max_skew $tree_skew -buf_list $tree_buffers
detailed_placement

# Find a cell's output net and a net's driver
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

# Find the nets of the tree that no clock gate lies behind, with their drivers' clock arrival at SS
# A net's arrival is the mean of the early and late arrival at its driver's output. The registers' mean is
# taken over the first 2,000 ungated registers that the walk meets, which keeps the stage short.
proc rise_arrival {pin} {
  with_output_to_variable text {report_arrival -scene SS -digits 3 $pin}
  if {![regexp {\(core_clk \^\) r (-?[0-9.]+):(-?[0-9.]+)} $text -> early late]} { return "" }
  expr {($early + $late) / 2}
}
set tree_nets {}
set register_arrivals {}
set pending [list $clock_net 0]
set visited {}
while {[llength $pending] > 0} {
  set pending [lassign $pending net inverted]
  if {[dict exists $visited [$net getName]]} continue
  dict set visited [$net getName] 1
  set places {}
  set driver ""
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [$inst getMaster]
    set box [$iterm getBBox]
    lappend places [microns [expr {([$box xMin] + [$box xMax]) / 2}]] [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
    if {[$iterm isOutputSignal]} {
      set driver $iterm
    } elseif {[regexp {^(BUF|INV)} [$master getName]]} {
      lappend pending [output_net $inst] [expr {[string match INV* [$master getName]] ? !$inverted : $inverted}]
    } elseif {[$master isSequential] && ![$master isBlock] && ![string match ICG* [$master getName]] && [llength $register_arrivals] < 2000} {
      lappend register_arrivals [rise_arrival [get_pins [$inst getName]/[[$iterm getMTerm] getName]]]
    }
  }
  if {!$inverted && $driver ne ""} {
    set arrival [rise_arrival [get_pins [[$driver getInst] getName]/[[$driver getMTerm] getName]]]
    if {$arrival ne ""} { lappend tree_nets [list $net $arrival $places] }
  }
}
set register_arrivals [lsearch -all -inline -not -exact $register_arrivals ""]
set target [expr {[tcl::mathop::+ {*}$register_arrivals] / [llength $register_arrivals]}]
puts [format "%d ungated nets of the tree, registers at %.1f ps on average at SS" [llength $tree_nets] $target]

# Hang each SRAM clock pin on the tree through a buffer of its own, placed at the pin
# The buffer is fed from the nearest net whose arrival, with the buffer's delay, clocks the SRAM a little
# before the registers' mean. An SRAM far from the ungated registers is then not clocked late through a long
# wire, and its inputs, which need about 50 ps of hold, get most of it from the clocks' offset.
set sram_target [expr {$target - $sram_clock_advance}]
foreach iterm $sram_clocks {
  set inst [$iterm getInst]
  set box [$iterm getBBox]
  set pin_x [microns [expr {([$box xMin] + [$box xMax]) / 2}]]
  set pin_y [microns [expr {([$box yMin] + [$box yMax]) / 2}]]
  set best ""
  foreach entry $tree_nets {
    lassign $entry net arrival places
    if {abs($arrival + $sram_buffer_delay - $sram_target) > 25} continue
    foreach {x y} $places {
      set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
      if {$best eq "" || $distance < [lindex $best 1]} { set best [list $net $distance $arrival] }
    }
  }
  if {$best eq ""} { error "no net of the tree suits [$inst getName] $sram_clock_pin" }
  lassign $best net distance arrival
  $iterm connect $net
  insert_buffer -buffer_cell $sram_clock_buffer -load_pins [get_pins [$inst getName]/$sram_clock_pin] \
    -buffer_name sram_clock_buffer -net_name sram_clock_net
  set buffer [driver_of [$iterm getNet]]
  $buffer setLocation [expr {round($pin_x * $dbu)}] [expr {round($pin_y * $dbu)}]
  $buffer setPlacementStatus PLACED
  puts [format "%s %s behind %s on %s (%.1f ps), %.1f um away" [$inst getName] $sram_clock_pin [$buffer getName] \
    [$net getName] $arrival $distance]
}
detailed_placement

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
