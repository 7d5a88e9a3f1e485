source flow/common.tcl
source flow/scan.tcl
read_corner_libraries
read_db $stages/2_floorplan.odb
read_constraints $project_root/constraints/func.sdc
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

# PORT BUFFERS
# buffer_ports leaves out the inputs under case analysis (scan_en,
# scan_mode) and the scan ports, which drive nothing until the chains are
# stitched. Those get their buffers after stitching.
buffer_ports -inputs -outputs -buffer_cell $port_buffer

# TIE CELLS
# Synthesis drives every constant output through a buffer from one shared
# tie cell, whose net then spans the die. Each such port gets a tie cell of
# its own instead. The scan outputs keep theirs until the chains replace it.
set ties {}
foreach inst [$block getInsts] {
  if {[string match TIE* [[$inst getMaster] getName]]} { lappend ties $inst }
}
foreach tie $ties {
  set tie_master [$tie getMaster]
  foreach iterm [$tie getITerms] {
    if {[$iterm isOutputSignal]} { set tie_net [$iterm getNet] }
  }
  foreach load [$tie_net getITerms] {
    set buffer [$load getInst]
    if {![string match BUF* [[$buffer getMaster] getName]]} continue
    set port_net [[$buffer findITerm Y] getNet]
    if {[llength [$port_net getBTerms]] != 1 || [llength [$port_net getITerms]] != 1} continue
    if {[string match scan_out* [[lindex [$port_net getBTerms] 0] getName]]} continue
    set name [$buffer getName]
    odb::dbInst_destroy $buffer
    set own [odb::dbInst_create $block $tie_master "${name}_tie"]
    foreach iterm [$own getITerms] {
      if {[$iterm isOutputSignal]} { $iterm connect $port_net }
    }
  }
  if {[llength [$tie_net getITerms]] == 1} {
    odb::dbInst_destroy $tie
    odb::dbNet_destroy $tie_net
  }
}

# GLOBAL PLACEMENT
puts "TIME global placement starts [clock format [clock seconds] -format %T]"
global_placement -timing_driven -routability_driven -density $place_density \
  -pad_left 1 -pad_right 1
estimate_parasitics -placement
report_placement_timing "global placement"

puts "TIME global placement ends [clock format [clock seconds] -format %T]"

# SCAN CHAINS
stitch_scan_chains $port_buffer
write_chain_description $stages/3_scan_chains.txt
buffer_scan_ports $port_buffer

# LEGALIZATION
detailed_placement
check_placement

estimate_parasitics -placement
report_placement_timing "stitched"
# New tie cells, port buffers and repair buffers join the supply nets by
# the rules that the floorplan stored.
global_connect
write_db $stages/3_place.odb
write_verilog $stages/3_place.v
