# Repair and detailed placement
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/stitched.odb
set block [ord::get_db_block]
source $::env(PROJECT)/flow/scripts/flow_checks.tcl

# Electrical repair and timing repair on placement parasitics
estimate_parasitics -placement
repair_design
# Timing repair sizes and swaps along the worst tenth of the failing
# endpoints; buffering and the last-gasp pass took over twenty minutes a
# pass at this size without moving the worst path.
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -sequence "unbuffer,sizeup,swap" -skip_last_gasp -repair_tns 10
}

# Detailed placement
# Cells held in place through global placement, such as the root clock
# gates, are legalized here with the rest.
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock] && [$inst getPlacementStatus] eq "FIRM"} {
    $inst setPlacementStatus PLACED
  }
}
detailed_placement
optimize_mirroring
global_connect
check_placement -verbose

# Every placed cell on the grid
foreach net {VDD VSS} {
  check_power_grid -net $net
}
save_stage placed

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_wns
set flavors {L 0 R 0 SL 0}
set cells 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
    continue
  }
  incr cells
  if {[regexp {_ASAP7_75t_(L|R|SL)$} [$master getName] -> flavor]} {
    dict incr flavors $flavor
  }
}
puts "Placed: $cells cells, cell area [format %.0f [cell_area]] um2, SLVT [format %.1f [expr {100.0 * [dict get $flavors SL] / $cells}]]% ($flavors)"
