# Partition ports, loads and derates

# Group the ports by interface
set host_inputs [get_ports {req_valid req_write req_kind* req_lane* req_tag* req_bg* req_bank* req_row* req_line* req_data* req_poison rsp_room* rsp_index*}]
set host_outputs [get_ports {req_ready req_credit_host* req_credit_ctl* rsp_valid rsp_ctl rsp_lane* rsp_tag* rsp_write rsp_poison rsp_data* rsp_want*}]
set sparing_inputs [get_ports {spr_cmd_*}]
set sparing_outputs [get_ports {spr_ready spr_evt_*}]
set config_inputs [get_ports {cfg_* sts_sel*}]
set status_outputs [get_ports {sts_data* sts_summary*}]
set dfi_inputs [get_ports {dfi_rddata[*] dfi_rddata_valid*}]
set dfi_outputs [get_ports {dfi_cs_n* dfi_address* dfi_wrdata_en* dfi_wrdata[*] dfi_rddata_en*}]
set reset_inputs [get_ports {rst_core_n rst_half_n rst_quarter_n}]
set test_inputs [get_ports {test_mode scan_en}]
set scan_inputs [get_ports {scan_in*}]
set scan_outputs [get_ports {scan_out*}]

# Drive inputs as the top's buffers do
# The timing views are written with SDC_NO_DRIVERS set, because a driver on the clock port is counted into every arc of the view.
if {![info exists ::env(SDC_NO_DRIVERS)]} {
    set_driving_cell -lib_cell BUFx4_ASAP7_75t_R -pin Y [all_inputs]
}
set_load 2.0 [all_outputs]

# Derate cells and nets
set_timing_derate -early -cell_delay 0.95
set_timing_derate -early -net_delay 0.95
set_timing_derate -late -cell_delay 1.05
set_timing_derate -late -net_delay 1.05

# Derate the SRAMs further, because they have a typical view only
set_timing_derate -cell_delay -early 0.90 [get_lib_cells */fakeram7_*]
set_timing_derate -cell_delay -late 1.10 [get_lib_cells */fakeram7_*]
