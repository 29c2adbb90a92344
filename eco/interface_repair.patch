diff --git a/rtl/dwb.sv b/rtl/dwb.sv
index 9e3edeb..d7ad628 100644
--- a/rtl/dwb.sv
+++ b/rtl/dwb.sv
@@ -149,7 +149,9 @@ module dwb #(
 
   // control
   logic               enable;
+  logic               enable_ahead;
   logic               answer_room;
+  logic               answer_accepted;
   logic [2:0]         answer_flight;
   logic               answer_valid;
   logic [2:0]         answer_kind;
@@ -223,6 +225,7 @@ module dwb #(
     .init_done        (init_done),
     .enable           (enable),
     .answer_room      (answer_room),
+    .answer_accepted  (answer_accepted),
     .phase            (phase),
     .tvalid           (tvalid[0]),
     .tready           (tready[0]),
@@ -255,6 +258,7 @@ module dwb #(
     .disabled_tag     (disabled_tag[0])
   );
 
+  // Port 1 loads tready from ENABLE as it will stand after the edge.
   dwb_ingest #(
     .PORT (1)
   ) u_ingest_1 (
@@ -262,8 +266,9 @@ module dwb #(
     .reset            (reset_ingest[1]),
     .scan_en          (scan_en),
     .init_done        (init_done),
-    .enable           (enable),
+    .enable           (enable_ahead),
     .answer_room      (answer_room),
+    .answer_accepted  (1'b0),
     .phase            (phase),
     .tvalid           (tvalid[1]),
     .tready           (tready[1]),
@@ -522,29 +527,30 @@ module dwb #(
 
   // descriptors and configuration
   dwb_descriptor u_descriptor (
-    .clk            (clk),
-    .reset          (reset_descriptor),
-    .scan_en        (scan_en),
-    .res_valid      (res_valid),
-    .res_hit        (res_hit),
-    .res_slot       (res_slot),
-    .res_reference  (res_reference),
-    .res_fp         (res_fp),
-    .end_valid      (end_valid),
-    .end_slot       (end_slot),
-    .end_error      (end_error),
-    .slot_tag       (slot_tag),
-    .answer_valid   (answer_valid),
-    .answer_kind    (answer_kind),
-    .answer_data    (answer_data),
-    .answer_flight  (answer_flight),
-    .answer_room    (answer_room),
-    .dsc_valid      (dsc_valid),
-    .dsc_ready      (dsc_ready),
-    .dsc_data       (dsc_data),
-    .dsc_kind       (dsc_kind),
-    .dsc_done_valid (dsc_done_valid),
-    .dsc_done_slot  (dsc_done_slot)
+    .clk             (clk),
+    .reset           (reset_descriptor),
+    .scan_en         (scan_en),
+    .res_valid       (res_valid),
+    .res_hit         (res_hit),
+    .res_slot        (res_slot),
+    .res_reference   (res_reference),
+    .res_fp          (res_fp),
+    .end_valid       (end_valid),
+    .end_slot        (end_slot),
+    .end_error       (end_error),
+    .slot_tag        (slot_tag),
+    .answer_valid    (answer_valid),
+    .answer_kind     (answer_kind),
+    .answer_data     (answer_data),
+    .answer_flight   (answer_flight),
+    .answer_room     (answer_room),
+    .answer_accepted (answer_accepted),
+    .dsc_valid       (dsc_valid),
+    .dsc_ready       (dsc_ready),
+    .dsc_data        (dsc_data),
+    .dsc_kind        (dsc_kind),
+    .dsc_done_valid  (dsc_done_valid),
+    .dsc_done_slot   (dsc_done_slot)
   );
 
   dwb_config u_config (
@@ -564,6 +570,7 @@ module dwb #(
     .end_error               (end_error),
     .inv_accepted            (inv_accepted),
     .enable                  (enable),
+    .enable_ahead            (enable_ahead),
     .next_reference          (next_reference),
     .next_reference_plus_one (next_reference_plus_one),
     .answer_flight           (answer_flight),
diff --git a/rtl/dwb_config.sv b/rtl/dwb_config.sv
index e98763d..321e3a7 100644
--- a/rtl/dwb_config.sv
+++ b/rtl/dwb_config.sv
@@ -15,6 +15,7 @@ module dwb_config (
   input  logic [1:0]  end_error,
   input  logic        inv_accepted,
   output logic        enable,
+  output logic        enable_ahead,
   output logic [31:0] next_reference,
   output logic [31:0] next_reference_plus_one,
   output logic [2:0]  answer_flight,
@@ -66,6 +67,7 @@ module dwb_config (
   logic        first_disabled;
   logic        first_bad;
   logic        first_write;
+  logic        first_control_write;
   logic [2:0]  first_address;
   logic [31:0] first_value;
   logic [63:0] first_tag;
@@ -152,6 +154,8 @@ module dwb_config (
   end
 
   // strobes, L+3
+  assign first_control_write = ~first_disabled & ~first_bad & first_write & (first_address == 3'd0);
+
   always_ff @(posedge clk) begin
     if (reset) begin
       second_valid <= 1'b0;
@@ -171,7 +175,7 @@ module dwb_config (
     second_error <= first_disabled | first_bad;
     second_bad <= first_bad & ~first_disabled;
     second_code <= first_disabled ? CODE_DISABLED : CODE_BAD_PACKET;
-    second_control_write <= ~first_disabled & ~first_bad & first_write & (first_address == 3'd0);
+    second_control_write <= first_control_write;
     second_next_write <= ~first_disabled & ~first_bad & first_write & (first_address == 3'd1);
     second_counter_write <= ~first_disabled & ~first_bad & first_write & (first_address >= 3'd2);
     for (int register_index = 0; register_index < 6; register_index++) begin
@@ -219,6 +223,16 @@ module dwb_config (
   assign control_next = (second_valid & second_control_write) ? second_value[0] : enable;
   assign count_errors_next = (second_valid & second_control_write) ? second_value[1] : count_config_errors;
 
+  // ENABLE as it will stand after the next edge, for port 1's tready register. It is formed from
+  // the first stage, so that a register drives the long wire to the west edge.
+  always_ff @(posedge clk) begin
+    if (reset) begin
+      enable_ahead <= 1'b0;
+    end else begin
+      enable_ahead <= (first_valid & first_control_write) ? first_value[0] : control_next;
+    end
+  end
+
   // Events are counted one edge after they are seen.
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -358,6 +372,7 @@ module dwb_config (
     answer_data <= {third_tag, third_error ? {24'd0, third_code} : read_value};
   end
 
+  enable_ahead_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0) enable_ahead == control_next);
   plus_one_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0) lk_valid[0] |-> next_reference_plus_one == next_reference + 32'd1);
   one_source: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(cfg_valid && disabled_valid));
 
diff --git a/rtl/dwb_descriptor.sv b/rtl/dwb_descriptor.sv
index f21b960..42457f3 100644
--- a/rtl/dwb_descriptor.sv
+++ b/rtl/dwb_descriptor.sv
@@ -16,6 +16,7 @@ module dwb_descriptor (
   input  logic [95:0]      answer_data,
   input  logic [2:0]       answer_flight,
   output logic             answer_room,
+  output logic             answer_accepted,
   output logic             dsc_valid,
   input  logic             dsc_ready,
   output logic [95:0]      dsc_data,
@@ -71,7 +72,8 @@ module dwb_descriptor (
   logic [1:0][2:0]          answer_queue_kind;
   logic                     answer_tail;
   logic [1:0]               answer_count;
-  logic [2:0]               answer_total;
+  logic [1:0]               answer_held;
+  logic [3:0]               answer_total;
 
   logic                     candidate_valid;
   logic                     candidate_finish;
@@ -95,18 +97,21 @@ module dwb_descriptor (
   logic [95:0]              beat_data;
   logic [2:0]               beat_slot;
   logic                     beat_done;
+  logic                     beat_answer;
   logic                     send;
 
   logic                     main_valid;
   logic [2:0]               main_kind;
   logic [95:0]              main_data;
   logic                     main_done;
+  logic                     main_answer;
   logic [2:0]               main_slot;
   logic                     main_clock;
   logic                     skid_valid;
   logic [2:0]               skid_kind;
   logic [95:0]              skid_data;
   logic                     skid_done;
+  logic                     skid_answer;
   logic [2:0]               skid_slot;
   logic                     skid_clock;
   logic                     output_room;
@@ -320,7 +325,8 @@ module dwb_descriptor (
   assign beat_data = any_pending ? pending_data : arrival_data;
   assign beat_slot = any_pending ? oldest_slot : first_slot;
   assign candidate_finish = any_pending ? oldest_finish : first_finish;
-  assign beat_done = candidate_finish & ~(any_pending ? oldest_answer : first_answer);
+  assign beat_answer = any_pending ? oldest_answer : first_answer;
+  assign beat_done = candidate_finish & ~beat_answer;
   assign output_room = ~skid_valid;
   assign send = candidate_valid & output_room;
 
@@ -337,9 +343,11 @@ module dwb_descriptor (
   end
 
   // Port 0 sees answer_room one cycle late and takes nothing in the cycle after cfg_valid or
-  // disabled_valid, so the room counts the queue and every answer on its way into it.
+  // disabled_valid. An answer counts from that cycle until dsc_ready takes it, in the queue and in
+  // the output buffer too.
   assign answer_count = 2'(pending[8]) + 2'(pending[9]);
-  assign answer_total = 3'(answer_count) + 3'(answer_valid) + answer_flight;
+  assign answer_held = 2'(main_valid & main_answer) + 2'(skid_valid & skid_answer);
+  assign answer_total = 4'(answer_count) + 4'(answer_held) + 4'(answer_valid) + 4'(answer_flight);
 
   always_ff @(posedge clk) begin
     if (reset) begin
@@ -349,7 +357,7 @@ module dwb_descriptor (
       if (answer_valid) begin
         answer_tail <= ~answer_tail;
       end
-      answer_room <= answer_total <= 3'd1;
+      answer_room <= answer_total <= 4'd1;
     end
   end
 
@@ -366,16 +374,19 @@ module dwb_descriptor (
       main_kind <= 3'd0;
       main_data <= 96'd0;
       main_done <= 1'b0;
+      main_answer <= 1'b0;
       main_slot <= 3'd0;
     end else if (skid_valid) begin
       main_kind <= skid_kind;
       main_data <= skid_data;
       main_done <= skid_done;
+      main_answer <= skid_answer;
       main_slot <= skid_slot;
     end else begin
       main_kind <= beat_kind;
       main_data <= beat_data;
       main_done <= beat_done;
+      main_answer <= beat_answer;
       main_slot <= beat_slot;
     end
   end
@@ -391,6 +402,7 @@ module dwb_descriptor (
     skid_kind <= beat_kind;
     skid_data <= beat_data;
     skid_done <= beat_done;
+    skid_answer <= beat_answer;
     skid_slot <= beat_slot;
   end
 
@@ -399,6 +411,7 @@ module dwb_descriptor (
       main_valid <= 1'b0;
       skid_valid <= 1'b0;
       dsc_done_valid <= 1'b0;
+      answer_accepted <= 1'b0;
     end else begin
       if (dsc_ready | ~main_valid) begin
         main_valid <= skid_valid | send;
@@ -409,6 +422,7 @@ module dwb_descriptor (
         skid_valid <= 1'b1;
       end
       dsc_done_valid <= main_valid & dsc_ready & main_done;
+      answer_accepted <= main_valid & dsc_ready & main_answer;
     end
   end
 
diff --git a/rtl/dwb_ingest.sv b/rtl/dwb_ingest.sv
index 5c10d8c..d8926ee 100644
--- a/rtl/dwb_ingest.sv
+++ b/rtl/dwb_ingest.sv
@@ -7,6 +7,7 @@ module dwb_ingest #(
   input  logic         init_done,
   input  logic         enable,
   input  logic         answer_room,
+  input  logic         answer_accepted,
   input  logic [1:0]   phase,
   input  logic         tvalid,
   output logic         tready,
@@ -52,6 +53,7 @@ module dwb_ingest #(
   logic                      ready_enable;
   logic                      single_waiting;
   logic                      single_waiting_next;
+  logic                      answer_hold_next;
   logic [SKID_BITS-1:0]      head;
   logic                      head_valid;
   logic [255:0]              head_data;
@@ -137,8 +139,9 @@ module dwb_ingest #(
     end
   end
 
-  // tready assumes a beat arrives whenever it is high, so the pins never reach it.
-  // Port 1 opens for a new packet only while ENABLE is 1.
+  // ready_room assumes that a beat arrives whenever tready is high. The pins reach tready only
+  // through accept and tlast, in the last gates before the register.
+  // Port 1 opens for a new packet only while ENABLE is 1, and its enable input runs an edge ahead.
   assign ready_room = (skid_count == 2'd0) | ((skid_count == 2'd1) & (~tready | take)) | ((skid_count == 2'd2) & take);
   assign pin_in_packet_next = accept ? ~tlast : pin_in_packet;
   assign ready_enable = (PORT == 0) | enable | pin_in_packet_next;
@@ -153,12 +156,76 @@ module dwb_ingest #(
       pin_in_packet <= 1'b0;
       single_waiting <= 1'b0;
     end else begin
-      tready <= init_done & ready_room & ready_enable & ~single_waiting_next;
+      tready <= init_done & ready_room & ready_enable & ~single_waiting_next & ~answer_hold_next;
       pin_in_packet <= pin_in_packet_next;
       single_waiting <= single_waiting_next;
     end
   end
 
+  // Port 0 holds tready low while two answers may stand ahead of the next beat. A packet held in
+  // the input buffer counts as taken at the pins and could answer after the result of a block that
+  // began later, so the hold at the head is only a backstop. An answer counts until its descriptor
+  // is accepted, seen a cycle late. A last beat counts from the pins unless the head has already
+  // taken its packet as a data block, because ENABLE is sampled at the head.
+  if (PORT == 0) begin : g_answer_hold
+    logic [1:0] answers_ahead;
+    logic [2:0] answers_left;
+    logic [2:0] answers_ahead_next;
+    logic       behind_last;
+    logic       block_begins;
+    logic       pin_block;
+    logic [1:0] entry_counted;
+    logic       last_accepted;
+    logic       last_without_answer;
+    logic       hold_kept;
+    logic       hold_on_last;
+
+    // The packet at the pins is the head's own while no last beat stands between them.
+    assign behind_last = (skid_count == 2'd2) & skid_entry[~skid_read_pointer][320];
+    assign block_begins = take & head_block & ~head_last & ~behind_last & ~(accept & tlast);
+    assign last_accepted = accept & tlast & ~pin_block;
+    assign last_without_answer = take & entry_counted[skid_read_pointer] & ~head_answers;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        pin_block <= 1'b0;
+        entry_counted <= 2'b00;
+      end else begin
+        pin_block <= ~(accept & tlast) & (pin_block | block_begins);
+        if (accept) begin
+          entry_counted[skid_write_pointer] <= last_accepted;
+        end
+      end
+    end
+
+    // The pins only pick the count, so that they stay off the subtraction.
+    assign answers_left = 3'(answers_ahead) - 3'(last_without_answer) - 3'(answer_accepted);
+    assign answers_ahead_next = last_accepted ? answers_left + 3'd1 : answers_left;
+
+    always_ff @(posedge clk) begin
+      if (reset) begin
+        answers_ahead <= 2'd0;
+      end else begin
+        answers_ahead <= answers_ahead_next[1:0];
+      end
+    end
+
+    // The hold is the count after the edge reaching two, but an answer accepted now is left to the
+    // next edge, so that the long wire from the descriptor ends at the counter. The hold is split on
+    // the beat accepted now, so that the pins pass one gate.
+    assign hold_kept = answers_ahead[1] & ~last_without_answer;
+    assign hold_on_last = answers_ahead[1] | ((answers_ahead == 2'd1) & ~last_without_answer);
+    assign answer_hold_next = hold_kept | (last_accepted & hold_on_last);
+
+    answers_ahead_range: assert property (@(posedge clk) disable iff (reset !== 1'b0) (4'(answers_ahead) + 4'(last_accepted) >= 4'(last_without_answer) + 4'(answer_accepted)) && (answers_ahead_next <= 3'd2));
+    answer_hold_split: assert property (@(posedge clk) disable iff (reset !== 1'b0) answer_hold_next == ((3'(answers_ahead) + 3'(last_accepted) - 3'(last_without_answer)) >= 3'd2));
+    answer_counted: assert property (@(posedge clk) disable iff (reset !== 1'b0) (head_valid && head_answers) |-> entry_counted[skid_read_pointer]);
+    no_accept_behind_two: assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> !answers_ahead[1]);
+    no_answer_hold_at_head: assert property (@(posedge clk) disable iff (reset !== 1'b0) (head_valid && head_answers) |-> answer_room);
+  end else begin : g_no_answer_hold
+    assign answer_hold_next = 1'b0;
+  end
+
   // staging occupancy, the same count that the crossbar keeps
   always_ff @(posedge clk) begin
     if (reset) begin
diff --git a/rtl/dwb_drain.sv b/rtl/dwb_drain.sv
index 220815b..03390cf 100644
--- a/rtl/dwb_drain.sv
+++ b/rtl/dwb_drain.sv
@@ -46,6 +46,7 @@ module dwb_drain #(
   logic                    active_next;
   logic                    next_valid_next;
   logic [6:0]              beat_next;
+  logic                    idle_next;
   logic [2:0]              credits;
   logic [2:0]              fill;
   logic [DEPTH-1:0]        write_select;
@@ -96,6 +97,11 @@ module dwb_drain #(
   assign next_valid_next = drain_grant | (next_valid & ~start);
   assign beat_next = start ? 7'd0 : beat + 7'(issue);
 
+  // The port is idle only once its last beat has left the pins. The credits cover the read
+  // pipeline and the buffer, and the pins hold idle low through the enable, so that tready
+  // reaches only the enable.
+  assign idle_next = ~active & ~next_valid & ~drain_grant & (credits == 3'd0) & ~spare_valid;
+
   always_ff @(posedge clk) begin
     if (reset) begin
       active <= 1'b0;
@@ -116,7 +122,9 @@ module dwb_drain #(
         next_slot <= grant_slot;
       end
       drain_want <= ~next_valid_next & (~active_next | (~start & (beat[6:3] == 4'hF)));
-      drain_idle <= ~next_valid_next & ~active_next;
+      if (~tvalid | tready) begin
+        drain_idle <= idle_next;
+      end
     end
   end
 
--- a/tools/bench.mk
+++ b/tools/bench.mk
@@ -54,8 +54,12 @@
 table_select_held.run := dwb_tb_internal +test=latency +seed=1
 table_select_held.fails := SRAM g_fp_bank\[[0-7]\]\.u_\(tag\|ref\)_sram read at row [0-9]* with no request
 
-answer_age.run := dwb_tb +test=config +seed=1
-answer_age.fails := unexpected descriptor kind
+# Port 0 holds a packet at the pins while two answers are outstanding, so the config run no longer
+# queues an answer ahead of slot 7's result. The interface bench's order case does.
+answer_age.run := dwb_interface_tb +case=order_answer_before_result
+answer_age.bench := tests/bench/dwb_interface_tb.sv
+answer_age.verdict := CASE order_answer_before_result PASS
+answer_age.fails := descriptor_order: order: 7 blocks ahead hold slots; descriptor [0-9]* after dsc_ready rose
 
 port1_bank_phase.run := dwb_tb +test=staging +seed=1
 port1_bank_phase.fails := mirrored streams of blocks of [0-9 ]* beats from phase [0-3]: beat [0-9]* taken at
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -249,8 +249,8 @@
      - Table SRAM read with no request
    * - ``bench_answer_age.sed``
      - The age of the first answer queue entry against slot 7 lost
-     - Bench, config
-     - Unexpected descriptor while the answers are held ahead of the port 1 blocks
+     - Interface bench, ``order_answer_before_result``
+     - The answer queued ahead of the eighth slot's result does not leave before it
    * - ``bench_port1_bank_phase.sed``
      - Port 1 counts its staging one cycle late
      - Bench, staging
@@ -295,15 +295,12 @@
 Mutants
 -------
 
-Sign-off's mutants check catches 28 of the 30 mutants drawn over all modules and all 20 drawn in
-control logic (``signoff run --only lock,design,bench,coverage,mutants``, as CI runs it). The draw
-follows the RTL of the writable counters. Its counter mutant, bit 10 of a counter's high half stuck
-at 0 where the count advances, is caught by the errors run, which writes every counter and reads
-back ``ERROR_COUNT``. The control draw's fingerprint bank 4 SRAM select held high is set aside by
-sign-off's rule for idle SRAM pins. The check runs only the bench of ``design.json``, so the two survivors below
-stay survivors there, although the internal bench catches each of them in its case. No run of the
-bench can reach them from the ports. The early release still lets the old block's last write land
-before the new owner's first, and an idle SRAM read changes no output.
+Sign-off's mutants check catches 26 of the 30 mutants drawn over all modules and 18 of the 20 drawn
+in control logic, one more being proved equivalent (run signoff-15). The check runs only the bench of
+``design.json``, so the survivors below stay survivors there, although a case of the internal bench
+or of the interface bench catches each of them. Port 0 holds packets at the pins while two answers
+may be outstanding, so the config run no longer queues an answer ahead of a result, and a fault of the
+pin hold's count leaves every edge right, since the hold at the head of the input buffer takes over.
 
 .. list-table::
    :header-rows: 1
@@ -311,10 +308,18 @@
 
    * - Mutant
      - Case
+   * - The age of the first answer queue entry against slot 7 lost (``u_descriptor``)
+     - ``bench_answer_age.sed``, on the interface bench
    * - The staging busy flag never set by a staging entry (``u_buf_xbar``)
      - ``bench_staging_release_early.sed``
    * - The select of buffer bank 1's upper SRAM held high
      - ``bench_buffer_select_held.sed``, for every bank
+   * - Port 0's hold on a last beat that brings its answer count from one to two inverted
+     - ``interface_hold_on_last_inverted.sed`` (``make interface-cases-case``)
+   * - Port 0 misses a last beat behind a block's first beat at the head (control logic)
+     - ``interface_behind_last_dropped.sed`` (``make interface-cases-case``)
+   * - Fingerprint bank 4's SRAM select held high by its write term (control logic)
+     - ``bench_table_select_held.sed``, for every bank, and the same run with bank 4 alone, by hand
 
 Four-state run
 ==============
