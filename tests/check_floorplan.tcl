# Floorplan and scan targets held against a placed database and the flow's settings
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(CHECK_DATABASE)
set block [ord::get_db_block]
set level $::env(DESIGN_NAME)
set passed 0
set failed 0

proc expect {condition message} {
  global passed failed
  if {[uplevel 1 [list expr $condition]]} {
    puts "pass  $message"
    incr passed
  } else {
    puts "FAIL  $message"
    incr failed
  }
}

proc near {a b} {
  return [expr {abs($a - $b) < 0.1}]
}

set die [$block getDieArea]
set core [$block getCoreArea]
set die_box [list [microns [$die xMin]] [microns [$die yMin]] [microns [$die xMax]] [microns [$die yMax]]]
set core_box [list [microns [$core xMin]] [microns [$core yMin]] [microns [$core xMax]] [microns [$core yMax]]]
lassign $core_box core_west core_south core_east core_north

proc box_of {inst} {
  set box [$inst getBBox]
  return [list [microns [$box xMin]] [microns [$box yMin]] [microns [$box xMax]] [microns [$box yMax]]]
}

# Utilization: cells, taps and macros over the core
set used [expr {[cell_area] + [macro_area]}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    set master [$inst getMaster]
    set used [expr {$used + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
}
# At the top level the partitions' own area is left out of both sides
set core_area [expr {($core_east - $core_west) * ($core_north - $core_south)}]
foreach inst [macros_of svr_partition] {
  set master [$inst getMaster]
  set block_area [expr {[microns [$master getWidth]] * [microns [$master getHeight]]}]
  set used [expr {$used - $block_area}]
  set core_area [expr {$core_area - $block_area}]
}
set utilization [expr {$used / $core_area}]
expect {$utilization >= 0.50 && $utilization <= 0.70} \
  "utilization [format %.1f [expr {100 * $utilization}]]% lies within 50 to 70% (53% at synthesis, routable after repair)"

# Keep-outs: no standard cell within 2 um of a macro
set halo 2.0
set macros [macros_of *]
set intruders 0
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    continue
  }
  lassign [box_of $inst] x0 y0 x1 y1
  foreach macro $macros {
    lassign [box_of $macro] m0 n0 m1 n1
    if {$x1 > $m0 - $halo + 0.01 && $x0 < $m1 + $halo - 0.01 && $y1 > $n0 - $halo + 0.01 && $y0 < $n1 + $halo - 0.01} {
      incr intruders
    }
  }
}
expect {$intruders == 0} "no standard cell inside a macro's 2 um keep-out ($intruders found)"

# Rows beside macros keep their taps: no row shorter than 14 um
set short 0
foreach row [$block getRows] {
  if {[microns [[$row getBBox] dx]] < 14.0} {
    incr short
  }
}
expect {$short == 0} "every row is at least 14 um long ($short shorter)"

# Macros inside the core, on no other macro
set outside 0
set overlaps 0
foreach macro $macros {
  lassign [box_of $macro] m0 n0 m1 n1
  if {$m0 < $core_west - 0.01 || $n0 < $core_south - 0.01 || $m1 > $core_east + 0.01 || $n1 > $core_north + 0.01} {
    incr outside
  }
  foreach other $macros {
    if {$other eq $macro} {
      continue
    }
    lassign [box_of $other] o0 p0 o1 p1
    if {$m1 > $o0 + 0.01 && $m0 < $o1 - 0.01 && $n1 > $p0 + 0.01 && $n0 < $p1 - 0.01} {
      incr overlaps
    }
  }
}
expect {$outside == 0 && $overlaps == 0} "macros lie inside the core and overlap nothing"

# Pin sides and layers
proc pin_side {bterm} {
  global die_box
  lassign $die_box west south east north
  set box [lindex [[lindex [$bterm getBPins] 0] getBoxes] 0]
  if {[microns [$box xMax]] >= $east - 0.01} {
    return east
  } elseif {[microns [$box xMin]] <= $west + 0.01} {
    return west
  } elseif {[microns [$box yMin]] <= $south + 0.01} {
    return south
  } elseif {[microns [$box yMax]] >= $north - 0.01} {
    return north
  }
  return inside
}
proc pin_layer {bterm} {
  return [[[lindex [[lindex [$bterm getBPins] 0] getBoxes] 0] getTechLayer] getName]
}
proc layer_number {name} {
  return [[[ord::get_db_tech] findLayer $name] getRoutingLevel]
}

set top_layer $::env(MAX_ROUTING_LAYER)
set wrong_side {}
set high {}
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} {
    continue
  }
  if {[layer_number [pin_layer $bterm]] > [layer_number $top_layer]} {
    lappend high $name
  }
  set side [pin_side $bterm]
  if {$level eq "svr_partition"} {
    set wanted east
  } elseif {[string match stokes_* $name]} {
    set wanted west
  } elseif {[string match eq_* $name]} {
    set wanted east
  } else {
    set wanted south
  }
  if {$side ne $wanted} {
    lappend wrong_side "$name ($side)"
  }
}
expect {[llength $wrong_side] == 0} "every port on its edge [lrange $wrong_side 0 4]"
expect {[llength $high] == 0} "no signal pin above $top_layer [lrange $high 0 4]"

# Macro places and orientations
if {$level eq "svr_partition"} {
  expect {$top_layer eq "M6"} "the partition routes on M1 to M6 (MAX_ROUTING_LAYER $top_layer)"
  set supply_layers {}
  foreach net {VDD VSS} {
    foreach bpin [[$block findBTerm $net] getBPins] {
      foreach box [$bpin getBoxes] {
        lappend supply_layers [[$box getTechLayer] getName]
      }
    }
  }
  expect {[lsort -unique $supply_layers] eq "M6"} "supply pins on M6 only ([lsort -unique $supply_layers])"

  set row {}
  foreach macro $macros {
    set name [$macro getName]
    if {[string match -nocase *tap* $name]} {
      set role tap
    } elseif {[regexp {bank[^0-9/]*([0-3])} $name -> index]} {
      set role bank$index
    } else {
      set role other
    }
    lappend row [list $role [lindex [box_of $macro] 0] [$macro getOrient] [lindex [box_of $macro] 3]]
  }
  set row [lsort -real -index 1 $row]
  expect {[lmap entry $row {lindex $entry 0}] eq {bank0 bank1 bank2 bank3 tap}} \
    "macros stand B0, B1, B2, B3, tap from west to east ([lmap entry $row {lindex $entry 0}])"
  expect {[lmap entry $row {lindex $entry 2}] eq {MY R0 MY R0 MY}} \
    "orientations MY R0 MY R0 MY face each bank pair and the tap memory's pins ([lmap entry $row {lindex $entry 2}])"
  set flush 1
  foreach entry $row {
    if {$core_north - [lindex $entry 3] > 0.2} {
      set flush 0
    }
  }
  expect {$flush} "the macro row stands along the north edge"
  set channels {}
  for {set i 0} {$i < 4} {incr i} {
    set a [lindex $row $i]
    set b [lindex $row [expr {$i + 1}]]
    lappend channels [format %.2f [expr {[lindex $b 1] - [lindex $a 1] - 16.72}]]
  }
  expect {[near [lindex $channels 0] 20.0] && [near [lindex $channels 2] 20.0] && [near [lindex $channels 1] 0.0] && [near [lindex $channels 3] 0.0]} \
    "20 um channels in each bank pair, pairs and tap memory back to back ($channels)"
} else {
  expect {$top_layer eq "M7"} "the top level routes on M1 to M7 (MAX_ROUTING_LAYER $top_layer)"
  foreach net {VDD VSS} {
    set layers {}
    foreach swire [[$block findNet $net] getSWires] {
      foreach box [$swire getWires] {
        if {[$box getTechLayer] ne "NULL"} {
          lappend layers [[$box getTechLayer] getName]
        }
      }
    }
    expect {"M8" in $layers && "M9" in $layers} "$net has M8 and M9 meshes"
  }

  set places {u_part0 {R0 west north} u_part1 {MY east north} u_part2 {R180 east south} u_part3 {MX west south}}
  set boxes {}
  foreach {name place} $places {
    set inst [$block findInst $name]
    if {$inst eq "NULL"} {
      expect 0 "$name exists"
      continue
    }
    lassign $place orientation horizontal vertical
    lassign [box_of $inst] x0 y0 x1 y1
    dict set boxes $name [box_of $inst]
    # place_macro snaps a partition onto its pin tracks, a fraction of a micron
    set at_side [expr {($horizontal eq "west" ? abs($x0 - $core_west) : abs($x1 - $core_east)) < 0.5 && ($vertical eq "south" ? abs($y0 - $core_south) : abs($y1 - $core_north)) < 0.5}]
    expect {[$inst getOrient] eq $orientation && $at_side} "$name at $vertical $horizontal in $orientation ([$inst getOrient])"
  }
  if {[dict size $boxes] == 4} {
    set channel [expr {[lindex [dict get $boxes u_part0] 1] - [lindex [dict get $boxes u_part3] 3]}]
    expect {$channel <= 12.01} "channel between north and south partitions is [format %.2f $channel] um, at most 12"
    set mouth_south [lindex [dict get $boxes u_part3] 3]
    set mouth_north [lindex [dict get $boxes u_part0] 1]
    set column {}
    foreach macro $macros {
      if {[string match svr_partition [[$macro getMaster] getName]]} {
        continue
      }
      lassign [box_of $macro] x0 y0 x1 y1
      set north_of [expr {$y0 >= $mouth_north - 0.01}]
      set south_of [expr {$y1 <= $mouth_south + 0.01}]
      set name [$macro getName]
      set wanted_north [expr {[string match -nocase *master* $name] || [string match -nocase *e0_* $name]}]
      expect {[$macro getOrient] eq "R0" && ($wanted_north ? $north_of : $south_of)} \
        "$name in R0 [expr {$wanted_north ? "north" : "south"}] of the channel mouths"
      lappend column [format %.3f $x0]
    }
    expect {[llength [lsort -unique $column]] == 1} "top macros stand in one column"
  }
}

# Scan chains
# Each chain runs from scan_in[k] through scan flops to scan_out[k], through
# buffers only, and holds one clock domain.
proc next_loads {net} {
  set found {}
  set nets [list $net]
  set seen {}
  while {[llength $nets]} {
    set nets [lassign $nets current]
    if {[dict exists $seen [$current getName]]} {
      continue
    }
    dict set seen [$current getName] 1
    foreach bterm [$current getBTerms] {
      if {[$bterm getIoType] eq "OUTPUT"} {
        lappend found [list port [$bterm getName]]
      }
    }
    foreach iterm [$current getITerms] {
      if {![$iterm isInputSignal]} {
        continue
      }
      set inst [$iterm getInst]
      set master [[$inst getMaster] getName]
      set pin [[$iterm getMTerm] getName]
      if {[string match SDFH* $master] && $pin eq "SI"} {
        lappend found [list flop $inst]
      } elseif {[string match BUF* $master] || [string match HB* $master]} {
        set output [$inst findITerm Y]
        if {[$output getNet] ne "NULL"} {
          lappend nets [$output getNet]
        }
      }
    }
  }
  return $found
}

set scan_flops 0
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    incr scan_flops
  }
}
set domain {}
foreach clock [all_clocks] {
  foreach cell [all_registers -clock $clock -cells] {
    dict lappend domain [get_full_name $cell] [get_name $clock]
  }
}
set chained 0
set chain_ports {}
foreach {clock ports} $::env(SCAN_CHAINS) {
  foreach {first last} $ports {
    lappend chain_ports $first $last $clock
  }
}
foreach {first last clock} $chain_ports {
  set net [[$block findBTerm $first] getNet]
  set length 0
  set ending ""
  set domains {}
  set problem ""
  while {$problem eq ""} {
    set loads [next_loads $net]
    if {[llength $loads] != 1} {
      set problem "[llength $loads] scan loads after $length flops"
      break
    }
    lassign [lindex $loads 0] kind object
    if {$kind eq "port"} {
      set ending $object
      break
    }
    incr length
    set name [$object getName]
    if {[dict exists $domain $name]} {
      lappend domains {*}[dict get $domain $name]
    }
    set last_flop $name
    set net [[$object findITerm QN] getNet]
    if {$net eq "NULL"} {
      set problem "$name has no output net"
    }
  }
  set domains [lsort -unique $domains]
  expect {$problem eq "" && $ending eq $last && $length > 0} "chain $first reaches $ending through $length flops $problem"
  expect {$domains eq $clock} "chain $first holds the $clock domain alone ($domains)"
  if {$length > 0} {
    expect {![string match *stage1* $last_flop]} "chain $first does not end on a synchronizer's first stage"
  }
  incr chained $length
}
expect {$chained == $scan_flops} "the chains hold all $scan_flops scan flops ($chained)"
set plain 0
foreach inst [$block getInsts] {
  if {[string match DFF* [[$inst getMaster] getName]]} {
    incr plain
  }
}
expect {$plain == 0} "no flop is left without scan ($plain)"

puts "$passed passed, $failed failed"
if {$failed} {
  exit 1
}
