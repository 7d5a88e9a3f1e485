source flow/common.tcl
read_corner_libraries
read_db $stages/6_global_route.odb
read_guides $stages/6_global_route.guide
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]

# FILL
# Every free site gets a filler or decap ahead of routing, so the wells and
# rails run unbroken from tap to tap and the router sees the decaps' metal.
# Each flavor's cells need fillers of the same implant beside them.
set fillers {}
foreach flavor {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect

# DETAILED ROUTE
puts "TIME detailed route starts [clock format [clock seconds] -format %T]"
# The stage stops after 12 iterations and writes its database whatever is
# left; the ECO stage routes again while markers remain. Run route-7 was
# down to 7 markers after 5 iterations (3 h 5 min), and each later
# stubborn-tile iteration took 6 to over 13 minutes, so 64 iterations
# could run for hours more without leaving any database.
detailed_route -output_drc $stages/7_route_drc.rpt -droute_end_iter 12 -verbose 1
puts "TIME detailed route ends [clock format [clock seconds] -format %T]"

write_db $stages/7_detailed_route.odb
