# Floorplan and scan check
set settings_file [expr {[info exists ::env(FLOORPLAN_SETTINGS)] ? $::env(FLOORPLAN_SETTINGS) : "flow/settings.tcl"}]
set start_db $::env(START_DB)
set placed_db $::env(PLACED_DB)
source $settings_file

set passed 0
set failed 0

# Record one item
proc check {name ok detail} {
  if {$ok} {
    incr ::passed
    puts "check_floorplan: pass $name ($detail)"
  } else {
    incr ::failed
    puts "check_floorplan: FAIL $name ($detail)"
  }
}

proc near {value target tolerance} {
  expr {abs($value - $target) <= $tolerance}
}

proc overlaps {a b} {
  expr {[lindex $a 0] < [lindex $b 2] && [lindex $a 2] > [lindex $b 0] &&
        [lindex $a 1] < [lindex $b 3] && [lindex $a 3] > [lindex $b 1]}
}

proc covers {a b} {
  expr {[lindex $a 0] <= [lindex $b 0] && [lindex $a 1] <= [lindex $b 1] &&
        [lindex $a 2] >= [lindex $b 2] && [lindex $a 3] >= [lindex $b 3]}
}

proc box_of {rect} {
  list [$rect xMin] [$rect yMin] [$rect xMax] [$rect yMax]
}

# Check the flow's settings against the floorplan targets
puts "check_floorplan: settings from $settings_file"
check settings_utilization [near $target_utilization 0.53 1e-9] "target_utilization $target_utilization"
check settings_aspect [near $aspect_ratio 1.8 1e-9] "aspect_ratio $aspect_ratio"
check settings_keepout [expr {[lmap v $keepout_box { expr {double($v)} }] eq {155.0 12.0 179.0 36.0}}] \
  "keepout_box $keepout_box"
check settings_keepout_layers [expr {$keepout_layers eq {M1 M2 M3 M4}}] "keepout_layers $keepout_layers"
check settings_routing_layers [expr {$min_routing_layer in {M1 M2} && $max_routing_layer eq "M7"}] \
  "signals on $min_routing_layer to $max_routing_layer"
check settings_clock_layers [expr {$min_clock_layer in {M1 M2 M3 M4 M5 M6 M7}}] "clocks from $min_clock_layer"
check settings_scan_chains [expr {$scan_chains == 9 && $scan_ring_chain == 8}] \
  "$scan_chains chains, ring chain $scan_ring_chain"

# Read the scan checkpoint for the starting utilization
puts "check_floorplan: starting utilization from $start_db"
set start [odb::dbDatabase_create]
odb::read_db $start $start_db
set block [[$start getChip] getBlock]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } elseif {[$master getType] eq "CORE"} {
    set cell_area [expr {$cell_area + $area}]
  }
}
set core [$block getCoreArea]
set core_area [expr {double([$core dx]) * [$core dy] / $dbu / $dbu}]
set utilization [expr {($cell_area + $macro_area) / ($core_area - 24.0 * 24.0)}]
check start_utilization [near $utilization 0.53 0.005] [format "%.2f%% from %.0f um2 of cells and %.0f um2 of macros" \
  [expr {100.0 * $utilization}] $cell_area $macro_area]
odb::dbDatabase_destroy $start

# Read the placed design
puts "check_floorplan: placed design $placed_db"
read_db $placed_db
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set dbu [$block getDbUnitsPerMicron]
set die [$block getDieArea]
set core [$block getCoreArea]
set core_box [box_of $core]

# Outline
set ratio [expr {double([$die dx]) / [$die dy]}]
check outline [expr {[near $ratio 1.8 0.01] && [$die dx] > [$die dy]}] \
  [format "die %.3f x %.3f um, %.4f:1" [expr {double([$die dx]) / $dbu}] [expr {double([$die dy]) / $dbu}] $ratio]

# Keep-out: a hard placement blockage and obstructions on M1 to M4 over the plan's site, and nothing else below M5
set keepout [list [expr {[$core xMin] + 155 * $dbu}] [expr {[$core yMin] + 12 * $dbu}] \
  [expr {[$core xMin] + 179 * $dbu}] [expr {[$core yMin] + 36 * $dbu}]]
set blocked 0
foreach blockage [$block getBlockages] {
  if {![$blockage isSoft] && [covers [box_of [$blockage getBBox]] $keepout]} {
    set blocked 1
  }
}
check keepout_placement_blockage $blocked "hard blockage over the keep-out"
set low_layers {M1 M2 M3 M4 V1 V2 V3 V4}
set obstructed {}
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[covers [box_of $box] $keepout]} {
    lappend obstructed [[$box getTechLayer] getName]
  }
}
foreach layer {M1 M2 M3 M4} {
  check keepout_obstruction_$layer [expr {$layer in $obstructed}] "routing obstruction on $layer"
}
set intruders {}
foreach inst [$block getInsts] {
  if {[overlaps [box_of [$inst getBBox]] $keepout]} {
    lappend intruders [$inst getName]
  }
}
check keepout_instances [expr {[llength $intruders] == 0}] "[llength $intruders] instances inside [lrange $intruders 0 4]"
set rows_inside 0
foreach row [$block getRows] {
  if {[overlaps [box_of [$row getBBox]] $keepout]} {
    incr rows_inside
  }
}
check keepout_rows [expr {$rows_inside == 0}] "$rows_inside rows inside"
set shapes_inside 0
set shape_count 0
foreach net [$block getNets] {
  foreach swire [$net getSWires] {
    foreach shape [$swire getWires] {
      incr shape_count
      set layers {}
      if {[$shape isVia]} {
        set via [$shape getTechVia]
        if {$via eq "NULL"} {
          set via [$shape getBlockVia]
        }
        set layers [[$via getBottomLayer] getName]
      } else {
        set layers [[$shape getTechLayer] getName]
      }
      foreach layer $layers {
        if {$layer in $low_layers && [overlaps [box_of $shape] $keepout]} {
          incr shapes_inside
          break
        }
      }
    }
  }
  set wire [$net getWire]
  if {$wire ne "NULL" && ![$net isSpecial]} {
    foreach box [$wire getGeometry] {
      if {[[$box getTechLayer] getName] in $low_layers && [overlaps [box_of $box] $keepout]} {
        incr shapes_inside
      }
    }
  }
}
check keepout_shapes [expr {$shapes_inside == 0 && $shape_count > 0}] \
  "$shapes_inside of $shape_count supply shapes below M5 inside"

# Pin sides by interface
set die_box [box_of $die]
proc side_of {bterm} {
  set box [box_of [[lindex [$bterm getBPins] 0] getBBox]]
  lassign $::die_box x0 y0 x1 y1
  if {[lindex $box 0] <= $x0} { return west }
  if {[lindex $box 2] >= $x1} { return east }
  if {[lindex $box 1] <= $y0} { return south }
  if {[lindex $box 3] >= $y1} { return north }
  return inside
}
set sides {
  clk west rst_n west tick west desc_* west
  dlv_* east
  rsd_* north ring_* north
  scan_* south test_mode south
}
set misplaced {}
set counted 0
foreach bterm [$block getBTerms] {
  set name [$bterm getName]
  if {[$bterm getSigType] in {POWER GROUND}} continue
  set expected ""
  foreach {pattern side} $sides {
    if {[string match $pattern $name]} {
      set expected $side
      break
    }
  }
  incr counted
  set side [side_of $bterm]
  if {$side ne $expected} {
    lappend misplaced "$name on $side"
  }
}
check pin_sides [expr {[llength $misplaced] == 0 && $counted == 387}] \
  "$counted signal pins, [llength $misplaced] off their side [lrange $misplaced 0 4]"

# Macros: orientation, rows, facing pairs, grid and overlaps
set site_width 54
set row_height 270
set macros {}
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock] && [regexp {(u_ctx_bank\d|u_park_mem\d|u_wheel_mem)} [$inst getName] -> plan_name]} {
    dict set macros $plan_name $inst
  }
}
check macro_count [expr {[dict size $macros] == 11}] "[dict size $macros] of 11"
set mid_y [expr {([$core yMin] + [$core yMax]) / 2}]
set north {u_park_mem0 u_park_mem1 u_ctx_bank0 u_ctx_bank1 u_ctx_bank2 u_ctx_bank3 u_wheel_mem}
set south {u_ctx_bank4 u_ctx_bank5 u_ctx_bank6 u_ctx_bank7}
set faces_east {u_park_mem0 u_ctx_bank0 u_ctx_bank2 u_ctx_bank4 u_ctx_bank6}
set faces_west {u_park_mem1 u_ctx_bank1 u_ctx_bank3 u_ctx_bank5 u_ctx_bank7}
dict for {name inst} $macros {
  set box [box_of [$inst getBBox]]
  set orient [$inst getOrient]
  lassign [$inst getLocation] x y
  check macro_${name}_orientation [expr {$orient in {R0 MX MY R180}}] $orient
  set row [expr {[lindex $box 1] > $mid_y ? "north" : "south"}]
  set row_ok [expr {($name in $north && $row eq "north") || ($name in $south && $row eq "south")}]
  check macro_${name}_row $row_ok "$row row"
  set pins_east [expr {$orient in {MY R180}}]
  set facing_ok [expr {($name in $faces_east && $pins_east) || ($name in $faces_west && !$pins_east) ||
                       ($name eq "u_wheel_mem")}]
  check macro_${name}_facing $facing_ok "pins [expr {$pins_east ? "east" : "west"}]"
  set on_grid [expr {($x - [$core xMin]) % $site_width == 0 && ($y - [$core yMin]) % $row_height == 0}]
  check macro_${name}_grid [expr {$on_grid && [covers $core_box $box]}] \
    [format "at %.3f %.3f in the core" [expr {double($x - [$core xMin]) / $dbu}] [expr {double($y - [$core yMin]) / $dbu}]]
  check macro_${name}_status [expr {[$inst getPlacementStatus] in {FIRM LOCKED COVER}}] [$inst getPlacementStatus]
}
set bank5 [box_of [[dict get $macros u_ctx_bank5] getBBox]]
set bank6 [box_of [[dict get $macros u_ctx_bank6] getBBox]]
check keepout_between_pairs [expr {[lindex $bank5 2] <= [lindex $keepout 0] && [lindex $keepout 2] <= [lindex $bank6 0]}] \
  "between bank pairs (4, 5) and (6, 7)"
set clashes 0
foreach a [dict values $macros] {
  foreach b [dict values $macros] {
    if {$a ne $b && [overlaps [box_of [$a getBBox]] [box_of [$b getBBox]]]} {
      incr clashes
    }
  }
}
check macro_overlaps [expr {$clashes == 0}] "$clashes overlapping pairs"

# Scan: every flop a scan flop, on one of the nine chains
set plain {}
set scan_flops 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || ![$master isSequential] || [string match ICG* [$master getName]]} continue
  if {[string match SDFH* [$master getName]]} {
    incr scan_flops
  } else {
    lappend plain [$inst getName]
  }
}
check scan_flops [expr {$scan_flops > 0 && [llength $plain] == 0}] "$scan_flops scan flops, [llength $plain] plain"
# Find the scan inputs and ports that a net reaches through buffers
proc reach {net} {
  set found {}
  set nets [list $net]
  while {[llength $nets]} {
    set nets [lassign $nets net]
    foreach bterm [$net getBTerms] {
      lappend found [list port [$bterm getName]]
    }
    foreach iterm [$net getITerms] {
      set inst [$iterm getInst]
      set pin [[$iterm getMTerm] getName]
      if {$pin eq "SI"} {
        lappend found [list scan_input $iterm]
      } elseif {[$iterm isInputSignal] && [regexp {^(BUF|HB)} [[$inst getMaster] getName]]} {
        lappend nets [[$inst findITerm Y] getNet]
      }
    }
  }
  return $found
}

set on_chains 0
for {set chain 0} {$chain < 9} {incr chain} {
  set net [[$block findBTerm "scan_in\[$chain\]"] getNet]
  set length 0
  set ended 0
  while {$length <= $scan_flops} {
    set targets [reach $net]
    if {[list port "scan_out\[$chain\]"] in $targets} {
      set ended 1
      break
    }
    set next [lindex [lsearch -inline -index 0 $targets scan_input] 1]
    if {$next eq ""} break
    incr length
    set net [[[$next getInst] findITerm QN] getNet]
  }
  incr on_chains $length
  check scan_chain_$chain [expr {$ended && $length > 0}] "$length flops from scan_in\[$chain\] to scan_out\[$chain\]"
}
check scan_coverage [expr {$on_chains == $scan_flops}] "$on_chains of $scan_flops scan flops on chains"

# Routing layers of any signal wire already drawn
set high 0
foreach net [$block getNets] {
  if {[$net isSpecial]} continue
  set wire [$net getWire]
  if {$wire eq "NULL"} continue
  foreach box [$wire getGeometry] {
    if {[[$box getTechLayer] getRoutingLevel] > 7} {
      incr high
    }
  }
}
check routing_layers [expr {$high == 0}] "$high signal shapes above M7"

puts "check_floorplan: $passed passed, $failed failed"
exit [expr {$failed > 0}]
