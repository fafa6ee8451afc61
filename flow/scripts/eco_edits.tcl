# ECO edits on the routed database, chosen on its extracted parasitics
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

read_db $build/5_2_route.odb
prepare_design

# The ECO mends only what misses. The reserve is kept earlier (10 ps of hold
# and 35% of slew at global route), because every ECO reroute costs the
# detailed router's passes over the whole die, 45 minutes or more here.
set hold_margin 0
set setup_margin 0
# A delay cell costs up to about 40 ps of setup at SS (HB3xp67 into a flop),
# so an endpoint with less setup slack than this keeps its hold miss.
set hold_setup_room 50
set delay_cells {HB1xp67_ASAP7_75t_L HB2xp67_ASAP7_75t_L HB3xp67_ASAP7_75t_L}
# Once something is rerouted, slew and capacitance are mended within 10% of
# their limit (32 ps of the 320 ps slew limit at SS), since rerouted
# neighbours and fresh extraction moved pins that were just under the limit
# to over it. Without another miss, only pins over the limit count.
set electrical_margin 0.1

define_process_corner -ext_model_index 0 X
read_parasitics $build/5_3_eco_before.spef
set before {}
foreach mode {shift func} {
  read_mode $mode
  lappend before [timing_summary $mode]
}

# Cell sizes
# The kit names a cell's drive strength after its last x (BUFx12f, NAND2xp5,
# HB1xp67). The other sizes of a cell keep its threshold voltage, leave out
# those that the platform bars, and come smallest first.
proc cell_area {name} {
  return [get_property [lindex [get_lib_cells */$name] 0] area]
}

proc cell_sizes {name} {
  if {![regexp {^(.+)x([0-9p]+f?)_ASAP7_75t_(L|SL)$} $name -> base drive flavor]} {
    return {}
  }
  set sizes {}
  foreach cell [get_lib_cells */${base}x*_ASAP7_75t_$flavor] {
    set candidate [get_name $cell]
    if {$candidate ne $name && [regexp "^${base}x\[0-9p\]+f?_ASAP7_75t_$flavor\$" $candidate]
        && ![string match *x1p* $candidate] && ![string match *xp* $candidate]} {
      dict set sizes $candidate [cell_area $candidate]
    }
  }
  return [dict keys [lsort -real -stride 2 -index 1 $sizes]]
}

# Combinational standard cells only. Delay cells would get slower, and a
# clock net's cells change only for slew or capacitance. A dont_touch cell,
# such as the top's channel chains, keeps its master.
proc resizable {inst {clock_allowed 0}} {
  set db_inst [sta::sta_to_db_inst $inst]
  set master [$db_inst getMaster]
  if {[$db_inst isDoNotTouch] || [$master isBlock] || [$master getType] ne "CORE" || [$master isSequential]
      || [string match HB* [$master getName]]} {
    return 0
  }
  if {!$clock_allowed} {
    foreach iterm [$db_inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && [$net getSigType] eq "CLOCK"} {
        return 0
      }
    }
  }
  return 1
}

set originals {}
set resized {}
proc resize {inst_name cell reason} {
  if {![dict exists $::originals $inst_name]} {
    dict set ::originals $inst_name [get_name [lindex [get_lib_cells -of_objects [get_cells $inst_name]] 0]]
  }
  replace_cell [get_cells $inst_name] [lindex [get_lib_cells */$cell] 0]
  dict set ::resized $inst_name [list $cell $reason]
}

# Worst setup slack through one endpoint
proc endpoint_slack {pin} {
  set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
  return [get_property $path slack]
}

# Setup: try every other size of every cell on the worst path into the
# endpoint, keep the one that gains most without costing hold, slew or
# another endpoint, and repeat while the path still misses.
proc mend_setup {pin} {
  for {set round 0} {$round < 4} {incr round} {
    set slack [endpoint_slack $pin]
    if {$slack >= $::setup_margin} {
      return
    }
    set design_setup [worst_slack max]
    set design_hold [worst_slack min]
    set slews [sta::max_slew_violation_count]
    set path [lindex [find_timing_paths -to $pin -path_delay max] 0]
    set best {}
    set best_slack $slack
    set insts {}
    foreach point [get_property $path points] {
      set point_pin [get_property $point pin]
      if {[get_property $point_pin is_port]} {
        continue
      }
      set inst [get_cells -of_objects $point_pin]
      set inst_name [get_full_name $inst]
      if {$inst_name in $insts || ![resizable $inst]} {
        continue
      }
      lappend insts $inst_name
    }
    foreach inst_name $insts {
      set inst [get_cells $inst_name]
      set current [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
      foreach size [cell_sizes $current] {
        replace_cell $inst [lindex [get_lib_cells */$size] 0]
        set trial [endpoint_slack $pin]
        set ok [expr {$trial > $best_slack + 0.05
          && [worst_slack max] >= min($design_setup, $trial)
          && [worst_slack min] >= min($design_hold, $::hold_margin)
          && [sta::max_slew_violation_count] <= $slews}]
        if {$ok} {
          set best [list $inst_name $size]
          set best_slack $trial
        }
        replace_cell $inst [lindex [get_lib_cells */$current] 0]
      }
    }
    if {![llength $best]} {
      puts [format "ECO setup: no size helps %s (%.1f ps)" [get_full_name $pin] $slack]
      return
    }
    lassign $best inst_name size
    resize $inst_name $size "setup [get_full_name $pin]"
    puts [format "ECO setup: %s to %s, %s from %.1f to %.1f ps" $inst_name $size [get_full_name $pin] $slack $best_slack]
  }
}

# Slew and capacitance: the smallest stronger size of the net's driver that
# clears the net, or else the strongest. This is the one edit allowed on a
# clock net.
proc mend_electrical {pin_name} {
  set pin [get_pins -quiet $pin_name]
  if {![llength $pin]} {
    set pin [get_ports $pin_name]
  }
  set net [get_nets -of_objects $pin]
  set driver ""
  foreach candidate [get_pins -of_objects $net -filter "direction == output"] {
    set driver $candidate
  }
  if {$driver eq "" || ![resizable [get_cells -of_objects $driver] 1]} {
    puts "ECO electrical: the driver of $pin_name can not be resized"
    return
  }
  set inst [get_cells -of_objects $driver]
  set inst_name [get_full_name $inst]
  set current [get_name [lindex [get_lib_cells -of_objects $inst] 0]]
  set sizes {}
  foreach size [cell_sizes $current] {
    if {[cell_area $size] > [cell_area $current]} {
      lappend sizes $size
    }
  }
  if {![llength $sizes]} {
    puts "ECO electrical: no stronger size of $inst_name ($current)"
    return
  }
  set pins [lmap pin [concat [get_pins -of_objects $net] [get_ports -quiet -of_objects $net]] {get_full_name $pin}]
  set chosen ""
  foreach size $sizes {
    replace_cell $inst [lindex [get_lib_cells */$size] 0]
    set clean 1
    foreach miss [electrical_misses $::electrical_margin] {
      if {[lindex $miss 1] in $pins} {
        set clean 0
      }
    }
    set chosen $size
    if {$clean} {
      break
    }
  }
  replace_cell $inst [lindex [get_lib_cells */$current] 0]
  resize $inst_name $chosen "electrical $pin_name"
  puts "ECO electrical: $inst_name from $current to $chosen for $pin_name"
}

# Hold misses below the margin, with the setup slack at the same pin, as
# {pin hold setup}. Ports are left out, since a delay cell goes ahead of an
# instance pin.
proc hold_misses {} {
  set found {}
  foreach path [find_timing_paths -path_delay min -group_path_count 100000 -endpoint_path_count 1 -slack_max $::hold_margin] {
    set pin [get_property $path endpoint]
    if {![get_property $pin is_port]} {
      lappend found $pin [get_property $path slack]
    }
  }
  # A new search frees the paths of the last one, so setup comes second
  set misses {}
  foreach {pin slack} $found {
    lappend misses [list [get_full_name $pin] $slack [endpoint_slack $pin]]
  }
  return $misses
}

# Real misses in either mode
set misses_found 0
foreach mode {func shift} {
  read_mode $mode
  if {[worst_slack max] < $setup_margin || [worst_slack min] < $hold_margin || [llength [electrical_misses]]} {
    set misses_found 1
  }
}
if {!$misses_found} {
  set electrical_margin 0
}

# Edits, chosen in each mode
set hold_endpoints {}
foreach mode {func shift} {
  read_mode $mode
  set endpoints {}
  foreach path [find_timing_paths -path_delay max -group_path_count 100000 -endpoint_path_count 1 -slack_max $setup_margin] {
    lappend endpoints [get_property $path endpoint]
  }
  foreach pin $endpoints {
    mend_setup $pin
  }

  set done {}
  foreach miss [electrical_misses $electrical_margin] {
    set object [get_pins -quiet [lindex $miss 1]]
    if {![llength $object]} {
      set object [get_ports [lindex $miss 1]]
    }
    set net [get_full_name [get_nets -of_objects $object]]
    if {$net ni $done} {
      lappend done $net
      mend_electrical [lindex $miss 1]
    }
  }

  foreach miss [hold_misses] {
    lassign $miss pin hold setup
    if {[dict exists $hold_endpoints $pin]} {
      lassign [dict get $hold_endpoints $pin] known_hold known_setup
      set hold [expr {min($hold, $known_hold)}]
      set setup [expr {min($setup, $known_setup)}]
    }
    dict set hold_endpoints $pin [list $hold $setup]
  }
}

# Hold: a delay cell ahead of the endpoint pin, sized by the deficit
set delays {}
dict for {pin slacks} $hold_endpoints {
  lassign $slacks hold setup
  if {$setup < $hold_setup_room} {
    puts [format "ECO hold: %s keeps %.1f ps, its setup slack is %.1f ps" $pin $hold $setup]
    continue
  }
  set need [expr {$hold_margin - $hold}]
  set cell [lindex $delay_cells [expr {$need < 12 ? 0 : $need < 24 ? 1 : 2}]]
  lappend delays [list $pin $cell [format "hold %.1f ps" $hold]]
}

# The edit list, generated here and read by eco.tcl
set channel [open $build/5_3_eco_edits.tcl w]
puts $channel "# ECO edits of $level, generated by flow/scripts/eco_edits.tcl from 5_2_route.odb"
puts $channel [list set eco_before $before]
dict for {name edit} $resized {
  lassign $edit cell reason
  puts $channel [list eco_resize $name [dict get $originals $name] $cell $reason]
}
foreach delay $delays {
  puts $channel [list eco_delay {*}$delay]
}
close $channel
puts "ECO: [dict size $resized] cells to resize, [llength $delays] delay cells"
