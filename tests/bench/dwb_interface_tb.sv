module dwb_interface_tb;

  import dwb_model_pkg::*;
  import dwb_tb_pkg::*;

  localparam int LATENCY_LIMIT = 12;
  localparam int CASE_CYCLES = 20000;
  // A missed block goes to an idle drain port once its result is out, within the descriptor's
  // limit. Its first read then waits at most three cycles for its buffer bank and crosses the
  // nine-beat output pipeline.
  localparam int DRAIN_START_LIMIT = LATENCY_LIMIT + 3 + DRAIN_PIPELINE_BEATS;

  typedef struct {
    logic [255:0] data;
    logic         last;
    logic [63:0]  user;
    logic         destination;
    longint       start;
    int           packet;
    int           index;
  } ingest_beat_t;

  typedef struct {
    longint       at;
    logic [2:0]   kind;
    logic [95:0]  data;
  } descriptor_t;

  typedef struct {
    longint       at;
    int           port;
    logic [255:0] data;
    logic         last;
    logic [95:0]  user;
  } drain_beat_t;

  class interface_packet;
    int          id;
    int          port;
    bit          configuration;
    logic [63:0] tag;
    logic [63:0] word;
    dwb_content  content;
    int          beats;

    function new(int packet_id, int packet_port, logic [63:0] packet_tag);
      id = packet_id;
      port = packet_port;
      tag = packet_tag;
      configuration = 0;
      word = '0;
      content = null;
      beats = 1;
    endfunction

    function ingest_beat_t beat(int index, longint start);
      ingest_beat_t value;
      value.data = configuration ? {192'd0, word} : content.beat(index);
      value.last = index == beats - 1;
      value.user = tag;
      value.destination = configuration;
      value.start = start;
      value.packet = id;
      value.index = index;
      return value;
    endfunction
  endclass

  logic clk = 1'b0;
  logic rst_n = 1'b0;
  logic ing0_tvalid = 1'b0;
  logic ing0_tready;
  logic [255:0] ing0_tdata = '0;
  logic ing0_tlast = 1'b0;
  logic [63:0] ing0_tuser = '0;
  logic ing0_tdest = 1'b0;
  logic ing1_tvalid = 1'b0;
  logic ing1_tready;
  logic [255:0] ing1_tdata = '0;
  logic ing1_tlast = 1'b0;
  logic [63:0] ing1_tuser = '0;
  logic drn0_tvalid;
  logic drn0_tready = 1'b1;
  logic [255:0] drn0_tdata;
  logic drn0_tlast;
  logic [95:0] drn0_tuser;
  logic drn1_tvalid;
  logic drn1_tready = 1'b1;
  logic [255:0] drn1_tdata;
  logic drn1_tlast;
  logic [95:0] drn1_tuser;
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [71:0] inv_data = '0;
  logic dsc_valid;
  logic dsc_ready = 1'b1;
  logic [95:0] dsc_data;
  logic [2:0] dsc_kind;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  logic [15:0] scan_out;

  dwb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing0_tvalid (ing0_tvalid),
    .ing0_tready (ing0_tready),
    .ing0_tdata  (ing0_tdata),
    .ing0_tlast  (ing0_tlast),
    .ing0_tuser  (ing0_tuser),
    .ing0_tdest  (ing0_tdest),
    .ing1_tvalid (ing1_tvalid),
    .ing1_tready (ing1_tready),
    .ing1_tdata  (ing1_tdata),
    .ing1_tlast  (ing1_tlast),
    .ing1_tuser  (ing1_tuser),
    .drn0_tvalid (drn0_tvalid),
    .drn0_tready (drn0_tready),
    .drn0_tdata  (drn0_tdata),
    .drn0_tlast  (drn0_tlast),
    .drn0_tuser  (drn0_tuser),
    .drn1_tvalid (drn1_tvalid),
    .drn1_tready (drn1_tready),
    .drn1_tdata  (drn1_tdata),
    .drn1_tlast  (drn1_tlast),
    .drn1_tuser  (drn1_tuser),
    .inv_valid   (inv_valid),
    .inv_ready   (inv_ready),
    .inv_data    (inv_data),
    .dsc_valid   (dsc_valid),
    .dsc_ready   (dsc_ready),
    .dsc_data    (dsc_data),
    .dsc_kind    (dsc_kind),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  initial begin
    forever begin
      #0.5;
      clk = ~clk;
    end
  end

  // The design's assertions are held off until the reset has passed its three-stage tree.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk iff rst_n === 1'b0);
    $asserton;
  end

  // bench state
  string case_name = "";
  bit trace = 0;
  longint cycle = 0;
  int failures = 0;
  string first_check = "";
  dwb_crc64 crc;
  dwb_random random;
  int tag_counter = 0;
  interface_packet packets [$];
  ingest_beat_t port0_queue [$];
  ingest_beat_t port1_queue [$];
  longint beat_edge [int];
  descriptor_t descriptors [$];
  drain_beat_t drained [$];
  longint invalidation_edges [$];
  bit invalidating = 0;
  bit descriptor_ready_value = 1'b1;
  bit descriptor_pulse [longint];
  logic [71:0] invalidation_value = '0;
  bit invalidation_loaded = 0;
  longint port1_ready_edges [$];
  int drain_count [2] = '{0, 0};
  int tag_drained [logic [63:0]];
  int drain0_stop = -1;
  int invalidations_spread = 0;
  longint invalidation_start = 0;
  int invalidation_bank = 0;

  function automatic void fail(string check, string message);
    failures++;
    if (first_check == "") begin
      first_check = check;
    end
    $display("ERROR cycle %0d: %s: %s", cycle, check, message);
  endfunction

  function automatic void note(string message);
    $display("note cycle %0d: %s", cycle, message);
  endfunction

  // inputs change at the falling edge
  always @(negedge clk) begin
    if (port0_queue.size() > 0 && port0_queue[0].start <= cycle) begin
      ing0_tvalid = 1'b1;
      ing0_tdata = port0_queue[0].data;
      ing0_tlast = port0_queue[0].last;
      ing0_tuser = port0_queue[0].user;
      ing0_tdest = port0_queue[0].destination;
    end else begin
      ing0_tvalid = 1'b0;
    end
    if (port1_queue.size() > 0 && port1_queue[0].start <= cycle) begin
      ing1_tvalid = 1'b1;
      ing1_tdata = port1_queue[0].data;
      ing1_tlast = port1_queue[0].last;
      ing1_tuser = port1_queue[0].user;
    end else begin
      ing1_tvalid = 1'b0;
    end
    if (invalidating && !invalidation_loaded) begin
      invalidation_value = {random.next(), 8'(random.below(256))};
      invalidation_loaded = 1;
    end
    if (invalidations_spread > 0 && !invalidation_loaded && cycle >= invalidation_start) begin
      invalidation_value = {random.next(), 8'(random.below(256))};
      invalidation_value[10:8] = 3'(invalidation_bank);
      invalidation_bank++;
      invalidations_spread--;
      invalidation_loaded = 1;
    end
    inv_valid = invalidation_loaded;
    inv_data = invalidation_value;
    dsc_ready = descriptor_ready_value || descriptor_pulse.exists(cycle + 1);
    drn0_tready = drain0_stop < 0 || drain_count[0] < drain0_stop;
  end

  // transfers, numbered by the rising edge that makes them
  always @(posedge clk) begin
    cycle++;
    if (rst_n === 1'b1) begin
      if (ing0_tvalid === 1'b1 && ing0_tready === 1'b1) begin
        beat_edge[port0_queue[0].packet * 256 + port0_queue[0].index] = cycle;
        if (trace) begin
          $display("trace %0d: port 0 took beat %0d of packet %0d", cycle, port0_queue[0].index, port0_queue[0].packet);
        end
        void'(port0_queue.pop_front());
      end
      if (ing1_tvalid === 1'b1 && ing1_tready === 1'b1) begin
        beat_edge[port1_queue[0].packet * 256 + port1_queue[0].index] = cycle;
        if (trace) begin
          $display("trace %0d: port 1 took beat %0d of packet %0d", cycle, port1_queue[0].index, port1_queue[0].packet);
        end
        void'(port1_queue.pop_front());
      end
      if (ing1_tready === 1'b1) begin
        port1_ready_edges.push_back(cycle);
      end
      if (inv_valid === 1'b1 && inv_ready === 1'b1) begin
        invalidation_edges.push_back(cycle);
        invalidation_loaded = 0;
      end
      if (dsc_valid === 1'b1 && dsc_ready === 1'b1) begin
        descriptors.push_back('{cycle, dsc_kind, dsc_data});
        if (trace) begin
          $display("trace %0d: descriptor kind %0d data %h", cycle, dsc_kind, dsc_data);
        end
      end
      if (drn0_tvalid === 1'b1 && drn0_tready === 1'b1) begin
        drained.push_back('{cycle, 0, drn0_tdata, drn0_tlast, drn0_tuser});
        drain_count[0]++;
        if (!tag_drained.exists(drn0_tuser[95:32])) begin
          tag_drained[drn0_tuser[95:32]] = 0;
        end
        tag_drained[drn0_tuser[95:32]]++;
      end
      if (drn1_tvalid === 1'b1 && drn1_tready === 1'b1) begin
        drained.push_back('{cycle, 1, drn1_tdata, drn1_tlast, drn1_tuser});
        drain_count[1]++;
        if (!tag_drained.exists(drn1_tuser[95:32])) begin
          tag_drained[drn1_tuser[95:32]] = 0;
        end
        tag_drained[drn1_tuser[95:32]]++;
      end
    end
    if (cycle > CASE_CYCLES) begin
      fail("time_out", $sformatf("case %s ran past %0d cycles", case_name, CASE_CYCLES));
      conclude();
    end
  end

  // packets

  function automatic logic [63:0] next_tag();
    tag_counter++;
    return {16'hC0DE, 16'(random.below(65536)), 32'(tag_counter)};
  endfunction

  function automatic interface_packet configuration(logic [7:0] opcode, logic [7:0] address, logic [31:0] value);
    interface_packet packet;
    packet = new(packets.size(), 0, next_tag());
    packet.configuration = 1;
    packet.word = {value, 16'd0, address, opcode};
    packets.push_back(packet);
    return packet;
  endfunction

  function automatic interface_packet data_block(int port);
    interface_packet packet;
    packet = new(packets.size(), port, next_tag());
    packet.content = new(crc, random.next() | 64'd1);
    packet.beats = BLOCK_BEATS;
    packets.push_back(packet);
    return packet;
  endfunction

  // beats of a packet wait until cycle start, then follow one another
  function automatic void send(interface_packet packet, longint start = 0);
    for (int index = 0; index < packet.beats; index++) begin
      if (packet.port == 0) begin
        port0_queue.push_back(packet.beat(index, start));
      end else begin
        port1_queue.push_back(packet.beat(index, start));
      end
    end
  endfunction

  function automatic longint taken(interface_packet packet, int index = 0);
    int key;
    key = packet.id * 256 + index;
    return beat_edge.exists(key) ? beat_edge[key] : -1;
  endfunction

  function automatic longint last_taken(interface_packet packet);
    return taken(packet, packet.beats - 1);
  endfunction

  task automatic settle(int count);
    repeat (count) @(negedge clk);
  endtask

  task automatic wait_sent(int limit = 2000);
    longint start;
    start = cycle;
    while (port0_queue.size() > 0 || port1_queue.size() > 0) begin
      @(negedge clk);
      if (cycle - start > limit) begin
        fail("time_out", $sformatf("ingest beats still waiting after %0d cycles", limit));
        conclude();
      end
    end
  endtask

  // quiet: nothing waits at any port for 40 cycles
  task automatic wait_quiet(int limit = 4000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 40) begin
      @(negedge clk);
      if (port0_queue.size() > 0 || port1_queue.size() > 0 || dsc_valid === 1'b1 || drn0_tvalid === 1'b1 ||
          drn1_tvalid === 1'b1 || invalidation_loaded) begin
        calm = 0;
      end else begin
        calm++;
      end
      if (cycle - start > limit) begin
        fail("time_out", $sformatf("no quiet after %0d cycles", limit));
        conclude();
      end
    end
  endtask

  // descriptor checks

  function automatic int find_tagged(logic [63:0] tag, int kind_mask);
    int found;
    found = -1;
    foreach (descriptors[index]) begin
      if (descriptors[index].data[95:32] == tag && kind_mask[descriptors[index].kind]) begin
        if (found >= 0) begin
          fail("descriptor_once", $sformatf("tag %h left a second descriptor, kind %0d at %0d", tag,
                                            descriptors[index].kind, descriptors[index].at));
        end else begin
          found = index;
        end
      end
    end
    return found;
  endfunction

  function automatic int expect_answer(interface_packet packet, logic [31:0] value, string label);
    int position;
    position = find_tagged(packet.tag, 8'b0001_1000);
    if (position < 0) begin
      fail("answer", $sformatf("%s: no answer for tag %h", label, packet.tag));
    end else if (descriptors[position].kind != KIND_ANSWER || descriptors[position].data[31:0] != value) begin
      fail("answer", $sformatf("%s: tag %h answered kind %0d value %h, expected kind 3 value %h", label, packet.tag,
                               descriptors[position].kind, descriptors[position].data[31:0], value));
    end
    return position;
  endfunction

  function automatic int expect_error(interface_packet packet, logic [7:0] code, string label);
    int position;
    position = find_tagged(packet.tag, 8'b0001_1101);
    if (position < 0) begin
      fail("error_descriptor", $sformatf("%s: no error descriptor for tag %h", label, packet.tag));
    end else if (descriptors[position].kind != KIND_ERROR || descriptors[position].data[31:0] != {24'd0, code}) begin
      fail("error_descriptor", $sformatf("%s: tag %h left kind %0d data %h, expected kind 4 code %0d", label,
                                         packet.tag, descriptors[position].kind, descriptors[position].data[31:0], code));
    end
    return position;
  endfunction

  // A miss leaves {tag, reference} and then at once {fingerprint, reference}. With timed set it
  // leaves within the latency limit, which holds only while dsc_ready is high.
  function automatic int expect_miss(interface_packet packet, logic [31:0] reference, string label, bit timed = 1);
    int position;
    longint latency;
    position = find_tagged(packet.tag, 8'b0001_0101);
    if (position < 0) begin
      fail("miss_descriptor", $sformatf("%s: no descriptor for the block of tag %h", label, packet.tag));
      return position;
    end
    if (descriptors[position].kind != KIND_MISS || descriptors[position].data[31:0] != reference) begin
      fail("miss_descriptor", $sformatf("%s: tag %h left kind %0d data %h, expected a miss with reference %h", label,
                                        packet.tag, descriptors[position].kind, descriptors[position].data, reference));
      return position;
    end
    if (position + 1 >= descriptors.size() || descriptors[position + 1].kind != KIND_MISS_FINGERPRINT ||
        descriptors[position + 1].data != {packet.content.fingerprint, reference}) begin
      fail("miss_descriptor", $sformatf("%s: the miss of tag %h is not followed by {%h, %h}", label, packet.tag,
                                        packet.content.fingerprint, reference));
    end
    latency = descriptors[position].at - last_taken(packet);
    if (timed && latency > LATENCY_LIMIT) begin
      fail("latency", $sformatf("%s: tag %h left its descriptor %0d cycles after its last beat", label, packet.tag,
                                latency));
    end
    return position;
  endfunction

  function automatic void expect_no_descriptor(interface_packet packet, string label);
    foreach (descriptors[index]) begin
      if (descriptors[index].data[95:32] == packet.tag) begin
        fail("no_descriptor", $sformatf("%s: tag %h left kind %0d at %0d", label, packet.tag, descriptors[index].kind,
                                        descriptors[index].at));
      end
    end
  endfunction

  function automatic void expect_drained(interface_packet packet, logic [31:0] reference, string label);
    int count;
    int port;
    count = 0;
    port = -1;
    foreach (drained[index]) begin
      if (drained[index].user[95:32] == packet.tag) begin
        if (port < 0) begin
          port = drained[index].port;
        end
        if (drained[index].port != port || count >= BLOCK_BEATS || drained[index].user[31:0] != reference ||
            drained[index].data != packet.content.beat(count) || drained[index].last != (count == BLOCK_BEATS - 1)) begin
          fail("drain", $sformatf("%s: drained beat %0d of tag %h on port %0d at %0d differs", label, count, packet.tag,
                                  drained[index].port, drained[index].at));
          return;
        end
        count++;
      end
    end
    if (count != BLOCK_BEATS) begin
      fail("drain", $sformatf("%s: tag %h drained %0d beats, expected %0d", label, packet.tag, count, BLOCK_BEATS));
    end
  endfunction

  function automatic void expect_not_drained(interface_packet packet, string label);
    foreach (drained[index]) begin
      if (drained[index].user[95:32] == packet.tag) begin
        fail("no_drain", $sformatf("%s: tag %h was drained at %0d", label, packet.tag, drained[index].at));
        return;
      end
    end
  endfunction

  function automatic void expect_order(int first, int second, string label);
    if (first >= 0 && second >= 0 && first >= second) begin
      fail("answer_order", $sformatf("%s: descriptor %0d left at %0d, not before descriptor %0d at %0d", label, first,
                                     descriptors[first].at, second, descriptors[second].at));
    end
  endfunction

  // edge of the first drained beat of a block, and its port
  function automatic longint drain_start(interface_packet packet, output int port);
    port = -1;
    foreach (drained[index]) begin
      if (drained[index].user[95:32] == packet.tag) begin
        port = drained[index].port;
        return drained[index].at;
      end
    end
    return -1;
  endfunction

  // each drain port carries one block at a time, and changes block only after a last beat
  function automatic void expect_whole_blocks(string label);
    logic [63:0] current [2];
    bit open [2];
    open = '{0, 0};
    foreach (drained[index]) begin
      int port;
      port = drained[index].port;
      if (open[port] && drained[index].user[95:32] != current[port]) begin
        fail("drain_one_block", $sformatf("%s: drain port %0d sent a beat of tag %h at %0d inside the block of tag %h",
                                          label, port, drained[index].user[95:32], drained[index].at, current[port]));
        return;
      end
      current[port] = drained[index].user[95:32];
      open[port] = !drained[index].last;
    end
  endfunction

  function automatic void expect_all_taken(interface_packet packet, string label);
    for (int index = 0; index < packet.beats; index++) begin
      if (taken(packet, index) < 0) begin
        fail("ingest", $sformatf("%s: beat %0d of tag %h was never taken", label, index, packet.tag));
        return;
      end
    end
  endfunction

  // slots

  function automatic int drained_beats(interface_packet packet);
    return tag_drained.exists(packet.tag) ? tag_drained[packet.tag] : 0;
  endfunction

  // Lookups take references from base in the order of their last beats, port 0 first within a cycle.
  function automatic logic [31:0] lookup_reference(interface_packet block, interface_packet lookups [$],
                                                   logic [31:0] base);
    int rank;
    rank = 0;
    foreach (lookups[index]) begin
      if (last_taken(lookups[index]) < last_taken(block) ||
          (last_taken(lookups[index]) == last_taken(block) && lookups[index].port < block.port)) begin
        rank++;
      end
    end
    return base + 32'(rank);
  endfunction

  function automatic void expect_hit(interface_packet packet, logic [31:0] reference, string label);
    int position;
    position = find_tagged(packet.tag, 8'b0001_0101);
    if (position < 0) begin
      fail("hit_descriptor", $sformatf("%s: no descriptor for the block of tag %h", label, packet.tag));
    end else if (descriptors[position].kind != KIND_HIT || descriptors[position].data[31:0] != reference) begin
      fail("hit_descriptor", $sformatf("%s: tag %h left kind %0d data %h, expected a hit with candidate reference %h",
                                       label, packet.tag, descriptors[position].kind, descriptors[position].data,
                                       reference));
    end
  endfunction

  // a block of port that took its first beat by edge_number and its third after it
  function automatic bit waiting_at(interface_packet blocks [$], int port, longint edge_number);
    foreach (blocks[index]) begin
      if (blocks[index].port == port && taken(blocks[index]) >= 0 && taken(blocks[index]) <= edge_number &&
          (taken(blocks[index], 2) < 0 || taken(blocks[index], 2) > edge_number)) begin
        return 1;
      end
    end
    return 0;
  endfunction

  // dsc_ready high for one edge accepts exactly one descriptor there, a hit
  function automatic void expect_release(longint edge_number, string label);
    int count;
    logic [2:0] kind;
    count = 0;
    kind = '0;
    foreach (descriptors[index]) begin
      if (descriptors[index].at == edge_number) begin
        count++;
        kind = descriptors[index].kind;
      end
    end
    if (count != 1 || kind != KIND_HIT) begin
      fail("set_up", $sformatf("%s: dsc_ready high for edge %0d alone accepted %0d descriptors (kind %0d), not one hit",
                               label, edge_number, count, kind));
    end
  endfunction

  // eight blocks, four on each port, miss and drain with dsc_ready high
  task automatic fill_table(ref interface_packet originals [$], ref interface_packet lookups [$],
                            input logic [31:0] base, input string label);
    for (int index = 0; index < SLOTS; index++) begin
      originals.push_back(data_block(index % 2));
      send(originals[index]);
      lookups.push_back(originals[index]);
    end
    wait_sent();
    wait_quiet();
    foreach (originals[index]) begin
      void'(expect_miss(originals[index], lookup_reference(originals[index], lookups, base), label));
      expect_drained(originals[index], lookup_reference(originals[index], lookups, base), label);
    end
  endtask

  // Copies of the blocks of list hit and keep their slots while dsc_ready is low.
  task automatic hold_hits(input interface_packet list [$], ref interface_packet sources [$],
                           ref interface_packet hits [$], ref interface_packet lookups [$]);
    interface_packet copy;
    descriptor_ready_value = 1'b0;
    foreach (list[index]) begin
      copy = data_block(list[index].port);
      copy.content = list[index].content;
      send(copy);
      sources.push_back(list[index]);
      hits.push_back(copy);
      lookups.push_back(copy);
    end
    wait_sent();
    settle(30);
  endtask

  task automatic wait_drained(interface_packet block, string label);
    longint start;
    start = cycle;
    while (last_taken(block) < 0 || drained_beats(block) < BLOCK_BEATS) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        if (last_taken(block) < 0) begin
          fail("slot_taken", $sformatf("%s: the block of tag %h is still not taken to its last beat after %0d cycles",
                                       label, block.tag, cycle - start));
        end else begin
          fail("drain", $sformatf("%s: the block of tag %h drained %0d beats in %0d cycles", label, block.tag,
                                  drained_beats(block), cycle - start));
        end
        conclude();
      end
    end
  endtask

  // both ports hold a block in their input buffers, and every new block taken has drained
  task automatic wait_both_waiting(input interface_packet blocks [$], output bit ready);
    longint start;
    start = cycle;
    forever begin
      ready = waiting_at(blocks, 0, cycle) && waiting_at(blocks, 1, cycle) && drn0_tvalid !== 1'b1 &&
              drn1_tvalid !== 1'b1;
      foreach (blocks[index]) begin
        if (last_taken(blocks[index]) >= 0 && drained_beats(blocks[index]) < BLOCK_BEATS) begin
          ready = 0;
        end
      end
      if (ready || cycle - start > 1000) begin
        break;
      end
      @(negedge clk);
    end
    settle(4);
  endtask

  // start-up: reset, table walk, then NEXT_REF and ENABLE
  task automatic start_up(logic [31:0] next_reference);
    interface_packet write_next;
    interface_packet write_control;
    longint rise;
    rst_n = 1'b0;
    settle(10);
    rst_n = 1'b1;
    rise = cycle;
    while (ing0_tready !== 1'b1) begin
      @(negedge clk);
      if (cycle - rise > 300) begin
        fail("start_up", "ing0_tready is still low 300 cycles after the reset");
        conclude();
      end
    end
    write_next = configuration(OPCODE_WRITE, REGISTER_NEXT_REF, next_reference);
    write_control = configuration(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_ENABLE);
    send(write_next);
    send(write_control);
    wait_quiet();
    void'(expect_answer(write_next, next_reference, "start-up"));
    void'(expect_answer(write_control, CONTROL_ENABLE, "start-up"));
  endtask

  // read of a register once everything is quiet
  task automatic read_register(logic [7:0] address, logic [31:0] value, string label);
    interface_packet read;
    read = configuration(OPCODE_READ, address, 32'd0);
    send(read);
    wait_quiet();
    void'(expect_answer(read, value, label));
  endtask

  // Edge at which port 0 passes on the last beat of each packet of list, one edge after its take at
  // the pins when nothing holds it. A packet waits for its beat, for two edges after the packet ahead,
  // and while two answers are outstanding. An answer is outstanding from its packet's take until its
  // descriptor is accepted. At the pins port 0 takes no beat at edge t while two answers were taken by
  // t - 1 and not accepted by t - 3, so a held beat is taken three edges after an accept. The count
  // below is looser than that (taken by t - 2, not accepted by t - 1), so a prediction is never later
  // than the rule's. A packet that waited at the pin starts from its take there, so a hold at the pin
  // passes when it ends no earlier than the rule's. A configuration packet takes effect three edges
  // after the edge given here. The list holds configuration packets and blocks that port 0 discards.
  function automatic void predict_takes(interface_packet list [$], output longint takes [$]);
    longint accepted [$];
    longint edge_number;
    int outstanding;
    takes = {};
    foreach (list[index]) begin
      int position;
      position = find_tagged(list[index].tag, 8'b0001_1000);
      accepted.push_back(position >= 0 ? descriptors[position].at : 64'h7FFF_FFFF);
    end
    foreach (list[index]) begin
      edge_number = last_taken(list[index]) + 1;
      if (index > 0 && edge_number < takes[index - 1] + 2) begin
        edge_number = takes[index - 1] + 2;
      end
      forever begin
        outstanding = 0;
        for (int earlier = 0; earlier < index; earlier++) begin
          if (takes[earlier] <= edge_number - 2 && accepted[earlier] > edge_number - 2) begin
            outstanding++;
          end
        end
        if (outstanding < 2) begin
          break;
        end
        edge_number++;
      end
      takes.push_back(edge_number);
    end
  endfunction

  // S2: with answers outstanding, a CONTROL write of 2 is followed at once by a data block. The
  // answers wait at the descriptor port, or with waiting at 0 are still on their way to it. Where
  // port 0 holds the write at the pin, its take there starts the hold rule.

  task automatic case_s2(int answers, bit waiting);
    interface_packet reads [$];
    interface_packet write;
    interface_packet block;
    interface_packet bad;
    interface_packet list [$];
    longint accept_edge;
    longint takes [$];
    longint write_take;
    logic [31:0] next_reference;
    int positions [$];
    int block_position;
    int write_position;

    next_reference = 32'h0000_1000;
    start_up(next_reference);

    // Answers stay at the descriptor port while dsc_ready is low.
    descriptor_ready_value = !waiting;
    for (int index = 0; index < answers; index++) begin
      reads.push_back(configuration(OPCODE_READ, index == 0 ? REGISTER_NEXT_REF : REGISTER_CONTROL, 32'd0));
      send(reads[index]);
    end
    if (waiting) begin
      settle(20);
    end

    // The write may wait at the pin or inside the port, so dsc_ready rises after a fixed time.
    write = configuration(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_COUNT_CONFIG_ERRORS);
    block = data_block(0);
    send(write);
    send(block);
    settle(30);
    descriptor_ready_value = 1'b1;
    wait_sent();
    wait_quiet();
    accept_edge = taken(write);

    // what left, in stream order
    foreach (reads[index]) begin
      positions.push_back(expect_answer(reads[index], index == 0 ? next_reference : CONTROL_ENABLE, "S2 read"));
    end
    write_position = expect_answer(write, CONTROL_COUNT_CONFIG_ERRORS, "S2 CONTROL write");
    block_position = expect_error(block, CODE_DISABLED, "S2 block behind the write");
    foreach (positions[index]) begin
      expect_order(positions[index], write_position, "S2 read answer ahead of the write's");
    end
    expect_order(write_position, block_position, "S2 write answer ahead of the block's error");
    expect_all_taken(block, "S2 discarded block");
    expect_not_drained(block, "S2 discarded block");

    // hold of the write while two answers are outstanding
    list = reads;
    list.push_back(write);
    predict_takes(list, takes);
    write_take = takes[takes.size() - 1];
    note($sformatf("S2: write taken at the pins at %0d, by the hold rule taken at %0d, in effect at %0d",
                   accept_edge, write_take, write_take + 3));
    note($sformatf("S2: block behind the write, first beat at %0d, beat 1 at %0d, last beat at %0d", taken(block),
                   taken(block, 1), last_taken(block)));
    if (answers >= 2) begin
      // With a two-beat input buffer, only the block's first beat fits behind the held write.
      for (int index = 1; index < block.beats; index++) begin
        if (taken(block, index) >= 0 && taken(block, index) <= write_take) begin
          fail("hold_two_answers", $sformatf(
               "S2: port 0 took beat %0d of the block behind the CONTROL write at %0d, while the write was held until %0d by two answers outstanding (first answer accepted at %0d)",
               index, taken(block, index), write_take, descriptors[positions[0]].at));
          break;
        end
      end
    end

    // the answer is complete at W + 1, and the hold rule gives the earliest W
    if (write_position >= 0 && descriptors[write_position].at < write_take + 4) begin
      fail("hold_effect", $sformatf(
           "S2: the answer of the CONTROL write taken at the pins at %0d was accepted at %0d, before W + 1 = %0d by the hold rule with %0d answers outstanding",
           accept_edge, descriptors[write_position].at, write_take + 4, answers));
    end

    // COUNT_CONFIG_ERRORS is 1 behind the write, and the discarded block counts as well
    bad = configuration(8'h07, REGISTER_CONTROL, 32'd0);
    send(bad);
    wait_quiet();
    void'(expect_error(bad, CODE_CONFIGURATION, "S2 bad packet behind the write"));
    read_register(REGISTER_ERROR_COUNT, 32'd2, "S2 ERROR_COUNT, discarded block and bad packet");
    read_register(REGISTER_CONTROL, CONTROL_COUNT_CONFIG_ERRORS, "S2 CONTROL read");
    read_register(REGISTER_NEXT_REF, next_reference, "S2 NEXT_REF, no lookup");
  endtask

  // S2 variant: a counter write in place of the CONTROL write, with an invalidation in every cycle.
  // The written counter shows the edge W at which the write takes effect: it holds the written value
  // plus every invalidation accepted at I >= W - 2.
  task automatic case_s2_counter(int answers, bit waiting);
    interface_packet reads [$];
    interface_packet write;
    interface_packet read;
    interface_packet list [$];
    longint takes [$];
    longint expected_effect;
    longint low;
    longint high;
    logic [31:0] written;
    logic [31:0] value;
    int position;
    int count;

    start_up(32'h0000_2000);
    written = 32'h0100_0000;
    invalidating = 1;
    settle(20);

    if (waiting) begin
      descriptor_ready_value = 1'b0;
    end
    for (int index = 0; index < answers; index++) begin
      reads.push_back(configuration(OPCODE_READ, REGISTER_NEXT_REF, 32'd0));
      send(reads[index]);
    end
    if (waiting) begin
      settle(20);
    end
    write = configuration(OPCODE_WRITE, REGISTER_INVALIDATION_COUNT, written);
    send(write);
    settle(30);
    descriptor_ready_value = 1'b1;
    settle(30);
    invalidating = 0;
    wait_quiet();
    read = configuration(OPCODE_READ, REGISTER_INVALIDATION_COUNT, 32'd0);
    send(read);
    wait_quiet();

    foreach (reads[index]) begin
      void'(expect_answer(reads[index], 32'h0000_2000, "S2 counter read ahead"));
    end
    void'(expect_answer(write, written, "S2 INVALIDATION_COUNT write"));
    position = find_tagged(read.tag, 8'b0001_1000);
    if (position < 0 || descriptors[position].kind != KIND_ANSWER) begin
      fail("answer", "S2 counter: no answer to the INVALIDATION_COUNT read");
      return;
    end
    value = descriptors[position].data[31:0];

    // every edge W that agrees with the value read
    low = -1;
    high = -1;
    for (longint candidate = taken(write); candidate < taken(write) + 80; candidate++) begin
      count = 0;
      foreach (invalidation_edges[index]) begin
        if (invalidation_edges[index] >= candidate - 2) begin
          count++;
        end
      end
      if (written + 32'(count) == value) begin
        if (low < 0) begin
          low = candidate;
        end
        high = candidate;
      end
    end

    list = reads;
    list.push_back(write);
    predict_takes(list, takes);
    expected_effect = takes[takes.size() - 1] + 3;
    note($sformatf("S2 counter: write taken at the pins at %0d, read %h, so in effect at W = %0d..%0d; the hold rule gives W = %0d",
                   taken(write), value, low, high, expected_effect));
    foreach (reads[index]) begin
      position = find_tagged(reads[index].tag, 8'b0001_1000);
      if (position >= 0) begin
        note($sformatf("S2 counter: answer %0d accepted at %0d", index, descriptors[position].at));
      end
    end
    if (low < 0) begin
      fail("counter_value", $sformatf("S2 counter: read %h fits no edge of the write", value));
    end else if (expected_effect < low || expected_effect > high) begin
      fail("hold_edge", $sformatf(
           "S2 counter: the INVALIDATION_COUNT write taken at the pins at %0d took effect at W = %0d..%0d, where the hold rule with %0d answers outstanding gives W = %0d",
           taken(write), low, high, answers, expected_effect));
    end
  endtask

  // S3: a port 1 block is in flight when ENABLE falls. beat_at_fall is the beat of the block that
  // port 1 takes at the edge W at which the CONTROL write of 0 takes effect. The next port 1 block is
  // offered right behind it, or with beat_at_fall at -1 from the cycle after W on an idle port.
  task automatic case_s3(int beat_at_fall);
    interface_packet flight;
    interface_packet next;
    interface_packet disable_write;
    interface_packet enable_write;
    longint base;
    longint fall;
    longint accept_edge;
    longint reenable_edge;
    logic [31:0] next_reference;

    next_reference = 32'h0000_3000;
    start_up(next_reference);
    settle(10);

    // The flight block is offered at base and taken at base + 1, the write is taken at
    // base + 1 + beat_at_fall - 4 and takes effect at base + 1 + beat_at_fall.
    base = cycle + 130;
    disable_write = configuration(OPCODE_WRITE, REGISTER_CONTROL, 32'd0);
    if (beat_at_fall >= 0) begin
      flight = data_block(1);
      send(flight, base);
      send(disable_write, base + beat_at_fall - 4);
    end else begin
      send(disable_write, base - 4);
    end
    next = data_block(1);
    send(next, beat_at_fall >= 0 ? 0 : base + 1);
    while (taken(disable_write) < 0 || (beat_at_fall >= 0 && taken(flight) < 0)) begin
      @(negedge clk);
    end
    accept_edge = taken(disable_write);
    fall = accept_edge + 4;
    if (beat_at_fall >= 0 && taken(flight) + beat_at_fall != fall) begin
      fail("set_up", $sformatf("S3: block taken from %0d and write taken at %0d, so ENABLE falls at beat %0d, not %0d",
                               taken(flight), accept_edge, fall - taken(flight), beat_at_fall));
    end
    note($sformatf("S3: CONTROL write of 0 taken at %0d, ENABLE 0 from edge %0d", accept_edge, fall));

    // the block in flight runs to its end, one beat per cycle
    if (beat_at_fall >= 0) begin
      while (last_taken(flight) < 0) begin
        @(negedge clk);
        if (cycle > fall + 300) begin
          fail("flight_end", "S3: the block in flight did not end while ENABLE is 0");
          conclude();
        end
      end
      for (int index = 1; index < BLOCK_BEATS; index++) begin
        if (taken(flight, index) != taken(flight, index - 1) + 1) begin
          fail("flight_rate", $sformatf("S3: port 1 took beat %0d of the block in flight at %0d, %0d cycles after beat %0d",
                                        index, taken(flight, index), taken(flight, index) - taken(flight, index - 1),
                                        index - 1));
          break;
        end
      end
      note($sformatf("S3: block in flight from %0d to %0d", taken(flight), last_taken(flight)));
    end

    // the next block waits for ENABLE
    settle(60);
    enable_write = configuration(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_ENABLE);
    send(enable_write);
    while (taken(enable_write) < 0) begin
      @(negedge clk);
    end
    reenable_edge = taken(enable_write);
    wait_sent();
    wait_quiet();
    note($sformatf("S3: next block first beat at %0d, ENABLE written 1 at %0d", taken(next), reenable_edge));
    if (taken(next) > fall && taken(next) <= reenable_edge) begin
      fail("port1_held", $sformatf(
           "S3: port 1 took the first beat of the next block at %0d, while ENABLE is 0 from edge %0d (write taken at %0d) until the write at %0d",
           taken(next), fall, accept_edge, reenable_edge));
    end
    foreach (port1_ready_edges[index]) begin
      if (port1_ready_edges[index] > fall && port1_ready_edges[index] <= reenable_edge &&
          (beat_at_fall < 0 || port1_ready_edges[index] > last_taken(flight))) begin
        fail("port1_ready", $sformatf("S3: ing1_tready high in the cycle before edge %0d, while ENABLE is 0 from edge %0d and no block is in flight",
                                      port1_ready_edges[index], fall));
        break;
      end
    end

    // outcomes: the block in flight is enabled, and so is the next one
    void'(expect_answer(disable_write, 32'd0, "S3 CONTROL write of 0"));
    void'(expect_answer(enable_write, CONTROL_ENABLE, "S3 CONTROL write of 1"));
    if (beat_at_fall >= 0) begin
      void'(expect_miss(flight, next_reference, "S3 block in flight"));
      expect_drained(flight, next_reference, "S3 block in flight");
      next_reference++;
    end
    void'(expect_miss(next, next_reference, "S3 next block"));
    expect_drained(next, next_reference, "S3 next block");
    read_register(REGISTER_ERROR_COUNT, 32'd0, "S3 ERROR_COUNT");
    read_register(REGISTER_MISS_COUNT, beat_at_fall >= 0 ? 32'd2 : 32'd1, "S3 MISS_COUNT");
  endtask

  // Drain: drn0_tready falls once drain port 0 has sent beats_sent beats of a block and stays low, and
  // a block of port 1 misses 30 cycles later. Drain port 0 is idle only once it has sent the last beat
  // of its block, so drain port 1, idle, must take the second block at once.
  task automatic case_drain_busy(int beats_sent);
    interface_packet first;
    interface_packet second;
    longint fall;
    longint release_edge;
    longint first_start;
    longint second_start;
    int first_port;
    int second_port;
    int sent;
    logic [31:0] next_reference;

    next_reference = 32'h0000_4000;
    start_up(next_reference);

    drain0_stop = beats_sent;
    first = data_block(0);
    send(first);
    while (drain_count[0] < beats_sent) begin
      @(negedge clk);
    end
    fall = cycle;
    second = data_block(1);
    send(second, fall + 30);
    while (last_taken(second) < 0) begin
      @(negedge clk);
    end

    // drn0_tready stays low well past the bound
    settle(DRAIN_START_LIMIT + 80);
    release_edge = cycle;
    drain0_stop = -1;
    wait_sent();
    wait_quiet();

    first_start = drain_start(first, first_port);
    second_start = drain_start(second, second_port);
    sent = 0;
    foreach (drained[index]) begin
      if (drained[index].user[95:32] == first.tag && drained[index].at <= release_edge) begin
        sent++;
      end
    end
    note($sformatf("drain: first block from drain port %0d at %0d, %0d beats sent by %0d, drn0_tready low from edge %0d to %0d",
                   first_port, first_start, sent, fall, fall + 1, release_edge));
    note($sformatf("drain: second block, last beat at %0d, from drain port %0d at %0d, %0d cycles after its last beat",
                   last_taken(second), second_port, second_start, second_start - last_taken(second)));
    if (first_port != 0 || sent != beats_sent) begin
      fail("set_up", $sformatf("drain: the first block started on drain port %0d and sent %0d beats before tready fell, not 0 and %0d",
                               first_port, sent, beats_sent));
    end
    if (second_port != 1) begin
      fail("drain_idle_port", $sformatf(
           "drain: the block of tag %h, last beat at %0d, went to drain port %0d and started at %0d, while drain port 0 had sent %0d of %0d beats with tready low and drain port 1 was idle",
           second.tag, last_taken(second), second_port, second_start, beats_sent, BLOCK_BEATS));
    end else if (second_start > last_taken(second) + DRAIN_START_LIMIT) begin
      fail("drain_idle_port", $sformatf("drain: idle drain port 1 started the block of tag %h at %0d, %0d cycles after its last beat, limit %0d",
                                        second.tag, second_start, second_start - last_taken(second), DRAIN_START_LIMIT));
    end

    // both blocks complete once drn0_tready is back
    void'(expect_miss(first, next_reference, "drain first block"));
    void'(expect_miss(second, next_reference + 1, "drain second block"));
    expect_drained(first, next_reference, "drain first block");
    expect_drained(second, next_reference + 1, "drain second block");
    expect_whole_blocks("drain");
    if (second_port == 1) begin
      longint previous;
      previous = -1;
      foreach (drained[index]) begin
        if (drained[index].user[95:32] == second.tag) begin
          if (previous >= 0 && drained[index].at != previous + 1) begin
            fail("drain_rate", $sformatf("drain: drain port 1 sent beats of tag %h at %0d and %0d with tready high",
                                         second.tag, previous, drained[index].at));
            break;
          end
          previous = drained[index].at;
        end
      end
    end
    read_register(REGISTER_MISS_COUNT, 32'd2, "drain MISS_COUNT");
  endtask

  // S2 with discarded blocks: while ENABLE is 0 and dsc_ready low, port 0 is offered five data blocks
  // back to back and then a read. Each code-2 descriptor is an answer from the take of its block's
  // last beat, so the third last beat waits until the first descriptor is accepted.
  task automatic case_s2_discard();
    interface_packet disable_write;
    interface_packet blocks [$];
    interface_packet read;
    interface_packet list [$];
    longint takes [$];
    longint first_accept;
    int positions [$];
    int read_position;
    int ahead;

    start_up(32'h0000_5000);
    disable_write = configuration(OPCODE_WRITE, REGISTER_CONTROL, 32'd0);
    send(disable_write);
    wait_quiet();
    void'(expect_answer(disable_write, 32'd0, "S2 discard CONTROL write of 0"));

    descriptor_ready_value = 1'b0;
    settle(2);
    for (int index = 0; index < 5; index++) begin
      blocks.push_back(data_block(0));
      send(blocks[index]);
    end
    read = configuration(OPCODE_READ, REGISTER_CONTROL, 32'd0);
    send(read);
    while (taken(blocks[0]) < 0) begin
      @(negedge clk);
    end

    // long enough for every block and the read without a hold
    settle(6 * BLOCK_BEATS + 40);
    descriptor_ready_value = 1'b1;
    wait_sent();
    wait_quiet();

    foreach (blocks[index]) begin
      positions.push_back(expect_error(blocks[index], CODE_DISABLED, $sformatf("S2 discard block %0d", index)));
      expect_all_taken(blocks[index], "S2 discard");
      expect_not_drained(blocks[index], "S2 discard");
    end
    read_position = expect_answer(read, 32'd0, "S2 discard CONTROL read behind the blocks");
    first_accept = positions[0] >= 0 ? descriptors[positions[0]].at : -1;
    ahead = 0;
    foreach (blocks[index]) begin
      if (last_taken(blocks[index]) >= 0 && last_taken(blocks[index]) <= first_accept) begin
        ahead++;
      end
    end
    note($sformatf("S2 discard: first code-2 descriptor accepted at %0d, %0d last beats taken at the pins by then",
                   first_accept, ahead));

    // hold of each last beat while two answers are outstanding
    list = blocks;
    list.push_back(read);
    predict_takes(list, takes);
    foreach (list[index]) begin
      note($sformatf("S2 discard: packet %0d, last beat taken at the pins at %0d, by the hold rule taken at %0d",
                     index, last_taken(list[index]), takes[index]));
    end
    for (int index = 0; index + 1 < list.size(); index++) begin
      // only the first beat of the next packet fits in the input buffer behind a held last beat
      if (list[index + 1].beats > 1 && taken(list[index + 1], 1) >= 0 && taken(list[index + 1], 1) <= takes[index]) begin
        fail("hold_discard", $sformatf(
             "S2 discard: port 0 took beat 1 of block %0d at %0d, while the last beat of block %0d was held until %0d by two answers outstanding (first accepted at %0d)",
             index + 1, taken(list[index + 1], 1), index, takes[index], first_accept));
        break;
      end
    end

    // code-2 descriptors in stream order, then the read's answer
    for (int index = 0; index + 1 < positions.size(); index++) begin
      expect_order(positions[index], positions[index + 1], "S2 discard code-2 descriptors in stream order");
    end
    expect_order(positions[positions.size() - 1], read_position, "S2 discard read answer behind the code-2 descriptors");
    read_register(REGISTER_ERROR_COUNT, 32'd5, "S2 discard ERROR_COUNT");
    read_register(REGISTER_NEXT_REF, 32'h0000_5000, "S2 discard NEXT_REF, no lookup");
  endtask

  // S2 with six reads: six reads of INVALIDATION_COUNT are offered while dsc_ready is low and 200
  // invalidations spread over the banks arrive. Two outstanding answers hold the third read until
  // the first answer is accepted, by which time every invalidation has counted.
  task automatic case_s2_six_reads();
    interface_packet clear;
    interface_packet reads [$];
    longint takes [$];
    longint start;
    longint first_accept;
    longint effect;
    logic [31:0] value;
    int positions [$];
    int ahead;
    int count;

    start_up(32'h0000_6000);
    clear = configuration(OPCODE_WRITE, REGISTER_INVALIDATION_COUNT, 32'd0);
    send(clear);
    while (find_tagged(clear.tag, 8'b0001_1000) < 0) begin
      @(negedge clk);
    end
    void'(expect_answer(clear, 32'd0, "S2 six reads INVALIDATION_COUNT write"));

    descriptor_ready_value = 1'b0;
    start = cycle + 1;
    for (int index = 0; index < 6; index++) begin
      reads.push_back(configuration(OPCODE_READ, REGISTER_INVALIDATION_COUNT, 32'd0));
      send(reads[index], start);
    end
    invalidation_start = start;
    invalidations_spread = 200;
    while (cycle < start + 200) begin
      @(negedge clk);
    end
    descriptor_ready_value = 1'b1;
    wait_sent();
    wait_quiet();

    foreach (reads[index]) begin
      positions.push_back(find_tagged(reads[index].tag, 8'b0001_1000));
      if (positions[index] < 0 || descriptors[positions[index]].kind != KIND_ANSWER) begin
        fail("answer", $sformatf("S2 six reads: no answer to read %0d", index));
        return;
      end
    end
    for (int index = 0; index + 1 < positions.size(); index++) begin
      expect_order(positions[index], positions[index + 1], "S2 six reads answers in stream order");
    end
    if (invalidation_edges.size() != 200) begin
      fail("set_up", $sformatf("S2 six reads: %0d invalidations accepted, not 200", invalidation_edges.size()));
      return;
    end
    note($sformatf("S2 six reads: offered from %0d, invalidations accepted from %0d to %0d", start,
                   invalidation_edges[0], invalidation_edges[199]));

    first_accept = descriptors[positions[0]].at;
    ahead = 0;
    foreach (reads[index]) begin
      if (taken(reads[index]) >= 0 && taken(reads[index]) <= first_accept) begin
        ahead++;
      end
    end
    if (ahead > 4) begin
      fail("hold_reads", $sformatf(
           "S2 six reads: port 0 took %0d reads at the pins by %0d, when the first answer was accepted; two outstanding answers hold the third, and the input buffer holds two",
           ahead, first_accept));
    end
    value = descriptors[positions[2]].data[31:0];
    if (value < 32'd200) begin
      fail("third_read", $sformatf("S2 six reads: the third read, taken at the pins at %0d, answered %0d at %0d, expected at least 200",
                                   taken(reads[2]), value, descriptors[positions[2]].at));
    end

    // each read counts the invalidations with I + 1 <= W - 2
    predict_takes(reads, takes);
    foreach (reads[index]) begin
      effect = takes[index] + 3;
      count = 0;
      foreach (invalidation_edges[position]) begin
        if (invalidation_edges[position] + 1 <= effect - 2) begin
          count++;
        end
      end
      value = descriptors[positions[index]].data[31:0];
      note($sformatf("S2 six reads: read %0d taken at the pins at %0d, answer %0d accepted at %0d, hold rule W = %0d gives %0d",
                     index, taken(reads[index]), value, descriptors[positions[index]].at, effect, count));
      if (value != 32'(count)) begin
        fail("read_value", $sformatf("S2 six reads: read %0d answered %0d, where the hold rule puts it at W = %0d with %0d invalidations counted",
                                     index, value, effect, count));
      end
    end
  endtask

  // Order with an answer queued ahead of a result: while dsc_ready is low, ahead blocks on port 0
  // miss and fill the descriptor output, a read of NEXT_REF is answered, and a last block completes
  // its lookup after the answer. The blocks ahead keep their slots, so the last block takes the slot
  // after theirs. Once dsc_ready rises, descriptors leave in completion order.
  task automatic case_order_answer(int ahead);
    interface_packet blocks [$];
    interface_packet read;
    interface_packet last;
    logic [31:0] next_reference;
    longint answer_complete;
    longint result_complete;
    longint rise;
    int first;
    logic [2:0] kinds [$];
    logic [95:0] values [$];
    string labels [$];

    next_reference = 32'h0000_7000 + 32'(ahead) * 32'h100;
    start_up(next_reference);
    descriptor_ready_value = 1'b0;
    for (int index = 0; index < ahead; index++) begin
      blocks.push_back(data_block(0));
      send(blocks[index]);
    end
    wait_sent();
    settle(20);

    read = configuration(OPCODE_READ, REGISTER_NEXT_REF, 32'd0);
    last = data_block(0);
    send(read);
    send(last);
    wait_sent();
    settle(30);

    // no answer is outstanding ahead of the read, so it takes effect at A + 4
    answer_complete = taken(read) + 5;
    result_complete = last_taken(last) + 8;
    note($sformatf("order: %0d blocks ahead, answer complete at %0d, last block's result at %0d or later", ahead,
                   answer_complete, result_complete));
    if (ahead > 0 && last_taken(blocks[ahead - 1]) + 8 >= answer_complete) begin
      fail("set_up", $sformatf("order: the last block ahead ended at %0d, too close to the read taken at %0d",
                               last_taken(blocks[ahead - 1]), taken(read)));
    end
    if (answer_complete >= result_complete) begin
      fail("set_up", $sformatf("order: the answer, complete at %0d, is not older than the result complete from %0d",
                               answer_complete, result_complete));
    end

    // completion order: the misses ahead, the answer, then the last block's miss
    foreach (blocks[index]) begin
      kinds.push_back(KIND_MISS);
      values.push_back({blocks[index].tag, next_reference + 32'(index)});
      labels.push_back($sformatf("the first beat of the miss of block %0d ahead", index));
      kinds.push_back(KIND_MISS_FINGERPRINT);
      values.push_back({blocks[index].content.fingerprint, next_reference + 32'(index)});
      labels.push_back($sformatf("the second beat of the miss of block %0d ahead", index));
    end
    kinds.push_back(KIND_ANSWER);
    values.push_back({read.tag, next_reference + 32'(ahead)});
    labels.push_back("the answer to the NEXT_REF read");
    kinds.push_back(KIND_MISS);
    values.push_back({last.tag, next_reference + 32'(ahead)});
    labels.push_back("the first beat of the last block's miss");
    kinds.push_back(KIND_MISS_FINGERPRINT);
    values.push_back({last.content.fingerprint, next_reference + 32'(ahead)});
    labels.push_back("the second beat of the last block's miss");

    first = descriptors.size();
    rise = cycle;
    descriptor_ready_value = 1'b1;
    while (descriptors.size() < first + kinds.size() && cycle < rise + 100) begin
      @(negedge clk);
    end
    foreach (kinds[index]) begin
      if (first + index >= descriptors.size()) begin
        fail("descriptor_order", $sformatf("order: %0d blocks ahead hold slots; descriptor %0d after dsc_ready rose at %0d never left, expected %s",
                                           ahead, index, rise, labels[index]));
        break;
      end
      if (descriptors[first + index].kind != kinds[index] || descriptors[first + index].data != values[index]) begin
        fail("descriptor_order", $sformatf(
             "order: %0d blocks ahead hold slots; descriptor %0d after dsc_ready rose left at %0d as kind %0d data %h, expected %s (kind %0d data %h); the answer is complete at %0d, the last block's result from %0d",
             ahead, index, descriptors[first + index].at, descriptors[first + index].kind, descriptors[first + index].data,
             labels[index], kinds[index], values[index], answer_complete, result_complete));
        break;
      end
    end

    wait_quiet();
    if (descriptors.size() != first + kinds.size()) begin
      fail("descriptor_once", $sformatf("order: %0d descriptors left after dsc_ready rose, expected %0d",
                                        descriptors.size() - first, kinds.size()));
    end
    foreach (blocks[index]) begin
      expect_drained(blocks[index], next_reference + 32'(index), "order block ahead");
    end
    expect_drained(last, next_reference + 32'(ahead), "order last block");
  endtask

  // Data blocks behind answers: with answers outstanding while dsc_ready is low, port 0 takes a block
  // with ENABLE at 1 at one beat per cycle from its first beat to its last. One answer holds no beat,
  // so the whole block passes before dsc_ready rises. Two answers hold every beat, the block's first
  // included, until three edges after the first accept, so dsc_ready rises after a fixed time. The
  // block is offered once the four-cycle hold behind the last read is over, because that hold may be
  // made inside the port and stop the pins.
  task automatic case_data_not_held(int answers);
    interface_packet reads [$];
    interface_packet block;
    logic [31:0] next_reference;
    longint rise;
    int positions [$];
    int block_position;

    next_reference = 32'h0000_8000;
    start_up(next_reference);
    descriptor_ready_value = 1'b0;
    for (int index = 0; index < answers; index++) begin
      reads.push_back(configuration(OPCODE_READ, REGISTER_NEXT_REF, 32'd0));
      send(reads[index]);
    end
    while (last_taken(reads[answers - 1]) < 0) begin
      @(negedge clk);
    end
    block = data_block(0);
    send(block, last_taken(reads[answers - 1]) + 10);
    settle(answers < 2 ? BLOCK_BEATS + 50 : 40);
    rise = cycle;
    descriptor_ready_value = 1'b1;
    wait_sent();
    wait_quiet();

    note($sformatf("data not held: answers outstanding %0d, block from %0d to %0d, dsc_ready high from %0d", answers,
                   taken(block), last_taken(block), rise));
    expect_all_taken(block, "data not held");
    for (int index = 1; index < BLOCK_BEATS; index++) begin
      if (taken(block, index) != taken(block, index - 1) + 1) begin
        fail("data_held", $sformatf(
             "data not held: with answers outstanding (%0d), port 0 took beat %0d of the block at %0d, %0d cycles after beat %0d at %0d",
             answers, index, taken(block, index), taken(block, index) - taken(block, index - 1), index - 1,
             taken(block, index - 1)));
        break;
      end
    end
    if (answers < 2 && (last_taken(block) < 0 || last_taken(block) > rise)) begin
      fail("data_held", $sformatf("data not held: with one answer outstanding, the block's last beat was taken at %0d, after dsc_ready rose at %0d",
                                  last_taken(block), rise));
    end

    foreach (reads[index]) begin
      positions.push_back(expect_answer(reads[index], next_reference, "data not held NEXT_REF read"));
    end
    block_position = expect_miss(block, next_reference, "data not held block", 0);
    foreach (positions[index]) begin
      expect_order(positions[index], block_position, "data not held answer ahead of the miss");
    end
    if (block_position >= 0 && descriptors[block_position].at <= rise) begin
      fail("miss_descriptor", $sformatf("data not held: the miss left at %0d, before dsc_ready rose at %0d",
                                        descriptors[block_position].at, rise));
    end
    expect_drained(block, next_reference, "data not held block");
    read_register(REGISTER_MISS_COUNT, 32'd1, "data not held MISS_COUNT");
  endtask

  // Answers ahead of a later block: while dsc_ready is low, port 0 is offered a read, a lead-in and
  // reads right behind it, and port 1 a block once the lead-in is taken. The lead-in is a bad
  // configuration packet of two beats, whose last beat brings the answers outstanding from one to
  // two, or a data block of two beats that waits behind the read's four-cycle hold. A packet taken
  // at the pins is never held inside the port for answers, so its answer leaves ahead of the result
  // of every block whose first beat is taken after it.
  task automatic case_answer_before_block(bit short_lead);
    interface_packet answers [$];
    interface_packet lead;
    interface_packet block;
    logic [31:0] next_reference;
    longint offered;
    longint rise;
    int positions [$];
    int block_position;

    next_reference = 32'h0000_9000;
    start_up(next_reference);
    descriptor_ready_value = 1'b0;
    settle(2);

    answers.push_back(configuration(OPCODE_READ, REGISTER_CONTROL, 32'd0));
    if (short_lead) begin
      lead = data_block(0);
      lead.beats = 2;
    end else begin
      lead = configuration(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_ENABLE);
      lead.beats = 2;
      answers.push_back(lead);
    end
    send(answers[0]);
    send(lead);
    for (int index = 0; index < (short_lead ? 2 : 1); index++) begin
      answers.push_back(configuration(OPCODE_READ, REGISTER_CONTROL, 32'd0));
      send(answers[answers.size() - 1]);
    end

    // the block starts well after every packet that may pass the pins
    offered = cycle;
    while (last_taken(lead) < 0) begin
      @(negedge clk);
      if (cycle > offered + 100) begin
        fail("set_up", "answer before block: port 0 did not take the lead-in with one answer outstanding");
        conclude();
      end
    end
    block = data_block(1);
    send(block, last_taken(lead) + 20);
    while (last_taken(block) < 0) begin
      @(negedge clk);
      if (cycle > offered + 400) begin
        fail("set_up", "answer before block: port 1 did not take the block while dsc_ready was low");
        conclude();
      end
    end
    settle(40);
    rise = cycle;
    descriptor_ready_value = 1'b1;
    wait_sent();
    wait_quiet();

    foreach (answers[index]) begin
      positions.push_back(find_tagged(answers[index].tag, 8'b0001_1000));
      note($sformatf("answer before block: packet %0d taken at the pins at %0d, descriptor %0d", index,
                     last_taken(answers[index]), positions[index]));
    end
    block_position = expect_miss(block, next_reference, "answer before block, port 1 block", 0);
    note($sformatf("answer before block: lead-in taken from %0d to %0d, port 1 block from %0d to %0d, descriptor %0d, dsc_ready high from %0d",
                   taken(lead), last_taken(lead), taken(block), last_taken(block), block_position, rise));

    // the rule, then what each packet left
    foreach (answers[index]) begin
      if (last_taken(answers[index]) >= 0 && taken(block) > last_taken(answers[index]) && positions[index] >= 0 &&
          block_position >= 0 && positions[index] > block_position) begin
        fail("answer_before_later_block", $sformatf(
             "answer before block: packet %0d (tag %h) was taken at the pins at %0d and answered at %0d, after the result of the port 1 block whose first beat was taken at %0d (left at %0d)",
             index, answers[index].tag, last_taken(answers[index]), descriptors[positions[index]].at, taken(block),
             descriptors[block_position].at));
      end
    end
    for (int index = 0; index + 1 < positions.size(); index++) begin
      expect_order(positions[index], positions[index + 1], "answer before block, answers in stream order");
    end
    foreach (answers[index]) begin
      if (answers[index] != lead) begin
        void'(expect_answer(answers[index], CONTROL_ENABLE, "answer before block CONTROL read"));
      end
    end
    void'(expect_error(lead, short_lead ? CODE_LENGTH : CODE_CONFIGURATION, "answer before block lead-in"));
    expect_all_taken(lead, "answer before block lead-in");
    expect_not_drained(lead, "answer before block lead-in");
    expect_drained(block, next_reference, "answer before block, port 1 block");
  endtask

  // Slot free: eight hits keep every slot while dsc_ready is low. dsc_ready is high for edge R alone,
  // which accepts one hit and releases its slot, and from R + d a new block is offered on port with
  // the other port idle. For d of 3 or more the slot is free when the block begins, so beat 2 is taken
  // at R + d + 2. For smaller d the port may wait for the slot, and then takes beat 2 by R + 5. The new
  // block keeps the slot, so the next d takes the next hit's release, eight to a batch. Each step
  // starts once the block before has drained, so no drain meets the new block in the buffer.
  task automatic case_slot_free(int port, int batches);
    interface_packet originals [$];
    interface_packet sources [$];
    interface_packet hits [$];
    interface_packet blocks [$];
    interface_packet lookups [$];
    interface_packet block;
    logic [31:0] next_reference;
    longint release_edge;
    string label;
    string figures;
    int d;

    next_reference = 32'h0000_A000;
    start_up(next_reference);
    fill_table(originals, lookups, next_reference, "slot free first blocks");
    figures = "";
    d = 0;
    for (int batch = 0; batch < batches; batch++) begin
      hold_hits(originals, sources, hits, lookups);
      for (int step = 0; step < SLOTS; step++) begin
        d++;
        label = $sformatf("slot free, port %0d, d = %0d", port, d);
        release_edge = cycle + 4;
        descriptor_pulse[release_edge] = 1;
        block = data_block(port);
        send(block, release_edge + d - 1);
        blocks.push_back(block);
        lookups.push_back(block);
        settle(5);
        expect_release(release_edge, label);
        wait_drained(block, label);
        note($sformatf("%s: release at R = %0d, beats 0, 1, 2 taken at R + %0d, R + %0d, R + %0d", label,
                       release_edge, taken(block) - release_edge, taken(block, 1) - release_edge,
                       taken(block, 2) - release_edge));
        figures = {figures, $sformatf(" %0d", taken(block, 2) - release_edge)};

        // beat 2 after the release
        if (d >= 3 && taken(block, 2) != release_edge + d + 2) begin
          fail("slot_free_beat", $sformatf(
               "%s: port %0d took beat 2 of the block offered from R + %0d at R + %0d (R = %0d), expected R + %0d, since the slot released at R is free when the block begins",
               label, port, d, taken(block, 2) - release_edge, release_edge, d + 2));
        end else if (d < 3 && taken(block, 2) > release_edge + 5) begin
          fail("slot_wait_beat", $sformatf(
               "%s: port %0d took beat 2 of the block offered from R + %0d at R + %0d (R = %0d), more than five cycles after the release of its slot at R",
               label, port, d, taken(block, 2) - release_edge, release_edge));
        end
        for (int index = 3; index < BLOCK_BEATS; index++) begin
          if (taken(block, index) != taken(block, index - 1) + 1) begin
            fail("slot_free_rate", $sformatf("%s: port %0d took beat %0d at %0d, %0d cycles after beat %0d, while the block holds its slot",
                                             label, port, index, taken(block, index),
                                             taken(block, index) - taken(block, index - 1), index - 1));
            break;
          end
        end
      end
      descriptor_ready_value = 1'b1;
      wait_sent();
      wait_quiet();
    end
    note($sformatf("slot free, port %0d: beat 2 at R + n for d = 1 to %0d:%s", port, d, figures));

    // outcomes
    foreach (hits[index]) begin
      expect_hit(hits[index], lookup_reference(sources[index], lookups, next_reference), "slot free hit");
    end
    foreach (blocks[index]) begin
      void'(expect_miss(blocks[index], lookup_reference(blocks[index], lookups, next_reference), "slot free new block",
                        0));
      expect_drained(blocks[index], lookup_reference(blocks[index], lookups, next_reference), "slot free new block");
    end
    expect_whole_blocks("slot free");
  endtask

  // Two waiting ports: eight hits keep every slot while dsc_ready is low, and each port is offered five
  // new blocks back to back, so both ports wait with two beats of a block taken. Slots are released by
  // pulses of dsc_ready, one alone (gap 0) or a pair gap edges apart, each group once both ports wait
  // again and every new block has drained. The k-th slot released goes to the k-th block to take its
  // beat 2, the lower port first within a cycle. A port served first takes beat 2 within five cycles of
  // its slot's release, the port served second of a pair within six. While both ports wait, a slot
  // goes to the port that did not take the slot before.
  task automatic case_slot_wait_two_ports();
    interface_packet originals [$];
    interface_packet sources [$];
    interface_packet hits [$];
    interface_packet blocks [$];
    interface_packet batch_blocks [$];
    interface_packet served [$];
    interface_packet lookups [$];
    interface_packet block;
    logic [31:0] next_reference;
    longint releases [$];
    bit seconds [$];
    int gaps [$];
    longint release_edge;
    longint edge_number;
    string label;
    string first_figures;
    string second_figures;
    int position;
    int offset;
    int limit;
    bit both;

    next_reference = 32'h0000_B000;
    start_up(next_reference);
    fill_table(originals, lookups, next_reference, "two waiting ports first blocks");
    first_figures = "";
    second_figures = "";
    for (int batch = 0; batch < 2; batch++) begin
      gaps = batch == 0 ? '{0, 0, 0, 1, 0, 1} : '{2, 0, 3, 0, 4};
      label = $sformatf("two waiting ports, batch %0d", batch);
      hold_hits(originals, sources, hits, lookups);
      batch_blocks = {};
      releases = {};
      seconds = {};
      for (int index = 0; index < 10; index++) begin
        block = data_block(index % 2);
        send(block);
        batch_blocks.push_back(block);
        blocks.push_back(block);
        lookups.push_back(block);
      end

      // releases, one group at a time
      both = 1;
      foreach (gaps[group]) begin
        wait_both_waiting(batch_blocks, both);
        if (!both) begin
          break;
        end
        release_edge = cycle + 4;
        descriptor_pulse[release_edge] = 1;
        releases.push_back(release_edge);
        seconds.push_back(0);
        if (gaps[group] > 0) begin
          descriptor_pulse[release_edge + gaps[group]] = 1;
          releases.push_back(release_edge + gaps[group]);
          seconds.push_back(1);
        end
        settle(gaps[group] + 20);
      end
      settle(20);
      foreach (releases[index]) begin
        expect_release(releases[index], label);
      end

      // blocks that took beat 2, in order
      served = {};
      foreach (batch_blocks[index]) begin
        edge_number = taken(batch_blocks[index], 2);
        if (edge_number >= 0) begin
          position = served.size();
          while (position > 0 && (taken(served[position - 1], 2) > edge_number ||
                                  (taken(served[position - 1], 2) == edge_number &&
                                   served[position - 1].port > batch_blocks[index].port))) begin
            position--;
          end
          served.insert(position, batch_blocks[index]);
        end
      end
      for (int index = 0; index < served.size() && index < releases.size(); index++) begin
        edge_number = taken(served[index], 2);
        offset = edge_number - releases[index];
        limit = seconds[index] ? 6 : 5;
        note($sformatf("%s: slot %0d released at R = %0d (%s), taken by port %0d, beat 2 at R + %0d", label, index,
                       releases[index], seconds[index] ? "second of a pair" : "served first", served[index].port,
                       offset));
        if (seconds[index]) begin
          second_figures = {second_figures, $sformatf(" %0d", offset)};
        end else begin
          first_figures = {first_figures, $sformatf(" %0d", offset)};
        end
        if (offset <= 0) begin
          fail("set_up", $sformatf(
               "%s: port %0d took beat 2 of a waiting block at %0d, not after the release at %0d of the slot that it takes, so a slot was free without a release",
               label, served[index].port, edge_number, releases[index]));
        end else if (offset > limit) begin
          fail(seconds[index] ? "slot_wait_second" : "slot_wait_first", $sformatf(
               "%s: port %0d, %s, took beat 2 at %0d, %0d cycles after the release of its slot at %0d, limit %0d",
               label, served[index].port, seconds[index] ? "served second" : "served first", edge_number, offset,
               releases[index], limit));
        end
        if (index > 0 && waiting_at(batch_blocks, 0, releases[index]) && waiting_at(batch_blocks, 1, releases[index]) &&
            served[index].port == served[index - 1].port) begin
          fail("slot_turn", $sformatf(
               "%s: both ports wait at the release at %0d, and port %0d takes that slot as well as the one released at %0d",
               label, releases[index], served[index].port, releases[index - 1]));
        end
      end
      if (!both) begin
        fail("slot_taken", $sformatf("%s: the two ports do not both wait for a slot 1000 cycles after the release at %0d",
                                     label, releases.size() > 0 ? releases[releases.size() - 1] : -1));
      end else if (served.size() != releases.size()) begin
        fail("slot_taken", $sformatf("%s: %0d slots released from %0d to %0d, and waiting ports took %0d of them by %0d",
                                     label, releases.size(), releases[0], releases[releases.size() - 1],
                                     served.size(), cycle));
      end
      descriptor_ready_value = 1'b1;
      wait_sent();
      wait_quiet();
    end
    note($sformatf("two waiting ports: beat 2 at R + n, served first:%s; served second:%s", first_figures,
                   second_figures));

    // outcomes
    foreach (hits[index]) begin
      expect_hit(hits[index], lookup_reference(sources[index], lookups, next_reference), "two waiting ports hit");
    end
    foreach (blocks[index]) begin
      void'(expect_miss(blocks[index], lookup_reference(blocks[index], lookups, next_reference),
                        "two waiting ports new block", 0));
      expect_drained(blocks[index], lookup_reference(blocks[index], lookups, next_reference),
                     "two waiting ports new block");
    end
    expect_whole_blocks("two waiting ports");
  endtask

  function automatic void conclude();
    if (failures == 0) begin
      $display("CASE %s PASS", case_name);
    end else begin
      $display("CASE %s FAIL %s", case_name, first_check);
      $error("case %s: %0d checks failed, first %s", case_name, failures, first_check);
    end
    $finish;
  endfunction

  initial begin
    int seed;
    seed = 1;
    void'($value$plusargs("seed=%d", seed));
    trace = $test$plusargs("trace");
    random = new(64'(seed));
    crc = new();
    if (!$value$plusargs("case=%s", case_name)) begin
      fail("case", "no +case= given");
      conclude();
    end
    case (case_name)
      "s2_two_answers": case_s2(2, 1);
      "s2_one_answer": case_s2(1, 1);
      "s2_no_answer": case_s2(0, 1);
      "s2_two_answers_in_flight": case_s2(2, 0);
      "s2_counter_no_answer": case_s2_counter(0, 1);
      "s2_counter_two_answers": case_s2_counter(2, 1);
      "s2_counter_answers_in_flight": case_s2_counter(2, 0);
      "s3_fall_at_beat_1": case_s3(1);
      "s3_fall_at_beat_64": case_s3(64);
      "s3_fall_at_beat_126": case_s3(126);
      "s3_fall_at_last_beat": case_s3(127);
      "s3_port1_idle": case_s3(-1);
      "drain_busy_100": case_drain_busy(100);
      "drain_busy_119": case_drain_busy(119);
      "drain_busy_127": case_drain_busy(127);
      "s2_discard_answers": case_s2_discard();
      "s2_six_reads": case_s2_six_reads();
      "order_answer_before_result": begin
        for (int ahead = 0; ahead < 8; ahead++) begin
          case_order_answer(ahead);
        end
      end
      "data_not_held": case_data_not_held(1);
      "data_not_held_two_answers": case_data_not_held(2);
      "order_block_after_bad_packet": case_answer_before_block(0);
      "order_block_after_short_block": case_answer_before_block(1);
      "slot_free_port0": case_slot_free(0, 2);
      "slot_free_port1": case_slot_free(1, 2);
      "slot_wait_two_ports": case_slot_wait_two_ports();
      default: fail("case", $sformatf("unknown case %s", case_name));
    endcase
    conclude();
  end

endmodule
