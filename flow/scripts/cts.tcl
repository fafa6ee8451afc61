# Clock tree of either level, then timing repair on the built tree.
#
# The SRAMs' clock pins leave the nets before the tree is built, so that the
# tree builder does not give them a macro tree of their own that runs early,
# and are hung on the nearest leaf of the register tree afterwards. Clock
# wires are estimated on M5, which the router gives them. With the tree built
# the SDC is read again, so that the port budgets count from the registers'
# mean arrival.
source [file join [file dirname [info script]] setup.tcl]

read_db $build/3_place.odb
set block [ord::get_db_block]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
read_sdc constraints/$level.sdc
prepare_design

set macro_clock_pins {}
foreach inst [$block getInsts] {
  set master [$inst getMaster]
  if {![$master isBlock] || [$master getName] eq "vca_stripe"} {
    continue
  }
  foreach iterm [$inst getITerms] {
    if {[[$iterm getMTerm] getName] in {clk wclk rclk}} {
      set net [$iterm getNet]
      if {$net eq "NULL"} {
        error "SRAM clock pin [$inst getName]/[[$iterm getMTerm] getName] has no net"
      }
      lappend macro_clock_pins [list $iterm [$net getName]]
      $iterm disconnect
    }
  }
}
puts "CTS: [llength $macro_clock_pins] SRAM clock pins taken off the tree"

set_wire_rc -clock -layer M5
repair_clock_inverters
clock_tree_synthesis -sink_clustering_enable -repair_clock_nets \
  -root_buf BUFx12_ASAP7_75t_L \
  -buf_list {BUFx4_ASAP7_75t_L BUFx8_ASAP7_75t_L BUFx12_ASAP7_75t_L}

# Each SRAM clock pin joins the net of the nearest leaf buffer (one that drives
# registers) whose chain of tree buffers leads back to the pin's old net, so
# that no SRAM lands behind a clock gate that it was not behind before.
proc pin_center {iterm} {
  set box [$iterm getBBox]
  return [list [expr {([$box xMin] + [$box xMax]) / 2}] [expr {([$box yMin] + [$box yMax]) / 2}]]
}
proc tree_root {net} {
  while 1 {
    set driver {}
    foreach iterm [$net getITerms] {
      if {[$iterm getIoType] eq "OUTPUT"} {
        set driver [$iterm getInst]
      }
    }
    if {$driver eq "" || ![string match BUF* [[$driver getMaster] getName]]} {
      return [$net getName]
    }
    set net [[$driver findITerm A] getNet]
  }
}
set leaf_buffers {}
foreach inst [$block getInsts] {
  set name [[$inst getMaster] getName]
  if {![string match BUF* $name] || ![string match clkbuf* [$inst getName]]} {
    continue
  }
  set net [[$inst findITerm Y] getNet]
  set drives_register 0
  foreach load [$net getITerms] {
    if {[string match SDFH* [[[$load getInst] getMaster] getName]]} {
      set drives_register 1
      break
    }
  }
  if {$drives_register} {
    lappend leaf_buffers [list $inst $net [tree_root $net]]
  }
}
if {![llength $leaf_buffers]} {
  error "CTS: no leaf buffer found for the SRAM clock pins"
}
foreach item $macro_clock_pins {
  lassign $item iterm old_name
  lassign [pin_center $iterm] px py
  set best {}
  set best_distance inf
  foreach leaf $leaf_buffers {
    lassign $leaf inst net root
    if {$root ne $old_name} {
      continue
    }
    lassign [$inst getLocation] bx by
    set distance [expr {abs($bx - $px) + abs($by - $py)}]
    if {$distance < $best_distance} {
      set best_distance $distance
      set best $net
    }
  }
  if {$best eq ""} {
    error "CTS: no leaf buffer under $old_name for [[$iterm getInst] getName]"
  }
  $iterm connect $best
  puts [format "CTS: %s/%s on %s, %.1f um from its buffer" [[$iterm getInst] getName] \
          [[$iterm getMTerm] getName] [$best getName] [expr {$best_distance / double($dbu)}]]
}

set_placement_padding -global -left 1 -right 1
detailed_placement

# The tree is built: budgets now count from the mean arrival
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
set_propagated_clock [all_clocks]
estimate_parasitics -placement

report_clock_skew > $build/4_cts_skew.rpt
report_worst_slack -max -digits 1 > $build/4_cts_pre_repair.rpt
report_worst_slack -min -digits 1 >> $build/4_cts_pre_repair.rpt

write_db $build/4_1_tree.odb
