// Lane-bus slot drivers

module okh_lane_bus
  import okh_pkg::*;
(
  input logic ck_root,
  input logic reset,
  input logic half_edge_ahead,

  input request_t lane_request [4],
  input logic [3:0] lane_destination [4],
  input request_t control_request,
  input logic [1:0] control_partition,
  input logic [4:0] control_slot_first,
  input logic control_slot_second,

  input response_t partition_response [4],

  output request_t bus_a,
  output logic [3:0] bus_a_destination,
  output request_t bus_b,
  output logic [3:0] bus_b_destination,
  output response_t response_bus_a,
  output response_t response_bus_b,
  output logic [3:0] response_lanes
);

  localparam int SLICES = 4;
  localparam int REQUEST_BITS = $bits(request_t);
  localparam int RESPONSE_BITS = $bits(response_t);

  logic [SLICES-1:0] a_second_q;
  logic [SLICES-1:0] a_first_q;
  logic [SLICES-1:0] b_second_q;
  logic b_first_q;
  logic [SLICES-1:0] response_a_second_q;
  logic response_a_first_q;
  logic [SLICES-1:0] response_b_second_q;
  logic response_b_first_q;
  logic [REQUEST_BITS-1:0] lane_bits [4];
  logic [REQUEST_BITS-1:0] control_bits;
  logic [REQUEST_BITS-1:0] bus_a_bits;
  logic [REQUEST_BITS-1:0] bus_b_bits;
  logic [RESPONSE_BITS-1:0] response_bits [4];
  logic [RESPONSE_BITS-1:0] response_a_bits;
  logic [RESPONSE_BITS-1:0] response_b_bits;
  response_t response_a_slot;
  response_t response_b_slot;
  response_t response_a_q;
  response_t response_b_q;
  logic [3:0] control_destination;
  logic [3:0] response_lanes_q;

  // Copy the slot flags per bus and per slice
  // One shared flag drove the selects of both buses across the whole strip. Each copy now
  // serves about 140 muxes and is placed beside them.
  always_ff @(posedge ck_root) begin
    a_second_q <= {SLICES{half_edge_ahead}};
    a_first_q <= a_second_q;
    b_second_q <= {SLICES{half_edge_ahead}};
    b_first_q <= b_second_q[SLICES-1];
    response_a_second_q <= {SLICES{half_edge_ahead}};
    response_a_first_q <= response_a_second_q[SLICES-1];
    response_b_second_q <= {SLICES{half_edge_ahead}};
    response_b_first_q <= response_b_second_q[SLICES-1];
  end

  always_comb begin
    for (int lane = 0; lane < 4; lane++) begin
      lane_bits[lane] = lane_request[lane];
      response_bits[lane] = partition_response[lane];
    end
  end
  assign control_bits = control_request;

  // Select each bus slice with its own flags
  for (genvar slice = 0; slice < SLICES; slice++) begin : g_slice
    localparam int REQUEST_LOW = slice * REQUEST_BITS / SLICES;
    localparam int REQUEST_HIGH = (slice + 1) * REQUEST_BITS / SLICES - 1;
    localparam int RESPONSE_LOW = slice * RESPONSE_BITS / SLICES;
    localparam int RESPONSE_HIGH = (slice + 1) * RESPONSE_BITS / SLICES - 1;

    // Request bus A, lanes 0 and 1 or the controller
    always_comb begin
      bus_a_bits[REQUEST_HIGH:REQUEST_LOW] = lane_bits[0][REQUEST_HIGH:REQUEST_LOW];
      if (a_first_q[slice]) begin
        if (control_slot_first[slice]) begin
          bus_a_bits[REQUEST_HIGH:REQUEST_LOW] = control_bits[REQUEST_HIGH:REQUEST_LOW];
        end
      end else if (a_second_q[slice]) begin
        if (control_slot_second) begin
          bus_a_bits[REQUEST_HIGH:REQUEST_LOW] = control_bits[REQUEST_HIGH:REQUEST_LOW];
        end else begin
          bus_a_bits[REQUEST_HIGH:REQUEST_LOW] = lane_bits[1][REQUEST_HIGH:REQUEST_LOW];
        end
      end
    end

    // Request bus B, lanes 2 and 3
    assign bus_b_bits[REQUEST_HIGH:REQUEST_LOW] = b_second_q[slice]
      ? lane_bits[3][REQUEST_HIGH:REQUEST_LOW] : lane_bits[2][REQUEST_HIGH:REQUEST_LOW];

    // Response buses A and B
    assign response_a_bits[RESPONSE_HIGH:RESPONSE_LOW] = response_a_second_q[slice]
      ? response_bits[1][RESPONSE_HIGH:RESPONSE_LOW] : response_bits[0][RESPONSE_HIGH:RESPONSE_LOW];
    assign response_b_bits[RESPONSE_HIGH:RESPONSE_LOW] = response_b_second_q[slice]
      ? response_bits[3][RESPONSE_HIGH:RESPONSE_LOW] : response_bits[2][RESPONSE_HIGH:RESPONSE_LOW];
  end

  assign bus_a = bus_a_bits;
  assign bus_b = bus_b_bits;

  // Clear the response valid outside the two slots
  always_comb begin
    response_a_slot = response_a_bits;
    response_b_slot = response_b_bits;
    if (!response_a_first_q && !response_a_second_q[SLICES-1]) begin
      response_a_slot.valid = 1'b0;
    end
    if (!response_b_first_q && !response_b_second_q[SLICES-1]) begin
      response_b_slot.valid = 1'b0;
    end
  end

  // Register each response bus after its slot multiplexer
  // The partitions' pins then reach only the multiplexer and this stage, and the long run across
  // the strip to the far lanes and the west column starts at a register.
  always_ff @(posedge ck_root) begin
    response_a_q <= response_a_slot;
    response_b_q <= response_b_slot;
    if (reset) begin
      response_a_q.valid <= 1'b0;
      response_b_q.valid <= 1'b0;
    end
  end

  assign response_bus_a = response_a_q;
  assign response_bus_b = response_b_q;

  // Flag each lane that a stage will hold a response for, as the egress FIFOs' gate enables
  // The flags are held up through a reset so that the gates stay open.
  always_ff @(posedge ck_root) begin
    for (int lane = 0; lane < 4; lane++) begin
      response_lanes_q[lane] <= reset
        || (response_a_slot.valid && !response_a_slot.ctl && response_a_slot.lane == 2'(lane))
        || (response_b_slot.valid && !response_b_slot.ctl && response_b_slot.lane == 2'(lane));
    end
  end

  assign response_lanes = response_lanes_q;

  // Steer the destinations
  assign control_destination = 4'b0001 << control_partition;

  always_comb begin
    bus_a_destination = 4'd0;
    if (a_first_q[SLICES-1]) begin
      bus_a_destination = control_slot_first[SLICES] ? control_destination : lane_destination[0];
    end else if (a_second_q[SLICES-1]) begin
      bus_a_destination = control_slot_second ? control_destination : lane_destination[1];
    end
  end

  always_comb begin
    bus_b_destination = 4'd0;
    if (b_first_q) begin
      bus_b_destination = lane_destination[2];
    end else if (b_second_q[SLICES-1]) begin
      bus_b_destination = lane_destination[3];
    end
  end

endmodule
