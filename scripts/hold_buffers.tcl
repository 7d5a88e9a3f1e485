# HOLD BUFFER CLASSES
# Every buffer that hold repair inserted is followed through the buffers
# after it to the pins it finally drives, and counted once by the kind of
# those pins: scan input, register data, SRAM input, output port, or the
# input of a logic cell on the way to one of them.
set db_file $::env(HOLD_DB)
read_db $db_file
set block [ord::get_db_block]

proc is_hold_buffer {inst} {
  return [string match hold* [$inst getName]]
}

proc end_pins {net seen} {
  upvar $seen visited
  set ends {}
  foreach iterm [$net getITerms] {
    if {![$iterm isInputSignal]} continue
    set inst [$iterm getInst]
    if {[is_hold_buffer $inst]} {
      if {[info exists visited([$inst getName])]} continue
      set visited([$inst getName]) 1
      foreach out [$inst getITerms] {
        if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
          lappend ends {*}[end_pins [$out getNet] visited]
        }
      }
    } else {
      lappend ends $iterm
    }
  }
  foreach bterm [$net getBTerms] {
    lappend ends port:[$bterm getName]
  }
  return $ends
}

proc pin_class {pin} {
  if {[string match port:* $pin]} { return "output port" }
  set master [[$pin getInst] getMaster]
  set name [[$pin getMTerm] getName]
  if {[$master isBlock]} { return "SRAM input" }
  if {[string match SDF* [$master getName]] && $name eq "SI"} { return "scan input" }
  if {[string match SDF* [$master getName]] || [string match DFF* [$master getName]]} { return "register data" }
  if {[string match ICG* [$master getName]]} { return "clock gate enable" }
  return "logic input"
}

set total 0
array set count {}
foreach inst [$block getInsts] {
  if {![is_hold_buffer $inst]} continue
  incr total
  # Only the first buffer of each chain is classified.
  set input_net ""
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal]} { set input_net [$iterm getNet] }
  }
  if {$input_net eq "" || $input_net eq "NULL"} { error "hold buffer [$inst getName] has no input net" }
  set driver_is_hold 0
  foreach iterm [$input_net getITerms] {
    if {[$iterm isOutputSignal] && [is_hold_buffer [$iterm getInst]]} { set driver_is_hold 1 }
  }
  if {$driver_is_hold} continue
  array unset visited
  set visited([$inst getName]) 1
  set ends {}
  foreach out [$inst getITerms] {
    if {[$out isOutputSignal] && [$out getNet] ne "NULL"} {
      set ends [end_pins [$out getNet] visited]
    }
  }
  set chain [array size visited]
  set classes [lsort -unique [lmap pin $ends {pin_class $pin}]]
  set key [join $classes " + "]
  if {$key eq ""} { error "hold buffer [$inst getName] drives nothing" }
  if {![info exists count($key)]} { set count($key) {0 0} }
  lassign $count($key) chains buffers
  set count($key) [list [incr chains] [incr buffers $chain]]
}
if {$total == 0} { error "no hold buffer (hold*) in $db_file" }
puts "HOLD BUFFERS $total in $db_file"
puts [format "%-40s %8s %8s" "driven pins" chains buffers]
foreach key [lsort [array names count]] {
  lassign $count($key) chains buffers
  puts [format "%-40s %8d %8d" $key $chains $buffers]
}
