# PLACEMENT REPORTS
set reports $stages/4_reports
file mkdir $reports

report_placement_timing "final"
report_worst_slack -max -digits 1 > $reports/setup_summary.rpt
report_tns -digits 1 >> $reports/setup_summary.rpt
report_worst_slack -min -digits 1 >> $reports/setup_summary.rpt
report_checks -path_delay max -group_path_count 20 -endpoint_path_count 1 \
  -fields {fanout capacitance slew input_pin} -digits 1 > $reports/setup_paths.rpt
report_checks -path_delay max -group_path_count 200 -format end -digits 1 > $reports/setup_endpoints.rpt
report_design_area > $reports/area.rpt
report_cell_usage -file $reports/cell_usage.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/electrical.rpt
