# Global routing of either level, with repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
prepare_design
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */*_SL]

# Lower layers are crowded by pins and rails; the partition used 15% and the
# top 7% of M2 and above in the placement trials.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer($level) 0.20
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

set_placement_padding -global -left 1 -right 1
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/5_1_pre_repair.rpt
report_worst_slack -min -digits 1 >> $build/5_1_pre_repair.rpt

repair_design
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

estimate_parasitics -global_routing
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 4
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
set report $build/5_1_grt.rpt
set channel [open $report w]
puts $channel "cells [llength [get_cells *]]"
close $channel
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout -violators >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
write_db $build/5_1_grt.odb
