// ==============================================================================
// bmc.sv    Gostyn-BMC band-mismatch estimator, top level
// ==============================================================================

module bmc #(
  parameter int         PIPES        = 2,
  parameter int         GRADE        = 75,
  parameter logic [3:0] NODE_ADDRESS = 4'd5
) (
  // Band domain
  input  logic        clk_band,
  input  logic        rst_band_n,
  input  logic        band_mark,
  input  logic [23:0] band0_sample,
  input  logic [23:0] band1_sample,
  input  logic [23:0] band2_sample,
  input  logic [23:0] band3_sample,
  input  logic        band0_valid,
  input  logic        band1_valid,
  input  logic        band2_valid,
  input  logic        band3_valid,

  // Core domain
  input  logic        clk_core,
  input  logic        rst_core_n,

  // Control ring
  input  logic [31:0] ring_in_data,
  input  logic        ring_in_valid,
  output logic        ring_in_ready,
  output logic [31:0] ring_out_data,
  output logic        ring_out_valid,
  input  logic        ring_out_ready,

  // Coefficient stream
  output logic [47:0] coef_data,
  output logic        coef_valid,
  output logic        coef_epoch,

  // Test
  input  logic        test_mode,
  input  logic        scan_en,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // The flow replaces the flops by scan flops and stitches the chains
  assign scan_out = 8'd0;

  // GRADE names the core clock's speed grade whose structure is built: 75,
  // the released structure, or 90, which adds the changes of the 90 MHz
  // speed grade in the updater and the lane and keeps every stream cycle
  if (GRADE != 75 && GRADE != 90) begin : g_grade_check
    $error("bmc: GRADE must be 75 or 90");
  end

  // ============================================================================
  // Resets
  // ============================================================================

  logic band_rst_n;
  logic core_rst_n;
  logic band_rst_core_n;

  bmc_reset_sync u_band_reset (
    .clk        (clk_band),
    .rst_in_n   (rst_band_n),
    .rst_test_n (rst_band_n),
    .test_mode  (test_mode),
    .rst_out_n  (band_rst_n)
  );

  bmc_reset_sync u_core_reset (
    .clk        (clk_core),
    .rst_in_n   (rst_core_n),
    .rst_test_n (rst_core_n),
    .test_mode  (test_mode),
    .rst_out_n  (core_rst_n)
  );

  // The core's copy of the band reset is synchronized to clk_core at both
  // edges: rst_band_n enters a two-flop synchronizer as data, and only the
  // core reset clears it. The core therefore sees the assertion at the second
  // or third clk_core edge after rst_band_n falls, and every path from the
  // copy is a timed clk_core path. Test mode passes rst_core_n instead, at
  // the synchronizer's input too, so that rst_band_n reaches no core flop
  // there: the test modes time it as a band input with a quarter of the test
  // period, which leaves nothing of the 10 ns bound into clk_core.
  logic band_rst_core_data_n;
  logic band_rst_core_sync_n;

  assign band_rst_core_data_n = test_mode ? rst_core_n : rst_band_n;

  bmc_sync u_band_reset_core (
    .clk   (clk_core),
    .rst_n (core_rst_n),
    .d     (band_rst_core_data_n),
    .q     (band_rst_core_sync_n)
  );

  assign band_rst_core_n = test_mode ? rst_core_n : band_rst_core_sync_n;

  // ============================================================================
  // Capture and snapshot buffers
  // ============================================================================

  logic [1:0]  frame_ready;
  logic [1:0]  frame_ack;
  logic        snap_write_en;
  logic [8:0]  snap_write_address;
  logic [23:0] snap_write_data [4];

  bmc_capture u_capture (
    .clk                (clk_band),
    .rst_n              (band_rst_n),
    .scan_en            (scan_en),
    .sample0            (band0_sample),
    .sample1            (band1_sample),
    .sample2            (band2_sample),
    .sample3            (band3_sample),
    .valid              ({band3_valid, band2_valid, band1_valid, band0_valid}),
    .mark               (band_mark),
    .frame_ack          (frame_ack),
    .frame_ready        (frame_ready),
    .snap_write_en      (snap_write_en),
    .snap_write_address (snap_write_address),
    .snap_write_data0   (snap_write_data[0]),
    .snap_write_data1   (snap_write_data[1]),
    .snap_write_data2   (snap_write_data[2]),
    .snap_write_data3   (snap_write_data[3])
  );

  // Snapshot read side, indexed by band
  logic        snap_read_en      [4];
  logic [8:0]  snap_read_address [4];
  logic [31:0] snap_read_data    [4];

  bmc_sram #(.WORDS(512)) u_snap0 (
    .scan_en     (scan_en),
    .clk0        (clk_band),
    .rst0_n      (band_rst_n),
    .enable0     (snap_write_en),
    .write0      (snap_write_en),
    .address0    (snap_write_address),
    .write_data0 ({8'd0, snap_write_data[0]}),
    .read_data0  (),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (snap_read_en[0]),
    .address1    (snap_read_address[0]),
    .read_data1  (snap_read_data[0])
  );

  bmc_sram #(.WORDS(512)) u_snap1 (
    .scan_en     (scan_en),
    .clk0        (clk_band),
    .rst0_n      (band_rst_n),
    .enable0     (snap_write_en),
    .write0      (snap_write_en),
    .address0    (snap_write_address),
    .write_data0 ({8'd0, snap_write_data[1]}),
    .read_data0  (),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (snap_read_en[1]),
    .address1    (snap_read_address[1]),
    .read_data1  (snap_read_data[1])
  );

  bmc_sram #(.WORDS(512)) u_snap2 (
    .scan_en     (scan_en),
    .clk0        (clk_band),
    .rst0_n      (band_rst_n),
    .enable0     (snap_write_en),
    .write0      (snap_write_en),
    .address0    (snap_write_address),
    .write_data0 ({8'd0, snap_write_data[2]}),
    .read_data0  (),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (snap_read_en[2]),
    .address1    (snap_read_address[2]),
    .read_data1  (snap_read_data[2])
  );

  bmc_sram #(.WORDS(512)) u_snap3 (
    .scan_en     (scan_en),
    .clk0        (clk_band),
    .rst0_n      (band_rst_n),
    .enable0     (snap_write_en),
    .write0      (snap_write_en),
    .address0    (snap_write_address),
    .write_data0 ({8'd0, snap_write_data[3]}),
    .read_data0  (),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (snap_read_en[3]),
    .address1    (snap_read_address[3]),
    .read_data1  (snap_read_data[3])
  );

  // ============================================================================
  // Set sequencer
  // ============================================================================

  logic       init_done;
  logic [7:0] epoch_length_register;
  logic       epoch_start;
  logic       epoch_closing;
  logic       epoch_end;
  logic       epoch_active;
  logic       set_done;
  logic       final_write_next;

  logic       command_valid;
  logic [2:0] command_pass;
  logic       command_frame;
  logic [7:0] command_step;
  logic [1:0] command_slot;
  logic       command_half;
  logic       command_round;
  logic       command_copy;
  logic       command_first;

  bmc_sequencer #(.PIPES(PIPES)) u_sequencer (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .band_rst_n            (band_rst_core_n),
    .frame_ready           (frame_ready),
    .frame_ack             (frame_ack),
    .init_done             (init_done),
    .epoch_length_register (epoch_length_register),
    .epoch_start           (epoch_start),
    .epoch_closing         (epoch_closing),
    .epoch_end             (epoch_end),
    .epoch_active          (epoch_active),
    .set_done              (set_done),
    .final_write_next      (final_write_next),
    .command_valid         (command_valid),
    .command_pass          (command_pass),
    .command_frame         (command_frame),
    .command_step          (command_step),
    .command_slot          (command_slot),
    .command_half          (command_half),
    .command_round         (command_round),
    .command_copy          (command_copy),
    .command_first         (command_first)
  );

  // ============================================================================
  // Butterfly pipes and work banks
  // ============================================================================

  // Indexed by pipe, and the banks by 2 * pipe + bank
  logic        snap_x_read_en   [2];
  logic [8:0]  snap_x_address   [2];
  logic [31:0] snap_x_data      [2];
  logic        snap_y_read_en   [2];
  logic [8:0]  snap_y_address   [2];
  logic [31:0] snap_y_data      [2];
  logic        bank_enable0     [4];
  logic        bank_write0      [4];
  logic [7:0]  bank_address0    [4];
  logic [31:0] bank_write_data0 [4];
  logic [31:0] bank_read_data0  [4];
  logic        bank_enable1     [4];
  logic [7:0]  bank_address1    [4];
  logic [31:0] bank_read_data1  [4];
  logic [31:0] lane_bin         [2];
  logic        lane_bin_read    [2];

  bmc_fft_pipe #(.PIPE(0), .PIPES(PIPES)) u_pipe0 (
    .clk               (clk_core),
    .rst_n             (core_rst_n),
    .scan_en           (scan_en),
    .command_valid     (command_valid),
    .command_pass      (command_pass),
    .command_frame     (command_frame),
    .command_step      (command_step),
    .command_slot      (command_slot),
    .command_half      (command_half),
    .command_round     (command_round),
    .command_copy      (command_copy),
    .snap_x_read_en    (snap_x_read_en[0]),
    .snap_x_address    (snap_x_address[0]),
    .snap_x_data       (snap_x_data[0]),
    .snap_y_read_en    (snap_y_read_en[0]),
    .snap_y_address    (snap_y_address[0]),
    .snap_y_data       (snap_y_data[0]),
    .bank0_enable0     (bank_enable0[0]),
    .bank0_write0      (bank_write0[0]),
    .bank0_address0    (bank_address0[0]),
    .bank0_write_data0 (bank_write_data0[0]),
    .bank0_read_data0  (bank_read_data0[0]),
    .bank0_enable1     (bank_enable1[0]),
    .bank0_address1    (bank_address1[0]),
    .bank0_read_data1  (bank_read_data1[0]),
    .bank1_enable0     (bank_enable0[1]),
    .bank1_write0      (bank_write0[1]),
    .bank1_address0    (bank_address0[1]),
    .bank1_write_data0 (bank_write_data0[1]),
    .bank1_read_data0  (bank_read_data0[1]),
    .bank1_enable1     (bank_enable1[1]),
    .bank1_address1    (bank_address1[1]),
    .bank1_read_data1  (bank_read_data1[1]),
    .lane_bin          (lane_bin[0]),
    .lane_bin_read     (lane_bin_read[0])
  );

  bmc_sram #(.WORDS(256)) u_work00 (
    .scan_en     (scan_en),
    .clk0        (clk_core),
    .rst0_n      (core_rst_n),
    .enable0     (bank_enable0[0]),
    .write0      (bank_write0[0]),
    .address0    (bank_address0[0]),
    .write_data0 (bank_write_data0[0]),
    .read_data0  (bank_read_data0[0]),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (bank_enable1[0]),
    .address1    (bank_address1[0]),
    .read_data1  (bank_read_data1[0])
  );

  bmc_sram #(.WORDS(256)) u_work01 (
    .scan_en     (scan_en),
    .clk0        (clk_core),
    .rst0_n      (core_rst_n),
    .enable0     (bank_enable0[1]),
    .write0      (bank_write0[1]),
    .address0    (bank_address0[1]),
    .write_data0 (bank_write_data0[1]),
    .read_data0  (bank_read_data0[1]),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (bank_enable1[1]),
    .address1    (bank_address1[1]),
    .read_data1  (bank_read_data1[1])
  );

  // Pipe 1
  // The conditional blocks carry the bank names, so that each macro is found
  // under its bank's name in the flattened netlist with either value of PIPES.
  if (PIPES == 2) begin : g_pipe1
    bmc_fft_pipe #(.PIPE(1), .PIPES(PIPES)) u_pipe1 (
      .clk               (clk_core),
      .rst_n             (core_rst_n),
      .scan_en           (scan_en),
      .command_valid     (command_valid),
      .command_pass      (command_pass),
      .command_frame     (command_frame),
      .command_step      (command_step),
      .command_slot      (command_slot),
      .command_half      (command_half),
      .command_round     (command_round),
      .command_copy      (command_copy),
      .snap_x_read_en    (snap_x_read_en[1]),
      .snap_x_address    (snap_x_address[1]),
      .snap_x_data       (snap_x_data[1]),
      .snap_y_read_en    (snap_y_read_en[1]),
      .snap_y_address    (snap_y_address[1]),
      .snap_y_data       (snap_y_data[1]),
      .bank0_enable0     (bank_enable0[2]),
      .bank0_write0      (bank_write0[2]),
      .bank0_address0    (bank_address0[2]),
      .bank0_write_data0 (bank_write_data0[2]),
      .bank0_read_data0  (bank_read_data0[2]),
      .bank0_enable1     (bank_enable1[2]),
      .bank0_address1    (bank_address1[2]),
      .bank0_read_data1  (bank_read_data1[2]),
      .bank1_enable0     (bank_enable0[3]),
      .bank1_write0      (bank_write0[3]),
      .bank1_address0    (bank_address0[3]),
      .bank1_write_data0 (bank_write_data0[3]),
      .bank1_read_data0  (bank_read_data0[3]),
      .bank1_enable1     (bank_enable1[3]),
      .bank1_address1    (bank_address1[3]),
      .bank1_read_data1  (bank_read_data1[3]),
      .lane_bin          (lane_bin[1]),
      .lane_bin_read     (lane_bin_read[1])
    );
  end else begin : g_no_pipe1
    assign snap_x_read_en[1]   = 1'b0;
    assign snap_x_address[1]   = 9'd0;
    assign snap_y_read_en[1]   = 1'b0;
    assign snap_y_address[1]   = 9'd0;
    assign lane_bin[1]         = 32'd0;
    assign lane_bin_read[1]    = 1'b0;
    for (genvar bank = 2; bank < 4; bank++) begin : g_bank
      assign bank_enable0[bank]     = 1'b0;
      assign bank_write0[bank]      = 1'b0;
      assign bank_address0[bank]    = 8'd0;
      assign bank_write_data0[bank] = 32'd0;
      assign bank_read_data0[bank]  = 32'd0;
      assign bank_enable1[bank]     = 1'b0;
      assign bank_address1[bank]    = 8'd0;
      assign bank_read_data1[bank]  = 32'd0;
    end
  end

  // Region 1 reads the stored band-1 bins on port 0 of pipe 1's banks
  if (PIPES == 2) begin : u_work10
    bmc_sram #(.WORDS(256), .READ_PORT0(1'b1)) u_work10 (
      .scan_en     (scan_en),
      .clk0        (clk_core),
      .rst0_n      (core_rst_n),
      .enable0     (bank_enable0[2]),
      .write0      (bank_write0[2]),
      .address0    (bank_address0[2]),
      .write_data0 (bank_write_data0[2]),
      .read_data0  (bank_read_data0[2]),
      .clk1        (clk_core),
      .rst1_n      (core_rst_n),
      .enable1     (bank_enable1[2]),
      .address1    (bank_address1[2]),
      .read_data1  (bank_read_data1[2])
    );
  end

  if (PIPES == 2) begin : u_work11
    bmc_sram #(.WORDS(256), .READ_PORT0(1'b1)) u_work11 (
      .scan_en     (scan_en),
      .clk0        (clk_core),
      .rst0_n      (core_rst_n),
      .enable0     (bank_enable0[3]),
      .write0      (bank_write0[3]),
      .address0    (bank_address0[3]),
      .write_data0 (bank_write_data0[3]),
      .read_data0  (bank_read_data0[3]),
      .clk1        (clk_core),
      .rst1_n      (core_rst_n),
      .enable1     (bank_enable1[3]),
      .address1    (bank_address1[3]),
      .read_data1  (bank_read_data1[3])
    );
  end

  // Snapshot buffers of the pipes' bands
  // Pipe 0 takes bands 0 and 2, pipe 1 bands 1 and 3. A single pipe takes
  // bands 0 and 1 in round 1 and bands 2 and 3 in round 2. The round holds
  // still for the whole of a pass 1, so it selects the read data as well.
  if (PIPES == 2) begin : g_snap_two
    for (genvar pipe = 0; pipe < 2; pipe++) begin : g_pipe
      assign snap_read_en[pipe]          = snap_x_read_en[pipe];
      assign snap_read_address[pipe]     = snap_x_address[pipe];
      assign snap_read_en[pipe + 2]      = snap_y_read_en[pipe];
      assign snap_read_address[pipe + 2] = snap_y_address[pipe];
      assign snap_x_data[pipe]           = snap_read_data[pipe];
      assign snap_y_data[pipe]           = snap_read_data[pipe + 2];
    end
  end else begin : g_snap_one
    assign snap_read_en[0]      = snap_x_read_en[0] & ~command_round;
    assign snap_read_en[2]      = snap_x_read_en[0] & command_round;
    assign snap_read_en[1]      = snap_y_read_en[0] & ~command_round;
    assign snap_read_en[3]      = snap_y_read_en[0] & command_round;
    assign snap_read_address[0] = snap_x_address[0];
    assign snap_read_address[2] = snap_x_address[0];
    assign snap_read_address[1] = snap_y_address[0];
    assign snap_read_address[3] = snap_y_address[0];
    assign snap_x_data[0]       = command_round ? snap_read_data[2] : snap_read_data[0];
    assign snap_y_data[0]       = command_round ? snap_read_data[3] : snap_read_data[1];
    assign snap_x_data[1]       = 32'd0;
    assign snap_y_data[1]       = 32'd0;
  end

  // ============================================================================
  // Correlation lane
  // ============================================================================

  logic        lane_acc_read_en;
  logic [8:0]  lane_acc_read_address;
  logic        lane_acc_write_en;
  logic [8:0]  lane_acc_write_address;
  logic [31:0] lane_acc_write_data;
  logic        lane_coef_read_en;
  logic [7:0]  lane_coef_read_address;
  logic [31:0] acc_read_data;
  logic [31:0] coef_read_data;

  bmc_lane #(.PIPES(PIPES), .GRADE(GRADE)) u_lane (
    .clk                    (clk_core),
    .rst_n                  (core_rst_n),
    .scan_en                (scan_en),
    .command_valid          (command_valid),
    .command_pass           (command_pass),
    .command_step           (command_step),
    .command_slot           (command_slot),
    .command_round          (command_round),
    .command_copy           (command_copy),
    .command_first          (command_first),
    .bin0                   (lane_bin[0]),
    .bin1                   (lane_bin[1]),
    .bin_read               (lane_bin_read[0]),
    .lane_coef_read_en      (lane_coef_read_en),
    .lane_coef_read_address (lane_coef_read_address),
    .coef_read_data         (coef_read_data),
    .lane_acc_read_en       (lane_acc_read_en),
    .lane_acc_read_address  (lane_acc_read_address),
    .acc_read_data          (acc_read_data),
    .lane_acc_write_en      (lane_acc_write_en),
    .lane_acc_write_address (lane_acc_write_address),
    .lane_acc_write_data    (lane_acc_write_data),
    .final_write_next       (final_write_next)
  );

  // ============================================================================
  // Updater
  // ============================================================================

  logic        active_freeze;
  logic [3:0]  active_step;
  logic [31:0] active_power_floor;
  logic [95:0] active_mask;
  logic [7:0]  epoch_count;
  logic        update_acc_read_en;
  logic [8:0]  update_acc_read_address;
  logic        update_acc_write_en;
  logic [8:0]  update_acc_write_address;
  logic [31:0] update_acc_write_data;
  logic        update_coef_read_en;
  logic [7:0]  update_coef_read_address;
  logic        update_coef_write_en;
  logic [7:0]  update_coef_write_address;
  logic [31:0] update_coef_write_data;
  logic        update_busy;

  bmc_updater #(.GRADE(GRADE)) u_updater (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .scan_en                   (scan_en),
    .epoch_end                 (epoch_end),
    .epoch_closing             (epoch_closing),
    .epoch_count               (epoch_count),
    .active_freeze             (active_freeze),
    .active_step               (active_step),
    .active_power_floor        (active_power_floor),
    .active_mask               (active_mask),
    .acc_read_data             (acc_read_data),
    .coef_read_data            (coef_read_data),
    .update_acc_read_en        (update_acc_read_en),
    .update_acc_read_address   (update_acc_read_address),
    .update_acc_write_en       (update_acc_write_en),
    .update_acc_write_address  (update_acc_write_address),
    .update_acc_write_data     (update_acc_write_data),
    .update_coef_read_en       (update_coef_read_en),
    .update_coef_read_address  (update_coef_read_address),
    .update_coef_write_en      (update_coef_write_en),
    .update_coef_write_address (update_coef_write_address),
    .update_coef_write_data    (update_coef_write_data),
    .coef_data                 (coef_data),
    .coef_valid                (coef_valid),
    .coef_epoch                (coef_epoch),
    .update_busy               (update_busy)
  );

  // ============================================================================
  // Ring node and registers
  // ============================================================================

  logic        request_valid;
  logic        request_write;
  logic [11:0] request_address;
  logic [31:0] request_data;
  logic        response_valid;
  logic [31:0] response_data;
  logic        ring_read_request;
  logic        ring_read_memory;
  logic [8:0]  ring_read_address;
  logic        ring_read_grant;

  bmc_ring #(.NODE_ADDRESS(NODE_ADDRESS)) u_ring (
    .clk             (clk_core),
    .rst_n           (core_rst_n),
    .ring_in_data    (ring_in_data),
    .ring_in_valid   (ring_in_valid),
    .ring_in_ready   (ring_in_ready),
    .ring_out_data   (ring_out_data),
    .ring_out_valid  (ring_out_valid),
    .ring_out_ready  (ring_out_ready),
    .init_done       (init_done),
    .request_valid   (request_valid),
    .request_write   (request_write),
    .request_address (request_address),
    .request_data    (request_data),
    .response_valid  (response_valid),
    .response_data   (response_data)
  );

  bmc_regs u_regs (
    .clk                   (clk_core),
    .rst_n                 (core_rst_n),
    .scan_en               (scan_en),
    .epoch_start           (epoch_start),
    .epoch_end             (epoch_end),
    .epoch_active          (epoch_active),
    .set_done              (set_done),
    .init_done             (init_done),
    .request_valid         (request_valid),
    .request_write         (request_write),
    .request_address       (request_address),
    .request_data          (request_data),
    .response_valid        (response_valid),
    .response_data         (response_data),
    .ring_read_request     (ring_read_request),
    .ring_read_memory      (ring_read_memory),
    .ring_read_address     (ring_read_address),
    .ring_read_grant       (ring_read_grant),
    .acc_read_data         (acc_read_data),
    .coef_read_data        (coef_read_data),
    .epoch_length_register (epoch_length_register),
    .active_freeze         (active_freeze),
    .active_step           (active_step),
    .active_power_floor    (active_power_floor),
    .active_mask           (active_mask),
    .epoch_count           (epoch_count)
  );

  // ============================================================================
  // Accumulator and coefficient table
  // ============================================================================

  logic        acc_enable0;
  logic [8:0]  acc_address0;
  logic [31:0] acc_write_data0;
  logic        acc_enable1;
  logic [8:0]  acc_address1;
  logic        coef_enable0;
  logic [7:0]  coef_address0;
  logic [31:0] coef_write_data0;
  logic        coef_enable1;
  logic [7:0]  coef_address1;

  bmc_store u_store (
    .clk                       (clk_core),
    .rst_n                     (core_rst_n),
    .lane_acc_read_en          (lane_acc_read_en),
    .lane_acc_read_address     (lane_acc_read_address),
    .lane_acc_write_en         (lane_acc_write_en),
    .lane_acc_write_address    (lane_acc_write_address),
    .lane_acc_write_data       (lane_acc_write_data),
    .lane_coef_read_en         (lane_coef_read_en),
    .lane_coef_read_address    (lane_coef_read_address),
    .update_acc_read_en        (update_acc_read_en),
    .update_acc_read_address   (update_acc_read_address),
    .update_acc_write_en       (update_acc_write_en),
    .update_acc_write_address  (update_acc_write_address),
    .update_acc_write_data     (update_acc_write_data),
    .update_coef_read_en       (update_coef_read_en),
    .update_coef_read_address  (update_coef_read_address),
    .update_coef_write_en      (update_coef_write_en),
    .update_coef_write_address (update_coef_write_address),
    .update_coef_write_data    (update_coef_write_data),
    .ring_read_request         (ring_read_request),
    .ring_read_memory          (ring_read_memory),
    .ring_read_address         (ring_read_address),
    .ring_read_grant           (ring_read_grant),
    .init_done                 (init_done),
    .acc_enable0               (acc_enable0),
    .acc_address0              (acc_address0),
    .acc_write_data0           (acc_write_data0),
    .acc_enable1               (acc_enable1),
    .acc_address1              (acc_address1),
    .coef_enable0              (coef_enable0),
    .coef_address0             (coef_address0),
    .coef_write_data0          (coef_write_data0),
    .coef_enable1              (coef_enable1),
    .coef_address1             (coef_address1)
  );

  bmc_sram #(.WORDS(512)) u_acc (
    .scan_en     (scan_en),
    .clk0        (clk_core),
    .rst0_n      (core_rst_n),
    .enable0     (acc_enable0),
    .write0      (acc_enable0),
    .address0    (acc_address0),
    .write_data0 (acc_write_data0),
    .read_data0  (),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (acc_enable1),
    .address1    (acc_address1),
    .read_data1  (acc_read_data)
  );

  bmc_sram #(.WORDS(256)) u_coef (
    .scan_en     (scan_en),
    .clk0        (clk_core),
    .rst0_n      (core_rst_n),
    .enable0     (coef_enable0),
    .write0      (coef_enable0),
    .address0    (coef_address0),
    .write_data0 (coef_write_data0),
    .read_data0  (),
    .clk1        (clk_core),
    .rst1_n      (core_rst_n),
    .enable1     (coef_enable1),
    .address1    (coef_address1),
    .read_data1  (coef_read_data)
  );

endmodule
