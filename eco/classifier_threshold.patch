diff --git a/model/ipred_model_pkg.sv b/model/ipred_model_pkg.sv
index c3b11b4..7107cc8 100644
--- a/model/ipred_model_pkg.sv
+++ b/model/ipred_model_pkg.sv
@@ -489,7 +489,7 @@ package ipred_model_pkg;
                             + side_sample(side_line, side_end, r + i + 2);
             difference += (main_term < 0 ? -main_term : main_term) + (side_term < 0 ? -side_term : side_term);
           end
-          smoothing = difference < (48 << (depth - 8));
+          smoothing = difference < (40 << (depth - 8));
         end
         if (smoothing)
           smoothing_blocks++;
diff --git a/rtl/ipred_dp_classifier.sv b/rtl/ipred_dp_classifier.sv
index 89ac536..ac150ca 100644
--- a/rtl/ipred_dp_classifier.sv
+++ b/rtl/ipred_dp_classifier.sv
@@ -39,6 +39,6 @@ module ipred_dp_classifier
     total <= sum;
 
   // decision, taken with the coefficient row at edge 7
-  assign smoothing = enable && total < (ten_bit ? 15'd192 : 15'd48);
+  assign smoothing = enable && total < (ten_bit ? 15'd160 : 15'd40);
 
 endmodule
diff --git a/tb/ipred_tb.sv b/tb/ipred_tb.sv
index 7c44420..0ffc044 100644
--- a/tb/ipred_tb.sv
+++ b/tb/ipred_tb.sv
@@ -1,5 +1,6 @@
 module ipred_tb;
 
+  import ipred_tables_pkg::*;
   import ipred_model_pkg::*;
   import ipred_tb_pkg::*;
 
@@ -233,6 +234,11 @@ module ipred_tb;
   int          far_reach_blocks = 0;
   int          deep_reach_blocks = 0;
 
+  // classifier steps by block origin, each with the sum its edges were built for
+  int          step_sums[longint];
+  int          steps_checked = 0;
+  int          steps_smoothing = 0;
+
   // blocks kept through an entropy-decoder reset, which have serials below reset_serial
   int          reset_serial = -1;
   bit          reopen_pending = 0;
@@ -308,8 +314,10 @@ module ipred_tb;
   bit     angle_line_seen[129][4] = '{default: '{default: 1'b0}};
   bit     size_angle_seen[25][129] = '{default: '{default: 1'b0}};
   int     luma_angles[$];
+  bit     failed = 0;
 
   function automatic void fail(string message);
+    failed = 1;
     $display("%s", message);
     $display("time %0t, clk cycle %0d, blocks checked %0d", $time, cycle, blocks_done);
     $display("BENCH FAIL");
@@ -761,6 +769,7 @@ module ipred_tb;
 
   function automatic void start_block();
     frame_t frame;
+    int smoothing_before;
     if (expected[0].block.mode == MODE_STORE_ONLY)
       fail($sformatf("pred beat %h for store-only block %0d (%s)", pred_data, expected[0].serial,
                      describe(expected[0].block)));
@@ -776,7 +785,9 @@ module ipred_tb;
     if (active.uncertain)
       kept_blocks++;
     tag_seen.delete();
+    smoothing_before = smoothing_blocks;
     active_beats = predict(picture, active.block);
+    check_step(active.block, smoothing_blocks != smoothing_before);
     block_active = 1;
     beat_index = 0;
     frame = frame_of(active.block);
@@ -869,6 +880,86 @@ module ipred_tb;
       deep_reach_blocks++;
   endfunction
 
+  // classifier sum of a block's two edges, read as the model reads them
+  function automatic int classifier_sum(block_t block);
+    frame_t frame = frame_of(block);
+    int r = frame.line;
+    int main_line[0:127];
+    int side_line[0:127];
+    int main_end;
+    int side_end;
+    int inverse;
+    int total = 0;
+    references(picture, block, main_line, side_line, main_end, side_end, inverse);
+    for (int i = 1; i <= 6; i++) begin
+      int main_term = main_sample(main_line, side_line, main_end, side_end, inverse, r + i)
+                      - 2 * main_sample(main_line, side_line, main_end, side_end, inverse, r + i + 1)
+                      + main_sample(main_line, side_line, main_end, side_end, inverse, r + i + 2);
+      int side_term = side_sample(side_line, side_end, r + i) - 2 * side_sample(side_line, side_end, r + i + 1)
+                      + side_sample(side_line, side_end, r + i + 2);
+      total += (main_term < 0 ? -main_term : main_term) + (side_term < 0 ? -side_term : side_term);
+    end
+    return total;
+  endfunction
+
+  // samples of a directional block that the smoothing and the sharp set predict differently
+  function automatic int set_differences(block_t block);
+    frame_t frame = frame_of(block);
+    int r = frame.line;
+    int sample_max = block.settings.ten_bit ? 1023 : 255;
+    int main_line[0:127];
+    int side_line[0:127];
+    int main_end;
+    int side_end;
+    int inverse;
+    int count = 0;
+    references(picture, block, main_line, side_line, main_end, side_end, inverse);
+    for (int y = 0; y < frame.line_count; y++)
+      for (int x = 0; x < frame.main_size; x++) begin
+        int position = 32 * (x + 1 + r) + (y + 1 + r) * frame.step;
+        int phase = position & 31;
+        int smoothing_total = 0;
+        int sharp_total = 0;
+        for (int tap = 0; tap < 6; tap++) begin
+          int sample = main_sample(main_line, side_line, main_end, side_end, inverse, (position >>> 5) - 2 + tap);
+          smoothing_total += int'(SMOOTH_TAPS[phase * 6 + tap]) * sample;
+          sharp_total += int'(SHARP_TAPS[phase * 6 + tap]) * sample;
+        end
+        if (clip((smoothing_total + 64) >>> 7, 0, sample_max) != clip((sharp_total + 64) >>> 7, 0, sample_max))
+          count++;
+      end
+    return count;
+  endfunction
+
+  // the sum built, the set the model chose and how many samples tell the sets apart
+  function automatic void check_step(block_t block, bit smoothing);
+    int size = superblock_size(block.component);
+    longint key = sample_key(block.component, block.sb_x * size + block.x0, block.sb_y * size + block.y0);
+    int depth = block.settings.ten_bit ? 10 : 8;
+    int limit = 40 << (depth - 8);
+    string set_name = smoothing ? "smoothing" : "sharp";
+    string enabled = block.settings.classifier ? "on" : "off";
+    int sum;
+    int differences;
+    if (!step_sums.exists(key))
+      return;
+    sum = classifier_sum(block);
+    differences = set_differences(block);
+    $display("classifier step at (%0d,%0d): D %0d at %0d bits, classifier %s, angle %0d, %s set, %0d of %0d samples differ between the sets",
+             block.x0, block.y0, sum, depth, enabled, block.angle, set_name, differences,
+             (1 << block.log2_width) * (1 << block.log2_height));
+    if (sum != step_sums[key])
+      fail($sformatf("bench error: classifier step (%s) has D %0d, built for %0d", describe(block), sum, step_sums[key]));
+    else if (differences == 0)
+      fail($sformatf("bench error: both sets predict the same samples for classifier step (%s)", describe(block)));
+    else if (smoothing != (block.settings.classifier && sum < limit))
+      fail($sformatf("model chose the %s set for D %0d at %0d bits with the classifier %s, expected the smoothing set below %0d only",
+                     set_name, sum, depth, enabled, limit));
+    steps_checked++;
+    steps_smoothing += smoothing;
+    step_sums.delete(key);
+  endfunction
+
   function automatic void take_pred();
     logic [95:0] expected_beat;
     logic [95:0] recon_beat;
@@ -2894,6 +2985,56 @@ module ipred_tb;
     return 0;
   endfunction
 
+  // A zigzag of amplitude D / 24 on both edges adds 12 per unit of amplitude to each edge's sum, and the first sample
+  // of the above row carries the rest of D. The last sample of each edge stays at the base level, because it is also
+  // the last sample of a neighbouring step's other edge.
+  function automatic void build_edges(int x, int y, int sum);
+    int amplitude = sum / 24;
+    for (int i = 1; i <= 8; i++) begin
+      int zigzag = (i % 2 == 1) ? amplitude : 0;
+      force_sample(0, x - 1 + i, y - 1, 120 + zigzag + (i == 1 ? sum % 24 : 0));
+      force_sample(0, x - 1, y - 1 + i, 120 + zigzag);
+    end
+  endfunction
+
+  // Rows of 8 x 8 steps on either side of the smoothing threshold, at 8 and then 10 bits, each depth with the
+  // classifier on and then off. A DC block at the start of each row carries the left edge of its first step.
+  task automatic classifier_steps();
+    int sums[2][10] = '{'{39, 40, 41, 42, 43, 44, 45, 46, 47, 48}, '{159, 160, 161, 168, 175, 176, 183, 190, 191, 192}};
+    int angles[4] = '{100, 88, 40, 24};
+    new_picture(256, 512, 255, seed + 200);
+    mark_row_decoded(0);
+
+    // edges are forced before the superblock start, whose fill carries the above edges of the top row
+    for (int row = 0; row < 4; row++)
+      for (int step = 0; step < 10; step++) begin
+        build_edges(8 + 8 * step, 256 + 8 * row, sums[row / 2][step]);
+        step_sums[sample_key(0, 8 + 8 * step, 256 + 8 * row)] = sums[row / 2][step];
+      end
+
+    for (int row = 0; row < 4; row++) begin
+      config_t settings = base_config(256, row >= 2);
+      block_t block;
+      settings.classifier = row % 2 == 0;
+      send_config(settings);
+      if (row == 0)
+        send_superblock(0, 1, 0);
+      block = new_block(0, 0, 1, '{0, 8 * row, 8, 8});
+      block.mode = MODE_DC;
+      send_block(block);
+      for (int step = 0; step < 10; step++) begin
+        block = new_block(0, 0, 1, '{8 + 8 * step, 8 * row, 8, 8});
+        block.angle = angles[step % 4];
+        send_block(block);
+      end
+    end
+    wait_idle();
+    $display("classifier steps: %0d blocks with D of 39 to 48 at 8 bits and 159 to 192 at 10 bits, %0d on the smoothing set",
+             steps_checked, steps_smoothing);
+    if (steps_checked != 40 || step_sums.size() > 0)
+      fail($sformatf("bench error: %0d classifier steps checked, %0d never predicted", steps_checked, step_sums.size()));
+  endtask
+
   task automatic run_directed();
     config_t settings = base_config(1024, 1);
     int fill_waits = 0;
@@ -2963,6 +3104,8 @@ module ipred_tb;
     if (far_reach_blocks < 6 || deep_reach_blocks < 8)
       fail("bench error: the reach cases did not reach");
 
+    classifier_steps();
+
     // Stalls from every offset of 0 to 20 cycles after a 32 x 32 or 64 x 64 block's record is taken, while the last
     // beats of the block before it are still returned and the next superblock's fill waits for its extension.
     new_picture(43 * 256, 512, 1023, seed + 100);
@@ -3099,8 +3242,11 @@ module ipred_tb;
       $display("FIGURE loop_cycles %0d", loop_cycles);
       $display("FIGURE cycles_8x8 %0.2f", real'(pair_cycles) / pair_count);
     end
-    $display("BENCH PASS");
-    $finish;
+    // the simulator runs on past a $finish called from fail() until the next wait
+    if (!failed) begin
+      $display("BENCH PASS");
+      $finish;
+    end
   end
 
 endmodule
