// Clocking and reset unit

module dmc_clocking
  import dmc_pkg::*;
(
  input logic ck_core,
  input logic rst_core_n,
  input logic rst_half_n,
  input logic rst_quarter_n,
  input logic div_sync,
  input logic scan_en,
  input logic work_request,
  output logic ck_half,
  output logic ck_quarter,
  output logic ck_work,
  output logic work_enable,
  output logic [1:0] phase,
  output logic half_edge,
  output logic [1:0] half_slot,
  output logic restart,
  output logic rst_core,
  output logic rst_half,
  output logic rst_quarter
);

  logic [1:0] phase_q;
  logic [1:0] phase_next;
  logic gates_open_next;
  logic restart_next;
  logic restart_q;
  logic half_enable_q;
  logic quarter_enable_q;
  logic half_edge_q;
  logic root_enable_q;
  logic [1:0] half_slot_q;

  // Count phases and run the restart
  dmc_phase_counter u_phase (
    .clk(ck_core),
    .restart_pulse(div_sync),
    .phase(phase_q),
    .phase_next(phase_next),
    .gates_open_next(gates_open_next),
    .restart_next(restart_next)
  );

  always_ff @(posedge ck_core) begin
    restart_q <= restart_next;
  end

  // Register the gate enables one cycle ahead
  always_ff @(posedge ck_core) begin
    half_enable_q <= phase_next[0] & gates_open_next;
    quarter_enable_q <= (phase_next == 2'd3) & gates_open_next;
    half_edge_q <= phase_next[0] & gates_open_next;
  end

  // Count ck_half edges modulo 4
  // Like the phase, the count restarts only with div_sync, so every partition keeps one count.
  always_ff @(posedge ck_core) begin
    if (!gates_open_next) begin
      half_slot_q <= 2'd0;
    end else if (phase_next[0]) begin
      half_slot_q <= half_slot_q + 2'd1;
    end
  end

  // Register the idle gate enable
  // Hold it on while any reset is asserted so that the reset state reaches every register.
  always_ff @(posedge ck_core) begin
    root_enable_q <= work_request | rst_core | rst_half | rst_quarter;
  end

  // Gate the root clocks
  dmc_clock_gate u_half_gate (
    .clk(ck_core),
    .enable(half_enable_q),
    .test_enable(scan_en),
    .gclk(ck_half)
  );

  dmc_clock_gate u_quarter_gate (
    .clk(ck_core),
    .enable(quarter_enable_q),
    .test_enable(scan_en),
    .gclk(ck_quarter)
  );

  dmc_clock_gate u_work_gate (
    .clk(ck_core),
    .enable(root_enable_q),
    .test_enable(scan_en),
    .gclk(ck_work)
  );

  // Synchronize each reset on a clock of its own domain
  dmc_reset_sync u_core_reset (
    .clk(ck_core),
    .reset_in_n(rst_core_n),
    .reset_out(rst_core)
  );

  dmc_reset_sync u_half_reset (
    .clk(ck_half),
    .reset_in_n(rst_half_n),
    .reset_out(rst_half)
  );

  dmc_reset_sync u_quarter_reset (
    .clk(ck_quarter),
    .reset_in_n(rst_quarter_n),
    .reset_out(rst_quarter)
  );

  assign phase = phase_q;
  assign half_edge = half_edge_q;
  assign half_slot = half_slot_q;
  assign restart = restart_q;
  assign work_enable = root_enable_q;

  // Check divided clock spacing
  // The checks compare with 1 exactly so that an unknown state before the first div_sync
  // pulse does not count as a failure.
  property half_spacing;
    @(posedge ck_core) disable iff (scan_en)
      half_enable_q === 1'b1 |-> $past(half_enable_q) !== 1'b1;
  endproperty

  property quarter_spacing;
    @(posedge ck_core) disable iff (scan_en)
      quarter_enable_q === 1'b1 |-> $past(quarter_enable_q, 1) !== 1'b1 && $past(quarter_enable_q, 2) !== 1'b1
        && $past(quarter_enable_q, 3) !== 1'b1;
  endproperty

  assert property (half_spacing)
    else $error("clocking: ck_half pulses closer than 2 ck_core cycles");

  assert property (quarter_spacing)
    else $error("clocking: ck_quarter pulses closer than 4 ck_core cycles");

endmodule
