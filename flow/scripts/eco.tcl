# Timing ECO on the routed database, on its extracted parasitics
source $::env(PROJECT)/flow/scripts/common.tcl
open_tree_stage $::env(LEVEL_DIR)/route.odb
set level $::env(LEVEL_DIR)
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Parasitics, extracted in a session of their own (eco_extract.tcl)
foreach corner {slow fast} {
  read_spef -corner $corner $level/route.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

# Cells before the repair
set before [dict create]
foreach inst [$block getInsts] {
  dict set before [$inst getName] [list [[$inst getMaster] getName] {*}[$inst getLocation]]
}

# Ports that meet logic with no buffer between get one beside their pin:
# an input whose net has a load other than a buffer, and an output whose
# driver is neither a buffer nor an inverter (sign-off's electrical item,
# run T7: 28 of the top level's ports, register-interface and reset inputs
# and scan outputs). Clock inputs stay as they are: the tree starts there;
# so do the inputs that every sign-off mode holds by case analysis (skip).
proc buffer_bare_ports {cell skip} {
  set block [ord::get_db_block]
  set core [$block getCoreArea]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set bare {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_ports [$bterm getName]]
        || [$bterm getName] in $skip} {
      continue
    }
    set masters {}
    foreach iterm [$net getITerms] {
      set master [[[$iterm getInst] getMaster] getName]
      if {[$bterm getIoType] eq "INPUT" && [$iterm isInputSignal]} {
        lappend masters $master
      } elseif {[$bterm getIoType] eq "OUTPUT" && [$iterm isOutputSignal]} {
        lappend masters $master
      }
    }
    if {[$bterm getIoType] eq "INPUT"} {
      set logic [lsearch -all -inline -not $masters BUF*]
    } elseif {[$bterm getIoType] eq "OUTPUT"} {
      set logic [lsearch -all -inline -not -regexp $masters {^(BUF|INV)}]
    } else {
      continue
    }
    if {[llength $logic] > 0} {
      lappend bare $bterm
    }
  }
  foreach bterm $bare {
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set x [expr {min(max(([$box xMin] + [$box xMax]) / 2, [$core xMin]), [$core xMax]) / double($dbu)}]
    set y [expr {min(max(([$box yMin] + [$box yMax]) / 2, [$core yMin]), [$core yMax]) / double($dbu)}]
    set name [$bterm getName]
    insert_buffer -buffer_cell $cell -net [[$bterm getNet] getName] -location [list $x $y] \
      -buffer_name port_buffer_[regsub -all {[^A-Za-z0-9_]} $name _]
  }
  puts "ECO: [llength $bare] ports given a buffer: [lmap bterm $bare {$bterm getName}]"
}

# Repair
# Port buffers first, then slew (B2's extraction put 13 pins 17 ps over the
# limit), then setup on every failing endpoint and hold; only sizing, swaps
# and new buffers, so that the routed trunks stay where they are.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
buffer_bare_ports BUFx2_ASAP7_75t_R {scan_en}
repair_design
repair_timing -setup -sequence "sizeup,swap,buffer" -skip_last_gasp -repair_tns 100
repair_timing -hold -hold_margin 5 -max_buffer_percent 2

# Only new and resized cells move in legalization: every other cell is
# locked around it, so that no routed cell is pushed under another net's
# wires, where its pins can lose their access points (DRT-1231 in run B3's
# ECO, on cells that the repair had not touched)
set locked {}
foreach inst [$block getInsts] {
  set name [$inst getName]
  if {![dict exists $before $name] || [$inst getPlacementStatus] ne "PLACED"} {
    continue
  }
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict get $before $name] eq $now} {
    $inst setPlacementStatus LOCKED
    lappend locked $inst
  }
}
puts "ECO: [llength $locked] unchanged cells locked for legalization"
# From the third try of the stage on (two instances or more whose pins lost
# their access points, in eco_access_insts.txt), new and changed cells are
# legalized a site apart from their neighbours: the pins that lost their
# access points (DRT-1231, runs B3 and T8) were on unchanged cells, and
# the router picks a cell's access points together with its neighbours'
set retry_names {}
set retry_file $::env(LEVEL_DIR)/eco_access_insts.txt
if {[file exists $retry_file]} {
  set handle [open $retry_file]
  set retry_names [lsearch -all -inline -not [split [string trim [read $handle]] "\n"] {}]
  close $handle
}
if {[llength $retry_names] >= 2} {
  set padded {}
  foreach inst [$block getInsts] {
    if {[$inst getPlacementStatus] eq "PLACED"} {
      lappend padded [sta::find_instance [$inst getName]]
    }
  }
  set_placement_padding -instances $padded -left 1 -right 1
  puts "ECO: [llength $padded] new and changed cells padded by a site for legalization"
}
detailed_placement
foreach inst $locked {
  $inst setPlacementStatus PLACED
}
check_placement -verbose

# Wires of every net on a new, resized or moved cell
# The router keeps a net's old wiring unless it is taken off, and an old
# wire that ends where a pin used to be leaves the pin unconnected.
set touched [dict create]
foreach inst [$block getInsts] {
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] {*}[$inst getLocation]]
  if {[dict exists $before $name] && [dict get $before $name] eq $now} {
    continue
  }
  foreach iterm [$inst getITerms] {
    set net [$iterm getNet]
    if {$net ne "NULL" && ![$net isSpecial]} {
      dict set touched [$net getName] $net
    }
  }
}
# Instances whose pins the router found without an access point in an
# earlier try of this stage (DRT-1231, on nets that the repair had not
# touched): their nets lose their wires too
set extra_file $level/eco_access_insts.txt
if {[file exists $extra_file]} {
  set handle [open $extra_file]
  foreach name [split [string trim [read $handle]] "\n"] {
    if {$name eq ""} {
      continue
    }
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      error "ECO: instance $name of $extra_file not found"
    }
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && ![$net isSpecial]} {
        dict set touched [$net getName] $net
      }
    }
    puts "ECO: wires of $name taken off (pin without access point in an earlier try)"
  }
  close $handle
}
set changed 0
dict for {name inst_state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
incr changed [dict size $touched]
puts "ECO: [dict size $touched] nets on new, resized or moved cells"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# Route what changed, and what the router left
set left 0
set report $::env(REPORTS_DIR)/route_drc.rpt
if {[file exists $report]} {
  set handle [open $report]
  set left [regexp -all -line {^violation type} [read $handle]]
  close $handle
}
puts "ECO: $left violations left by the detailed route"
if {$changed > 0 || $left > 0} {
  set end_iter 24
  if {[info exists ::env(DRT_END_ITER)] && $::env(DRT_END_ITER) ne ""} {
    set end_iter $::env(DRT_END_ITER)
  }
  # A pin without access point (DRT-1231) stops the router; the Makefile
  # finds its instance in this session's log and runs the stage again
  detailed_route \
    -output_drc $::env(REPORTS_DIR)/eco_drc.rpt \
    -droute_end_iter $end_iter \
    -verbose 1
}
if {![design_is_routed]} {
  error "unrouted nets remain"
}
save_stage eco

# Report on new parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $::env(RCX_RULES)
write_spef $level/eco.spef
foreach corner {slow fast} {
  read_spef -corner $corner $level/eco.spef
}
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_design_area
