`timescale 1ns/1ps

// Top-level testbench of the security-state filter

module ssf_tb;

  // Clock, ticks and cycle count

  real period_ns;
  int  high_ps;
  int  low_ps;
  int  cycle;
  int  seed;
  string test_name;

  logic clk;
  logic drive_tick;
  logic sample_tick;
  logic rst_n;
  logic scan_en;
  logic test_mode;
  logic [15:0] scan_in;
  logic [15:0] scan_out;
  logic div_phase;

  logic         cfg_awvalid;
  logic         cfg_awready;
  logic [15:0]  cfg_awaddr;
  logic [2:0]   cfg_awprot;
  logic         cfg_wvalid;
  logic         cfg_wready;
  logic [31:0]  cfg_wdata;
  logic [3:0]   cfg_wstrb;
  logic         cfg_bvalid;
  logic         cfg_bready;
  logic [1:0]   cfg_bresp;
  logic         cfg_arvalid;
  logic         cfg_arready;
  logic [15:0]  cfg_araddr;
  logic [2:0]   cfg_arprot;
  logic         cfg_rvalid;
  logic         cfg_rready;
  logic [31:0]  cfg_rdata;
  logic [1:0]   cfg_rresp;

  logic         rp_awvalid;
  logic         rp_awready;
  logic [5:0]   rp_awid;
  logic [47:0]  rp_awaddr;
  logic [7:0]   rp_awlen;
  logic [2:0]   rp_awsize;
  logic [1:0]   rp_awburst;
  logic         rp_awlock;
  logic [3:0]   rp_awcache;
  logic [2:0]   rp_awprot;
  logic [3:0]   rp_awqos;
  logic [9:0]   rp_awuser;
  logic         rp_wvalid;
  logic         rp_wready;
  logic [255:0] rp_wdata;
  logic [31:0]  rp_wstrb;
  logic         rp_wlast;
  logic         rp_bvalid;
  logic         rp_bready;
  logic [5:0]   rp_bid;
  logic [1:0]   rp_bresp;
  logic         rp_arvalid;
  logic         rp_arready;
  logic [5:0]   rp_arid;
  logic [47:0]  rp_araddr;
  logic [7:0]   rp_arlen;
  logic [2:0]   rp_arsize;
  logic [1:0]   rp_arburst;
  logic         rp_arlock;
  logic [3:0]   rp_arcache;
  logic [2:0]   rp_arprot;
  logic [3:0]   rp_arqos;
  logic [9:0]   rp_aruser;
  logic         rp_rvalid;
  logic         rp_rready;
  logic [5:0]   rp_rid;
  logic [255:0] rp_rdata;
  logic [1:0]   rp_rresp;
  logic         rp_rlast;

  logic         mesh_awvalid;
  logic         mesh_awready;
  logic [6:0]   mesh_awid;
  logic [47:0]  mesh_awaddr;
  logic [7:0]   mesh_awlen;
  logic [2:0]   mesh_awsize;
  logic [1:0]   mesh_awburst;
  logic         mesh_awlock;
  logic [3:0]   mesh_awcache;
  logic [2:0]   mesh_awprot;
  logic [3:0]   mesh_awqos;
  logic [1:0]   mesh_awuser;
  logic         mesh_wvalid;
  logic         mesh_wready;
  logic [255:0] mesh_wdata;
  logic [31:0]  mesh_wstrb;
  logic         mesh_wlast;
  logic         mesh_bvalid;
  logic         mesh_bready;
  logic [6:0]   mesh_bid;
  logic [1:0]   mesh_bresp;
  logic         mesh_arvalid;
  logic         mesh_arready;
  logic [6:0]   mesh_arid;
  logic [47:0]  mesh_araddr;
  logic [7:0]   mesh_arlen;
  logic [2:0]   mesh_arsize;
  logic [1:0]   mesh_arburst;
  logic         mesh_arlock;
  logic [3:0]   mesh_arcache;
  logic [2:0]   mesh_arprot;
  logic [3:0]   mesh_arqos;
  logic [1:0]   mesh_aruser;
  logic         mesh_rvalid;
  logic         mesh_rready;
  logic [6:0]   mesh_rid;
  logic [255:0] mesh_rdata;
  logic [1:0]   mesh_rresp;
  logic         mesh_rlast;

  ssf dut (.*);

  ssf_ref_model scoreboard (.*);

  ssf_rp_master rp (.*);

  ssf_mesh_slave mesh (.*);

  ssf_cfg_master configuration (.*);

  initial begin
    clk = 1'b0;
    drive_tick = 1'b0;
    sample_tick = 1'b0;
    cycle = 0;
    rst_n = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.909;
    end
    high_ps = $rtoi(period_ns * 1000.0 + 0.5) / 2;
    low_ps = $rtoi(period_ns * 1000.0 + 0.5) - high_ps;

    // Inputs move just after the falling edge and the scoreboard samples half way to the rising edge,
    // so neither depends on the order of events at a clock edge.
    #(low_ps * 1ps);
    forever begin
      clk = 1'b1;
      #(high_ps * 1ps);
      clk = 1'b0;
      #1ps;
      drive_tick = 1'b1;
      #((low_ps / 2) * 1ps);
      sample_tick = 1'b1;
      #1ps;
      drive_tick = 1'b0;
      sample_tick = 1'b0;
      #((low_ps - low_ps / 2 - 2) * 1ps);
    end
  end

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  // Failure reporting

  bit failed;

  task automatic fail(string message);
    if (!failed && !scoreboard.failed) begin
      $display("ERROR cycle %0d: %s", cycle, message);
      $display("BENCH FAIL");
    end
    failed = 1'b1;
    $finish;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk);
  endtask

  // Reset of the whole domain: block, root-port master, mesh port and configuration master.
  // The first configuration access and a read and a write on the root port are queued at the
  // release, so they start in the first cycle that each port allows.
  int first_status_operation;

  task automatic reset_block(int length, bit first_accesses);
    int remaining;
    remaining = length;
    @(negedge clk);
    if (!rst_n) begin
      remaining--;
    end
    rst_n = 1'b0;
    wait_cycles(remaining);
    rst_n = 1'b1;
    if (first_accesses) begin
      first_status_operation = configuration.push(1'b0, 16'h0000, 32'd0, 4'h0);
      rp.push_read(6'd1, 48'h0000_0010_0000, 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd2, 4'h0, 10'd0);
      rp.push_write(6'd2, 48'h0000_0010_0040, 8'd0, 3'd5, 2'd1, 1'b0, 4'h3, 3'd2, 4'h0, 10'd0, '1);
    end
  endtask

  // Configuration accesses

  task automatic config_access(bit write, bit [15:0] addr, bit [31:0] data, bit [3:0] strobe,
                               output bit [31:0] rdata, output bit [1:0] resp);
    int number;
    int start_epoch;
    int waited;
    start_epoch = configuration.epoch;
    number = configuration.push(write, addr, data, strobe);
    waited = 0;
    while (!configuration.done.exists(number)) begin
      @(negedge clk);
      waited++;
      if (waited > 3000) begin
        fail($sformatf("configuration %s of %h got no response in 3000 cycles", write ? "write" : "read", addr));
      end
    end
    // Cut by reset
    if (configuration.epoch != start_epoch || !configuration.result_resp.exists(number)) begin
      rdata = '0;
      resp = 2'b11;
    end else begin
      rdata = configuration.result_data[number];
      resp = configuration.result_resp[number];
    end
  endtask

  task automatic config_write(bit [15:0] addr, bit [31:0] data, bit [3:0] strobe = 4'hF);
    bit [31:0] rdata;
    bit [1:0] resp;
    config_access(1'b1, addr, data, strobe, rdata, resp);
  endtask

  task automatic config_read(bit [15:0] addr, output bit [31:0] data);
    bit [1:0] resp;
    config_access(1'b0, addr, 32'd0, 4'h0, data, resp);
  endtask

  task automatic config_expect_response(bit write, bit [15:0] addr, bit [1:0] resp_expected);
    bit [31:0] rdata;
    bit [1:0] resp;
    config_access(write, addr, 32'h0000_0001, 4'hF, rdata, resp);
    if (resp != resp_expected) begin
      fail($sformatf("configuration %s of %h answered %0d, expected %0d", write ? "write" : "read", addr, resp,
                     resp_expected));
    end
  endtask

  task automatic check_first_status();
    int waited;
    waited = 0;
    while (!configuration.done.exists(first_status_operation)) begin
      @(negedge clk);
      waited++;
      if (waited > 200) begin
        fail("the STATUS read offered in the first cfg_clk cycle after reset was not answered");
      end
    end
    if (!configuration.result_resp.exists(first_status_operation)) begin
      fail("the STATUS read offered in the first cfg_clk cycle after reset was lost");
    end else if (configuration.result_data[first_status_operation] != 32'h3) begin
      fail($sformatf("STATUS read in the first cfg_clk cycle after reset returned %h, expected 3 (clear running, fence done)",
                     configuration.result_data[first_status_operation]));
    end
  endtask

  task automatic wait_clear();
    bit [31:0] status;
    int polls;
    polls = 0;
    status = 32'h1;
    while (status[0]) begin
      config_read(16'h0000, status);
      polls++;
      if (polls > 200) begin
        fail("STATUS.CLEAR_BUSY never fell after reset");
      end
    end
  endtask

  // Standard configuration

  // Region count of the design
  localparam int REGIONS = 8;

  localparam bit [47:0] AREA_NS = 48'h0000_0010_0000;
  localparam bit [47:0] AREA_SECURE = 48'h0000_0020_0000;
  localparam bit [47:0] AREA_REALM = 48'h0000_0030_0000;
  localparam bit [47:0] AREA_ROOT = 48'h0000_0040_0000;
  localparam bit [47:0] AREA_LOW = 48'h0000_0050_0000;
  localparam bit [47:0] AREA_GRANULE = 48'h0000_0800_0000;
  localparam bit [47:0] AREA_HIGH = 48'h8000_1000_0000;
  localparam bit [47:0] AREA_NONE = 48'h0000_2000_0000;
  localparam bit [47:0] AREA_MOVE_A = 48'h0000_0100_0000;
  localparam bit [47:0] AREA_MOVE_GAP = 48'h0000_0101_0000;
  localparam bit [47:0] AREA_MOVE_B = 48'h0000_0102_0000;

  // Streams 0 to 15 and 32 to 63 may use every space, 16 to 27 fewer, and 28 to 31 are invalid.
  function automatic bit [7:0] stream_entry(int stream);
    bit [3:0] allowed;
    if (stream < 16 || (stream >= 32 && stream < 64)) begin
      allowed = 4'b1111;
    end else if (stream < 20) begin
      allowed = 4'b0010;
    end else if (stream < 24) begin
      allowed = 4'b0011;
    end else if (stream < 28) begin
      allowed = 4'b1100;
    end else begin
      return {1'b0, 4'b1111, 2'(stream), 1'b0};
    end
    return {1'b0, allowed, 2'(stream), 1'b1};
  endfunction

  function automatic bit [63:0] granule_pattern(int word);
    bit [63:0] value;
    for (int g = 0; g < 32; g++) begin
      value[g * 2 +: 2] = 2'((word * 3 + g) % 4);
    end
    return value;
  endfunction

  task automatic write_region(int index, bit [47:0] first, bit [47:0] last, bit enable, bit granular, bit [1:0] owner);
    config_write(16'h0020, first[43:12]);
    config_write(16'h0024, 32'(first[47:44]));
    config_write(16'h0028, last[43:12]);
    config_write(16'h002C, 32'(last[47:44]));
    config_write(16'h0030, {26'd0, owner, 2'b00, granular, enable});
    config_write(16'h0034, 32'(index));
  endtask

  task automatic write_granule(int word, bit [63:0] value);
    config_write(16'h4000 + 16'(word * 8), value[31:0]);
    config_write(16'h4004 + 16'(word * 8), value[63:32]);
  endtask

  // The attributes go first here, so a bound write that also lands in STAGE_ATTR shows in the
  // read-back and in the committed region.
  task automatic write_region_attributes_first(int index, bit [47:0] first, bit [47:0] last, bit [1:0] owner);
    bit [31:0] value;
    config_write(16'h0030, {26'd0, owner, 2'b00, 2'b01});
    config_write(16'h0020, first[43:12]);
    config_write(16'h0024, 32'(first[47:44]));
    config_write(16'h0028, last[43:12]);
    config_write(16'h002C, 32'(last[47:44]));
    config_read(16'h0030, value);
    config_write(16'h0034, 32'(index));
    config_read(16'h0110 + 16'(index * 'h20), value);
  endtask

  // Region 5 lies under regions 0 to 3 at a lower priority. Region 6 is granular but outside the
  // carve-out, so it rejects every request.
  task automatic write_standard_region(int index);
    case (index)
      0: write_region(0, AREA_NS, AREA_NS + 48'h000F_FFFF, 1'b1, 1'b0, 2'b01);
      1: write_region(1, AREA_SECURE, AREA_SECURE + 48'h000F_FFFF, 1'b1, 1'b0, 2'b00);
      2: write_region(2, AREA_REALM, AREA_REALM + 48'h000F_FFFF, 1'b1, 1'b0, 2'b11);
      3: write_region(3, AREA_ROOT, AREA_ROOT + 48'h000F_FFFF, 1'b1, 1'b0, 2'b10);
      4: write_region(4, AREA_GRANULE, AREA_GRANULE + 48'h07FF_FFFF, 1'b1, 1'b1, 2'b00);
      5: write_region(5, 48'h0, 48'h00FF_FFFF, 1'b1, 1'b0, 2'b00);
      6: write_region(6, AREA_HIGH, AREA_HIGH + 48'h0000_FFFF, 1'b1, 1'b1, 2'b01);
      default: write_region(7, AREA_MOVE_A, AREA_MOVE_A + 48'h0000_FFFF, 1'b1, 1'b0, 2'b11);
    endcase
  endtask

  task automatic load_standard_config();
    for (int word = 0; word < 16; word++) begin
      config_write(16'h1000 + 16'(word * 4), {stream_entry(word * 4 + 3), stream_entry(word * 4 + 2),
                                              stream_entry(word * 4 + 1), stream_entry(word * 4)});
    end
    config_write(16'h0008, 32'h1);
    for (int word = 0; word < 8; word++) begin
      write_granule(word, granule_pattern(word));
    end
    for (int index = 0; index < REGIONS; index++) begin
      write_standard_region(index);
    end
  endtask

  task automatic start_run();
    reset_block(8, 1'b1);
    check_first_status();
    wait_clear();
    load_standard_config();
  endtask

  // Traffic

  int reject_percent;
  int one_beat_percent;
  int narrow_percent;
  int device_percent;
  int malformed_percent;
  int move_percent;
  int other_stream_percent;
  bit offer_reads;
  bit offer_writes;
  int queue_depth;
  bit [31:0] random_state;

  function automatic bit [31:0] next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    return int'(next_random() % 100) < percent;
  endfunction

  function automatic int pick(int count);
    return int'(next_random() % 32'(count));
  endfunction

  // Every write to a line carries the same ID, so the order the block must keep fixes the line's
  // final contents even when the mesh completes writes out of order.
  function automatic bit [5:0] write_id_for(bit [47:0] addr);
    return addr[11:6] ^ addr[17:12] ^ addr[23:18] ^ addr[29:24];
  endfunction

  typedef struct {
    bit [47:0] addr;
    bit [7:0]  len;
    bit [2:0]  size;
    bit [1:0]  burst;
    bit [3:0]  cache;
    bit [9:0]  stream;
  } shape_t;

  function automatic bit [47:0] pick_line(bit [47:0] area, int lines);
    return area + 48'(pick(lines)) * 48'd64;
  endfunction

  function automatic shape_t random_shape();
    shape_t shape;
    int area;
    shape.stream = 10'(pick(16));
    area = pick(6);
    case (area)
      0: shape.addr = pick_line(AREA_NS, 256);
      1: shape.addr = pick_line(AREA_SECURE, 256);
      2: shape.addr = pick_line(AREA_REALM, 256);
      3: shape.addr = pick_line(AREA_ROOT, 256);
      4: shape.addr = pick_line(AREA_LOW, 256);
      default: shape.addr = pick_line(AREA_GRANULE, 2048);
    endcase
    if (chance(other_stream_percent)) begin
      shape.stream = 10'(16 + pick(16));
    end
    if (chance(move_percent)) begin
      shape.stream = 10'(pick(16));
      case (pick(3))
        0: shape.addr = pick_line(AREA_MOVE_A, 1024);
        1: shape.addr = pick_line(AREA_MOVE_GAP, 1024);
        default: shape.addr = pick_line(AREA_MOVE_B, 1024);
      endcase
    end
    if (chance(reject_percent)) begin
      case (pick(4))
        0: shape.stream = 10'(28 + pick(4));
        1: shape.addr = pick_line(AREA_NONE, 256);
        2: shape.addr = pick_line(AREA_HIGH, 256);
        default: begin
          shape.stream = 10'(16 + pick(4));
          shape.addr = pick_line(AREA_SECURE, 256);
        end
      endcase
    end
    shape.cache = chance(device_percent) ? 4'(pick(2)) : (chance(50) ? 4'h3 : 4'hF);
    shape.burst = 2'd1;
    shape.size = 3'd5;
    if (chance(one_beat_percent)) begin
      shape.len = 8'd0;
      shape.addr[5] = chance(50);
    end else begin
      shape.len = 8'd1;
      if (chance(20)) begin
        shape.burst = 2'd2;
        shape.addr[5] = chance(50);
      end
    end
    if (chance(narrow_percent)) begin
      shape.size = 3'(pick(5));
      shape.len = 8'(pick(2));
      shape.burst = chance(25) ? 2'd2 : 2'd1;
      shape.addr[5:0] = 6'(pick(64)) & ~6'((1 << shape.size) - 1);
      if (shape.burst == 2'd1 && 48'(shape.addr[5:0]) + (48'(shape.len) + 1) * (48'd1 << shape.size) > 64) begin
        shape.addr[5:0] = 6'd0;
      end
      if (shape.burst == 2'd1 && shape.len == 8'd0 && chance(30)) begin
        shape.addr[5:0] = 6'(pick(64 - (1 << shape.size)));
      end
      if (shape.burst == 2'd2) begin
        shape.len = 8'd1;
      end
    end
    if (chance(malformed_percent)) begin
      case (pick(6))
        0: shape.burst = 2'd0;
        1: shape.burst = 2'd3;
        2: shape.len = 8'(2 + pick(6));
        3: shape.size = 3'(6 + pick(2));
        4: begin
          shape.burst = 2'd2;
          shape.len = 8'd0;
        end
        default: begin
          shape.len = 8'd1;
          shape.size = 3'd5;
          shape.addr[5:0] = 6'd48;
        end
      endcase
    end
    return shape;
  endfunction

  function automatic void push_random_read();
    shape_t shape;
    shape = random_shape();
    rp.push_read(6'(pick(64)), shape.addr, shape.len, shape.size, shape.burst, chance(5), shape.cache,
                 3'(pick(8)), 4'(pick(16)), shape.stream);
  endfunction

  function automatic void push_random_write(bit [31:0] strobe_mask = '1);
    shape_t shape;
    shape = random_shape();
    rp.push_write(write_id_for(shape.addr), shape.addr, shape.len, shape.size, shape.burst, 1'b0, shape.cache,
                  3'(pick(8)), 4'(pick(16)), shape.stream, chance(10) ? next_random() : strobe_mask);
  endfunction

  task automatic traffic_profile(int rejects, int one_beat, int narrow, int device, int malformed);
    reject_percent = rejects;
    one_beat_percent = one_beat;
    narrow_percent = narrow;
    device_percent = device;
    malformed_percent = malformed;
  endtask

  // Root-port queues kept full
  task automatic offer(int cycles);
    repeat (cycles) begin
      @(negedge clk);
      if (rst_n) begin
        while (offer_reads && rp.read_queue.size() < queue_depth) begin
          push_random_read();
        end
        while (offer_writes && rp.write_queue.size() < queue_depth) begin
          push_random_write();
        end
      end
    end
  endtask

  task automatic wait_quiet(int limit);
    int waited;
    waited = 0;
    while (rp.pending() > 0 || scoreboard.open_requests > 0) begin
      @(negedge clk);
      waited++;
      if (waited > limit) begin
        fail($sformatf("traffic did not drain in %0d cycles: %0d requests open, %0d transfers queued at the root port",
                       limit, scoreboard.open_requests, rp.pending()));
      end
    end
    wait_cycles(4);
  endtask

  task automatic quiet_ports();
    rp.r_hold = 1'b0;
    rp.b_hold = 1'b0;
    rp.r_ready_percent = 100;
    rp.b_ready_percent = 100;
    rp.ar_gap_percent = 0;
    rp.aw_gap_percent = 0;
    rp.w_gap_percent = 0;
    mesh.ar_hold = 1'b0;
    mesh.aw_hold = 1'b0;
    mesh.ar_ready_percent = 100;
    mesh.aw_ready_percent = 100;
    mesh.w_ready_percent = 100;
    mesh.r_gap_percent = 0;
    mesh.b_gap_percent = 0;
  endtask

  // Final checks

  task automatic check_counter(bit [15:0] addr, int expected, string name);
    bit [31:0] value;
    config_read(addr, value);
    if (value != 32'(expected)) begin
      fail($sformatf("%s reads %0d, the model counted %0d", name, value, expected));
    end
  endtask

  task automatic check_counters();
    wait_quiet(5000);
    check_counter(16'h0010, scoreboard.reject_count, "REJECT_COUNT");
    check_counter(16'h0014, scoreboard.malformed_count, "MALFORMED_COUNT");
    check_counter(16'h0018, scoreboard.unexpected_count, "UNEXPECTED_COUNT");
  endtask

  task automatic check_memory();
    bit [511:0] actual;
    int lines;
    lines = 0;
    foreach (scoreboard.memory_expected[line]) begin
      if (!scoreboard.memory_uncertain.exists(line)) begin
        actual = mesh.read_line(line);
        for (int b = 0; b < 64; b++) begin
          if (scoreboard.memory_written[line][b] && actual[b * 8 +: 8] != scoreboard.memory_expected[line][b * 8 +: 8]) begin
            fail($sformatf("mesh memory line %h byte %0d holds %h, the last accepted write left %h", line * 64, b,
                           actual[b * 8 +: 8], scoreboard.memory_expected[line][b * 8 +: 8]));
          end
        end
        lines++;
      end
    end
    $display("memory: %0d lines written through the block match", lines);
  endtask

  task automatic finish_run();
    quiet_ports();
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    wait_quiet(20000);
    check_counters();
    check_memory();
    if (!failed && !scoreboard.failed) begin
      $display("run %s: %0d reads and %0d writes completed, %0d rejected, %0d malformed, %0d unexpected, %0d cycles",
               test_name, scoreboard.reads_completed, scoreboard.writes_completed, scoreboard.reject_count,
               scoreboard.malformed_count, scoreboard.unexpected_count, cycle);
      $display("BENCH PASS");
    end
    $finish;
  endtask

  function automatic real gbps(int beats, int cycles);
    return real'(beats) * 32.0 / (real'(cycles) * period_ns);
  endfunction

  // Runs

  task automatic run_workload();
    int read_start;
    int write_start;
    real read_rate;
    real write_rate;
    mesh.latency_min = 20;
    mesh.latency_max = 60;
    mesh.reorder_percent = 60;
    mesh.interleave_percent = 40;
    mesh.error_responses = 1'b1;
    traffic_profile(5, 5, 0, 1, 0);
    other_stream_percent = 0;
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(400);
    read_start = scoreboard.rp_read_beats;
    write_start = scoreboard.rp_write_beats;
    offer(3000);
    read_rate = gbps(scoreboard.rp_read_beats - read_start, 3000);
    write_rate = gbps(scoreboard.rp_write_beats - write_start, 3000);
    $display("FIGURE read_gbps %0.2f", read_rate);
    $display("FIGURE write_gbps %0.2f", write_rate);
    $display("root-port stall cycles: AR %0d, AW %0d, W %0d, W idle %0d", rp.ar_stalls, rp.aw_stalls, rp.w_stalls,
             rp.w_idle);
    $display("%s", scoreboard.traffic_summary());
  endtask

  task automatic isolated_read(bit [5:0] id, bit [47:0] addr, bit [7:0] len, bit [9:0] stream);
    rp.push_read(id, addr, len, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, stream);
    wait_quiet(500);
  endtask

  task automatic isolated_write(bit [47:0] addr, bit [7:0] len, bit [9:0] stream);
    rp.push_write(write_id_for(addr), addr, len, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, stream, '1);
    wait_quiet(500);
  endtask

  task automatic run_latency();
    mesh.latency_min = 0;
    mesh.latency_max = 0;
    mesh.reorder_percent = 0;
    mesh.interleave_percent = 0;
    wait_quiet(2000);
    scoreboard.max_issue_cycles = 0;
    scoreboard.max_reject_cycles = 0;
    scoreboard.max_return_cycles = 0;
    for (int i = 0; i < 6; i++) begin
      isolated_read(6'(i), AREA_NS + 48'(i * 64), 8'(i % 2), 10'(i));
      isolated_write(AREA_REALM + 48'(i * 64), 8'(i % 2), 10'(i));
      isolated_read(6'(i + 8), AREA_GRANULE + 48'(i * 4096), 8'd1, 10'(i));
      isolated_read(6'(i + 16), AREA_NONE + 48'(i * 64), 8'(i % 2), 10'(i));
      isolated_read(6'(i + 24), AREA_NS + 48'(i * 64), 8'd1, 10'(28 + i % 4));
      isolated_write(AREA_NONE + 48'(i * 64), 8'd1, 10'(i));
    end
    $display("FIGURE issue_cycles %0d", scoreboard.max_issue_cycles);
    $display("FIGURE reject_cycles %0d", scoreboard.max_reject_cycles);
    $display("FIGURE return_cycles %0d", scoreboard.max_return_cycles);
  endtask

  task automatic run_tags();
    int issued_before;
    int writes_before;
    int reads_before;
    int stalls_before;
    mesh.latency_min = 2;
    mesh.latency_max = 20;
    traffic_profile(0, 0, 0, 0, 0);

    // The mesh returns each line's beats together here, so a released line never waits for its
    // second beat and the read rate below measures the tag handling alone.
    mesh.interleave_percent = 0;

    // Every read tag taken while no read response can leave
    rp.r_hold = 1'b1;
    issued_before = scoreboard.mesh_reads_issued;
    for (int i = 0; i < 140; i++) begin
      rp.push_read(6'(i % 64), AREA_NS + 48'(i * 64), 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd2, 4'h0, 10'(i % 16));
    end
    wait_cycles(500);
    if (scoreboard.mesh_reads_issued - issued_before != 128) begin
      fail($sformatf("%0d reads reached the mesh with rp_rready low, expected all 128 read tags and no more",
                     scoreboard.mesh_reads_issued - issued_before));
    end

    // Writes keep flowing past the reads that wait for a tag
    writes_before = scoreboard.writes_completed;
    stalls_before = rp.aw_stalls;
    offer_writes = 1'b1;
    offer_reads = 1'b1;
    queue_depth = 2;
    offer(400);
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    if (scoreboard.writes_completed - writes_before < 100) begin
      fail($sformatf("only %0d writes completed in 400 cycles while the read tags were exhausted (rp AW stalled %0d cycles)",
                     scoreboard.writes_completed - writes_before, rp.aw_stalls - stalls_before));
    end
    if (scoreboard.mesh_reads_issued - issued_before != 128) begin
      fail("a read reached the mesh while all 128 read tags were held");
    end
    rp.r_hold = 1'b0;
    wait_quiet(5000);

    // Every write tag taken while no write response can leave
    rp.b_hold = 1'b1;
    issued_before = scoreboard.mesh_writes_issued;
    for (int i = 0; i < 72; i++) begin
      rp.push_write(write_id_for(AREA_REALM + 48'(i * 64)), AREA_REALM + 48'(i * 64), 8'd1, 3'd5, 2'd1, 1'b0, 4'h3,
                    3'd2, 4'h0, 10'(i % 16), '1);
    end
    wait_cycles(500);
    if (scoreboard.mesh_writes_issued - issued_before != 64) begin
      fail($sformatf("%0d writes reached the mesh with rp_bready low, expected all 64 write tags and no more",
                     scoreboard.mesh_writes_issued - issued_before));
    end
    reads_before = scoreboard.reads_completed;
    stalls_before = rp.ar_stalls;
    offer_reads = 1'b1;
    offer(400);
    offer_reads = 1'b0;
    if (scoreboard.reads_completed - reads_before < 100) begin
      fail($sformatf("only %0d reads completed in 400 cycles while the write tags were exhausted (rp AR stalled %0d cycles; %s)",
                     scoreboard.reads_completed - reads_before, rp.ar_stalls - stalls_before, scoreboard.traffic_summary()));
    end
    rp.b_hold = 1'b0;
    wait_quiet(5000);

    occupancy_sweep(1'b1);

    // B release over all 64 write tags. One-beat writes of 64 IDs keep every tag busy while rp_bready
    // is high every other cycle, so ready responses in both halves of the tags wait together and
    // the round robin wraps.
    mesh.latency_min = 2;
    mesh.latency_max = 12;
    rp.b_ready_period = 2;
    for (int i = 0; i < 700; i++) begin
      while (rp.write_queue.size() >= 4) begin
        @(negedge clk);
      end
      rp.push_write(6'(i % 64), AREA_REALM + 48'h4_0000 + 48'(i % 4096) * 48'd64, 8'd0, 3'd5, 2'd1, 1'b0, 4'h3,
                    3'd0, 4'h0, 10'd0, '1);
    end
    wait_quiet(5000);
    rp.b_ready_period = 0;
    $display("tags: a ready B waited for at most %0d other responses", scoreboard.max_b_wait);

    // Mixed traffic reusing every tag
    mesh.latency_min = 2;
    mesh.latency_max = 20;
    mesh.interleave_percent = 30;
    queue_depth = 4;
    traffic_profile(5, 30, 0, 2, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(1500);
  endtask

  task automatic run_stalls();
    int writes_before;
    int reads_before;
    mesh.latency_min = 4;
    mesh.latency_max = 30;
    traffic_profile(5, 20, 5, 2, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(200);

    // Mesh AR held off
    mesh.ar_hold = 1'b1;
    offer(50);
    writes_before = scoreboard.writes_completed;
    offer(250);
    if (scoreboard.writes_completed - writes_before < 60) begin
      fail($sformatf("only %0d writes completed in 250 cycles with mesh_arready low",
                     scoreboard.writes_completed - writes_before));
    end
    mesh.ar_hold = 1'b0;
    offer(200);

    // Mesh AW held off
    mesh.aw_hold = 1'b1;
    offer(50);
    reads_before = scoreboard.reads_completed;
    offer(250);
    if (scoreboard.reads_completed - reads_before < 60) begin
      fail($sformatf("only %0d reads completed in 250 cycles with mesh_awready low",
                     scoreboard.reads_completed - reads_before));
    end
    mesh.aw_hold = 1'b0;
    offer(200);

    // Back-pressure on every channel
    rp.r_ready_percent = 50;
    rp.b_ready_percent = 40;
    rp.ar_gap_percent = 10;
    rp.w_gap_percent = 20;
    mesh.ar_ready_percent = 60;
    mesh.aw_ready_percent = 60;
    mesh.w_ready_percent = 50;
    mesh.r_gap_percent = 30;
    mesh.b_gap_percent = 30;
    offer(2500);
  endtask

  function automatic void push_request(bit write, bit [5:0] id, bit [47:0] addr, bit [3:0] cache);
    if (write) begin
      rp.push_write(id, addr, 8'd0, 3'd5, 2'd1, 1'b0, cache, 3'd0, 4'h0, 10'd0, '1);
    end else begin
      rp.push_read(id, addr, 8'd0, 3'd5, 2'd1, 1'b0, cache, 3'd0, 4'h0, 10'd0);
    end
  endfunction

  // Pushes one request and waits for its mesh address transfer, then checks that it came within the
  // uncontended 6 cycles
  task automatic issue_unheld(bit write, bit [5:0] id, bit [47:0] addr, bit [3:0] cache, string what);
    int issued_before;
    int waited;
    string direction;
    direction = write ? "write" : "read";
    issued_before = write ? scoreboard.mesh_writes_issued : scoreboard.mesh_reads_issued;
    scoreboard.max_issue_cycles = 0;
    push_request(write, id, addr, cache);
    waited = 0;
    while ((write ? scoreboard.mesh_writes_issued : scoreboard.mesh_reads_issued) == issued_before && waited < 200) begin
      @(negedge clk);
      waited++;
    end
    if (scoreboard.max_issue_cycles > 6 || waited >= 200) begin
      fail($sformatf("%s (%s), which no hold applies to, took %0d cycles from accept to mesh issue, the limit is 6",
                     what, direction, waited >= 200 ? waited : scoreboard.max_issue_cycles));
    end
    wait_cycles(2);
  endtask

  // Hold rules and the fence at every occupancy of one tag pool. Fillers take the lowest free tags
  // and stay busy behind a held response channel, so the requests below and the offer and spare
  // registers of the pool move through every tag. Fillers come back to back or spread out, which
  // leaves different tags in those registers, and A1 is Normal or Device in each case. Fillers use
  // IDs 56 to 63 and never meet the requests of IDs A (0 to 39) and B (40 to 55). Each line is
  // written by one ID only.
  task automatic occupancy_sweep(bit write);
    int tags;
    bit device;
    bit [5:0] id_a;
    bit [5:0] id_b;
    bit [47:0] page_a;
    bit [47:0] line_b;
    bit [31:0] status;
    string direction;
    direction = write ? "write" : "read";
    tags = write ? 64 : 128;
    for (int fill = 0; fill + 6 <= tags; fill++) begin
      for (int variant = 0; variant < 4; variant++) begin
        id_a = 6'(fill % 40);
        id_b = 6'(40 + fill % 16);
        page_a = AREA_REALM + 48'h8_0000 + 48'(id_a) * 48'h1000;
        line_b = AREA_REALM + 48'h8_0000 + 48'(id_b) * 48'h1000 + 48'hC0;
        device = variant[0];

        // Fillers
        rp.r_hold = !write;
        rp.b_hold = write;
        mesh.latency_min = 1;
        mesh.latency_max = 4;
        for (int i = 0; i < fill; i++) begin
          push_request(write, 6'(56 + i % 8), AREA_ROOT + 48'h4_0000 + 48'(i * 64), 4'h3);
          if (variant[1]) begin
            wait_cycles(1);
          end
        end
        wait_quiet_mesh(write, fill);

        // An older request A1, then same-ID requests to other lines and a request B of another ID,
        // none of which any rule holds
        mesh.latency_min = 45;
        mesh.latency_max = 45;
        issue_unheld(write, id_a, page_a, device ? 4'h0 : 4'h3, "A1");
        issue_unheld(write, id_a, page_a + 48'h40, 4'h3, "a Normal request behind A1 to another line");
        if (!device) begin
          issue_unheld(write, id_a, page_a + 48'h80, 4'h0, "a Device request behind a Normal A1 to another line");
        end
        issue_unheld(write, id_b, line_b, device ? 4'h3 : 4'h0, "a request of another ID");

        // Requests that must wait for A1: a Device request of ID A behind a Device A1, and one to
        // the line of A1
        if (device) begin
          push_request(write, id_a, page_a + 48'h80, 4'h0);
        end
        push_request(write, id_a, page_a, 4'h3);
        wait_cycles(4);

        // Fence over every busy tag, which must be done once all of them have completed
        config_write(16'h0004, 32'h1);
        rp.r_hold = 1'b0;
        rp.b_hold = 1'b0;
        wait_quiet(3000);
        config_read(16'h0000, status);
        if (!status[1]) begin
          fail($sformatf("STATUS.FENCE_DONE reads 0 after every request has completed (%s pool, %0d fillers)",
                         direction, fill));
        end
      end
    end
  endtask

  // A1 with all but a few tags of a pool busy. The fillers hold every tag but five to one, A1 takes
  // one of those left and stays on the mesh, and the fillers are released; a request of another ID
  // and one to the line of A1 follow. The last must wait for A1, which by then only the stored tag
  // of A1 can tell it. Which tags are left depends on the pool's order of hand-out. This case
  // reaches stored-tag states that the occupancy sweep does not: a mutant whose write-tag store
  // was never written survived the sweep and fails here (A1 in write tag 47).
  task automatic full_pool_holds(bit write);
    int tags;
    bit [5:0] id_a;
    bit [5:0] id_b;
    bit [47:0] page_a;
    bit [47:0] line_b;
    tags = write ? 64 : 128;
    for (int fill = tags - 5; fill < tags; fill++) begin
      id_a = 6'(fill % 40);
      id_b = 6'(40 + fill % 16);
      page_a = AREA_REALM + 48'h8_0000 + 48'(id_a) * 48'h1000;
      line_b = AREA_REALM + 48'h8_0000 + 48'(id_b) * 48'h1000 + 48'hC0;
      rp.r_hold = !write;
      rp.b_hold = write;
      mesh.latency_min = 1;
      mesh.latency_max = 4;
      for (int i = 0; i < fill; i++) begin
        push_request(write, 6'(56 + i % 8), AREA_ROOT + 48'h4_0000 + 48'(i * 64), 4'h3);
      end
      wait_quiet_mesh(write, fill);
      mesh.latency_min = 60;
      mesh.latency_max = 60;
      issue_unheld(write, id_a, page_a, 4'h3, "A1 beside a nearly full pool");
      rp.r_hold = 1'b0;
      rp.b_hold = 1'b0;
      wait_cycles(10);
      issue_unheld(write, id_b, line_b, 4'h3, "a request of another ID after A1");
      push_request(write, id_a, page_a, 4'h3);
      wait_quiet(3000);
    end
  endtask

  // Waits until the fillers have been issued to the mesh and answered there
  task automatic wait_quiet_mesh(bit write, int count);
    int waited;
    waited = 0;
    while (rp.pending() > 0 || (write ? mesh.active_jobs(1'b1) : mesh.active_jobs(1'b0)) > 0 || waited < 8) begin
      @(negedge clk);
      waited++;
      if (waited > 2000) begin
        fail($sformatf("%0d fillers were not answered by the mesh in 2000 cycles", count));
      end
    end
  endtask

  task automatic run_hazards();
    bit [47:0] line;
    bit [5:0] id;
    mesh.latency_min = 1;
    mesh.latency_max = 40;
    mesh.reorder_percent = 90;
    mesh.interleave_percent = 50;
    traffic_profile(0, 0, 0, 0, 0);

    // Same-ID writes to one line
    for (int round = 0; round < 12; round++) begin
      line = pick_line(AREA_NS, 256);
      for (int i = 0; i < 4; i++) begin
        rp.push_write(write_id_for(line), line, 8'(i % 2), 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd1,
                      i == 2 ? 32'h0000_FFFF : '1);
      end
      wait_cycles(pick(20));
    end

    // Same-ID Device reads and writes
    for (int round = 0; round < 8; round++) begin
      id = 6'(pick(64));
      for (int i = 0; i < 4; i++) begin
        rp.push_read(id, pick_line(AREA_REALM, 256), 8'd1, 3'd5, 2'd1, 1'b0, 4'(i % 2), 3'd0, 4'h0, 10'd2);
      end
      line = AREA_ROOT + 48'h8_0000 + 48'(round * 'h4000);
      for (int i = 0; i < 3; i++) begin
        rp.push_write(write_id_for(line), line + 48'(i * 'h1000), 8'd1, 3'd5, 2'd1, 1'b0, 4'h0, 3'd0, 4'h0, 10'd3, '1);
      end
      wait_cycles(pick(30));
    end
    wait_quiet(5000);

    // Same-ID reads of one line while the mesh changes the line after each read
    line = AREA_SECURE + 48'h8000;
    mesh.write_line(longint'(line[47:6]), mesh.version_line(1));
    mesh.watch_version = 1;
    mesh.watch_line = longint'(line[47:6]);
    mesh.youngest_first = 1'b1;
    scoreboard.watch_line = longint'(line[47:6]);
    for (int round = 0; round < 16; round++) begin
      id = 6'(pick(64));
      for (int i = 0; i < 3; i++) begin
        rp.push_read(id, line, 8'(i % 2), 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd4);
      end
      wait_cycles(pick(40));
    end
    wait_quiet(5000);
    mesh.youngest_first = 1'b0;
    $display("hazards: %0d mesh requests issued after a clashing request of their ID had completed on the mesh, %0d reads of the watched line up to version %0d",
             scoreboard.hazard_waits, scoreboard.watch_reads, mesh.watch_version);
    if (scoreboard.hazard_waits < 20 || scoreboard.watch_reads < 20) begin
      fail("the hazard cases were not exercised often enough to mean anything");
    end

    // Both tag pools, so that the hold rules of each direction meet every state of the per-tag
    // compare here as well as in the tags case
    occupancy_sweep(1'b0);
    occupancy_sweep(1'b1);
    full_pool_holds(1'b0);
    full_pool_holds(1'b1);
    mesh.reorder_percent = 90;
    mesh.latency_min = 1;
    mesh.latency_max = 40;

    // Everything together with other traffic
    traffic_profile(5, 20, 10, 10, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(800);
  endtask

  task automatic run_reset();
    bit [31:0] value;
    mesh.latency_min = 5;
    mesh.latency_max = 40;
    mesh.hold_stale = 1'b1;
    traffic_profile(5, 20, 5, 2, 0);
    rp.r_ready_percent = 70;
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(300 + pick(200));

    // Reset in mid-traffic, with a stale R beat and B offered across it
    mesh.latency_min = 100;
    mesh.latency_max = 200;
    offer(20);
    for (int waited = 0; mesh.active_jobs(1'b0) == 0 || mesh.active_jobs(1'b1) == 0; waited++) begin
      if (waited > 500) begin
        fail("the mesh never held both a read and a write to keep across the reset");
      end
      offer(1);
    end
    offer(pick(10));
    reset_block(8 + pick(5), 1'b1);
    mesh.latency_min = 5;
    mesh.latency_max = 40;
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    check_first_status();
    wait_clear();
    if (mesh.stale_sent != 2) begin
      fail($sformatf("the mesh offered %0d stale responses across the reset, expected an R beat and a B",
                     mesh.stale_sent));
    end
    check_counters();
    load_standard_config();
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(300);

    // Reset at its minimum length from a random point
    offer(pick(100));
    reset_block(8, 1'b1);
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    check_first_status();

    // Reset in each cycle of a configuration transfer
    mesh.hold_stale = 1'b0;
    for (int offset = 0; offset < 14; offset++) begin
      void'(configuration.push(offset % 3 != 2, offset % 3 == 1 ? 16'h0024 : 16'h0008, 32'h15, 4'hF));
      wait_cycles(offset);
      reset_block(8, 1'b1);
      check_first_status();
      config_read(16'h0008, value);
      if (value != 32'd0) begin
        fail($sformatf("CARVE_BASE reads %h after a reset during a configuration write, expected 0", value));
      end
      config_read(16'h0024, value);
      if (value != 32'd0) begin
        fail($sformatf("STAGE_BASE_HI reads %h after a reset during a configuration write, expected 0", value));
      end
    end

    // Reset in mid-traffic with test_mode high, so the logic takes it from R0 without the
    // synchronizer. test_mode falls again while rst_n is low, and the reset ends as a functional one.
    wait_clear();
    load_standard_config();
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(200 + pick(50));
    test_mode = 1'b1;
    offer(1);
    rst_n = 1'b0;
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    wait_cycles(4);
    test_mode = 1'b0;
    wait_cycles(4);
    rst_n = 1'b1;

    // Normal operation afterwards
    wait_clear();
    load_standard_config();
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(1500);
  endtask

  task automatic run_unexpected();
    mesh.latency_min = 5;
    mesh.latency_max = 30;
    traffic_profile(5, 20, 0, 2, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(200);
    mesh.inject_reads = 16;
    mesh.inject_writes = 16;
    offer(1000);
    if (mesh.inject_reads != 0 || mesh.inject_writes != 0) begin
      fail("the mesh model could not offer every unexpected response");
    end
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    wait_quiet(5000);
    check_counters();
    if (scoreboard.unexpected_count < 32) begin
      fail($sformatf("the model counted only %0d unexpected responses of 32 offered", scoreboard.unexpected_count));
    end

    // Clear by write
    config_write(16'h0018, 32'h0);
    check_counter(16'h0018, 0, "UNEXPECTED_COUNT after a clear");
    mesh.inject_reads = 4;
    offer_reads = 1'b1;
    offer(300);
  endtask

  task automatic expect_config(bit [15:0] addr, bit [31:0] expected);
    bit [31:0] value;
    config_read(addr, value);
    if (value != expected) begin
      fail($sformatf("configuration read of %h returned %h, expected %h", addr, value, expected));
    end
  endtask

  task automatic fence_check();
    bit [31:0] status;
    int polls;
    int fence_cycle;

    // Requests of stream 16 (non-secure only) on non-secure granules of word 3, held open
    rp.r_hold = 1'b1;
    rp.b_hold = 1'b1;
    for (int i = 0; i < 12; i++) begin
      rp.push_read(6'(i), AREA_GRANULE + 48'h6_0000 + 48'(i % 8) * 48'h4000, 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd16);
      rp.push_write(write_id_for(48'(i * 64)), AREA_GRANULE + 48'h6_0000 + 48'(i % 8) * 48'h4000 + 48'(i * 64), 8'd1,
                    3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd16, '1);
    end
    wait_cycles(200);

    // Revoke word 3 and fence twice, with more requests held between the two fences
    write_granule(3, 64'h0);
    config_write(16'h0004, 32'h1);
    config_read(16'h0000, status);
    if (status[1]) begin
      fail("STATUS.FENCE_DONE reads 1 while requests checked before the fence still wait for their responses");
    end
    for (int i = 0; i < 8; i++) begin
      rp.push_read(6'(i + 32), AREA_NS + 48'(i * 64), 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd0);
    end
    wait_cycles(60);
    fence_cycle = cycle;
    config_write(16'h0004, 32'h1);
    rp.r_hold = 1'b0;
    rp.b_hold = 1'b0;
    polls = 0;
    status = '0;
    while (!status[1]) begin
      config_read(16'h0000, status);
      polls++;
      if (polls > 300) begin
        fail("STATUS.FENCE_DONE never rose after the fence");
      end
    end

    // A request that waits in its skid register is not waited for, so allow a few cycles.
    if (scoreboard.oldest_open_accept() < fence_cycle - 8) begin
      fail($sformatf("STATUS.FENCE_DONE read 1 while a request accepted at edge %0d, before the fence written at edge %0d, was still open",
                     scoreboard.oldest_open_accept(), fence_cycle));
    end
    scoreboard.fence_settle();

    // The same requests are now rejected
    for (int i = 0; i < 8; i++) begin
      rp.push_read(6'(i), AREA_GRANULE + 48'h6_0000 + 48'(i % 8) * 48'h4000, 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd16);
    end
    wait_quiet(3000);
  endtask

  // Staging registers with one byte lane left out of each write, read back after every write
  task automatic staging_check();
    bit [31:0] value;
    for (int offset = 'h20; offset <= 'h30; offset += 4) begin
      for (int lane = 0; lane < 4; lane++) begin
        config_write(16'(offset), 32'hFFFF_FFFF);
        config_write(16'(offset), 32'h0, ~4'(1 << lane));
        config_read(16'(offset), value);
        config_write(16'(offset), 32'h0);
        config_write(16'(offset), 32'hFFFF_FFFF, ~4'(1 << lane));
        config_read(16'(offset), value);
      end
    end
  endtask

  // Each region index in turn decides requests to an otherwise unmapped area by its fixed owner,
  // with each owner bit at 0 and at 1. Stream 0 shows the owner in the mesh space, and streams 16
  // and 24 accept only some owners.
  task automatic owner_check();
    bit [1:0] owner;
    for (int index = 0; index < REGIONS; index++) begin
      for (int flip = 0; flip < 2; flip++) begin
        owner = 2'(index) ^ {2{flip[0]}};
        write_region_attributes_first(index, AREA_NONE, AREA_NONE + 48'h000F_FFFF, owner);
        for (int i = 0; i < 3; i++) begin
          rp.push_read(6'(i), AREA_NONE + 48'(index * 'h1000 + i * 64), 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0,
                       10'(i * 8 + (i > 0 ? 8 : 0)));
        end
        rp.push_write(write_id_for(AREA_NONE + 48'(index * 'h1000)), AREA_NONE + 48'(index * 'h1000), 8'd1, 3'd5,
                      2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd0, '1);
        wait_quiet(1000);
      end
      write_standard_region(index);
    end
  endtask

  // Granule words in each of the four granule macros, with every field value, read back and then
  // used by a request to every granule of the word
  task automatic granule_macro_check();
    int word;
    bit [31:0] value;
    bit [47:0] addr;
    for (int macro = 0; macro < 4; macro++) begin
      word = macro * 256 + 16 + macro * 37;
      write_granule(word, granule_pattern(word));
      write_granule(word + 1, ~granule_pattern(word));
      for (int half = 0; half < 4; half++) begin
        config_read(16'h4000 + 16'(word * 8 + half * 4), value);
      end
      for (int field = 0; field < 64; field++) begin
        addr = AREA_GRANULE + (48'(word + field / 32) << 17) + (48'(field % 32) << 12) + 48'(field * 64 % 4096);
        rp.push_read(6'(field % 16), addr, 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd0);
        rp.push_read(6'(field % 16 + 16), addr, 8'd0, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd20);
      end
      wait_quiet(3000);
    end
  endtask

  task automatic run_config();
    bit [31:0] value;
    int start;

    // A window write during the table clear waits for the clear
    reset_block(8, 1'b1);
    check_first_status();
    start = cycle;
    config_write(16'h1000 + 16'd40, 32'h8F8D_8B89);
    if (cycle < scoreboard.e0_cycle + 257) begin
      fail($sformatf("a stream-window write was answered at cycle %0d, before the table clear ended at E257 (cycle %0d)",
                     cycle, scoreboard.e0_cycle + 257));
    end
    expect_config(16'h1000 + 16'd40, 32'h8F8D_8B89);
    wait_clear();
    load_standard_config();

    // Registers, with the values that the model predicts
    for (int offset = 'h20; offset <= 'h34; offset += 4) begin
      config_read(16'(offset), value);
    end
    for (int region = 0; region < REGIONS; region++) begin
      for (int offset = 0; offset <= 'h10; offset += 4) begin
        config_read(16'h0100 + 16'(region * 'h20 + offset), value);
      end
    end
    expect_config(16'h0004, 32'h0);
    config_expect_response(1'b0, 16'h0110 + 16'h20 * 16'(REGIONS - 1), 2'b00);
    config_expect_response(1'b0, 16'h0110 + 16'h20 * 16'(REGIONS), 2'b10);
    config_expect_response(1'b1, 16'h0034, 2'b00);
    config_expect_response(1'b0, 16'h0050, 2'b10);
    config_expect_response(1'b0, 16'h2000, 2'b10);
    config_expect_response(1'b1, 16'h0000, 2'b10);
    config_expect_response(1'b1, 16'h0110, 2'b10);
    config_write(16'h0034, 32'd16);
    config_write(16'h0008, 32'hFFFF_FF02, 4'b0001);
    expect_config(16'h0008, 32'h2);
    config_write(16'h0008, 32'h1);
    write_region(1, AREA_SECURE, AREA_SECURE + 48'h000F_FFFF, 1'b1, 1'b0, 2'b00);
    config_write(16'h0034, 32'd5, 4'h0);
    for (int offset = 0; offset <= 'h10; offset += 4) begin
      config_read(16'h0100 + 16'(5 * 'h20 + offset), value);
    end

    staging_check();
    owner_check();
    granule_macro_check();

    // A read and a write offered together
    configuration.overlap = 1'b1;
    for (int word = 20; word < 28; word++) begin
      int write_number;
      int read_number;
      write_number = configuration.push(1'b1, 16'h1000 + 16'(word * 4), next_random(), 4'hF);
      read_number = configuration.push(1'b0, 16'h1000 + 16'((word - 1) * 4), 32'd0, 4'h0);
      wait_cycles(40);
      if (!configuration.done.exists(write_number) || !configuration.done.exists(read_number)) begin
        fail("a configuration read and write offered together were not both answered within 40 cycles");
      end
    end
    configuration.overlap = 1'b0;

    // Partial strobes in both windows, under traffic on the streams and granules concerned
    mesh.latency_min = 4;
    mesh.latency_max = 30;
    traffic_profile(5, 20, 5, 2, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    fork
      offer(2400);
      begin
        for (int word = 0; word < 8; word++) begin
          int lane;
          lane = pick(4);
          config_write(16'h1000 + 16'(word * 4), {4{stream_entry(pick(32)) ^ 8'h10}}, 4'(1 << lane));
          config_read(16'h1000 + 16'(word * 4), value);
          config_write(16'h1000 + 16'(word * 4), next_random(), word % 2 == 0 ? 4'b0011 : 4'b1100);
          config_read(16'h1000 + 16'(word * 4), value);
        end
        for (int word = 0; word < 8; word++) begin
          config_write(16'h4000 + 16'(word * 8), next_random(), 4'(1 << pick(4)));
          config_write(16'h4004 + 16'(word * 8), next_random(), word % 2 == 0 ? 4'b0011 : 4'b0100);
          config_read(16'h4000 + 16'(word * 8), value);
          config_read(16'h4004 + 16'(word * 8), value);
        end
        for (int word = 0; word < 16; word++) begin
          config_write(16'h1000 + 16'(word * 4), {stream_entry(word * 4 + 3), stream_entry(word * 4 + 2),
                                                  stream_entry(word * 4 + 1), stream_entry(word * 4)});
        end

        // Region 7 moves between two windows while requests hit both and the gap between them
        move_percent = 30;
        for (int round = 0; round < 6; round++) begin
          write_region(7, AREA_MOVE_B, AREA_MOVE_B + 48'h0000_FFFF, 1'b1, 1'b0, 2'b01);
          wait_cycles(40);
          write_region(7, AREA_MOVE_A, AREA_MOVE_A + 48'h0000_FFFF, 1'b1, 1'b0, 2'b11);
          wait_cycles(40);
        end
        move_percent = 0;
      end
    join
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    wait_quiet(5000);
    for (int word = 0; word < 8; word++) begin
      write_granule(word, granule_pattern(word));
    end

    fence_check();
  endtask

  task automatic run_rejects();
    mesh.latency_min = 2;
    mesh.latency_max = 10;

    // One reject a cycle, in both phases of cfg_clk
    traffic_profile(100, 100, 0, 0, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(600);
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    wait_quiet(3000);
    check_counters();
    if (scoreboard.reject_count < 400) begin
      fail($sformatf("only %0d rejects were offered in 600 cycles", scoreboard.reject_count));
    end
    config_write(16'h0010, 32'h0, 4'h0);
    check_counter(16'h0010, 0, "REJECT_COUNT after a clear");

    // Rejects mixed with accepted requests
    traffic_profile(30, 50, 5, 2, 0);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(600);
  endtask

  task automatic malformed_pair(bit write, bit [5:0] id, bit [47:0] addr, bit [7:0] len, bit [2:0] size, bit [1:0] burst);
    if (write) begin
      rp.push_write(id, addr, len, size, burst, 1'b0, 4'h3, 3'd0, 4'h0, 10'd5, '1);
      rp.push_write(id, (addr & ~48'h3F) + 48'h1000, 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd5, '1);
    end else begin
      rp.push_read(id, addr, len, size, burst, 1'b0, 4'h3, 3'd0, 4'h0, 10'd5);
      rp.push_read(id, (addr & ~48'h3F) + 48'h1000, 8'd1, 3'd5, 2'd1, 1'b0, 4'h3, 3'd0, 4'h0, 10'd5);
    end
  endtask

  task automatic run_malformed();
    bit [47:0] base;
    mesh.latency_min = 2;
    mesh.latency_max = 20;
    for (int direction = 0; direction < 2; direction++) begin
      bit write;
      write = direction == 1;
      base = write ? AREA_REALM : AREA_NS;
      malformed_pair(write, 6'd3, base + 48'h000, 8'd0, 3'd5, 2'd0);
      malformed_pair(write, 6'd3, base + 48'h040, 8'd1, 3'd5, 2'd0);
      malformed_pair(write, 6'd4, base + 48'h080, 8'd0, 3'd5, 2'd3);
      malformed_pair(write, 6'd4, base + 48'h0C0, 8'd0, 3'd5, 2'd2);
      malformed_pair(write, 6'd5, base + 48'h110, 8'd1, 3'd5, 2'd2);
      malformed_pair(write, 6'd5, base + 48'h140, 8'd2, 3'd4, 2'd2);
      malformed_pair(write, 6'd6, base + 48'h180, 8'd3, 3'd4, 2'd2);
      malformed_pair(write, 6'd6, base + 48'h1C0, 8'd2, 3'd5, 2'd1);
      malformed_pair(write, 6'd7, base + 48'h200, 8'd3, 3'd4, 2'd1);
      malformed_pair(write, 6'd7, base + 48'h240, 8'd15, 3'd5, 2'd1);
      malformed_pair(write, 6'd8, base + 48'h280, 8'd7, 3'd2, 2'd1);
      malformed_pair(write, 6'd8, base + 48'h2C0, 8'd0, 3'd6, 2'd1);
      malformed_pair(write, 6'd9, base + 48'h300, 8'd0, 3'd7, 2'd1);
      malformed_pair(write, 6'd9, base + 48'h370, 8'd1, 3'd5, 2'd1);
      malformed_pair(write, 6'd10, base + 48'h3B0, 8'd1, 3'd4, 2'd1);
      malformed_pair(write, 6'd10, base + 48'h3F8, 8'd1, 3'd3, 2'd1);
      malformed_pair(write, 6'd11, base + 48'h400, 8'd255, 3'd5, 2'd1);
      malformed_pair(write, 6'd12, base + 48'h440, 8'd1, 3'd6, 2'd2);
      malformed_pair(write, 6'd13, base + 48'h4B0, 8'd0, 3'd5, 2'd1);
      malformed_pair(write, 6'd13, base + 48'h4C4, 8'd0, 3'd2, 2'd1);
    end
    wait_quiet(5000);
    check_counters();
    if (scoreboard.malformed_count != 36) begin
      fail($sformatf("the model classed %0d requests as malformed, the run offers 36", scoreboard.malformed_count));
    end
    config_write(16'h0014, 32'hFFFF_FFFF);
    check_counter(16'h0014, 0, "MALFORMED_COUNT after a clear");

    // Malformed requests among random traffic
    mesh.latency_min = 4;
    mesh.latency_max = 30;
    traffic_profile(5, 20, 10, 2, 10);
    offer_reads = 1'b1;
    offer_writes = 1'b1;
    offer(800);
  endtask

  task automatic run_oneway();
    int start;
    real read_rate;
    real write_rate;
    mesh.latency_min = 0;
    mesh.latency_max = 1;
    mesh.reorder_percent = 0;
    mesh.interleave_percent = 0;
    traffic_profile(0, 100, 0, 0, 0);
    offer_reads = 1'b1;
    offer(300);
    start = scoreboard.rp_read_beats;
    offer(1000);
    read_rate = gbps(scoreboard.rp_read_beats - start, 1000);
    offer_reads = 1'b0;
    wait_quiet(2000);
    offer_writes = 1'b1;
    offer(300);
    start = scoreboard.rp_write_beats;
    offer(1000);
    write_rate = gbps(scoreboard.rp_write_beats - start, 1000);
    offer_writes = 1'b0;
    $display("FIGURE oneway_read_gbps %0.2f", read_rate);
    $display("FIGURE oneway_write_gbps %0.2f", write_rate);
    if (read_rate < 32.0) begin
      fail($sformatf("one-beat read-only stream reached %0.2f GB/s, below 32", read_rate));
    end
    if (write_rate < 32.0) begin
      fail($sformatf("one-beat write-only stream reached %0.2f GB/s, below 32", write_rate));
    end
  endtask

  task automatic run_random();
    for (int phase = 0; phase < 4; phase++) begin
      mesh.latency_min = pick(10);
      mesh.latency_max = mesh.latency_min + pick(80);
      mesh.reorder_percent = pick(100);
      mesh.interleave_percent = pick(100);
      mesh.error_responses = chance(50);
      mesh.ar_ready_percent = 50 + pick(51);
      mesh.aw_ready_percent = 50 + pick(51);
      mesh.w_ready_percent = 50 + pick(51);
      mesh.r_gap_percent = pick(40);
      mesh.b_gap_percent = pick(40);
      rp.r_ready_percent = 40 + pick(61);
      rp.b_ready_percent = 40 + pick(61);
      rp.ar_gap_percent = pick(30);
      rp.aw_gap_percent = pick(30);
      rp.w_gap_percent = pick(30);
      traffic_profile(pick(30), pick(100), pick(30), pick(20), pick(10));
      offer_reads = 1'b1;
      offer_writes = 1'b1;
      configuration.overlap = chance(50);
      fork
        offer(2000);
        begin
          bit [31:0] status;
          repeat (20) begin
            config_read(16'h0000, status);
            wait_cycles(pick(60));
          end
        end
        begin
          move_percent = 20;
          for (int change = 0; change < 6; change++) begin
            case (pick(3))
              0: config_write(16'h1000 + 16'(pick(8) * 4), next_random() | 32'h0101_0101, 4'(1 + pick(15)));
              1: write_granule(pick(8), {next_random(), next_random()});
              default: write_region(7, chance(50) ? AREA_MOVE_A : AREA_MOVE_B,
                                    (chance(50) ? AREA_MOVE_A : AREA_MOVE_B) + 48'h0000_FFFF, 1'b1, 1'b0, 2'(pick(4)));
            endcase
            wait_cycles(pick(150));
          end
          move_percent = 0;
        end
      join
      quiet_ports();
      offer_reads = 1'b0;
      offer_writes = 1'b0;
      wait_quiet(20000);
      check_counters();
    end
  endtask

  // Watchdog

  initial begin
    int limit;
    if (!$value$plusargs("watchdog=%d", limit)) begin
      limit = 300000;
    end
    wait (cycle >= limit);
    fail($sformatf("watchdog: run %s still going after %0d cycles", test_name, limit));
  end

  // Main sequence

  initial begin
    failed = 1'b0;
    reject_percent = 0;
    one_beat_percent = 0;
    narrow_percent = 0;
    device_percent = 0;
    malformed_percent = 0;
    move_percent = 0;
    other_stream_percent = 10;
    offer_reads = 1'b0;
    offer_writes = 1'b0;
    queue_depth = 4;
    first_status_operation = 0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    random_state = 32'(seed) * 32'h2C1B_3C6D + 32'h1F12_3BB5;
    rp.seed(seed * 3 + 1);
    mesh.seed(seed * 5 + 2);

    if (test_name == "config") begin
      run_config();
    end else begin
      start_run();
      case (test_name)
        "workload":   run_workload();
        "latency":    run_latency();
        "tags":       run_tags();
        "stalls":     run_stalls();
        "hazards":    run_hazards();
        "reset":      run_reset();
        "unexpected": run_unexpected();
        "rejects":    run_rejects();
        "malformed":  run_malformed();
        "oneway":     run_oneway();
        "random":     run_random();
        default:      fail($sformatf("unknown test %s", test_name));
      endcase
    end
    finish_run();
  end

endmodule
