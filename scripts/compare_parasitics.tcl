source flow/common.tcl
set output $::env(COMPARE_OUTPUT)
read_corner_libraries slow
read_db $::env(COMPARE_DB)
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc

proc write_slack {handle label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts $handle "$label $worst $total"
  puts [format "COMPARE %s setup WNS %.1f ps, TNS %.1f ps at SS" $label $worst $total]
}
set summary [open $output/summary.txt w]

# Every timing endpoint's setup slack, in ps ("INF" where no path is
# constrained), so that the estimate and extraction compare endpoint by
# endpoint.
proc write_endpoint_slacks {file} {
  set handle [open $file w]
  foreach pin [sta::endpoints] {
    set slack [get_property $pin slack_max]
    if {![string is double -strict $slack] || abs($slack) > 1e6} { set slack INF }
    puts $handle "[get_full_name $pin] $slack"
  }
  close $handle
}

# ESTIMATE
# Guides read back give no estimate (GRT-0008). The stage's own route
# segments do, after pin access. Without them the database is routed again
# with the stage's settings, which is close to its second route but not the
# same.
set_parasitics_estimate
if {$::env(COMPARE_ESTIMATE) ne ""} {
  source $::env(COMPARE_ESTIMATE)
}
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_global_route_adjustments
pin_access
if {$::env(COMPARE_SEGMENTS) ne ""} {
  read_global_route_segments $::env(COMPARE_SEGMENTS)
} else {
  global_route {*}$global_route_options -congestion_report_file $output/congestion.rpt
  write_global_route_segments $output/segments
}
estimate_parasitics -global_routing -spef_file $output/estimate.spef
write_slack $summary estimated
write_endpoint_slacks $output/endpoints_estimated.txt

# LENGTHS AND VALUES
grt::create_wl_report_file $output/lengths.csv 1
foreach net [[ord::get_db_block] getNets] {
  if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} continue
  grt::report_net_wire_length $net 1 0 1 $output/lengths.csv
}
set scene [sta::find_scene slow]
set layers [open $output/layers.txt w]
foreach layer [[ord::get_db_tech] getLayers] {
  if {[$layer getRoutingLevel] == 0} continue
  puts $layers "[$layer getName] [expr {[est::layer_resistance $layer $scene] * 1e-6}]\
    [expr {[est::layer_capacitance $layer $scene] * 1e9}]"
}
close $layers

# EXTRACTED
read_spef -corner slow $::env(COMPARE_SPEF)
write_slack $summary extracted
write_endpoint_slacks $output/endpoints_extracted.txt
set ends {}
foreach path_end [find_timing_paths -path_delay max -group_path_count $::env(COMPARE_PATHS) \
                    -endpoint_path_count 1 -sort_by_slack] {
  lappend ends [list [get_property $path_end slack] $path_end]
}
set ends [lrange [lsort -real -index 0 $ends] 0 [expr {$::env(COMPARE_PATHS) - 1}]]
set nets [open $output/path_nets.txt w]
foreach entry $ends {
  foreach point [get_property [lindex $entry 1] points] {
    set pin [get_property $point pin]
    if {$pin eq "NULL"} { error "a point of the path to [get_full_name [get_property [lindex $entry 1] endpoint]] has no pin" }
    set net [get_nets -quiet -of_objects $pin]
    if {[llength $net] == 1} { puts $nets [get_full_name $net] }
  }
}
close $nets
puts $summary "paths [llength $ends] [lindex $ends end 0]"
close $summary
