# Flat timing of the top with its four partitions, against each level's own.
# Run in sta from the project's root. Anything that can't be read fails.

set platform [expr {[info exists ::env(PLATFORM_DIR)] ? $::env(PLATFORM_DIR) : "/opt/orfs/flow/platforms/asap7"}]
set out [expr {[info exists ::env(FLAT_OUT)] ? $::env(FLAT_OUT) : "build/flat_timing"}]
set sdc [expr {[info exists ::env(FLAT_SDC)] ? $::env(FLAT_SDC) : "constraints/natron_vca.sdc"}]
set corner_tags {SS slow FF fast}
set modes {func shift}
set failures {}

proc fail {text} {
  lappend ::failures $text
  puts "FAIL  $text"
}

# A level's folder: FLAT_<LEVEL>_SIGNOFF for its sign-off run and
# FLAT_<LEVEL>_BUILD for its flow build, build/signoff/<level> and
# build/<level> when not given. The revisions are timed that way.
proc level_folder {level kind default} {
  set name FLAT_[string toupper $level]_$kind
  if {[info exists ::env($name)]} {
    return $::env($name)
  }
  return $default
}

# Netlist and parasitics of a level, from sign-off's run when it has one and
# from the flow otherwise. FLAT_<LEVEL>_NETLIST and FLAT_<LEVEL>_SPEF point
# elsewhere, with %s for the corner (SS or FF).
proc level_files {level} {
  set key [string toupper $level]
  if {[info exists ::env(FLAT_${key}_NETLIST)]} {
    return [list netlist $::env(FLAT_${key}_NETLIST) spef $::env(FLAT_${key}_SPEF) origin given]
  }
  set signoff [level_folder $level SIGNOFF build/signoff/$level]
  if {[file exists $signoff/layout/final.v]} {
    return [list netlist $signoff/layout/final.v spef $signoff/parasitics/%s.spef origin sign-off]
  }
  set flow [level_folder $level BUILD build/$level]
  return [list netlist $flow/6_final.v spef $flow/6_final.spef origin flow]
}

proc spef_file {files tag} {
  return [string map [list %s $tag] [dict get $files spef]]
}

# A slack figure from a level's sign-off report, or "" when it has none
proc signoff_figure {level name} {
  set file [level_folder $level SIGNOFF build/signoff/$level]/report.json
  if {![file exists $file]} {
    return ""
  }
  set channel [open $file]
  set text [read $channel]
  close $channel
  # Figures stand once as plain numbers in the report's own list
  if {[regexp "\"$name\": (-?\[0-9.eE+-\]+)\[,\n\]" $text -> value]} {
    return $value
  }
  return ""
}

# ICGx1 has a rising arc whose condition is ENA + !ENA * SE. With scan_en held
# at 1 in shift mode, OpenSTA then passes no rising edge, and every gated
# register would go untimed. The copies drop that condition.
proc gate_libraries {tag} {
  set copies {}
  foreach vt {LVT SLVT} {
    set source [glob $::platform/lib/NLDM/asap7sc7p5t_SEQ_${vt}_${tag}_nldm_2*.lib]
    set channel [open $source]
    set text [read $channel]
    close $channel
    set count [regsub -all {(combinational_fall;\s*)when : "\(ENA\) \+ \(!ENA \* SE\)";} $text {\1} text]
    if {!$count} {
      error "no conditional clock gate arc in $source"
    }
    set copy $::out/liberty/[file tail $source]
    file mkdir [file dirname $copy]
    set channel [open $copy w]
    puts -nonewline $channel $text
    close $channel
    lappend copies $copy
  }
  return $copies
}

# Sign-off reads a flat layout, so where names hold a slash it gives its SPEF
# the divider |. Our netlists are read from Verilog with the slash escaped in
# those names, and they match only with the divider /, so such a file is read
# from a copy whose header has / again.
proc read_parasitics {file path} {
  set channel [open $file]
  set head [read $channel 4096]
  if {![regexp -line {^\*DIVIDER (\S)$} $head -> divider]} {
    close $channel
    error "$file has no DIVIDER line"
  }
  if {$divider eq "|"} {
    seek $channel 0
    set copy $::out/parasitics/[string map {/ _} $file]
    file mkdir [file dirname $copy]
    set target [open $copy w]
    while {[gets $channel line] >= 0} {
      if {$line eq "*DIVIDER |"} {
        puts $target "*DIVIDER /"
        break
      }
      puts $target $line
    }
    fcopy $channel $target
    close $target
    set file $copy
  } elseif {$divider ne "/"} {
    close $channel
    error "$file has the divider $divider"
  }
  close $channel
  if {$path eq ""} {
    read_spef $file
  } else {
    read_spef -path $path $file
  }
}

# One session: one corner and one mode
proc session {tag mode} {
  suppress_msg 1212
  foreach vt {LVT SLVT} {
    foreach family {AO INVBUF OA SIMPLE} {
      foreach lib [glob $::platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*] {
        read_liberty $lib
      }
    }
  }
  foreach lib [glob $::out/liberty/asap7sc7p5t_SEQ_*_${tag}_nldm_*.lib] {
    read_liberty $lib
  }
  foreach name {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64 fakeram7_64x28} {
    read_liberty $::platform/lib/NLDM/$name.lib
  }

  # Partition netlist first, so that the top's four instances link to it
  set stripe [level_files vca_stripe]
  set top [level_files natron_vca]
  read_verilog [dict get $stripe netlist]
  read_verilog [dict get $top netlist]
  link_design -no_black_boxes natron_vca
  foreach index {0 1 2 3} {
    set cell [get_cells u_stripe$index]
    if {[get_property $cell ref_name] ne "vca_stripe" || ![get_property $cell is_hierarchical]} {
      error "u_stripe$index is not the partition's netlist"
    }
  }

  read_parasitics [spef_file $top $tag] {}
  foreach index {0 1 2 3} {
    read_parasitics [spef_file $stripe $tag] u_stripe$index
  }

  # Every driver of a loaded net carries parasitics. Unused SRAM outputs and
  # the like drive nothing and are left out.
  with_output_to_variable text {
    report_parasitic_annotation -report_unannotated
  }
  set bare {}
  foreach line [split $text \n] {
    set name [string trim $line]
    if {$name eq "" || [string match "Found *" $name]} {
      continue
    }
    set net [get_nets -quiet -of_objects [get_pins $name]]
    if {$net ni {"" NULL} && [llength [get_pins -quiet -of_objects $net -filter "direction == input"]]} {
      lappend bare $name
    }
  }
  puts "ANNOTATION [llength $bare] loaded nets without parasitics [lrange $bare 0 4]"

  set ::clock_tree_built 1
  read_sdc $::sdc
  # The top's constraints derate only its own SRAMs by 10%. The partition's
  # SRAMs also have a typical view alone, so they get the partition's 10% here.
  set partition_srams [get_lib_cells {*/fakeram7_256x32 */fakeregfile_128x64}]
  set_timing_derate -early -cell_delay 0.90 $partition_srams
  set_timing_derate -late -cell_delay 1.10 $partition_srams
  set_propagated_clock [all_clocks]
  puts "READ DONE"

  foreach side {max min} check {setup hold} {
    set ends [find_timing_paths -path_delay $side -group_path_count 1 -sort_by_slack]
    if {![llength $ends]} {
      error "no $check path is timed"
    }
    set end [lindex $ends 0]
    set slack [expr {[get_property $end slack] / 1000.0}]
    set endpoint [get_full_name [get_property $end endpoint]]
    set failing [sta::endpoint_violation_count $side]
    puts [format "RESULT %s %s %s %.4f %d %s" $mode $tag $check $slack $failing $endpoint]
    report_checks -path_delay $side -fields {slew cap} -digits 1
  }
}

# A session of its own for each corner and mode, as sign-off times them
proc run_sessions {} {
  foreach level {vca_stripe natron_vca} {
    set files [level_files $level]
    set needed [list [dict get $files netlist]]
    foreach {tag corner} $::corner_tags {
      lappend needed [spef_file $files $tag]
    }
    foreach file [lsort -unique $needed] {
      if {![file exists $file]} {
        fail "$level: $file does not exist"
      }
    }
    puts "$level: [dict get $files netlist], [dict get $files spef] ([dict get $files origin])"
  }
  if {![file exists $::sdc]} {
    fail "$::sdc does not exist"
  } elseif {[info exists ::env(FLAT_SDC)]} {
    puts "constraints: $::sdc"
  }
  if {[llength $::failures]} {
    return {}
  }

  set results {}
  foreach {tag corner} $::corner_tags {
    gate_libraries $tag
    foreach mode $::modes {
      set log $::out/${mode}_$tag.log
      set status [catch {
        exec env FLAT_SESSION=$tag SIGNOFF_MODE=$mode sta -no_init -no_splash -exit -threads 2 [info script] > $log 2>@1
      } message]
      set channel [open $log]
      set text [read $channel]
      close $channel
      if {$status} {
        fail "$mode at $tag stopped ([lindex [split [string trim $message] \n] end]), see $log"
        continue
      }
      # A warning while reading means a black box, a SPEF name that matched
      # nothing or a constraint on no object
      set stop [string first "READ DONE" $text]
      set warnings [regexp -all -inline -line {^Warning.*$} [string range $text 0 [expr {$stop < 0 ? "end" : $stop}]]]
      if {[llength $warnings]} {
        fail "$mode at $tag: [llength $warnings] warnings while reading, the first: [lindex $warnings 0]"
      }
      if {![regexp -line {^ANNOTATION (\d+) (.*)$} $text -> bare names] || $bare} {
        fail "$mode at $tag: [expr {[info exists names] ? $names : "no annotation count"}]"
      }
      set found 0
      foreach {line result_mode result_tag check slack failing endpoint} [regexp -all -inline -line {^RESULT (\S+) (\S+) (\S+) (\S+) (\d+) (\S+)$} $text] {
        dict set results $mode,$tag,$check [list $slack $failing $endpoint]
        incr found
      }
      if {$found != 2} {
        fail "$mode at $tag: $found of 2 results in $log"
      }
    }
  }
  return $results
}

if {[info exists ::env(FLAT_SESSION)]} {
  if {[catch {session $::env(FLAT_SESSION) $::env(SIGNOFF_MODE)} message]} {
    puts "Error: $message"
    exit 1
  }
  exit 0
}

file mkdir $out
set results [run_sessions]

# Flat against each level alone: slack in ns, failing endpoints in brackets
puts ""
puts [format "%-6s %-6s %-6s %14s %12s %12s  %s" mode corner check "flat" "top alone" "stripe alone" "worst flat endpoint"]
set unread {}
set negative {}
foreach mode $modes {
  foreach {tag corner} $corner_tags {
    foreach check {setup hold} {
      set key $mode,$tag,$check
      if {![dict exists $results $key]} {
        puts [format "%-6s %-6s %-6s %14s" $mode $tag $check "not run"]
        continue
      }
      lassign [dict get $results $key] slack failing endpoint
      set alone {}
      foreach level {natron_vca vca_stripe} {
        set value [signoff_figure $level ${check}_slack_${mode}_${tag}_ns]
        if {$value eq ""} {
          dict lappend unread $level ${check}_slack_${mode}_${tag}_ns
          lappend alone "not run"
        } else {
          lappend alone [format "%.4f" $value]
        }
      }
      puts [format "%-6s %-6s %-6s %9.4f (%d) %12s %12s  %s" $mode $tag $check $slack $failing {*}$alone $endpoint]
      if {$slack < 0} {
        lappend negative "$check slack at $tag in $mode is $slack ns"
      }
    }
  }
}

puts ""
foreach text $negative {
  fail $text
}
dict for {level names} $unread {
  fail "$level: [llength $names] slack figures missing from [level_folder $level SIGNOFF build/signoff/$level]/report.json ([lindex $names 0] ...)"
}

puts ""
if {[llength $failures]} {
  puts "flat timing: [llength $failures] failures"
  exit 1
}
puts "flat timing: no failures"
