// ==============================================================================
// bmc_tb.sv    Self-checking top-level testbench of Gostyn-BMC
// ==============================================================================

`timescale 1ns/1ps

module bmc_tb;

  import bmc_tb_reference::*;

  localparam logic [3:0] NODE        = 4'd5;
  localparam logic [3:0] SERVER      = 4'd14;
  localparam real        STROBE_LEAD = 0.05;
  localparam int         INIT_CYCLES = 512;

  // ============================================================================
  // Plusargs
  // ============================================================================

  real         core_period;
  real         band_period;
  real         band_offset;
  string       test_name;
  string       case_name;
  int unsigned seed;
  int          watchdog_us;
  int          set_cycles;
  bit          verbose;
  bit          started = 0;

  initial begin
    started     = 0;
    band_period = 10.0;
    band_offset = 3.71;
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 13.333;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("case=%s", case_name))
      case_name = "basic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("watchdog_us=%d", watchdog_us))
      watchdog_us = 0;
    if (!$value$plusargs("set_cycles=%d", set_cycles))
      set_cycles = 2400;
    verbose = $test$plusargs("verbose");
    started = 1;
  end

  // ============================================================================
  // Clocks and strobes
  // ============================================================================

  // Outputs are judged at a strobe just ahead of each rising edge, where they
  // hold the values that the edge samples, whatever the simulator's event order.
  logic   clk_core;
  logic   clk_band;
  event   core_strobe;
  event   band_strobe;
  longint core_cycle;
  longint band_cycle;
  realtime next_core_edge;
  realtime next_band_edge;

  initial begin
    clk_core   = 1'b0;
    core_cycle = 0;
    wait (started);
    forever begin
      #(core_period / 2.0 - STROBE_LEAD);
      core_cycle = core_cycle + 1;
      -> core_strobe;
      #(STROBE_LEAD);
      clk_core       = 1'b1;
      next_core_edge = $realtime + core_period;
      #(core_period / 2.0);
      clk_core = 1'b0;
    end
  end

  initial begin
    clk_band   = 1'b0;
    band_cycle = 0;
    wait (started);
    #(band_offset);
    forever begin
      #(band_period / 2.0 - STROBE_LEAD);
      band_cycle = band_cycle + 1;
      -> band_strobe;
      #(STROBE_LEAD);
      clk_band       = 1'b1;
      next_band_edge = $realtime + band_period;
      #(band_period / 2.0);
      clk_band = 1'b0;
    end
  end

  // ============================================================================
  // Device under test
  // ============================================================================

  logic        rst_core_n;
  logic        test_mode = 1'b0;
  logic        rst_band_n;
  logic        band_mark;
  logic [95:0] band_data;
  logic [3:0]  band_valid;
  logic [31:0] ring_in_data;
  logic        ring_in_valid;
  logic        ring_in_ready;
  logic [31:0] ring_out_data;
  logic        ring_out_valid;
  logic        ring_out_ready;
  logic [47:0] coef_data;
  logic        coef_valid;
  logic        coef_epoch;
  logic [7:0]  scan_out;

  bmc dut (
    .clk_band       (clk_band),
    .rst_band_n     (rst_band_n),
    .band_mark      (band_mark),
    .band0_sample   (band_data[23:0]),
    .band1_sample   (band_data[47:24]),
    .band2_sample   (band_data[71:48]),
    .band3_sample   (band_data[95:72]),
    .band0_valid    (band_valid[0]),
    .band1_valid    (band_valid[1]),
    .band2_valid    (band_valid[2]),
    .band3_valid    (band_valid[3]),
    .clk_core       (clk_core),
    .rst_core_n     (rst_core_n),
    .ring_in_data   (ring_in_data),
    .ring_in_valid  (ring_in_valid),
    .ring_in_ready  (ring_in_ready),
    .ring_out_data  (ring_out_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_ready (ring_out_ready),
    .coef_data      (coef_data),
    .coef_valid     (coef_valid),
    .coef_epoch     (coef_epoch),
    .test_mode      (test_mode),
    .scan_en        (1'b0),
    .scan_in        (8'd0),
    .scan_out       (scan_out)
  );

  // ============================================================================
  // Verdict
  // ============================================================================

  // The first failure ends the run. Code of the same time step still runs
  // after $finish, so a later failure or a pass is not printed.
  bit failed = 0;

  initial begin
    failed = 0;
  end

  function automatic void fail(input string reason);
    if (!failed)
      $display("BENCH FAIL: %s (core cycle %0d, band cycle %0d, %0.3f ns)", reason, core_cycle, band_cycle,
               $realtime);
    failed = 1;
    $finish;
  endfunction

  task automatic pass();
    if (failed)
      return;
    $display("bmc_tb: %0d core cycles, %0d epoch streams since the last core reset, %0d ring words in, %0d out",
             core_cycle, observed_cycle.size(), ring_words_in, ring_words_out);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    int limit;
    wait (started);
    limit = watchdog_us;
    if (limit == 0) begin
      case (test_name)
        "full_scale_256": limit = 20000;
        "reset_core":     limit = 12000;
        "reset_band":     limit = 8000;
        "reset_both":     limit = 8000;
        default:          limit = 4000;
      endcase
      limit = scaled(limit);
    end
    #(limit * 1000.0);
    fail($sformatf("watchdog after %0d us in test %s", limit, test_name));
  end

  // ============================================================================
  // Random numbers
  // ============================================================================

  // The bench keeps its own generator, so that a run repeats from its seed
  // whatever the simulator does with $urandom.
  longint unsigned random_state;

  function automatic int unsigned random32();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 7;
    random_state ^= random_state << 17;
    return random_state[31:0];
  endfunction

  function automatic int random_range(input int low, input int high);
    return low + int'(random32() % (high - low + 1));
  endfunction

  // ============================================================================
  // Set period
  // ============================================================================

  // Waits that depend on the set period are written for 2,400 core cycles a
  // set and scale with +set_cycles, the core cycles that the bench allows a
  // set. A gap between bursts lasts that long, so that the set before has
  // ended when the next burst comes.
  function automatic int scaled(input int cycles);
    return int'(longint'(cycles) * set_cycles / 2400);
  endfunction

  function automatic int band_gap();
    return int'($ceil(set_cycles * core_period / band_period));
  endfunction

  // ============================================================================
  // Resets
  // ============================================================================

  int     core_generation;
  longint core_release_cycle;
  realtime band_reset_time [$];
  int      band_release_index [$];

  initial begin
    rst_core_n         = 1'b0;
    rst_band_n         = 1'b0;
    core_generation    = 0;
    core_release_cycle = 0;
  end

  // Reset edges keep clear of the strobes and rising edges of both clocks,
  // where the bench could not tell which side of the edge they fell on.
  function automatic bit near_edge(input realtime at);
    realtime to_core;
    realtime to_band;
    to_core = next_core_edge - at;
    while (to_core < 0)
      to_core += core_period;
    while (to_core >= core_period)
      to_core -= core_period;
    to_band = next_band_edge - at;
    while (to_band < 0)
      to_band += band_period;
    while (to_band >= band_period)
      to_band -= band_period;
    return to_core < 0.12 || to_core > core_period - 0.02 || to_band < 0.12 || to_band > band_period - 0.02;
  endfunction

  task automatic core_reset(input real length_ns);
    while (near_edge($realtime) || near_edge($realtime + length_ns))
      #0.13;
    if (verbose)
      $display("%0d core reset", core_cycle);
    rst_core_n = 1'b0;
    #(length_ns);
    rst_core_n = 1'b1;
    core_release_cycle = core_cycle;
  endtask

  task automatic band_reset(input real length_ns);
    while (near_edge($realtime) || near_edge($realtime + length_ns))
      #0.13;
    if (verbose)
      $display("%0d band reset (band cycle %0d)", core_cycle, band_cycle);
    rst_band_n = 1'b0;
    band_reset_time.push_back($realtime);
    #(length_ns);
    rst_band_n = 1'b1;
    band_release_index.push_back(log_data.size());
    whole_frames = 0;
  endtask

  task automatic both_resets(input real band_ns, input real core_ns);
    fork
      band_reset(band_ns);
      core_reset(core_ns);
    join
  endtask

  // Starts a reset a given fraction of a core cycle after a falling core edge,
  // clear of the strobe that precedes the rising edge.
  task automatic core_phase(input int percent);
    @(negedge clk_core);
    #((core_period / 2.0 - 3.0 * STROBE_LEAD) * percent / 100.0);
  endtask

  // ============================================================================
  // Band driver
  // ============================================================================

  typedef struct packed {
    logic [3:0]  valid;
    logic        mark;
    logic        start;
    logic [95:0] data;
  } band_entry_t;

  band_entry_t band_queue [$];
  logic [95:0] stimulus [POINTS];
  bit          stimulus_on = 0;
  longint      band_count;
  logic        band_start;

  // sample cycles as the block saw them
  logic [95:0] log_data [$];
  bit          log_mark [$];
  int          burst_start_index [$];
  bit          log_enable;
  longint      last_sample_cycle;

  initial begin
    band_mark       = 1'b0;
    band_data       = '0;
    band_valid      = 4'h0;
    band_start      = 1'b0;
    band_count      = 0;
    stimulus_on     = 0;
    log_enable      = 1;
  end

  always @(negedge clk_band) begin
    band_entry_t entry;
    band_start = 1'b0;
    if (stimulus_on) begin
      band_valid = 4'hF;
      band_data  = stimulus[band_count % POINTS];
      band_mark  = (band_count % 8 == 0);
      band_count = band_count + 1;
    end else if (band_queue.size() > 0) begin
      entry      = band_queue.pop_front();
      band_valid = entry.valid;
      band_data  = entry.data;
      band_start = entry.start;
      if (&entry.valid) begin
        band_mark  = (band_count % 8 == 0);
        band_count = band_count + 1;
      end else begin
        band_mark = entry.mark;
      end
    end else begin
      band_valid = 4'h0;
      band_mark  = 1'b0;
    end
  end

  always @(band_strobe) begin
    if (&band_valid && log_enable) begin
      if (band_start)
        burst_start_index.push_back(log_data.size());
      log_data.push_back(band_data);
      log_mark.push_back(band_mark);
      last_sample_cycle = core_cycle;
    end
  end

  task automatic queue_sample(input logic [95:0] data, input bit start);
    band_entry_t entry;
    if (verbose && start)
      $display("%0d burst queued, log sample %0d", core_cycle, log_data.size() + band_queue.size());
    entry.valid = 4'hF;
    entry.mark  = 1'b0;
    entry.start = start;
    entry.data  = data;
    band_queue.push_back(entry);
  endtask

  // non-sample cycles, with junk on the ports when asked
  task automatic queue_gap(input int cycles, input bit junk);
    band_entry_t entry;
    for (int n = 0; n < cycles; n++) begin
      entry.valid = 4'h0;
      entry.mark  = 1'b0;
      entry.start = 1'b0;
      entry.data  = '0;
      if (junk) begin
        entry.valid = random32() % 2 ? 4'(random32()) & 4'h7 : 4'h0;
        entry.mark  = random32() % 4 == 0;
        entry.data  = {random32(), random32(), random32()};
      end
      band_queue.push_back(entry);
    end
  endtask

  task automatic band_drain();
    while (band_queue.size() > 0)
      @(negedge clk_band);
    @(negedge clk_band);
  endtask

  // bursts of one whole frame since the last band reset, which fill the
  // halves in turn
  int whole_frames;

  // the set to play next, filled by the generator or from a case, and sets
  // kept for later
  logic [95:0] new_set [POINTS];
  logic [95:0] sets [10][POINTS];

  task automatic play_set();
    for (int n = 0; n < POINTS; n++)
      queue_sample(new_set[n], n == 0);
    band_drain();
    whole_frames++;
  endtask

  // ============================================================================
  // Set generator
  // ============================================================================

  set_generator generator;

  task automatic make_set(input int kind);
    generator.make(kind);
    for (int n = 0; n < POINTS; n++)
      new_set[n] = generator.set[n];
  endtask

  task automatic store_set(input int k);
    for (int n = 0; n < POINTS; n++)
      sets[k][n] = new_set[n];
  endtask

  task automatic recall_set(input int k);
    for (int n = 0; n < POINTS; n++)
      new_set[n] = sets[k][n];
  endtask

  // ============================================================================
  // Ring driver
  // ============================================================================

  logic [31:0] ring_tx [$];
  bit          ring_taken;
  int          ring_idle_percent;
  int          ring_ready_percent;
  bit          ring_hold_ready_low;

  initial begin
    ring_in_data        = '0;
    ring_in_valid       = 1'b0;
    ring_out_ready      = 1'b1;
    ring_taken          = 0;
    ring_idle_percent   = 0;
    ring_ready_percent  = 100;
    ring_hold_ready_low = 0;
  end

  always @(negedge clk_core) begin
    if (ring_taken) begin
      void'(ring_tx.pop_front());
      ring_taken    = 0;
      ring_in_valid = 1'b0;
    end
    if (!ring_in_valid && ring_tx.size() > 0 && random_range(0, 99) >= ring_idle_percent) begin
      ring_in_valid = 1'b1;
      ring_in_data  = ring_tx[0];
    end
    if (ring_hold_ready_low)
      ring_out_ready = 1'b0;
    else
      ring_out_ready = random_range(0, 99) < ring_ready_percent;
  end

  function automatic logic [31:0] header(input int destination, input int source, input int opcode,
                                         input int length, input int tag, input int address);
    logic [3:0]  d;
    logic [3:0]  s;
    logic [2:0]  o;
    logic [1:0]  l;
    logic [5:0]  t;
    logic [11:0] a;
    d = destination[3:0];
    s = source[3:0];
    o = opcode[2:0];
    l = length[1:0];
    t = tag[5:0];
    a = address[11:0];
    return {1'b1, d, s, o, l, t, a};
  endfunction

  // ============================================================================
  // STATUS reads
  // ============================================================================

  // With epochs of three sets, a STATUS value of s sets and e epochs is a
  // state of the block only if s = 3e + r with r from 0 to 2, and bit 1 is set
  // exactly when r is not 0 (Gostyn-BMC Interface Specification, section 5).
  localparam logic [3:0] STATUS_SOURCE = 4'd9;

  bit          status_watch = 0;
  bit          status_stream = 0;
  longint      status_resume;
  int          status_tag;
  logic [31:0] status_last;
  longint      status_taken [$];

  initial begin
    status_watch  = 0;
    status_stream = 0;
    status_resume = 0;
    status_tag    = 0;
    status_last   = 32'h0000_0001;
  end

  function automatic void status_read(input logic [31:0] value, input longint taken);
    int sets_done;
    int epochs_done;
    int sets_open;
    sets_done   = int'(value[31:16]);
    epochs_done = int'(value[15:8]);
    sets_open   = sets_done - 3 * epochs_done;
    if ($isunknown(value) || value[7:2] != 6'd0 || value[0] != 1'b1 || sets_open < 0 || sets_open > 2
        || value[1] != (sets_open != 0))
      fail($sformatf("STATUS read taken in cycle %0d gave %08h: %0d sets, %0d epochs and bit 1 at %0d %s", taken,
                     value, sets_done, epochs_done, value[1], "are no state of epochs of three sets"));
    if (value[31:16] < status_last[31:16] || value[15:8] < status_last[15:8])
      fail($sformatf("STATUS read taken in cycle %0d gave %08h after %08h, a count went back", taken, value,
                     status_last));
    status_last = value;
    status_taken.push_back(taken);
  endfunction

  // Back-to-back STATUS reads
  always @(core_strobe) begin
    if (status_stream && ring_tx.size() == 0 && core_cycle + 1 >= status_resume) begin
      ring_tx.push_back(header(NODE, STATUS_SOURCE, 0, 0, status_tag, 8));
      status_tag = (status_tag + 1) % 64;
    end
  end

  // ============================================================================
  // Ring node expectations
  // ============================================================================

  typedef struct {
    logic [31:0] header;
    bit          is_read;
    bit          check;
    logic [31:0] value;
    int          tag;
    longint      taken;
  } response_t;

  logic [32:0] expect_forward [$];
  response_t   expect_response [$];
  logic [31:0] shadow [8];

  // input framing as the node must see it
  bit          in_packet;
  bit          in_local;
  int          in_remaining;
  int          in_count;
  logic [31:0] in_header;
  logic [15:0] in_data [3];

  // output framing
  bit          out_in_forward;
  int          out_response_left;
  response_t   out_response;
  logic [15:0] out_data [2];

  // results of the bench's own accesses
  logic [31:0] server_value;
  bit          server_done;
  int          next_tag;
  longint      ring_words_out;
  longint      ring_words_in;

  function automatic void shadow_reset();
    shadow = '{32'h424D_4301, 0, 1, 7, 64, 0, 0, 0};
  endfunction

  initial begin
    shadow_reset();
    in_packet         = 0;
    in_local          = 0;
    in_remaining      = 0;
    in_count          = 0;
    out_in_forward    = 0;
    out_response_left = 0;
    next_tag          = 0;
    ring_words_out    = 0;
    ring_words_in     = 0;
    server_done       = 0;
    server_value      = 0;
  end

  function automatic bit mapped(input int address);
    if (address <= 8)
      return 1;
    if (address >= 12'h100 && address < 12'h500 && (address & 8'hFF) < PAIRS)
      return 1;
    return 0;
  endfunction

  function automatic void shadow_write(input int address, input logic [31:0] value);
    case (address)
      1:       shadow[1] = value & 32'h1;
      2:       shadow[2] = value & 32'hF;
      3:       shadow[3] = value & 32'hFF;
      4, 5, 6, 7: shadow[address] = value;
      default: ;
    endcase
  endfunction

  function automatic bit valid_request(input logic [31:0] word);
    return (word[22:20] == 3'd0 && word[19:18] == 2'd0) || (word[22:20] == 3'd1 && word[19:18] == 2'd2);
  endfunction

  function automatic bit response_waiting();
    return expect_response.size() > 0 || out_response_left > 0;
  endfunction

  function automatic void local_complete();
    response_t   response;
    int          address;
    int          source;
    address = int'(in_header[11:0]);
    source  = int'(in_header[26:23]);
    response.tag     = int'(in_header[17:12]);
    response.taken   = core_cycle;
    response.check   = 0;
    response.value   = 0;
    response.is_read = 0;
    if (in_header[22:20] == 3'd0 && in_header[19:18] == 2'd0) begin
      response.header  = header(source, NODE, 2, 2, response.tag, address);
      response.is_read = 1;
      if (address < 8) begin
        response.check = 1;
        response.value = shadow[address];
      end else if (!mapped(address)) begin
        response.check = 1;
        response.value = 0;
      end
      expect_response.push_back(response);
    end else if (in_header[22:20] == 3'd1 && in_header[19:18] == 2'd2) begin
      shadow_write(address, {in_data[0], in_data[1]});
      response.header = header(source, NODE, 3, 0, response.tag, address);
      expect_response.push_back(response);
    end
  endfunction

  // A forwarded word carries a flag on its last word, so that the output side
  // knows where a packet ends, also when a header cuts it short.
  function automatic void forward_cut();
    if (in_packet && !in_local && in_remaining > 0) begin
      if (expect_forward.size() > 0)
        expect_forward[$][32] = 1'b1;
      else
        out_in_forward = 0;
    end
  endfunction

  function automatic void node_accept(input logic [31:0] word);
    ring_words_in++;
    if (word[31]) begin
      forward_cut();
      in_packet    = 1;
      in_header    = word;
      in_remaining = int'(word[19:18]);
      in_count     = 0;
      in_local     = (word[30:27] == NODE);
      if (!in_local) begin
        expect_forward.push_back({in_remaining == 0, word});
      end else begin
        if (valid_request(word)) begin
          if (response_waiting())
            fail($sformatf("local request %08h taken while a response waits", word));
          if (core_cycle - core_release_cycle < INIT_CYCLES)
            fail($sformatf("local request %08h taken %0d cycles after the core reset, before initialization ended",
                           word, core_cycle - core_release_cycle));
        end
        if (in_remaining == 0)
          local_complete();
      end
    end else if (in_packet && in_remaining > 0) begin
      in_remaining--;
      if (!in_local) begin
        expect_forward.push_back({in_remaining == 0, word});
      end else begin
        in_data[in_count] = word[15:0];
        in_count++;
        if (in_remaining == 0)
          local_complete();
      end
    end
  endfunction

  function automatic void ring_out_word(input logic [31:0] word);
    logic [31:0] value;
    logic [32:0] expected;
    ring_words_out++;
    if (out_response_left > 0) begin
      if (word[31:16] != 16'd0)
        fail($sformatf("response data word %08h has bits 31:16 set", word));
      out_data[2 - out_response_left] = word[15:0];
      out_response_left--;
      if (out_response_left == 0) begin
        value = {out_data[0], out_data[1]};
        if (out_response.check && value !== out_response.value)
          fail($sformatf("read of %03h returned %08h, expected %08h", out_response.header[11:0], value,
                         out_response.value));
        if (out_response.header[30:27] == SERVER) begin
          server_value = value;
          server_done  = 1;
        end
        if (status_watch && out_response.header[30:27] == STATUS_SOURCE && out_response.header[11:0] == 12'h008)
          status_read(value, out_response.taken);
      end
    end else if (word[31] && word[26:23] == NODE && (word[22:20] == 3'd2 || word[22:20] == 3'd3)) begin
      if (out_in_forward)
        fail($sformatf("response header %08h sent inside a forwarded packet", word));
      if (expect_response.size() == 0)
        fail($sformatf("response %08h without a request", word));
      out_response = expect_response.pop_front();
      if (word !== out_response.header)
        fail($sformatf("response header %08h, expected %08h", word, out_response.header));
      if (out_response.is_read)
        out_response_left = 2;
      else if (out_response.header[30:27] == SERVER)
        server_done = 1;
    end else begin
      if (expect_forward.size() == 0)
        fail($sformatf("ring output word %08h matches no forwarded word", word));
      expected = expect_forward.pop_front();
      if (word !== expected[31:0])
        fail($sformatf("forwarded word %08h, expected %08h", word, expected[31:0]));
      out_in_forward = !expected[32];
    end
  endfunction

  function automatic void ring_forget();
    expect_forward.delete();
    expect_response.delete();
    in_packet         = 0;
    in_remaining      = 0;
    out_in_forward    = 0;
    out_response_left = 0;
    shadow_reset();
  endfunction

  // ============================================================================
  // Ring transactions
  // ============================================================================

  // One process carries out every register access, so that the bench's many
  // accesses share one copy of the handshake code.
  bit          request_go = 0;
  bit          request_write;
  int          request_address;
  logic [31:0] request_value;
  logic [31:0] request_result;

  initial begin
    request_go = 0;
  end

  always begin
    int     tag;
    int     generation;
    longint start;
    wait (request_go);
    tag         = next_tag;
    next_tag    = (next_tag + 1) % 64;
    server_done = 0;
    generation  = core_generation;
    if (request_write) begin
      ring_tx.push_back(header(NODE, SERVER, 1, 2, tag, request_address));
      ring_tx.push_back({16'd0, request_value[31:16]});
      ring_tx.push_back({16'd0, request_value[15:0]});
    end else begin
      ring_tx.push_back(header(NODE, SERVER, 0, 0, tag, request_address));
    end
    start = core_cycle;
    while (!server_done) begin
      @(core_strobe);
      if (core_generation != generation)
        fail($sformatf("access to %03h lost to a core reset", request_address));
      if (core_cycle - start > 20000)
        fail($sformatf("no response to the access to %03h within 20000 cycles", request_address));
    end
    request_result = server_value;
    request_go     = 0;
  end

  task automatic ring_read(input int address, output logic [31:0] value);
    request_address = address;
    request_write   = 0;
    request_go      = 1;
    wait (!request_go);
    value = request_result;
  endtask

  task automatic ring_write(input int address, input logic [31:0] value);
    request_address = address;
    request_value   = value;
    request_write   = 1;
    request_go      = 1;
    wait (!request_go);
  endtask

  function automatic void expect_value(input int address, input logic [31:0] value, input logic [31:0] expected,
                                       input string what);
    if (value !== expected)
      fail($sformatf("%s: read %03h gave %08h, expected %08h", what, address, value, expected));
  endfunction

  task automatic ring_expect(input int address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    ring_read(address, value);
    expect_value(address, value, expected, what);
  endtask

  task automatic ring_idle();
    longint start;
    start = core_cycle;
    while (ring_tx.size() > 0 || expect_forward.size() > 0 || response_waiting() || ring_in_valid) begin
      @(core_strobe);
      if (core_cycle - start > 50000)
        fail("ring traffic did not drain");
    end
  endtask

  // ============================================================================
  // Stream monitor
  // ============================================================================

  logic [47:0] observed_words [$];
  longint      observed_cycle [$];
  realtime     observed_time  [$];
  int          observed_generation [$];
  longint      epoch_cycles   [$];
  int          epoch_log_index [$];
  int          stream_offset  [WORDS];
  bit          collecting;
  longint      stream_start;
  int          stream_count;
  logic [47:0] stream_words [WORDS];
  logic [31:0] baseline [PAIRS];
  int          epochs_since_reset;
  realtime     stream_start_time;
  logic [47:0] last_coef_data;
  bit          last_coef_epoch;
  bit          monitor_on = 0;

  initial begin
    for (int p = 0; p < PAIRS; p++) begin
      stream_offset[p] = 12 + 3 * p;
      baseline[p]      = COEF_ONE;
    end
    for (int r = 0; r < 3; r++)
      stream_offset[PAIRS + r] = 336 + 3 * r;
    collecting         = 0;
    stream_count       = 0;
    epochs_since_reset = 0;
    last_coef_epoch    = 0;
    last_coef_data     = '0;
    monitor_on         = 0;
  end

  function automatic void stream_check_epoch();
    stream_t     words;
    logic [15:0] delay;
    int          number;
    number = epochs_since_reset % 128;
    words  = stream_words;
    for (int p = 0; p < PAIRS; p++) begin
      if (words[p][47:40] != p[7:0] || words[p][38:32] != number[6:0])
        fail($sformatf("stream word %0d is %012h: pair or epoch field wrong (epoch %0d)", p, words[p], number));
      if (words[p][39] && words[p][31:0] != baseline[p])
        fail($sformatf("held pair %0d sent %08h, its stored coefficient is %08h", p, words[p][31:0], baseline[p]));
    end
    for (int r = 0; r < 3; r++) begin
      delay = stream_delay(words, r);
      if (words[PAIRS + r] != delay_word(r, number, delay))
        fail($sformatf("delay word %0d is %012h, the coefficients give %012h", r, words[PAIRS + r],
                       delay_word(r, number, delay)));
    end
    for (int p = 0; p < PAIRS; p++)
      baseline[p] = words[p][31:0];
    for (int w = 0; w < WORDS; w++)
      observed_words.push_back(words[w]);
    observed_cycle.push_back(stream_start);
    observed_time.push_back(stream_start_time);
    observed_generation.push_back(core_generation);
    epochs_since_reset++;
  endfunction

  function automatic void stream_monitor();
    longint offset;
    if (!rst_core_n) begin
      if (coef_valid !== 1'b0 || coef_epoch !== 1'b0)
        fail("coef_valid or coef_epoch high while rst_core_n is low");
      last_coef_data  = coef_data;
      last_coef_epoch = 0;
      return;
    end
    if (coef_epoch !== 1'b0 && coef_epoch !== 1'b1)
      fail("coef_epoch unknown after reset");
    if (coef_valid !== 1'b0 && coef_valid !== 1'b1)
      fail("coef_valid unknown after reset");
    if (coef_epoch) begin
      if (last_coef_epoch)
        fail("coef_epoch high for more than one cycle");
      if (collecting)
        fail($sformatf("coef_epoch while the previous stream has sent %0d of 99 words", stream_count));
      collecting   = 1;
      stream_start = core_cycle;
      stream_start_time = $realtime;
      stream_count = 0;
      epoch_cycles.push_back(core_cycle);
      epoch_log_index.push_back(log_data.size());
    end
    last_coef_epoch = coef_epoch;
    if (coef_valid) begin
      if (!collecting)
        fail($sformatf("coef_valid outside an epoch-end stream, data %012h", coef_data));
      offset = core_cycle - stream_start;
      if (offset != stream_offset[stream_count])
        fail($sformatf("stream word %0d came %0d cycles after coef_epoch, expected %0d", stream_count, offset,
                       stream_offset[stream_count]));
      stream_words[stream_count] = coef_data;
      stream_count++;
      if (stream_count == WORDS) begin
        collecting = 0;
        stream_check_epoch();
      end
    end else begin
      if (collecting && core_cycle - stream_start >= stream_offset[stream_count])
        fail($sformatf("stream word %0d missing at %0d cycles after coef_epoch", stream_count,
                       stream_offset[stream_count]));
      if (coef_data !== last_coef_data)
        fail($sformatf("coef_data changed from %012h to %012h with coef_valid low", last_coef_data, coef_data));
    end
    last_coef_data = coef_data;
  endfunction

  function automatic void stream_forget();
    collecting         = 0;
    epochs_since_reset = 0;
    for (int p = 0; p < PAIRS; p++)
      baseline[p] = COEF_ONE;
  endfunction

  // ============================================================================
  // Strobe checks
  // ============================================================================

  always @(core_strobe) begin
    if (monitor_on) begin
      if (!rst_core_n || core_cycle - core_release_cycle < INIT_CYCLES) begin
        if (ring_in_ready !== 1'b0)
          fail($sformatf("ring_in_ready high %0d cycles after the release of rst_core_n, before initialization ended",
                         core_cycle - core_release_cycle));
        if (!rst_core_n && ring_out_valid !== 1'b0)
          fail("ring_out_valid high while rst_core_n is low");
      end
      if (rst_core_n && (ring_in_ready === 1'bx || ring_out_valid === 1'bx))
        fail("ring handshake unknown after reset");
      if (verbose && ring_in_valid && ring_in_ready)
        $display("%0d ring in  %08h", core_cycle, ring_in_data);
      if (verbose && ring_out_valid && ring_out_ready)
        $display("%0d ring out %08h", core_cycle, ring_out_data);
      if (verbose && coef_epoch)
        $display("%0d coef_epoch", core_cycle);
      if (ring_in_valid && ring_in_ready) begin
        ring_taken = 1;
        node_accept(ring_in_data);
      end
      if (ring_out_valid && ring_out_ready)
        ring_out_word(ring_out_data);
      stream_monitor();
    end
  end

  always @(negedge rst_core_n) begin
    core_generation++;
    ring_forget();
    stream_forget();
  end

  // ============================================================================
  // Epochs
  // ============================================================================

  bmc_reference reference;
  int           epochs_taken;

  // A missing epoch is reported with STATUS, whose set count tells a frame that
  // was never taken from an epoch that never closed.
  task automatic fail_with_status(input string what);
    logic [31:0] status;
    ring_read(8, status);
    fail($sformatf("%s; STATUS %08h: %0d sets and %0d epochs completed since the core reset, epoch in progress %0d",
                   what, status, status[31:16], status[15:8], status[1]));
  endtask

  task automatic wait_epochs(input int count, input int timeout_cycles);
    longint start;
    start = core_cycle;
    while (observed_cycle.size() < count && core_cycle - start <= timeout_cycles)
      @(core_strobe);
    if (observed_cycle.size() < count)
      fail_with_status($sformatf("%0d epoch streams seen, %0d expected within %0d cycles", observed_cycle.size(),
                                 count, timeout_cycles));
  endtask

  function automatic void observed_stream(input int epoch, output stream_t words);
    for (int w = 0; w < WORDS; w++)
      words[w] = observed_words[WORDS * epoch + w];
  endfunction

  function automatic int stream_mismatch(input stream_t expected, input int epoch);
    for (int w = 0; w < WORDS; w++)
      if (observed_words[WORDS * epoch + w] !== expected[w])
        return w;
    return -1;
  endfunction

  function automatic void compare_epoch(input int epoch, input stream_t expected, input string what);
    int w;
    w = stream_mismatch(expected, epoch);
    if (w >= 0)
      fail($sformatf("%s: epoch %0d stream word %0d is %012h, expected %012h", what, epoch, w,
                     observed_words[WORDS * epoch + w], expected[w]));
  endfunction

  // the frame of the log that starts at a sample index
  function automatic void log_set(input int start);
    for (int n = 0; n < POINTS; n++)
      new_set[n] = log_data[start + n];
  endfunction

  // ============================================================================
  // Set search
  // ============================================================================

  // With an epoch length of one, each epoch's stream names its set: the bench
  // tries the frames that the capture rules allow, nearest first.
  bit      search_on = 0;
  int      search_floor;
  int      search_latest;
  int      used_starts [$];
  int      matched_starts [$];
  bit      core_reset_seen;
  int      reset_floor;
  int      release_index;
  int      swap_high;

  // a frame that ends this many samples after the release of rst_core_n can
  // still be seen ready in the same core cycle as one that ended before it
  localparam int READY_SLACK = 8;

  initial begin
    search_floor    = 0;
    search_latest   = -POINTS;
    core_reset_seen = 0;
    reset_floor     = 0;
    release_index   = 0;
    swap_high       = -1;
  end

  function automatic bit search_allowed(input int start, input int low, input int high, input int older_low);
    if (start > high)
      return 0;
    if (start < low && (start < older_low || start > swap_high))
      return 0;
    if (!log_mark[start])
      return 0;
    if (start inside {used_starts})
      return 0;
    return 1;
  endfunction

  function automatic bit try_start(input int start, input int epoch);
    bit          closed;
    log_set(start);
    reference.save();
    closed = reference.run_set(new_set);
    if (closed && stream_mismatch(reference.words, epoch) < 0)
      return 1;
    reference.restore();
    return 0;
  endfunction

  // Sets come in capture order. When both halves were ready at the release of
  // rst_core_n, the first set after it reads half 0, which may hold the newer
  // frame, so the second set may then take the older one. A band reset since
  // excludes both.
  function automatic void search_epoch(input int epoch);
    int low;
    int high;
    int band_low;
    int older_low;
    int oldest;
    int ack_first;
    int tried [$];
    int candidates [$];
    bit found;
    int start;
    band_low = 0;
    for (int k = 0; k < band_reset_time.size(); k++)
      if (band_reset_time[k] < observed_time[epoch] - 2.0 * core_period && band_release_index[k] > band_low)
        band_low = band_release_index[k];
    low = search_floor > band_low ? search_floor : band_low;
    if (epoch != 1)
      swap_high = -1;
    older_low = reset_floor > band_low ? reset_floor : band_low;
    if (swap_high < older_low)
      swap_high = -1;
    high = log_data.size() - POINTS;
    candidates.push_back(low);
    candidates.push_back(search_latest + POINTS);
    foreach (burst_start_index[k])
      if (burst_start_index[k] >= low)
        candidates.push_back(burst_start_index[k]);
    for (int k = 0; k < band_release_index.size(); k++)
      for (int n = band_release_index[k]; n < band_release_index[k] + 80; n++)
        if (n >= low)
          candidates.push_back(n);

    // Under continuous frames a half frees at the acknowledge after pass 1,
    // which starts close to the last coef_epoch, and the next capture starts
    // at the mark after that.
    oldest    = swap_high >= 0 ? older_low : low;
    ack_first = int'(after_ack(-64) * core_period / band_period);
    for (int k = epoch_log_index.size() - 1; k >= 0 && epoch_log_index[k] + ack_first + 256 > oldest; k--)
      for (int n = epoch_log_index[k] + ack_first; n < epoch_log_index[k] + ack_first + 256; n++)
        candidates.push_back(n);
    for (int n = low; n <= high; n++)
      candidates.push_back(n);
    for (int n = swap_high; n >= older_low && swap_high >= 0; n--)
      candidates.push_back(n);
    found = 0;
    foreach (candidates[k]) begin
      start = candidates[k];
      if (!search_allowed(start, low, high, older_low))
        continue;
      if (start inside {tried})
        continue;
      tried.push_back(start);
      if (try_start(start, epoch)) begin
        found = 1;
        break;
      end
      if (tried.size() > 2000)
        break;
    end
    if (!found) begin
      for (int n = (low > 2048 ? low - 2048 : 0); n < low; n++)
        if (log_mark[n] && try_start(n, epoch))
          fail($sformatf("epoch %0d took the frame at sample %0d, which an earlier set or a band reset excludes",
                         epoch, n));
      for (int n = low; n <= high; n++)
        if (!log_mark[n] && try_start(n, epoch))
          fail($sformatf("epoch %0d took the frame starting at sample %0d, which band_mark did not mark", epoch, n));
      if (verbose && tried.size() > 0) begin
        tried[0] = search_latest + POINTS;
        log_set(tried[0]);
        reference.save();
        void'(reference.run_set(new_set));
        for (int w = 0; w < WORDS; w++)
          if (reference.words[w] !== observed_words[WORDS * epoch + w])
            $display("frame at sample %0d, word %0d: %012h observed, %012h expected", tried[0], w,
                     observed_words[WORDS * epoch + w], reference.words[w]);
        reference.restore();
      end
      fail($sformatf("epoch %0d matches no frame the capture rules allow (samples %0d to %0d, %0d tried)", epoch, low,
                     high, tried.size()));
    end
    if (verbose)
      $display("%0d epoch %0d is the frame at sample %0d (floor %0d, %0d tried)", core_cycle, epoch, start, low,
               tried.size());
    used_starts.push_back(start);
    matched_starts.push_back(start);
    if (start > search_latest)
      search_latest = start;
    search_floor = search_latest + POINTS;

    // the first set after a core reset leaves room for an older frame only if
    // it ended before the release
    swap_high = -1;
    if (epoch == 0 && core_reset_seen && start + POINTS <= release_index && start - POINTS >= older_low)
      swap_high = start - POINTS;
  endfunction

  // An older frame that the first set after the last release skipped may
  // still wait, so a second core reset before it comes keeps its floor.
  function automatic void search_after_core_reset();
    if (swap_high >= 0)
      search_floor = reset_floor;
    reset_floor     = search_floor;
    release_index   = log_data.size() + READY_SLACK;
    core_reset_seen = 1;
  endfunction

  // after both resets nothing captured before is read again
  function automatic void search_restart();
    search_on       = 1;
    search_floor    = log_data.size();
    search_latest   = search_floor - POINTS;
    core_reset_seen = 0;
    swap_high       = -1;
  endfunction

  // epochs are matched as they arrive while the search is on

  always @(core_strobe) begin
    if (search_on && epochs_taken < observed_cycle.size()) begin
      search_epoch(epochs_taken);
      epochs_taken++;
    end
  end

  task automatic search_all();
    wait (!search_on || epochs_taken >= observed_cycle.size());
  endtask

  // ============================================================================
  // Common steps
  // ============================================================================

  task automatic wait_core(input int cycles);
    repeat (cycles) @(core_strobe);
  endtask

  task automatic wait_initialized();
    logic [31:0] status;
    ring_read(8, status);
    if (status[0] !== 1'b1)
      fail($sformatf("STATUS %08h after initialization has bit 0 low", status));
  endtask

  // power-on: both resets, the monitors armed once reset has acted
  task automatic start_block();
    rst_core_n = 1'b0;
    rst_band_n = 1'b0;
    wait_core(4);
    monitor_on = 1;
    fork
      band_reset(30.0);
      core_reset(40.0);
    join
    reference = new();
    epochs_taken = 0;
    wait_initialized();
  endtask

  task automatic config_write(input int address, input logic [31:0] value);
    ring_write(address, value);
    reference.write(address, value);
  endtask

  // epochs observed and taken are counted from the last core reset on
  function automatic void forget_epochs();
    observed_words.delete();
    observed_cycle.delete();
    observed_time.delete();
    observed_generation.delete();
    epochs_taken = 0;
  endfunction

  task automatic check_reset_registers(input string what);
    ring_expect(0, 32'h424D_4301, what);
    ring_expect(1, 0, what);
    ring_expect(2, 1, what);
    ring_expect(3, 7, what);
    ring_expect(4, 64, what);
    ring_expect(5, 0, what);
    ring_expect(6, 0, what);
    ring_expect(7, 0, what);
  endtask

  task automatic check_memories(input string what, input int stride);
    for (int p = 0; p < PAIRS; p += stride) begin
      ring_expect(12'h100 + p, reference.coef[p], what);
      ring_expect(12'h200 + p, reference.residual_re[p], what);
      ring_expect(12'h300 + p, reference.residual_im[p], what);
      ring_expect(12'h400 + p, reference.residual_power[p], what);
    end
  endtask

  task automatic check_status(input string what);
    logic [31:0] expected;
    expected = reference.read(8);
    ring_expect(8, expected, what);
  endtask

  // ============================================================================
  // File cases
  // ============================================================================

  logic [95:0] case_frames    [65536];
  logic [31:0] case_config    [256];
  logic [31:0] case_meta      [4];
  logic [47:0] case_stream    [99 * 64];
  logic [31:0] case_residual  [384];
  logic [31:0] case_registers [18];
  logic [31:0] case_target    [97];
  int          case_sets;
  int          case_epochs;
  int          case_lines;

  function automatic string case_file(input string file);
    return {"tests/cases/", case_name, "/", file};
  endfunction

  task automatic load_case(input bit stream_case);
    for (int k = 0; k < 4; k++)
      case_meta[k] = 'x;
    $readmemh(case_file("meta.hex"), case_meta);
    if ($isunknown(case_meta[0]) || $isunknown(case_meta[1]) || $isunknown(case_meta[2]))
      fail($sformatf("case %s has no readable meta.hex", case_name));
    case_sets   = int'(case_meta[0]);
    case_epochs = int'(case_meta[1]);
    case_lines  = int'(case_meta[2]);
    if (case_lines > 0) begin
      for (int k = 0; k < 4 * case_lines; k++)
        case_config[k] = 'x;
      $readmemh(case_file("config.hex"), case_config);
      if ($isunknown(case_config[4 * case_lines - 1]))
        fail($sformatf("case %s: config.hex holds fewer than %0d lines", case_name, case_lines));
    end
    if (stream_case) begin
      if ($isunknown(case_meta[3]))
        fail($sformatf("case %s: meta.hex has no first checked epoch", case_name));
      stimulus[POINTS - 1] = 'x;
      $readmemh(case_file("stimulus.hex"), stimulus);
      case_target[96] = 'x;
      $readmemh(case_file("target.hex"), case_target);
      if ($isunknown(stimulus[POINTS - 1]) || $isunknown(case_target[96]))
        fail($sformatf("case %s: stimulus.hex or target.hex missing or short", case_name));
      return;
    end
    if (case_sets * POINTS > 65536 || case_epochs > 64)
      fail($sformatf("case %s is larger than the bench holds", case_name));
    case_frames[case_sets * POINTS - 1] = 'x;
    $readmemh(case_file("frames.hex"), case_frames);
    case_stream[WORDS * case_epochs - 1] = 'x;
    $readmemh(case_file("stream.hex"), case_stream);
    case_residual[383] = 'x;
    $readmemh(case_file("residual.hex"), case_residual);
    case_registers[17] = 'x;
    $readmemh(case_file("registers.hex"), case_registers);
    if ($isunknown(case_frames[case_sets * POINTS - 1]) || $isunknown(case_stream[WORDS * case_epochs - 1])
        || $isunknown(case_residual[383]) || $isunknown(case_registers[17]))
      fail($sformatf("case %s: frames, stream, residual or registers file missing or short", case_name));
  endtask

  function automatic void case_set(input int s);
    for (int n = 0; n < POINTS; n++)
      new_set[n] = case_frames[POINTS * s + n];
  endfunction

  // config lines of an epoch, written while idle (0) or during the epoch before (1)
  function automatic bit case_line(input int line, input int epoch, input int written_during);
    return int'(case_config[4 * line]) == epoch && int'(case_config[4 * line + 1]) == written_during;
  endfunction

  // The bench's reference runs the case as the model did, so that the two are
  // seen to agree before the block is judged.
  function automatic void check_reference_on_case();
    bmc_reference model;
    logic [95:0]  set [POINTS];
    int           epoch;
    model = new();
    epoch = 0;
    for (int s = 0; s < case_sets; s++) begin
      if (model.sets_in_epoch == 0)
        for (int line = 0; line < case_lines; line++)
          if (int'(case_config[4 * line]) == epoch)
            model.write(int'(case_config[4 * line + 2]), case_config[4 * line + 3]);
      case_set(s);
      if (model.run_set(new_set)) begin
        for (int w = 0; w < WORDS; w++)
          if (model.words[w] !== case_stream[WORDS * epoch + w])
            fail($sformatf("bench reference differs from case %s at epoch %0d word %0d: %012h against %012h",
                           case_name, epoch, w, model.words[w], case_stream[WORDS * epoch + w]));
        epoch++;
      end
    end
    if (epoch != case_epochs)
      fail($sformatf("bench reference closes %0d epochs in case %s, the case %0d", epoch, case_name, case_epochs));
  endfunction

  task automatic run_file_case();
    stream_t     expected;
    logic [31:0] value;
    int          epoch;
    int          current;
    bit          first;
    longint      burst_end;

    load_case(0);
    check_reference_on_case();
    start_block();

    epoch = 0;
    for (int s = 0; s < case_sets; s++) begin
      current = epoch;
      first   = (reference.sets_in_epoch == 0);
      if (first) begin
        wait_epochs(epoch, scaled(40000));
        for (int line = 0; line < case_lines; line++)
          if (case_line(line, epoch, 0))
            ring_write(int'(case_config[4 * line + 2]), case_config[4 * line + 3]);
        for (int line = 0; line < case_lines; line++)
          if (int'(case_config[4 * line]) == epoch)
            reference.write(int'(case_config[4 * line + 2]), case_config[4 * line + 3]);
      end
      check_status($sformatf("case %s STATUS before set %0d", case_name, s));
      case_set(s);
      play_set();
      burst_end = core_cycle;
      if (reference.run_set(new_set))
        epoch++;
      queue_gap(band_gap(), 1);

      // writes for the next epoch, made once this epoch's first set is taken
      if (first) begin
        while (core_cycle < burst_end + 600)
          @(core_strobe);
        for (int line = 0; line < case_lines; line++)
          if (case_line(line, current + 1, 1)) begin
            ring_write(int'(case_config[4 * line + 2]), case_config[4 * line + 3]);
            ring_read(int'(case_config[4 * line + 2]), value);
          end
      end
      band_drain();
    end

    wait_epochs(case_epochs, scaled(40000));
    wait_core(400);
    if (observed_cycle.size() != case_epochs)
      fail($sformatf("%0d epoch streams for the %0d of case %s", observed_cycle.size(), case_epochs, case_name));
    for (int e = 0; e < case_epochs; e++) begin
      for (int w = 0; w < WORDS; w++)
        expected[w] = case_stream[WORDS * e + w];
      compare_epoch(e, expected, {"case ", case_name});
    end

    for (int k = 0; k < 9; k++)
      ring_expect(int'(case_registers[2 * k]), case_registers[2 * k + 1], {"case ", case_name, " registers"});
    for (int block = 0; block < 4; block++)
      for (int p = 0; p < PAIRS; p++) begin
        ring_read((block == 3 ? 12'h100 : 12'h200 + 12'h100 * block) + p, value);
        if (value !== case_residual[PAIRS * block + p])
          fail($sformatf("case %s: %s of pair %0d reads %08h, expected %08h", case_name,
                         block == 3 ? "COEF" : "residual", p, value, case_residual[PAIRS * block + p]));
      end
    pass();
  endtask

  // ============================================================================
  // Continuous stream
  // ============================================================================

  // bins of the 32 mark-aligned rotations of the periodic stimulus
  int offset_lower_re [32][PAIRS];
  int offset_lower_im [32][PAIRS];
  int offset_upper_re [32][PAIRS];
  int offset_upper_im [32][PAIRS];

  function automatic void prepare_offsets();
    logic [95:0] set [POINTS];
    for (int k = 0; k < 32; k++) begin
      for (int n = 0; n < POINTS; n++)
        set[n] = stimulus[(8 * k + n) % POINTS];
      reference.load_set(set);
      offset_lower_re[k] = reference.lower_re;
      offset_lower_im[k] = reference.lower_im;
      offset_upper_re[k] = reference.upper_re;
      offset_upper_im[k] = reference.upper_im;
    end
  endfunction

  // an epoch of one set from the stimulus: returns the rotation, or -1
  function automatic int match_offset(input int epoch);
    for (int k = 0; k < 32; k++) begin
      reference.lower_re = offset_lower_re[k];
      reference.lower_im = offset_lower_im[k];
      reference.upper_re = offset_upper_re[k];
      reference.upper_im = offset_upper_im[k];
      reference.save();
      if (reference.run_loaded_set() && stream_mismatch(reference.words, epoch) < 0)
        return k;
      reference.restore();
    end
    return -1;
  endfunction

  function automatic int target_miss(input int epoch, input int p, input int tolerance);
    logic [31:0] word;
    int          miss_re;
    int          miss_im;
    word    = observed_words[WORDS * epoch + p][31:0];
    miss_re = coef_re(word) - coef_re(case_target[p]);
    miss_im = coef_im(word) - coef_im(case_target[p]);
    if (miss_re < 0)
      miss_re = -miss_re;
    if (miss_im < 0)
      miss_im = -miss_im;
    return miss_re > miss_im ? miss_re : miss_im;
  endfunction

  task automatic check_target(input int first_epoch, input int last_epoch);
    int tolerance;
    int miss;
    tolerance = int'(case_target[96]);
    for (int e = first_epoch; e <= last_epoch; e++)
      for (int p = 0; p < PAIRS; p++) begin
        miss = target_miss(e, p, tolerance);
        if (miss > tolerance)
          fail($sformatf("case %s epoch %0d pair %0d: %08h is %0d LSB from the target %08h, tolerance %0d",
                         case_name, e, p, observed_words[WORDS * e + p][31:0], miss, case_target[p], tolerance));
      end
  endtask

  // Under continuous frames the next set starts before coef_epoch, so a write
  // made after an epoch's stream lands in the epoch that already runs and
  // applies to the one after it. The bench's copy takes each write only once
  // the epoch in progress at the write has been matched.
  task automatic workload_settings_between_epochs(input int first_epoch, input int count);
    logic [31:0] control;
    logic [31:0] step;
    logic [31:0] mask;
    bit          waiting;

    waiting = 0;
    for (int e = first_epoch; e < first_epoch + count; e++) begin
      wait_epochs(e + 1, scaled(6000));
      if (match_offset(e) < 0)
        fail($sformatf("workload epoch %0d matches none of the 32 frames with the settings of its start", e));
      if (waiting) begin
        reference.write(1, control);
        reference.write(2, step);
        reference.write(6, mask);
        waiting = 0;
      end
      if (e == first_epoch + count - 1)
        break;

      // freeze, step and region 1 mask for the epoch after next
      control = (e - first_epoch == 2);
      step    = random_range(0, 3);
      mask    = random32();
      ring_write(1, control);
      ring_write(2, step);
      ring_write(6, mask);
      waiting = 1;
    end
  endtask

  task automatic run_workload();
    int     epochs;
    int     match;
    longint interval;
    longint longest;
    longint shortest;

    case_name = "workload";
    load_case(1);
    start_block();
    for (int line = 0; line < case_lines; line++)
      if (int'(case_config[4 * line + 2]) != 3)
        config_write(int'(case_config[4 * line + 2]), case_config[4 * line + 3]);
    config_write(3, 0);
    prepare_offsets();

    epochs      = 10;
    band_count  = 8 * random_range(0, 31) + random_range(0, 7);
    stimulus_on = 1;
    for (int e = 0; e < epochs; e++) begin
      wait_epochs(e + 1, scaled(6000));
      match = match_offset(e);
      if (match < 0)
        fail($sformatf("workload epoch %0d matches none of the 32 mark-aligned frames of the stimulus", e));
    end

    longest  = 0;
    shortest = 1 << 30;
    for (int e = 3; e < epochs; e++) begin
      interval = epoch_cycles[e] - epoch_cycles[e - 1];
      if (interval > longest)
        longest = interval;
      if (interval < shortest)
        shortest = interval;
    end
    $display("workload: %0d epochs of one set, %0d to %0d core cycles between coef_epoch pulses", epochs, shortest,
             longest);
    $display("FIGURE frame_set_cycles %0d", longest);
    check_target(int'(case_meta[3]), epochs - 1);
    workload_settings_between_epochs(epochs, 5);
    stimulus_on = 0;

    // Frames still held finish their epochs before the registers are read.
    // Two sets can still wait, which with one pipe takes longer than 7,000
    // cycles.
    wait_core(2 * longest + 1000 > 7000 ? int'(2 * longest + 1000) : 7000);
    for (int e = epochs + 5; e < observed_cycle.size(); e++)
      if (match_offset(e) < 0)
        fail($sformatf("workload epoch %0d matches none of the 32 mark-aligned frames", e));
    check_memories("workload registers", 1);
    check_status("workload STATUS");
    pass();
  endtask

  task automatic run_phase();
    case_name = "phase";
    load_case(1);
    start_block();
    for (int line = 0; line < case_lines; line++)
      config_write(int'(case_config[4 * line + 2]), case_config[4 * line + 3]);

    // The leading pairs carry no tone, so masking them leaves the target as it
    // is while the first coefficient word must still come 12 cycles after the
    // marker.
    config_write(5, 32'h0000_000F);

    // The combiner's count is five samples ahead of the first sample after the
    // band reset, so a capture that followed its own count from reset would miss
    // the mark.
    band_count  = 5;
    stimulus_on = 1;
    wait_epochs(case_epochs, 8 * set_cycles * case_epochs);
    stimulus_on = 0;
    for (int e = 0; e < case_epochs; e++)
      for (int p = 0; p < 4; p++)
        if (!observed_words[WORDS * e + p][39])
          fail($sformatf("masked pair %0d not held in epoch %0d", p, e));
    check_target(int'(case_meta[3]), case_epochs - 1);
    pass();
  endtask

  task automatic run_full_scale_256();
    case_name = "full_scale_256";
    run_file_case();
  endtask

  // ============================================================================
  // Ring
  // ============================================================================

  function automatic int random_other_node();
    int node;
    node = random_range(0, 15);
    while (node == NODE || node == SERVER)
      node = random_range(0, 15);
    return node;
  endfunction

  function automatic int random_address();
    case (random_range(0, 5))
      0:       return random_range(0, 8);
      1:       return random_range(9, 12'hFF);
      2:       return 12'h100 * random_range(1, 4) + random_range(0, PAIRS - 1);
      3:       return 12'h100 * random_range(1, 4) + random_range(PAIRS, 255);
      4:       return random_range(12'h500, 12'hFFF);
      default: return random_range(1, 7);
    endcase
  endfunction

  // data word with bits 30:16 set, which the node ignores on receipt
  function automatic logic [31:0] data_word(input logic [15:0] value, input bit junk);
    logic [14:0] upper;
    upper = junk ? 15'(random32()) : 15'd0;
    return {1'b0, upper, value};
  endfunction

  // one packet of the random traffic
  task automatic queue_random_packet(input bit allow_writes);
    int          kind;
    int          length;
    int          opcode;
    int          sent;
    logic [31:0] value;
    kind = random_range(0, 99);
    if (kind < 40) begin
      length = random_range(0, 3);
      ring_tx.push_back(header(random_other_node(), random_other_node(), random_range(0, 7), length,
                               random_range(0, 63), random_range(0, 4095)));
      for (int k = 0; k < length; k++)
        ring_tx.push_back({1'b0, 31'(random32())});
    end else if (kind < 60) begin
      ring_tx.push_back(header(NODE, random_other_node(), 0, 0, random_range(0, 63), random_address()));
    end else if (kind < 75 && allow_writes) begin
      value = random32();
      ring_tx.push_back(header(NODE, random_other_node(), 1, 2, random_range(0, 63), random_address()));
      ring_tx.push_back(data_word(value[31:16], random32() % 2));
      ring_tx.push_back(data_word(value[15:0], random32() % 2));
    end else if (kind < 83) begin
      // opcode and length that do not make a request
      opcode = random_range(0, 7);
      length = random_range(0, 3);
      if ((opcode == 0 && length == 0) || (opcode == 1 && length == 2))
        opcode = random_range(2, 7);
      if (!allow_writes && opcode == 1)
        opcode = 4;
      ring_tx.push_back(header(NODE, random_other_node(), opcode, length, random_range(0, 63), random_address()));
      for (int k = 0; k < length; k++)
        ring_tx.push_back(data_word(16'(random32()), 1));
    end else if (kind < 90) begin
      repeat (random_range(1, 3))
        ring_tx.push_back({1'b0, 31'(random32())});
    end else begin
      // cut short by the next header
      length = random_range(1, 3);
      sent   = random_range(0, length - 1);
      if (random32() % 2)
        ring_tx.push_back(header(random_other_node(), random_other_node(), random_range(0, 7), length,
                                 random_range(0, 63), random_range(0, 4095)));
      else
        ring_tx.push_back(header(NODE, random_other_node(), allow_writes ? 1 : 0, allow_writes ? 2 : 0,
                                 random_range(0, 63), random_range(1, 7)));
      for (int k = 0; k < sent; k++)
        ring_tx.push_back({1'b0, 31'(random32())});
    end
  endtask

  task automatic ring_random_traffic(input int packets, input bit allow_writes);
    longint stall_until;
    stall_until = 0;
    for (int k = 0; k < packets; k++) begin
      if (k % 40 == 0) begin
        ring_idle_percent  = random_range(0, 60);
        ring_ready_percent = random_range(25, 100);
      end
      queue_random_packet(allow_writes);
      if (random_range(0, 49) == 0) begin
        ring_hold_ready_low = 1;
        wait_core(random_range(20, 300));
        ring_hold_ready_low = 0;
      end
      while (ring_tx.size() > 12)
        @(core_strobe);
    end
    ring_idle();
    ring_idle_percent  = 0;
    ring_ready_percent = 100;
  endtask

  // Reads of the coefficient table and the residuals while pass 8 and the
  // update run: each returns the value before or after the update, before it
  // once the response precedes coef_epoch and after it once the request follows
  // the last stream word.
  task automatic ring_reads_across_update();
    logic [31:0] old_value [4][PAIRS];
    logic [31:0] new_value [4][PAIRS];
    bit          seen_new [4][PAIRS];
    logic [31:0] value;
    longint      sent;
    longint      epoch_at;
    longint      burst_end;
    int          block;
    int          p;
    int          epochs;
    int          reads;

    config_write(3, 0);
    for (int round = 0; round < 3; round++) begin
      for (int k = 0; k < PAIRS; k++) begin
        old_value[0][k] = reference.coef[k];
        old_value[1][k] = reference.residual_re[k];
        old_value[2][k] = reference.residual_im[k];
        old_value[3][k] = reference.residual_power[k];
      end
      make_set(round % 2);
      epochs = observed_cycle.size();
      play_set();
      burst_end = core_cycle;
      if (!reference.run_set(new_set))
        fail("bench reference did not close an epoch of one set");
      for (int k = 0; k < PAIRS; k++) begin
        new_value[0][k] = reference.coef[k];
        new_value[1][k] = reference.residual_re[k];
        new_value[2][k] = reference.residual_im[k];
        new_value[3][k] = reference.residual_power[k];
        for (int b = 0; b < 4; b++)
          seen_new[b][k] = 0;
      end
      queue_gap(band_gap(), 0);

      while (core_cycle < burst_end + scaled(1500))
        @(core_strobe);
      epoch_at = 0;
      reads    = 0;
      while (epoch_at == 0 || core_cycle < epoch_at + 420) begin
        block = random_range(0, 3);
        p     = random_range(0, PAIRS - 1);
        sent  = core_cycle;
        ring_read((block == 0 ? 12'h100 : 12'h100 + 12'h100 * block) + p, value);
        reads++;
        if (epoch_at == 0 && observed_cycle.size() > epochs)
          epoch_at = observed_cycle[epochs];
        if (epoch_at == 0 && epoch_cycles.size() > 0 && epoch_cycles[$] > burst_end)
          epoch_at = epoch_cycles[$];
        if (value !== old_value[block][p] && value !== new_value[block][p])
          fail($sformatf("read of %03h during the update gave %08h, neither %08h before nor %08h after",
                         12'h100 * (block + 1) + p, value, old_value[block][p], new_value[block][p]));
        if (epoch_at == 0 && value !== old_value[block][p])
          fail($sformatf("read of %03h before coef_epoch gave the updated %08h", 12'h100 * (block + 1) + p, value));
        if (epoch_at != 0 && sent > epoch_at + 345 && value !== new_value[block][p])
          fail($sformatf("read of %03h after the stream gave the old %08h", 12'h100 * (block + 1) + p, value));
        if (seen_new[block][p] && value !== new_value[block][p])
          fail($sformatf("read of %03h went back to the old value", 12'h100 * (block + 1) + p));
        if (value === new_value[block][p] && new_value[block][p] !== old_value[block][p])
          seen_new[block][p] = 1;
        if (core_cycle > burst_end + scaled(8000))
          fail($sformatf("no coef_epoch within %0d cycles of the burst", scaled(8000)));
      end
      band_drain();
      wait_epochs(epochs_taken + 1, scaled(4000));
      compare_epoch(epochs_taken, reference.words, "ring reads across the update");
      epochs_taken++;
    end
  endtask

  // Each burst is offered once the set before last has completed, so a frame
  // always waits and every set starts as the one before it ends. Set k then
  // ends k - 2 set periods after the first coef_epoch. From the third epoch on
  // the reads restart just ahead of each set end, one cycle later in each
  // epoch, so that some read is taken in every cycle around every set end.
  localparam int STATUS_WINDOW = 12;

  task automatic status_frames(input int count, ref logic [47:0] expected [$]);
    for (int k = 0; k < count; k++) begin
      while (k >= 2 && int'(status_last[31:16]) < k - 1)
        @(core_strobe);
      make_set(k % 2);
      if (reference.run_set(new_set))
        for (int w = 0; w < WORDS; w++)
          expected.push_back(reference.words[w]);
      play_set();
      queue_gap(64, 0);
    end
  endtask

  task automatic status_phases(input int first, input int epochs, input int spacing, output longint epoch_zero,
                               output longint set_period);
    longint set_end;
    wait_epochs(first + 2, scaled(16000));
    epoch_zero = observed_cycle[first];
    set_period = (observed_cycle[first + 1] - epoch_zero) / 3;
    for (int k = 6; k < 3 * epochs; k++) begin
      set_end = epoch_zero + (k - 2) * set_period;
      while (core_cycle < set_end - STATUS_WINDOW - 4 * spacing)
        @(core_strobe);
      status_resume = set_end - STATUS_WINDOW + (k / 3 - 2) % spacing;
    end
  endtask

  task automatic status_across_sets();
    logic [47:0] expected [$];
    stream_t     words;
    longint      epoch_zero;
    longint      set_period;
    longint      set_end;
    longint      offset;
    int          first;
    int          spacing;
    int          epochs;
    bit          covered [3][2 * STATUS_WINDOW + 1];

    ring_expect(8, 32'h0000_0001, "STATUS before the sets");
    config_write(3, 2);
    first = observed_cycle.size();
    status_taken.delete();
    status_last   = 32'h0000_0001;
    status_resume = 0;
    status_watch  = 1;
    status_stream = 1;

    // read period
    wait_core(60);
    spacing = int'(status_taken[$] - status_taken[$ - 1]);
    epochs  = 2 + spacing;

    fork
      status_frames(3 * epochs, expected);
      status_phases(first, epochs, spacing, epoch_zero, set_period);
    join
    wait_epochs(first + epochs, scaled(16000));
    wait_core(400);
    status_stream = 0;
    ring_idle();
    status_watch = 0;

    // set ends and the reads around them
    for (int e = 0; e < epochs; e++)
      if (observed_cycle[first + e] != epoch_zero + 3 * e * set_period)
        fail($sformatf("epoch %0d of three sets closed in cycle %0d, not %0d sets of %0d cycles after the first",
                       e, observed_cycle[first + e], 3 * e, set_period));
    foreach (status_taken[n])
      for (int k = 6; k < 3 * epochs; k++) begin
        set_end = epoch_zero + (k - 2) * set_period;
        offset  = status_taken[n] - set_end;
        if (offset >= -STATUS_WINDOW && offset <= STATUS_WINDOW)
          covered[k % 3][offset + STATUS_WINDOW] = 1;
      end
    for (int m = 0; m < 3; m++)
      for (int d = 0; d < 2 * STATUS_WINDOW + 1; d++)
        if (!covered[m][d])
          fail($sformatf("no STATUS read taken %0d cycles from the end of set %0d of an epoch", d - STATUS_WINDOW, m));

    for (int e = 0; e < epochs; e++) begin
      for (int w = 0; w < WORDS; w++)
        words[w] = expected[WORDS * e + w];
      compare_epoch(first + e, words, "epochs of three sets under STATUS reads");
    end
    epochs_taken = observed_cycle.size();
    check_status("STATUS after the epochs of three sets");
    $display("STATUS across set ends: %0d reads over %0d epochs of three sets, set period %0d cycles, %s %0d cycles",
             status_taken.size(), epochs, set_period, "each set end read at every offset up to", STATUS_WINDOW);
  endtask

  task automatic run_ring();
    logic [31:0] value;
    int          read_only [$];
    int          unmapped [$];

    read_only = '{12'h000, 12'h008, 12'h100, 12'h15F, 12'h200, 12'h300, 12'h45F, 12'h009, 12'h0FF, 12'h160, 12'h1FF,
                  12'h560, 12'hFFF};
    unmapped  = '{12'h009, 12'h0FF, 12'h160, 12'h1FF, 12'h260, 12'h2FF, 12'h360, 12'h460, 12'h4FF, 12'h500, 12'h5FF,
                  12'h800, 12'hFFF};

    start_block();

    // register map
    check_reset_registers("reset values");
    for (int address = 1; address < 8; address++)
      ring_write(address, 32'hFFFF_FFFF);
    for (int address = 0; address < 8; address++)
      ring_read(address, value);
    foreach (read_only[k])
      ring_write(read_only[k], 32'hA5A5_5A5A);
    ring_expect(12'h000, 32'h424D_4301, "ID after a write");
    ring_expect(12'h100, COEF_ONE, "COEF after a write");
    ring_expect(12'h15F, COEF_ONE, "COEF after a write");
    ring_expect(12'h200, 0, "RESIDUAL_RE after a write");
    ring_expect(12'h300, 0, "RESIDUAL_IM after a write");
    ring_expect(12'h45F, 0, "RESIDUAL_POWER after a write");
    ring_read(8, value);
    if (value[15:1] !== 15'd0 || value[0] !== 1'b1)
      fail($sformatf("STATUS %08h after writes to it", value));
    foreach (unmapped[k])
      ring_read(unmapped[k], value);

    // a write cut after its first data word has no effect and no response
    ring_tx.push_back(header(NODE, 9, 1, 2, 7, 4));
    ring_tx.push_back({16'd0, 16'h1234});
    ring_tx.push_back(header(NODE, 9, 0, 0, 8, 4));
    ring_idle();
    ring_expect(4, 32'hFFFF_FFFF, "POWER_FLOOR after a cut write");

    // packets for the node that make no request
    ring_tx.push_back(header(NODE, 9, 0, 1, 9, 2));
    ring_tx.push_back({16'd0, 16'h0003});
    ring_tx.push_back(header(NODE, 9, 1, 1, 10, 2));
    ring_tx.push_back({16'd0, 16'h0003});
    ring_tx.push_back(header(NODE, 9, 1, 0, 11, 2));
    ring_tx.push_back(header(NODE, 9, 2, 2, 12, 2));
    ring_tx.push_back({16'd0, 16'h0000});
    ring_tx.push_back({16'd0, 16'h0003});
    ring_tx.push_back(header(NODE, 9, 3, 0, 13, 2));
    ring_tx.push_back(header(NODE, 9, 7, 3, 14, 2));
    repeat (3)
      ring_tx.push_back({16'd0, 16'h0003});
    ring_idle();
    ring_expect(2, 32'h0000_000F, "STEP after packets that make no request");
    check_reset_registers_restore();

    // one response held while the output is stopped
    ring_hold_ready_low = 1;
    for (int k = 0; k < 3; k++)
      ring_tx.push_back(header(NODE, 10 + k, 0, 0, 20 + k, k));
    ring_tx.push_back(header(3, 9, 0, 2, 1, 1));
    ring_tx.push_back({1'b0, 31'h7FFF_0001});
    ring_tx.push_back({1'b0, 31'h0000_0002});
    wait_core(300);
    ring_hold_ready_low = 0;
    ring_idle();

    // random traffic with back-pressure
    ring_random_traffic(400, 1);
    check_reset_registers_restore();

    // STATUS read back to back across the ends of sets and epochs
    status_across_sets();

    // memory reads while the lane and the updater own the memories
    ring_reads_across_update();
    pass();
  endtask

  task automatic check_reset_registers_restore();
    ring_write(1, 0);
    ring_write(2, 1);
    ring_write(3, 7);
    ring_write(4, 64);
    ring_write(5, 0);
    ring_write(6, 0);
    ring_write(7, 0);
    check_reset_registers("restored registers");
  endtask

  // ============================================================================
  // Reset helpers
  // ============================================================================

  task automatic clear_of_edges();
    while (near_edge($realtime))
      #0.13;
  endtask

  task automatic random_delay(input real longest_ns);
    #(longest_ns * random_range(0, 999) / 1000.0);
    clear_of_edges();
  endtask

  task automatic play_random_set(input int kind);
    make_set(kind);
    play_set();
  endtask

  task automatic play_random_burst(input int length, input int kind);
    for (int start = 0; start < length; start += POINTS) begin
      make_set(kind);
      for (int n = 0; n < POINTS && start + n < length; n++)
        queue_sample(new_set[n], start + n == 0);
    end
  endtask

  // waits for the epochs of the sets played, then until no further epoch comes
  task automatic wait_quiet(input int quiet_cycles);
    longint last;
    int     seen;
    seen = observed_cycle.size();
    last = core_cycle;
    while (core_cycle - last < quiet_cycles || collecting) begin
      @(core_strobe);
      if (observed_cycle.size() != seen) begin
        seen = observed_cycle.size();
        last = core_cycle;
      end
    end
    search_all();
  endtask

  task automatic after_core_reset();
    reference.reset_core();
    forget_epochs();
    search_after_core_reset();
  endtask

  task automatic after_both_resets();
    reference.reset_core();
    forget_epochs();
    search_restart();
  endtask

  // ============================================================================
  // Core reset
  // ============================================================================

  longint set_latency;

  task automatic run_reset_core();
    longint      last_sample;
    longint      burst_end;
    longint      waited;
    longint      words_in;
    longint      out_before;
    longint      released;
    int          point;
    int          offset;

    start_block();

    // a local header and stray data words in the first cycle after release
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    ring_tx.push_back(header(NODE, 9, 0, 0, 7, 0));
    ring_idle();
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    ring_tx.push_back({1'b0, 31'h0000_0003});
    ring_tx.push_back({1'b0, 31'h0000_0004});
    ring_tx.push_back(header(NODE, 9, 0, 0, 8, 3));
    ring_idle();
    search_restart();

    // sets of one epoch each, which also give the latency of a set taken at once
    config_write(3, 0);
    set_latency = 0;
    for (int k = 0; k < 2; k++) begin
      play_random_set(k % 2);
      last_sample = last_sample_cycle;
      wait_epochs(k + 1, scaled(4000));
      if (k == 0 || observed_cycle[k] - last_sample < set_latency)
        set_latency = observed_cycle[k] - last_sample;
      queue_gap(band_gap(), 1);
      band_drain();
    end
    wait_quiet(400);
    if (epochs_taken != 2)
      fail($sformatf("%0d epochs for two sets of one epoch each", epochs_taken));

    // Core reset in mid-epoch, cutting a local write after its first data
    // word and a forwarded packet, then a full epoch from the reset state (R4).
    search_on = 0;
    config_write(3, 1);
    play_random_set(0);
    burst_end = core_cycle;
    queue_gap(band_gap(), 0);
    while (core_cycle < burst_end + after_ack(744))
      @(core_strobe);
    words_in = ring_words_in;
    ring_tx.push_back(header(NODE, 9, 1, 2, 10, 5));
    ring_tx.push_back({16'd0, 16'hDEAD});
    ring_tx.push_back({16'd0, 16'hBEEF});
    ring_tx.push_back(header(3, 9, 4, 3, 9, 12'h456));
    repeat (3)
      ring_tx.push_back({1'b0, 31'(random32())});
    while (ring_words_in < words_in + 2)
      @(core_strobe);
    ring_hold_ready_low = 1;
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    ring_hold_ready_low = 0;
    ring_idle();
    band_drain();
    check_reset_registers("registers after a core reset in mid-epoch");
    check_status("STATUS after a core reset in mid-epoch");
    check_memories("coefficients and residuals after a core reset in mid-epoch", 1);
    config_write(3, 1);
    for (int k = 0; k < 2; k++) begin
      play_random_set(k);
      void'(reference.run_set(new_set));
      queue_gap(band_gap(), 1);
      band_drain();
    end
    wait_epochs(1, scaled(6000));
    compare_epoch(0, reference.words, "epoch after a core reset in mid-epoch");
    epochs_taken = 1;
    check_status("STATUS after the epoch");

    // Core reset while a frame waits in pass 1. The epoch length stays at its
    // reset value, so the frame read again opens an epoch of eight sets with the
    // seven that follow, the first of them in the first cycle after release.
    // Both frames then wait for the core, so the next burst comes only when the
    // two have been taken, where an ordinary gap would find no half free.
    config_write(3, 7);
    for (int k = 0; k < 10; k++)
    begin
      make_set(k % 2);
      store_set(k);
    end
    for (int k = 0; k < 3; k++) begin
      recall_set(k);
      play_set();
      burst_end = core_cycle;
      if (k < 2) begin
        queue_gap(band_gap(), 0);
        band_drain();
      end
    end
    while (core_cycle < burst_end + 100)
      @(core_strobe);
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    for (int k = 3; k < 10; k++) begin
      recall_set(k);
      play_set();
      queue_gap(k == 3 ? 3 * band_gap() : band_gap(), 1);
      band_drain();
    end
    for (int k = 2; k < 10; k++)
      void'(reference.run_set(sets[k]));
    wait_epochs(1, scaled(6000));
    compare_epoch(0, reference.words, "epoch of a frame read again after a core reset");
    epochs_taken = 1;

    // Core reset at its minimum length swept over the frame handshake. Frame A
    // lies in half 1 and B, played during initialization, fills half 0. The
    // frame-ready of A rose first, so A is read again first unless it was
    // acknowledged, and the epoch length written in the first cycle after
    // release applies to it.
    band_reset(30.0);
    wait_core(100);
    reference.abandon_epoch();
    config_write(3, 0);
    search_restart();
    if (whole_frames % 2 == 0) begin
      play_random_set(0);
      queue_gap(band_gap(), 1);
      band_drain();
      wait_quiet(400);
    end
    for (point = 0; point < sweep_points(); point++) begin
      offset = sweep_offset(point);
      make_set_queue(point % 2);
      sweep_wait(point, offset);
      random_delay(sweep_phase_ns(point));
      core_reset(40.0);
      after_core_reset();
      ring_tx.push_back(header(NODE, 9, 1, 2, 11, 3));
      ring_tx.push_back({16'd0, 16'd0});
      ring_tx.push_back({16'd0, 16'd0});
      reference.write(3, 0);
      band_drain();
      play_random_set(point % 2);
      ring_idle();
      if (point < 11) begin
        wait_epochs(2, scaled(8000));
        wait_quiet(300);
      end else begin
        wait_epochs(1, scaled(6000));
        waited = core_cycle;
        while (observed_cycle.size() < 2 && core_cycle - waited < set_cycles)
          @(core_strobe);
        wait_quiet(300);
      end
      if (point < 11 && epochs_taken != 2)
        fail_with_status($sformatf("sweep point %0d, %0d band cycles from frame-ready: %0d epochs, 2 expected",
                                   point, offset, epochs_taken));
      if (sweep_late(point) && epochs_taken != 1)
        fail_with_status($sformatf("sweep point %0d, %0d core cycles after the burst, pass 1 done: %0d epochs, 1 expected",
                                   point, offset, epochs_taken));
      if (epochs_taken < 1 || epochs_taken > 2)
        fail_with_status($sformatf("sweep point %0d: %0d epochs after the core reset", point, epochs_taken));
      if (point < 11)
        check_first_set_held(observed_cycle[0], $sformatf("sweep point %0d", point));
    end

    // continuous frames, once with the first two sets after release swapped and once in order
    continuous_core_reset(2 * random_range(1, 2));
    continuous_core_reset(2 * random_range(1, 2) + 1);

    // A packet for another node in the first cycle after release waits at
    // ring_in_ready until initialization ends and then passes, and the local
    // read behind it is answered.
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    released   = core_cycle;
    out_before = ring_words_out;
    ring_tx.push_back(header(3, 9, 4, 3, 5, 12'h123));
    ring_tx.push_back({1'b0, 31'h1234_5678});
    ring_tx.push_back({1'b0, 31'h0000_0001});
    ring_tx.push_back({1'b0, 31'h7FFF_FFFF});
    ring_tx.push_back(header(NODE, 9, 0, 0, 6, 0));
    while (ring_words_out < out_before + 4) begin
      @(core_strobe);
      if (core_cycle - released > INIT_CYCLES + 64)
        fail("a packet for another node was not forwarded within 64 cycles of the end of initialization");
    end
    ring_idle();

    // ring_in_ready rise after a release, in each mode
    ready_after_release(1'b0, 515);
    ready_after_release(1'b1, 513);
    pass();
  endtask

  // Counts the clk_core edges from the release of rst_core_n to the one after
  // which ring_in_ready is high. Test mode bypasses the reset synchronizers,
  // which is its only effect with scan_en low.
  task automatic ready_after_release(input logic mode, input int expected);
    int    edges;
    string name;

    name      = mode ? "test" : "functional";
    test_mode = mode;
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    edges = 0;
    while (ring_in_ready !== 1'b1) begin
      @(posedge clk_core);
      #(1.0);
      edges++;
      if (edges > INIT_CYCLES + 64)
        fail($sformatf("ring_in_ready still low %0d clk_core edges after a release in %s mode",
                       edges, name));
    end
    if (edges != expected)
      fail($sformatf("ring_in_ready rose at clk_core edge %0d after a release in %s mode, %0d expected",
                     edges, name, expected));
    $display("ring_in_ready at clk_core edge %0d after a release in %s mode", edges, name);
    test_mode = 1'b0;
  endtask

  // The first set after a release starts no sooner than 32 cycles after the
  // 512 of initialization. Its epoch therefore closes no sooner than that plus
  // the latency of a set taken at once, less the four cycles by which a
  // frame's last sample can lead the start of its set.
  task automatic check_first_set_held(input longint epoch_cycle, input string what);
    if (verbose)
      $display("%s: first epoch %0d cycles after the release, a set taken at once %0d", what,
               epoch_cycle - core_release_cycle, set_latency);
    if (epoch_cycle - core_release_cycle < INIT_CYCLES + 32 + set_latency - 4)
      fail($sformatf("%s: first epoch after the release closed %0d cycles after it, a set taken at once needs %0d",
                     what, epoch_cycle - core_release_cycle, set_latency));
  endtask

  // A new random frame every 256 samples with a mark every eighth, so that
  // both halves are full for most of each set
  bit feed_on = 0;

  task automatic feed_frames();
    while (feed_on) begin
      make_set(random_range(0, 1));
      for (int n = 0; n < POINTS; n++)
        queue_sample(new_set[n], n == 0);
      while (feed_on && band_queue.size() > POINTS)
        @(band_strobe);
    end
  endtask

  // Core reset in mid-set under continuous frames. Counted from a band reset,
  // sets 0 to count - 1 take captures 0 to count - 1, and capture count is
  // past its acknowledge when the core is reset. The halves then hold
  // captures count + 1 and count + 2, both ready at the release, and half 0
  // goes first. For an even count that is the newer capture, so the first two
  // sets after release are swapped, and for an odd count they are in order.
  // Every later set follows in capture order.
  task automatic continuous_core_reset(input int count);
    int     base;
    int     taken [$];
    longint epoch_at;
    longint start;

    wait_quiet(400);
    band_reset(30.0);
    wait_core(10);
    reference.abandon_epoch();
    search_restart();
    matched_starts.delete();
    base    = observed_cycle.size();
    feed_on = 1;
    fork
      feed_frames();
    join_none
    start = core_cycle;
    while (observed_cycle.size() < base + count) begin
      @(core_strobe);
      if (core_cycle - start > set_cycles * (count + 2))
        fail_with_status($sformatf("continuous frames: %0d of %0d epochs before the core reset",
                                   observed_cycle.size() - base, count));
    end
    search_all();
    epoch_at = observed_cycle[base + count - 1];
    if (matched_starts.size() != count)
      fail($sformatf("continuous frames: %0d epochs matched before the core reset, %0d seen", matched_starts.size(),
                     count));
    wait_core(int'(epoch_at + random_range(after_ack(444), after_ack(1344)) - core_cycle));
    core_phase(random_range(0, 100));
    core_reset(40.0);
    after_core_reset();
    config_write(3, 0);
    wait_epochs(4, scaled(12000));
    feed_on = 0;
    search_all();
    check_first_set_held(observed_cycle[0], "continuous frames");
    taken = matched_starts;
    if (taken.size() < count + 4)
      fail($sformatf("continuous frames: %0d epochs matched, %0d expected", taken.size(), count + 4));
    if (count % 2 == 0 && taken[count] < taken[count + 1])
      fail($sformatf("continuous frames, %0d sets before the core reset: the first set after it took sample %0d %s",
                     count, taken[count], "ahead of the second, but half 0 held the newer frame"));
    if (count % 2 == 1 && taken[count] > taken[count + 1])
      fail($sformatf("continuous frames, %0d sets before the core reset: the first set after it took sample %0d %s",
                     count, taken[count], "after the second, but half 0 held the older frame"));
    band_drain();
    wait_quiet(400);
  endtask

  // ============================================================================
  // Handshake sweep
  // ============================================================================

  // The first points start the reset around frame-ready, counted in band
  // cycles from the burst's last sample, the next ones around the acknowledge
  // that follows pass 1, counted in core cycles from the burst's end, and the
  // last two in passes 2 to 8, when the frame has long been acknowledged.
  int sweep_first_ack;
  int sweep_last_ack;
  int sweep_step;

  function automatic int sweep_points();
    return 11 + (sweep_last_ack - sweep_first_ack) / sweep_step + 1 + 2;
  endfunction

  // Waits that must end after a frame's acknowledge count from the start of
  // the window, because with one pipe the acknowledge follows round 2's pass
  // 1 and so comes about 1,900 cycles later in the set.
  function automatic int after_ack(input int cycles);
    return sweep_first_ack + cycles;
  endfunction

  function automatic bit sweep_late(input int point);
    return point >= sweep_points() - 2;
  endfunction

  function automatic int sweep_offset(input int point);
    if (point < 11)
      return point - 2;
    if (sweep_late(point))
      return point == sweep_points() - 2 ? after_ack(344) : after_ack(944);
    return sweep_first_ack + (point - 11) * sweep_step;
  endfunction

  function automatic real sweep_phase_ns(input int point);
    return point < 11 ? band_period : core_period;
  endfunction

  // called with the burst queued; returns at the reset's cycle
  task automatic sweep_wait(input int point, input int offset);
    longint last_sample;
    if (point < 11) begin
      while (band_queue.size() > 2)
        @(band_strobe);
      while (band_queue.size() > 0)
        @(band_strobe);
      last_sample = band_cycle;
      while (band_cycle < last_sample + offset)
        @(band_strobe);
      @(negedge clk_band);
    end else begin
      band_drain();
      wait_core(offset);
      @(negedge clk_core);
    end
  endtask

  initial begin
    if (!$value$plusargs("sweep_first=%d", sweep_first_ack))
      sweep_first_ack = 256;
    if (!$value$plusargs("sweep_last=%d", sweep_last_ack))
      sweep_last_ack = 274;
    if (!$value$plusargs("sweep_step=%d", sweep_step))
      sweep_step = 1;
  end

  // ============================================================================
  // Band reset
  // ============================================================================

  task automatic run_reset_band();
    logic [31:0] value;
    longint      burst_end;
    int          point;
    int          offset;

    start_block();
    config_write(3, 0);
    search_restart();
    for (int k = 0; k < 2; k++) begin
      play_random_set(k % 2);
      queue_gap(band_gap(), 1);
      band_drain();
    end
    wait_quiet(400);

    // Band reset in mid-burst while the ring reads registers. The burst goes on,
    // so the next capture starts at a mark inside it and spans two bursts.
    play_random_burst(POINTS, 0);
    while (band_queue.size() > 150)
      @(band_strobe);
    fork
      begin
        random_delay(band_period);
        band_reset(30.0);
      end
      begin
        for (int k = 0; k < 6; k++)
          ring_read(k % 8, value);
      end
    join
    band_drain();
    for (int k = 0; k < 3; k++) begin
      queue_gap(band_gap(), 1);
      play_random_set(k % 2);
    end
    queue_gap(band_gap(), 1);
    band_drain();
    wait_quiet(scaled(2600));
    if (epochs_taken < 4)
      fail($sformatf("%0d epochs after a band reset in mid-burst, at least 4 expected", epochs_taken));
    check_reset_registers_restore();
    config_write(3, 0);

    // band reset during an epoch-end stream, which must complete
    play_random_set(1);
    burst_end = core_cycle;
    wait_epochs(observed_cycle.size() + 1, scaled(4000));
    wait_core(random_range(20, 300));
    random_delay(core_period);
    band_reset(30.0);
    wait_core(400);
    queue_gap(40, 0);
    play_random_set(0);
    queue_gap(band_gap(), 0);
    band_drain();
    wait_quiet(400);

    // band reset at its minimum length swept over the frame handshake
    for (point = 0; point < sweep_points(); point++) begin
      offset = sweep_offset(point);
      make_set_queue(point % 2);
      sweep_wait(point, offset);
      random_delay(sweep_phase_ns(point));
      if (point % 4 == 3) begin
        band_reset(30.0);
        ring_tx.push_back(header(NODE, 9, 0, 0, 13, 0));
        play_random_burst(POINTS + 64, point % 2);
      end else begin
        band_reset(30.0);
        queue_gap(20, 1);
        play_random_burst(POINTS, point % 2);
      end
      queue_gap(band_gap(), 1);
      band_drain();
      wait_quiet(300);
      if (observed_cycle.size() == 0)
        fail_with_status($sformatf("sweep point %0d: no epoch after the band reset", point));
    end

    // band reset in pass 1 of a frame in half 0
    band_reset_in_pass_one();

    // band reset swept over the end of an epoch
    band_reset_epoch_end();
    pass();
  endtask

  // ============================================================================
  // Band reset in pass 1
  // ============================================================================

  // Frame A fills half 0 after a first band reset, and a second one falls in
  // the middle of A's pass 1, while the core reads half 0 in every cycle.
  // Frame B follows from the first sample cycle after the release, with its
  // first mark 0 to 7 samples in, so that at some point the band side starts
  // capturing into half 0 as early as it can. The snapshot model checks that
  // the core has stopped reading the half by then. A gives no epoch and B
  // gives exactly one.
  localparam int PASS_ONE_POINTS = 8;

  task automatic band_reset_in_pass_one();
    int streamed;

    for (int point = 0; point < PASS_ONE_POINTS; point++) begin
      band_reset(30.0);
      queue_gap(20, 0);
      align_marks();
      make_set_queue(point % 2);

      // The padding after A puts B's first mark point samples after the
      // release. Its first sample is marked and starts a capture into half 1,
      // which the reset cuts.
      for (int n = 0; n < (8 - point) % 8; n++)
        queue_sample(new_set[n], 0);
      band_drain();
      streamed = observed_cycle.size();

      wait_core(after_ack(-128));
      random_delay(core_period);
      band_reset(30.0);
      play_random_burst(POINTS + 64, point % 2);
      queue_gap(band_gap(), 1);
      band_drain();
      wait_quiet(300);
      if (observed_cycle.size() != streamed + 1)
        fail_with_status($sformatf("band reset in pass 1, point %0d: %0d epochs after the reset, 1 expected", point,
                                   observed_cycle.size() - streamed));
    end
  endtask

  // ============================================================================
  // Band reset at an epoch end
  // ============================================================================

  // Frame A waits behind the set before it, so its coef_epoch is due exactly
  // one set period after that set's. The band reset falls a whole number of
  // core cycles and a fraction of one from the edge that would start A's
  // coef_epoch cycle, and frame B follows the release. A must complete with
  // its stream or give nothing. A reset three or more cycles ahead of the edge
  // must abandon it, since the core's synchronizer has passed the reset on by
  // then, and one after the edge must let it complete.
  localparam int  EPOCH_END_FIRST      = -4;
  localparam int  EPOCH_END_LAST       = 2;
  localparam real EPOCH_END_PHASES [3] = '{0.2, 0.5, 0.8};

  function automatic string reset_lead(input real lead);
    if (lead >= 0.0)
      return $sformatf("%0.2f core cycles ahead of", lead);
    return $sformatf("%0.2f core cycles after", -lead);
  endfunction

  task automatic band_reset_epoch_end();
    logic [31:0] value;
    logic [31:0] expected_status;
    stream_t     expected;
    longint      set_period;
    longint      epoch_cycle;
    realtime     edge_time;
    real         lead;
    real         latest_completed;
    real         earliest_abandoned;
    int          points;
    int          offset;
    int          streamed;
    bit          completed;

    wait_quiet(400);
    search_on = 0;
    align_marks();
    band_reset(30.0);
    wait_core(20);
    streamed = observed_cycle.size();

    // two frames at once, the second waiting for the first
    make_set(0);
    store_set(2);
    play_set();
    queue_gap(64, 0);
    make_set(1);
    store_set(1);
    play_set();
    recall_set(2);
    void'(reference.run_set(new_set));
    expected = reference.words;
    wait_epochs(streamed + 1, scaled(6000));
    compare_epoch(streamed, expected, "epoch before the epoch-end band resets");
    streamed++;
    make_set(0);
    store_set(0);
    play_set();
    recall_set(1);
    void'(reference.run_set(new_set));
    expected = reference.words;

    points             = 3 * (EPOCH_END_LAST - EPOCH_END_FIRST + 1);
    latest_completed   = -1.0e9;
    earliest_abandoned = 1.0e9;
    for (int point = 0; point < points; point++) begin
      offset = EPOCH_END_FIRST + point / 3;

      // the epoch before A
      wait_epochs(streamed + 1, scaled(6000));
      compare_epoch(streamed, expected, "epoch before an epoch-end band reset");
      if (point == 0)
        set_period = observed_cycle[streamed] - observed_cycle[streamed - 1];
      epoch_cycle = observed_cycle[streamed] + set_period;
      streamed++;

      // reset, then B after the release and the next A behind it
      while (core_cycle < epoch_cycle - 1 + offset)
        @(core_strobe);
      edge_time = $realtime + STROBE_LEAD - offset * core_period;
      #(STROBE_LEAD + EPOCH_END_PHASES[point % 3] * core_period);
      band_reset(30.0);
      lead = (edge_time - band_reset_time[$]) / core_period;
      queue_gap(20, 0);
      make_set(1);
      store_set(2);
      play_set();
      if (point < points - 1) begin
        queue_gap(64, 0);
        make_set(0);
        store_set((point + 1) % 2);
        play_set();
      end

      // outcome for A
      while (core_cycle < epoch_cycle + 400)
        @(core_strobe);
      completed = observed_cycle.size() > streamed;
      if (completed && observed_cycle[streamed] != epoch_cycle)
        fail($sformatf("coef_epoch in cycle %0d, where the set before it puts the epoch's end at %0d",
                       observed_cycle[streamed], epoch_cycle));
      $display("band reset %s the coef_epoch edge: epoch %s", reset_lead(lead), completed ? "completed" : "abandoned");
      if (completed) begin
        recall_set(point % 2);
        void'(reference.run_set(new_set));
        compare_epoch(streamed, reference.words, "epoch completed under a band reset");
        streamed++;
        if (lead > latest_completed)
          latest_completed = lead;
      end else if (lead < earliest_abandoned) begin
        earliest_abandoned = lead;
      end
      // The core sees the assertion at the second clk_core edge after it, so
      // the epoch completes exactly when the reset leads its edge by less
      // than two cycles. A lead within 0.05 of two cycles is not judged.
      if (lead > 2.05 && completed)
        fail($sformatf("epoch completed after a band reset %s its coef_epoch edge", reset_lead(lead)));
      if (lead < 1.95 && !completed)
        fail($sformatf("epoch abandoned by a band reset %s its coef_epoch edge", reset_lead(lead)));

      // counts while B runs
      ring_read(8, value);
      expected_status = reference.read(8);
      if (value !== expected_status || int'(value[15:8]) != streamed % 256)
        fail($sformatf("STATUS %08h after a band reset %s the coef_epoch edge, %08h expected after %0d epoch streams",
                       value, reset_lead(lead), expected_status, streamed));
      recall_set(2);
      void'(reference.run_set(new_set));
      expected = reference.words;
    end
    wait_epochs(streamed + 1, scaled(6000));
    compare_epoch(streamed, expected, "last epoch after the epoch-end band resets");
    wait_quiet(400);
    check_status("STATUS after the epoch-end band resets");
    $display("band reset at an epoch end: the epoch completed with the reset up to %s the coef_epoch edge %s %s",
             reset_lead(latest_completed), "and was abandoned from", reset_lead(earliest_abandoned));
  endtask

  // Pads the combiner's count to the next mark, so that a burst of whole
  // frames begins on one after bursts of other lengths.
  task automatic align_marks();
    band_drain();
    while (band_count % 8 != 0) begin
      make_set(1);
      queue_sample(new_set[0], 0);
      band_drain();
    end
  endtask

  task automatic make_set_queue(input int kind);
    make_set(kind);
    for (int n = 0; n < POINTS; n++)
      queue_sample(new_set[n], n == 0);
    whole_frames++;
  endtask

  // ============================================================================
  // Both resets and random start states
  // ============================================================================

  // random history: configuration written while idle, bursts of random length
  // and spacing, junk between them and forwarded packets on the ring
  task automatic random_history(input int bursts);
    int length;
    for (int k = 0; k < bursts; k++) begin
      if (random_range(0, 3) == 0) begin
        wait_quiet(scaled(2600));
        config_write(2, random_range(0, 3));
        config_write(4, random_range(0, 3) == 0 ? random_range(0, 200) : 64);
        config_write(5, random_range(0, 3) == 0 ? random32() & random32() & random32() : 0);
        config_write(1, random_range(0, 7) == 0);
        config_write(3, 0);
      end
      length = random_range(0, 2) == 0 ? random_range(8, 600) : POINTS;
      play_random_burst(length, random_range(0, 1));
      queue_gap(random_range(200, scaled(4200)), 1);
      if (random_range(0, 1))
        queue_random_packet(0);
      band_drain();
      search_all();
    end
  endtask

  task automatic run_reset_both();
    longint      burst_end;
    int          point;
    int          offset;
    int          kind;

    start_block();
    config_write(3, 0);
    search_restart();

    // each reset from a random start state
    for (int round = 0; round < 3; round++) begin
      random_history(random_range(2, 4));
      kind = round % 3;
      if (kind == 0) begin
        // both together, in mid-traffic
        play_random_burst(random_range(100, 600), 0);
        while (band_queue.size() > random_range(0, 90))
          @(band_strobe);
        queue_random_packet(0);
        random_delay(core_period);
        both_resets(30.0, 40.0);
        after_both_resets();
      end else if (kind == 1) begin
        // core alone once the last frame has been taken
        wait_quiet(scaled(2600));
        play_random_set(1);
        burst_end = core_cycle;
        wait_core(random_range(after_ack(144), after_ack(2144)));
        random_delay(core_period);
        core_reset(40.0);
        after_core_reset();
      end else begin
        // band alone, anywhere
        play_random_burst(random_range(100, 600), 1);
        while (band_queue.size() > random_range(0, 90))
          @(band_strobe);
        random_delay(band_period);
        band_reset(30.0);
      end
      band_drain();
      ring_idle();

      // A stream that a band reset let through is matched with the settings
      // it ran under, before new ones are written.
      while (collecting)
        @(core_strobe);
      search_all();
      if (kind != 2) begin
        check_reset_registers("registers after reset from a random state");
        check_status("STATUS after reset from a random state");
        check_memories("memories after reset from a random state", 8);
      end
      config_write(1, 0);
      config_write(2, 1);
      config_write(4, 64);
      config_write(5, 0);
      config_write(3, 0);
      reference.write(1, 0);
      wait_quiet(scaled(2600));
      for (int k = 0; k < 2; k++) begin
        play_random_set(k);
        queue_gap(band_gap(), 1);
        band_drain();
      end
      wait_quiet(400);
    end

    // both resets at their minimum lengths swept over the frame handshake,
    // after a band reset that drops the frame that the padding began
    align_marks();
    band_reset(30.0);
    wait_quiet(scaled(2600));
    for (point = 0; point < sweep_points(); point++) begin
      offset = sweep_offset(point);
      make_set_queue(point % 2);
      sweep_wait(point, offset);
      random_delay(sweep_phase_ns(point));
      fork
        band_reset(30.0);
        begin
          #(random_range(0, 10) * 1.0);
          core_reset(40.0);
        end
      join
      after_both_resets();
      ring_tx.push_back(header(NODE, 9, 1, 2, 12, 3));
      ring_tx.push_back({16'd0, 16'd0});
      ring_tx.push_back({16'd0, 16'd0});
      reference.write(3, 0);
      band_drain();
      queue_gap(16, 0);
      play_random_set(point % 2);
      ring_idle();
      queue_gap(band_gap(), 1);
      band_drain();
      wait_quiet(300);
      if (epochs_taken != 1)
        fail_with_status($sformatf("sweep point %0d: %0d epochs after both resets, 1 expected", point,
                                   epochs_taken));
    end
    pass();
  endtask

  // ============================================================================
  // Test selection
  // ============================================================================

  initial begin
    random_state = 64'h9E37_79B9_7F4A_7C15;
    wait (started);
    random_state = random_state ^ (64'(seed) * 64'hD6E8_FEB8_6659_FD93);
    for (int k = 0; k < 8; k++)
      void'(random32());
    generator = new(seed);
    $display("bmc_tb: test %s, seed %0d, core period %0.3f ns", test_name, seed, core_period);
    case (test_name)
      "workload":       run_workload();
      "case":           run_file_case();
      "full_scale_256": run_full_scale_256();
      "phase":          run_phase();
      "ring":           run_ring();
      "reset_core":     run_reset_core();
      "reset_band":     run_reset_band();
      "reset_both":     run_reset_both();
      default:          fail($sformatf("unknown test %s", test_name));
    endcase
  end

endmodule
