// Okehampton-DMC top-level testbench

`timescale 1ns / 1ps

module okehampton_dmc_tb;

  import dmc_tb_pkg::*;

  // Clocks, resets and test controls
  logic ck_core;
  logic ck_scan;
  logic rst_core_n;
  logic rst_half_n;
  logic rst_quarter_n;
  logic div_sync;
  logic test_mode;
  logic scan_en;
  logic [39:0] scan_in;
  logic [39:0] scan_out;
  logic ck_half_phase;

  // Host lanes
  logic req_valid [4];
  logic req_ready [4];
  logic req_write [4];
  logic [28:0] req_addr [4];
  logic [7:0] req_tag [4];
  logic [511:0] req_data [4];
  logic rsp_valid [4];
  logic rsp_ready [4];
  logic [7:0] rsp_tag [4];
  logic rsp_write [4];
  logic rsp_poison [4];
  logic [511:0] rsp_data [4];

  // Register port
  logic axil_awvalid;
  logic axil_awready;
  logic [11:0] axil_awaddr;
  logic axil_wvalid;
  logic axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0] axil_wstrb;
  logic axil_bvalid;
  logic axil_bready;
  logic [1:0] axil_bresp;
  logic axil_arvalid;
  logic axil_arready;
  logic [11:0] axil_araddr;
  logic axil_rvalid;
  logic axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0] axil_rresp;

  // DFI
  logic [3:0] dfi_cs_n [4];
  logic [55:0] dfi_address [4];
  logic [3:0] dfi_wrdata_en [4];
  logic [319:0] dfi_wrdata [4];
  logic [3:0] dfi_rddata_en [4];
  logic [319:0] dfi_rddata [4];
  logic [3:0] dfi_rddata_valid [4];

  okehampton_dmc dut (
    .ck_core(ck_core),
    .ck_scan(ck_scan),
    .rst_core_n(rst_core_n),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .div_sync(div_sync),
    .test_mode(test_mode),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ck_half_phase(ck_half_phase),
    .host_req0_valid(req_valid[0]),
    .host_req0_ready(req_ready[0]),
    .host_req0_write(req_write[0]),
    .host_req0_addr(req_addr[0]),
    .host_req0_tag(req_tag[0]),
    .host_req0_data(req_data[0]),
    .host_rsp0_valid(rsp_valid[0]),
    .host_rsp0_ready(rsp_ready[0]),
    .host_rsp0_tag(rsp_tag[0]),
    .host_rsp0_write(rsp_write[0]),
    .host_rsp0_poison(rsp_poison[0]),
    .host_rsp0_data(rsp_data[0]),
    .host_req1_valid(req_valid[1]),
    .host_req1_ready(req_ready[1]),
    .host_req1_write(req_write[1]),
    .host_req1_addr(req_addr[1]),
    .host_req1_tag(req_tag[1]),
    .host_req1_data(req_data[1]),
    .host_rsp1_valid(rsp_valid[1]),
    .host_rsp1_ready(rsp_ready[1]),
    .host_rsp1_tag(rsp_tag[1]),
    .host_rsp1_write(rsp_write[1]),
    .host_rsp1_poison(rsp_poison[1]),
    .host_rsp1_data(rsp_data[1]),
    .host_req2_valid(req_valid[2]),
    .host_req2_ready(req_ready[2]),
    .host_req2_write(req_write[2]),
    .host_req2_addr(req_addr[2]),
    .host_req2_tag(req_tag[2]),
    .host_req2_data(req_data[2]),
    .host_rsp2_valid(rsp_valid[2]),
    .host_rsp2_ready(rsp_ready[2]),
    .host_rsp2_tag(rsp_tag[2]),
    .host_rsp2_write(rsp_write[2]),
    .host_rsp2_poison(rsp_poison[2]),
    .host_rsp2_data(rsp_data[2]),
    .host_req3_valid(req_valid[3]),
    .host_req3_ready(req_ready[3]),
    .host_req3_write(req_write[3]),
    .host_req3_addr(req_addr[3]),
    .host_req3_tag(req_tag[3]),
    .host_req3_data(req_data[3]),
    .host_rsp3_valid(rsp_valid[3]),
    .host_rsp3_ready(rsp_ready[3]),
    .host_rsp3_tag(rsp_tag[3]),
    .host_rsp3_write(rsp_write[3]),
    .host_rsp3_poison(rsp_poison[3]),
    .host_rsp3_data(rsp_data[3]),
    .axil_awvalid(axil_awvalid),
    .axil_awready(axil_awready),
    .axil_awaddr(axil_awaddr),
    .axil_wvalid(axil_wvalid),
    .axil_wready(axil_wready),
    .axil_wdata(axil_wdata),
    .axil_wstrb(axil_wstrb),
    .axil_bvalid(axil_bvalid),
    .axil_bready(axil_bready),
    .axil_bresp(axil_bresp),
    .axil_arvalid(axil_arvalid),
    .axil_arready(axil_arready),
    .axil_araddr(axil_araddr),
    .axil_rvalid(axil_rvalid),
    .axil_rready(axil_rready),
    .axil_rdata(axil_rdata),
    .axil_rresp(axil_rresp),
    .dfi0_cs_n(dfi_cs_n[0]),
    .dfi0_address(dfi_address[0]),
    .dfi0_wrdata_en(dfi_wrdata_en[0]),
    .dfi0_wrdata(dfi_wrdata[0]),
    .dfi0_rddata_en(dfi_rddata_en[0]),
    .dfi0_rddata(dfi_rddata[0]),
    .dfi0_rddata_valid(dfi_rddata_valid[0]),
    .dfi1_cs_n(dfi_cs_n[1]),
    .dfi1_address(dfi_address[1]),
    .dfi1_wrdata_en(dfi_wrdata_en[1]),
    .dfi1_wrdata(dfi_wrdata[1]),
    .dfi1_rddata_en(dfi_rddata_en[1]),
    .dfi1_rddata(dfi_rddata[1]),
    .dfi1_rddata_valid(dfi_rddata_valid[1]),
    .dfi2_cs_n(dfi_cs_n[2]),
    .dfi2_address(dfi_address[2]),
    .dfi2_wrdata_en(dfi_wrdata_en[2]),
    .dfi2_wrdata(dfi_wrdata[2]),
    .dfi2_rddata_en(dfi_rddata_en[2]),
    .dfi2_rddata(dfi_rddata[2]),
    .dfi2_rddata_valid(dfi_rddata_valid[2]),
    .dfi3_cs_n(dfi_cs_n[3]),
    .dfi3_address(dfi_address[3]),
    .dfi3_wrdata_en(dfi_wrdata_en[3]),
    .dfi3_wrdata(dfi_wrdata[3]),
    .dfi3_rddata_en(dfi_rddata_en[3]),
    .dfi3_rddata(dfi_rddata[3]),
    .dfi3_rddata_valid(dfi_rddata_valid[3])
  );

  // Host lanes and DRAM devices
  for (genvar n = 0; n < 4; n++) begin : g_side
    host_lane #(.LANE(n)) u_lane (
      .ck_core(ck_core),
      .ck_half_phase(ck_half_phase),
      .rst_core_n(rst_core_n),
      .rst_half_n(rst_half_n),
      .req_valid(req_valid[n]),
      .req_ready(req_ready[n]),
      .req_write(req_write[n]),
      .req_addr(req_addr[n]),
      .req_tag(req_tag[n]),
      .req_data(req_data[n]),
      .rsp_valid(rsp_valid[n]),
      .rsp_ready(rsp_ready[n]),
      .rsp_tag(rsp_tag[n]),
      .rsp_write(rsp_write[n]),
      .rsp_poison(rsp_poison[n]),
      .rsp_data(rsp_data[n])
    );

    ddr5_device #(.INDEX(n)) u_dram (
      .ck_core(ck_core),
      .ck_half_phase(ck_half_phase),
      .rst_core_n(rst_core_n),
      .dfi_cs_n(dfi_cs_n[n]),
      .dfi_address(dfi_address[n]),
      .dfi_wrdata_en(dfi_wrdata_en[n]),
      .dfi_wrdata(dfi_wrdata[n]),
      .dfi_rddata_en(dfi_rddata_en[n]),
      .dfi_rddata(dfi_rddata[n]),
      .dfi_rddata_valid(dfi_rddata_valid[n])
    );
  end

  axil_master u_axil (
    .ck_core(ck_core),
    .ck_half_phase(ck_half_phase),
    .rst_half_n(rst_half_n),
    .rst_quarter_n(rst_quarter_n),
    .awvalid(axil_awvalid),
    .awready(axil_awready),
    .awaddr(axil_awaddr),
    .wvalid(axil_wvalid),
    .wready(axil_wready),
    .wdata(axil_wdata),
    .wstrb(axil_wstrb),
    .bvalid(axil_bvalid),
    .bready(axil_bready),
    .bresp(axil_bresp),
    .arvalid(axil_arvalid),
    .arready(axil_arready),
    .araddr(axil_araddr),
    .rvalid(axil_rvalid),
    .rready(axil_rready),
    .rdata(axil_rdata),
    .rresp(axil_rresp)
  );

  // Clocks
  real period_ns;
  string test_name;
  longint max_cycles;

  // Hold the design's assertions off until start_up has held the resets through the restart.
  // Gate-level runs start every register from a random state, and nothing is judged before reset has acted.
  initial begin
    $assertoff(0, dut);
  end

  initial begin
    ck_core = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952381;
    end
    forever begin
      #(period_ns / 2.0) ck_core = ~ck_core;
    end
  end

  initial begin
    ck_scan = 0;
    forever begin
      #5 ck_scan = ~ck_scan;
    end
  end

  always @(posedge ck_core) begin
    now_cycle++;
  end

  always @(negedge ck_core) begin
    if (!rst_core_n) begin
      core_low_cycle = now_cycle;
    end
  end

  // Watchdog
  always @(posedge ck_core) begin
    if (now_cycle >= max_cycles) begin
      fail($sformatf("watchdog: %s still running after %0d cycles", test_name, max_cycles));
      finish_run();
    end
    if (fail_count >= 40) begin
      $display("stopping after %0d errors", fail_count);
      finish_run();
    end
  end

  // ck_half_phase: a restart only stretches, and an edge is never missing outside one
  longint div_sync_cycle = -1000;
  bit restart_pending = 0;
  longint restart_end_cycle = 0;
  int restart_lengths [$];
  int low_run = 0;
  bit phase_prev = 0;

  always @(negedge ck_core) begin
    if (judge) begin
      if (ck_half_phase && phase_prev) begin
        fail("ck_half_phase high in two cycles running");
      end
      if (ck_half_phase) begin
        if (restart_pending && now_cycle - div_sync_cycle > 8) begin
          restart_pending = 0;
          restart_end_cycle = now_cycle;
          restart_lengths.push_back(int'(now_cycle - div_sync_cycle));
          $display("[%0d] restart ended %0d cycles after div_sync was sampled", now_cycle,
                   now_cycle - div_sync_cycle);
          if (now_cycle - div_sync_cycle < 100 || now_cycle - div_sync_cycle > 112) begin
            fail($sformatf("restart took %0d cycles from div_sync", now_cycle - div_sync_cycle));
          end
        end
        else if (low_run > 1 && !restart_pending) begin
          fail($sformatf("ck_half_phase low for %0d cycles without a restart", low_run));
        end
        low_run = 0;
      end
      else begin
        low_run++;
      end
      if (restart_pending && now_cycle - div_sync_cycle > 140) begin
        fail("restart did not end");
        restart_pending = 0;
      end
    end
    phase_prev = ck_half_phase;
  end

  // Small steps
  task automatic wait_cycles(int count);
    repeat (count) @(posedge ck_core);
    #0.2;
  endtask

  task automatic pulse_div_sync();
    div_sync = 1;
    wait_cycles(1);
    div_sync_cycle = now_cycle;
    restart_sampled = now_cycle;
    restart_pending = 1;
    div_sync = 0;
  endtask

  task automatic wait_restart(int limit);
    int waited;
    waited = 0;
    while (restart_pending && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
  endtask

  task automatic wait_ready(int limit, string what);
    int waited;
    bit all_ready;
    int ready_cycles [4];
    logic [31:0] status;
    waited = 0;
    all_ready = 0;
    ready_cycles = '{default: 0};
    max_cycles += limit;
    while (!all_ready) begin
      @(negedge ck_core);
      all_ready = req_ready[0] && req_ready[1] && req_ready[2] && req_ready[3];
      for (int lane = 0; lane < 4; lane++) begin
        ready_cycles[lane] += int'(req_ready[lane]);
      end
      waited++;
      if (waited > limit) begin
        reg_read(REG_STATUS, status);
        fail($sformatf("host lanes not ready together %0d cycles after %s (ready for %0d %0d %0d %0d cycles, STATUS %h)",
                       limit, what, ready_cycles[0], ready_cycles[1], ready_cycles[2], ready_cycles[3], status));
        all_ready = 1;
      end
    end
    $display("[%0d] host lanes ready %0d cycles after %s", now_cycle, waited, what);
    max_cycles -= limit - waited;
    wait_cycles(1);
  endtask

  function automatic int presented_requests();
    return int'(req_valid[0]) + int'(req_valid[1]) + int'(req_valid[2]) + int'(req_valid[3]);
  endfunction

  task automatic wait_idle(int limit, string what);
    int waited;
    waited = 0;
    while (queued_requests() > 0 || total_outstanding() > 0 || req_valid[0] || req_valid[1] || req_valid[2]
           || req_valid[3]) begin
      wait_cycles(1);
      waited++;
      if (waited % 2000 == 0) begin
        $display("[%0d] %s: %0d queued, %0d presented, %0d open", now_cycle, what, queued_requests(),
                 presented_requests(), total_outstanding());
      end
      if (waited > limit) begin
        fail($sformatf("%0d requests queued, %0d presented and %0d open %0d cycles into %s", queued_requests(),
                       presented_requests(), total_outstanding(), limit, what));
        show_outstanding();
        return;
      end
    end
  endtask

  // Responses on one lane since a count taken earlier
  function automatic void check_responses(int lane, longint earlier, int expected, string what);
    if (responses_taken[lane] - earlier == expected) begin
      pass_check();
    end
    else begin
      fail($sformatf("%s: lane %0d gave %0d responses, expected %0d", what, lane, responses_taken[lane] - earlier,
                     expected));
    end
  endfunction

  // Wait until a partition is clear of its last REFab and of the next one
  task automatic wait_refresh_clear(int sub);
    while (now_cycle - last_ref_clock[sub] / 4 < 400 || now_cycle - last_ref_clock[sub] / 4 > T_REFI_CORE - 600) begin
      wait_cycles(1);
    end
  endtask

  // Present one request on a lane and wait until the lane has handed it over
  task automatic send_one(int lane, bit write, logic [28:0] address, logic [511:0] data);
    longint previous;
    previous = last_accept_cycle[lane];
    queue_request(lane, write, address, data);
    while (last_accept_cycle[lane] == previous) begin
      wait_cycles(1);
    end
  endtask

  // Registers
  task automatic reg_write(logic [11:0] address, logic [31:0] data);
    u_axil.write(address, data);
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    u_axil.read(address, data);
  endtask

  task automatic expect_reg(logic [11:0] address, logic [31:0] expected, logic [31:0] mask, string name);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) == (expected & mask)) begin
      pass_check();
    end
    else begin
      fail($sformatf("%s reads %h, expected %h (mask %h)", name, value, expected, mask));
    end
  endtask

  // Power-up: resets low, one restart, then a cold start
  localparam int READY_LIMIT = 20000;

  task automatic start_up();
    rst_core_n = 0;
    rst_half_n = 0;
    rst_quarter_n = 0;
    div_sync = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    wait_cycles(8);
    judge = 1;
    pulse_div_sync();
    wait_restart(200);
    wait_cycles(40);
    $asserton(0, dut);
    rst_core_n = 1;
    rst_half_n = 1;
    rst_quarter_n = 1;
    for (int domain = 0; domain < 3; domain++) begin
      reset_rise[domain] = now_cycle;
    end
    core_release_cycle = now_cycle;
    restart_refresh_grid(now_cycle);
    for (int sub = 0; sub < 4; sub++) begin
      first_command_after_reset[sub] = 1;
    end
    log_enable = 1;
    $display("[%0d] resets released, waiting for the cold start to finish", now_cycle);
    wait_ready(READY_LIMIT, "cold start");
  endtask

  // Background traffic
  localparam int TRAFFIC_MIXED = 0;
  localparam int TRAFFIC_RANDOM = 1;
  localparam int TRAFFIC_STREAM = 2;
  localparam int TRAFFIC_FULL = 3;

  bit traffic_on = 0;
  int traffic_mode = 0;
  int write_percent = 40;
  int focus_sub = -1;
  longint stream_index [4] = '{default: 0};
  logic [28:0] collision_lines [4];
  logic [1:0] row_traffic_sub [$];
  logic [4:0] row_traffic_bank [$];
  logic [15:0] row_traffic_row [$];
  int row_traffic_percent = 0;

  function automatic logic [28:0] owned_address(int lane, int sub, int bank, logic [15:0] row, int line_high);
    return address_of(sub[1:0], bank[4:0], row, {line_high[3:0], lane[1:0]});
  endfunction

  function automatic logic [28:0] pool_address(int lane);
    int sub;
    sub = focus_sub >= 0 ? focus_sub : $urandom % 4;
    return owned_address(lane, sub, $urandom % 32, 16'h0100 + ($urandom % 4), $urandom % 16);
  endfunction

  function automatic logic [28:0] stream_address(int lane);
    longint step;
    longint j;
    int sub;
    int bg;
    step = stream_index[lane]++;
    sub = int'((step + lane) % 4);
    j = step / 4;
    bg = int'((j + 2 * lane) % 8);
    return owned_address(lane, sub, bg * 4 + int'((j / 128) % 4), 16'h0100 + 16'((j / 512) % 8), int'((j / 8) % 16));
  endfunction

  // Read streams of lane 0 to partition 1 and of lane 1 to partition 2
  // Each partition then serves one lane, so the room that a lane gives is never taken up by the
  // other lane's response, and both lanes can be granted at every edge.
  longint full_load_index [2] = '{default: 0};

  function automatic logic [28:0] full_load_address(int lane);
    longint j;
    int bg;
    j = full_load_index[lane]++;
    bg = int'(j % 8);
    return owned_address(lane, lane + 1, bg * 4 + int'((j / 128) % 4), 16'h0100 + 16'((j / 512) % 8), int'((j / 8) % 16));
  endfunction

  function automatic void top_up();
    logic [28:0] address;
    bit write;
    int pick;
    for (int lane = 0; lane < 4; lane++) begin
      while (lane_queue[lane].size() < 2 && !(traffic_mode == TRAFFIC_FULL && lane > 1)) begin
        write = ($urandom % 100) < write_percent;
        if (traffic_mode == TRAFFIC_STREAM) begin
          address = stream_address(lane);
          write = 0;
        end
        else if (traffic_mode == TRAFFIC_FULL) begin
          address = full_load_address(lane);
          write = 0;
        end
        else if (row_traffic_sub.size() > 0 && ($urandom % 100) < row_traffic_percent) begin
          pick = $urandom % row_traffic_sub.size();
          address = owned_address(lane, row_traffic_sub[pick], row_traffic_bank[pick], row_traffic_row[pick],
                                  $urandom % 16);
        end
        else if (traffic_mode == TRAFFIC_RANDOM && ($urandom % 100) < 10) begin
          address = collision_lines[$urandom % 4];
        end
        else begin
          address = pool_address(lane);
        end
        queue_request(lane, write, address, random_line());
      end
    end
  endfunction

  always @(posedge ck_core) begin
    if (traffic_on) begin
      top_up();
    end
  end

  // Count the ck_half edges at which lanes 0 and 1 present a request and have it taken
  // The shortest run of edges between two refusals of lane 0 is kept too, since the share may cost
  // lane 0 at most one grant in 16 edges.
  bit count_load = 0;
  longint load_edges = 0;
  longint load_presented [2] = '{default: 0};
  longint load_taken [2] = '{default: 0};
  longint lane0_refused_edge = -1;
  longint lane0_refusal_gap = 0;

  always @(negedge ck_core) begin
    if (count_load && ck_half_phase) begin
      load_edges++;
      for (int lane = 0; lane < 2; lane++) begin
        load_presented[lane] += longint'(req_valid[lane]);
        load_taken[lane] += longint'(req_valid[lane] && req_ready[lane]);
      end
      if (req_valid[0] && !req_ready[0]) begin
        if (lane0_refused_edge >= 0 && (lane0_refusal_gap == 0 || load_edges - lane0_refused_edge < lane0_refusal_gap)) begin
          lane0_refusal_gap = load_edges - lane0_refused_edge;
        end
        lane0_refused_edge = load_edges;
      end
    end
  end

  task automatic run_traffic(int mode, int count);
    traffic_mode = mode;
    traffic_on = 1;
    wait_cycles(count);
  endtask

  task automatic stop_traffic(string what);
    traffic_on = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    wait_idle(20000, what);
  endtask

  // Whole rows
  task automatic write_row(int sub, int bank, logic [15:0] row);
    for (int line = 0; line < 64; line++) begin
      queue_request(line % 4, 1, address_of(sub[1:0], bank[4:0], row, line[5:0]), random_line());
    end
  endtask

  task automatic read_row(int sub, int bank, logic [15:0] row);
    for (int line = 0; line < 64; line++) begin
      queue_request(line % 4, 0, address_of(sub[1:0], bank[4:0], row, line[5:0]), '0);
    end
  endtask

  task automatic read_touched();
    logic [28:0] address;
    if (touched.first(address)) begin
      do begin
        queue_request(int'(address[6:5]), 0, address, '0);
      end while (touched.next(address));
    end
  endtask

  function automatic bit row_is(dram_event_t entry, int kind, int bank, logic [15:0] row);
    return entry.kind == kind && entry.bank == bank[4:0] && entry.row == row;
  endfunction

  // Jobs
  task automatic start_job(bit repair, int sub, int bank, logic [15:0] row, logic [7:0] spare);
    $display("[%0d] queue %s job on partition %0d bank %0d row %h", now_cycle, repair ? "repair" : "spare",
             sub, bank, row);
    job_rows[{sub[1:0], bank[4:0], row}] = 1;
    reg_write(REG_JOB, {spare, row, bank[4:0], sub[1:0], repair});
  endtask

  task automatic wait_jobs(int limit, output logic [31:0] last_status);
    logic [31:0] status;
    logic [31:0] previous;
    longint progress_cycle;
    longint start;
    start = now_cycle;
    progress_cycle = now_cycle;
    previous = '1;
    status = '1;
    while (status[7:0] != 0) begin
      wait_cycles(24);
      reg_read(REG_JOB_STATUS, status);
      if (status[17:8] != previous[17:8] || status[7] == 0) begin
        progress_cycle = now_cycle;
      end
      previous = status;
      if (now_cycle - progress_cycle > 4000) begin
        fail($sformatf("job made no progress for %0d cycles (JOB_STATUS %h)", now_cycle - progress_cycle, status));
        break;
      end
      if (now_cycle - start > limit) begin
        fail($sformatf("jobs not finished after %0d cycles (JOB_STATUS %h)", limit, status));
        break;
      end
    end
    last_status = status;
    $display("[%0d] jobs finished, JOB_STATUS %h", now_cycle, status);
  endtask

  task automatic wait_phase(int phase, int lines, int limit);
    logic [31:0] status;
    longint start;
    start = now_cycle;
    status = '0;
    while (!(status[10:8] == phase[2:0] && status[17:11] >= lines[6:0])) begin
      reg_read(REG_JOB_STATUS, status);
      if (now_cycle - start > limit) begin
        fail($sformatf("job phase %0d line %0d not reached (JOB_STATUS %h)", phase, lines, status));
        return;
      end
    end
  endtask

  // Remap log holds a moved entry for a spared row
  task automatic check_log_entry(int sub, int bank, logic [15:0] row, logic [7:0] spare);
    logic [7:0] set;
    logic [31:0] entry;
    logic [31:0] expected;
    bit found;
    set = row[7:0] ^ row[15:8] ^ {3'b000, bank[4:0]};
    expected = {1'b1, 1'b1, bank[4:0], row, spare, 1'b0};
    found = 0;
    for (int way = 0; way < 2; way++) begin
      reg_write(REG_LOG_INDEX, {21'd0, sub[1:0], way[0], set});
      reg_read(REG_LOG_DATA, entry);
      if (entry == expected) begin
        found = 1;
      end
      else if (entry[31] && entry[29:9] == {bank[4:0], row}) begin
        fail($sformatf("remap log way %0d keeps a second entry %h for partition %0d bank %0d row %h", way, entry,
                       sub, bank, row));
      end
    end
    if (found) begin
      pass_check();
    end
    else begin
      fail($sformatf("no moved remap log entry for partition %0d bank %0d row %h", sub, bank, row));
    end

    // Check that no log read so far has found an error, since none was placed in the log
    expect_reg(REG_LOG_STATUS, 0, '1, "LOG_STATUS after reading the log");
  endtask

  // First batch of a copy that no host request touched: the reads of lines 0 to 31, then the writes
  function automatic void check_copy_batch(int sub, int bank, logic [15:0] row, logic [15:0] spare_row);
    longint first_write;
    bit read_before [64];
    int count;
    first_write = -1;
    foreach (dram_log[sub][i]) begin
      if (first_write < 0 && row_is(dram_log[sub][i], CMD_WR, bank, spare_row)) begin
        first_write = dram_log[sub][i].clock;
      end
    end
    if (first_write < 0) begin
      fail($sformatf("copy of partition %0d bank %0d row %h wrote nothing to its spare row", sub, bank, row));
      return;
    end
    read_before = '{default: 0};
    foreach (dram_log[sub][i]) begin
      if (dram_log[sub][i].clock < first_write && row_is(dram_log[sub][i], CMD_RD, bank, row)) begin
        read_before[dram_log[sub][i].line] = 1;
      end
    end
    count = 0;
    for (int line = 0; line < 64; line++) begin
      if (read_before[line] != (line < 32)) begin
        count++;
      end
    end
    if (count == 0) begin
      pass_check();
    end
    else begin
      fail($sformatf("copy of bank %0d row %h: %0d lines break the first batch of 32 reads before the first write",
                     bank, row, count));
    end
  endfunction

  // A refresh due between the repair entry and exit is served before the exit
  // A due time is known only to within DUE_EARLY cycles before its grid point, and a REFab that
  // served it before the entry also lies inside that span, so it counts too.
  function automatic void check_refresh_in_repair(int sub, longint anchor, longint interval);
    localparam longint DUE_EARLY = 32;
    localparam longint MARGIN = 16;
    longint entry;
    longint leave;
    int dues;
    bit served;
    entry = -1;
    leave = -1;
    foreach (dram_log[sub][i]) begin
      if (dram_log[sub][i].kind == CMD_MRW && dram_log[sub][i].row == MR_PPR && dram_log[sub][i].clock / 4 > anchor) begin
        if (dram_log[sub][i].line == 1 && entry < 0) begin
          entry = dram_log[sub][i].clock / 4;
        end
        if (dram_log[sub][i].line == 0 && entry >= 0 && leave < 0) begin
          leave = dram_log[sub][i].clock / 4;
        end
      end
    end
    if (entry < 0 || leave < 0) begin
      fail($sformatf("partition %0d: no repair entry and exit found", sub));
      return;
    end
    dues = 0;
    for (longint due = anchor; due < leave; due += interval) begin
      if (due > entry && due - DUE_EARLY < leave - MARGIN) begin
        dues++;
        served = 0;
        foreach (dram_log[sub][i]) begin
          if (dram_log[sub][i].kind == CMD_REF && dram_log[sub][i].clock / 4 > due - DUE_EARLY
              && dram_log[sub][i].clock / 4 < leave) begin
            served = 1;
          end
        end
        if (served) begin
          pass_check();
        end
        else begin
          fail($sformatf("partition %0d: refresh due near cycle %0d in the repair sequence (%0d to %0d) not served before the exit",
                         sub, due, entry, leave));
        end
      end
    end
    $display("[%0d] partition %0d: repair entry at %0d, exit at %0d, %0d refreshes due in between", now_cycle, sub,
             entry, leave, dues);
    if (dues == 0) begin
      fail($sformatf("partition %0d: no refresh fell due inside the repair sequence", sub));
    end
  endfunction

  // Warm and domain resets
  task automatic core_reset(int length);
    $display("[%0d] rst_core_n asserted", now_cycle);
    rst_core_n = 0;
    reset_fall[DOMAIN_CORE] = now_cycle;
    discard_outstanding();
    wait_cycles(length);
    rst_core_n = 1;
    reset_rise[DOMAIN_CORE] = now_cycle;
    core_release_cycle = now_cycle;
    for (int sub = 0; sub < 4; sub++) begin
      first_command_after_reset[sub] = 1;
    end
    $display("[%0d] rst_core_n released", now_cycle);
  endtask

  task automatic half_reset(int length);
    $display("[%0d] rst_half_n asserted", now_cycle);
    rst_half_n = 0;
    reset_fall[DOMAIN_HALF] = now_cycle;
    mark_maybe_lost();
    wait_cycles(length);
    rst_half_n = 1;
    reset_rise[DOMAIN_HALF] = now_cycle;
    $display("[%0d] rst_half_n released", now_cycle);
  endtask

  task automatic quarter_reset(int length);
    $display("[%0d] rst_quarter_n asserted", now_cycle);
    rst_quarter_n = 0;
    reset_fall[DOMAIN_QUARTER] = now_cycle;
    wait_cycles(length);
    rst_quarter_n = 1;
    reset_rise[DOMAIN_QUARTER] = now_cycle;
    restart_refresh_grid(now_cycle);
    $display("[%0d] rst_quarter_n released", now_cycle);
  endtask

  task automatic check_reset_registers();
    expect_reg(REG_ID, ID_VALUE, '1, "ID");
    expect_reg(REG_CONTROL, RESET_CONTROL, '1, "CONTROL");
    expect_reg(REG_TIMING0, RESET_TIMING0, '1, "TIMING0");
    expect_reg(REG_TIMING1, RESET_TIMING1, '1, "TIMING1");
    expect_reg(REG_TIMING2, RESET_TIMING2, '1, "TIMING2");
    expect_reg(REG_TIMING3, RESET_TIMING3, '1, "TIMING3");
    expect_reg(REG_REFRESH, RESET_REFRESH, '1, "REFRESH");
    expect_reg(REG_PPR, RESET_PPR, '1, "PPR");
    expect_reg(REG_LOG_INDEX, 0, '1, "LOG_INDEX");
    expect_reg(REG_LOG_STATUS, 0, '1, "LOG_STATUS");
    for (int sub = 0; sub < 4; sub++) begin
      expect_reg(REG_ERRORS0 + 12'(4 * sub), 0, '1, $sformatf("ERRORS%0d", sub));
    end
  endtask

  // Error counters against the bursts the DRAM returned
  task automatic check_error_counts();
    logic [31:0] value;
    for (int sub = 0; sub < 4; sub++) begin
      reg_read(REG_ERRORS0 + 12'(4 * sub), value);
      if (value[15:0] == 16'(bad_beat_reads[sub][0]) && value[31:16] == 16'(bad_beat_reads[sub][1])) begin
        pass_check();
      end
      else begin
        fail($sformatf("ERRORS%0d is %0d corrected, %0d uncorrectable; the DRAM returned %0d and %0d such lines",
                       sub, value[15:0], value[31:16], bad_beat_reads[sub][0], bad_beat_reads[sub][1]));
      end
    end
  endtask

  // Finish
  task automatic finish_run();
    check_refresh_overdue();
    if (total_outstanding() != 0) begin
      fail($sformatf("%0d requests never answered", total_outstanding()));
      show_outstanding();
    end
    for (int sub = 0; sub < 4; sub++) begin
      $display("partition %0d: %0d reads, %0d writes, %0d REFab, latest REFab %0d cycles after due, %0d repairs",
               sub, reads_done[sub], writes_done[sub], ref_count[sub], ref_interval_max[sub], repairs_done[sub]);
    end
    $display("%0d extra REFab, %0d checks passed, %0d failed, %0d poisoned reads",
             extra_refreshes[0] + extra_refreshes[1] + extra_refreshes[2] + extra_refreshes[3], check_count,
             fail_count, poisoned_reads);
    if (fail_count == 0) begin
      $display("BENCH PASS");
      $finish;
    end
    else begin
      $display("BENCH FAIL");
      $error("%0d checks failed", fail_count);
      $finish;
    end
  endtask

  // Sustained read stream
  task automatic test_workload();
    longint stream_start;
    longint stream_end;
    longint refs [$];
    longint best_start;
    longint best_end;
    longint window_start;
    longint window_end;
    longint count;
    longint slowest;
    longint rate;
    longint refs_before [4];
    start_up();
    stream_start = now_cycle;
    record_responses = 1;
    traffic_mode = TRAFFIC_STREAM;
    traffic_on = 1;
    $display("[%0d] read stream started on four lanes", now_cycle);
    for (int sub = 0; sub < 4; sub++) begin
      refs_before[sub] = ref_count[sub];
    end
    while (ref_count[0] < refs_before[0] + 2 || ref_count[1] < refs_before[1] + 2
           || ref_count[2] < refs_before[2] + 2 || ref_count[3] < refs_before[3] + 2) begin
      wait_cycles(100);
      if (now_cycle - stream_start > 12000) begin
        break;
      end
    end
    wait_cycles(200);
    stream_end = now_cycle;
    stop_traffic("workload drain");
    record_responses = 0;

    // Find the longest window clear of refresh
    for (int sub = 0; sub < 4; sub++) begin
      foreach (dram_log[sub][i]) begin
        if (dram_log[sub][i].kind == CMD_REF) begin
          refs.push_back(dram_log[sub][i].clock / 4);
        end
      end
    end
    refs.push_back(stream_start - 1000);
    refs.push_back(stream_end + 1000);
    refs.sort();
    best_start = 0;
    best_end = 0;
    for (int i = 0; i + 1 < refs.size(); i++) begin
      window_start = refs[i] + RESET_QUIET_CYCLES + 100;
      window_end = refs[i + 1] - 200;
      if (window_start < stream_start + 400) begin
        window_start = stream_start + 400;
      end
      if (window_end > stream_end) begin
        window_end = stream_end;
      end
      if (window_end - window_start > best_end - best_start) begin
        best_start = window_start;
        best_end = window_end;
      end
    end
    $display("[%0d] refresh-free window from cycle %0d to %0d", now_cycle, best_start, best_end);
    if (best_end - best_start < 2000) begin
      fail($sformatf("refresh-free window only %0d cycles long", best_end - best_start));
    end
    slowest = -1;
    for (int sub = 0; sub < 4; sub++) begin
      count = 0;
      foreach (response_cycles[sub][i]) begin
        if (response_cycles[sub][i] >= best_start && response_cycles[sub][i] < best_end) begin
          count++;
        end
      end
      rate = count * 2000 / (best_end - best_start);
      $display("partition %0d: %0d read lines in the window, %0d per 1000 ck_half cycles", sub, count, rate);
      if (slowest < 0 || rate < slowest) begin
        slowest = rate;
      end
    end
    $display("FIGURE read_lines_per_kcycle %0d", slowest);
    if (slowest < 1000) begin
      fail($sformatf("slowest partition returned %0d read lines per 1000 ck_half cycles, less than 1000", slowest));
    end
  endtask

  // Read stream with every lane served by every partition
  // Lane n sends its read k to partition (k + n) % 4, and joins n ck_half edges after lane 0 at the
  // step that lane 0 has reached. While every read is granted, no two lanes ask one partition at one
  // edge and each partition takes one read at every edge. A refused lane falls out of step, which the
  // count of shared edges shows. Each lane keeps to one bank of a bank group of its own, so every
  // read after the first pass is a row hit. Refresh is held off, and the window is counted in whole
  // ck_half cycles.
  localparam int CROSSING_WARMUP_CYCLES = 400;
  localparam int CROSSING_WINDOW_CYCLES = 2000;

  function automatic logic [28:0] crossing_address(int lane, longint step);
    return address_of(2'((step + lane) % 4), 5'(8 * lane), 16'h0780, 6'((step / 4) % 64));
  endfunction

  task automatic feed_crossing(int cycles, longint start, inout longint step [4], inout longint collisions);
    repeat (cycles) begin
      for (int lane = 0; lane < 4; lane++) begin
        while (now_cycle - start >= 2 * lane && lane_queue[lane].size() < 3) begin
          queue_request(lane, 0, crossing_address(lane, step[lane]), '0);
          step[lane]++;
        end
      end
      wait_cycles(1);

      // Count the edges at which two lanes ask one partition
      if (ck_half_phase) begin
        for (int first = 0; first < 4; first++) begin
          for (int second = first + 1; second < 4; second++) begin
            if (req_valid[first] && req_valid[second] && req_addr[first][1:0] == req_addr[second][1:0]) begin
              collisions++;
            end
          end
        end
      end
    end
  endtask

  task automatic check_crossing_rate();
    longint step [4];
    longint done_before [4];
    longint refs_before [4];
    longint start;
    longint window_start;
    longint collisions;
    longint rate;
    longint slowest;
    max_cycles += CROSSING_WARMUP_CYCLES + CROSSING_WINDOW_CYCLES + 2000;

    // Hold refresh off
    reg_write(REG_CONTROL, RESET_CONTROL & ~32'h2);
    refresh_grid_on = 0;
    wait_cycles(64);

    // Bring the lanes in one by one, then count
    $display("[%0d] crossing read stream on four lanes over four partitions", now_cycle);
    for (int lane = 0; lane < 4; lane++) begin
      step[lane] = lane;
    end
    start = now_cycle;
    collisions = 0;
    feed_crossing(CROSSING_WARMUP_CYCLES, start, step, collisions);
    window_start = now_cycle;
    collisions = 0;
    for (int sub = 0; sub < 4; sub++) begin
      done_before[sub] = reads_done[sub];
      refs_before[sub] = ref_count[sub];
    end
    feed_crossing(CROSSING_WINDOW_CYCLES, start, step, collisions);
    slowest = -1;
    for (int sub = 0; sub < 4; sub++) begin
      rate = (reads_done[sub] - done_before[sub]) * 2000 / (now_cycle - window_start);
      $display("partition %0d: %0d crossing read lines in %0d cycles, %0d per 1000 ck_half cycles", sub,
               reads_done[sub] - done_before[sub], now_cycle - window_start, rate);
      if (slowest < 0 || rate < slowest) begin
        slowest = rate;
      end
      if (ref_count[sub] != refs_before[sub]) begin
        fail($sformatf("partition %0d refreshed in the crossing window with refresh disabled", sub));
      end
    end
    $display("[%0d] two lanes asked one partition %0d times in the window", now_cycle, collisions);
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    wait_idle(5000, "crossing drain");
    reg_write(REG_CONTROL, RESET_CONTROL);

    // Judge the slowest partition against one line per ck_half cycle
    $display("FIGURE crossing_lines_per_kcycle %0d", slowest);
    if (slowest < 1000) begin
      fail($sformatf("crossing stream: slowest partition returned %0d read lines per 1000 ck_half cycles, less than the one line per ck_half cycle of a partition",
                     slowest));
    end
    else begin
      pass_check();
    end
  endtask

  // Read stream of consecutive host lines on four lanes in step
  // Lane n reads line k + n of bank n at step k, so at every edge the four lanes ask four partitions, and
  // each partition takes one line of one bank group from the four lanes at four edges running. Those
  // RDs are tCCD_L apart, so a partition returns the next bank groups' lines first and no longer serves
  // the lanes in turn. A lane presents its next read only while no lane has had fewer accepted, which
  // keeps the lanes in step. Refresh is held off, and the window of 2,000 ck_half cycles starts 1,200
  // cycles after the lanes open. A partition's lines reach the hosts through four egress FIFOs, so one
  // line can fall either side of an end of the window, and the rate is rounded to the nearest line.
  localparam int CONSECUTIVE_START_CYCLES = 1200;
  localparam int CONSECUTIVE_WINDOW_CYCLES = 4000;

  function automatic logic [28:0] consecutive_address(int lane, longint step);
    return 29'(lane * 'h800 + (step + lane) % 'h800);
  endfunction

  task automatic check_consecutive_rate();
    longint base [4];
    longint sent [4];
    longint fewest;
    longint open;
    longint refused [4];
    longint refs_before [4];
    longint count;
    longint rate;
    longint slowest;
    max_cycles += CONSECUTIVE_START_CYCLES + CONSECUTIVE_WINDOW_CYCLES + 6000;

    // Hold refresh off
    reg_write(REG_CONTROL, RESET_CONTROL & ~32'h2);
    refresh_grid_on = 0;
    wait_cycles(64);
    for (int sub = 0; sub < 4; sub++) begin
      response_cycles[sub].delete();
      refs_before[sub] = ref_count[sub];
    end
    record_responses = 1;

    // Open the lanes together and keep them in step
    $display("[%0d] consecutive read stream on four lanes in step", now_cycle);
    for (int lane = 0; lane < 4; lane++) begin
      base[lane] = accept_count[lane];
      sent[lane] = 0;
      refused[lane] = 0;
    end
    open = now_cycle;
    while (now_cycle < open + CONSECUTIVE_START_CYCLES + CONSECUTIVE_WINDOW_CYCLES) begin
      fewest = accept_count[0] - base[0];
      for (int lane = 1; lane < 4; lane++) begin
        if (accept_count[lane] - base[lane] < fewest) begin
          fewest = accept_count[lane] - base[lane];
        end
      end
      for (int lane = 0; lane < 4; lane++) begin
        if (sent[lane] == accept_count[lane] - base[lane] && sent[lane] == fewest) begin
          queue_request(lane, 0, consecutive_address(lane, sent[lane]), '0);
          sent[lane]++;
        end
      end
      wait_cycles(1);

      // Count the edges at which a lane is refused
      if (ck_half_phase && now_cycle >= open + CONSECUTIVE_START_CYCLES) begin
        for (int lane = 0; lane < 4; lane++) begin
          if (req_valid[lane] && !req_ready[lane]) begin
            refused[lane]++;
          end
        end
      end
    end
    record_responses = 0;
    wait_idle(5000, "consecutive drain");
    reg_write(REG_CONTROL, RESET_CONTROL);

    // Judge the slowest partition against one line per ck_half cycle
    slowest = -1;
    for (int sub = 0; sub < 4; sub++) begin
      count = 0;
      foreach (response_cycles[sub][i]) begin
        if (response_cycles[sub][i] >= open + CONSECUTIVE_START_CYCLES
            && response_cycles[sub][i] < open + CONSECUTIVE_START_CYCLES + CONSECUTIVE_WINDOW_CYCLES) begin
          count++;
        end
      end
      rate = (count * 2000 + CONSECUTIVE_WINDOW_CYCLES / 2) / CONSECUTIVE_WINDOW_CYCLES;
      $display("partition %0d: %0d consecutive read lines in %0d cycles, %0d per 1000 ck_half cycles", sub, count,
               CONSECUTIVE_WINDOW_CYCLES, rate);
      if (slowest < 0 || rate < slowest) begin
        slowest = rate;
      end
      if (ref_count[sub] != refs_before[sub]) begin
        fail($sformatf("partition %0d refreshed in the consecutive window with refresh disabled", sub));
      end
    end
    $display("[%0d] lanes refused at %0d %0d %0d %0d edges in the window", now_cycle, refused[0], refused[1],
             refused[2], refused[3]);
    $display("FIGURE consecutive_lines_per_kcycle %0d", slowest);
    if (slowest < 1000) begin
      fail($sformatf("consecutive stream: slowest partition returned %0d read lines per 1000 ck_half cycles, less than the one line per ck_half cycle of a partition",
                     slowest));
    end
    else begin
      pass_check();
    end
  endtask

  // Age order among row hits
  // Lane n sends reads of lines 0 to 63 of one row to partition n, one per ck_half cycle. The RDs of
  // one bank leave at most one per tCCD_L, so the queue fills, and each RD must take the oldest row
  // hit, which is the order of arrival.
  task automatic check_age_order();
    int expected;
    int misplaced;
    int bank;
    $display("[%0d] 64 reads of one row on each partition", now_cycle);
    for (int line = 0; line < 64; line++) begin
      for (int sub = 0; sub < 4; sub++) begin
        queue_request(sub, 0, address_of(sub[1:0], 5'(4 * sub + 2), 16'h0700, 6'(line)), '0);
      end
    end
    wait_idle(5000, "row reads in order");
    for (int sub = 0; sub < 4; sub++) begin
      bank = 4 * sub + 2;
      expected = 0;
      misplaced = 0;
      foreach (dram_log[sub][i]) begin
        if (row_is(dram_log[sub][i], CMD_RD, bank, 16'h0700)) begin
          if (int'(dram_log[sub][i].line) != expected && misplaced < 4) begin
            fail($sformatf("partition %0d: RD of line %0d where line %0d arrived first", sub,
                           dram_log[sub][i].line, expected));
          end
          misplaced += int'(int'(dram_log[sub][i].line) != expected);
          expected = int'(dram_log[sub][i].line) + 1;
        end
      end
      if (expected != 64 || misplaced != 0) begin
        fail($sformatf("partition %0d: %0d RDs out of arrival order, last line %0d", sub, misplaced, expected - 1));
      end
      else begin
        pass_check();
      end
    end
  endtask

  // Precharge of a row that a later read needs to replace
  // Each lane reads one row of a bank in its own partition and, once that read has returned, another
  // row of the same bank. The PRE must follow the later of the second read's arrival and the bank's
  // tRAS and tRTP by at most PRE_LATENCY cycles.
  localparam int PRE_LATENCY = 12;

  task automatic check_precharge_wait();
    int bank [4];
    longint arrival;
    longint act;
    longint rd;
    longint pre;
    longint allowed;
    for (int sub = 0; sub < 4; sub++) begin
      bank[sub] = (23 + 9 * sub) % 32;
    end
    wait_refresh_clear(0);
    $display("[%0d] row changes in banks %0d %0d %0d %0d", now_cycle, bank[0], bank[1], bank[2], bank[3]);
    for (int sub = 0; sub < 4; sub++) begin
      queue_request(sub, 0, owned_address(sub, sub, bank[sub], 16'h0760, 0), '0);
    end
    wait_idle(2000, "first row of each bank");
    for (int sub = 0; sub < 4; sub++) begin
      queue_request(sub, 0, owned_address(sub, sub, bank[sub], 16'h0761, 0), '0);
    end
    wait_idle(2000, "second row of each bank");

    // Find the first row's ACT and RD and the PRE after the second read arrived
    for (int sub = 0; sub < 4; sub++) begin
      arrival = last_accept_cycle[sub] + ((sub % 2 == 0) ? 2 : 3);
      act = -1;
      rd = -1;
      pre = -1;
      foreach (dram_log[sub][i]) begin
        if (row_is(dram_log[sub][i], CMD_ACT, bank[sub], 16'h0760)) begin
          act = dram_log[sub][i].clock;
        end
        if (row_is(dram_log[sub][i], CMD_RD, bank[sub], 16'h0760)) begin
          rd = dram_log[sub][i].clock;
        end
        if (pre < 0 && dram_log[sub][i].kind == CMD_PRE && dram_log[sub][i].bank == bank[sub][4:0]
            && dram_log[sub][i].clock / 4 >= arrival) begin
          pre = dram_log[sub][i].clock;
        end
      end
      if (act < 0 || rd < 0 || pre < 0) begin
        fail($sformatf("partition %0d bank %0d: no ACT, RD or PRE seen for the row change", sub, bank[sub]));
        continue;
      end
      allowed = 4 * arrival;
      if (act + T_RAS > allowed) begin
        allowed = act + T_RAS;
      end
      if (rd + T_RTP > allowed) begin
        allowed = rd + T_RTP;
      end
      $display("[%0d] partition %0d bank %0d: PRE %0d cycles after the read arrived and the bank allowed it", now_cycle,
               sub, bank[sub], (pre - allowed + 3) / 4);
      if (pre - allowed > 4 * PRE_LATENCY) begin
        fail($sformatf("partition %0d bank %0d: PRE %0d cycles after the read arrived and the bank allowed it, more than %0d",
                       sub, bank[sub], (pre - allowed + 3) / 4, PRE_LATENCY));
      end
      else begin
        pass_check();
      end
    end
  endtask

  // Activates held by a refresh
  // While every partition waits out tRFC, each lane sends its own partition reads of 20 closed banks
  // that take the eight bank groups in turn, so that all need an ACT at once under the same spacing.
  // Each ACT must go to the oldest read still waiting.
  localparam int HELD_READS = 20;

  function automatic int held_bank(int k);
    return (k % 8) * 4 + 1 + k / 8;
  endfunction

  task automatic check_refresh_order();
    longint refs [4];
    longint since;
    int waited;
    int matched;
    bit done [HELD_READS];
    int oldest;
    bit stray;
    for (int sub = 0; sub < 4; sub++) begin
      refs[sub] = ref_count[sub];
    end
    waited = 0;
    while (ref_count[0] == refs[0] || ref_count[1] == refs[1] || ref_count[2] == refs[2] || ref_count[3] == refs[3]) begin
      wait_cycles(1);
      waited++;
      if (waited > T_REFI_CORE + 1000) begin
        fail("no REFab on every partition for the held reads");
        return;
      end
    end
    since = now_cycle;
    $display("[%0d] %0d reads to each partition during tRFC", now_cycle, HELD_READS);
    for (int k = 0; k < HELD_READS; k++) begin
      for (int sub = 0; sub < 4; sub++) begin
        queue_request(sub, 0, owned_address(sub, sub, held_bank(k), 16'h0770 + 16'(k), 0), '0);
      end
    end
    wait_idle(3000, "reads held by a refresh");

    // Match each ACT after the REFab with the reads still waiting
    for (int sub = 0; sub < 4; sub++) begin
      done = '{default: 0};
      matched = 0;
      stray = 0;
      foreach (dram_log[sub][i]) begin
        if (dram_log[sub][i].kind == CMD_ACT && dram_log[sub][i].clock / 4 > since && matched < HELD_READS && !stray) begin
          oldest = -1;
          for (int k = HELD_READS - 1; k >= 0; k--) begin
            if (!done[k]) begin
              oldest = k;
            end
          end
          if (row_is(dram_log[sub][i], CMD_ACT, held_bank(oldest), 16'h0770 + 16'(oldest))) begin
            done[oldest] = 1;
            matched++;
          end
          else begin
            fail($sformatf("partition %0d: ACT of bank %0d row %h at cycle %0d while the read of bank %0d waited longest (oldest activate first)",
                           sub, dram_log[sub][i].bank, dram_log[sub][i].row, dram_log[sub][i].clock / 4,
                           held_bank(oldest)));
            stray = 1;
          end
        end
      end
      if (matched == HELD_READS) begin
        pass_check();
      end
      else if (!stray) begin
        fail($sformatf("partition %0d: %0d of the %0d held reads activated", sub, matched, HELD_READS));
      end
    end
  endtask

  // Uncontended reads in both bus slots
  task automatic test_latency();
    int worst;
    int measured;
    int skipped;
    int lane;
    int sub;
    int bank;
    logic [15:0] row;
    logic [28:0] address;
    longint accepted;
    longint act;
    int ingress;
    bit refreshed;
    longint earlier;
    start_up();
    worst = 0;
    measured = 0;
    skipped = 0;
    for (int k = 0; k < 64; k++) begin
      sub = k % 4;
      lane = (k / 4) % 4;
      bank = (k / 4 + 5 * (k % 4)) % 32;
      row = 16'h0400 + 16'(k);
      address = address_of(sub[1:0], bank[4:0], row, 6'(lane));
      earlier = responses_taken[lane];
      queue_request(lane, 0, address, '0);
      wait_idle(2000, "latency read");

      // Find this read's ACT
      accepted = last_accept_cycle[lane];
      ingress = (lane % 2 == 0) ? 2 : 3;
      act = -1;
      refreshed = 0;
      foreach (dram_log[sub][i]) begin
        if (dram_log[sub][i].clock / 4 >= accepted) begin
          if (dram_log[sub][i].kind == CMD_REF || dram_log[sub][i].kind == CMD_PREAB) begin
            refreshed = 1;
          end
          if (act < 0 && row_is(dram_log[sub][i], CMD_ACT, bank, row)) begin
            act = dram_log[sub][i].clock / 4;
          end
        end
      end
      if (act < 0) begin
        fail($sformatf("no ACT seen for the read of %h", address));
      end
      else if (refreshed || now_cycle - last_ref_clock[sub] / 4 < 400) begin
        skipped++;
      end
      else begin
        measured++;
        $display("[%0d] lane %0d partition %0d bank %0d: ACT %0d cycles after the req_ pins", now_cycle, lane,
                 sub, bank, act - accepted - ingress);
        if (act - accepted - ingress > worst) begin
          worst = int'(act - accepted - ingress);
        end
      end
      wait_cycles(20 + k % 3);
      check_responses(lane, earlier, 1, $sformatf("latency read of %h", address));
    end
    $display("%0d reads measured, %0d skipped near a refresh", measured, skipped);
    if (measured < 32) begin
      fail($sformatf("only %0d reads measured", measured));
    end
    if (worst > 6) begin
      fail($sformatf("read activate latency %0d cycles, more than 6", worst));
    end
    $display("FIGURE act_latency_cycles %0d", worst);
    check_precharge_wait();
    check_refresh_order();
    check_age_order();
    check_idle_writes();
    check_pick_rules();
  endtask

  // Writes into a partition whose work clock has stopped
  // Each lane, so each bus and slot, writes one line into partition 2 after 40 idle cycles, and
  // reads it back after another 40. A write that loses part of its line returns stale data.
  task automatic check_idle_writes();
    logic [28:0] address;
    longint earlier;
    for (int lane = 0; lane < 4; lane++) begin
      address = owned_address(lane, 2, 11 + lane, 16'h0520 + 16'(lane), 1);
      wait_refresh_clear(2);
      wait_cycles(40);
      earlier = responses_taken[lane];
      $display("[%0d] lane %0d writes %h into idle partition 2", now_cycle, lane, address);
      send_one(lane, 1, address, random_line());
      wait_idle(2000, "write into an idle partition");
      wait_refresh_clear(2);
      wait_cycles(40);
      send_one(lane, 0, address, '0);
      wait_idle(2000, "read-back from an idle partition");
      wait_cycles(20);
      check_responses(lane, earlier, 2, "write and read-back in an idle partition");
    end
  endtask

  // Scheduler picks with refresh off
  // A refresh would end each wait below at no fixed time, so refresh is held off and the refresh
  // grid is left unchecked from here.
  task automatic check_pick_rules();
    wait_banks_closed();
    refresh_grid_on = 0;
    reg_write(REG_CONTROL, 32'h0);
    wait_cycles(40);
    check_activate_order(16'h0780, "closed");
    check_activate_order(16'h07A0, "open");
    reg_write(REG_CONTROL, 32'h4);
    wait_cycles(40);
    check_read_behind_writes();
    check_write_behind_reads();
    check_miss_behind_hits();
    check_hit_beside_miss();
    check_open_row_livelock();
    check_early_slot(45);
    check_early_slot(46);
    reg_write(REG_CONTROL, RESET_CONTROL);
  endtask

  // Bank closed in the DRAM log
  function automatic bit bank_closed(int sub, int bank);
    for (int i = dram_log[sub].size() - 1; i >= 0; i--) begin
      if (dram_log[sub][i].kind == CMD_PREAB || dram_log[sub][i].kind == CMD_REF
          || (dram_log[sub][i].kind == CMD_PRE && dram_log[sub][i].bank == bank[4:0])) begin
        return 1;
      end
      if (dram_log[sub][i].kind == CMD_ACT && dram_log[sub][i].bank == bank[4:0]) begin
        return 0;
      end
    end
    return 1;
  endfunction

  // Banks of the activate order closed
  // A refresh closes every bank, so while a partition has one of them open, tREFI is cut to 100
  // ck_quarter cycles until each such partition has issued a REFab, and tRFC is then waited out.
  localparam int ORDER_READS = 8;
  localparam int ORDER_BANKS [ORDER_READS] = '{20, 28, 8, 24, 4, 0, 12, 16};
  localparam int CLOSING_REFI = 100;

  task automatic wait_banks_closed();
    longint refs [4];
    bit open_bank;
    bit waiting;
    longint start;
    wait_idle(5000, "traffic before the activate order");
    max_cycles += T_REFI_CORE + REFRESH_LATE_CYCLES + 400;
    waiting = 0;
    for (int sub = 0; sub < 4; sub++) begin
      refs[sub] = ref_count[sub];
      open_bank = 0;
      foreach (ORDER_BANKS[k]) begin
        open_bank |= !bank_closed(sub, ORDER_BANKS[k]);
      end
      if (!open_bank) begin
        refs[sub] = -1;
      end
      waiting |= open_bank;
    end
    if (waiting) begin
      $display("[%0d] tREFI of %0d ck_quarter cycles to close the banks of the activate order", now_cycle, CLOSING_REFI);
      refresh_grid_on = 0;
      reg_write(REG_REFRESH, {4'd0, 12'(CLOSING_REFI), 4'd0, 12'(T_RFC)});
      start = now_cycle;
      while (((refs[0] >= 0 && ref_count[0] == refs[0]) || (refs[1] >= 0 && ref_count[1] == refs[1])
              || (refs[2] >= 0 && ref_count[2] == refs[2]) || (refs[3] >= 0 && ref_count[3] == refs[3]))
             && now_cycle - start < T_REFI_CORE + REFRESH_LATE_CYCLES) begin
        wait_cycles(1);
      end
      reg_write(REG_REFRESH, RESET_REFRESH);
    end
    for (int sub = 0; sub < 4; sub++) begin
      while (now_cycle - last_ref_clock[sub] / 4 < (timing_rfc + 3) / 4 + 8) begin
        wait_cycles(1);
      end
    end
  endtask

  // Activate order
  // With early activate off and a tFAW of 182 DRAM clocks, each lane sends its own partition reads
  // of eight closed banks, one in each bank group, at successive ck_half edges. The ACTs must
  // follow the order of arrival through every four-activate window. A second round reads other rows
  // of the same banks, which the first round left open, so each read needs a PRE before its ACT.
  localparam int LONG_TFAW = 182;

  task automatic check_activate_order(logic [15:0] row_base, string state);
    longint since;
    int next [4];
    bit stray;
    $display("[%0d] reads of eight %s banks with tFAW of %0d DRAM clocks", now_cycle, state, LONG_TFAW);
    reg_write(REG_TIMING2, {RESET_TIMING2[31:24], 8'(LONG_TFAW), RESET_TIMING2[15:0]});
    wait_cycles(40);
    timing_faw = LONG_TFAW;
    since = now_cycle;
    for (int k = 0; k < ORDER_READS; k++) begin
      for (int sub = 0; sub < 4; sub++) begin
        queue_request(sub, 0, owned_address(sub, sub, ORDER_BANKS[k], row_base + 16'(k), 1), '0);
      end
    end
    wait_idle(3000, $sformatf("reads of eight %s banks", state));
    reg_write(REG_TIMING2, RESET_TIMING2);
    wait_cycles(40);
    timing_faw = T_FAW;
    for (int sub = 0; sub < 4; sub++) begin
      next[sub] = 0;
      stray = 0;
      foreach (dram_log[sub][i]) begin
        if (dram_log[sub][i].kind == CMD_ACT && dram_log[sub][i].clock / 4 > since && next[sub] < ORDER_READS && !stray) begin
          if (row_is(dram_log[sub][i], CMD_ACT, ORDER_BANKS[next[sub]], row_base + 16'(next[sub]))) begin
            next[sub]++;
          end
          else begin
            fail($sformatf("partition %0d: ACT of bank %0d at cycle %0d while the read of bank %0d arrived earlier (oldest activate first, %s banks)",
                           sub, dram_log[sub][i].bank, dram_log[sub][i].clock / 4, ORDER_BANKS[next[sub]], state));
            stray = 1;
          end
        end
      end
      if (next[sub] == ORDER_READS) begin
        pass_check();
      end
      else if (!stray) begin
        fail($sformatf("partition %0d: %0d of the %0d reads of %s banks activated", sub, next[sub], ORDER_READS, state));
      end
    end
  endtask

  // Activate order around an early activate
  // With early activate on and a tFAW of 182 DRAM clocks, each lane sends its own partition reads of six
  // closed banks, and a read of a seventh closed bank arrives about when the window lets the fifth ACT
  // go. The early ACT of the seventh may take the slot of the fifth's picked ACT, but the fifth must
  // still go ahead of the sixth.
  localparam int EARLY_SLOT_BANKS [7] = '{20, 28, 8, 24, 4, 0, 12};

  task automatic check_early_slot(int delay);
    longint since;
    longint act_cycle [7];
    bit in_order;
    reg_write(REG_CONTROL, RESET_CONTROL);
    wait_banks_closed();
    refresh_grid_on = 0;
    reg_write(REG_CONTROL, 32'h4);
    reg_write(REG_TIMING2, {RESET_TIMING2[31:24], 8'(LONG_TFAW), RESET_TIMING2[15:0]});
    wait_cycles(40);
    timing_faw = LONG_TFAW;
    $display("[%0d] reads of six closed banks and a seventh %0d cycles later, early activate on", now_cycle, delay);
    since = now_cycle;
    for (int k = 0; k < 6; k++) begin
      for (int sub = 0; sub < 4; sub++) begin
        queue_request(sub, 0, owned_address(sub, sub, EARLY_SLOT_BANKS[k], 16'h07C0 + 16'(k), 1), '0);
      end
    end
    wait_cycles(delay);
    for (int sub = 0; sub < 4; sub++) begin
      queue_request(sub, 0, owned_address(sub, sub, EARLY_SLOT_BANKS[6], 16'h07C6, 1), '0);
    end
    wait_idle(3000, "reads of seven closed banks");
    reg_write(REG_TIMING2, RESET_TIMING2);
    wait_cycles(40);
    timing_faw = T_FAW;

    // Order of the first six ACTs
    for (int sub = 0; sub < 4; sub++) begin
      in_order = 1;
      for (int k = 0; k < 7; k++) begin
        act_cycle[k] = -1;
        foreach (dram_log[sub][i]) begin
          if (act_cycle[k] < 0 && dram_log[sub][i].clock / 4 > since
              && row_is(dram_log[sub][i], CMD_ACT, EARLY_SLOT_BANKS[k], 16'h07C0 + 16'(k))) begin
            act_cycle[k] = dram_log[sub][i].clock / 4;
          end
        end
      end
      for (int k = 0; k < 6; k++) begin
        if (act_cycle[k] < 0) begin
          fail($sformatf("partition %0d: read %0d (bank %0d) not activated, delay %0d", sub, k + 1, EARLY_SLOT_BANKS[k], delay));
          in_order = 0;
        end
        else if (k > 0 && act_cycle[k] < act_cycle[k - 1]) begin
          fail($sformatf("partition %0d: ACT of bank %0d at cycle %0d before the older read's of bank %0d at %0d, with an early ACT of bank %0d at %0d (oldest activate first)",
                         sub, EARLY_SLOT_BANKS[k], act_cycle[k] - since, EARLY_SLOT_BANKS[k - 1], act_cycle[k - 1] - since,
                         EARLY_SLOT_BANKS[6], act_cycle[6] - since));
          in_order = 0;
        end
      end
      if (in_order) begin
        pass_check();
      end
    end
  endtask

  // Longest wait of a passed-over request with refresh off
  // The interface's Shared resources table bounds it to the RD or WR. The bench holds the response to it,
  // which comes later still.
  localparam int PASSED_OVER_BOUND = 39000;

  // Tag of an open request on a lane, or -1
  function automatic int open_tag(int lane, logic [28:0] address);
    for (int tag = 0; tag < 256; tag++) begin
      if (outstanding[lane][tag].valid && !outstanding[lane][tag].discarded && outstanding[lane][tag].address == address) begin
        return tag;
      end
    end
    return -1;
  endfunction

  // Lane 0 sends the stream in turn, with the victim request behind the first lead requests of it,
  // and keeps sending until the victim has been answered or has waited out the bound
  task automatic pass_over(string what, bit victim_write, logic [28:0] victim, logic [28:0] stream [$],
                           bit stream_write [$], int lead);
    int next;
    int tag;
    int served;
    longint start;
    longint accepted;
    longint answered;
    max_cycles += 3 * PASSED_OVER_BOUND;
    next = 0;
    for (int k = 0; k < lead; k++) begin
      queue_request(0, stream_write[next], stream[next], random_line());
      next = (next + 1) % stream.size();
    end
    queue_request(0, victim_write, victim, random_line());
    start = now_cycle;
    tag = -1;
    accepted = -1;
    answered = -1;
    while (answered < 0 && now_cycle - start < 2 * PASSED_OVER_BOUND
           && (accepted < 0 || now_cycle - accepted <= PASSED_OVER_BOUND)) begin
      while (lane_queue[0].size() < 2) begin
        queue_request(0, stream_write[next], stream[next], random_line());
        next = (next + 1) % stream.size();
      end
      wait_cycles(1);
      if (tag < 0) begin
        tag = open_tag(0, victim);
        if (tag >= 0) begin
          accepted = outstanding[0][tag].accepted;
        end
      end
      else if (!outstanding[0][tag].valid) begin
        answered = now_cycle;
      end
    end
    lane_queue[0].delete();

    // Count the younger column commands issued while the victim waited
    served = 0;
    foreach (dram_log[0][i]) begin
      if ((dram_log[0][i].kind == CMD_RD || dram_log[0][i].kind == CMD_WR) && accepted >= 0
          && dram_log[0][i].clock / 4 > accepted && (answered < 0 || dram_log[0][i].clock / 4 < answered)) begin
        served++;
      end
    end
    if (accepted < 0) begin
      fail($sformatf("%s: not accepted in %0d cycles", what, 2 * PASSED_OVER_BOUND));
    end
    else if (answered < 0) begin
      fail($sformatf("%s: not answered %0d cycles after it was accepted, while %0d younger RD and WR were issued (every request answered within the bound)",
                     what, PASSED_OVER_BOUND, served));
    end
    else begin
      $display("[%0d] %s: answered %0d cycles after it was accepted, after %0d younger RD and WR", now_cycle, what,
               answered - accepted, served);
      pass_check();
    end
    wait_idle(PASSED_OVER_BOUND, what);
  endtask

  // Read behind writes
  // A read of an open row waits behind writes to other lines of the row, and each WR starts the
  // write-to-read wait again before the read may go.
  task automatic check_read_behind_writes();
    logic [28:0] stream [$];
    bit stream_write [$];
    send_one(0, 0, address_of(2'd0, 5'd25, 16'hD86C, 6'd63), '0);
    wait_idle(2000, "row open for the read behind writes");
    for (int line = 1; line < 63; line++) begin
      stream.push_back(address_of(2'd0, 5'd25, 16'hD86C, 6'(line)));
      stream_write.push_back(1);
    end
    pass_over("read behind writes to bank 25 row d86c", 0, address_of(2'd0, 5'd25, 16'hD86C, 6'd0), stream,
              stream_write, 4);
  endtask

  // Write behind reads
  // A write to an open row of bank group 0 waits behind reads of open rows in bank groups 1 to 4,
  // which arrive at every ck_half edge, and each RD starts tRTW again.
  task automatic check_write_behind_reads();
    logic [28:0] stream [$];
    bit stream_write [$];
    for (int group = 0; group < 5; group++) begin
      queue_request(0, 0, address_of(2'd0, 5'(4 * group), 16'h0722, 6'd63), '0);
    end
    wait_idle(2000, "rows open for the write behind reads");
    for (int line = 0; line < 16; line++) begin
      for (int group = 1; group < 5; group++) begin
        stream.push_back(address_of(2'd0, 5'(4 * group), 16'h0722, 6'(line)));
        stream_write.push_back(0);
      end
    end
    pass_over("write behind reads to bank 0 row 0722", 1, address_of(2'd0, 5'd0, 16'h0722, 6'd5), stream,
              stream_write, 4);
  endtask

  // Row miss behind hits
  // Reads of row 0731 of bank 26 arrive at every ck_half edge around one read of row 0732 of the
  // same bank, so a row hit is always ready.
  task automatic check_miss_behind_hits();
    logic [28:0] stream [$];
    bit stream_write [$];
    send_one(0, 0, address_of(2'd0, 5'd26, 16'h0731, 6'd63), '0);
    wait_idle(2000, "row open for the miss behind hits");
    for (int line = 0; line < 63; line++) begin
      stream.push_back(address_of(2'd0, 5'd26, 16'h0731, 6'(line)));
      stream_write.push_back(0);
    end
    pass_over("row miss to bank 26 row 0732 behind hits", 0, address_of(2'd0, 5'd26, 16'h0732, 6'd0), stream,
              stream_write, 8);
  endtask

  // Row hit beside a miss to the same line of another row
  // A read opens row 0741 of a bank, and reads of line 5 of rows 0742 and 0741 follow at the next
  // ck_half edges. They are different lines, so the hit must not wait for the miss. Its RD has to go
  // before the bank is precharged for row 0742, which tRAS holds off until well after tRCD. Each round
  // takes another bank and puts one more hit of row 0741 ahead of the miss, so the miss takes the next
  // queue entry.
  localparam int BESIDE_ROUNDS = 3;

  task automatic check_hit_beside_miss();
    int first;
    longint act;
    longint rd;
    longint pre;
    int bank;
    for (int round = 0; round < BESIDE_ROUNDS; round++) begin
      bank = 27 + 2 * round;
      first = dram_log[0].size();
      queue_request(0, 0, address_of(2'd0, 5'(bank), 16'h0741, 6'd63), '0);
      for (int line = 0; line < round; line++) begin
        queue_request(0, 0, address_of(2'd0, 5'(bank), 16'h0741, 6'(60 - line)), '0);
      end
      queue_request(0, 0, address_of(2'd0, 5'(bank), 16'h0742, 6'd5), '0);
      queue_request(0, 0, address_of(2'd0, 5'(bank), 16'h0741, 6'd5), '0);
      wait_idle(2000, "hit beside a miss to the same line");

      // Find the ACT of row 0741, the hit's RD and the PRE for the miss
      act = -1;
      rd = -1;
      pre = -1;
      for (int i = first; i < dram_log[0].size(); i++) begin
        if (act < 0 && row_is(dram_log[0][i], CMD_ACT, bank, 16'h0741)) begin
          act = dram_log[0][i].clock;
        end
        if (act >= 0 && rd < 0 && row_is(dram_log[0][i], CMD_RD, bank, 16'h0741) && dram_log[0][i].line == 6'd5) begin
          rd = dram_log[0][i].clock;
        end
        if (act >= 0 && pre < 0 && dram_log[0][i].kind == CMD_PRE && dram_log[0][i].bank == 5'(bank)) begin
          pre = dram_log[0][i].clock;
        end
      end
      if (act < 0 || rd < 0 || pre < 0) begin
        fail($sformatf("partition 0 bank %0d, %0d hits ahead: no ACT of row 0741, RD of its line 5 or PRE after it (ACT %0d, RD %0d, PRE %0d)",
                       bank, round + 1, act, rd, pre));
      end
      else if (rd > pre) begin
        fail($sformatf("partition 0 bank %0d, %0d hits ahead: PRE for row 0742 at DRAM clock %0d, before the RD of line 5 of the open row 0741 at %0d (row hits before precharges)",
                       bank, round + 1, pre, rd));
      end
      else begin
        $display("[%0d] partition 0 bank %0d, %0d hits ahead: RD of the hit %0d DRAM clocks after its ACT, PRE for the miss %0d after it",
                 now_cycle, bank, round + 1, rd - act, pre - rd);
        pass_check();
      end
    end
  endtask

  // Two row misses to one bank
  // After a request to row 0100 of bank 28 (a read that has ended, or a write just before them),
  // two requests of the same kind to two other rows of the bank arrive at successive ck_half edges
  // with no other traffic. Neither may close the row that the other waits for, so both are answered
  // within the bound. TIMING0 then goes back to its reset value, with which the two requests end
  // even on a scheduler that lets each close the other's row, so that the run can go on.
  task automatic open_row_case(logic [31:0] timing, bit write, logic [15:0] first_row, logic [15:0] second_row);
    logic [28:0] first;
    logic [28:0] second;
    string kind;
    longint start;
    longint waited;
    bit open_request;
    max_cycles += 2 * PASSED_OVER_BOUND;
    first = address_of(2'd0, 5'd28, first_row, 6'd0);
    second = address_of(2'd0, 5'd28, second_row, 6'd0);
    if (write) begin
      kind = "writes";
    end
    else begin
      kind = "reads";
    end
    $display("[%0d] TIMING0 %h, %s of bank 28 rows %h and %h after row 0100", now_cycle, timing, kind, first_row,
             second_row);
    reg_write(REG_TIMING0, timing);
    wait_cycles(40);
    timing_rcd = int'(timing[7:0]);
    timing_rp = int'(timing[15:8]);
    timing_ras = int'(timing[23:16]);
    timing_rc = int'(timing[31:24]);
    if (write) begin
      send_one(0, 1, address_of(2'd0, 5'd28, 16'h0100, 6'd1), random_line());
    end
    else begin
      send_one(0, 0, address_of(2'd0, 5'd28, 16'h0100, 6'd1), '0);
      wait_idle(2000, "row 0100 of bank 28");
    end
    queue_request(0, write, first, random_line());
    queue_request(0, write, second, random_line());
    start = now_cycle;
    open_request = 1;
    while (open_request && now_cycle - start < PASSED_OVER_BOUND + 20) begin
      wait_cycles(1);
      open_request = lane_queue[0].size() > 0 || req_valid[0] || open_tag(0, first) >= 0 || open_tag(0, second) >= 0;
    end
    waited = now_cycle - start;
    reg_write(REG_TIMING0, RESET_TIMING0);
    wait_cycles(40);
    timing_rcd = T_RCD;
    timing_rp = T_RP;
    timing_ras = T_RAS;
    timing_rc = T_RC;
    if (open_request) begin
      fail($sformatf("TIMING0 %h: %s of bank 28 rows %h and %h not answered %0d cycles after they were sent (every request answered within the bound)",
                     timing, kind, first_row, second_row, waited));
    end
    else begin
      $display("[%0d] TIMING0 %h: both answered %0d cycles after they were sent", now_cycle, timing, waited);
      pass_check();
    end
    wait_idle(2000, "row misses after TIMING0 went back");
  endtask

  task automatic check_open_row_livelock();
    open_row_case(32'hCB8744A0, 0, 16'h0200, 16'h0300);
    open_row_case(32'h18100808, 1, 16'h0101, 16'h0201);
  endtask

  // Refresh only
  task automatic test_idle();
    longint start;
    start_up();
    start = now_cycle;
    $display("FIGURE idle_start_ns %0d", longint'(real'(start) * period_ns));
    while (now_cycle - start < 3 * T_REFI_CORE + 800) begin
      wait_cycles(500);
      $display("[%0d] idle, REFab counts %0d %0d %0d %0d", now_cycle, ref_count[0], ref_count[1], ref_count[2],
               ref_count[3]);
    end
    $display("FIGURE idle_end_ns %0d", longint'(real'(now_cycle) * period_ns));
    for (int sub = 0; sub < 4; sub++) begin
      if (ref_count[sub] < 3) begin
        fail($sformatf("partition %0d issued %0d REFab while idle", sub, ref_count[sub]));
      end
      foreach (dram_log[sub][i]) begin
        if (dram_log[sub][i].kind != CMD_REF && dram_log[sub][i].kind != CMD_PREAB) begin
          fail($sformatf("partition %0d issued command %0d while idle", sub, dram_log[sub][i].kind));
          break;
        end
      end
    end
  endtask

  // Responses held on every lane
  // With no lane taking responses, the egress FIFOs, the partitions' output entries, their read
  // buffers and then their queues fill, and every lane stops. The lanes then take responses at half
  // rate and at full rate, and every request must still be answered once, with its own data.
  task automatic check_full_return();
    $display("[%0d] every lane holds its responses", now_cycle);
    for (int lane = 0; lane < 4; lane++) begin
      response_ready_percent[lane] = 0;
    end
    write_percent = 20;
    traffic_mode = TRAFFIC_RANDOM;
    traffic_on = 1;
    wait_cycles(800);
    $display("[%0d] lanes take half their responses, %0d requests open", now_cycle, total_outstanding());
    for (int lane = 0; lane < 4; lane++) begin
      response_ready_percent[lane] = 50;
    end
    wait_cycles(600);
    for (int lane = 0; lane < 4; lane++) begin
      response_ready_percent[lane] = 100;
    end
    wait_cycles(400);
    stop_traffic("drain after held responses");
  endtask

  // Random traffic with collisions
  task automatic test_random();
    longint start_done [4];
    longint window_start;
    longint slowest;
    longint rate;
    start_up();
    for (int n = 0; n < 4; n++) begin
      collision_lines[n] = address_of(n[1:0], 5'd5, 16'h0180, 6'd7 + 6'(n));
    end
    write_percent = 40;
    traffic_mode = TRAFFIC_RANDOM;
    traffic_on = 1;
    wait_cycles(300);

    // Measure with every lane taking its responses
    window_start = now_cycle;
    for (int sub = 0; sub < 4; sub++) begin
      start_done[sub] = reads_done[sub] + writes_done[sub];
    end
    for (int round = 0; round < 4; round++) begin
      $display("[%0d] random traffic, round %0d", now_cycle, round);
      wait_cycles(500);
      focus_sub = round;
      wait_cycles(120);
      focus_sub = -1;
    end
    slowest = -1;
    for (int sub = 0; sub < 4; sub++) begin
      rate = (reads_done[sub] + writes_done[sub] - start_done[sub]) * 2000 / (now_cycle - window_start);
      $display("partition %0d: %0d lines per 1000 ck_half cycles", sub, rate);
      if (slowest < 0 || rate < slowest) begin
        slowest = rate;
      end
    end

    // Hold back responses on one lane and thin out another
    response_ready_percent[2] = 60;
    lane_gap_percent[3] = 30;
    for (int round = 4; round < 8; round++) begin
      $display("[%0d] random traffic with back-pressure, round %0d", now_cycle, round);
      wait_cycles(500);
      focus_sub = round % 4;
      wait_cycles(120);
      focus_sub = -1;
    end
    response_ready_percent[2] = 100;
    lane_gap_percent[3] = 0;
    stop_traffic("random drain");
    $display("FIGURE random_lines_per_kcycle %0d", slowest);
    $display("[%0d] %0d odd-then-even lane pairs to one partition", now_cycle, back_to_back_cases);
    if (back_to_back_cases == 0) begin
      fail("no odd lane request followed by an even lane request to one partition");
    end
    read_touched();
    for (int n = 0; n < 4; n++) begin
      queue_request(n, 0, collision_lines[n], '0);
    end
    wait_idle(20000, "random read-back");
    check_full_return();
    check_held_writes();
    check_held_return_buffer();
    check_refresh_after_miss();

    // Judge the egress depth on the two streams that cross the partitions
    check_crossing_rate();
    check_consecutive_rate();
    check_slow_lane();
  endtask

  // A lane that takes few responses beside the others
  // Lane 0 reads one row of partition 0 without a break and takes a response at one ck_half edge in
  // four. A read of lane 1 to the same row must then be answered within the bound, at each of the
  // four phases of the slow lane's edges against the partitions' turns. Last, lane 2 holds partition 0
  // back the same way while a spare job copies another row of it, which must keep making progress.
  localparam int SLOW_LANE_WARM_CYCLES = 600;
  localparam int SLOW_LANE_READ_BOUND = 2000;
  localparam int SLOW_LANE_JOB_BOUND = 12000;

  task automatic run_slow_lane(int lane, int phase);
    response_ready_period[lane] = 4;
    response_ready_phase[lane] = phase;
    fork
      begin
        int step;
        step = 0;
        while (response_ready_period[lane] > 0) begin
          while (lane_queue[lane].size() < 2) begin
            queue_request(lane, 0, owned_address(lane, 0, 4, 16'h0200, step % 16), '0);
            step++;
          end
          wait_cycles(1);
        end
      end
    join_none
    wait_cycles(SLOW_LANE_WARM_CYCLES);
  endtask

  task automatic end_slow_lane(int lane);
    response_ready_period[lane] = 0;
    wait_cycles(2);
    stop_traffic("slow lane drain");
  endtask

  task automatic check_slow_lane();
    longint taken_before;
    longint sent_at;
    logic [31:0] status;
    max_cycles += 4 * (SLOW_LANE_WARM_CYCLES + SLOW_LANE_READ_BOUND + 1000) + SLOW_LANE_JOB_BOUND + 12000;
    reg_write(REG_CONTROL, RESET_CONTROL & ~32'h2);
    refresh_grid_on = 0;
    wait_cycles(64);

    // Read beside the slow lane at each phase
    for (int phase = 0; phase < 4; phase++) begin
      $display("[%0d] lane 0 takes one response in four edges at phase %0d, lane 1 reads its row", now_cycle,
               phase);
      run_slow_lane(0, phase);
      taken_before = responses_taken[1];
      queue_request(1, 0, owned_address(1, 0, 4, 16'h0200, phase), '0);
      sent_at = now_cycle;
      while (responses_taken[1] == taken_before && now_cycle - sent_at < SLOW_LANE_READ_BOUND) begin
        wait_cycles(1);
      end
      $display("[%0d] lane 1 read answered after %0d cycles", now_cycle, now_cycle - sent_at);
      if (responses_taken[1] == taken_before) begin
        fail($sformatf("lane 1 read unanswered for %0d cycles while lane 0 takes one response in four edges at phase %0d",
                       SLOW_LANE_READ_BOUND, phase));
      end
      else begin
        pass_check();
      end
      end_slow_lane(0);
    end

    // Spare job beside the slow lane
    write_row(0, 9, 16'h0300);
    wait_idle(5000, "slow lane row fill");
    $display("[%0d] lane 2 takes one response in four edges, spare job on partition 0", now_cycle);
    run_slow_lane(2, 0);
    start_job(0, 0, 9, 16'h0300, 8'h01);
    wait_jobs(SLOW_LANE_JOB_BOUND, status);
    end_slow_lane(2);
    reg_write(REG_CONTROL, RESET_CONTROL);
  endtask

  // Write completions held on one lane
  // Lane 0 holds its responses while it sends 60 writes to partition 0, so that most of them wait
  // as completions inside the partition, and then takes them all. Each must come back once.
  task automatic check_held_writes();
    longint earlier;
    earlier = responses_taken[0];
    $display("[%0d] lane 0 holds the completions of 60 writes to partition 0", now_cycle);
    response_ready_percent[0] = 0;
    for (int k = 0; k < 60; k++) begin
      queue_request(0, 1, owned_address(0, 0, k % 32, 16'h0640 + 16'(k / 32), k % 16), random_line());
    end
    wait_cycles(800);
    response_ready_percent[0] = 100;
    wait_idle(5000, "held write completions");
    wait_cycles(20);
    check_responses(0, earlier, 60, "write completions held on lane 0");
  endtask

  // Read-return buffer filled past line 44 behind held output entries
  // Lane 2 holds its responses while it reads 51 lines of partition 2, so that its egress FIFO and
  // the partition's two output entries fill and lines 0 to 43 of the read-return buffer wait ready.
  // Lane 1, whose egress FIFO is already full from partition 3, then reads two lines and lane 0 one,
  // which take lines 44 to 46. Lane 2 takes its responses again from the RD of lane 1's first read,
  // so lines 0 to 43 leave while lane 1's reads come to fill the output entries and lane 0's read
  // waits alone at line 46. Every read must still be answered once with its own data when lane 1
  // takes its responses. Which lines leave before the entries fill depends on where the
  // partition's pick stands when lane 2 resumes, so the round is repeated at three delays.
  localparam int HELD_FILL_READS = 51;
  localparam int HELD_ROUNDS = 3;
  localparam int HELD_DELAY_STEP = 18;

  function automatic logic [28:0] held_fill_address(int lane, int sub, int k);
    return owned_address(lane, sub, 4 * (k % 8) + 1, 16'h0660, (k / 8) % 16);
  endfunction

  task automatic wait_lane_sent(int lane, int limit);
    int waited;
    waited = 0;
    while ((lane_queue[lane].size() > 0 || req_valid[lane]) && waited < limit) begin
      wait_cycles(1);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("held read-return buffer: lane %0d still sending after %0d cycles", lane, limit));
    end
  endtask

  task automatic check_held_return_buffer();
    logic [28:0] first_read;
    place_t first_place;
    longint sent;
    longint earlier [4];
    int logged;
    bit issued;
    max_cycles += HELD_ROUNDS * 1000;
    wait_idle(5000, "traffic before the held read-return buffer");
    first_read = held_fill_address(1, 2, 0);
    first_place = place_of(first_read);
    for (int round = 0; round < HELD_ROUNDS; round++) begin
      $display("[%0d] partition 2 read-return buffer held past line 44, delay %0d", now_cycle,
               HELD_DELAY_STEP * round);
      for (int lane = 0; lane < 4; lane++) begin
        earlier[lane] = responses_taken[lane];
      end

      // Fill lane 1's egress FIFO from partition 3
      response_ready_percent[1] = 0;
      for (int k = 0; k < 6; k++) begin
        queue_request(1, 0, held_fill_address(1, 3, k), '0);
      end
      wait_lane_sent(1, 500);

      // Hold lane 2 and fill partition 2's buffer
      response_ready_percent[2] = 0;
      for (int k = 0; k < HELD_FILL_READS; k++) begin
        queue_request(2, 0, held_fill_address(2, 2, k), '0);
      end
      wait_lane_sent(2, 1000);
      wait_cycles(200 + HELD_DELAY_STEP * round);

      // Take lines 44 to 46, and release lane 2 at the first RD
      sent = now_cycle;
      logged = dram_log[2].size();
      queue_request(1, 0, first_read, '0);
      queue_request(1, 0, held_fill_address(1, 2, 1), '0);
      wait_lane_sent(1, 200);
      queue_request(0, 0, held_fill_address(0, 2, 2), '0);
      issued = 0;
      while (!issued && now_cycle - sent < 400) begin
        wait_cycles(1);
        for (int i = logged; i < dram_log[2].size(); i++) begin
          if (row_is(dram_log[2][i], CMD_RD, int'(first_place.bank), first_place.row)
              && dram_log[2][i].line == first_place.line) begin
            issued = 1;
          end
        end
        logged = dram_log[2].size();
      end
      response_ready_percent[2] = 100;
      wait_cycles(300);

      // Release lane 1 and count every answer
      response_ready_percent[1] = 100;
      wait_idle(5000, "held read-return buffer");
      wait_cycles(20);
      if (!issued) begin
        fail("held read-return buffer: no RD of lane 1's first read to partition 2");
      end
      check_responses(0, earlier[0], 1, "held read-return buffer");
      check_responses(1, earlier[1], 8, "held read-return buffer");
      check_responses(2, earlier[2], HELD_FILL_READS, "held read-return buffer");
    end
  endtask

  // REFab after a row miss
  // With tREFI of 200 ck_quarter cycles, each lane writes one row of bank 19 in its own partition and
  // then reads another row of the bank, so that the read's PREpb waits for tWR and lands a few
  // cycles before a refresh falls due with every other bank closed. An idle partition issues each
  // REFab a fixed time after its due, so the next one is known from the last. A first row miss in
  // each interval measures how long a write and a row miss behind it take from the bench to the
  // PREpb, and the four partitions and the intervals take the PREpb offsets from MISS_OFFSET_FIRST
  // up. A PREpb behind a WR can fall in any cycle, while one behind a RD keeps to the ck_half edges.
  // Every REFab must follow the PREpb by tRP.
  localparam int MISS_REFI = 200;
  localparam int MISS_INTERVALS = 2;
  localparam int MISS_OFFSET_FIRST = 13;

  // The REFab comes within this many cycles of the time that the last REFab gives
  localparam int MISS_REFAB_WINDOW = 200;

  task automatic check_refresh_after_miss();
    longint refab_at [4];
    longint sent [4];
    longint delay [4];
    longint pre;
    longint refab;
    int step [4];
    int offset;
    int trials;
    logic [15:0] row;
    max_cycles += (MISS_INTERVALS + 3) * 4 * MISS_REFI + REFRESH_LATE_CYCLES;
    wait_idle(5000, "traffic before the row misses at a refresh");
    refresh_grid_on = 0;
    $display("[%0d] tREFI of %0d ck_quarter cycles, row misses in bank 19 before each REFab", now_cycle, MISS_REFI);
    reg_write(REG_REFRESH, {4'd0, 12'(MISS_REFI), 4'd0, 12'(T_RFC)});
    wait_cycles(40);

    // Take each partition's second REFab after the write, since all banks are closed before it
    for (int sub = 0; sub < 4; sub++) begin
      refab_at[sub] = ref_count[sub] + 2;
    end
    while (ref_count[0] < refab_at[0] || ref_count[1] < refab_at[1] || ref_count[2] < refab_at[2]
           || ref_count[3] < refab_at[3]) begin
      wait_cycles(1);
    end
    for (int sub = 0; sub < 4; sub++) begin
      refab_at[sub] = last_ref_clock[sub] / 4;
      foreach (dram_log[sub][i]) begin
        if (dram_log[sub][i].kind == CMD_PREAB && dram_log[sub][i].clock / 4 < refab_at[sub]
            && dram_log[sub][i].clock / 4 > refab_at[sub] - 64) begin
          refab_at[sub] = dram_log[sub][i].clock / 4;
        end
      end
      refab_at[sub] += 4 * MISS_REFI;
      step[sub] = 0;
    end

    // Write row A, measure a write and a row miss to row B, then repeat them from row B just before the REFab
    trials = 0;
    for (int interval = 0; interval < MISS_INTERVALS; interval++) begin
      row = 16'h0790 + 16'(2 * interval);
      while (step[0] < 4 || step[1] < 4 || step[2] < 4 || step[3] < 4) begin
        for (int sub = 0; sub < 4; sub++) begin
          offset = MISS_OFFSET_FIRST + 4 * interval + sub;
          if (step[sub] == 0 && now_cycle >= refab_at[sub] - 360) begin
            queue_request(sub, 1, owned_address(sub, sub, 19, row, 0), random_line());
            step[sub] = 1;
          end
          else if (step[sub] == 1 && now_cycle >= refab_at[sub] - 280) begin
            sent[sub] = now_cycle;
            queue_request(sub, 1, owned_address(sub, sub, 19, row, 1), random_line());
            queue_request(sub, 0, owned_address(sub, sub, 19, row + 16'd1, 0), '0);
            step[sub] = 2;
          end
          else if (step[sub] == 2 && now_cycle >= refab_at[sub] - 180) begin
            delay[sub] = 60;
            foreach (dram_log[sub][i]) begin
              if (dram_log[sub][i].kind == CMD_PRE && dram_log[sub][i].bank == 5'd19 && dram_log[sub][i].clock / 4 >= sent[sub]) begin
                delay[sub] = dram_log[sub][i].clock / 4 - sent[sub];
                break;
              end
            end
            step[sub] = 3;
          end
          else if (step[sub] == 3 && now_cycle >= refab_at[sub] - offset - delay[sub]) begin
            sent[sub] = now_cycle;
            queue_request(sub, 1, owned_address(sub, sub, 19, row + 16'd1, 1), random_line());
            queue_request(sub, 0, owned_address(sub, sub, 19, row, 2), '0);
            step[sub] = 4;
          end
        end
        wait_cycles(1);
      end
      while (now_cycle < refab_at[0] + MISS_REFAB_WINDOW || now_cycle < refab_at[1] + MISS_REFAB_WINDOW
             || now_cycle < refab_at[2] + MISS_REFAB_WINDOW || now_cycle < refab_at[3] + MISS_REFAB_WINDOW) begin
        wait_cycles(1);
      end

      // Find the PREpb of the last row miss and the REFab after it
      for (int sub = 0; sub < 4; sub++) begin
        pre = -1;
        refab = -1;
        foreach (dram_log[sub][i]) begin
          if (pre < 0 && dram_log[sub][i].kind == CMD_PRE && dram_log[sub][i].bank == 5'd19
              && dram_log[sub][i].clock / 4 >= sent[sub]) begin
            pre = dram_log[sub][i].clock;
          end
          if (pre >= 0 && refab < 0 && dram_log[sub][i].kind == CMD_REF && dram_log[sub][i].clock > pre) begin
            refab = dram_log[sub][i].clock;
          end
        end
        if (pre < 0 || refab < 0) begin
          fail($sformatf("partition %0d: no PREpb of bank 19 and REFab after it within %0d cycles of cycle %0d", sub,
                         MISS_REFAB_WINDOW, refab_at[sub]));
        end
        else begin
          $display("[%0d] partition %0d: PREpb of bank 19 %0d cycles before the REFab expected at %0d, REFab %0d DRAM clocks after it",
                   now_cycle, sub, refab_at[sub] - pre / 4, refab_at[sub], refab - pre);
          if (refab - pre < timing_rp) begin
            fail($sformatf("partition %0d: REFab %0d DRAM clocks after the PREpb of bank 19, less than tRP of %0d (every bank precharged before a REFab)",
                           sub, refab - pre, timing_rp));
          end
          else begin
            pass_check();
          end
          trials++;
        end
        refab_at[sub] += 4 * MISS_REFI;
        step[sub] = 0;
      end
    end
    wait_idle(2000, "row misses at a refresh");
    reg_write(REG_REFRESH, RESET_REFRESH);
    $display("[%0d] %0d row misses placed before a REFab", now_cycle, trials);
  endtask

  // Neither RD nor WR reaches a spared row after its job
  function automatic void check_row_left(int sub, int bank, logic [15:0] row, longint since);
    foreach (dram_log[sub][i]) begin
      if (dram_log[sub][i].clock / 4 > since && (row_is(dram_log[sub][i], CMD_RD, bank, row)
                                                 || row_is(dram_log[sub][i], CMD_WR, bank, row))) begin
        fail($sformatf("spared row %h of partition %0d bank %0d accessed at cycle %0d, after cycle %0d", row, sub,
                       bank, dram_log[sub][i].clock / 4, since));
        return;
      end
    end
    pass_check();
  endfunction

  // Way 1 of remap sets 0x0B and 0x1B
  // Set 0x0B of partition 0 already holds two spared rows. Two more rows in set 0x1B take both ways
  // there, so a way 1 entry whose set index lost bit 4 would overwrite the one of set 0x0B. The new
  // rows are not filled first, because only the row that their reads reach is judged.
  task automatic check_remap_sets();
    logic [31:0] status;
    longint done_cycle;
    $display("[%0d] two spare jobs in remap set 1b of partition 0", now_cycle);
    start_job(0, 0, 13, 16'h0214, 8'h06);
    start_job(0, 0, 15, 16'h0216, 8'h07);
    wait_jobs(20000, status);
    done_cycle = now_cycle;
    check_log_entry(0, 13, 16'h0214, 8'h06);
    check_log_entry(0, 15, 16'h0216, 8'h07);
    for (int line = 0; line < 16; line++) begin
      queue_request(line % 4, 0, address_of(2'd0, 5'd9, 16'h0200, 6'(line)), '0);
      queue_request(line % 4, 0, address_of(2'd0, 5'd11, 16'h0202, 6'(line)), '0);
      queue_request(line % 4, 0, address_of(2'd0, 5'd13, 16'h0214, 6'(line)), '0);
      queue_request(line % 4, 0, address_of(2'd0, 5'd15, 16'h0216, 6'(line)), '0);
    end
    wait_idle(10000, "remap set read-back");
    check_row_left(0, 9, 16'h0200, done_cycle);
    check_row_left(0, 11, 16'h0202, done_cycle);
    check_row_left(0, 13, 16'h0214, done_cycle);
    check_row_left(0, 15, 16'h0216, done_cycle);
  endtask

  // Live copy under traffic, two jobs queued at once
  task automatic test_copy();
    logic [31:0] status;
    longint done_cycle;
    longint copy_read;
    longint copy_write;
    longint last_a;
    longint first_b;
    int gap_writes;
    logic [28:0] address;
    start_up();
    write_row(0, 9, 16'h0200);
    write_row(2, 17, 16'h0201);
    write_row(0, 11, 16'h0202);
    wait_idle(5000, "row fill");
    write_notes.delete();

    row_traffic_sub = '{2'd0, 2'd2};
    row_traffic_bank = '{5'd9, 5'd17};
    row_traffic_row = '{16'h0200, 16'h0201};
    row_traffic_percent = 40;
    write_percent = 50;
    traffic_mode = TRAFFIC_MIXED;
    traffic_on = 1;
    wait_cycles(200);
    start_job(0, 0, 9, 16'h0200, 8'h01);
    start_job(0, 2, 17, 16'h0201, 8'h02);

    // Spare a second row of the first job's remap set, which takes the other way
    start_job(0, 0, 11, 16'h0202, 8'h03);
    wait_jobs(40000, status);
    done_cycle = now_cycle;
    wait_cycles(300);
    stop_traffic("copy drain");
    row_traffic_sub.delete();
    row_traffic_bank.delete();
    row_traffic_row.delete();

    // Host writes that fell between a copy read and its copy write
    gap_writes = 0;
    for (int line = 0; line < 64; line++) begin
      copy_write = -1;
      copy_read = -1;
      foreach (dram_log[0][i]) begin
        if (copy_write < 0 && row_is(dram_log[0][i], CMD_WR, 9, 16'hFF01) && dram_log[0][i].line == line) begin
          copy_write = dram_log[0][i].clock / 4;
        end
      end
      foreach (dram_log[0][i]) begin
        if (row_is(dram_log[0][i], CMD_RD, 9, 16'h0200) && dram_log[0][i].line == line
            && dram_log[0][i].clock / 4 < copy_write) begin
          copy_read = dram_log[0][i].clock / 4;
        end
      end
      address = address_of(2'd0, 5'd9, 16'h0200, 6'(line));
      foreach (write_notes[i]) begin
        if (write_notes[i].address == address && write_notes[i].cycle > copy_read
            && write_notes[i].cycle < copy_write) begin
          gap_writes++;
        end
      end
    end
    $display("[%0d] %0d host writes accepted between a copy read and its copy write", now_cycle, gap_writes);
    if (gap_writes == 0) begin
      fail("no host write fell between a copy read and its copy write");
    end

    // One job at a time
    // A line's first write to the spare row is its copy write, since host writes reach the spare
    // row only after that line has moved, so the first job ends at the latest of those.
    last_a = -1;
    first_b = -1;
    for (int line = 0; line < 64; line++) begin
      copy_write = -1;
      foreach (dram_log[0][i]) begin
        if (copy_write < 0 && row_is(dram_log[0][i], CMD_WR, 9, 16'hFF01) && dram_log[0][i].line == line) begin
          copy_write = dram_log[0][i].clock / 4;
        end
      end
      if (copy_write > last_a) begin
        last_a = copy_write;
      end
    end
    foreach (dram_log[2][i]) begin
      if (first_b < 0 && row_is(dram_log[2][i], CMD_WR, 17, 16'hFF02)) begin
        first_b = dram_log[2][i].clock / 4;
      end
    end
    if (last_a < 0 || first_b < 0) begin
      fail("a job wrote nothing to its spare row");
    end
    else if (first_b < last_a && first_b > 0) begin
      fail($sformatf("second job wrote its spare row at cycle %0d before the first finished at %0d", first_b,
                     last_a));
    end

    // Old rows are neither read nor written after the jobs (an early activate may still open them)
    foreach (dram_log[0][i]) begin
      if (dram_log[0][i].clock / 4 > done_cycle && (row_is(dram_log[0][i], CMD_RD, 9, 16'h0200)
                                                    || row_is(dram_log[0][i], CMD_WR, 9, 16'h0200))) begin
        fail("spared row of partition 0 accessed after its job");
        break;
      end
    end
    foreach (dram_log[2][i]) begin
      if (dram_log[2][i].clock / 4 > done_cycle && (row_is(dram_log[2][i], CMD_RD, 17, 16'h0201)
                                                    || row_is(dram_log[2][i], CMD_WR, 17, 16'h0201))) begin
        fail("spared row of partition 2 accessed after its job");
        break;
      end
    end

    if (status[18]) begin
      fail("JOB_STATUS reports a poisoned line after a clean copy");
    end
    check_log_entry(0, 9, 16'h0200, 8'h01);
    check_log_entry(2, 17, 16'h0201, 8'h02);
    check_log_entry(0, 11, 16'h0202, 8'h03);
    read_row(0, 9, 16'h0200);
    read_row(2, 17, 16'h0201);
    read_row(0, 11, 16'h0202);
    wait_idle(10000, "copy read-back");
    check_remap_sets();
    full_load_job(13, 16'h0203, 8'h04, 0);
    full_load_job(14, 16'h0204, 8'h05, 1);
  endtask

  // Spare jobs on partition 0 while lanes 0 and 1 read from partitions 1 and 2 at every edge
  // A job has to take its bus A slots from the lanes, so only the arbiter's share lets it end. The
  // first job runs with the reset timing. Refresh of partitions 1 and 2 then fills their host
  // credits and leaves some edges free, so the second job runs with refresh held off, which keeps
  // both lanes granted at every edge that the share leaves them.
  // The bound without refresh leaves out the 340 cycles that the bound gives two refreshes
  localparam int FULL_LOAD_BOUND = 3600;
  localparam int FULL_LOAD_BOUND_NO_REFRESH = 3260;

  task automatic full_load_job(int bank, logic [15:0] row, logic [7:0] spare, bit hold_refresh);
    logic [31:0] status;
    longint job_start;
    longint job_half_cycles;
    longint first_spare_write;
    longint spare_writes;
    longint refs_before [4];
    logic [15:0] spare_row;
    spare_row = 16'hFF00 | 16'(spare);
    write_row(0, bank, row);
    wait_idle(5000, "full-load row fill");

    // Push the next refresh of every partition past the job
    // A partition counts the interval from its last refresh, so the long interval is written just
    // after every partition has refreshed, and the job ends long before the next refresh.
    if (hold_refresh) begin
      $display("[%0d] waiting for a refresh in every partition", now_cycle);
      refresh_grid_on = 0;
      for (int sub = 0; sub < 4; sub++) begin
        refs_before[sub] = ref_count[sub];
      end
      while (ref_count[0] == refs_before[0] || ref_count[1] == refs_before[1] || ref_count[2] == refs_before[2]
             || ref_count[3] == refs_before[3]) begin
        wait_cycles(10);
      end
      $display("[%0d] tREFI of 4095 ck_quarter cycles", now_cycle);
      reg_write(REG_REFRESH, {4'd0, 12'd4095, 4'd0, 12'd1239});
    end

    // Bring lanes 0 and 1 up to full load
    $display("[%0d] full load on lanes 0 and 1", now_cycle);
    traffic_mode = TRAFFIC_FULL;
    traffic_on = 1;
    wait_cycles(400);
    load_edges = 0;
    load_presented = '{default: 0};
    load_taken = '{default: 0};
    lane0_refused_edge = -1;
    lane0_refusal_gap = 0;
    count_load = 1;
    job_start = now_cycle;
    start_job(0, 0, bank, row, spare);
    wait_jobs(12000, status);
    job_half_cycles = (now_cycle - job_start) / 2;
    count_load = 0;
    stop_traffic("full-load drain");
    if (hold_refresh) begin
      reg_write(REG_REFRESH, RESET_REFRESH);
    end

    // Lanes kept busy
    for (int lane = 0; lane < 2; lane++) begin
      $display("lane %0d: request presented at %0d and taken at %0d of %0d ck_half edges during the job", lane,
               load_presented[lane], load_taken[lane], load_edges);
      if (load_presented[lane] < load_edges * 98 / 100) begin
        fail($sformatf("lane %0d presented a request at only %0d of %0d edges", lane, load_presented[lane],
                       load_edges));
      end
    end
    if (hold_refresh && load_taken[1] < load_edges * 99 / 100) begin
      fail($sformatf("lane 1 was granted at only %0d of %0d edges without refresh", load_taken[1], load_edges));
    end
    if (hold_refresh && load_taken[0] < load_edges * 15 / 16) begin
      fail($sformatf("lane 0 was granted at only %0d of %0d edges, less than 15 in 16", load_taken[0], load_edges));
    end
    if (hold_refresh) begin
      $display("lane 0: shortest run between two refusals %0d ck_half edges", lane0_refusal_gap);
      if (lane0_refusal_gap != 0 && lane0_refusal_gap < 16) begin
        fail($sformatf("lane 0 was refused twice within %0d edges", lane0_refusal_gap));
      end
    end

    // Job within the bound, and its copy writes on the spare row
    spare_writes = 0;
    first_spare_write = -1;
    foreach (dram_log[0][i]) begin
      if (row_is(dram_log[0][i], CMD_WR, bank, spare_row)) begin
        spare_writes++;
        if (first_spare_write < 0) begin
          first_spare_write = dram_log[0][i].clock / 4;
        end
      end
    end
    $display("[%0d] full-load job ended %0d ck_half cycles after its JOB write, %0d writes to the spare row",
             now_cycle, job_half_cycles, spare_writes);
    if (hold_refresh) begin
      $display("FIGURE full_load_job_no_refresh_half_cycles %0d", job_half_cycles);
    end
    else begin
      $display("FIGURE full_load_job_half_cycles %0d", job_half_cycles);
    end
    if (status[7:0] != 0) begin
      fail("full-load job did not end");
    end
    else if (job_half_cycles > (hold_refresh ? FULL_LOAD_BOUND_NO_REFRESH : FULL_LOAD_BOUND)) begin
      fail($sformatf("full-load job took %0d ck_half cycles, more than %0d", job_half_cycles,
                     hold_refresh ? FULL_LOAD_BOUND_NO_REFRESH : FULL_LOAD_BOUND));
    end
    if (spare_writes < 64 || first_spare_write < job_start) begin
      fail($sformatf("full-load job wrote %0d lines of its spare row", spare_writes));
    end
    if (status[18]) begin
      fail("JOB_STATUS reports a poisoned line after the full-load copy");
    end
    check_log_entry(0, bank, row, spare);
    read_row(0, bank, row);
    wait_idle(10000, "full-load read-back");
  endtask

  // JOB_STATUS through a repair's exit
  // PPR_DONE comes 16 cycles after the exit MRW, and only then does the job move to its write-back,
  // so JOB_STATUS read back to back must show phase 4 until that time.
  task automatic check_repair_exit(int sub, int bank, logic [15:0] row);
    logic [31:0] status;
    longint read_cycle [$];
    int read_phase [$];
    longint start;
    longint leave;
    longint writeback;
    bit seen_active;
    bit looked;
    start = now_cycle;
    start_job(1, sub, bank, row, 8'h00);
    seen_active = 0;
    status = '0;
    while (now_cycle - start < 20000) begin
      reg_read(REG_JOB_STATUS, status);
      read_cycle.push_back(now_cycle);
      read_phase.push_back(int'(status[10:8]));
      seen_active |= status[7];
      if (status[10:8] >= 3'd5 || (seen_active && !status[7])) begin
        break;
      end
    end
    wait_jobs(20000, status);

    leave = -1;
    foreach (dram_log[sub][i]) begin
      if (leave < 0 && dram_log[sub][i].kind == CMD_MRW && dram_log[sub][i].row == MR_PPR
          && dram_log[sub][i].line == 0 && dram_log[sub][i].clock / 4 > start) begin
        leave = dram_log[sub][i].clock / 4;
      end
    end
    writeback = -1;
    looked = 0;
    foreach (read_cycle[i]) begin
      if (writeback < 0 && read_phase[i] >= 5) begin
        writeback = read_cycle[i];
      end
      if (read_cycle[i] > leave && read_cycle[i] < leave + 16 && read_phase[i] == 4) begin
        looked = 1;
      end
    end
    $display("[%0d] partition %0d: exit MRW at cycle %0d, write-back first read at cycle %0d", now_cycle, sub, leave,
             writeback);
    if (leave < 0) begin
      fail($sformatf("partition %0d: no repair exit MRW", sub));
    end
    else if (writeback >= 0 && writeback < leave + 16) begin
      fail($sformatf("partition %0d: JOB_STATUS shows the write-back %0d cycles after the exit MRW, before PPR_DONE",
                     sub, writeback - leave));
    end
    else if (!looked) begin
      fail($sformatf("partition %0d: no JOB_STATUS read in the 16 cycles after the exit MRW", sub));
    end
    else begin
      pass_check();
    end
  endtask

  // Lines done through each counting phase
  // JOB_STATUS is read back to back through one job, which starts when the last one has ended. In phases 1, 3 and 5 the count must never fall
  // within the phase, and its first reading in a phase may count at most one line for each ck_half
  // cycle since the last reading in the phase before, since a partition moves one line per ck_half
  // cycle. The slack covers the ck_quarter phase at which the register samples the count.
  localparam int PHASE_START_SLACK_LINES = 2;

  task automatic watch_job_lines(bit repair, int sub, int bank, logic [15:0] row, logic [7:0] spare,
                                 string what);
    logic [31:0] status;
    logic [31:0] previous;
    longint previous_cycle;
    longint start;
    longint allowed;
    int phase;
    int lines;
    int readings;
    bit seen_active;
    bit reported [8];
    start_job(repair, sub, bank, row, spare);
    start = now_cycle;
    previous = '0;
    previous_cycle = now_cycle;
    seen_active = 0;
    readings = 0;
    reported = '{default: 0};
    while (now_cycle - start < 20000) begin
      reg_read(REG_JOB_STATUS, status);
      readings++;
      phase = int'(status[10:8]);
      lines = int'(status[17:11]);
      if (status[7] && (phase == 1 || phase == 3 || phase == 5) && !reported[phase]) begin
        if (previous[7] && int'(previous[10:8]) == phase) begin
          if (lines < int'(previous[17:11])) begin
            fail($sformatf("%s: JOB_STATUS lines done fell from %0d to %0d in phase %0d, so the phase began with a stale count",
                           what, previous[17:11], lines, phase));
            reported[phase] = 1;
          end
        end
        else begin
          allowed = (now_cycle - previous_cycle) / 2 + PHASE_START_SLACK_LINES;
          if (lines > allowed) begin
            fail($sformatf("%s: JOB_STATUS %h shows %0d lines done in phase %0d at its first reading, but at most %0d lines can be done in the %0d cycles since the last reading",
                           what, status, lines, phase, allowed, now_cycle - previous_cycle));
            reported[phase] = 1;
          end
        end
      end
      seen_active |= status[7];
      previous = status;
      previous_cycle = now_cycle;
      if (seen_active && !status[7]) begin
        break;
      end
    end
    if (!seen_active || status[7]) begin
      fail($sformatf("%s: job on partition %0d did not finish within %0d cycles (JOB_STATUS %h)", what, sub,
                     now_cycle - start, status));
    end
    else if (!(reported[1] || reported[3] || reported[5])) begin
      pass_check();
    end
    $display("[%0d] %s: %0d JOB_STATUS readings in %0d cycles", now_cycle, what, readings, now_cycle - start);
  endtask

  // Spare job, then a repair job after it
  task automatic check_phase_lines();
    max_cycles += 8000;
    watch_job_lines(0, 3, 26, 16'h0251, 8'h07, "spare after a repair");
    watch_job_lines(1, 0, 25, 16'h0250, 8'h00, "repair after a spare");
  endtask

  // Repair with traffic, reads queued before the block
  task automatic test_repair();
    logic [31:0] status;
    longint anchor;
    start_up();
    write_row(1, 12, 16'h0210);
    wait_idle(5000, "row fill");
    for (int line = 0; line < 8; line++) begin
      queue_request(line % 4, 0, address_of(2'd1, 5'd12, 16'h0210, 6'(line * 5)), '0);
    end
    start_job(1, 1, 12, 16'h0210, 8'h00);
    row_traffic_sub = '{2'd1};
    row_traffic_bank = '{5'd12};
    row_traffic_row = '{16'h0210};
    row_traffic_percent = 25;
    write_percent = 50;
    traffic_mode = TRAFFIC_MIXED;
    traffic_on = 1;
    wait_jobs(40000, status);
    wait_cycles(300);
    stop_traffic("repair drain");
    row_traffic_sub.delete();
    row_traffic_bank.delete();
    row_traffic_row.delete();
    if (repairs_done[1] != 1) begin
      fail($sformatf("partition 1 ran %0d repair sequences, expected 1", repairs_done[1]));
    end
    if (status[18]) begin
      fail("JOB_STATUS reports a poisoned line after a clean repair");
    end
    read_row(1, 12, 16'h0210);
    wait_idle(10000, "repair read-back");

    // Quiet repair with a refresh falling due during the sequence
    // A tREFI of 96 ck_quarter cycles is shorter than steps 2 to 5 with the longest tPGM, so a
    // refresh falls due inside them and must be served before step 6. The refresh grid is left
    // unchecked from here, because the partitions take up the new interval at no known phase. The
    // due times are taken from a REFab of the idle partition instead, which follows its due time
    // within a few cycles.
    $display("[%0d] repair with tPGM of 256 cycles and tREFI of 96 ck_quarter cycles", now_cycle);
    refresh_grid_on = 0;
    reg_write(REG_PPR, 32'd256);
    ppr_pgm_cycles = 256;
    reg_write(REG_REFRESH, {4'd0, 12'd96, 4'd0, 12'd1239});
    wait_cycles(1200);
    anchor = last_ref_clock[2] / 4;
    start_job(1, 2, 5, 16'h0212, 8'h00);
    wait_phase(5, 0, 20000);
    reg_write(REG_REFRESH, RESET_REFRESH);
    wait_jobs(20000, status);
    if (repairs_done[2] != 1) begin
      fail($sformatf("partition 2 ran %0d repair sequences, expected 1", repairs_done[2]));
    end
    check_refresh_in_repair(2, anchor, 4 * 96);
    read_row(2, 5, 16'h0212);
    wait_idle(10000, "second repair read-back");
    check_repair_exit(0, 14, 16'h0240);
    check_repair_exit(3, 19, 16'h0241);
    check_phase_lines();
    check_short_program();
  endtask

  // Repair with the shortest tPGM
  // With tPGM of 0 and of 1 cycle the repair of an idle partition must still hold its PREpb until
  // tRAS after its ACT. The device model checks the other waits of the sequence.
  task automatic check_short_program();
    logic [31:0] status;
    longint since;
    longint entry;
    longint act;
    longint pre;
    max_cycles += 8000;
    for (int pgm = 0; pgm < 2; pgm++) begin
      $display("[%0d] repair with tPGM of %0d cycles", now_cycle, pgm);
      reg_write(REG_PPR, 32'(pgm));
      ppr_pgm_cycles = pgm;
      wait_cycles(40);
      since = now_cycle;
      start_job(1, 0, 6 + pgm, 16'h0250 + 16'(2 * pgm), 8'h00);
      wait_jobs(20000, status);
      entry = -1;
      act = -1;
      pre = -1;
      foreach (dram_log[0][i]) begin
        if (dram_log[0][i].clock / 4 > since) begin
          if (entry < 0 && dram_log[0][i].kind == CMD_MRW && dram_log[0][i].row == MR_PPR && dram_log[0][i].line == 1) begin
            entry = dram_log[0][i].clock;
          end
          if (entry >= 0 && act < 0 && dram_log[0][i].kind == CMD_ACT) begin
            act = dram_log[0][i].clock;
          end
          if (act >= 0 && pre < 0 && dram_log[0][i].kind == CMD_PRE) begin
            pre = dram_log[0][i].clock;
          end
        end
      end
      if (act < 0 || pre < 0) begin
        fail($sformatf("repair with tPGM of %0d: no ACT and PREpb after the repair entry", pgm));
      end
      else if (pre - act < timing_ras) begin
        fail($sformatf("repair with tPGM of %0d: PREpb %0d DRAM clocks after its ACT, less than tRAS of %0d (ACT to PRE, same bank)",
                       pgm, pre - act, timing_ras));
      end
      else begin
        $display("[%0d] repair with tPGM of %0d: PREpb %0d DRAM clocks after its ACT", now_cycle, pgm, pre - act);
        pass_check();
      end
    end
    reg_write(REG_PPR, RESET_PPR);
    ppr_pgm_cycles = 64;
  endtask

  // Injected errors, poison through copy, repair and a warm reset
  task automatic test_errors();
    logic [31:0] status;
    longint done_cycle;
    logic [28:0] address;
    place_t place;
    int bit_a;
    int bit_b;
    longint seen;
    bit written;
    longint since;
    start_up();

    // Single and double errors in plain reads
    // Every lane holds its responses at first, and the double errors go first, so that a poisoned
    // response waits in each lane's egress register for several edges before the host takes it.
    for (int lane = 0; lane < 4; lane++) begin
      response_ready_percent[lane] = 0;
    end
    for (int k = 11; k >= 0; k--) begin
      address = owned_address(k % 4, k % 4, 3 + k, 16'h0300, k);
      place = place_of(address);
      bit_a = $urandom % 39;
      bit_b = (bit_a + 1 + $urandom % 38) % 39;
      if (k < 8) begin
        inject_error(place, $urandom % 16, 40'd1 << bit_a);
      end
      else begin
        inject_error(place, $urandom % 16, (40'd1 << bit_a) | (40'd1 << bit_b));
        note_poison(address);
      end
      queue_request(k % 4, 0, address, '0);
      queue_request(k % 4, 0, address, '0);
    end
    wait_cycles(300);
    for (int lane = 0; lane < 4; lane++) begin
      response_ready_percent[lane] = 100;
    end
    wait_idle(5000, "error reads");
    wait_cycles(100);
    check_error_counts();

    // Single errors at every bit position in each of the eight beats of a cycle
    // Beat b goes through the decoder of DFI beat b % 8, so 20 lines with one flipped bit in each
    // beat cover the 39 positions of all eight decoders in every partition.
    $display("[%0d] single errors at every position of every beat lane", now_cycle);
    for (int sub = 0; sub < 4; sub++) begin
      for (int line = 0; line < 20; line++) begin
        address = address_of(sub[1:0], 5'(20 + line % 8), 16'h0330 + 16'(line / 8), 6'(line));
        for (int beat = 0; beat < 16; beat++) begin
          if (2 * line + beat / 8 < 39) begin
            inject_error(place_of(address), beat, 40'd1 << (2 * line + beat / 8));
          end
        end
        queue_request(line % 4, 0, address, '0);
      end
    end
    wait_idle(5000, "error sweep reads");
    wait_cycles(100);
    check_error_counts();

    // Double error in a row under copy
    address = address_of(2'd1, 5'd3, 16'h0220, 6'd5);
    inject_error(place_of(address), 4, 40'h0000_0300_00);
    note_poison(address);
    start_job(0, 1, 3, 16'h0220, 8'h03);
    run_traffic(TRAFFIC_MIXED, 200);
    wait_jobs(30000, status);
    done_cycle = now_cycle;
    stop_traffic("copy drain");
    if (!status[18]) begin
      fail("JOB_STATUS[18] clear after copying an uncorrectable line");
    end
    check_copy_batch(1, 3, 16'h0220, 16'hFF03);
    read_row(1, 3, 16'h0220);
    wait_idle(5000, "copy read-back");
    check_row_left(1, 3, 16'h0220, done_cycle);

    // Double error in a row under repair
    address = address_of(2'd2, 5'd7, 16'h0221, 6'd9);
    inject_error(place_of(address), 11, 40'h0000_0000_81);
    note_poison(address);
    start_job(1, 2, 7, 16'h0221, 8'h00);
    run_traffic(TRAFFIC_MIXED, 200);
    wait_jobs(30000, status);
    stop_traffic("repair drain");
    if (!status[18]) begin
      fail("JOB_STATUS[18] clear after repairing a row with an uncorrectable line");
    end
    read_row(2, 7, 16'h0221);
    wait_idle(5000, "repair read-back");
    wait_cycles(100);
    check_error_counts();

    // Warm reset while a poisoned line waits in the copy buffer
    address = address_of(2'd3, 5'd11, 16'h0222, 6'd0);
    inject_error(place_of(address), 0, 40'h0000_0000_06);
    note_poison(address);
    start_job(0, 3, 11, 16'h0222, 8'h04);
    seen = -1;
    while (seen < 0 && now_cycle < max_cycles - 100) begin
      wait_cycles(1);
      foreach (dram_log[3][i]) begin
        if (row_is(dram_log[3][i], CMD_RD, 11, 16'h0222) && dram_log[3][i].line == 0) begin
          seen = dram_log[3][i].clock / 4;
        end
      end
    end
    wait_cycles(24);
    written = 0;
    foreach (dram_log[3][i]) begin
      if (row_is(dram_log[3][i], CMD_WR, 11, 16'hFF04) && dram_log[3][i].line == 0) begin
        written = 1;
      end
    end
    if (written) begin
      fail("copy write of the poisoned line came before the reset could be placed");
    end
    core_reset(40);
    wait_ready(READY_LIMIT, "warm reset");
    wait_jobs(30000, status);
    read_row(3, 11, 16'h0222);
    wait_idle(5000, "copy read-back after warm reset");

    // Warm reset after a transient double error in a copy read
    // The line reads back clean after the reset, so the copy must not write it poisoned.
    $display("[%0d] transient double error in a copy read, then a warm reset", now_cycle);
    address = address_of(2'd3, 5'd12, 16'h0223, 6'd0);
    inject_error(place_of(address), 0, 40'h0000_0000_06);
    start_job(0, 3, 12, 16'h0223, 8'h05);
    seen = -1;
    while (seen < 0 && now_cycle < max_cycles - 100) begin
      wait_cycles(1);
      foreach (dram_log[3][i]) begin
        if (row_is(dram_log[3][i], CMD_RD, 12, 16'h0223) && dram_log[3][i].line == 0) begin
          seen = dram_log[3][i].clock / 4;
        end
      end
    end
    // Let the read's data reach the controller before the stored line is mended
    wait_cycles(60);
    inject_error(place_of(address), 0, 40'h0000_0000_06);
    written = 0;
    foreach (dram_log[3][i]) begin
      if (row_is(dram_log[3][i], CMD_WR, 12, 16'hFF05) && dram_log[3][i].line == 0) begin
        written = 1;
      end
    end
    if (written) begin
      fail("copy write of the line with the transient error came before the reset could be placed");
    end
    core_reset(40);
    wait_ready(READY_LIMIT, "warm reset after a transient error");
    wait_jobs(30000, status);
    if (status[18]) begin
      fail("JOB_STATUS[18] set after a job whose lines all read back clean");
    end
    read_row(3, 12, 16'h0223);
    wait_idle(5000, "copy read-back after a transient error");

    // Read partition 1's spared row again, now from the tables rebuilt after two warm resets
    $display("[%0d] spared row 0220 of partition 1 after the warm resets", now_cycle);
    since = now_cycle;
    for (int line = 0; line < 4; line++) begin
      queue_request(line, 0, address_of(2'd1, 5'd3, 16'h0220, 6'(line)), '0);
    end
    wait_idle(2000, "spared row read after the warm resets");
    check_row_left(1, 3, 16'h0220, since);
  endtask

  // Warm resets in the cycles around a REFab of partition 0
  // A refresh granted in the first cycle of a warm reset never reaches the DFI, so it stays due and
  // must still be served within 512 cycles of falling due. An idle partition with every bank closed
  // issues each REFab a fixed time after its due, so the next one is known one interval ahead. A
  // REFab after a PREab comes in place of the PREab, and the next one without it.
  task automatic check_reset_at_refresh();
    longint seen;
    longint next;
    longint start;
    wait_idle(5000, "traffic before the resets at a REFab");
    seen = ref_count[0];
    start = now_cycle;
    while (ref_count[0] == seen && now_cycle - start < T_REFI_CORE + REFRESH_LATE_CYCLES) begin
      wait_cycles(1);
    end
    if (ref_count[0] == seen) begin
      fail("partition 0 issued no REFab while idle");
      return;
    end
    next = last_ref_clock[0] / 4;
    foreach (dram_log[0][i]) begin
      if (dram_log[0][i].kind == CMD_PREAB && dram_log[0][i].clock / 4 < next && dram_log[0][i].clock / 4 > next - 64) begin
        next = dram_log[0][i].clock / 4;
      end
    end
    next += T_REFI_CORE;

    for (int offset = 4; offset >= 2; offset--) begin
      while (now_cycle < next - offset) begin
        wait_cycles(1);
      end
      $display("[%0d] warm reset %0d cycles before the REFab due at the DFI in cycle %0d", now_cycle, offset, next);
      core_reset(40);
      while (now_cycle < next + REFRESH_LATE_CYCLES + REFRESH_SLACK_CYCLES + 32) begin
        wait_cycles(1);
      end
      check_refresh_overdue();
      next += T_REFI_CORE;
    end
    wait_ready(READY_LIMIT, "warm resets at a REFab");
  endtask

  // Warm reset in traffic, mid-copy and mid-repair
  task automatic test_reset_core();
    logic [31:0] status;
    longint start;
    bit found;
    start_up();

    // Mid-copy under traffic
    write_row(0, 20, 16'h0230);
    wait_idle(5000, "row fill");
    start_job(0, 0, 20, 16'h0230, 8'h05);
    run_traffic(TRAFFIC_MIXED, 200);
    wait_phase(1, 16, 30000);
    core_reset(40);
    read_row(0, 20, 16'h0230);
    expect_reg(REG_STATUS, 32'h1, 32'h1, "STATUS rebuild flag after warm reset");
    wait_ready(READY_LIMIT, "warm reset in a copy");
    wait_jobs(30000, status);
    stop_traffic("copy after warm reset");
    check_log_entry(0, 20, 16'h0230, 8'h05);

    // Mid-repair, while the row is saved
    write_row(2, 21, 16'h0231);
    wait_idle(5000, "row fill");
    start_job(1, 2, 21, 16'h0231, 8'h00);
    traffic_on = 1;
    start = now_cycle;
    found = 0;
    while (!found && now_cycle - start < 20000) begin
      wait_cycles(1);
      foreach (dram_log[2][i]) begin
        if (dram_log[2][i].clock / 4 > start && row_is(dram_log[2][i], CMD_RD, 21, 16'h0231)) begin
          found = 1;
        end
      end
    end
    wait_cycles(10);
    core_reset(40);
    read_row(2, 21, 16'h0231);
    wait_ready(READY_LIMIT, "warm reset in a repair save");
    wait_jobs(30000, status);
    stop_traffic("repair after warm reset");

    // Mid-repair, during the write-back
    write_row(3, 22, 16'h0232);
    wait_idle(5000, "row fill");
    start_job(1, 3, 22, 16'h0232, 8'h00);
    traffic_on = 1;
    wait_phase(5, 8, 30000);
    core_reset(40);
    read_row(3, 22, 16'h0232);
    wait_ready(READY_LIMIT, "warm reset in a write-back");
    wait_jobs(30000, status);
    stop_traffic("write-back after warm reset");
    for (int sub = 2; sub < 4; sub++) begin
      if (repairs_done[sub] < 1) begin
        fail($sformatf("partition %0d ran no repair sequence", sub));
      end
    end
    check_reset_at_refresh();
    check_idle_reset();
    check_short_reset_overlap();
    check_long_reset_wait();
  endtask

  // Warm reset of an idle partition with no refresh due
  // The reset comes 20 cycles after partition 0's REFab, so no refresh falls due before the first
  // read after the rebuild. The PREab must follow the post-reset wait at once, and the read must
  // still see its ACT within 6 cycles.
  task automatic check_idle_reset();
    longint seen;
    longint start;
    longint release_cycle;
    longint preab;
    longint accepted;
    longint act;
    logic [28:0] address;
    wait_idle(5000, "traffic before the idle reset");
    seen = ref_count[0];
    start = now_cycle;
    while (ref_count[0] == seen && now_cycle - start < T_REFI_CORE + REFRESH_LATE_CYCLES) begin
      wait_cycles(1);
    end
    wait_cycles(20);
    core_reset(40);
    release_cycle = now_cycle;
    wait_cycles(RESET_QUIET_CYCLES + 40);
    preab = -1;
    foreach (dram_log[0][i]) begin
      if (preab < 0 && dram_log[0][i].clock / 4 >= release_cycle) begin
        preab = (dram_log[0][i].kind == CMD_PREAB) ? dram_log[0][i].clock / 4 : 0;
      end
    end
    if (preab <= 0 || preab - release_cycle > RESET_QUIET_CYCLES + 12) begin
      fail($sformatf("no PREab within %0d cycles of the release of an idle warm reset (first command at %0d, release %0d)",
                     RESET_QUIET_CYCLES + 12, preab, release_cycle));
    end
    else begin
      $display("[%0d] PREab %0d cycles after the release of an idle warm reset", now_cycle, preab - release_cycle);
      pass_check();
    end
    wait_ready(READY_LIMIT, "idle warm reset");
    wait_cycles(40);
    address = owned_address(0, 0, 13, 16'h0630, 3);
    send_one(0, 0, address, '0);
    accepted = last_accept_cycle[0];
    wait_idle(2000, "first read after an idle warm reset");
    act = -1;
    foreach (dram_log[0][i]) begin
      if (act < 0 && dram_log[0][i].clock / 4 >= accepted && row_is(dram_log[0][i], CMD_ACT, 13, 16'h0630)) begin
        act = dram_log[0][i].clock / 4;
      end
      if (dram_log[0][i].clock / 4 >= accepted && dram_log[0][i].kind == CMD_REF) begin
        fail("REFab before the first read after an idle warm reset");
      end
    end
    if (act < 0 || act - accepted - 2 > 6) begin
      fail($sformatf("first read after an idle warm reset: ACT %0d cycles after the req_ pins", act - accepted - 2));
    end
    else begin
      $display("[%0d] first read after an idle warm reset: ACT %0d cycles after the req_ pins", now_cycle,
               act - accepted - 2);
      pass_check();
    end
    check_spared_write(0, 20, 16'h0230);
  endtask

  // A write to a spared row opens only its spare row
  // Only reads are activated early, so a write into a closed bank waits for its lookup and never
  // opens the row that was moved away.
  task automatic check_spared_write(int sub, int bank, logic [15:0] row);
    longint since;
    since = now_cycle;
    $display("[%0d] write to spared row %h of partition %0d bank %0d, with the bank closed", now_cycle, row, sub,
             bank);
    send_one(0, 1, address_of(sub[1:0], bank[4:0], row, 6'd4), random_line());
    wait_idle(2000, "write to a spared row");
    foreach (dram_log[sub][i]) begin
      if (dram_log[sub][i].clock / 4 >= since && row_is(dram_log[sub][i], CMD_ACT, bank, row)) begin
        fail($sformatf("write to spared row %h of partition %0d bank %0d opened the old row at cycle %0d", row,
                       sub, bank, dram_log[sub][i].clock / 4));
        return;
      end
    end
    pass_check();
  endtask

  // Three resets low together for less than a cold start
  // A spare job moves a row and the host writes every fourth line of it. Then rst_quarter_n,
  // rst_core_n and rst_half_n fall in turn and each stays low for 32 cycles or more, but all three
  // are low together only for the overlap. That must act as a warm, a ck_half and a ck_quarter
  // reset, which keep the remap log, so the row still reads from its spare row with the new data.
  // The overlaps are 12 cycles and the longest that the Resets section says is never a cold start.
  localparam int NOT_COLD_OVERLAP_CYCLES = 19;

  localparam int OVERLAP_BANK = 6;
  localparam logic [15:0] OVERLAP_ROW = 16'hA5EC;
  localparam logic [7:0] OVERLAP_SPARE = 8'h06;

  task automatic overlap_resets(int overlap);
    // Start at the same ck_quarter phase in every run
    while (now_cycle % 4 != 2) begin
      wait_cycles(1);
    end
    $display("[%0d] rst_quarter_n, rst_core_n and rst_half_n asserted in turn, %0d cycles together", now_cycle,
             overlap);
    rst_quarter_n = 0;
    reset_fall[DOMAIN_QUARTER] = now_cycle;
    wait_cycles(1);
    rst_core_n = 0;
    reset_fall[DOMAIN_CORE] = now_cycle;
    discard_outstanding();
    wait_cycles(21);
    rst_half_n = 0;
    reset_fall[DOMAIN_HALF] = now_cycle;
    mark_maybe_lost();
    wait_cycles(overlap);
    rst_quarter_n = 1;
    reset_rise[DOMAIN_QUARTER] = now_cycle;
    restart_refresh_grid(now_cycle);
    wait_cycles(54 - overlap);
    rst_core_n = 1;
    reset_rise[DOMAIN_CORE] = now_cycle;
    core_release_cycle = now_cycle;
    for (int sub = 0; sub < 4; sub++) begin
      first_command_after_reset[sub] = 1;
    end
    wait_cycles(5);
    rst_half_n = 1;
    reset_rise[DOMAIN_HALF] = now_cycle;
    $display("[%0d] all three resets released", now_cycle);
  endtask

  // Remap log entry, data and row of the spared row after the overlap
  task automatic check_overlap_kept(int overlap, longint release_cycle);
    logic [7:0] set;
    logic [31:0] entry [2];
    logic [31:0] expected;
    int failures;
    bit spare_read;
    bit old_row;
    set = OVERLAP_ROW[7:0] ^ OVERLAP_ROW[15:8] ^ 8'(OVERLAP_BANK);
    expected = {1'b1, 1'b1, 5'(OVERLAP_BANK), OVERLAP_ROW, OVERLAP_SPARE, 1'b0};
    for (int way = 0; way < 2; way++) begin
      reg_write(REG_LOG_INDEX, {21'd0, 2'd0, way[0], set});
      reg_read(REG_LOG_DATA, entry[way]);
    end
    if (entry[0] != expected && entry[1] != expected) begin
      fail($sformatf("resets low together for %0d cycles acted as a cold start: remap set %h of partition 0 reads %h and %h, not the entry %h of the warm reset",
                     overlap, set, entry[0], entry[1], expected));
    end
    else begin
      pass_check();
    end

    // Read lines 0 to 4, of which 0 and 4 were written after the move
    failures = fail_count;
    for (int line = 0; line < 5; line++) begin
      queue_request(line % 4, 0, address_of(2'd0, 5'(OVERLAP_BANK), OVERLAP_ROW, 6'(line)), '0);
    end
    wait_idle(2000, "read-back after the reset overlap");
    if (fail_count != failures) begin
      fail($sformatf("resets low together for %0d cycles acted as a cold start: the spared row lost the lines written after its move",
                     overlap));
    end

    // Check that reads reach the spare row and never the moved one
    spare_read = 0;
    old_row = 0;
    foreach (dram_log[0][i]) begin
      if (dram_log[0][i].clock / 4 > release_cycle) begin
        spare_read |= row_is(dram_log[0][i], CMD_RD, OVERLAP_BANK, 16'hFF00 | 16'(OVERLAP_SPARE));
        old_row |= row_is(dram_log[0][i], CMD_RD, OVERLAP_BANK, OVERLAP_ROW)
                   || row_is(dram_log[0][i], CMD_WR, OVERLAP_BANK, OVERLAP_ROW);
      end
    end
    if (old_row || !spare_read) begin
      fail($sformatf("resets low together for %0d cycles acted as a cold start: bank %0d row %h of partition 0 is no longer remapped (old row %0s, spare row %0s)",
                     overlap, OVERLAP_BANK, OVERLAP_ROW, old_row ? "read" : "not read",
                     spare_read ? "read" : "not read"));
    end
    else begin
      pass_check();
    end
  endtask

  task automatic check_short_reset_overlap();
    logic [31:0] status;
    int overlaps [2] = '{12, NOT_COLD_OVERLAP_CYCLES};
    max_cycles += 8000;
    wait_idle(5000, "traffic before the reset overlap");

    // Move the row, then write every fourth line of it
    start_job(0, 0, OVERLAP_BANK, OVERLAP_ROW, OVERLAP_SPARE);
    wait_jobs(20000, status);
    for (int line = 0; line < 64; line += 4) begin
      queue_request((line / 4) % 4, 1, address_of(2'd0, 5'(OVERLAP_BANK), OVERLAP_ROW, 6'(line)), random_line());
    end
    wait_idle(2000, "writes to the spared row");

    // Reset once the completions are older than the unknown span of a warm reset
    foreach (overlaps[k]) begin
      wait_cycles(UNKNOWN_AFTER_DELIVERY + 8);
      overlap_resets(overlaps[k]);
      wait_ready(READY_LIMIT, $sformatf("resets low together for %0d cycles", overlaps[k]));
      check_overlap_kept(overlaps[k], reset_rise[DOMAIN_CORE]);
    end
  endtask

  // Warm resets with the longest tRFC
  // With refresh off, each warm reset of the idle block follows a write of tRFC 4095, 4094 or 4093
  // DRAM clocks. The first command after the release, a PREab, must wait out tRFC. The next reset
  // comes once that wait has passed, before the rebuild has ended.
  // The PREab comes within this many cycles of the end of the wait
  localparam int QUIET_END_MARGIN = 40;

  task automatic check_long_reset_wait();
    longint release_cycle;
    longint first [4];
    int quiet;
    wait_idle(5000, "traffic before the warm resets with a long tRFC");
    max_cycles += 3 * (4095 / 4 + 200) + READY_LIMIT;
    refresh_grid_on = 0;
    reg_write(REG_CONTROL, 32'h4);
    for (int rfc = 4095; rfc >= 4093; rfc--) begin
      reg_write(REG_REFRESH, {4'd0, 12'd1024, 4'd0, 12'(rfc)});
      wait_cycles(40);
      timing_rfc = rfc;
      quiet = reset_quiet_cycles();
      $display("[%0d] warm reset with tRFC of %0d DRAM clocks, %0d cycles without a command", now_cycle, rfc, quiet);
      core_reset(40);
      release_cycle = now_cycle;
      wait_cycles(quiet + QUIET_END_MARGIN);
      for (int sub = 0; sub < 4; sub++) begin
        first[sub] = -1;
        foreach (dram_log[sub][i]) begin
          if (dram_log[sub][i].clock / 4 >= release_cycle) begin
            first[sub] = dram_log[sub][i].clock / 4;
            break;
          end
        end
        if (first[sub] < 0) begin
          fail($sformatf("partition %0d: no command within %0d cycles of the release of a warm reset with tRFC of %0d",
                         sub, quiet + QUIET_END_MARGIN, rfc));
        end
        else if (first[sub] - release_cycle < quiet - 1) begin
          fail($sformatf("partition %0d: first command %0d cycles after the release of a warm reset with tRFC of %0d, before tRFC had passed (%0d cycles)",
                         sub, first[sub] - release_cycle, rfc, quiet));
        end
        else begin
          pass_check();
        end
      end
    end
    wait_ready(READY_LIMIT, "warm resets with the longest tRFC");
    reg_write(REG_REFRESH, RESET_REFRESH);
    reg_write(REG_CONTROL, RESET_CONTROL);
    wait_cycles(40);
    timing_rfc = T_RFC;
  endtask

  // ck_half reset in traffic
  task automatic test_reset_half();
    logic [31:0] value;
    int lost;
    start_up();
    run_traffic(TRAFFIC_MIXED, 1500);
    half_reset(40);
    reg_read(REG_ID, value);
    if (value != ID_VALUE) begin
      fail($sformatf("ID reads %h in the first access after rst_half", value));
    end
    run_traffic(TRAFFIC_MIXED, 1500);
    half_reset(40);
    run_traffic(TRAFFIC_MIXED, 1000);
    traffic_on = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    wait_cycles(3000);
    lost = settle_lost();
    $display("[%0d] %0d requests lost in ck_half registers over two resets", now_cycle, lost);
    // Only the lane ingress, lane egress and partition capture and response registers lose anything
    if (lost > 32) begin
      fail($sformatf("%0d requests lost over two ck_half resets, at most 16 each", lost));
    end
    wait_idle(5000, "ck_half reset drain");
    read_touched();
    wait_idle(20000, "read-back");
    check_held_heads_half_reset();
  endtask

  // Lone slot-1 reads held at partition 1 through rst_half
  // A read may be lost only in a ck_half register, and never comes back twice.
  task automatic check_held_heads_half_reset();
    logic [28:0] address;
    longint earlier;
    int lost;
    lost = 0;
    for (int offset = 0; offset < 4; offset++) begin
      address = owned_address(1, 1, 10, 16'h0620 + 16'(offset), 2);
      wait_cycles(40);
      earlier = responses_taken[1];
      send_one(1, 0, address, '0);
      wait_cycles(offset);
      half_reset(40);
      wait_cycles(600);
      if (responses_taken[1] - earlier > 1) begin
        fail($sformatf("read held through rst_half, offset %0d: %0d responses", offset, responses_taken[1] - earlier));
      end
      else begin
        pass_check();
      end
      if (responses_taken[1] == earlier) begin
        lost++;
      end
      void'(settle_lost());
      wait_idle(2000, "read held through rst_half");
    end
    $display("[%0d] %0d of 4 reads held through rst_half were lost", now_cycle, lost);
  endtask

  // DRAM clocks from a row's last ACT to its first RD after it
  function automatic longint act_to_read(int sub, int bank, logic [15:0] row);
    longint act;
    act = -1;
    foreach (dram_log[sub][i]) begin
      if (row_is(dram_log[sub][i], CMD_ACT, bank, row)) begin
        act = dram_log[sub][i].clock;
      end
      else if (act >= 0 && row_is(dram_log[sub][i], CMD_RD, bank, row)) begin
        return dram_log[sub][i].clock - act;
      end
    end
    return -1;
  endfunction

  // Partition timing copies after rst_quarter_n
  // TIMING0 is the last register written before the reset, with a tRCD of 160 DRAM clocks, so a
  // copy that kept it would still hold every RD that long after its ACT.
  localparam int LONG_TRCD = 160;

  task automatic check_timing_reset();
    longint gap;
    $display("[%0d] tRCD of %0d DRAM clocks, then rst_quarter_n", now_cycle, LONG_TRCD);
    reg_write(REG_TIMING0, {RESET_TIMING0[31:8], 8'(LONG_TRCD)});
    wait_cycles(40);
    for (int sub = 0; sub < 4; sub++) begin
      queue_request(sub, 0, address_of(sub[1:0], 5'(28 + sub), 16'h0600, 6'd0), '0);
    end
    wait_idle(3000, "reads with a long tRCD");
    for (int sub = 0; sub < 4; sub++) begin
      gap = act_to_read(sub, 28 + sub, 16'h0600);
      if (gap < LONG_TRCD) begin
        fail($sformatf("partition %0d: RD %0d DRAM clocks after its ACT with tRCD of %0d", sub, gap, LONG_TRCD));
      end
    end

    quarter_reset(40);
    expect_reg(REG_TIMING0, RESET_TIMING0, '1, "TIMING0 after rst_quarter_n");
    for (int sub = 0; sub < 4; sub++) begin
      queue_request(sub, 0, address_of(sub[1:0], 5'(28 + sub), 16'h0601, 6'd1), '0);
    end
    wait_idle(3000, "reads after rst_quarter_n");
    for (int sub = 0; sub < 4; sub++) begin
      gap = act_to_read(sub, 28 + sub, 16'h0601);
      if (gap < 0) begin
        fail($sformatf("partition %0d: no ACT and RD for the read after rst_quarter_n", sub));
      end
      else if (gap >= LONG_TRCD) begin
        fail($sformatf("partition %0d kept the tRCD written before rst_quarter_n: RD %0d DRAM clocks after its ACT",
                       sub, gap));
      end
      else begin
        pass_check();
      end
    end
  endtask

  // ck_quarter reset in traffic
  task automatic test_reset_quarter();
    logic [31:0] value;
    logic [28:0] address;
    start_up();
    reg_write(REG_TIMING0, {8'd210, 8'd140, 8'd72, 8'd72});
    reg_write(REG_PPR, 32'd100);
    reg_write(REG_LOG_INDEX, 32'h155);
    expect_reg(REG_TIMING0, {8'd210, 8'd140, 8'd72, 8'd72}, '1, "TIMING0 before reset");
    address = owned_address(1, 1, 4, 16'h0310, 2);
    inject_error(place_of(address), 3, 40'h10);
    queue_request(1, 0, address, '0);
    wait_idle(2000, "error read");
    wait_cycles(100);
    check_error_counts();
    run_traffic(TRAFFIC_MIXED, 1500);
    quarter_reset(40);
    check_reset_registers();
    run_traffic(TRAFFIC_MIXED, 1500);
    stop_traffic("traffic after ck_quarter reset");
    wait_cycles(T_REFI_CORE + 600 - 1500);
    check_refresh_overdue();
    check_quarter_reset_refresh();
    check_timing_reset();
  endtask

  // No refresh due after rst_quarter_n
  // rst_quarter_n falls in the middle of a refresh interval of the idle block. The interval restarts
  // at the release, so no partition may issue a REFab until tREFI has passed since then. The pin
  // falls in an even-numbered interval counted from the last ck_quarter reset (the second, fourth
  // and so on), where the interval state is not at its reset value.
  task automatic check_quarter_reset_refresh();
    longint interval;
    longint fall;
    longint release_cycle;
    longint refab;
    wait_idle(5000, "traffic before rst_quarter_n in an interval");
    max_cycles += 3 * T_REFI_CORE;
    interval = (now_cycle - refresh_grid_start) / T_REFI_CORE;
    if (interval % 2 == 0 || now_cycle > refresh_grid_start + (interval + 1) * T_REFI_CORE - 600) begin
      interval += interval % 2 == 0 ? 1 : 2;
    end
    while (now_cycle < refresh_grid_start + interval * T_REFI_CORE + 500) begin
      wait_cycles(1);
    end
    $display("[%0d] rst_quarter_n in refresh interval %0d after the last ck_quarter reset", now_cycle, interval + 1);
    fall = now_cycle;
    quarter_reset(40);
    release_cycle = now_cycle;
    while (now_cycle < release_cycle + T_REFI_CORE - REFRESH_SLACK_CYCLES) begin
      wait_cycles(1);
    end
    for (int sub = 0; sub < 4; sub++) begin
      refab = -1;
      foreach (dram_log[sub][i]) begin
        if (refab < 0 && dram_log[sub][i].kind == CMD_REF && dram_log[sub][i].clock / 4 >= fall) begin
          refab = dram_log[sub][i].clock / 4;
        end
      end
      if (refab >= 0) begin
        fail($sformatf("partition %0d: REFab at cycle %0d, %0d cycles after rst_quarter_n fell in cycle %0d, with no refresh due until tREFI (%0d cycles) after its release (the refresh interval restarts)",
                       sub, refab, refab - fall, fall, T_REFI_CORE));
      end
      else begin
        pass_check();
      end
    end
  endtask

  // Register map
  task automatic test_registers();
    logic [31:0] status_before;
    logic [31:0] value;
    longint start;
    longint last [4];
    longint interval;
    logic [28:0] address;
    place_t place;
    bit found;
    start_up();
    check_reset_registers();
    expect_reg(REG_STATUS, 32'h0000_1E00, 32'h0000_1FFF, "STATUS after cold start");
    expect_reg(REG_JOB_STATUS, 0, '1, "JOB_STATUS");
    reg_write(REG_LOG_INDEX, 32'h7FF);
    expect_reg(REG_LOG_DATA, 0, '1, "LOG_DATA after cold start");
    // Take requests and an empty queue, with nothing else running; a due refresh may hold traffic
    for (int sub = 0; sub < 4; sub++) begin
      expect_reg(REG_PSTATUS0 + 12'(4 * sub), 32'h81, 32'hFFFF_FFFB, $sformatf("PSTATUS%0d after cold start", sub));
    end
    expect_reg(12'h00C, 0, '1, "unmapped 0x00C");
    expect_reg(12'h028, 0, '1, "unmapped 0x028");
    expect_reg(12'h054, 0, '1, "unmapped 0x054");
    expect_reg(12'h080, 0, '1, "unmapped 0x080");
    expect_reg(12'hFFC, 0, '1, "unmapped 0xFFC");

    // Read-back
    $display("[%0d] register read-back", now_cycle);
    reg_write(REG_TIMING0, {8'd220, 8'd150, 8'd80, 8'd70});
    reg_write(REG_TIMING1, {8'd130, 8'd40, 8'd66, 8'd68});
    reg_write(REG_TIMING2, {8'd50, 8'd60, 8'd24, 8'd10});
    reg_write(REG_TIMING3, {8'd24, 8'd14, 8'd90, 8'd24});
    reg_write(REG_PPR, 32'h0000_0080);
    reg_write(REG_LOG_INDEX, 32'hFFFF_F123);
    expect_reg(REG_TIMING0, {8'd220, 8'd150, 8'd80, 8'd70}, '1, "TIMING0");
    expect_reg(REG_TIMING1, {8'd130, 8'd40, 8'd66, 8'd68}, '1, "TIMING1");
    expect_reg(REG_TIMING2, {8'd50, 8'd60, 8'd24, 8'd10}, '1, "TIMING2");
    expect_reg(REG_TIMING3, {8'd24, 8'd14, 8'd90, 8'd24}, '1, "TIMING3");
    expect_reg(REG_PPR, 32'h0000_0080, 32'h0000_FFFF, "PPR");
    expect_reg(REG_LOG_INDEX, 32'h0000_0123, 32'h0000_07FF, "LOG_INDEX");
    reg_read(REG_STATUS, status_before);
    reg_write(REG_ID, 32'h0);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_ID, ID_VALUE, '1, "ID after a write");
    expect_reg(REG_STATUS, status_before, '1, "STATUS after a write");
    ppr_pgm_cycles = 128;

    // Shorter refresh interval reaches every partition
    $display("[%0d] refresh interval 256 ck_quarter cycles", now_cycle);
    refresh_grid_on = 0;
    reg_write(REG_REFRESH, {4'd0, 12'd256, 4'd0, 12'd1239});
    expect_reg(REG_REFRESH, {4'd0, 12'd256, 4'd0, 12'd1239}, 32'h0FFF_0FFF, "REFRESH");
    wait_cycles(1200);
    for (int sub = 0; sub < 4; sub++) begin
      last[sub] = last_ref_clock[sub] / 4;
    end
    start = now_cycle;
    while (now_cycle - start < 3500) begin
      wait_cycles(1);
      for (int sub = 0; sub < 4; sub++) begin
        if (last_ref_clock[sub] / 4 != last[sub]) begin
          interval = last_ref_clock[sub] / 4 - last[sub];
          if (interval < 1024 - REFRESH_SLACK_CYCLES || interval > 1024 + REFRESH_LATE_CYCLES) begin
            fail($sformatf("partition %0d REFab interval %0d cycles with tREFI of 1024", sub, interval));
          end
          last[sub] = last_ref_clock[sub] / 4;
        end
      end
    end
    for (int sub = 0; sub < 4; sub++) begin
      if (now_cycle - last[sub] > 1024 + REFRESH_LATE_CYCLES) begin
        fail($sformatf("partition %0d stopped refreshing with tREFI of 1024 cycles", sub));
      end
    end

    // Refresh enable off, then bg_hash on
    $display("[%0d] refresh disabled", now_cycle);
    reg_write(REG_CONTROL, 32'h5);
    expect_reg(REG_CONTROL, 32'h5, '1, "CONTROL");
    wait_cycles(64);
    for (int sub = 0; sub < 4; sub++) begin
      last[sub] = ref_count[sub];
    end
    wait_cycles(2500);
    for (int sub = 0; sub < 4; sub++) begin
      if (ref_count[sub] != last[sub]) begin
        fail($sformatf("partition %0d refreshed with refresh disabled", sub));
      end
    end
    reg_write(REG_CONTROL, 32'h7);
    bg_hash = 1;
    expect_reg(REG_CONTROL, 32'h7, '1, "CONTROL");
    wait_cycles(64);

    // Interleave with bg_hash
    $display("[%0d] interleave with bg_hash", now_cycle);
    for (int k = 0; k < 32; k++) begin
      address = {16'h0500 + 16'(k * 3), 2'(k), 6'(k * 7), 3'(k), 2'(k / 8)};
      queue_request(int'(address[6:5]), 0, address, '0);
      queue_request(int'(address[6:5]), 1, address, random_line());
      queue_request(int'(address[6:5]), 0, address, '0);
    end
    wait_idle(5000, "bg_hash traffic");
    for (int k = 0; k < 32; k++) begin
      address = {16'h0500 + 16'(k * 3), 2'(k), 6'(k * 7), 3'(k), 2'(k / 8)};
      place = place_of(address);
      found = 0;
      foreach (dram_log[place.sub][i]) begin
        if (row_is(dram_log[place.sub][i], CMD_WR, place.bank, place.row) && dram_log[place.sub][i].line == place.line) begin
          found = 1;
        end
      end
      if (!found) begin
        fail($sformatf("write of %h did not reach bank %0d row %h line %0d of partition %0d", address, place.bank,
                       place.row, place.line, place.sub));
      end
    end
    for (int sub = 0; sub < 4; sub++) begin
      if (now_cycle - last_ref_clock[sub] / 4 > 1024 + REFRESH_LATE_CYCLES + 64) begin
        fail($sformatf("partition %0d did not resume refresh", sub));
      end
    end
    check_long_refresh();
  endtask

  // Refresh with the longest tRFC
  // With tREFI of 300 ck_quarter cycles and tRFC of 4095, 4094 and 4093 DRAM clocks, each lane sends
  // its own partition four reads as soon as the partition has issued a REFab, so that they wait
  // behind it. The first command after the REFab must come tRFC after it.
  localparam int LONG_TRFC_REFI = 300;

  task automatic check_long_refresh();
    longint refs [4];
    longint refab [4];
    longint first;
    bit seen [4];
    longint start;
    max_cycles += 3 * (8 * LONG_TRFC_REFI + 400);
    wait_idle(5000, "traffic before the refreshes with a long tRFC");
    refresh_grid_on = 0;
    for (int rfc = 4095; rfc >= 4093; rfc--) begin
      $display("[%0d] tRFC of %0d DRAM clocks, tREFI of %0d ck_quarter cycles", now_cycle, rfc, LONG_TRFC_REFI);
      reg_write(REG_REFRESH, {4'd0, 12'(LONG_TRFC_REFI), 4'd0, 12'(rfc)});
      wait_cycles(40);
      timing_rfc = rfc;
      for (int sub = 0; sub < 4; sub++) begin
        refs[sub] = ref_count[sub];
        seen[sub] = 0;
      end
      start = now_cycle;
      while (!(seen[0] && seen[1] && seen[2] && seen[3]) && now_cycle - start < 8 * LONG_TRFC_REFI) begin
        wait_cycles(1);
        for (int sub = 0; sub < 4; sub++) begin
          if (!seen[sub] && ref_count[sub] != refs[sub]) begin
            seen[sub] = 1;
            refab[sub] = last_ref_clock[sub];
            for (int k = 0; k < 4; k++) begin
              queue_request(sub, 0, owned_address(sub, sub, 8 * k + sub, 16'h07C0 + 16'(4095 - rfc), k), '0);
            end
          end
        end
      end
      wait_idle(3000, "reads behind a REFab with a long tRFC");
      for (int sub = 0; sub < 4; sub++) begin
        if (!seen[sub]) begin
          fail($sformatf("partition %0d: no REFab with tRFC of %0d", sub, rfc));
          continue;
        end
        first = -1;
        foreach (dram_log[sub][i]) begin
          if (dram_log[sub][i].clock > refab[sub]) begin
            first = dram_log[sub][i].clock;
            break;
          end
        end
        if (first < 0) begin
          fail($sformatf("partition %0d: no command after the REFab with tRFC of %0d", sub, rfc));
        end
        else if (first - refab[sub] < rfc) begin
          fail($sformatf("partition %0d: command %0d DRAM clocks after a REFab, less than tRFC of %0d (REFab to any command)",
                         sub, first - refab[sub], rfc));
        end
        else begin
          pass_check();
        end
      end
    end
    reg_write(REG_REFRESH, RESET_REFRESH);
    wait_cycles(40);
    timing_rfc = T_RFC;
  endtask

  // Divider restarts under streaming reads and after each reset
  task automatic test_div_sync();
    start_up();
    traffic_mode = TRAFFIC_STREAM;
    traffic_on = 1;
    wait_cycles(400);
    for (int phase = 0; phase < 4; phase++) begin
      wait_restart(200);
      while (now_cycle < restart_end_cycle + 400 + phase) begin
        wait_cycles(1);
      end
      $display("[%0d] div_sync pulse, offset %0d", now_cycle, phase);
      pulse_div_sync();
      wait_restart(200);
      wait_cycles(300);
    end

    // Check that the counter is set, not run on, so every phase gives the same length
    for (int other = 2; other < 5; other++) begin
      if (restart_lengths[other] != restart_lengths[1]) begin
        fail($sformatf("restart from offset %0d took %0d cycles, from offset 0 %0d", other - 1,
                       restart_lengths[other], restart_lengths[1]));
      end
    end

    write_percent = 20;
    traffic_mode = TRAFFIC_MIXED;
    core_reset(40);
    pulse_div_sync();
    wait_restart(200);
    wait_ready(READY_LIMIT, "warm reset and restart");
    wait_cycles(600);
    half_reset(40);
    pulse_div_sync();
    wait_restart(200);
    wait_cycles(600);
    quarter_reset(40);
    pulse_div_sync();
    wait_restart(200);
    wait_cycles(600);
    traffic_on = 0;
    for (int lane = 0; lane < 4; lane++) begin
      lane_queue[lane].delete();
    end
    wait_cycles(2000);
    void'(settle_lost());
    wait_idle(5000, "div_sync drain");
    read_touched();
    wait_idle(20000, "read-back");
    $display("restart lengths in cycles from div_sync: %p", restart_lengths);
    check_held_heads_restart();
  endtask

  // Lone slot-1 reads held at partition 1 through a restart
  // The restart starts 0 to 5 cycles after the lane hands the read over, so in some of them the
  // request waits at the req_ pins for the whole restart. Each tag must come back exactly once.
  task automatic check_held_heads_restart();
    logic [28:0] address;
    longint earlier;
    for (int offset = 0; offset < 6; offset++) begin
      address = owned_address(1, 1, 9, 16'h0610 + 16'(offset), 2);
      wait_cycles(40);
      earlier = responses_taken[1];
      send_one(1, 0, address, '0);
      wait_cycles(offset);
      $display("[%0d] div_sync pulse %0d cycles after a lone slot-1 read", now_cycle, offset);
      pulse_div_sync();
      wait_restart(200);
      wait_idle(2000, "read held through a restart");
      wait_cycles(40);
      check_responses(1, earlier, 1, $sformatf("read held through a restart, offset %0d", offset));
    end
  endtask

  // SEC-DED against the check masks of the code
  task automatic check_code();
    logic [31:0] masks [6] = '{32'h56AAAD5B, 32'h9B33366D, 32'hE3C3C78E, 32'h03FC07F0, 32'h03FFF800, 32'hFC000000};
    logic [6:0] check;
    logic [31:0] data;
    logic [31:0] decoded;
    for (int k = 0; k < 32; k++) begin
      data = 32'd1 << k;
      check = secded_check(data);
      for (int c = 0; c < 6; c++) begin
        if (check[c] != masks[c][k]) begin
          fail($sformatf("bench SEC-DED check bit %0d wrong for data bit %0d", c, k));
        end
      end
    end
    data = 32'hDEAD_BEEF;
    for (int k = 0; k < 39; k++) begin
      if (decode_beat(encode_beat(data) ^ (40'd1 << k), decoded) != 1 || decoded != data) begin
        fail($sformatf("bench SEC-DED does not correct bit %0d", k));
      end
    end
    if (decode_beat(poison_beat(data), decoded) != 2) begin
      fail("bench poison pattern does not decode as uncorrectable");
    end
  endtask

  // Run selection
  initial begin
    int seed;
    clear_outstanding();
    for (int n = 0; n < 4; n++) begin
      lane_gap_percent[n] = 0;
      response_ready_percent[n] = 100;
    end
    rst_core_n = 0;
    rst_half_n = 0;
    rst_quarter_n = 0;
    div_sync = 0;
    test_mode = 0;
    scan_en = 0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.952381;
    end
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if ($value$plusargs("seed=%d", seed)) begin
      void'($urandom(seed));
    end
    // Budget after power-up; every wait for the lanes to come ready adds its own length
    case (test_name)
      "idle": max_cycles = 15000;
      "workload": max_cycles = 16000;
      "latency": max_cycles = 12000;
      "errors": max_cycles = 40000;
      "copy": max_cycles = 85000;
      "repair": max_cycles = 40000;
      "reset_core": max_cycles = 56000;
      "div_sync": max_cycles = 20000;
      "random": max_cycles = 20000;
      default: max_cycles = 15000;
    endcase
    $display("run %s, ck_core period %0.6f ns", test_name, period_ns);
    check_code();
    case (test_name)
      "workload": test_workload();
      "latency": test_latency();
      "idle": test_idle();
      "random": test_random();
      "copy": test_copy();
      "repair": test_repair();
      "errors": test_errors();
      "reset_core": test_reset_core();
      "reset_half": test_reset_half();
      "reset_quarter": test_reset_quarter();
      "registers": test_registers();
      "div_sync": test_div_sync();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    wait_cycles(50);
    finish_run();
  end

endmodule
