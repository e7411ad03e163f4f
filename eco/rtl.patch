diff --git a/model/rubythroat_model.py b/model/rubythroat_model.py
index 17a5e83..8eed8dd 100644
--- a/model/rubythroat_model.py
+++ b/model/rubythroat_model.py
@@ -11,7 +11,9 @@ Bit-accurate, from the specification and the interface specification:
 * the alignment word and the frame metric sums (3.3, 7.5),
 * the order of the output stream: one symbol per working symbol, with no
   loss or repeat while fec_ready keeps its rule, frames paired by their
-  starts, frame k taken on the sums over frame k-1 with ties kept (7.3 to 7.6),
+  starts, frame k taken on the sums over frame k-1, where the other branch
+  must be lower by more than SELECT_MARGIN and a tie keeps the carrying
+  branch (7.3 to 7.6),
 * the record, bank, valid-bit and switch rules of the shadow state manager,
   the switch outcomes and the seed stream (3.4, 3.5, 5),
 * the protection demodulator, cycle by cycle from a restart: soft symbols,
@@ -257,12 +259,14 @@ def frame_sums(rows):
 # -----------------------------------------------------------------------------
 
 def select_frames(frames, wk_sums, pb_sums, first_paired, carrier=0,
-                  force=None):
+                  force=None, select_margin=0):
     """Branch of every paired frame, 0 working and 1 protection.
 
     frames lists the frame numbers in order. wk_sums and pb_sums map a frame
     number to its metric sum, or to None where the sum is not known well
-    enough to decide. A choice that rests on an unknown sum is None.
+    enough to decide. A choice that rests on an unknown sum is None. The
+    branch that carried frame k-1 keeps frame k unless the other branch's
+    sum is lower by more than select_margin (the SELECT_MARGIN register).
     """
     choices = {}
     previous = carrier
@@ -280,9 +284,9 @@ def select_frames(frames, wk_sums, pb_sums, first_paired, carrier=0,
             pb = pb_sums.get(frame - 1)
             if wk is None or pb is None or previous is None:
                 choice = None
-            elif wk < pb:
+            elif wk - pb < -select_margin:
                 choice = 0
-            elif pb < wk:
+            elif wk - pb > select_margin:
                 choice = 1
             else:
                 choice = previous
diff --git a/rtl/axi_core_transfer.sv b/rtl/axi_core_transfer.sv
index 759ce64..523dc07 100644
--- a/rtl/axi_core_transfer.sv
+++ b/rtl/axi_core_transfer.sv
@@ -18,6 +18,7 @@ module axi_core_transfer (
   input  logic [5:0]  uw_threshold,
   input  logic        force_en,
   input  logic        force_pb,
+  input  logic [15:0] select_margin,
   output logic [7:0]  axi_events,
 
   input  logic        core_clk,
@@ -35,7 +36,8 @@ module axi_core_transfer (
   output logic [31:0] core_uw_pattern,
   output logic [5:0]  core_uw_threshold,
   output logic        core_force_en,
-  output logic        core_force_pb
+  output logic        core_force_pb,
+  output logic [15:0] core_select_margin
 );
 
   // --------------------------------------------------------------------------
@@ -97,6 +99,7 @@ module axi_core_transfer (
       core_uw_threshold   <= 6'd60;
       core_force_en       <= 1'b0;
       core_force_pb       <= 1'b0;
+      core_select_margin  <= 16'd0;
     end else begin
       switch_seen         <= switch_strobe;
       clear_snap_seen     <= clear_snap_discard;
@@ -109,6 +112,7 @@ module axi_core_transfer (
       core_uw_threshold   <= uw_threshold;
       core_force_en       <= force_en;
       core_force_pb       <= force_pb;
+      core_select_margin  <= select_margin;
     end
   end
 
diff --git a/rtl/axi_regs.sv b/rtl/axi_regs.sv
index 26b7525..5740902 100644
--- a/rtl/axi_regs.sv
+++ b/rtl/axi_regs.sv
@@ -34,6 +34,7 @@ module axi_regs #(
   output logic        force_pb,
   output logic        track_en,
   output logic [15:0] frame_len,
+  output logic [15:0] select_margin,
   output logic [31:0] uw_pattern,
   output logic [5:0]  uw_threshold,
   output logic [23:0] loop_gains,
@@ -80,7 +81,7 @@ module axi_regs #(
 
   typedef logic [9:0] word_address_t;
 
-  // Word offsets, with 0x12 reserved
+  // Word offsets
   localparam int ID                 = 'h00;
   localparam int CONFIG             = 'h01;
   localparam int CONTROL            = 'h02;
@@ -99,6 +100,7 @@ module axi_regs #(
   localparam int METRIC_PB          = 'h0F;
   localparam int COUNT_SNAP_DISCARD = 'h10;
   localparam int COUNT_FEC_OVERFLOW = 'h11;
+  localparam int SELECT_MARGIN      = 'h12;
   localparam int COUNT_WK_MISMATCH  = 'h13;
   localparam int PB_AGC_GAIN        = 'h14;
   localparam int PB_CARRIER_FREQ    = 'h15;
@@ -208,7 +210,7 @@ module axi_regs #(
 
   assign settings_write = written[CONTROL] | written[FRAME_LEN] | written[UW_PATTERN]
                         | written[UW_THRESHOLD] | written[LOOP_GAINS] | written[AGC_TARGET]
-                        | written[IRQ_ENABLE] | written[SWITCH];
+                        | written[IRQ_ENABLE] | written[SWITCH] | written[SELECT_MARGIN];
 
   // Every gate in front of reset registers also opens during reset. The
   // registers then see clock edges in reset, which a simulation that starts
@@ -230,6 +232,7 @@ module axi_regs #(
       agc_target     <= 12'h400;
       irq_enable     <= '0;
       switch_channel <= 3'd0;
+      select_margin  <= 16'd0;
     end else begin
       if (written[CONTROL])
         control <= 6'(merge(32'(control), w_data_in, strobe_mask));
@@ -247,6 +250,8 @@ module axi_regs #(
         irq_enable <= enable_written;
       if (written[SWITCH])
         switch_channel <= w_data_in[2:0];
+      if (written[SELECT_MARGIN])
+        select_margin <= 16'(merge(32'(select_margin), w_data_in, strobe_mask));
     end
   end
 
@@ -383,6 +388,7 @@ module axi_regs #(
       METRIC_PB:          read_value = 32'(metric_pb_seen);
       COUNT_SNAP_DISCARD: read_value = 32'(count_snap_seen);
       COUNT_FEC_OVERFLOW: read_value = 32'(count_fec_seen);
+      SELECT_MARGIN:      read_value = 32'(select_margin);
       COUNT_WK_MISMATCH:  read_value = 32'(count_wk_seen);
       PB_AGC_GAIN:        read_value = 32'(pb_agc_gain);
       PB_CARRIER_FREQ:    read_value = pb_carrier_freq;
diff --git a/rtl/core_domain.sv b/rtl/core_domain.sv
index dc7e64f..b505ff5 100644
--- a/rtl/core_domain.sv
+++ b/rtl/core_domain.sv
@@ -27,6 +27,7 @@ module core_domain #(
   input  logic [5:0]  uw_threshold,
   input  logic        force_en,
   input  logic        force_pb,
+  input  logic [15:0] select_margin,
   input  logic        switch_request,
   input  logic [2:0]  switch_channel,
   input  logic        clear_snap_discard,
@@ -251,6 +252,7 @@ module core_domain #(
     .frame_len           (frame_len),
     .force_en            (force_en),
     .force_pb            (force_pb),
+    .select_margin       (select_margin),
     .clear_fec_overflow  (clear_fec_overflow),
     .clear_wk_mismatch   (clear_wk_mismatch),
     .switch_accept       (switch_accept),
diff --git a/rtl/frame_selector.sv b/rtl/frame_selector.sv
index 85fb395..75ec979 100644
--- a/rtl/frame_selector.sv
+++ b/rtl/frame_selector.sv
@@ -10,6 +10,7 @@ module frame_selector (
   input  logic [15:0] frame_len,
   input  logic        force_en,
   input  logic        force_pb,
+  input  logic [15:0] select_margin,
   input  logic        clear_fec_overflow,
   input  logic        clear_wk_mismatch,
   input  logic        switch_accept,
@@ -77,14 +78,16 @@ module frame_selector (
   logic [15:0] frame_len_q;
   logic        force_en_q;
   logic        force_pb_q;
+  logic [15:0] select_margin_q;
   logic        clear_fec_overflow_q;
   logic        clear_wk_mismatch_q;
 
   always_ff @(posedge clk) begin
-    mod_order_q <= mod_order;
-    frame_len_q <= frame_len;
-    force_en_q  <= force_en;
-    force_pb_q  <= force_pb;
+    mod_order_q     <= mod_order;
+    frame_len_q     <= frame_len;
+    force_en_q      <= force_en;
+    force_pb_q      <= force_pb;
+    select_margin_q <= select_margin;
   end
 
   // Offset limits
@@ -511,10 +514,20 @@ module frame_selector (
   assign mismatch_now  = pair_data && wk_word_start != pb_word_start;
   assign boundary      = pair_data && wk_word_start && pb_word_start;
 
+  // Running difference of the sums, wk less pb
+  logic signed [24:0] sum_difference;
+  logic signed [24:0] metric_difference;
+  logic signed [24:0] margin;
+
+  assign metric_difference = 25'(wk_read_word[6:0]) - 25'(pb_read_word[6:0]);
+  assign margin            = 25'(select_margin_q);
+
   // Choice stage
   // The read words wait one cycle here while the sums of frame k-1 are
-  // compared into registers, so that the 24-bit compare and the symbol
-  // multiplexer never share a cycle.
+  // compared into registers, so that the compare and the symbol
+  // multiplexer never share a cycle. The working test adds the margin to
+  // the difference rather than comparing with its negation, which keeps it
+  // to one carry chain.
   logic        choice_wk_valid;
   logic        choice_pb_valid;
   logic        choice_pair;
@@ -555,8 +568,8 @@ module frame_selector (
       choice_carrier_pb    <= carrier_pb;
       choice_pb_in_service <= pb_in_service;
       choice_wk_in_service <= wk_in_service;
-      pb_sum_lower         <= sum_pb < sum_wk;
-      wk_sum_lower         <= sum_wk < sum_pb;
+      pb_sum_lower         <= sum_difference > margin;
+      wk_sum_lower         <= sum_difference + margin < 0;
     end
   end
 
@@ -572,8 +585,9 @@ module frame_selector (
     choice_pb_word <= pb_read_word[31:7];
   end
 
-  // Frame k goes to the lower sum over frame k-1, a tie keeps the branch
-  // that carried frame k-1, and the first paired frame stays where it was
+  // Frame k goes to the other branch when its sum over frame k-1 is lower
+  // by more than the margin, otherwise the branch that carried frame k-1
+  // keeps it, and the first paired frame stays where it was
   assign forced = force_en_q && (force_pb_q ? choice_pb_in_service : choice_wk_in_service);
 
   always_comb begin
@@ -646,14 +660,17 @@ module frame_selector (
 
   always_ff @(posedge clk_sums or negedge rst_n) begin
     if (!rst_n) begin
-      sum_wk <= 24'd0;
-      sum_pb <= 24'd0;
+      sum_wk         <= 24'd0;
+      sum_pb         <= 24'd0;
+      sum_difference <= 25'sd0;
     end else if (boundary) begin
-      sum_wk <= {17'd0, wk_read_word[6:0]};
-      sum_pb <= {17'd0, pb_read_word[6:0]};
+      sum_wk         <= {17'd0, wk_read_word[6:0]};
+      sum_pb         <= {17'd0, pb_read_word[6:0]};
+      sum_difference <= metric_difference;
     end else begin
-      sum_wk <= sum_wk + {17'd0, wk_read_word[6:0]};
-      sum_pb <= sum_pb + {17'd0, pb_read_word[6:0]};
+      sum_wk         <= sum_wk + {17'd0, wk_read_word[6:0]};
+      sum_pb         <= sum_pb + {17'd0, pb_read_word[6:0]};
+      sum_difference <= sum_difference + metric_difference;
     end
   end
 
diff --git a/rtl/rubythroat_bsc.sv b/rtl/rubythroat_bsc.sv
index d23c815..7791851 100644
--- a/rtl/rubythroat_bsc.sv
+++ b/rtl/rubythroat_bsc.sv
@@ -167,6 +167,7 @@ module rubythroat_bsc #(
   logic        axi_force_pb;
   logic        axi_track_en;
   logic [15:0] axi_frame_len;
+  logic [15:0] axi_select_margin;
   logic [31:0] axi_uw_pattern;
   logic [5:0]  axi_uw_threshold;
   logic [23:0] axi_loop_gains;
@@ -234,6 +235,7 @@ module rubythroat_bsc #(
     .force_pb             (axi_force_pb),
     .track_en             (axi_track_en),
     .frame_len            (axi_frame_len),
+    .select_margin        (axi_select_margin),
     .uw_pattern           (axi_uw_pattern),
     .uw_threshold         (axi_uw_threshold),
     .loop_gains           (axi_loop_gains),
@@ -283,6 +285,7 @@ module rubythroat_bsc #(
   logic        core_clear_wk_mismatch;
   logic [1:0]  core_mod_order;
   logic [15:0] core_frame_len;
+  logic [15:0] core_select_margin;
   logic [31:0] core_uw_pattern;
   logic [5:0]  core_uw_threshold;
   logic        core_force_en;
@@ -304,6 +307,7 @@ module rubythroat_bsc #(
     .uw_threshold            (axi_uw_threshold),
     .force_en                (axi_force_en),
     .force_pb                (axi_force_pb),
+    .select_margin           (axi_select_margin),
     .axi_events              (axi_events),
     .core_clk                (core_clk),
     .core_rst_n              (core_rst_n),
@@ -320,7 +324,8 @@ module rubythroat_bsc #(
     .core_uw_pattern         (core_uw_pattern),
     .core_uw_threshold       (core_uw_threshold),
     .core_force_en           (core_force_en),
-    .core_force_pb           (core_force_pb)
+    .core_force_pb           (core_force_pb),
+    .core_select_margin      (core_select_margin)
   );
 
   // --------------------------------------------------------------------------
@@ -538,6 +543,7 @@ module rubythroat_bsc #(
     .uw_threshold         (core_uw_threshold),
     .force_en             (core_force_en),
     .force_pb             (core_force_pb),
+    .select_margin        (core_select_margin),
     .switch_request       (core_switch_request),
     .switch_channel       (core_switch_channel),
     .clear_snap_discard   (core_clear_snap_discard),
diff --git a/tests/make_cases.py b/tests/make_cases.py
index b53a8ed..594e16c 100644
--- a/tests/make_cases.py
+++ b/tests/make_cases.py
@@ -23,6 +23,9 @@ FRAMES_PER_SEGMENT = 1024
 RECORD_SLOTS = 8
 TAP_VARIANTS = (8, 10, 12, 14, 16, 18, 20)
 
+# Settings word of the SELECT_MARGIN value, which stays 0 unless a case sets it
+SELECT_MARGIN_WORD = 5
+
 # Exact words of segment s from EXACT_BASE + EXACT_WORDS * s: known flags,
 # samples before the pause, W, F, g, lock cycle, offset and record slot
 EXACT_BASE = 96
@@ -223,8 +226,14 @@ class Segment:
         uw = model.UW_LENGTH * (127 if self.mod_order > 0 else 0)
         return max(0, total - uw)
 
-    def choices(self):
-        """0 working, 1 protection, 3 either, for every frame number."""
+    def choices(self, select_margin=0):
+        """0 working, 1 protection, 3 either, for every frame number.
+
+        A frame is decided only where the sums differ by more than
+        select_margin beyond the estimate's tolerance. A frame that keeps
+        the branch before it is left as either, because that branch depends
+        on when the pair formed and on resets that the case cannot see.
+        """
         wk = self.wk_sums()
         pb = self.pb_estimates()
         decided = {}
@@ -234,9 +243,9 @@ class Segment:
             wk_part = self.payload_part(wk_sum, frame)
             pb_part = self.payload_part(pb[frame], frame)
             margin = 0.35 * max(wk_part, pb_part) + 64
-            if wk_part - pb_part < -margin:
+            if wk_part - pb_part < -(margin + select_margin):
                 decided[frame] = 0
-            elif wk_part - pb_part > margin:
+            elif wk_part - pb_part > margin + select_margin:
                 decided[frame] = 1
             else:
                 decided[frame] = None
@@ -350,7 +359,7 @@ def write_case(folder, name, segments, settings, records, exact=None):
             if total is not None and 0 < frame < last:
                 pb_sums.append((frame_base + frame, (1 << 24) | total))
 
-        choices, wk_sums, _ = segment.choices()
+        choices, wk_sums, _ = segment.choices(settings.get(SELECT_MARGIN_WORD, 0))
         for frame, choice in choices.items():
             total = wk_sums.get(frame, 0xFFFFFF)
             sel.append((frame_base + frame, (min(total, 0xFFFFFF) << 8)
diff --git a/tests/unit/axi_core_transfer_tb.sv b/tests/unit/axi_core_transfer_tb.sv
index 02a26f7..55f27e1 100644
--- a/tests/unit/axi_core_transfer_tb.sv
+++ b/tests/unit/axi_core_transfer_tb.sv
@@ -101,6 +101,7 @@ module axi_core_transfer_tb;
     .uw_threshold            (6'd40),
     .force_en                (1'b1),
     .force_pb                (1'b0),
+    .select_margin           (16'd0),
     .axi_events              (axi_events),
     .core_clk                (core_clk),
     .core_rst_n              (core_rst_n),
diff --git a/tests/unit/core_domain_tb.sv b/tests/unit/core_domain_tb.sv
index 43c223a..554234b 100644
--- a/tests/unit/core_domain_tb.sv
+++ b/tests/unit/core_domain_tb.sv
@@ -90,6 +90,7 @@ module core_domain_tb;
     .uw_threshold         (6'd60),
     .force_en             (1'b0),
     .force_pb             (1'b0),
+    .select_margin        (16'd0),
     .switch_request       (switch_request),
     .switch_channel       (switch_channel),
     .clear_snap_discard   (1'b0),
diff --git a/tests/unit/frame_selector_tb.sv b/tests/unit/frame_selector_tb.sv
index d2750d0..a452da1 100644
--- a/tests/unit/frame_selector_tb.sv
+++ b/tests/unit/frame_selector_tb.sv
@@ -86,6 +86,7 @@ module frame_selector_tb;
     .frame_len           (frame_len),
     .force_en            (force_en),
     .force_pb            (force_pb),
+    .select_margin       (16'd0),
     .clear_fec_overflow  (clear_fec_overflow),
     .clear_wk_mismatch   (clear_wk_mismatch),
     .switch_accept       (switch_accept),
