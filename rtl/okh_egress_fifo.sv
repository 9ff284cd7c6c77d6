// Lane egress FIFO and response room

module okh_egress_fifo
  import okh_pkg::*;
#(
  parameter logic [1:0] LANE = 2'd0,
  parameter int DEPTH = 3
) (
  input logic ck_root,
  input logic scan_en,
  input logic reset,
  input logic room_reset,
  input logic half_edge_ahead,
  input response_t bus_a,
  input response_t bus_b,
  input logic take_ahead,
  input logic [3:0] launching,
  input logic [3:0] wanted,
  input logic moved,
  input logic out_valid,
  output egress_t head,
  output logic head_valid,
  output logic head_pending,
  output logic [3:0] room
);

  localparam int POINTER_BITS = $clog2(DEPTH);
  localparam int COUNT_BITS = $clog2(DEPTH + 1);

  egress_t entry_q [DEPTH];
  logic [DEPTH-1:0] occupied_q;
  logic [POINTER_BITS-1:0] read_q;
  logic [POINTER_BITS-1:0] write_q;
  logic [COUNT_BITS-1:0] count_q;
  logic half_edge_q;
  logic slot_first_q;
  logic slot_first;
  logic take_a;
  logic take_b;
  logic [2:0] loads;
  logic pop;
  logic [POINTER_BITS-1:0] write_a;
  logic [POINTER_BITS-1:0] write_b;
  logic [1:0] start_q;
  logic [1:0] start_option [2];
  logic [1:0] start_next;
  logic [1:0] position [4];
  logic [3:0] ahead [4];
  logic [3:0] behind [4];
  int free_entries;
  logic [3:0] room_option [4];
  logic [3:0] room_q;
  logic [3:0] room_next;
  logic held_next;
  logic drain_next;
  logic drain_q;
  logic ck_entry;

  // Thermometer count of four bits, bit k set for at least k of them
  function automatic logic [4:0] at_least(input logic [3:0] bits);
    at_least[0] = 1'b1;
    at_least[1] = |bits;
    at_least[2] = (bits[0] && (bits[1] || bits[2] || bits[3])) || (bits[1] && (bits[2] || bits[3]))
      || (bits[2] && bits[3]);
    at_least[3] = (bits[0] && bits[1] && (bits[2] || bits[3])) || (bits[2] && bits[3] && (bits[0] || bits[1]));
    at_least[4] = &bits;
  endfunction

  // Thermometer count of a sum of two counts
  function automatic logic [8:0] sum_at_least(input logic [4:0] first, input logic [4:0] second);
    sum_at_least = '0;
    for (int low = 0; low <= 4; low++) begin
      for (int high = 0; high <= 4; high++) begin
        sum_at_least[low + high] = sum_at_least[low + high] || (first[low] && second[high]);
      end
    end
  endfunction

  // Whether a thermometer count is below a limit taken from registers
  function automatic logic below(input logic [8:0] count, input int limit);
    if (limit <= 0) begin
      below = 1'b0;
    end else if (limit > 8) begin
      below = 1'b1;
    end else begin
      below = !count[limit];
    end
  endfunction

  function automatic logic [POINTER_BITS-1:0] advance(input logic [POINTER_BITS-1:0] pointer, input logic [2:0] steps);
    int sum;
    sum = int'(pointer) + int'(steps);
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    if (sum >= DEPTH) begin
      sum = sum - DEPTH;
    end
    advance = POINTER_BITS'(sum);
  endfunction

  // Mark the first ck_core cycle after every ck_half edge
  always_ff @(posedge ck_root) begin
    half_edge_q <= half_edge_ahead;
    slot_first_q <= half_edge_q;
  end

  assign slot_first = slot_first_q;

  // Take this lane's responses off both bus stages
  // A stage holds a response in the cycle after its slot, partitions 0 and 2 in the second slot and
  // partitions 1 and 3 in the first slot of the next ck_half cycle. Entries, pointers and count all
  // follow the stage bits, so no partition pin reaches them.
  assign take_a = bus_a.valid && !bus_a.ctl && bus_a.lane == LANE;
  assign take_b = bus_b.valid && !bus_b.ctl && bus_b.lane == LANE;
  assign loads = 3'(take_a) + 3'(take_b);
  assign write_a = write_q;
  assign write_b = take_a ? advance(write_q, 3'd1) : write_q;

  // Free the entry that the egress register took at the last ck_half edge
  // An entry already counted as drained is freed even if a lane reset stopped the move, so the
  // room given for that edge never exceeds the free entries. The reset then loses that response
  // in place of the one an occupied egress register would have held.
  assign pop = slot_first && (moved || drain_q) && count_q != '0;

  always_ff @(posedge ck_root) begin
    if (reset) begin
      drain_q <= 1'b0;
    end else if (slot_first) begin
      drain_q <= drain_next;
    end
  end

  always_ff @(posedge ck_root) begin
    if (reset) begin
      read_q <= '0;
      write_q <= '0;
      count_q <= '0;
    end else begin
      if (pop) begin
        read_q <= advance(read_q, 3'd1);
      end
      write_q <= advance(write_q, loads);
      count_q <= count_q + COUNT_BITS'(loads) - COUNT_BITS'(pop);
    end
  end

  // Clock the entries only in cycles that take a response
  // take_ahead is registered with the bus stages from the same slot bits, so it is up exactly when
  // a stage holds a response for this lane, and through a reset.
  dmc_clock_gate u_entry_gate (
    .clk(ck_root),
    .enable(take_ahead),
    .test_enable(scan_en),
    .gclk(ck_entry)
  );

  always_ff @(posedge ck_entry) begin
    if (take_a) begin
      entry_q[write_a] <= '{tag: bus_a.tag, write: bus_a.write, poison: bus_a.poison, data: bus_a.data};
    end
    if (take_b) begin
      entry_q[write_b] <= '{tag: bus_b.tag, write: bus_b.write, poison: bus_b.poison, data: bus_b.data};
    end
  end

  // Check that no response lands on an entry still held
  always_ff @(posedge ck_root) begin
    if (reset) begin
      occupied_q <= '0;
    end else begin
      for (int index = 0; index < DEPTH; index++) begin
        if (pop && POINTER_BITS'(index) == read_q) begin
          occupied_q[index] <= 1'b0;
        end
        if ((take_a && POINTER_BITS'(index) == write_a) || (take_b && POINTER_BITS'(index) == write_b)) begin
          occupied_q[index] <= 1'b1;
        end
      end
      assert (!(take_a && occupied_q[write_a] && !(pop && read_q == write_a)))
        else $error("egress FIFO %0d: entry overwritten", LANE);
      assert (!((take_a || take_b) && !take_ahead))
        else $error("egress FIFO %0d: response taken with the entry gate closed", LANE);
      assert (!(take_b && occupied_q[write_b] && !(pop && read_q == write_b)))
        else $error("egress FIFO %0d: entry overwritten", LANE);
    end
  end

  // Pass a stage's response straight to the egress register while the FIFO is empty
  // Partitions 0 and 2 reach the stages in the second slot, in the cycle that ends at the edge, and
  // would otherwise wait a whole ck_half cycle for the next one. The response is still written at
  // write_q, which equals read_q here, so the pop after the take frees it like any other head.
  always_comb begin
    head = entry_q[read_q];
    if (count_q == '0) begin
      if (take_a) begin
        head = '{tag: bus_a.tag, write: bus_a.write, poison: bus_a.poison, data: bus_a.data};
      end else begin
        head = '{tag: bus_b.tag, write: bus_b.write, poison: bus_b.poison, data: bus_b.data};
      end
    end
  end

  assign head_valid = count_q != '0 || take_a || take_b;

  // Same from registers alone, for the egress register's gate
  assign head_pending = count_q != '0 || take_ahead;

  // Count the head that an empty egress register takes at the next edge
  // At that edge the FIFO holds at least what is left after this cycle, and the stages then hold the
  // responses that partitions 0 and 2 launch now, so the take is certain. Its entry is freed at the
  // end of the first slot after the edge, before any response launched at that edge can land.
  assign held_next = (count_q > COUNT_BITS'(pop)) || take_a || take_b || launching[0] || launching[2];
  assign drain_next = !out_valid && !room_reset && held_next;

  // Room for the next ck_half edge, decided at the end of the first slot
  // The responses in a stage now land at the end of this slot, and those launched at this edge a
  // slot or two later, so both count as taken. This is the one decision that takes the
  // partitions' pins in the cycle after their edge, because room for the next edge must be in its
  // register by the end of this slot. The partitions are ranked from this lane's start, those
  // holding a response for it first, and a partition has room if the free entries exceed the
  // responses ranked ahead of it and those arriving now.

  // Rank positions and free entries from registers
  always_comb begin
    free_entries = DEPTH - int'(count_q) + int'(pop) - int'(loads);
    for (int partition = 0; partition < 4; partition++) begin
      position[partition] = 2'(partition) - start_q;
    end
    for (int partition = 0; partition < 4; partition++) begin
      for (int other = 0; other < 4; other++) begin
        ahead[partition][other] = position[other] < position[partition];
        behind[partition][other] = position[other] > position[partition];
      end
    end
  end

  // Count the responses ahead of each partition in parallel
  // A partition that holds a response for this lane follows only the others that hold one. One
  // that holds none follows every partition ranked before it and every later one that holds a
  // response, and its position is taken off the free entries, away from the pins. The counts are
  // thermometer codes, so the pins pass AND-OR terms and a select by a register rather than an
  // adder and a compare.
  // Partition 3 is placed farthest from the lanes, so the decision is made for each value of its
  // launch and want bits, and those two pins only select the result.
  always_comb begin
    for (int option = 0; option < 4; option++) begin
      logic [3:0] launch;
      logic [3:0] want;
      logic [4:0] arrivals_at_least;
      logic [8:0] ahead_at_least;
      logic [8:0] behind_at_least;

      launch = {option[1], launching[2:0]};
      want = {option[0], wanted[2:0]};
      arrivals_at_least = at_least(launch);
      for (int partition = 0; partition < 4; partition++) begin
        ahead_at_least = sum_at_least(arrivals_at_least, at_least(want & ahead[partition]));
        behind_at_least = sum_at_least(arrivals_at_least, at_least(want & behind[partition]));
        if (want[partition]) begin
          room_option[option][partition] = drain_next ? below(ahead_at_least, free_entries + 1)
            : below(ahead_at_least, free_entries);
        end else begin
          room_option[option][partition] = drain_next
            ? below(behind_at_least, free_entries - int'(position[partition]) + 1)
            : below(behind_at_least, free_entries - int'(position[partition]));
        end
      end
    end
    room_next = room_option[{launching[3], wanted[3]}];
  end

  // Start the rank after the last partition that launched to this lane
  // A lane that reads consecutive lines is served by the partitions in turn, and the partition after
  // the last sender then offers this lane's response as its older entry, while the next one holds
  // it as the younger. The lane often has a single free entry, and ranked the other way it goes to
  // a partition that offers another lane's response, so nothing is sent. The start also moves past
  // every partition served, like a round-robin pointer, and partition 3's launch only selects it.
  always_comb begin
    for (int option = 0; option < 2; option++) begin
      logic [3:0] launch;

      launch = {option[0], launching[2:0]};
      start_option[option] = start_q;
      for (int step = 0; step < 4; step++) begin
        if (launch[start_q + 2'(step)]) begin
          start_option[option] = start_q + 2'(step) + 2'd1;
        end
      end
    end
    start_next = start_option[launching[3]];
  end

  always_ff @(posedge ck_root) begin
    if (room_reset) begin
      start_q <= LANE;
      room_q <= 4'd0;
    end else if (slot_first) begin
      start_q <= start_next;
      room_q <= room_next;
    end
  end

  assign room = room_q;

endmodule
