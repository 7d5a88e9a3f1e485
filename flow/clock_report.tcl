source flow/common.tcl

# Insertion and skew are the specification's figures at SS, so only the slow
# libraries are loaded, and without derates, which belong to the timing
# checks and not to the tree.
read_corner_libraries slow
read_db $::env(CLOCK_DB)
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
unset_timing_derate
if {[info exists ::env(CLOCK_SPEF)] && $::env(CLOCK_SPEF) ne ""} {
  read_spef $::env(CLOCK_SPEF)
  set parasitics "extracted ($::env(CLOCK_SPEF))"
} else {
  set_parasitics_estimate
  estimate_parasitics -placement
  set parasitics "estimated from placement"
}
set insertion_cap 350.0
set skew_cap 80.0

# SINKS
# Every register clock pin and every SRAM clock pin on the clock counts.
# Clock gates are part of the tree, not sinks.
proc clocks_of {pin} {
  set names {}
  foreach clock [get_property $pin clocks] { lappend names [get_name $clock] }
  return $names
}

proc clock_sinks {clock} {
  set sinks {}
  foreach pin [get_pins -hierarchical */CLK] {
    set master [get_property [get_cells -of_objects $pin] ref_name]
    if {![string match SDF* $master] && ![string match DFF* $master]} continue
    if {[lsearch -exact [clocks_of $pin] $clock] < 0} continue
    lappend sinks $pin
  }
  foreach pin [get_pins -hierarchical */clk] {
    if {![string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} continue
    if {[lsearch -exact [clocks_of $pin] $clock] < 0} continue
    lappend sinks $pin
  }
  return $sinks
}

# PORT REGISTERS
# Registers that take a host or fabric-manager input, or drive such an output.
set port_registers {}
set link_inputs [get_ports -quiet {h* fm_*} -filter "direction == input"]
set link_outputs [get_ports -quiet {h* fm_*} -filter "direction == output"]
foreach path [find_timing_paths -from $link_inputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path endpoint]]] 1
}
foreach path [find_timing_paths -to $link_outputs -path_delay max -group_path_count 100000 -endpoint_path_count 1] {
  dict set port_registers [get_full_name [get_cells -of_objects [get_property $path startpoint]]] 1
}

# LATENCY
set failed 0
foreach clock {core_clk apb_clk} {
  set count 0
  set total 0.0
  set port_count 0
  set port_total 0.0
  set port_low 1e9
  set port_high -1e9
  set low 1e9
  set high -1e9
  set macro_low 1e9
  set macro_high -1e9
  foreach pin [clock_sinks $clock] {
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival eq "" || $arrival eq "INF" || $arrival eq "-INF"} {
      error "no clock arrival at [get_full_name $pin]"
    }
    incr count
    set total [expr {$total + $arrival}]
    set low [expr {min($low, $arrival)}]
    set high [expr {max($high, $arrival)}]
    if {[string match *clk [get_full_name $pin]] && [string match fakeram* [get_property [get_cells -of_objects $pin] ref_name]]} {
      set macro_low [expr {min($macro_low, $arrival)}]
      set macro_high [expr {max($macro_high, $arrival)}]
    }
    if {[dict exists $port_registers [get_full_name [get_cells -of_objects $pin]]]} {
      incr port_count
      set port_total [expr {$port_total + $arrival}]
      set port_low [expr {min($port_low, $arrival)}]
      set port_high [expr {max($port_high, $arrival)}]
    }
  }
  if {$count == 0} { error "no sinks found on $clock" }
  set mean [expr {$total / $count}]
  set skew [expr {$high - $low}]
  puts [format "CLOCK %s: %d sinks, insertion mean %.1f ps, min %.1f ps, max %.1f ps, skew %.1f ps (%s, SS, no derates)" \
    $clock $count $mean $low $high $skew $parasitics]
  if {$macro_high > 0} {
    puts [format "CLOCK %s: SRAM clock pins from %.1f to %.1f ps" $clock $macro_low $macro_high]
  }
  if {$port_count > 0} {
    puts [format "CLOCK %s: %d port registers, insertion mean %.1f ps, from %.1f to %.1f ps" \
      $clock $port_count [expr {$port_total / $port_count}] $port_low $port_high]
  }
  if {$clock eq "core_clk"} {
    if {$high > $insertion_cap} {
      puts [format "FAIL %s insertion %.1f ps over the %.0f ps cap" $clock $high $insertion_cap]
      set failed 1
    }
    if {$skew > $skew_cap} {
      puts [format "FAIL %s skew %.1f ps over the %.0f ps cap" $clock $skew $skew_cap]
      set failed 1
    }
  }
}
if {$failed} {
  puts "CLOCK CHECK FAILED"
  exit 1
}
puts "CLOCK CHECK PASSED"
