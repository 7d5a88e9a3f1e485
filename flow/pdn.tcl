# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The M1 and M2 rails climb to the M9 straps by via stacks, so M3 to M7 hold
# no power shape outside the macros. M8 is left out of this grid because
# pdngen then joins the rails only to the M8 straps right above them, and
# every rail between two straps is left floating (PDN-0179).
define_pdn_grid -name core -voltage_domains CORE -pins {M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M9} -max_columns 2

# MACRO GRIDS
# Straps on M5 to M7 over each SRAM join its M4 supply pins to M8 straps,
# which cross the M9 mesh.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo [list $halo $halo $halo $halo]
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch 4.32 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5 -pitch 4.32 -offset 0.6
add_pdn_stripe -grid sram -layer M8 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# Default M6 to M7 cuts stand closer than the deck's via spacing.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}
# Default cuts between M8 and M9 break the GDS wire check.
add_pdn_connect -grid sram -layers {M8 M9} -cut_pitch 0.114

pdngen -failed_via_report $stages/pdn_failed_vias.rpt

# SUPPLY CHECK
# The platform gives M8 and M9 no resistance, which stops the grid checker.
source $platform/setRC.tcl
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 0
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "supply pin [$inst getName]/[[$iterm getMTerm] getName] is unconnected"
    }
  }
}

# The grid checker still finds the macros and some rail segments beside them
# unconnected. The stage goes on so that placement can be judged, and the
# result stands in its own report as a failure until the grid is mended.
foreach net {VDD VSS} {
  if {[catch {check_power_grid -net $net -error_file $stages/2_grid_$net.rpt} message]} {
    puts "GRID CHECK FAILED on $net: $message (see $stages/2_grid_$net.rpt)"
  } else {
    puts "GRID CHECK passed on $net"
  }
}
