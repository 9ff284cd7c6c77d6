// Testbench common state

`timescale 1ns / 1ps

package dmc_tb_pkg;

  // DDR5-8400 figures in DRAM clocks (tCK 0.238 ns), from the JEDEC DDR5 SDRAM standard, speed bin and
  // timing parameter tables
  localparam int T_RCD = 68;
  localparam int T_RP = 68;
  localparam int T_RAS = 135;
  localparam int T_RC = 203;
  localparam int T_CL = 68;
  localparam int T_CWL = 66;
  localparam int T_RTP = 32;
  localparam int T_WR = 126;
  localparam int T_RRD_S = 8;
  localparam int T_RRD_L = 21;
  localparam int T_FAW = 45;
  localparam int T_WTR_L = 42;
  localparam int T_WTR_S = 11;
  localparam int T_CCD_S = 8;
  localparam int T_CCD_L = 21;
  localparam int T_CCD_L_WR = 84;
  localparam int T_RTW = 20;
  localparam int T_RFC = 1239;
  localparam int BURST_CLOCKS = 8;
  localparam int BUS_TURNAROUND = 2;

  // Refresh falls due every tREFI (1024 ck_quarter cycles) and must follow within 512 ck_core cycles. This is
  // far tighter than the postponement that the refresh section of the JEDEC DDR5 SDRAM standard allows.
  localparam longint T_REFI_CORE = 4096;
  localparam longint REFRESH_LATE_CYCLES = 512;
  localparam longint REFRESH_SLACK_CYCLES = 32;

  // Repair sequence
  // Every MRW is followed by 16 ck_core cycles without a command, which covers tMRW and tMRD of the
  // JEDEC DDR5 SDRAM standard (timing parameter tables)
  localparam int MR_PPR = 23;
  localparam int MR_GUARD = 24;
  localparam int T_MRW = 64;

  // No DRAM command for this many ck_core cycles after a ck_core reset
  localparam int RESET_QUIET_CYCLES = 310;

  // Host request ports stop this many ck_core cycles after rst_core_n falls
  localparam int HOST_CORE_RESET_GRACE = 5;

  // Register reset values
  localparam logic [31:0] ID_VALUE = 32'h444D_4335;
  localparam logic [31:0] RESET_CONTROL = 32'h0000_0006;
  localparam logic [31:0] RESET_TIMING0 = {8'd203, 8'd135, 8'd68, 8'd68};
  localparam logic [31:0] RESET_TIMING1 = {8'd126, 8'd32, 8'd66, 8'd68};
  localparam logic [31:0] RESET_TIMING2 = {8'd42, 8'd45, 8'd21, 8'd8};
  localparam logic [31:0] RESET_TIMING3 = {8'd20, 8'd11, 8'd84, 8'd21};
  localparam logic [31:0] RESET_REFRESH = {4'd0, 12'd1024, 4'd0, 12'd1239};
  localparam logic [31:0] RESET_PPR = 32'd64;

  // Register addresses
  localparam logic [11:0] REG_ID = 12'h000;
  localparam logic [11:0] REG_CONTROL = 12'h004;
  localparam logic [11:0] REG_STATUS = 12'h008;
  localparam logic [11:0] REG_TIMING0 = 12'h010;
  localparam logic [11:0] REG_TIMING1 = 12'h014;
  localparam logic [11:0] REG_TIMING2 = 12'h018;
  localparam logic [11:0] REG_TIMING3 = 12'h01C;
  localparam logic [11:0] REG_REFRESH = 12'h020;
  localparam logic [11:0] REG_PPR = 12'h024;
  localparam logic [11:0] REG_JOB = 12'h040;
  localparam logic [11:0] REG_JOB_STATUS = 12'h044;
  localparam logic [11:0] REG_LOG_INDEX = 12'h048;
  localparam logic [11:0] REG_LOG_DATA = 12'h04C;
  localparam logic [11:0] REG_LOG_STATUS = 12'h050;
  localparam logic [11:0] REG_ERRORS0 = 12'h060;
  localparam logic [11:0] REG_PSTATUS0 = 12'h070;

  typedef bit [28:0] line_key_t;

  typedef struct {
    logic [1:0] sub;
    logic [4:0] bank;
    logic [15:0] row;
    logic [5:0] line;
  } place_t;

  // Time and verdict
  longint now_cycle = 0;
  bit judge = 0;
  int fail_count = 0;
  int check_count = 0;
  bit bg_hash = 0;

  function automatic void fail(string text);
    fail_count++;
    $display("ERROR at cycle %0d: %s", now_cycle, text);
  endfunction

  function automatic void pass_check();
    check_count++;
  endfunction

  // SEC-DED (39,32): data bits fill the positions that are not powers of two
  function automatic logic [6:0] secded_check(logic [31:0] data);
    /* verilator no_inline_task */
    logic [5:0] c;
    logic parity;
    int position;
    int k;
    c = '0;
    position = 1;
    k = 0;
    while (k < 32) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        for (int bit_index = 0; bit_index < 6; bit_index++) begin
          if (position[bit_index]) begin
            c[bit_index] ^= data[k];
          end
        end
        k++;
      end
    end
    parity = ^data ^ ^c;
    return {parity, c};
  endfunction

  function automatic logic [39:0] encode_beat(logic [31:0] data);
    /* verilator no_inline_task */
    return {1'b0, secded_check(data), data};
  endfunction

  function automatic logic [39:0] poison_beat(logic [31:0] data);
    /* verilator no_inline_task */
    return {1'b0, secded_check(data) ^ 7'b000_0011, data};
  endfunction

  // Decode status: 0 clean, 1 corrected, 2 uncorrectable
  function automatic int decode_beat(logic [39:0] beat, output logic [31:0] data);
    /* verilator no_inline_task */
    logic [6:0] expected;
    logic [5:0] syndrome;
    logic parity;
    int position;
    int k;
    data = beat[31:0];
    expected = secded_check(beat[31:0]);
    syndrome = expected[5:0] ^ beat[37:32];
    parity = ^beat[38:0];
    if (!parity && syndrome == 0) begin
      return 0;
    end
    if (!parity || syndrome > 38) begin
      return 2;
    end
    position = 2;
    k = 0;
    while (k < 32) begin
      position++;
      if ((position & (position - 1)) != 0) begin
        if (position == int'(syndrome)) begin
          data[k] = ~data[k];
        end
        k++;
      end
    end
    return 1;
  endfunction

  function automatic logic [639:0] encode_line(logic [511:0] data, bit poisoned);
    /* verilator no_inline_task */
    logic [639:0] beats;
    for (int b = 0; b < 16; b++) begin
      beats[40*b +: 40] = poisoned ? poison_beat(data[32*b +: 32]) : encode_beat(data[32*b +: 32]);
    end
    return beats;
  endfunction

  // Address interleave
  function automatic place_t place_of(logic [28:0] address);
    place_t place;
    place.sub = address[1:0];
    place.bank = {address[4:2] ^ (bg_hash ? address[15:13] : 3'b000), address[12:11]};
    place.row = address[28:13];
    place.line = address[10:5];
    return place;
  endfunction

  function automatic logic [28:0] address_of(logic [1:0] sub, logic [4:0] bank, logic [15:0] row, logic [5:0] line);
    logic [2:0] bg;
    bg = bank[4:2] ^ (bg_hash ? row[2:0] : 3'b000);
    return {row, bank[1:0], line, bg, sub};
  endfunction

  function automatic line_key_t key_of(place_t place);
    return {place.sub, place.bank, place.row, place.line};
  endfunction

  // Contents of a line never written
  function automatic logic [511:0] initial_data(line_key_t key);
    /* verilator no_inline_task */
    logic [511:0] data;
    logic [31:0] mix;
    for (int b = 0; b < 16; b++) begin
      mix = {3'b000, key} * 32'h9E37_79B1 + b * 32'h85EB_CA77;
      mix = mix ^ (mix >> 15);
      mix = mix * 32'hC2B2_AE3D;
      data[32*b +: 32] = mix ^ (mix >> 13);
    end
    return data;
  endfunction

  function automatic logic [511:0] random_line();
    /* verilator no_inline_task */
    logic [511:0] data;
    for (int b = 0; b < 16; b++) begin
      data[32*b +: 32] = $urandom;
    end
    return data;
  endfunction

  // Cells of undefined contents
  function automatic logic [639:0] random_beats();
    /* verilator no_inline_task */
    logic [639:0] beats;
    for (int b = 0; b < 16; b++) begin
      beats[40*b +: 40] = {$urandom, $urandom};
    end
    return beats;
  endfunction

  // DRAM contents, by sub, bank, physical row and line
  logic [639:0] dram [line_key_t];

  function automatic logic [639:0] dram_read(line_key_t key);
    if (dram.exists(key)) begin
      return dram[key];
    end
    return encode_line(initial_data(key), 1'b0);
  endfunction

  // Flip bits of one stored beat
  function automatic void inject_error(place_t place, int beat, logic [39:0] mask);
    line_key_t key;
    logic [639:0] beats;
    key = key_of(place);
    beats = dram_read(key);
    beats[40*beat +: 40] ^= mask;
    dram[key] = beats;
  endfunction

  // Device records
  typedef struct {
    longint clock;
    int kind;
    logic [4:0] bank;
    logic [15:0] row;
    logic [5:0] line;
  } dram_event_t;

  localparam int CMD_ACT = 1;
  localparam int CMD_RD = 2;
  localparam int CMD_WR = 3;
  localparam int CMD_PRE = 4;
  localparam int CMD_PREAB = 5;
  localparam int CMD_REF = 6;
  localparam int CMD_MRW = 7;

  dram_event_t dram_log [4][$];
  bit log_enable = 0;
  longint ref_count [4] = '{default: 0};
  longint last_ref_clock [4] = '{default: 0};
  longint ref_interval_max [4] = '{default: 0};
  longint core_release_cycle = 0;
  longint core_low_cycle = -1000;
  longint ppr_pgm_cycles = 64;

  // Timing that the device model holds the controller to
  // These stay at the reset values while a run only lengthens the timing registers. A check that
  // writes other figures sets them here too, once the partitions use the new values.
  int timing_rcd = T_RCD;
  int timing_rp = T_RP;
  int timing_ras = T_RAS;
  int timing_rc = T_RC;
  int timing_faw = T_FAW;
  int timing_rfc = T_RFC;

  // Cycles without a command after a ck_core reset: the longest of tRFC, tRAS and CWL + 8 + tWR
  function automatic int reset_quiet_cycles();
    int clocks;
    clocks = T_CWL + BURST_CLOCKS + T_WR;
    if (timing_ras > clocks) begin
      clocks = timing_ras;
    end
    if (timing_rfc > clocks) begin
      clocks = timing_rfc;
    end
    return (clocks + 3) / 4;
  endfunction

  // Refresh due grid, restarted by a ck_quarter reset
  bit refresh_grid_on = 0;
  longint refresh_grid_start = 0;
  longint refresh_period = T_REFI_CORE;
  longint refresh_index [4] = '{default: 0};
  longint extra_refreshes [4] = '{default: 0};

  function automatic void restart_refresh_grid(longint start);
    refresh_grid_on = 1;
    refresh_grid_start = start;
    for (int sub = 0; sub < 4; sub++) begin
      refresh_index[sub] = 0;
    end
  endfunction

  function automatic void check_refresh_overdue();
    longint due;
    if (!refresh_grid_on) begin
      return;
    end
    for (int sub = 0; sub < 4; sub++) begin
      due = refresh_grid_start + (refresh_index[sub] + 1) * refresh_period;
      if (now_cycle > due + REFRESH_LATE_CYCLES + REFRESH_SLACK_CYCLES) begin
        fail($sformatf("DRAM %0d: REFab due at cycle %0d was not issued", sub, due));
      end
    end
  endfunction

  // No RD or WR from shortly after the restart begins until it ends
  localparam int RESTART_QUIET_FIRST = 5;
  localparam int RESTART_QUIET_LAST = 100;
  longint restart_sampled = -1000000;

  bit first_command_after_reset [4] = '{default: 0};
  bit repair_mode [4] = '{default: 0};
  int repairs_done [4] = '{default: 0};
  int bad_beat_reads [4][2] = '{default: '{default: 0}};

  // Beats that decode as corrected or uncorrectable when the device returns a burst
  function automatic void count_burst_errors(int sub, logic [639:0] beats);
    logic [31:0] data;
    int status;
    for (int b = 0; b < 16; b++) begin
      status = decode_beat(beats[40*b +: 40], data);
      if (status == 1) begin
        bad_beat_reads[sub][0]++;
      end
      if (status == 2) begin
        bad_beat_reads[sub][1]++;
      end
    end
  endfunction

  // Reset pins: the internal reset follows within two cycles of the domain clock
  localparam int DOMAIN_CORE = 0;
  localparam int DOMAIN_HALF = 1;
  localparam int DOMAIN_QUARTER = 2;

  longint reset_fall [3] = '{default: 0};
  longint reset_rise [3] = '{-1, -1, -1};

  // A port stops taking transfers grace domain cycles after its pin falls
  function automatic bit in_reset(int domain, longint edge_cycle, int grace = 3);
    int ratio;
    ratio = domain == DOMAIN_CORE ? 1 : (domain == DOMAIN_HALF ? 2 : 4);
    if (edge_cycle < reset_fall[domain] + grace * ratio) begin
      return 0;
    end
    return reset_rise[domain] < reset_fall[domain] || edge_cycle < reset_rise[domain] + 2 * ratio;
  endfunction

  // The pin is low but the internal reset may not have acted yet
  function automatic bit reset_starting(int domain, longint edge_cycle, int grace = 3);
    int ratio;
    ratio = domain == DOMAIN_CORE ? 1 : (domain == DOMAIN_HALF ? 2 : 4);
    return reset_rise[domain] < reset_fall[domain] && edge_cycle < reset_fall[domain] + grace * ratio;
  endfunction

  // Host requests queued for the lane drivers
  typedef struct {
    bit write;
    logic [28:0] address;
    logic [511:0] data;
  } host_request_t;

  host_request_t lane_queue [4][$];
  int lane_gap_percent [4] = '{default: 0};
  int response_ready_percent [4] = '{default: 100};

  // A lane that takes a response at one ck_half edge in every period edges, at the given phase
  int response_ready_period [4] = '{default: 0};
  int response_ready_phase [4] = '{default: 0};

  // Writes seen per host line, with the times that order them
  typedef struct {
    int lane;
    longint accepted;
    longint done;
    bit certain;
    bit poisoned;
    bit unknown;
    logic [511:0] data;
    int tag;
  } write_record_t;

  write_record_t write_log [bit [28:0]][$];
  bit touched [bit [28:0]];
  bit initial_gone [bit [28:0]];
  int pending_reads [bit [28:0]];

  typedef struct {
    bit valid;
    bit write;
    logic [28:0] address;
    longint accepted;
    bit maybe_lost;
    bit discarded;
  } outstanding_t;

  outstanding_t outstanding [4][256];

  // Open requests by partition, bank and row, and the rows that jobs copy or repair
  int row_wanted [bit [22:0]];
  bit job_rows [bit [22:0]];

  function automatic bit [22:0] row_key(place_t place);
    return {place.sub, place.bank, place.row};
  endfunction

  function automatic bit row_wanted_by(int sub, logic [4:0] bank, logic [15:0] row);
    bit [22:0] key;
    key = {sub[1:0], bank, row};
    return job_rows.exists(key) || (row_wanted.exists(key) && row_wanted[key] > 0);
  endfunction

  // Outstanding table starts empty whatever the simulator fills in
  function automatic void clear_outstanding();
    for (int lane = 0; lane < 4; lane++) begin
      for (int tag = 0; tag < 256; tag++) begin
        outstanding[lane][tag].valid = 0;
      end
    end
  endfunction
  int outstanding_count [4] = '{default: 0};
  longint reads_done [4] = '{default: 0};
  longint writes_done [4] = '{default: 0};
  longint poisoned_reads = 0;
  longint response_cycles [4][$];
  longint responses_taken [4] = '{default: 0};
  bit record_responses = 0;

  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // A write took effect before a request accepted at this cycle on this lane
  function automatic bit ordered_before(write_record_t first, longint second_accepted, int second_lane);
    if (first.done < second_accepted) begin
      return 1;
    end
    return first.lane == second_lane && first.lane >= 0 && first.certain && first.accepted < second_accepted;
  endfunction

  // Acceptance history for latency, back-to-back and copy-gap cases
  typedef struct {
    logic [28:0] address;
    longint cycle;
  } accept_note_t;

  longint last_accept_cycle [4] = '{default: -10};
  longint accept_count [4] = '{default: 0};
  longint last_accept_sub [4] = '{default: 0};
  longint back_to_back_cases = 0;
  accept_note_t write_notes [$];

  // Record an accepted request
  function automatic void accept_request(int lane, int tag, bit write, logic [28:0] address, logic [511:0] data);
    write_record_t record;
    accept_note_t note;
    if (lane[0] == 0) begin
      for (int odd = 1; odd < 4; odd += 2) begin
        if (last_accept_cycle[odd] == now_cycle - 2 && last_accept_sub[odd] == address[1:0]) begin
          back_to_back_cases++;
        end
      end
    end
    last_accept_cycle[lane] = now_cycle;
    accept_count[lane]++;
    last_accept_sub[lane] = address[1:0];
    if (write && log_enable) begin
      note.address = address;
      note.cycle = now_cycle;
      write_notes.push_back(note);
    end
    if (outstanding[lane][tag].valid) begin
      fail($sformatf("lane %0d reused tag %0d", lane, tag));
    end
    outstanding[lane][tag].valid = 1;
    outstanding[lane][tag].write = write;
    outstanding[lane][tag].address = address;
    outstanding[lane][tag].accepted = now_cycle;
    outstanding[lane][tag].maybe_lost = 0;
    outstanding[lane][tag].discarded = 0;
    outstanding_count[lane]++;
    if (row_wanted.exists(row_key(place_of(address)))) begin
      row_wanted[row_key(place_of(address))]++;
    end
    else begin
      row_wanted[row_key(place_of(address))] = 1;
    end
    if (write) begin
      record.lane = lane;
      record.accepted = now_cycle;
      record.done = NEVER;
      record.certain = 1;
      record.poisoned = 0;
      record.unknown = 0;
      record.data = data;
      record.tag = tag;
      write_log[address].push_back(record);
      touched[address] = 1;
    end
    else begin
      if (pending_reads.exists(address)) begin
        pending_reads[address]++;
      end
      else begin
        pending_reads[address] = 1;
      end
    end
  endfunction

  // Poison placed by the bench counts as a write at this cycle
  function automatic void note_poison(logic [28:0] address);
    write_record_t record;
    record.lane = -1;
    record.accepted = now_cycle;
    record.done = now_cycle;
    record.certain = 1;
    record.poisoned = 1;
    record.unknown = 0;
    record.data = '0;
    record.tag = -1;
    write_log[address].push_back(record);
  endfunction

  // Drop writes that no read can see any more
  function automatic void prune(logic [28:0] address, int keep_index);
    write_record_t records [$];
    write_record_t kept [$];
    if (pending_reads.exists(address) && pending_reads[address] > 0) begin
      return;
    end
    records = write_log[address];
    for (int i = 0; i < records.size(); i++) begin
      if (i == keep_index || !ordered_before(records[i], records[keep_index].accepted, records[keep_index].lane)) begin
        kept.push_back(records[i]);
      end
    end
    write_log[address] = kept;
    initial_gone[address] = 1;
  endfunction

  function automatic string hex_head(logic [511:0] data);
    return $sformatf("%h..%h", data[511:480], data[31:0]);
  endfunction

  // Check a read against every write that could be the latest
  function automatic void check_read(int lane, int tag, logic [28:0] address, longint accepted, bit poison,
                                     logic [511:0] data);
    write_record_t records [$];
    bit allowed;
    bit excluded;
    int candidates;
    allowed = 0;
    candidates = 0;
    if (write_log.exists(address)) begin
      records = write_log[address];
    end

    // Initial contents
    excluded = initial_gone.exists(address);
    for (int j = 0; j < records.size(); j++) begin
      if (records[j].certain && ordered_before(records[j], accepted, lane)) begin
        excluded = 1;
      end
    end
    if (!excluded) begin
      candidates++;
      if (!poison && data == initial_data(key_of(place_of(address)))) begin
        allowed = 1;
      end
    end

    // Logged writes
    for (int i = 0; i < records.size(); i++) begin
      if (records[i].lane == lane && records[i].accepted > accepted) begin
        continue;
      end
      excluded = 0;
      for (int j = 0; j < records.size(); j++) begin
        if (j != i && records[j].certain && ordered_before(records[i], records[j].accepted, records[j].lane)
            && ordered_before(records[j], accepted, lane)) begin
          excluded = 1;
        end
      end
      if (excluded) begin
        continue;
      end
      candidates++;
      if (records[i].unknown) begin
        allowed = 1;
      end
      else if (records[i].poisoned ? poison : (!poison && data == records[i].data)) begin
        allowed = 1;
      end
    end

    if (allowed) begin
      pass_check();
    end
    else begin
      fail($sformatf("lane %0d tag %0d read of %h accepted at %0d returned %s poison %0d, matching none of %0d allowed values",
                     lane, tag, address, accepted, hex_head(data), poison, candidates));
      $display("  initial %s%s", hex_head(initial_data(key_of(place_of(address)))),
               initial_gone.exists(address) ? " (overwritten)" : "");
      for (int i = 0; i < records.size(); i++) begin
        $display("  write lane %0d tag %0d accepted %0d done %0d certain %0d unknown %0d poisoned %0d data %s",
                 records[i].lane, records[i].tag, records[i].accepted, records[i].done, records[i].certain,
                 records[i].unknown, records[i].poisoned, hex_head(records[i].data));
      end
    end
  endfunction

  function automatic int find_write(logic [28:0] address, int lane, int tag, longint accepted);
    write_record_t records [$];
    if (!write_log.exists(address)) begin
      return -1;
    end
    records = write_log[address];
    for (int i = 0; i < records.size(); i++) begin
      if (records[i].lane == lane && records[i].tag == tag && records[i].accepted == accepted) begin
        return i;
      end
    end
    return -1;
  endfunction

  // Match a response with its request
  function automatic void take_response(int lane, int tag, bit write, bit poison, logic [511:0] data);
    logic [28:0] address;
    place_t place;
    int found;
    bit dropped;
    responses_taken[lane]++;
    if (!outstanding[lane][tag].valid) begin
      fail($sformatf("lane %0d response with tag %0d that has no request", lane, tag));
      return;
    end
    address = outstanding[lane][tag].address;
    dropped = outstanding[lane][tag].discarded;
    place = place_of(address);
    if (write != outstanding[lane][tag].write) begin
      fail($sformatf("lane %0d tag %0d response write flag %0d for a request with %0d", lane, tag, write,
                     outstanding[lane][tag].write));
    end
    else if (write) begin
      // A late completion after a warm reset leaves its line unknown
      found = find_write(address, lane, tag, outstanding[lane][tag].accepted);
      if (found >= 0 && !dropped) begin
        write_log[address][found].done = now_cycle;
        write_log[address][found].certain = 1;
        write_log[address][found].unknown = 0;
        prune(address, found);
      end
      if (poison) begin
        fail($sformatf("lane %0d tag %0d write completion marked poisoned", lane, tag));
      end
      writes_done[place.sub]++;
      pass_check();
    end
    else begin
      check_read(lane, tag, address, outstanding[lane][tag].accepted, poison, data);
      if (!dropped) begin
        pending_reads[address]--;
      end
      reads_done[place.sub]++;
      if (poison) begin
        poisoned_reads++;
      end
      if (record_responses) begin
        response_cycles[place.sub].push_back(now_cycle);
      end
    end
    outstanding[lane][tag].valid = 0;
    if (!dropped) begin
      outstanding_count[lane]--;
    end
    if (row_wanted.exists(row_key(place)) && row_wanted[row_key(place)] > 0) begin
      row_wanted[row_key(place)]--;
    end
  endfunction

  // A write delivered this shortly before a warm reset may have lost its burst
  localparam int UNKNOWN_AFTER_DELIVERY = 32;

  // Warm reset: open requests are dropped, at most one late response may still come for each, and a
  // line with an undelivered write completion is unknown
  function automatic void discard_request(int lane, int tag);
    logic [28:0] address;
    int found;
    address = outstanding[lane][tag].address;
    if (outstanding[lane][tag].write) begin
      found = find_write(address, lane, tag, outstanding[lane][tag].accepted);
      if (found >= 0) begin
        write_log[address][found].done = now_cycle;
        write_log[address][found].certain = 0;
        write_log[address][found].unknown = 1;
      end
    end
    else begin
      pending_reads[address]--;
    end
    outstanding[lane][tag].discarded = 1;
    outstanding_count[lane]--;
  endfunction

  function automatic void discard_outstanding();
    logic [28:0] address;
    if (write_log.first(address)) begin
      do begin
        for (int i = 0; i < write_log[address].size(); i++) begin
          if (write_log[address][i].lane >= 0 && write_log[address][i].done != NEVER
              && write_log[address][i].done + UNKNOWN_AFTER_DELIVERY > now_cycle) begin
            write_log[address][i].unknown = 1;
          end
        end
      end while (write_log.next(address));
    end
    for (int lane = 0; lane < 4; lane++) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[lane][tag].valid && !outstanding[lane][tag].discarded) begin
          discard_request(lane, tag);
        end
      end
    end
  endfunction

  // List what is still open
  function automatic void show_outstanding();
    int shown;
    shown = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[lane][tag].valid && !outstanding[lane][tag].discarded && shown < 8) begin
          $display("  open: lane %0d tag %0d %s of %h accepted at %0d%s", lane, tag,
                   outstanding[lane][tag].write ? "write" : "read", outstanding[lane][tag].address,
                   outstanding[lane][tag].accepted, outstanding[lane][tag].maybe_lost ? " before a ck_half reset" : "");
          shown++;
        end
      end
    end
  endfunction

  // ck_half reset: an open request may be lost in a ck_half register, and its write may or may not land
  function automatic void mark_request_maybe_lost(int lane, int tag);
    int found;
    outstanding[lane][tag].maybe_lost = 1;
    if (outstanding[lane][tag].write) begin
      found = find_write(outstanding[lane][tag].address, lane, tag, outstanding[lane][tag].accepted);
      if (found >= 0) begin
        write_log[outstanding[lane][tag].address][found].certain = 0;
      end
    end
  endfunction

  function automatic void mark_maybe_lost();
    for (int lane = 0; lane < 4; lane++) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[lane][tag].valid && !outstanding[lane][tag].discarded) begin
          mark_request_maybe_lost(lane, tag);
        end
      end
    end
  endfunction

  // Requests that never came back after a ck_half reset
  function automatic int settle_lost();
    int lost;
    int found;
    logic [28:0] address;
    lost = 0;
    for (int lane = 0; lane < 4; lane++) begin
      for (int tag = 0; tag < 256; tag++) begin
        if (outstanding[lane][tag].valid && outstanding[lane][tag].maybe_lost && !outstanding[lane][tag].discarded) begin
          lost++;
          address = outstanding[lane][tag].address;
          if (outstanding[lane][tag].write) begin
            found = find_write(address, lane, tag, outstanding[lane][tag].accepted);
            if (found >= 0) begin
              write_log[address][found].done = now_cycle;
            end
          end
          else begin
            pending_reads[address]--;
          end
          outstanding[lane][tag].discarded = 1;
          outstanding_count[lane]--;
        end
      end
    end
    return lost;
  endfunction

  function automatic int total_outstanding();
    return outstanding_count[0] + outstanding_count[1] + outstanding_count[2] + outstanding_count[3];
  endfunction

  function automatic void queue_request(int lane, bit write, logic [28:0] address, logic [511:0] data);
    host_request_t request;
    request.write = write;
    request.address = address;
    request.data = data;
    lane_queue[lane].push_back(request);
  endfunction

  function automatic int queued_requests();
    return lane_queue[0].size() + lane_queue[1].size() + lane_queue[2].size() + lane_queue[3].size();
  endfunction

endpackage
