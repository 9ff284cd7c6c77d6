// DDR5 subchannel partition

module dmc_subchannel #(
  parameter int QUEUE_DEPTH = 48
) (
  input logic ck_core,
  input logic rst_core_n,
  input logic rst_half_n,
  input logic rst_quarter_n,
  input logic div_sync,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic test_mode,
  input logic scan_en,
  input logic [7:0] scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [7:0] scan_out,

  input logic req_valid,
  output logic req_ready,
  input logic req_write,
  input logic [1:0] req_kind,
  input logic [1:0] req_lane,
  input logic [7:0] req_tag,
  input logic [2:0] req_bg,
  input logic [1:0] req_bank,
  input logic [15:0] req_row,
  input logic [5:0] req_line,
  input logic [511:0] req_data,
  input logic req_poison,
  output logic [1:0] req_credit_host,
  output logic [1:0] req_credit_ctl,

  output logic rsp_valid,
  output logic rsp_ctl,
  output logic [1:0] rsp_lane,
  output logic [7:0] rsp_tag,
  output logic rsp_write,
  output logic rsp_poison,
  output logic [511:0] rsp_data,
  input logic [4:0] rsp_room,
  input logic [1:0] rsp_index,
  output logic [3:0] rsp_want,

  input logic spr_cmd_valid,
  input logic [3:0] spr_cmd_op,
  input logic spr_cmd_way,
  input logic [4:0] spr_cmd_bank,
  input logic [15:0] spr_cmd_row,
  input logic [7:0] spr_cmd_index,
  input logic [31:0] spr_cmd_data,
  output logic spr_ready,
  output logic spr_evt_valid,
  output logic [2:0] spr_evt_op,
  output logic [6:0] spr_evt_line,

  input logic cfg_valid,
  input logic [3:0] cfg_addr,
  input logic [31:0] cfg_data,
  input logic [2:0] sts_sel,
  output logic [31:0] sts_data,
  output logic [3:0] sts_summary,

  output logic [3:0] dfi_cs_n,
  output logic [55:0] dfi_address,
  output logic [3:0] dfi_wrdata_en,
  output logic [319:0] dfi_wrdata,
  output logic [3:0] dfi_rddata_en,
  input logic [319:0] dfi_rddata,
  input logic [3:0] dfi_rddata_valid
);

  // Clocks and resets
  logic ck_half;
  logic ck_quarter;
  logic ck_work;
  logic work_enable;
  logic [1:0] phase;
  logic half_edge;
  logic [1:0] half_slot;
  logic restart;
  logic rst_core;
  logic rst_half;
  logic rst_quarter;
  logic core_busy;
  logic data_busy;
  logic status_busy;

  // Host side
  logic host_valid;
  logic host_write;
  logic [1:0] host_kind;
  logic [1:0] host_lane;
  logic [7:0] host_tag;
  logic [4:0] host_bank;
  logic [15:0] host_row;
  logic [5:0] host_line;
  logic [511:0] host_data;
  logic host_poison;
  logic completion_backlog;

  // Core interface
  logic new_valid;
  logic new_write;
  logic [1:0] new_kind;
  logic [1:0] new_lane;
  logic [7:0] new_tag;
  logic [4:0] new_bank;
  logic [15:0] new_row;
  logic [5:0] new_line;
  logic new_poison;
  logic [5:0] new_wbuf_slot;
  logic rbuf_available;
  logic credit_host_pulse;
  logic credit_ctl_pulse;
  logic rd_issue_valid;
  logic [1:0] rd_issue_lane;
  logic [7:0] rd_issue_tag;
  logic rd_issue_ctl;
  logic wr_data_start;
  logic [5:0] wr_data_slot;
  logic wr_data_poison;
  logic wr_done_valid;
  logic [1:0] wr_done_lane;
  logic [7:0] wr_done_tag;
  logic wr_done_ctl;
  logic [7:0] status_occupancy;
  logic [15:0] status_refresh_count;
  logic [15:0] status_state;

  // Configuration
  logic [31:0] cfg_timing0;
  logic [31:0] cfg_timing1;
  logic [31:0] cfg_timing2;
  logic [31:0] cfg_timing3;
  logic [31:0] cfg_refresh;
  logic [31:0] cfg_ppr;
  logic [31:0] cfg_control;

  // Write-data buffer
  logic [1:0] wbuf_host_access;
  logic [5:0] wbuf_host_address0;
  logic [5:0] wbuf_host_address1;
  logic [255:0] wbuf_write_data0;
  logic [255:0] wbuf_write_data1;
  logic [1:0] wbuf_dfi_access;
  logic [5:0] wbuf_dfi_address0;
  logic [5:0] wbuf_dfi_address1;
  logic [255:0] wbuf_read_data0;
  logic [255:0] wbuf_read_data1;
  logic wbuf_allocate;
  logic wbuf_release;
  logic [5:0] wbuf_release_slot;
  logic [5:0] wbuf_free_slot;
  logic [6:0] wbuf_free_count;
  logic wbuf_in_use;
  logic gearbox_busy;

  // Read-return buffer
  logic [1:0] rbuf_host_access;
  logic [5:0] rbuf_host_address0;
  logic [5:0] rbuf_host_address1;
  logic [1:0] rbuf_dfi_access;
  logic [5:0] rbuf_dfi_address;
  logic [255:0] rbuf_write_data;
  logic [255:0] rbuf_read_data0;
  logic [255:0] rbuf_read_data1;
  logic [5:0] read_line;
  logic read_expected;
  logic line_done;
  logic line_poison;
  logic return_busy;
  logic dfi_busy;
  logic [15:0] corrected_count;
  logic [15:0] uncorrectable_count;

  dmc_clocking u_clocking (
    .ck_core(ck_core),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync),
    .scan_en(scan_en),
    .work_request(core_busy || data_busy),
    .ck_half(ck_half),
    .ck_quarter(ck_quarter),
    .ck_work(ck_work),
    .work_enable(work_enable),
    .phase(phase),
    .half_edge(half_edge),
    .half_slot(half_slot),
    .restart(restart),
    .rst_core(rst_core),
    .rst_half(rst_half),
    .rst_quarter(rst_quarter)
  );

  dmc_host_port u_host_port (
    .ck_core(ck_core),
    .ck_half(ck_half),
    .rst_core(rst_core),
    .rst_half(rst_half),
    .div_sync(div_sync),
    .restart(restart),
    .half_edge(half_edge),
    .core_accepting(status_state[0]),
    .credit_host_pulse(credit_host_pulse),
    .credit_ctl_pulse(credit_ctl_pulse),
    .credit_hold(completion_backlog),
    .req_valid(req_valid),
    .req_ready(req_ready),
    .req_write(req_write),
    .req_kind(req_kind),
    .req_lane(req_lane),
    .req_tag(req_tag),
    .req_bg(req_bg),
    .req_bank(req_bank),
    .req_row(req_row),
    .req_line(req_line),
    .req_data(req_data),
    .req_poison(req_poison),
    .req_credit_host(req_credit_host),
    .req_credit_ctl(req_credit_ctl),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_kind(host_kind),
    .host_lane(host_lane),
    .host_tag(host_tag),
    .host_bank(host_bank),
    .host_row(host_row),
    .host_line(host_line),
    .host_data(host_data),
    .host_poison(host_poison)
  );

  dmc_gearbox u_gearbox (
    .ck_core(ck_core),
    .ck_work(ck_work),
    .rst_core(rst_core),
    .half_edge(half_edge),
    .host_valid(host_valid),
    .host_write(host_write),
    .host_kind(host_kind),
    .host_lane(host_lane),
    .host_tag(host_tag),
    .host_bank(host_bank),
    .host_row(host_row),
    .host_line(host_line),
    .host_data(host_data),
    .host_poison(host_poison),
    .free_slot(wbuf_free_slot),
    .new_valid(new_valid),
    .new_write(new_write),
    .new_kind(new_kind),
    .new_lane(new_lane),
    .new_tag(new_tag),
    .new_bank(new_bank),
    .new_row(new_row),
    .new_line(new_line),
    .new_poison(new_poison),
    .new_wbuf_slot(new_wbuf_slot),
    .wbuf_access(wbuf_host_access),
    .wbuf_address0(wbuf_host_address0),
    .wbuf_address1(wbuf_host_address1),
    .wbuf_data0(wbuf_write_data0),
    .wbuf_data1(wbuf_write_data1),
    .wbuf_allocate(wbuf_allocate),
    .gearbox_busy(gearbox_busy)
  );

  // Write-data buffer slots
  dmc_slot_pool u_wbuf_pool (
    .clk(ck_work),
    .reset(rst_core),
    .allocate(wbuf_allocate),
    .allocate_slot(new_wbuf_slot),
    .release_valid(wbuf_release),
    .release_slot(wbuf_release_slot),
    .free_slot(wbuf_free_slot),
    .free_count(wbuf_free_count),
    .in_use(wbuf_in_use)
  );

  dmc_line_buffer #(
    .HOST_WRITES(1'b1)
  ) u_wbuf (
    .clk(ck_work),
    .host_access(wbuf_host_access),
    .host_address0(wbuf_host_address0),
    .host_address1(wbuf_host_address1),
    .dfi_access(wbuf_dfi_access),
    .dfi_address0(wbuf_dfi_address0),
    .dfi_address1(wbuf_dfi_address1),
    .write_data0(wbuf_write_data0),
    .write_data1(wbuf_write_data1),
    .read_data0(wbuf_read_data0),
    .read_data1(wbuf_read_data1)
  );

  dmc_line_buffer #(
    .HOST_WRITES(1'b0)
  ) u_rbuf (
    .clk(ck_work),
    .host_access(rbuf_host_access),
    .host_address0(rbuf_host_address0),
    .host_address1(rbuf_host_address1),
    .dfi_access(rbuf_dfi_access),
    .dfi_address0(rbuf_dfi_address),
    .dfi_address1(rbuf_dfi_address),
    .write_data0(rbuf_write_data),
    .write_data1(rbuf_write_data),
    .read_data0(rbuf_read_data0),
    .read_data1(rbuf_read_data1)
  );

  dmc_dfi_data u_dfi_data (
    .ck_work(ck_work),
    .rst_core(rst_core),
    .rst_quarter(rst_quarter),
    .wr_data_start(wr_data_start),
    .wr_data_slot(wr_data_slot),
    .wr_data_poison(wr_data_poison),
    .wbuf_read_data0(wbuf_read_data0),
    .wbuf_read_data1(wbuf_read_data1),
    .wbuf_access(wbuf_dfi_access),
    .wbuf_address0(wbuf_dfi_address0),
    .wbuf_address1(wbuf_dfi_address1),
    .wbuf_release(wbuf_release),
    .wbuf_release_slot(wbuf_release_slot),
    .dfi_wrdata_en(dfi_wrdata_en),
    .dfi_wrdata(dfi_wrdata),
    .dfi_rddata(dfi_rddata),
    .dfi_rddata_valid(dfi_rddata_valid),
    .read_expected(read_expected),
    .read_line(read_line),
    .rbuf_access(rbuf_dfi_access),
    .rbuf_address(rbuf_dfi_address),
    .rbuf_write_data(rbuf_write_data),
    .line_done(line_done),
    .line_poison(line_poison),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .busy(dfi_busy)
  );

  dmc_return_scheduler u_return (
    .ck_work(ck_work),
    .ck_half(ck_half),
    .rst_core(rst_core),
    .rst_half(rst_half),
    .restart(restart),
    .div_sync(div_sync),
    .half_edge(half_edge),
    .half_slot(half_slot),
    .partition_index(rsp_index),
    .rd_issue_valid(rd_issue_valid),
    .rd_issue_lane(rd_issue_lane),
    .rd_issue_tag(rd_issue_tag),
    .rd_issue_ctl(rd_issue_ctl),
    .wr_done_valid(wr_done_valid),
    .wr_done_lane(wr_done_lane),
    .wr_done_tag(wr_done_tag),
    .wr_done_ctl(wr_done_ctl),
    .read_line(read_line),
    .read_expected(read_expected),
    .line_done(line_done),
    .line_poison(line_poison),
    .rbuf_access(rbuf_host_access),
    .rbuf_address0(rbuf_host_address0),
    .rbuf_address1(rbuf_host_address1),
    .rbuf_read_data0(rbuf_read_data0),
    .rbuf_read_data1(rbuf_read_data1),
    .rsp_room(rsp_room),
    .rsp_want(rsp_want),
    .rsp_valid(rsp_valid),
    .rsp_ctl(rsp_ctl),
    .rsp_lane(rsp_lane),
    .rsp_tag(rsp_tag),
    .rsp_write(rsp_write),
    .rsp_poison(rsp_poison),
    .rsp_data(rsp_data),
    .rbuf_available(rbuf_available),
    .completion_backlog(completion_backlog),
    .busy(return_busy)
  );

  // Collect busy terms for the idle gate
  // Each term is up one cycle before the ck_work edge it needs, because the gate enable is
  // registered once more in the clocking unit.
  assign data_busy = host_valid || gearbox_busy || wbuf_in_use || dfi_busy || return_busy;

  dmc_core #(
    .QUEUE_DEPTH(QUEUE_DEPTH)
  ) u_core (
    .ck_core(ck_core),
    .ck_work(ck_work),
    .ck_quarter(ck_quarter),
    .rst_core(rst_core),
    .rst_quarter(rst_quarter),
    .phase(phase),
    .restart(restart),
    .new_valid(new_valid),
    .new_write(new_write),
    .new_kind(new_kind),
    .new_lane(new_lane),
    .new_tag(new_tag),
    .new_bank(new_bank),
    .new_row(new_row),
    .new_line(new_line),
    .new_poison(new_poison),
    .new_wbuf_slot(new_wbuf_slot),
    .rbuf_available(rbuf_available),
    .spr_cmd_valid(spr_cmd_valid),
    .spr_cmd_op(spr_cmd_op),
    .spr_cmd_way(spr_cmd_way),
    .spr_cmd_bank(spr_cmd_bank),
    .spr_cmd_row(spr_cmd_row),
    .spr_cmd_index(spr_cmd_index),
    .spr_cmd_data(spr_cmd_data),
    .cfg_timing0(cfg_timing0),
    .cfg_timing1(cfg_timing1),
    .cfg_timing2(cfg_timing2),
    .cfg_timing3(cfg_timing3),
    .cfg_refresh(cfg_refresh),
    .cfg_ppr(cfg_ppr),
    .cfg_control(cfg_control),
    .credit_host_pulse(credit_host_pulse),
    .credit_ctl_pulse(credit_ctl_pulse),
    .rd_issue_valid(rd_issue_valid),
    .rd_issue_lane(rd_issue_lane),
    .rd_issue_tag(rd_issue_tag),
    .rd_issue_ctl(rd_issue_ctl),
    .wr_data_start(wr_data_start),
    .wr_data_slot(wr_data_slot),
    .wr_data_poison(wr_data_poison),
    .wr_done_valid(wr_done_valid),
    .wr_done_lane(wr_done_lane),
    .wr_done_tag(wr_done_tag),
    .wr_done_ctl(wr_done_ctl),
    .core_busy(core_busy),
    .spr_ready(spr_ready),
    .spr_evt_valid(spr_evt_valid),
    .spr_evt_op(spr_evt_op),
    .spr_evt_line(spr_evt_line),
    .dfi_cs_n(dfi_cs_n),
    .dfi_address(dfi_address),
    .dfi_rddata_en(dfi_rddata_en),
    .status_occupancy(status_occupancy),
    .status_refresh_count(status_refresh_count),
    .status_state(status_state)
  );

  dmc_config u_config (
    .ck_quarter(ck_quarter),
    .rst_quarter(rst_quarter),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .cfg_timing0(cfg_timing0),
    .cfg_timing1(cfg_timing1),
    .cfg_timing2(cfg_timing2),
    .cfg_timing3(cfg_timing3),
    .cfg_refresh(cfg_refresh),
    .cfg_ppr(cfg_ppr),
    .cfg_control(cfg_control)
  );

  // Report the partition busy through tRFC, which the idle gate leaves out
  // Status bits 1 and 2 together are the refresh sequencer's hold, which covers tRFC.
  assign status_busy = core_busy || data_busy || status_state[1] || status_state[2];

  dmc_status u_status (
    .ck_quarter(ck_quarter),
    .rst_quarter(rst_quarter),
    .sts_sel(sts_sel),
    .corrected_count(corrected_count),
    .uncorrectable_count(uncorrectable_count),
    .occupancy(status_occupancy),
    .refresh_count(status_refresh_count),
    .state(status_state),
    .idle(!status_busy),
    .ready(req_ready),
    .sts_data(sts_data),
    .sts_summary(sts_summary)
  );

  // Check for a free write line
  // The queue, its credits and the writes between issue and burst never hold more than 64.
  always_ff @(posedge ck_work) begin
    if (!rst_core) begin
      assert (!(wbuf_allocate && wbuf_free_count == 7'd0))
        else $error("subchannel: write data with no free buffer line");
    end
  end

  // Check the host side of the buffers and the DFI against the work gate
  // The enable sampled at a ck_core edge decides whether that edge passes, so a host-side access
  // must find it high, and the DFI registers must rest at deselect through every cycle the gate held.
  property host_access_open;
    @(posedge ck_core) disable iff (rst_core || scan_en)
      (wbuf_host_access != 2'b00 || wbuf_allocate || rbuf_host_access != 2'b00) |-> work_enable;
  endproperty

  property dfi_quiet_closed;
    @(posedge ck_core) disable iff (rst_core || scan_en)
      !$past(work_enable) |-> dfi_cs_n == 4'b1111 && dfi_wrdata_en == 4'b0000 && dfi_rddata_en == 4'b0000;
  endproperty

  assert property (host_access_open)
    else $error("subchannel: host-side buffer access with ck_work closed");

  assert property (dfi_quiet_closed)
    else $error("subchannel: DFI command or data enable held with ck_work closed");

  // Tie off scan until the chains are stitched after placement
  assign scan_out = 8'd0;

endmodule
