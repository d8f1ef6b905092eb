# Clock tree rebalancing after the tree builder
#
# The tree builder pads each branch with delay buffers (delaybuf_*) to meet
# the latency it estimates for the deepest gated branch. On the top level its
# estimate overshoots: ungated registers behind ten such buffers arrived
# 190 ps after the gated ones they were padded to meet. This step measures
# every branch that starts behind a chain of delay buffers, on placement
# parasitics with propagated clocks, and takes buffers out of a chain while
# its sinks' mean arrival stays above the mean over all sinks of the clock.
#
# A buffer is taken out by moving the loads of its output net onto its input
# net; nothing else on the tree changes.

proc balance_is_buffer {inst} {
  set master [[$inst getMaster] getName]
  return [expr {[string match BUF* $master] || [string match INV* $master]}]
}

proc balance_output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  return NULL
}

proc balance_input_iterm {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isInputSignal] && [[$iterm getMTerm] getName] in {A CLK}} {
      return $iterm
    }
  }
  return NULL
}

# Clock pins of the registers and macros below a net, through buffers and
# clock gates
proc balance_sinks {net} {
  set sinks {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets current]
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      if {[balance_is_buffer $inst] || ([string match ICG* $master] && [[$iterm getMTerm] getName] eq "CLK")} {
        set out [balance_output_net $inst]
        if {$out ne "NULL"} {
          lappend nets $out
        }
      } elseif {[[$iterm getMTerm] getSigType] ne "POWER"} {
        lappend sinks "[$inst getName]/[[$iterm getMTerm] getName]"
      }
    }
  }
  return $sinks
}

proc balance_mean {pins} {
  set sum 0.0
  set count 0
  foreach name $pins {
    set pin [get_pins -quiet $name]
    if {$pin eq ""} {
      error "clock balance: no timing pin $name"
    }
    set arrival [get_property $pin arrival_max_rise]
    if {$arrival ne "" && $arrival > -1e6 && $arrival < 1e6} {
      set sum [expr {$sum + $arrival}]
      incr count
    }
  }
  if {$count == 0} {
    return ""
  }
  return [expr {$sum / $count}]
}

proc balance_remove_buffer {inst} {
  set in [[balance_input_iterm $inst] getNet]
  set out [balance_output_net $inst]
  foreach iterm [$out getITerms] {
    if {[$iterm getInst] ne $inst} {
      $iterm disconnect
      $iterm connect $in
    }
  }
  odb::dbInst_destroy $inst
  odb::dbNet_destroy $out
}

# Chains of delay buffers: each starts at a delay buffer not driven by
# another, and follows outputs that feed exactly one more delay buffer and
# nothing else
proc balance_chains {} {
  set block [ord::get_db_block]
  set chains {}
  foreach inst [$block getInsts] {
    if {![string match *delaybuf_* [$inst getName]]} {
      continue
    }
    set input [balance_input_iterm $inst]
    set driver ""
    foreach iterm [[$input getNet] getITerms] {
      if {[$iterm isOutputSignal]} {
        set driver [$iterm getInst]
      }
    }
    if {$driver ne "" && [string match *delaybuf_* [$driver getName]]} {
      set out [balance_output_net $driver]
      if {[llength [$out getITerms]] == 2} {
        continue
      }
    }
    set chain [list $inst]
    while {1} {
      set out [balance_output_net [lindex $chain end]]
      set loads {}
      foreach iterm [$out getITerms] {
        if {[$iterm isInputSignal]} {
          lappend loads [$iterm getInst]
        }
      }
      if {[llength $loads] == 1 && [string match *delaybuf_* [[lindex $loads 0] getName]]} {
        lappend chain [lindex $loads 0]
      } else {
        break
      }
    }
    lappend chains $chain
  }
  return $chains
}

proc balance_clock_tree {clock_port {tolerance 12.0}} {
  set block [ord::get_db_block]
  set root [[$block findBTerm $clock_port] getNet]
  set all [balance_sinks $root]
  set removed 0
  for {set pass 0} {$pass < 4} {incr pass} {
    estimate_parasitics -placement
    set target [balance_mean $all]
    set changed 0
    foreach chain [balance_chains] {
      set sinks [balance_sinks [balance_output_net [lindex $chain end]]]
      if {[llength $sinks] == 0} {
        continue
      }
      # Delay of one buffer of this chain, from its first stage
      set first [lindex $chain 0]
      set in_arrival [get_property [get_pins "[$first getName]/A"] arrival_max_rise]
      set out_arrival [get_property [get_pins "[$first getName]/Y"] arrival_max_rise]
      set step [expr {$out_arrival - $in_arrival}]
      if {$step <= 0.0} {
        continue
      }
      set mean [balance_mean $sinks]
      if {$mean eq ""} {
        continue
      }
      set excess [expr {$mean - $target}]
      set count [expr {int(($excess - $tolerance) / $step) + 1}]
      if {$excess <= $tolerance + $step / 2.0} {
        continue
      }
      set count [expr {min($count, [llength $chain])}]
      for {set k 0} {$k < $count} {incr k} {
        balance_remove_buffer [lindex $chain end-$k]
        incr removed
      }
      incr changed
      puts [format "Clock balance: %d sinks at %.0f ps against %.0f ps, %d of %d delay buffers taken out" \
        [llength $sinks] $mean $target $count [llength $chain]]
    }
    if {$changed == 0} {
      break
    }
  }
  estimate_parasitics -placement
  puts [format "Clock balance: %d delay buffers taken out; mean arrival %.0f ps" $removed [balance_mean $all]]
}

# Long leaves split under buffers of their own
#
# The global router keeps a clock net that reaches a register on the signal
# layers, so a leaf's wire runs on M2 and M3 at about 40 ohm/um, while the
# tree builder estimates every clock wire on M5. Leaves of 6 to 12 sinks
# spread over 50 um came out at 77 to 96 ps of sink slew at SS after
# routing (run B4), against 60 ps at TT. A leaf whose sinks and driver span
# more than max_span um (half-perimeter) is cut along its longer side into
# groups of equal count, each behind a buffer at its centre; the old net
# then drives only buffers, and the router takes it to the clock layers.
# It runs again after the padding is trimmed, since a delay buffer taken out
# hands its loads to the net above it (run B5's global route: one such leaf
# of 10 sinks over 59 um, 127 ps).
proc split_long_leaves {max_span} {
  set block [ord::get_db_block]
  set master [[ord::get_db] findMaster BUFx12_ASAP7_75t_SL]
  set leaves {}
  foreach net [$block getNets] {
    if {[$net getSigType] ne "CLOCK"} {
      continue
    }
    set driver ""
    set sinks {}
    set leaf 1
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      if {[$iterm isOutputSignal]} {
        set driver $inst
      } elseif {[$iterm isInputSignal]} {
        set cell [[$inst getMaster] getName]
        # The tree builder's dummy loads are buffers with no output net
        if {([balance_is_buffer $inst] && [balance_output_net $inst] ne "NULL") || [string match ICG* $cell] || [$inst isBlock]} {
          set leaf 0
        }
        lappend sinks $iterm
      }
    }
    if {!$leaf || $driver eq "" || ![balance_is_buffer $driver] || [llength $sinks] < 4 || [llength [$net getBTerms]]} {
      continue
    }
    lassign [$driver getLocation] x0 y0
    set xs [list $x0]
    set ys [list $y0]
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend xs $x
      lappend ys $y
    }
    set width [microns [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs]}]]
    set height [microns [expr {[tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]]
    if {$width + $height > $max_span} {
      lappend leaves [list $net $sinks [expr {$width >= $height ? 0 : 1}] [expr {$width + $height}]]
    }
  }

  set added 0
  foreach leaf $leaves {
    lassign $leaf net sinks axis span
    set groups [expr {int(ceil($span / $max_span))}]
    set groups [expr {min($groups, [llength $sinks] / 2)}]
    set points {}
    foreach iterm $sinks {
      lassign [$iterm getAvgXY] found x y
      lappend points [list $iterm $x $y]
    }
    set points [lsort -integer -index [expr {$axis + 1}] $points]
    set size [expr {double([llength $points]) / $groups}]
    for {set g 0} {$g < $groups} {incr g} {
      set group [lrange $points [expr {int(round($g * $size))}] [expr {int(round(($g + 1) * $size)) - 1}]]
      set sx 0.0
      set sy 0.0
      foreach point $group {
        set sx [expr {$sx + [lindex $point 1]}]
        set sy [expr {$sy + [lindex $point 2]}]
      }
      set name "[$net getName]_split$g"
      regsub -all {[^A-Za-z0-9_]+} $name _ name
      set buffer [odb::dbInst_create $block $master clkbuf_$name]
      set leaf_net [odb::dbNet_create $block clknet_$name]
      $leaf_net setSigType CLOCK
      [$buffer findITerm A] connect $net
      [$buffer findITerm Y] connect $leaf_net
      foreach point $group {
        set iterm [lindex $point 0]
        $iterm disconnect
        $iterm connect $leaf_net
      }
      $buffer setLocation [expr {round($sx / [llength $group])}] [expr {round($sy / [llength $group])}]
      $buffer setPlacementStatus PLACED
      incr added
    }
  }
  puts "Clock leaves: [llength $leaves] over $max_span um split under $added buffers"
}

# Clock buffers off the ends of the rows
# A row's M1 and M2 rails are fed through the M5 straps' via stacks, 5.4 um
# apart, from both sides, except at a row's end beside a macro or the die's
# edge, where the first stack can be 4.4 um away on one side only. Run B5's
# partition had six clock buffers (the tap SRAM's clock buffer, the port
# registers' root and split buffers, a delay buffer and a regs buffer) at the
# start of the rows beside the tap SRAM, and sign-off's ir item read its worst
# VDD drop there: 0.965% (at most 0.8%). The same grid and currents with
# those six buffers 3.7 um further in read 0.669%, worst elsewhere. Every
# buffer that drives a clock net is put at least min_gap um inside its row
# before the tree's cells are legalized; one that lies between two rows'
# ends, over a macro's halo, goes into the nearer.
proc clock_buffers_off_row_ends {min_gap} {
  set block [ord::get_db_block]
  set dbu [$block getDbUnitsPerMicron]
  set gap [expr {round($min_gap * $dbu)}]
  set rows [dict create]
  foreach row [$block getRows] {
    set box [$row getBBox]
    dict lappend rows [$box yMin] [list [$box xMin] [$box xMax] [$box yMax]]
  }
  set row_ys [lsort -integer [dict keys $rows]]
  set moved 0
  foreach inst [$block getInsts] {
    if {![balance_is_buffer $inst] || [$inst isFixed]} {
      continue
    }
    set out [balance_output_net $inst]
    if {$out eq "NULL" || [$out getSigType] ne "CLOCK"} {
      continue
    }
    lassign [$inst getLocation] x y
    set width [[$inst getMaster] getWidth]
    # the row nearest the cell's bottom edge
    set best_y ""
    foreach row_y $row_ys {
      if {$best_y eq "" || abs($row_y - $y) < abs($best_y - $y)} {
        set best_y $row_y
      }
    }
    if {$best_y eq ""} {
      error "clock_buffers_off_row_ends: the block has no rows"
    }
    # the segment of that row that holds the cell, else the nearest
    set segment ""
    set best_distance ""
    foreach seg [dict get $rows $best_y] {
      lassign $seg x0 x1
      if {$x >= $x0 && $x + $width <= $x1} {
        set distance 0
      } else {
        set distance [expr {min(abs($x - $x0), abs($x + $width - $x1))}]
      }
      if {$best_distance eq "" || $distance < $best_distance} {
        set best_distance $distance
        set segment $seg
      }
    }
    lassign $segment x0 x1
    if {$x1 - $x0 < 2 * $gap + $width} {
      set new_x [expr {($x0 + $x1 - $width) / 2}]
    } else {
      set new_x [expr {min(max($x, $x0 + $gap), $x1 - $gap - $width)}]
    }
    if {$new_x != $x} {
      $inst setLocation $new_x $y
      incr moved
      puts [format "Clock buffer %s moved %.2f um, off its row's end" [$inst getName] [expr {double($new_x - $x) / $dbu}]]
    }
  }
  puts "Clock buffers off the row ends: $moved moved to at least $min_gap um inside their rows"
}
