# Netlist of a level's placed database, to run the scan shift simulation
# before the final netlist exists:
#   LEVEL=vca_stripe PLATFORM_DIR=$FLOW_HOME/platforms/asap7 NUM_CORES=2 \
#     openroad -no_init -exit tests/scan_shift/placed_netlist.tcl
source flow/scripts/setup.tcl

read_db $build/3_place.odb
file mkdir build/scan_shift/placed
write_verilog build/scan_shift/placed/$level.v
