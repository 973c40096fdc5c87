# Macro and keep-out check of the ECO
source flow/settings.tcl
set start_db [expr {[info exists ::env(START_DB)] ? $::env(START_DB) : "build/flow/5_3_vt.odb"}]
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/eco/b0_vt.odb"}]

set passed 0
set failed 0

# Record one item
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_frozen_macros: PASS $name ($detail)"
  } else {
    incr ::failed
    puts "check_frozen_macros: FAIL $name ($detail)"
  }
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Read A0's database beside the ECO's
foreach file [list $start_db $database] {
  if {![file exists $file]} {
    check database 0 "$file is missing"
    puts "check_frozen_macros: $passed passed, $failed failed"
    exit 1
  }
}
puts "check_frozen_macros: A0 $start_db, ECO $database"
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set start_block [[$start getChip] getBlock]
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Apply an edit to the ECO's design in memory, for the bad-input case
if {[info exists ::env(FROZEN_EDIT)]} {
  puts "check_frozen_macros: applying $::env(FROZEN_EDIT)"
  source $::env(FROZEN_EDIT)
}

# Compare each macro's master, place, orientation and status with A0's
set start_macros {}
foreach inst [$start_block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  dict set start_macros [$inst getName] \
    [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
}
set changed {}
set found 0
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  incr found
  set name [$inst getName]
  set now [list [[$inst getMaster] getName] [$inst getLocation] [$inst getOrient] [$inst getPlacementStatus]]
  if {![dict exists $start_macros $name]} {
    lappend changed "$name is new"
  } elseif {[dict get $start_macros $name] ne $now} {
    lappend changed "$name was [dict get $start_macros $name], is $now"
  }
}
check macros [expr {[dict size $start_macros] > 0 && $found == [dict size $start_macros] && [llength $changed] == 0}] \
  [expr {[llength $changed] ? [join [lrange $changed 0 2] "; "] : "$found macros of $found in A0's places"}]

# Find the keep-out in the core's coordinates
set core [$block getCoreArea]
set keepout [list]
foreach value $keepout_box origin [list [$core xMin] [$core yMin] [$core xMin] [$core yMin]] {
  lappend keepout [expr {$origin + round($value * $dbu)}]
}
set keepout_text [format "%.3f %.3f %.3f %.3f um" {*}[lmap value $keepout { expr {double($value) / $dbu} }]]

# Look for instances in the keep-out, fill and taps included
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
check keepout_cells [expr {[llength $intruders] == 0}] \
  [expr {[llength $intruders] ? "[llength $intruders] instances in $keepout_text, [lrange $intruders 0 2]" : \
  "no instance in $keepout_text"}]

# Look for wires and vias below M5 in the keep-out, supply nets included
# A via counts when its bottom layer is one of the keep-out's layers.
proc low_layer {layer} {
  expr {[$layer getName] in $::keepout_layers}
}
set shapes 0
set nets {}
set path [odb::dbWirePath]
set path_shape [odb::dbWirePathShape]
foreach net [$block getNets] {
  set hits 0
  set wire [$net getWire]
  if {$wire ne "NULL"} {
    set paths [odb::dbWirePathItr]
    $paths begin $wire
    while {[$paths getNextPath $path]} {
      while {[$paths getNextShape $path_shape]} {
        set shape [$path_shape cget -shape]
        if {[$shape isVia]} {
          set via [$shape getTechVia]
          if {$via eq "NULL"} {
            set via [$shape getVia]
          }
          set low [low_layer [$via getBottomLayer]]
        } else {
          set low [low_layer [$shape getTechLayer]]
        }
        if {$low && [overlaps [box_of $shape] $keepout]} {
          incr hits
        }
      }
    }
  }
  foreach special [$net getSWires] {
    foreach box [$special getWires] {
      if {[$box isVia]} {
        set via [$box getTechVia]
        if {$via eq "NULL"} {
          set via [$box getBlockVia]
        }
        set low [low_layer [$via getBottomLayer]]
      } else {
        set low [low_layer [$box getTechLayer]]
      }
      if {$low && [overlaps [box_of $box] $keepout]} {
        incr hits
      }
    }
  }
  if {$hits} {
    incr shapes $hits
    lappend nets [$net getName]
  }
}
check keepout_wires [expr {$shapes == 0}] \
  [expr {$shapes ? "$shapes shapes on $keepout_layers in $keepout_text, nets [lrange $nets 0 2]" : \
  "no shape on $keepout_layers in $keepout_text"}]

puts "check_frozen_macros: $passed passed, $failed failed"
exit [expr {$failed > 0}]
