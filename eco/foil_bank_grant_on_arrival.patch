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
@@ -347,6 +350,11 @@
   wire       examine_head    = (leave | wake) & listed;
   wire       examine         = operation_valid & (examine_arrival | examine_head);
 
+  // An arrival whose covered counts are all zero is examined as an arrival to an empty list,
+  // whatever its list holds, and is granted on arrival past a nonempty one.
+  wire       direct_examine  = arrive & cover_counts_zero;
+  wire       direct_arrival  = direct_examine & listed;
+
   // The side flops are read by a decoded pointer and an AND-OR, which is shallower than a mux tree.
   wire [63:0] head_select = 64'd1 << head_pointer;
   wire [3:0]  head_cover_read;
@@ -366,9 +374,11 @@
     end
   endgenerate
 
-  wire [5:0] candidate        = examine_arrival ? operation_entry : head_pointer;
-  wire [3:0] candidate_cover  = examine_arrival ? operation_cover : head_cover_read;
-  wire [1:0] candidate_engine = examine_arrival ? operation_engine : head_engine_read;
+  // The kind alone selects the arrival as the candidate, which keeps the wait-queue read address
+  // off the count-store data. A blocked arrival is not granted, so its candidate is not used.
+  wire [5:0] candidate        = arrive ? operation_entry : head_pointer;
+  wire [3:0] candidate_cover  = arrive ? operation_cover : head_cover_read;
+  wire [1:0] candidate_engine = (examine_arrival | direct_examine) ? operation_engine : head_engine_read;
   wire       last_in_list     = examine_arrival | (head_pointer == tail_pointer);
 
   // Grantable when clear of locks, and with one or two credits for its engine
@@ -384,8 +394,8 @@
   assign head_ready = examine & candidate_clear;
 
   assign operation_address = operation_word;
-  assign head_credit_one   = examine & candidate_one;
-  assign head_credit_two   = examine & candidate_two;
+  assign head_credit_one   = direct_examine ? operation_valid & arrival_one : examine & candidate_one;
+  assign head_credit_two   = direct_examine ? operation_valid & arrival_two : examine & candidate_two;
   assign head_engine       = candidate_engine;
   assign head_cover        = candidate_cover;
   assign unlock_done       = operation_valid & leave;
@@ -407,7 +417,14 @@
   wire [41:0] hold_write  = {^hold_word, hold_word};
   wire [41:0] grant_write = {^grant_word, grant_word};
 
-  assign count_write_data = grant ? grant_write : hold_write;
+  // A direct arrival leaves the list as it was: the held word with the old tail. Its parity is the
+  // held word's corrected for the tail, which saves a second parity tree. Only a grant that is not
+  // direct writes the grant word and marks the quad.
+  wire        grant_held   = grant & ~direct_arrival;
+  wire        tail_change  = ^(tail ^ operation_entry);
+  wire [41:0] direct_write = {hold_write[41] ^ tail_change, hold_write[40], tail, hold_write[33:0]};
+
+  assign count_write_data = grant_held ? grant_write : grant ? direct_write : hold_write;
 
   // The forward register only serves the operation right after a write, so it holds one cycle.
   always @(posedge clk) begin
@@ -454,10 +471,11 @@
   // WAKE-PENDING VECTOR
   // A head refused for a lock entry or a credit is marked, and so is a list left nonempty by a
   // grant. An overlap clears the mark, because the overlapping lock's unlock examines the quad.
+  // An arrival examined past a nonempty list leaves the mark alone, since the mark is the head's.
   // The engine of a new head is read one cycle later from the registered pointer, which keeps
   // two chained side-flop reads out of the decision cycle. The quad is not retried meanwhile.
   wire mark_write = operation_valid & (leave | wake | examine_arrival);
-  wire mark_value = head_ready & ~(grant & last_in_list);
+  wire mark_value = head_ready & ~(grant_held & last_in_list);
   wire mark_later = mark_write & grant & ~last_in_list;
 
   reg  [5:0]  engine_pending_head;
