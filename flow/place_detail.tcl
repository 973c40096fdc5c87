# Detailed placement
source flow/open.tcl
open_checkpoint 3_resize

set block [ord::get_db_block]
set dbu [$block getDbUnitsPerMicron]

# Legalize and improve
set_placement_padding -global -right $detail_padding
detailed_placement
optimize_mirroring
check_placement -verbose

# Stop on a cell that the grid does not reach
foreach net {VDD VSS} {
  check_power_grid -net $net
}
estimate_parasitics -placement

# Report the placed design
set report_dir $out_dir/reports
set cell_area 0.0
set cell_count 0
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {[$master isBlock] || [$master getType] ne "CORE"} continue
  incr cell_count
  set cell_area [expr {$cell_area + double([$master getWidth]) * [$master getHeight] / $dbu / $dbu}]
}
puts [format "place: %d standard cells, %.1f um2" $cell_count $cell_area]
report_design_area
report_worst_slack -max
report_tns
report_checks -path_delay max -group_path_count 20 -format full_clock_expanded \
  -fields {slew cap input_pins fanout} -digits 1 > $report_dir/place_setup.rpt
report_check_types -max_slew -max_capacitance -max_fanout -violators > $report_dir/place_electrical.rpt
save_checkpoint 3_place
