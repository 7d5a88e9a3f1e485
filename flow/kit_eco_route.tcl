source flow/kit_eco_common.tcl
read_eco_db $eco_stages/4_repair.odb
set block [ord::get_db_block]

# WIRES OF CHANGED NETS
# SDFHx2 draws D, SI, QN and CLK apart from SDFHx1, so the wires of every
# net on a swapped flop are destroyed, with those on moved, resized and new
# cells. Every other net keeps its wires.
set changed [changed_nets $start_db]
set clock_nets 0
foreach net $changed {
  if {[$net getSigType] eq "CLOCK"} { incr clock_nets }
}
puts "ECO rerouting [llength $changed] nets, $clock_nets of them clock nets"

# FILL AND ROUTE
# Fill goes in ahead of the route, so that the router sees the decaps' metal.
refill
reroute $changed $eco_stages/5
write_db $eco_stages/5_route.odb

# Extraction drops the router's patches from the database in memory, so it
# comes after the database is written.
extract_new_rules $eco_stages/5_route.spef
report_eco_timing "routed ECO"
