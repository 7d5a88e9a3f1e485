source flow/kit_eco_common.tcl
read_eco_db $start_db
set db [ord::get_db]
set block [ord::get_db_block]

# NEXT DRIVES
# A banned cell takes the next drive of its own family and flavor that the
# release keeps, so every register keeps its name and connections.
proc drive_strength {drive} {
  if {[string index $drive 1] eq "p"} { return [expr {double("0.[string range $drive 2 end]")}] }
  return [expr {double([string map {p .} [string range $drive 1 end]])}]
}

set cell_pattern {^([A-Za-z0-9]+?)(x(?:p[0-9]+|[0-9]+(?:p[0-9]+)?))_ASAP7_75t_(L|R|SL)$}
set members {}
foreach library [$db getLibs] {
  foreach master [$library getMasters] {
    if {[regexp $cell_pattern [$master getName] - family drive flavor]} {
      dict lappend members $family/$flavor [list [drive_strength $drive] $master]
    }
  }
}

set replacements {}
foreach name $kit_update_banned_cells {
  if {![regexp $cell_pattern $name - family drive flavor]} { error "cannot split $name into family and drive" }
  set strength [drive_strength $drive]
  set next ""
  foreach member [lsort -real -index 0 [dict get $members $family/$flavor]] {
    lassign $member member_strength master
    if {$member_strength > $strength && [lsearch -exact $kit_update_banned_cells [$master getName]] < 0} {
      set next $master
      break
    }
  }
  dict set replacements $name $next
}

# SWAPS
set swapped {}
foreach inst [$block getInsts] {
  set old [[$inst getMaster] getName]
  if {![dict exists $replacements $old]} continue
  set new [dict get $replacements $old]
  if {$new eq ""} { error "[$inst getName] is a $old, whose family keeps no other drive" }
  if {![$inst swapMaster $new]} { error "[$inst getName]: $old cannot be swapped for [$new getName]" }
  dict incr swapped "$old to [$new getName]"
}

dict for {change count} $swapped {
  puts "ECO SWAP $count cells $change"
}
foreach inst [$block getInsts] {
  if {[lsearch -exact $kit_update_banned_cells [[$inst getMaster] getName]] >= 0} {
    error "[$inst getName] is still a banned [[$inst getMaster] getName]"
  }
}
write_db $eco_stages/2_swap.odb
