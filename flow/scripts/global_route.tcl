# Global routing, repair on its parasitics at the slow and fast corners
source $::env(PROJECT)/flow/scripts/common.tcl
open_tree_stage $::env(LEVEL_DIR)/cts.odb
set_dont_use $::env(DONT_USE_CELLS)

# Scan enable
# The flow holds scan_en at 0 by case analysis, and repair then leaves its
# net alone: at the top level it reached global routing as one net of 17,232
# pins, on which the router's overflow passes stalled for more than ten
# minutes each. With the case lifted, repair_design buffers it like any
# other net, on placement parasitics, before anything is routed.
if {[llength [get_ports -quiet scan_en]]} {
  estimate_parasitics -placement
  unset_case_analysis [get_ports scan_en]
  repair_design
  set_case_analysis 0 [get_ports scan_en]
  detailed_placement
  set scan_net [[[ord::get_db_block] findBTerm scan_en] getNet]
  puts "scan_en drives [llength [$scan_net getITerms]] pins after repair"
}

# Layers and capacity from the platform: signals from M2, the tree from M4,
# both up to the level's top layer
source $::env(FASTROUTE_TCL)
pin_access
global_route -congestion_report_file $::env(REPORTS_DIR)/congestion.rpt -verbose

# Repair on routing parasitics
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp -repair_tns 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 20

# Legalize and route the nets that repair touched
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_repair.rpt
check_placement -verbose
global_connect
save_stage global_route

# Report
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_clock_skew -setup
report_clock_skew -hold
report_design_area
