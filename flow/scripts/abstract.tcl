# Views of the placed partition for the top: LEF once, Liberty for one corner
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
set sdc_for_views 1
read_sdc constraints/$level.sdc
prepare_design
estimate_parasitics -placement

set corner $::env(VIEW_CORNER)
set view $build/${level}_$corner.lib
write_timing_model -library_name ${level}_$corner -cell_name $level $view

# Until the tree is built the view must count from an ideal clock. The model
# puts the clock gates' unbuffered loads (550 ps at SS) into the clock pin's
# tree path, and a top with an ideal clock subtracts that from every output
# arc, so the tree path is set to zero.
set channel [open $view]
set lines [split [read $channel] \n]
close $channel
set pending 0
set channel [open $view w]
foreach line $lines {
  if {[string match *_clock_tree_path* $line]} {
    set pending 2
  } elseif {$pending && [regsub {values\("[-0-9.]+"\)} $line {values("0.00000")} line]} {
    incr pending -1
  }
  puts $channel $line
}
close $channel
if {$corner eq "slow"} {
  write_abstract_lef -bloat_occupied_layers $build/$level.lef
}
