set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
source $flow/scan_cells.tcl
set_thread_count $threads

read_verilog $::env(NETLIST)
link_design monoceros
read_sdc $::env(SDC)
source $platform/setRC.tcl

# area after scan replacement
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
proc master_area {master dbu} {
  expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}
}
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + [master_area $master $dbu]}]
  } else {
    set cell_area [expr {$cell_area + [master_area $master $dbu]}]
  }
}
set scan_area [master_area [$db findMaster $scan_cell] $dbu]
set scan_flops [scan_candidates $block]
foreach inst $scan_flops {
  set cell_area [expr {$cell_area + $scan_area - [master_area [$inst getMaster] $dbu]}]
}

# core and die: the frozen outline, which the netlist does not move; the log gives the utilization it starts at
foreach lib [$db getLibs] {
  if {[set found [$lib findSite $site]] ne "NULL"} { set site_master $found }
}
set row_height [expr {double([$site_master getHeight]) / $dbu}]
set site_width [expr {double([$site_master getWidth]) / $dbu}]
set core_lx $core_margin
set core_ly $core_margin
set core_ux [expr {$die_width - $core_margin}]
set core_uy [expr {$die_height - $core_margin}]
set core_width [expr {$core_ux - $core_lx}]
set core_height [expr {$core_uy - $core_ly}]
set rows [expr {$core_height / $row_height}]
set sites [expr {$core_width / $site_width}]
if {abs($rows - round($rows)) > 1e-6 || abs($sites - round($sites)) > 1e-6} {
  error "floorplan: core $core_width x $core_height um is not a whole number of rows and sites"
}
set die_ux $die_width
set die_uy $die_height
puts [format "floorplan: cells %.1f um2 after scan (%d scan flops), macros %.1f um2, die %.2f x %.2f um, core %.2f x %.2f um, starting utilization %.4f" \
  $cell_area [llength $scan_flops] $macro_area $die_width $die_height $core_width $core_height \
  [expr {($cell_area + $macro_area) / ($core_width * $core_height)}]]

initialize_floorplan -site $site -die_area [list 0 0 $die_ux $die_uy] \
  -core_area [list $core_lx $core_ly $core_ux $core_uy]
source $platform/openRoad/make_tracks.tcl

# macro row along the north edge
# pairs stand R0 beside MY with the pin edges facing across a channel, frame memory from the west end and
# history memory from the east end, so the scoring lanes get the full height in the middle
set frame_macros {}
set history_macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} { continue }
  if {[string match *frame_memory* [$inst getName]]} { lappend frame_macros [$inst getName] }
  if {[string match *history_memory* [$inst getName]]} { lappend history_macros [$inst getName] }
}
if {[llength $frame_macros] != 8 || [llength $history_macros] != 8} {
  error "floorplan: expected eight frame and eight history macros, found [llength $frame_macros] and [llength $history_macros]"
}
set macro_master [[$block findInst [lindex $frame_macros 0]] getMaster]
set macro_width [expr {double([$macro_master getWidth]) / $dbu}]
set macro_height [expr {double([$macro_master getHeight]) / $dbu}]
set pair_width [expr {2 * $macro_width + $channel_width}]
set cluster_width [expr {4 * $pair_width}]
if {2 * $cluster_width > $core_width} {
  error "floorplan: the macro row needs [expr {2 * $cluster_width}] um, the core is $core_width um wide"
}
# the row sits on the M4 track grid, just inside the core's north edge, so the macro pins land on tracks
set pin_pitch [expr {double([[[$db getTech] findLayer M4] getPitch]) / $dbu}]
set macro_y [expr {floor(($core_uy - $macro_height) / $pin_pitch) * $pin_pitch}]
set channels {}
foreach {cluster start} [list $frame_macros $core_lx $history_macros [expr {$core_ux - $cluster_width}]] {
  set names [lsort -dictionary $cluster]
  for {set pair 0} {$pair < 4} {incr pair} {
    set x [expr {$start + $pair * $pair_width}]
    place_macro -macro_name [lindex $names [expr {2 * $pair}]] -location [list $x $macro_y] -orientation MY -exact
    place_macro -macro_name [lindex $names [expr {2 * $pair + 1}]] \
      -location [list [expr {$x + $macro_width + $channel_width}] $macro_y] -orientation R0 -exact
    lappend channels [expr {$x + $macro_width}]
  }
}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} { $inst setPlacementStatus FIRM }
}

# keep-outs
# channels keep no rows, so their tracks are left to the macro pins, and soft blockages at their mouths keep
# the placer from packing the cells where those wires fan out into the logic band
set mouth_top [expr {$macro_y - $macro_halo_y}]
set mouth_bottom [expr {$mouth_top - $mouth_depth}]
foreach channel_x $channels {
  set lx [expr {round(($channel_x - $channel_width / 2) * $dbu)}]
  set ux [expr {round(($channel_x + 1.5 * $channel_width) * $dbu)}]
  set blockage [odb::dbBlockage_create $block $lx [expr {round($mouth_bottom * $dbu)}] $ux [expr {round($mouth_top * $dbu)}]]
  $blockage setSoft
}

# pins on the west and east edges of the logic band
set west {}
foreach pattern $west_ports {
  foreach port [get_ports $pattern] { lappend west [get_name $port] }
}
set east {}
foreach port [get_ports *] {
  if {[get_name $port] ni $west} { lappend east [get_name $port] }
}
set band [format "%.3f-%.3f" $core_ly $mouth_top]
set_io_pin_constraint -pin_names $west -region left:$band
set_io_pin_constraint -pin_names $east -region right:$band
place_pins -hor_layers $pin_layers -ver_layers M5 -exclude top:* -exclude bottom:* \
  -exclude left:[format "%.3f" $mouth_top]-$die_uy -exclude right:[format "%.3f" $mouth_top]-$die_uy

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$channel_width / 2}] -halo_width_y $macro_halo_y

write_db $build/floorplan.odb
write_def $build/floorplan.def
