// Register file

module okh_registers (
  input logic ck_quarter,
  input logic scan_en,
  input logic reset,

  input logic write_valid,
  input logic [11:2] write_address,
  input logic [31:0] write_data,
  input logic [3:0] write_strobe,
  input logic [11:2] read_address,
  output logic [31:0] read_data,

  output logic bg_hash,
  output logic cfg_valid,
  output logic [3:0] cfg_addr,
  output logic [31:0] cfg_data,
  output logic [2:0] sts_sel,
  input logic [31:0] sts_data [4],
  input logic [3:0] sts_summary [4],

  output logic job_valid,
  output logic [31:0] job_data,
  output logic [10:0] log_index,
  input logic [31:0] log_data,
  input logic [15:0] log_corrected_count,
  input logic [15:0] log_uncorrectable_count,
  input logic busy,
  input logic job_active,
  input logic [6:0] jobs_queued,
  input logic [2:0] job_phase,
  input logic [6:0] job_copied,
  input logic job_poisoned
);

  import dmc_pkg::*;

  localparam logic [31:0] ID_VALUE = 32'h444D_4335;

  logic [31:0] control_q;
  logic [31:0] timing_q [4];
  logic [31:0] refresh_q;
  logic [31:0] ppr_q;
  logic [10:0] log_index_q;
  logic [31:0] errors_q [4];
  logic [31:0] pstatus_q [4];
  logic [3:0] poll_q;
  logic cfg_valid_q;
  logic [3:0] cfg_addr_q;
  logic [31:0] cfg_data_q;
  logic job_valid_q;
  logic [31:0] job_data_q;
  logic [31:0] merged;
  logic [3:0] ready_summary;
  logic ck_write;
  logic ck_poll;

  // Merge the write into the old value by byte strobe
  function automatic logic [31:0] strobed(input logic [31:0] old_value);
    for (int byte_index = 0; byte_index < 4; byte_index++) begin
      strobed[8*byte_index +: 8] = write_strobe[byte_index] ? write_data[8*byte_index +: 8]
        : old_value[8*byte_index +: 8];
    end
  endfunction

  always_comb begin
    merged = write_data;
    case (write_address[11:2])
      10'h001: merged = strobed(control_q);
      10'h004: merged = strobed(timing_q[0]);
      10'h005: merged = strobed(timing_q[1]);
      10'h006: merged = strobed(timing_q[2]);
      10'h007: merged = strobed(timing_q[3]);
      10'h008: merged = strobed(refresh_q);
      10'h009: merged = strobed(ppr_q);
      10'h012: merged = strobed({21'd0, log_index_q});
      default: merged = write_data;
    endcase
  end

  // Clock the writable registers for a write, the cycle after it and a reset
  // The cycle after a write clears the forwarding pulses.
  dmc_clock_gate u_write_gate (
    .clk(ck_quarter),
    .enable(write_valid || cfg_valid_q || job_valid_q || reset),
    .test_enable(scan_en),
    .gclk(ck_write)
  );

  // Register writes, each forwarded to the partitions where they hold a copy
  always_ff @(posedge ck_write) begin
    if (reset) begin
      control_q <= 32'h0000_0006;
      timing_q[0] <= RESET_TIMING0;
      timing_q[1] <= RESET_TIMING1;
      timing_q[2] <= RESET_TIMING2;
      timing_q[3] <= RESET_TIMING3;
      refresh_q <= RESET_REFRESH;
      ppr_q <= RESET_PPR;
      log_index_q <= 11'd0;
      cfg_valid_q <= 1'b0;
      job_valid_q <= 1'b0;
    end else begin
      cfg_valid_q <= 1'b0;
      job_valid_q <= 1'b0;
      if (write_valid) begin
        case (write_address[11:2])
          10'h001: begin
            control_q <= {29'd0, merged[2:0]};
            cfg_valid_q <= 1'b1;
            cfg_addr_q <= CFG_CONTROL;
            cfg_data_q <= {30'd0, merged[2:1]};
          end
          10'h004, 10'h005, 10'h006, 10'h007: begin
            timing_q[write_address[3:2]] <= merged;
            cfg_valid_q <= 1'b1;
            cfg_addr_q <= {2'b00, write_address[3:2]};
            cfg_data_q <= merged;
          end
          10'h008: begin
            refresh_q <= merged;
            cfg_valid_q <= 1'b1;
            cfg_addr_q <= CFG_REFRESH;
            cfg_data_q <= merged;
          end
          10'h009: begin
            ppr_q <= merged;
            cfg_valid_q <= 1'b1;
            cfg_addr_q <= CFG_PPR;
            cfg_data_q <= merged;
          end
          10'h010: begin
            job_valid_q <= 1'b1;
            job_data_q <= write_data;
          end
          10'h012: begin
            log_index_q <= merged[10:0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Poll status words 0 and 3, eight cycles each
  always_ff @(posedge ck_quarter) begin
    if (reset) begin
      poll_q <= 4'd0;
    end else begin
      poll_q <= poll_q + 4'd1;
    end
  end

  // Clock the polled copies only in the cycle that takes a word
  dmc_clock_gate u_poll_gate (
    .clk(ck_quarter),
    .enable(poll_q[2:0] == 3'd7 || reset),
    .test_enable(scan_en),
    .gclk(ck_poll)
  );

  always_ff @(posedge ck_poll) begin
    if (reset) begin
      for (int partition = 0; partition < 4; partition++) begin
        errors_q[partition] <= 32'd0;
        pstatus_q[partition] <= 32'd0;
      end
    end else begin
      if (poll_q[2:0] == 3'd7) begin
        for (int partition = 0; partition < 4; partition++) begin
          if (poll_q[3]) begin
            pstatus_q[partition] <= sts_data[partition];
          end else begin
            errors_q[partition] <= sts_data[partition];
          end
        end
      end
    end
  end

  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      ready_summary[partition] = sts_summary[partition][3];
    end
  end

  // Read mux
  always_comb begin
    read_data = 32'd0;
    case (read_address[11:2])
      10'h000: read_data = ID_VALUE;
      10'h001: read_data = control_q;
      10'h002: read_data = {19'd0, ready_summary, jobs_queued, job_active, busy};
      10'h004: read_data = timing_q[0];
      10'h005: read_data = timing_q[1];
      10'h006: read_data = timing_q[2];
      10'h007: read_data = timing_q[3];
      10'h008: read_data = refresh_q;
      10'h009: read_data = ppr_q;
      10'h011: read_data = {13'd0, job_poisoned, job_copied, job_phase, job_active, jobs_queued};
      10'h012: read_data = {21'd0, log_index_q};
      10'h013: read_data = log_data;
      10'h014: read_data = {log_uncorrectable_count, log_corrected_count};
      10'h018, 10'h019, 10'h01A, 10'h01B: read_data = errors_q[read_address[3:2]];
      10'h01C, 10'h01D, 10'h01E, 10'h01F: read_data = pstatus_q[read_address[3:2]];
      default: read_data = 32'd0;
    endcase
  end

  assign bg_hash = control_q[0];
  assign cfg_valid = cfg_valid_q;
  assign cfg_addr = cfg_addr_q;
  assign cfg_data = cfg_data_q;
  assign sts_sel = poll_q[3] ? 3'd3 : 3'd0;
  assign job_valid = job_valid_q;
  assign job_data = job_data_q;
  assign log_index = log_index_q;

endmodule
