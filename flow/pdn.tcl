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

# M8 BETWEEN THE STRAPS
# M9 runs upright, so M8 is the only layer above the rails that carries
# current across the die, and its straps every 10.8 um left the west edge and
# the SRAM pins short of the VSS bumps: run route-8 read 3.30% of static drop
# on VSS (at the west edge, 20 to 30 um from the nearest VSS bump) and 2.28%
# on VDD (north edge), against 2%. M8 carries no signal, so more straps of
# the same 0.3 um are added between pdngen's, one about every 2.16 um, each
# centred on a rail of its own net and kept 0.8 um from any other M8 strap.
# Such a strap meets the via stacks that its rail already has at each M9
# crossing, and gets a V7 cut to each macro-grid M7 strap of its net that it
# crosses, copied from pdngen's own cuts there. Nothing below M7 changes, so
# placement and routing see the same grid.
proc add_m8_straps {} {
  set block $::block
  set tech [$block getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set m8 [$tech findLayer M8]
  set core [$block getCoreArea]
  set step [expr {round(2.16 * $dbu)}]
  set rail_pitch [expr {round(0.54 * $dbu)}]
  set half_width [expr {round(0.15 * $dbu)}]
  set clearance [expr {round(0.8 * $dbu)}]
  set centres {}
  foreach net_name {VDD VSS} {
    set straps($net_name) {}
    set macro_straps($net_name) {}
    set cut($net_name) ""
    foreach swire [[$block findNet $net_name] getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          if {[[$via getBottomLayer] getName] eq "M7" && [string match via7_8_544_300_* [$via getName]]} {
            set cut($net_name) $via
          }
          continue
        }
        set layer [[$box getTechLayer] getName]
        if {$layer eq "M8" && [$box getDX] > 10 * $dbu} {
          set centre [expr {([$box yMin] + [$box yMax]) / 2}]
          lappend straps($net_name) $centre
          lappend centres $centre
        }
        if {$layer eq "M7" && [$box getDX] == round(0.544 * $dbu)} {
          lappend macro_straps($net_name) [list [$box xMin] [$box xMax] [$box yMin] [$box yMax]]
        }
      }
    }
    if {![llength $straps($net_name)]} { error "no M8 strap of $net_name to add straps beside" }
    if {$cut($net_name) eq ""} { error "no V7 cut of the macro grid on $net_name to copy" }
  }
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set added 0
    set cuts 0
    foreach centre [lsort -integer $straps($net_name)] {
      for {set shift $step} {$shift < 5 * $step} {incr shift $step} {
        # rails of one net repeat every 0.54 um
        set y [expr {$centre + round(double($shift) / $rail_pitch) * $rail_pitch}]
        if {$y + $half_width > [$core yMax]} continue
        set clear 1
        foreach other $centres {
          if {abs($y - $other) < $clearance} { set clear 0; break }
        }
        if {!$clear} continue
        odb::dbSBox_create $swire $m8 [$core xMin] [expr {$y - $half_width}] [$core xMax] \
          [expr {$y + $half_width}] STRIPE
        lappend centres $y
        incr added
        foreach strap $macro_straps($net_name) {
          lassign $strap x0 x1 y0 y1
          if {$y - $half_width >= $y0 && $y + $half_width <= $y1} {
            odb::dbSBox_create $swire $cut($net_name) [expr {($x0 + $x1) / 2}] $y STRIPE
            incr cuts
          }
        }
      }
    }
    puts "M8 STRAPS added $added on $net_name, with $cuts V7 cuts to the macro grids"
  }
}
add_m8_straps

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
