# SETTINGS
set project_root [pwd]
set flow_work $::env(FLOW_WORK)
set stages $flow_work/stages
set synth_results $flow_work/results/asap7/dcm/base
set platform $::env(FLOW_HOME)/platforms/asap7
set macro_masters {fakeram_256x128 fakeram7_256x34 fakeram7_256x32 fakeram7_64x256}
set signal_layers {M2 M7}
set clock_layers {M5 M7}
set power_layers {M8 M9}
set halo 2.0
set row_min_width 14.0
set target_utilization 0.52
set aspect_ratio 1.4
set place_density 0.60
set port_buffer BUFx4_ASAP7_75t_L

# LIBRARIES
proc read_corner_libraries {{corners {slow fast}}} {
  global platform macro_masters
  define_corners {*}$corners
  foreach corner $corners {
    set process [dict get {slow SS fast FF} $corner]
    foreach vt {L R SL} {
      foreach {group release} {AO 211120.lib.gz INVBUF 220122.lib.gz OA 211120.lib.gz SIMPLE 211120.lib.gz SEQ 220123.lib} {
        read_liberty -corner $corner $platform/lib/NLDM/asap7sc7p5t_${group}_${vt}VT_${process}_nldm_$release
      }
    }
    foreach macro $macro_masters {
      read_liberty -corner $corner $platform/lib/NLDM/$macro.lib
    }
  }
}

# PARASITICS
# The layer and signal values of flow/wire_rc.tcl replace the platform's,
# which read well below extraction. Clock wires are estimated on M5, where
# the tree is routed, not at the platform's averaged 51 ohm/um.
proc set_parasitics_estimate {} {
  global platform project_root
  source $platform/setRC.tcl
  source $project_root/flow/wire_rc.tcl
  set_wire_rc -clock -layer M5
}

# GLOBAL ROUTE
# The global-route stage and scripts/compare_parasitics.tcl route with the
# same settings.
proc set_global_route_adjustments {} {
  global signal_layers
  # The stock quarter of each layer's tracks is held back for the detailed
  # router. M6 is the only horizontal layer over the macros. The first route
  # overflowed on it alone, over the node store, and cleared only by long
  # detours (run route-1), so M6 keeps more of its tracks. An overflow stops
  # the stage, since detailed routing of a congested guide set does not
  # converge.
  set_global_routing_layer_adjustment [join $signal_layers -] 0.25
  # The rebuilt placements of the frozen RTL overflowed on M4 and M6 alone,
  # over and between the walk-cache way, tag and node-store SRAMs east of the
  # central channel, where the banks' read data crosses to logic on both
  # sides: 202 after five extra iterations with M4 at 25% and M6 at 15% held
  # back, 5 with 15% and 5% (run route-7, on the placed database). M4 to M6
  # stand at 27 to 33% use over the whole block, so the detailed router keeps
  # room there.
  set_global_routing_layer_adjustment M6 0.05
  set_global_routing_layer_adjustment M4 0.15
  # M2 and M3 carry the cells' pin access. The detailed router's first pass
  # over the stock guides left 24,877 violations, 15,000 of them on M2, while
  # M5 and M7 ran under 11% (run route-4), so both give up more of their
  # tracks to the layers above.
  set_global_routing_layer_adjustment M2 0.6
  set_global_routing_layer_adjustment M3 0.45
}

# Without resistance-aware layer assignment the router left long nets on
# M2 and M3, at four times the resistance of M6, and the slack at global
# route was -712 ps against -42 ps with it (run route-2).
set global_route_options {-congestion_iterations 50 -resistance_aware -critical_nets_percentage 10 -verbose}

# CONSTRAINTS
# Every query in the SDC must match something, so a constraint that names a
# changed register fails here instead of silently dropping out.
proc read_constraints {file} {
  foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
    rename ::$command ::checked_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set found [::checked_COMMAND {*}$args]
      if {[llength $found] == 0 && [lsearch -exact $args -quiet] < 0} {
        error "COMMAND $args matches nothing"
      }
      return $found
    }]
  }
  set status [catch {read_sdc $file} message]
  foreach command {get_ports get_pins get_cells get_clocks get_nets get_lib_cells} {
    rename ::$command {}
    rename ::checked_$command ::$command
  }
  if {$status} { error "reading $file: $message" }
}

# Unconstrained endpoints, unclocked registers and missing port delays stop
# the flow.
proc check_constraints {} {
  set report [sta::redirect_string_begin]
  check_setup -verbose
  set report [sta::redirect_string_end]
  puts $report
  if {[string trim $report] ne ""} {
    error "check_setup found problems"
  }
}

# TIMING REPORTS
proc report_placement_timing {label} {
  set worst [sta::time_sta_ui [sta::worst_slack_cmd max]]
  set total [sta::time_sta_ui [sta::total_negative_slack_cmd max]]
  puts [format "TIMING %s: setup WNS %.1f ps, TNS %.1f ps" $label $worst $total]
}
