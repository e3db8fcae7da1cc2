# Scan flop swap

source flow/open.tcl

# Each plain flop becomes its scan twin under the same name, with its test enable on scan_en
# The twins have extra pins, so an instance is made anew rather than given another master.
set twins [dict create {*}$scan_twins]
set scan_enable [$block findNet scan_en]
set swapped 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![regexp {^([^_]+)(_.*)$} [$master getName] -> base suffix]} continue
  if {![dict exists $twins $base]} continue
  set twin [[ord::get_db] findMaster [dict get $twins $base]$suffix]
  set name [$inst getName]
  set nets {}
  foreach pin {D CLK QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set inst [odb::dbInst_create $block $twin $name]
  dict for {pin net} $nets {
    [$inst findITerm $pin] connect $net
  }
  [$inst findITerm SE] connect $scan_enable
  incr swapped
}
puts "swapped $swapped flops to scan twins"

# Supplies of the new cells
global_connect

save_stage
