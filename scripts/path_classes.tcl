# SETUP PATH CLASSES
# The worst setup paths of an extracted database at SS, one per endpoint,
# grouped by the unit of their start and end points. The unit is the first
# level of the flat instance name; a port counts as its own unit.
source flow/common.tcl
read_corner_libraries slow
read_db $::env(PATHS_DB)
set ::clock_tree_built 1
read_constraints $project_root/constraints/func.sdc
read_spef $::env(PATHS_SPEF)
set count [expr {[info exists ::env(PATHS_COUNT)] ? $::env(PATHS_COUNT) : 200}]

proc unit_of {pin} {
  set name [get_full_name $pin]
  set slash [string last / $name]
  if {$slash < 0} { return "port [regsub {\[.*} $name {}]" }
  set unit [lindex [split [string range $name 0 [expr {$slash - 1}]] .] 0]
  if {![string match *.* [string range $name 0 [expr {$slash - 1}]]]} { return "top level" }
  return [regsub {^(g_\w+)\[\d+\]$} $unit {\1[*]}]
}

set paths [find_timing_paths -path_delay max -group_path_count $count -endpoint_path_count 1 -sort_by_slack]
if {[llength $paths] < $count} { error "only [llength $paths] setup paths found, $count asked" }
# Each clock group gives its own paths: only the worst over all are kept.
set paths [lrange [lsort -command {apply {{a b} {
  expr {[get_property $a slack] < [get_property $b slack] ? -1 : 1}
}}} $paths] 0 [expr {$count - 1}]]
array set class {}
foreach path $paths {
  set slack [get_property $path slack]
  set start [unit_of [get_property $path startpoint]]
  set end [unit_of [get_property $path endpoint]]
  set key "$start -> $end"
  if {![info exists class($key)]} {
    set class($key) [list 0 $slack [get_full_name [get_property $path endpoint]]]
  }
  lassign $class($key) n worst endpoint
  set class($key) [list [incr n] [expr {min($worst, $slack)}] $endpoint]
}
puts "PATH CLASSES of the $count worst setup endpoints at SS in $::env(PATHS_DB)"
puts [format "%-60s %6s %9s  %s" "start unit -> end unit" paths "worst ps" "worst endpoint"]
foreach key [lsort -command {apply {{a b} {
  upvar class class
  expr {[lindex $class($a) 1] < [lindex $class($b) 1] ? -1 : 1}
}}} [array names class]] {
  lassign $class($key) n worst endpoint
  puts [format "%-60s %6d %9.1f  %s" $key $n $worst $endpoint]
}
