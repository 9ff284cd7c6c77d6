# Partition pin sides

# Place the clock pin at the middle of the north edge
# From the east end, where the pin placer put it, the pin was 174 um from the middle of the partition
# and 80 um farther along the top's trunk; here it is 94 um from the middle.
set die [[ord::get_db_block] getDieArea]
set dbu [[ord::get_db_tech] getDbUnitsPerMicron]
set clock_x [expr {([$die xMin] + [$die xMax]) / 2.0 / $dbu}]
place_pin -pin_name ck_core -layer M5 -location [list $clock_x [expr {[$die yMax] / double($dbu)}]] -force_to_die_boundary

set_io_pin_constraint -region top:* -pin_names {req_* rsp_* spr_* cfg_* sts_* rst_core_n rst_half_n rst_quarter_n div_sync test_mode scan_en scan_in* scan_out*}
set_io_pin_constraint -region bottom:* -pin_names {dfi_*}
