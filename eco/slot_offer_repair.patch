diff --git a/rtl/dwb.sv b/rtl/dwb.sv
index d7ad628..1fb6854 100644
--- a/rtl/dwb.sv
+++ b/rtl/dwb.sv
@@ -85,6 +85,8 @@ module dwb #(
   // slot table
   logic [1:0]         slot_offer_valid;
   logic [1:0][2:0]    slot_offer;
+  logic               slot_offer_shared;
+  logic [1:0]         block_head;
   logic [7:0][63:0]   slot_tag;
   logic [1:0]         drain_want;
   logic [1:0]         drain_idle;
@@ -235,7 +237,12 @@ module dwb #(
     .tdest            (tdest[0]),
     .slot_offer_valid (slot_offer_valid[0]),
     .slot_offer       (slot_offer[0]),
+    .slot_offer_shared (slot_offer_shared),
     .slot_wanted      (slot_wanted[0]),
+    .block_head       (block_head[0]),
+    .other_block_head (block_head[1]),
+    .other_alloc_valid (alloc_valid[1]),
+    .other_alloc_slot (alloc_slot[1]),
     .alloc_valid      (alloc_valid[0]),
     .alloc_slot       (alloc_slot[0]),
     .alloc_tag        (alloc_tag[0]),
@@ -278,7 +285,12 @@ module dwb #(
     .tdest            (tdest[1]),
     .slot_offer_valid (slot_offer_valid[1]),
     .slot_offer       (slot_offer[1]),
+    .slot_offer_shared (slot_offer_shared),
     .slot_wanted      (slot_wanted[1]),
+    .block_head       (block_head[1]),
+    .other_block_head (block_head[0]),
+    .other_alloc_valid (alloc_valid[0]),
+    .other_alloc_slot (alloc_slot[0]),
     .alloc_valid      (alloc_valid[1]),
     .alloc_slot       (alloc_slot[1]),
     .alloc_tag        (alloc_tag[1]),
@@ -336,6 +348,7 @@ module dwb #(
     .scan_en          (scan_en),
     .slot_offer_valid (slot_offer_valid),
     .slot_offer       (slot_offer),
+    .slot_offer_shared (slot_offer_shared),
     .slot_wanted      (slot_wanted),
     .alloc_valid      (alloc_valid),
     .alloc_slot       (alloc_slot),
diff --git a/rtl/dwb_ingest.sv b/rtl/dwb_ingest.sv
index d8926ee..59bb8db 100644
--- a/rtl/dwb_ingest.sv
+++ b/rtl/dwb_ingest.sv
@@ -17,7 +17,12 @@ module dwb_ingest #(
   input  logic         tdest,
   input  logic         slot_offer_valid,
   input  logic [2:0]   slot_offer,
+  input  logic         slot_offer_shared,
   output logic         slot_wanted,
+  output logic         block_head,
+  input  logic         other_block_head,
+  input  logic         other_alloc_valid,
+  input  logic [2:0]   other_alloc_slot,
   output logic         alloc_valid,
   output logic [2:0]   alloc_slot,
   output logic [63:0]  alloc_tag,
@@ -75,6 +80,7 @@ module dwb_ingest #(
   logic [1:0]                head_bank;
   logic [2:0]                head_slot;
   logic                      slot_ready;
+  logic                      offer_yielded;
   logic                      answer_ready;
   logic [2:0]                config_hold;
   logic                      staging_full;
@@ -261,8 +267,11 @@ module dwb_ingest #(
   assign head_bank = first ? 2'd0 : beat[1:0];
   assign head_slot = first ? slot_offer : slot;
 
-  // An offer seen in the cycle after a take may name the slot just taken.
-  assign slot_ready = slot_offer_valid & ~alloc_valid;
+  // An offer seen in the cycle after a take by either port may name the slot just taken. Port 1
+  // leaves a shared offer to a block at port 0's head, because both could take it at this edge.
+  assign offer_yielded = (PORT == 1) & slot_offer_shared & other_block_head;
+  assign slot_ready = slot_offer_valid & ~alloc_valid & ~(other_alloc_valid & (other_alloc_slot == slot_offer)) & ~offer_yielded;
+  assign block_head = head_valid & head_block;
 
   // answer_room counts an answer only from the cycle after cfg_valid or disabled_valid.
   assign answer_ready = answer_room & ~cfg_valid & ~disabled_valid;
diff --git a/rtl/dwb_slot_table.sv b/rtl/dwb_slot_table.sv
index 5c9c9fb..744fc6a 100644
--- a/rtl/dwb_slot_table.sv
+++ b/rtl/dwb_slot_table.sv
@@ -4,6 +4,7 @@ module dwb_slot_table (
   input  logic                scan_en,
   output logic [1:0]          slot_offer_valid,
   output logic [1:0][2:0]     slot_offer,
+  output logic                slot_offer_shared,
   input  logic [1:0]          slot_wanted,
   input  logic [1:0]          alloc_valid,
   input  logic [1:0][2:0]     alloc_slot,
@@ -35,14 +36,11 @@ module dwb_slot_table (
   logic [7:0]       release_slot;
   logic [7:0][31:0] reference;
   logic [7:0]       alloc_mask;
-  logic [7:0]       offered_0;
-  logic [7:0]       offered_1;
-  logic [7:0]       candidate_0;
-  logic [7:0]       candidate_1;
-  logic [7:0]       first_pick_0;
-  logic [7:0]       first_pick_1;
-  logic [7:0]       second_pick_0;
-  logic [7:0]       second_pick_1;
+  logic [7:0]       free;
+  logic [7:0]       lowest_free;
+  logic [7:0]       highest_free;
+  logic             single_free;
+  logic             only_1;
   logic [7:0]       offer_next_0;
   logic [7:0]       offer_next_1;
   logic             favor_1;
@@ -155,28 +153,26 @@ module dwb_slot_table (
     assign reference[slot] = value;
   end
 
-  // Free slots are offered ahead of time, port 0 from the lowest and port 1 from the highest.
-  // A slot offered to one port is kept from the other for a cycle, because the first port may
-  // take it in that cycle, and the take is seen here one cycle later. A port that waits for a
-  // slot picks first (both waiting take turns), and the other gets nothing when the first finds
-  // none, so a single free slot moves to the waiting port.
+  // Free slots are offered ahead of time, port 0 the lowest and port 1 the highest. A single free
+  // slot is offered to both ports, and port 1 takes it only while port 0 has no block at its head.
+  // It goes to port 1 alone when port 1 waits and has the turn, so that waiting ports alternate. A
+  // take is seen here a cycle late, so the ports mask an offer that either of them took at the last
+  // edge.
   assign alloc_mask = (alloc_valid[0] ? slot_bit(alloc_slot[0]) : 8'd0) | (alloc_valid[1] ? slot_bit(alloc_slot[1]) : 8'd0);
-  assign offered_0 = slot_offer_valid[0] ? slot_bit(slot_offer[0]) : 8'd0;
-  assign offered_1 = slot_offer_valid[1] ? slot_bit(slot_offer[1]) : 8'd0;
-  assign candidate_0 = ~busy & ~alloc_mask & ~offered_1;
-  assign candidate_1 = ~busy & ~alloc_mask & ~offered_0;
-  assign first_pick_0 = lowest(candidate_0);
-  assign first_pick_1 = highest(candidate_1);
-  assign second_pick_1 = (first_pick_0 == 8'd0) ? 8'd0 : highest(candidate_1 & ~first_pick_0);
-  assign second_pick_0 = (first_pick_1 == 8'd0) ? 8'd0 : lowest(candidate_0 & ~first_pick_1);
-  assign offer_next_0 = priority_1 ? second_pick_0 : first_pick_0;
-  assign offer_next_1 = priority_1 ? first_pick_1 : second_pick_1;
+  assign free = ~busy & ~alloc_mask;
+  assign lowest_free = lowest(free);
+  assign highest_free = highest(free);
+  assign single_free = (free != 8'd0) & (lowest_free == highest_free);
+  assign only_1 = single_free & priority_1 & ~alloc_valid[1];
+  assign offer_next_0 = only_1 ? 8'd0 : lowest_free;
+  assign offer_next_1 = highest_free;
 
   always_ff @(posedge clk) begin
     if (reset) begin
       favor_1 <= 1'b0;
       priority_1 <= 1'b0;
       slot_offer_valid <= 2'b00;
+      slot_offer_shared <= 1'b0;
       slot_offer <= '0;
     end else begin
       if (alloc_valid[0]) begin
@@ -187,6 +183,7 @@ module dwb_slot_table (
       priority_1 <= slot_wanted[1] & (~slot_wanted[0] | favor_1);
       slot_offer_valid[0] <= offer_next_0 != 8'd0;
       slot_offer_valid[1] <= offer_next_1 != 8'd0;
+      slot_offer_shared <= single_free & ~only_1;
       slot_offer[0] <= encode(offer_next_0);
       slot_offer[1] <= encode(offer_next_1);
     end
@@ -256,6 +253,8 @@ module dwb_slot_table (
   no_second_drain_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) drain_done[1] |-> (busy[drain_done_slot[1]] && missed[drain_done_slot[1]] && !drained[drain_done_slot[1]]));
   no_result_for_free_0: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid[0] |-> busy[res_slot[0]]);
   no_result_for_free_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid[1] |-> busy[res_slot[1]]);
+  shared_offer_alike: assert property (@(posedge clk) disable iff (reset !== 1'b0) slot_offer_shared |-> (slot_offer_valid == 2'b11 && slot_offer[0] == slot_offer[1]));
+  offers_apart: assert property (@(posedge clk) disable iff (reset !== 1'b0) (slot_offer_valid == 2'b11 && !slot_offer_shared) |-> slot_offer[0] != slot_offer[1]);
   no_queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_count <= 4'd8);
 
 endmodule
