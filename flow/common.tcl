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
# Clock wires are estimated on M5, where the tree is routed, not at the
# platform's averaged 51 ohm/um.
proc set_parasitics_estimate {} {
  global platform
  source $platform/setRC.tcl
  set_wire_rc -clock -layer M5
}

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
