# Top power grid

# Connect supplies
add_global_connection -net VDD -inst_pattern {.*} -pin_pattern {^VDD$} -power
add_global_connection -net VSS -inst_pattern {.*} -pin_pattern {^VSS$} -ground
global_connect
set_voltage_domain -name CORE -power VDD -ground VSS

# Rails, M5 and M6 straps outside the partitions, and the M8 and M9 mesh over all
# The partitions' abstracts block M1 to M6, so the lower straps stop at their edges. M6 and M8 both run
# east to west and can't meet, so M7 straps carry the via stacks between them.
# V6 and V8 cuts are spread with -cut_pitch, because the default arrays break the kit's via spacing there.
define_pdn_grid -name core_grid -voltage_domains CORE -pins M9

# Fit the M8 pairs to the core's height, so that both nets have a strap along each edge
# A pair (VSS, VDD) is 4.8 um wide. With a fixed 21.6 um pitch the north edge had only a VSS strap, and the
# west column's top SRAM was fed over 20 um of M7 (27 mV of drop).
# Each partition's whole current (about 98 mA) enters the top's grid at the middle of the partition, where
# the drop analysis places the block's supply terminal. With M7, M8 and M9 at about 21.6 um that point sat
# 24 mV below the supply. M8 and M9 now run at about 10.8 um, and the partitions' own grid below adds M7.
set core [[ord::get_db_block] getCoreArea]
set core_height [expr {([$core yMax] - [$core yMin]) / double([ord::microns_to_dbu 1.0])}]
set mesh_pairs [expr {int(ceil(($core_height - 4.8) / 10.8)) + 1}]
set mesh_pitch [expr {floor(($core_height - 4.8) / ($mesh_pairs - 1) * 1000.0) / 1000.0}]
add_pdn_stripe -grid core_grid -layer M1 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M2 -width 0.018 -pitch 0.54 -offset 0 -followpins
add_pdn_stripe -grid core_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 5.4 -offset 0.3
add_pdn_stripe -grid core_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 5.4 -offset 0.513
add_pdn_stripe -grid core_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 21.6 -offset 2.0
add_pdn_stripe -grid core_grid -layer M8 -width 1.6 -spacing 1.6 -pitch $mesh_pitch -offset 0
add_pdn_stripe -grid core_grid -layer M9 -width 1.6 -spacing 1.6 -pitch 10.8 -offset 2.0
add_pdn_connect -grid core_grid -layers {M1 M2}
add_pdn_connect -grid core_grid -layers {M2 M5}
add_pdn_connect -grid core_grid -layers {M5 M6}
add_pdn_connect -grid core_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid core_grid -layers {M7 M8}
add_pdn_connect -grid core_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Join the line buffers' M4 pins to the M5 straps across them
define_pdn_grid -name sram_grid -voltage_domains CORE -macro -cells {fakeram7_64x256} -halo {2.0 2.0 2.0 2.0}
add_pdn_connect -grid sram_grid -layers {M4 M5}

# Cross the log SRAM with M5 straps at 1.08 um
define_pdn_grid -name log_sram_grid -voltage_domains CORE -macro -cells {fakeram7_2048x39} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid log_sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_connect -grid log_sram_grid -layers {M4 M5}
add_pdn_connect -grid log_sram_grid -layers {M5 M6}

# Give the progress SRAM a stack of its own from its M4 pins up to the M9 straps
# Its 5.7 mA otherwise reached the M8 mesh over one M7 strap and 10 um of it.
define_pdn_grid -name progress_sram_grid -voltage_domains CORE -macro -cells {fakeram7_64x28} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid progress_sram_grid -layer M5 -width 0.12 -spacing 0.072 -pitch 1.08 -offset 0.3
add_pdn_stripe -grid progress_sram_grid -layer M6 -width 0.288 -spacing 0.096 -pitch 1.08 -offset 0.2
add_pdn_stripe -grid progress_sram_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 2.4 -offset 0.3
# M8 straps stay under 1 um wide, since from that width on the two nets need 1 um apart.
add_pdn_stripe -grid progress_sram_grid -layer M8 -width 0.9 -spacing 0.7 -pitch 3.2 -offset 0.2
add_pdn_connect -grid progress_sram_grid -layers {M4 M5}
add_pdn_connect -grid progress_sram_grid -layers {M5 M6}
add_pdn_connect -grid progress_sram_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid progress_sram_grid -layers {M7 M8}
add_pdn_connect -grid progress_sram_grid -layers {M8 M9} -cut_pitch {0.114 0.114}

# Cross each partition with M7 straps at 5.4 um, joined to its M6 straps and to the M8 mesh
# Over the strip M7 stays at 21.6 um for its signals. At 5.4 um there, the router sent short nets at the
# channel mouths down through the south band, and 21 pins missed slew.
define_pdn_grid -name partition_grid -voltage_domains CORE -macro -cells {dmc_subchannel} -halo {0.5 0.5 0.5 0.5}
add_pdn_stripe -grid partition_grid -layer M7 -width 0.544 -spacing 0.544 -pitch 5.4 -offset 2.0
add_pdn_connect -grid partition_grid -layers {M6 M7} -cut_pitch {0.078 0.078}
add_pdn_connect -grid partition_grid -layers {M7 M8}
