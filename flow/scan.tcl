# SCAN REPLACEMENT
# Synthesis maps every register to DFFHQN (QN only). Its scan twin SDFH has
# the same pins plus SE and SI, so each flop is rebuilt in place with SE on
# scan_en. A chain runs QN to SI and so inverts at every stage.
proc replace_scan_flops {} {
  set block [ord::get_db_block]
  set db [ord::get_db]
  set scan_enable [[$block findBTerm scan_en] getNet]
  if {$scan_enable eq "NULL"} { error "scan_en drives no net" }
  set count 0
  foreach inst [$block getInsts] {
    set master_name [[$inst getMaster] getName]
    if {![regexp {^DFFHQNx([123])_ASAP7_75t_(L|R|SL)$} $master_name -> drive vt]} {
      if {[regexp {^(DFF|DH|DL)} $master_name]} {
        error "register [$inst getName] is a $master_name, which has no scan twin"
      }
      continue
    }
    set twin [$db findMaster SDFHx${drive}_ASAP7_75t_$vt]
    set nets {}
    foreach term {CLK D QN} {
      dict set nets $term [[$inst findITerm $term] getNet]
    }
    set name [$inst getName]
    odb::dbInst_destroy $inst
    set flop [odb::dbInst_create $block $twin $name]
    dict for {term net} $nets {
      if {$net ne "NULL"} { [$flop findITerm $term] connect $net }
    }
    [$flop findITerm SE] connect $scan_enable
    incr count
  }
  puts "SCAN replaced $count flops"
}

# The port that a register's clock comes from, through clock gates and
# buffers.
proc clock_source {iterm} {
  set net [$iterm getNet]
  for {set depth 0} {$depth < 20} {incr depth} {
    if {$net eq "NULL"} { return "" }
    foreach bterm [$net getBTerms] {
      if {[$bterm getIoType] eq "INPUT"} { return [$bterm getName] }
    }
    set next "NULL"
    foreach driver [$net getITerms] {
      if {![$driver isOutputSignal]} continue
      set inst [$driver getInst]
      set master_name [[$inst getMaster] getName]
      if {[string match ICG* $master_name]} {
        set next [[$inst findITerm CLK] getNet]
      } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
        set next [[$inst findITerm A] getNet]
      } else {
        error "clock of [[$iterm getInst] getName] passes [$inst getName] ($master_name)"
      }
    }
    set net $next
  }
  error "clock of [[$iterm getInst] getName] is too deep"
}


proc output_net {flop} {
  set iterm [$flop findITerm QN]
  set net [$iterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $::block_for_scan "[$flop getName]_scan_qn"]
    $iterm connect $net
  }
  return $net
}

# Order a chain up the west half of its stripe and down the east half, so
# that both ends stay near the south edge.
proc order_chain {flops} {
  set placed {}
  foreach flop $flops {
    lassign [$flop getLocation] x y
    lappend placed [list $x $y $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set half [expr {[llength $placed] / 2}]
  set west [lsort -integer -index 1 [lrange $placed 0 [expr {$half - 1}]]]
  set east [lsort -integer -decreasing -index 1 [lrange $placed $half end]]
  set chain {}
  foreach item [concat $west $east] { lappend chain [lindex $item 2] }

  # never end on a synchronizer's first stage
  set last [expr {[llength $chain] - 1}]
  for {set index $last} {$index >= 0} {incr index -1} {
    if {![string match *.stage1* [[lindex $chain $index] getName]]} break
  }
  if {$index < 0} { error "chain of synchronizer first stages only" }
  if {$index != $last} {
    set tail [lindex $chain $index]
    set chain [concat [lreplace $chain $index $index] [list $tail]]
  }
  return $chain
}

# PORT BUFFERS
# The port stays on its own net, which carries the port's name in the written
# netlist. The buffer takes the other side onto a new net: the loads of an
# input, or the drivers of an output. A buffer is placed on the core edge next
# to its port and legalized by detailed placement.
proc add_port_buffer {bterm master_name} {
  set block [$bterm getBlock]
  set master [[ord::get_db] findMaster $master_name]
  set name [$bterm getName]
  set clean [string map {[ _ ] {}} $name]
  set net [$bterm getNet]
  if {$net eq "NULL"} { error "port $name has no net to buffer" }
  set buffer [odb::dbInst_create $block $master "port_buffer_$clean"]
  set inner_net [odb::dbNet_create $block "port_net_$clean"]
  if {[$bterm getIoType] eq "INPUT"} {
    set outer A
    set inner Y
  } else {
    set outer Y
    set inner A
  }
  foreach iterm [$net getITerms] {
    if {[$bterm getIoType] eq "INPUT" ? [$iterm isInputSignal] : [$iterm isOutputSignal]} {
      $iterm disconnect
      $iterm connect $inner_net
    }
  }
  [$buffer findITerm $outer] connect $net
  [$buffer findITerm $inner] connect $inner_net

  set core [$block getCoreArea]
  lassign [$bterm getFirstPinLocation] found x y
  set x [expr {min(max($x, [$core xMin]), [$core xMax] - [$master getWidth])}]
  set y [expr {min(max($y, [$core yMin]), [$core yMax] - [$master getHeight])}]
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
  return $buffer
}

# A port buffer is the only cell on its port's net.
proc port_buffer_of {bterm} {
  set net [$bterm getNet]
  if {$net eq "NULL"} { return "" }
  set iterms [$net getITerms]
  if {[llength $iterms] != 1} { return "" }
  set iterm [lindex $iterms 0]
  set pin [expr {[$bterm getIoType] eq "INPUT" ? "A" : "Y"}]
  if {![string match BUF* [[[$iterm getInst] getMaster] getName]]} { return "" }
  if {[[$iterm getMTerm] getName] ne $pin} { return "" }
  return [$iterm getInst]
}

# The net that a scan input drives, behind its port buffer if it has one
proc net_of_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set buffer [port_buffer_of $bterm]
  if {$buffer ne ""} {
    return [[$buffer findITerm Y] getNet]
  }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block $name]
    $bterm connect $net
  }
  return $net
}

proc buffer_scan_ports {master_name} {
  set block [ord::get_db_block]
  set count 0
  foreach bterm [$block getBTerms] {
    if {![regexp {^scan_(in\[\d+\]|out\[\d+\]|en|mode)$} [$bterm getName]]} continue
    if {[port_buffer_of $bterm] ne ""} continue
    if {[$bterm getNet] eq "NULL"} { error "port [$bterm getName] drives nothing" }
    add_port_buffer $bterm $master_name
    incr count
  }
  puts "SCAN buffered $count scan ports"
}

proc connect_chain {block index chain master_name} {
  set previous [net_of_bterm $block scan_in\[$index\]]
  foreach flop $chain {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $previous
    set previous [output_net $flop]
  }

  # The chain end reaches scan_out (tied low in the RTL) through a buffer, so
  # the port keeps its own net and the last flop keeps its functional loads.
  set bterm [$block findBTerm scan_out\[$index\]]
  set buffer [port_buffer_of $bterm]
  if {$buffer eq ""} {
    if {[$bterm getNet] eq "NULL"} { $bterm connect [odb::dbNet_create $block [$bterm getName]] }
    set buffer [add_port_buffer $bterm $master_name]
  }
  set sink [$buffer findITerm A]
  set old [$sink getNet]
  $sink disconnect
  $sink connect $previous

  if {$old ne "NULL"} {
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
}

# CHAIN DESCRIPTION
# Flops are listed from scan_in to scan_out. Every SDFH shifts its QN, so
# the data inverts at each stage.
proc write_chain_description {file} {
  set block [ord::get_db_block]
  set out [open $file w]
  puts $out "# chain clock length, then the flops from scan_in to scan_out; every stage inverts"
  for {set index 0} {$index < 16} {incr index} {
    set flops {}
    set net [net_of_bterm $block scan_in\[$index\]]
    while {1} {
      set next ""
      foreach iterm [$net getITerms] {
        if {[$iterm getMTerm] ne "NULL" && [[$iterm getMTerm] getName] eq "SI"} { set next [$iterm getInst] }
      }
      if {$next eq ""} break
      lappend flops [$next getName]
      set net [[$next findITerm QN] getNet]
    }
    puts $out "chain $index [clock_source [[$block findInst [lindex $flops 0]] findITerm CLK]] [llength $flops]"
    foreach flop $flops { puts $out "  $flop" }
  }
  close $out
}

# SCAN STITCHING
# Chains 0 to 14 take the core_clk registers in vertical stripes from west to
# east, and chain 15 takes every apb_clk register.
proc stitch_scan_chains {master_name} {
  set block [ord::get_db_block]
  set ::block_for_scan $block
  set core {}
  set apb {}
  foreach inst [$block getInsts] {
    if {![string match SDFH* [[$inst getMaster] getName]]} continue
    set source [clock_source [$inst findITerm CLK]]
    switch $source {
      core_clk { lappend core $inst }
      apb_clk { lappend apb $inst }
      default { error "register [$inst getName] is clocked from '$source'" }
    }
  }

  set placed {}
  foreach flop $core {
    lappend placed [list [lindex [$flop getLocation] 0] $flop]
  }
  set placed [lsort -integer -index 0 $placed]
  set stripes 15
  set count [llength $placed]
  for {set chain 0} {$chain < $stripes} {incr chain} {
    set first [expr {$chain * $count / $stripes}]
    set last [expr {($chain + 1) * $count / $stripes - 1}]
    set flops {}
    foreach item [lrange $placed $first $last] { lappend flops [lindex $item 1] }
    set ordered [order_chain $flops]
    connect_chain $block $chain $ordered $master_name
    puts "SCAN chain $chain core_clk [llength $ordered] flops"
  }
  set ordered [order_chain $apb]
  connect_chain $block 15 $ordered $master_name
  puts "SCAN chain 15 apb_clk [llength $ordered] flops"
}
