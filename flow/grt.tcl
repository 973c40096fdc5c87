# Global routing
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
set clock_tree_built 1
source flow/open.tcl
open_checkpoint 4_cts

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Widen the keep-out by a halo on M3 and M4
# Run r07's router left an M3 spacing violation against the keep-out's north edge, where a wire ended on the
# obstruction's boundary, so the wires keep a halo's distance. M1 and M2 keep the exact edge, since the cells
# beside the keep-out have their pins and pin access there.
set dbu [$block getDbUnitsPerMicron]
set core [$block getCoreArea]
set halo [expr {round(0.2 * $dbu)}]
lassign [lmap value $keepout_box { expr {round($value * $dbu)} }] keepout_x0 keepout_y0 keepout_x1 keepout_y1
foreach layer_name {M3 M4} {
  odb::dbObstruction_create $block [[ord::get_db_tech] findLayer $layer_name] \
    [expr {[$core xMin] + $keepout_x0 - $halo}] [expr {[$core yMin] + $keepout_y0 - $halo}] \
    [expr {[$core xMin] + $keepout_x1 + $halo}] [expr {[$core yMin] + $keepout_y1 + $halo}]
}

# Route globally on the signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25

# Leave more of the horizontal layers to the router across the centre band
# At 0.25 the east-west wires over x 110 to 135 um, where the west bank pairs' buses meet the pipeline, kept
# 274 overflowing edges, all but four of them horizontal, at 28% total usage.
foreach layer {M2 M4 M6} {
  set_global_routing_layer_adjustment $layer 0.15
}
# Let the detailed router take the last few overflowing edges, which it clears in the channel's free tracks
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out_dir/reports/congestion.rpt \
  -verbose
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min

# Repair what the routed wires show, then route again
# The incremental router stopped on run r08's repair with an edge usage of 65535 against a limit of 3,400
# (GRT-0229), so the repair works on the routes as they stand and the design is routed afresh after it.
repair_design

# Leave setup to the repair on the routed database
# On run r10 setup repair with the global routes' parasitics (from -188 ps, 2,141 endpoints) ran 53 minutes
# without finishing its first pass, while the same repair on extracted parasitics after routing takes minutes.

# Repair hold with the scan controls free, as after the tree
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]

# Legalize with room to move, since repair drops some wire buffers over macros, far from any row
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_route -congestion_iterations 10 -allow_congestion -congestion_report_file $out_dir/reports/congestion_repair.rpt
estimate_parasitics -global_routing

# Repair antennas on the global routes
if {[catch {repair_antennas -iterations 5 -ratio_margin 20} message]} {
  puts "grt: antenna repair stopped: $message"
}
check_placement -verbose

# Report and save
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 5_1_grt
