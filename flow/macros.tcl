# Macro placement
source flow/open.tcl
open_checkpoint 2_1_floorplan

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set core_x0 [expr {double([$core xMin]) / $dbu}]
set core_y0 [expr {double([$core yMin]) / $dbu}]
set core_width [expr {double([$core dx]) / $dbu}]
set core_height [expr {double([$core dy]) / $dbu}]

# Find the macros by their plan names
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} continue
  if {![regexp {(u_ctx_bank\d|u_park_mem\d|u_wheel_mem)} [$inst getName] -> plan_name]} {
    utl::error FLW 10 "macro [$inst getName] has no place in the plan"
  }
  set macro($plan_name) $inst
}
if {[array size macro] != 11} {
  utl::error FLW 11 "found [array size macro] of the plan's 11 macros: [lsort [array names macro]]"
}

# Place one macro in core coordinates, on the row grid and with its pins on M4 tracks
# The row grid and the M4 pitch meet only every eight rows, so the macro moves by whole rows away from the core edge
# until its first read data pin is centred on a track.
set site [[lindex [$block getRows] 0] getSite]
set site_width [expr {double([$site getWidth]) / $dbu}]
set row_height [expr {double([$site getHeight]) / $dbu}]
set pin_layer [[ord::get_db_tech] findLayer M4]
set pin_grid [$block findTrackGrid $pin_layer]
proc on_track {inst} {
  set box [[$inst findITerm {rd_out[0]}] getBBox]
  set centre [expr {([$box yMin] + [$box yMax]) / 2}]
  expr {[lsearch [$::pin_grid getGridY] $centre] >= 0}
}

proc place {plan_name x y orientation} {
  set inst $::macro($plan_name)
  set site_x [expr {int(floor($x / $::site_width + 1e-6))}]
  if {$y > 0.0} {
    set row [expr {int(floor($y / $::row_height + 1e-6))}]
    set step -1
  } else {
    set row 0
    set step 1
  }
  $inst setOrient $orientation
  for {set tries 0} {$tries < 8} {incr tries} {
    $inst setLocation [expr {round(($::core_x0 + $site_x * $::site_width) * $::dbu)}] \
      [expr {round(($::core_y0 + $row * $::row_height) * $::dbu)}]
    if {[on_track $inst]} break
    incr row $step
  }
  if {![on_track $inst]} {
    utl::error FLW 12 "$plan_name has no row where its pins are on M4 tracks"
  }
  $inst setPlacementStatus FIRM
}

proc width {plan_name} {
  expr {double([[$::macro($plan_name) getMaster] getWidth]) / $::dbu}
}

proc height {plan_name} {
  expr {double([[$::macro($plan_name) getMaster] getHeight]) / $::dbu}
}

# List the pairs: west and east macro, west edge in the core, channel width and row
set pairs {
  {u_park_mem0 u_park_mem1 0.0 8.6 north}
  {u_ctx_bank0 u_ctx_bank1 46.0 20.5 north}
  {u_ctx_bank2 u_ctx_bank3 137.0 20.5 north}
  {u_ctx_bank4 u_ctx_bank5 46.0 20.5 south}
  {u_ctx_bank6 u_ctx_bank7 east 20.5 south}
}

# Place the pairs, each facing its channel with its pins
# Pins are on each macro's west edge with the read data lowest, so the north row keeps read data to the south and
# the south row is mirrored to bring it north, both facing the centre band. The keep-out is fixed for the top, so
# where the core is narrower than planned the south-east pair gives up channel width to keep its halo clear of it.
set keepout_east [expr {[lindex $keepout_box 2] + $macro_halo + $site_width}]
set minimum_channel 12.0
foreach pair $pairs {
  lassign $pair west_macro east_macro x channel row
  set span [expr {[width $west_macro] + $channel + [width $east_macro]}]
  if {$x eq "east"} {
    set x [expr {$core_width - $span}]
    if {$row eq "south" && $x < $keepout_east} {
      set channel [expr {$channel - ($keepout_east - $x)}]
      set x $keepout_east
      set span [expr {$core_width - $x}]
      if {$channel < $minimum_channel} {
        utl::error FLW 14 [format "the core is too narrow for %s and %s east of the keep-out" $west_macro $east_macro]
      }
      utl::warn FLW 15 [format "channel of %s and %s narrowed to %.2f um to clear the keep-out" \
        $west_macro $east_macro $channel]
    }
  }
  if {$row eq "north"} {
    set y [expr {$core_height - [height $west_macro]}]
    place $west_macro $x $y MY
    place $east_macro [expr {$x + $span - [width $east_macro]}] $y R0
  } else {
    place $west_macro $x 0.0 R180
    place $east_macro [expr {$x + $span - [width $east_macro]}] 0.0 MX
  }
}

# Place the wheel in the north-east corner past bank 3, pins to the east where its logic sits
set bank3_east [expr {double([[$macro(u_ctx_bank3) getBBox] xMax]) / $dbu - $core_x0}]
place u_wheel_mem [expr {$bank3_east + 2 * $macro_halo}] [expr {$core_height - [height u_wheel_mem]}] MY

# Stop on a macro outside the core or on another
set names [lsort [array names macro]]
foreach name $names {
  set box [$macro($name) getBBox]
  if {[$box xMin] < [$core xMin] || [$box yMin] < [$core yMin] || [$box xMax] > [$core xMax] ||
      [$box yMax] > [$core yMax]} {
    utl::error FLW 16 "$name lies outside the core"
  }
  foreach other $names {
    set other_box [$macro($other) getBBox]
    if {$other ne $name && [$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax] &&
        [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      utl::error FLW 17 "$name overlaps $other"
    }
  }
}

# Keep the monitor site free of cells and of every shape below M5
lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
set origin_x [$core xMin]
set origin_y [$core yMin]
set keepout [list [expr {$origin_x + $keepout_x0}] [expr {$origin_y + $keepout_y0}] \
  [expr {$origin_x + $keepout_x1}] [expr {$origin_y + $keepout_y1}]]
odb::dbBlockage_create $block {*}$keepout
foreach layer_name $keepout_layers {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] {*}$keepout
}

# Stop where a macro or its halo reaches into the keep-out
set halo [expr {round($macro_halo * $dbu)}]
foreach name [array names macro] {
  set box [$macro($name) getBBox]
  if {[$box xMin] - $halo < [lindex $keepout 2] && [$box xMax] + $halo > [lindex $keepout 0] &&
      [$box yMin] - $halo < [lindex $keepout 3] && [$box yMax] + $halo > [lindex $keepout 1]} {
    utl::error FLW 13 "$name and its halo reach into the keep-out"
  }
}

# Cut the rows across the keep-out and its halo, which tapcell leaves whole around a blockage
set site_dbu [expr {round($site_width * $dbu)}]
set cut_left [expr {[lindex $keepout 0] - $halo}]
set cut_right [expr {[lindex $keepout 2] + $halo}]
foreach row [$block getRows] {
  set box [$row getBBox]
  if {[$box yMax] <= [lindex $keepout 1] || [$box yMin] >= [lindex $keepout 3]} continue
  if {[$box xMax] <= $cut_left || [$box xMin] >= $cut_right} continue
  set name [$row getName]
  set site [$row getSite]
  set orient [$row getOrient]
  set west_sites [expr {($cut_left - [$box xMin]) / $site_dbu}]
  set east_start [expr {[$box xMin] + (($cut_right - [$box xMin] + $site_dbu - 1) / $site_dbu) * $site_dbu}]
  set east_sites [expr {([$box xMax] - $east_start) / $site_dbu}]
  odb::dbRow_destroy $row
  if {$west_sites > 0} {
    odb::dbRow_create $block ${name}_west $site [$box xMin] [$box yMin] $orient HORIZONTAL $west_sites $site_dbu
  }
  if {$east_sites > 0} {
    odb::dbRow_create $block ${name}_east $site $east_start [$box yMin] $orient HORIZONTAL $east_sites $site_dbu
  }
}

# Cut the rows around the macros, then place end caps and well taps
set tap_cell TAPCELL_ASAP7_75t_L
tapcell -distance 25 -tapcell_master $tap_cell -endcap_master $tap_cell \
  -halo_width_x $macro_halo -halo_width_y $macro_halo

foreach name [lsort [array names macro]] {
  set inst $macro($name)
  set box [$inst getBBox]
  puts [format "macros: %-12s %-16s %8.3f %8.3f %s" $name [[$inst getMaster] getName] \
    [expr {double([$box xMin]) / $dbu - $core_x0}] [expr {double([$box yMin]) / $dbu - $core_y0}] [$inst getOrient]]
}
save_checkpoint 2_2_macros
