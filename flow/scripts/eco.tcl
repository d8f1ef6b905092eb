# Timing ECO on a routed database, on its extracted parasitics
# ECO_SOURCE names the stage it starts from (route, or eco for a second
# round on the first round's routing and extraction) and ECO_STAGE the stage
# it makes; the routing sessions (eco_route.tcl) finish that stage.
source $::env(PROJECT)/flow/scripts/common.tcl
set level $::env(LEVEL_DIR)
set source [env_var_or_empty ECO_SOURCE]
if {$source eq ""} {
  set source route
}
set stage [env_var_or_empty ECO_STAGE]
if {$stage eq ""} {
  set stage eco
}
# With ECO_EARLY_VIEWS = 1, a hardened partition's early view (its model's
# copy with the earliest clock-to-output of each pin, early_view.py) gives
# early paths their delays through it, and its model the late ones: the
# model alone carries the latest path, which a hold check would read as the
# earliest too (run T9: 170 hold misses at FF in flat timing on paths out of
# the partitions, every one met through the models).
set early_views [expr {[env_var_or_empty ECO_EARLY_VIEWS] eq "1"}]
if {$early_views} {
  define_corners slow fast
  set early_read 0
  foreach corner {slow fast} {
    foreach lib [corner_libs $corner] {
      set early [file rootname $lib]_early.lib
      if {[file exists $early]} {
        read_liberty -corner $corner -min $early
        read_liberty -corner $corner -max $lib
        incr early_read
      } else {
        read_liberty -corner $corner $lib
      }
    }
  }
  if {$early_read == 0} {
    error "ECO: ECO_EARLY_VIEWS is set, but no view has an early copy"
  }
  read_db $level/$source.odb
  set ::clock_tree_built 1
  strict_read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
  # The early view holds the partition's earliest paths at its own early
  # derate already; the constraints' early derate for partition cells is
  # the one for the model, so it is taken off here.
  set partition_cells [get_lib_cells -quiet */svr_partition]
  if {[llength $partition_cells] == 0} {
    error "ECO: early views read, but no partition cell"
  }
  set_timing_derate -early 1.0 -cell_delay $partition_cells
  puts "ECO: early views of $early_read libraries read for hold"
} else {
  open_tree_stage $level/$source.odb
}
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# Clock pins moved up their trees (eco_skew.tcl chose them, with
# ECO_SKEW_MARGIN or ECO_PORT_SKEW set): each listed register's clock pin
# moves to the net named, and those nets are routed anew
set skew_nets [dict create]
set skew_cells [dict create]
set skew_sized [dict create]
set spef $level/$source.spef
if {![file exists $spef]} {
  error "ECO: $spef is missing"
}
if {[env_var_or_empty ECO_SKEW_MARGIN] ne "" || [env_var_or_empty ECO_PORT_SKEW] ne "" || [env_var_or_empty ECO_PORT_SIZE] ne ""} {
  set handle [open $level/${stage}_skew_moves.txt]
  foreach line [split [read $handle] "\n"] {
    if {[string trim $line] eq "" || [string match "#*" $line]} {
      continue
    }
    # A clock buffer sized up (ECO_PORT_SIZE): its pins stay on their nets,
    # whose parasitics stay valid until the cell is legalized and its nets
    # routed again
    if {[lindex $line 0] eq "SIZE" && [llength $line] == 3} {
      lassign $line - inst_name master_name
      set inst [$block findInst $inst_name]
      set master [[ord::get_db] findMaster $master_name]
      if {$inst eq "NULL" || $master eq "NULL"} {
        error "ECO: clock sizing $line: no instance or master"
      }
      set sized_from [[$inst getMaster] getName]
      $inst swapMaster $master
      dict set skew_sized $inst_name 1
      puts "ECO: clock buffer $inst_name sized from $sized_from to $master_name"
      continue
    }
    lassign $line inst_name old_name new_name up_name master_name
    set inst [$block findInst $inst_name]
    set old [$block findNet $old_name]
    set new [$block findNet $new_name]
    # A move with five fields goes to a new buffer on the net named fourth
    # (eco_skew.tcl makes such a group of the late registers whose leaf's
    # parent is too wide to join); the buffer is placed at the centre of
    # its registers, and legalized as a new cell
    if {[llength $line] == 5 && $new eq "NULL"} {
      set up [$block findNet $up_name]
      set master [[ord::get_db] findMaster $master_name]
      if {$up eq "NULL" || $master eq "NULL"} {
        error "ECO: clock move $line: no net $up_name or master $master_name"
      }
      set new [odb::dbNet_create $block $new_name]
      $new setSigType CLOCK
      set buffer [odb::dbInst_create $block $master [string map {clknet_ clkbuf_} $new_name]]
      [$buffer findITerm A] connect $up
      [$buffer findITerm Y] connect $new
      dict set skew_cells [$buffer getName] [list $buffer {}]
      dict set skew_nets $up_name $up
      puts "ECO: new clock buffer [$buffer getName] ($master_name) on $up_name drives $new_name"
    } elseif {[llength $line] == 5} {
      set buffer [[$new getFirstOutput] getInst]
      if {![dict exists $skew_cells [$buffer getName]]} {
        error "ECO: clock move $line: $new_name exists and was not made here"
      }
    } elseif {[llength $line] != 3} {
      error "ECO: clock move $line: three or five fields"
    }
    if {$inst eq "NULL" || $old eq "NULL" || $new eq "NULL"} {
      error "ECO: clock move $line: not in the database"
    }
    set iterm [$inst findITerm CLK]
    if {[$iterm getNet] ne $old} {
      error "ECO: clock move $line: the pin is not on that net"
    }
    $iterm disconnect
    $iterm connect $new
    dict set skew_nets $old_name $old
    if {[llength $line] == 5} {
      lassign [dict get $skew_cells [$buffer getName]] buffer sinks
      lappend sinks [$iterm getAvgXY]
      dict set skew_cells [$buffer getName] [list $buffer $sinks]
    } else {
      dict set skew_nets $new_name $new
    }
    puts "ECO: clock of $inst_name moved from $old_name to $new_name"
  }
  close $handle
  dict for {name entry} $skew_cells {
    lassign $entry buffer sinks
    set sx 0
    set sy 0
    foreach xy $sinks {
      lassign $xy found x y
      incr sx $x
      incr sy $y
    }
    set n [llength $sinks]
    $buffer setLocation [expr {$sx / $n}] [expr {$sy / $n}]
    $buffer setPlacementStatus PLACED
    puts "ECO: $name placed at the centre of its $n registers, [expr {$sx / $n}] [expr {$sy / $n}]"
  }
  set handle [open $level/${stage}_skew_nets.txt w]
  puts $handle [join [dict keys $skew_nets] "\n"]
  close $handle
  if {[dict size $skew_nets] > 0} {
    exec python3 $::env(PROJECT)/flow/scripts/spef_drop_nets.py $spef $level/${stage}_skew_nets.txt \
      $level/${stage}_repair.spef >@ stdout
    set spef $level/${stage}_repair.spef
  }
}

# Parasitics, extracted in a session of their own: eco_extract.tcl for the
# routed stage, the last routing step of the round before for an ECO stage
foreach corner {slow fast} {
  read_spef -corner $corner $spef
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
# The clock buffers made or sized above are new or changed cells: legalized,
# and their nets routed
dict for {name entry} $skew_cells {
  dict unset before $name
}
dict for {name entry} $skew_sized {
  dict unset before $name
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

# A port's net that runs far from the one cell pin on it gets a repeater
# halfway: run B5's stitched scan_out[0] ran 175 um from its buffer at
# (22, 174) to the pin at (197, 94), and read 325 ps of slew at SS
# (at most 320) in both ECO rounds, which repair_design did not mend.
proc repeat_long_port_nets {cell max_len skip} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set clock_ports [dict create]
  foreach clock [all_clocks] {
    foreach source [get_property $clock sources] {
      dict set clock_ports [get_full_name $source] 1
    }
  }
  set repeated {}
  foreach bterm [$block getBTerms] {
    set net [$bterm getNet]
    set name [$bterm getName]
    if {$net eq "NULL" || [$net isSpecial] || [dict exists $clock_ports $name] || $name in $skip} {
      continue
    }
    set iterms [$net getITerms]
    if {[llength $iterms] != 1} {
      continue
    }
    lassign [[lindex $iterms 0] getAvgXY] found xc yc
    set box [[lindex [$bterm getBPins] 0] getBBox]
    set xp [expr {([$box xMin] + [$box xMax]) / 2}]
    set yp [expr {([$box yMin] + [$box yMax]) / 2}]
    set length [expr {double(abs($xc - $xp) + abs($yc - $yp)) / $dbu}]
    if {$length <= $max_len} {
      continue
    }
    set x [expr {($xc + $xp) / 2.0 / $dbu}]
    set y [expr {($yc + $yp) / 2.0 / $dbu}]
    insert_buffer -buffer_cell $cell -net [$net getName] -location [list $x $y] \
      -buffer_name port_repeater_[regsub -all {[^A-Za-z0-9_]} $name _]
    lappend repeated [format "%s (%.0f um)" $name $length]
  }
  puts "ECO: [llength $repeated] port nets over $max_len um given a repeater: $repeated"
}

# Repair
# Port buffers first, then slew (B2's extraction put 13 pins 17 ps over the
# limit), then setup on every failing endpoint and hold; only sizing, swaps
# and new buffers, so that the routed trunks stay where they are.
source $::env(FASTROUTE_TCL)
global_route -start_incremental
buffer_bare_ports BUFx2_ASAP7_75t_R {scan_en}
repeat_long_port_nets BUFx4_ASAP7_75t_R 100 {scan_en}
# ECO_SLEW_MARGIN (per cent of the limit) repairs slews that sign-off's
# own extraction reads over the limit where the flow's reads them just under
set slew_margin [env_var_or_empty ECO_SLEW_MARGIN]
if {$slew_margin eq ""} {
  repair_design
} else {
  repair_design -slew_margin $slew_margin
}
# ECO_SETUP_SEQUENCE, ECO_HOLD_MARGIN (ps) and ECO_HOLD_BUFFERS (per cent
# of the cells) default to the first round's settings
set sequence [env_var_or_empty ECO_SETUP_SEQUENCE]
if {$sequence eq ""} {
  set sequence "sizeup,swap,buffer"
}
set hold_margin [env_var_or_empty ECO_HOLD_MARGIN]
if {$hold_margin eq ""} {
  set hold_margin 5
}
set hold_buffers [env_var_or_empty ECO_HOLD_BUFFERS]
if {$hold_buffers eq ""} {
  set hold_buffers 2
}
# ECO_SETUP_MARGIN (ps) repairs setup to that slack: sign-off launches an
# input port's path from its reference pin's derated late arrival, 15.5 ps
# after the flow's timer does (run B4, din_data[2]: 378.5 against 363.0 ps)
set setup_margin [env_var_or_empty ECO_SETUP_MARGIN]
if {$setup_margin eq ""} {
  set setup_margin 0
}
puts "ECO: setup moves $sequence, setup margin $setup_margin ps, hold margin $hold_margin ps, hold buffers up to $hold_buffers%"
report_checks -path_delay min -group_path_count 3 -fields {slew cap} -digits 1
repair_timing -setup -sequence $sequence -skip_last_gasp -repair_tns 100 -setup_margin $setup_margin
repair_timing -hold -hold_margin $hold_margin -max_buffer_percent $hold_buffers
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min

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
# New and changed cells are legalized a site apart from their neighbours:
# the pins that lost their access points in run T8's routing (DRT-1231) were
# on unchanged cells, and its third try, the first with this padding, came
# two iterations further than the two without
set padded {}
foreach inst [$block getInsts] {
  if {[$inst getPlacementStatus] eq "PLACED"} {
    lappend padded [sta::find_instance [$inst getName]]
  }
}
set_placement_padding -instances $padded -left 1 -right 1
puts "ECO: [llength $padded] new and changed cells padded by a site for legalization"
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
set changed 0
dict for {name inst_state} $before {
  if {[$block findInst $name] eq "NULL"} {
    incr changed
  }
}
incr changed [dict size $touched]
puts "ECO: [dict size $touched] nets on new, resized or moved cells"
dict for {name net} $skew_nets {
  dict set touched $name $net
}
puts "ECO: [dict size $skew_nets] clock nets whose pins changed"
dict for {name net} $touched {
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    odb::dbWire_destroy $wire
  }
}
global_route -end_incremental -congestion_report_file $::env(REPORTS_DIR)/congestion_eco.rpt
global_connect

# The routing runs in sessions of its own from this database
# (eco_route.tcl), so that a routing session that stops costs only itself
puts "ECO: $changed changes to route"
save_stage ${stage}_placed
