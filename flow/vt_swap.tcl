# THRESHOLD-VOLTAGE SWAPS
# The three flavors of a cell share one layout, so a swap between them needs
# no new wire and the extracted parasitics stay valid. The swaps are made
# here by master rather than by repair_timing, whose incremental global
# route around the repair destroyed the detailed wires of every net on a
# swapped cell (374 of route-11's nets lost theirs in a trial of the routed
# database). Each pass takes the worst path of every endpoint under the
# margin and moves each data cell on it one flavor faster (R to L, L to
# SL). A pass that breaks hold is undone, and the passes stop there.
proc faster_flavor {master} {
  if {[regexp {^(.*)_R$} $master -> base]} { return ${base}_L }
  if {[regexp {^(.*)_L$} $master -> base]} { return ${base}_SL }
  return ""
}

proc hold_slacks {} {
  set functional [sta::time_sta_ui [sta::worst_slack_cmd min]]
  unset_case_analysis [get_ports scan_en]
  unset_case_analysis [get_ports scan_mode]
  set shift [sta::time_sta_ui [sta::worst_slack_cmd min]]
  set_case_analysis 0 [get_ports scan_en]
  set_case_analysis 0 [get_ports scan_mode]
  return [expr {min($functional, $shift)}]
}

proc slvt_share {} {
  set cells 0
  set slvt 0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [regexp {^(TAPCELL|FILLER|DECAP)} [$master getName]]} continue
    incr cells
    if {[string match *_SL [$master getName]]} { incr slvt }
  }
  return [expr {double($slvt) / $cells}]
}

proc swap_threshold_voltages {margin max_share} {
  set db [ord::get_db]
  set total 0
  set hold_floor [expr {min(0.0, [hold_slacks])}]
  for {set pass 1} {$pass <= 20} {incr pass} {
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    if {$setup >= $margin} break
    if {[slvt_share] >= $max_share} {
      puts [format "VT SWAP pass %d: SLVT share %.1f%% reached, setup %.1f ps" $pass [expr {100 * [slvt_share]}] $setup]
      break
    }
    set swaps {}
    foreach path_end [find_timing_paths -path_delay max -group_path_count 1000 -endpoint_path_count 1 \
                        -slack_max $margin] {
      foreach pin [[$path_end path] pins] {
        if {![$pin is_driver]} continue
        set inst [sta::sta_to_db_inst [$pin instance]]
        if {$inst eq "NULL" || [dict exists $swaps $inst]} continue
        set net [[$inst getFirstOutput] getNet]
        if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
        set old [[$inst getMaster] getName]
        set new [faster_flavor $old]
        if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
        dict set swaps $inst $old
      }
    }
    if {![dict size $swaps]} break
    dict for {inst old} $swaps { $inst swapMaster [$db findMaster [faster_flavor $old]] }
    set hold [hold_slacks]
    if {$hold < $hold_floor} {
      dict for {inst old} $swaps { $inst swapMaster [$db findMaster $old] }
      puts [format "VT SWAP pass %d undone: %d swaps took hold to %.1f ps" $pass [dict size $swaps] $hold]
      break
    }
    incr total [dict size $swaps]
    puts [format "VT SWAP pass %d: %d swaps, setup %.1f ps, hold %.1f ps" $pass [dict size $swaps] \
      [sta::time_sta_ui [sta::worst_slack_cmd max]] $hold]
  }
  return $total
}

# SLEW SWAPS
# A faster flavor drives harder, so the driver of each slew miss is moved one
# flavor faster too, again with no new wire. A pass that breaks hold or adds
# misses is undone. Misses that stay go to an ECO round.
proc slew_miss_pins {} {
  sta::redirect_string_begin
  report_check_types -max_slew -violators -format end
  set report [sta::redirect_string_end]
  set pins {}
  foreach line [split $report "\n"] {
    if {[regexp {^(\S+)\s+[-0-9.]+\s+[-0-9.]+\s+[-0-9.]+ \(VIOLATED\)} $line -> name]} {
      lappend pins $name
    }
  }
  return [lsort -unique $pins]
}

proc swap_slew_drivers {max_share} {
  set db [ord::get_db]
  set total 0
  set hold_floor [expr {min(0.0, [hold_slacks])}]
  for {set pass 1} {$pass <= 3} {incr pass} {
    set misses [sta::max_slew_violation_count]
    if {$misses == 0 || [slvt_share] >= $max_share} break
    set swaps {}
    foreach name [slew_miss_pins] {
      set pin [get_pins -quiet $name]
      if {$pin eq ""} continue
      set iterm [sta::sta_to_db_pin $pin]
      if {$iterm eq "NULL"} continue
      set net [$iterm getNet]
      if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
      foreach driver [$net getITerms] {
        if {![$driver isOutputSignal]} continue
        set inst [$driver getInst]
        if {[dict exists $swaps $inst]} continue
        set old [[$inst getMaster] getName]
        set new [faster_flavor $old]
        if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
        dict set swaps $inst $old
      }
    }
    if {![dict size $swaps]} break
    dict for {inst old} $swaps { $inst swapMaster [$db findMaster [faster_flavor $old]] }
    set hold [hold_slacks]
    set after [sta::max_slew_violation_count]
    if {$hold < $hold_floor || $after >= $misses} {
      dict for {inst old} $swaps { $inst swapMaster [$db findMaster $old] }
      puts [format "SLEW SWAP pass %d undone: %d swaps, %d misses to %d, hold %.1f ps" $pass \
        [dict size $swaps] $misses $after $hold]
      break
    }
    incr total [dict size $swaps]
    puts [format "SLEW SWAP pass %d: %d swaps, %d misses to %d, hold %.1f ps" $pass [dict size $swaps] \
      $misses $after $hold]
  }
  return $total
}

# HOLD SWAPS
# A hold miss on the routed database is mended the same way in reverse:
# every data cell on the worst hold path of each endpoint under the margin
# moves one flavor slower (SL to L, L to R), again with no new wire. A pass
# that takes setup below its floor is undone.
proc slower_flavor {master} {
  if {[regexp {^(.*)_SL$} $master -> base]} { return ${base}_L }
  if {[regexp {^(.*)_L$} $master -> base]} { return ${base}_R }
  return ""
}

proc swap_hold_paths {margin setup_floor} {
  set db [ord::get_db]
  set total 0
  for {set pass 1} {$pass <= 10} {incr pass} {
    set hold [hold_slacks]
    if {$hold >= $margin} break
    set swaps {}
    foreach scan_free {0 1} {
      if {$scan_free} {
        unset_case_analysis [get_ports scan_en]
        unset_case_analysis [get_ports scan_mode]
      }
      foreach path_end [find_timing_paths -path_delay min -group_path_count 1000 -endpoint_path_count 1 \
                          -slack_max $margin] {
        foreach pin [[$path_end path] pins] {
          if {![$pin is_driver]} continue
          set inst [sta::sta_to_db_inst [$pin instance]]
          if {$inst eq "NULL" || [dict exists $swaps $inst]} continue
          set net [[$inst getFirstOutput] getNet]
          if {$net eq "NULL" || [$net getSigType] eq "CLOCK"} continue
          set old [[$inst getMaster] getName]
          set new [slower_flavor $old]
          if {$new eq "" || [$db findMaster $new] eq "NULL"} continue
          dict set swaps $inst $old
        }
      }
      if {$scan_free} {
        set_case_analysis 0 [get_ports scan_en]
        set_case_analysis 0 [get_ports scan_mode]
      }
    }
    if {![dict size $swaps]} break
    dict for {inst old} $swaps { $inst swapMaster [$db findMaster [slower_flavor $old]] }
    set setup [sta::time_sta_ui [sta::worst_slack_cmd max]]
    set after [hold_slacks]
    if {$setup < $setup_floor || $after <= $hold} {
      dict for {inst old} $swaps { $inst swapMaster [$db findMaster $old] }
      puts [format "HOLD SWAP pass %d undone: %d swaps, hold %.1f to %.1f ps, setup %.1f ps" $pass \
        [dict size $swaps] $hold $after $setup]
      break
    }
    incr total [dict size $swaps]
    puts [format "HOLD SWAP pass %d: %d swaps, hold %.1f to %.1f ps, setup %.1f ps" $pass \
      [dict size $swaps] $hold $after $setup]
  }
  return $total
}
