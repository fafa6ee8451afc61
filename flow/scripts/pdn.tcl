# Power grid of either level
source [file join [file dirname [info script]] setup.tcl]

read_db $build/2_1_floorplan.odb
read_sdc constraints/$level.sdc
prepare_design

# Supply nets
add_global_connection -net VDD -pin_pattern {^VDD$} -power
add_global_connection -net VSS -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails and straps. The partition's M6 straps are its supply pins; the top
# adds M7 over the whole die and takes its pins there.
if {$level eq "vca_stripe"} {
  define_pdn_grid -name core -voltage_domains CORE -pins M6
} else {
  define_pdn_grid -name core -voltage_domains CORE -pins M7
}
add_pdn_stripe -grid core -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core -layers {M1 M2}
add_pdn_connect -grid core -layers {M2 M5}
add_pdn_connect -grid core -layers {M5 M6}

# V6 cuts must stand 45 nm apart, and pdngen packs them at 34 nm
set v6_cut_pitch {0.078 0.078}
if {$level eq "natron_vca"} {
  add_pdn_stripe -grid core -layer M7 -width 0.544 -spacing 0.224 -pitch 10.8 -offset 2.0
  add_pdn_connect -grid core -layers {M6 M7} -cut_pitch $v6_cut_pitch

  # Partitions join the top where its M7 straps cross their M6 pins. The halo
  # keeps the top's own M5 and M6 out of the partitions' 1.08 um margin, which
  # their abstract leaves free of obstruction.
  define_pdn_grid -name partitions -voltage_domains CORE -macro -cells vca_stripe -halo {1.5 1.5 1.5 1.5}
  add_pdn_connect -grid partitions -layers {M6 M7} -cut_pitch $v6_cut_pitch
}

# SRAM supply pins run on M4 and meet the M5 straps
define_pdn_grid -name sram -voltage_domains CORE -macro -cells $sram_names -halo {2 2 2 2}
add_pdn_connect -grid sram -layers {M4 M5}

pdngen

write_db $build/2_2_pdn.odb
