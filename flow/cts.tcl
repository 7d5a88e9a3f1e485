source flow/common.tcl
read_corner_libraries
read_db $stages/4_repair.odb
read_constraints $project_root/constraints/func.sdc
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the ten SRAMs on a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "CTS detached [dict size $macro_clocks] macro clock pins"

# CLOCK TREE
# The clock pins sit in the central channel on the south edge, under the
# centre of the sinks, so the builder's root wire climbs that channel to the
# top of the tree. The builder puts the clock gates on a tree of their own and
# balances each gated branch against the register tree with delay buffers.
# Register clusters of 20 within 40 um keep leaf loads and wires alike (the
# capacitance-based default gave leaves of 5 to 31 registers), and gates are
# clustered within 30 um, not 176, so that no gate leaf drives a long wire.
set tree_buffer BUFx12_ASAP7_75t_L
puts "TIME clock tree starts [clock format [clock seconds] -format %T]"
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_max_diameter 30 -repair_clock_nets
puts "TIME clock tree ends [clock format [clock seconds] -format %T]"

# LVT TREE
# The wire repair of the tree picks an SLVT buffer for its one long net, so
# each SLVT driver of a clock net is swapped for its LVT twin of the same
# footprint. Barring SLVT during the tree instead changed its build and added
# about 20 ps of mean insertion.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *_SL $master]} {
    $inst swapMaster [$db findMaster [regsub {_SL$} $master {_L}]]
    puts "CTS [$inst getName] swapped from $master to LVT"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *_SL [[[$driver getInst] getMaster] getName]]} {
    error "clock net [$net getName] is driven by an SLVT cell, [[$driver getInst] getName]"
  }
}

# MACROS ON THE REGISTER TREE
# Each SRAM takes the leaf net of the nearest tree buffer that already drives
# registers of its clock.
proc leaf_buffers {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads that balance a tree have no output net
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[string match SDF* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
      }
    }
  }
  return $leaves
}

foreach name [dict keys $macro_clocks] {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach buffer [leaf_buffers [dict get $macro_clocks $name]] {
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer found for $name" }
  set leaf_net [[$best findITerm Y] getNet]
  $pin connect $leaf_net
  puts [format "CTS %s clock on %s, %.1f um away" $name [$leaf_net getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the tree has just
# set, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
estimate_parasitics -placement
report_placement_timing "clock tree"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# SETUP REPAIR
repair_timing -setup -setup_margin 0 -repair_tns 100 -max_utilization 70
estimate_parasitics -placement
report_placement_timing "setup repair"

# HOLD REPAIR
# Scan enable and test mode are freed, so the shift paths from each QN to the
# next SI get their hold buffers too. Both corners are loaded, and the margin
# covers the difference between estimated and extracted wires.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
report_placement_timing "hold repair"
puts "TIMING hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_placement_timing "detailed placement"

global_connect
write_db $stages/5_cts.odb
