source flow/common.tcl
# The stage's last step swaps on the ECO database in place. eco.tcl also
# calls it on the routed database before any ECO round, with SWAP_INPUT,
# SWAP_OUTPUT and SWAP_STATUS set: it then writes its figures to the status
# file and leaves the judgement to the caller.
set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "$stages/8_eco"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "$stages/8_eco"}]
read_corner_libraries
read_db $input.odb
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $input.spef
}

proc setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }
puts [format "TIMING before swaps: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [setup_slack] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [hold_slack]]

# THRESHOLD-VOLTAGE SWAPS
source flow/vt_swap.tcl
set swapped [swap_threshold_voltages 30 0.27]
puts "ECO $swapped threshold-voltage swaps"
set slew_swaps [swap_slew_drivers 0.27]
puts "ECO $slew_swaps threshold-voltage swaps for slew"
incr swapped $slew_swaps
set hold_swaps [swap_hold_paths 2.0 [expr {min([setup_slack], 25.0)}]]
puts "ECO $hold_swaps threshold-voltage swaps for hold"
incr swapped $hold_swaps
set setup [setup_slack]
set hold [hold_slack]
puts [format "TIMING after swaps: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set shift_hold [hold_slack]
puts [format "TIMING after swaps, scan enable free: hold WNS %.1f ps" $shift_hold]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "ELECTRICAL after swaps: $slew slew, $capacitance capacitance misses"
if {[info exists ::env(SWAP_STATUS)]} {
  set status [open $::env(SWAP_STATUS) w]
  puts $status [list $setup $hold $shift_hold [expr {$slew + $capacitance}] $swapped]
  close $status
} elseif {$hold < 0 || $shift_hold < 0} {
  error "threshold-voltage swaps left hold at $hold ps ($shift_hold ps with scan enable free)"
}
write_db $output.odb
if {$output ne $input} { file copy -force $input.spef $output.spef }
