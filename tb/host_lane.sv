// Host lane driver and response monitor

`timescale 1ns / 1ps

module host_lane #(
  parameter int LANE = 0
) (
  input logic ck_core,
  input logic ck_half_phase,
  input logic rst_core_n,
  input logic rst_half_n,
  output logic req_valid,
  input logic req_ready,
  output logic req_write,
  output logic [28:0] req_addr,
  output logic [7:0] req_tag,
  output logic [511:0] req_data,
  input logic rsp_valid,
  output logic rsp_ready,
  input logic [7:0] rsp_tag,
  input logic rsp_write,
  input logic rsp_poison,
  input logic [511:0] rsp_data
);

  /* verilator no_inline_module */

  import dmc_tb_pkg::*;

  int next_tag;
  longint edges_seen = 0;

  function automatic int free_tag();
    for (int step = 0; step < 256; step++) begin
      if (!outstanding[LANE][(next_tag + step) % 256].valid) begin
        return (next_tag + step) % 256;
      end
    end
    return -1;
  endfunction

  initial begin
    bit edge_next;
    bit request_fire;
    bit response_fire;
    bit in_reset;
    logic [7:0] tag_seen;
    logic write_seen;
    logic poison_seen;
    logic [511:0] data_seen;
    host_request_t request;
    int tag;

    req_valid = 0;
    req_write = 0;
    req_addr = '0;
    req_tag = '0;
    req_data = '0;
    rsp_ready = 1;
    next_tag = 0;

    forever begin
      // Sample before the edge
      @(negedge ck_core);
      edge_next = ck_half_phase;
      if (edge_next) begin
        edges_seen++;
      end
      request_fire = req_valid && req_ready && edge_next;
      response_fire = rsp_valid && rsp_ready && edge_next;
      tag_seen = rsp_tag;
      write_seen = rsp_write;
      poison_seen = rsp_poison;
      data_seen = rsp_data;
      // Host requests stop five ck_core cycles after rst_core_n falls, through the lane's ready register
      in_reset = dmc_tb_pkg::in_reset(DOMAIN_CORE, now_cycle + 1, HOST_CORE_RESET_GRACE)
                 || dmc_tb_pkg::in_reset(DOMAIN_HALF, now_cycle + 1);
      if (judge && edge_next && in_reset && req_ready && req_valid) begin
        fail($sformatf("lane %0d accepted a request while in reset", LANE));
      end
      if (judge && edge_next && dmc_tb_pkg::in_reset(DOMAIN_HALF, now_cycle + 1) && rsp_valid && rsp_ready) begin
        fail($sformatf("lane %0d gave a response while ck_half is in reset", LANE));
      end

      // Act after the edge
      @(posedge ck_core);
      #0.1;
      if (judge && request_fire) begin
        accept_request(LANE, int'(req_tag), req_write, req_addr, req_data);
        req_valid = 0;

        // Treat a request taken in or just before a reset like one open when the reset began
        if (in_reset || reset_starting(DOMAIN_CORE, now_cycle, HOST_CORE_RESET_GRACE)) begin
          discard_request(LANE, int'(req_tag));
        end
        else if (reset_starting(DOMAIN_HALF, now_cycle)) begin
          mark_request_maybe_lost(LANE, int'(req_tag));
        end
      end
      if (judge && response_fire) begin
        take_response(LANE, int'(tag_seen), write_seen, poison_seen, data_seen);
      end

      // Present the next request
      if (!req_valid && lane_queue[LANE].size() > 0
          && ($urandom % 100) >= lane_gap_percent[LANE]) begin
        tag = free_tag();
        if (tag >= 0) begin
          request = lane_queue[LANE].pop_front();
          req_valid = 1;
          req_write = request.write;
          req_addr = request.address;
          req_tag = tag[7:0];
          req_data = request.write ? request.data : {16{$urandom}};
          next_tag = (tag + 1) % 256;
        end
      end
      if (response_ready_period[LANE] > 0) begin
        rsp_ready = (edges_seen % response_ready_period[LANE]) == response_ready_phase[LANE];
      end
      else begin
        rsp_ready = ($urandom % 100) < response_ready_percent[LANE];
      end
    end
  end

endmodule
