# Timing repair on the built tree
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_1_tree.odb
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
prepare_design
set_propagated_clock [all_clocks]
estimate_parasitics -placement
set_placement_padding -global -left 1 -right 1

unset_dont_use [get_lib_cells */*_SL]
repair_timing -setup -setup_margin 5 -repair_tns 100
repair_timing -hold -hold_margin 12 -allow_setup_violations
detailed_placement
optimize_mirroring
check_placement -verbose
global_connect

estimate_parasitics -placement
set report $build/4_cts.rpt
set channel [open $report w]
puts $channel "cells [llength [get_cells *]]"
close $channel
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_tns -min -digits 1 >> $report
report_clock_skew >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 10 >> $report
report_checks -path_delay min -fields {fanout cap slew} -digits 1 >> $report

write_db $build/4_cts.odb
