# Global route of the placed top, for its overflow and a map of congestion.

read_db $::env(DB)
set_global_routing_layer_adjustment M2-M7 0.25
set_routing_layers -signal M2-M7 -clock M2-M7
global_route -allow_congestion -congestion_report_file $::env(CONGESTION_REPORT)
