# Clock tree, post-tree repair at the slow and fast corners, detailed placement
source $::env(PROJECT)/flow/scripts/common.tcl
define_corners slow fast
foreach corner {slow fast} {
  foreach lib [corner_libs $corner] {
    read_liberty -corner $corner $lib
  }
}
# The stage's input is the placed database, or the one CTS_INPUT names (the
# top level's, linked to the partition's final abstract)
set cts_input placed
if {[env_var_exists_and_non_empty CTS_INPUT]} {
  set cts_input $::env(CTS_INPUT)
}
read_db $::env(LEVEL_DIR)/$cts_input.odb
strict_read_sdc $::env(SDC_FILE)
source $::env(PLATFORM_DIR)/setRC.tcl
set block [ord::get_db_block]
set_dont_use $::env(DONT_USE_CELLS)

# The platform's clock wire model is 51 ohm/um; the tree is routed on M5 and above
set_wire_rc -clock -layer M5

# Macro clock pins off the tree
# The tree builder puts macros on a tree of their own, balanced apart from
# the registers. Their clock pins are taken off before the tree is built and
# hung on the register tree's leaves afterwards.
set macro_clocks {}
foreach inst [macros_of fakeram*] {
  set pin [$inst findITerm clk]
  dict set macro_clocks [$inst getName] [[$pin getNet] getName]
  $pin disconnect
}

# Tree
# SLVT buffers took 50 ps off the stock LVT tree's insertion. Leaves of 50
# sinks within 80 um on BUFx8 left 615 clock pins of the partition over the
# 60 ps clock slew limit at TT on global-route parasitics (run B3). Leaves of
# 30 sinks within 60 um on BUFx12 left 50, at the same mean insertion.
clock_tree_synthesis \
  -root_buf BUFx12_ASAP7_75t_SL \
  -buf_list {BUFx4_ASAP7_75t_SL BUFx8_ASAP7_75t_SL BUFx12_ASAP7_75t_SL} \
  -sink_clustering_enable \
  -sink_clustering_size 30 \
  -sink_clustering_max_diameter 60 \
  -sink_clustering_buffer BUFx12_ASAP7_75t_SL \
  -repair_clock_nets

# Macro clock pins on the register tree
# Each macro gets a buffer of its own beside its clock pin. It is fed from
# the net of its clock's tree, gated branches aside, that brings the macro
# nearest the registers' mean arrival, counting 25 ps for the buffer and
# 0.5 ps/um for the wire to it.
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set arrivals {}
foreach pin [all_registers -clock_pins] {
  set arrival [get_property $pin arrival_max_rise]
  if {$arrival > 0.0 && $arrival < 1e6} {
    lappend arrivals $arrival
  }
}
set target [expr {[tcl::mathop::+ {*}$arrivals] / [llength $arrivals]}]
proc tree_buffers {root} {
  set found {}
  set nets [list [[ord::get_db_block] findNet $root]]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isInputSignal] && [string match BUF* [[$inst getMaster] getName]]} {
        set output [[$inst findITerm Y] getNet]
        if {$output ne "NULL"} {
          lappend found $inst
          lappend nets $output
        }
      }
    }
  }
  return $found
}
set feeds {}
dict for {name root} $macro_clocks {
  set inst [$block findInst $name]
  lassign [[$inst findITerm clk] getAvgXY] found x y
  set best ""
  set best_cost 1e18
  foreach buffer [tree_buffers $root] {
    set arrival [get_property [get_pins [$buffer getName]/Y] arrival_max_rise]
    lassign [$buffer getLocation] buffer_x buffer_y
    set distance [microns [expr {abs($buffer_x - $x) + abs($buffer_y - $y)}]]
    set cost [expr {abs($arrival + 25.0 + 0.5 * $distance - $target)}]
    if {$cost < $best_cost} {
      set best $buffer
      set best_cost $cost
    }
  }
  dict set feeds $name $best
}
dict for {name feed} $feeds {
  set inst [$block findInst $name]
  set pin [$inst findITerm clk]
  lassign [$pin getAvgXY] found x y
  regsub -all {\W+} $name _ stem
  set buffer [odb::dbInst_create $block [[ord::get_db] findMaster BUFx4_ASAP7_75t_SL] clock_buffer_$stem]
  set net [odb::dbNet_create $block clock_net_$stem]
  $net setSigType CLOCK
  [$buffer findITerm A] connect [[$feed findITerm Y] getNet]
  [$buffer findITerm Y] connect $net
  $pin connect $net
  $buffer setLocation $x $y
  $buffer setPlacementStatus PLACED
}
estimate_parasitics -placement
dict for {name feed} $feeds {
  puts [format "Macro clock %s/clk fed from %s: arrival %.0f ps, registers' mean %.0f ps" $name [$feed getName] [get_property [get_pins $name/clk] arrival_max_rise] $target]
}

# Port budgets follow the tree from here on
set ::clock_tree_built 1
strict_read_sdc $::env(SDC_FILE)
set_propagated_clock [all_clocks]
estimate_parasitics -placement
report_clock_latency -include_internal_latency
report_clock_skew -setup
report_clock_skew -hold

# Repair after the tree, both corners loaded
# The hold margin covers the difference between placement parasitics and
# extraction, and the few ps that flat timing at the top adds.
repair_design
repair_timing -setup -sequence "unbuffer,sizeup,swap,buffer" -skip_last_gasp -repair_tns 20
repair_timing -hold -hold_margin 10 -max_buffer_percent 20
# Clock buffers off the rows' ends, where the rails are fed from one side
# (clock_balance.tcl)
clock_buffers_off_row_ends 4.0
detailed_placement
check_placement -verbose
global_connect
save_stage cts

# Report
estimate_parasitics -placement
report_worst_slack -max
report_worst_slack -min
report_tns
report_tns -min
report_checks -path_delay min -scenes fast -format end -group_path_count 5
report_clock_skew -setup
report_clock_skew -hold
report_design_area
