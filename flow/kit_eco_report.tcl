source flow/kit_eco_common.tcl
read_corner_libraries
read_db $::env(ECO_DB)
set ::clock_tree_built 1
set mode $::env(MODE)
set label $::env(ECO_LABEL)
read_constraints $project_root/constraints/$mode.sdc
read_eco_spef $::env(ECO_SPEF)

# TIMING
set reports $eco_stages/reports
file mkdir $reports
foreach corner {slow fast} {
  set prefix $reports/${label}_${mode}_$corner
  report_checks -scenes $corner -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 > ${prefix}_setup.rpt
  report_checks -scenes $corner -path_delay min -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 > ${prefix}_hold.rpt
  set scene [sta::find_scene $corner]
  foreach min_max {max min} {
    if {abs([sta::time_sta_ui [sta::worst_slack_scene $scene $min_max]]) > 1e6} {
      error "$label $mode $corner: no timed $min_max path"
    }
  }
  puts [format "TIMING %s %s %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $mode $corner \
    [sta::time_sta_ui [sta::worst_slack_scene $scene max]] \
    [sta::time_sta_ui [sta::total_negative_slack_scene_cmd $scene max]] \
    [sta::time_sta_ui [sta::worst_slack_scene $scene min]]]
}
report_check_types -max_slew -max_capacitance -max_fanout -violators > $reports/${label}_${mode}_electrical.rpt
set handle [open $reports/${label}_${mode}_electrical.rpt]
set misses [regexp -all -line {\(VIOLATED\)} [read $handle]]
close $handle
puts "ELECTRICAL $label $mode: $misses slew, capacitance or fanout misses"

# CLOCK SLEW
# The worst slew at a clock pin of a register, clock gate or SRAM, over
# both corners, in the units of the libraries (ps).
set worst 0.0
set worst_pin ""
foreach pin [concat [get_pins -hierarchical */CLK] [get_pins -hierarchical */clk]] {
  set slew [get_property $pin slew_max]
  if {$slew eq ""} continue
  if {$slew > $worst} {
    set worst $slew
    set worst_pin [get_full_name $pin]
  }
}
if {$worst_pin eq ""} { error "$label $mode: no slew at any clock pin" }
puts [format "CLOCK SLEW %s %s: worst %.1f ps at %s" $label $mode $worst $worst_pin]
