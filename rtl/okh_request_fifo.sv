// Partition request FIFO

module okh_request_fifo
  import okh_pkg::*;
#(
  parameter logic [1:0] PARTITION = 2'd0,
  parameter int DEPTH = 3
) (
  input logic ck_root,
  input logic ck_half,
  input logic scan_en,
  input logic reset,
  input logic half_edge_ahead,
  input request_t bus_a,
  input logic load_a,
  input request_t bus_b,
  input logic load_b,
  input logic granted,
  input logic req_ready,
  output request_t head,
  output logic head_valid,
  output logic [2:0] count
);

  localparam int STORE = DEPTH - 1;
  localparam int POINTER_BITS = (STORE > 1) ? $clog2(STORE) : 1;

  request_t head_q;
  logic head_valid_q;
  request_t store_q [STORE];
  logic [STORE-1:0] occupied_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [2:0] stored_q;
  logic [2:0] stored_next;
  logic granted_q;
  logic entry_hold_q;
  logic ck_entry;
  logic half_edge_q;
  logic pop;
  logic head_free;
  logic from_store;
  logic a_to_head;
  logic b_to_head;
  logic a_to_store;
  logic b_to_store;
  logic [POINTER_BITS-1:0] write_b;

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer);
    advance = (pointer == POINTER_BITS'(STORE - 1)) ? '0 : pointer + 1'b1;
  endfunction

  // Keep a copy of the edge flag beside the FIFO
  always_ff @(posedge ck_root) begin
    half_edge_q <= half_edge_ahead;
  end

  // The partition samples the head at every ck_half edge
  assign pop = half_edge_q && head_valid_q && req_ready;
  assign head_free = !head_valid_q || pop;

  // Take stored entries before bus A, and bus A before bus B
  assign from_store = head_free && stored_q != 3'd0;
  assign a_to_head = head_free && stored_q == 3'd0 && load_a;
  assign b_to_head = head_free && stored_q == 3'd0 && !load_a && load_b;
  assign a_to_store = load_a && !a_to_head;
  assign b_to_store = load_b && !b_to_head;
  assign write_b = a_to_store ? advance(write_q) : write_q;
  assign stored_next = stored_q + 3'(a_to_store) + 3'(b_to_store) - 3'(from_store);

  // Open the entries' gate for the two slots after a grant to this partition
  // The grant comes a ck_half cycle ahead of the first slot, so the flag is taken on ck_half and
  // holds through both slots.
  always_ff @(posedge ck_half) begin
    if (reset) begin
      granted_q <= 1'b0;
    end else begin
      granted_q <= granted;
    end
  end

  // Hold it open while an entry waits in the store, and through a reset
  always_ff @(posedge ck_root) begin
    entry_hold_q <= reset || stored_next != 3'd0;
  end

  dmc_clock_gate u_entry_gate (
    .clk(ck_root),
    .enable(granted_q || entry_hold_q),
    .test_enable(scan_en),
    .gclk(ck_entry)
  );

  // Head register drives the req_ pins
  always_ff @(posedge ck_entry) begin
    if (!reset) begin
      if (from_store) begin
        head_q <= store_q[read_q];
      end else if (a_to_head) begin
        head_q <= bus_a;
      end else if (b_to_head) begin
        head_q <= bus_b;
      end

      // Store what the head cannot take
      if (a_to_store) begin
        store_q[write_q] <= bus_a;
      end
      if (b_to_store) begin
        store_q[write_b] <= bus_b;
      end
    end
  end

  always_ff @(posedge ck_root) begin
    if (reset) begin
      head_valid_q <= 1'b0;
      occupied_q <= '0;
      read_q <= '0;
      write_q <= '0;
      stored_q <= 3'd0;
    end else begin
      if (head_free) begin
        head_valid_q <= from_store || a_to_head || b_to_head;
      end
      if (from_store) begin
        read_q <= advance(read_q);
      end
      write_q <= b_to_store ? advance(write_b) : write_b;
      stored_q <= stored_next;
      for (int index = 0; index < STORE; index++) begin
        if (from_store && POINTER_BITS'(index) == read_q) begin
          occupied_q[index] <= 1'b0;
        end
        if ((a_to_store && POINTER_BITS'(index) == write_q) || (b_to_store && POINTER_BITS'(index) == write_b)) begin
          occupied_q[index] <= 1'b1;
        end
      end
    end
  end

  // Check that no entry is overwritten before the partition samples it, and that every load finds
  // the gate open
  always_ff @(posedge ck_root) begin
    if (!reset) begin
      assert (!((from_store || load_a || load_b) && !(granted_q || entry_hold_q)))
        else $error("request FIFO %0d: load with the entry gate closed", PARTITION);
      assert (!(a_to_store && occupied_q[write_q] && !(from_store && read_q == write_q)))
        else $error("request FIFO %0d: entry overwritten", PARTITION);
      assert (!(b_to_store && occupied_q[write_b] && !(from_store && read_q == write_b)))
        else $error("request FIFO %0d: entry overwritten", PARTITION);
    end
  end

  assign head = head_q;
  assign head_valid = head_valid_q;
  assign count = 3'(head_valid_q) + stored_q;

endmodule
