source flow/common.tcl
source flow/scan.tcl
read_corner_libraries
read_db $synth_results/1_synth.odb

set block [ord::get_db_block]
set tech [ord::get_db_tech]
set db [ord::get_db]

read_constraints $project_root/constraints/func.sdc
check_constraints

# SCAN FLOPS
# The swap comes ahead of the outline, which is sized with the scan flops.
# Their SI pins stay open until the chains are stitched after placement.
replace_scan_flops
set dbu [$tech getDbUnitsPerMicron]
proc um {value} { return [expr {$value / double($::dbu)}] }
proc dbu {value} { return [expr {round($value * $::dbu)}] }

# OUTLINE
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {[um [$master getWidth]] * [um [$master getHeight]]}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
# The outline was set at RTL freeze from the netlist of that time (52% at
# 1.4:1, run route-6) and is kept, as the sign-off goal on the die area
# holds it. The netlist at one context a host starts lower in it.
set core_width 230.958
set core_height 164.700
set start_utilization [expr {100.0 * ($cell_area + $macro_area) / ($core_width * $core_height)}]
puts [format "OUTLINE cells %.1f um2, macros %.1f um2, core %.3f x %.3f um, utilization %.2f%%" \
  $cell_area $macro_area $core_width $core_height $start_utilization]

# The core starts one row pitch inside the die, so edge pins sit clear of the rails.
set margin 1.08
initialize_floorplan -site asap7sc7p5t \
  -die_area [list 0 0 [expr {$core_width + 2 * $margin}] [expr {$core_height + 2 * $margin}]] \
  -core_area [list $margin $margin [expr {$margin + $core_width}] [expr {$margin + $core_height}]]
source $platform/openRoad/make_tracks.tcl
odb::dbDoubleProperty_create $block start_utilization $start_utilization
odb::dbStringProperty_create $block signal_layers $signal_layers
odb::dbDoubleProperty_create $block row_min_width $row_min_width

# MACRO PLACEMENT
# Macros are found by master and by the unit that owns them, and indexed by
# the generate loop in their name.
proc find_macros {master pattern} {
  set found {}
  foreach inst [$::block getInsts] {
    if {[[$inst getMaster] getName] ne $master} continue
    if {![regexp $pattern [$inst getName] -> index]} continue
    dict set found $index $inst
  }
  return $found
}
# Every SRAM signal pin is a 0.024 um square on M4 at 0.012 um above a
# multiple of 0.048 um, so a macro whose y is a multiple of 0.048 um has
# each pin on an M4 track. Off the tracks, the router found no path into a
# node-store pin (DRT-0255, run route-3).
proc put_macro {inst x y orientation} {
  global margin
  set master [$inst getMaster]
  set x [expr {0.054 * floor(($margin + $x) / 0.054 + 1e-6)}]
  set y [expr {0.048 * floor(($margin + $y) / 0.048 + 1e-6)}]
  if {$y < $margin} { set y [expr {$y + 0.048}] }
  $inst setOrient $orientation
  $inst setLocation [dbu $x] [dbu $y]
  $inst setPlacementStatus FIRM
  puts [format "MACRO %-40s %-16s %s at %.3f %.3f" [$inst getName] [$master getName] $orientation $x $y]
}
proc width_of {master} { return [um [[$::db findMaster $master] getWidth]] }
proc height_of {master} { return [um [[$::db findMaster $master] getHeight]] }

set banks [find_macros fakeram_256x128 {u_node_store\.g_bank\\?\[(\d)\\?\]}]
set owners [find_macros fakeram_256x128 {u_ownership\.own_bank\\?\[(\d)\\?\]}]
set ways [find_macros fakeram7_256x34 {u_lookup\.g_way\\?\[(\d)\\?\]}]
set tags [find_macros fakeram7_64x256 {u_ownership\.(tags)}]
set bitmaps [find_macros fakeram7_256x32 {u_allocator\.(bitmap)}]
if {[dict size $banks] != 4 || [dict size $owners] != 2 || [dict size $ways] != 2
    || [dict size $tags] != 1 || [dict size $bitmaps] != 1} {
  error "macro query found [dict size $banks] banks, [dict size $owners] ownership, [dict size $ways] ways, [dict size $tags] tag and [dict size $bitmaps] bitmap macros"
}

set bank_width [width_of fakeram_256x128]
set bank_height [height_of fakeram_256x128]
set way_width [width_of fakeram7_256x34]
set way_height [height_of fakeram7_256x34]
set tag_width [width_of fakeram7_64x256]
set tag_height [height_of fakeram7_64x256]
set bitmap_width [width_of fakeram7_256x32]
set bitmap_height [height_of fakeram7_256x32]
set channel 20.0
set way_gap 30.0
# Macros snap down to the site and row grid, which can take up to a row
# pitch off a gap, so neighbours stand 4.32 um apart instead of two halos.
set touching [expr {2 * $halo + 0.32}]
set strip [expr {$row_min_width + 2 * $halo}]

# The ownership macros reach down past the top of the node store, so the
# west one sits one halo pair from bank 0 and the east one leaves a full
# channel beside bank 3 for the shared-tag store's pins. The band's centre
# is chosen so that both host strips keep rows of full width.
set band_width [expr {4 * $bank_width + 3 * $channel}]
set east_gap [expr {$strip + $touching}]
set band_low [expr {$strip + $bank_width + $touching + $band_width / 2}]
set band_high [expr {$core_width - $strip - $bank_width - $east_gap - $band_width / 2}]
if {$band_low > $band_high} { error "core too narrow for the macro rows" }
set center [expr {($band_low + $band_high) / 2}]
set band_left [expr {$center - $band_width / 2}]

# node store, south band
foreach index {0 1 2 3} orientation {MY R0 MY R0} {
  set x [expr {$band_left + $index * ($bank_width + $channel)}]
  put_macro [dict get $banks $index] $x 0 $orientation
}

# ownership, north flanks
set north [expr {$core_height - $bank_height}]
put_macro [dict get $owners 0] [expr {$band_left - $touching - $bank_width}] $north MY
put_macro [dict get $owners 1] [expr {$band_left + $band_width + $east_gap}] $north R0

# walk cache, facing across the lookup above the central channel
set way_y [expr {$bank_height + $touching}]
put_macro [dict get $ways 0] [expr {$center - $way_gap / 2 - $way_width}] $way_y MY
put_macro [dict get $ways 1] [expr {$center + $way_gap / 2}] $way_y R0

# allocator and shared tags, north centre under the fabric-manager pins
set north_logic 20.0
put_macro [dict get $bitmaps bitmap] [expr {$center - $way_gap / 2 - $way_width - $touching - $bitmap_width}] \
  [expr {$core_height - $north_logic - $bitmap_height}] R0
put_macro [dict get $tags tags] [expr {$center + $way_gap / 2 + $way_width + $touching}] \
  [expr {$core_height - $north_logic - $tag_height}] MY

foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    odb::dbBox_create $inst [dbu $halo] [dbu $halo] [dbu $halo] [dbu $halo]
  }
}

# ROWS AND TAPS
cut_rows -halo_width_x $halo -halo_width_y $halo -row_min_width $row_min_width
# Every row segment gets a tap at both ends, so that the short rows between
# macros are tapped too. Without them, a third of the rows lay over 30 um
# from a tap.
tapcell -distance 25 -tapcell_master TAPCELL_ASAP7_75t_L -endcap_master TAPCELL_ASAP7_75t_L

# PINS
# Each host's pins keep the order of its interface table and form one
# contiguous group. Hosts 0 and 4 are northmost.
set host_signals {req_valid req_ready req_addr req_tag rsp_valid rsp_ready rsp_tag rsp_block
  rsp_status inv_valid inv_ready inv_block inv_id ack_valid ack_id}
proc ports_of {names} {
  set ports {}
  foreach name $names {
    set bits {}
    foreach bterm [$::block getBTerms] {
      set bterm_name [$bterm getName]
      if {$bterm_name eq $name} { lappend bits [list -1 $bterm] }
      if {[regexp "^[string map {[ \\[ ] \\]} $name]\\\[(\\d+)\\\]$" $bterm_name -> bit]} {
        lappend bits [list $bit $bterm]
      }
    }
    if {![llength $bits]} { error "no port $name" }
    foreach bit [lsort -integer -decreasing -index 0 $bits] { lappend ports [lindex $bit 1] }
  }
  return $ports
}
proc snap {value layer_name} {
  set grid [$::block findTrackGrid [$::tech findLayer $layer_name]]
  if {[$::tech findLayer $layer_name] eq "NULL" || $grid eq "NULL"} { error "no tracks on $layer_name" }
  set direction [[$::tech findLayer $layer_name] getDirection]
  if {$direction eq "HORIZONTAL"} {
    set origin [um [lindex [$grid getGridPatternY 0] 0]]
    set step [um [lindex [$grid getGridPatternY 0] 2]]
  } else {
    set origin [um [lindex [$grid getGridPatternX 0] 0]]
    set step [um [lindex [$grid getGridPatternX 0] 2]]
  }
  return [expr {$origin + $step * round(($value - $origin) / $step)}]
}
# Each pin is a rectangle {x y} of its layer's wire width that reaches
# 0.256 um into the die: M4 and M6 run east-west on the west and east
# edges, M5 and M7 north-south on the north and south edges. M4 to M7 allow
# rectangles only (LEF58_RECTONLY), so a wire that enters a pin wider than
# itself makes a non-rectangular shape that the detailed router cannot mend:
# 0.048 um squares on M4 to M6 left 1,851 Rect Only markers after nine
# iterations (run route-5), and 0.064 um wide M7 pins 381 more in a route of
# the port nets alone (run pins-1). A 0.048 um square on M7 left the router
# no access point at all (DRT-0074).
set pin_sizes {M4 {0.256 0.024} M5 {0.024 0.256} M6 {0.256 0.032} M7 {0.032 0.256}}
proc spread_pins {ports edge from to layers} {
  set die [$::block getDieArea]
  set count [llength $ports]
  set step [expr {($to - $from) / double($count)}]
  set index 0
  foreach bterm $ports {
    set layer [lindex $layers [expr {$index % 2}]]
    set along [snap [expr {$from + ($index + 0.5) * $step}] $layer]
    switch $edge {
      west  { set location [list [um [$die xMin]] $along] }
      east  { set location [list [um [$die xMax]] $along] }
      north { set location [list $along [um [$die yMax]]] }
      south { set location [list $along [um [$die yMin]]] }
    }
    place_pin -pin_name [$bterm getName] -layer $layer -location $location -pin_size [dict get $::pin_sizes $layer] \
      -force_to_die_boundary
    incr index
  }
}

set die_height [expr {$core_height + 2 * $margin}]
set die_width [expr {$core_width + 2 * $margin}]
set host_span [expr {($die_height - 4) / 4.0}]
foreach side {west east} first {0 4} {
  for {set slot 0} {$slot < 4} {incr slot} {
    set host [expr {$first + $slot}]
    set names {}
    foreach signal $host_signals { lappend names h${host}_$signal }
    set top [expr {$die_height - 2 - $slot * $host_span}]
    # northmost first: spread_pins counts upwards, so reverse the order
    spread_pins [lreverse [ports_of $names]] $side [expr {$top - $host_span}] $top {M4 M6}
  }
}

# fabric manager and APB over the north centre
set north_names {fm_cmd_valid fm_cmd_ready fm_cmd_data fm_rsp_valid fm_rsp_ready fm_rsp_data
  apb_psel apb_penable apb_pwrite apb_paddr apb_pwdata apb_prdata apb_pready apb_pslverr}
spread_pins [ports_of $north_names] north [expr {$margin + $center - 90}] [expr {$margin + $center + 90}] {M5 M7}

# clocks and resets in the central channel, scan in the host strips
set channel_middle [expr {$margin + $center}]
spread_pins [ports_of {scan_mode apb_rst_n apb_clk core_clk core_rst_n scan_en}] south \
  [expr {$channel_middle - 6}] [expr {$channel_middle + 6}] {M5 M7}
set scan_west {}
set scan_east {}
for {set chain 0} {$chain < 16} {incr chain} {
  set pair [ports_of [list scan_in\[$chain\] scan_out\[$chain\]]]
  if {$chain < 8} { lappend scan_west {*}$pair } else { lappend scan_east {*}$pair }
}
spread_pins $scan_west south [expr {$margin + 2}] [expr {$margin + $band_left - 2}] {M5 M7}
spread_pins $scan_east south [expr {$margin + $band_left + $band_width + 2}] [expr {$die_width - 2}] {M5 M7}

foreach bterm [$block getBTerms] {
  if {[$bterm getSigType] in {POWER GROUND}} continue
  if {[$bterm getFirstPinPlacementStatus] eq "NONE"} { error "port [$bterm getName] has no place" }
}

# POWER GRID
write_db $stages/2_floorplan_unpowered.odb
source flow/pdn.tcl

write_db $stages/2_floorplan.odb
