# Holds a routed level to the layout targets that sign-off leaves to us. Run
# in openroad from the project's root, with LEVEL naming the level (default
# vca_stripe), ROUTED_DB another database than the flow's and, at the top,
# STRIPE_DB the partition's database for the share of the whole design.
# Any miss, and anything that can't be read, fails.

set layout_stage routed
source [file join [file dirname [info script]] check_floorplan.tcl]

# Standard cells of a block, and the SLVT ones among them, fill, taps and
# decap aside
proc vt_counts {block} {
  set cells 0
  set slvt 0
  foreach inst [$block getInsts] {
    set master [$inst getMaster]
    if {![string match CORE* [$master getType]] || [regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      continue
    }
    incr cells
    if {[string match *_SL [$master getName]]} {
      incr slvt
    }
  }
  if {!$cells} {
    error "[$block getName] has no standard cells"
  }
  return [list $cells $slvt]
}

proc share {counts} {
  lassign $counts cells slvt
  return [expr {100.0 * $slvt / $cells}]
}

# A placed database passes the keep-out's routing check for want of wires
proc require_wires {} {
  foreach net [$::block getNets] {
    if {[$net getSigType] eq "SIGNAL" && [$net getWire] ne "NULL"} {
      return
    }
  }
  error "[$::block getName] has no routed signal net"
}

set file build/$level/6_final.odb
if {[info exists ::env(ROUTED_DB)]} {
  set file $::env(ROUTED_DB)
}
open_level $file
require_wires
check_level

set counts [vt_counts $block]
puts [format "info  %s: %d SLVT among %d standard cells (%.1f%%)" $level [lindex $counts 1] [lindex $counts 0] [share $counts]]

# SLVT share of the whole design: every copy of the partition and the top's
# own cells
if {$level eq "natron_vca"} {
  set stripe_file build/vca_stripe/6_final.odb
  if {[info exists ::env(STRIPE_DB)]} {
    set stripe_file $::env(STRIPE_DB)
  }
  if {![file exists $stripe_file]} {
    error "$stripe_file does not exist"
  }
  set stripe_db [odb::dbDatabase_create]
  odb::read_db $stripe_db $stripe_file
  set stripe_counts [vt_counts [[$stripe_db getChip] getBlock]]
  puts [format "info  vca_stripe (%s): %d SLVT among %d standard cells (%.1f%%)" $stripe_file [lindex $stripe_counts 1] [lindex $stripe_counts 0] [share $stripe_counts]]

  set copies 0
  foreach inst [$block getInsts] {
    if {[[$inst getMaster] getName] eq "vca_stripe"} {
      incr copies
    }
  }
  expect {$copies == 4} "four copies of the partition ($copies)"
  set whole [list [expr {$copies * [lindex $stripe_counts 0] + [lindex $counts 0]}] [expr {$copies * [lindex $stripe_counts 1] + [lindex $counts 1]}]]
  expect {[share $whole] <= 28.0} [format "SLVT %.1f%% of the whole design's %d cells, at most 28%%" [share $whole] [lindex $whole 0]]
}

finish
