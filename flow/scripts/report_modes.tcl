# Timing of a placed level in each sign-off mode: func and shift, with
# scan_en held as sign-off holds it
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
set mode $::env(SIGNOFF_MODE)
read_sdc constraints/$level.sdc
prepare_design
estimate_parasitics -placement

set report $build/3_place_$mode.rpt
report_worst_slack -max -digits 1 > $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
