source flow/common.tcl
read_corner_libraries
read_db $stages/4_repair.odb
read_constraints $project_root/constraints/func.sdc
set_parasitics_estimate
set_routing_layers -signal [join $signal_layers -] -clock [join $clock_layers -]
set_dont_use $::env(DONT_USE)
# Scan flops are barred from synthesis, which maps plain flops that a script
# swaps for SDFHx1, but the repairs may size them up: the worst extracted
# path of run route-11 started at an SDFHx1 whose QN drove 12.3 fF at a
# 158.8 ps slew, 129.3 ps after its clock.
unset_dont_use [get_lib_cells {SDFHx2_* SDFHx3_* SDFHx4_*}]
set db [ord::get_db]
set block [ord::get_db_block]

# MACRO CLOCK PINS
# The tree builder would put the ten SRAMs on a tree of their own, clocked
# well ahead of the registers. Their clock pins are taken off the clock net
# here and hung on the register tree once it is built.
set macro_clocks {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}
puts "CTS detached [dict size $macro_clocks] macro clock pins"

# APB RESET SYNCHRONIZER
# The placer keeps the APB reset synchronizer beside its pin at the south
# edge, while every other register that apb_clk reaches without a gate lies
# under the north edge. The leaf nets they shared then spanned the die and
# missed the clock slew limit at TT (65.7 ps against 60 ps, run route-9).
# The synchronizer is moved to the centre of those registers. The long wire
# moves to the raw reset pin's input, which is asynchronous.
set apb_sinks {}
set reset_sync {}
foreach iterm [[$block findNet apb_clk] getITerms] {
  if {[$iterm isOutputSignal]} continue
  set inst [$iterm getInst]
  if {[string match ICG* [[$inst getMaster] getName]]} continue
  if {[string match u_apb_reset.* [$inst getName]]} {
    lappend reset_sync $inst
  } else {
    lappend apb_sinks $iterm
  }
}
if {![llength $reset_sync] || ![llength $apb_sinks]} {
  error "found [llength $reset_sync] APB reset synchronizer flops and [llength $apb_sinks] other apb_clk registers"
}
set sum_x 0
set sum_y 0
foreach iterm $apb_sinks {
  lassign [$iterm getAvgXY] found x y
  set sum_x [expr {$sum_x + $x}]
  set sum_y [expr {$sum_y + $y}]
}
set apb_x [expr {$sum_x / [llength $apb_sinks]}]
set apb_y [expr {$sum_y / [llength $apb_sinks]}]
set microns [[ord::get_db_tech] getDbUnitsPerMicron]
foreach inst $reset_sync {
  $inst setLocation $apb_x $apb_y
  puts [format "CTS %s moved to the apb_clk registers at %.1f %.1f um" [$inst getName] \
    [expr {$apb_x / double($microns)}] [expr {$apb_y / double($microns)}]]
}

# CLOCK GATES
# Each core_clk gate is placed at the centre of the registers it clocks, given
# the ICGx4 drive and taken off the clock net. The builder then makes the
# register tree and one subtree under each gate, and the gates are fed below
# by buffers counted to match the register tree stage for stage. Left on the
# net, the gates went to a tree of their own, balanced against the registers
# by 75 to 100 ps of delay buffers at the root. ICG cells are barred from the
# resizer, so the swap is made here by master.
set gate_master [$db findMaster ICGx4_ASAP7_75t_L]
set gates {}
set clock_nets {core_clk apb_clk}
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} continue
  set gated_net [[$inst findITerm GCLK] getNet]
  lappend clock_nets [$gated_net getName]
  set pin [$inst findITerm CLK]
  if {[[$pin getNet] getName] ne "core_clk"} continue
  set count 0
  set sum_x 0
  set sum_y 0
  foreach iterm [$gated_net getITerms] {
    if {[$iterm isOutputSignal]} continue
    lassign [$iterm getAvgXY] found x y
    incr count
    set sum_x [expr {$sum_x + $x}]
    set sum_y [expr {$sum_y + $y}]
  }
  $inst setLocation [expr {$sum_x / $count}] [expr {$sum_y / $count}]
  $inst swapMaster $gate_master
  $pin disconnect
  lappend gates $inst
}
detailed_placement
puts "CTS detached [llength $gates] clock gates"

# CLOCK TREE
# The clock pins sit in the central channel on the south edge, under the
# centre of the sinks, so the builder's root wire climbs that channel to the
# top of the tree. Register clusters of 20 within 40 um keep leaf loads and
# wires alike (the capacitance-based default gave leaves of 5 to 31
# registers). The net names go in as one string, since a Tcl list would
# escape the brackets that the names already carry.
set tree_buffer BUFx12_ASAP7_75t_L
puts "TIME clock tree starts [clock format [clock seconds] -format %T]"
clock_tree_synthesis -root_buf $tree_buffer -buf_list [list $tree_buffer] \
  -clk_nets [join $clock_nets " "] \
  -sink_clustering_enable -sink_clustering_size 20 -sink_clustering_max_diameter 40 \
  -macro_clustering_max_diameter 30 -repair_clock_nets
puts "TIME clock tree ends [clock format [clock seconds] -format %T]"

# TRUNK SPACING RULE
# The builder's double-spacing rule on the trunk nets is kept above M2 only.
# On M1 and M2 those nets only reach buffer and gate pins between the rails,
# where the router of route-9's ECO left 602 Metal Spacing markers against
# ripped-up trunk wires it could not restore at double spacing.
foreach rule [[ord::get_db_block] getNonDefaultRules] {
  foreach name {M1 M2} {
    set layer [[ord::get_db_tech] findLayer $name]
    set layer_rule [$rule getLayerRule $layer]
    if {$layer_rule eq "NULL"} continue
    $layer_rule setWidth [$layer getWidth]
    $layer_rule setSpacing [$layer getSpacing]
    puts "CTS rule [$rule getName] on [$layer getName]: width [$layer getWidth], spacing [$layer getSpacing]"
  }
}

# TREE DEPTHS
# Depth counts the buffers between the clock port and a net.
proc buffer_output {iterm} {
  set inst [$iterm getInst]
  if {![string match BUF* [[$inst getMaster] getName]]} { return "" }
  set net [[$inst findITerm Y] getNet]
  if {$net eq "NULL"} { return "" }
  return $net
}

proc tree_depths {} {
  global depth_of nets_at register_depths
  set depth_of [dict create core_clk 0]
  set nets_at {}
  set register_depths {}
  set pending [list [[ord::get_db_block] findNet core_clk]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set depth [dict get $depth_of [$net getName]]
    dict lappend nets_at $depth $net
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set next [buffer_output $iterm]
      if {$next ne ""} {
        dict set depth_of [$next getName] [expr {$depth + 1}]
        lappend pending $next
      } elseif {[string match SDF* [[[$iterm getInst] getMaster] getName]]} {
        dict lappend register_depths $depth $iterm
      }
    }
  }
}

tree_depths
set register_depth 0
set most 0
dict for {depth iterms} $register_depths {
  if {[llength $iterms] > $most} {
    set register_depth $depth
    set most [llength $iterms]
  }
}
puts "CTS registers at depth $register_depth: $most"

# DEEP BRANCHES
# The wire repair puts an extra buffer on a long net, so the registers behind
# it are one stage deeper than the rest and 40 to 50 ps late. That buffer's
# input is moved one level up the tree.
set lifted {}
dict for {depth iterms} $register_depths {
  if {$depth <= $register_depth} continue
  foreach iterm $iterms {
    set leaf [[[$iterm getNet] getFirstOutput] getInst]
    set extra [[[[$leaf findITerm A] getNet] getFirstOutput] getInst]
    if {[dict exists $lifted [$extra getName]]} continue
    set input [$extra findITerm A]
    set upper [[[[$input getNet] getFirstOutput] getInst] findITerm A]
    $input disconnect
    $input connect [$upper getNet]
    dict set lifted [$extra getName] 1
    puts "CTS [$extra getName] moved up to [[$upper getNet] getName]"
  }
}
tree_depths

# LEAF PLACEMENT
# The builder leaves many leaf buffers under the clock gates in the channels
# between SRAMs, up to 70 um from their registers, which then see 20 to 25 ps
# of wire after the leaf. A leaf more than 15 um from the centre of its
# registers is moved there. The builder's dummy loads, buffers and
# inverters whose output is left open, move with their driver. Left behind,
# 52 of them hung on wires of up to 64 um back to the old place (route-13).
proc dummy_loads {net} {
  set dummies {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal]} continue
    set inst [$iterm getInst]
    if {![string match BUF* [[$inst getMaster] getName]] && ![string match *INV* [[$inst getMaster] getName]]} continue
    set output [$inst getFirstOutput]
    if {$output eq "NULL" || [$output getNet] eq "NULL"} { lappend dummies $inst }
  }
  return $dummies
}

set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL" || ![string match BUF* [[[$driver getInst] getMaster] getName]]} continue
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || ![string match SDF* [[[$iterm getInst] getMaster] getName]]} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set leaf [$driver getInst]
  lassign [$leaf getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance < 15} continue
  foreach inst [concat [list $leaf] [dummy_loads $net]] { $inst setLocation $x $y }
  puts [format "CTS %s moved %.1f um to its registers" [$leaf getName] $distance]
}

# BRANCH PLACEMENT
# The builder stacks the buffers that feed the leaves on their parent, so
# once the leaves sit at their registers these nets run up to 74 um to as
# many as sixteen leaves, and on route-13's placement their wire alone took
# up to 33 ps. Each such buffer, with its dummy loads, moves to the centre
# of its leaves. The long wire then sits on the parent net, which carries
# four loads.
foreach net [dict get $nets_at [expr {$register_depth - 1}]] {
  set xs {}
  set ys {}
  set dummies [dummy_loads $net]
  foreach iterm [$net getITerms] {
    if {[$iterm isOutputSignal] || [lsearch -exact $dummies [$iterm getInst]] >= 0} continue
    lassign [$iterm getAvgXY] found x y
    lappend xs $x
    lappend ys $y
  }
  if {![llength $xs]} continue
  set x [expr {([tcl::mathfunc::min {*}$xs] + [tcl::mathfunc::max {*}$xs]) / 2}]
  set y [expr {([tcl::mathfunc::min {*}$ys] + [tcl::mathfunc::max {*}$ys]) / 2}]
  set branch [[$net getFirstOutput] getInst]
  lassign [$branch getLocation] old_x old_y
  set distance [expr {(abs($x - $old_x) + abs($y - $old_y)) / double($dbu)}]
  if {$distance < 15} continue
  foreach inst [concat [list $branch] $dummies] { $inst setLocation $x $y }
  puts [format "CTS %s moved %.1f um to its leaves" [$branch getName] $distance]
}

# GATE FEEDS
# A gate with L buffer levels below it needs its feed's input at depth
# register_depth - 2 - L, but never above depth 2, where its trunk would load
# the clock port's own wire. Gates are grouped by six within 40 um, one feed
# buffer at each group's centre.
proc gate_levels {inst} {
  set levels 0
  set net [[$inst findITerm GCLK] getNet]
  while {1} {
    set next ""
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set out [buffer_output $iterm]
      if {$out ne ""} { set next $out }
    }
    if {$next eq ""} break
    incr levels
    set net $next
  }
  return $levels
}

proc nearest_net {nets x y} {
  set best ""
  set best_distance 1e18
  foreach net $nets {
    foreach iterm [$net getITerms] {
      lassign [$iterm getAvgXY] found pin_x pin_y
      set distance [expr {abs($pin_x - $x) + abs($pin_y - $y)}]
      if {$distance < $best_distance} {
        set best $net
        set best_distance $distance
      }
    }
  }
  return $best
}

proc new_clock_buffer {master name x y} {
  set block [ord::get_db_block]
  set inst [odb::dbInst_create $block $master clkbuf_$name]
  $inst setLocation $x $y
  $inst setPlacementStatus PLACED
  set net [odb::dbNet_create $block clknet_$name]
  $net setSigType CLOCK
  [$inst findITerm Y] connect $net
  return $inst
}

set feed_master [$db findMaster $tree_buffer]
set group_size 6
set group_span [expr {40 * [[ord::get_db_tech] getDbUnitsPerMicron]}]
set gates_at {}
foreach inst $gates {
  set depth [expr {max(2, $register_depth - 2 - [gate_levels $inst])}]
  dict lappend gates_at $depth $inst
}
set feeds_of {}
set index 0
dict for {depth left} $gates_at {
  while {[llength $left]} {
    lassign [[[lindex $left 0] findITerm CLK] getAvgXY] found seed_x seed_y
    set near {}
    foreach inst $left {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      lappend near [list [expr {abs($x - $seed_x) + abs($y - $seed_y)}] $inst]
    }
    set group {}
    foreach pair [lsort -real -index 0 $near] {
      if {[llength $group] >= $group_size || [lindex $pair 0] > $group_span} break
      lappend group [lindex $pair 1]
    }
    set rest {}
    foreach inst $left {
      if {[lsearch -exact $group $inst] < 0} { lappend rest $inst }
    }
    set left $rest
    set sum_x 0
    set sum_y 0
    foreach inst $group {
      lassign [[$inst findITerm CLK] getAvgXY] found x y
      set sum_x [expr {$sum_x + $x}]
      set sum_y [expr {$sum_y + $y}]
    }
    set x [expr {$sum_x / [llength $group]}]
    set y [expr {$sum_y / [llength $group]}]
    set feed [new_clock_buffer $feed_master gate_feed_$index $x $y]
    foreach inst $group { [$inst findITerm CLK] connect [[$feed findITerm Y] getNet] }
    dict lappend feeds_of [[nearest_net [dict get $nets_at $depth] $x $y] getName] $feed
    incr index
  }
}
puts "CTS $index gate feeds"

# GATE TRUNKS
# Every net's feeds hang on one trunk buffer, a sibling of that net's own
# driver placed beside it, so the register tree's nets carry no wire out to
# the gates. Eight or so feeds on one upper net slowed every register below
# it by about 50 ps. With the trunks at the centre of their feeds, one feed
# on the root net and one moved onto the east half's net, the halves'
# buffers switched at 113.9 and 119.5 ps, against 101.0 ps for both here
# (route-13).
set index 0
dict for {parent feeds} $feeds_of {
  set driver [[[$block findNet $parent] getFirstOutput] getInst]
  lassign [$driver getLocation] x y
  set trunk [new_clock_buffer $feed_master gate_trunk_$index $x $y]
  foreach feed $feeds { [$feed findITerm A] connect [[$trunk findITerm Y] getNet] }
  [$trunk findITerm A] connect [[$driver findITerm A] getNet]
  puts "CTS gate trunk $index beside [$driver getName], [llength $feeds] feeds"
  incr index
}
detailed_placement
global_connect

# LVT TREE
# The wire repair of the tree picks SLVT buffers for its long nets, so
# each SLVT driver of a clock net is swapped for its LVT twin of the same
# footprint. Barring SLVT during the tree instead changed its build and added
# about 20 ps of mean insertion.
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver eq "NULL"} continue
  set inst [$driver getInst]
  set master [[$inst getMaster] getName]
  if {[string match *_SL $master]} {
    $inst swapMaster [$db findMaster [regsub {_SL$} $master {_L}]]
    puts "CTS [$inst getName] swapped from $master to LVT"
  }
}

foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  set driver [$net getFirstOutput]
  if {$driver ne "NULL" && [string match *_SL [[[$driver getInst] getMaster] getName]]} {
    error "clock net [$net getName] is driven by an SLVT cell, [[$driver getInst] getName]"
  }
}

# MACROS ON THE REGISTER TREE
# Each SRAM gets a buffer of its own beside its clock pin, fed from the net
# that feeds the nearest tree buffer driving registers of its clock, so the
# SRAM sits at the registers' depth. Hung on that leaf net itself, the
# ownership tag SRAM shared a leaf with 20 registers and arrived at 356.8 ps,
# 54 ps after the mean, with the leaf's stage at 57 ps (run route-7).
proc leaf_buffers {root_name} {
  set leaves {}
  set pending [list [[ord::get_db_block] findNet $root_name]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    set drives_registers 0
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[string match BUF* $master]} {
        # dummy loads that balance a tree have no output net
        set next [[$inst findITerm Y] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      } elseif {[string match SDF* $master]} {
        set drives_registers 1
      }
    }
    if {$drives_registers} {
      foreach iterm [$net getITerms] {
        if {[$iterm isOutputSignal]} { lappend leaves [$iterm getInst] }
      }
    }
  }
  return $leaves
}

set sram_index 0
foreach name [dict keys $macro_clocks] {
  set macro [$block findInst $name]
  set pin [$macro findITerm clk]
  lassign [$pin getAvgXY] found pin_x pin_y
  set best ""
  set best_distance 1e18
  foreach buffer [leaf_buffers [dict get $macro_clocks $name]] {
    lassign [[$buffer findITerm Y] getAvgXY] found x y
    set distance [expr {abs($x - $pin_x) + abs($y - $pin_y)}]
    if {$distance < $best_distance} {
      set best $buffer
      set best_distance $distance
    }
  }
  if {$best eq ""} { error "no leaf buffer found for $name" }
  set feed_net [[$best findITerm A] getNet]
  # outside the macro's edge nearest the pin; the legalizer places it on a row
  set box [$macro getBBox]
  set gap [expr {[[ord::get_db_tech] getDbUnitsPerMicron] / 2}]
  if {$pin_x - [$box xMin] < [$box xMax] - $pin_x} {
    set x [expr {[$box xMin] - 4 * $gap}]
  } else {
    set x [expr {[$box xMax] + $gap}]
  }
  set buffer [new_clock_buffer [$db findMaster $tree_buffer] sram_$sram_index $x $pin_y]
  incr sram_index
  [$buffer findITerm A] connect $feed_net
  $pin connect [[$buffer findITerm Y] getNet]
  puts [format "CTS %s clock on its own buffer under %s, whose leaf is %.1f um away" $name [$feed_net getName] \
    [expr {$best_distance / double([[ord::get_db_tech] getDbUnitsPerMicron])}]]
}

# BRANCH BALANCE
# Sink arrivals are measured under every buffer above the leaves and every
# clock gate. A branch whose latest sink is more than 25 ps after the median
# register moves its input one net up the tree, where the measured stage
# delay keeps its earliest sink inside the window. A branch whose earliest
# sink is more than 15 ps before the median gets a delay buffer of its own,
# which adds about 22 ps, where its latest sink stays inside the window.
# Early gates used to move down onto a register net, whose wire they then
# dragged out to the gate, so the whole half came late. Derates are left
# out, as in the clock report.
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
unset_timing_derate
estimate_parasitics -placement

proc pin_arrival {iterm} {
  set inst [$iterm getInst]
  return [get_property [get_pins [$inst getName]/[[$iterm getMTerm] getName]] arrival_max_rise]
}

proc subtree_arrivals {inst} {
  set arrivals {}
  set pending [list [[$inst getFirstOutput] getNet]]
  while {[llength $pending]} {
    set net [lindex $pending 0]
    set pending [lrange $pending 1 end]
    foreach iterm [$net getITerms] {
      if {[$iterm isOutputSignal]} continue
      set load [$iterm getInst]
      set master [[$load getMaster] getName]
      if {[string match SDF* $master] || [string match fakeram* $master]} {
        lappend arrivals [pin_arrival $iterm]
      } elseif {[string match BUF* $master] || [string match ICG* $master]} {
        set next [[$load getFirstOutput] getNet]
        if {$next ne "NULL"} { lappend pending $next }
      }
    }
  }
  return $arrivals
}

set all_arrivals {}
foreach pin [get_pins -hierarchical */CLK] {
  if {![string match SDF* [get_property [get_cells -of_objects $pin] ref_name]]} continue
  lappend all_arrivals [get_property $pin arrival_max_rise]
}
set all_arrivals [lsort -real $all_arrivals]
set median [lindex $all_arrivals [expr {[llength $all_arrivals] / 2}]]
set late [expr {$median + 25}]
set early [expr {$median - 15}]
set delay_gain 22

proc branch_input {inst} {
  if {[string match ICG* [[$inst getMaster] getName]]} { return [$inst findITerm CLK] }
  return [$inst findITerm A]
}

set branches $gates
foreach net [dict get $nets_at [expr {$register_depth - 1}]] {
  lappend branches [[$net getFirstOutput] getInst]
}

set moves {}
set delayed {}
foreach branch $branches {
  set arrivals [lsort -real [subtree_arrivals $branch]]
  if {![llength $arrivals]} continue
  set first [lindex $arrivals 0]
  set last [lindex $arrivals end]
  set input [branch_input $branch]
  set parent [[[$input getNet] getFirstOutput] getInst]
  if {$last > $late} {
    set upper [[$parent findITerm A] getNet]
    if {$upper eq "NULL"} continue
    set gain [expr {[pin_arrival $input] - [pin_arrival [$parent findITerm A]]}]
    if {$first - $gain < $early} continue
    lappend moves $branch $upper
    puts [format "CTS %s lifted to %s, sinks %.1f-%.1f ps, %.1f ps earlier" [$branch getName] [$upper getName] $first $last $gain]
  } elseif {$first < $early && $last + $delay_gain <= $late} {
    lappend delayed $branch
    puts [format "CTS %s gets a delay buffer, sinks %.1f-%.1f ps" [$branch getName] $first $last]
  }
}
foreach {branch net} $moves {
  set input [branch_input $branch]
  $input disconnect
  $input connect $net
}
set index 0
foreach branch $delayed {
  set input [branch_input $branch]
  lassign [$branch getLocation] x y
  set delay [new_clock_buffer $feed_master delay_$index $x $y]
  [$delay findITerm A] connect [$input getNet]
  $input disconnect
  $input connect [[$delay findITerm Y] getNet]
  incr index
}
detailed_placement

# CONSTRAINTS AFTER THE TREE
# Port budgets count from the mean clock arrival, which the tree has just
# set, so the SDC is read again with propagated clocks.
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
estimate_parasitics -placement
report_placement_timing "clock tree"
report_clock_skew -setup -digits 1
report_clock_skew -hold -digits 1

# TREE HELD IN REPAIR
# The tree is balanced by measured arrival above, so its cells are kept from
# resizing and removal during repair.
set tree_cells {}
foreach net [$block getNets] {
  if {[$net getSigType] ne "CLOCK"} continue
  foreach iterm [$net getITerms] {
    set inst [$iterm getInst]
    set master [[$inst getMaster] getName]
    if {[string match BUF* $master] || [string match ICG* $master] || [string match INV* $master]} {
      lappend tree_cells $inst
    }
  }
}
set tree_cells [lsort -unique $tree_cells]
foreach inst $tree_cells { $inst setDoNotTouch 1 }
puts "CTS [llength $tree_cells] clock tree cells held through repair"

# SCAN ORDER
# The chains are ordered ahead of the setup repair, since a new neighbour can
# hang a long SI wire on a flop's QN. In route-14, with the order after the
# repair, the stage ended at -68.6 ps, from u_node_store.ret_entry[63]'s QN
# driving 19.0 fF at a 244 ps slew; with it before, at +23.1 ps (run cts-4).
source flow/scan_order.tcl

# SETUP REPAIR
# To the same margin as the placement stage.
repair_timing -setup -setup_margin 20 -repair_tns 100 -max_utilization 70
estimate_parasitics -placement
report_placement_timing "setup repair"

# HOLD REPAIR
# Scan enable and test mode are freed, so the shift paths from each QN to the
# next SI get their hold buffers too. Both corners are loaded, and the margin
# covers the difference between estimated and extracted wires.
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports scan_mode]
repair_timing -hold -hold_margin 10 -max_utilization 70 -max_buffer_percent 30
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports scan_mode]
estimate_parasitics -placement
report_placement_timing "hold repair"
puts "TIMING hold WNS [format %.1f [sta::time_sta_ui [sta::worst_slack_cmd min]]] ps"

foreach inst $tree_cells { $inst setDoNotTouch 0 }

# DETAILED PLACEMENT
detailed_placement
check_placement -verbose
estimate_parasitics -placement
report_placement_timing "detailed placement"

global_connect
write_db $stages/5_cts.odb
