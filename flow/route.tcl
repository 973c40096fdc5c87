# Detailed routing
source flow/settings.tcl
set clock_tree_built 1
source flow/open.tcl
open_checkpoint 5_1_grt

set block [ord::get_db_block]

# Fill the rows before detailed routing, since fill added later can break spacing to the wires
set fillers {}
foreach vt $vt_tags {
  lappend fillers DECAPx10_ASAP7_75t_$vt DECAPx4_ASAP7_75t_$vt DECAPx2_ASAP7_75t_$vt DECAPx1_ASAP7_75t_$vt \
    FILLER_ASAP7_75t_$vt FILLERxp5_ASAP7_75t_$vt
}
filler_placement $fillers
global_connect

# Route in detail on the layers set for global routing
set_routing_layers -signal $min_routing_layer-$max_routing_layer -clock $min_clock_layer-$max_routing_layer
set route_args [list -output_drc $out_dir/reports/route_drc.rpt -verbose 1]
detailed_route {*}$route_args

# Repair antennas that the detailed wires still break, and route again
set rounds 0
while {[check_antennas] && $rounds < 3} {
  repair_antennas
  detailed_route {*}$route_args
  incr rounds
}
check_antennas -report_file $out_dir/reports/antenna.rpt

# Check the grid with the extraction rules' resistance on M8 and M9, which the platform leaves at zero
set_layer_rc -layer M8 -resistance 8.4e-3
set_layer_rc -layer M9 -resistance 8.9e-3
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Report and save
estimate_parasitics -global_routing
report_worst_slack -max
report_worst_slack -min
report_tns
save_checkpoint 5_route
write_def $out_dir/5_route.def
write_verilog $out_dir/5_route.v
