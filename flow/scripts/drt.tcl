# Detailed routing of either level
source [file join [file dirname [info script]] setup.tcl]

read_db $build/5_1_grt.odb
prepare_design
if {![grt::have_routes]} {
  error "No global routes in 5_1_grt.odb"
}
detailed_route -output_drc $build/5_2_route_drc.rpt \
  -droute_end_iter 64 -verbose 1
check_antennas -report_file $build/5_2_antenna.rpt
if {![design_is_routed]} {
  error "Unrouted nets after detailed routing"
}
write_db $build/5_2_route.odb
