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
proc reroute {nets prefix} {
  pin_access
  global_route -congestion_iterations 50 -resistance_aware -critical_nets_percentage 10 \
    -congestion_report_file ${prefix}_congestion.rpt
  destroy_wires $nets
  puts "TIME detailed route starts [clock format [clock seconds] -format %T]"
  set markers [route_changed ${prefix}_route.log ${prefix}_route_drc.rpt]
  puts "TIME detailed route ends [clock format [clock seconds] -format %T]"
  return $markers
}

# The route stops after 20 iterations, so that a stalled route still leaves
# a database, and its markers are printed for sign-off's routing check.
# An ECO route can stop at once with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. That net loses its wires too
# and the route starts again, at most three times.
proc route_changed {log drc} {
  set block [ord::get_db_block]
  for {set attempt 1} {1} {incr attempt} {
    file delete $log
    if {![catch {tee -file $log [list detailed_route -output_drc $drc -droute_end_iter 20 -verbose 1]} message]} break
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
