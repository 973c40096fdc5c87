# Flow settings with a wrong utilization and top routing layer
source flow/settings.tcl
set target_utilization 0.60
set max_routing_layer M8
