# Floorplan
source flow/open.tcl

# Read the netlist
read_verilog $out_dir/1_synth.v
link_design $top_name
read_constraints constraints/func.sdc
source flow/rc.tcl

# Drop the buffers that logic mapping added, since repair buffers again once cells are placed
remove_buffers

# Sum the scan netlist's area, each plain flop counted as its scan twin
set db [ord::get_db]
set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]
set cell_area 0.0
set macro_area 0.0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[regexp {^DFFHQN(x\d)_(ASAP7_75t_\w+)$} [$master getName] -> drive suffix]} {
    set master [$db findMaster SDFH${drive}_$suffix]
  }
  set area [expr {double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
  if {[$master isBlock]} {
    set macro_area [expr {$macro_area + $area}]
  } else {
    set cell_area [expr {$cell_area + $area}]
  }
}
lassign $keepout_box keepout_x0 keepout_y0 keepout_x1 keepout_y1
set keepout_area [expr {($keepout_x1 - $keepout_x0) * ($keepout_y1 - $keepout_y0)}]
set core_area [expr {($cell_area + $macro_area) / $target_utilization + $keepout_area}]
puts [format "floorplan: cells %.1f um2, macros %.1f um2, keep-out %.1f um2, core %.1f um2" \
  $cell_area $macro_area $keepout_area $core_area]

# Take the outline frozen at RTL freeze, and stop if the netlist no longer fits it at the starting utilization
lassign $frozen_die die_width die_height
set core_width [expr {$die_width - 2.0 * $core_margin}]
set core_height [expr {$die_height - 2.0 * $core_margin}]
if {$core_width * $core_height < $core_area - 0.005 * ($core_area - $keepout_area)} {
  utl::error FLW 60 [format "the netlist needs a core of %.1f um2, more than the frozen outline's %.1f um2" \
    $core_area [expr {$core_width * $core_height}]]
}

# Make the die, core rows and routing tracks
initialize_floorplan -site $site_name \
  -die_area [list 0 0 $die_width $die_height] \
  -core_area [list $core_margin $core_margin \
    [expr {$core_margin + $core_width}] [expr {$core_margin + $core_height}]]
source $platform_dir/openRoad/make_tracks.tcl

# Report the outline
set utilization [expr {($cell_area + $macro_area) / ($core_width * $core_height - $keepout_area)}]
puts [format "floorplan: core %.3f x %.3f um, die %.3f x %.3f um (%.4f:1), utilization %.2f%%" \
  $core_width $core_height $die_width $die_height [expr {$die_width / $die_height}] [expr {100.0 * $utilization}]]
save_checkpoint 2_1_floorplan
