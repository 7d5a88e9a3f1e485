source flow/common.tcl
read_corner_libraries
read_db $stages/9_final.odb
set ::clock_tree_built 1
read_constraints $project_root/constraints/$::env(MODE).sdc
foreach corner {slow fast} {
  read_spef -corner $corner $stages/9_final.spef
}

# FINAL TIMING
set reports $stages/9_reports
file mkdir $reports
set mode $::env(MODE)
foreach corner {slow fast} {
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/${mode}_${corner}_setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $reports/${mode}_${corner}_hold.rpt
  set scene [sta::find_scene $corner]
  # An infinite slack means no timed path, which is a broken run.
  foreach min_max {max min} {
    if {abs([sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]) > 1e6} {
      error "$mode $corner: no timed $min_max path"
    }
  }
  puts [format "TIMING %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${mode}_electrical.rpt
report_clock_skew -setup -digits 1 > $reports/${mode}_skew.rpt
