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

# Cover the layers below M5 around the keep-out
# The top reaches the monitor in the keep-out from M5 upward, through the free tracks that the block's own shapes
# leave there, and has no business among the block's cells below M5.
lassign $keepout_box x0 y0 x1 y1
foreach name $keepout_layers {
  set layer [$tech findLayer $name]
  odb::dbObstruction_create $block $layer [$die xMin] [$die yMin] $x0 [$die yMax]
  odb::dbObstruction_create $block $layer $x1 [$die yMin] [$die xMax] [$die yMax]
  odb::dbObstruction_create $block $layer $x0 [$die yMin] $x1 $y0
  odb::dbObstruction_create $block $layer $x0 $y1 $x1 [$die yMax]
}
puts "views: covered [join $keepout_layers {, }] around the keep-out"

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
