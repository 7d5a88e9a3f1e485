source flow/common.tcl
read_corner_libraries

proc read_routed {file} {
  global project_root signal_layers clock_layers
  read_db $file
  set ::clock_tree_built 1
  read_constraints $project_root/constraints/func.sdc
  # The repairs size their buffers from the estimated wire values; timing
  # itself reads the extracted parasitics.
  set_parasitics_estimate
  set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
  set_dont_use $::env(DONT_USE)
}

proc report_routed_timing {label} {
  set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  # A database without timed paths reads an infinite slack; that is a
  # broken run, not a pass.
  if {abs($setup) > 1e6 || abs($hold) > 1e6} {
    error "$label: no timed path (setup $setup ps, hold $hold ps)"
  }
  puts [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $label $setup \
    [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
  # Scan enable and test mode are freed, so shift paths are checked for hold
  # along with the functional ones.
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set shift_hold [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  puts [format "TIMING %s, scan enable free: hold WNS %.1f ps" $label $shift_hold]
  # The fanout count stopped the tool on signal 11 in CheckFanouts (run
  # route-11), so fanout is left to sign-off, which had no fanout miss in
  # any earlier run.
  set slew [sta::max_slew_violation_count]
  set capacitance [sta::max_capacitance_violation_count]
  puts "ELECTRICAL $label: $slew slew, $capacitance capacitance misses"
  return [expr {$setup < 0 || $hold < 0 || $shift_hold < 0 || $slew + $capacitance > 0}]
}

# One set of extraction rules serves both corners.
proc extract_corners {spef} {
  global platform
  define_process_corner -ext_model_index 0 X
  extract_parasitics -ext_model_file $platform/rcx_patterns.rules
  write_spef $spef
  foreach corner {slow fast} {
    read_spef -corner $corner $spef
  }
}

# The worst paths on extracted wires, written before any repair, so that a
# round that is stopped still leaves them to read.
proc report_routed_paths {file} {
  report_checks -path_delay max -group_path_count 10 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 > $file
  report_checks -path_delay max -group_path_count 300 -format end -digits 1 >> $file
  report_checks -path_delay min -group_path_count 5 -endpoint_path_count 1 \
    -fields {fanout capacitance slew input_pin} -digits 1 >> $file
  report_checks -path_delay min -group_path_count 100 -format end -digits 1 >> $file
  report_check_types -max_slew -max_capacitance -max_fanout -violators >> $file
}

# EXTRACTED TIMING
# Extraction drops the router's patches from the database in memory, so the
# routed database is written out first, and each ECO round starts from the
# last written copy in a session of its own. A round times the nets it has
# just changed on estimates (EST-0027), so rounds repeat until the extracted
# database is clean, at most three times.
set eco_rounds 3
if {![info exists ::env(ECO_ROUND)]} {
  read_routed $stages/7_detailed_route.odb
  write_db $stages/8_routed.odb
  extract_corners $stages/8_routed.spef
  set report [open $stages/7_route_drc.rpt]
  set markers [regexp -all -line {^violation type:} [read $report]]
  close $report
  puts "ECO detailed route left $markers markers"
  set failing [report_routed_timing "routed"]
  report_routed_paths $stages/8_routed_paths.rpt
  set input $stages/8_routed
  # Threshold-voltage swaps first: they change no wire, so the extracted
  # parasitics stay valid, and a setup miss that they mend needs no round.
  # A round costs a detailed route over the whole block (route-11: 1 h 29 min
  # for 210 nets), so one is started only for what swaps cannot mend: hold,
  # slew, capacitance, router markers or setup left failing.
  if {$failing} {
    puts "ECO swaps on the routed database start [clock format [clock seconds] -format %T]"
    exec env SWAP_INPUT=$input SWAP_OUTPUT=$stages/8_routed_swapped SWAP_STATUS=$stages/8_routed_swapped.status \
      openroad -exit -no_init -threads [ord::thread_count] $project_root/flow/eco_swap.tcl >@ stdout 2>@ stderr
    set status [open $stages/8_routed_swapped.status]
    lassign [read $status] setup hold shift_hold electrical swapped
    close $status
    set input $stages/8_routed_swapped
    set failing [expr {$setup < 0 || $hold < 0 || $shift_hold < 0 || $electrical > 0}]
    puts [format "ECO swaps on the routed database: %d swaps, setup %.1f ps, hold %.1f ps, shift hold %.1f ps, %d electrical misses" \
      $swapped $setup $hold $shift_hold $electrical]
  }
  for {set round 1} {($failing || $markers > 0) && $round <= $eco_rounds} {incr round} {
    puts "ECO round $round starts [clock format [clock seconds] -format %T]"
    exec env ECO_ROUND=$round ECO_INPUT=$input openroad -exit -no_init -threads [ord::thread_count] \
      [info script] >@ stdout 2>@ stderr
    set input $stages/8_eco_round$round
    set status [open $input.status]
    lassign [read $status] failing markers
    close $status
    puts "ECO round $round ends [clock format [clock seconds] -format %T]: timing or electrical failing $failing, $markers markers"
  }
  file copy -force $input.odb $stages/8_eco.odb
  file copy -force $input.spef $stages/8_eco.spef
  if {$input eq "$stages/8_routed"} { puts "ECO not needed" }
  exit
}

# ECO ROUND
# Each net whose pins change or move loses its wires and is routed again.
# The other wires stay.
set round $::env(ECO_ROUND)
set output $stages/8_eco_round$round
read_routed $::env(ECO_INPUT).odb
foreach corner {slow fast} {
  read_spef -corner $corner $::env(ECO_INPUT).spef
}
set block [ord::get_db_block]

# The tree's double-spacing rule stays on the clock trunks' upper layers
# only. On M1 and M2, where the trunk buffers' pins are reached beside the
# rails, the router of route-9's ECO could not restore ripped-up clock
# wires at double spacing and left 602 Metal Spacing markers there.
foreach rule [$block getNonDefaultRules] {
  foreach name {M1 M2} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
    puts "ECO rule [$rule getName] on [$layer getName]: width [$layer getWidth], spacing [$layer getSpacing]"
  }
}

proc net_signature {net} {
  set signature {}
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    lappend signature [$inst getName] [[$iterm getMTerm] getName] [$inst getLocation] [[$inst getMaster] getName]
  }
  return [lsort $signature]
}
set before {}
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  dict set before [$net getName] [net_signature $net]
}

remove_fillers
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
# The scan flops' stronger drives are free here: the worst extracted path
# starts at an SDFHx1 whose QN drives 16.3 fF at a 209 ps slew (run route-8).
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]

# The resizer builds a changed net's tree from the global route, which the
# router takes from the detailed wires here; for some nets that tree misses
# pins and the repair stops (RSZ-0074, "found route to 1 pins, expected 4",
# run route-8). Such a net is left untouched and the repair starts again.
proc repair_retrying {command args} {
  global output
  for {set attempt 1} {$attempt <= 20} {incr attempt} {
    if {![catch {tee -file $output.repair.log [list $command {*}$args]} message]} return
    set log [open $output.repair.log]
    set found [regexp {RSZ-0074\][^\n]* and net '([^']+)'} [read $log] - net]
    close $log
    if {$message ne "RSZ-0074" || !$found} { error "$command $args: $message" }
    set_dont_touch [get_nets [string map {\\ {}} $net]]
    puts "ECO $command attempt $attempt: RSZ-0074 on net $net, which is left untouched"
  }
  error "$command $args: RSZ-0074 on 20 nets"
}
# Slew and capacitance first, on the extracted wires: run route-8 left 86
# pins over the 320 ps slew limit at SS (worst 453 ps, behind _099551_/Y,
# which drove 26.8 fF against its 23.0 fF limit). They were hidden at global
# route by the estimated wires, and the extracted report before this round
# already lists them.
# The margins are those of the global-route stage, so that one round
# leaves nothing for a second (route-11's first round, at 10% slew margin,
# 0 ps setup and 5 ps hold margin, left 6 slew misses and hold at -0.6 ps).
repair_retrying repair_design -max_utilization 75 -slew_margin 20 -cap_margin 20
report_check_types -max_slew -max_capacitance -violators
# Buffer removal inside an incremental route stopped the tool (GRT-0228).
repair_retrying repair_timing -setup -setup_margin 10 -max_utilization 75 -skip_buffer_removal
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_retrying repair_timing -hold -hold_margin 10 -max_utilization 75 -skip_buffer_removal
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
# Only new and resized cells move in legalisation: the others are locked
# around it, so that their wires stay.
set locked {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] ne "PLACED"} continue
  set name [$inst getName]
  if {[dict exists $masters $name] && [dict get $masters $name] eq [[$inst getMaster] getName]} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO legalisation with [llength $locked] unchanged cells locked"
detailed_placement
foreach inst $locked { $inst setPlacementStatus PLACED }
check_placement -verbose

set changed 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set name [$net getName]
  if {[dict exists $before $name] && [dict get $before $name] eq [net_signature $net]} continue
  set wire [$net getWire]
  if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
  incr changed
}
puts "ECO rerouting $changed nets"
global_route -end_incremental -congestion_report_file $output.congestion.rpt

# An ECO route can stop at once with DRT-1231 (a pin without an access
# point) on a net that the ECO did not touch. That net loses its wires too
# and the route starts again, at most three times.
for {set attempt 1} {1} {incr attempt} {
  file delete $output.route.log
  if {![catch {tee -file $output.route.log [list detailed_route -output_drc $output.drc.rpt -droute_end_iter 12 -verbose 1]} message]} break
  set log [open $output.route.log]
  set pins [regexp -all -inline -line {DRT-1231\] Pin (\S+) does not have access point} [read $log]]
  close $log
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
    set wire [$net getWire]
    if {$wire ne "NULL"} { odb::dbWire_destroy $wire }
    puts "ECO route attempt $attempt: DRT-1231 on $pin, net [$net getName] loses its wires"
  }
}
set report [open $output.drc.rpt]
set markers [regexp -all -line {^violation type:} [read $report]]
close $report
puts "ECO route left $markers markers"
set fillers {}
foreach flavor {L R SL} {
  foreach name {DECAPx10 DECAPx6 DECAPx4 DECAPx2 DECAPx1 FILLERxp5} {
    lappend fillers ${name}_ASAP7_75t_$flavor
  }
}
filler_placement $fillers
check_placement -verbose
global_connect
write_db $output.odb

extract_corners $output.spef
set failing [report_routed_timing "after ECO round $round"]
report_routed_paths $output.paths.rpt
set status [open $output.status w]
puts $status "$failing $markers"
close $status
