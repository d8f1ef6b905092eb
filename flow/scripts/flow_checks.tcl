# Checks the flow stops on: every endpoint constrained, macros legal, supply pins on their nets
set block [ord::get_db_block]

# Asynchronous inputs are bounded by set_max_delay alone, without an input
# delay, so their ports and the synchronizer stages they reach are excused.
set excused {}
if {[info exists ::asynchronous_inputs]} {
  foreach port $::asynchronous_inputs {
    dict set excused $port 1
    set nets [list [[$block findBTerm $port] getNet]]
    while {[llength $nets]} {
      set nets [lassign $nets net]
      foreach iterm [$net getITerms] {
        set inst [$iterm getInst]
        if {![$iterm isInputSignal]} {
          continue
        }
        if {[string match BUF* [[$inst getMaster] getName]]} {
          lappend nets [[$inst findITerm Y] getNet]
        } else {
          # The database escapes a bus bit's brackets in a name, the timer does not
          dict set excused [string map {\\ {}} "[$inst getName]/[[$iterm getMTerm] getName]"] 1
        }
      }
    }
  }
}
set problems 0
foreach found [sta::check_timing_cmd 1 1 1 1 1 1 1] {
  set objects [lmap object [lrange $found 1 end] {expr {[dict exists $excused $object] ? [continue] : $object}}]
  if {[llength $objects]} {
    puts "[lindex $found 0] [lrange $objects 0 9]"
    incr problems [llength $objects]
  }
}
if {$problems} {
  error "timing setup is incomplete: $problems unconstrained endpoints, ports without delays or clock faults"
}

# Macros inside the core, on the manufacturing grid, on no other macro
set core [$block getCoreArea]
set grid [[ord::get_db_tech] getManufacturingGrid]
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend macros $inst
  }
}
foreach macro $macros {
  set box [$macro getBBox]
  lassign [$macro getLocation] x y
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] || [$box yMax] > [$core yMax]} {
    error "macro [$macro getName] leaves the core"
  }
  if {$x % $grid || $y % $grid || [$macro getPlacementStatus] ni {FIRM FIXED LOCKED}} {
    error "macro [$macro getName] is off the manufacturing grid or not fixed"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {$other ne $macro && [$box xMax] > [$other_box xMin] && [$box xMin] < [$other_box xMax] && [$box yMax] > [$other_box yMin] && [$box yMin] < [$other_box yMax]} {
      error "macros [$macro getName] and [$other getName] overlap"
    }
  }
}

# Supply pins
set unconnected 0
foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getSigType] in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      incr unconnected
    }
  }
}
if {$unconnected} {
  error "$unconnected supply pins are unconnected"
}
puts "Flow checks passed: constraints complete, [llength $macros] macros legal, supplies connected"
