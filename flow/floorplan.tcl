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
# each interface gets its own span of the edge, sized by its share of the edge's pins, and its pins go there
# as one group in a fixed order from south to north, control bits first and every bus with bit 0 south
set west {}
foreach pattern $west_ports {
  foreach port [get_ports $pattern] { lappend west [get_name $port] }
}
set east {}
foreach port [get_ports *] {
  if {[get_name $port] ni $west} { lappend east [get_name $port] }
}

# interfaces from south to north
# the input stream is north on the west edge, because its registers fill the frame memory in that corner
# on the east edge the points are north under the history memory they come from, the result stream below
# them, and the AHB slave south beside the lanes and the sequencer that its registers configure
set interfaces {
  left {
    test {test_mode scan_en scan_in* scan_out*}
    clock_reset {rst_n clk}
    stream_in {s_axis_tready s_axis_tvalid s_axis_tlast s_axis_tdata*}
  }
  right {
    ahb {hclk hresetn hsel htrans* hwrite hsize* haddr* hready hwdata* hreadyout hresp hrdata*}
    interrupt {irq}
    result {res_ready res_valid res_data*}
    stream_out {m_axis_tready m_axis_tvalid m_axis_tlast m_axis_tdata*}
  }
}
set span_gap 1.0
set centred_interface clock_reset
set centred_span 2.0
# a span is sized as if it had at least this many pins, so a lone pin still has room to move
set least_share 8
foreach {edge groups} $interfaces {
  set edge_ports [expr {$edge eq "left" ? $west : $east}]
  set members {}
  foreach {name patterns} $groups {
    set ordered {}
    foreach pattern $patterns {
      lappend ordered {*}[lsort -dictionary [lmap port [get_ports $pattern] { get_name $port }]]
    }
    foreach port $ordered {
      if {$port ni $edge_ports} { error "floorplan: $port of interface $name is not on the $edge edge" }
    }
    dict set members $name $ordered
  }
  set grouped [concat {*}[dict values $members]]
  foreach port $edge_ports {
    if {$port ni $grouped} { error "floorplan: $port on the $edge edge belongs to no interface" }
  }

  # the clock enters at the middle of the band, where its trunk starts, and the interfaces listed before it
  # share the band below, those after it the band above; the trunk switches while the block idles, and it took
  # 203 buffers with clk near the south end (run r29) against 122 at the middle (run r30)
  set names [dict keys $members]
  set at [lsearch $names $centred_interface]
  if {$at < 0} {
    set segments [list $names $core_ly $mouth_top]
  } else {
    set middle [expr {($core_ly + $mouth_top) / 2}]
    set low [expr {$middle - $centred_span / 2}]
    set high [expr {$middle + $centred_span / 2}]
    set segments [list [lrange $names 0 [expr {$at - 1}]] $core_ly [expr {$low - $span_gap}] \
      [list $centred_interface] $low $high [lrange $names [expr {$at + 1}] end] [expr {$high + $span_gap}] $mouth_top]
  }
  foreach {segment lower upper} $segments {
    if {![llength $segment]} { continue }
    set shares 0
    foreach name $segment { incr shares [expr {max([llength [dict get $members $name]], $least_share)}] }
    set free [expr {$upper - $lower - $span_gap * ([llength $segment] - 1)}]
    set bottom $lower
    foreach name $segment {
      set ordered [dict get $members $name]
      set top [expr {$bottom + $free * max([llength $ordered], $least_share) / $shares}]
      set region [format "%s:%.3f-%.3f" $edge $bottom $top]
      puts "floorplan: $name, [llength $ordered] pins on $region"
      set_io_pin_constraint -pin_names $ordered -region $region -group -order
      set bottom [expr {$top + $span_gap}]
    }
  }
}
place_pins -hor_layers $pin_layers -ver_layers M5 -exclude top:* -exclude bottom:* \
  -exclude left:[format "%.3f" $mouth_top]-$die_uy -exclude right:[format "%.3f" $mouth_top]-$die_uy

# taps
tapcell -distance $tap_distance -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x [expr {$channel_width / 2}] -halo_width_y $macro_halo_y

write_db $build/floorplan.odb
write_def $build/floorplan.def
