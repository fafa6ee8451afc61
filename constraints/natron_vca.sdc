# natron_vca constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Mode: func or shift, from sign-off's SIGNOFF_MODE or the flow's ::sdc_mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}
set core_period [dict get {func 943 shift 10000} $mode]
set ring_period [dict get {func 8000 shift 10000} $mode]

# Clocks
create_clock -name clk -period $core_period [get_ports clk]
create_clock -name ring_clk -period $ring_period [get_ports ring_clk]
set_clock_uncertainty -setup 28 [get_clocks {clk ring_clk}]
set_clock_uncertainty -hold 8 [get_clocks {clk ring_clk}]

# Scan enable
if {[info exists ::env(SIGNOFF_MODE)]} {
  # Sign-off holds scan_en at its mode's value
  set_case_analysis [expr {$mode eq "shift" ? 1 : 0}] [get_ports scan_en]
} else {
  # The flow leaves scan_en free, so that hold repair also sees the shift paths
  # into SI. It switches only in shift, at 10 ns, so its setup gets ten cycles.
  set_multicycle_path -setup 10 -from [get_ports scan_en]
  # and its hold check stays at the launch edge
  set_multicycle_path -hold 9 -from [get_ports scan_en]
  # scan_en is timed on clk, so its ring_clk loads fall under the crossing
  # bound, which counts from the clk reference register of the input delay.
  # Both sign-off modes hold scan_en constant, so the flow drops that setup
  # check and keeps hold.
  set_false_path -setup -from [get_ports scan_en] -to [get_clocks ring_clk]
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram_256x64 */fakeram7_64x28}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# write_timing_model would count a clock driver into every arc of the views
if {![info exists ::sdc_for_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports {clk ring_clk}]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at each domain's registers
set core_clock [at_mean_arrival clk]
set ring_clock [at_mean_arrival ring_clk]

# Pixel streams from the front end beside the west edge
set pixel_inputs [get_ports {pix*_data[*] pix*_valid pix*_line pix*_tile}]
set_input_delay {*}$core_clock -max 380 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 380 [get_ports pix*_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pix*_ready]

# Candidate stream to defect review across the die
set_output_delay {*}$core_clock -max 510 [get_ports {cand_data[*] cand_valid}]
set_output_delay {*}$core_clock -min 0 [get_ports {cand_data[*] cand_valid}]
set_input_delay {*}$core_clock -max 510 [get_ports cand_ready]
set_input_delay {*}$core_clock -min 0 [get_ports cand_ready]

# Register ring, and the node number, which is static
set ring_inputs [get_ports {ring_in_* ring_id[*]}]
set_input_delay {*}$ring_clock -max 3600 $ring_inputs
set_input_delay {*}$ring_clock -min 0 $ring_inputs
set_output_delay {*}$ring_clock -max 3600 [get_ports ring_out_*]
set_output_delay {*}$ring_clock -min 0 [get_ports ring_out_*]

# Scan on the south edge. Chains 0 to 18 run on clk (0 to 15 through the
# partitions) and chain 19 on ring_clk, with 30% of each period as budget.
set core_scan_inputs {}
set core_scan_outputs {}
for {set chain 0} {$chain < 19} {incr chain} {
  lappend core_scan_inputs "scan_in\[$chain\]"
  lappend core_scan_outputs "scan_out\[$chain\]"
}
set core_scan_budget [expr {0.3 * $core_period}]
set ring_scan_budget [expr {0.3 * $ring_period}]
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_inputs]
set_input_delay {*}$core_clock -min 0 [get_ports $core_scan_inputs]
set_output_delay {*}$core_clock -max $core_scan_budget [get_ports $core_scan_outputs]
set_output_delay {*}$core_clock -min 0 [get_ports $core_scan_outputs]
set_input_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_in[19]}]
set_input_delay {*}$ring_clock -min 0 [get_ports {scan_in[19]}]
set_output_delay {*}$ring_clock -max $ring_scan_budget [get_ports {scan_out[19]}]
set_output_delay {*}$ring_clock -min 0 [get_ports {scan_out[19]}]

# scan_en is timed on clk. Its few ring_clk loads are then a crossing, which
# the bound below covers.
set_input_delay {*}$core_clock -max $core_scan_budget [get_ports scan_en]
set_input_delay {*}$core_clock -min 0 [get_ports scan_en]

# Asynchronous inputs and crossings are bounded to one functional core period,
# so that the bits of a handshake arrive together, and have no hold check.
set crossing_bound 943

# The resets carry a zero delay as the start of their bound
set_input_delay {*}$core_clock 0 [get_ports rst_n]
set_input_delay {*}$ring_clock 0 [get_ports ring_rst_n]
# Each reset feeds only the two-stage synchronizer of its own domain
set_max_delay $crossing_bound -ignore_clock_latency -from [get_ports {rst_n ring_rst_n}]
# Asynchronous, so no hold check
set_false_path -hold -from [get_ports {rst_n ring_rst_n}]

# Core and ring cross only through two-stage synchronizers under four-phase
# handshakes, or as data that a handshake holds stable.
# clk to ring_clk: synchronized or held stable
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk: synchronized or held stable
set_max_delay $crossing_bound -ignore_clock_latency -from [get_clocks ring_clk] -to [get_clocks clk]
# clk to ring_clk: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks clk] -to [get_clocks ring_clk]
# ring_clk to clk: unrelated clocks, no hold check
set_false_path -hold -from [get_clocks ring_clk] -to [get_clocks clk]
