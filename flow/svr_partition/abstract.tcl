# Early partition views for the top level: LEF abstract and slow-corner
# timing model of the placed partition, on which the top level is placed
# while the partition is routed. The top level's tree stage reads the final
# views, which views.tcl writes from the final database
# (svr_partition.lef and svr_partition_<corner>.lib).
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/placed.odb

# The top level's M7 reaches the M6 supply pins; every layer the
# partition uses is closed to it.
# Pin shapes go out at the layer's width (flow/scripts/abstract_pins.py)
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/svr_partition_placed_drawn.lef
exec python3 $::env(PROJECT)/flow/scripts/abstract_pins.py $::env(TECH_LEF) \
  $::env(LEVEL_DIR)/svr_partition_placed_drawn.lef $::env(LEVEL_DIR)/svr_partition_placed.lef

# Trial clock tree
# The placed partition has no tree yet, and its bare clock net would give the
# model nanoseconds of insertion and the whole net's load on clk_core. A
# tree built here, and not saved, gives the top level a realistic latency
# and pin load until the routed partition's views replace these.
set_dont_use $::env(DONT_USE_CELLS)
set_wire_rc -clock -layer M5
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency

# The model leaves out the ports' driving cell, which would otherwise
# count into every arc from an input.
set_drive 0 [all_inputs]
write_timing_model -library_name svr_partition_slow $::env(LEVEL_DIR)/svr_partition_placed.lib
