source flow/common.tcl
read_corner_libraries
read_db $stages/6_global_route.odb
read_guides $stages/6_global_route.guide
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# DETAILED ROUTE
puts "TIME detailed route starts [clock format [clock seconds] -format %T]"
# The stage stops after 12 iterations and writes its database whatever is
# left; the ECO stage routes again while markers remain. Run route-7 was
# down to 7 markers after 5 iterations (3 h 5 min), and each later
# stubborn-tile iteration took 6 to over 13 minutes, so 64 iterations
# could run for hours more without leaving any database.
detailed_route -output_drc $stages/7_route_drc.rpt -droute_end_iter 12 -verbose 1
puts "TIME detailed route ends [clock format [clock seconds] -format %T]"

# FILL
# Every free site gets a filler or decap once the wires are in, so the wells
# and rails run unbroken from tap to tap, as the routed-database round of
# flow/eco.tcl already does after its route. With fill placed first, the
# router also met the decaps' metal: on route-15's global-route database at
# 14 threads, pin access took 2:56 with fill and 1:31 without, and the first
# iteration reached 40% of its tiles in 5:34 against 5:01, holding 21.5 GB
# against 19.7 GB (run fill-1). The decaps' M1 lies 40 nm or more
# inside their outline, and sign-off's drc check reads the result.
set fillers {}
foreach flavor {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

write_db $stages/7_detailed_route.odb
