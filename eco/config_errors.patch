diff --git a/model/dwb_model_pkg.sv b/model/dwb_model_pkg.sv
index d42c72f..1a72713 100644
--- a/model/dwb_model_pkg.sv
+++ b/model/dwb_model_pkg.sv
@@ -29,6 +29,10 @@ package dwb_model_pkg;
   localparam logic [7:0] REGISTER_ERROR_COUNT = 8'h04;
   localparam logic [7:0] REGISTER_INVALIDATION_COUNT = 8'h05;
 
+  // CONTROL bits
+  localparam logic [31:0] CONTROL_ENABLE = 32'h1;
+  localparam logic [31:0] CONTROL_COUNT_CONFIG_ERRORS = 32'h2;
+
   // descriptor sources, each one delivered in its own order
   localparam int SOURCE_LOOKUP0 = 0;
   localparam int SOURCE_LOOKUP1 = 1;
@@ -577,6 +581,8 @@ package dwb_model_pkg;
 
     bit enable;
     bit stream_enable;
+    bit count_config_errors;
+    bit stream_count_config_errors;
     logic [31:0] next_reference;
     longint stream_enable_cycle;
     longint enable_cycle;
@@ -625,6 +631,8 @@ package dwb_model_pkg;
       table_state.clear();
       enable = 0;
       stream_enable = 0;
+      count_config_errors = 0;
+      stream_count_config_errors = 0;
       next_reference = 32'd0;
       stream_enable_cycle = cycle;
       enable_cycle = cycle;
@@ -894,16 +902,20 @@ package dwb_model_pkg;
       return item;
     endfunction
 
-    // its error is counted when it takes effect, after its last beat
+    // Its error is counted when it takes effect, and only while COUNT_CONFIG_ERRORS is 1. Packets
+    // take effect in stream order, so the last CONTROL write ahead of it on port 0 decides.
     function void bad_configuration(dwb_expected_descriptor item, dwb_stream_packet packet);
       dwb_counter_event counted;
+      packet.answer = item;
+      if (!stream_count_config_errors) begin
+        return;
+      end
       counted = count(COUNTER_ERROR, COUNT_CONFIGURATION, packet.last_cycle, 0);
       counted.one_beat = packet.one_beat;
       counted.position = packet.position;
       counted.ordered = 1;
       counted.packet = packet;
       counted.descriptor = item;
-      packet.answer = item;
     endfunction
 
     // A count that the internal bench forces into a counter at a quiet point. It stands where a
@@ -942,6 +954,7 @@ package dwb_model_pkg;
       schedule(item);
       if (opcode == OPCODE_WRITE && address == REGISTER_CONTROL) begin
         stream_enable = value[0];
+        stream_count_config_errors = value[1];
         stream_enable_cycle = cycle;
       end
       if (opcode == OPCODE_WRITE && address == REGISTER_NEXT_REF) begin
@@ -1030,6 +1043,7 @@ package dwb_model_pkg;
         case (item.address)
           REGISTER_CONTROL: begin
             enable = item.value[0];
+            count_config_errors = item.value[1];
             enable_cycle = item.cycle;
           end
           REGISTER_NEXT_REF: begin
@@ -1042,7 +1056,7 @@ package dwb_model_pkg;
       descriptor = new(SOURCE_ANSWER, KIND_ANSWER, item.tag, 32'd0);
       item.packet.answer = descriptor;
       case (item.address)
-        REGISTER_CONTROL: value = {31'd0, enable};
+        REGISTER_CONTROL: value = {30'd0, count_config_errors, enable};
         REGISTER_NEXT_REF: value = next_reference;
         default: begin
           descriptor.access = item.access;
diff --git a/rtl/dwb_config.sv b/rtl/dwb_config.sv
index 1430f30..e98763d 100644
--- a/rtl/dwb_config.sv
+++ b/rtl/dwb_config.sv
@@ -84,6 +84,8 @@ module dwb_config (
   logic [63:0] second_tag;
   logic        second_clock;
   logic        control_next;
+  logic        count_config_errors;
+  logic        count_errors_next;
   logic [31:0] next_reference_next;
   logic [31:0] plus_one_next;
   logic [31:0] written_plus_one;
@@ -189,7 +191,7 @@ module dwb_config (
   assign length_error = end_valid & end_error;
   assign hits = 2'(lane_hit[0]) + 2'(lane_hit[1]);
   assign misses = 2'(lane_miss[0]) + 2'(lane_miss[1]);
-  assign errors = 3'(length_error[0]) + 3'(length_error[1]) + 3'(disabled_valid) + 3'(second_valid & second_bad);
+  assign errors = 3'(length_error[0]) + 3'(length_error[1]) + 3'(disabled_valid) + 3'(second_valid & second_bad & count_config_errors);
 
   // NEXT_REF plus one is kept in a register of its own, so the request station only selects. A
   // written value gets its plus one a stage early, in halves. lk_valid comes from the west strip,
@@ -215,6 +217,7 @@ module dwb_config (
   end
 
   assign control_next = (second_valid & second_control_write) ? second_value[0] : enable;
+  assign count_errors_next = (second_valid & second_control_write) ? second_value[1] : count_config_errors;
 
   // Events are counted one edge after they are seen.
   always_ff @(posedge clk) begin
@@ -234,10 +237,12 @@ module dwb_config (
   always_ff @(posedge clk) begin
     if (reset) begin
       enable <= 1'b0;
+      count_config_errors <= 1'b0;
       next_reference <= 32'd0;
       next_reference_plus_one <= 32'd1;
     end else begin
       enable <= control_next;
+      count_config_errors <= count_errors_next;
       next_reference <= next_reference_next;
       next_reference_plus_one <= plus_one_next;
     end
@@ -314,7 +319,7 @@ module dwb_config (
   always_comb begin
     read_value = 32'd0;
     if (third_select[0]) begin
-      read_value = read_value | {31'd0, enable};
+      read_value = read_value | {30'd0, count_config_errors, enable};
     end
     if (third_select[1]) begin
       read_value = read_value | next_reference;
diff --git a/tb/README.rst b/tb/README.rst
index fe492b0..52180c6 100644
--- a/tb/README.rst
+++ b/tb/README.rst
@@ -39,7 +39,8 @@ The model keeps each counter event with its counting edge and each counter read
 edge at which it takes effect, as the interface gives them. A read must return the last write before
 it in port 0's stream, or 0 after reset, plus the events from one edge before the write to two edges
 before the read. A write's answer is its value. Errors of port 0 and bad packets are placed against
-reads and writes by the stream order alone. Every other edge is exact where nothing holds the event:
+reads and writes by the stream order alone. For the same reason a bad packet is counted exactly when
+the last ``CONTROL`` write ahead of it in that stream set ``COUNT_CONFIG_ERRORS``. Every other edge is exact where nothing holds the event:
 invalidations always, lookups of a bank that saw no other operation within 64 cycles ahead, and
 errors, reads and writes that the port passes on at once. A beat counts as passed on at once when the
 port's ``tready`` stays high in the two cycles after it. The port always lowers ``tready`` for one
@@ -123,7 +124,8 @@ random state.
        one-beat block at each bank phase on each port followed at once by a full block (review 11 and
        R5). With seven slots held by misses that cannot drain, short blocks of 1 to 6 beats, each
        followed by a full miss that takes the same slot. Bad configuration packets of every kind, with
-       a write of each counter between them, and ``ERROR_COUNT``.
+       a write of each counter between them, and ``ERROR_COUNT``, which leaves them out because
+       ``COUNT_CONFIG_ERRORS`` keeps its reset value.
    * - ``+test=config +seed=1``
      - Reset values, ``ENABLE`` = 0 (port 0 discards with code 2, port 1 held), writes, ``NEXT_REF``
        over its wrap and between two blocks, ``ENABLE`` written between blocks, a hit naming the
@@ -132,9 +134,16 @@ random state.
        miss or hit against port 1's miss or error, with last beats up to 10 cycles apart in either
        order, with ``dsc_ready`` high and with both results held. Four answers held by ``dsc_ready``
        in the output buffer and both answer queue entries, then eight port 1 blocks in every slot
-       completing behind them.
+       completing behind them. ``COUNT_CONFIG_ERRORS``: ``CONTROL`` read back after writes of 0 to 3,
+       all ones and all ones but bit 0, bit 1 or both. Bad packets of three kinds, length errors on
+       both ports and a discarded block with the bit at 0 and at 1. Eight ``CONTROL`` writes that
+       change ``ENABLE``, the bit or both, each followed at once by a bad packet and a block on each
+       port, which must flow or be discarded as ``ENABLE`` says. A bad packet right ahead of and
+       right behind the write that sets the bit and the write that clears it, as close as port 0 lets
+       them come. The bit at 1 cleared by a reset. ``ERROR_COUNT`` is written before each case and
+       read after it, and must equal the count that the run works out on its own.
    * - ``+test=counters +seed=1``
-     - Every counter written to 0, then hits, misses, short and long blocks on both ports, a block
+     - ``COUNT_CONFIG_ERRORS`` is set throughout, so bad packets count. Every counter written to 0, then hits, misses, short and long blocks on both ports, a block
        discarded while ``ENABLE`` is 0, bad packets of three kinds and invalidations, with every
        counter read after. Every counter written to ``0x0000_FFFE`` and to ``0xFFFF_FFFE``, then three
        steps of one hit, miss, short block and invalidation, and one step of two hits, misses and short
@@ -207,8 +216,8 @@ Each faulty variant of the RTL is kept as a ``sed`` script in ``tests/cases``. `
 applies each one to a copy of the RTL in ``build/bench-cases`` and fails when the script changes
 nothing. It then runs one chosen run of the intact RTL, which must pass, and the same run of the copy,
 which must fail with the message below. A run that ends in any other way, also when the simulator
-can't run, fails the rule. CI runs ``make bench-internal`` and ``make bench-cases``, which take 26 s
-and 21 s.
+can't run, fails the rule. CI runs ``make bench-internal`` and ``make bench-cases``, which take 24 s
+and 58 s.
 
 .. list-table::
    :header-rows: 1
@@ -246,6 +255,42 @@ and 21 s.
      - Port 1 counts its staging one cycle late
      - Bench, staging
      - Port 1 takes a mirrored stream's beat at another cycle than port 0
+   * - ``bench_config_errors_always_counted.sed``
+     - Bad packets counted whatever ``COUNT_CONFIG_ERRORS`` holds
+     - Bench, config
+     - ``ERROR_COUNT`` too high with the bit at 0
+   * - ``bench_config_errors_gate_inverted.sed``
+     - Bad packets counted only while the bit is 0
+     - Bench, config
+     - ``ERROR_COUNT`` too low with the bit at 1
+   * - ``bench_config_errors_gate_late.sed``
+     - Bad packets judged by the bit as it was two edges earlier
+     - Bench, config
+     - ``ERROR_COUNT`` too low after a bad packet right behind the write that sets the bit
+   * - ``bench_count_config_errors_not_read.sed``
+     - A read of ``CONTROL`` returns 0 in bit 1
+     - Bench, config
+     - ``CONTROL`` reads 1 after a write of 3
+   * - ``bench_count_config_errors_read_swapped.sed``
+     - A read of ``CONTROL`` returns the two bits swapped
+     - Bench, config
+     - ``CONTROL`` reads 2 after a write of 1
+   * - ``bench_count_config_errors_wrong_bit.sed``
+     - The bit written from bit 2 of the write value
+     - Bench, config
+     - A write of 2 to ``CONTROL`` answers 0
+   * - ``bench_count_config_errors_reset_one.sed``
+     - The bit is 1 after reset
+     - Bench, config
+     - ``CONTROL`` reads 2 after a reset
+   * - ``bench_count_config_errors_not_written.sed``
+     - A ``CONTROL`` write leaves the bit as it was
+     - Bench, config
+     - ``ERROR_COUNT`` too low with the bit written 1
+   * - ``bench_control_enable_from_bit1.sed``
+     - A ``CONTROL`` write takes ``ENABLE`` from bit 1 of the write value
+     - Bench, config
+     - A block that must miss is discarded with code 2
 
 Mutants
 -------
diff --git a/tb/dwb_tb.sv b/tb/dwb_tb.sv
index f4a2548..39b9692 100644
--- a/tb/dwb_tb.sv
+++ b/tb/dwb_tb.sv
@@ -2083,6 +2083,185 @@ module dwb_tb;
     end
   endtask
 
+  // COUNT_CONFIG_ERRORS
+
+  function automatic logic [31:0] control_value(bit enable, bit count_errors);
+    return (enable ? CONTROL_ENABLE : 32'd0) | (count_errors ? CONTROL_COUNT_CONFIG_ERRORS : 32'd0);
+  endfunction
+
+  // unknown opcode, unknown address and two beats, each with a write value of 3 that must not reach
+  // CONTROL
+  function automatic dwb_packet bad_packet(int kind);
+    case (kind % 3)
+      0: return configuration_packet(8'h05, REGISTER_CONTROL, 32'h3);
+      1: return configuration_packet(OPCODE_WRITE, 8'h07, 32'h3);
+      default: return configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'h3, 2);
+    endcase
+  endfunction
+
+  function automatic void expect_error_count(dwb_packet read, logic [31:0] expected, string what);
+    expect_answer(read, expected, {"ERROR_COUNT", what});
+    if (!scoreboard.tag_exact.exists(read.tag) || !scoreboard.tag_exact[read.tag]) begin
+      fail({"ERROR_COUNT", what, ": the model left the read open"});
+    end
+  endfunction
+
+  task automatic control_read_back(logic [31:0] value);
+    dwb_packet write;
+    dwb_packet read;
+    write = configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, value);
+    read = configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'(random.next()));
+    send(write);
+    send(read);
+    wait_quiet("a CONTROL write and read");
+    expect_answer(write, value & 32'h3, $sformatf("CONTROL written %h", value));
+    expect_answer(read, value & 32'h3, $sformatf("CONTROL read after a write of %h", value));
+  endtask
+
+  // Bad packets of three kinds, length errors on both ports and a block discarded while ENABLE is
+  // 0. Only the bad packets depend on the bit.
+  task automatic error_sources(bit count_errors);
+    dwb_packet discarded;
+    dwb_packet read;
+    logic [31:0] base;
+    base = 32'(random.next());
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, control_value(1, count_errors)));
+    send(counter_write(COUNTER_ERROR, base));
+    for (int kind = 0; kind < 3; kind++) begin
+      send(bad_packet(kind));
+    end
+    send(data_packet(0, fresh_content(), 3));
+    send(data_packet(1, fresh_content(), 5));
+    send(data_packet(1, fresh_content(), BLOCK_BEATS + 3));
+    wait_quiet("errors of every source");
+
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, control_value(0, count_errors)));
+    discarded = data_packet(0, fresh_content());
+    send(discarded);
+    send(bad_packet(random.below(3)));
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, control_value(1, count_errors)));
+    read = counter_read(COUNTER_ERROR);
+    send(read);
+    wait_quiet("a discarded block and a bad packet");
+    expect_kind(discarded, KIND_ERROR, "block discarded while ENABLE is 0");
+    expect_error_count(read, base + 32'd4 + (count_errors ? 32'd4 : 32'd0),
+                       $sformatf(" with COUNT_CONFIG_ERRORS at %0d", count_errors));
+  endtask
+
+  // Each write changes ENABLE, COUNT_CONFIG_ERRORS or both. A bad packet follows it at once, then a
+  // data block on port 0, and on port 1 while ENABLE is 1.
+  task automatic control_steps();
+    logic [31:0] values [8] = '{32'h1, 32'h3, 32'h2, 32'h0, 32'h1, 32'h2, 32'h3, 32'h1};
+    dwb_packet write;
+    dwb_packet read;
+    dwb_packet blocks [2];
+    logic [31:0] expected;
+    expected = 32'(random.next());
+    send(counter_write(COUNTER_ERROR, expected));
+    wait_quiet("ERROR_COUNT written");
+    foreach (values[step]) begin
+      write = configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, values[step]);
+      read = configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0);
+      blocks[0] = data_packet(0, fresh_content());
+      blocks[1] = data_packet(1, fresh_content());
+      send(write);
+      send(bad_packet(step));
+      send(blocks[0]);
+      send(read);
+      if (values[step][0]) begin
+        send(blocks[1]);
+      end
+      wait_quiet("a CONTROL write with a bad packet and blocks behind it");
+      expect_answer(write, values[step], $sformatf("CONTROL write of step %0d", step));
+      expect_answer(read, values[step], $sformatf("CONTROL read of step %0d", step));
+      expect_kind(blocks[0], values[step][0] ? KIND_MISS : KIND_ERROR, $sformatf("port 0 block of step %0d", step));
+      if (values[step][0]) begin
+        expect_kind(blocks[1], KIND_MISS, $sformatf("port 1 block of step %0d", step));
+      end
+      expected = expected + 32'(values[step][1]) + 32'(!values[step][0]);
+    end
+    read = counter_read(COUNTER_ERROR);
+    send(read);
+    wait_quiet("ERROR_COUNT after the CONTROL steps");
+    expect_error_count(read, expected, " after the CONTROL steps");
+  endtask
+
+  // A bad packet right ahead of or right behind a CONTROL write that sets or clears the bit, as
+  // close as port 0 lets them come, with ERROR_COUNT read right behind. Port 0 holds the packet
+  // after a one-beat packet for a cycle. Whether it holds the one after a bad packet of two beats
+  // the interface leaves open, so the write may follow that one in the next cycle.
+  task automatic closest_bad_packets();
+    dwb_packet write;
+    dwb_packet bad;
+    dwb_packet read;
+    logic [31:0] base;
+    longint gap;
+    longint lowest;
+    bit counted;
+    for (int count_errors = 0; count_errors < 2; count_errors++) begin
+      for (int behind = 0; behind < 2; behind++) begin
+        for (int kind = 0; kind < 3; kind++) begin
+          base = 32'(random.next());
+          send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, control_value(1, !count_errors)));
+          send(counter_write(COUNTER_ERROR, base));
+          wait_quiet("ERROR_COUNT and CONTROL written");
+          write = configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, control_value(1, count_errors));
+          bad = bad_packet(kind);
+          read = counter_read(COUNTER_ERROR);
+          send(behind ? write : bad);
+          send(behind ? bad : write);
+          send(read);
+          wait_quiet("a bad packet next to a CONTROL write");
+          if (behind) begin
+            gap = configuration_cycle[bad.tag] - configuration_cycle[write.tag];
+          end else begin
+            gap = configuration_cycle[write.tag] - packet_end_cycle[bad.tag];
+          end
+          lowest = behind || bad.length == 1 ? 2 : 1;
+          if (gap < lowest || gap > 2) begin
+            fail($sformatf("bad packet of kind %0d %s a CONTROL write: taken %0d cycles apart, not %0d to 2", kind,
+                           behind ? "behind" : "ahead of", gap, lowest));
+          end
+          counted = behind ? count_errors : !count_errors;
+          expect_error_count(read, base + 32'(counted),
+                             $sformatf(", bad packet of kind %0d right %s the CONTROL write that %s COUNT_CONFIG_ERRORS",
+                                       kind, behind ? "behind" : "ahead of", count_errors ? "sets" : "clears"));
+        end
+      end
+    end
+  endtask
+
+  // a reset clears the bit
+  task automatic control_after_reset();
+    dwb_packet reads [2];
+    longint rise;
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, control_value(1, 1)));
+    wait_quiet("COUNT_CONFIG_ERRORS set ahead of a reset");
+    reset_dut(8, rise);
+    wait_walk();
+    reads[0] = configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0);
+    reads[1] = counter_read(COUNTER_ERROR);
+    send(reads[0]);
+    send(bad_packet(0));
+    send(reads[1]);
+    wait_quiet("CONTROL after a reset");
+    expect_answer(reads[0], 32'd0, "CONTROL after a reset");
+    expect_error_count(reads[1], 32'd0, " after a reset and a bad packet");
+    enable_traffic(32'(random.next()));
+  endtask
+
+  task automatic config_error_counting();
+    logic [31:0] values [8] = '{32'h0, 32'h1, 32'h2, 32'h3, 32'hFFFF_FFFF, 32'hFFFF_FFFC, 32'hFFFF_FFFD, 32'hFFFF_FFFE};
+    foreach (values[index]) begin
+      control_read_back(values[index]);
+    end
+    error_sources(0);
+    error_sources(1);
+    control_steps();
+    closest_bad_packets();
+    control_after_reset();
+  endtask
+
   task automatic test_config();
     dwb_packet held;
     dwb_packet packets [4];
@@ -2117,7 +2296,7 @@ module dwb_tb;
       fail("port 1 block did not wait for ENABLE");
     end
 
-    // writes: NEXT_REF near the wrap, CONTROL with every bit set reads back as 1
+    // writes: NEXT_REF near the wrap, CONTROL with every bit set reads back as 3
     send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'hFFFF_FFFD));
     send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'hFFFF_FFFF));
     send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0));
@@ -2170,6 +2349,8 @@ module dwb_tb;
     wait_quiet("port 1 after ENABLE");
     expect_kind(held, KIND_MISS, "port 1 block after ENABLE again");
 
+    config_error_counting();
+
     // a hit names the stored reference, not NEXT_REF
     content = fresh_content();
     packets[0] = data_packet(1, content);
@@ -2402,9 +2583,9 @@ module dwb_tb;
     send(configuration_packet(OPCODE_READ, 8'h06, 32'd0));
     send(configuration_packet(OPCODE_WRITE, REGISTER_HIT_COUNT, 32'h0000_1234, 2));
     wait_quiet("length errors and bad packets from zero");
-    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd0));
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_COUNT_CONFIG_ERRORS));
     send(data_packet(0, fresh_content()));
-    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_COUNT_CONFIG_ERRORS));
     wait_quiet("a discarded block from zero");
 
     for (int index = 0; index < 4; index++) begin
@@ -2635,7 +2816,7 @@ module dwb_tb;
     logic [31:0] value;
     longint base;
     int offset;
-    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd0));
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_COUNT_CONFIG_ERRORS));
     wait_quiet("ENABLE written 0");
     for (int counter = 0; counter < 4; counter++) begin
       for (int wanted = 1; wanted <= 8; wanted++) begin
@@ -2671,7 +2852,7 @@ module dwb_tb;
                          value);
       end
     end
-    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_COUNT_CONFIG_ERRORS));
     wait_quiet("ENABLE written 1");
   endtask
 
@@ -2761,9 +2942,12 @@ module dwb_tb;
     end
   endtask
 
+  // Bad packets count in this run, so every CONTROL write keeps COUNT_CONFIG_ERRORS set.
   task automatic test_counters();
     start_up();
     set_readies(READY_HIGH, 100);
+    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_ENABLE | CONTROL_COUNT_CONFIG_ERRORS));
+    wait_quiet("COUNT_CONFIG_ERRORS set");
     counters_from_zero();
     counters_across_carries();
     place_invalidations();
diff --git a/tests/cases/bench_config_errors_always_counted.sed b/tests/cases/bench_config_errors_always_counted.sed
new file mode 100644
index 0000000..89bf29c
--- /dev/null
+++ b/tests/cases/bench_config_errors_always_counted.sed
@@ -0,0 +1,2 @@
+# bad packets counted whatever COUNT_CONFIG_ERRORS holds
+s/3'(second_valid & second_bad & count_config_errors)/3'(second_valid \& second_bad)/
diff --git a/tests/cases/bench_config_errors_gate_inverted.sed b/tests/cases/bench_config_errors_gate_inverted.sed
new file mode 100644
index 0000000..c7f3b71
--- /dev/null
+++ b/tests/cases/bench_config_errors_gate_inverted.sed
@@ -0,0 +1,2 @@
+# bad packets counted only while COUNT_CONFIG_ERRORS is 0
+s/3'(second_valid & second_bad & count_config_errors)/3'(second_valid \& second_bad \& ~count_config_errors)/
diff --git a/tests/cases/bench_config_errors_gate_late.sed b/tests/cases/bench_config_errors_gate_late.sed
new file mode 100644
index 0000000..4dcbe81
--- /dev/null
+++ b/tests/cases/bench_config_errors_gate_late.sed
@@ -0,0 +1,5 @@
+# bad packets judged by COUNT_CONFIG_ERRORS as it was two edges earlier
+s/^  logic        count_errors_next;$/&\n  logic [1:0]  count_errors_delayed;/
+s/3'(second_valid & second_bad & count_config_errors)/3'(second_valid \& second_bad \& count_errors_delayed[1])/
+s/^      count_config_errors <= count_errors_next;$/&\n      count_errors_delayed <= {count_errors_delayed[0], count_config_errors};/
+s/^      count_config_errors <= 1'b0;$/&\n      count_errors_delayed <= 2'b00;/
diff --git a/tests/cases/bench_control_enable_from_bit1.sed b/tests/cases/bench_control_enable_from_bit1.sed
new file mode 100644
index 0000000..36169db
--- /dev/null
+++ b/tests/cases/bench_control_enable_from_bit1.sed
@@ -0,0 +1,2 @@
+# a CONTROL write takes ENABLE from bit 1 of the write value
+s/assign control_next = (second_valid & second_control_write) ? second_value\[0\] : enable;/assign control_next = (second_valid \& second_control_write) ? second_value[1] : enable;/
diff --git a/tests/cases/bench_count_config_errors_not_read.sed b/tests/cases/bench_count_config_errors_not_read.sed
new file mode 100644
index 0000000..c01cad4
--- /dev/null
+++ b/tests/cases/bench_count_config_errors_not_read.sed
@@ -0,0 +1,2 @@
+# a read of CONTROL returns 0 in bit 1
+s/{30'd0, count_config_errors, enable}/{30'd0, 1'b0, enable}/
diff --git a/tests/cases/bench_count_config_errors_not_written.sed b/tests/cases/bench_count_config_errors_not_written.sed
new file mode 100644
index 0000000..620bc42
--- /dev/null
+++ b/tests/cases/bench_count_config_errors_not_written.sed
@@ -0,0 +1,2 @@
+# a CONTROL write leaves COUNT_CONFIG_ERRORS as it was
+s/assign count_errors_next = (second_valid & second_control_write) ? second_value\[1\] : count_config_errors;/assign count_errors_next = count_config_errors;/
diff --git a/tests/cases/bench_count_config_errors_read_swapped.sed b/tests/cases/bench_count_config_errors_read_swapped.sed
new file mode 100644
index 0000000..70007d9
--- /dev/null
+++ b/tests/cases/bench_count_config_errors_read_swapped.sed
@@ -0,0 +1,2 @@
+# a read of CONTROL returns COUNT_CONFIG_ERRORS in bit 0 and ENABLE in bit 1
+s/{30'd0, count_config_errors, enable}/{30'd0, enable, count_config_errors}/
diff --git a/tests/cases/bench_count_config_errors_reset_one.sed b/tests/cases/bench_count_config_errors_reset_one.sed
new file mode 100644
index 0000000..1fc6525
--- /dev/null
+++ b/tests/cases/bench_count_config_errors_reset_one.sed
@@ -0,0 +1,2 @@
+# COUNT_CONFIG_ERRORS is 1 after reset
+s/^      count_config_errors <= 1'b0;$/      count_config_errors <= 1'b1;/
diff --git a/tests/cases/bench_count_config_errors_wrong_bit.sed b/tests/cases/bench_count_config_errors_wrong_bit.sed
new file mode 100644
index 0000000..68b4df9
--- /dev/null
+++ b/tests/cases/bench_count_config_errors_wrong_bit.sed
@@ -0,0 +1,2 @@
+# COUNT_CONFIG_ERRORS written from bit 2 of the write value
+s/? second_value\[1\] : count_config_errors;/? second_value[2] : count_config_errors;/
