# houstonia_svr power grid: rails and M5/M6 in the strip, M7 over all, M8/M9 meshes under the bumps
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/floorplan.odb
set core [[ord::get_db_block] getCoreArea]
set core_x [microns [$core xMin]]
set core_y [microns [$core yMin]]

add_global_connection -net VDD -inst_pattern .* -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern .* -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Bumps
# VDD bumps stand on a 50 um grid from (25, 25) and VSS bumps on the same grid
# shifted by 25 um in both axes. Each M9 and M8 strap of a net runs under a
# row or column of its bumps, so every bump lands on a crossing of its net.
set bump_pitch 50.0
set bump_start 25.0
set strap_width 1.6
set strap_spacing [expr {$bump_pitch / 2 - $strap_width}]

# The M9 straps are the cluster's supply pins, under the bumps
define_pdn_grid -name core -voltage_domains CORE -pins M9
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.544 -pitch 10.8 -offset 2.0
add_pdn_stripe -grid core -layer M8 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
  -offset [expr {$bump_start - $core_y}] -starts_with POWER
add_pdn_stripe -grid core -layer M9 -width $strap_width -spacing $strap_spacing -pitch $bump_pitch \
  -offset [expr {$bump_start - $core_x}] -starts_with POWER
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# The kit's via rules need wider cut pitches above M6 than pdngen's default arrays
add_pdn_connect -grid core -layers {M6 M7} -cut_pitch 0.078
add_pdn_connect -grid core -layers {M7 M8}
add_pdn_connect -grid core -layers {M8 M9} -cut_pitch 0.114

# Partitions: M7 drops onto their M6 supply pins
define_pdn_grid -name partition -voltage_domains CORE -macro -cells svr_partition \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid partition -layers {M6 M7} -cut_pitch 0.078

# SRAM supply pins, M4 bars reached by the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells {fakeram_256x128 fakeram_256x64} \
  -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

# The platform gives M8 and M9 no resistance, which stops the grid check
set_layer_rc -layer M8 -resistance 8.4e-3 -capacitance 1.47e-01
set_layer_rc -layer M9 -resistance 8.9e-3 -capacitance 1.47e-01
check_power_grid -net VDD
check_power_grid -net VSS
save_stage pdn
