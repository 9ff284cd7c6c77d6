# Partition pin sides

# Place the clock pin at the middle of the south edge
# The top's clock trunk runs in the band under the partitions, where no signal wiring runs east to west, and
# the middle of the edge gives the partition's own tree its shortest reach.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name ck_core -layer M5 -location [list $clock_x [expr {[$die yMin] / double($dbu)}]] -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names {req_* rsp_* spr_* cfg_* sts_* rst_core_n rst_half_n rst_quarter_n div_sync test_mode scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:* -pin_names {dfi_*}
