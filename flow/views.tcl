source flow/common.tcl

# One view a session. With both corners loaded, a fast Liberty view took the
# slow clock-to-output, so each timing view loads its own corner alone.
lassign [split $::env(VIEW) -] kind which
set views $flow_work/views
file mkdir $views
set corner [expr {$kind eq "lib" ? $which : "slow"}]
read_corner_libraries $corner
read_db $stages/9_final.odb
set ::clock_tree_built 1

switch $kind {
  sdc {
    read_spef $stages/9_final.spef
    read_constraints $project_root/constraints/$which.sdc
    write_sdc -no_timestamp $views/dcm_$which.sdc
  }
  lib {
    # Without the driving cell, which would otherwise be counted into
    # every arc of the view.
    set ::timing_view 1
    read_spef $stages/9_final.spef
    read_constraints $project_root/constraints/func.sdc
    write_timing_model -library_name dcm_$corner -cell_name dcm $views/dcm_$corner.lib
  }
  lef {
    write_abstract_lef -bloat_occupied_layers $views/dcm.lef
  }
}
