source flow/common.tcl
read_corner_libraries
read_db $stages/8_eco.odb
set db [ord::get_db]
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc

# FINAL DATABASE
# The GDS is streamed by the flow's own merge step, which reads the DEF from
# its results folder, where the layer map finds the LEFs.
write_db $stages/9_final.odb
write_def $synth_results/6_final.def
# The netlist leaves out the taps, fillers and decaps, which have no logic.
set physical_only {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} { lappend physical_only [$master getName] }
  }
}
write_verilog -remove_cells $physical_only $stages/9_final.v

# EXTRACTION
# One set of rules serves both corners.
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $stages/9_final.spef
