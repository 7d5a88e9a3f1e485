source flow/common.tcl
read_corner_libraries
read_db $stages/5_cts.odb
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)

# GLOBAL ROUTE
# The stock quarter of each layer's tracks is held back for the detailed
# router. M6 is the only horizontal layer over the macros. The first route
# overflowed on it alone, over the node store, and cleared only by long
# detours (run route-1), so M6 keeps more of its tracks. An overflow stops
# the stage, since detailed routing of a congested guide set does not
# converge.
set_global_routing_layer_adjustment [join $signal_layers -] 0.25
# The rebuilt placements of the frozen RTL overflowed on M4 and M6 alone,
# over and between the walk-cache way, tag and node-store SRAMs east of the
# central channel, where the banks' read data crosses to logic on both
# sides: 202 after five extra iterations with M4 at 25% and M6 at 15% held
# back, 5 with 15% and 5% (run route-7, on the placed database). M4 to M6
# stand at 27 to 33% use over the whole block, so the detailed router keeps
# room there.
set_global_routing_layer_adjustment M6 0.05
set_global_routing_layer_adjustment M4 0.15
# M2 and M3 carry the cells' pin access. The detailed router's first pass
# over the stock guides left 24,877 violations, 15,000 of them on M2, while
# M5 and M7 ran under 11% (run route-4), so both give up more of their
# tracks to the layers above.
set_global_routing_layer_adjustment M2 0.6
set_global_routing_layer_adjustment M3 0.45
pin_access
puts "TIME global route starts [clock format [clock seconds] -format %T]"
# Without resistance-aware layer assignment the router left long nets on
# M2 and M3, at four times the resistance of M6, and the slack at global
# route was -712 ps against -42 ps with it (run route-2).
set route_options {-congestion_iterations 50 -resistance_aware -critical_nets_percentage 10 -verbose}
global_route {*}$route_options -congestion_report_file $stages/6_congestion.rpt
puts "TIME global route ends [clock format [clock seconds] -format %T]"
estimate_parasitics -global_routing
report_placement_timing "global route"

# REPAIR ON ROUTED WIRES
# The repairs run on the first route's parasitics, and the whole block is
# then routed again. Repair inside an incremental route stopped the tool
# (GRT-0228, an edge usage of 65535) as soon as it removed a buffer.
repair_design -slew_margin 10 -cap_margin 10
estimate_parasitics -global_routing
report_placement_timing "repair_design"
repair_timing -setup -setup_margin 0 -max_utilization 70
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 5 -max_utilization 70 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -global_routing
report_placement_timing "repair_timing"
detailed_placement
check_placement -verbose

# SECOND ROUTE
global_route {*}$route_options -congestion_report_file $stages/6_congestion_final.rpt
estimate_parasitics -global_routing
report_placement_timing "final global route"
puts "TIMING hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

global_connect
write_guides $stages/6_global_route.guide
write_db $stages/6_global_route.odb
