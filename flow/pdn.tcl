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
# stack of its own, and the rails beside it keep a clear path to M9. pdngen's
# M9 straps of the two nets stand 2.7 um apart, so that the straps added
# between them later make an even comb with 1.1 um gaps.
define_pdn_grid -name core -voltage_domains CORE -pins {M8 M9}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M8 -width 0.3 -spacing 4.83 -pitch 10.8 -offset 2.16
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 1.1 -pitch 10.8 -offset 2.0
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

# RAIL STACKS
# pdngen joins a rail that lies under an M8 strap of its own net by a single
# stack at the middle of the rail, and refuses the stacks where that rail
# crosses its own M9 straps. It also refuses a stack where an M9 strap only
# partly covers the end of a rail beside a macro. Both kinds are in the
# failed-via report. A copy of a stack of the rail is put at each of those
# crossings, moved inside the rail's end where the strap hangs over it, so
# that the rail ends beside the SRAMs, where the clock buffers sit, are fed
# from above and not along the rail (run ir-1).
proc copy_rail_stacks {net_name {reach 0}} {
  set dbu [[$::block getTech] getDbUnitsPerMicron]
  set end_margin [expr {round(0.3 * $dbu)}]
  set enclosure [expr {round(0.2 * $dbu)}]
  set reach [expr {round($reach * $dbu)}]
  set net [$::block findNet $net_name]
  set swire [lindex [$net getSWires] 0]
  set rails {}
  set straps {}
  set columns {}
  set stack_rows [dict create]
  foreach box [$swire getWires] {
    if {[$box isVia]} {
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      set bottom [[$via getBottomLayer] getName]
      if {$bottom ni {M2 M3 M4 M5 M6 M7 M8}} continue
      # a V8 array belongs to its M8 strap, not to the rail's stack
      if {[string match via8_9_*_300_* [$via getName]]} continue
    } else {
      set layer [[$box getTechLayer] getName]
      switch $layer {
        M2 { if {[$box getWireShapeType] eq "FOLLOWPIN"} { lappend rails $box } ; continue }
        M8 { if {[$box getDX] > 10 * $dbu} { lappend straps $box ; continue } }
        M9 { lappend columns $box ; continue }
        M3 - M4 - M5 - M6 - M7 {}
        default continue
      }
    }
    # stack shapes by the rail they stand on, rails being 0.27 um apart
    dict lappend stack_rows [expr {round(([$box yMin] + [$box yMax]) / (2 * 0.27 * $dbu))}] $box
  }

  set added 0
  foreach rail $rails {
    set rail_y [expr {([$rail yMin] + [$rail yMax]) / 2}]
    set covered 0
    foreach strap $straps {
      if {[$strap yMin] < $rail_y && $rail_y < [$strap yMax]} { set covered 1 }
    }
    set on_rail {}
    set row [expr {round($rail_y / (0.27 * $dbu))}]
    if {[dict exists $stack_rows $row]} {
      foreach box [dict get $stack_rows $row] {
        if {[$box xMin] >= [$rail xMin] && [$box xMax] <= [$rail xMax]} { lappend on_rail $box }
      }
    }
    # one stack of this rail, and where the rail has stacks already
    set stack_xs {}
    foreach box $on_rail {
      if {![$box isVia]} continue
      set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
      if {[[$via getBottomLayer] getName] eq "M2"} { lappend stack_xs [lindex [$box getViaXY] 0] }
    }
    if {![llength $stack_xs]} {
      if {$covered} { error "no stack joins the $net_name rail at y [expr {$rail_y / 1000.0}] um" }
      continue
    }
    set stack_x [lindex $stack_xs 0]
    set stack {}
    foreach box $on_rail {
      set centre [expr {[$box isVia] ? [lindex [$box getViaXY] 0] : ([$box xMin] + [$box xMax]) / 2}]
      if {abs($centre - $stack_x) < $dbu / 100} { lappend stack $box }
    }

    set crossings {}
    foreach column $columns {
      if {[$column xMax] <= [$rail xMin] || [$column xMin] >= [$rail xMax]} continue
      set joined 0
      foreach x $stack_xs {
        if {$x >= [$column xMin] && $x <= [$column xMax]} { set joined 1 }
      }
      if {$joined} continue
      set column_x [expr {([$column xMin] + [$column xMax]) / 2}]
      set x [expr {max([$rail xMin] + $end_margin, min([$rail xMax] - $end_margin, $column_x))}]
      if {$x < [$column xMin] + $enclosure || $x > [$column xMax] - $enclosure} continue
      lappend crossings $x
    }

    # with a reach, only the crossing nearest each far end
    if {$reach} {
      set picked {}
      foreach end [list [$rail xMin] [$rail xMax]] {
        set gap [tcl::mathfunc::min {*}[lmap x $stack_xs { expr {abs($x - $end)} }]]
        if {$gap <= $reach} continue
        set nearest ""
        foreach x $crossings {
          if {$nearest eq "" || abs($x - $end) < abs($nearest - $end)} { set nearest $x }
        }
        if {$nearest ne "" && abs($nearest - $end) < $gap} { lappend picked $nearest }
      }
      set crossings [lsort -unique -integer $picked]
    }

    foreach x $crossings {
      set shift [expr {$x - $stack_x}]
      foreach box $stack {
        if {[$box isVia]} {
          lassign [$box getViaXY] via_x via_y
          set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
          odb::dbSBox_create $swire $via [expr {$via_x + $shift}] $via_y STRIPE
        } else {
          odb::dbSBox_create $swire [$box getTechLayer] [expr {[$box xMin] + $shift}] [$box yMin] \
            [expr {[$box xMax] + $shift}] [$box yMax] STRIPE
        }
      }
      lappend stack_xs $x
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

# M9 BETWEEN THE STRAPS
# M9 is thin in this kit, and a bump feeds only the M9 straps under its pad.
# With one strap of each net every 10.8 um, the mesh above the rails still
# dropped 5 to 7 mV around the worst pins (run ir-1). A strap of the same
# width is added 5.4 um east of each of pdngen's, and is a block pin too.
# Only V8 arrays join it to the M8 straps, and it gets rail stacks only at
# the far rail ends below.
proc add_m9_straps {} {
  set block $::block
  set tech [$block getTech]
  set dbu [$tech getDbUnitsPerMicron]
  set m9 [$tech findLayer M9]
  set core [$block getCoreArea]
  set shift [expr {round(5.4 * $dbu)}]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    set bterm [lindex [$net getBTerms] 0]
    set added 0
    foreach box [$swire getWires] {
      if {[$box isVia] || [[$box getTechLayer] getName] ne "M9"} continue
      set x0 [expr {[$box xMin] + $shift}]
      set x1 [expr {[$box xMax] + $shift}]
      if {$x1 > [$core xMax]} continue
      odb::dbSBox_create $swire $m9 $x0 [$box yMin] $x1 [$box yMax] STRIPE
      set pin [odb::dbBPin_create $bterm]
      odb::dbBox_create $pin $m9 $x0 [$box yMin] $x1 [$box yMax]
      $pin setPlacementStatus FIRM
      incr added
    }
    puts "M9 STRAPS added $added on $net_name"
  }
}
add_m9_straps

# RAIL END STACKS
# Rails climb to M9 only at pdngen's M9 straps of their net, 10.8 um apart,
# so the end of a short rail between macros can lie up to 10 um from its
# nearest stack. Clock buffers sit at those ends, and route-13's routed
# database read 1.91% on VDD beside two of them, 7.7 um along the rail from
# its only stack (run ir-2). An end farther than 7.5 um from every stack gets
# a copy of the rail's stack at the nearest M9 strap of its net. The reach is
# kept that long because every stack takes M3 to M7 space from the signals.
copy_rail_stacks VDD 7.5
copy_rail_stacks VSS 7.5

# V8 ARRAYS
# Every crossing of an M8 strap with an M9 strap of its net gets pdngen's
# full cut array. The added M8 straps met M9 only by the single V8 cut of
# their rail's stack, and the added M9 straps not at all.
proc add_v8_arrays {} {
  set block $::block
  set dbu [[$block getTech] getDbUnitsPerMicron]
  set half_strap [expr {round(0.15 * $dbu)}]
  set half_column [expr {round(0.8 * $dbu)}]
  foreach net_name {VDD VSS} {
    set swire [lindex [[$block findNet $net_name] getSWires] 0]
    set straps {}
    set columns {}
    set arrays {}
    set cuts [dict create]
    set array_via ""
    foreach box [$swire getWires] {
      if {[$box isVia]} {
        set via [expr {[$box getTechVia] ne "NULL" ? [$box getTechVia] : [$box getBlockVia]}]
        if {[[$via getBottomLayer] getName] ne "M8"} continue
        if {[string match via8_9_*_300_* [$via getName]]} {
          set array_via $via
          lappend arrays [$box getViaXY]
        } else {
          dict lappend cuts [expr {round([lindex [$box getViaXY] 1] / (0.27 * $dbu))}] $box
        }
        continue
      }
      set layer [[$box getTechLayer] getName]
      if {$layer eq "M8" && [$box getDX] > 10 * $dbu} { lappend straps $box }
      if {$layer eq "M9"} { lappend columns $box }
    }
    if {$array_via eq ""} { error "no V8 array on $net_name to copy" }

    set added 0
    set removed 0
    foreach strap $straps {
      set y [expr {([$strap yMin] + [$strap yMax]) / 2}]
      foreach column $columns {
        set x [expr {([$column xMin] + [$column xMax]) / 2}]
        if {$x - $half_column < [$strap xMin] || $x + $half_column > [$strap xMax]} continue
        if {$y - $half_strap < [$column yMin] || $y + $half_strap > [$column yMax]} continue
        if {[list $x $y] in $arrays} continue
        # the array takes the place of a stack's single cut
        set row [expr {round($y / (0.27 * $dbu))}]
        set nearby {}
        foreach key [list [expr {$row - 1}] $row [expr {$row + 1}]] {
          if {[dict exists $cuts $key]} { lappend nearby {*}[dict get $cuts $key] }
        }
        foreach cut $nearby {
          lassign [$cut getViaXY] cut_x cut_y
          if {abs($cut_x - $x) < $half_column && abs($cut_y - $y) < $half_strap} {
            odb::dbSBox_destroy $cut
            incr removed
          }
        }
        odb::dbSBox_create $swire $array_via $x $y STRIPE
        incr added
      }
    }
    puts "V8 ARRAYS added $added on $net_name, in place of $removed single cuts"
  }
}
add_v8_arrays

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
