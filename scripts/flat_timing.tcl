# Flat timing of the block

source flow/asap7.tcl
set out $::env(OUT)
file mkdir $out

# Read the views of the cells and macros
read_lef $tech_lef
foreach lef [concat $cell_lefs $macro_lefs] {
  read_lef $lef
}

# Level step: netlist, parasitics and clock tree state of one database
if {$::env(STEP) eq "level"} {
  foreach lib [concat $cell_libs(SS) $macro_libs] {
    read_liberty $lib
  }
  read_db $::env(LEVEL_DB)
  set block [ord::get_db_block]

  # Rename each net that bears a port's name without being the port's net
  # The netlist writer renames such a net but the SPEF keeps its name, which the timer then reads as the
  # port's net. The new name is the one that the writer would give.
  foreach net [$block getNets] {
    set bterm [$block findBTerm [$net getName]]
    if {$bterm ne "NULL" && [$bterm getNet] ne $net} {
      set name net_[regsub -all {[^A-Za-z0-9_]} [$net getName] _]
      puts "net [$net getName] renamed $name"
      $net rename $name
    }
  }

  # Write the netlist unless a final one is given
  if {$::env(NETLIST) ne ""} {
    write_verilog $::env(NETLIST)
  }

  # Extract a routed level as sign-off does, or estimate a placed one
  # The rules file has no via resistance, so the cuts take setRC.tcl's values, given there in kilohms.
  set routed 0
  foreach net [$block getNets] {
    if {![$net isSpecial] && [$net getWire] ne "NULL"} {
      incr routed
    }
  }
  if {$::env(SPEF) ne ""} {
    if {$routed > 0} {
      set file [open $rc_file]
      foreach {match via kilohms} [regexp -all -inline {set_layer_rc -via (\S+) -resistance (\S+)} [read $file]] {
        [[ord::get_db_tech] findLayer $via] setResistance [expr {$kilohms * 1000.0}]
      }
      close $file
      define_process_corner -ext_model_index 0 X
      extract_parasitics -ext_model_file $platform_dir/rcx_patterns.rules
      write_spef $::env(SPEF)
      set parasitics extracted
    } else {
      source $rc_file
      estimate_parasitics -placement -spef_file $::env(SPEF)
      set parasitics estimated
    }
  } else {
    set parasitics given
  }

  # Judge the clock tree by the loads on the clock port's own net
  set clock_loads [llength [[[$block findBTerm clk] getNet] getITerms]]
  set file [open $::env(INFO) w]
  puts $file "routed_nets $routed"
  puts $file "parasitics $parasitics"
  puts $file "clock_port_loads $clock_loads"
  close $file
  puts "[$block getName]: $routed routed nets, parasitics $parasitics, $clock_loads loads on the clock port's net"
  exit
}

# Liberty of the corner
# The kit's clock gates give GCLK a fall arc with a condition on ENA and SE. Where SE is held at 1 the
# condition is always true, and the timer then drops the gate's plain rise arc, so no rising edge reaches
# the registers behind it. The sequential views are read from copies without that condition, as sign-off does.
set corner $::env(CORNER)
set liberty_copies [file dirname $out]/liberty
file mkdir $liberty_copies
foreach lib [concat $cell_libs($corner) $macro_libs] {
  if {[string match *_SEQ_* [file tail $lib]]} {
    set copy $liberty_copies/[file tail $lib]
    if {![file exists $copy]} {
      set file [open $lib]
      set text [read $file]
      close $file
      set dropped [regsub -all {(timing_type : combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
      set file [open $copy.new w]
      puts -nonewline $file $text
      close $file
      file rename -force $copy.new $copy
      puts "[file tail $lib]: $dropped clock gate conditions dropped"
    }
    set lib $copy
  }
  read_liberty $lib
}

# Link the tile alone, for its own skew before the top has a tree
read_verilog $::env(TILE_NETLIST)
set tiles {}
if {$::env(STEP) eq "tile"} {
  link_design fpi_tile
  read_spef $::env(TILE_SPEF)
} else {

  # Link the top with every tile as its own netlist
  read_verilog $::env(TOP_NETLIST)
  link_design -hier fpi_top
  foreach cell [get_cells *] {
    if {[get_property $cell is_hierarchical]} {
      lappend tiles [get_full_name $cell]
    }
  }
  set tiles [lsort -dictionary $tiles]
  puts "tile instances: $tiles"
  if {[llength $tiles] != 8} {
    error "the top holds [llength $tiles] tile instances, not 8"
  }

  # Read the parasitics, the tile's once for each instance
  read_spef $::env(TOP_SPEF)
  foreach tile $tiles {
    read_spef -path $tile $::env(TILE_SPEF)
  }
}

# Constraints of the mode
# The port budgets count from the mean register clock arrival once the tree is marked as built.
set propagated [expr {$::env(CLOCKS) eq "propagated"}]
set clock_tree_built $propagated
read_sdc $::env(SDC)
if {$propagated} {
  set_propagated_clock [all_clocks]
}

# Restate the sign-off derates and uncertainties, which a flow SDC need not carry
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
set_timing_derate -early 0.90 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells {*/fakeram7_64x256 */fakeram7_256x256}]
set_clock_uncertainty -setup 30 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]

# Figures go to one file, a name and a value a line
set figures [open $out/figures.txt w]
proc figure {name value} {
  puts $::figures "$name $value"
  puts [format "  %-28s %s" $name $value]
}
# Tcl reads INF as a number, which the timer gives for an untimed pin
proc timed {value} {
  expr {[string is double -strict $value] && abs($value) < 1e20}
}
proc slack_of {ends} {
  if {![llength $ends]} { return none }
  format %.1f [get_property [lindex $ends 0] slack]
}
proc ends_of {name ends} {
  if {![llength $ends]} return
  figure ${name}_from [get_full_name [get_property [lindex $ends 0] startpoint]]
  figure ${name}_to [get_full_name [get_property [lindex $ends 0] endpoint]]
}

# Clock arrival at every register, midway between early and late, grouped by tile
# Macros and clock gates are no sinks of the tree and are left out.
proc clock_arrivals {} {
  set arrivals {}
  foreach pin [all_registers -edge_triggered -clock_pins] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {[string match {fakeram*} $master] || [string match {ICG*} $master]} continue
    set late [get_property $pin arrival_max_rise]
    set early [get_property $pin arrival_min_rise]
    if {![timed $late] || ![timed $early]} continue
    set name [get_full_name $pin]
    set group top
    regexp {^(u_tile\d+)/} $name -> group
    dict lappend arrivals $group [list [expr {($early + $late) / 2}] $name]
    dict lappend arrivals block [list [expr {($early + $late) / 2}] $name]
  }
  return $arrivals
}

# Skew of each group, with its five latest and five earliest registers
proc report_skew {arrivals groups} {
  set file [open $::out/skew.txt w]
  foreach group $groups {
    set sorted [lsort -real -index 0 [dict get $arrivals $group]]
    lassign [lindex $sorted 0] earliest earliest_pin
    lassign [lindex $sorted end] latest latest_pin
    figure skew_$group [format %.1f [expr {$latest - $earliest}]]
    figure skew_latest_$group $latest_pin
    figure skew_earliest_$group $earliest_pin
    puts $file [format "%s: skew %.1f ps over %d registers" $group [expr {$latest - $earliest}] [llength $sorted]]
    foreach entry [lrange $sorted end-4 end] {
      puts $file [format "  late  %8.1f  %s" {*}$entry]
    }
    foreach entry [lrange $sorted 0 4] {
      puts $file [format "  early %8.1f  %s" {*}$entry]
    }
  }
  close $file
  report_clock_skew -setup -digits 1 > $::out/clock_skew_pairs.txt
  report_clock_skew -hold -digits 1 >> $::out/clock_skew_pairs.txt
}

# Clocks of the session
figure clocks $::env(CLOCKS)

# Count drivers without parasitics
# Unused outputs and unread ports are among them, so the count is for comparison between runs.
with_output_to_variable text { report_parasitic_annotation -report_unannotated }
set file [open $out/unannotated.txt w]
puts $file $text
close $file
set unannotated 0
regexp {Found (\d+) unannotated drivers} $text -> unannotated
figure unannotated_drivers $unannotated

# Skew of the tile alone
if {$::env(STEP) eq "tile"} {
  if {$propagated} {
    report_skew [dict create tile [dict get [clock_arrivals] block]] tile
  } else {
    figure skew none
  }
  close $figures
  exit
}

# Slack over the whole block
figure setup_wns [format %.1f [worst_slack -max]]
figure setup_tns [format %.1f [total_negative_slack -max]]
figure hold_wns [format %.1f [worst_slack -min]]
figure hold_tns [format %.1f [total_negative_slack -min]]
report_checks -path_delay max -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/setup.rpt
report_checks -path_delay min -group_path_count 5 -fields {slew capacitance fanout} -digits 1 > $out/hold.rpt

# Count unconstrained endpoints
with_output_to_variable text { check_setup -verbose -unconstrained_endpoints }
set file [open $out/unconstrained.txt w]
puts $file $text
close $file
set unconstrained 0
regexp {There (?:is|are) (\d+) unconstrained endpoint} $text -> unconstrained
figure unconstrained_endpoints $unconstrained

# Paths across the tile boundary
set boundary {}
foreach tile $tiles {
  foreach pin [get_pins $tile/*] {
    if {[get_property $pin name] ne "clk"} {
      lappend boundary $pin
    }
  }
}
foreach {side name} {max setup min hold} {
  set ends [find_timing_paths -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -sort_by_slack]
  figure boundary_${name}_wns [slack_of $ends]
  ends_of boundary_$name $ends
  report_checks -path_delay $side -through $boundary -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 \
    > $out/boundary_$name.rpt
  report_checks -path_delay $side -through $boundary -group_path_count 3 -fields {slew capacitance} -digits 1 \
    >> $out/boundary_$name.rpt
}

# Hold at every scan input
set scan_inputs [get_pins -hierarchical */SI]
set untimed {}
set violations 0
foreach pin $scan_inputs {
  set slack [get_property $pin slack_min]
  if {![timed $slack]} {
    lappend untimed [get_full_name $pin]
  } elseif {$slack < 0} {
    incr violations
  }
}
figure scan_inputs [llength $scan_inputs]
figure scan_inputs_untimed [llength $untimed]
figure scan_hold_violations $violations
set ends [find_timing_paths -path_delay min -to $scan_inputs -group_path_count 1 -endpoint_path_count 1]
figure scan_hold_wns [slack_of $ends]
ends_of scan_hold $ends
set file [open $out/scan_untimed.txt w]
puts $file [join $untimed \n]
close $file
report_checks -path_delay min -to $scan_inputs -group_path_count 20 -endpoint_path_count 1 -format end -digits 1 > $out/scan_hold.rpt

# Scan hops that leave or enter a tile
set hops {}
foreach tile $tiles {
  lappend hops {*}[get_pins $tile/scan_in*] {*}[get_pins $tile/scan_out*]
}
set ends [find_timing_paths -path_delay min -through $hops -to $scan_inputs -group_path_count 1000 -endpoint_path_count 1 -sort_by_slack]
figure scan_boundary_hops [llength $ends]
figure scan_boundary_hold_wns [slack_of $ends]
ends_of scan_boundary_hold $ends
report_checks -path_delay min -through $hops -to $scan_inputs -group_path_count 3 -fields {slew capacitance} -digits 1 \
  > $out/scan_boundary_hold.rpt

# Skew of each tile, the top and the block
if {$propagated} {
  report_skew [clock_arrivals] [concat $tiles top block]
} else {
  figure skew none
}
close $figures
