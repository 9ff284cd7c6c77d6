// Host lane ingress and egress registers

module okh_host_lane
  import okh_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0
) (
  input logic ck_root,
  input logic ck_half,
  input logic scan_en,
  input logic reset,
  input logic host_enable,
  input logic transfer_edge_ahead,
  input logic restart_ahead,
  input logic bg_hash,

  input logic host_req_valid,
  output logic host_req_ready,
  input logic host_req_write,
  input logic [28:0] host_req_addr,
  input logic [7:0] host_req_tag,
  input logic [511:0] host_req_data,

  output logic host_rsp_valid,
  input logic host_rsp_ready,
  output logic [7:0] host_rsp_tag,
  output logic host_rsp_write,
  output logic host_rsp_poison,
  output logic [511:0] host_rsp_data,

  output logic candidate_valid,
  output logic [1:0] candidate_partition,
  input logic grant,
  output request_t lane_request,
  output logic [3:0] lane_destination,

  input egress_t egress_head,
  input logic egress_head_valid,
  input logic egress_head_pending,
  output logic egress_moved
);

  logic transfer_edge_q;
  logic restart_q;
  logic accept_enable;
  request_t request_q;
  logic valid_q;
  logic [1:0] partition_q;
  logic [3:0] destination_q;
  logic ready_q;
  logic waiting;
  logic from_pins;
  logic valid_next;
  request_t decoded;
  logic [2:0] bg_fold;
  logic out_valid_q;
  logic [7:0] out_tag_q;
  logic out_write_q;
  logic out_poison_q;
  logic [511:0] out_data_q;
  logic moved_q;
  logic load_out;
  logic take;
  logic ck_ingress;
  logic ck_egress;

  // Keep the lane's own copies of the phase and restart flags
  always_ff @(posedge ck_root) begin
    transfer_edge_q <= transfer_edge_ahead;
    restart_q <= restart_ahead;
  end

  assign accept_enable = host_enable && !restart_q;

  // Decode the interleave
  assign bg_fold = bg_hash ? host_req_addr[15:13] : 3'b000;

  always_comb begin
    decoded.write = host_req_write;
    decoded.kind = dmc_pkg::KIND_HOST;
    decoded.lane = LANE;
    decoded.tag = host_req_tag;
    decoded.bg = host_req_addr[4:2] ^ bg_fold;
    decoded.bank = host_req_addr[12:11];
    decoded.row = host_req_addr[28:13];
    decoded.line = host_req_addr[10:5];
    decoded.poison = 1'b0;
    decoded.data = host_req_data;
  end

  // Offer the held request, or the one at the pins, to the arbiter
  assign waiting = valid_q && destination_q == 4'd0;

  // A transfer counts only at an edge that ck_half_phase marks for the host
  assign from_pins = ready_q && host_req_valid && transfer_edge_q;
  assign candidate_valid = waiting || from_pins;
  assign candidate_partition = waiting ? partition_q : host_req_addr[1:0];

  assign valid_next = waiting || from_pins;

  // Clock the held request only at a transfer
  // The enable takes host_req_valid straight from the pin, because the host raises it in the
  // ck_half cycle that ends at the transfer.
  dmc_clock_gate u_ingress_gate (
    .clk(ck_half),
    .enable(from_pins || reset),
    .test_enable(scan_en),
    .gclk(ck_ingress)
  );

  always_ff @(posedge ck_ingress) begin
    if (!reset && from_pins) begin
      request_q <= decoded;
      partition_q <= host_req_addr[1:0];
    end
  end

  // Ingress register
  always_ff @(posedge ck_half) begin
    if (reset) begin
      valid_q <= 1'b0;
      destination_q <= 4'd0;
      ready_q <= 1'b0;
    end else begin
      valid_q <= valid_next;
      destination_q <= 4'd0;
      if (grant) begin
        destination_q[candidate_partition] <= 1'b1;
      end
      ready_q <= accept_enable && !(valid_next && !grant);
    end
  end

  assign host_req_ready = ready_q;
  assign lane_request = request_q;
  assign lane_destination = destination_q;

  // Egress register, loaded from the FIFO head whenever it is free or being taken
  assign take = out_valid_q && host_rsp_ready && transfer_edge_q;
  assign load_out = !out_valid_q || take;

  always_ff @(posedge ck_half) begin
    if (reset) begin
      out_valid_q <= 1'b0;
      moved_q <= 1'b0;
    end else begin
      moved_q <= load_out && egress_head_valid;
      if (load_out) begin
        out_valid_q <= egress_head_valid;
      end
    end
  end

  // Clock the response fields only while a response is held or waiting
  // With neither, the fields would only take an invalid head, so they keep the last response.
  dmc_clock_gate u_egress_gate (
    .clk(ck_half),
    .enable(out_valid_q || egress_head_pending || reset),
    .test_enable(scan_en),
    .gclk(ck_egress)
  );

  always_ff @(posedge ck_egress) begin
    if (!reset && load_out) begin
      out_tag_q <= egress_head.tag;
      out_write_q <= egress_head.write;
      out_poison_q <= egress_head.poison;
      out_data_q <= egress_head.data;
    end
  end

  // Check that a valid head always finds the gate open
  always_ff @(posedge ck_half) begin
    if (!reset) begin
      assert (!(egress_head_valid && !egress_head_pending))
        else $error("lane %0d: response at the egress head with the field gate closed", LANE);
    end
  end

  assign egress_moved = moved_q;
  assign host_rsp_valid = out_valid_q;
  assign host_rsp_tag = out_tag_q;
  assign host_rsp_write = out_write_q;
  assign host_rsp_poison = out_poison_q;
  assign host_rsp_data = out_data_q;

endmodule
