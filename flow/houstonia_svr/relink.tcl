# Relink the top level's tree database to the partition abstract of today
#
# Databases made before the abstract's pin shapes were narrowed to the layer
# width (flow/scripts/abstract_pins.py) hold the partition master with 48 nm
# square pins, on which the detailed router finds no access point
# (DRT-0073 on every partition pin). The master's shapes can't be edited in
# place, so the database goes out as DEF (RELINK_PHASE=write) and comes back
# (RELINK_PHASE=read) over the technology, cell, macro and partition LEFs
# that the flow reads today. Placement, nets, special nets, rows, tracks and
# blockages travel in the DEF.
set level $::env(LEVEL_DIR)
set stage $::env(RELINK_STAGE)
if {$::env(RELINK_PHASE) eq "write"} {
  read_db $level/$stage.odb
  write_def $level/$stage.relink.def
} else {
  read_lef $::env(TECH_LEF)
  foreach lef [concat $::env(SC_LEF) $::env(ADDITIONAL_LEFS)] {
    read_lef $lef
  }
  read_def $level/$stage.relink.def
  set block [ord::get_db_block]
  puts "Relinked [llength [$block getInsts]] instances and [llength [$block getNets]] nets"
  write_db $level/$stage.odb
}
