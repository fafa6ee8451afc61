# Views of the placed partition for the top: LEF once, Liberty for one corner
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
set sdc_for_views 1
read_sdc constraints/$level.sdc
prepare_design
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
write_timing_model -library_name ${level}_$corner -cell_name $level $build/${level}_$corner.lib
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
