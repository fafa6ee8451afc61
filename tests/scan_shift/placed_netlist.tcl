# Netlist of a level's placed database, to run the scan shift simulation
# before the final netlist exists. STAGE picks a later database (4_cts).
#   LEVEL=vca_stripe PLATFORM_DIR=$FLOW_HOME/platforms/asap7 NUM_CORES=2 \
#     openroad -no_init -exit tests/scan_shift/placed_netlist.tcl
source flow/scripts/setup.tcl

set stage 3_place
if {[info exists ::env(STAGE)]} {
  set stage $::env(STAGE)
}
read_db $build/$stage.odb
set folder build/scan_shift/[expr {$stage eq "3_place" ? "placed" : $stage}]
file mkdir $folder
write_verilog $folder/$level.v
