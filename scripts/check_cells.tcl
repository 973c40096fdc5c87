# Cell mix and density check
source flow/settings.tcl
set database [expr {[info exists ::env(ODB)] ? $::env(ODB) : "build/flow/5_3_vt.odb"}]

# Limits in percent
set max_hold_share 8.0
set max_slvt_share 25.0
set max_local_density 70.0
if {[info exists ::env(CELL_LIMITS)]} {
  source $::env(CELL_LIMITS)
}

set passed 0
set failed 0

# Record one item
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_cells: PASS $name ($detail)"
  } else {
    incr ::failed
    puts "check_cells: FAIL $name ($detail)"
  }
}

proc area_of {box} {
  lassign $box x0 y0 x1 y1
  expr {$x1 > $x0 && $y1 > $y0 ? double($x1 - $x0) * ($y1 - $y0) : 0.0}
}

proc intersect {a b} {
  list [expr {max([lindex $a 0], [lindex $b 0])}] [expr {max([lindex $a 1], [lindex $b 1])}] \
    [expr {min([lindex $a 2], [lindex $b 2])}] [expr {min([lindex $a 3], [lindex $b 3])}]
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Read the design
puts "check_cells: database $database"
if {![file exists $database]} {
  check database 0 "$database is missing"
  puts "check_cells: $passed passed, $failed failed"
  exit 1
}
read_db $database
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set um2 [expr {double($dbu) * $dbu}]

# Apply an edit to the design in memory, for the bad-input case
if {[info exists ::env(CELL_EDIT)]} {
  puts "check_cells: applying $::env(CELL_EDIT)"
  source $::env(CELL_EDIT)
}

# Sort the instances
# Standard cells are those of LEF class CORE, CORE TIEHIGH and CORE TIELOW. Fill and decap (CORE SPACER), taps and
# row ends (CORE WELLTAP) and any other physical-only class are counted apart. Hold cells are those that hold
# repair inserted: the resizer names them holdN, and the HB delay cells serve nowhere else but in the clock tree's
# balancing stages, which are named clock_delay_buffer and do not count.
set cell_count 0
set cell_area 0.0
set hold_count 0
set hold_area 0.0
set slvt_count 0
set slvt_area 0.0
set macro_area 0.0
set physical {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set master_name [$master getName]
  set area [expr {[area_of [box_of [$inst getBBox]]] / $um2}]
  set type [$master getType]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
    continue
  }
  if {$type ni {CORE CORE_TIEHIGH CORE_TIELOW}} {
    dict incr physical $type
    continue
  }
  incr cell_count
  set cell_area [expr {$cell_area + $area}]
  if {[regexp {(^|\.)hold\d+$} [$inst getName]] ||
      ([string match HB* $master_name] && ![string match clock_delay_buffer* [$inst getName]])} {
    incr hold_count
    set hold_area [expr {$hold_area + $area}]
  }
  if {[string match *_ASAP7_75t_SL $master_name]} {
    incr slvt_count
    set slvt_area [expr {$slvt_area + $area}]
  }
}
puts [format "check_cells: %d standard cells, %.1f um2; macros %.1f um2; left out %s" \
  $cell_count $cell_area $macro_area [lsort -stride 2 $physical]]
if {$cell_count == 0} {
  check standard_cells 0 "no standard cell in $database"
  puts "check_cells: $passed passed, $failed failed"
  exit 1
}

# Judge the hold cells by area and the SLVT cells by count
set hold_share [expr {100.0 * $hold_area / $cell_area}]
check hold_share [expr {$hold_share < $max_hold_share}] [format "%.2f%%, %d hold cells of %.1f um2, limit under %.1f%%" \
  $hold_share $hold_count $hold_area $max_hold_share]
set slvt_share [expr {100.0 * $slvt_count / $cell_count}]
check slvt_share [expr {$slvt_share <= $max_slvt_share}] [format "%.2f%%, %d of %d cells (%.2f%% of the area), limit %.1f%%" \
  $slvt_share $slvt_count $cell_count [expr {100.0 * $slvt_area / $cell_area}] $max_slvt_share]

# Print the utilization, over the core and over the core less the keep-out as in the floorplan
set core [$block getCoreArea]
set core_area [expr {[area_of [box_of $core]] / $um2}]
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
puts [format "check_cells: utilization %.2f%% of the core, %.2f%% of the core less the keep-out" \
  [expr {100.0 * ($cell_area + $macro_area) / $core_area}] \
  [expr {100.0 * ($cell_area + $macro_area) / ($core_area - $keepout_area)}]]

# Lay bins of 37 rows by 185 sites, about 10 um square, over the core
set row_height 270
set site_width 54
foreach row [$block getRows] {
  set site [$row getSite]
  set row_height [$site getHeight]
  set site_width [$site getWidth]
  break
}
set bin_width [expr {185 * $site_width}]
set bin_height [expr {37 * $row_height}]
set origin_x [$core xMin]
set origin_y [$core yMin]
set columns [expr {int(ceil(double([$core dx]) / $bin_width))}]
set lines [expr {int(ceil(double([$core dy]) / $bin_height))}]

# Visit the bins that a box overlaps
proc bins_of {box} {
  set first_column [expr {max(0, ([lindex $box 0] - $::origin_x) / $::bin_width)}]
  set last_column [expr {min($::columns - 1, ([lindex $box 2] - 1 - $::origin_x) / $::bin_width)}]
  set first_line [expr {max(0, ([lindex $box 1] - $::origin_y) / $::bin_height)}]
  set last_line [expr {min($::lines - 1, ([lindex $box 3] - 1 - $::origin_y) / $::bin_height)}]
  set found {}
  for {set i $first_column} {$i <= $last_column} {incr i} {
    for {set j $first_line} {$j <= $last_line} {incr j} {
      set x0 [expr {$::origin_x + $i * $::bin_width}]
      set y0 [expr {$::origin_y + $j * $::bin_height}]
      lappend found [list $i $j [list $x0 $y0 [expr {$x0 + $::bin_width}] [expr {$y0 + $::bin_height}]]]
    }
  }
  return $found
}

# Find the free row area of each bin, less macros and hard blockages over the rows
set obstacles {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lappend obstacles [box_of [$inst getBBox]]
  }
}
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft]} {
    lappend obstacles [box_of [$blockage getBBox]]
  }
}
set free {}
foreach row [$block getRows] {
  set row_box [box_of [$row getBBox]]
  foreach bin [bins_of $row_box] {
    lassign $bin i j bin_box
    set piece [intersect $row_box $bin_box]
    set area [area_of $piece]
    foreach obstacle $obstacles {
      set area [expr {$area - [area_of [intersect $piece $obstacle]]}]
    }
    dict set free "$i $j" [expr {([dict exists $free "$i $j"] ? [dict get $free "$i $j"] : 0.0) + $area}]
  }
}

# Add up the placed cells of each bin
# Taps stay where they are and count as occupied. Fill and decap give way to new cells, so they are left out.
set used {}
set placed_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ni {CORE CORE_TIEHIGH CORE_TIELOW CORE_WELLTAP}} continue
  if {![$inst isPlaced]} continue
  set box [box_of [$inst getBBox]]
  set placed_area [expr {$placed_area + [area_of $box]}]
  foreach bin [bins_of $box] {
    lassign $bin i j bin_box
    set overlap [area_of [intersect $box $bin_box]]
    dict set used "$i $j" [expr {([dict exists $used "$i $j"] ? [dict get $used "$i $j"] : 0.0) + $overlap}]
  }
}
set free_area 0.0
dict for {key area} $free {
  set free_area [expr {$free_area + $area}]
}
if {$free_area <= 0} {
  check local_density 0 "no placement rows in $database"
  puts "check_cells: $passed passed, $failed failed"
  exit 1
}
puts [format "check_cells: placement density %.2f%% of %.1f um2 of free row area, taps included" \
  [expr {100.0 * $placed_area / $free_area}] [expr {$free_area / $um2}]]

# Judge the bins that are at least half free
set bin_area [expr {double($bin_width) * $bin_height}]
set densities {}
dict for {key area} $free {
  if {$area < 0.5 * $bin_area} continue
  set occupied [expr {[dict exists $used $key] ? [dict get $used $key] : 0.0}]
  lassign $key i j
  lappend densities [list [expr {100.0 * $occupied / $area}] \
    [expr {double($i * $bin_width) / $dbu}] [expr {double($j * $bin_height) / $dbu}]]
}
set densities [lsort -real -decreasing -index 0 $densities]
set over 0
foreach entry $densities {
  if {[lindex $entry 0] >= $max_local_density} {
    incr over
  }
}
foreach entry [lrange $densities 0 4] {
  puts [format "check_cells:   density %.1f%% in the bin at %.1f %.1f um from the core's corner" {*}$entry]
}
check local_density [expr {[llength $densities] > 0 && $over == 0}] \
  [format "worst %.1f%% over %d bins of %.2f x %.2f um, %d at or over %.1f%%" [lindex $densities 0 0] \
  [llength $densities] [expr {double($bin_width) / $dbu}] [expr {double($bin_height) / $dbu}] $over $max_local_density]

puts "check_cells: $passed passed, $failed failed"
exit [expr {$failed > 0}]
