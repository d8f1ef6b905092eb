# Link the top level's placed database to the partition's final abstract
#
# The top level is placed on the abstract of the placed partition
# (svr_partition_placed.lef, flow/svr_partition/abstract.tcl), so that its
# placement need not wait for the partition's route. The tree stage and every
# stage after it, and sign-off, read the final abstract (svr_partition.lef,
# flow/svr_partition/views.tcl). A master's shapes can't be replaced in a
# database, so the placed database goes out as DEF (RELINK_PHASE=write) and
# comes back (RELINK_PHASE=read) over the technology, cell, macro and
# partition LEFs of ADDITIONAL_LEFS, as linked.odb. Placement, nets, special
# nets, rows, tracks and blockages travel in the DEF.
set level $::env(LEVEL_DIR)
if {$::env(RELINK_PHASE) eq "write"} {
  read_db $level/placed.odb
  write_def $level/linked.def
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $level/linked.def
  set block [ord::get_db_block]
  puts "Linked [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
  write_db $level/linked.odb
}
