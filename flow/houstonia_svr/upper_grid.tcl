# Upper supply mesh of the top level, completed on the routed database
#
# pdn.tcl lays one 1.6 um M8 strap under each row of a net's bumps and one
# M9 strap under each column, 50 um apart. Sign-off's ir item then read a
# static drop of 5.24% on VDD and 5.45% on VSS (run T7): the current ran
# up to 25 um along M7 straps to the next M8 strap of its net (40 um at the
# core's lower edge for VSS), and along single M8 straps between bumps. No
# signal is routed above M7, so the mesh above it can grow after routing
# without touching a signal wire:
#  - M8: VDD and VSS straps of 1.6 um alternate over the whole core, 2.78 um
#    apart (1.18 um of space, over the 1.0 um wide-metal spacing), through
#    the straps of pdn.tcl; an M7 strap meets its net every 5.6 um
#  - M9: each column's strap becomes a group of nine at a 2.7 um pitch
#    (1.1 um of space), 23.2 um wide, under and beside its column's 16 um
#    pads, 1.8 um clear of the other net's group
#  - vias join every crossing of a net's M8 strap with its M7 and M9
#    straps, copied from the arrays that pdngen made for the same widths
# The straps keep the layers, widths and vias of pdn.tcl, so the kit's rules
# that its grid passed cover them; every new strap is checked for spacing
# against the other net's.

# Append an element to the list under two keys of a dictionary
proc upper_grid_push {var net layer element} {
  upvar 1 $var table
  dict set table $net $layer [concat [dict get $table $net $layer] [list $element]]
}

proc upper_grid {} {
  set block [ord::get_db_block]
  set tech [ord::get_db_tech]
  set dbu [$block getDbUnitsPerMicron]
  set core [$block getCoreArea]
  set strap [expr {round(1.6 * $dbu)}]
  set half [expr {$strap / 2}]
  set spacing [expr {round(1.0 * $dbu)}]
  set offsets {}
  foreach step {-4 -3 -2 -1 1 2 3 4} {
    lappend offsets [expr {round($step * 2.7 * $dbu)}]
  }

  # Shapes of pdn.tcl
  set layers [dict create]
  foreach name {M7 M8 M9} {
    dict set layers $name [$tech findLayer $name]
  }
  set straps [dict create]
  set vias [dict create]
  set template [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    foreach name {M7 M8 M9} {
      dict set straps $net_name $name {}
    }
    dict set vias $net_name {}
    foreach swire [$net getSWires] {
      foreach box [$swire getWires] {
        if {[$box isVia]} {
          set via [$box getBlockVia]
          if {$via eq "NULL"} {
            continue
          }
          set pair "[[$via getBottomLayer] getName][[$via getTopLayer] getName]"
          if {$pair in {M7M8 M8M9}} {
            dict lappend vias $net_name [list $pair {*}[$box getViaXY]]
            set size [list [expr {[$box xMax] - [$box xMin]}] [expr {[$box yMax] - [$box yMin]}]]
            # M7 straps are vertical and 0.544 um wide, M8 and M9 straps 1.6 um
            set want [dict get {M7M8 {544 1600} M8M9 {1600 1600}} $pair]
            if {$size eq $want && ![dict exists $template $pair]} {
              dict set template $pair $via
            }
          }
          continue
        }
        set name [[$box getTechLayer] getName]
        if {$name in {M7 M8 M9}} {
          upper_grid_push straps $net_name $name [list [$box xMin] [$box yMin] [$box xMax] [$box yMax]]
        }
      }
    }
  }
  foreach pair {M7M8 M8M9} {
    if {![dict exists $template $pair]} {
      error "upper_grid: no via array of pdn.tcl between [string range $pair 0 1] and [string range $pair 2 3] to copy"
    }
  }
  foreach net_name {VDD VSS} {
    foreach name {M7 M8 M9} {
      if {[llength [dict get $straps $net_name $name]] == 0} {
        error "upper_grid: $net_name has no $name strap from pdn.tcl"
      }
    }
  }

  # New M9 straps: each column's strap gains four on either side
  set added [dict create]
  foreach net_name {VDD VSS} {
    dict set added $net_name M8 {}
    dict set added $net_name M9 {}
    foreach box [dict get $straps $net_name M9] {
      lassign $box x0 y0 x1 y1
      foreach offset $offsets {
        set lo [expr {$x0 + $offset}]
        set hi [expr {$x1 + $offset}]
        if {$lo >= [$core xMin] && $hi <= [$core xMax]} {
          upper_grid_push added $net_name M9 [list $lo $y0 $hi $y1]
        }
      }
    }
  }

  # New M8 straps: VDD and VSS alternate over the whole core at the finest
  # pitch that keeps the wide-metal spacing and passes through the straps of
  # pdn.tcl (nine steps from a VDD strap to the next VSS one, 2.78 um), so
  # that an M7 strap meets its net's M8 every 5.6 um
  lassign [lindex [dict get $straps VDD M8] 0] vdd_x0 vdd_y0 vdd_x1 vdd_y1
  lassign [lindex [dict get $straps VSS M8] 0] vss_x0 vss_y0 vss_x1 vss_y1
  set distance [expr {abs($vss_y0 - $vdd_y0)}]
  set steps [expr {int($distance / double($strap + $spacing))}]
  if {$steps % 2 == 0} {
    incr steps -1
  }
  if {$steps < 1} {
    error "upper_grid: VDD and VSS M8 straps of pdn.tcl stand too close for a strap between"
  }
  set pitch [expr {($vss_y0 - $vdd_y0) / double($steps)}]
  puts "upper_grid: M8 straps every [format %.4f [expr {abs($pitch) / $dbu}]] um, alternating"
  set existing [dict create]
  foreach net_name {VDD VSS} {
    foreach box [dict get $straps $net_name M8] {
      dict set existing [lindex $box 1] $net_name
    }
  }
  set first [expr {int(ceil(([$core yMin] - $vdd_y0) / abs($pitch)))}]
  set last [expr {int(floor(([$core yMax] - $strap - $vdd_y0) / abs($pitch)))}]
  for {set step $first} {$step <= $last} {incr step} {
    set lo [expr {$vdd_y0 + round($step * abs($pitch))}]
    set hi [expr {$lo + $strap}]
    if {$lo < [$core yMin] || $hi > [$core yMax]} {
      continue
    }
    set net_name [expr {$step % 2 == 0 ? "VDD" : "VSS"}]
    if {[dict exists $existing $lo]} {
      if {[dict get $existing $lo] ne $net_name} {
        error "upper_grid: the M8 lattice puts $net_name on pdn.tcl's [dict get $existing $lo] strap at $lo"
      }
      continue
    }
    set x0 [expr {$net_name eq "VDD" ? $vdd_x0 : $vss_x0}]
    set x1 [expr {$net_name eq "VDD" ? $vdd_x1 : $vss_x1}]
    upper_grid_push added $net_name M8 [list $x0 $lo $x1 $hi]
  }
  foreach box [concat [dict get $straps VDD M8] [dict get $straps VSS M8]] {
    set rel [expr {([lindex $box 1] - $vdd_y0) / abs($pitch)}]
    if {abs($rel - round($rel)) > 0.01} {
      error "upper_grid: pdn.tcl's M8 strap $box lies off the lattice"
    }
  }

  # Spacing: every strap of a layer against the other net's
  foreach name {M8 M9} {
    set axis [expr {$name eq "M8" ? 1 : 0}]
    foreach net_name {VDD VSS} other {VSS VDD} {
      foreach box [dict get $added $net_name $name] {
        foreach them [concat [dict get $straps $other $name] [dict get $added $other $name]] {
          set gap [expr {max([lindex $them $axis] - [lindex $box [expr {$axis + 2}]], \
                             [lindex $box $axis] - [lindex $them [expr {$axis + 2}]])}]
          if {$gap < $spacing} {
            error "upper_grid: new $net_name $name strap $box stands [expr {$gap / double($dbu)}] um from $other's $them"
          }
        }
        foreach own [dict get $straps $net_name $name] {
          if {$own eq $box} {
            error "upper_grid: new $net_name $name strap $box repeats one of pdn.tcl"
          }
        }
      }
    }
  }

  # Straps and vias
  set counts [dict create]
  foreach net_name {VDD VSS} {
    set net [$block findNet $net_name]
    set swire [lindex [$net getSWires] 0]
    foreach name {M8 M9} {
      foreach box [dict get $added $net_name $name] {
        odb::dbSBox_create $swire [dict get $layers $name] {*}$box STRIPE
      }
      dict set counts "$net_name $name straps" [llength [dict get $added $net_name $name]]
    }
    set have [dict create]
    foreach via [dict get $vias $net_name] {
      dict set have $via 1
    }
    set all_m8 [concat [dict get $straps $net_name M8] [dict get $added $net_name M8]]
    set all_m9 [concat [dict get $straps $net_name M9] [dict get $added $net_name M9]]
    set new78 0
    set new89 0
    foreach m8 $all_m8 {
      lassign $m8 ax0 ay0 ax1 ay1
      set y [expr {($ay0 + $ay1) / 2}]
      foreach m7 [dict get $straps $net_name M7] {
        lassign $m7 bx0 by0 bx1 by1
        if {$by0 > $ay0 || $by1 < $ay1 || $bx0 < $ax0 || $bx1 > $ax1} {
          continue
        }
        set x [expr {($bx0 + $bx1) / 2}]
        if {[dict exists $have [list M7M8 $x $y]]} {
          continue
        }
        odb::dbSBox_create $swire [dict get $template M7M8] $x $y STRIPE
        dict set have [list M7M8 $x $y] 1
        incr new78
      }
      foreach m9 $all_m9 {
        lassign $m9 bx0 by0 bx1 by1
        if {$by0 > $ay0 || $by1 < $ay1 || $bx0 < $ax0 || $bx1 > $ax1} {
          continue
        }
        set x [expr {($bx0 + $bx1) / 2}]
        if {[dict exists $have [list M8M9 $x $y]]} {
          continue
        }
        odb::dbSBox_create $swire [dict get $template M8M9] $x $y STRIPE
        dict set have [list M8M9 $x $y] 1
        incr new89
      }
    }
    dict set counts "$net_name M7-M8 vias" $new78
    dict set counts "$net_name M8-M9 vias" $new89
  }
  dict for {what count} $counts {
    puts "upper_grid: $count new $what"
  }
}
upper_grid
