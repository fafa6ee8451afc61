# ECO on the routed database: the chosen edits, legalized and routed on their own nets
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_db $build/5_2_route.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
prepare_design

# Edits
set changed {}
set resized {}
proc eco_resize {inst_name original cell reason} {
  set inst [get_cells $inst_name]
  set current [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
  if {$current ne $original} {
    error "ECO: $inst_name is $current, the edit list expects $original"
  }
  replace_cell $inst [lindex [get_lib_cells */$cell] 0]
  lappend ::changed [sta::sta_to_db_inst $inst]
  lappend ::resized "$inst_name $original -> $cell ($reason)"
}

set delays {}
proc eco_delay {pin_name cell reason} {
  set pin [get_pins $pin_name]
  lassign [[sta::sta_to_db_pin $pin] getAvgXY] found x y
  set count [llength $::delays]
  insert_buffer -buffer_cell $cell -load_pins $pin -buffer_name eco_hold_$count -net_name eco_hold_net_$count \
    -location [list [expr {$x / $::dbu}] [expr {$y / $::dbu}]]
  set driver [get_pins -of_objects [get_nets -of_objects $pin] -filter "direction == output"]
  set inst [sta::sta_to_db_inst [get_cells -of_objects $driver]]
  lappend ::changed $inst
  lappend ::delays "[$inst getName] $cell ahead of $pin_name ($reason)"
}

unset_dont_use [get_lib_cells {*/HB1xp67_ASAP7_75t_L */HB2xp67_ASAP7_75t_L */HB3xp67_ASAP7_75t_L}]
source $build/5_3_eco_edits.tcl

if {![llength $changed]} {
  # file copy keeps the source's date, which make would take for stale
  file copy -force $build/5_2_route.odb $build/5_3_eco.odb
  file mtime $build/5_3_eco.odb [clock seconds]
  set channel [open $build/5_3_eco.rpt w]
  puts $channel "Nothing misses, so 5_3_eco.odb is a copy of 5_2_route.odb.\n"
  puts $channel "Timing of 5_2_route.odb on extracted parasitics"
  puts $channel [join $eco_before \n]
  close $channel
  exit
}

# Legalize the new and resized cells alone
legalize_changed $block $changed

# Route their nets again
set nets [nets_of_insts $changed]
set routing [reroute_nets $nets $build/5_3_eco_drc.rpt $build/5_3_eco_route.log $build/5_3_eco_access.txt]
set failures {}
lappend failures {*}[routing_failures $routing]

proc write_report {after} {
  set routing $::routing
  set channel [open $::build/5_3_eco.rpt w]
  puts $channel "cells added [llength $::delays], cells resized [llength $::resized]"
  put_routing_summary $channel $routing
  puts $channel "\nTiming of 5_2_route.odb on extracted parasitics"
  puts $channel [join $::eco_before \n]
  if {[llength $after]} {
    puts $channel "\nTiming of 5_3_eco.odb on extracted parasitics"
    puts $channel [join $after \n]
  }
  puts $channel "\nEdits"
  puts $channel [join [concat $::resized $::delays] \n]
  put_changed_and_failures $channel $routing $::failures
  close $channel
}
if {[llength $failures]} {
  write_report {}
  error "ECO: [join $failures {, }]"
}
write_db $build/5_3_eco.odb

# Timing after
set after [timing_after $build/5_3_eco_after.spef]
write_report $after
