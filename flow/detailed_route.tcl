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
detailed_route -output_drc $stages/7_route_drc.rpt -droute_end_iter 64 -verbose 1
puts "TIME detailed route ends [clock format [clock seconds] -format %T]"

write_db $stages/7_detailed_route.odb
