// Response return scheduler

module dmc_return_scheduler (
  input logic ck_work,
  input logic ck_half,
  input logic rst_core,
  input logic rst_half,
  input logic restart,
  input logic div_sync,
  input logic half_edge,
  input logic [1:0] half_slot,
  input logic [1:0] partition_index,

  input logic rd_issue_valid,
  input logic [1:0] rd_issue_lane,
  input logic [7:0] rd_issue_tag,
  input logic rd_issue_ctl,
  input logic wr_done_valid,
  input logic [1:0] wr_done_lane,
  input logic [7:0] wr_done_tag,
  input logic wr_done_ctl,

  output logic [5:0] read_line,
  output logic read_expected,
  input logic line_done,
  input logic line_poison,

  output logic [1:0] rbuf_access,
  output logic [5:0] rbuf_address0,
  output logic [5:0] rbuf_address1,
  input logic [255:0] rbuf_read_data0,
  input logic [255:0] rbuf_read_data1,

  input logic [4:0] rsp_room,
  output logic rsp_valid,
  output logic rsp_ctl,
  output logic [1:0] rsp_lane,
  output logic [7:0] rsp_tag,
  output logic rsp_write,
  output logic rsp_poison,
  output logic [511:0] rsp_data,
  output logic [3:0] rsp_want,

  output logic rbuf_available,
  output logic completion_backlog,
  output logic busy
);

  // Completions beyond this count hold back credits, so the 64-entry pool can still take one
  // completion for every entry the queue and the top may hold.
  localparam logic [6:0] BACKLOG_FREE = 7'd52;

  typedef struct packed {
    logic write;
    logic ctl;
    logic [1:0] lane;
    logic [7:0] tag;
    logic poison;
  } response_t;

  logic [5:0] line_slot;
  logic [6:0] line_free;
  logic line_in_use;
  logic line_release;
  logic [5:0] line_release_slot;
  logic [5:0] done_slot;
  logic [6:0] done_free;
  logic done_in_use;
  logic issue_pending;

  logic [63:0] line_ready_q;
  logic [63:0] line_poison_q;
  logic [63:0] line_ctl_q;
  logic [1:0] line_lane_q [64];
  logic [7:0] line_tag_q [64];
  logic [63:0] done_valid_q;
  logic [63:0] done_ctl_q;
  logic [1:0] done_lane_q [64];
  logic [7:0] done_tag_q [64];

  logic [1:0] turn_lane_q;
  logic [63:0] turn_match;
  logic turn_ready_q;
  logic [2:0] picks_since_cancel_q;
  logic [63:0] read_eligible;
  logic [63:0] write_eligible;
  logic read_found;
  logic [5:0] read_index;
  logic write_found;
  logic [5:0] write_index;
  logic [5:0] read_start_q;
  logic [5:0] write_start_q;
  logic prefer_write_q;
  logic take_write;
  logic pick;
  logic confirm;
  logic cancel;
  logic in_entry;
  logic [1:0] entry_free;
  logic candidate_room;
  logic send_enable;
  logic [4:0] candidate_offer;
  logic [3:0] other_offer;
  logic older_entry_q;
  logic older_send_q;
  logic older_sent_q;
  logic send_entry;
  logic send;

  logic stage_a_valid_q;
  logic [5:0] stage_a_line_q;
  logic stage_a_write_q;
  logic stage_b_valid_q;
  logic [5:0] stage_b_line_q;
  response_t stage_b_q;
  logic stage_c_valid_q;
  logic stage_c_entry_q;
  logic [5:0] stage_c_line_q;
  logic cancel_q;
  response_t stage_c_q;
  logic [255:0] upper_q;

  logic [1:0] entry_valid_q;
  logic [4:0] offer_q [2];
  logic [1:0] entry_sent;
  logic [4:0] room_last_q;
  logic [1:0] room_last;
  logic candidate;
  response_t entry_q [2];
  logic [511:0] entry_data_q [2];

  logic rsp_valid_q;
  logic [3:0] want_next;
  logic [3:0] want_q;
  response_t rsp_q;
  logic [511:0] rsp_data_q;

  // Allocate read-return lines
  dmc_slot_pool u_line_pool (
    .clk(ck_work),
    .reset(rst_core),
    .allocate(rd_issue_valid),
    .allocate_slot(line_slot),
    .release_valid(line_release),
    .release_slot(line_release_slot),
    .free_slot(line_slot),
    .free_count(line_free),
    .in_use(line_in_use)
  );

  // Keep reads in issue order
  dmc_sync_fifo #(
    .WIDTH(6),
    .DEPTH(32)
  ) u_issue_order (
    .clk(ck_work),
    .reset(rst_core),
    .push(rd_issue_valid),
    .push_data(line_slot),
    .pop(line_done),
    .head(read_line),
    .not_empty(issue_pending)
  );

  // Store write completions
  dmc_slot_pool u_done_pool (
    .clk(ck_work),
    .reset(rst_core),
    .allocate(wr_done_valid),
    .allocate_slot(done_slot),
    .release_valid(stage_c_valid_q && stage_c_q.write),
    .release_slot(stage_c_line_q),
    .free_slot(done_slot),
    .free_count(done_free),
    .in_use(done_in_use)
  );

  // Track ready lines and completions
  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      line_ready_q <= '0;
      done_valid_q <= '0;
    end else begin
      if (line_done) begin
        line_ready_q[read_line] <= 1'b1;
      end
      if (pick && !take_write) begin
        line_ready_q[read_index] <= 1'b0;
      end
      if (cancel_q && !stage_c_q.write) begin
        line_ready_q[stage_c_line_q] <= 1'b1;
      end
      if (wr_done_valid) begin
        done_valid_q[done_slot] <= 1'b1;
      end
      if (pick && take_write) begin
        done_valid_q[write_index] <= 1'b0;
      end
      if (cancel_q && stage_c_q.write) begin
        done_valid_q[stage_c_line_q] <= 1'b1;
      end
    end
  end

  always_ff @(posedge ck_work) begin
    if (rd_issue_valid) begin
      line_ctl_q[line_slot] <= rd_issue_ctl;
      line_lane_q[line_slot] <= rd_issue_lane;
      line_tag_q[line_slot] <= rd_issue_tag;
    end
    if (line_done) begin
      line_poison_q[read_line] <= line_poison;
    end
    if (wr_done_valid) begin
      done_ctl_q[done_slot] <= wr_done_ctl;
      done_lane_q[done_slot] <= wr_done_lane;
      done_tag_q[done_slot] <= wr_done_tag;
    end
  end

  // Take the lane of this partition's turn
  // At the edge counted as half_slot s, partition p prefers lane (p - s) mod 4, so the four
  // partitions pick lines for four different lanes whenever each holds one. The lane is
  // constant from the cycle after a pick to the next pick.
  always_ff @(posedge ck_work) begin
    turn_lane_q <= partition_index - half_slot;
  end

  always_comb begin
    for (int line = 0; line < 64; line++) begin
      turn_match[line] = line_lane_q[line] == turn_lane_q;
    end
  end

  // Count the picks since the last cancelled one
  always_ff @(posedge ck_work) begin
    if (rst_core || cancel_q) begin
      picks_since_cancel_q <= 3'd0;
    end else if (pick && picks_since_cancel_q != 3'd7) begin
      picks_since_cancel_q <= picks_since_cancel_q + 3'd1;
    end
  end

  // Note a ready line for the turn's lane one cycle ahead
  // Only a pick clears a ready flag, and picks are two cycles apart, so a line found here is still
  // ready at the next pick. This keeps the 64-bit OR out of the pick path. The turn is left out
  // while both output entries are held and for four picks after a cancelled one. Behind a lane that
  // takes few responses, only one pick in four is kept, and turn picks in the other edges would move
  // the round-robin order past another lane's line at every round, so that line would wait for as
  // long as the slow lane keeps its pattern.
  always_ff @(posedge ck_work) begin
    turn_ready_q <= (line_ready_q & turn_match) != 64'd0 && entry_valid_q != 2'b11 && picks_since_cancel_q >= 3'd4;
  end

  // Pick a ready line of the turn's lane, else any ready line or completion
  // The top gives room first to the lanes that rsp_want names, so the pick need not wait for room.
  assign read_eligible = turn_ready_q ? (line_ready_q & turn_match) : line_ready_q;
  assign write_eligible = done_valid_q;

  dmc_round_robin u_read_pick (
    .request(read_eligible),
    .start(read_start_q),
    .found(read_found),
    .index(read_index)
  );

  dmc_round_robin u_write_pick (
    .request(write_eligible),
    .start(write_start_q),
    .found(write_found),
    .index(write_index)
  );

  // Pick once per ck_half cycle
  // A pick is tentative until its upper half is due two cycles later. If no output entry is
  // free then, the line or completion is made eligible again. Picking even while both entries
  // are held keeps a line in flight for the entry that the next send frees. A pick in the
  // div_sync cycle still reads the buffer in the next two cycles, which keep the ck_core
  // parity of the DFI side, so div_sync is left out of this wide path.
  assign take_write = write_found && (!read_found || prefer_write_q);
  assign pick = half_edge && (read_found || write_found) && !rst_half && !restart;

  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      read_start_q <= 6'd0;
      write_start_q <= 6'd0;
      prefer_write_q <= 1'b0;
    end else if (pick) begin
      prefer_write_q <= !take_write;
      if (take_write) begin
        write_start_q <= write_index + 6'd1;
      end else begin
        read_start_q <= read_index + 6'd1;
      end
    end
  end

  // Read the line, upper half first
  // The line stays allocated until it is confirmed, so its fields are read one cycle after
  // the pick, out of the pick path.
  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      stage_a_valid_q <= 1'b0;
      stage_b_valid_q <= 1'b0;
      stage_c_valid_q <= 1'b0;
      cancel_q <= 1'b0;
    end else begin
      stage_a_valid_q <= pick;
      stage_b_valid_q <= stage_a_valid_q;
      stage_c_valid_q <= confirm;
      cancel_q <= cancel;
    end
  end

  always_ff @(posedge ck_work) begin
    if (pick) begin
      stage_a_line_q <= take_write ? write_index : read_index;
      stage_a_write_q <= take_write;
    end
    stage_b_line_q <= stage_a_line_q;
    stage_b_q.write <= stage_a_write_q;
    stage_b_q.ctl <= stage_a_write_q ? done_ctl_q[stage_a_line_q] : line_ctl_q[stage_a_line_q];
    stage_b_q.lane <= stage_a_write_q ? done_lane_q[stage_a_line_q] : line_lane_q[stage_a_line_q];
    stage_b_q.tag <= stage_a_write_q ? done_tag_q[stage_a_line_q] : line_tag_q[stage_a_line_q];
    stage_b_q.poison <= !stage_a_write_q && line_poison_q[stage_a_line_q];
    stage_c_entry_q <= in_entry;
    stage_c_line_q <= stage_b_line_q;
    stage_c_q <= stage_b_q;
    upper_q <= rbuf_read_data1;
  end

  // Confirm into an entry that is free or sent at this edge
  // The room pins reach only the few flops that record the confirm. The upper half waits in
  // upper_q, and the pools and ready flags take the confirm or cancel one cycle later.
  assign entry_free = ~entry_valid_q | entry_sent;
  assign in_entry = !entry_free[0];
  assign confirm = stage_b_valid_q && (entry_free != 2'b00);
  assign cancel = stage_b_valid_q && (entry_free == 2'b00);

  assign rbuf_access = {stage_a_valid_q && !stage_a_write_q, stage_b_valid_q && !stage_b_q.write};
  assign rbuf_address0 = stage_b_line_q;
  assign rbuf_address1 = stage_a_line_q;
  assign line_release = stage_c_valid_q && !stage_c_q.write;
  assign line_release_slot = stage_c_line_q;

  // Assemble the line in an output entry
  always_ff @(posedge ck_work) begin
    if (rst_core) begin
      entry_valid_q <= 2'b00;
      older_entry_q <= 1'b0;
      older_send_q <= 1'b0;
      older_sent_q <= 1'b0;
    end else begin
      if (send) begin
        entry_valid_q[send_entry] <= 1'b0;
      end
      if (stage_c_valid_q) begin
        entry_valid_q[stage_c_entry_q] <= 1'b1;
      end

      // Track the older entry
      // A send moves it one cycle after the edge, to keep the room pins off this flop. No
      // ck_half edge follows in that cycle, so the candidate never sees the stale value.
      older_send_q <= send && !stage_c_valid_q;
      older_sent_q <= candidate;
      if (stage_c_valid_q) begin
        older_entry_q <= entry_valid_q[!stage_c_entry_q] ? !stage_c_entry_q : stage_c_entry_q;
      end else if (older_send_q) begin
        older_entry_q <= !older_sent_q;
      end
    end
  end

  always_ff @(posedge ck_work) begin
    if (stage_c_valid_q && !stage_c_q.write) begin
      entry_data_q[stage_c_entry_q] <= {upper_q, rbuf_read_data0};
    end
    if (stage_c_valid_q) begin
      entry_q[stage_c_entry_q] <= stage_c_q;
    end
  end

  // Keep each entry's destination, cleared while the entry is empty
  always_ff @(posedge ck_work) begin
    for (int entry = 0; entry < 2; entry++) begin
      if (rst_core) begin
        offer_q[entry] <= 5'b00000;
      end else if (stage_c_valid_q && stage_c_entry_q == 1'(entry)) begin
        offer_q[entry] <= stage_c_q.ctl ? 5'b10000 : {1'b0, 4'b0001 << stage_c_q.lane};
      end else if (send && send_entry == 1'(entry)) begin
        offer_q[entry] <= 5'b00000;
      end
    end
  end

  // Keep the room granted for the last edge
  always_ff @(posedge ck_work) begin
    room_last_q <= rsp_room;
  end

  // Choose the entry to offer at the next edge
  // The older entry is offered unless its lane got no room at the last edge while the younger
  // entry's lane did, so one full lane does not hold up the others for long. The choice uses
  // registers only, because it selects the 522 bits of the response registers.
  always_comb begin
    for (int entry = 0; entry < 2; entry++) begin
      room_last[entry] = (offer_q[entry] & room_last_q) != 5'b00000;
    end
  end

  always_comb begin
    candidate = older_entry_q;
    if (!entry_valid_q[older_entry_q]) begin
      candidate = !older_entry_q;
    end else if (entry_valid_q[!older_entry_q] && !room_last[older_entry_q] && room_last[!older_entry_q]) begin
      candidate = !older_entry_q;
    end
  end

  // Send on room at the pins
  // The top grants room for the ck_half cycle that follows this edge only, so the room pins
  // cannot be registered first. They reach only rsp_valid and a few flops that record the send
  // and the confirm.
  assign candidate_offer = offer_q[candidate];
  assign other_offer = offer_q[!candidate][3:0];
  assign candidate_room = (candidate_offer & rsp_room) != 5'b00000;
  assign send_enable = half_edge && !rst_half && !restart && !div_sync;
  assign send_entry = candidate;
  assign send = send_enable && candidate_room;
  assign entry_sent = {send && send_entry, send && !send_entry};

  // Register the send
  always_ff @(posedge ck_half) begin
    if (rst_half) begin
      rsp_valid_q <= 1'b0;
    end else begin
      rsp_valid_q <= send;
    end
  end

  // Tell the top which lanes the entries held after this edge wait for
  // The offered entry's lane bit is cleared by its own room bit, which keeps the room pins two
  // gates from want_q.
  always_comb begin
    want_next = other_offer | (candidate_offer[3:0] & ~(rsp_room[3:0] & {4{send_enable}}));
    if (confirm && !stage_b_q.ctl) begin
      want_next[stage_b_q.lane] = 1'b1;
    end
  end

  always_ff @(posedge ck_half) begin
    if (rst_half) begin
      want_q <= 4'd0;
    end else begin
      want_q <= want_next;
    end
  end

  assign rsp_want = want_q;

  // Load the offered entry at every edge
  // The fields count only while rsp_valid is asserted, so the load takes no enable from the
  // room pins. They hold while both entries are empty to save power.
  always_ff @(posedge ck_half) begin
    if (entry_valid_q != 2'b00) begin
      rsp_q <= entry_q[candidate];
      rsp_data_q <= entry_data_q[candidate];
    end
  end

  assign rsp_valid = rsp_valid_q;
  assign rsp_ctl = rsp_q.ctl;
  assign rsp_lane = rsp_q.lane;
  assign rsp_tag = rsp_q.tag;
  assign rsp_write = rsp_q.write;
  assign rsp_poison = rsp_q.poison;
  assign rsp_data = rsp_data_q;

  assign read_expected = issue_pending;
  assign rbuf_available = (line_free >= 7'd2);
  assign completion_backlog = (done_free <= BACKLOG_FREE);
  assign busy = line_in_use || done_in_use || issue_pending || stage_a_valid_q || stage_b_valid_q
    || stage_c_valid_q || (entry_valid_q != 2'b00);

  // Check buffer limits
  always_ff @(posedge ck_work) begin
    if (!rst_core) begin
      assert (!(rd_issue_valid && line_free == 7'd0))
        else $error("return scheduler: read issued with no free line");
      assert (!(wr_done_valid && done_free == 7'd0))
        else $error("return scheduler: write completion with no free entry");
      assert (!(line_done && !issue_pending))
        else $error("return scheduler: read data with no read outstanding");
      assert (!(pick && turn_ready_q && (line_ready_q & turn_match) == 64'd0))
        else $error("return scheduler: no ready line for the turn's lane at the pick");
    end
  end

endmodule
