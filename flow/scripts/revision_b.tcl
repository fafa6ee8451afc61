# Revision B on the base partition's routed database: the bank select takes
# the cell column, and the drained contact ID is rebuilt to match
source [file join [file dirname [info script]] setup.tcl]
source [file join [file dirname [info script]] eco_procs.tcl]

set base $::env(BASE_BUILD_ROOT)/$level
read_db $base/5_3_eco.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
prepare_design

# Netlist queries
proc plain_name {object} {
  return [string map {\\ ""} [$object getName]]
}

proc find_net {name} {
  set net [$::block findNet [string map {[ \\[ ] \\]} $name]]
  if {$net eq "NULL"} {
    error "revision B: no net $name"
  }
  return $net
}

proc is_register {inst} {
  return [[$inst getMaster] isSequential]
}

proc master_name {inst} {
  return [[$inst getMaster] getName]
}

proc output_net {inst} {
  foreach iterm [$inst getITerms] {
    if {[$iterm isOutputSignal]} {
      return [$iterm getNet]
    }
  }
  error "revision B: [plain_name $inst] has no output"
}

proc input_loads {net} {
  set loads {}
  foreach iterm [$net getITerms] {
    if {[$iterm isInputSignal]} {
      lappend loads $iterm
    }
  }
  return $loads
}

# Register pins and ports that a pin reaches through logic, as plain names
proc endpoints {iterm} {
  set inst [$iterm getInst]
  if {[is_register $inst]} {
    return [list "[plain_name $inst]/[[$iterm getMTerm] getName]"]
  }
  set found {}
  foreach output [$inst getITerms] {
    if {![$output isOutputSignal] || [$output getNet] eq "NULL"} {
      continue
    }
    foreach bterm [[$output getNet] getBTerms] {
      lappend found [$bterm getName]
    }
    foreach load [input_loads [$output getNet]] {
      lappend found {*}[endpoints $load]
    }
  }
  return [lsort -unique $found]
}

# Gates in the logic cone ahead of a pin, up to registers and ports
proc fanin_cells {iterm {seen {}}} {
  lassign [driver_of [$iterm getNet]] kind driver
  if {$kind ne "pin"} {
    return $seen
  }
  set inst [$driver getInst]
  if {$inst in $seen || [is_register $inst]} {
    return $seen
  }
  lappend seen $inst
  foreach input [$inst getITerms] {
    if {[$input isInputSignal] && [$input getNet] ne "NULL"} {
      set seen [fanin_cells $input $seen]
    }
  }
  return $seen
}

# The source of a net behind the placer's and repair's buffers
proc unbuffered {net} {
  while 1 {
    lassign [driver_of $net] kind driver
    if {$kind ne "pin" || ![string match BUF* [master_name [$driver getInst]]]} {
      return $net
    }
    set net [[[$driver getInst] findITerm A] getNet]
  }
}

# The other inputs of a pin's product term, from the cell's Liberty function
proc term_partners {iterm} {
  set inst [$iterm getInst]
  set output [lindex [get_lib_pins */[master_name $inst]/Y] 0]
  set function [string map {( "" ) ""} [$output function]]
  if {$function eq "" || [string first ! $function] >= 0} {
    error "revision B: [plain_name $inst] ([master_name $inst]) is not an AND-OR gate"
  }
  set pin [[$iterm getMTerm] getName]
  foreach term [split $function +] {
    set names [split $term *]
    if {$pin in $names} {
      set partners {}
      foreach name [lsearch -all -inline -not -exact $names $pin] {
        lappend partners [$inst findITerm $name]
      }
      return $partners
    }
  }
  error "revision B: pin $pin not in the function $function of [plain_name $inst]"
}

# Setup slack at SS of the worst path into a set of pins
proc worst_path {pins {through {}}} {
  set options [list -to $pins]
  if {[llength $through]} {
    lappend options -through $through
  }
  set path [lindex [find_timing_paths {*}$options -path_delay max -corner slow -sort_by_slack -group_path_count 1] 0]
  if {$path eq ""} {
    error "revision B: no timed path into the pins"
  }
  return [format "%+.1f ps into %s" [get_property $path slack] [get_full_name [get_property $path endpoint]]]
}

proc rebuild_pins {} {
  set pins {}
  foreach cell [get_cells u_accumulator/u_drain_fifo.*] {
    if {[regexp {(head_data|entries)\[([0-9]+)\]} [get_full_name $cell] -> field index] && $index % 38 in {28 29}} {
      lappend pins [get_pins -of_objects $cell -filter "name == D"]
    }
  }
  if {[llength $pins] != 8} {
    error "revision B: [llength $pins] drain FIFO registers for contact\[1:0\], expected 8"
  }
  return $pins
}

# The bank select's own paths run through the contact bits in the base and
# through the new bank nets in the revision.
proc path_report {bank_nets label} {
  set merge_pins [get_pins u_accumulator/u_merge/slot_bank*/D]
  return [list "into slot_bank: [worst_path $merge_pins]" \
    "bank select, through $label: [worst_path $merge_pins [get_nets $bank_nets]]" \
    "contact rebuild, into the drain FIFO's contact bits: [worst_path [rebuild_pins]]"]
}

set contact_bits {}
set bank_bits {}
for {set j 0} {$j < 4} {incr j} {
  for {set k 0} {$k < 2} {incr k} {
    lappend contact_bits "u_accumulator/decide_beat\[[expr {33 + 5 * $j + $k}]\]"
    lappend bank_bits "u_accumulator/u_merge/bank\[[expr {2 * $j + $k}]\]"
  }
}

# Timing before, on the base's extracted parasitics. They are read from its
# final SPEF, because extracting here would encode every wire anew and the
# reroute below would then find violations everywhere.
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $base/6_final.spef
}
set before {}
foreach mode {shift func} {
  read_mode $mode
  lappend before [timing_summary $mode]
}
lappend before {*}[path_report $contact_bits {the contact bits}]

set changed {}
set added {}
set removed {}
set nets {}

# Bank select
# The decide register packs each pixel's column at bit 17 + 4j and its contact
# at 33 + 5j (beat_t, from line_start and map_line up). In the base, bank j is
# contact[j][1:0] and feeds only the one-hot merge register slot_bank[4j +: 4],
# so every pin of a contact bit that reaches only those registers now takes
# contact ^ column instead. The named nets carry the true value.
set xor_master [[ord::get_db] findMaster XOR2x2_ASAP7_75t_L]
for {set j 0} {$j < 4} {incr j} {
  for {set k 0} {$k < 2} {incr k} {
    set contact [find_net "u_accumulator/decide_beat\[[expr {33 + 5 * $j + $k}]\]"]
    set column [find_net "u_accumulator/decide_beat\[[expr {17 + 4 * $j + $k}]\]"]
    set decode {}
    foreach load [input_loads $contact] {
      set reached [endpoints $load]
      set outside {}
      foreach endpoint $reached {
        if {!([regexp {^u_accumulator/u_merge/slot_bank\[([0-9]+)\][^/]*/D$} $endpoint -> index]
              && $index / 4 == $j)} {
          lappend outside $endpoint
        }
      }
      if {![llength $outside]} {
        lappend decode $load
      } elseif {[llength $outside] < [llength $reached]} {
        error "revision B: [plain_name [$load getInst]] decodes bank $j and also reaches $outside"
      }
    }
    if {![llength $decode]} {
      error "revision B: no bank decode on [plain_name $contact]"
    }

    set name "u_accumulator/u_merge/bank_select_${j}_$k"
    set bank [odb::dbNet_create $block "u_accumulator/u_merge/bank\\\[[expr {2 * $j + $k}]\\\]"]
    if {$bank eq "NULL"} {
      error "revision B: the net of bank $j bit $k exists"
    }
    set x 0
    set y 0
    foreach load $decode {
      lassign [$load getAvgXY] found load_x load_y
      set x [expr {$x + $load_x}]
      set y [expr {$y + $load_y}]
      $load disconnect
      $load connect $bank
    }
    set gate [odb::dbInst_create $block $xor_master $name]
    [$gate findITerm A] connect $contact
    [$gate findITerm B] connect $column
    [$gate findITerm Y] connect $bank
    $gate setLocation [expr {int($x / [llength $decode])}] [expr {int($y / [llength $decode])}]
    $gate setPlacementStatus PLACED
    lappend changed $gate
    lappend added "$name XOR2x2_ASAP7_75t_L: [llength $decode] decode pins of contact\[$j\]\[$k\] take contact ^ column\[$j\]\[$k\]"
    lappend nets $contact $column $bank
  }
}

# Contact rebuild
# The bank queues hold no contact[1:0] in the base: synthesis tied those bits
# to each bank's number, and the drain arbiter's AND-OR takes them from tie
# cells. The queue already holds word[4:3] (record bits 34:33), so the rebuild
# BANK ^ word[4:3] is made there, after the queue, with no new register: each
# tie pin takes its bank's head bit, inverted where the bank number has a one.
# The inverted bit is the queue register's QN, which drives the record bit
# through an inverter.
for {set k 0} {$k < 2} {incr k} {
  set contact_register [lindex [get_cells "u_accumulator/u_drain_fifo.head_data\[[expr {28 + $k}]\]*"] 0]
  set word_register [lindex [get_cells "u_accumulator/u_drain_fifo.head_data\[[expr {33 + $k}]\]*"] 0]

  # Grant of each bank, from the AND term that carries its head bit
  set bank_of_grant {}
  set heads {}
  for {set b 0} {$b < 4} {incr b} {
    dict set heads [find_net "u_accumulator/record_data\[[expr {38 * $b + 33 + $k}]\]"] $b
  }
  foreach inst [fanin_cells [[sta::sta_to_db_inst $word_register] findITerm D]] {
    foreach iterm [$inst getITerms] {
      if {[$iterm isInputSignal] && [dict exists $heads [$iterm getNet]]} {
        set partners [term_partners $iterm]
        if {[llength $partners] != 1} {
          error "revision B: [plain_name $inst] gates a record bit with [llength $partners] signals"
        }
        dict set bank_of_grant [unbuffered [[lindex $partners 0] getNet]] [dict get $heads [$iterm getNet]]
      }
    }
  }
  if {[lsort -unique [dict values $bank_of_grant]] ne {0 1 2 3}} {
    error "revision B: drain grants for bit [expr {33 + $k}] not found for every bank"
  }

  set ties {}
  foreach inst [fanin_cells [[sta::sta_to_db_inst $contact_register] findITerm D]] {
    if {[string match TIE* [master_name $inst]]} {
      lappend ties $inst
    }
  }
  if {[llength $ties] != 4} {
    error "revision B: [llength $ties] tie cells ahead of contact bit $k of the drain FIFO, expected 4"
  }
  foreach tie $ties {
    set tie_net [output_net $tie]
    set loads [input_loads $tie_net]
    if {[llength $loads] != 1} {
      error "revision B: tie [plain_name $tie] drives [llength $loads] pins"
    }
    set pin [lindex $loads 0]
    set partners [term_partners $pin]
    set grant [unbuffered [[lindex $partners 0] getNet]]
    if {[llength $partners] != 1 || ![dict exists $bank_of_grant $grant]} {
      error "revision B: tie [plain_name $tie] is not gated by a bank grant"
    }
    set b [dict get $bank_of_grant $grant]
    set one [string match TIEHI* [master_name $tie]]
    if {$one != (($b >> $k) & 1)} {
      error "revision B: tie [plain_name $tie] holds $one for bit $k of bank $b"
    }

    set head [find_net "u_accumulator/record_data\[[expr {38 * $b + 33 + $k}]\]"]
    if {$one} {
      lassign [driver_of $head] kind driver
      if {$kind ne "pin" || ![string match INV* [master_name [$driver getInst]]]} {
        error "revision B: [plain_name $head] is not driven by an inverter"
      }
      set head [[[$driver getInst] findITerm A] getNet]
    }
    set tie_name [plain_name $tie]
    odb::dbNet_destroy $tie_net
    odb::dbInst_destroy $tie
    $pin connect $head
    lappend removed "$tie_name [expr {$one ? {TIEHIx1} : {TIELOx1}}]_ASAP7_75t_L: [plain_name [$pin getInst]]/[[$pin getMTerm] getName] takes [expr {$one ? {~} : {}}]word\[[expr {3 + $k}]\] of bank $b ([plain_name $head])"
    lappend nets $head
  }
}
set nets [lsort -unique $nets]

# Legalize the new cells alone
set places {}
foreach inst [$block getInsts] {
  dict set places $inst [$inst getLocation]
}
legalize_changed $block $changed

set moved {}
dict for {inst place} $places {
  if {$inst ni $changed && [$inst getLocation] ne $place} {
    lappend moved [plain_name $inst]
  }
}
set placed {}
foreach inst $changed {
  lassign [dict get $places $inst] x0 y0
  lassign [$inst getLocation] x y
  lappend placed [format "%s at (%.3f, %.3f), %.2f um from its loads' centre" [plain_name $inst] \
    [expr {$x / $dbu}] [expr {$y / $dbu}] [expr {hypot($x - $x0, $y - $y0) / $dbu}]]
}

# Route the touched nets again
set routing [reroute_nets $nets $build/5_3_eco_drc.rpt $build/5_3_eco_route.log $build/5_3_eco_access.txt]
set failures {}
if {[llength $moved]} {
  lappend failures "[llength $moved] base cells moved"
}
lappend failures {*}[routing_failures $routing]

proc write_report {after} {
  set routing $::routing
  set channel [open $::build/5_3_eco.rpt w]
  puts $channel "revision B on $::base/5_3_eco.odb"
  puts $channel "cells added [llength $::added], removed [llength $::removed], resized 0, base cells moved [llength $::moved]"
  put_routing_summary $channel $routing
  puts $channel "\nTiming of the base on its extracted parasitics (6_final.spef)"
  puts $channel [join $::before \n]
  if {[llength $after]} {
    puts $channel "\nTiming of revision B on extracted parasitics (5_3_eco_after.spef)"
    puts $channel [join $after \n]
  }
  puts $channel "\nCells added"
  puts $channel [join $::added \n]
  puts $channel "\nCells removed"
  puts $channel [join $::removed \n]
  puts $channel "\nPlacement"
  puts $channel [join [concat $::placed $::moved] \n]
  put_rerouted_nets $channel $::nets $routing
  put_changed_and_failures $channel $routing $::failures
  close $channel
}
if {[llength $failures]} {
  write_report {}
  error "revision B: [join $failures {, }]"
}
write_db $build/5_3_eco.odb

# Timing after
set after [timing_after $build/5_3_eco_after.spef]
lappend after {*}[path_report $bank_bits {the bank nets}]
write_report $after
