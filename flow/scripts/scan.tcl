# Scan flops: DFFHQN to SDFH, clock-gate test enables on scan_en
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/pdn.odb

set block [ord::get_db_block]
set db [ord::get_db]
set scan_enable [[$block findBTerm scan_en] getNet]

# Flop swap
# SDFHx1 has no footprint in common with DFFHQNx1, so each flop is made
# again under its own name on the same nets. SI stays open until the chains
# are stitched after global placement.
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx\d_ASAP7_75t_(\w+)$} $master_name -> flavor]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    dict set nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx1_ASAP7_75t_$flavor] $name]
  dict for {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}

# Synthesis ties the test enable of the clock gates it adds; every gate
# must open in shift mode, so SE joins scan_en.
set gates 0
foreach inst [$block getInsts] {
  if {![string match ICG* [[$inst getMaster] getName]]} {
    continue
  }
  set enable_pin [$inst findITerm SE]
  set net [$enable_pin getNet]
  if {$net ne "NULL" && [$net getName] eq [$scan_enable getName]} {
    continue
  }
  $enable_pin disconnect
  $enable_pin connect $scan_enable
  incr gates
}

# Ties left without loads
foreach inst [$block getInsts] {
  if {![string match TIE* [[$inst getMaster] getName]]} {
    continue
  }
  set net [[lindex [$inst getITerms] 0] getNet]
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] eq "SIGNAL"} {
      set net [$iterm getNet]
    }
  }
  if {$net eq "NULL" || [llength [$net getITerms]] + [llength [$net getBTerms]] <= 1} {
    odb::dbInst_destroy $inst
    if {$net ne "NULL"} {
      odb::dbNet_destroy $net
    }
  }
}
global_connect

# One tie cell per constant input
set tielo [lindex $::env(TIELO_CELL_AND_PORT) 0]
set tiehi [lindex $::env(TIEHI_CELL_AND_PORT) 0]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tielo/[lindex $::env(TIELO_CELL_AND_PORT) 1]]
repair_tie_fanout -separation $::env(TIE_SEPARATION) [get_lib_pins */$tiehi/[lindex $::env(TIEHI_CELL_AND_PORT) 1]]

puts "Scan: $swapped flops swapped to SDFHx1, $gates clock-gate test enables joined to scan_en"
save_stage scan
