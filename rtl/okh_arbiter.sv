// Lane-bus arbiter and partition credits

module okh_arbiter #(
  parameter int QUEUE_DEPTH = 48,
  parameter int FIFO_DEPTH = 3,
  parameter int SLOT_COPIES = 4
) (
  input logic ck_half,
  input logic rst_core,
  input logic reset,
  input logic enable,

  input logic [3:0] candidate_valid,
  input logic [1:0] candidate_partition [4],
  output logic [3:0] lane_grant,
  output logic [3:0] partition_granted,

  input logic control_valid,
  input logic [1:0] control_partition,
  output logic control_slot_first,
  output logic [SLOT_COPIES-1:0] control_slot_first_copy,
  output logic control_slot_second,

  input logic [2:0] fifo_count [4],
  input logic [3:0] fifo_head_valid,
  input logic [3:0] req_ready,
  input logic [1:0] req_credit_host [4],
  input logic [1:0] req_credit_ctl [4]
);

  localparam int HOST_CREDITS = QUEUE_DEPTH - 4;
  localparam int CONTROL_CREDITS = 4;

  // Refusals before the controller's slot is forced
  // The controller cannot ask in the ck_half cycle after a grant, while its slot is on the bus, so
  // 14 refusals give it one slot in every 16 ck_half cycles.
  localparam logic [3:0] SHARE_REFUSALS = 4'd14;

  logic [5:0] host_credit_q [4];
  logic [2:0] control_credit_q [4];
  logic [1:0] pointer_q [4];
  logic [1:0] second_slot_q [4];
  logic [3:0] starve_q;
  logic [3:0] wait_q;
  logic control_eligible;
  logic slot_first_q;
  logic [SLOT_COPIES-1:0] slot_first_copy_q;
  logic slot_second_q;
  logic [1:0] granted_partition_q;
  logic control_request;
  logic force_control;
  logic control_grant;
  logic control_first;
  int capacity [4];
  int host_capacity [4];
  int lanes_granted [4];
  logic [3:0] control_asking;
  logic control_room;
  logic [1:0] pointer_next [4];
  logic [1:0] second_slot_next [4];

  // Partition room after this edge's pop, capped at two
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      capacity[partition] = FIFO_DEPTH - int'(fifo_count[partition]) - int'(second_slot_q[partition])
        + int'(fifo_head_valid[partition] && req_ready[partition]);
      if (capacity[partition] > 2) begin
        capacity[partition] = 2;
      end
    end
  end

  // Controller waits while its last grant is still on the bus
  // The share withholds lane 0 only at an edge where the controller can take the slot, because its
  // refusals also count while its partition is out of room or reserved credits, as in a refresh.
  assign control_request = control_valid && enable && !slot_first_q && !slot_second_q;
  assign control_eligible = control_request && capacity[control_partition] > 0
    && control_credit_q[control_partition] != 3'd0;
  assign force_control = control_eligible && starve_q == SHARE_REFUSALS;

  always_comb begin
    lane_grant = 4'd0;
    control_grant = 1'b0;
    control_first = 1'b0;

    // Host room, capped at the credits
    for (int partition = 0; partition < 4; partition++) begin
      host_capacity[partition] = capacity[partition];
      if (host_capacity[partition] > int'(host_credit_q[partition])) begin
        host_capacity[partition] = int'(host_credit_q[partition]);
      end
      if (force_control && int'(control_partition) == partition
          && host_capacity[partition] >= capacity[partition]) begin
        host_capacity[partition] = capacity[partition] - 1;
      end
      lanes_granted[partition] = 0;
      pointer_next[partition] = pointer_q[partition];
    end

    // Up to two lanes per partition, rotating from the partition's pointer
    for (int partition = 0; partition < 4; partition++) begin
      for (int step = 0; step < 4; step++) begin
        logic [1:0] lane;
        lane = pointer_q[partition] + 2'(step);
        if (enable && candidate_valid[lane] && int'(candidate_partition[lane]) == partition
            && !(force_control && lane == 2'd0)
            && lanes_granted[partition] < host_capacity[partition]) begin
          lane_grant[lane] = 1'b1;
          lanes_granted[partition] = lanes_granted[partition] + 1;
          pointer_next[partition] = lane + 2'd1;
        end
      end
    end

    // Find room for the controller from the lanes asking for its partition
    // The lanes take all they ask for up to the host capacity, so the room is checked against
    // both at once, and the host pins pass a count and a compare instead of the four grant steps.
    for (int lane = 0; lane < 4; lane++) begin
      control_asking[lane] = enable && candidate_valid[lane] && candidate_partition[lane] == control_partition
        && !(force_control && lane == 0);
    end
    control_room = capacity[control_partition] > 0
      && (capacity[control_partition] > host_capacity[control_partition]
      || capacity[control_partition] > int'(control_asking[0]) + int'(control_asking[1])
      + int'(control_asking[2]) + int'(control_asking[3]));

    // Controller takes a bus A slot that no lane holds
    if (control_request && control_credit_q[control_partition] != 3'd0 && control_room
        && (!lane_grant[0] || !lane_grant[1])) begin
      control_grant = 1'b1;
      control_first = !lane_grant[0];
    end

    // Count slot-second grants, which load one ck_core cycle later
    for (int partition = 0; partition < 4; partition++) begin
      second_slot_next[partition] = 2'(lane_grant[1] && candidate_partition[1] == 2'(partition))
        + 2'(lane_grant[3] && candidate_partition[3] == 2'(partition))
        + 2'(control_grant && !control_first && control_partition == 2'(partition));
    end
  end

  // Flag the partitions whose request FIFO loads in the next two slots
  // A controller grant flags every partition, because the bus steers it with its own copy of the
  // partition.
  always_comb begin
    for (int partition = 0; partition < 4; partition++) begin
      partition_granted[partition] = lanes_granted[partition] != 0 || control_grant;
    end
  end

  // Arbiter state
  always_ff @(posedge ck_half) begin
    if (reset) begin
      slot_first_q <= 1'b0;
      slot_first_copy_q <= '0;
      slot_second_q <= 1'b0;
      starve_q <= 4'd0;
      for (int partition = 0; partition < 4; partition++) begin
        pointer_q[partition] <= 2'd0;
        second_slot_q[partition] <= 2'd0;
      end
    end else begin
      slot_first_q <= control_grant && control_first;
      slot_first_copy_q <= {SLOT_COPIES{control_grant && control_first}};
      slot_second_q <= control_grant && !control_first;

      // Count refusals without the grant, which depends on the host lanes' pins
      // A grant blocks the request for the next ck_half cycle, so the count is cleared one edge
      // later than the grant and is never compared while it is stale.
      if (!control_request) begin
        starve_q <= 4'd0;
      end else if (starve_q != SHARE_REFUSALS) begin
        starve_q <= starve_q + 4'd1;
      end
      for (int partition = 0; partition < 4; partition++) begin
        pointer_q[partition] <= pointer_next[partition];
        second_slot_q[partition] <= second_slot_next[partition];
      end
    end
  end

  // Take the controller's credit one edge after its grant, from the slot flags
  // The grant depends on the host lanes' pins, and the slot flags block the next request, so no
  // grant ever reads the credit before it is taken.
  always_ff @(posedge ck_half) begin
    if (control_grant) begin
      granted_partition_q <= control_partition;
    end
  end

  // Credits follow the partition queues, so only a ck_core reset restores them
  always_ff @(posedge ck_half) begin
    if (rst_core) begin
      for (int partition = 0; partition < 4; partition++) begin
        host_credit_q[partition] <= 6'(HOST_CREDITS);
        control_credit_q[partition] <= 3'(CONTROL_CREDITS);
      end
    end else begin
      for (int partition = 0; partition < 4; partition++) begin
        host_credit_q[partition] <= host_credit_q[partition] + 6'(req_credit_host[partition])
          - 6'(lanes_granted[partition]);
        control_credit_q[partition] <= control_credit_q[partition] + 3'(req_credit_ctl[partition])
          - 3'((slot_first_q || slot_second_q) && granted_partition_q == 2'(partition));
      end
    end
  end

  // Check that a request with room and a reserved credit is granted by its 15th edge
  always_ff @(posedge ck_half) begin
    if (reset) begin
      wait_q <= 4'd0;
    end else if (control_grant || !control_request) begin
      wait_q <= 4'd0;
    end else if (control_eligible && wait_q != 4'd15) begin
      wait_q <= wait_q + 4'd1;
    end
  end

  always_ff @(posedge ck_half) begin
    if (!reset) begin
      assert (!(control_eligible && !control_grant && wait_q >= SHARE_REFUSALS))
        else $error("arbiter: controller refused at %0d edges with room and a reserved credit", wait_q + 4'd1);
      assert (!(force_control && !control_grant))
        else $error("arbiter: lane 0 withheld at an edge where the controller took no slot");
    end
  end

  // Check that no controller grant falls in a lane reset
  // The reset clears the slot flags that take the controller's credit, so such a grant would keep
  // its credit.
  always_ff @(posedge ck_half) begin
    if (!rst_core) begin
      assert (!(reset && control_grant))
        else $error("arbiter: controller granted in a lane reset, its credit not taken");
    end
  end

  // Check credits stay within the queue
  always_ff @(posedge ck_half) begin
    if (!rst_core) begin
      for (int partition = 0; partition < 4; partition++) begin
        assert (int'(host_credit_q[partition]) <= HOST_CREDITS)
          else $error("partition %0d: host credits above %0d", partition, HOST_CREDITS);
        assert (int'(control_credit_q[partition]) <= CONTROL_CREDITS)
          else $error("partition %0d: controller credits above %0d", partition, CONTROL_CREDITS);
      end
    end
  end

  assign control_slot_first = slot_first_q;
  assign control_slot_first_copy = slot_first_copy_q;
  assign control_slot_second = slot_second_q;

endmodule
