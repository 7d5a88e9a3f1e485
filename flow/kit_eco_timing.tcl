source flow/kit_eco_common.tcl
read_eco_db $eco_stages/5_route.odb
read_eco_spef $eco_stages/5_route.spef
set block [ord::get_db_block]
set db [ord::get_db]
report_eco_timing "before swaps"

# THRESHOLD-VOLTAGE SWAPS
source flow/vt_swap.tcl
set swapped [swap_threshold_voltages 30 0.27]
puts "ECO $swapped threshold-voltage swaps"
# As on the dcm database (flow/eco_swap.tcl): the drivers of slew misses one
# flavor faster, then the cells of hold paths under 2 ps one flavor slower
# while setup stays above the lower of its value and 25 ps. Neither changes
# a wire, so what they mend needs no route.
set slew_swaps [swap_slew_drivers 0.27]
puts "ECO $slew_swaps threshold-voltage swaps for slew"
set hold_swaps [swap_hold_paths 2.0 [expr {min([setup_slack], 25.0)}]]
puts "ECO $hold_swaps threshold-voltage swaps for hold"
incr swapped [expr {$slew_swaps + $hold_swaps}]

set logic 0
set slvt 0
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {[[$inst getMaster] isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} $name]} continue
  incr logic
  if {[string match *_SL $name]} { incr slvt }
}
set share [expr {100.0 * $slvt / $logic}]
puts [format "ECO SLVT share %.2f%% of %d cells" $share $logic]
if {$share > 28.0} { error "threshold-voltage swaps took the SLVT share to $share%" }
read_eco_spef $eco_stages/5_route.spef
lassign [report_eco_timing "after swaps"] setup hold shift_hold

# ELECTRICAL REPAIR, SIZING AND HOLD
# Where swaps are not enough, slew and capacitance are repaired on the
# extracted wires, cells are sized and hold buffers added, and their nets
# are routed again and extracted. The new rules left 163 slew and
# capacitance misses on route-11's detail-routed database, most of which the
# placement estimates of the repair step do not show.
sta::redirect_string_begin
report_check_types -max_slew -max_capacitance -violators
set misses [regexp -all {\(VIOLATED\)} [sta::redirect_string_end]]
puts "ECO $misses slew and capacitance misses after swaps"
if {$setup >= 0 && $hold >= 0 && $shift_hold >= 0 && $misses == 0} {
  write_db $eco_stages/6_timing.odb
  file copy -force $eco_stages/5_route.spef $eco_stages/6_timing.spef
  puts "ECO sizing not needed"
  exit
}
write_db $eco_stages/6_swaps.odb
remove_fillers
set masters [cell_masters]
global_route -start_incremental
repair_design -max_utilization 75 -slew_margin 10 -cap_margin 10
repair_timing -setup -setup_margin 0 -max_utilization 75 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 5 -max_utilization 75 -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
legalize_changed $masters
global_route -end_incremental
refill

set changed [changed_nets $eco_stages/6_swaps.odb]
puts "ECO rerouting [llength $changed] nets after sizing and hold repair"
reroute $changed $eco_stages/6
write_db $eco_stages/6_timing.odb
extract_new_rules $eco_stages/6_timing.spef
report_eco_timing "after sizing"
