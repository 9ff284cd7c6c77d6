// Command scheduler

module dmc_scheduler #(
  parameter int DEPTH = 48,
  parameter int URGENT_WAIT = 512
) (
  input logic clk,
  input logic rst,

  input logic restart,
  input logic rbuf_available,
  input logic hold,
  input logic [1:0] rd_phase,
  input logic [1:0] wr_phase,
  input logic rd_parity,
  input logic wr_parity,

  input logic [DEPTH-1:0] entry_valid,
  input logic [DEPTH-1:0][1:0] entry_kind,
  input logic [DEPTH-1:0] entry_write,
  input logic [DEPTH-1:0][1:0] entry_lane,
  input logic [DEPTH-1:0][7:0] entry_tag,
  input logic [DEPTH-1:0][4:0] entry_bank,
  input logic [DEPTH-1:0][15:0] entry_physical_row,
  input logic [DEPTH-1:0][5:0] entry_line,
  input logic [DEPTH-1:0][5:0] entry_wbuf_slot,
  input logic [DEPTH-1:0] entry_poison,
  input logic [DEPTH-1:0] entry_resolved,
  input logic [DEPTH-1:0] entry_row_hit,
  input logic [DEPTH-1:0] entry_bank_open,
  input logic [DEPTH-1:0] entry_waits_line,
  input logic [DEPTH-1:0] entry_table_block,
  input logic [DEPTH-1:0] entry_window_wait,
  input logic [DEPTH-1:0] entry_blocked,
  input logic [DEPTH-1:0][DEPTH-1:0] older,

  input logic [31:0] bank_open,
  input logic [31:0] act_ok_ready,
  input logic [31:0] pre_ok_ready,
  input logic [31:0] rd_ok_ready,
  input logic [31:0] wr_ok_ready,
  input logic [31:0] act_ok_early,
  input logic [31:0] act_ok_issue,
  input logic [31:0] pre_ok_issue,
  input logic [31:0] rd_ok_issue,
  input logic [31:0] wr_ok_issue,
  input logic [31:0] close_ready,

  input logic early_enable,
  input logic new_valid,
  input logic new_write,
  input logic [1:0] new_kind,
  input logic [4:0] new_bank,
  input logic [15:0] new_row,
  input logic [5:0] alloc_index,
  input logic window_active,
  input logic [4:0] window_bank,
  input logic [15:0] window_row,
  input logic block_active,
  input logic [4:0] block_bank,
  input logic [15:0] block_row,

  input logic maint_valid,
  input logic [2:0] maint_type,
  input logic [4:0] maint_bank,
  input logic [15:0] maint_row,
  /* verilator lint_off UNUSEDSIGNAL */
  input logic [7:0] maint_mr_address,
  input logic [7:0] maint_mr_op,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic maint_grant,

  output logic select_maint,
  output logic select_early,
  output logic select_pick,
  output logic [4:0] early_bank,
  output logic [15:0] early_row,
  output logic [2:0] pick_command,
  output logic [4:0] pick_bank,
  output logic [15:0] pick_row,
  output logic [5:0] pick_line,
  output logic [1:0] pick_phase,

  output logic issue_valid,
  output logic [2:0] issue_type,
  output logic [4:0] issue_bank,
  output logic [15:0] issue_row,
  output logic [5:0] issue_line,
  output logic [1:0] issue_phase,
  output logic [1:0] issue_kind,
  output logic [1:0] issue_lane,
  output logic [7:0] issue_tag,
  output logic [5:0] issue_wbuf_slot,
  output logic issue_poison,

  output logic free_valid,
  output logic [5:0] free_index,
  output logic [DEPTH-1:0] free_onehot,
  output logic early_act_valid,
  output logic [5:0] early_act_index,

  output logic broadcast_valid,
  output logic [2:0] broadcast_type,
  output logic [4:0] broadcast_bank,
  output logic [15:0] broadcast_row,
  output logic pipeline_idle
);

  localparam int URGENT_WAIT_BITS = $clog2(URGENT_WAIT);

  // Last issued command, also broadcast to the queue to track open rows
  logic issued_q;
  logic [2:0] issued_type_q;
  logic [4:0] issued_bank_q;
  logic [15:0] issued_row_q;
  logic issued_spill_q;
  logic issued2_q;
  logic [4:0] issued2_bank_q;

  // Command being issued this cycle
  logic pick_q;
  logic pick_cas_q;
  logic pick_write_q;
  logic pick_close_q;
  logic [DEPTH-1:0] pick_onehot_q;
  logic [5:0] pick_index_q;
  logic [4:0] pick_bank_q;
  logic pick_act_q;
  logic act_refused;

  // Early activate waiting for its slot
  logic early;
  logic early_q;
  logic [4:0] early_bank_q;
  logic [15:0] early_row_q;
  logic [5:0] early_index_q;

  logic pick_is_cas;
  logic issued_is_cas;

  assign pick_is_cas = pick_q && pick_cas_q;
  assign issued_is_cas = issued_q && (issued_type_q == dmc_cmd_pkg::CMD_RD || issued_type_q == dmc_cmd_pkg::CMD_WR);

  // Ready stage, judged for the command slot three cycles ahead
  logic [63:0] cas_ok;
  logic [31:0] other_ok;
  logic [DEPTH-1:0] free;
  logic [DEPTH-1:0] hit_waits;
  logic [DEPTH-1:0] issued_bank_match;
  logic [DEPTH-1:0] cas_ready;
  logic [DEPTH-1:0] other_ready;
  logic [DEPTH-1:0] cas_ready_q;
  logic [DEPTH-1:0] other_ready_q;
  logic [31:0] row_held_q;
  logic [DEPTH-1:0] watch_q;
  logic urgent;

  // Fold the bank conditions first so each entry needs only two selects
  always_comb begin
    for (int b = 0; b < 32; b++) begin
      cas_ok[b] = bank_open[b] && rd_ok_ready[b] && rd_parity && rbuf_available && !restart;
      cas_ok[32 + b] = bank_open[b] && wr_ok_ready[b] && wr_parity && !restart;
      other_ok[b] = bank_open[b] ? pre_ok_ready[b] && (!row_held_q[b] || urgent) : act_ok_ready[b];
    end
  end

  // Only the urgent request's own commands are judged ready
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic bank_busy;
      logic cas_blocked;
      logic eligible;
      hit_waits[i] = entry_valid[i] && entry_resolved[i] && entry_row_hit[i] && !entry_table_block[i] && !entry_window_wait[i] && !entry_blocked[i];
      free[i] = entry_valid[i] && entry_resolved[i] && !entry_waits_line[i] && !entry_table_block[i] && !entry_window_wait[i] && !entry_blocked[i];
      issued_bank_match[i] = issued_bank_q == entry_bank[i];
      bank_busy = (issued_q && issued_bank_match[i]) || (pick_q && pick_bank_q == entry_bank[i] && !act_refused) || (early_q && early_bank_q == entry_bank[i]);
      cas_blocked = pick_is_cas && (pick_write_q != entry_write[i] || pick_bank_q[4:2] == entry_bank[i][4:2]);
      eligible = free[i] && !hold && !bank_busy && (!urgent || watch_q[i]);
      cas_ready[i] = eligible && entry_row_hit[i] && !cas_blocked && cas_ok[{entry_write[i], entry_bank[i]}];
      other_ready[i] = eligible && !entry_row_hit[i] && other_ok[entry_bank[i]];
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      cas_ready_q <= '0;
      other_ready_q <= '0;
    end else begin
      cas_ready_q <= cas_ready;
      other_ready_q <= other_ready;
    end
  end

  // Drop candidates made stale by the command being issued
  // An activate pick that is refused at issue, because an ACT went out in the cycle before or an early
  // activate or maintenance command took its slot, leaves its bank open to both the ready stage and
  // the next pick, so that it keeps its place among the requests that need an activate.
  logic [DEPTH-1:0] cas_candidate;
  logic [DEPTH-1:0] other_candidate;
  logic [DEPTH-1:0] pick_bank_match;
  logic [DEPTH-1:0] cas_winner;
  logic [DEPTH-1:0] other_winner;
  logic cas_found;
  logic other_found;
  logic survey_q;

  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      logic bank_busy;
      pick_bank_match[i] = pick_bank_q == entry_bank[i];
      bank_busy = (pick_q && pick_bank_match[i] && !act_refused) || (early_q && early_bank_q == entry_bank[i]);
      cas_candidate[i] = survey_q ? free[i] : cas_ready_q[i] && entry_valid[i] && !bank_busy && !hold;
      other_candidate[i] = other_ready_q[i] && entry_valid[i] && !bank_busy && !hold;
    end
  end

  dmc_age_pick #(
    .DEPTH(DEPTH)
  ) u_cas_pick (
    .candidate(cas_candidate),
    .older(older),
    .winner(cas_winner),
    .found(cas_found)
  );

  dmc_age_pick #(
    .DEPTH(DEPTH)
  ) u_other_pick (
    .candidate(other_candidate),
    .older(older),
    .winner(other_winner),
    .found(other_found)
  );

  // Close a speculative row when no request wants a command
  logic [31:0] close_candidate;
  logic close_any;
  logic close_found;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [5:0] close_index;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [4:0] close_bank;

  always_comb begin
    for (int b = 0; b < 32; b++) begin
      close_candidate[b] = close_ready[b] && !row_held_q[b] && !(pick_q && pick_bank_q == 5'(b)) && !(issued_q && issued_bank_q == 5'(b)) && !(early_q && early_bank_q == 5'(b));
    end
  end

  // Take the lowest bank through a grouped search, not a 32-step chain
  dmc_find_first u_close_pick (
    .request({32'd0, close_candidate}),
    .found(close_any),
    .index(close_index)
  );

  assign close_found = close_any && !hold && !urgent;
  assign close_bank = close_index[4:0];

  // Oldest row hit first, then the oldest request that needs an activate or precharge
  logic [DEPTH-1:0] winner;
  logic use_cas;
  logic [5:0] winner_index;
  logic [4:0] winner_bank;
  logic winner_write;
  logic winner_act;

  always_comb begin
    use_cas = cas_found && !survey_q;
    winner = use_cas ? cas_winner : other_winner;
    winner_index = 6'd0;
    winner_bank = 5'd0;
    winner_write = 1'b0;
    winner_act = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (winner[i]) begin
        winner_index = winner_index | 6'(i);
        winner_bank = winner_bank | entry_bank[i];
        winner_write = winner_write | entry_write[i];
      end
      winner_act = winner_act | (other_winner[i] && !entry_bank_open[i]);
    end
    if (!use_cas && !other_found) begin
      winner_bank = close_bank;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pick_q <= 1'b0;
      pick_cas_q <= 1'b0;
      pick_write_q <= 1'b0;
      pick_close_q <= 1'b0;
      pick_onehot_q <= '0;
      pick_index_q <= 6'd0;
      pick_bank_q <= 5'd0;
      pick_act_q <= 1'b0;
    end else begin
      pick_q <= use_cas || other_found || close_found;
      pick_cas_q <= use_cas;
      pick_write_q <= winner_write;
      pick_close_q <= !use_cas && !other_found;
      pick_onehot_q <= (use_cas || other_found) ? winner : '0;
      pick_index_q <= winner_index;
      pick_bank_q <= winner_bank;
      pick_act_q <= !use_cas && other_found && winner_act;
    end
  end

  // Oldest request free to issue
  // The row-hit pick has no column command to find while one is at issue or while the ready stage
  // saw the wrong parity for both kinds, so in those cycles it ranks every free request instead.
  // Without such a cycle for 16 cycles, one is taken anyway.
  logic [3:0] quiet_q;
  logic watch_same;
  logic watch_free;
  logic watch_done;
  logic [URGENT_WAIT_BITS:0] wait_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      survey_q <= 1'b0;
      quiet_q <= 4'd0;
    end else begin
      survey_q <= use_cas || (!rd_parity && !wr_parity) || quiet_q == 4'd15;
      quiet_q <= survey_q ? 4'd0 : quiet_q + 4'd1;
    end
  end

  // Count the cycles for which one request stays the oldest, refresh and repair left out
  // Once the count is full the request is urgent, and only its own commands are judged ready until
  // its RD or WR is issued.
  assign watch_same = |(cas_winner & watch_q);
  assign watch_free = |(free & watch_q);
  assign watch_done = |(free_onehot & watch_q);
  assign urgent = wait_q[URGENT_WAIT_BITS];

  always_ff @(posedge clk) begin
    if (rst) begin
      watch_q <= '0;
      wait_q <= '0;
    end else if (survey_q && cas_found && !watch_same) begin
      watch_q <= cas_winner;
      wait_q <= '0;
    end else if (!watch_free || watch_done || (survey_q && !cas_found)) begin
      watch_q <= '0;
      wait_q <= '0;
    end else if (!hold && !urgent) begin
      wait_q <= wait_q + 1'b1;
    end
  end

  // Fetch the rest of the picked request while the issue is checked
  logic [15:0] pick_row_now;
  logic [5:0] pick_line_now;
  logic [1:0] pick_kind_now;
  logic [1:0] pick_lane_now;
  logic [7:0] pick_tag_now;
  logic [5:0] pick_wbuf_slot_now;
  logic pick_poison_now;

  always_comb begin
    pick_row_now = 16'd0;
    pick_line_now = 6'd0;
    pick_kind_now = 2'd0;
    pick_lane_now = 2'd0;
    pick_tag_now = 8'd0;
    pick_wbuf_slot_now = 6'd0;
    pick_poison_now = 1'b0;
    for (int i = 0; i < DEPTH; i++) begin
      if (pick_onehot_q[i]) begin
        pick_row_now = pick_row_now | entry_physical_row[i];
        pick_line_now = pick_line_now | entry_line[i];
        pick_kind_now = pick_kind_now | entry_kind[i];
        pick_lane_now = pick_lane_now | entry_lane[i];
        pick_tag_now = pick_tag_now | entry_tag[i];
        pick_wbuf_slot_now = pick_wbuf_slot_now | entry_wbuf_slot[i];
        pick_poison_now = pick_poison_now | entry_poison[i];
      end
    end
  end

  // Early activate, decided from the arriving request in parallel with queue entry

  always_comb begin
    logic to_window;
    logic to_block;
    to_window = window_active && new_bank == window_bank && new_row == window_row;
    to_block = block_active && new_bank == block_bank && new_row == block_row;
    early = new_valid && !new_write && (new_kind == dmc_pkg::KIND_HOST || new_kind == dmc_pkg::KIND_COPY_READ) && early_enable && !hold && !urgent && !bank_open[new_bank] && act_ok_early[new_bank] && !to_window && !to_block;
  end

  // Check the pick at issue
  // The registered checks miss the last command on the rank timers and the last two on the bank
  // timers. An activate after an activate, a column command after a column command and anything to
  // a bank used in the last two cycles therefore wait, because every DDR5 spacing between such pairs
  // is longer than that.
  logic early_ok;
  logic pick_ok;
  logic [2:0] pick_type;
  logic early_bank_used;
  logic pick_bank_used;
  logic row_waits;
  logic urgent_pick;
  logic last_act;

  assign last_act = issued_q && issued_type_q == dmc_cmd_pkg::CMD_ACT;
  assign early_bank_used = (issued_q && issued_bank_q == early_bank_q) || (issued2_q && issued2_bank_q == early_bank_q);
  assign pick_bank_used = (issued_q && issued_bank_q == pick_bank_q) || (issued2_q && issued2_bank_q == pick_bank_q);
  assign early_ok = early_q && !hold && !bank_open[early_bank_q] && act_ok_issue[early_bank_q] && !last_act && !early_bank_used;

  // A precharge waits while a queued request hits the open row, unless it is the urgent request's
  // A hit that waits only for the request before it on its line counts too, because that one may
  // be the RD or WR at issue now.
  assign row_waits = |(hit_waits & pick_bank_match);
  assign urgent_pick = urgent && |(pick_onehot_q & watch_q);

  // A request that needs its bank opened or closed finds out which here, from the current state
  always_comb begin
    if (pick_cas_q) begin
      pick_type = pick_write_q ? dmc_cmd_pkg::CMD_WR : dmc_cmd_pkg::CMD_RD;
    end else if (pick_close_q || bank_open[pick_bank_q]) begin
      pick_type = dmc_cmd_pkg::CMD_PRE;
    end else begin
      pick_type = dmc_cmd_pkg::CMD_ACT;
    end
    case (pick_type)
      dmc_cmd_pkg::CMD_ACT: pick_ok = act_ok_issue[pick_bank_q] && !last_act;
      dmc_cmd_pkg::CMD_PRE: pick_ok = bank_open[pick_bank_q] && pre_ok_issue[pick_bank_q] && (!row_waits || urgent_pick);
      dmc_cmd_pkg::CMD_RD: pick_ok = bank_open[pick_bank_q] && rd_ok_issue[pick_bank_q] && rd_parity && rbuf_available && !restart && !issued_is_cas;
      dmc_cmd_pkg::CMD_WR: pick_ok = bank_open[pick_bank_q] && wr_ok_issue[pick_bank_q] && wr_parity && !restart && !issued_is_cas;
      default: pick_ok = 1'b0;
    endcase
    pick_ok = pick_ok && pick_q && !hold && !pick_bank_used;
  end

  // A two-cycle command at phase 3 ends in the next cycle's phase 0, which then stays empty
  logic slot_free;
  logic take_maint;
  logic take_early;
  logic take_pick;
  logic cas_wins;
  logic early_keep;

  assign slot_free = !issued_spill_q;
  assign take_maint = slot_free && maint_valid;

  // A column command in its parity slot goes before an early activate, which waits one cycle
  // for the next slot because no column command can follow in that cycle.
  assign cas_wins = pick_cas_q && pick_ok;
  assign take_early = slot_free && !maint_valid && early_ok && !cas_wins;
  assign take_pick = slot_free && !maint_valid && (!early_ok || cas_wins) && pick_ok;
  assign act_refused = pick_act_q && !take_pick;
  assign maint_grant = take_maint;
  assign early_keep = early_ok && cas_wins && !early;

  // Hold the early activate for its slot
  always_ff @(posedge clk) begin
    if (rst) begin
      early_q <= 1'b0;
      early_bank_q <= 5'd0;
      early_row_q <= 16'd0;
      early_index_q <= 6'd0;
    end else begin
      early_q <= early || early_keep;
      if (!early_keep) begin
        early_bank_q <= new_bank;
        early_row_q <= new_row;
        early_index_q <= alloc_index;
      end
    end
  end

  always_comb begin
    issue_valid = take_maint || take_early || take_pick;
    issue_type = pick_type;
    issue_bank = pick_bank_q;
    issue_row = pick_row_now;
    if (take_maint) begin
      issue_type = maint_type;
      issue_bank = maint_bank;
      issue_row = maint_row;
    end else if (take_early) begin
      issue_type = dmc_cmd_pkg::CMD_ACT;
      issue_bank = early_bank_q;
      issue_row = early_row_q;
    end
    case (issue_type)
      dmc_cmd_pkg::CMD_RD: issue_phase = rd_phase;
      dmc_cmd_pkg::CMD_WR: issue_phase = wr_phase;
      default: issue_phase = 2'd0;
    endcase
  end

  assign select_maint = take_maint;
  assign select_early = take_early;
  assign select_pick = take_pick;
  assign early_bank = early_bank_q;
  assign early_row = early_row_q;
  assign pick_command = pick_type;
  assign pick_bank = pick_bank_q;
  assign pick_row = pick_row_now;
  assign pick_line = pick_line_now;
  assign pick_phase = (pick_type == dmc_cmd_pkg::CMD_RD) ? rd_phase : (pick_type == dmc_cmd_pkg::CMD_WR) ? wr_phase : 2'd0;
  assign issue_line = pick_line_now;
  assign issue_kind = pick_kind_now;
  assign issue_lane = pick_lane_now;
  assign issue_tag = pick_tag_now;
  assign issue_wbuf_slot = pick_wbuf_slot_now;
  assign issue_poison = pick_poison_now;

  // Release the entry when its column command goes out
  assign free_valid = take_pick && pick_cas_q;
  assign free_index = pick_index_q;
  assign free_onehot = free_valid ? pick_onehot_q : '0;
  assign early_act_valid = take_early;
  assign early_act_index = early_index_q;

  always_ff @(posedge clk) begin
    if (rst) begin
      issued_q <= 1'b0;
      issued_type_q <= dmc_cmd_pkg::CMD_NONE;
      issued_bank_q <= 5'd0;
      issued_row_q <= 16'd0;
      issued_spill_q <= 1'b0;
      issued2_q <= 1'b0;
      issued2_bank_q <= 5'd0;
    end else begin
      issued_q <= issue_valid;
      issued_type_q <= issue_type;
      issued_bank_q <= issue_bank;
      issued_row_q <= issue_row;
      issued2_q <= issued_q;
      issued2_bank_q <= issued_bank_q;
      issued_spill_q <= issue_valid && issue_phase == 2'd3 && (issue_type == dmc_cmd_pkg::CMD_ACT || issue_type == dmc_cmd_pkg::CMD_RD || issue_type == dmc_cmd_pkg::CMD_WR || issue_type == dmc_cmd_pkg::CMD_MRW);
    end
  end

  // Mark a bank whose precharge waits for a row hit until its next command shows whether one still does
  logic issued_row_waits;

  assign issued_row_waits = |(hit_waits & issued_bank_match);

  always_ff @(posedge clk) begin
    for (int b = 0; b < 32; b++) begin
      if (rst) begin
        row_held_q[b] <= 1'b0;
      end else if (pick_q && pick_type == dmc_cmd_pkg::CMD_PRE && row_waits && !urgent_pick && pick_bank_q == 5'(b)) begin
        row_held_q[b] <= 1'b1;
      end else if (issued_q && (issued_type_q == dmc_cmd_pkg::CMD_PREAB || issued_bank_q == 5'(b))) begin
        row_held_q[b] <= (issued_type_q == dmc_cmd_pkg::CMD_RD || issued_type_q == dmc_cmd_pkg::CMD_WR) && issued_row_waits;
      end
    end
  end

  assign broadcast_valid = issued_q;
  assign broadcast_type = issued_type_q;
  assign broadcast_bank = issued_bank_q;
  assign broadcast_row = issued_row_q;
  assign pipeline_idle = !pick_q && !early_q && !issued_q && !issued2_q;

endmodule
