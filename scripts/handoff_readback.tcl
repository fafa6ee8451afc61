# Reads a hand-off folder back in plain OpenSTA (sta), as a chip integrator
# would: the kit's Liberty of one corner, the SRAMs' views, for a top the
# partition's hand-off view of the same corner, then the level's netlist,
# SPEF and the SDC of one mode, with none of the project's SDC helpers.
# Prints the worst setup and hold slack and the count of unclocked or
# unconstrained endpoints. Run from the project's root:
#   HANDOFF=build/handoff/base/natron_vca LEVEL=natron_vca CORNER=slow MODE=func \
#   PLATFORM_DIR=$FLOW_HOME/platforms/asap7 sta -no_init -exit scripts/handoff_readback.tcl
# A missing file, an unlinked cell or an endpoint without a slack fails.

foreach name {HANDOFF LEVEL CORNER MODE PLATFORM_DIR} {
  if {![info exists ::env($name)] || $::env($name) eq ""} {
    puts "readback: $name is not set"
    exit 1
  }
}
set folder $::env(HANDOFF)
set level $::env(LEVEL)
set corner $::env(CORNER)
set mode $::env(MODE)
set platform $::env(PLATFORM_DIR)
set tags {slow SS typical TT fast FF}
if {![dict exists $tags $corner]} {
  puts "readback: unknown corner $corner"
  exit 1
}
set tag [dict get $tags $corner]

proc need {file} {
  if {![file exists $file]} {
    puts "readback: $file does not exist"
    exit 1
  }
  return $file
}

# The kit's cells in the flavours the flow uses, and the SRAMs
foreach vt {LVT SLVT} {
  foreach family {AO INVBUF OA SEQ SIMPLE} {
    set files [glob -nocomplain $platform/lib/NLDM/asap7sc7p5t_${family}_${vt}_${tag}_nldm_2*.lib*]
    if {![llength $files]} {
      puts "readback: no $family $vt $tag library in $platform"
      exit 1
    }
    foreach lib $files {
      read_liberty $lib
    }
  }
}
set srams(vca_stripe) {fakeram7_256x32 fakeram_256x64 fakeregfile_128x64}
set srams(natron_vca) {fakeram_256x64 fakeram7_64x28}
if {![info exists srams($level)]} {
  puts "readback: unknown level $level"
  exit 1
}
foreach name $srams($level) {
  read_liberty [need $platform/lib/NLDM/$name.lib]
}
if {$level eq "natron_vca"} {
  read_liberty [need [file join [file dirname $folder] vca_stripe vca_stripe_$corner.lib]]
}

read_verilog [need $folder/$level.v]
if {[catch {link_design $level} message]} {
  puts "readback: link_design failed: $message"
  exit 1
}
read_spef [need $folder/$level.spef]
read_sdc [need $folder/${level}_$mode.sdc]

puts "readback of $folder, $level at $tag, mode $mode"
check_setup -verbose -unconstrained_endpoints -no_clock -loops -generated_clocks
set setup [sta::worst_slack_cmd max]
set hold [sta::worst_slack_cmd min]
if {$setup eq "" || $hold eq "" || abs($setup) > 1e20 || abs($hold) > 1e20} {
  puts "readback: no slack found (setup '$setup', hold '$hold')"
  exit 1
}
report_checks -path_delay max -format end -group_path_count 3
report_checks -path_delay min -format end -group_path_count 3
# The commands answer in seconds
puts [format "worst setup slack %.1f ps" [expr {$setup * 1e12}]]
puts [format "worst hold slack %.1f ps" [expr {$hold * 1e12}]]
puts [format "setup TNS %.1f ps" [expr {[sta::total_negative_slack_cmd max] * 1e12}]]
