# Move a macro, put a tap in the keep-out and route a wire across it
foreach inst [$block getInsts] {
  if {[[$inst getMaster] isBlock]} {
    lassign [$inst getLocation] x y
    $inst setPlacementStatus PLACED
    $inst setLocation [expr {$x + 1080}] $y
    puts "check_frozen_macros: moved [$inst getName] by 1.08 um"
    break
  }
}

set core [$block getCoreArea]
set center_x [expr {[$core xMin] + round(167 * $dbu)}]
set center_y [expr {[$core yMin] + round(24 * $dbu)}]
foreach inst [$block getInsts] {
  if {[[$inst getMaster] getType] eq "CORE_WELLTAP"} {
    $inst setPlacementStatus PLACED
    $inst setLocation $center_x $center_y
    puts "check_frozen_macros: moved [$inst getName] into the keep-out"
    break
  }
}

set net [odb::dbNet_create $block keepout_probe]
set wire [odb::dbWire_create $net]
set encoder [odb::dbWireEncoder]
$encoder begin $wire
$encoder newPath [[ord::get_db_tech] findLayer M3] ROUTED
$encoder addPoint $center_x [expr {$center_y - round(20 * $dbu)}]
$encoder addPoint $center_x [expr {$center_y + round(20 * $dbu)}]
$encoder end
puts "check_frozen_macros: routed keepout_probe on M3 across the keep-out"
