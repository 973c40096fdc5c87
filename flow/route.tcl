# Routing
source flow/settings.tcl
set analysis_corners [list $slow_corner $fast_corner]
set clock_tree_built 1
source flow/open.tcl
open_checkpoint 4_cts

set block [ord::get_db_block]
set_dont_use $dont_use_cells

# Route globally on the signal layers
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set_global_routing_layer_adjustment $min_routing_layer-$max_routing_layer 0.25
global_route -congestion_iterations 30 -verbose
estimate_parasitics -global_routing

# Repair what the routed wires show, hold with the scan controls free as after the tree
global_route -start_incremental
repair_design
unset_case_analysis [get_ports scan_en]
unset_case_analysis [get_ports test_mode]
set delay_cells [get_lib_cells HB*_ASAP7_75t_L]
unset_dont_use $delay_cells
repair_timing -hold -hold_margin 5 -max_buffer_percent 40
set_dont_use $delay_cells
set_case_analysis 0 [get_ports scan_en]
set_case_analysis 0 [get_ports test_mode]
repair_timing -setup -repair_tns 20

# Legalize with room to move, since repair drops some wire buffers over macros, far from any row
detailed_placement -max_displacement {1000 300}
check_placement -verbose
global_route -end_incremental

# Fill the rows before detailed routing, since fill added later can break spacing to the wires
set fillers {}
foreach vt $vt_tags {
  lappend fillers DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
    FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# Route in detail on the layers set for global routing
detailed_route -output_drc $out_dir/reports/route_drc.rpt -verbose 1

# Check the grid with the extraction rules' resistance on M8 and M9, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report and save
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 5_route
write_def $out_dir/5_route.def
