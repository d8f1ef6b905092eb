# Global placement and scan stitching
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/scan.odb
set block [ord::get_db_block]

# Global placement
# The target density leaves the placer room beyond the synthesized area for
# scan muxes, repair buffers and the clock tree.
set free_area 0.0
foreach row [$block getRows] {
  set box [$row getBBox]
  set free_area [expr {$free_area + [microns [$box dx]] * [microns [$box dy]]}]
}
set density [expr {min(0.75, [cell_area] / $free_area + 0.18)}]
puts "Global placement at density [format %.2f $density]"
source $::env(FASTROUTE_TCL)
set timing_driven [expr {$::env(PLACE_TIMING_DRIVEN) ? "-timing_driven" : ""}]
global_placement -density $density {*}$timing_driven -pad_left 1 -pad_right 1

# Stitching runs in a new session: after timing-driven placement this
# session's netlist objects cannot be trusted for edits.
save_stage global_place
