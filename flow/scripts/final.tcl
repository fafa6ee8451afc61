# Fill, final database, netlist and DEF, extraction and timing at both corners
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_3_eco.odb
set block [ord::get_db_block]
prepare_design

filler_placement {FILLERxp5_ASAP7_75t_L FILLER_ASAP7_75t_L FILLERxp5_ASAP7_75t_SL FILLER_ASAP7_75t_SL}
check_placement -verbose
global_connect
write_db $build/6_final.odb
write_def $build/6_final.def
set physical {}
foreach lib [[ord::get_db] getLibs] {
  foreach master [$lib getMasters] {
    if {[regexp {^(FILLER|DECAP|TAPCELL)} [$master getName]]} {
      lappend physical [$master getName]
    }
  }
}
write_verilog -remove_cells $physical $build/6_final.v

# Parasitics
define_process_corner -ext_model_index 0 X
extract_parasitics -ext_model_file $platform/rcx_patterns.rules
write_spef $build/6_final.spef
foreach corner [dict keys $corner_tags] {
  read_spef -corner $corner $build/6_final.spef
}

set ::clock_tree_built 1
foreach mode {func shift} {
  set ::sdc_mode $mode
  read_sdc constraints/$level.sdc
  set_propagated_clock [all_clocks]
  write_stage_report $build/6_final_$mode.rpt "mode $mode, "
}
