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

proc net_of_bterm {block name} {
  set bterm [$block findBTerm $name]
  if {$bterm eq "NULL"} { error "no port $name" }
  set net [$bterm getNet]
  if {$net eq "NULL"} {
    set net [odb::dbNet_create $block "${name}_net"]
    $bterm connect $net
  }
  return $net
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

proc connect_chain {block index chain} {
  set previous [net_of_bterm $block scan_in\[$index\]]
  foreach flop $chain {
    set iterm [$flop findITerm SI]
    if {[$iterm getNet] ne "NULL"} { $iterm disconnect }
    $iterm connect $previous
    set previous [output_net $flop]
  }

  # the scan output was tied low in the RTL
  set bterm [$block findBTerm scan_out\[$index\]]
  set old [$bterm getNet]
  if {$old ne "NULL"} {
    $bterm disconnect
    set loads 0
    foreach iterm [$old getITerms] { if {[$iterm isInputSignal]} { incr loads } }
    if {$loads == 0 && [llength [$old getBTerms]] == 0} {
      foreach iterm [$old getITerms] { odb::dbInst_destroy [$iterm getInst] }
      odb::dbNet_destroy $old
    }
  }
  $bterm connect $previous
}

# SCAN STITCHING
# Chains 0 to 14 take the core_clk registers in vertical stripes from west to
# east, and chain 15 takes every apb_clk register.
proc stitch_scan_chains {} {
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
    connect_chain $block $chain $ordered
    puts "SCAN chain $chain core_clk [llength $ordered] flops"
  }
  set ordered [order_chain $apb]
  connect_chain $block 15 $ordered
  puts "SCAN chain 15 apb_clk [llength $ordered] flops"
}
