# Global routing trial on a placed level, for its overflow; writes no database
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
read_sdc constraints/$level.sdc
prepare_design
set_global_routing_layer_adjustment M2-$top_layer($level) 0.25
global_route -allow_congestion -congestion_report_file $build/3_congestion.rpt -verbose
