# Fill, final database, DEF, netlist and parasitics
source $::env(PROJECT)/flow/scripts/common.tcl
open_tree_stage $::env(LEVEL_DIR)/$::env(FINAL_FROM).odb
set level $::env(LEVEL_DIR)

# Fill every gap in the rows
# Plain fillers only: decap cells placed after routing can break spacing to
# the wires.
set fillers [lsearch -all -inline $::env(FILL_CELLS) FILLER*]
filler_placement $fillers
check_placement -verbose
# global_connect passes over cells held from repair (the top level's clock
# trunk and delay chain), which left their supply pins on no net (sign-off's
# grid item, run T7): they are released for it and held again
set held {}
foreach inst [[ord::get_db_block] getInsts] {
  if {[$inst isDoNotTouch]} {
    $inst setDoNotTouch 0
    lappend held $inst
  }
}
global_connect
foreach inst $held {
  $inst setDoNotTouch 1
}
puts "Supply pins of [llength $held] held cells connected"

# A level's supply mesh above its routing layers, completed here
# (UPPER_GRID_TCL: the top level's M8 and M9, given by its final recipe)
set upper_grid [env_var_or_empty UPPER_GRID_TCL]
if {$upper_grid ne ""} {
  source $upper_grid
  foreach net {VDD VSS} {
    check_power_grid -net $net
  }
}

# The database and DEF go out before extraction, which drops the router's patches
save_stage final
write_def $level/final.def
write_verilog -remove_cells [find_physical_only_masters] $level/final.v

# Parasitics
# The kit has one set of extraction rules, so one SPEF serves every corner
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level/final.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level/final.spef
}

# Report
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay max -format full_clock_expanded -fields {slew capacitance fanout} -digits 1
report_checks -path_delay min -scenes fast -format full_clock_expanded -digits 1
report_clock_skew -setup
report_clock_skew -hold
report_clock_latency -include_internal_latency
report_design_area
report_cell_usage
