# Scan chains, stitched by location
source $::env(PROJECT)/flow/scripts/common.tcl
open_stage $::env(LEVEL_DIR)/global_place.odb
set block [ord::get_db_block]

# Each chain holds one clock domain. A band of the die gives each chain its
# flops, and the chain snakes through the band in 10 um rows.
proc stitch_chain {flops first_input last_output} {
  set block [ord::get_db_block]
  set ordered {}
  foreach inst $flops {
    lassign [$inst getLocation] x y
    lappend ordered [list $inst [expr {int([microns $y] / 10.0)}] [microns $x]]
  }
  set ordered [lsort -real -index 2 $ordered]
  set ordered [lsort -integer -index 1 $ordered]
  set snake {}
  set line {}
  set current -1
  foreach entry $ordered {
    if {[lindex $entry 1] != $current && [llength $line]} {
      if {$current % 2} {
        set line [lreverse $line]
      }
      lappend snake {*}$line
      set line {}
    }
    set current [lindex $entry 1]
    lappend line [lindex $entry 0]
  }
  if {$current % 2} {
    set line [lreverse $line]
  }
  lappend snake {*}$line

  # A chain must not end on a synchronizer's first stage, which would put
  # the scan output straight behind an asynchronous input.
  if {[llength $snake] > 1 && [string match *stage1* [[lindex $snake end] getName]]} {
    set snake [linsert [lrange $snake 0 end-1] end-1 [lindex $snake end]]
  }

  set previous [[$block findBTerm $first_input] getNet]
  foreach inst $snake {
    [$inst findITerm SI] connect $previous
    set output [$inst findITerm QN]
    set previous [$output getNet]
    if {$previous eq "NULL"} {
      set previous [odb::dbNet_create $block "[$inst getName]_scan"]
      $output connect $previous
    }
  }

  # The RTL ties the scan output low. The tie goes, and a buffer from the
  # last flop drives the port.
  set port_net [[$block findBTerm $last_output] getNet]
  set constant $port_net
  while {$constant ne "NULL"} {
    set driver [$constant getFirstOutput]
    if {$driver eq "NULL"} {
      break
    }
    set inst [$driver getInst]
    set master [[$inst getMaster] getName]
    set next "NULL"
    if {[string match BUF* $master]} {
      set next [[$inst findITerm A] getNet]
    } elseif {![string match TIE* $master]} {
      error "$last_output is driven by $master [$inst getName], not by a constant"
    }
    odb::dbInst_destroy $inst
    if {$next ne "NULL" && [llength [$next getITerms]] > 1} {
      break
    }
    set constant $next
  }
  regsub -all {\W+} $last_output _ name
  set buffer_master [[ord::get_db] findMaster [lindex $::env(MIN_BUF_CELL_AND_PORTS) 0]]
  set buffer [odb::dbInst_create $block $buffer_master "${name}buffer"]
  [$buffer findITerm A] connect $previous
  [$buffer findITerm Y] connect $port_net
  $buffer setLocation {*}[[lindex $snake end] getLocation]
  $buffer setPlacementStatus PLACED
  return [llength $snake]
}

# Flops of each domain, split into bands by x
proc scan_bands {flops count} {
  set sorted {}
  foreach inst $flops {
    lappend sorted [list $inst [lindex [$inst getLocation] 0]]
  }
  set sorted [lsort -integer -index 1 $sorted]
  set bands {}
  set size [expr {double([llength $sorted]) / $count}]
  for {set band 0} {$band < $count} {incr band} {
    set slice [lrange $sorted [expr {round($band * $size)}] [expr {round(($band + 1) * $size) - 1}]]
    lappend bands [lmap entry $slice {lindex $entry 0}]
  }
  return $bands
}

set scan_flops {}
foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    lappend scan_flops $inst
  }
}
set chained 0
foreach {clock ports} $::env(SCAN_CHAINS) {
  set members {}
  foreach cell [all_registers -clock [get_clocks $clock] -cells] {
    dict set members [[sta::sta_to_db_inst $cell] getName] 1
  }
  set flops {}
  foreach inst $scan_flops {
    if {[dict exists $members [$inst getName]]} {
      lappend flops $inst
    }
  }
  set bands [scan_bands $flops [expr {[llength $ports] / 2}]]
  foreach band $bands {first last} $ports {
    set length [stitch_chain $band $first $last]
    puts "Scan chain $first to $last on $clock: $length flops"
    incr chained $length
  }
}
if {$chained != [llength $scan_flops]} {
  error "scan chains hold $chained of [llength $scan_flops] scan flops"
}

global_connect

# The netlist edits above are not seen by the timer, so repair starts
# in a new session from this database.
save_stage stitched
