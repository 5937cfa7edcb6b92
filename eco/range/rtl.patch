diff -ruN a/rtl/lane_buffer.sv b/rtl/lane_buffer.sv
--- a/rtl/lane_buffer.sv
+++ b/rtl/lane_buffer.sv
@@ -14,7 +14,8 @@
   input  logic                              read_enable,
   input  logic [ROWS-1:0][BUF_ADDR_W-1:0]   read_address,
   input  logic [ROWS-1:0][BUF_ADDR_W-1:0]   key_read_address,
-  output logic [ROWS-1:0][SUM_W-1:0]        read_sum
+  output logic [ROWS-1:0][SUM_W-1:0]        read_sum,
+  output logic [ROWS-1:0][KEY_W-1:0]        read_key
 );
 
   localparam int HIGH_W = SUM_W - VALUE_W;
@@ -25,7 +26,7 @@
     logic [VALUE_W-1:0] sum_word;
     logic [VALUE_W-1:0] key_word;
 
-    // keys and peer-group indexes are read only by range frames
+    // peer-group indexes have no reader
     /* verilator lint_off UNUSEDSIGNAL */
     logic [VALUE_W-1:0] key_read;
     /* verilator lint_on UNUSEDSIGNAL */
@@ -55,6 +56,7 @@
     );
 
     assign read_sum[j][SUM_W-1:VALUE_W] = key_read[HIGH_LO +: HIGH_W];
+    assign read_key[j] = key_read[KEY_W-1:0];
   end
 
 endmodule
diff -ruN a/rtl/lane_config.sv b/rtl/lane_config.sv
--- a/rtl/lane_config.sv
+++ b/rtl/lane_config.sv
@@ -21,7 +21,9 @@
   output logic                        fn_dense,
   output logic                        frame_moving,
   output logic                        frame_peers,
+  output logic                        frame_range,
   output logic [9:0]                  preceding,
+  output logic [KEY_W-1:0]            offset,
   output logic                        config_error
 );
 
@@ -37,13 +39,10 @@
   logic [9:0]          word_preceding;
   logic                moving_sum_error;
   logic                moving_minmax_error;
+  logic                aggregate;
+  logic                range_error;
   logic                word_error;
 
-  // the range offset is stored for range frames and has no reader in this revision
-  /* verilator lint_off UNUSEDSIGNAL */
-  logic [31:0]         offset;
-  /* verilator lint_on UNUSEDSIGNAL */
-
   // word select
   assign slot = lane_id[2:1];
   assign slot_key = key[slot*KEY_W +: KEY_W];
@@ -58,8 +57,10 @@
                             && word_preceding > 10'(MAX_PRECEDING);
   assign moving_minmax_error = (function_code == FN_MIN || function_code == FN_MAX)
                                && word_preceding >= 10'(DEQUE_DEPTH);
+  assign aggregate = function_code <= FN_MAX;
+  assign range_error = kind == FRAME_RANGE_OFFSET && aggregate && word[47];
   assign word_error = function_code > FN_DENSE_RANK
-                      || kind == FRAME_RANGE_OFFSET
+                      || range_error
                       || (kind == FRAME_ROWS_PRECEDING && (moving_sum_error || moving_minmax_error));
 
   // decoded word, reset to word 0
@@ -81,6 +82,7 @@
       fn_dense <= 1'b0;
       frame_moving <= 1'b0;
       frame_peers <= 1'b0;
+      frame_range <= 1'b0;
       preceding <= '0;
       config_error <= 1'b0;
       offset <= '0;
@@ -94,6 +96,7 @@
       fn_dense <= function_code == FN_DENSE_RANK;
       frame_moving <= kind == FRAME_ROWS_PRECEDING;
       frame_peers <= kind == FRAME_RANGE_PEERS;
+      frame_range <= kind == FRAME_RANGE_OFFSET && aggregate && !range_error;
       preceding <= word_preceding;
       config_error <= word_error;
       offset <= word[47:16];
diff -ruN a/rtl/lane_deque.sv b/rtl/lane_deque.sv
--- a/rtl/lane_deque.sv
+++ b/rtl/lane_deque.sv
@@ -1,7 +1,8 @@
 module lane_deque
   import wfe_pkg::*;
 #(
-  parameter int DEQUE_DEPTH = 16
+  parameter int DEQUE_DEPTH = 16,
+  localparam int ROW_W = BUF_ADDR_W + 2
 ) (
   input  logic                              clk,
   input  logic                              rst_n,
@@ -21,7 +22,16 @@
   input  logic                              update,
   input  logic [9:0]                        preceding6,
   input  logic [ROWS-1:0]                   part_start6,
-  output logic [ROWS-1:0][VALUE_W-1:0]      window_best7
+  output logic [ROWS-1:0][VALUE_W-1:0]      value6,
+  output logic [ROWS-1:0][VALUE_W-1:0]      window_best7,
+
+  // kind 3, select in the beat's last cycle and update as it leaves
+  input  logic                              load7,
+  input  logic                              range_select,
+  input  logic [ROWS-1:0][ROW_W-1:0]        frame_rows7,
+  input  logic                              range_update,
+  input  logic [ROWS-1:0][VALUE_W-1:0]      value7,
+  input  logic                              any_start7
 );
 
   // Entry d holds the row d places before the beat in stage 7, so the place is the row index.
@@ -31,14 +41,21 @@
   logic                                     stage5_clk;
   logic                                     stage6_clk;
   logic                                     state_clk;
+  logic                                     stage7_clk;
 
   logic [ROWS-1:0]                          enter;
   logic [ROWS-1:0][VALUE_W-1:0]             value5;
   logic [ROWS-1:0]                          enter5;
   logic [ROWS-1:0]                          best5;
-  logic [ROWS-1:0][VALUE_W-1:0]             value6;
   logic [ROWS-1:0]                          enter6;
   logic [ROWS-1:0]                          best6;
+  logic [ROWS-1:0]                          enter7;
+  logic [ROWS-1:0]                          best7;
+
+  logic [ROWS-1:0][VALUE_W-1:0]             push_value;
+  logic [ROWS-1:0]                          push_enter;
+  logic [ROWS-1:0]                          push_best;
+  logic                                     push_started;
 
   logic [ENTRIES:1][VALUE_W-1:0]            entry_value;
   logic [ENTRIES:1]                         member;
@@ -88,11 +105,31 @@
     best6 <= best5;
   end
 
+  // flags of a kind 3 beat, which enters the deque when it leaves stage 7
+  wfe_clock_gate u_stage7_gate (
+    .clk(clk),
+    .enable(load7),
+    .test_enable(test_enable),
+    .gated_clk(stage7_clk)
+  );
+
+  always_ff @(posedge stage7_clk) begin
+    enter7 <= enter6;
+    best7 <= best6;
+  end
+
+  // A kind 1 beat that enters stage 7 as a kind 3 beat leaves it starts a partition, so its update alone
+  // leaves the right members.
+  assign push_value = update ? value6 : value7;
+  assign push_enter = update ? enter6 : enter7;
+  assign push_best = update ? best6 : best7;
+  assign push_started = update ? |part_start6 : any_start7;
+
   // shift by one beat, drop dominated members
   always_comb begin
     beat_max = '0;
     for (int k = 0; k < ROWS; k++) begin
-      beat_max = beat_max | (value6[k] & {VALUE_W{best6[k]}});
+      beat_max = beat_max | (push_value[k] & {VALUE_W{push_best[k]}});
       started6[k] = 1'b0;
       for (int j = 0; j <= k; j++) begin
         started6[k] = started6[k] | part_start6[j];
@@ -101,18 +138,18 @@
 
     for (int d = 1; d <= ENTRIES; d++) begin
       if (d <= ROWS) begin
-        next_value[d] = value6[ROWS - d];
-        next_member[d] = enter6[ROWS - d];
+        next_value[d] = push_value[ROWS - d];
+        next_member[d] = push_enter[ROWS - d];
       end else begin
         next_value[d] = entry_value[d - ROWS];
-        next_member[d] = member[d - ROWS] && !started6[ROWS-1] && entry_value[d - ROWS] > beat_max;
+        next_member[d] = member[d - ROWS] && !push_started && entry_value[d - ROWS] > beat_max;
       end
     end
   end
 
   wfe_clock_gate u_state_gate (
     .clk(clk),
-    .enable(update | !rst_n),
+    .enable(update | range_update | !rst_n),
     .test_enable(test_enable),
     .gated_clk(state_clk)
   );
@@ -134,7 +171,11 @@
     for (int k = 0; k < ROWS; k++) begin
       window_best7[k] = '0;
       for (int d = 1; d <= ENTRIES; d++) begin
-        candidate[k][d] = member[d] && !started6[k] && 10'(d + k) <= preceding6;
+        if (range_select) begin
+          candidate[k][d] = member[d] && ROW_W'(d + k) < frame_rows7[k] && d + k < DEQUE_DEPTH;
+        end else begin
+          candidate[k][d] = member[d] && !started6[k] && 10'(d + k) <= preceding6;
+        end
       end
       for (int d = 1; d <= ENTRIES; d++) begin
         first[k][d] = candidate[k][d];
diff -ruN a/rtl/lane_frame.sv b/rtl/lane_frame.sv
--- a/rtl/lane_frame.sv
+++ b/rtl/lane_frame.sv
@@ -2,40 +2,181 @@
   import wfe_pkg::*;
 #(
   parameter int COUNT_W = 48,
-  localparam int ROW_W = BUF_ADDR_W + 2
+  localparam int ROW_W = BUF_ADDR_W + 2,
+  localparam int HIGH_W = SUM_W - VALUE_W
 ) (
   input  logic                              clk,
+  input  logic                              rst_n,
   input  logic                              test_enable,
+  input  logic                              enable,
+
+  // stage 5, kind 3 heads inside the beat
+  input  logic                              load5,
+  input  logic                              range4,
+  input  logic [ROWS-1:0]                   part_start4,
+  input  logic [ROWS-1:0][KEY_W-1:0]        key4,
+  input  logic [KEY_W-1:0]                  offset4,
+  output logic [ROWS-1:0][1:0]              head_slot4,
 
   // stage 6
   input  logic                              load6,
   input  logic [BUF_ADDR_W-1:0]             beat5,
   input  logic [ROW_W-1:0]                  preceding5,
-  output logic [ROWS-1:0][BUF_ADDR_W-1:0]   read_address6,
 
   // stage 7
+  input  logic                              load7,
+  input  logic                              range6,
+  input  logic [ROWS-1:0]                   row_valid6,
+  input  logic [ROWS-1:0]                   part_start6,
+  input  logic [ROWS-1:0][KEY_W-1:0]        key6,
+  input  logic [KEY_W-1:0]                  offset6,
   input  logic [9:0]                        preceding6,
   input  logic [ROWS-1:0][COUNT_W-1:0]      count6,
   output logic [ROWS-1:0]                   at_start7,
   output logic [ROWS-1:0][ROWS-1:0]         bypass7,
-  output logic [ROWS-1:0][ROWS-1:0]         bank7
+  output logic [ROWS-1:0][ROWS-1:0]         bank7,
+
+  // head walk
+  input  logic [BUF_ADDR_W-1:0]             beat7,
+  input  logic [ROWS-1:0][KEY_W-1:0]        read_key,
+  input  logic [ROWS-1:0][SUM_W-1:0]        read_sum,
+  output logic                              walking,
+  output logic [ROWS-1:0]                   resolving,
+  output logic [ROWS-1:0][ROWS-1:0]         head_bank,
+  output logic [ROWS-1:0][HIGH_W-1:0]       head_high,
+  output logic                              any_start7,
+  output logic [ROWS-1:0][ROW_W-1:0]        frame_rows7,
+  output logic [ROWS-1:0]                   past7,
+
+  // frame-buffer read addresses
+  output logic [ROWS-1:0][BUF_ADDR_W-1:0]   sum_address,
+  output logic [ROWS-1:0][BUF_ADDR_W-1:0]   key_address
 );
 
+  localparam int THRESHOLD_W = KEY_W + 1;
+  localparam int SPAN_W = KEY_W + 2;
+
+  // positions modulo the buffer's 512 rows: the next beat's floor (P + 4) - 507 is P + 9, and a head
+  // at P - 507 is 5 rows after the beat, where it may stand for any earlier head
+  localparam logic [ROW_W-1:0] FLOOR_STEP = ROW_W'(9);
+  localparam logic [ROW_W-1:0] PAST_HEAD = ROW_W'(5);
+
+  logic                                     stage5_clk;
   logic                                     stage6_clk;
+  logic                                     stage7_clk;
+  logic                                     resolve_clk;
+  logic                                     window_clk;
+
   logic [ROW_W-1:0]                         base_row;
   logic [ROWS-1:0][BUF_ADDR_W-1:0]          read_address;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]          read_address6;
   logic [1:0]                               rotate6;
   logic [10:0]                              frame_rows6;
 
-  // read address per bank, rows before the heads
+  logic [ROWS-1:0][ROWS-1:0]                below4;
+  logic [ROWS-1:0]                          inside4;
+  logic [ROWS-1:0]                          at_partition4;
+  logic [ROWS-1:0][1:0]                     head_slot5;
+  logic [ROWS-1:0]                          inside5;
+  logic [ROWS-1:0]                          at_partition5;
+  logic [ROWS-1:0][1:0]                     head_slot6;
+  logic [ROWS-1:0]                          inside6;
+  logic [ROWS-1:0]                          at_partition6;
+
+  logic [ROWS-1:0][THRESHOLD_W-1:0]         threshold6;
+  logic [ROWS-1:0][THRESHOLD_W-1:0]         threshold7;
+  logic [1:0]                               last_start7;
+  logic [ROWS-1:0]                          resolved;
+  logic [ROWS-1:0][ROW_W-1:0]               head7;
+
+  logic [ROW_W-1:0]                         next_window;
+  logic                                     next_at_start;
+  logic                                     at_start;
+  logic [HIGH_W-1:0]                        high_bits;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]          walk_key_address;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]          walk_sum_address;
+
+  logic [ROW_W-1:0]                         beat_row;
+  logic [ROW_W-1:0]                         window;
+  logic [ROW_W-1:0]                         relative;
+  logic [ROWS-1:0]                          buffered;
+  logic                                     below_floor;
+  logic [ROW_W-1:0]                         resolve_window;
+  logic                                     resolve_at_start;
+  logic [ROW_W-1:0]                         step_window;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]          step_key_address;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]          step_sum_address;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]          resolve_key_address;
+  logic [1:0]                               last_bank;
+  logic [HIGH_W-1:0]                        step_high_bits;
+  logic [ROWS-1:0][ROWS-1:0]                compare;
+  logic [ROWS-1:0][ROWS-1:0]                below;
+  logic [ROWS-1:0][2:0]                     count;
+  logic [ROWS-1:0]                          done;
+  logic                                     last_done;
+  logic                                     enter_walk;
+  logic                                     walk_select;
+
+  // bank addresses of the four rows from a start row
+  function automatic logic [ROWS-1:0][BUF_ADDR_W-1:0] window_address(input logic [ROW_W-1:0] start);
+    for (int j = 0; j < ROWS; j++) begin
+      window_address[j] = start[ROW_W-1:2] + BUF_ADDR_W'(j < int'(start[1:0]));
+    end
+  endfunction
+
+  // kind 1 read address per bank, rows before the heads
   assign base_row = {beat5, 2'b00} - preceding5 - ROW_W'(1);
+  assign read_address = window_address(base_row);
 
+  // kind 3 heads inside the beat: rows of a partition that starts in the beat, and continuing rows
+  // whose threshold lies above the beat's first key, never walk
   always_comb begin
-    for (int j = 0; j < ROWS; j++) begin
-      read_address[j] = base_row[ROW_W-1:2] + BUF_ADDR_W'(j < int'(base_row[1:0]));
+    for (int k = 0; k < ROWS; k++) begin
+      logic       started;
+      logic [1:0] start_slot;
+      logic       searching;
+
+      // key(j) < key(k) - d as one sum of three, whose sign is the compare
+      for (int j = 0; j < ROWS; j++) begin
+        below4[k][j] = j < k && signed'(SPAN_W'(signed'(key4[j])) + SPAN_W'(signed'(offset4))
+                                        - SPAN_W'(signed'(key4[k]))) < 0;
+      end
+
+      started = 1'b0;
+      start_slot = '0;
+      for (int j = 0; j <= k; j++) begin
+        if (part_start4[j]) begin
+          started = 1'b1;
+          start_slot = 2'(j);
+        end
+      end
+
+      head_slot4[k] = 2'(k);
+      searching = 1'b1;
+      for (int j = 0; j < ROWS; j++) begin
+        if (searching && j >= int'(start_slot) && !below4[k][j]) begin
+          head_slot4[k] = 2'(j);
+          searching = 1'b0;
+        end
+      end
+      inside4[k] = started || head_slot4[k] != '0;
+      at_partition4[k] = started && head_slot4[k] == start_slot;
     end
   end
 
+  wfe_clock_gate u_stage5_gate (
+    .clk(clk),
+    .enable(load5 && range4),
+    .test_enable(test_enable),
+    .gated_clk(stage5_clk)
+  );
+
+  always_ff @(posedge stage5_clk) begin
+    head_slot5 <= head_slot4;
+    inside5 <= inside4;
+    at_partition5 <= at_partition4;
+  end
+
   wfe_clock_gate u_stage6_gate (
     .clk(clk),
     .enable(load6),
@@ -46,6 +187,9 @@
   always_ff @(posedge stage6_clk) begin
     read_address6 <= read_address;
     rotate6 <= base_row[1:0];
+    head_slot6 <= head_slot5;
+    inside6 <= inside5;
+    at_partition6 <= at_partition5;
   end
 
   // A head clamped at the partition start needs no read. A head inside the beat takes the beat's own
@@ -59,6 +203,186 @@
         bypass7[k][j] = j < k && frame_rows6 == 11'(k - j);
         bank7[k][j] = 2'(k + int'(rotate6)) == 2'(j);
       end
+      if (range6) begin
+        at_start7[k] = !inside6[k] || at_partition6[k];
+        for (int j = 0; j < ROWS; j++) begin
+          bypass7[k][j] = inside6[k] && !at_partition6[k] && int'(head_slot6[k]) == j + 1;
+        end
+      end
+    end
+  end
+
+  // stage 7, thresholds of the walking beat
+  always_comb begin
+    for (int k = 0; k < ROWS; k++) begin
+      threshold6[k] = THRESHOLD_W'(signed'(key6[k])) - THRESHOLD_W'(signed'(offset6));
+    end
+  end
+
+  wfe_clock_gate u_stage7_gate (
+    .clk(clk),
+    .enable(load7 && range6),
+    .test_enable(test_enable),
+    .gated_clk(stage7_clk)
+  );
+
+  always_ff @(posedge stage7_clk) begin
+    threshold7 <= threshold6;
+    any_start7 <= |part_start6;
+    last_start7 <= '0;
+    for (int k = 0; k < ROWS; k++) begin
+      if (part_start6[k]) begin
+        last_start7 <= 2'(k);
+      end
+    end
+  end
+
+  // compare the window read at the last edge
+  assign beat_row = {beat7, 2'b00};
+  assign window = next_window - ROW_W'(4);
+  assign relative = window - beat_row;
+
+  // window rows from the beat on count as not below, since only rows whose heads lie at or before the
+  // beat's first row walk
+  always_comb begin
+    for (int i = 0; i < ROWS; i++) begin
+      buffered[i] = relative != '0 && ({1'b0, relative} + (ROW_W + 1)'(i)) < (ROW_W + 1)'(BUF_DEPTH * ROWS);
+    end
+  end
+
+  always_comb begin
+    for (int k = 0; k < ROWS; k++) begin
+      for (int j = 0; j < ROWS; j++) begin
+        compare[k][j] = signed'(THRESHOLD_W'(signed'(read_key[j]))) < signed'(threshold7[k]);
+      end
+      for (int i = 0; i < ROWS; i++) begin
+        below[k][i] = buffered[i] && compare[k][window[1:0] + 2'(i)];
+      end
+      count[k] = 3'd4;
+      for (int i = ROWS - 1; i >= 0; i--) begin
+        if (!below[k][i]) begin
+          count[k] = 3'(i);
+        end
+      end
+      done[k] = count[k] != 3'd4;
+    end
+  end
+
+  // the walk ends when every row has its head
+  always_comb begin
+    last_done = 1'b1;
+    for (int k = 0; k < ROWS; k++) begin
+      if (!resolved[k] && !done[k]) begin
+        last_done = 1'b0;
+      end
+    end
+  end
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      walking <= 1'b0;
+    end else if (enable) begin
+      walking <= load7 && range6;
+    end else if (walking) begin
+      walking <= !last_done;
+    end
+  end
+
+  // rows still walking, and their heads relative to the beat
+  wfe_clock_gate u_resolve_gate (
+    .clk(clk),
+    .enable(load7 || walking),
+    .test_enable(test_enable),
+    .gated_clk(resolve_clk)
+  );
+
+  always_ff @(posedge resolve_clk) begin
+    for (int k = 0; k < ROWS; k++) begin
+      if (load7) begin
+        resolved[k] <= inside6[k] || !row_valid6[k];
+        head7[k] <= ROW_W'(head_slot6[k]);
+      end else if (!resolved[k]) begin
+        resolved[k] <= done[k];
+        head7[k] <= relative + ROW_W'(count[k]);
+      end
+    end
+  end
+
+  // Row h - 1 of a head found now is read from the sum macros at the end of this cycle, so only its bank
+  // is kept. Its high bits come from the key macros now, or from the register for row w - 1.
+  always_comb begin
+    for (int k = 0; k < ROWS; k++) begin
+      logic [1:0] bank;
+
+      bank = window[1:0] + count[k][1:0] + 2'd3;
+      resolving[k] = walking && !resolved[k] && done[k];
+      for (int j = 0; j < ROWS; j++) begin
+        head_bank[k][j] = bank == 2'(j) && !(at_start && count[k] == '0);
+      end
+      head_high[k] = read_sum[bank][SUM_W-1:VALUE_W];
+      if (count[k] == '0) begin
+        head_high[k] = at_start ? '0 : high_bits;
+      end
+    end
+  end
+
+  // next beat's first window, clamped to its floor when this window lies before P - 503
+  assign below_floor = relative >= PAST_HEAD && relative < FLOOR_STEP;
+  assign resolve_window = any_start7 ? beat_row + ROW_W'(last_start7)
+                        : below_floor ? beat_row + FLOOR_STEP
+                        : window;
+  assign resolve_at_start = any_start7 || (at_start && !below_floor);
+  assign step_window = next_window + ROW_W'(4);
+  assign step_key_address = window_address(step_window);
+  assign step_sum_address = window_address(next_window - ROW_W'(1));
+  assign resolve_key_address = window_address(resolve_window);
+
+  // The step to the next window closes within one cycle on the macros' read data, so both candidate
+  // addresses are formed from registers and the compare only selects between them. The sum macros read
+  // the window just compared, one cycle behind the key macros.
+  assign enter_walk = load7 && range6;
+  assign last_bank = window[1:0] + 2'd3;
+  assign step_high_bits = read_sum[last_bank][SUM_W-1:VALUE_W];
+
+  wfe_clock_gate u_window_gate (
+    .clk(clk),
+    .enable(enter_walk || walking),
+    .test_enable(test_enable),
+    .gated_clk(window_clk)
+  );
+
+  always_ff @(posedge window_clk) begin
+    if (enter_walk || !last_done) begin
+      next_window <= step_window;
+      walk_key_address <= step_key_address;
+      walk_sum_address <= step_sum_address;
+      at_start <= next_at_start;
+      next_at_start <= 1'b0;
+    end else begin
+      next_window <= resolve_window;
+      walk_key_address <= resolve_key_address;
+      next_at_start <= resolve_at_start;
+    end
+    if (walking && !last_done) begin
+      high_bits <= step_high_bits;
+    end
+  end
+
+  // frame rows from the head to each row, and heads at P - 507, which reach past the buffer
+  always_comb begin
+    for (int k = 0; k < ROWS; k++) begin
+      frame_rows7[k] = ROW_W'(k + 1) - head7[k];
+      past7[k] = head7[k] == PAST_HEAD;
+    end
+  end
+
+  // the read at an edge belongs to the beat in stage 7 after it
+  assign walk_select = walking || range6;
+
+  always_comb begin
+    for (int j = 0; j < ROWS; j++) begin
+      sum_address[j] = walk_select ? walk_sum_address[j] : read_address6[j];
+      key_address[j] = walk_select ? walk_key_address[j] : read_address6[j];
     end
   end
 
diff -ruN a/rtl/lane_moving.sv b/rtl/lane_moving.sv
--- a/rtl/lane_moving.sv
+++ b/rtl/lane_moving.sv
@@ -1,7 +1,10 @@
 module lane_moving
   import wfe_pkg::*;
 #(
-  parameter int COUNT_W = 48
+  parameter int COUNT_W = 48,
+  parameter int DEQUE_DEPTH = 16,
+  localparam int ROW_W = BUF_ADDR_W + 2,
+  localparam int HIGH_W = SUM_W - VALUE_W
 ) (
   input  logic                              clk,
   input  logic                              test_enable,
@@ -16,6 +19,7 @@
   input  logic                              fn_rank,
   input  logic                              fn_dense,
   input  logic                              moving,
+  input  logic                              range,
   input  logic                              config_error,
   input  logic [9:0]                        preceding,
   input  logic [ROWS-1:0]                   row_valid,
@@ -27,6 +31,18 @@
   input  logic [ROWS-1:0][ROWS-1:0]         bypass7,
   input  logic [ROWS-1:0][ROWS-1:0]         bank7,
   input  logic [ROWS-1:0][VALUE_W-1:0]      window_best7,
+  input  logic [ROWS-1:0][VALUE_W-1:0]      order_value6,
+
+  // kind 3 heads from the walk
+  input  logic                              walking,
+  input  logic [ROWS-1:0]                   resolving,
+  input  logic [ROWS-1:0][ROWS-1:0]         head_bank,
+  input  logic [ROWS-1:0][HIGH_W-1:0]       head_high,
+  input  logic                              range_minmax7,
+  input  logic [ROWS-1:0]                   row_valid7,
+  input  logic [ROWS-1:0][ROW_W-1:0]        frame_rows7,
+  input  logic [ROWS-1:0]                   past7,
+  output logic [ROWS-1:0][VALUE_W-1:0]      order_value7,
 
   // stage 8
   input  logic                              load8,
@@ -36,12 +52,14 @@
 );
 
   localparam int LOW_W = VALUE_W - 1;
-  localparam int HIGH_W = SUM_W - LOW_W;
+  localparam int TOP_W = SUM_W - LOW_W;
 
   logic                                     stage7_clk;
   logic                                     stage8_clk;
+  logic [ROWS-1:0]                          head_clk;
 
   logic                                     moving_sum;
+  logic                                     head_sum;
   logic [COUNT_W-1:0]                       frame_rows;
   logic [ROWS-1:0]                          active;
   logic [ROWS-1:0]                          bypass_any;
@@ -57,19 +75,26 @@
   logic [ROWS-1:0]                          sticky_inexact7;
   logic [ROWS-1:0]                          flip_high7;
   logic [ROWS-1:0]                          flip_low7;
+  logic                                     range_sum7;
+  logic                                     range_count7;
+  logic                                     range7;
 
   logic [ROWS-1:0][SUM_W-1:0]               subtrahend;
+  logic [ROWS-1:0][SUM_W-1:0]               minuend;
   logic [ROWS-1:0][LOW_W:0]                 low;
-  logic [ROWS-1:0][HIGH_W-1:0]              high;
-  logic [ROWS-1:0][HIGH_W-1:0]              high_borrow;
+  logic [ROWS-1:0][TOP_W-1:0]               high;
+  logic [ROWS-1:0][TOP_W-1:0]               high_borrow;
   logic [ROWS-1:0]                          fits;
   logic [ROWS-1:0][SUM_W-1:0]               difference;
   logic [ROWS-1:0][VALUE_W-1:0]             flip;
   logic [ROWS-1:0][VALUE_W-1:0]             result;
   logic [ROWS-1:0]                          inexact;
+  logic [ROWS-1:0]                          range_inexact;
+  logic [ROWS-1:0]                          range_clear;
 
   // operands
   assign moving_sum = fn_sum && moving;
+  assign head_sum = fn_sum && (moving || range);
   assign frame_rows = COUNT_W'(preceding) + COUNT_W'(1);
 
   always_comb begin
@@ -91,15 +116,29 @@
         operand_a[k] = SUM_W'(rank7[k]);
       end
 
+      // kind 3 COUNT comes from the head alone, and kind 3 MIN and MAX keep the beat's order values for the
+      // deque, which takes them when the beat leaves
+      if (fn_count && range) begin
+        operand_a[k] = '0;
+      end
+      if (fn_minmax && range) begin
+        operand_a[k] = SUM_W'(order_value6[k]);
+      end
+
       operand_b[k] = '0;
-      if (moving_sum && !at_start7[k]) begin
+      if (head_sum && !at_start7[k]) begin
         for (int j = 0; j < ROWS; j++) begin
           operand_b[k] = operand_b[k] | (running6[j] & {SUM_W{bypass7[k][j]}});
         end
       end
-      if (fn_minmax && moving) begin
+
+      // a kind 1 beat behind a kind 3 MIN or MAX beat starts a partition, so its deque window is empty
+      if (fn_minmax && moving && !range_minmax7) begin
         operand_b[k] = SUM_W'(window_best7[k]);
       end
+      if (fn_minmax && range) begin
+        operand_b[k] = running6[k];
+      end
 
       read_bank[k] = bank7[k] & {ROWS{active[k] && moving_sum && !at_start7[k] && !bypass_any[k]}};
 
@@ -119,28 +158,73 @@
 
   always_ff @(posedge stage7_clk) begin
     operand_a7 <= operand_a;
-    operand_b7 <= operand_b;
-    read_bank7 <= read_bank;
     pick_best7 <= fn_minmax;
     check_fit7 <= fn_sum;
-    sticky_inexact7 <= active & sticky7 & {ROWS{fn_sum && !moving}};
+    sticky_inexact7 <= active & sticky7 & {ROWS{fn_sum && !moving && !range}};
     flip_high7 <= active & {ROWS{fn_minmax && !fn_min}};
     flip_low7 <= active & {ROWS{fn_minmax && fn_min}};
+    range_sum7 <= fn_sum && range;
+    range_count7 <= fn_count && range;
+    range7 <= range;
+  end
+
+  // A kind 3 SUM row found by the walk keeps the bank of its row h - 1, whose sum the macros read at the
+  // end of that cycle, and takes that sum into its subtrahend register in the next cycle of the walk.
+  for (genvar k = 0; k < ROWS; k++) begin : g_head
+    logic [SUM_W-1:0] subtrahend_held;
+    logic [ROWS-1:0]  bank_held;
+
+    wfe_clock_gate u_gate (
+      .clk(clk),
+      .enable(load7 || (walking && range_sum7)),
+      .test_enable(test_enable),
+      .gated_clk(head_clk[k])
+    );
+
+    always_ff @(posedge head_clk[k]) begin
+      if (load7) begin
+        subtrahend_held <= operand_b[k];
+        bank_held <= read_bank[k];
+      end else if (resolving[k]) begin
+        subtrahend_held <= {head_high[k], {VALUE_W{1'b0}}};
+        bank_held <= head_bank[k];
+      end else begin
+        subtrahend_held <= subtrahend[k];
+        bank_held <= '0;
+      end
+    end
+
+    assign operand_b7[k] = subtrahend_held;
+    assign read_bank7[k] = bank_held;
+  end
+
+  // order values of a kind 3 MIN or MAX beat, for the deque
+  always_comb begin
+    for (int k = 0; k < ROWS; k++) begin
+      order_value7[k] = operand_a7[k][VALUE_W-1:0];
+    end
   end
 
   // difference and fit
   always_comb begin
     for (int k = 0; k < ROWS; k++) begin
+      // a kind 3 head takes its high bits from the key macros when it is found, not from this read
       subtrahend[k] = operand_b7[k];
       for (int j = 0; j < ROWS; j++) begin
-        subtrahend[k] = subtrahend[k] | (read_sum[j] & {SUM_W{read_bank7[k][j]}});
+        subtrahend[k][VALUE_W-1:0] = subtrahend[k][VALUE_W-1:0]
+                                    | (read_sum[j][VALUE_W-1:0] & {VALUE_W{read_bank7[k][j]}});
+        subtrahend[k][SUM_W-1:VALUE_W] = subtrahend[k][SUM_W-1:VALUE_W]
+                                        | (read_sum[j][SUM_W-1:VALUE_W] & {HIGH_W{read_bank7[k][j] && !range7}});
       end
 
+      // a kind 3 MIN or MAX row compares the deque's best with the best of its own rows in the beat
+      minuend[k] = range_minmax7 ? SUM_W'(window_best7[k]) : operand_a7[k];
+
       // The read data arrives late, so the top bits and their fit are formed for both borrows
       // out of the low bits.
-      low[k] = {1'b0, operand_a7[k][LOW_W-1:0]} - {1'b0, subtrahend[k][LOW_W-1:0]};
-      high[k] = operand_a7[k][SUM_W-1:LOW_W] - subtrahend[k][SUM_W-1:LOW_W];
-      high_borrow[k] = high[k] - HIGH_W'(1);
+      low[k] = {1'b0, minuend[k][LOW_W-1:0]} - {1'b0, subtrahend[k][LOW_W-1:0]};
+      high[k] = minuend[k][SUM_W-1:LOW_W] - subtrahend[k][SUM_W-1:LOW_W];
+      high_borrow[k] = high[k] - TOP_W'(1);
       if (low[k][LOW_W]) begin
         difference[k] = {high_borrow[k], low[k][LOW_W-1:0]};
         fits[k] = high_borrow[k] == '0 || high_borrow[k] == '1;
@@ -148,7 +232,12 @@
         difference[k] = {high[k], low[k][LOW_W-1:0]};
         fits[k] = high[k] == '0 || high[k] == '1;
       end
-      inexact[k] = sticky_inexact7[k] || (check_fit7 && !fits[k]);
+
+      // kind 3 frames past the buffer give 0, and MIN and MAX frames longer than the deque are marked
+      range_clear[k] = range7 && (!row_valid7[k] || ((range_sum7 || range_count7) && past7[k]));
+      range_inexact[k] = range7 && row_valid7[k]
+                         && ((range_sum7 || range_count7) ? past7[k] : frame_rows7[k] > ROW_W'(DEQUE_DEPTH));
+      inexact[k] = !range_clear[k] && (sticky_inexact7[k] || (check_fit7 && !fits[k])) || range_inexact[k];
 
       // MIN and MAX operands are below 2^64, so the sign of the difference picks the result
       flip[k] = {flip_high7[k], {(VALUE_W - 1){flip_low7[k]}}};
@@ -157,7 +246,13 @@
       end else if (difference[k][SUM_W-1]) begin
         result[k] = operand_b7[k][VALUE_W-1:0] ^ flip[k];
       end else begin
-        result[k] = operand_a7[k][VALUE_W-1:0] ^ flip[k];
+        result[k] = minuend[k][VALUE_W-1:0] ^ flip[k];
+      end
+      if (range_count7) begin
+        result[k] = VALUE_W'(frame_rows7[k]);
+      end
+      if (range_clear[k]) begin
+        result[k] = '0;
       end
     end
   end
diff -ruN a/rtl/lane_result.sv b/rtl/lane_result.sv
--- a/rtl/lane_result.sv
+++ b/rtl/lane_result.sv
@@ -15,7 +15,7 @@
   input  logic [ROWS*VALUE_W-1:0]   in_result,
   input  logic [ROWS-1:0]           in_inexact,
 
-  output logic                      hold_req,
+  output logic                      full,
 
   output logic                      res_valid,
   output logic                      res_last,
@@ -330,20 +330,20 @@
     .count(fifo_count)
   );
 
-  // hold request
-  // the fifo read follows res_ready late in the cycle, so it only selects between two compares
+  // result side full
+  // The fifo read follows res_ready late in the cycle and is left out, so the fifo counts as full one
+  // cycle longer. The lane enable spreads across the lane from this register.
   assign fifo_count_up = fifo_count + FIFO_COUNT_W'(fifo_write);
-  assign fifo_high_next = fifo_read ? (fifo_count_up > FIFO_COUNT_W'(FIFO_DEPTH - HOLD_FREE))
-                                    : (fifo_count_up >= FIFO_COUNT_W'(FIFO_DEPTH - HOLD_FREE));
+  assign fifo_high_next = fifo_count_up >= FIFO_COUNT_W'(FIFO_DEPTH - HOLD_FREE);
   assign park_busy_next = park_push | (park_count > PARK_COUNT_W'(1)) | (park_count == PARK_COUNT_W'(1) & !park_pop);
 
   // park_used repeats park_count != 0, so that the head select leaves a register
   always_ff @(posedge clk) begin
     if (!rst_n) begin
-      hold_req <= 1'b0;
+      full <= 1'b0;
       park_used <= 1'b0;
     end else begin
-      hold_req <= flushing_next | park_busy_next | fifo_high_next;
+      full <= flushing_next | park_busy_next | fifo_high_next;
       park_used <= park_busy_next;
     end
   end
diff -ruN a/rtl/lane_scan.sv b/rtl/lane_scan.sv
--- a/rtl/lane_scan.sv
+++ b/rtl/lane_scan.sv
@@ -15,6 +15,8 @@
   input  logic                              minmax4,
   input  logic                              min4,
   input  logic                              moving4,
+  input  logic                              range4,
+  input  logic [ROWS-1:0][1:0]              head_slot4,
   input  logic                              dense4,
   input  logic [9:0]                        preceding4,
   output logic [ROWS-1:0][VALUE_W-1:0]      order_value4,
@@ -26,6 +28,7 @@
   input  logic [ROWS-1:0]                   part_start5,
   input  logic                              minmax5,
   input  logic                              moving5,
+  input  logic                              range5,
   output logic [ROWS-1:0][SUM_W-1:0]        running6,
   output logic [ROWS-1:0][COUNT_W-1:0]      count6,
   output logic [ROWS-1:0][PEER_W-1:0]       peer_index6,
@@ -83,7 +86,8 @@
             segment[k][j] = 1'b0;
           end
         end
-        window[k][j] = segment[k][j] && (!moving4 || 10'(k - j) <= preceding4);
+        window[k][j] = segment[k][j] && (!moving4 || 10'(k - j) <= preceding4)
+                       && (!range4 || j >= int'(head_slot4[k]));
       end
     end
   end
@@ -189,7 +193,7 @@
       overflow[k] = !started5[k]
                     && running6[ROWS-1][SUM_W-1] == prefix5[k][LOCAL_W-1]
                     && sum[k][SUM_W-1] != running6[ROWS-1][SUM_W-1];
-      if (moving5 || started5[k] || sum[k][SUM_W-1]) begin
+      if (moving5 || range5 || started5[k] || sum[k][SUM_W-1]) begin
         best[k] = ~prefix5[k][VALUE_W-1:0];
       end else begin
         best[k] = running6[ROWS-1][VALUE_W-1:0];
diff -ruN a/rtl/wfe_lane.sv b/rtl/wfe_lane.sv
--- a/rtl/wfe_lane.sv
+++ b/rtl/wfe_lane.sv
@@ -36,6 +36,10 @@
 
   localparam int COUNT_W = 48;
   localparam int PEER_W = 16;
+  localparam int ROW_W = BUF_ADDR_W + 2;
+  localparam int HIGH_W = SUM_W - VALUE_W;
+  localparam int BEAT_W = 2 + 3 * ROWS + ROWS * (KEY_W + VALUE_W);
+  localparam int SKID_DEPTH = 3;
 
   // controls carried by each beat
   typedef struct packed {
@@ -48,16 +52,32 @@
     logic        fn_dense;
     logic        moving;
     logic        peers;
+    logic        range;
     logic [9:0]  preceding;
+    logic [KEY_W-1:0] offset;
     logic        config_error;
   } control_t;
 
   logic                                 rst_n_q;
   logic                                 stall_q;
   logic [2:0]                           lane_id_q;
-  logic                                 advance;
+  logic                                 enable;
+  logic                                 result_full;
 
   logic                                 input_clk;
+  logic                                 arrive;
+  logic                                 input_free;
+  logic [BEAT_W-1:0]                    bc_beat;
+  logic [BEAT_W-1:0]                    input_next;
+  logic [1:0]                           skid_count;
+  logic [1:0]                           skid_count_next;
+  logic [1:0]                           skid_read;
+  logic [1:0]                           skid_write;
+  logic                                 skid_empty;
+  logic                                 skid_push;
+  logic                                 skid_pop;
+  logic [BEAT_W-1:0]                    skid_beat [SKID_DEPTH];
+  logic [BEAT_W-1:0]                    beat4;
   logic                                 valid4;
   logic                                 config4;
   logic                                 last4;
@@ -75,8 +95,6 @@
   logic                                 load7;
   logic                                 load8;
   logic                                 tag_clk;
-  logic                                 moving_sum5;
-  logic                                 moving_sum6;
   logic                                 buffer_write;
   logic                                 buffer_read;
   logic [TAG_W-1:0]                     tag_count;
@@ -109,6 +127,8 @@
   logic [ROWS-1:0]                      peer_start7;
   logic                                 config_error7;
   logic                                 peer_bounded7;
+  logic                                 range_minmax7;
+  logic                                 range_select;
 
   logic                                 stage8_clk;
   logic                                 valid8;
@@ -127,12 +147,24 @@
   logic [ROWS-1:0][PEER_W-1:0]          peer_index6;
   logic [ROWS-1:0]                      sticky7;
   logic [ROWS-1:0][COUNT_W-1:0]         rank7;
-  logic [ROWS-1:0][BUF_ADDR_W-1:0]      read_address6;
   logic [ROWS-1:0]                      at_start7;
   logic [ROWS-1:0][ROWS-1:0]            bypass7;
   logic [ROWS-1:0][ROWS-1:0]            bank7;
   logic [ROWS-1:0][VALUE_W-1:0]         window_best7;
   logic [ROWS-1:0][SUM_W-1:0]           read_sum;
+  logic [ROWS-1:0][KEY_W-1:0]           read_key;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]      sum_address;
+  logic [ROWS-1:0][BUF_ADDR_W-1:0]      key_address;
+  logic [ROWS-1:0][1:0]                 head_slot4;
+  logic [ROWS-1:0][VALUE_W-1:0]         value6;
+  logic [ROWS-1:0][VALUE_W-1:0]         order_value7;
+  logic                                 walking;
+  logic [ROWS-1:0]                      resolving;
+  logic [ROWS-1:0][ROWS-1:0]            head_bank;
+  logic [ROWS-1:0][HIGH_W-1:0]          head_high;
+  logic                                 any_start7;
+  logic [ROWS-1:0][ROW_W-1:0]           frame_rows7;
+  logic [ROWS-1:0]                      past7;
   logic [ROWS-1:0][VALUE_W-1:0]         result8;
   logic [ROWS-1:0]                      inexact8;
 
@@ -149,44 +181,94 @@
     lane_id_q <= lane_id;
   end
 
-  // stage 4, lane input register
+  // lane enable
+  // The walk and the result side stop the stages behind the skid at once, and reach the top only
+  // through hold_req, so a walk never waits on the stall that it raises.
+  assign enable = !result_full && !walking;
+
+  // stage 4, lane input register with the oldest beat, and the skid with the beats behind it
+  // A beat arrives only while the skid has room for it, since hold_req stays high until the skid is
+  // empty and the stall loop lets two more beats in after it rises.
+  assign arrive = bc_valid && !stall_q;
+  assign input_free = !valid4 || enable;
+  assign skid_empty = skid_count == '0;
+  assign skid_push = arrive && !(input_free && skid_empty);
+  assign skid_pop = input_free && !skid_empty;
+  assign skid_count_next = skid_count + 2'(skid_push) - 2'(skid_pop);
+
   always_ff @(posedge clk) begin
     if (!rst_n_q) begin
       stall_q <= 1'b0;
       valid4 <= 1'b0;
+      skid_count <= '0;
+      skid_read <= '0;
+      skid_write <= '0;
+      hold_req <= 1'b0;
     end else begin
       stall_q <= stall;
-      if (advance) begin
-        valid4 <= bc_valid;
+      if (input_free) begin
+        valid4 <= arrive || !skid_empty;
+      end
+      skid_count <= skid_count_next;
+      if (skid_push) begin
+        skid_write <= skid_write == 2'(SKID_DEPTH - 1) ? '0 : skid_write + 2'd1;
       end
+      if (skid_pop) begin
+        skid_read <= skid_read == 2'(SKID_DEPTH - 1) ? '0 : skid_read + 2'd1;
+      end
+      hold_req <= skid_count_next != '0;
+    end
+  end
+
+  assign bc_beat = {bc_config, bc_last, bc_row_valid, bc_part_start, bc_peer_start, bc_key, bc_value};
+
+  for (genvar index = 0; index < SKID_DEPTH; index++) begin : g_skid
+    logic              entry_clk;
+    logic [BEAT_W-1:0] entry;
+
+    wfe_clock_gate u_gate (
+      .clk(clk),
+      .enable(skid_push && skid_write == 2'(index)),
+      .test_enable(scan_en),
+      .gated_clk(entry_clk)
+    );
+
+    always_ff @(posedge entry_clk) begin
+      entry <= bc_beat;
     end
+
+    assign skid_beat[index] = entry;
   end
 
-  assign advance = !stall_q;
+  // the skid's oldest beat goes first
+  always_comb begin
+    input_next = skid_empty ? bc_beat : '0;
+    for (int index = 0; index < SKID_DEPTH; index++) begin
+      if (!skid_empty && skid_read == 2'(index)) begin
+        input_next = input_next | skid_beat[index];
+      end
+    end
+  end
 
   wfe_clock_gate u_input_gate (
     .clk(clk),
-    .enable(bc_valid & advance),
+    .enable(input_free && (arrive || !skid_empty)),
     .test_enable(scan_en),
     .gated_clk(input_clk)
   );
 
   always_ff @(posedge input_clk) begin
-    config4 <= bc_config;
-    last4 <= bc_last;
-    row_valid4 <= bc_row_valid;
-    part_start4 <= bc_part_start;
-    peer_start4 <= bc_peer_start;
-    key4 <= bc_key;
-    value4 <= bc_value;
+    beat4 <= input_next;
   end
 
+  assign {config4, last4, row_valid4, part_start4, peer_start4, key4, value4} = beat4;
+
   assign row4 = valid4 && !config4;
-  assign capture = valid4 && config4 && advance;
-  assign load5 = row4 && advance;
-  assign load6 = valid5 && advance;
-  assign load7 = valid6 && advance;
-  assign load8 = valid7 && advance;
+  assign capture = valid4 && config4 && enable;
+  assign load5 = row4 && enable;
+  assign load6 = valid5 && enable;
+  assign load7 = valid6 && enable;
+  assign load8 = valid7 && enable;
 
   lane_config #(
     .DEQUE_DEPTH(DEQUE_DEPTH)
@@ -207,7 +289,9 @@
     .fn_dense(control4.fn_dense),
     .frame_moving(control4.moving),
     .frame_peers(control4.peers),
+    .frame_range(control4.range),
     .preceding(control4.preceding),
+    .offset(control4.offset),
     .config_error(control4.config_error)
   );
 
@@ -234,7 +318,7 @@
       valid6 <= 1'b0;
       valid7 <= 1'b0;
       valid8 <= 1'b0;
-    end else if (advance) begin
+    end else if (enable) begin
       valid5 <= row4;
       valid6 <= valid5;
       valid7 <= valid6;
@@ -292,10 +376,15 @@
     row_valid7 <= row_valid6;
     peer_start7 <= peer_start6 & row_valid6;
     config_error7 <= control6.config_error;
-    peer_bounded7 <= control6.peers && !control6.config_error
-                     && (control6.fn_sum || control6.fn_count || control6.fn_minmax);
+    peer_bounded7 <= (control6.peers && !control6.config_error
+                      && (control6.fn_sum || control6.fn_count || control6.fn_minmax))
+                     || control6.range;
+    range_minmax7 <= control6.range && control6.fn_minmax;
   end
 
+  // a kind 3 MIN or MAX beat in stage 7 takes the deque's select
+  assign range_select = valid7 && range_minmax7;
+
   // stage 8
   wfe_clock_gate u_stage8_gate (
     .clk(clk),
@@ -313,23 +402,10 @@
     peer_bounded8 <= peer_bounded7;
   end
 
-  // The buffer enables are loaded with the value load7 takes in the next cycle, so the macro pins
-  // are driven straight from registers.
-  assign moving_sum5 = control5.fn_sum && control5.moving && !control5.config_error;
-  assign moving_sum6 = control6.fn_sum && control6.moving && !control6.config_error;
-
-  always_ff @(posedge clk) begin
-    if (!rst_n_q) begin
-      buffer_write <= 1'b0;
-      buffer_read <= 1'b0;
-    end else if (advance) begin
-      buffer_write <= !stall && valid5;
-      buffer_read <= !stall && valid5 && moving_sum5;
-    end else begin
-      buffer_write <= !stall && valid6;
-      buffer_read <= !stall && valid6 && moving_sum6;
-    end
-  end
+  // A beat is written as it enters stage 7. The read at an edge belongs to the beat in stage 7 after
+  // it, and a walking beat reads its next window in every cycle of the walk.
+  assign buffer_write = enable && valid6;
+  assign buffer_read = enable || walking;
 
   // datapath units
   lane_scan #(
@@ -345,6 +421,8 @@
     .minmax4(control4.fn_minmax),
     .min4(control4.fn_min),
     .moving4(control4.moving),
+    .range4(control4.range),
+    .head_slot4(head_slot4),
     .dense4(control4.fn_dense),
     .preceding4(control4.preceding),
     .order_value4(order_value4),
@@ -354,6 +432,7 @@
     .part_start5(part_start5),
     .minmax5(control5.fn_minmax),
     .moving5(control5.moving),
+    .range5(control5.range),
     .running6(running6),
     .count6(count6),
     .peer_index6(peer_index6),
@@ -368,16 +447,41 @@
     .COUNT_W(COUNT_W)
   ) u_frame (
     .clk(clk),
+    .rst_n(rst_n_q),
     .test_enable(scan_en),
+    .enable(enable),
+    .load5(load5),
+    .range4(control4.range),
+    .part_start4(part_start4),
+    .key4(key4),
+    .offset4(control4.offset),
+    .head_slot4(head_slot4),
     .load6(load6),
     .beat5(tag5[BUF_ADDR_W-1:0]),
     .preceding5(control5.preceding[BUF_ADDR_W+1:0]),
-    .read_address6(read_address6),
+    .load7(load7),
+    .range6(control6.range),
+    .row_valid6(row_valid6),
+    .part_start6(part_start6),
+    .key6(key6),
+    .offset6(control6.offset),
     .preceding6(control6.preceding),
     .count6(count6),
     .at_start7(at_start7),
     .bypass7(bypass7),
-    .bank7(bank7)
+    .bank7(bank7),
+    .beat7(tag7[BUF_ADDR_W-1:0]),
+    .read_key(read_key),
+    .read_sum(read_sum),
+    .walking(walking),
+    .resolving(resolving),
+    .head_bank(head_bank),
+    .head_high(head_high),
+    .any_start7(any_start7),
+    .frame_rows7(frame_rows7),
+    .past7(past7),
+    .sum_address(sum_address),
+    .key_address(key_address)
   );
 
   lane_buffer #(
@@ -390,9 +494,10 @@
     .write_peer_index(peer_index6),
     .write_key(key6),
     .read_enable(buffer_read),
-    .read_address(read_address6),
-    .key_read_address(read_address6),
-    .read_sum(read_sum)
+    .read_address(sum_address),
+    .key_read_address(key_address),
+    .read_sum(read_sum),
+    .read_key(read_key)
   );
 
   lane_deque #(
@@ -401,20 +506,28 @@
     .clk(clk),
     .rst_n(rst_n_q),
     .test_enable(scan_en),
-    .load5(load5 && control4.fn_minmax && control4.moving),
+    .load5(load5 && control4.fn_minmax && (control4.moving || control4.range)),
     .part_start4(part_start4),
     .order_value4(order_value4),
     .survive4(survive4),
     .beat_best4(beat_best4),
-    .load6(load6 && control5.fn_minmax && control5.moving),
+    .load6(load6 && control5.fn_minmax && (control5.moving || control5.range)),
     .update(load7 && control6.fn_minmax && control6.moving && !control6.config_error),
     .preceding6(control6.preceding),
     .part_start6(part_start6),
-    .window_best7(window_best7)
+    .value6(value6),
+    .window_best7(window_best7),
+    .load7(load7 && control6.range && control6.fn_minmax),
+    .range_select(range_select),
+    .frame_rows7(frame_rows7),
+    .range_update(load8 && range_select),
+    .value7(order_value7),
+    .any_start7(any_start7)
   );
 
   lane_moving #(
-    .COUNT_W(COUNT_W)
+    .COUNT_W(COUNT_W),
+    .DEQUE_DEPTH(DEQUE_DEPTH)
   ) u_moving (
     .clk(clk),
     .test_enable(scan_en),
@@ -427,6 +540,7 @@
     .fn_rank(control6.fn_rank),
     .fn_dense(control6.fn_dense),
     .moving(control6.moving),
+    .range(control6.range),
     .config_error(control6.config_error),
     .preceding(control6.preceding),
     .row_valid(row_valid6),
@@ -438,6 +552,16 @@
     .bypass7(bypass7),
     .bank7(bank7),
     .window_best7(window_best7),
+    .order_value6(value6),
+    .walking(walking),
+    .resolving(resolving),
+    .head_bank(head_bank),
+    .head_high(head_high),
+    .range_minmax7(range_select),
+    .row_valid7(row_valid7),
+    .frame_rows7(frame_rows7),
+    .past7(past7),
+    .order_value7(order_value7),
     .load8(load8),
     .read_sum(read_sum),
     .result8(result8),
@@ -449,7 +573,7 @@
     .clk(clk),
     .rst_n(rst_n_q),
     .test_enable(scan_en),
-    .in_valid(valid8 && advance),
+    .in_valid(valid8 && enable),
     .in_last(last8),
     .in_row_valid(row_valid8),
     .in_tag(tag8),
@@ -458,7 +582,7 @@
     .in_peer_start(peer_start8),
     .in_result(result8),
     .in_inexact(inexact8),
-    .hold_req(hold_req),
+    .full(result_full),
     .res_valid(res_valid),
     .res_last(res_last),
     .res_user(res_user),
