# Procedures of the ECO stages: timing, and a reroute of chosen nets

# Parasitics and timing
proc read_parasitics {spef} {
  extract_parasitics -ext_model_file $::platform/rcx_patterns.rules
  write_spef $spef
  foreach corner [dict keys $::corner_tags] {
    read_spef -corner $corner $spef
  }
}

proc read_mode {mode} {
  set ::clock_tree_built 1
  set ::sdc_mode $mode
  read_sdc constraints/$::level.sdc
  set_propagated_clock [all_clocks]
}

proc worst_slack {min_max} {
  set worst ""
  foreach path [find_timing_paths -path_delay $min_max -group_path_count 1] {
    set slack [get_property $path slack]
    if {$worst eq "" || $slack < $worst} {
      set worst $slack
    }
  }
  return $worst
}

# Pins over their slew or capacitance limit, or within a fraction of it, as
# {check pin limit value} from the timer's own report
proc electrical_misses {{margin 0}} {
  sta::redirect_string_begin
  if {$margin > 0} {
    report_check_types -max_slew -max_capacitance -max_count 2000
  } else {
    report_check_types -max_slew -max_capacitance -violators
  }
  set text [sta::redirect_string_end]
  set check ""
  set misses {}
  foreach line [split $text \n] {
    if {[string trim $line] eq "" || [regexp {^-+$} $line] || [regexp {^Pin\s+Limit\s+\S+\s+Slack$} $line]} {
      continue
    }
    if {$line in {"max slew" "max capacitance"}} {
      set check [lindex $line 1]
      set rows($check) 0
      continue
    }
    if {$check ne "" && [regexp {^(\S+)\s+([-0-9.]+)\s+([-0-9.]+)\s+([-0-9.]+) \((VIOLATED|MET)\)$} $line -> pin limit value slack]} {
      if {$slack < $margin * $limit} {
        lappend misses [list $check $pin $limit $value]
        if {[incr rows($check)] == 2000} {
          error "electrical report: more than 2000 pins near the $check limit"
        }
      }
      continue
    }
    error "electrical report: unread line '$line'"
  }
  return $misses
}

proc timing_summary {mode} {
  set misses [electrical_misses]
  set slews [lsearch -all -inline -index 0 $misses slew]
  set caps [lsearch -all -inline -index 0 $misses capacitance]
  set line [format "mode %s: setup %.1f ps, hold %.1f ps, %d pins over the slew limit, %d over the capacitance limit" \
    $mode [worst_slack max] [worst_slack min] [llength $slews] [llength $caps]]
  if {[llength $slews]} {
    set worst [lindex [lsort -real -decreasing -index 3 $slews] 0]
    append line [format " (worst %s, %.1f ps against %.1f)" [lindex $worst 1] [lindex $worst 3] [lindex $worst 2]]
  }
  return $line
}

# Hash of a net's wire encoding, to tell whether the router changed it
proc wire_signature {net} {
  set wire [$net getWire]
  if {$wire eq "NULL"} {
    return none
  }
  set codes {}
  set count [$wire length]
  for {set index 0} {$index < $count} {incr index} {
    lappend codes [$wire getOpcode $index] [$wire getData $index]
  }
  return [zlib crc32 [join $codes ,]]
}

proc wire_signatures {block} {
  set signatures {}
  foreach net [$block getNets] {
    if {![$net isSpecial]} {
      dict set signatures [$net getName] [wire_signature $net]
    }
  }
  return $signatures
}

# The net on a pin that the detailed router names, an instance pin or a port
proc net_of_pin_name {block name} {
  set iterm [$block findITerm $name]
  if {$iterm ne "NULL"} {
    return [$iterm getNet]
  }
  set bterm [$block findBTerm $name]
  if {$bterm ne "NULL"} {
    return [$bterm getNet]
  }
  error "ECO routing: no pin named $name"
}

# Removes the wires of the given nets, routes them globally on their own and
# then in detail, and returns a dictionary of figures. The detailed router
# keeps every net that still has wires in its first three passes, and later
# passes may touch a neighbour only to clear a violation, which the returned
# changed list shows. A global route of the listed nets alone leaves every
# other net's guides as they were.
#
# Never call it after extract_parasitics in the same session. Extraction
# encodes every net's wire anew, and the detailed router then finds hundreds
# of thousands of violations all over the design.
#
# An edit can leave a neighbour's pin without access point (DRT-1231), an
# error that stops the router. A second detailed_route in the same session
# then started from the first one's leftovers and ended with 53 spacing
# violations on untouched clock nets at the top. So the nets of such pins are
# added to access_file, and the stage fails; the next session reads them
# (access_nets) and takes them up from the start.
proc access_nets {access_file} {
  if {![file exists $access_file]} {
    return {}
  }
  set channel [open $access_file]
  set names [split [string trim [read $channel]] \n]
  close $channel
  return $names
}

proc reroute_nets {nets drc_report log_file access_file} {
  set block [ord::get_db_block]
  set targets {}
  foreach net $nets {
    if {[$net isSpecial] || [$net getSigType] in {POWER GROUND}} {
      continue
    }
    dict set targets [$net getName] $net
  }
  set added {}
  foreach name [access_nets $access_file] {
    set net [$block findNet $name]
    if {$net eq "NULL"} {
      error "ECO routing: net $name of $access_file is not in the design"
    }
    if {![dict exists $targets $name]} {
      dict set targets $name $net
      lappend added $name
    }
  }
  set before [wire_signatures $block]
  set start [clock milliseconds]

  dict for {name net} $targets {
    set wire [$net getWire]
    if {$wire ne "NULL"} {
      odb::dbWire_destroy $wire
    }
    if {[$net getTermCount] > 1} {
      grt::add_net_to_route $net
    }
  }
  global_route -allow_congestion

  utl::teeFileBegin $log_file
  set failed [catch {detailed_route -output_drc $drc_report -droute_end_iter 64 -verbose 1} message]
  utl::teeFileEnd
  if {$failed} {
    set channel [open $log_file]
    set text [read $channel]
    close $channel
    set pins [regexp -all -inline {DRT-1231\] Pin (\S+) does not have access point} $text]
    if {![llength $pins]} {
      error "ECO routing: $message"
    }
    set channel [open $access_file a]
    foreach {line pin} $pins {
      set net [net_of_pin_name $block $pin]
      if {[dict exists $targets [$net getName]]} {
        close $channel
        error "ECO routing: pin $pin of a rerouted net has no access point"
      }
      puts $channel [$net getName]
      puts "ECO routing: $pin has no access point, net [$net getName] goes to $access_file"
    }
    close $channel
    error "ECO routing: pins without access point; their nets are in $access_file for the next run of this stage"
  }
  set seconds [expr {([clock milliseconds] - $start) / 1000.0}]

  set changed {}
  dict for {name signature} $before {
    if {![dict exists $targets $name] && [wire_signature [$block findNet $name]] ne $signature} {
      lappend changed $name
    }
  }
  return [dict create nets [dict size $targets] added $added seconds $seconds \
    violations [drt::detailed_route_num_drvs] routed [design_is_routed] changed $changed]
}

# Steps that every ECO stage shares

# Legalize the changed cells alone: every other placed cell is locked around
# the detailed placement and placed again after it.
proc legalize_changed {block changed} {
  set held {}
  foreach inst [$block getInsts] {
    if {$inst ni $changed && [$inst getPlacementStatus] eq "PLACED"} {
      $inst setPlacementStatus LOCKED
      lappend held $inst
    }
  }
  set_placement_padding -global -left 1 -right 1
  detailed_placement
  foreach inst $held {
    $inst setPlacementStatus PLACED
  }
  check_placement -verbose
  global_connect
}

# Every net on a pin of the given cells, each once
proc nets_of_insts {insts} {
  set nets {}
  foreach inst $insts {
    foreach iterm [$inst getITerms] {
      set net [$iterm getNet]
      if {$net ne "NULL" && $net ni $nets} {
        lappend nets $net
      }
    }
  }
  return $nets
}

# What a reroute (reroute_nets) left failing
proc routing_failures {routing} {
  set failures {}
  if {![dict get $routing routed]} {
    lappend failures "unrouted nets after detailed routing"
  }
  if {[dict get $routing violations] > 0} {
    lappend failures "[dict get $routing violations] routing violations left"
  }
  return $failures
}

# The reroute's lines of a stage report
proc put_routing_summary {channel routing} {
  puts $channel [format "nets routed again %d, of them %d for pins without access point" \
    [dict get $routing nets] [llength [dict get $routing added]]]
  puts $channel "other nets whose wires the router changed [llength [dict get $routing changed]]"
  puts $channel [format "router elapsed %.0f s, routing violations left %d" [dict get $routing seconds] [dict get $routing violations]]
}

proc put_rerouted_nets {channel nets routing} {
  puts $channel "\nNets routed again"
  foreach net $nets {
    puts $channel [plain_name $net]
  }
  foreach name [dict get $routing added] {
    puts $channel "$name (pin without access point)"
  }
}

proc put_changed_and_failures {channel routing failures} {
  foreach name [dict get $routing changed] {
    puts $channel "router changed net $name"
  }
  foreach failure $failures {
    puts $channel "FAILED: $failure"
  }
}

# Timing of the written database in both modes. Extraction encodes the wires
# anew, so it comes after write_db.
proc timing_after {spef} {
  define_process_corner -ext_model_index 0 X
  read_parasitics $spef
  set after {}
  foreach mode {shift func} {
    read_mode $mode
    lappend after [timing_summary $mode]
  }
  return $after
}
