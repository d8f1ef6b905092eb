# Partition clock gates: stronger gates, regional copies, one gating level
#
# The partition's tree stage (flow/svr_partition/cts.tcl) uses
# strengthen_gates and clone_gate. In tree-only trials on the placed
# partition of run 6 (runs/signoff-partition.rst, "Partition tree trials")
# they took the mean insertion at SS from 466 to 407 ps, and merge_gates
# (one gating level) to 335 ps, 372 ps at most. merge_gates changes the
# netlist (an AND2 a register gate), so it waits for a review of the gating
# plan before a stage uses it.

# Unit gates to ICGx4 and register gates to ICGx2, both SLVT
proc strengthen_gates {} {
  set unit [[ord::get_db] findMaster ICGx4_ASAP7_75t_SL]
  set leaf [[ord::get_db] findMaster ICGx2_ASAP7_75t_SL]
  set counts {0 0}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [[$inst getMaster] getName]
    if {![string match ICG* $master]} continue
    if {[string match u_gate_* [$inst getName]]} {
      $inst swapMaster $unit
      lset counts 0 [expr {[lindex $counts 0] + 1}]
    } else {
      $inst swapMaster $leaf
      lset counts 1 [expr {[lindex $counts 1] + 1}]
    }
  }
  puts "Clock gates: [lindex $counts 0] unit gates to ICGx4 SLVT, [lindex $counts 1] register gates to ICGx2 SLVT"
}

# Copies of a unit gate by region: k-means of the sinks on its output into
# groups; the gate keeps the first group and each other group gets a copy
# of the gate at its centre, on the same clock, enable and test enable
proc clone_gate {name groups} {
  set block [ord::get_db_block]
  set gate [$block findInst $name]
  if {$gate eq "NULL"} { error "no clock gate $name" }
  set out [[$gate findITerm GCLK] getNet]
  set sinks {}
  set points {}
  foreach iterm [$out getITerms] {
    if {[$iterm isInputSignal]} {
      lassign [$iterm getAvgXY] found x y
      lappend sinks $iterm
      lappend points [list $x $y]
    }
  }
  set n [llength $points]
  # initial centres: sinks taken evenly through the net's order
  set centres {}
  for {set k 0} {$k < $groups} {incr k} {
    lappend centres [lindex $points [expr {int(($k + 0.5) * $n / $groups)}]]
  }
  for {set iter 0} {$iter < 25} {incr iter} {
    set assign {}
    foreach p $points {
      set best 0
      set bestd 1e30
      for {set k 0} {$k < $groups} {incr k} {
        lassign [lindex $centres $k] cx cy
        set d [expr {abs([lindex $p 0] - $cx) + abs([lindex $p 1] - $cy)}]
        if {$d < $bestd} { set bestd $d; set best $k }
      }
      lappend assign $best
    }
    set sx [lrepeat $groups 0.0]; set sy [lrepeat $groups 0.0]; set sc [lrepeat $groups 0]
    foreach p $points a $assign {
      lset sx $a [expr {[lindex $sx $a] + [lindex $p 0]}]
      lset sy $a [expr {[lindex $sy $a] + [lindex $p 1]}]
      lset sc $a [expr {[lindex $sc $a] + 1}]
    }
    for {set k 0} {$k < $groups} {incr k} {
      if {[lindex $sc $k] > 0} {
        lset centres $k [list [expr {[lindex $sx $k] / [lindex $sc $k]}] [expr {[lindex $sy $k] / [lindex $sc $k]}]]
      }
    }
  }
  set clk [[$gate findITerm CLK] getNet]
  set ena [[$gate findITerm ENA] getNet]
  set se [[$gate findITerm SE] getNet]
  set master [$gate getMaster]
  for {set k 0} {$k < $groups} {incr k} {
    lassign [lindex $centres $k] cx cy
    if {$k == 0} {
      set inst $gate
      set net $out
    } else {
      set inst [odb::dbInst_create $block $master ${name}_region$k]
      [$inst findITerm CLK] connect $clk
      [$inst findITerm ENA] connect $ena
      [$inst findITerm SE] connect $se
      set net [odb::dbNet_create $block ${name}_region${k}_gclk]
      $net setSigType CLOCK
      [$inst findITerm GCLK] connect $net
    }
    $inst setLocation [expr {round($cx)}] [expr {round($cy)}]
    $inst setPlacementStatus PLACED
    set count 0
    foreach iterm $sinks a $assign {
      if {$a == $k} {
        if {$k > 0} {
          $iterm disconnect
          $iterm connect $net
        }
        incr count
      }
    }
    puts [format "Clock gate %s region %d: %d sinks around (%.1f, %.1f) um" $name $k $count [expr {$cx / 1000.0}] [expr {$cy / 1000.0}]]
  }
}

# One gating level: each register gate under a unit gate takes the unit's
# enable into its own through an AND2 and hangs on the unit gate's clock
# net. Both enables are latched in the same low phase, so each register
# gets the same clock edges as behind the two gates in series.
proc merge_gates {} {
  set block [ord::get_db_block]
  set and2 [[ord::get_db] findMaster AND2x2_ASAP7_75t_SL]
  set merged 0
  foreach unit [$block getInsts] {
    if {![string match u_gate_*.u_icg [$unit getName]]} continue
    set gclk [[$unit findITerm GCLK] getNet]
    set clk [[$unit findITerm CLK] getNet]
    set uena [[$unit findITerm ENA] getNet]
    foreach iterm [$gclk getITerms] {
      set leaf [$iterm getInst]
      if {$leaf eq $unit || ![string match ICG* [[$leaf getMaster] getName]] || [[$iterm getMTerm] getName] ne "CLK"} continue
      set lena_iterm [$leaf findITerm ENA]
      set lena [$lena_iterm getNet]
      set g [odb::dbInst_create $block $and2 merge_and_$merged]
      lassign [$leaf getLocation] x y
      $g setLocation $x $y
      $g setPlacementStatus PLACED
      [$g findITerm A] connect $uena
      [$g findITerm B] connect $lena
      set n [odb::dbNet_create $block merge_ena_$merged]
      [$g findITerm Y] connect $n
      $lena_iterm disconnect
      $lena_iterm connect $n
      $iterm disconnect
      $iterm connect $clk
      incr merged
    }
  }
  puts "Merged $merged register gates onto their unit gates' clock"
}
