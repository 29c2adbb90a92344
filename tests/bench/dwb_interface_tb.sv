module dwb_interface_tb;

  import dwb_model_pkg::*;
  import dwb_tb_pkg::*;

  localparam int LATENCY_LIMIT = 12;
  localparam int CASE_CYCLES = 20000;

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
  logic [71:0] invalidation_value = '0;
  bit invalidation_loaded = 0;
  longint port1_ready_edges [$];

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
    inv_valid = invalidation_loaded;
    inv_data = invalidation_value;
    dsc_ready = descriptor_ready_value;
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
      end
      if (drn1_tvalid === 1'b1 && drn1_tready === 1'b1) begin
        drained.push_back('{cycle, 1, drn1_tdata, drn1_tlast, drn1_tuser});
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

  // a miss leaves {tag, reference} and then at once {fingerprint, reference}, within the latency limit
  function automatic int expect_miss(interface_packet packet, logic [31:0] reference, string label);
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
    if (latency > LATENCY_LIMIT) begin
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

  function automatic void expect_all_taken(interface_packet packet, string label);
    for (int index = 0; index < packet.beats; index++) begin
      if (taken(packet, index) < 0) begin
        fail("ingest", $sformatf("%s: beat %0d of tag %h was never taken", label, index, packet.tag));
        return;
      end
    end
  endfunction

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

  // Edge at which port 0 takes each configuration packet of list, by the interface's rule: a
  // packet waits for its beat, for the edge after the take of the packet ahead, and while two
  // answers are outstanding as seen one cycle earlier. An answer is outstanding from its packet's
  // take until its descriptor is accepted. The packet then takes effect three edges after its take.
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
      edge_number = taken(list[index]) + 1;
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
  // answers wait at the descriptor port, or with waiting at 0 are still on their way to it.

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

    write = configuration(OPCODE_WRITE, REGISTER_CONTROL, CONTROL_COUNT_CONFIG_ERRORS);
    block = data_block(0);
    send(write);
    send(block);
    while (taken(write) < 0) begin
      @(negedge clk);
    end
    accept_edge = taken(write);
    settle(30);
    descriptor_ready_value = 1'b1;
    wait_sent();
    wait_quiet();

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
      default: fail("case", $sformatf("unknown case %s", case_name));
    endcase
    conclude();
  end

endmodule
