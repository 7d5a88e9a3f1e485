source flow/kit_eco_common.tcl
read_eco_db $eco_stages/3_legalize.odb
set block [ord::get_db_block]

# ELECTRICAL REPAIR
# Slew and capacitance are judged on wires estimated from placement with the
# release's scaled values. The banned cells are dont_use, with the flow's
# list. The resizer needs an incremental global route around it (signal 11
# in GlobalRouter::addDirtyNet without one). With parasitics estimated from
# that route, its end stopped with GRT-0116 in a trial, since it does not
# seem to hold the stored routes.
set masters [cell_masters]
global_route -start_incremental
estimate_parasitics -placement
report_check_types -max_slew -max_capacitance -violators > $eco_stages/4_electrical_before.rpt
repair_design -max_utilization 75 -slew_margin 10 -cap_margin 10
report_check_types -max_slew -max_capacitance -violators > $eco_stages/4_electrical_after.rpt
set moved [legalize_changed $masters]
global_route -end_incremental
global_connect

set added 0
set resized 0
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $masters $name]} {
    incr added
  } elseif {[dict get $masters $name] ne [[$inst getMaster] getName]} {
    incr resized
  }
}
puts "ECO electrical repair: $added cells added, $resized resized, $moved moved in legalization"
foreach inst [$block getInsts] {
  if {[lsearch -exact $kit_update_banned_cells [[$inst getMaster] getName]] >= 0} {
    error "repair left a banned [[$inst getMaster] getName] at [$inst getName]"
  }
}
write_db $eco_stages/4_repair.odb
