diff --git a/doc/plan.rst b/doc/plan.rst
--- a/doc/plan.rst
+++ b/doc/plan.rst
@@ -161,16 +161,20 @@
     D = sum over i = 1..6 of |M[r+i] - 2 M[r+i+1] + M[r+i+2]|
       + sum over i = 1..6 of |S[r+i] - 2 S[r+i+1] + S[r+i+2]|
 
-The smoothing set is used when ``D < 40 << (bd - 8)``, that is below 40 at
-8 bits and below 160 at 10 bits, and the sharp set otherwise. With the
-classifier disabled the sharp set is always used. Both arrays are read with
-their repeats, so a 4-sample side uses ``S[Jend]`` for the rest.
+A luma block uses the smoothing set when ``D < 40 << (bd - 8)``, that is
+below 40 at 8 bits and below 160 at 10 bits. A chroma block (component 1 or
+2) uses it when ``D < 20 << (bd - 8)``, below 20 at 8 bits and below 80 at
+10 bits. Otherwise the sharp set is used. With the classifier disabled the
+sharp set is always used. Both arrays are read with their repeats, so a
+4-sample side uses ``S[Jend]`` for the rest.
 
-Releases 1.1 and 2.0 use this threshold. Release 1.0 used
-``D < 48 << (bd - 8)`` (48 and 192). Release 1.1 changed it by a functional
-ECO on the routed 1.0 layout, with a patch of the 1.0 RTL, model and bench
-applied to a copy (``doc/verification.rst``, Release 1.1). From release 2.0
-on the threshold is part of the RTL, model and bench themselves.
+Release 2.1 uses these thresholds. Releases 1.1 and 2.0 used
+``D < 40 << (bd - 8)`` for every component, and release 1.0
+``D < 48 << (bd - 8)`` (48 and 192). Release 1.1 changed the threshold by a
+functional ECO on the routed 1.0 layout, and release 2.1 by a metal-only
+ECO on the spares of the routed 2.0 layout (Release 2.1 in metal). Each
+change is a patch of the RTL, model, bench and this section, applied to a
+copy (``doc/verification.rst``, Releases 1.1 and 2.1).
 
 DC
 ~~
diff --git a/model/ipred_model_pkg.sv b/model/ipred_model_pkg.sv
--- a/model/ipred_model_pkg.sv
+++ b/model/ipred_model_pkg.sv
@@ -489,7 +489,7 @@
                             + side_sample(side_line, side_end, r + i + 2);
             difference += (main_term < 0 ? -main_term : main_term) + (side_term < 0 ? -side_term : side_term);
           end
-          smoothing = difference < (40 << (depth - 8));
+          smoothing = difference < ((block.component == 0 ? 40 : 20) << (depth - 8));
         end
         if (smoothing)
           smoothing_blocks++;
diff --git a/rtl/ipred_datapath.sv b/rtl/ipred_datapath.sv
--- a/rtl/ipred_datapath.sv
+++ b/rtl/ipred_datapath.sv
@@ -120,6 +120,7 @@
     .side_edge (left[0 +: 8*SAMPLE_BITS]),
     .enable    (block.classifier_enable),
     .ten_bit   (block.ten_bit),
+    .chroma    (block.component != 2'd0),
     .smoothing (smoothing)
   );
 
diff --git a/rtl/ipred_dp_classifier.sv b/rtl/ipred_dp_classifier.sv
--- a/rtl/ipred_dp_classifier.sv
+++ b/rtl/ipred_dp_classifier.sv
@@ -6,6 +6,7 @@
   input  logic [8*SAMPLE_BITS-1:0]   side_edge,
   input  logic                       enable,
   input  logic                       ten_bit,
+  input  logic                       chroma,
   output logic                       smoothing
 );
 
@@ -38,7 +39,7 @@
   always_ff @(posedge clk)
     total <= sum;
 
-  // decision, taken with the coefficient row at edge 7
-  assign smoothing = enable && total < (ten_bit ? 15'd160 : 15'd40);
+  // decision, taken with the coefficient row at edge 7; chroma takes half the luma threshold
+  assign smoothing = enable && total < (chroma ? (ten_bit ? 15'd80 : 15'd20) : (ten_bit ? 15'd160 : 15'd40));
 
 endmodule
diff --git a/tb/ipred_tb.sv b/tb/ipred_tb.sv
--- a/tb/ipred_tb.sv
+++ b/tb/ipred_tb.sv
@@ -936,7 +936,7 @@
     int size = superblock_size(block.component);
     longint key = sample_key(block.component, block.sb_x * size + block.x0, block.sb_y * size + block.y0);
     int depth = block.settings.ten_bit ? 10 : 8;
-    int limit = 40 << (depth - 8);
+    int limit = (block.component == 0 ? 40 : 20) << (depth - 8);
     string set_name = smoothing ? "smoothing" : "sharp";
     string enabled = block.settings.classifier ? "on" : "off";
     int sum;
@@ -945,16 +945,16 @@
       return;
     sum = classifier_sum(block);
     differences = set_differences(block);
-    $display("classifier step at (%0d,%0d): D %0d at %0d bits, classifier %s, angle %0d, %s set, %0d of %0d samples differ between the sets",
-             block.x0, block.y0, sum, depth, enabled, block.angle, set_name, differences,
+    $display("classifier step at (%0d,%0d) of component %0d: D %0d at %0d bits, classifier %s, angle %0d, %s set, %0d of %0d samples differ between the sets",
+             block.x0, block.y0, block.component, sum, depth, enabled, block.angle, set_name, differences,
              (1 << block.log2_width) * (1 << block.log2_height));
     if (sum != step_sums[key])
       fail($sformatf("bench error: classifier step (%s) has D %0d, built for %0d", describe(block), sum, step_sums[key]));
     else if (differences == 0)
       fail($sformatf("bench error: both sets predict the same samples for classifier step (%s)", describe(block)));
     else if (smoothing != (block.settings.classifier && sum < limit))
-      fail($sformatf("model chose the %s set for D %0d at %0d bits with the classifier %s, expected the smoothing set below %0d only",
-                     set_name, sum, depth, enabled, limit));
+      fail($sformatf("model chose the %s set for D %0d at %0d bits in component %0d with the classifier %s, expected the smoothing set below %0d only",
+                     set_name, sum, depth, block.component, enabled, limit));
     steps_checked++;
     steps_smoothing += smoothing;
     step_sums.delete(key);
@@ -2988,29 +2988,38 @@
   // A zigzag of amplitude D / 24 on both edges adds 12 per unit of amplitude to each edge's sum, and the first sample
   // of the above row carries the rest of D. The last sample of each edge stays at the base level, because it is also
   // the last sample of a neighbouring step's other edge.
-  function automatic void build_edges(int x, int y, int sum);
+  function automatic void build_edges(int component, int x, int y, int sum);
     int amplitude = sum / 24;
     for (int i = 1; i <= 8; i++) begin
       int zigzag = (i % 2 == 1) ? amplitude : 0;
-      force_sample(0, x - 1 + i, y - 1, 120 + zigzag + (i == 1 ? sum % 24 : 0));
-      force_sample(0, x - 1, y - 1 + i, 120 + zigzag);
+      force_sample(component, x - 1 + i, y - 1, 120 + zigzag + (i == 1 ? sum % 24 : 0));
+      force_sample(component, x - 1, y - 1 + i, 120 + zigzag);
     end
   endfunction
 
-  // Rows of 8 x 8 steps on either side of the smoothing threshold, at 8 and then 10 bits, each depth with the
-  // classifier on and then off. A DC block at the start of each row carries the left edge of its first step.
+  // Rows of 8 x 8 steps on either side of the smoothing thresholds, at 8 and then 10 bits, each depth with the
+  // classifier on and then off. Each setting has a row of every component, sent step by step in the order luma, Cb,
+  // Cr. A last row of Cb and then of Cr has a configuration packet before every step that changes the depth. A DC
+  // block at the start of each row carries the left edge of its first step.
   task automatic classifier_steps();
     int sums[2][10] = '{'{39, 40, 41, 42, 43, 44, 45, 46, 47, 48}, '{159, 160, 161, 168, 175, 176, 183, 190, 191, 192}};
+    int chroma_sums[10] = '{19, 20, 21, 39, 40, 41, 79, 80, 81, 160};
+    int switch_sums[10] = '{20, 79, 21, 60, 30, 40, 40, 21, 79, 20};
     int angles[4] = '{100, 88, 40, 24};
+    // a sum below 24 lies on the above row alone, the main edge of vertical-class angles only
+    int chroma_angles[4] = '{100, 88, 72, 112};
     new_picture(256, 512, 255, seed + 200);
     mark_row_decoded(0);
 
     // edges are forced before the superblock start, whose fill carries the above edges of the top row
-    for (int row = 0; row < 4; row++)
-      for (int step = 0; step < 10; step++) begin
-        build_edges(8 + 8 * step, 256 + 8 * row, sums[row / 2][step]);
-        step_sums[sample_key(0, 8 + 8 * step, 256 + 8 * row)] = sums[row / 2][step];
-      end
+    for (int row = 0; row < 5; row++)
+      for (int step = 0; step < 10; step++)
+        for (int component = (row < 4) ? 0 : 1; component < 3; component++) begin
+          int sum = (component == 0) ? sums[row / 2][step] : (row < 4) ? chroma_sums[step] : switch_sums[step];
+          int y = (component == 0) ? 256 + 8 * row : 128 + 8 * row;
+          build_edges(component, 8 + 8 * step, y, sum);
+          step_sums[sample_key(component, 8 + 8 * step, y)] = sum;
+        end
 
     for (int row = 0; row < 4; row++) begin
       config_t settings = base_config(256, row >= 2);
@@ -3019,19 +3028,41 @@
       send_config(settings);
       if (row == 0)
         send_superblock(0, 1, 0);
-      block = new_block(0, 0, 1, '{0, 8 * row, 8, 8});
+      for (int component = 0; component < 3; component++) begin
+        block = new_block(component, 0, 1, '{0, 8 * row, 8, 8});
+        block.mode = MODE_DC;
+        send_block(block);
+      end
+      for (int step = 0; step < 10; step++)
+        for (int component = 0; component < 3; component++) begin
+          block = new_block(component, 0, 1, '{8 + 8 * step, 8 * row, 8, 8});
+          block.angle = (component == 0) ? angles[step % 4] : chroma_angles[step % 4];
+          send_block(block);
+        end
+    end
+
+    // Depth changes before every step, 8 bits on even steps and 10 bits on odd ones. Every D is at least the 8-bit
+    // chroma threshold and below the 10-bit one, so a step decided at the depth of the block before it takes the
+    // wrong set.
+    for (int component = 1; component < 3; component++) begin
+      config_t settings = base_config(256, 1);
+      block_t block;
+      send_config(settings);
+      block = new_block(component, 0, 1, '{0, 32, 8, 8});
       block.mode = MODE_DC;
       send_block(block);
       for (int step = 0; step < 10; step++) begin
-        block = new_block(0, 0, 1, '{8 + 8 * step, 8 * row, 8, 8});
-        block.angle = angles[step % 4];
+        settings.ten_bit = step % 2 == 1;
+        send_config(settings);
+        block = new_block(component, 0, 1, '{8 + 8 * step, 32, 8, 8});
+        block.angle = chroma_angles[step % 4];
         send_block(block);
       end
     end
     wait_idle();
-    $display("classifier steps: %0d blocks with D of 39 to 48 at 8 bits and 159 to 192 at 10 bits, %0d on the smoothing set",
+    $display("classifier steps: %0d blocks, luma D of 39 to 48 at 8 bits and 159 to 192 at 10 bits, chroma D of 19 to 160 at each depth and 20 to 79 across depth changes, %0d on the smoothing set",
              steps_checked, steps_smoothing);
-    if (steps_checked != 40 || step_sums.size() > 0)
+    if (steps_checked != 140 || step_sums.size() > 0)
       fail($sformatf("bench error: %0d classifier steps checked, %0d never predicted", steps_checked, step_sums.size()));
   endtask
 
