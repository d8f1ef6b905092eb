# Launch clocks brought forward, chosen for the ECO's repair session
# A register that launches failing setup paths and whose clock comes later
# than their captures' gets its clock pin moved up its clock tree, one
# buffer at a time, to the input net of the buffer that drives it, as far as
# the setup slack of its own inputs allows and no further than it needs
# (ECO_SKEW_MARGIN beyond the worst path). It never passes a clock gate:
# the walk stops at a net that a gate or a port drives, so that every
# register keeps its gate. Run T9: 70 of the top level's 81 failing
# endpoints were launched by seven operand registers in u_train/u_arith,
# clocked about 120 ps after the product registers they reach (600 against
# 480 ps at SS), through the four buffer levels under their gate.
#
# This session only chooses: it writes <stage>_skew_moves.txt (register,
# its clock net, the net it moves to, as the database names them), and
# eco.tcl moves the pins before it reads the parasitics, which it then reads
# without those nets' (spef_drop_nets.py). Moved in this session, the pins
# met extracted networks that did not hold them, and the worst setup slack
# read -1128 ps.
source $::env(PROJECT)/flow/scripts/common.tcl
set level $::env(LEVEL_DIR)
set source $::env(ECO_SOURCE)
set stage $::env(ECO_STAGE)
set margin [env_var_or_empty ECO_SKEW_MARGIN]
set port_skew [env_var_or_empty ECO_PORT_SKEW]
open_tree_stage $level/$source.odb
foreach corner {slow fast} {
  read_spef -corner $corner $level/$source.spef
}
report_worst_slack -max

# Pins, nets and cells are followed as timing objects, never looked up by
# name: the database keeps bus brackets escaped in instance names, and the
# timer does not.
proc pin_named {cell name} {
  foreach pin [get_pins -of_objects $cell] {
    if {[get_property $pin lib_pin_name] eq $name} {
      return $pin
    }
  }
  return ""
}
proc move_launch_clocks {margin handle} {
  set worst [dict create]
  set cells [dict create]
  set ends [find_timing_paths -path_delay max -group_path_count 5000 -endpoint_path_count 1 -slack_max 0 -sort_by_slack]
  foreach end $ends {
    set start [get_property $end startpoint]
    set slack [get_property $end slack]
    set cell [get_cells -quiet -of_objects $start]
    if {$cell eq ""} {
      continue
    }
    set name [get_full_name $cell]
    if {![dict exists $worst $name] || $slack < [dict get $worst $name]} {
      dict set worst $name $slack
      dict set cells $name $cell
    }
  }
  puts "ECO: [dict size $worst] registers launch failing setup paths"
  set moved 0
  foreach {name slack} [lsort -stride 2 -index 1 -real [dict get $worst]] {
    set cell [dict get $cells $name]
    set clk_pin [pin_named $cell CLK]
    if {$clk_pin eq ""} {
      continue
    }
    # Setup slack of the register's own inputs bounds the move
    set room 1e9
    foreach pin [get_pins -of_objects $cell -filter "direction==input"] {
      if {$pin eq $clk_pin} {
        continue
      }
      set pin_slack [get_property $pin slack_max]
      if {[string is double -strict $pin_slack] && $pin_slack < $room} {
        set room $pin_slack
      }
    }
    set need [expr {-$slack + $margin}]
    set budget [expr {$room - $margin}]
    set arrival [get_property $clk_pin arrival_max_rise]
    set net [get_nets -of_objects $clk_pin]
    set target ""
    set gain 0
    while {1} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $driver_cell ref_name]]} {
        break
      }
      set input [pin_named $driver_cell A]
      set step_gain [expr {$arrival - [get_property $input arrival_max_rise]}]
      if {$step_gain > $budget} {
        break
      }
      set target [get_nets -of_objects $input]
      set gain $step_gain
      if {$gain >= $need} {
        break
      }
      set net $target
    }
    if {$target eq ""} {
      puts [format "ECO: %s (setup %.1f ps) keeps its clock: inputs' slack %.1f ps" $name $slack $room]
      continue
    }
    set iterm [sta::sta_to_db_pin $clk_pin]
    set old [$iterm getNet]
    set new [sta::sta_to_db_net $target]
    puts $handle [list [[$iterm getInst] getName] [$old getName] [$new getName]]
    incr moved
    puts [format "ECO: clock of %s (setup %.1f ps, inputs' slack %.1f ps) to move from %s to %s, %.1f ps earlier" \
      $name $slack $room [$old getName] [$new getName] $gain]
  }
  puts "ECO: $moved launch clocks to move up their trees"
}

# Port registers brought toward their mean (ECO_PORT_SKEW, ps)
# Registers on port paths must be clocked within 5% of the period of their
# mean at every corner; run B4 had 11 of 501 up to 48.8 ps late at SS,
# behind the long trunk of the ungated tree. A register later than the
# mean by more than the bound moves up its own tree, one buffer at a time,
# no further than the bound below the mean; early ones are only reported.
# A net above a leaf drives buffers, and the router lays any clock net that
# reaches a register pin on the signal layers, as a leaf: a register may
# join such a net only while the net's pins, the registers moved onto it
# included, stay within MOVE_SPAN (um of half-perimeter, the tree stage's
# bound for splitting a leaf). Run B5 moved ten registers onto a trunk
# net of 19 buffers over 67 by 70 um; routed low, it read 181.8 ps of
# clock slew at TT, and the registers below it came 55 ps late.
# Late registers that may not join the net above their leaf, since it
# would span too far, get a buffer of their own on that net, placed at
# their centre, of the master that drives their leaf: their leaf buffer
# takes the slow edge at the end of a long trunk and a full leaf (run B7:
# clknet_1_0_0_clk_core_regs spans 121 um, its far pins see 100 to 125 ps
# of slew at SS, and the 19-pin leaf under it took 45 ps; the 12 port
# registers on it and one on its neighbour came 37 to 45 ps after the
# mean). Such a move is written with two more fields, the net that feeds
# the new buffer and its master, and eco.tcl makes the buffer and its net.
set ::move_span 45.0
proc net_box {net} {
  set xs {}
  set ys {}
  foreach iterm [$net getITerms] {
    lassign [$iterm getAvgXY] found x y
    if {$found} {
      lappend xs $x
      lappend ys $y
    }
  }
  return [list [tcl::mathfunc::min {*}$xs] [tcl::mathfunc::min {*}$ys] [tcl::mathfunc::max {*}$xs] [tcl::mathfunc::max {*}$ys]]
}
proc box_span {box} {
  lassign $box x0 y0 x1 y1
  set dbu [[ord::get_db_block] getDbUnitsPerMicron]
  return [expr {double($x1 - $x0 + $y1 - $y0) / $dbu}]
}
proc box_add {box iterm} {
  lassign $box x0 y0 x1 y1
  lassign [$iterm getAvgXY] found x y
  return [list [expr {min($x0, $x)}] [expr {min($y0, $y)}] [expr {max($x1, $x)}] [expr {max($y1, $y)}]]
}
proc port_net {port} {
  set net [get_nets -quiet [get_full_name $port]]
  if {$net eq ""} {
    error "ECO: no net of the port name [get_full_name $port]"
  }
  return $net
}

proc port_registers {} {
  set found [dict create]
  set seen [dict create]
  set work {}
  foreach port [all_inputs] {
    set name [get_full_name $port]
    # Scan inputs count (sign-off's clocks item holds a chain's first
    # register to the bound: run B7's worst at SS, u_bin/dispersion_k2_sum
    # [0][9], is one); the scan enable reaches every register and does not
    if {$name eq "scan_en" || [string match *rst* $name] || [string match *reset* $name] || [llength [get_clocks -quiet $name]]} {
      continue
    }
    lappend work [list [port_net $port] input]
  }
  foreach port [all_outputs] {
    lappend work [list [port_net $port] output]
  }
  while {[llength $work]} {
    set work [lassign $work item]
    lassign $item net side
    if {$net eq "" || [dict exists $seen "[get_full_name $net] $side"]} {
      continue
    }
    dict set seen "[get_full_name $net] $side" 1
    set direction [expr {$side eq "input" ? "input" : "output"}]
    foreach pin [get_pins -quiet -of_objects $net -filter "direction==$direction"] {
      set cell [get_cells -of_objects $pin]
      set ref [get_property $cell ref_name]
      if {[string match fakeram* $ref] || [string match ICG* $ref]} {
        continue
      }
      if {[pin_named $cell CLK] ne ""} {
        dict set found [get_full_name $cell] $cell
        continue
      }
      set other [expr {$side eq "input" ? "output" : "input"}]
      foreach next [get_pins -of_objects $cell -filter "direction==$other"] {
        lappend work [list [get_nets -quiet -of_objects $next] $side]
      }
    }
  }
  return [dict values $found]
}

proc move_port_clocks {bound handle} {
  set ::move_boxes [dict create]
  set groups [dict create]
  set registers {}
  set sum 0.0
  foreach cell [port_registers] {
    set clk_pin [pin_named $cell CLK]
    set arrival [get_property $clk_pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend registers [list $cell $clk_pin $arrival]
    set sum [expr {$sum + $arrival}]
  }
  if {[llength $registers] == 0} {
    error "ECO: no registers on port paths"
  }
  set mean [expr {$sum / [llength $registers]}]
  puts [format "ECO: %d registers on port paths, mean clock arrival %.1f ps" [llength $registers] $mean]
  set moved 0
  foreach register $registers {
    lassign $register cell clk_pin arrival
    set name [get_full_name $cell]
    if {$arrival < $mean - $bound} {
      puts [format "ECO: %s clocked %.1f ps before the mean, not moved" $name [expr {$mean - $arrival}]]
      continue
    }
    if {$arrival <= $mean + $bound} {
      continue
    }
    set net [get_nets -of_objects $clk_pin]
    set iterm [sta::sta_to_db_pin $clk_pin]
    set target ""
    set new_arrival $arrival
    set why "no buffer above it"
    set blocked ""
    while {$new_arrival > $mean + $bound} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      if {![string match BUF* [get_property $driver_cell ref_name]]} {
        break
      }
      set input [pin_named $driver_cell A]
      set step_arrival [get_property $input arrival_max_rise]
      if {$step_arrival < $mean - $bound} {
        set why "the net above would clock it too early"
        break
      }
      set up [get_nets -of_objects $input]
      set db_up [sta::sta_to_db_net $up]
      set key [$db_up getName]
      if {![dict exists $::move_boxes $key]} {
        dict set ::move_boxes $key [net_box $db_up]
      }
      set box [box_add [dict get $::move_boxes $key] $iterm]
      if {[box_span $box] > $::move_span} {
        set why [format "the net above (%s) would span %.1f um" $key [box_span $box]]
        if {$target eq ""} {
          set blocked [list $key [[sta::sta_to_db_net $net] getName] [get_property $driver_cell ref_name] $step_arrival]
        }
        break
      }
      set net $up
      set target $net
      set new_arrival $step_arrival
    }
    if {$target eq "" && $blocked ne ""} {
      lassign $blocked up_name leaf_name master up_arrival
      dict lappend groups [list $up_name $leaf_name $master $up_arrival] [list $name $iterm $arrival]
      puts [format "ECO: %s clocked %.1f ps after the mean: %s; it takes a buffer of its own on that net" $name [expr {$arrival - $mean}] $why]
      continue
    }
    if {$target eq ""} {
      puts [format "ECO: %s clocked %.1f ps after the mean keeps its clock: %s" $name [expr {$arrival - $mean}] $why]
      continue
    }
    set key [[sta::sta_to_db_net $target] getName]
    dict set ::move_boxes $key [box_add [dict get $::move_boxes $key] $iterm]
    puts $handle [list [[$iterm getInst] getName] [[$iterm getNet] getName] $key]
    incr moved
    puts [format "ECO: clock of %s to move from %.1f to about %.1f ps (mean %.1f ps)" $name $arrival $new_arrival $mean]
  }
  puts "ECO: $moved port registers to move up their trees"
  set made 0
  dict for {group members} $groups {
    lassign $group up_name leaf_name master up_arrival
    set new_name [format "clknet_%s_port_skew_%d" $::stage $made]
    incr made
    foreach member $members {
      lassign $member name iterm arrival
      puts $handle [list [[$iterm getInst] getName] $leaf_name $new_name $up_name $master]
    }
    puts [format "ECO: %d port registers of %s to a new %s on %s (its pin at that leaf's buffer: %.1f ps, mean %.1f ps)" \
      [llength $members] $leaf_name $master $up_name $up_arrival $mean]
  }
  puts "ECO: $made new clock buffers for port registers"
}

# Port registers' clock buffers sized up (ECO_PORT_SIZE, ps), with no pin
# moved: a round whose clock nets are all routed and extracted keeps them
# so. For each port register later than the mean by more than the bound,
# the buffer that drives its clock pin and the one above it become the
# listed faster masters. Run B8: the 12 registers given their own buffers
# on the trunk clknet_1_0_0_clk_core_regs stayed 45.4 to 45.6 ps late in
# sign-off (at most 44.4 ps): the trunk's far pins now see 148 to 162 ps of
# slew at SS; on B8's second-round database and extraction, those two
# buffers and the trunk's driver as BUFx12f bring u_ctl/mem_bist_addr[0]
# from 428.2 to 411.8 ps, against a mean of about 384 ps.
set ::faster_clock_master [dict create BUFx12_ASAP7_75t_SL BUFx12f_ASAP7_75t_SL]
proc size_port_clocks {bound handle} {
  set registers {}
  set sum 0.0
  foreach cell [port_registers] {
    set clk_pin [pin_named $cell CLK]
    set arrival [get_property $clk_pin arrival_max_rise]
    if {![string is double -strict $arrival] || abs($arrival) > 1e6} {
      continue
    }
    lappend registers [list $cell $clk_pin $arrival]
    set sum [expr {$sum + $arrival}]
  }
  if {[llength $registers] == 0} {
    error "ECO: no registers on port paths"
  }
  set mean [expr {$sum / [llength $registers]}]
  puts [format "ECO: %d registers on port paths, mean clock arrival %.1f ps" [llength $registers] $mean]
  set sized [dict create]
  foreach register $registers {
    lassign $register cell clk_pin arrival
    if {$arrival <= $mean + $bound} {
      continue
    }
    set net [get_nets -of_objects $clk_pin]
    set path {}
    for {set level 0} {$level < 2} {incr level} {
      set driver [get_pins -quiet -of_objects $net -filter "direction==output"]
      if {[llength $driver] != 1} {
        break
      }
      set driver_cell [get_cells -of_objects $driver]
      set ref [get_property $driver_cell ref_name]
      set input [pin_named $driver_cell A]
      if {$input eq ""} {
        break
      }
      if {[dict exists $::faster_clock_master $ref]} {
        set db_name [[sta::sta_to_db_inst $driver_cell] getName]
        dict set sized $db_name [dict get $::faster_clock_master $ref]
        lappend path $db_name
      }
      set net [get_nets -of_objects $input]
    }
    puts [format "ECO: %s clocked %.1f ps after the mean: drivers sized up: %s" [get_full_name $cell] [expr {$arrival - $mean}] [join $path ", "]]
  }
  dict for {name master} $sized {
    puts $handle [list SIZE $name $master]
  }
  puts "ECO: [dict size $sized] clock buffers to size up for port registers"
}

set port_size [env_var_or_empty ECO_PORT_SIZE]
set handle [open $level/${stage}_skew_moves.txt w]
puts $handle "# register, clock net, clock net it moves to (eco_skew.tcl, from $source.odb)"
if {$margin ne ""} {
  move_launch_clocks $margin $handle
}
if {$port_skew ne ""} {
  move_port_clocks $port_skew $handle
}
if {$port_size ne ""} {
  size_port_clocks $port_size $handle
}
close $handle
