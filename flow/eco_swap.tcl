source flow/common.tcl
# The stage's last step swaps on the ECO database in place. eco.tcl also
# calls it on the routed database before any ECO round, with SWAP_INPUT,
# SWAP_OUTPUT and SWAP_STATUS set: it then writes its figures to the status
# file and leaves the judgement to the caller.
set input [expr {[info exists ::env(SWAP_INPUT)] ? $::env(SWAP_INPUT) : "$stages/8_eco"}]
set output [expr {[info exists ::env(SWAP_OUTPUT)] ? $::env(SWAP_OUTPUT) : "$stages/8_eco"}]
read_corner_libraries
read_db $input.odb
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
foreach corner {slow fast} {
  read_spef -corner $corner $input.spef
}
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
set block [ord::get_db_block]

proc setup_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd max]] }
proc hold_slack {} { return [sta::time_sta_ui [sta::worst_slack_cmd min]] }
puts [format "TIMING before swaps: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" [setup_slack] \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] [hold_slack]]

# THRESHOLD-VOLTAGE SWAPS
# The three flavors of a cell share one layout, so a swap between them needs
# no new wires and the extracted parasitics stay valid. The resizer is held
# to same-footprint changes without buffering, and any change it makes
# beyond the flavor (a stronger drive of the same footprint) is undone,
# because a different drive can move pins under the routed wires. The
# resizer needs an incremental global route around it even when no wire
# changes; without one it stopped on signal 11 in GlobalRouter::addDirtyNet
# (route-9's final database).
set setup_margin 30
set masters {}
foreach inst [$block getInsts] {
  dict set masters [$inst getName] [[$inst getMaster] getName]
}
global_route -start_incremental
repair_timing -setup -setup_margin $setup_margin -match_cell_footprint -skip_pin_swap \
  -skip_gate_cloning -skip_buffering -skip_size_down -skip_buffer_removal -skip_last_gasp
set db [ord::get_db]
set swapped 0
set undone 0
foreach inst [$block getInsts] {
  set old [dict get $masters [$inst getName]]
  set new [[$inst getMaster] getName]
  if {$old eq $new} continue
  if {[regsub {_(L|R|SL)$} $old {}] eq [regsub {_(L|R|SL)$} $new {}]} {
    incr swapped
    puts "ECO SWAP [$inst getName] $old to $new"
  } else {
    $inst swapMaster [$db findMaster $old]
    incr undone
    puts "ECO UNDONE [$inst getName] $old to $new"
  }
}
global_route -end_incremental
puts "ECO $swapped threshold-voltage swaps, $undone other changes undone"
foreach corner {slow fast} {
  read_spef -corner $corner $input.spef
}
set setup [setup_slack]
set hold [hold_slack]
puts [format "TIMING after swaps: setup WNS %.1f ps, TNS %.1f ps, hold WNS %.1f ps" $setup \
  [sta::time_sta_ui [sta::total_negative_slack_cmd max]] $hold]
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
set shift_hold [hold_slack]
puts [format "TIMING after swaps, scan enable free: hold WNS %.1f ps" $shift_hold]
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
set slew [sta::max_slew_violation_count]
set capacitance [sta::max_capacitance_violation_count]
puts "ELECTRICAL after swaps: $slew slew, $capacitance capacitance misses"
if {[info exists ::env(SWAP_STATUS)]} {
  set status [open $::env(SWAP_STATUS) w]
  puts $status [list $setup $hold $shift_hold [expr {$slew + $capacitance}] $swapped]
  close $status
} elseif {$hold < 0 || $shift_hold < 0} {
  error "threshold-voltage swaps left hold at $hold ps ($shift_hold ps with scan enable free)"
}
write_db $output.odb
if {$output ne $input} { file copy -force $input.spef $output.spef }
