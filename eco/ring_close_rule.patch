diff --git a/rtl/dmx_symbol_buffer.sv b/rtl/dmx_symbol_buffer.sv
index 276fa8b..e2200a5 100644
--- a/rtl/dmx_symbol_buffer.sv
+++ b/rtl/dmx_symbol_buffer.sv
@@ -39,7 +39,6 @@ module dmx_symbol_buffer #(
     // A stopping band sends four zeros with band_playing still high, so the
     // band clip holds a zero before its clock gate closes.
     localparam logic [2:0]  DRAIN_LAST  = 3'd3;
-    localparam logic [10:0] CLOSE_GUARD = 11'd160;
 
     // ------------------------------------------------------------------------
     // Writer (div2)
@@ -136,6 +135,7 @@ module dmx_symbol_buffer #(
     logic [1:0] slot_size    [4];
     logic [6:0] slot_cp      [4];
     logic [3:0] slot_pending [4];
+    logic [9:0] slot_samples [4];
     logic [1:0] cursor;
 
     logic [3:0] slot_ready;
@@ -162,6 +162,7 @@ module dmx_symbol_buffer #(
 
     logic [1:0] next_slot;
     logic [2:0] next_index;
+    logic [9:0] next_started;
     logic       next_ready;
 
     logic [1:0] current_slot;
@@ -189,7 +190,7 @@ module dmx_symbol_buffer #(
     logic [3:0] capacity;
     logic [6:0] cp_limit;
     logic [6:0] cp_limited;
-    logic       reader_waiting;
+    logic [9:0] symbol_samples;
     logic       running_dry;
     logic       close_now;
     logic       close_other;
@@ -206,40 +207,49 @@ module dmx_symbol_buffer #(
         endcase
     end
 
-    assign cp_limited  = (alloc_cp > cp_limit) ? cp_limit : alloc_cp;
+    assign cp_limited     = (alloc_cp > cp_limit) ? cp_limit : alloc_cp;
+    assign symbol_samples = (10'd64 << alloc_size) + 10'(cp_limited);
     assign capacity    = 4'd8 >> alloc_size;
     assign cursor_free = ~slot_used[cursor];
     assign cursor_open = slot_used[cursor] & ~slot_closed[cursor];
     assign same_kind   = (alloc_size == slot_size[cursor]) & (cp_limited == slot_cp[cursor]);
 
-    // Ready words ahead of the reader, counted along the ring from the
-    // pointer while the slots are ready.
+    // Samples that the reader plays before it needs the open slot: the rest
+    // of its symbol and every symbol of the closed slots ahead of the cursor,
+    // written or not.
     logic [1:0]  ahead_slot  [3];
     logic [2:0]  ahead_chain;
-    logic [3:0]  ahead_count [3];
-    logic [8:0]  ahead_part  [3];
-    logic [10:0] ahead_words;
+    logic [9:0]  ahead_part  [3];
+    logic [9:0]  current_left;
+    logic [11:0] ahead_samples;
+    logic [11:0] close_guard;
 
     always_comb begin
         for (int k = 0; k < 3; k++)
             ahead_slot[k] = next_slot + 2'(k);
-        ahead_chain[0] = slot_ready[ahead_slot[0]];
-        ahead_chain[1] = ahead_chain[0] & slot_ready[ahead_slot[1]];
-        ahead_chain[2] = ahead_chain[1] & slot_ready[ahead_slot[2]];
-        ahead_count[0] = slot_count[ahead_slot[0]] - {1'b0, next_index};
-        ahead_count[1] = slot_count[ahead_slot[1]];
-        ahead_count[2] = slot_count[ahead_slot[2]];
-        for (int k = 0; k < 3; k++)
-            ahead_part[k] = ahead_chain[k] ? 9'({ahead_count[k], 5'd0} << slot_size[ahead_slot[k]]) : 9'd0;
-        ahead_words = 11'(ahead_part[0]) + 11'(ahead_part[1]) + 11'(ahead_part[2]);
+        ahead_chain[0] = slot_used[ahead_slot[0]] & slot_closed[ahead_slot[0]];
+        ahead_chain[1] = ahead_chain[0] & slot_used[ahead_slot[1]] & slot_closed[ahead_slot[1]];
+        ahead_chain[2] = ahead_chain[1] & slot_used[ahead_slot[2]] & slot_closed[ahead_slot[2]];
+        ahead_part[0]  = ahead_chain[0] ? slot_samples[ahead_slot[0]] - next_started : 10'd0;
+        ahead_part[1]  = ahead_chain[1] ? slot_samples[ahead_slot[1]] : 10'd0;
+        ahead_part[2]  = ahead_chain[2] ? slot_samples[ahead_slot[2]] : 10'd0;
+        ahead_samples  = 12'(current_left) + 12'(ahead_part[0]) + 12'(ahead_part[1]) + 12'(ahead_part[2]);
+    end
+
+    // A symbol granted into the open slot is written N/4 + 141 div4 cycles
+    // after its grant, so the slot takes it only while the reader has that
+    // much ahead of it, with 16 cycles to spare.
+    always_comb begin
+        case (slot_size[cursor])
+            2'd0:    close_guard = 12'd173;
+            2'd1:    close_guard = 12'd189;
+            2'd2:    close_guard = 12'd221;
+            default: close_guard = 12'd285;
+        endcase
     end
 
-    // The open slot takes no more symbols once the ready words ahead of the
-    // reader fall below CLOSE_GUARD. Its symbols are then still in the IFFT,
-    // and closing only at the last ready symbol leaves gaps at 64 points.
-    assign reader_waiting = start_waiting | (active & ~in_symbol);
-    assign running_dry    = active & in_symbol & (ahead_words < CLOSE_GUARD);
-    assign close_now      = cursor_open & (reader_waiting | running_dry);
+    assign running_dry = ahead_samples < close_guard;
+    assign close_now   = cursor_open & running_dry;
     assign close_other    = cursor_open & running & alloc_request & ~same_kind;
 
     assign grant_now = running & band_enable & alloc_request & ~alloc_grant
@@ -262,9 +272,10 @@ module dmx_symbol_buffer #(
 
     always_ff @(posedge clk_div4) begin
         if (grant_now) begin
-            slot_count[cursor] <= grant_count;
-            slot_size[cursor]  <= alloc_size;
-            slot_cp[cursor]    <= cp_limited;
+            slot_count[cursor]   <= grant_count;
+            slot_size[cursor]    <= alloc_size;
+            slot_cp[cursor]      <= cp_limited;
+            slot_samples[cursor] <= (cursor_free ? 10'd0 : slot_samples[cursor]) + symbol_samples;
         end
     end
 
@@ -295,6 +306,9 @@ module dmx_symbol_buffer #(
     end
 
     assign symbol_end    = in_symbol & ~in_prefix & (current_time == current_end);
+    assign current_left  = in_symbol ? 10'(current_end) + 10'd1 - 10'(current_time)
+                                       + (in_prefix ? 10'(current_end) + 10'd1 : 10'd0)
+                                     : 10'd0;
     assign start_idle    = band_enable & ~active & ~draining;
     assign start_waiting = running & start_idle;
     assign start_ready   = start_waiting & next_ready;
@@ -386,14 +400,17 @@ module dmx_symbol_buffer #(
     // Read pointer
     always_ff @(posedge clk_div4) begin
         if (reset_div4 || restart) begin
-            next_slot  <= 2'd0;
-            next_index <= 3'd0;
+            next_slot    <= 2'd0;
+            next_index   <= 3'd0;
+            next_started <= 10'd0;
         end else if (take) begin
             if (take_last) begin
-                next_slot  <= next_slot + 2'd1;
-                next_index <= 3'd0;
+                next_slot    <= next_slot + 2'd1;
+                next_index   <= 3'd0;
+                next_started <= 10'd0;
             end else begin
-                next_index <= next_index + 3'd1;
+                next_index   <= next_index + 3'd1;
+                next_started <= next_started + 10'(take_length) + 10'(take_cp);
             end
         end
     end
