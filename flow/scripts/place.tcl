# Placement of either level: scan flops, global placement, chains, repair,
# detailed placement. The chains are checkpointed in 3_1_global.odb.
source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_2_pdn.odb
set block [ord::get_db_block]
set db [ord::get_db]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]

# Scan flops. An SDFH has more pins than the DFFHQN it replaces, so odb can't
# swap the master in place: each flop is rebuilt under its own name with its
# nets, and SE joins scan_en. SI stays open until the chains are stitched.
set scan_enable [[$block findBTerm scan_en] getNet]
set swapped 0
foreach inst [$block getInsts] {
  set master_name [[$inst getMaster] getName]
  if {![regexp {^DFFHQNx([0-9])_ASAP7_75t_(\w+)$} $master_name -> drive vt]} {
    continue
  }
  set name [$inst getName]
  set nets {}
  foreach pin {CLK D QN} {
    lappend nets $pin [[$inst findITerm $pin] getNet]
  }
  odb::dbInst_destroy $inst
  set scan_flop [odb::dbInst_create $block [$db findMaster SDFHx${drive}_ASAP7_75t_$vt] $name]
  foreach {pin net} $nets {
    [$scan_flop findITerm $pin] connect $net
  }
  [$scan_flop findITerm SE] connect $scan_enable
  incr swapped
}
puts "Scan: $swapped flops swapped to SDFH"
global_connect

read_sdc constraints/$level.sdc
prepare_design

# Constant drivers, one beside each load
set tie_low [get_lib_pins */TIELOx1_ASAP7_75t_L/L]
set tie_high [get_lib_pins */TIEHIx1_ASAP7_75t_L/H]
repair_tie_fanout -separation 0 [lindex $tie_low 0]
repair_tie_fanout -separation 0 [lindex $tie_high 0]

# Global placement
set_placement_padding -global -left 1 -right 1
global_placement -density 0.60 -timing_driven -routability_driven

# The density cap guides global placement only; the detailed placer would take
# it for a hard blockage. A hard blockage has a density of 0, and stays.
foreach blockage [$block getBlockages] {
  if {[$blockage getMaxDensity] > 0 && [$blockage getMaxDensity] < 100} {
    odb::dbBlockage_destroy $blockage
  }
}

# Scan chains, stitched by location, one clock domain each (chain_domains)

# The clock port behind a clock pin, through clock gates, buffers and inverters
proc clock_domain {iterm} {
  while 1 {
    lassign [driver_of [$iterm getNet]] kind driver
    if {$kind eq "port"} {
      return $driver
    }
    if {$kind ne "pin"} {
      return {}
    }
    set inst [$driver getInst]
    set master_name [[$inst getMaster] getName]
    if {[string match ICG* $master_name]} {
      set iterm [$inst findITerm CLK]
    } elseif {[regexp {^(BUF|INV|CKINV|HB)} $master_name]} {
      set iterm [$inst findITerm A]
    } else {
      return {}
    }
  }
}

foreach inst [$block getInsts] {
  if {[string match SDFH* [[$inst getMaster] getName]]} {
    set box [$inst getBBox]
    set x [expr {([$box xMin] + [$box xMax]) / 2.0 / $dbu}]
    set y [expr {([$box yMin] + [$box yMax]) / 2.0 / $dbu}]
    set domain [clock_domain [$inst findITerm CLK]]
    dict set flop_info $inst [list $x $y $domain]
    dict lappend domain_flops $domain $inst
  }
}

# A synchronizer's first stage takes its D from another domain or from an
# asynchronous port, and must not end a chain.
proc is_first_stage {inst} {
  lassign [driver_of [[$inst findITerm D] getNet]] kind driver
  if {$kind eq "port"} {
    return [expr {$driver in $::asynchronous_ports($::level)}]
  }
  if {$kind eq "pin"} {
    set source [$driver getInst]
    if {[dict exists $::flop_info $source]} {
      return [expr {[lindex [dict get $::flop_info $source] 2] ne [lindex [dict get $::flop_info $inst] 2]}]
    }
  }
  return 0
}

# Split along the longer side into equal groups, then run each group in lanes
# across that side, back and forth, so that an even lane count ends where the
# chain started
proc order_chains {flops count} {
  set xs {}
  set ys {}
  foreach inst $flops {
    lassign [dict get $::flop_info $inst] x y
    lappend xs $x
    lappend ys $y
  }
  set along_x [expr {[tcl::mathfunc::max {*}$xs] - [tcl::mathfunc::min {*}$xs] >= [tcl::mathfunc::max {*}$ys] - [tcl::mathfunc::min {*}$ys]}]
  set split_axis [expr {$along_x ? 0 : 1}]
  set run_axis [expr {1 - $split_axis}]
  set keyed {}
  foreach inst $flops {
    lappend keyed [list [lindex [dict get $::flop_info $inst] $split_axis] $inst]
  }
  set keyed [lsort -real -index 0 $keyed]
  set total [llength $keyed]
  set chains {}
  for {set index 0} {$index < $count} {incr index} {
    set first [expr {$index * $total / $count}]
    set last [expr {($index + 1) * $total / $count - 1}]
    set group [lrange $keyed $first $last]
    set low [lindex $group 0 0]
    set high [lindex $group end 0]
    set lanes [expr {max(2, 2 * round(($high - $low) / 16.0))}]
    set lane_width [expr {max(($high - $low) / $lanes, 0.001)}]
    set ordered {}
    foreach item $group {
      lassign $item position inst
      set lane [expr {min($lanes - 1, int(($position - $low) / $lane_width))}]
      set run [lindex [dict get $::flop_info $inst] $run_axis]
      lappend ordered [list $lane [expr {$lane % 2 ? -$run : $run}] $inst]
    }
    set ordered [lsort -real -index 1 $ordered]
    set ordered [lsort -integer -index 0 $ordered]
    set chain {}
    foreach item $ordered {
      lappend chain [lindex $item 2]
    }
    set tail [llength $chain]
    while {$tail > 1 && [is_first_stage [lindex $chain [expr {$tail - 1}]]]} {
      incr tail -1
    }
    if {$tail < [llength $chain]} {
      set chain [concat [lrange $chain 0 [expr {$tail - 2}]] [lrange $chain $tail end] [lindex $chain [expr {$tail - 1}]]]
    }
    lappend chains $chain
  }
  return $chains
}

set unassigned [dict keys $domain_flops]
foreach domain [lsort -unique [dict values $chain_domains($level)]] {
  set indices {}
  dict for {index chain_domain} $chain_domains($level) {
    if {$chain_domain eq $domain} {
      lappend indices $index
    }
  }
  if {![dict exists $domain_flops $domain]} {
    error "Scan: no flop on clock $domain"
  }
  set unassigned [lsearch -all -inline -not -exact $unassigned $domain]
  foreach index $indices chain [order_chains [dict get $domain_flops $domain] [llength $indices]] {
    set previous [[$block findBTerm scan_in\[$index\]] getNet]
    foreach inst $chain {
      [$inst findITerm SI] connect $previous
      set previous [[$inst findITerm QN] getNet]
      if {$previous eq "NULL"} {
        set previous [odb::dbNet_create $block [$inst getName]_scan]
        [$inst findITerm QN] connect $previous
      }
    }

    # The RTL ties scan_out low; its tie cell goes
    set output [$block findBTerm scan_out\[$index\]]
    set tie_net [$output getNet]
    $output disconnect
    $output connect $previous
    if {$tie_net ne "NULL" && [llength [$tie_net getITerms]] == 1 && [llength [$tie_net getBTerms]] == 0} {
      odb::dbInst_destroy [[lindex [$tie_net getITerms] 0] getInst]
      odb::dbNet_destroy $tie_net
    }
    puts "Scan: chain $index on $domain, [llength $chain] flops, last [[lindex $chain end] getName]"
  }
}
if {[llength $unassigned]} {
  error "Scan: flops on clocks without a chain: $unassigned"
}

write_db $build/3_1_global.odb

# The level's own placement step, if it has one (flow/LEVEL/hooks/place.tcl)
set place_hook flow/$level/hooks/place.tcl
if {[file exists $place_hook]} {
  source $place_hook
}

# Port buffers and electrical repair
estimate_parasitics -placement
buffer_ports -inputs -outputs
repair_design
detailed_placement

# Setup repair, with SLVT allowed from here
unset_dont_use [get_lib_cells */*_SL]
estimate_parasitics -placement
repair_timing -setup -setup_margin 0 -repair_tns 100
detailed_placement
optimize_mirroring
check_placement -verbose

# Repair's new cells join the supplies
global_connect

# Checks that stop the flow: unconstrained endpoints, illegal macros, cells
# without supply. Names that match nothing are caught in the log by make.
estimate_parasitics -placement
check_setup -verbose > $build/3_place_check_setup.rpt
set findings [string trim [read [set channel [open $build/3_place_check_setup.rpt]]]]
close $channel
if {$findings ne ""} {
  error "check_setup:\n$findings"
}

set core [$block getCoreArea]
set macros {}
foreach inst [$block getInsts] {
  if {![[$inst getMaster] isBlock]} {
    continue
  }
  set box [$inst getBBox]
  set inside [expr {[$box xMin] >= [$core xMin] && [$box yMin] >= [$core yMin]
                    && [$box xMax] <= [$core xMax] && [$box yMax] <= [$core yMax]}]
  if {![$inst isFixed] || !$inside} {
    error "Macro [$inst getName] is not fixed inside the core"
  }
  foreach other $macros {
    set other_box [$other getBBox]
    if {[$box xMin] < [$other_box xMax] && [$other_box xMin] < [$box xMax]
        && [$box yMin] < [$other_box yMax] && [$other_box yMin] < [$box yMax]} {
      error "Macros [$inst getName] and [$other getName] overlap"
    }
  }
  lappend macros $inst
}

foreach inst [$block getInsts] {
  foreach iterm [$inst getITerms] {
    set type [[$iterm getMTerm] getSigType]
    if {$type in {POWER GROUND} && [$iterm getNet] eq "NULL"} {
      error "Supply pin [$inst getName]/[[$iterm getMTerm] getName] is not connected"
    }
  }
}
foreach net {VDD VSS} {
  check_power_grid -net $net
}

# Reports
set report $build/3_place.rpt
set cells [get_cells *]
set slvt 0
foreach cell $cells {
  if {[string match *_SL [get_property $cell ref_name]]} {
    incr slvt
  }
}
set channel [open $report w]
puts $channel "cells [llength $cells]"
puts $channel [format "slvt %d (%.1f%%)" $slvt [expr {100.0 * $slvt / [llength $cells]}]]
close $channel
report_design_area >> $report
report_worst_slack -max -digits 1 >> $report
report_tns -max -digits 1 >> $report
report_worst_slack -min -digits 1 >> $report
report_check_types -max_slew -max_capacitance -max_fanout >> $report
report_checks -path_delay max -group_path_count 10 -format end >> $report
report_checks -path_delay max -fields {fanout cap slew} -digits 1 >> $report
report_checks -path_delay min -format end -group_path_count 5 >> $report

# Revision B puts an XOR into the accumulator's bank select, which must keep
# 100 ps of setup slack at every stage.
if {$level eq "vca_stripe"} {
  set bank_select [get_pins u_accumulator/u_merge/slot_bank*/D]
  report_checks -path_delay max -to $bank_select -format end -group_path_count 16 >> $report
  report_checks -path_delay max -to $bank_select -fields {fanout cap slew} -digits 1 >> $report
}
write_db $build/3_place.odb
write_def $build/3_place.def
