# Shared start of every stage after synthesis
source $::env(SCRIPTS_DIR)/util.tcl

proc open_stage {odb} {
  foreach lib [concat $::env(LIB_FILES) [env_var_or_empty EXTRA_LIBS]] {
    read_liberty $lib
  }
  read_db $odb
  strict_read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
}

# Kit Liberty of one corner (slow, fast or typical), with the macros' views.
# A level's own macros give EXTRA_LIBS_SLOW and so on, else EXTRA_LIBS.
proc corner_libs {corner} {
  set kit [dict get {slow WC fast BC typical TC} $corner]
  set own [env_var_or_empty EXTRA_LIBS_[string toupper $corner]]
  if {$own eq ""} {
    set own [env_var_or_empty EXTRA_LIBS]
  }
  return [concat $::env(${kit}_NLDM_LIB_FILES) $::env(ADDITIONAL_LIBS) $own]
}

# A stage after the clock tree: the named corners in one session, and port
# budgets that follow the tree
proc open_tree_stage {odb {corners {slow fast}}} {
  define_corners {*}$corners
  foreach corner $corners {
    foreach lib [corner_libs $corner] {
      read_liberty -corner $corner $lib
    }
  }
  read_db $odb
  set ::clock_tree_built 1
  strict_read_sdc $::env(SDC_FILE)
  source $::env(PLATFORM_DIR)/setRC.tcl
  set_wire_rc -clock -layer M5
  set_propagated_clock [all_clocks]
}

# A name in the constraints that matches nothing stops the stage
proc strict_read_sdc {file} {
  set queries {get_ports get_pins get_cells get_nets get_clocks get_lib_cells}
  foreach command $queries {
    rename ::$command ::loose_$command
    proc ::$command {args} [string map [list COMMAND $command] {
      set flags {}
      set patterns {}
      for {set i 0} {$i < [llength $args]} {incr i} {
        set word [lindex $args $i]
        if {$word in {-filter -of_objects}} {
          lappend flags $word [lindex $args [incr i]]
        } elseif {[string match -* $word]} {
          lappend flags $word
        } else {
          lappend patterns {*}$word
        }
      }
      if {"-quiet" ni $flags && "-of_objects" ni $flags} {
        foreach pattern $patterns {
          if {[llength [::loose_COMMAND -quiet {*}$flags $pattern]] == 0} {
            error "COMMAND $pattern matches nothing"
          }
        }
      }
      return [::loose_COMMAND {*}$args]
    }]
  }
  set failed [catch {read_sdc $file} message]
  foreach command $queries {
    rename ::$command {}
    rename ::loose_$command ::$command
  }
  if {$failed} {
    error "constraints $file: $message"
  }
}

proc save_stage {name} {
  write_db $::env(LEVEL_DIR)/$name.odb
}

proc microns {value} {
  return [expr {double($value) / [[ord::get_db_block] getDbUnitsPerMicron]}]
}

proc dbu {value} {
  return [expr {round($value * [[ord::get_db_block] getDbUnitsPerMicron])}]
}

# Round a length in um down onto a pitch
proc snap {value pitch} {
  return [expr {floor($value / $pitch + 1e-6) * $pitch}]
}

# Macros of the block, by master name pattern
proc macros_of {pattern} {
  set found {}
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] && [string match $pattern [$master getName]]} {
      lappend found $inst
    }
  }
  return $found
}

# Standard-cell area in um2, without macros, taps and fill
proc cell_area {} {
  set area 0.0
  foreach inst [[ord::get_db_block] getInsts] {
    set master [$inst getMaster]
    if {[$master isBlock] || [$master getType] eq "CORE_WELLTAP"} {
      continue
    }
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

proc macro_area {} {
  set area 0.0
  foreach inst [macros_of *] {
    set master [$inst getMaster]
    set area [expr {$area + [microns [$master getWidth]] * [microns [$master getHeight]]}]
  }
  return $area
}

# Spread a list of pins evenly over a stretch of one edge, in list order
proc place_pin_group {names edge from to layer} {
  set count [llength $names]
  if {$count == 0} {
    return
  }
  set step [expr {($to - $from) / $count}]
  set position [expr {$from + $step / 2.0}]
  set block [ord::get_db_block]
  set die [$block getDieArea]
  # A pin is as wide as the layer's wire and 96 nm long: the kit's width
  # tables have no 48 nm entry, and squares of 48 nm gave the detailed
  # router rect-only violations where its wires joined them (1,509 at the
  # partition's pins in run B1) and no access point at the top level.
  set tech_layer [[ord::get_db_tech] findLayer $layer]
  set width [microns [$tech_layer getWidth]]
  if {[$tech_layer getDirection] eq "HORIZONTAL"} {
    set size [list 0.096 $width]
  } else {
    set size [list $width 0.096]
  }
  foreach name $names {
    switch $edge {
      east { set location [list [microns [$die xMax]] $position] }
      west { set location [list [microns [$die xMin]] $position] }
      north { set location [list $position [microns [$die yMax]]] }
      south { set location [list $position [microns [$die yMin]]] }
    }
    place_pin -pin_name $name -layer $layer -location $location -pin_size $size -force_to_die_boundary
    set position [expr {$position + $step}]
  }
}

# Port names of a bus or scalar, most significant bit first
proc port_names {pattern} {
  set names {}
  foreach bterm [[ord::get_db_block] getBTerms] {
    if {[string match $pattern [$bterm getName]]} {
      lappend names [$bterm getName]
    }
  }
  return [lsort -dictionary -decreasing $names]
}
