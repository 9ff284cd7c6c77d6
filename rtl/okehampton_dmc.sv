// Okehampton-DMC top level

module okehampton_dmc
  import okh_pkg::*;
#(
  parameter int QUEUE_DEPTH = 48,
  parameter int REQUEST_FIFO_DEPTH = 2,
  parameter int EGRESS_FIFO_DEPTH = 4
) (
  input logic ck_core,
  input logic ck_scan,
  input logic rst_core_n,
  input logic rst_half_n,
  input logic rst_quarter_n,
  input logic div_sync,
  input logic test_mode,
  input logic scan_en,
  input logic [39:0] scan_in,
  output logic [39:0] scan_out,
  output logic ck_half_phase,
  input logic host_req0_valid,
  output logic host_req0_ready,
  input logic host_req0_write,
  input logic [28:0] host_req0_addr,
  input logic [7:0] host_req0_tag,
  input logic [511:0] host_req0_data,
  output logic host_rsp0_valid,
  input logic host_rsp0_ready,
  output logic [7:0] host_rsp0_tag,
  output logic host_rsp0_write,
  output logic host_rsp0_poison,
  output logic [511:0] host_rsp0_data,
  input logic host_req1_valid,
  output logic host_req1_ready,
  input logic host_req1_write,
  input logic [28:0] host_req1_addr,
  input logic [7:0] host_req1_tag,
  input logic [511:0] host_req1_data,
  output logic host_rsp1_valid,
  input logic host_rsp1_ready,
  output logic [7:0] host_rsp1_tag,
  output logic host_rsp1_write,
  output logic host_rsp1_poison,
  output logic [511:0] host_rsp1_data,
  input logic host_req2_valid,
  output logic host_req2_ready,
  input logic host_req2_write,
  input logic [28:0] host_req2_addr,
  input logic [7:0] host_req2_tag,
  input logic [511:0] host_req2_data,
  output logic host_rsp2_valid,
  input logic host_rsp2_ready,
  output logic [7:0] host_rsp2_tag,
  output logic host_rsp2_write,
  output logic host_rsp2_poison,
  output logic [511:0] host_rsp2_data,
  input logic host_req3_valid,
  output logic host_req3_ready,
  input logic host_req3_write,
  input logic [28:0] host_req3_addr,
  input logic [7:0] host_req3_tag,
  input logic [511:0] host_req3_data,
  output logic host_rsp3_valid,
  input logic host_rsp3_ready,
  output logic [7:0] host_rsp3_tag,
  output logic host_rsp3_write,
  output logic host_rsp3_poison,
  output logic [511:0] host_rsp3_data,
  input logic axil_awvalid,
  output logic axil_awready,
  input logic [11:0] axil_awaddr,
  input logic axil_wvalid,
  output logic axil_wready,
  input logic [31:0] axil_wdata,
  input logic [3:0] axil_wstrb,
  output logic axil_bvalid,
  input logic axil_bready,
  output logic [1:0] axil_bresp,
  input logic axil_arvalid,
  output logic axil_arready,
  input logic [11:0] axil_araddr,
  output logic axil_rvalid,
  input logic axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0] axil_rresp,
  output logic [3:0] dfi0_cs_n,
  output logic [55:0] dfi0_address,
  output logic [3:0] dfi0_wrdata_en,
  output logic [319:0] dfi0_wrdata,
  output logic [3:0] dfi0_rddata_en,
  input logic [319:0] dfi0_rddata,
  input logic [3:0] dfi0_rddata_valid,
  output logic [3:0] dfi1_cs_n,
  output logic [55:0] dfi1_address,
  output logic [3:0] dfi1_wrdata_en,
  output logic [319:0] dfi1_wrdata,
  output logic [3:0] dfi1_rddata_en,
  input logic [319:0] dfi1_rddata,
  input logic [3:0] dfi1_rddata_valid,
  output logic [3:0] dfi2_cs_n,
  output logic [55:0] dfi2_address,
  output logic [3:0] dfi2_wrdata_en,
  output logic [319:0] dfi2_wrdata,
  output logic [3:0] dfi2_rddata_en,
  input logic [319:0] dfi2_rddata,
  input logic [3:0] dfi2_rddata_valid,
  output logic [3:0] dfi3_cs_n,
  output logic [55:0] dfi3_address,
  output logic [3:0] dfi3_wrdata_en,
  output logic [319:0] dfi3_wrdata,
  output logic [3:0] dfi3_rddata_en,
  input logic [319:0] dfi3_rddata,
  input logic [3:0] dfi3_rddata_valid
);

  logic ck_root;
  logic ck_half;
  logic ck_quarter;
  logic div_sync_retimed;
  logic rst_core;
  logic rst_half;
  logic rst_quarter;
  logic cold_reset;
  logic restart;
  logic half_edge_next;
  logic quarter_edge_next;
  logic half_edge_ahead;
  logic transfer_edge_ahead;
  logic restart_ahead;
  logic lane_reset;
  logic room_reset;
  logic arbiter_enable;
  logic host_enable;
  logic bg_hash;

  logic [3:0] candidate_valid;
  logic [1:0] candidate_partition [4];
  logic [3:0] lane_grant;
  logic [3:0] partition_granted;
  request_t lane_request [4];
  logic [3:0] lane_destination [4];
  egress_t egress_head [4];
  logic [3:0] egress_head_valid;
  logic [3:0] egress_head_pending;
  logic [3:0] egress_moved;
  logic [3:0] egress_room [4];
  logic [3:0] launching [4];

  request_t bus_a;
  logic [3:0] bus_a_destination;
  request_t bus_b;
  logic [3:0] bus_b_destination;
  response_t response_bus_a;
  response_t response_bus_b;
  logic [3:0] response_lanes;

  request_t fifo_head [4];
  logic [3:0] fifo_head_valid;
  logic [2:0] fifo_count [4];

  logic [3:0] req_ready;
  logic [1:0] req_credit_host [4];
  logic [1:0] req_credit_ctl [4];
  response_t partition_response [4];
  logic [4:0] rsp_room [4];
  logic [3:0] rsp_want [4];
  logic [3:0] wanted [4];
  logic [3:0] ready_q;
  logic [1:0] credit_host_q [4];
  logic [1:0] credit_ctl_q [4];

  logic offer_valid;
  logic [1:0] offer_partition;
  logic [1:0] offer_bus_partition;
  request_t offer;
  logic control_slot_first;
  logic [4:0] control_slot_first_copy;
  logic control_slot_second;

  logic [3:0] command_send;
  logic [3:0] command_op;
  logic command_way;
  logic [4:0] command_bank;
  logic [15:0] command_row;
  logic [7:0] command_index;
  logic [31:0] command_data;
  logic [3:0] command_taken;
  logic [3:0] spr_cmd_valid;
  logic [3:0] spr_cmd_op [4];
  logic [3:0] spr_cmd_way;
  logic [4:0] spr_cmd_bank [4];
  logic [15:0] spr_cmd_row [4];
  logic [7:0] spr_cmd_index [4];
  logic [31:0] spr_cmd_data [4];
  logic [3:0] spr_ready;
  logic [3:0] spr_evt_valid;
  logic [2:0] spr_evt_op [4];
  logic [6:0] spr_evt_line [4];
  logic [3:0] event_select;
  logic [3:0] event_select_q;
  logic [3:0] event_valid_q;
  logic [2:0] event_op_q [4];
  logic [6:0] event_line_q [4];
  logic event_valid;
  logic [2:0] event_op;
  logic [6:0] event_line;

  logic write_valid;
  logic [11:2] write_address;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic [11:2] read_address;
  logic [31:0] read_data;
  logic cfg_valid;
  logic [3:0] cfg_addr;
  logic [31:0] cfg_data;
  logic [2:0] sts_sel;
  logic [31:0] sts_data [4];
  logic [3:0] sts_summary [4];
  logic [3:0] stage_cfg_valid;
  logic [3:0] stage_cfg_addr [4];
  logic [31:0] stage_cfg_data [4];
  logic [2:0] stage_sts_sel [4];
  logic [31:0] partition_sts_data [4];
  logic [3:0] partition_sts_summary [4];
  logic job_valid;
  logic [31:0] job_data;
  logic [10:0] log_index;
  logic [31:0] log_data;
  logic [15:0] log_corrected_count;
  logic [15:0] log_uncorrectable_count;
  logic controller_busy;
  logic job_active;
  logic [6:0] jobs_queued;
  logic [2:0] job_phase;
  logic [6:0] job_copied;
  logic job_poisoned;

  // Clocks and resets
  okh_clocking u_clocking (
    .ck_core(ck_core),
    .ck_scan(ck_scan),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .div_sync(div_sync),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .ck_root(ck_root),
    .ck_half(ck_half),
    .ck_quarter(ck_quarter),
    .div_sync_retimed(div_sync_retimed),
    .rst_core(rst_core),
    .rst_half(rst_half),
    .rst_quarter(rst_quarter),
    .cold_reset(cold_reset),
    .restart(restart),
    .half_edge_next(half_edge_next),
    .quarter_edge_next(quarter_edge_next),
    .half_edge_ahead(half_edge_ahead),
    .transfer_edge_ahead(transfer_edge_ahead),
    .restart_ahead(restart_ahead),
    .ck_half_phase(ck_half_phase)
  );

  // A ck_core reset discards every request not yet returned, lane registers included
  assign lane_reset = rst_half || rst_core;
  assign room_reset = rst_half || rst_core;
  assign arbiter_enable = !restart && !rst_half && !rst_core;

  // Tie the top's own chains until scan is stitched
  assign scan_out[39:32] = 8'd0;

  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0] top_scan_in;
  /* verilator lint_on UNUSEDSIGNAL */

  assign top_scan_in = scan_in[39:32];

  // Lane 0
  okh_host_lane #(
    .LANE(2'd0)
  ) u_lane0 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(lane_reset),
    .host_enable(host_enable),
    .transfer_edge_ahead(transfer_edge_ahead),
    .restart_ahead(restart_ahead),
    .bg_hash(bg_hash),
    .host_req_valid(host_req0_valid),
    .host_req_ready(host_req0_ready),
    .host_req_write(host_req0_write),
    .host_req_addr(host_req0_addr),
    .host_req_tag(host_req0_tag),
    .host_req_data(host_req0_data),
    .host_rsp_valid(host_rsp0_valid),
    .host_rsp_ready(host_rsp0_ready),
    .host_rsp_tag(host_rsp0_tag),
    .host_rsp_write(host_rsp0_write),
    .host_rsp_poison(host_rsp0_poison),
    .host_rsp_data(host_rsp0_data),
    .candidate_valid(candidate_valid[0]),
    .candidate_partition(candidate_partition[0]),
    .grant(lane_grant[0]),
    .lane_request(lane_request[0]),
    .lane_destination(lane_destination[0]),
    .egress_head(egress_head[0]),
    .egress_head_valid(egress_head_valid[0]),
    .egress_head_pending(egress_head_pending[0]),
    .egress_moved(egress_moved[0])
  );

  okh_egress_fifo #(
    .LANE(2'd0),
    .DEPTH(EGRESS_FIFO_DEPTH)
  ) u_egress0 (
    .ck_root(ck_root),
    .scan_en(scan_en),
    .reset(rst_core),
    .room_reset(room_reset),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(response_bus_a),
    .bus_b(response_bus_b),
    .take_ahead(response_lanes[0]),
    .launching(launching[0]),
    .wanted(wanted[0]),
    .moved(egress_moved[0]),
    .out_valid(host_rsp0_valid),
    .head(egress_head[0]),
    .head_valid(egress_head_valid[0]),
    .head_pending(egress_head_pending[0]),
    .room(egress_room[0])
  );

  // Lane 1
  okh_host_lane #(
    .LANE(2'd1)
  ) u_lane1 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(lane_reset),
    .host_enable(host_enable),
    .transfer_edge_ahead(transfer_edge_ahead),
    .restart_ahead(restart_ahead),
    .bg_hash(bg_hash),
    .host_req_valid(host_req1_valid),
    .host_req_ready(host_req1_ready),
    .host_req_write(host_req1_write),
    .host_req_addr(host_req1_addr),
    .host_req_tag(host_req1_tag),
    .host_req_data(host_req1_data),
    .host_rsp_valid(host_rsp1_valid),
    .host_rsp_ready(host_rsp1_ready),
    .host_rsp_tag(host_rsp1_tag),
    .host_rsp_write(host_rsp1_write),
    .host_rsp_poison(host_rsp1_poison),
    .host_rsp_data(host_rsp1_data),
    .candidate_valid(candidate_valid[1]),
    .candidate_partition(candidate_partition[1]),
    .grant(lane_grant[1]),
    .lane_request(lane_request[1]),
    .lane_destination(lane_destination[1]),
    .egress_head(egress_head[1]),
    .egress_head_valid(egress_head_valid[1]),
    .egress_head_pending(egress_head_pending[1]),
    .egress_moved(egress_moved[1])
  );

  okh_egress_fifo #(
    .LANE(2'd1),
    .DEPTH(EGRESS_FIFO_DEPTH)
  ) u_egress1 (
    .ck_root(ck_root),
    .scan_en(scan_en),
    .reset(rst_core),
    .room_reset(room_reset),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(response_bus_a),
    .bus_b(response_bus_b),
    .take_ahead(response_lanes[1]),
    .launching(launching[1]),
    .wanted(wanted[1]),
    .moved(egress_moved[1]),
    .out_valid(host_rsp1_valid),
    .head(egress_head[1]),
    .head_valid(egress_head_valid[1]),
    .head_pending(egress_head_pending[1]),
    .room(egress_room[1])
  );

  // Lane 2
  okh_host_lane #(
    .LANE(2'd2)
  ) u_lane2 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(lane_reset),
    .host_enable(host_enable),
    .transfer_edge_ahead(transfer_edge_ahead),
    .restart_ahead(restart_ahead),
    .bg_hash(bg_hash),
    .host_req_valid(host_req2_valid),
    .host_req_ready(host_req2_ready),
    .host_req_write(host_req2_write),
    .host_req_addr(host_req2_addr),
    .host_req_tag(host_req2_tag),
    .host_req_data(host_req2_data),
    .host_rsp_valid(host_rsp2_valid),
    .host_rsp_ready(host_rsp2_ready),
    .host_rsp_tag(host_rsp2_tag),
    .host_rsp_write(host_rsp2_write),
    .host_rsp_poison(host_rsp2_poison),
    .host_rsp_data(host_rsp2_data),
    .candidate_valid(candidate_valid[2]),
    .candidate_partition(candidate_partition[2]),
    .grant(lane_grant[2]),
    .lane_request(lane_request[2]),
    .lane_destination(lane_destination[2]),
    .egress_head(egress_head[2]),
    .egress_head_valid(egress_head_valid[2]),
    .egress_head_pending(egress_head_pending[2]),
    .egress_moved(egress_moved[2])
  );

  okh_egress_fifo #(
    .LANE(2'd2),
    .DEPTH(EGRESS_FIFO_DEPTH)
  ) u_egress2 (
    .ck_root(ck_root),
    .scan_en(scan_en),
    .reset(rst_core),
    .room_reset(room_reset),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(response_bus_a),
    .bus_b(response_bus_b),
    .take_ahead(response_lanes[2]),
    .launching(launching[2]),
    .wanted(wanted[2]),
    .moved(egress_moved[2]),
    .out_valid(host_rsp2_valid),
    .head(egress_head[2]),
    .head_valid(egress_head_valid[2]),
    .head_pending(egress_head_pending[2]),
    .room(egress_room[2])
  );

  // Lane 3
  okh_host_lane #(
    .LANE(2'd3)
  ) u_lane3 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(lane_reset),
    .host_enable(host_enable),
    .transfer_edge_ahead(transfer_edge_ahead),
    .restart_ahead(restart_ahead),
    .bg_hash(bg_hash),
    .host_req_valid(host_req3_valid),
    .host_req_ready(host_req3_ready),
    .host_req_write(host_req3_write),
    .host_req_addr(host_req3_addr),
    .host_req_tag(host_req3_tag),
    .host_req_data(host_req3_data),
    .host_rsp_valid(host_rsp3_valid),
    .host_rsp_ready(host_rsp3_ready),
    .host_rsp_tag(host_rsp3_tag),
    .host_rsp_write(host_rsp3_write),
    .host_rsp_poison(host_rsp3_poison),
    .host_rsp_data(host_rsp3_data),
    .candidate_valid(candidate_valid[3]),
    .candidate_partition(candidate_partition[3]),
    .grant(lane_grant[3]),
    .lane_request(lane_request[3]),
    .lane_destination(lane_destination[3]),
    .egress_head(egress_head[3]),
    .egress_head_valid(egress_head_valid[3]),
    .egress_head_pending(egress_head_pending[3]),
    .egress_moved(egress_moved[3])
  );

  okh_egress_fifo #(
    .LANE(2'd3),
    .DEPTH(EGRESS_FIFO_DEPTH)
  ) u_egress3 (
    .ck_root(ck_root),
    .scan_en(scan_en),
    .reset(rst_core),
    .room_reset(room_reset),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(response_bus_a),
    .bus_b(response_bus_b),
    .take_ahead(response_lanes[3]),
    .launching(launching[3]),
    .wanted(wanted[3]),
    .moved(egress_moved[3]),
    .out_valid(host_rsp3_valid),
    .head(egress_head[3]),
    .head_valid(egress_head_valid[3]),
    .head_pending(egress_head_pending[3]),
    .room(egress_room[3])
  );

  // Capture the partitions' credit and ready outputs beside their pins
  // The credits hold for a whole ck_half cycle and are used only at the next ck_half edge, so a
  // copy taken one ck_core cycle after the edge carries the same value. req_ready comes from a
  // ck_core register, so the request FIFOs take it at the pins for the exact handshake, and the
  // arbiter takes the copy. It rises late in the copy, which only leaves a FIFO entry unused for
  // an edge, and it falls only in a reset or at the start of a restart, when the arbiter grants
  // nothing.
  always_ff @(posedge ck_root) begin
    for (int partition = 0; partition < 4; partition++) begin
      ready_q[partition] <= req_ready[partition];
      credit_host_q[partition] <= req_credit_host[partition];
      credit_ctl_q[partition] <= req_credit_ctl[partition];
    end
  end

  // Capture the sparing events beside the pins, only from the active job's partition
  // The select is a registered copy of the controller's, so it lags by a cycle. The first event
  // that a job waits on comes long after its commands, and the controller ignores the events of
  // any other partition anyway. The controller then takes the four captures combined, one cycle
  // after the partition sends the event, and its own partition select stays in the west column.
  always_ff @(posedge ck_root) begin
    for (int partition = 0; partition < 4; partition++) begin
      if (rst_core) begin
        event_select_q[partition] <= 1'b0;
        event_valid_q[partition] <= 1'b0;
      end else begin
        event_select_q[partition] <= event_select[partition];
        event_valid_q[partition] <= spr_evt_valid[partition] && event_select_q[partition];
      end
      event_op_q[partition] <= event_select_q[partition] ? spr_evt_op[partition] : 3'd0;
      event_line_q[partition] <= event_select_q[partition] ? spr_evt_line[partition] : 7'd0;
    end
  end

  assign event_valid = |event_valid_q;
  assign event_op = event_op_q[0] | event_op_q[1] | event_op_q[2] | event_op_q[3];
  assign event_line = event_line_q[0] | event_line_q[1] | event_line_q[2] | event_line_q[3];

  // Check that at most one capture is open
  always_ff @(posedge ck_root) begin
    if (!rst_core) begin
      assert ($onehot0(event_select_q))
        else $error("sparing events: captures of two partitions open");
    end
  end

  // Launches at the pins, for the room decision alone
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int partition = 0; partition < 4; partition++) begin
        launching[lane][partition] = partition_response[partition].valid && !partition_response[partition].ctl
          && partition_response[partition].lane == 2'(lane);
      end
    end
  end

  // Lanes that each partition holds responses for
  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      for (int partition = 0; partition < 4; partition++) begin
        wanted[lane][partition] = rsp_want[partition][lane];
      end
    end
  end

  // Arbiter and credits
  okh_arbiter #(
    .QUEUE_DEPTH(QUEUE_DEPTH),
    .FIFO_DEPTH(REQUEST_FIFO_DEPTH),
    .SLOT_COPIES(5)
  ) u_arbiter (
    .ck_half(ck_half),
    .rst_core(rst_core),
    .reset(lane_reset),
    .enable(arbiter_enable),
    .candidate_valid(candidate_valid),
    .candidate_partition(candidate_partition),
    .lane_grant(lane_grant),
    .partition_granted(partition_granted),
    .control_valid(offer_valid),
    .control_partition(offer_partition),
    .control_slot_first(control_slot_first),
    .control_slot_first_copy(control_slot_first_copy),
    .control_slot_second(control_slot_second),
    .fifo_count(fifo_count),
    .fifo_head_valid(fifo_head_valid),
    .req_ready(ready_q),
    .req_credit_host(credit_host_q),
    .req_credit_ctl(credit_ctl_q)
  );

  // Lane bus
  okh_lane_bus u_lane_bus (
    .ck_root(ck_root),
    .reset(rst_core),
    .half_edge_ahead(half_edge_ahead),
    .lane_request(lane_request),
    .lane_destination(lane_destination),
    .control_request(offer),
    .control_partition(offer_bus_partition),
    .control_slot_first(control_slot_first_copy),
    .control_slot_second(control_slot_second),
    .partition_response(partition_response),
    .bus_a(bus_a),
    .bus_a_destination(bus_a_destination),
    .bus_b(bus_b),
    .bus_b_destination(bus_b_destination),
    .response_bus_a(response_bus_a),
    .response_bus_b(response_bus_b),
    .response_lanes(response_lanes)
  );

  // Partition 0 request FIFO, configuration and command stages, and room
  okh_request_fifo #(
    .PARTITION(2'd0),
    .DEPTH(REQUEST_FIFO_DEPTH)
  ) u_request_fifo0 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(rst_core),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(bus_a),
    .load_a(bus_a_destination[0]),
    .bus_b(bus_b),
    .load_b(bus_b_destination[0]),
    .granted(partition_granted[0]),
    .req_ready(req_ready[0]),
    .head(fifo_head[0]),
    .head_valid(fifo_head_valid[0]),
    .count(fifo_count[0])
  );

  okh_partition_stage u_stage0 (
    .ck_quarter(ck_quarter),
    .reset(rst_quarter),
    .cfg_valid_in(cfg_valid),
    .cfg_addr_in(cfg_addr),
    .cfg_data_in(cfg_data),
    .sts_sel_in(sts_sel),
    .sts_data_out(sts_data[0]),
    .sts_summary_out(sts_summary[0]),
    .cfg_valid(stage_cfg_valid[0]),
    .cfg_addr(stage_cfg_addr[0]),
    .cfg_data(stage_cfg_data[0]),
    .sts_sel(stage_sts_sel[0]),
    .sts_data(partition_sts_data[0]),
    .sts_summary(partition_sts_summary[0])
  );

  okh_command_stage u_command0 (
    .ck_root(ck_root),
    .reset(rst_core),
    .send(command_send[0]),
    .op_in(command_op),
    .way_in(command_way),
    .bank_in(command_bank),
    .row_in(command_row),
    .index_in(command_index),
    .data_in(command_data),
    .taken(command_taken[0]),
    .spr_cmd_valid(spr_cmd_valid[0]),
    .spr_cmd_op(spr_cmd_op[0]),
    .spr_cmd_way(spr_cmd_way[0]),
    .spr_cmd_bank(spr_cmd_bank[0]),
    .spr_cmd_row(spr_cmd_row[0]),
    .spr_cmd_index(spr_cmd_index[0]),
    .spr_cmd_data(spr_cmd_data[0]),
    .spr_ready(spr_ready[0])
  );

  assign rsp_room[0] = {!rst_core, egress_room[3][0], egress_room[2][0], egress_room[1][0], egress_room[0][0]};

  // Partition 1 request FIFO, configuration and command stages, and room
  okh_request_fifo #(
    .PARTITION(2'd1),
    .DEPTH(REQUEST_FIFO_DEPTH)
  ) u_request_fifo1 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(rst_core),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(bus_a),
    .load_a(bus_a_destination[1]),
    .bus_b(bus_b),
    .load_b(bus_b_destination[1]),
    .granted(partition_granted[1]),
    .req_ready(req_ready[1]),
    .head(fifo_head[1]),
    .head_valid(fifo_head_valid[1]),
    .count(fifo_count[1])
  );

  okh_partition_stage u_stage1 (
    .ck_quarter(ck_quarter),
    .reset(rst_quarter),
    .cfg_valid_in(cfg_valid),
    .cfg_addr_in(cfg_addr),
    .cfg_data_in(cfg_data),
    .sts_sel_in(sts_sel),
    .sts_data_out(sts_data[1]),
    .sts_summary_out(sts_summary[1]),
    .cfg_valid(stage_cfg_valid[1]),
    .cfg_addr(stage_cfg_addr[1]),
    .cfg_data(stage_cfg_data[1]),
    .sts_sel(stage_sts_sel[1]),
    .sts_data(partition_sts_data[1]),
    .sts_summary(partition_sts_summary[1])
  );

  okh_command_stage u_command1 (
    .ck_root(ck_root),
    .reset(rst_core),
    .send(command_send[1]),
    .op_in(command_op),
    .way_in(command_way),
    .bank_in(command_bank),
    .row_in(command_row),
    .index_in(command_index),
    .data_in(command_data),
    .taken(command_taken[1]),
    .spr_cmd_valid(spr_cmd_valid[1]),
    .spr_cmd_op(spr_cmd_op[1]),
    .spr_cmd_way(spr_cmd_way[1]),
    .spr_cmd_bank(spr_cmd_bank[1]),
    .spr_cmd_row(spr_cmd_row[1]),
    .spr_cmd_index(spr_cmd_index[1]),
    .spr_cmd_data(spr_cmd_data[1]),
    .spr_ready(spr_ready[1])
  );

  assign rsp_room[1] = {!rst_core, egress_room[3][1], egress_room[2][1], egress_room[1][1], egress_room[0][1]};

  // Partition 2 request FIFO, configuration and command stages, and room
  okh_request_fifo #(
    .PARTITION(2'd2),
    .DEPTH(REQUEST_FIFO_DEPTH)
  ) u_request_fifo2 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(rst_core),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(bus_a),
    .load_a(bus_a_destination[2]),
    .bus_b(bus_b),
    .load_b(bus_b_destination[2]),
    .granted(partition_granted[2]),
    .req_ready(req_ready[2]),
    .head(fifo_head[2]),
    .head_valid(fifo_head_valid[2]),
    .count(fifo_count[2])
  );

  okh_partition_stage u_stage2 (
    .ck_quarter(ck_quarter),
    .reset(rst_quarter),
    .cfg_valid_in(cfg_valid),
    .cfg_addr_in(cfg_addr),
    .cfg_data_in(cfg_data),
    .sts_sel_in(sts_sel),
    .sts_data_out(sts_data[2]),
    .sts_summary_out(sts_summary[2]),
    .cfg_valid(stage_cfg_valid[2]),
    .cfg_addr(stage_cfg_addr[2]),
    .cfg_data(stage_cfg_data[2]),
    .sts_sel(stage_sts_sel[2]),
    .sts_data(partition_sts_data[2]),
    .sts_summary(partition_sts_summary[2])
  );

  okh_command_stage u_command2 (
    .ck_root(ck_root),
    .reset(rst_core),
    .send(command_send[2]),
    .op_in(command_op),
    .way_in(command_way),
    .bank_in(command_bank),
    .row_in(command_row),
    .index_in(command_index),
    .data_in(command_data),
    .taken(command_taken[2]),
    .spr_cmd_valid(spr_cmd_valid[2]),
    .spr_cmd_op(spr_cmd_op[2]),
    .spr_cmd_way(spr_cmd_way[2]),
    .spr_cmd_bank(spr_cmd_bank[2]),
    .spr_cmd_row(spr_cmd_row[2]),
    .spr_cmd_index(spr_cmd_index[2]),
    .spr_cmd_data(spr_cmd_data[2]),
    .spr_ready(spr_ready[2])
  );

  assign rsp_room[2] = {!rst_core, egress_room[3][2], egress_room[2][2], egress_room[1][2], egress_room[0][2]};

  // Partition 3 request FIFO, configuration and command stages, and room
  okh_request_fifo #(
    .PARTITION(2'd3),
    .DEPTH(REQUEST_FIFO_DEPTH)
  ) u_request_fifo3 (
    .ck_root(ck_root),
    .ck_half(ck_half),
    .scan_en(scan_en),
    .reset(rst_core),
    .half_edge_ahead(half_edge_ahead),
    .bus_a(bus_a),
    .load_a(bus_a_destination[3]),
    .bus_b(bus_b),
    .load_b(bus_b_destination[3]),
    .granted(partition_granted[3]),
    .req_ready(req_ready[3]),
    .head(fifo_head[3]),
    .head_valid(fifo_head_valid[3]),
    .count(fifo_count[3])
  );

  okh_partition_stage u_stage3 (
    .ck_quarter(ck_quarter),
    .reset(rst_quarter),
    .cfg_valid_in(cfg_valid),
    .cfg_addr_in(cfg_addr),
    .cfg_data_in(cfg_data),
    .sts_sel_in(sts_sel),
    .sts_data_out(sts_data[3]),
    .sts_summary_out(sts_summary[3]),
    .cfg_valid(stage_cfg_valid[3]),
    .cfg_addr(stage_cfg_addr[3]),
    .cfg_data(stage_cfg_data[3]),
    .sts_sel(stage_sts_sel[3]),
    .sts_data(partition_sts_data[3]),
    .sts_summary(partition_sts_summary[3])
  );

  okh_command_stage u_command3 (
    .ck_root(ck_root),
    .reset(rst_core),
    .send(command_send[3]),
    .op_in(command_op),
    .way_in(command_way),
    .bank_in(command_bank),
    .row_in(command_row),
    .index_in(command_index),
    .data_in(command_data),
    .taken(command_taken[3]),
    .spr_cmd_valid(spr_cmd_valid[3]),
    .spr_cmd_op(spr_cmd_op[3]),
    .spr_cmd_way(spr_cmd_way[3]),
    .spr_cmd_bank(spr_cmd_bank[3]),
    .spr_cmd_row(spr_cmd_row[3]),
    .spr_cmd_index(spr_cmd_index[3]),
    .spr_cmd_data(spr_cmd_data[3]),
    .spr_ready(spr_ready[3])
  );

  assign rsp_room[3] = {!rst_core, egress_room[3][3], egress_room[2][3], egress_room[1][3], egress_room[0][3]};

  // Partition 0
  dmc_subchannel u_sub0 (
    .ck_core(ck_root),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync_retimed),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[7:0]),
    .scan_out(scan_out[7:0]),
    .req_valid(fifo_head_valid[0]),
    .req_ready(req_ready[0]),
    .req_write(fifo_head[0].write),
    .req_kind(fifo_head[0].kind),
    .req_lane(fifo_head[0].lane),
    .req_tag(fifo_head[0].tag),
    .req_bg(fifo_head[0].bg),
    .req_bank(fifo_head[0].bank),
    .req_row(fifo_head[0].row),
    .req_line(fifo_head[0].line),
    .req_data(fifo_head[0].data),
    .req_poison(fifo_head[0].poison),
    .req_credit_host(req_credit_host[0]),
    .req_credit_ctl(req_credit_ctl[0]),
    .rsp_valid(partition_response[0].valid),
    .rsp_ctl(partition_response[0].ctl),
    .rsp_lane(partition_response[0].lane),
    .rsp_tag(partition_response[0].tag),
    .rsp_write(partition_response[0].write),
    .rsp_poison(partition_response[0].poison),
    .rsp_data(partition_response[0].data),
    .rsp_room(rsp_room[0]),
    .rsp_index(2'd0),
    .rsp_want(rsp_want[0]),
    .spr_cmd_valid(spr_cmd_valid[0]),
    .spr_cmd_op(spr_cmd_op[0]),
    .spr_cmd_way(spr_cmd_way[0]),
    .spr_cmd_bank(spr_cmd_bank[0]),
    .spr_cmd_row(spr_cmd_row[0]),
    .spr_cmd_index(spr_cmd_index[0]),
    .spr_cmd_data(spr_cmd_data[0]),
    .spr_ready(spr_ready[0]),
    .spr_evt_valid(spr_evt_valid[0]),
    .spr_evt_op(spr_evt_op[0]),
    .spr_evt_line(spr_evt_line[0]),
    .cfg_valid(stage_cfg_valid[0]),
    .cfg_addr(stage_cfg_addr[0]),
    .cfg_data(stage_cfg_data[0]),
    .sts_sel(stage_sts_sel[0]),
    .sts_data(partition_sts_data[0]),
    .sts_summary(partition_sts_summary[0]),
    .dfi_cs_n(dfi0_cs_n),
    .dfi_address(dfi0_address),
    .dfi_wrdata_en(dfi0_wrdata_en),
    .dfi_wrdata(dfi0_wrdata),
    .dfi_rddata_en(dfi0_rddata_en),
    .dfi_rddata(dfi0_rddata),
    .dfi_rddata_valid(dfi0_rddata_valid)
  );

  // Partition 1
  dmc_subchannel u_sub1 (
    .ck_core(ck_root),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync_retimed),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[15:8]),
    .scan_out(scan_out[15:8]),
    .req_valid(fifo_head_valid[1]),
    .req_ready(req_ready[1]),
    .req_write(fifo_head[1].write),
    .req_kind(fifo_head[1].kind),
    .req_lane(fifo_head[1].lane),
    .req_tag(fifo_head[1].tag),
    .req_bg(fifo_head[1].bg),
    .req_bank(fifo_head[1].bank),
    .req_row(fifo_head[1].row),
    .req_line(fifo_head[1].line),
    .req_data(fifo_head[1].data),
    .req_poison(fifo_head[1].poison),
    .req_credit_host(req_credit_host[1]),
    .req_credit_ctl(req_credit_ctl[1]),
    .rsp_valid(partition_response[1].valid),
    .rsp_ctl(partition_response[1].ctl),
    .rsp_lane(partition_response[1].lane),
    .rsp_tag(partition_response[1].tag),
    .rsp_write(partition_response[1].write),
    .rsp_poison(partition_response[1].poison),
    .rsp_data(partition_response[1].data),
    .rsp_room(rsp_room[1]),
    .rsp_index(2'd1),
    .rsp_want(rsp_want[1]),
    .spr_cmd_valid(spr_cmd_valid[1]),
    .spr_cmd_op(spr_cmd_op[1]),
    .spr_cmd_way(spr_cmd_way[1]),
    .spr_cmd_bank(spr_cmd_bank[1]),
    .spr_cmd_row(spr_cmd_row[1]),
    .spr_cmd_index(spr_cmd_index[1]),
    .spr_cmd_data(spr_cmd_data[1]),
    .spr_ready(spr_ready[1]),
    .spr_evt_valid(spr_evt_valid[1]),
    .spr_evt_op(spr_evt_op[1]),
    .spr_evt_line(spr_evt_line[1]),
    .cfg_valid(stage_cfg_valid[1]),
    .cfg_addr(stage_cfg_addr[1]),
    .cfg_data(stage_cfg_data[1]),
    .sts_sel(stage_sts_sel[1]),
    .sts_data(partition_sts_data[1]),
    .sts_summary(partition_sts_summary[1]),
    .dfi_cs_n(dfi1_cs_n),
    .dfi_address(dfi1_address),
    .dfi_wrdata_en(dfi1_wrdata_en),
    .dfi_wrdata(dfi1_wrdata),
    .dfi_rddata_en(dfi1_rddata_en),
    .dfi_rddata(dfi1_rddata),
    .dfi_rddata_valid(dfi1_rddata_valid)
  );

  // Partition 2
  dmc_subchannel u_sub2 (
    .ck_core(ck_root),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync_retimed),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[23:16]),
    .scan_out(scan_out[23:16]),
    .req_valid(fifo_head_valid[2]),
    .req_ready(req_ready[2]),
    .req_write(fifo_head[2].write),
    .req_kind(fifo_head[2].kind),
    .req_lane(fifo_head[2].lane),
    .req_tag(fifo_head[2].tag),
    .req_bg(fifo_head[2].bg),
    .req_bank(fifo_head[2].bank),
    .req_row(fifo_head[2].row),
    .req_line(fifo_head[2].line),
    .req_data(fifo_head[2].data),
    .req_poison(fifo_head[2].poison),
    .req_credit_host(req_credit_host[2]),
    .req_credit_ctl(req_credit_ctl[2]),
    .rsp_valid(partition_response[2].valid),
    .rsp_ctl(partition_response[2].ctl),
    .rsp_lane(partition_response[2].lane),
    .rsp_tag(partition_response[2].tag),
    .rsp_write(partition_response[2].write),
    .rsp_poison(partition_response[2].poison),
    .rsp_data(partition_response[2].data),
    .rsp_room(rsp_room[2]),
    .rsp_index(2'd2),
    .rsp_want(rsp_want[2]),
    .spr_cmd_valid(spr_cmd_valid[2]),
    .spr_cmd_op(spr_cmd_op[2]),
    .spr_cmd_way(spr_cmd_way[2]),
    .spr_cmd_bank(spr_cmd_bank[2]),
    .spr_cmd_row(spr_cmd_row[2]),
    .spr_cmd_index(spr_cmd_index[2]),
    .spr_cmd_data(spr_cmd_data[2]),
    .spr_ready(spr_ready[2]),
    .spr_evt_valid(spr_evt_valid[2]),
    .spr_evt_op(spr_evt_op[2]),
    .spr_evt_line(spr_evt_line[2]),
    .cfg_valid(stage_cfg_valid[2]),
    .cfg_addr(stage_cfg_addr[2]),
    .cfg_data(stage_cfg_data[2]),
    .sts_sel(stage_sts_sel[2]),
    .sts_data(partition_sts_data[2]),
    .sts_summary(partition_sts_summary[2]),
    .dfi_cs_n(dfi2_cs_n),
    .dfi_address(dfi2_address),
    .dfi_wrdata_en(dfi2_wrdata_en),
    .dfi_wrdata(dfi2_wrdata),
    .dfi_rddata_en(dfi2_rddata_en),
    .dfi_rddata(dfi2_rddata),
    .dfi_rddata_valid(dfi2_rddata_valid)
  );

  // Partition 3
  dmc_subchannel u_sub3 (
    .ck_core(ck_root),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync_retimed),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in[31:24]),
    .scan_out(scan_out[31:24]),
    .req_valid(fifo_head_valid[3]),
    .req_ready(req_ready[3]),
    .req_write(fifo_head[3].write),
    .req_kind(fifo_head[3].kind),
    .req_lane(fifo_head[3].lane),
    .req_tag(fifo_head[3].tag),
    .req_bg(fifo_head[3].bg),
    .req_bank(fifo_head[3].bank),
    .req_row(fifo_head[3].row),
    .req_line(fifo_head[3].line),
    .req_data(fifo_head[3].data),
    .req_poison(fifo_head[3].poison),
    .req_credit_host(req_credit_host[3]),
    .req_credit_ctl(req_credit_ctl[3]),
    .rsp_valid(partition_response[3].valid),
    .rsp_ctl(partition_response[3].ctl),
    .rsp_lane(partition_response[3].lane),
    .rsp_tag(partition_response[3].tag),
    .rsp_write(partition_response[3].write),
    .rsp_poison(partition_response[3].poison),
    .rsp_data(partition_response[3].data),
    .rsp_room(rsp_room[3]),
    .rsp_index(2'd3),
    .rsp_want(rsp_want[3]),
    .spr_cmd_valid(spr_cmd_valid[3]),
    .spr_cmd_op(spr_cmd_op[3]),
    .spr_cmd_way(spr_cmd_way[3]),
    .spr_cmd_bank(spr_cmd_bank[3]),
    .spr_cmd_row(spr_cmd_row[3]),
    .spr_cmd_index(spr_cmd_index[3]),
    .spr_cmd_data(spr_cmd_data[3]),
    .spr_ready(spr_ready[3]),
    .spr_evt_valid(spr_evt_valid[3]),
    .spr_evt_op(spr_evt_op[3]),
    .spr_evt_line(spr_evt_line[3]),
    .cfg_valid(stage_cfg_valid[3]),
    .cfg_addr(stage_cfg_addr[3]),
    .cfg_data(stage_cfg_data[3]),
    .sts_sel(stage_sts_sel[3]),
    .sts_data(partition_sts_data[3]),
    .sts_summary(partition_sts_summary[3]),
    .dfi_cs_n(dfi3_cs_n),
    .dfi_address(dfi3_address),
    .dfi_wrdata_en(dfi3_wrdata_en),
    .dfi_wrdata(dfi3_wrdata),
    .dfi_rddata_en(dfi3_rddata_en),
    .dfi_rddata(dfi3_rddata),
    .dfi_rddata_valid(dfi3_rddata_valid)
  );

  // Sparing controller
  okh_sparing_controller u_sparing (
    .ck_root(ck_root),
    .rst_core(rst_core),
    .rst_quarter(rst_quarter),
    .cold_reset(cold_reset),
    .half_edge_next(half_edge_next),
    .quarter_edge_next(quarter_edge_next),
    .job_valid(job_valid),
    .job_data(job_data),
    .log_index(log_index),
    .log_data(log_data),
    .log_corrected_count(log_corrected_count),
    .log_uncorrectable_count(log_uncorrectable_count),
    .busy(controller_busy),
    .host_enable(host_enable),
    .job_active(job_active),
    .jobs_queued(jobs_queued),
    .job_phase(job_phase),
    .job_copied(job_copied),
    .job_poisoned(job_poisoned),
    .command_send(command_send),
    .command_op(command_op),
    .command_way(command_way),
    .command_bank(command_bank),
    .command_row(command_row),
    .command_index(command_index),
    .command_data(command_data),
    .command_taken(command_taken),
    .event_select(event_select),
    .event_valid(event_valid),
    .event_op(event_op),
    .event_line(event_line),
    .offer_valid(offer_valid),
    .offer_partition(offer_partition),
    .bus_partition(offer_bus_partition),
    .offer(offer),
    .offer_taken(control_slot_first || control_slot_second),
    .response_bus_a(response_bus_a),
    .response_bus_b(response_bus_b)
  );

  // Check that only the active job's partition fills the copy buffer
  always_ff @(posedge ck_root) begin
    if (!rst_core) begin
      for (int partition = 0; partition < 4; partition++) begin
        assert (!(partition_response[partition].valid && partition_response[partition].ctl && !partition_response[partition].write
            && (!job_active || offer_partition != 2'(partition))))
          else $error("copy buffer: data response from partition %0d, which has no active job", partition);
      end
    end
  end

  // Registers and their AXI4-Lite slave
  okh_axil_slave u_axil (
    .ck_half(ck_half),
    .reset(rst_half),
    .enable(!rst_quarter && !restart),
    .quarter_edge_next(quarter_edge_next),
    .transfer_edge(ck_half_phase),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .read_data(read_data)
  );

  okh_registers u_registers (
    .ck_quarter(ck_quarter),
    .scan_en(scan_en),
    .reset(rst_quarter),
    .write_valid(write_valid),
    .write_address(write_address),
    .write_data(write_data),
    .write_strobe(write_strobe),
    .read_address(read_address),
    .read_data(read_data),
    .bg_hash(bg_hash),
    .cfg_valid(cfg_valid),
    .cfg_addr(cfg_addr),
    .cfg_data(cfg_data),
    .sts_sel(sts_sel),
    .sts_data(sts_data),
    .sts_summary(sts_summary),
    .job_valid(job_valid),
    .job_data(job_data),
    .log_index(log_index),
    .log_data(log_data),
    .log_corrected_count(log_corrected_count),
    .log_uncorrectable_count(log_uncorrectable_count),
    .busy(controller_busy),
    .job_active(job_active),
    .jobs_queued(jobs_queued),
    .job_phase(job_phase),
    .job_copied(job_copied),
    .job_poisoned(job_poisoned)
  );

endmodule
