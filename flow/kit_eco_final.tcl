source flow/kit_eco_common.tcl
read_corner_libraries
read_db $eco_stages/6_timing.odb
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc

# POWER GRID
# Every supply pin of the swapped, moved and new cells must reach its rail.
# The static drop at the ECO's power is the sign-off command's figure.
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# FINAL DATABASE
# The GDS is streamed by the flow's own merge step, which reads the DEF from
# its results folder, where the layer map finds the LEFs.
set eco_results $::env(ECO_WORK)/results/asap7/dcm/base
file mkdir $eco_results
write_db $eco_stages/8_final.odb
write_def $eco_results/6_final.def
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $eco_stages/8_final.v

# EXTRACTION
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $kit_update/rcx_patterns.rules
write_spef $eco_stages/8_final.spef
