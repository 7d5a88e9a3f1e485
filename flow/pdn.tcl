# SUPPLY NETS
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# CORE GRID
# The rails run parallel to M8, so they climb by via stacks to the M9 straps,
# and M3 to M7 hold no power shape outside the macros. An M8 strap shadows
# its rails along their whole length, so the M8 straps are 0.3 um wide and
# centred on a rail of their own net. That rail is joined to the strap by a
# stack of its own, and the rails beside it keep a clear path to M9.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.3 -spacing 4.83 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 3.8 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
# Single-cut stacks, because pdngen's default pairs of V6 cuts stand closer
# than the deck's via spacing.
add_pdn_connect -grid core -layers {M2 M9} -max_columns 1
add_pdn_connect -grid core -layers {M2 M8} -max_columns 1
# Default cuts between M8 and M9 break the GDS wire check.
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# MACRO GRIDS
# Straps on M5 to M7 over each SRAM join its M4 supply pins to the core M8
# straps. The halo is kept under the rows' own 2 um, because a macro grid's
# obstruction that reaches a rail's end makes pdngen refuse that rail's stacks.
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $macro_masters \
  -orient {R0 MY} -halo {1 1 1 1}
add_pdn_stripe -grid sram -layer M5 -width 0.12 -spacing 0.072 -pitch 2.16 -offset 0.3
# Over a macro M6 is the only horizontal signal layer left, so its straps are
# kept narrow and sparse.
add_pdn_stripe -grid sram -layer M6 -width 0.16 -spacing 0.096 -pitch 8.64 -offset 0.5
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 0.5 -pitch 4.32 -offset 0.6
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
# Default M6 to M7 cuts stand closer than the deck's via spacing.
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid sram -layers {M7 M8}

pdngen -failed_via_report $stages/pdn_failed_vias.rpt

# RAILS UNDER M8
# pdngen joins a rail that lies under an M8 strap of its own net by a single
# stack at the middle of the rail, and refuses the stacks where that rail
# crosses its own M9 straps (they are the failed vias in the report). Such a
# rail is fed only from its middle, and the ends of the longest rails sagged
# far below the rest, so the middle stack is copied to each of those
# crossings.
proc copy_rail_stacks {net_name} {
  set dbu [[$::block getTech] getDbUnitsPerMicron]
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set rails {}
  set straps {}
  set columns {}
  set stack_shapes {}
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom in {M2 M3 M4 M5 M6 M7}} { lappend stack_shapes $box }
      continue
    }
    set layer [[$box getTechLayer] getName]
    switch $layer {
      M2 { if {[$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $box } }
      M8 { if {[$box getDX] > 10 * $dbu} { lappend straps $box } }
      M9 { lappend columns $box }
      M3 - M4 - M5 - M6 - M7 { lappend stack_shapes $box }
    }
  }

  set added 0
  foreach rail $rails {
    set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set covered 0
    foreach strap $straps {
      if {[$strap yMin] < $rail_y && $rail_y < [$strap yMax]} { set covered 1 }
    }
    if {!$covered} continue

    # the middle stack: every via and landing on M2 to M8 over this rail
    set stack {}
    foreach box $stack_shapes {
      if {[$box yMin] <= $rail_y && $rail_y <= [$box yMax]
          && [$box xMin] >= [$rail xMin] && [$box xMax] <= [$rail xMax]} {
        lappend stack $box
      }
    }
    if {![llength $stack]} { error "no stack joins the $net_name rail at y [expr {$rail_y / 1000.0}] um" }
    set stack_x [expr {([[lindex $stack 0] xMin] + [[lindex $stack 0] xMax]) / 2}]

    foreach column $columns {
      set column_x [expr {([$column xMin] + [$column xMax]) / 2}]
      if {$column_x - $dbu / 2 < [$rail xMin] || $column_x + $dbu / 2 > [$rail xMax]} continue
      if {abs($column_x - $stack_x) < $dbu} continue
      set shift [expr {$column_x - $stack_x}]
      foreach box $stack {
        if {[$box isVia]} {
          lassign [$box getViaXY] x y
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          odb::dbSBox_create $swire $via [expr {$x + $shift}] $y STRIPE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax] STRIPE
        }
      }
      incr added
    }
  }
  puts "RAIL STACKS added $added on $net_name"
}
copy_rail_stacks VDD
copy_rail_stacks VSS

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

# The checker walks the grid from a single pin, so a part of the grid that
# joins the rest only through the block pins counts as unconnected.
set broken {}
foreach net {VDD VSS} {
  file delete $stages/2_grid_$net.rpt
  if {[catch {check_power_grid -net $net -error_file $stages/2_grid_$net.rpt} message]} {
    puts "GRID CHECK FAILED on $net: $message (see $stages/2_grid_$net.rpt)"
    lappend broken $net
  } else {
    puts "GRID CHECK passed on $net"
  }
}
if {[llength $broken]} {
  error "power grid broken on [join $broken {, }]"
}
