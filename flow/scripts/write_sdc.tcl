# Plain SDC of one sign-off mode for chip integration, from the routed level
source [file join [file dirname [info script]] setup.tcl]

set mode $::env(SIGNOFF_MODE)

read_db $build/6_final.odb
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $build/6_final.spef
}

# Port budgets name the register nearest the mean clock arrival as their
# reference pin, so the tree and its parasitics must be in place first.
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
prepare_design
set_propagated_clock [all_clocks]

# write_sdc drops the source's comments, which hold the reason of every
# exception, so the file names its source.
set sdc $build/${level}_$mode.sdc
write_sdc -no_timestamp -digits 3 $sdc.partial
set channel [open $sdc.partial]
set body [read $channel]
close $channel
set channel [open $sdc w]
puts $channel "# $level, mode $mode: written by flow/scripts/write_sdc.tcl from constraints/$level.sdc,"
puts $channel "# where each exception has its reason. Times in ps, capacitances in fF."
puts -nonewline $channel $body
close $channel
file delete $sdc.partial
