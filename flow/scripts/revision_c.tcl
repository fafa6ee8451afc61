# Revision C on revision B's routed top: CTRL bit 12 (freeze_flagged) and the
# class unit's held write-back. Revision B's top is the base top on revision
# B's partition views, so its database is the base's, and this session reads
# revision B's partition views (BUILD_ROOT/vca_stripe). The edits are in
# revision_c_edits.tcl.
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]
source [file join [file dirname [info script]] revision_c_edits.tcl]

set start $::env(START_BUILD)/$level
read_db $start/5_3_eco.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
prepare_design

# Setup at SS of the worst path into pins or through nets, or "none"
proc worst_path {options} {
  set path [lindex [find_timing_paths {*}$options -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return "no timed path"
  }
  return [format "%+.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc worst_hold {options} {
  set path [lindex [find_timing_paths {*}$options -path_delay min -corner fast -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    return "no timed path"
  }
  return [format "%+.1f ps at %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

# Timing before, on the start's extracted parasitics. They are read from its
# final SPEF, because extracting here would encode every wire anew and the
# reroute below would then find violations everywhere.
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $start/6_final.spef
}
set before {}
foreach mode {shift func} {
  read_mode $mode
  lappend before [timing_summary $mode]
}
set sram_pins [get_pins {u_class_unit/u_means/u_macro/ce_in u_class_unit/u_means/u_macro/we_in}]
lappend before "class SRAM ce_in and we_in, setup: [worst_path [list -to $sram_pins]]"

# Edits, with the new flops in the scan chains
set places {}
foreach inst [$block getInsts] {
  dict set places $inst [$inst getLocation]
}
set added [revision_c_edits 1]
set changed {}
foreach item $added {
  lappend changed [lindex $item 0]
}

# Legalize the new cells alone
legalize_changed $block $changed

set moved {}
dict for {inst place} $places {
  if {[$inst getLocation] ne $place} {
    lappend moved [plain_name $inst]
  }
}
set placed {}
foreach item $added {
  set inst [lindex $item 0]
  lassign [$inst getLocation] x y
  lappend placed [format "%s %s at (%.3f, %.3f): %s" [plain_name $inst] [[$inst getMaster] getName] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [lindex $item 1]]
}

# Route every net of the new cells: their own nets, the nets they now share
# (clock leaves, scan enable, the address and flag bits) and the nets whose
# pins moved to them (the next scan input, access_rdata[12], the SRAM enables)
set nets [nets_of_insts $changed]
set routing [reroute_nets $nets $build/5_3_eco_drc.rpt $build/5_3_eco_route.log $build/5_3_eco_access.txt]
set failures {}
if {[llength $moved]} {
  lappend failures "[llength $moved] base cells moved"
}
lappend failures {*}[routing_failures $routing]

proc write_report {after} {
  set routing $::routing
  set channel [open $::build/5_3_eco.rpt w]
  puts $channel "revision C on $::start/5_3_eco.odb"
  puts $channel "cells added [llength $::added], removed 0, resized 0, base cells moved [llength $::moved]"
  put_routing_summary $channel $routing
  puts $channel "\nTiming of the start on its extracted parasitics (6_final.spef)"
  puts $channel [join $::before \n]
  if {[llength $after]} {
    puts $channel "\nTiming of revision C on extracted parasitics (5_3_eco_after.spef)"
    puts $channel [join $after \n]
  }
  puts $channel "\nCells added"
  puts $channel [join $::placed \n]
  foreach name $::moved {
    puts $channel "moved: $name"
  }
  put_rerouted_nets $channel $::nets $routing
  put_changed_and_failures $channel $routing $::failures
  close $channel
}
if {[llength $failures]} {
  write_report {}
  error "revision C: [join $failures {, }]"
}
write_db $build/5_3_eco.odb

# Timing after
set after [timing_after $build/5_3_eco_after.spef]
# The new registers' pins, found by their nets, whose names are plain
set d_pins {}
set q_pins {}
foreach item $added {
  set inst [lindex $item 0]
  if {[[$inst getMaster] isSequential]} {
    lappend d_pins {*}[get_pins -of_objects [get_nets [[[$inst findITerm D] getNet] getName]] -filter "direction == input"]
    lappend q_pins {*}[get_pins -of_objects [get_nets [[[$inst findITerm QN] getNet] getName]] -filter "direction == output"]
  }
}
if {[llength $d_pins] != 3 || [llength $q_pins] != 3} {
  error "revision C: [llength $d_pins] D and [llength $q_pins] QN pins of new registers, expected 3 each"
}
lappend after "class SRAM ce_in and we_in, setup: [worst_path [list -to $sram_pins]]"
lappend after "into the new registers, setup: [worst_path [list -to $d_pins]]"
lappend after "into the new registers, hold: [worst_hold [list -to $d_pins]]"
lappend after "from the new registers, setup: [worst_path [list -through $q_pins]]"
lappend after "from the new registers, hold: [worst_hold [list -through $q_pins]]"
write_report $after
