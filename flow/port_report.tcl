set flow [file dirname [info script]]
source $flow/settings.tcl
source [file join $flow .. tools layout.tcl]
if {[info exists ::env(THREADS)]} { set threads $::env(THREADS) }
set_thread_count $threads

set port_corner $::env(PORT_CORNER)
if {$port_corner ni {SS FF}} { error "port report: corner $port_corner is neither SS nor FF" }
set session_corners [expr {$port_corner eq "SS" ? "slow" : "fast"}]
source $flow/corners.tcl
set database $build/final.odb
if {[info exists ::env(LAYOUT_DB)]} { set database $::env(LAYOUT_DB) }
set parasitics $build/final.spef
if {[info exists ::env(LAYOUT_SPEF)]} { set parasitics $::env(LAYOUT_SPEF) }
read_db $database
set ::clock_tree_built 1
read_sdc $::env(SDC)
set_propagated_clock [all_clocks]
signoff_estimate 0
read_spef $parasitics

# worst setup and hold slack of the paths from or to each interface's ports
set interfaces {
  "stream in"        {s_axis_tdata* s_axis_tvalid s_axis_tlast s_axis_tready}
  "stream out"       {m_axis_tdata* m_axis_tvalid m_axis_tlast m_axis_tready}
  "result"           {res_data* res_valid res_ready}
  "AHB"              {hsel haddr* htrans* hwrite hsize* hwdata* hready hreadyout hresp hrdata*}
  "interrupt"        {irq}
  "scan"             {scan_in* scan_out*}
}
puts "port report: $database at $port_corner, parasitics from $parasitics"
puts [format "%-12s %6s %10s  %-24s %10s  %-24s" interface ports "setup ps" "at" "hold ps" "at"]
foreach {name patterns} $interfaces {
  set ports [get_ports $patterns]
  set line [list $name [llength $ports]]
  foreach check {max min} {
    set worst ""
    set where ""
    foreach port $ports {
      if {[get_property $port direction] eq "input"} {
        set ends [find_timing_paths -from $port -path_delay $check -group_path_count 1]
      } else {
        set ends [find_timing_paths -to $port -path_delay $check -group_path_count 1]
      }
      if {![llength $ends]} { continue }
      set slack [get_property [lindex $ends 0] slack]
      if {$worst eq "" || $slack < $worst} { set worst $slack; set where [get_full_name $port] }
    }
    if {$worst eq ""} { error "port report: no $check path at the $name ports" }
    lappend line [format %.1f $worst] $where
  }
  puts [format "%-12s %6d %10s  %-24s %10s  %-24s" {*}$line]
}
