# Partition views for the top level: LEF abstract and a slow-corner timing model
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/placed.odb
estimate_parasitics -placement

# The top level's M7 reaches the M6 supply pins; every layer the
# partition uses is closed to it.
write_abstract_lef -bloat_occupied_layers $::env(LEVEL_DIR)/svr_partition.lef

# The model leaves out the ports' driving cell, which would otherwise
# count into every arc from an input.
set_drive 0 [all_inputs]
write_timing_model -library_name svr_partition_slow $::env(LEVEL_DIR)/svr_partition.lib
