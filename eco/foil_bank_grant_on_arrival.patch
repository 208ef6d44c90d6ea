--- a/rtl/foil_bank_lane.v
+++ b/rtl/foil_bank_lane.v
@@ -285,6 +285,9 @@
   wire [63:0]  cover_bits  [0:3];
   wire [63:0]  engine_bits [0:1];
   wire [63:0]  link_bits   [0:5];
+
+  // An arrival granted past a nonempty list still writes the old tail's link. That link is
+  // rewritten by the next append before it is ever read, and the gate enable stays off the grant.
   wire         link_write = operation_valid & arrive & listed;
 
   genvar e;
@@ -343,9 +346,11 @@
 
   // HEAD EXAMINE
   // An arrival to an empty list is examined as its own head; unlocks and wakes examine the list head.
+  // An arrival whose covered counts are all zero is examined at once past a nonempty list.
   wire       examine_arrival = arrive & ~listed;
+  wire       direct_arrival  = arrive & listed & cover_counts_zero;
   wire       examine_head    = (leave | wake) & listed;
-  wire       examine         = operation_valid & (examine_arrival | examine_head);
+  wire       examine         = operation_valid & (examine_arrival | direct_arrival | examine_head);
 
   // The side flops are read by a decoded pointer and an AND-OR, which is shallower than a mux tree.
   wire [63:0] head_select = 64'd1 << head_pointer;
@@ -366,9 +371,11 @@
     end
   endgenerate
 
-  wire [5:0] candidate        = examine_arrival ? operation_entry : head_pointer;
-  wire [3:0] candidate_cover  = examine_arrival ? operation_cover : head_cover_read;
-  wire [1:0] candidate_engine = examine_arrival ? operation_engine : head_engine_read;
+  // An arrival is only ever examined as its own candidate, so the kind alone selects it and the
+  // wait-queue read address stays off the count-store data.
+  wire [5:0] candidate        = arrive ? operation_entry : head_pointer;
+  wire [3:0] candidate_cover  = arrive ? operation_cover : head_cover_read;
+  wire [1:0] candidate_engine = arrive ? operation_engine : head_engine_read;
   wire       last_in_list     = examine_arrival | (head_pointer == tail_pointer);
 
   // Grantable when clear of locks, and with one or two credits for its engine
@@ -378,9 +385,9 @@
   wire       arrival_clear   = ~|(operation_cover & live_mask);
   wire       arrival_one     = arrival_clear & credit_ready[operation_engine];
   wire       arrival_two     = arrival_clear & credit_plenty[operation_engine];
-  wire       candidate_clear = examine_arrival ? arrival_clear : head_clear;
-  wire       candidate_one   = examine_arrival ? arrival_one : head_one;
-  wire       candidate_two   = examine_arrival ? arrival_two : head_two;
+  wire       candidate_clear = arrive ? arrival_clear : head_clear;
+  wire       candidate_one   = arrive ? arrival_one : head_one;
+  wire       candidate_two   = arrive ? arrival_two : head_two;
   assign head_ready = examine & candidate_clear;
 
   assign operation_address = operation_word;
@@ -407,7 +414,12 @@
   wire [41:0] hold_write  = {^hold_word, hold_word};
   wire [41:0] grant_write = {^grant_word, grant_word};
 
-  assign count_write_data = grant ? grant_write : hold_write;
+  // An arrival granted past a nonempty list leaves the list as it was: the held word with the old
+  // tail. Its parity is the held word's corrected for the tail, which saves a second parity tree.
+  wire        tail_change  = ^(tail ^ operation_entry);
+  wire [41:0] direct_write = {hold_write[41] ^ tail_change, hold_write[40], tail, hold_write[33:0]};
+
+  assign count_write_data = grant ? ((arrive & listed) ? direct_write : grant_write) : hold_write;
 
   // The forward register only serves the operation right after a write, so it holds one cycle.
   always @(posedge clk) begin
@@ -454,6 +466,7 @@
   // WAKE-PENDING VECTOR
   // A head refused for a lock entry or a credit is marked, and so is a list left nonempty by a
   // grant. An overlap clears the mark, because the overlapping lock's unlock examines the quad.
+  // An arrival examined past a nonempty list leaves the mark alone, since the mark is the head's.
   // The engine of a new head is read one cycle later from the registered pointer, which keeps
   // two chained side-flop reads out of the decision cycle. The quad is not retried meanwhile.
   wire mark_write = operation_valid & (leave | wake | examine_arrival);
