source flow/kit_eco_common.tcl

# One view a session, as for dcm: with both corners loaded, a fast Liberty
# view took the slow clock-to-output.
lassign [split $::env(VIEW) -] kind which
set views $::env(ECO_WORK)/views
file mkdir $views
set corner [expr {$kind eq "lib" ? $which : "slow"}]
read_corner_libraries $corner
read_db $eco_stages/8_final.odb
set ::clock_tree_built 1

switch $kind {
  sdc {
    read_spef $eco_stages/8_final.spef
    read_constraints $project_root/constraints/$which.sdc
    write_sdc -no_timestamp $views/dcm_$which.sdc
  }
  lib {
    set ::timing_view 1
    read_spef $eco_stages/8_final.spef
    read_constraints $project_root/constraints/func.sdc
    write_timing_model -library_name dcm_$corner -cell_name dcm $views/dcm_$corner.lib
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $views/dcm.lef
  }
}
