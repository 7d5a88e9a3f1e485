source flow/scan.tcl

# SCAN ORDER ON THE CLOCK TREE
# The chains stitched at placement cross from leaf to leaf at almost every
# stage, and a shift path between two leaves needs hold delay whenever its
# capture clock is not clearly earlier than its launch clock. The chains
# are cut again from the built tree, so that neighbouring stages share a leaf
# wherever possible. A leaf change costs wire plus a penalty for the hold
# delay it is expected to need.
set ::block_for_scan $block
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
set chains_of_clock {core_clk {0 1 2 3 4 5 6 7 8 9 10 11 12 13 14} apb_clk {15}}

# A sink pair's hold check sees the late derate on the capture clock and the
# early one on the launch clock below their common net, 5% each.
set derate_spread 0.05
# Of the leaf changes that got hold buffers in run route-11, 98% had more
# expected skew than this.
set skew_allowance 3.0
# wire in um that one ps of expected hold delay is worth
set hold_weight 30.0

proc early_arrival {iterm} {
  set pin [get_pins [[$iterm getInst] getName]/[[$iterm getMTerm] getName]]
  return [get_property $pin arrival_min_rise]
}

# CLOCK LEAVES
# Every clock net from each leaf to its port, with the early arrival at the
# net's driver. The early arrival at the fast corner is the one that hold
# checks launch with.
proc trace_clock_net {net} {
  global clock_parent clock_arrival
  while {![info exists clock_arrival([$net getName])]} {
    set driver [$net getFirstOutput]
    if {$driver eq "NULL"} {
      set clock_arrival([$net getName]) 0.0
      return
    }
    set clock_arrival([$net getName]) [early_arrival $driver]
    set inst [$driver getInst]
    set input [expr {[string match ICG* [[$inst getMaster] getName]] ? "CLK" : "A"}]
    set parent [[$inst findITerm $input] getNet]
    if {$parent eq "NULL"} { error "clock net [$net getName] has an open driver input" }
    set clock_parent([$net getName]) [$parent getName]
    set net $parent
  }
}

proc common_arrival {first second} {
  global clock_parent clock_arrival
  set above {}
  for {set net $first} {1} {set net $clock_parent($net)} {
    dict set above $net 1
    if {![info exists clock_parent($net)]} break
  }
  for {set net $second} {1} {set net $clock_parent($net)} {
    if {[dict exists $above $net]} { return $clock_arrival($net) }
    if {![info exists clock_parent($net)]} break
  }
  error "leaves $first and $second share no clock net"
}

array unset clock_parent
array unset clock_arrival
set leaf_flops {}
set leaf_clock {}
foreach inst [$block getInsts] {
  if {![string match SDFH* [[$inst getMaster] getName]]} continue
  set clock_pin [$inst findITerm CLK]
  set leaf [[$clock_pin getNet] getName]
  if {![dict exists $leaf_clock $leaf]} {
    dict set leaf_clock $leaf [clock_source $clock_pin]
    trace_clock_net [$clock_pin getNet]
  }
  dict lappend leaf_flops $leaf $inst
  set flop_arrival($inst) [early_arrival $clock_pin]
  set flop_place($inst) [$inst getLocation]
}

# EXPECTED HOLD DELAY
# Skew of a launch on one leaf into a capture on another, with the derates
# below their common net. Within a leaf it is taken as none.
proc leaf_skew {launch_leaf launch_arrival capture_leaf capture_arrival} {
  if {$launch_leaf eq $capture_leaf} { return 0.0 }
  set common [common_arrival $launch_leaf $capture_leaf]
  return [expr {$capture_arrival - $launch_arrival
    + $::derate_spread * ($capture_arrival + $launch_arrival - 2 * $common)}]
}

proc distance {first second} {
  lassign $first x1 y1
  lassign $second x2 y2
  return [expr {(abs($x1 - $x2) + abs($y1 - $y2)) / double($::microns)}]
}

# CHAINS AS TRACED
# A stage is followed through buffers to the next SI. Used for the figures
# before the new order.
proc next_stage {net} {
  set pending [list $net]
  set found {}
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {![$iterm isInputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match SDFH* $master] && [[$iterm getMTerm] getName] eq "SI"} {
        lappend found $inst
      } elseif {[regexp {^(BUF|HB)} $master]} {
        set output [$inst getFirstOutput]
        if {$output ne "NULL" && [$output getNet] ne "NULL"} { lappend pending [$output getNet] }
      }
    }
  }
  if {[llength $found] > 1} { error "[llength $found] SI pins follow net [$net getName]" }
  return [lindex $found 0]
}

proc traced_chain {index} {
  set chain {}
  set flop [next_stage [net_of_bterm [ord::get_db_block] scan_in\[$index\]]]
  while {$flop ne ""} {
    lappend chain $flop
    set flop [next_stage [output_net $flop]]
  }
  return $chain
}

proc chain_figures {chains} {
  global flop_arrival flop_place
  set changes 0
  set expected 0
  set wire 0.0
  foreach chain $chains {
    foreach launch [lrange $chain 0 end-1] capture [lrange $chain 1 end] {
      set wire [expr {$wire + [distance $flop_place($launch) $flop_place($capture)]}]
      set launch_leaf [[[$launch findITerm CLK] getNet] getName]
      set capture_leaf [[[$capture findITerm CLK] getNet] getName]
      if {$launch_leaf eq $capture_leaf} continue
      incr changes
      set skew [leaf_skew $launch_leaf $flop_arrival($launch) $capture_leaf $flop_arrival($capture)]
      if {$skew > $::skew_allowance} { incr expected }
    }
  }
  return [format "%d leaf changes, %d above %.0f ps expected skew, %.0f um between stages" \
    $changes $expected $::skew_allowance $wire]
}

set old_chains {}
for {set index 0} {$index < 16} {incr index} { lappend old_chains [traced_chain $index] }
puts "SCAN ORDER before: [chain_figures $old_chains]"

# CHAIN MEMBERS
# The leaves of each clock are listed depth first down the tree, and the
# list is cut into chains of the old lengths. A chain then covers whole
# subtrees, whose leaves share most of their clock path. Children are
# visited from west to east.
proc subtree_centre {net} {
  global clock_children leaf_flops flop_place subtree_sum
  if {[info exists subtree_sum($net)]} { return $subtree_sum($net) }
  set sum_x 0.0
  set sum_y 0.0
  set count 0
  if {[dict exists $leaf_flops $net]} {
    foreach flop [dict get $leaf_flops $net] {
      lassign $flop_place($flop) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count
    }
  }
  if {[info exists clock_children($net)]} {
    foreach child $clock_children($net) {
      lassign [subtree_centre $child] x y child_count
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      incr count $child_count
    }
  }
  set subtree_sum($net) [list $sum_x $sum_y $count]
  return $subtree_sum($net)
}

proc depth_first {net} {
  global clock_children leaf_flops flop_place
  set flops {}
  if {[dict exists $leaf_flops $net]} {
    set placed {}
    foreach flop [dict get $leaf_flops $net] { lappend placed [list [lindex $flop_place($flop) 0] $flop] }
    foreach item [lsort -integer -index 0 $placed] { lappend flops [lindex $item 1] }
  }
  if {[info exists clock_children($net)]} {
    set children {}
    foreach child $clock_children($net) {
      lassign [subtree_centre $child] sum_x sum_y count
      lappend children [list [expr {$sum_x / max(1, $count)}] $child]
    }
    foreach item [lsort -real -index 0 $children] { lappend flops {*}[depth_first [lindex $item 1]] }
  }
  return $flops
}

array unset clock_children
array unset subtree_sum
array unset linked
set roots {}
dict for {leaf clock} $leaf_clock {
  for {set net $leaf} {[info exists clock_parent($net)]} {set net $clock_parent($net)} {
    if {[info exists linked($net)]} break
    set linked($net) 1
    lappend clock_children($clock_parent($net)) $net
  }
  for {set net $leaf} {[info exists clock_parent($net)]} {set net $clock_parent($net)} {}
  dict set roots $clock $net
}

set members {}
dict for {clock indices} $chains_of_clock {
  set flops [depth_first [dict get $roots $clock]]
  set count [llength $flops]
  set clock_flops 0
  dict for {leaf source} $leaf_clock {
    if {$source eq $clock} { incr clock_flops [llength [dict get $leaf_flops $leaf]] }
  }
  if {$count != $clock_flops} { error "the $clock tree reaches $count of its $clock_flops registers" }
  set chain_count [llength $indices]
  set parts {}
  for {set part 0} {$part < $chain_count} {incr part} {
    set first [expr {$part * $count / $chain_count}]
    set last [expr {($part + 1) * $count / $chain_count - 1}]
    set part_flops [lrange $flops $first $last]
    set sum_x 0.0
    foreach flop $part_flops { set sum_x [expr {$sum_x + [lindex $flop_place($flop) 0]}] }
    lappend parts [list [expr {$sum_x / [llength $part_flops]}] $part_flops]
  }
  # scan ports 0 to 7 lie west, 8 to 15 east
  foreach index $indices item [lsort -real -index 0 $parts] {
    dict set members $index [lindex $item 1]
  }
}

# LEAF ORDER
# Each chain is a path through its leaves from the scan_in buffer to the
# scan_out buffer: nearest neighbour first, then segment reversal and
# segment moves until neither shortens it.
proc path_cost {path} {
  global edge_cost
  set cost 0.0
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set cost [expr {$cost + $edge_cost($from,$to)}]
  }
  return $cost
}

proc improve_path {path} {
  set best [path_cost $path]
  set improved 1
  while {$improved} {
    set improved 0
    set last [expr {[llength $path] - 2}]
    for {set first 1} {$first < $last} {incr first} {
      for {set second [expr {$first + 1}]} {$second <= $last} {incr second} {
        set trial [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $second]] \
          [lrange $path [expr {$second + 1}] end]]
        set cost [path_cost $trial]
        if {$cost < $best - 1e-6} {
          set path $trial
          set best $cost
          set improved 1
        }
      }
    }
    foreach size {1 2 3} {
      for {set first 1} {$first + $size - 1 <= $last} {incr first} {
        set segment [lrange $path $first [expr {$first + $size - 1}]]
        set rest [lreplace $path $first [expr {$first + $size - 1}]]
        for {set place 1} {$place < [llength $rest]} {incr place} {
          set trial [linsert $rest $place {*}$segment]
          set cost [path_cost $trial]
          if {$cost < $best - 1e-6} {
            set path $trial
            set best $cost
            set improved 1
            break
          }
        }
      }
    }
  }
  return $path
}

proc order_leaves {groups start end} {
  global edge_cost group_place group_arrival hold_weight skew_allowance
  array unset edge_cost
  set nodes [concat start [dict keys $groups] end]
  set group_place(start) $start
  set group_place(end) $end
  foreach from $nodes {
    foreach to $nodes {
      if {$from eq $to} continue
      set cost [distance $group_place($from) $group_place($to)]
      if {$from ni {start end} && $to ni {start end}} {
        set skew [leaf_skew $from $group_arrival($from) $to $group_arrival($to)]
        set cost [expr {$cost + $hold_weight * max(0.0, $skew - $skew_allowance)}]
      }
      set edge_cost($from,$to) $cost
    }
  }
  set left [dict keys $groups]
  set path start
  while {[llength $left]} {
    set best ""
    foreach node $left {
      if {$best eq "" || $edge_cost([lindex $path end],$node) < $edge_cost([lindex $path end],$best)} {
        set best $node
      }
    }
    lappend path $best
    set left [lsearch -all -inline -exact -not $left $best]
  }
  lappend path end
  return [lrange [improve_path $path] 1 end-1]
}

# FLOPS WITHIN A LEAF
# A short open path from the flop nearest the previous stage, ending towards
# the next leaf.
proc open_path_length {path entry exit} {
  global flop_place
  set length [expr {[distance $entry $flop_place([lindex $path 0])] + [distance $flop_place([lindex $path end]) $exit]}]
  foreach from [lrange $path 0 end-1] to [lrange $path 1 end] {
    set length [expr {$length + [distance $flop_place($from) $flop_place($to)]}]
  }
  return $length
}

proc order_flops {flops entry exit} {
  global flop_place
  set best ""
  foreach flop $flops {
    if {$best eq "" || [distance $flop_place($flop) $entry] < [distance $flop_place($best) $entry]} { set best $flop }
  }
  set path [list $best]
  set left [lsearch -all -inline -exact -not $flops $best]
  while {[llength $left]} {
    set here $flop_place([lindex $path end])
    set best ""
    foreach flop $left {
      if {$best eq "" || [distance $flop_place($flop) $here] < [distance $flop_place($best) $here]} { set best $flop }
    }
    lappend path $best
    set left [lsearch -all -inline -exact -not $left $best]
  }

  set best_cost [open_path_length $path $entry $exit]
  set improved 1
  while {$improved} {
    set improved 0
    for {set first 0} {$first < [llength $path] - 1} {incr first} {
      for {set second [expr {$first + 1}]} {$second < [llength $path]} {incr second} {
        set trial [concat [lrange $path 0 [expr {$first - 1}]] [lreverse [lrange $path $first $second]] \
          [lrange $path [expr {$second + 1}] end]]
        set cost [open_path_length $trial $entry $exit]
        if {$cost < $best_cost - 1e-6} {
          set path $trial
          set best_cost $cost
          set improved 1
        }
      }
    }
  }
  return $path
}

proc port_place {index name} {
  set bterm [[ord::get_db_block] findBTerm $name\[$index\]]
  set buffer [port_buffer_of $bterm]
  if {$buffer eq ""} {
    lassign [$bterm getFirstPinLocation] found x y
    return [list $x $y]
  }
  return [$buffer getLocation]
}

set new_chains {}
for {set index 0} {$index < 16} {incr index} {
  array unset group_place
  array unset group_arrival
  set groups {}
  foreach flop [dict get $members $index] {
    dict lappend groups [[[$flop findITerm CLK] getNet] getName] $flop
  }
  dict for {leaf flops} $groups {
    set sum_x 0.0
    set sum_y 0.0
    set sum_arrival 0.0
    foreach flop $flops {
      lassign $flop_place($flop) x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
      set sum_arrival [expr {$sum_arrival + $flop_arrival($flop)}]
    }
    set count [llength $flops]
    set group_place($leaf) [list [expr {$sum_x / $count}] [expr {$sum_y / $count}]]
    set group_arrival($leaf) [expr {$sum_arrival / $count}]
  }
  set start [port_place $index scan_in]
  set end [port_place $index scan_out]
  set leaves [order_leaves $groups $start $end]

  set chain {}
  set entry $start
  foreach leaf $leaves next [concat [lrange $leaves 1 end] end] {
    set exit [expr {$next eq "end" ? $end : $group_place($next)}]
    set flops [order_flops [dict get $groups $leaf] $entry $exit]
    lappend chain {*}$flops
    set entry $flop_place([lindex $flops end])
  }

  # never end on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  for {set tail $last} {$tail >= 0} {incr tail -1} {
    if {![string match *.stage1* [[lindex $chain $tail] getName]]} break
  }
  if {$tail < 0} { error "chain $index holds only synchronizer first stages" }
  if {$tail != $last} {
    set chain [concat [lreplace $chain $tail $tail] [list [lindex $chain $tail]]]
  }
  lappend new_chains $chain
  puts "SCAN ORDER chain $index [dict get $leaf_clock [lindex $leaves 0]] [llength $chain] flops on [llength $leaves] leaves"
}
puts "SCAN ORDER after: [chain_figures $new_chains]"

# RESTITCHING
# Every SI and every scan_out buffer input is freed before the chains are
# connected again, so connect_chain finds no old chain end to remove. Buffers
# that drove only freed pins are removed.
set freed {}
foreach chain $old_chains {
  foreach flop $chain {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne "NULL"} { lappend freed [[$iterm getNet] getName] }
    $iterm disconnect
  }
}
for {set index 0} {$index < 16} {incr index} {
  set buffer [port_buffer_of [$block findBTerm scan_out\[$index\]]]
  if {$buffer eq ""} { error "scan_out\[$index\] has no port buffer" }
  set iterm [$buffer findITerm A]
  if {[$iterm getNet] ne "NULL"} { lappend freed [[$iterm getNet] getName] }
  $iterm disconnect
}

set index 0
foreach chain $new_chains {
  connect_chain $block $index $chain $port_buffer
  incr index
}

set removed 0
while {[llength $freed]} {
  set net [$block findNet [lindex $freed 0]]
  set freed [lrange $freed 1 end]
  if {$net eq "NULL" || [llength [$net getBTerms]]} continue
  set loads 0
  foreach iterm [$net getITerms] { if {[$iterm isInputSignal]} { incr loads } }
  if {$loads} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} {
    odb::dbNet_destroy $net
    continue
  }
  set inst [$driver getInst]
  if {![regexp {^(BUF|HB)} [[$inst getMaster] getName]] || [string match port_buffer_* [$inst getName]]} continue
  set input [[$inst findITerm A] getNet]
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $net
  if {$input ne "NULL"} { lappend freed [$input getName] }
  incr removed
}
puts "SCAN ORDER removed $removed buffers left without loads"

set traced {}
for {set index 0} {$index < 16} {incr index} { lappend traced [traced_chain $index] }
if {$traced ne $new_chains} { error "the stitched chains differ from the new order" }
write_chain_description $stages/5_scan_chains.txt

estimate_parasitics -placement
report_placement_timing "scan order"
