# CLOCKS
create_clock -name core_clk -period $core_period [get_ports core_clk]
create_clock -name apb_clk -period $apb_period [get_ports apb_clk]
set_clock_uncertainty -setup 35 [all_clocks]
set_clock_uncertainty -hold 8 [all_clocks]
if {[info exists ::clock_tree_built] && $::clock_tree_built} {
  set_propagated_clock [all_clocks]
}

# MODE
# Scan enable and test mode are held for the whole mode (0 in func, 1 in
# shift), so only the paths of that mode are timed.
set_case_analysis $scan_value [get_ports scan_mode]
set_case_analysis $scan_value [get_ports scan_en]

# DRIVERS AND LOADS
# A timing view for the chip level is written without the driving cell,
# which would otherwise be counted into every arc of the view.
if {![info exists ::timing_view] || !$::timing_view} {
  set_driving_cell -lib_cell BUFx4_ASAP7_75t_L -pin Y [all_inputs]
}
set_load 4 [all_outputs]

# DERATES
set_timing_derate -early 0.95 -cell_delay
set_timing_derate -late 1.05 -cell_delay
set_timing_derate -early 0.95 -net_delay
set_timing_derate -late 1.05 -net_delay
# The SRAMs have only a typical view, so they get a 10% margin: on their
# clock-to-output delay, and on their setup and hold checks (-cell_delay
# reaches only the delay arcs; -cell_check -late raises the setup time and
# -cell_check -early the hold time, 50 ps to 55 ps each).
set_timing_derate -early 0.90 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_delay [get_lib_cells */fakeram*]
set_timing_derate -early 1.10 -cell_check [get_lib_cells */fakeram*]
set_timing_derate -late 1.10 -cell_check [get_lib_cells */fakeram*]

# PORT BUDGETS
source /opt/signoff/sdc.tcl
set core_outside [at_mean_arrival core_clk]
set apb_outside [at_mean_arrival apb_clk]

proc set_port_budget {outside budget ports} {
  set all [get_ports $ports]
  set inputs [get_ports -quiet $ports -filter "direction == input"]
  set outputs [get_ports -quiet $ports -filter "direction == output"]
  if {[llength $inputs]} {
    set_input_delay {*}$outside -max $budget $inputs
    set_input_delay {*}$outside -min 0 $inputs
  }
  if {[llength $outputs]} {
    set_output_delay {*}$outside -max $budget $outputs
    set_output_delay {*}$outside -min 0 $outputs
  }
}

# host links
set_port_budget $core_outside $host_budget {h0_* h1_* h2_* h3_* h4_* h5_* h6_* h7_*}

# fabric-manager link
set_port_budget $core_outside $fabric_budget {fm_*}

# APB
set_port_budget $apb_outside $apb_budget {apb_p*}

# resets and scan
set_port_budget $core_outside $other_budget {core_rst_n scan_en scan_mode}
# chain 15 is the apb_clk chain
for {set chain 0} {$chain < 15} {incr chain} {
  set_port_budget $core_outside $other_budget [list scan_in\[$chain\] scan_out\[$chain\]]
}
set_port_budget $apb_outside $other_budget {apb_rst_n scan_in[15] scan_out[15]}

# CLOCK CROSSINGS
# Every path between the clocks passes one of the handshakes of the
# configuration copy. The single-bit requests and acknowledgments enter the
# first stage of a two-flop synchronizer, and the held copies (200 bits of
# configuration, 68 of status) are captured only after the request has passed
# the synchronizer. Each path is bounded by one core_clk period, so the copy
# settles before its request is seen, and has no hold check between unrelated
# clocks.
set apb_to_core [get_pins {u_config_sync.core_sync.stage1*/D u_config_sync.cfg_bits*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks apb_clk] -to $apb_to_core
set_false_path -hold -from [get_clocks apb_clk] -to $apb_to_core

# Status copies and the returning acknowledgment, core_clk to apb_clk
set core_to_apb [get_pins {u_config_sync.apb_sync.stage1*/D u_config_sync.status_peak_node_reads*/D
  u_config_sync.status_node_reads*/D u_config_sync.status_releases_done*/D
  u_config_sync.status_ack_dropped*/D u_config_sync.status_core_ready*/D}]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks core_clk] -to $core_to_apb
set_false_path -hold -from [get_clocks core_clk] -to $core_to_apb

# RESET PINS
# A reset pin is asynchronous to its clock and enters a two-flop
# synchronizer, so it gets the same bound as a crossing and no hold check.
set core_reset_sync [get_pins u_core_reset.sync.stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports core_rst_n] -to $core_reset_sync
set_false_path -hold -from [get_ports core_rst_n] -to $core_reset_sync

# APB reset pin into its own synchronizer
set apb_reset_sync [get_pins u_apb_reset.sync.stage1*/D]
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports apb_rst_n] -to $apb_reset_sync
set_false_path -hold -from [get_ports apb_rst_n] -to $apb_reset_sync
