source flow/common.tcl
read_corner_libraries
read_db $stages/5_cts.odb
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
# Scan flops are barred from synthesis, which maps plain flops that a script
# swaps for SDFHx1, but the repairs may size them up: the worst extracted
# path of run route-11 started at an SDFHx1 whose QN drove 12.3 fF at a
# 158.8 ps slew, 129.3 ps after its clock.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# GLOBAL ROUTE
set_global_route_adjustments
pin_access
puts "TIME global route starts [clock format [clock seconds] -format %T]"
global_route {*}$global_route_options -congestion_report_file $stages/6_congestion.rpt
puts "TIME global route ends [clock format [clock seconds] -format %T]"
estimate_parasitics -global_routing
report_placement_timing "global route"

# REPAIR ON ROUTED WIRES
# The repairs run on the first route's parasitics, and the whole block is
# then routed again. Repair inside an incremental route stopped the tool
# (GRT-0228, an edge usage of 65535) as soon as it removed a buffer.
# The margins cover the step from this route to the second one and to
# extraction: route-11 read 96 slew misses on its extracted database after
# a repair at 10% margin here, and lost 15.5 ps of setup slack from this
# repair to the second route (route-13: 23.5 ps). Hold fell 4.3 ps below
# zero from a 5 ps repair to the second route with the balanced tree of run
# cts-3.
repair_design -slew_margin 20 -cap_margin 20
estimate_parasitics -global_routing
report_placement_timing "repair_design"

# PORT HOLD MARGIN
# Inputs are timed from the register nearest the tree's mean arrival, so a
# port path's hold slack moves with its capture register's arrival against
# that mean, which the estimate places less well than a register-to-register
# pair. On route-14's 956 input-port endpoints at FF (functional mode),
# extraction read hold 3.3 ps lower than this stage's second route on
# average, 12.9 ps lower at the 5th percentile and up to 24.0 ps lower; its
# one sign-off hold miss (scan_in[12] to a scan input, -3.3 ps) had 10.1 ps
# here and -5.5 ps extracted. Register-to-register hold held. So this
# stage's hold repairs see every data input's minimum delay 15 ps earlier,
# which leaves port paths 25 ps; the constraints' own values come back
# before the stage's last report, and later stages read the constraints
# afresh.
proc set_port_hold_margin {margin} {
  set clocks [get_ports {core_clk apb_clk}]
  set apb [get_ports -filter "direction == input" {apb_p* apb_rst_n scan_in[15]}]
  set apb_names [lmap port $apb {get_full_name $port}]
  set count 0
  foreach port [get_ports -filter "direction == input" *] {
    set name [get_full_name $port]
    if {$name in {core_clk apb_clk}} continue
    set outside [expr {$name in $apb_names ? $::apb_outside : $::core_outside}]
    set_input_delay {*}$outside -min [expr {-$margin}] $port
    incr count
  }
  puts "PORT HOLD MARGIN $margin ps on $count inputs"
}
set port_hold_margin 15
set_port_hold_margin $port_hold_margin
repair_timing -setup -setup_margin 25 -max_utilization 70
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
report_placement_timing "repair_timing"
detailed_placement
check_placement -verbose

# SECOND ROUTE
global_route {*}$global_route_options -congestion_report_file $stages/6_congestion_final.rpt
estimate_parasitics -global_routing
report_placement_timing "final global route"

# ELECTRICAL REPAIR ON THE SECOND ROUTE
# The second route lays every net anew, with other layers for the nets whose
# slack changed. Route-13's repair above left no miss on the first route,
# yet its second route read 109 slew misses (net7778, a BUFx6f with 34 loads
# and 45.7 fF of wire, up to 467 ps at its far pins) and its extracted
# database 107, which cost an ECO round of 1 h 24 min. On a route of
# route-13's global-route database (run slew-1), a repair followed by a
# whole new route went from 88 misses to 0 and back to 12, then 0 and 29;
# a repair inside an incremental route, which keeps every other net's
# route, went from 88 to 0 and stayed there, with setup unchanged. So the
# repair runs inside an incremental route until the estimate reads no
# miss, at most three times; what is left goes to the ECO stage. The
# incremental route is safe here since repair_design only adds buffers and
# resizes (the tool stopped with GRT-0228 when a repair removed one).
proc electrical_misses {} {
  return [expr {[sta::max_slew_violation_count] + [sta::max_capacitance_violation_count]}]
}
set round 0
while {[electrical_misses] > 0 && $round < 3} {
  incr round
  puts "ELECTRICAL global route round $round: [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] capacitance misses"
  global_route -start_incremental
  repair_design -slew_margin 20 -cap_margin 20
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$global_route_options
  estimate_parasitics -global_routing
  report_placement_timing "electrical round $round"
}
puts "ELECTRICAL global route: [sta::max_slew_violation_count] slew,\
  [sta::max_capacitance_violation_count] capacitance misses after $round rounds"

# HOLD ON THE SECOND ROUTE
# Hold was repaired to a 10 ps margin on the first route, but route-14's
# second route read -6.0 ps, and a hold miss on the extracted database
# costs an ECO round. Hold buffers only add cells, so they go in inside an
# incremental route too, in both modes.
proc hold_worst {} {
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set worst [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  return [expr {min($worst, [sta::time_sta_ui [sta::worst_slack_cmd min]])}]
}
puts "TIMING hold WNS [format %.1f [hold_worst]] ps, both modes, before the hold round"
if {[hold_worst] < 5.0} {
  global_route -start_incremental
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  detailed_placement
  check_placement -verbose
  global_route -end_incremental {*}$global_route_options
  estimate_parasitics -global_routing
  report_placement_timing "hold round"
  puts "ELECTRICAL after the hold round: [sta::max_slew_violation_count] slew,\
    [sta::max_capacitance_violation_count] capacitance misses"
}
puts "TIMING hold WNS [format %.1f [hold_worst]] ps, both modes, port paths with the $port_hold_margin ps margin"
set_port_hold_margin 0
puts "TIMING hold WNS [format %.1f [hold_worst]] ps, both modes"

global_connect
write_guides $stages/6_global_route.guide
# Guides read back give no estimate, so the route itself is kept for
# scripts/compare_parasitics.py.
write_global_route_segments $stages/6_global_route.segments
write_db $stages/6_global_route.odb
