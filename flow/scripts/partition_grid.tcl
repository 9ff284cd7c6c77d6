# Partition power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails on M1 and M2, straps on M5 and M6
# The M6 straps are the partition's supply pins, where the top's via stacks land.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M6
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}

# Join the line buffers' M4 pins to the M5 straps above them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}

# Cross the table SRAMs with M5 straps at 1.08 um, joined to the M6 straps over them
# A repair table SRAM draws up to 5.7 mA at sign-off's workload power, and through the three M5 straps of the
# 5.4 um pitch it dropped 11.3 mV. The narrow halo keeps the rails beside it on the core's straps.
define_pdn_grid -name table_sram_grid -voltage_domains CORE -macro -cells {fakeram7_64x28 fakeram7_256x32} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid table_sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid table_sram_grid -layers {M4 M5}
add_pdn_connect -grid table_sram_grid -layers {M5 M6}
