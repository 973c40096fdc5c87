# Abstract view
source flow/settings.tcl
set_thread_count $threads
set database $::env(ODB)
set lef $::env(LEF)

# Read the routed design
if {![file exists $database]} {
  puts "views: FAIL abstract, $database is missing"
  exit 1
}
puts "views: reading $database"
read_db $database
set block [ord::get_db_block]
set tech [ord::get_db_tech]
set die [$block getDieArea]

# Find the keep-out by its placement blockage
set blockages [$block getBlockages]
if {[llength $blockages] != 1} {
  puts "views: FAIL abstract, [llength $blockages] placement blockages where the keep-out is the only one"
  exit 1
}
set keepout [[lindex $blockages 0] getBBox]
set keepout_box [list [$keepout xMin] [$keepout yMin] [$keepout xMax] [$keepout yMax]]
puts "views: keep-out at $keepout_box (dbu) on [join $keepout_layers {, }]"

# Drop the routing blockages over the keep-out
# They keep the block's own router out of the monitor site. In the abstract they would tell the top's router
# that the site is taken, where the top places the monitor and wires it on the same layers.
# The global-route stage's halo on M3 and M4, 0.2 um wider than the keep-out, covers it too and goes as well; the
# covers below reach the keep-out's edge.
lassign $keepout_box kx0 ky0 kx1 ky1
foreach obstruction [$block getObstructions] {
  set box [$obstruction getBBox]
  if {[$box xMin] <= $kx0 && [$box yMin] <= $ky0 && [$box xMax] >= $kx1 && [$box yMax] >= $ky1} {
    odb::dbObstruction_destroy $obstruction
  }
}

# Cover a layer over the whole die except one box
proc cover_except {layer_names box} {
  lassign $box x0 y0 x1 y1
  set die [$::block getDieArea]
  foreach name $layer_names {
    set layer [$::tech findLayer $name]
    foreach cover [list [list [$die xMin] [$die yMin] $x0 [$die yMax]] [list $x1 [$die yMin] [$die xMax] [$die yMax]] \
        [list $x0 [$die yMin] $x1 $y0] [list $x0 $y1 $x1 [$die yMax]]] {
      lassign $cover cx0 cy0 cx1 cy1
      if {$cx1 > $cx0 && $cy1 > $cy0} {
        odb::dbObstruction_create $::block $layer {*}$cover
      }
    }
  }
}

# Cover the layers below M5 around the keep-out
# The top places the monitor and its wiring in the keep-out and has no business among the block's cells below M5.
lassign $keepout_box x0 y0 x1 y1
cover_except $keepout_layers $keepout_box
puts "views: covered [join $keepout_layers {, }] around the keep-out"

# Find the signal layers above the keep-out's
set lowest_level [expr {[[$tech findLayer [lindex $keepout_layers end]] getRoutingLevel] + 1}]
set highest_level [[$tech findLayer $max_routing_layer] getRoutingLevel]
set upper_layers {}
for {set level $lowest_level} {$level <= $highest_level} {incr level} {
  lappend upper_layers [[$tech findRoutingLayer $level] getName]
}

# Find the straight corridor from the nearest die edge to the keep-out
set gaps [list west [expr {$x0 - [$die xMin]}] east [expr {[$die xMax] - $x1}] \
  south [expr {$y0 - [$die yMin]}] north [expr {[$die yMax] - $y1}]]
set edge [lindex [lsort -stride 2 -index 1 -integer $gaps] 0]
switch $edge {
  west { set opening [list [$die xMin] $y0 $x1 $y1] }
  east { set opening [list $x0 $y0 [$die xMax] $y1] }
  south { set opening [list $x0 [$die yMin] $x1 $y1] }
  north { set opening [list $x0 $y0 $x1 [$die yMax]] }
}

# Cover the signal layers above the keep-out except the corridor and the keep-out
# Top-level wires beside the long bank buses would take the few picoseconds that those paths close with, so the top
# may cross the block on these layers only where it reaches the monitor. The block's own shapes in the corridor and
# the keep-out stay in the abstract as they are.
cover_except $upper_layers $opening
puts "views: covered [join $upper_layers {, }] except a corridor from the $edge edge to the keep-out at $opening (dbu)"

# Write the abstract with the shapes unbloated, so that none reaches into the keep-out
file mkdir [file dirname $lef]
write_abstract_lef -bloat_factor 0 $lef
puts "views: wrote $lef"

# Read the abstract back
read_lef $lef
set master ""
foreach library [[ord::get_db] getLibs] {
  set found [$library findMaster $top_name]
  if {$found ne "NULL"} {
    set master $found
  }
}
set failed 0
if {$master eq ""} {
  puts "views: FAIL abstract, $lef holds no macro $top_name"
  file delete $lef
  exit 1
}

# Check the pins against the ports
set ports [lsort [lmap bterm [$block getBTerms] { $bterm getName }]]
set pins [lsort [lmap mterm [$master getMTerms] { $mterm getName }]]
if {$ports eq $pins} {
  puts "views: pass abstract pins ([llength $pins] pins for [llength $ports] ports)"
} else {
  puts "views: FAIL abstract pins ([llength $pins] pins for [llength $ports] ports)"
  incr failed
}

# Check that no obstruction reaches into the keep-out below M5
set dbu [$block getDbUnitsPerMicron]
set inside 0
foreach box [$master getObstructions] {
  if {[[$box getTechLayer] getName] ni $keepout_layers} continue
  set left [expr {[$box xMin] + [$die xMin]}]
  set bottom [expr {[$box yMin] + [$die yMin]}]
  set right [expr {[$box xMax] + [$die xMin]}]
  set top [expr {[$box yMax] + [$die yMin]}]
  if {$left < $x1 && $right > $x0 && $bottom < $y1 && $top > $y0} {
    incr inside
    if {$inside <= 5} {
      puts [format "views: obstruction on %s at %.3f %.3f %.3f %.3f um" [[$box getTechLayer] getName] \
        [expr {double($left) / $dbu}] [expr {double($bottom) / $dbu}] [expr {double($right) / $dbu}] \
        [expr {double($top) / $dbu}]]
    }
  }
}
if {$inside == 0} {
  puts "views: pass abstract keep-out (no obstruction on [join $keepout_layers {, }] inside it)"
} else {
  puts "views: FAIL abstract keep-out ($inside obstructions on [join $keepout_layers {, }] inside it)"
  incr failed
}

# Check that the cover closes the upper layers outside the corridor and leaves the corridor open
lassign $opening ox0 oy0 ox1 oy1
set opening_set [odb::newSetFromRect $ox0 $oy0 $ox1 $oy1]
set opening_area [expr {double($ox1 - $ox0) * ($oy1 - $oy0)}]
set outside_set [odb::subtractSet [odb::newSetFromRect [$die xMin] [$die yMin] [$die xMax] [$die yMax]] $opening_set]
foreach name $upper_layers {
  set covered [odb::new_Polygon90Sets]
  set in_opening [odb::new_Polygon90Sets]
  foreach box [$master getObstructions] {
    if {[[$box getTechLayer] getName] ne $name} continue
    set shape [odb::newSetFromRect [expr {[$box xMin] + [$die xMin]}] [expr {[$box yMin] + [$die yMin]}] \
      [expr {[$box xMax] + [$die xMin]}] [expr {[$box yMax] + [$die yMin]}]]
    odb::Polygon90Sets_push $covered $shape
    if {[$box xMax] + [$die xMin] > $ox0 && [$box xMin] + [$die xMin] < $ox1 &&
        [$box yMax] + [$die yMin] > $oy0 && [$box yMin] + [$die yMin] < $oy1} {
      odb::Polygon90Sets_push $in_opening [odb::andSet $shape $opening_set]
    }
  }
  set open_outside [odb::getRectangles [odb::subtractSet $outside_set [odb::orSets $covered]]]
  set taken 0.0
  foreach rect [odb::getRectangles [odb::orSets $in_opening]] {
    set taken [expr {$taken + [odb::Rect_area $rect]}]
  }
  set share [expr {100.0 * $taken / $opening_area}]
  if {[llength $open_outside] > 0} {
    puts "views: FAIL abstract cover ([llength $open_outside] gaps on $name outside the corridor)"
    incr failed
  } elseif {$share >= 100.0} {
    puts "views: FAIL abstract corridor ($name is covered over the whole corridor)"
    incr failed
  } else {
    puts [format "views: pass abstract cover on %s (closed outside the corridor, %.1f%% of the corridor in own shapes)" \
      $name $share]
  }
}

# Check the outline
set size [list [$master getWidth] [$master getHeight]]
if {$size eq [list [$die dx] [$die dy]]} {
  puts "views: pass abstract size ([expr {double([$die dx]) / $dbu}] x [expr {double([$die dy]) / $dbu}] um)"
} else {
  puts "views: FAIL abstract size ($size against the die's [$die dx] [$die dy])"
  incr failed
}

if {$failed} {
  file delete $lef
  exit 1
}
