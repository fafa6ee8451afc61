# Global routing of either level, with repair on its parasitics
source [file join [file dirname [info script]] setup.tcl]

read_db $build/4_cts.odb
set block [ord::get_db_block]
set dbu [expr {double([[ord::get_db_tech] getDbUnitsPerMicron])}]
set ::clock_tree_built 1
read_sdc constraints/$level.sdc
prepare_design
set_propagated_clock [all_clocks]
unset_dont_use [get_lib_cells */*_SL]

# Lower layers are crowded by pins and rails; the partition used 15% and the
# top 7% of M2 and above in the placement trials.
set_global_routing_layer_adjustment M2 0.45
set_global_routing_layer_adjustment M3 0.30
set_global_routing_layer_adjustment M4-$top_layer($level) 0.20
pin_access
global_route -congestion_report_file $build/5_1_congestion.rpt -verbose

set_placement_padding -global -left 1 -right 1
estimate_parasitics -global_routing
report_worst_slack -max -digits 1 > $build/5_1_pre_repair.rpt
report_worst_slack -min -digits 1 >> $build/5_1_pre_repair.rpt

# The tree builder balanced the partitions' clock pins with the latest
# register of each view against the top's registers, which left the
# partitions' mean registers 20 to 46 ps before the top's mean after
# extraction. Their port budgets count from their own mean, so each
# partition's clock pin gets buffers ahead of it until its mean register lies
# within 10 ps of the target below, and a buffer that overshoots further than
# that is taken out again. The partition's mean latency comes with its view.
# An arrival with 5% late derate on every stage is 1.05 times the midpoint
# that the means use.
#
# Extraction shortens the top's tree more than the paths to the partitions'
# pins: in two routed runs the partitions came out 8 to 42 ps (about 25 on
# average) later against the top's mean than this stage estimated. The target
# therefore leaves each partition's mean 25 ps early here.
set clock_lead 25
if {$level eq "natron_vca"} {
  set channel [open $::build_root/vca_stripe/vca_stripe_slow.latency]
  set partition_mean [string trim [read $channel]]
  close $channel
  if {![string is double -strict $partition_mean]} {
    error "no mean clock latency in the partition's slow view"
  }
  set register_mean [mean_clock_arrival clk slow]
  # insert_buffer legalizes on the detailed placer's grid, which must exist
  detailed_placement
  set clock_pin_reach 25
  foreach index {0 1 2 3} {
    set pin [get_pins u_stripe$index/clk]
    set partition [$block findInst u_stripe$index]

    # The partition's clock pin feeds two first buffers, so launch and capture
    # part at the driver of the pin's net. A far driver leaves the wire to the
    # pin on both sides of that split, where on-chip variation is not taken
    # back: 130 ps of wire cost u_stripe3 12 ps of hold at FF in flat timing.
    # Such a pin gets a buffer of its own first.
    set clock_iterm [$partition findITerm clk]
    lassign [$clock_iterm getAvgXY] found x y
    lassign [driver_of [$clock_iterm getNet]] kind driver
    if {$kind ne "pin"} {
      error "Partition clock: u_stripe$index/clk is not driven by a cell"
    }
    lassign [$driver getAvgXY] found driver_x driver_y
    set reach [expr {(abs($driver_x - $x) + abs($driver_y - $y)) / $dbu}]
    if {$reach > $clock_pin_reach} {
      global_route -start_incremental
      insert_buffer -buffer_cell BUFx12f_ASAP7_75t_L -load_pins $pin -buffer_name u_stripe${index}_clock_pin \
        -net_name u_stripe${index}_clock_pin_net -location [list [expr {$x / $dbu + 2.0}] [expr {$y / $dbu}]]
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      puts [format "Partition clock: u_stripe%d/clk driven from %.1f um away, buffered at the pin" $index $reach]
    }
    set gap [expr {$register_mean - [get_property $pin arrival_max_rise] / 1.05 - $partition_mean}]
    for {set count 0} {$count < 16 && $gap > $clock_lead + 10} {incr count} {
      lassign [[$partition findITerm clk] getAvgXY] found x y
      set name u_stripe${index}_clock_delay_$count
      global_route -start_incremental
      insert_buffer -buffer_cell BUFx8_ASAP7_75t_L -load_pins $pin -buffer_name $name \
        -net_name u_stripe${index}_clock_delay_net_$count -location [list [expr {$x / $dbu + 4.0}] [expr {$y / $dbu}]]
      detailed_placement
      global_route -end_incremental
      estimate_parasitics -global_routing
      set before $gap
      set gap [expr {$register_mean - [get_property $pin arrival_max_rise] / 1.05 - $partition_mean}]
      if {$clock_lead - $gap > $before - $clock_lead} {
        # insert_buffer may add a number to the name: take the pin's driver
        set net [[$partition findITerm clk] getNet]
        set buffer [[lindex [driver_of $net] 1] getInst]
        # Removed through the resizer: taken out in odb, the buffer and its
        # net left the estimator's state inconsistent, and repair_design
        # stopped (EST-0104)
        global_route -start_incremental
        remove_buffers [$buffer getName]
        global_route -end_incremental
        estimate_parasitics -global_routing
        set gap $before
        break
      }
    }
    puts [format "Partition clock: u_stripe%d/clk %d buffers, mean register %.1f ps from the top's mean" $index $count $gap]
  }
}

# Extraction after detailed routing read 16 to 49% more slew than this
# stage's estimate on the long nets from the column to the partitions, so
# repair aims 35% under the limit.
repair_design -slew_margin 35
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_repair.rpt

# Margins from the last routed levels, extracted against this stage's
# estimate (runs/hold_margin.rst): hold lost up to 6.3 ps (partition) and
# 8.1 ps (top) at the first percentile at FF, 9.2 and 17.0 ps at SS. The
# ECO stage mends the tail on the extracted database.
set setup_margin(vca_stripe) 5
set setup_margin(natron_vca) 15
estimate_parasitics -global_routing
repair_timing -setup -setup_margin $setup_margin($level) -repair_tns 100

# Flat timing counts the scan inputs from the mean of every register, the
# partitions' own included, and the partitions' views carry no on-chip
# variation, which makes hold at their pins about 10 ps optimistic at FF.
# For hold repair alone, the scan inputs of the core chains therefore start
# 20 ps before the constraint's zero minimum delay.
if {$level eq "natron_vca"} {
  set core_scan_ins {}
  for {set chain 0} {$chain < 19} {incr chain} {
    lappend core_scan_ins [get_ports "scan_in\[$chain\]"]
  }
  set_input_delay {*}[at_mean_arrival clk] -min -20 $core_scan_ins
}
repair_timing -hold -hold_margin 10
if {$level eq "natron_vca"} {
  set_input_delay {*}[at_mean_arrival clk] -min 0 $core_scan_ins
}
global_route -start_incremental
detailed_placement
global_route -end_incremental -congestion_report_file $build/5_1_congestion_timing.rpt
global_connect

estimate_parasitics -global_routing
write_stage_report $build/5_1_grt.rpt
write_db $build/5_1_grt.odb
