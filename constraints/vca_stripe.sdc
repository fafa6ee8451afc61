# vca_stripe constraints, in ps and fF
source /opt/signoff/sdc.tcl

# Mode: func or shift, from sign-off's SIGNOFF_MODE or the flow's ::sdc_mode
if {[info exists ::env(SIGNOFF_MODE)]} {
  set mode $::env(SIGNOFF_MODE)
} elseif {[info exists ::sdc_mode]} {
  set mode $::sdc_mode
} else {
  set mode func
}
set period [dict get {func 943 shift 10000} $mode]

# Core clock
create_clock -name clk -period $period [get_ports clk]
set_clock_uncertainty -setup 28 [get_clocks clk]
set_clock_uncertainty -hold 8 [get_clocks clk]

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
}

# On-chip variation
set_timing_derate -early -cell_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -net_delay 1.05

# The SRAM views are typical only, so they carry 10% instead of 5%.
set sram_cells [get_lib_cells {*/fakeram7_256x32 */fakeram_256x64 */fakeregfile_128x64}]
set_timing_derate -early -cell_delay 0.90 $sram_cells
set_timing_derate -late -cell_delay 1.10 $sram_cells

# Drivers and loads at the boundary
set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [all_inputs -no_clocks]
# write_timing_model would count a clock driver into every arc of the views
if {![info exists ::sdc_for_views]} {
  set_driving_cell -lib_cell BUFx2_ASAP7_75t_L -pin Y [get_ports clk]
}
set_load 4 [all_outputs]

# Budgets count from the mean clock arrival at the registers
set core_clock [at_mean_arrival clk]

# Pixel stream on the west edge, straight from the top's pins: the top's
# 380 ps plus 30 ps for its input buffer and wire to this edge
set pixel_inputs [get_ports {pix_data[*] pix_valid pix_line pix_tile}]
set_input_delay {*}$core_clock -max 410 $pixel_inputs
set_input_delay {*}$core_clock -min 0 $pixel_inputs
set_output_delay {*}$core_clock -max 410 [get_ports pix_ready]
set_output_delay {*}$core_clock -min 0 [get_ports pix_ready]

# Ports to and from the top's column on the east edge, registered on both
# sides. The top side holds its register and up to 240 um of wire.
set east_inputs [get_ports {rst_n ofs_x[*] ofs_y[*] drn_ready cfg_*}]
set_input_delay {*}$core_clock -max 450 $east_inputs
set_input_delay {*}$core_clock -min 0 $east_inputs

set east_outputs [get_ports {corr_* drn_valid drn_data[*] sts_*}]
set_output_delay {*}$core_clock -max 450 $east_outputs
set_output_delay {*}$core_clock -min 0 $east_outputs

# Scan on the south edge, timed in both modes at 30% of the period
set scan_budget [expr {0.3 * $period}]
set scan_inputs [get_ports {scan_en scan_in[*]}]
set_input_delay {*}$core_clock -max $scan_budget $scan_inputs
set_input_delay {*}$core_clock -min 0 $scan_inputs
set_output_delay {*}$core_clock -max $scan_budget [get_ports {scan_out[*]}]
set_output_delay {*}$core_clock -min 0 [get_ports {scan_out[*]}]
