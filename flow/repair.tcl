source flow/common.tcl
read_corner_libraries
read_db $stages/3_place.odb
read_constraints $project_root/constraints/func.sdc
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
# Scan flops are barred from synthesis, which maps plain flops that a script
# swaps for SDFHx1, but the repairs may size them up: the worst extracted
# path of run route-11 started at an SDFHx1 whose QN drove 12.3 fF at a
# 158.8 ps slew, 129.3 ps after its clock.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
estimate_parasitics -placement
report_placement_timing "placed"

# ELECTRICAL REPAIR
# repair_design skips a net held by case analysis, so scan_en is freed
# while it runs, to give its 9,000 loads a buffer tree. Setup repair then
# works on the functional mode with scan_en held at 0 again.
unset_case_analysis [get_ports scan_en]
repair_design -slew_margin 10 -cap_margin 10
set_case_analysis 0 [get_ports scan_en]
estimate_parasitics -placement
report_placement_timing "repair_design"

# SETUP REPAIR
# The slow corner binds setup, and repair_timing works on the worst corner.
# Each stage repairs to a margin, since routing costs slack: route-11 lost
# 15.5 ps from the repaired global route to the second route, and its
# extracted database read 0.3 ps below that.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
estimate_parasitics -placement
report_placement_timing "repair_timing"

# DETAILED PLACEMENT
detailed_placement
optimize_mirroring
check_placement -verbose
estimate_parasitics -placement
report_placement_timing "detailed placement"

# New tie cells, port buffers and repair buffers join the supply nets by
# the rules that the floorplan stored.
global_connect
write_db $stages/4_repair.odb
source flow/report.tcl
