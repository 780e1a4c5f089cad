--- a/tb/bmc_tb_reference.sv
+++ b/tb/bmc_tb_reference.sv
@@ -11,6 +11,7 @@
   localparam real PI     = 3.141592653589793;
 
   localparam logic [31:0] COEF_ONE = 32'h4000_0000;
+  localparam logic [31:0] ID_VALUE = 32'h424D_4302;
 
   typedef logic [47:0] stream_t [WORDS];
 
@@ -117,12 +118,13 @@
     return {1'b0, pair, held, number, coefficient};
   endfunction
 
-  function automatic logic [47:0] delay_word(input int region, input int epoch, input logic [15:0] delay);
+  function automatic logic [47:0] delay_word(input int region, input int epoch, input bit held,
+                                             input logic [15:0] delay);
     logic [6:0] index;
     logic [6:0] number;
     index  = region[6:0];
     number = epoch[6:0];
-    return {1'b1, index, 1'b0, number, delay, 16'h0000};
+    return {1'b1, index, held, number, delay, 16'h0000};
   endfunction
 
   // delay words of a stream whose coefficient words are given
@@ -260,7 +262,7 @@
       int p;
       p = address & 8'hFF;
       case (address)
-        0: return 32'h424D_4301;
+        0: return ID_VALUE;
         1: return control;
         2: return step;
         3: return epoch_length;
@@ -421,7 +423,9 @@
       longint step_re;
       longint step_im;
       bit     held;
+      bit     region_held [3];
       logic [31:0] region_coef [BINS];
+      region_held = '{1, 1, 1};
       for (int p = 0; p < PAIRS; p++) begin
         residual_re[p]    = acc_re[p];
         residual_im[p]    = acc_im[p];
@@ -443,11 +447,14 @@
           coef[p]    = coef_pack(sat16(coef_re(coef[p]) + step_re), sat16(coef_im(coef[p]) + step_im));
         end
         words[p] = coefficient_word(p, held, completed_epochs, coef[p]);
+        if (!held)
+          region_held[p / BINS] = 0;
       end
       for (int region = 0; region < 3; region++) begin
         for (int i = 0; i < BINS; i++)
           region_coef[i] = coef[BINS * region + i];
-        words[PAIRS + region] = delay_word(region, completed_epochs, region_delay(region_coef));
+        words[PAIRS + region] = delay_word(region, completed_epochs, region_held[region],
+                                           region_delay(region_coef));
       end
       sets_in_epoch = 0;
       completed_epochs++;
@@ -490,10 +497,13 @@
   // ============================================================================
 
   // Kind 0 puts a tone in every overlap bin with l = gain * u, kind 1 gives
-  // every band its own noise. Both add a little noise of their own.
+  // every band its own noise. Both add a little noise of their own. Pairs
+  // marked quiet get 1/32 of kind 0's tone, so that their power comes mostly
+  // from the window's leakage of the neighbouring tones.
   class set_generator;
 
     logic [95:0]     set [POINTS];
+    logic [PAIRS-1:0] quiet;
     longint unsigned random_state;
     int              cos_table [POINTS];
     int              sin_table [POINTS];
@@ -508,6 +518,7 @@
         cos_table[n] = int'($floor(65536.0 * $cos(2.0 * PI * n / 256.0) + 0.5));
         sin_table[n] = int'($floor(65536.0 * $sin(2.0 * PI * n / 256.0) + 0.5));
       end
+      quiet   = '0;
       gain_re = '{0.85, 1.05, 0.92};
       gain_im = '{0.35, -0.40, 0.60};
     endfunction
@@ -564,6 +575,8 @@
         for (int r = 0; r < 3; r++)
           for (int i = 0; i < BINS; i++) begin
             size     = random_range(30, 90);
+            if (quiet[BINS * r + i])
+              size = size / 32.0;
             phase    = random_range(0, 255);
             amp_re   = size * cos_table[phase] / 65536.0;
             amp_im   = size * sin_table[phase] / 65536.0;
--- a/tb/bmc_tb.sv
+++ b/tb/bmc_tb.sv
@@ -531,7 +531,7 @@
   longint      ring_words_in;
 
   function automatic void shadow_reset();
-    shadow = '{32'h424D_4301, 0, 1, 7, 64, 0, 0, 0};
+    shadow = '{ID_VALUE, 0, 1, 7, 64, 0, 0, 0};
   endfunction
 
   initial begin
@@ -823,6 +823,7 @@
     stream_t     words;
     logic [15:0] delay;
     int          number;
+    bit          held;
     number = epochs_since_reset % 128;
     words  = stream_words;
     for (int p = 0; p < PAIRS; p++) begin
@@ -831,11 +832,19 @@
       if (words[p][39] && words[p][31:0] != baseline[p])
         fail($sformatf("held pair %0d sent %08h, its stored coefficient is %08h", p, words[p][31:0], baseline[p]));
     end
+
+    // region held flag against the region's own coefficient words
     for (int r = 0; r < 3; r++) begin
+      held = 1;
+      for (int i = 0; i < BINS; i++)
+        held &= words[BINS * r + i][39];
+      if (words[PAIRS + r][39] !== held)
+        fail($sformatf("delay word %0d is %012h with held flag %0b, its 32 coefficient words give %0b", r,
+                       words[PAIRS + r], words[PAIRS + r][39], held));
       delay = stream_delay(words, r);
-      if (words[PAIRS + r] != delay_word(r, number, delay))
+      if (words[PAIRS + r] != delay_word(r, number, held, delay))
         fail($sformatf("delay word %0d is %012h, the coefficients give %012h", r, words[PAIRS + r],
-                       delay_word(r, number, delay)));
+                       delay_word(r, number, held, delay)));
     end
     for (int p = 0; p < PAIRS; p++)
       baseline[p] = words[p][31:0];
@@ -1222,7 +1231,7 @@
   endfunction
 
   task automatic check_reset_registers(input string what);
-    ring_expect(0, 32'h424D_4301, what);
+    ring_expect(0, ID_VALUE, what);
     ring_expect(1, 0, what);
     ring_expect(2, 1, what);
     ring_expect(3, 7, what);
@@ -1262,8 +1271,10 @@
   int          case_epochs;
   int          case_lines;
 
+  // The bench runs from the project's root, while the revision's cases lie in
+  // its patched copy beside the bench.
   function automatic string case_file(input string file);
-    return {"tests/cases/", case_name, "/", file};
+    return {"build/bmc_metal/src/tests/cases/", case_name, "/", file};
   endfunction
 
   task automatic load_case(input bit stream_case);
@@ -1344,7 +1355,7 @@
       fail($sformatf("bench reference closes %0d epochs in case %s, the case %0d", epoch, case_name, case_epochs));
   endfunction
 
-  task automatic run_file_case();
+  task automatic play_file_case();
     stream_t     expected;
     logic [31:0] value;
     int          epoch;
@@ -1355,6 +1366,7 @@
     load_case(0);
     check_reference_on_case();
     start_block();
+    forget_epochs();
 
     epoch = 0;
     for (int s = 0; s < case_sets; s++) begin
@@ -1409,6 +1421,10 @@
           fail($sformatf("case %s: %s of pair %0d reads %08h, expected %08h", case_name,
                          block == 3 ? "COEF" : "residual", p, value, case_residual[PAIRS * block + p]));
       end
+  endtask
+
+  task automatic run_file_case();
+    play_file_case();
     pass();
   endtask
 
@@ -1796,7 +1812,7 @@
       ring_read(address, value);
     foreach (read_only[k])
       ring_write(read_only[k], 32'hA5A5_5A5A);
-    ring_expect(12'h000, 32'h424D_4301, "ID after a write");
+    ring_expect(12'h000, ID_VALUE, "ID after a write");
     ring_expect(12'h100, COEF_ONE, "COEF after a write");
     ring_expect(12'h15F, COEF_ONE, "COEF after a write");
     ring_expect(12'h200, 0, "RESIDUAL_RE after a write");
@@ -2510,6 +2526,151 @@
   endtask
 
   // ============================================================================
+  // Region held flags
+  // ============================================================================
+
+  localparam logic [31:0] ALL_PAIRS = 32'hFFFF_FFFF;
+  localparam logic [31:0] LOW_HALF  = 32'h0000_FFFF;
+  localparam logic [31:0] HIGH_HALF = 32'hFFFF_0000;
+
+  task automatic make_quiet_set(input logic [PAIRS-1:0] quiet);
+    generator.quiet = quiet;
+    make_set(0);
+    generator.quiet = '0;
+  endtask
+
+  // lowest floor that holds the given pairs of the set in new_set
+  function automatic logic [31:0] quiet_floor(input logic [PAIRS-1:0] quiet);
+    longint power;
+    longint highest;
+    reference.load_set(new_set);
+    highest = 0;
+    for (int p = 0; p < PAIRS; p++) begin
+      power = (longint'(reference.upper_re[p]) * reference.upper_re[p]
+               + longint'(reference.upper_im[p]) * reference.upper_im[p]) >>> 9;
+      if (quiet[p] && power > highest)
+        highest = power;
+    end
+    return 32'(highest + 1);
+  endfunction
+
+  // One epoch of new sets under the given settings. Quiet pairs are given
+  // only to epochs of one set, whose floor then sits just above the strongest
+  // quiet pair that is not masked. A pair stepped alone has quiet neighbours,
+  // because the window's leakage from a full tone beside it could cancel
+  // most of its own.
+  task automatic held_play(input int sets, input bit freeze, input logic [95:0] mask, input logic [95:0] quiet);
+    logic [31:0] floor;
+    make_quiet_set(quiet);
+    floor = quiet != '0 ? quiet_floor(quiet & ~mask) : 64;
+    config_write(1, freeze);
+    config_write(3, sets - 1);
+    config_write(4, floor);
+    config_write(5, mask[31:0]);
+    config_write(6, mask[63:32]);
+    config_write(7, mask[95:64]);
+    for (int s = 0; s < sets; s++) begin
+      if (s > 0) begin
+        queue_gap(band_gap(), 1);
+        make_set(s % 2);
+      end
+      play_set();
+      void'(reference.run_set(new_set));
+    end
+  endtask
+
+  task automatic held_check(input logic [2:0] expected, input string what);
+    logic [47:0] word;
+    wait_epochs(epochs_taken + 1, scaled(6000));
+    compare_epoch(epochs_taken, reference.words, what);
+    for (int r = 0; r < 3; r++) begin
+      word = observed_words[WORDS * epochs_taken + PAIRS + r];
+      if (word[39] !== expected[r])
+        fail($sformatf("%s: delay word %0d is %012h, held flag %0b expected", what, r, word, expected[r]));
+    end
+    epochs_taken++;
+  endtask
+
+  task automatic held_epoch(input int sets, input bit freeze, input logic [95:0] mask, input logic [95:0] quiet,
+                            input logic [2:0] expected, input string what);
+    held_play(sets, freeze, mask, quiet);
+    held_check(expected, what);
+  endtask
+
+  // returns a given number of cycles into the stream of the epoch played
+  task automatic wait_stream(input int epochs_before, input int offset);
+    while (epoch_cycles.size() <= epochs_before)
+      @(core_strobe);
+    wait_core(offset);
+    random_delay(core_period);
+  endtask
+
+  // Flags are given as {region 2, region 1, region 0}. Each reset comes in a
+  // stream whose flags differ from those of the first epoch after it.
+  task automatic run_held();
+    logic [95:0] alone;
+    int          epochs_before;
+
+    // The model's case of held regions comes first, then the bench's own
+    // epochs. The second power-on keeps clear of the strobes, as a reset
+    // does, because the monitors judge the ports there.
+    case_name = "held_regions";
+    play_file_case();
+    clear_of_edges();
+    start_block();
+    forget_epochs();
+
+    // mask and floor
+    held_epoch(1, 0, {HIGH_HALF, 32'd0, LOW_HALF}, {LOW_HALF, 32'd0, HIGH_HALF}, 3'b101,
+               "regions 0 and 2 half masked, half below the floor");
+    held_epoch(1, 0, {32'd0, ALL_PAIRS, 32'd0}, '0, 3'b010, "region 1 masked");
+
+    // one pair stepped, first or last of its region
+    alone = {~32'h0000_0001, ALL_PAIRS, ~32'h8000_0000};
+    held_epoch(1, 0, alone, alone, 3'b010, "pairs 31 and 64 alone stepped");
+    alone = {ALL_PAIRS, ~32'h8000_0000, ALL_PAIRS};
+    held_epoch(1, 0, alone, alone, 3'b101, "pair 63 alone stepped");
+    alone = {~32'h0001_0000, ~32'h0000_0001, ~32'h0000_0001};
+    held_epoch(1, 0, alone, alone, 3'b000, "pairs 0, 32 and 80 alone stepped");
+    alone = {~32'h8000_0000, ALL_PAIRS, ALL_PAIRS};
+    held_epoch(1, 0, alone, alone, 3'b011, "pair 95 alone stepped");
+    held_epoch(1, 0, '0, {ALL_PAIRS, ~32'h0010_0000, 32'd0}, 3'b100,
+               "pair 52 alone above the floor in region 1, region 2 below it");
+
+    // freeze over an epoch of two sets, then cleared
+    held_epoch(2, 1, '0, '0, 3'b111, "frozen");
+    held_epoch(1, 0, '0, '0, 3'b000, "freeze cleared");
+
+    ring_expect(0, ID_VALUE, "ID");
+
+    // core reset among the coefficient words, then among the delay words
+    epochs_before = epoch_cycles.size();
+    held_play(1, 0, {32'd0, ALL_PAIRS, 32'd0}, '0);
+    wait_stream(epochs_before, random_range(12, 300));
+    core_reset(40.0);
+    after_core_reset();
+    held_epoch(1, 0, {32'd0, 32'd0, ALL_PAIRS}, '0, 3'b001, "first epoch after a core reset in a stream");
+    epochs_before = epoch_cycles.size();
+    held_play(1, 0, {32'd0, ALL_PAIRS, 32'd0}, '0);
+    wait_stream(epochs_before, random_range(337, 341));
+    core_reset(40.0);
+    after_core_reset();
+    held_epoch(1, 0, {ALL_PAIRS, 32'd0, LOW_HALF}, {32'd0, 32'd0, HIGH_HALF}, 3'b101,
+               "first epoch after a core reset among the delay words");
+
+    // band reset in a stream, which completes
+    epochs_before = epoch_cycles.size();
+    held_play(1, 0, {32'd0, ALL_PAIRS, 32'd0}, '0);
+    wait_stream(epochs_before, random_range(12, 340));
+    band_reset(30.0);
+    held_check(3'b010, "stream across a band reset");
+    reference.abandon_epoch();
+    queue_gap(40, 0);
+    held_epoch(1, 0, {ALL_PAIRS, 32'd0, ALL_PAIRS}, '0, 3'b101, "first epoch after a band reset in a stream");
+    pass();
+  endtask
+
+  // ============================================================================
   // Test selection
   // ============================================================================
 
@@ -2530,6 +2691,7 @@
       "reset_core":     run_reset_core();
       "reset_band":     run_reset_band();
       "reset_both":     run_reset_both();
+      "held":           run_held();
       default:          fail($sformatf("unknown test %s", test_name));
     endcase
   end
