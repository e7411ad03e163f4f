diff --git a/tb/rubythroat_bsc_tb.sv b/tb/rubythroat_bsc_tb.sv
index e6c9f38..40c3af5 100644
--- a/tb/rubythroat_bsc_tb.sv
+++ b/tb/rubythroat_bsc_tb.sv
@@ -88,7 +88,7 @@ module rubythroat_bsc_tb;
   localparam logic [11:0] REG_METRIC_PB               = 12'h03C;
   localparam logic [11:0] REG_COUNT_SNAP_DISCARD      = 12'h040;
   localparam logic [11:0] REG_COUNT_FEC_OVERFLOW      = 12'h044;
-  localparam logic [11:0] REG_RESERVED                = 12'h048;
+  localparam logic [11:0] REG_SELECT_MARGIN           = 12'h048;
   localparam logic [11:0] REG_COUNT_WK_FRAME_MISMATCH = 12'h04C;
   localparam logic [11:0] REG_PB_AGC_GAIN             = 12'h050;
   localparam logic [11:0] REG_PB_CARRIER_FREQ         = 12'h054;
@@ -814,6 +814,14 @@ module rubythroat_bsc_tb;
   int     sb_p_miss = 0;
   bit     sb_mixed_ok = 0;
   bit     choice_check = 0;
+  bit     margin_check = 0;
+  int     margin_from = 0;
+  int     margin_checked = 0;
+  int     margin_changes = 0;
+  int     margin_hold_from = 0;
+  int     margin_hold_changes = 0;
+  int     source_of [FRAME_DEPTH];
+  int     margin_at [FRAME_DEPTH];
   int     paired_frame = 0;
   int     frames_w = 0;
   int     frames_p = 0;
@@ -883,6 +891,51 @@ module rubythroat_bsc_tb;
     sb_frame_whole = 0;
   endfunction
 
+  function automatic string branch_name(input int source);
+    return source == 1 ? "protection" : "working";
+  endfunction
+
+  // Both branches' sums over one frame, where the case knows them exactly
+  function automatic bit exact_sums(input int frame, output int wk_sum, output int pb_sum);
+    logic [31:0] selection;
+    logic [24:0] protection;
+    selection  = sel_mem[frame % FRAME_DEPTH];
+    protection = pbs_mem[frame % FRAME_DEPTH];
+    wk_sum = int'(selection[31:8]);
+    pb_sum = int'(protection[23:0]);
+    return selection[31:8] != 24'hFFFFFF && protection[24];
+  endfunction
+
+  // The carrying branch keeps the next frame unless its sum exceeds the
+  // other branch's by more than the margin
+  function automatic int margin_choice(input int carrier, input int wk_sum, input int pb_sum,
+                                       input int margin);
+    int excess;
+    excess = carrier == 1 ? pb_sum - wk_sum : wk_sum - pb_sum;
+    return excess > margin ? 1 - carrier : carrier;
+  endfunction
+
+  function automatic void check_margin_choice(input int frame, input int source);
+    int wk_sum;
+    int pb_sum;
+    int previous;
+    int margin;
+    int expected;
+    source_of[frame % FRAME_DEPTH] = source;
+    if (source < 0 || frame <= margin_from) return;
+    previous = source_of[(frame - 1) % FRAME_DEPTH];
+    margin   = margin_at[frame % FRAME_DEPTH];
+    if (previous < 0 || margin < 0 || !exact_sums(frame - 1, wk_sum, pb_sum)) return;
+    expected = margin_choice(previous, wk_sum, pb_sum, margin);
+    margin_checked++;
+    if (source != previous) margin_changes++;
+    if (source != previous && frame >= margin_hold_from) margin_hold_changes++;
+    if (source != expected)
+      fail($sformatf("frame %0d came from the %s branch, expected %s: frame %0d came from the %s branch with sums %0d working and %0d protection, SELECT_MARGIN %0d",
+                     frame, branch_name(source), branch_name(expected), frame - 1,
+                     branch_name(previous), wk_sum, pb_sum, margin));
+  endfunction
+
   function automatic void close_frame();
     int source;
     int choice;
@@ -898,6 +951,7 @@ module rubythroat_bsc_tb;
     if (sb_frame < 0) return;
     if (source == 0) frames_w++;
     else frames_p++;
+    if (margin_check) check_margin_choice(sb_frame, sb_frame_whole && !sb_mixed_ok ? source : -1);
     choice = int'(sel_mem[sb_frame % FRAME_DEPTH][1:0]);
     if (!sb_frame_whole || !choice_check || sb_mixed_ok || choice == 3) return;
     if (choice == 1 && sb_frame < paired_frame + 2) return;
@@ -1387,20 +1441,21 @@ module rubythroat_bsc_tb;
   // flips the channel's bank, and two copies seed from bank A. The seed's
   // tag reaches clk_core only with a symbol, so the load is seen in the
   // loop words instead.
-  task automatic seed_idle(input int s, input int copies);
+  task automatic seed_idle(input int s, input int copies, input int channel = -1);
     logic [31:0] timing;
     logic [31:0] carrier;
     logic [31:0] gain;
     longint      limit;
     int          slot;
     slot = exact_slot(s);
+    if (channel < 0) channel = seg_channel(s);
     if (pb_run && pb_next < pb_count) fail("protection samples flow at an exact seed");
     if (int'(cfg[4]) != eq_taps)
       fail($sformatf("case %s is exact for %0d taps, CONFIG gives %0d (run make cases)",
                      case_name, cfg[4], eq_taps));
     repeat (80) @(posedge clk_pb);
-    for (int k = 0; k < copies; k++) send_record(slot, seg_channel(s));
-    expect_switch(seg_channel(s), RESULT_ACCEPTED, 32'hF, "exact seed");
+    for (int k = 0; k < copies; k++) send_record(slot, channel);
+    expect_switch(channel, RESULT_ACCEPTED, 32'hF, "exact seed");
     limit = core_cycle + 4000;
     do begin
       axi_read(REG_PB_TIMING_FREQ, timing);
@@ -1487,7 +1542,260 @@ module rubythroat_bsc_tb;
 
   task automatic check_quiet_counters();
     expect_register(REG_COUNT_FEC_OVERFLOW, 32'h0);
-    expect_register(REG_RESERVED, 32'h0);
+    expect_register(REG_SELECT_MARGIN, 32'h0);
+  endtask
+
+  // ==========================================================================
+  // Selection margin
+  // ==========================================================================
+
+  // No frame sum of FRAME_LEN 256 or less reaches this margin (256 x 127)
+  localparam logic [31:0] MARGIN_HOLD = 32'h0000FFFF;
+
+  task automatic check_margin_register();
+    logic [31:0] expected;
+    logic [31:0] data    [5] = '{32'h12345678, 32'h9ABCDEF0, 32'hFFFFFFFF, 32'h00000000, 32'h00000000};
+    logic [3:0]  strobes [5] = '{4'b0001, 4'b0010, 4'b1100, 4'b0000, 4'b1111};
+    logic [31:0] byte_mask;
+    expect_register(REG_SELECT_MARGIN, 32'h0);
+    axi_write(REG_SELECT_MARGIN, 32'hFFFFFFFF);
+    expect_register(REG_SELECT_MARGIN, 32'h0000FFFF);
+    expected = 32'h0000FFFF;
+    for (int k = 0; k < 5; k++) begin
+      byte_mask = {{8{strobes[k][3]}}, {8{strobes[k][2]}}, {8{strobes[k][1]}}, {8{strobes[k][0]}}};
+      expected  = ((expected & ~byte_mask) | (data[k] & byte_mask)) & 32'h0000FFFF;
+      axi_write(REG_SELECT_MARGIN, data[k], strobes[k]);
+      expect_register(REG_SELECT_MARGIN, expected);
+    end
+  endtask
+
+  function automatic int source_so_far(input int frame);
+    if (!sb_in_frame || sb_frame != frame) return -1;
+    if (sb_frame_w && !sb_frame_p) return 0;
+    if (sb_frame_p && !sb_frame_w) return 1;
+    return -1;
+  endfunction
+
+  // The selector holds a write about four clk_core cycles after it is taken
+  // (the clk_core copy at the next phase enable, then the selector's own
+  // register), and reads at most the output FIFO ahead of the output. A
+  // write that ends 64 symbols before the next frame start at the output is
+  // therefore first used at that frame start.
+  task automatic write_margin(input int s, input int frame, input int margin);
+    axi_write(REG_SELECT_MARGIN, 32'(margin));
+    if (sb_index > frame_first_index(s, frame + 1 - seg_frame_base(s)) - 64)
+      fail($sformatf("SELECT_MARGIN written at symbol %0d, too late for frame %0d", sb_index, frame + 1));
+  endtask
+
+  // A quarter into each frame the margin for the next frame is set from the
+  // exact sums of this one. It is set first to the carrying branch's excess,
+  // which keeps the branch, then one below the next excess, which hands the
+  // frame over, then to 0 where the margin in force would keep, and last to
+  // the largest difference of the frames left, where the lower sum
+  // alternates.
+  task automatic steer_margin(input int s, input int first, input int last);
+    int margin;
+    int next;
+    int step;
+    int carrier;
+    int wk_sum;
+    int pb_sum;
+    int excess;
+    int largest;
+    int changes;
+    int choice;
+    margin = 0;
+    step   = 0;
+    for (int frame = first; frame < last; frame++) begin
+      wait_output(frame_first_index(s, frame - seg_frame_base(s)) + sb_frame_len / 4, 20000, "margin step");
+      carrier = source_so_far(frame);
+      next    = margin;
+      if (carrier >= 0 && exact_sums(frame, wk_sum, pb_sum)) begin
+        excess = carrier == 1 ? pb_sum - wk_sum : wk_sum - pb_sum;
+        case (step)
+          0: if (excess > 0) begin
+            next = excess;
+            step = 1;
+          end
+          1: if (excess > 0) begin
+            next = excess - 1;
+            step = 2;
+          end
+          2: if (excess > 0 && excess <= margin) begin
+            next = 0;
+            step = 3;
+          end
+          3: begin
+            largest = 0;
+            changes = 0;
+            choice  = carrier;
+            for (int later = frame; later < last; later++) begin
+              int later_wk;
+              int later_pb;
+              if (!exact_sums(later, later_wk, later_pb)) continue;
+              if (later_wk - later_pb > largest) largest = later_wk - later_pb;
+              if (later_pb - later_wk > largest) largest = later_pb - later_wk;
+              if (margin_choice(choice, later_wk, later_pb, 0) != choice) changes++;
+              choice = margin_choice(choice, later_wk, later_pb, 0);
+            end
+            note($sformatf("frames %0d to %0d change branch %0d times at SELECT_MARGIN 0, largest difference %0d",
+                           frame + 1, last, changes, largest));
+            if (changes < 2) fail($sformatf("case %s does not alternate after frame %0d", case_name, frame));
+            next = largest;
+            step = 4;
+            margin_hold_from = frame + 1;
+          end
+          default: ;
+        endcase
+        if (next != margin)
+          note($sformatf("frame %0d from %s, sums %0d working and %0d protection: SELECT_MARGIN %0d for frame %0d, written from symbol %0d of the frame",
+                         frame, branch_name(carrier), wk_sum, pb_sum, next, frame + 1,
+                         sb_index - frame_first_index(s, frame - seg_frame_base(s))));
+      end
+      if (next != margin) write_margin(s, frame, next);
+      margin = next;
+      margin_at[(frame + 1) % FRAME_DEPTH] = margin;
+    end
+    if (step < 4) fail($sformatf("margin steps reached %0d of 4 by frame %0d", step, last));
+  endtask
+
+  // The released segment again, seeded under another channel so that the
+  // working branch is flushed and the model's streams apply from symbol 0
+  task automatic check_margin_selection();
+    int first;
+    int last;
+    expect_register(REG_SELECT_MARGIN, 32'h0);
+    for (int k = 0; k < FRAME_DEPTH; k++) begin
+      source_of[k] = -1;
+      margin_at[k] = -1;
+    end
+    scoreboard_start(0);
+    choice_check = 0;
+    seed_idle(0, 2, (seg_channel(0) + 1) % 7);
+    start_segment(0);
+    poll_on      = 1;
+    poll_metrics = 1;
+    check_lock_edge(0);
+    wait_status(ST_PB_IN_SERVICE, 1, 40000, "margin protection in service");
+    wait_status(ST_PAIRED, 1, 40000, "margin branches paired");
+
+    first               = seg_paired_by(0) + 1;
+    last                = (seg_wk_count(0) - seg_first_start(0) - 1) / seg_frame_len(0);
+    margin_from         = first;
+    margin_hold_from    = last;
+    margin_checked      = 0;
+    margin_changes      = 0;
+    margin_hold_changes = 0;
+    margin_check        = 1;
+    steer_margin(0, first, last);
+    if (paired_frame > seg_paired_by(0))
+      fail($sformatf("branches paired at frame %0d, the case needs frame %0d", paired_frame, seg_paired_by(0)));
+    end_traffic(0);
+    margin_check = 0;
+    poll_on      = 0;
+    pb_exact     = 0;
+    note($sformatf("%0d frames checked against SELECT_MARGIN, %0d changes of branch, %0d from frame %0d on",
+                   margin_checked, margin_changes, margin_hold_changes, margin_hold_from));
+    if (margin_checked < last - first)
+      fail($sformatf("%0d of frames %0d to %0d checked against SELECT_MARGIN", margin_checked, first + 1, last));
+    axi_write(REG_SELECT_MARGIN, 32'h0);
+  endtask
+
+  task automatic count_frames(input int frames, output int from_working, output int from_protection,
+                              output int model_protection);
+    int working;
+    int protection;
+    int start;
+    working    = frames_w;
+    protection = frames_p;
+    start      = current_frame;
+    repeat (2 * frames * sb_frame_len) @(posedge clk_core);
+    from_working     = frames_w - working;
+    from_protection  = frames_p - protection;
+    model_protection = 0;
+    for (int frame = start + 1; frame < current_frame; frame++)
+      if (sel_mem[frame % FRAME_DEPTH][1:0] == 2'd1) model_protection++;
+  endtask
+
+  task automatic expect_selected(input int source, input string what);
+    logic [31:0] value;
+    axi_read(REG_STATUS, value);
+    if (!value[ST_PAIRED] || value[ST_SELECTED_PB] != source[0])
+      fail($sformatf("STATUS 0x%08h %s, the last frame should be paired and from the %s branch",
+                     value, what, branch_name(source)));
+  endtask
+
+  // Working carries alone until the branches pair
+  task automatic pair_again(input string what);
+    send_record(0, seg_channel(0));
+    expect_switch(seg_channel(0), RESULT_ACCEPTED, 32'hF, what);
+    wait_status(ST_PB_IN_SERVICE, 1, 40000, what);
+    wait_status(ST_PAIRED, 1, 20000, what);
+    expect_selected(0, {"at pairing ", what});
+  endtask
+
+  // The traffic segment again after a clk_core reset, with a margin that
+  // keeps whichever branch carries. Working carries when the branches pair,
+  // and the protection branch, far better in this case, takes over only
+  // where the selector's margin is 0.
+  task automatic check_margin_resets();
+    int working;
+    int protection;
+    int model_protection;
+
+    // clk_core reset alone: the selector's copy reloads the register
+    axi_write(REG_SELECT_MARGIN, MARGIN_HOLD);
+    scoreboard_start(0);
+    choice_check = 0;
+    pulse_reset(0, 300.0);
+    repeat (20) @(posedge clk_core);
+    expect_register(REG_SELECT_MARGIN, MARGIN_HOLD);
+    start_segment(0);
+    poll_on = 1;
+    pair_again("margin after the clk_core reset");
+    count_frames(6, working, protection, model_protection);
+    note($sformatf("SELECT_MARGIN 0x%04h after the clk_core reset: %0d frames from working, %0d from protection, the model takes %0d from protection at 0",
+                   MARGIN_HOLD, working, protection, model_protection));
+    if (protection != 0 || working < 4)
+      fail($sformatf("SELECT_MARGIN 0x%04h after the clk_core reset: %0d frames from working, %0d from protection",
+                     MARGIN_HOLD, working, protection));
+    if (model_protection < 3) fail("case gives no frames where protection is better");
+    expect_selected(0, "with the margin held");
+
+    // back to 0 in mid-frame
+    wait_output(frame_first_index(0, current_frame + 1) + sb_frame_len / 4, 4000, "margin frame");
+    write_margin(0, current_frame, 0);
+    count_frames(3, working, protection, model_protection);
+    if (protection == 0) fail("no frame from protection after SELECT_MARGIN returned to 0");
+    expect_selected(1, "with the margin back at 0");
+    choice_check = 1;
+    repeat (4 * sb_frame_len) @(posedge clk_core);
+
+    // clk_axi reset alone: the register and the selector's copy return to 0
+    axi_write(REG_SELECT_MARGIN, MARGIN_HOLD);
+    poll_on      = 0;
+    choice_check = 0;
+    sb_mixed_ok  = 1;
+    sb_relaxed   = 1;
+    while (exp_mem[wk_base + wk_next][50] != 1'b1) @(posedge clk_core);
+    pulse_reset(2, 300.0);
+    repeat (8) @(posedge clk_axi);
+    expect_register(REG_SELECT_MARGIN, 32'h0);
+    program_registers(0);
+    clear_irq();
+    repeat (4000) @(posedge clk_core);
+    sb_mixed_ok = 0;
+    poll_on     = 1;
+    pair_again("margin after the clk_axi reset");
+    count_frames(4, working, protection, model_protection);
+    note($sformatf("SELECT_MARGIN cleared by the clk_axi reset: %0d frames from working, %0d from protection after pairing",
+                   working, protection));
+    if (protection == 0)
+      fail($sformatf("after the clk_axi reset %0d frames came from working and none from protection", working));
+    expect_selected(1, "after the clk_axi reset");
+    choice_check = 1;
+    end_traffic(0);
+    poll_on = 0;
   endtask
 
   // ==========================================================================
@@ -1969,9 +2277,9 @@ module rubythroat_bsc_tb;
     expect_register(REG_AGC_TARGET, 32'h400);
     expect_register(REG_IRQ_ENABLE, IRQ_ALL);
 
-    // the reserved word and IRQ bit ignore writes
-    axi_write(REG_RESERVED, 32'hFFFFFFFF);
-    expect_register(REG_RESERVED, 32'h0);
+    // SELECT_MARGIN holds 16 bits under byte strobes, and the reserved IRQ
+    // bit ignores writes
+    check_margin_register();
     clear_irq();
     expect_register(REG_IRQ_STATUS, 32'h0, 32'h10);
 
@@ -1985,6 +2293,8 @@ module rubythroat_bsc_tb;
     check_recovered("after the clk_axi reset");
     end_traffic(0);
     poll_on = 0;
+
+    check_margin_resets();
   endtask
 
   // ==========================================================================
@@ -2263,6 +2573,8 @@ module rubythroat_bsc_tb;
     axi_read(REG_IRQ_STATUS, value);
     if (irq_flowing[IRQ_PB_LOCK_LOST]) fail("protection lost lock in the fades");
     note($sformatf("%0d frames from working, %0d from protection", frames_w, frames_p));
+
+    check_margin_selection();
   endtask
 
   // ==========================================================================
diff --git a/tests/unit/axi_regs_tb.sv b/tests/unit/axi_regs_tb.sv
index 76e5344..7bccafe 100644
--- a/tests/unit/axi_regs_tb.sv
+++ b/tests/unit/axi_regs_tb.sv
@@ -43,6 +43,7 @@ module axi_regs_tb;
   logic        force_pb;
   logic        track_en;
   logic [15:0] frame_len;
+  logic [15:0] select_margin;
   logic [31:0] uw_pattern;
   logic [5:0]  uw_threshold;
   logic [23:0] loop_gains;
@@ -105,6 +106,7 @@ module axi_regs_tb;
     .force_pb             (force_pb),
     .track_en             (track_en),
     .frame_len            (frame_len),
+    .select_margin        (select_margin),
     .uw_pattern           (uw_pattern),
     .uw_threshold         (uw_threshold),
     .loop_gains           (loop_gains),
@@ -283,6 +285,7 @@ module axi_regs_tb;
 
   logic [31:0] data;
   logic [31:0] model [8];
+  logic [31:0] margin;
 
   initial begin
     void'($value$plusargs("seed=%d", seed));
@@ -343,11 +346,30 @@ module axi_regs_tb;
     write(12'hFFC, 32'hFFFF_FFFF);
     check_read("unused address", 12'h05C, 32'h0);
     check_read("unused address", 12'hFFC, 32'h0);
+
+    // SELECT_MARGIN holds bits 15:0 under byte strobes, and goes to clk_core
+    // only
     settings_count = 0;
+    if (select_margin !== 16'h0)
+      fail("select_margin output differs from the reset value");
     write(12'h048, 32'hFFFF_FFFF);
-    check_read("reserved address", 12'h048, 32'h0);
+    check_read("SELECT_MARGIN", 12'h048, 32'h0000_FFFF);
+    margin = 32'h0000_FFFF;
+    for (int strobes = 0; strobes < 16; strobes++) begin
+      logic [31:0] value;
+      logic [31:0] byte_mask;
+      value     = (32'h0101_0101 * (strobes + 1)) ^ 32'h5A5A_A5A5;
+      byte_mask = {{8{strobes[3]}}, {8{strobes[2]}}, {8{strobes[1]}}, {8{strobes[0]}}};
+      write(12'h048, value, 4'(strobes));
+      margin = ((margin & ~byte_mask) | (value & byte_mask)) & 32'h0000_FFFF;
+      check_read($sformatf("SELECT_MARGIN after strobes %b", 4'(strobes)), 12'h048, margin);
+      if (select_margin !== margin[15:0])
+        fail($sformatf("select_margin output %h, the register holds %h", select_margin, margin[15:0]));
+    end
+    write(12'h048, 32'h0);
+    check_read("SELECT_MARGIN written back to 0", 12'h048, 32'h0);
     if (settings_count != 0)
-      fail("a write to the reserved address flagged as a demodulator setting");
+      fail("a write to SELECT_MARGIN flagged as a demodulator setting");
 
     // Settings changes are flagged only for what goes to clk_pb
     settings_count = 0;
