set flow [file dirname [info script]]
source $flow/settings.tcl
source $flow/libraries.tcl
set_thread_count $threads
read_db $build/scan.odb

add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# rails and straps
# M6 and M8 run the same way, so sparse M7 straps join them at crossings; a stack of vias along a
# parallel overlap would leave M7 running the wrong way, wider than the kit allows
set strap_pitch [expr {10 * $rail_pitch}]
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch $rail_pitch -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch $strap_pitch -offset 0.300
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch $strap_pitch -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 1.0 -pitch [expr {4 * $strap_pitch}] -offset 1.0
add_pdn_stripe -grid core -layer M8 -width 1.6 -spacing 4.0 -pitch [expr {4 * $strap_pitch}] -offset 0.0
# 22 pairs of M9 straps, so that both end macros have one within 8 um
add_pdn_stripe -grid core -layer M9 -width 1.6 -spacing 4.0 -pitch $m9_pitch -offset 2.0
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}
# pdngen's default cut arrays above M6 break the kit's via spacing, so the pitches are given
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M7 M8} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch {0.114 0.114}

# SRAMs
# each macro draws its current through its M4 rails: over the macros, M5 and M6 straps at half the core's pitch and
# M7 straps at a quarter of it take that current to M8, which the sparse core M7 straps left to long M6 runs
define_pdn_grid -name sram -voltage_domains CORE -macro -cells fakeram_256x64 -halo [list 2.0 $macro_halo_y 2.0 2.0]
add_pdn_stripe -grid sram -layer M5 -width 0.216 -spacing 0.216 -pitch [expr {$strap_pitch / 2}] -offset 0.6
add_pdn_stripe -grid sram -layer M6 -width 0.288 -spacing 0.096 -pitch [expr {$strap_pitch / 2}] -offset 0.6
add_pdn_stripe -grid sram -layer M7 -width 0.544 -spacing 1.0 -pitch $strap_pitch -offset 1.0
add_pdn_connect -grid sram -layers {M4 M5}
add_pdn_connect -grid sram -layers {M5 M6}
add_pdn_connect -grid sram -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid sram -layers {M7 M8} -cut_pitch {0.078 0.078}

pdngen

write_db $build/pdn.odb
write_def $build/pdn.def
