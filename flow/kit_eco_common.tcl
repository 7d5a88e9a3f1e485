source flow/common.tcl

# SETTINGS
set eco_stages $::env(ECO_WORK)/stages
set start_db $stages/9_final.odb
set kit_update $project_root/build/kit_update
source $kit_update/banned_cells.tcl
file mkdir $eco_stages

# DATABASE
proc read_eco_db {file} {
  global project_root signal_layers clock_layers
  read_corner_libraries
  read_db $file
  set ::clock_tree_built 1
  read_constraints $project_root/constraints/func.sdc
  set_eco_estimate
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  # The ECO's global routes hold back the same tracks as the global route
  # stage, so that the detailed router finds the room it had there.
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M4 0.15
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.45
  set_dont_use [concat $::env(DONT_USE) $::kit_update_banned_cells]
}

# The repairs estimate wires with the release's values: the platform's
# values first (vias), then the scaled layer and wire values.
proc set_eco_estimate {} {
  set_parasitics_estimate
  source $::kit_update/estimate.tcl
}

# PARASITICS
proc extract_new_rules {spef} {
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $::kit_update/rcx_patterns.rules
  write_spef $spef
  read_eco_spef $spef
}

proc read_eco_spef {spef} {
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# TIMING
proc setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }

# An infinite slack means no timed path, which is a broken run. Shift paths
# are checked for hold with scan enable and test mode free.
proc report_eco_timing {label} {
  set setup [setup_slack]
  set hold [hold_slack]
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "$label: no timed path (setup $setup ps, hold $hold ps)"
  }
  puts [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set shift_hold [hold_slack]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  puts [format "TIMING %s, scan enable free: hold WNS %.1f ps" $label $shift_hold]
  return [list $setup $hold $shift_hold]
}

# CHANGED NETS
# A net's signature holds each pin's cell, master and place, so a net on a
# swapped, resized, moved or new cell reads differently from the start.
proc net_signature {net} {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] \
      [$inst getOrient] [[$inst getMaster] getName]
  }
  return [lsort $signature]
}

proc signatures {block} {
  set result {}
  foreach net [$block getNets] {
    if {[$net isSpecial]} continue
    dict set result [$net getName] [net_signature $net]
  }
  return $result
}

# Every signal net whose signature differs from the one in the reference
# database, new nets included.
proc changed_nets {reference_file} {
  set reference [odb::dbDatabase_create]
  odb::read_db $reference $reference_file
  set before [signatures [[$reference getChip] getBlock]]
  odb::dbDatabase_destroy $reference
  set changed {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial]} continue
    set name [$net getName]
    if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
    lappend changed $net
  }
  return $changed
}

proc destroy_wires {nets} {
  foreach net $nets {
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  }
}

# LEGALIZATION
# Only the cells that changed master or are new may move: every other placed
# cell is locked around the legalizer, so that its wires stay.
proc legalize_changed {masters} {
  set block [ord::get_db_block]
  set locked {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] ne "PLACED"} continue
    set name [$inst getName]
    if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
      $inst setPlacementStatus LOCKED
      lappend locked $inst
    }
  }
  puts "ECO legalization with [llength $locked] unchanged cells locked"
  set places {}
  foreach inst [$block getInsts] {
    dict set places [$inst getName] [$inst getLocation]
  }
  detailed_placement
  foreach inst $locked { $inst setPlacementStatus PLACED }
  check_placement -verbose
  set moved 0
  foreach inst [$block getInsts] {
    set name [$inst getName]
    if {[dict exists $places $name] && [dict get $places $name] ne [$inst getLocation]} { incr moved }
  }
  return $moved
}

proc cell_masters {} {
  set masters {}
  foreach inst [[ord::get_db_block] getInsts] {
    dict set masters [$inst getName] [[$inst getMaster] getName]
  }
  return $masters
}

# ROUTING
# An incremental global route in a new session does not seem to hold the
# stored routes (one that changed nothing reported zero demand on every
# layer), so the changed nets would get guides that ignore every other
# route. The whole block is routed globally again with the global route
# stage's settings, and only the changed nets lose their wires, so the
# detailed router keeps every other wire and routes the changed nets on
# guides that know them.
# PINS ON A ROUTING LAYER
# The ECO's second route stopped on DRT-1231 (a pin without access point)
# in route-17, twice, on the scan-enable pins of SDFHx2 flops, each time in
# its first repair iteration (regions of 7 global cells, offset -2). Run
# drt-2 replayed that route on route-17's database, stopped on the same two
# pins, and read the cause. SDFHx2's SE pin is an M2 bar 1.02 um long with
# an M1 stub at each end, and its access points lie on the stubs. The
# scan-enable nets, routed by the ECO's first route, run onto the bar along
# M2, and their wires can have vertices on global-cell lines. On
# g_host[3].u_port.queue_block[50] the wire has a vertex at x = 6.840 um, a
# global-cell line and that iteration's region edge, on a bar that ends at
# 6.845 um. The router, ripping the net up in the region east of that
# line, takes the pin into the region through the wire's vertex there,
# finds none of the pin's access points inside (they lie west of the line;
# the preferred one at 5.841 um), and stops. The three other pins of
# route-17's stops lie the same way across their lines. Nets
# routed in the same session were not seen to stop so: the first route,
# which routes every scan-enable net anew, did not in route-17. So the kept
# nets with a pin shape on a routing layer lose their wires too and are
# routed afresh with the changed nets: on route-17's second route, 176
# nets (171 scan-enable nets and five logic nets on NAND3x2, XOR2x1 and
# XNOR2x1 pins). In drt-2 the route then ran its first repair iteration
# without a stop. Clock nets keep their wires, since the tree was built and
# signed off with them; the retry in route_changed stays for them and for
# any other case.
proc routing_layer_pin_nets {changed} {
  set bottom [[[ord::get_db_tech] findLayer [lindex $::signal_layers 0]] getRoutingLevel]
  set flagged {}
  foreach lib [[ord::get_db] getLibs] {
    foreach master [$lib getMasters] {
      if {[$master isBlock]} continue
      foreach mterm [$master getMTerms] {
        if {[$mterm getSigType] in {POWER GROUND}} continue
        foreach mpin [$mterm getMPins] {
          foreach box [$mpin getGeometry] {
            set layer [$box getTechLayer]
            if {$layer ne "NULL" && [$layer getRoutingLevel] >= $bottom} {
              dict set flagged [$master getName] [$mterm getName] 1
            }
          }
        }
      }
    }
  }
  set skip {}
  foreach net $changed { dict set skip [$net getName] 1 }
  set nets {}
  foreach net [[ord::get_db_block] getNets] {
    if {[$net isSpecial] || [$net getSigType] eq "CLOCK" || [$net getWire] eq "NULL"} continue
    if {[dict exists $skip [$net getName]]} continue
    foreach iterm [$net getITerms] {
      if {[dict exists $flagged [[[$iterm getInst] getMaster] getName] [[$iterm getMTerm] getName]]} {
        lappend nets $net
        break
      }
    }
  }
  return $nets
}

proc reroute {nets prefix} {
  pin_access
  global_route -congestion_iterations 50 -resistance_aware -critical_nets_percentage 10 \
    -congestion_report_file ${prefix}_congestion.rpt
  set kept [routing_layer_pin_nets $nets]
  puts "ECO rerouting [llength $kept] kept nets with a pin shape on a routing layer as well"
  destroy_wires [concat $nets $kept]
  puts "TIME detailed route starts [clock format [clock seconds] -format %T]"
  set markers [route_changed ${prefix}_route.log ${prefix}_route_drc.rpt]
  puts "TIME detailed route ends [clock format [clock seconds] -format %T]"
  return $markers
}

# The ECO route runs the detailed router one iteration at a time. The
# router's own schedule, on a database where most nets keep their wires,
# runs its first three iterations in incremental mode: only the nets
# without wires are routed, and every kept wire stays. In route-15 these
# took 41, 35 and 19 of the route's 115 minutes and left 14,040, 1,578 and
# 1,323 markers; its first repair iteration, which may reroute kept nets as
# well, left 122. Here iteration 0 routes the changed nets incrementally,
# as the router does. Iteration 1 works on the regions with markers, as the
# router's second iteration does, but reroutes only the nets at each marker,
# kept nets included, and each at most three times, as the incremental
# iterations do. In run eco-1 the repair iterations' eight reroutes a net
# took 15 minutes for the first quarter of the die, the router's own second
# iteration 11.5 in route-15, for the same count of markers removed. The
# router's third iteration is left out; from there on the rows are the
# router's own repair iterations, from its fourth. The route stops at zero
# markers or after iteration 20, so that a stalled route still leaves a
# database, and its markers are printed for sign-off's routing check.
#
# Each row: region size in global cells, offset, reroutes a net, routed
# shape cost, marker cost, fixed shape cost (in units of the router's route
# shape cost S = 8 and marker cost M = 32, as its schedule writes them),
# marker decay, rip-up mode (0 markers, 1 all, 3 incremental) and whether the
# route follows its guides.
set eco_route_schedule {
  {7  0 3 1 0 1 0.95 3 1}
  {7 -2 3 1 1 2 0.95 0 0}
  {7  0 8 1 1 2 0.95 0 0} {7 -1 8 1 1 2 0.95 0 0} {7 -2 8 1 1 2 0.95 0 0}
  {7 -3 8 1 1 2 0.95 0 0} {7 -4 8 1 1 2 0.95 0 0} {7 -5 8 1 1 2 0.95 0 0}
  {7 -6 8 1 1 2 0.95 0 0} {7  0 8 2 1 3 0.95 0 0} {7 -1 8 2 1 3 0.95 0 0}
  {7 -2 8 2 1 3 0.95 0 0} {7 -3 8 2 1 3 0.95 0 0} {7 -4 8 2 1 3 0.95 0 0}
  {7 -5 8 2 1 4 0.95 0 0} {7 -6 8 2 1 4 0.95 0 0} {7 -3 8 1 1 4 0.95 1 0}
  {7  0 8 4 1 4 0.95 0 0} {7 -1 8 4 1 4 0.95 0 0} {7 -2 8 4 1 10 0.95 0 0}
  {7 -3 8 4 1 10 0.95 0 0}
}

proc eco_detailed_route {drc} {
  set shape_cost 8
  set marker_cost 32
  # The access points come from the pin_access run ahead of the global route.
  detailed_route -single_step_dr -no_pin_access -output_drc $drc -verbose 1
  set iteration 0
  foreach row $::eco_route_schedule {
    lassign $row size offset maze drc_cost mark_cost fixed_cost decay mode guides
    set started [clock seconds]
    drt::step_dr $size $offset $maze [expr {$drc_cost * $shape_cost}] \
      [expr {$mark_cost * $marker_cost}] [expr {$fixed_cost * $shape_cost}] $decay $mode $guides
    set markers [drt::detailed_route_num_drvs]
    puts "ECO route iteration $iteration (mode $mode): $markers markers,\
      [expr {[clock seconds] - $started}] s"
    incr iteration
    if {$markers == 0} break
  }
  drt::step_end
}

proc route_changed {log drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete $log
    if {![catch {tee -file $log [list eco_detailed_route $drc]} message]} break
    set handle [open $log]
    set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $handle]]
    close $handle
    if {$message ne "DRT-1231" || $pins eq "" || $attempt == 3} {
      error "ECO detailed route failed ($message) after $attempt attempts"
    }
    foreach {- pin} $pins {
      set slash [string last / $pin]
      set name [string range $pin 0 [expr {$slash - 1}]]
      set inst [$block findInst $name]
      if {$inst eq "NULL"} { set inst [$block findInst [string map {\\ {}} $name]] }
      if {$inst eq "NULL"} { error "DRT-1231 names $pin, which is not in the database" }
      set net [[$inst findITerm [string range $pin [expr {$slash + 1}] end]] getNet]
      destroy_wires [list $net]
      puts "ECO route attempt $attempt: DRT-1231 on $pin, net [$net getName] loses its wires"
    }
    # The route that follows computes its access points again.
    pin_access
  }
  set handle [open $drc]
  set markers [regexp -all -line {^violation type:} [read $handle]]
  close $handle
  puts "ECO route left $markers markers"
  return $markers
}

proc refill {} {
  set fillers {}
  foreach flavor {L R SL} {
    foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
      lappend fillers ${name}_ASAP7_75t_$flavor
    }
  }
  filler_placement $fillers
  check_placement -verbose
  global_connect
}
