# Repair and detailed placement
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/global_place.odb
set block [ord::get_db_block]

# Electrical repair and timing repair on placement parasitics
estimate_parasitics -placement
repair_design
if {$::env(REPAIR_TIMING)} {
  repair_timing -setup -repair_tns 50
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
check_placement -verbose
save_stage placed

# Checks the flow stops on
global_connect
if {![check_setup -verbose]} {
  error "timing setup is incomplete: unconstrained endpoints or missing clocks or delays"
}
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}

# Report
estimate_parasitics -placement
report_design_area
report_worst_slack -max
report_tns
report_wns
set cells [llength [$block getInsts]]
puts "Placed: $cells instances, cell area [format %.0f [cell_area]] um2"
