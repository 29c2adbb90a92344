module dwb_tb;

  import dwb_model_pkg::*;
  import dwb_tb_pkg::*;

  localparam int FP_BANKS = 8;
  localparam int PACKET_DATA = 0;
  localparam int PACKET_DISABLED = 1;
  localparam int PACKET_CONFIGURATION = 2;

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
  logic drn0_tready = 1'b0;
  logic [255:0] drn0_tdata;
  logic drn0_tlast;
  logic [95:0] drn0_tuser;
  logic drn1_tvalid;
  logic drn1_tready = 1'b0;
  logic [255:0] drn1_tdata;
  logic drn1_tlast;
  logic [95:0] drn1_tuser;
  logic inv_valid = 1'b0;
  logic inv_ready;
  logic [71:0] inv_data = '0;
  logic dsc_valid;
  logic dsc_ready = 1'b0;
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

  real period_ns = 1.0;

  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      $display("clock period %0.3f ns", period_ns);
    end
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // From a random start the reset leaves begin low, so the design's assertions would judge random
  // state. They are held off until rst_n has been low for four edges, by which it has passed the
  // three stages of the reset tree.
  initial begin
    $assertoff;
    repeat (4) @(posedge clk iff rst_n === 1'b0);
    $asserton;
  end

  // bench state
  dwb_model model;
  dwb_report report;
  dwb_scoreboard scoreboard;
  dwb_ingest_driver ingest [2];
  dwb_invalidation_driver invalidations;
  dwb_ready_driver drain_ready [2];
  dwb_ready_driver descriptor_ready;
  dwb_random random;
  string test_name = "";
  int seed = 1;
  bit trace = 0;
  longint cycle = 0;
  longint cycle_limit = 120000;
  int reset_request = 7;
  int tag_counter = 0;
  int block_counter = 0;
  logic [15:0] test_code = 16'h0;

  // reset tracking
  int reset_low_edges = 0;
  bit reset_seen = 0;
  bit walk_pending = 0;
  longint reset_rise_cycle = -1;
  longint walk_done_cycle = -1;
  bit ing0_ready_seen = 0;
  bit inv_ready_seen = 0;
  bit rise_checked = 1;
  bit previous_checkable = 0;
  bit previous_dsc_valid = 0;
  bit previous_dsc_ready = 0;
  logic [98:0] previous_dsc_payload = '0;
  bit previous_drain_valid [2] = '{0, 0};
  bit previous_drain_ready [2] = '{0, 0};
  logic [352:0] previous_drain_payload [2] = '{'0, '0};

  // ingest monitors
  bit packet_open [2] = '{0, 0};
  int packet_beats [2] = '{0, 0};
  int packet_kind [2] = '{0, 0};
  dwb_block packet_block [2];
  logic [63:0] packet_state [2] = '{'0, '0};
  bit packet_discarding [2] = '{0, 0};
  logic [63:0] packet_tag [2] = '{'0, '0};
  longint packet_first [2] = '{0, 0};
  longint packet_found [2] = '{0, 0};
  longint ingest_beats [2] = '{0, 0};
  longint blocks_started = 0;
  int slots_reported = 8;
  bit after_short [2] = '{0, 0};
  int ingest_wait [2] = '{0, 0};
  int ingest_wait_next [2] = '{0, 0};
  int after_short_wait = -1;
  int within_block_wait = 0;
  int slot_overruns = 0;
  int slots_worst = 0;
  int slots_used = 0;
  int slots_waiting = 0;
  bit drain_in_block [2] = '{0, 0};
  longint port1_last_beat_cycle = -1;
  longint configuration_packets = 0;
  longint invalidations_accepted = 0;
  longint tag_last_cycle [logic [63:0]];

  // figures
  int ingest_figure = -1;
  int spread_figure = -1;
  int spread_ingest_figure = -1;
  int one_bank_figure = -1;
  int dsc_low_invalidation_figure = -1;

  // transfers at this edge
  bit raw_ingest [2];
  bit raw_invalidation;
  bit take_ingest [2];
  bit take_invalidation;
  bit take_descriptor;
  bit take_drain [2];
  bit gray;

  // acceptance cycles of each ingest port while a test compares the ports
  bit log_accepts = 0;
  longint accepts_port0 [$];
  longint accepts_port1 [$];

  // by tag: the cycle of a descriptor's first beat, of a block's first beat and of a configuration
  // packet
  longint descriptor_cycle [logic [63:0]];
  longint first_beat_cycle [logic [63:0]];
  longint configuration_cycle [logic [63:0]];

  function automatic logic [63:0] next_tag();
    tag_counter++;
    return {test_code, 16'(seed), 32'(tag_counter)};
  endfunction

  function automatic void fail(string message);
    report.fail(message);
  endfunction

  // verdict
  function automatic void conclude();
    int width;
    scoreboard.check_drain_ports();
    scoreboard.list_outstanding();
    foreach (model.problems[index]) begin
      fail({"bench scenario: ", model.problems[index]});
    end
    model.problems.delete();
    if (scoreboard.latency_count == 0) begin
      fail("no block met the descriptor port without contention, so no latency was measured");
    end else begin
      $display("FIGURE descriptor_latency_cycles %0d", scoreboard.latency_max);
    end
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      if (scoreboard.bank_count[bank] > 0) begin
        $display("FIGURE bank%0d_latency_cycles %0d", bank, scoreboard.bank_latency[bank]);
      end
    end
    if (ingest_figure >= 0) begin
      $display("FIGURE ingest_beats_per_kcycle %0d", ingest_figure);
    end
    if (spread_figure >= 0) begin
      $display("FIGURE invalidation_spread_per_kcycle %0d", spread_figure);
    end
    if (spread_ingest_figure >= 0) begin
      $display("FIGURE invalidation_spread_with_ingest_per_kcycle %0d", spread_ingest_figure);
    end
    if (one_bank_figure >= 0) begin
      $display("FIGURE invalidation_one_bank_per_kcycle %0d", one_bank_figure);
    end
    $display("case beats within a block waited up to %0d cycles", within_block_wait);
    if (after_short_wait >= 0) begin
      $display("case block after a short block: its first beats waited up to %0d cycles with a slot free", after_short_wait);
    end
    if (dsc_low_invalidation_figure >= 0) begin
      $display("FIGURE invalidation_descriptor_held_per_kcycle %0d", dsc_low_invalidation_figure);
    end
    if (slot_overruns > 0) begin
      fail($sformatf("blocks held more than %0d slots %0d times, at most %0d", SLOTS, slot_overruns, slots_worst));
    end
    $display("FIGURE cycles %0d", cycle);
    $display("summary: %0d hits, %0d misses, %0d answers, %0d errors, %0d latencies measured, %0d contended, slot peak %0d",
             scoreboard.hits, scoreboard.misses, scoreboard.answers, scoreboard.errors, scoreboard.latency_count,
             scoreboard.contended_count, scoreboard.slots_peak);
    if (report.failures > 0) begin
      $display("BENCH FAIL");
      $error("%0d failures in test %s", report.failures, test_name);
      $finish;
    end
    $display("BENCH PASS");
    $finish;
  endfunction

  // everything in flight is lost with a reset
  function automatic void flush_all();
    foreach (model.problems[index]) begin
      fail({"bench scenario: ", model.problems[index]});
    end
    model.problems.delete();
    scoreboard.check_drain_ports();
    model.reset(cycle);
    scoreboard.flush();
    for (int port = 0; port < 2; port++) begin
      packet_open[port] = 0;
      packet_block[port] = null;
      packet_discarding[port] = 0;
    end
    previous_checkable = 0;
  endfunction

  function automatic void ingest_beat(int port, beat_t data, logic [63:0] user, bit last, bit destination);
    logic [7:0] opcode;
    logic [7:0] address;
    logic [31:0] value;
    dwb_block block;
    ingest_beats[port]++;
    if (!packet_open[port]) begin
      packet_open[port] = 1;
      packet_beats[port] = 0;
      packet_first[port] = cycle;
      packet_tag[port] = user;
      packet_discarding[port] = 0;
      packet_block[port] = null;
      if (port == 0 && destination) begin
        packet_kind[port] = PACKET_CONFIGURATION;
        configuration_cycle[user] = cycle;
      end else if (port == 0 && !model.stream_enable) begin
        packet_kind[port] = PACKET_DISABLED;
        model.disabled_block(user, cycle);
      end else begin
        packet_kind[port] = PACKET_DATA;
        first_beat_cycle[user] = cycle;
        block = new(block_counter, port, user, cycle);
        block_counter++;
        packet_block[port] = block;
        packet_state[port] = model.crc.start();
        scoreboard.take_slot(block);
        blocks_started++;
        if (port == 1 && !model.enable && cycle > model.enable_cycle + 12) begin
          fail($sformatf("port 1 took the first beat of tag %h while ENABLE is 0", user));
        end
      end
    end
    packet_beats[port]++;
    if (trace && ingest_wait[port] > 0) begin
      $display("trace %0d: port %0d beat %0d waited %0d cycles", cycle, port, packet_beats[port] - 1, ingest_wait[port]);
    end
    // wait of the first beats of a block that follows a short block at once
    if (after_short[port] && packet_beats[port] <= 4 && packet_kind[port] == PACKET_DATA &&
        scoreboard.slots_held < SLOTS) begin
      if (ingest_wait[port] > after_short_wait) begin
        after_short_wait = ingest_wait[port];
      end
      if (ingest_wait[port] > 7) begin
        fail($sformatf("port %0d: beat %0d of a block after a short block waited %0d cycles with a slot free", port,
                       packet_beats[port] - 1, ingest_wait[port]));
      end
    end
    // from the fifth beat on, a block holds its slot, and a beat waits at most three cycles for its bank
    if (packet_kind[port] == PACKET_DATA && packet_beats[port] > 4 && packet_beats[port] <= BLOCK_BEATS) begin
      if (ingest_wait[port] > within_block_wait) begin
        within_block_wait = ingest_wait[port];
      end
      if (ingest_wait[port] > 3) begin
        fail($sformatf("port %0d: beat %0d of tag %h waited %0d cycles within its block", port, packet_beats[port] - 1,
                       packet_tag[port], ingest_wait[port]));
      end
    end
    if (last) begin
      after_short[port] = packet_beats[port] < BLOCK_BEATS && packet_kind[port] == PACKET_DATA;
    end else if (packet_beats[port] > 4) begin
      after_short[port] = 0;
    end
    case (packet_kind[port])
      PACKET_DATA: begin
        block = packet_block[port];
        if (!packet_discarding[port]) begin
          block.beats.push_back(data);
          packet_state[port] = model.crc.update_beat(packet_state[port], data);
          block.last_cycle = cycle;
          if (last && packet_beats[port] < BLOCK_BEATS) begin
            model.length_error(block, cycle);
            model.count_error(cycle, cycle);
          end else if (packet_beats[port] == BLOCK_BEATS && last) begin
            block.fingerprint = model.crc.finish(packet_state[port]);
            model.block_ended(block);
            tag_last_cycle[block.tag] = cycle;
          end else if (packet_beats[port] == BLOCK_BEATS) begin
            model.length_error(block, cycle);
            packet_discarding[port] = 1;
            packet_found[port] = cycle;
          end
        end else if (last) begin
          model.count_error(packet_found[port], cycle);
        end
      end
      PACKET_CONFIGURATION: begin
        if (packet_beats[port] == 1) begin
          opcode = data[7:0];
          address = data[15:8];
          value = data[63:32];
          configuration_packets++;
          if (!last) begin
            model.configuration_error(user, cycle);
          end else if (model.configuration_good(opcode, address)) begin
            model.configuration(cycle, user, opcode, address, value);
          end else begin
            model.configuration_error(user, cycle);
            model.count_error(cycle, cycle);
          end
        end else if (last) begin
          model.count_error(packet_first[port], cycle);
        end
      end
      default: begin
        if (last) begin
          model.count_error(packet_first[port], cycle);
        end
      end
    endcase
    if (last) begin
      packet_open[port] = 0;
      if (trace) begin
        $display("trace %0d: port %0d packet tag %h of %0d beats ends, kind %0d", cycle, port, packet_tag[port],
                 packet_beats[port], packet_kind[port]);
      end
    end
  endfunction

  // Within a block (from its first beat taken to its tlast), a drain offers a beat in every cycle in
  // which its tready is high.
  function automatic void drain_rate(int port, bit taken, bit last, bit ready, bit valid);
    if (gray) begin
      drain_in_block[port] = 0;
    end else if (taken) begin
      drain_in_block[port] = !last;
    end else if (drain_in_block[port] && ready && !valid) begin
      fail($sformatf("drain %0d paused within a block while drn%0d_tready was high", port, port));
    end
  endfunction

  function automatic bit known_high(logic value);
    return value === 1'b1;
  endfunction

  function automatic void check_reset_outputs();
    logic [5:0] outputs;
    outputs = {ing0_tready, ing1_tready, inv_ready, drn0_tvalid, drn1_tvalid, dsc_valid};
    if (outputs !== 6'b0) begin
      fail($sformatf("during reset or table walk: ing0_tready %b ing1_tready %b inv_ready %b drn0_tvalid %b drn1_tvalid %b dsc_valid %b",
                     outputs[5], outputs[4], outputs[3], outputs[2], outputs[1], outputs[0]));
    end
  endfunction

  function automatic void check_stable();
    logic [98:0] dsc_payload;
    logic [352:0] drain_payload [2];
    dsc_payload = {dsc_kind, dsc_data};
    drain_payload[0] = {drn0_tlast, drn0_tuser, drn0_tdata};
    drain_payload[1] = {drn1_tlast, drn1_tuser, drn1_tdata};
    if (previous_checkable) begin
      if (previous_dsc_valid && !previous_dsc_ready) begin
        if (!known_high(dsc_valid)) begin
          fail("dsc_valid fell before its transfer");
        end else if (dsc_payload !== previous_dsc_payload) begin
          fail($sformatf("descriptor changed while waiting: kind %0d data %h became kind %0d data %h",
                         previous_dsc_payload[98:96], previous_dsc_payload[95:0], dsc_kind, dsc_data));
        end
      end
      for (int port = 0; port < 2; port++) begin
        if (previous_drain_valid[port] && !previous_drain_ready[port]) begin
          if (!known_high(port == 0 ? drn0_tvalid : drn1_tvalid)) begin
            fail($sformatf("drn%0d_tvalid fell before its transfer", port));
          end else if (drain_payload[port] !== previous_drain_payload[port]) begin
            fail($sformatf("drain %0d beat changed while waiting", port));
          end
        end
      end
    end
    if (known_high(dsc_valid) && $isunknown(dsc_payload)) begin
      fail("descriptor with unknown bits");
    end
    if (known_high(drn0_tvalid) && $isunknown(drain_payload[0])) begin
      fail("drain 0 beat with unknown bits");
    end
    if (known_high(drn1_tvalid) && $isunknown(drain_payload[1])) begin
      fail("drain 1 beat with unknown bits");
    end
    previous_checkable = 1;
    previous_dsc_valid = known_high(dsc_valid);
    previous_dsc_ready = dsc_ready;
    previous_dsc_payload = dsc_payload;
    previous_drain_valid[0] = known_high(drn0_tvalid);
    previous_drain_valid[1] = known_high(drn1_tvalid);
    previous_drain_ready[0] = drn0_tready;
    previous_drain_ready[1] = drn1_tready;
    previous_drain_payload[0] = drain_payload[0];
    previous_drain_payload[1] = drain_payload[1];
  endfunction

  function automatic void tick();
    bit ready_value [2];
    cycle++;
    report.now = cycle;

    // reset: transfers at the first four edges sampled low are lost, and the outputs are low from
    // the edge after until the table walk ends
    if (rst_n !== 1'b1) begin
      reset_low_edges++;
      if (reset_low_edges == 1) begin
        flush_all();
        reset_seen = 1;
        walk_pending = 1;
        rise_checked = 1;
      end
    end else if (reset_low_edges > 0) begin
      reset_low_edges = 0;
      reset_rise_cycle = cycle;
      rise_checked = 0;
      ing0_ready_seen = 0;
      inv_ready_seen = 0;
    end
    gray = !reset_seen || (reset_low_edges >= 1 && reset_low_edges <= 4);
    if (!gray && walk_pending) begin
      if (reset_low_edges == 0 && (known_high(ing0_tready) || known_high(inv_ready))) begin
        walk_pending = 0;
        walk_done_cycle = cycle;
        $display("table walk done at cycle %0d, %0d cycles after rst_n rose", cycle, cycle - reset_rise_cycle);
        if (known_high(ing1_tready) || known_high(drn0_tvalid) || known_high(drn1_tvalid) || known_high(dsc_valid)) begin
          check_reset_outputs();
        end
      end else begin
        check_reset_outputs();
      end
    end
    if (!gray && reset_low_edges == 0) begin
      if (known_high(ing0_tready)) begin
        ing0_ready_seen = 1;
      end
      if (known_high(inv_ready)) begin
        inv_ready_seen = 1;
      end
      if (!rise_checked && cycle - reset_rise_cycle >= 300) begin
        rise_checked = 1;
        if (!ing0_ready_seen) begin
          fail("ing0_tready did not rise within 300 cycles after rst_n rose");
        end
        if (!inv_ready_seen) begin
          fail("inv_ready did not rise within 300 cycles after rst_n rose");
        end
      end
      if (!walk_pending && $isunknown({ing0_tready, ing1_tready, inv_ready, drn0_tvalid, drn1_tvalid, dsc_valid})) begin
        fail("a ready or valid output is unknown after reset");
      end
    end

    // transfers
    raw_ingest[0] = ing0_tvalid && known_high(ing0_tready);
    raw_ingest[1] = ing1_tvalid && known_high(ing1_tready);
    raw_invalidation = inv_valid && known_high(inv_ready);
    take_ingest[0] = raw_ingest[0] && !gray;
    take_ingest[1] = raw_ingest[1] && !gray;
    take_invalidation = raw_invalidation && !gray;
    take_descriptor = !gray && known_high(dsc_valid) && dsc_ready;
    take_drain[0] = !gray && known_high(drn0_tvalid) && drn0_tready;
    take_drain[1] = !gray && known_high(drn1_tvalid) && drn1_tready;

    if (!gray && reset_low_edges == 0 && !walk_pending) begin
      check_stable();
    end else begin
      previous_checkable = 0;
    end

    // a block that port 1 started while ENABLE was 1 runs to its end
    if (!gray && reset_low_edges == 0 && !walk_pending) begin
      if (known_high(ing1_tready) && !model.enable && cycle > model.enable_cycle + 12 && !packet_open[1] &&
          cycle > port1_last_beat_cycle + 2) begin
        fail("ing1_tready is high while ENABLE is 0");
      end
    end

    // monitors
    // port 1 waits for ENABLE without bound, which no wait check counts
    for (int port = 0; port < 2; port++) begin
      if (take_ingest[port] || !(port == 0 ? ing0_tvalid : ing1_tvalid) ||
          (port == 1 && (!model.enable || cycle <= model.enable_cycle + 12))) begin
        ingest_wait_next[port] = 0;
      end else begin
        ingest_wait_next[port] = ingest_wait[port] + 1;
      end
    end
    if (log_accepts && take_ingest[0]) begin
      accepts_port0.push_back(cycle);
    end
    if (log_accepts && take_ingest[1]) begin
      accepts_port1.push_back(cycle);
    end
    if (take_ingest[0]) begin
      ingest_beat(0, ing0_tdata, ing0_tuser, ing0_tlast, ing0_tdest);
    end
    if (take_ingest[1]) begin
      if (ing1_tlast) begin
        port1_last_beat_cycle = cycle;
      end
      ingest_beat(1, ing1_tdata, ing1_tuser, ing1_tlast, 1'b0);
    end
    if (take_invalidation) begin
      if (trace) begin
        $display("trace %0d: invalidation %h_%h", cycle, inv_data[71:8], inv_data[7:0]);
      end
      model.invalidation(cycle, inv_data);
      invalidations_accepted++;
    end
    if (!gray && !dsc_ready) begin
      scoreboard.dsc_ready_low_cycle = cycle;
    end
    if (take_descriptor) begin
      if (trace) begin
        $display("trace %0d: descriptor kind %0d data %h_%h", cycle, dsc_kind, dsc_data[95:32], dsc_data[31:0]);
      end
      scoreboard.descriptor(cycle, dsc_kind, dsc_data);
      if (dsc_kind != KIND_MISS_FINGERPRINT) begin
        descriptor_cycle[dsc_data[95:32]] = cycle;
      end
    end
    if (!gray && known_high(drn0_tvalid)) begin
      scoreboard.drain_valid(0, cycle);
    end
    if (!gray && known_high(drn1_tvalid)) begin
      scoreboard.drain_valid(1, cycle);
    end
    if (take_drain[0]) begin
      scoreboard.drain_beat(0, cycle, drn0_tdata, drn0_tuser, drn0_tlast);
    end
    if (take_drain[1]) begin
      scoreboard.drain_beat(1, cycle, drn1_tdata, drn1_tuser, drn1_tlast);
    end
    if (trace) begin
      if (take_drain[0]) begin
        $display("trace %0d: drain 0 beat %0d of tag %h reference %h", cycle,
                 scoreboard.active[0] != null ? scoreboard.active_beat[0] - 1 : BLOCK_BEATS - 1, drn0_tuser[95:32],
                 drn0_tuser[31:0]);
      end
      if (take_drain[1]) begin
        $display("trace %0d: drain 1 beat %0d of tag %h reference %h", cycle,
                 scoreboard.active[1] != null ? scoreboard.active_beat[1] - 1 : BLOCK_BEATS - 1, drn1_tuser[95:32],
                 drn1_tuser[31:0]);
      end
    end
    drain_rate(0, take_drain[0], drn0_tlast, drn0_tready, known_high(drn0_tvalid));
    drain_rate(1, take_drain[1], drn1_tlast, drn1_tready, known_high(drn1_tvalid));

    ingest_wait[0] = ingest_wait_next[0];
    ingest_wait[1] = ingest_wait_next[1];

    // the table takes effect one cycle ahead, so expectations exist before any result can leave
    model.advance(cycle + 1);
    scoreboard.collect();
    foreach (model.problems[index]) begin
      fail({"bench scenario: ", model.problems[index]});
    end
    model.problems.delete();
    // the first overrun is shown in full, later ones are counted
    slots_used = scoreboard.slots_in_use(slots_waiting);
    if (slots_used > SLOTS && slots_used > slots_reported) begin
      if (slot_overruns == 0 || slots_used > slots_worst) begin
        fail($sformatf("%0d blocks hold slots, more than %0d, with %0d waiting:%s", slots_used, SLOTS, slots_waiting,
                       scoreboard.held_slots()));
      end
      slot_overruns++;
      if (slots_used > slots_worst) begin
        slots_worst = slots_used;
      end
      slots_reported = slots_used;
    end else if (slots_used <= SLOTS) begin
      slots_reported = SLOTS;
    end

    // drivers
    ingest[0].step(cycle, raw_ingest[0]);
    ingest[1].step(cycle, raw_ingest[1]);
    invalidations.step(cycle, raw_invalidation);
    void'(drain_ready[0].step());
    void'(drain_ready[1].step());
    void'(descriptor_ready.step());

    if (cycle >= cycle_limit) begin
      fail($sformatf("watchdog: test %s still running at cycle %0d", test_name, cycle));
      conclude();
    end
    if (report.failures >= report.limit) begin
      fail("too many failures");
      conclude();
    end
  endfunction

  always @(posedge clk) begin
    tick();
    if (reset_request > 0) begin
      rst_n <= 1'b0;
      reset_request <= reset_request - 1;
    end else begin
      rst_n <= 1'b1;
    end
  end

  // inputs change at the falling edge, from the drivers' state after the rising edge
  always @(negedge clk) begin
    ing0_tvalid = ingest[0].valid;
    ing0_tdata = ingest[0].data;
    ing0_tlast = ingest[0].last;
    ing0_tuser = ingest[0].user;
    ing0_tdest = ingest[0].destination;
    ing1_tvalid = ingest[1].valid;
    ing1_tdata = ingest[1].data;
    ing1_tlast = ingest[1].last;
    ing1_tuser = ingest[1].user;
    inv_valid = invalidations.valid;
    inv_data = invalidations.data;
    drn0_tready = drain_ready[0].value;
    drn1_tready = drain_ready[1].value;
    dsc_ready = descriptor_ready.value;
  end

  // helpers for the tests

  task automatic settle(int count);
    repeat (count) @(negedge clk);
  endtask

  function automatic bit busy();
    return !ingest[0].idle() || !ingest[1].idle() || !invalidations.idle() || scoreboard.outstanding() > 0 ||
           model.events.size() > 0 || packet_open[0] || packet_open[1];
  endfunction

  task automatic wait_quiet(string what, int limit = 30000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 20) begin
      @(negedge clk);
      if (busy()) begin
        calm = 0;
      end else begin
        calm++;
      end
      if (cycle - start > limit) begin
        fail($sformatf("time-out after %0d cycles waiting for %s", limit, what));
        conclude();
      end
    end
  endtask

  // as wait_quiet, while port 1 may hold a block that waits for ENABLE
  task automatic wait_until(bit port1_may_wait, string what, int limit = 30000);
    longint start;
    int calm;
    start = cycle;
    calm = 0;
    while (calm < 20) begin
      @(negedge clk);
      if (!ingest[0].idle() || (!port1_may_wait && !ingest[1].idle()) || !invalidations.idle() ||
          scoreboard.outstanding() > 0 || model.events.size() > 0 || packet_open[0]) begin
        calm = 0;
      end else begin
        calm++;
      end
      if (cycle - start > limit) begin
        fail($sformatf("time-out after %0d cycles waiting for %s", limit, what));
        conclude();
      end
    end
  endtask

  task automatic wait_until_holding(int ports, bit invalidation);
    longint start;
    start = cycle;
    while (!((!ports[0] || ingest[0].holding) && (!ports[1] || ingest[1].holding) &&
             (!invalidation || invalidations.holding))) begin
      @(negedge clk);
      if (cycle - start > 5000) begin
        fail("time-out waiting for held beats");
        conclude();
      end
    end
  endtask

  function automatic void set_readies(int mode, int chance);
    drain_ready[0].set(mode, chance);
    drain_ready[1].set(mode, chance);
    descriptor_ready.set(mode, chance);
  endfunction

  // requests a reset of length edges; returns the edge at which the bench drives rst_n high
  task automatic reset_dut(int length, output longint rise_edge);
    rise_edge = cycle + length + 1;
    reset_request = length;
    @(negedge clk);
    while (reset_request > 0 || rst_n !== 1'b1) begin
      @(negedge clk);
    end
  endtask

  task automatic wait_walk();
    longint start;
    start = cycle;
    while (walk_pending || rst_n !== 1'b1) begin
      @(negedge clk);
      if (cycle - start > 1000) begin
        fail("time-out waiting for the table walk");
        conclude();
      end
    end
  endtask

  function automatic dwb_content fresh_content();
    dwb_content content;
    logic [63:0] content_seed;
    content_seed = random.next() | 64'd1;
    content = new(model.crc, content_seed);
    return content;
  endfunction

  function automatic dwb_content zero_content();
    dwb_content content;
    content = new(model.crc, 64'd0);
    return content;
  endfunction

  function automatic dwb_content content_at(int bank, int set);
    dwb_content content;
    logic [63:0] target;
    content = fresh_content();
    target = random.next();
    target[10:0] = {8'(set), 3'(bank)};
    if (!content.retarget(model.crc, target)) begin
      fail($sformatf("could not build a block with fingerprint %h", target));
    end
    return content;
  endfunction

  // Each random draw is a statement of its own, because the order in which a simulator evaluates
  // the arguments of one call is not defined.
  function automatic dwb_content content_anywhere();
    int bank;
    int set;
    bank = random.below(FP_BANKS);
    set = random.below(256);
    return content_at(bank, set);
  endfunction

  function automatic void invalidate_bank(int bank);
    logic [63:0] fingerprint;
    logic [7:0] reference_low;
    fingerprint = random.next();
    fingerprint[2:0] = 3'(bank);
    reference_low = 8'(random.next());
    invalidate(fingerprint, reference_low);
  endfunction

  function automatic void invalidate_noise();
    logic [63:0] fingerprint;
    logic [7:0] reference_low;
    fingerprint = random.next();
    reference_low = 8'(random.next());
    invalidate(fingerprint, reference_low);
  endfunction

  function automatic dwb_content content_like(dwb_content other);
    return content_at(int'(other.fingerprint[2:0]), int'(other.fingerprint[10:3]));
  endfunction

  function automatic dwb_packet data_packet(int port, dwb_content content, int beats = BLOCK_BEATS);
    dwb_packet packet;
    logic [63:0] tag;
    tag = next_tag();
    packet = new(port, beats, tag);
    packet.content = content;
    return packet;
  endfunction

  function automatic dwb_packet configuration_packet(logic [7:0] opcode, logic [7:0] address, logic [31:0] value,
                                                     int beats = 1);
    dwb_packet packet;
    beat_t word;
    logic [63:0] tag;
    tag = next_tag();
    packet = new(0, beats, tag);
    packet.destination = 1;
    for (int part = 0; part < 4; part++) begin
      word[64*part +: 64] = random.next();
    end
    word[7:0] = opcode;
    word[15:8] = address;
    word[63:32] = value;
    packet.word = word;
    return packet;
  endfunction

  function automatic void send(dwb_packet packet);
    ingest[packet.port].push(packet);
  endfunction

  function automatic dwb_invalidation_item invalidation_item(logic [63:0] fingerprint, logic [7:0] reference_low);
    dwb_invalidation_item item;
    logic [71:0] value;
    value = {fingerprint, reference_low};
    item = new(value);
    return item;
  endfunction

  function automatic void invalidate(logic [63:0] fingerprint, logic [7:0] reference_low);
    invalidations.queue.push_back(invalidation_item(fingerprint, reference_low));
  endfunction

  task automatic enable_traffic(logic [31:0] next_reference);
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, next_reference));
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
    wait_quiet("the enable writes");
  endtask

  task automatic start_up();
    wait_walk();
    enable_traffic(32'(random.next()));
  endtask

  function automatic bit seen(logic [63:0] tag, output logic [2:0] kind, output logic [31:0] value);
    if (!scoreboard.tag_kind.exists(tag)) begin
      kind = 3'd7;
      value = 32'd0;
      return 0;
    end
    kind = scoreboard.tag_kind[tag];
    value = scoreboard.tag_value[tag];
    return 1;
  endfunction

  function automatic void expect_kind(dwb_packet packet, logic [2:0] kind, string label);
    logic [2:0] seen_kind;
    logic [31:0] seen_value;
    if (!seen(packet.tag, seen_kind, seen_value)) begin
      fail($sformatf("%s: no descriptor for tag %h", label, packet.tag));
    end else if (seen_kind != kind) begin
      fail($sformatf("%s: tag %h gave kind %0d, expected %0d", label, packet.tag, seen_kind, kind));
    end
  endfunction

  function automatic logic [31:0] value_of(dwb_packet packet);
    logic [2:0] seen_kind;
    logic [31:0] seen_value;
    void'(seen(packet.tag, seen_kind, seen_value));
    return seen_value;
  endfunction

  function automatic longint last_of(dwb_packet packet);
    if (tag_last_cycle.exists(packet.tag)) begin
      return tag_last_cycle[packet.tag];
    end
    return -1;
  endfunction

  // isolated blocks on a few banks, so every run measures the latency without contention
  task automatic latency_probe(int count);
    dwb_packet packet;
    set_readies(READY_HIGH, 100);
    ingest[0].gap_percent = 0;
    ingest[1].gap_percent = 0;
    if (!model.enable) begin
      send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
      wait_quiet("enable before the latency probe");
    end
    for (int index = 0; index < count; index++) begin
      packet = data_packet(index % 2, content_anywhere());
      send(packet);
      wait_quiet("a latency probe block");
    end
  endtask

  // keeps both ports busy with blocks; a share of them repeat recent contents
  task automatic feed(ref dwb_content pool [$], input int repeat_percent, input int ports = 3);
    dwb_content content;
    for (int port = 0; port < 2; port++) begin
      if (ports[port]) begin
        while (ingest[port].queue.size() < 2) begin
          if (pool.size() > 4 && random.percent(repeat_percent)) begin
            content = pool[random.below(pool.size())];
          end else begin
            content = fresh_content();
            pool.push_back(content);
            if (pool.size() > 48) begin
              void'(pool.pop_front());
            end
          end
          send(data_packet(port, content));
        end
      end
    end
  endtask

  // the mapping engine: invalidates a share of the misses it was told about, from the descriptor
  // beats alone
  function automatic void mapping_engine(int invalidate_percent, int noise_percent);
    logic [95:0] miss;
    while (scoreboard.observed_misses.size() > 0) begin
      miss = scoreboard.observed_misses.pop_front();
      if (random.percent(invalidate_percent)) begin
        invalidate(miss[95:32], miss[7:0]);
      end
    end
    if (random.percent(noise_percent) && invalidations.queue.size() < 4) begin
      invalidate_noise();
    end
  endfunction

  // tests

  task automatic test_workload();
    dwb_content pool [$];
    dwb_packet packet;
    longint window_start;
    longint window_end;
    longint beats_start;
    longint beats_end;
    start_up();
    set_readies(READY_HIGH, 100);
    // port 1 starts later, so the two ports end their blocks in different cycles
    packet = data_packet(1, fresh_content());
    packet.start_cycle = cycle + 45;
    send(packet);
    window_start = cycle + 1500;
    window_end = window_start + 10000;
    beats_start = 0;
    while (cycle < window_end) begin
      feed(pool, 40);
      mapping_engine(35, 6);
      @(negedge clk);
      if (cycle == window_start) begin
        beats_start = ingest_beats[0] + ingest_beats[1];
      end
    end
    beats_end = ingest_beats[0] + ingest_beats[1];
    ingest_figure = int'((beats_end - beats_start) * 1000 / (window_end - window_start));
    $display("workload: %0d beats in %0d cycles, %0d blocks, %0d invalidations", beats_end - beats_start,
             window_end - window_start, blocks_started, invalidations_accepted);
    wait_quiet("the workload to drain");
    if (scoreboard.hits == 0 || scoreboard.misses == 0) begin
      fail($sformatf("workload is not mixed: %0d hits, %0d misses", scoreboard.hits, scoreboard.misses));
    end
  endtask

  task automatic release_pair(dwb_packet first, dwb_packet second, int offset);
    longint base;
    wait_until_holding(3, 0);
    base = cycle + 2;
    first.release_cycle = base + (offset < 0 ? -offset : 0);
    second.release_cycle = base + (offset > 0 ? offset : 0);
  endtask

  task automatic test_ordering();
    int offsets [8] = '{0, 1, 2, 3, 5, -1, -2, 9};
    int invalidation_offsets [8] = '{2, 0, -1, -2, -3, -4, -5, -8};
    dwb_content content;
    dwb_content other;
    dwb_content contents [6];
    dwb_packet first;
    dwb_packet second;
    dwb_packet third;
    dwb_packet sequence_packets [6];
    dwb_invalidation_item item;
    logic [2:0] kinds [2];
    logic [31:0] values [2];
    logic [31:0] stored;
    logic [31:0] predicted;
    logic [95:0] miss;
    longint accepted;
    start_up();

    // identical blocks on both ports: same cycle, back to back and further apart
    foreach (offsets[index]) begin
      content = content_at(index % FP_BANKS, random.below(256));
      first = data_packet(0, content);
      second = data_packet(1, content);
      first.hold_last = 1;
      second.hold_last = 1;
      send(first);
      send(second);
      release_pair(first, second, offsets[index]);
      wait_quiet("identical blocks");
      void'(seen(first.tag, kinds[0], values[0]));
      void'(seen(second.tag, kinds[1], values[1]));
      $display("case identical blocks: port 1 ends %0d cycles after port 0, kinds %0d and %0d, references %h and %h",
               last_of(second) - last_of(first), kinds[0], kinds[1], values[0], values[1]);
      if (!((kinds[0] == KIND_MISS && kinds[1] == KIND_HIT) || (kinds[0] == KIND_HIT && kinds[1] == KIND_MISS)) ||
          values[0] != values[1]) begin
        fail($sformatf("identical blocks %0d cycles apart did not give one insert and one hit naming its reference",
                       last_of(second) - last_of(first)));
      end
    end

    // identical blocks back to back on one port
    content = fresh_content();
    first = data_packet(0, content);
    second = data_packet(0, content);
    send(first);
    send(second);
    wait_quiet("identical blocks on one port");
    expect_kind(first, KIND_MISS, "identical blocks on port 0, first");
    expect_kind(second, KIND_HIT, "identical blocks on port 0, second");

    // two tags of one set ending together or close: the second insert sees the first one's row
    for (int offset = 0; offset < 4; offset++) begin
      content = content_anywhere();
      other = content_like(content);
      first = data_packet(0, content);
      second = data_packet(1, other);
      first.hold_last = 1;
      second.hold_last = 1;
      send(first);
      send(second);
      release_pair(first, second, offset == 3 ? -1 : offset);
      wait_quiet("one set, two tags");
      expect_kind(first, KIND_MISS, "one set, first tag");
      expect_kind(second, KIND_MISS, "one set, second tag");
      first = data_packet(1, content);
      second = data_packet(0, other);
      send(first);
      send(second);
      wait_quiet("one set, both again");
      expect_kind(first, KIND_HIT, "one set, first tag again");
      expect_kind(second, KIND_HIT, "one set, second tag again");
    end

    // replacement in one set: A B A C B A gives miss miss hit miss miss miss
    contents[0] = content_anywhere();
    contents[1] = content_like(contents[0]);
    contents[2] = content_like(contents[0]);
    sequence_packets[0] = data_packet(0, contents[0]);
    sequence_packets[1] = data_packet(0, contents[1]);
    sequence_packets[2] = data_packet(0, contents[0]);
    sequence_packets[3] = data_packet(0, contents[2]);
    sequence_packets[4] = data_packet(0, contents[1]);
    sequence_packets[5] = data_packet(0, contents[0]);
    foreach (sequence_packets[index]) begin
      send(sequence_packets[index]);
    end
    wait_quiet("replacement in one set");
    expect_kind(sequence_packets[0], KIND_MISS, "replacement A");
    expect_kind(sequence_packets[1], KIND_MISS, "replacement B");
    expect_kind(sequence_packets[2], KIND_HIT, "replacement A again");
    expect_kind(sequence_packets[3], KIND_MISS, "replacement C evicts B");
    expect_kind(sequence_packets[4], KIND_MISS, "replacement B evicts A");
    expect_kind(sequence_packets[5], KIND_MISS, "replacement A evicts C");

    // an invalidation against the next lookup of its entry, over offsets around the t <= L+3 rule
    foreach (invalidation_offsets[index]) begin
      content = content_at(index % FP_BANKS, random.below(256));
      first = data_packet(index % 2, content);
      send(first);
      wait_quiet("an entry to invalidate");
      stored = value_of(first);
      item = invalidation_item(content.fingerprint, stored[7:0]);
      item.hold = 1;
      invalidations.queue.push_back(item);
      second = data_packet(index % 2, content);
      second.hold_last = 1;
      send(second);
      wait_until_holding(index % 2 == 0 ? 1 : 2, 1);
      item.release_cycle = cycle + 12;
      second.release_cycle = cycle + 12 + invalidation_offsets[index];
      wait_quiet("an invalidation against a lookup");
      accepted = item.accept_cycle;
      void'(seen(second.tag, kinds[0], values[0]));
      $display("case invalidation at %0d, block ends at %0d (L - t = %0d): kind %0d", accepted, last_of(second),
               last_of(second) - accepted, kinds[0]);
      expect_kind(second, accepted <= last_of(second) + 3 ? KIND_MISS : KIND_HIT, "invalidation against a lookup");
    end

    // an invalidation with the wrong reference bits clears nothing
    content = fresh_content();
    first = data_packet(0, content);
    send(first);
    wait_quiet("an entry");
    stored = value_of(first);
    invalidate(content.fingerprint, stored[7:0] ^ 8'h01);
    settle(10);
    second = data_packet(1, content);
    send(second);
    wait_quiet("a lookup after a wrong invalidation");
    expect_kind(second, KIND_HIT, "wrong reference bits");

    // an invalidation of an entry whose insert has not taken effect yet clears nothing when it
    // takes effect first, and clears the entry when it comes after
    for (int later = 0; later < 2; later++) begin
      content = content_anywhere();
      predicted = model.next_reference;
      first = data_packet(0, content);
      first.hold_last = 1;
      send(first);
      item = invalidation_item(content.fingerprint, predicted[7:0]);
      item.hold = 1;
      invalidations.queue.push_back(item);
      wait_until_holding(1, 1);
      first.release_cycle = cycle + 2;
      item.release_cycle = cycle + 2 + (later ? 6 : 1);
      wait_quiet("an invalidation of an insert in flight");
      expect_kind(first, KIND_MISS, "insert in flight");
      if (value_of(first) != predicted) begin
        fail($sformatf("insert in flight got reference %h, predicted %h", value_of(first), predicted));
      end
      second = data_packet(1, content);
      send(second);
      wait_quiet("a lookup after an invalidation of an insert in flight");
      $display("case invalidation %0d cycles after the last beat of its insert: kind %0d",
               invalidations.last_accept_cycle - last_of(first), scoreboard.tag_kind[second.tag]);
      expect_kind(second, later ? KIND_MISS : KIND_HIT, "lookup after an invalidation of an insert in flight");
    end

    // two blocks ending together in different banks, one hit and one miss: distinct references
    for (int hit_port = 0; hit_port < 2; hit_port++) begin
      content = content_at(hit_port ? 6 : 1, random.below(256));
      first = data_packet(1 - hit_port, content);
      send(first);
      wait_quiet("an entry to hit");
      stored = value_of(first);
      other = content_at(hit_port ? 2 : 5, random.below(256));
      first = data_packet(hit_port, content);
      second = data_packet(1 - hit_port, other);
      first.hold_last = 1;
      second.hold_last = 1;
      send(first);
      send(second);
      predicted = model.next_reference;
      release_pair(hit_port == 0 ? first : second, hit_port == 0 ? second : first, 0);
      wait_quiet("a hit and a miss together");
      expect_kind(first, KIND_HIT, "hit beside a miss");
      expect_kind(second, KIND_MISS, "miss beside a hit");
      if (value_of(first) != stored) begin
        fail($sformatf("hit beside a miss names %h, stored %h", value_of(first), stored));
      end
      if (value_of(second) != predicted + (hit_port == 0 ? 32'd1 : 32'd0)) begin
        fail($sformatf("miss on port %0d beside a hit got reference %h, expected %h", 1 - hit_port,
                       value_of(second), predicted + (hit_port == 0 ? 32'd1 : 32'd0)));
      end
      $display("case hit on port %0d and miss on port %0d ending at %0d and %0d: references %h and %h",
               hit_port, 1 - hit_port, last_of(first), last_of(second), value_of(first), value_of(second));
    end

    // an invalidation built from the descriptor's second beat removes the entry
    content = fresh_content();
    first = data_packet(1, content);
    send(first);
    wait_quiet("an entry to invalidate from its descriptor");
    miss = 96'd0;
    while (scoreboard.observed_misses.size() > 0) begin
      miss = scoreboard.observed_misses.pop_front();
    end
    invalidate(miss[95:32], miss[7:0]);
    settle(8);
    second = data_packet(0, content);
    third = data_packet(1, content);
    send(second);
    wait_quiet("a lookup after the invalidation");
    send(third);
    wait_quiet("a second lookup after the invalidation");
    expect_kind(second, KIND_MISS, "lookup after an invalidation from the second beat");
    expect_kind(third, KIND_HIT, "lookup after the new insert");
  endtask

  // Blocks of two streams, port 1 ending offset cycles after port 0, so each pair meets at its bank
  // back to back.
  task automatic send_pairs(ref dwb_content first [$], ref dwb_content second [$], input int offset,
                            ref dwb_packet sent [$]);
    dwb_packet packet;
    longint base;
    wait_quiet("idle ports before a paired stream");
    base = cycle + 4;
    foreach (first[index]) begin
      packet = data_packet(0, first[index]);
      if (index == 0) begin
        packet.start_cycle = base;
      end
      send(packet);
      sent.push_back(packet);
      packet = data_packet(1, second[index]);
      if (index == 0) begin
        packet.start_cycle = base + offset;
      end
      send(packet);
      sent.push_back(packet);
    end
    wait_quiet("a paired stream");
  endtask

  task automatic test_table();
    int order [6] = '{0, 1, 0, 2, 1, 0};
    logic [2:0] outcome [6] = '{KIND_MISS, KIND_MISS, KIND_HIT, KIND_MISS, KIND_MISS, KIND_MISS};
    dwb_content sets [FP_BANKS][3];
    dwb_packet steps [6][FP_BANKS];
    dwb_packet packets [FP_BANKS][2];
    logic [31:0] references [FP_BANKS][2];
    dwb_content first [$];
    dwb_content second [$];
    dwb_content present [$];
    dwb_packet sent [$];
    dwb_packet packet;
    int set;
    int other;
    start_up();
    set_readies(READY_HIGH, 100);

    // replacement in one set of every bank: A B A C B A gives miss miss hit miss miss miss
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      sets[bank][0] = content_at(bank, random.below(256));
      sets[bank][1] = content_like(sets[bank][0]);
      sets[bank][2] = content_like(sets[bank][0]);
    end
    for (int step = 0; step < 6; step++) begin
      for (int bank = 0; bank < FP_BANKS; bank++) begin
        steps[step][bank] = data_packet((step * FP_BANKS + bank) % 2, sets[bank][order[step]]);
        send(steps[step][bank]);
      end
    end
    wait_quiet("replacement in every bank");
    for (int step = 0; step < 6; step++) begin
      for (int bank = 0; bank < FP_BANKS; bank++) begin
        expect_kind(steps[step][bank], outcome[step], $sformatf("replacement step %0d in bank %0d", step, bank));
      end
    end

    // invalidation of way 1, then of way 0, in every bank
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      sets[bank][0] = content_at(bank, random.below(256));
      sets[bank][1] = content_like(sets[bank][0]);
      packets[bank][0] = data_packet(bank % 2, sets[bank][0]);
      send(packets[bank][0]);
    end
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      packets[bank][1] = data_packet(bank % 2, sets[bank][1]);
      send(packets[bank][1]);
    end
    wait_quiet("two ways filled in every bank");
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      references[bank][0] = value_of(packets[bank][0]);
      references[bank][1] = value_of(packets[bank][1]);
      invalidate(sets[bank][1].fingerprint, references[bank][1][7:0]);
    end
    settle(20);
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      packets[bank][1] = data_packet(bank % 2, sets[bank][1]);
      packets[bank][0] = data_packet(1 - bank % 2, sets[bank][0]);
      send(packets[bank][1]);
      send(packets[bank][0]);
    end
    wait_quiet("lookups after invalidating way 1");
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      expect_kind(packets[bank][1], KIND_MISS, $sformatf("way 1 invalidated in bank %0d", bank));
      expect_kind(packets[bank][0], KIND_HIT, $sformatf("way 0 kept in bank %0d", bank));
      references[bank][1] = value_of(packets[bank][1]);
      invalidate(sets[bank][0].fingerprint, references[bank][0][7:0]);
    end
    settle(20);
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      packets[bank][0] = data_packet(bank % 2, sets[bank][0]);
      packets[bank][1] = data_packet(1 - bank % 2, sets[bank][1]);
      send(packets[bank][0]);
      send(packets[bank][1]);
    end
    wait_quiet("lookups after invalidating way 0");
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      expect_kind(packets[bank][0], KIND_MISS, $sformatf("way 0 invalidated in bank %0d", bank));
      expect_kind(packets[bank][1], KIND_HIT, $sformatf("way 1 kept in bank %0d", bank));
    end

    // Two lookups back to back in one bank whose sets differ in one bit: the second must read its own
    // set, not the first one's new row. The second's contents are already present, so it must hit.
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      for (int bit_index = 0; bit_index < 8; bit_index++) begin
        for (int direction = 0; direction < 2; direction++) begin
          set = random.below(256);
          set[bit_index] = direction[0];
          other = set ^ (1 << bit_index);
          first.push_back(content_at(bank, set));
          second.push_back(content_at(bank, other));
          present.push_back(second[second.size() - 1]);
        end
      end
    end
    foreach (present[index]) begin
      send(data_packet(index % 2, present[index]));
    end
    wait_quiet("entries for the forward checks");
    send_pairs(first, second, 1, sent);
    foreach (sent[index]) begin
      if (index % 2 == 1) begin
        expect_kind(sent[index], KIND_HIT, "second of two lookups in sets one bit apart");
      end
    end

    // two lookups back to back in one set: identical blocks give an insert and a hit, two tags of
    // one set both insert, for sets with every bit at 0 and at 1
    for (int offset = 0; offset < 2; offset++) begin
      first.delete();
      second.delete();
      sent.delete();
      for (int bank = 0; bank < FP_BANKS; bank++) begin
        set = random.below(256);
        first.push_back(content_at(bank, set));
        second.push_back(first[first.size() - 1]);
        first.push_back(content_at(bank, set));
        second.push_back(content_like(first[first.size() - 1]));
        first.push_back(content_at(bank, 255 - set));
        second.push_back(content_like(first[first.size() - 1]));
      end
      send_pairs(first, second, offset, sent);
      for (int index = 0; index < sent.size(); index += 2) begin
        expect_kind(sent[index], KIND_MISS, "first of two lookups in one set");
        expect_kind(sent[index + 1], (index / 2) % 3 == 0 ? KIND_HIT : KIND_MISS, "second of two lookups in one set");
      end
      foreach (second[index]) begin
        send(data_packet(index % 2, second[index]));
      end
      wait_quiet("lookups after two inserts in one set");
    end
  endtask

  task automatic test_latency();
    dwb_content first_content;
    dwb_content second_content;
    start_up();
    set_readies(READY_HIGH, 100);
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      first_content = content_at(bank, random.below(256));
      second_content = content_at(bank, random.below(256));
      send(data_packet(0, first_content));
      wait_quiet("a miss on port 0");
      send(data_packet(1, second_content));
      wait_quiet("a miss on port 1");
      send(data_packet(1, first_content));
      wait_quiet("a hit on port 1");
      send(data_packet(0, second_content));
      wait_quiet("a hit on port 0");
    end
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      if (scoreboard.bank_count[bank] == 0) begin
        fail($sformatf("bank %0d: no latency measured", bank));
      end
    end
  endtask

  // Ingest stalls with eight blocks in slots and at most one block per port waiting with two beats.
  function automatic void check_stall(string label, longint started);
    int used;
    int waiting;
    used = scoreboard.slots_in_use(waiting);
    if (used != SLOTS || blocks_started - started != SLOTS + waiting) begin
      fail($sformatf("%s: %0d blocks started, %0d hold slots and %0d wait, expected ingest to stall at %0d", label,
                     blocks_started - started, used, waiting, SLOTS));
    end
  endfunction

  task automatic test_backpressure();
    dwb_content pool [$];
    dwb_content zero;
    longint window_end;
    longint started;
    longint first_accept;
    longint accepted_start;
    int index;
    start_up();

    // random gaps and random ready inputs
    ingest[0].gap_percent = 20;
    ingest[1].gap_percent = 15;
    invalidations.gap_percent = 30;
    drain_ready[0].set(READY_RANDOM, 60);
    drain_ready[1].set(READY_RANDOM, 45);
    descriptor_ready.set(READY_RANDOM, 50);
    window_end = cycle + 3000;
    while (cycle < window_end) begin
      feed(pool, 35);
      mapping_engine(40, 10);
      @(negedge clk);
    end

    // every ready input toggling every cycle
    ingest[0].gap_percent = 0;
    ingest[1].gap_percent = 0;
    set_readies(READY_TOGGLE, 0);
    window_end = cycle + 2500;
    while (cycle < window_end) begin
      feed(pool, 35);
      mapping_engine(40, 10);
      @(negedge clk);
    end
    drain_ready[1].set(READY_HIGH, 100);
    window_end = cycle + 800;
    while (cycle < window_end) begin
      feed(pool, 35);
      @(negedge clk);
    end

    // slow drains under misses on both ports, so that slots are reused while blocks still drain
    descriptor_ready.set(READY_HIGH, 100);
    drain_ready[0].set(READY_RANDOM, 12);
    drain_ready[1].set(READY_RANDOM, 8);
    window_end = cycle + 2500;
    while (cycle < window_end) begin
      feed(pool, 0);
      @(negedge clk);
    end
    set_readies(READY_HIGH, 100);
    invalidations.gap_percent = 0;
    wait_quiet("the random phases to drain");

    // all-hit stream with dsc_ready low for 1,000 cycles beside a full invalidation stream
    zero = zero_content();
    send(data_packet(0, zero));
    wait_quiet("the zero block");
    descriptor_ready.set(READY_LOW, 0);
    started = blocks_started;
    accepted_start = invalidations_accepted;
    first_accept = -1;
    index = 0;
    window_end = cycle + 1000;
    while (cycle < window_end) begin
      for (int port = 0; port < 2; port++) begin
        while (ingest[port].queue.size() < 2) begin
          send(data_packet(port, zero));
        end
      end
      while (invalidations.queue.size() < 4) begin
        invalidate_bank(index % FP_BANKS);
        index++;
      end
      if (first_accept < 0 && invalidations_accepted > accepted_start) begin
        first_accept = cycle;
        accepted_start = invalidations_accepted;
      end
      @(negedge clk);
    end
    dsc_low_invalidation_figure = int'((invalidations_accepted - accepted_start) * 1000 / (cycle - first_accept));
    slots_used = scoreboard.slots_in_use(slots_waiting);
    $display("case all hits with dsc_ready low: %0d blocks started, %0d hold slots, %0d wait, invalidations %0d per 1,000 cycles",
             blocks_started - started, slots_used, slots_waiting, dsc_low_invalidation_figure);
    check_stall("all hits with dsc_ready low", started);
    if (dsc_low_invalidation_figure < 990) begin
      fail($sformatf("with dsc_ready low and eight hits pending, invalidations were accepted at %0d per 1,000 cycles",
                     dsc_low_invalidation_figure));
    end
    for (int port = 0; port < 2; port++) begin
      ingest[port].drop_waiting();
    end
    invalidations.queue.delete();
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("the held hits");

    // only misses with dsc_ready low and both drains ready
    descriptor_ready.set(READY_LOW, 0);
    started = blocks_started;
    window_end = cycle + 1000;
    while (cycle < window_end) begin
      for (int port = 0; port < 2; port++) begin
        while (ingest[port].queue.size() < 2) begin
          send(data_packet(port, fresh_content()));
        end
      end
      @(negedge clk);
    end
    slots_used = scoreboard.slots_in_use(slots_waiting);
    $display("case misses with dsc_ready low: %0d blocks started, %0d hold slots, %0d wait", blocks_started - started,
             slots_used, slots_waiting);
    check_stall("misses with dsc_ready low", started);
    for (int port = 0; port < 2; port++) begin
      ingest[port].drop_waiting();
    end
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("the held misses");
    mixed_sources(pool);
  endtask

  // Every source at once under a slow descriptor port and random drains: hits, misses, short and long
  // blocks on both ports, configuration reads on port 0 and invalidations, so that results of all
  // sources wait together in changing orders.
  task automatic mixed_sources(ref dwb_content pool [$]);
    longint window_end;
    int choice;
    int length;
    descriptor_ready.set(READY_RANDOM, 20);
    drain_ready[0].set(READY_RANDOM, 50);
    drain_ready[1].set(READY_RANDOM, 50);
    ingest[0].gap_percent = 5;
    ingest[1].gap_percent = 5;
    window_end = cycle + 4000;
    while (cycle < window_end) begin
      for (int port = 0; port < 2; port++) begin
        while (ingest[port].queue.size() < 2) begin
          choice = random.below(20);
          if (port == 0 && choice < 3) begin
            send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0));
          end else if (choice < 7) begin
            length = 1 + random.below(8);
            send(data_packet(port, fresh_content(), length));
          end else if (choice == 7) begin
            send(data_packet(port, fresh_content(), BLOCK_BEATS + 1 + random.below(4)));
          end else if (choice < 12 && pool.size() > 4) begin
            send(data_packet(port, pool[random.below(pool.size())]));
          end else begin
            pool.push_back(fresh_content());
            send(data_packet(port, pool[pool.size() - 1]));
          end
        end
      end
      mapping_engine(20, 5);
      @(negedge clk);
    end
    for (int port = 0; port < 2; port++) begin
      ingest[port].drop_waiting();
      ingest[port].gap_percent = 0;
    end
    set_readies(READY_HIGH, 100);
    wait_quiet("the mixed sources");
  endtask

  // acceptance rate of a queued stream, counted after the first few acceptances
  // Acceptance rate of a queued stream, counted after the first few acceptances. Sixteen entries
  // are invalidated from within the stream, so a lost or repeated invalidation shows in their
  // lookups afterwards.
  task automatic measure_invalidations(int count, int bank, bit with_ingest, output int figure);
    dwb_content pool [$];
    dwb_content targets [16];
    dwb_packet probes [16];
    logic [31:0] references [16];
    longint start_count;
    longint start_cycle;
    logic [63:0] fingerprint;
    int target;
    for (int index = 0; index < 16; index++) begin
      targets[index] = content_at(bank >= 0 ? bank : index % FP_BANKS, random.below(256));
      probes[index] = data_packet(index % 2, targets[index]);
      send(probes[index]);
    end
    wait_quiet("entries for an invalidation stream");
    for (int index = 0; index < 16; index++) begin
      references[index] = value_of(probes[index]);
    end
    // entry i sits in the stream where the round robin reaches its bank
    for (int index = 0; index < count; index++) begin
      target = index / (count / 16);
      if (index % (count / 16) == count / 32 + target % FP_BANKS) begin
        invalidate(targets[target].fingerprint, references[target][7:0]);
      end else begin
        fingerprint = random.next();
        if (bank >= 0) begin
          fingerprint[2:0] = 3'(bank);
        end else begin
          fingerprint[2:0] = 3'(index % FP_BANKS);
        end
        invalidate(fingerprint, 8'(random.next()));
      end
    end
    start_count = invalidations_accepted;
    while (invalidations_accepted < start_count + 32) begin
      if (with_ingest) begin
        feed(pool, 30);
      end
      @(negedge clk);
    end
    start_count = invalidations_accepted;
    start_cycle = cycle;
    while (invalidations.queue.size() > 0) begin
      if (with_ingest) begin
        feed(pool, 30);
      end
      @(negedge clk);
    end
    figure = int'((invalidations_accepted - start_count) * 1000 / (invalidations.last_accept_cycle - start_cycle));
    for (int port = 0; port < 2; port++) begin
      ingest[port].drop_waiting();
    end
    wait_quiet("an invalidation stream");
    for (int index = 0; index < 16; index++) begin
      probes[index] = data_packet(index % 2, targets[index]);
      send(probes[index]);
    end
    wait_quiet("lookups after an invalidation stream");
    for (int index = 0; index < 16; index++) begin
      expect_kind(probes[index], KIND_MISS, "lookup after its invalidation within a stream");
    end
  endtask

  task automatic test_invalidate();
    dwb_content content;
    dwb_packet first;
    dwb_packet second;
    dwb_packet third;
    dwb_invalidation_item item;
    logic [31:0] stored;
    longint accepted;
    int same_cycle;
    start_up();
    set_readies(READY_HIGH, 100);

    // rates
    measure_invalidations(2048, -1, 0, spread_figure);
    $display("case invalidations spread over the banks: %0d per 1,000 cycles", spread_figure);
    if (spread_figure < 1000) begin
      fail($sformatf("invalidations spread over the banks accepted at %0d per 1,000 cycles, not one per cycle",
                     spread_figure));
    end
    measure_invalidations(2048, -1, 1, spread_ingest_figure);
    $display("case invalidations spread over the banks at full ingest: %0d per 1,000 cycles", spread_ingest_figure);
    if (spread_ingest_figure < 1000) begin
      fail($sformatf("invalidations spread over the banks at full ingest accepted at %0d per 1,000 cycles, not one per cycle",
                     spread_ingest_figure));
    end
    measure_invalidations(1024, 3, 0, one_bank_figure);
    $display("case invalidations to one bank: %0d per 1,000 cycles", one_bank_figure);
    if (one_bank_figure < 495) begin
      fail($sformatf("invalidations to one bank accepted at %0d per 1,000 cycles, not one per two cycles", one_bank_figure));
    end

    // one bank's queue full while a same-fingerprint block ends in another bank with its invalidation
    same_cycle = 0;
    for (int attempt = 0; attempt < 12; attempt++) begin
      content = content_at(6, random.below(256));
      first = data_packet(attempt % 2, content);
      send(first);
      wait_quiet("an entry in bank 6");
      stored = value_of(first);
      second = data_packet(attempt % 2, content);
      second.hold_last = 1;
      send(second);
      wait_until_holding(attempt % 2 == 0 ? 1 : 2, 0);
      for (int index = 0; index < 24 + attempt; index++) begin
        invalidate_bank(3);
      end
      item = invalidation_item(content.fingerprint, stored[7:0]);
      item.hold = 1;
      invalidations.queue.push_back(item);
      while (!invalidations.holding) begin
        @(negedge clk);
      end
      item.release_cycle = cycle + 1 + attempt % 3;
      second.release_cycle = cycle + 1;
      for (int index = 0; index < 16; index++) begin
        invalidate_bank(3);
      end
      wait_quiet("an invalidation beside a full bank queue");
      accepted = invalidations.last_accept_cycle;
      $display("case invalidation for bank 6 beside a full bank 3 queue: block ends at %0d, invalidation taken at %0d, kind %0d",
               last_of(second), item.accept_cycle, scoreboard.tag_kind[second.tag]);
      if (last_of(second) == item.accept_cycle) begin
        same_cycle++;
      end
      expect_kind(second, item.accept_cycle <= last_of(second) + 3 ? KIND_MISS : KIND_HIT,
                  "lookup beside an invalidation stuck behind a full bank");
    end
    $display("case invalidation and block ending in the same cycle beside a full bank: %0d of 12 attempts", same_cycle);

    // an invalidation while a hit naming its reference waits: the hit still names it, later lookups miss
    content = fresh_content();
    first = data_packet(0, content);
    send(first);
    wait_quiet("an entry to hit");
    stored = value_of(first);
    descriptor_ready.set(READY_LOW, 0);
    second = data_packet(1, content);
    send(second);
    settle(180);
    invalidate(content.fingerprint, stored[7:0]);
    accepted = invalidations_accepted;
    settle(20);
    if (invalidations_accepted != accepted + 1) begin
      fail("an invalidation was not accepted while a hit descriptor waited");
    end
    third = data_packet(0, content);
    send(third);
    settle(300);
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("the held hit");
    expect_kind(second, KIND_HIT, "hit held while its entry is invalidated");
    if (value_of(second) != stored) begin
      fail($sformatf("held hit names %h, expected %h", value_of(second), stored));
    end
    expect_kind(third, KIND_MISS, "lookup after the invalidation of a held hit's entry");

    send(configuration_packet(OPCODE_READ, REGISTER_INVALIDATION_COUNT, 32'd0));
    wait_quiet("the invalidation count");
  endtask

  // The slot of a short block is free again once its error is taken and its staged beats are written.
  // With seven slots held by misses that cannot drain, a short block and the full miss after it share
  // the one free slot, so the miss is written where the short block's beats were staged. Drains then
  // free a slot or two, and misses fill up to seven again for the next round.
  task automatic reuse_after_short();
    dwb_packet packet;
    int port;
    set_readies(READY_HIGH, 100);
    drain_ready[0].set(READY_LOW, 0);
    drain_ready[1].set(READY_LOW, 0);
    for (int length = 1; length <= 6; length++) begin
      for (int phase = 0; phase < 4; phase += 3) begin
        while (scoreboard.slots_held < SLOTS - 1) begin
          send(data_packet(scoreboard.slots_held % 2, fresh_content()));
          wait_for_slots(0, "a miss to hold a slot");
        end
        port = (length + phase) % 2;
        packet = data_packet(port, fresh_content(), length);
        packet.start_phase = (phase + length) % 4;
        send(packet);
        send(data_packet(port, fresh_content()));
        wait_for_slots(SLOTS, "a short block's slot to be reused");
        drain_ready[0].set(READY_HIGH, 100);
        drain_ready[1].set(READY_HIGH, 100);
        while (scoreboard.slots_held >= SLOTS) begin
          @(negedge clk);
        end
        drain_ready[0].set(READY_LOW, 0);
        drain_ready[1].set(READY_LOW, 0);
      end
    end
    set_readies(READY_HIGH, 100);
    wait_quiet("slots reused after short blocks");
  endtask

  task automatic wait_for_slots(int count, string what);
    longint start;
    start = cycle;
    while (scoreboard.slots_held < count || !ingest[0].idle() || !ingest[1].idle() || packet_open[0] ||
           packet_open[1]) begin
      @(negedge clk);
      if (cycle - start > 3000) begin
        fail($sformatf("time-out waiting for %s", what));
        conclude();
      end
    end
  endtask

  task automatic test_errors();
    int short_lengths [7] = '{1, 2, 3, 4, 5, 64, 127};
    int long_lengths [4] = '{129, 130, 160, 300};
    logic [7:0] bad_words [12][2] = '{'{8'h00, 8'h00}, '{8'h03, 8'h00}, '{8'h80, 8'h01}, '{8'hFF, 8'h02},
                                      '{8'h01, 8'h06}, '{8'h01, 8'h10}, '{8'h01, 8'hFF}, '{8'h02, 8'h02},
                                      '{8'h02, 8'h03}, '{8'h02, 8'h04}, '{8'h02, 8'h05}, '{8'h02, 8'h80}};
    dwb_packet packet;
    dwb_packet full;
    dwb_content pool [$];
    longint window_end;
    start_up();
    set_readies(READY_HIGH, 100);

    // short blocks, each followed at once by a full block
    foreach (short_lengths[index]) begin
      for (int port = 0; port < 2; port++) begin
        send(data_packet(port, fresh_content(), short_lengths[index]));
        send(data_packet(port, fresh_content()));
      end
    end
    wait_quiet("short blocks");

    // one-beat block at each bank phase after a full block, then a full block at once; the full block
    // must drain exact, and slots are reused many times over
    for (int round = 0; round < 3; round++) begin
      for (int phase = 0; phase < 4; phase++) begin
        for (int port = 0; port < 2; port++) begin
          packet = data_packet(port, fresh_content());
          packet.start_phase = phase;
          send(packet);
          packet = data_packet(port, fresh_content(), 1);
          packet.start_cycle = 0;
          send(packet);
          full = data_packet(port, fresh_content());
          send(full);
        end
      end
    end
    for (int port = 0; port < 2; port++) begin
      for (int phase = 0; phase < 4; phase++) begin
        packet = data_packet(port, fresh_content(), 1);
        packet.start_phase = phase;
        send(packet);
        send(data_packet(port, fresh_content()));
        packet = data_packet(port, fresh_content(), 1);
        send(packet);
        send(data_packet(port, fresh_content()));
      end
      wait_quiet("one-beat blocks");
    end
    reuse_after_short();

    // long blocks, each followed at once by a full block, with the drains held back at random
    drain_ready[0].set(READY_RANDOM, 40);
    drain_ready[1].set(READY_RANDOM, 30);
    foreach (long_lengths[index]) begin
      for (int port = 0; port < 2; port++) begin
        send(data_packet(port, fresh_content(), long_lengths[index]));
        send(data_packet(port, fresh_content()));
      end
    end
    wait_quiet("long blocks");
    set_readies(READY_HIGH, 100);

    // bad configuration packets, with port 1 streaming good blocks beside them
    window_end = cycle + 200;
    foreach (bad_words[index]) begin
      send(configuration_packet(bad_words[index][0], bad_words[index][1], 32'(random.next())));
    end
    send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0, 2));
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'h0BAD_0BAD, 3));
    send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0));
    send(data_packet(0, fresh_content(), 7));
    send(data_packet(0, fresh_content()));
    while (!ingest[0].idle()) begin
      feed(pool, 20, 2);
      @(negedge clk);
    end
    ingest[1].drop_waiting();
    wait_quiet("bad configuration packets");
    send(configuration_packet(OPCODE_READ, REGISTER_ERROR_COUNT, 32'd0));
    send(configuration_packet(OPCODE_READ, REGISTER_NEXT_REF, 32'd0));
    wait_quiet("the error count");
  endtask

  // Port 1 is port 0 without configuration, and the buffer crossbar gives requester k bank
  // (t + k) mod 4 at cycle t. The same stream on port 1, started three cycles after port 0, meets
  // every bank turn at the same point, so its beats must be taken exactly three cycles later. A
  // stream has at most three blocks and its full blocks hit, so that no port waits for a slot.
  task automatic mirrored_streams(dwb_content content, int lengths [$], int phase);
    dwb_packet packet;
    longint base;
    string shape;
    wait_quiet("idle ports before mirrored streams");
    accepts_port0.delete();
    accepts_port1.delete();
    log_accepts = 1;
    base = cycle + 4 + phase;
    for (int port = 0; port < 2; port++) begin
      foreach (lengths[index]) begin
        if (lengths[index] == BLOCK_BEATS) begin
          packet = data_packet(port, content);
        end else begin
          packet = data_packet(port, fresh_content(), lengths[index]);
        end
        if (index == 0) begin
          packet.start_cycle = base + 3 * port;
        end
        send(packet);
      end
    end
    wait_quiet("mirrored streams");
    log_accepts = 0;
    shape = "";
    foreach (lengths[index]) begin
      shape = {shape, $sformatf(" %0d", lengths[index])};
    end
    if (accepts_port0.size() != accepts_port1.size()) begin
      fail($sformatf("mirrored streams of blocks of%s beats from phase %0d: port 0 took %0d beats, port 1 %0d", shape,
                     phase, accepts_port0.size(), accepts_port1.size()));
      return;
    end
    foreach (accepts_port0[index]) begin
      if (accepts_port1[index] != accepts_port0[index] + 3) begin
        fail($sformatf("mirrored streams of blocks of%s beats from phase %0d: beat %0d taken at %0d on port 0 and at %0d on port 1, expected %0d",
                       shape, phase, index, accepts_port0[index], accepts_port1[index], accepts_port0[index] + 3));
        return;
      end
    end
  endtask

  // Short blocks of one to seven beats between full blocks on both ports at once, so that each
  // port's staging fills from every bank phase. Every full block misses and drains, so a beat lost
  // in staging shows in the drain data. Then the ports are compared on the same streams from each
  // phase: a full block, a short block and a full block, and two short blocks and a full block.
  task automatic test_staging();
    int length;
    longint window_end;
    dwb_content content;
    int lengths [$];
    start_up();
    set_readies(READY_HIGH, 100);
    window_end = cycle + 20000;
    while (cycle < window_end) begin
      for (int port = 0; port < 2; port++) begin
        while (ingest[port].queue.size() < 2) begin
          if (random.percent(50)) begin
            length = 1 + random.below(7);
            send(data_packet(port, fresh_content(), length));
          end else begin
            send(data_packet(port, fresh_content()));
          end
        end
      end
      @(negedge clk);
    end
    for (int port = 0; port < 2; port++) begin
      ingest[port].drop_waiting();
    end
    wait_quiet("runs of short blocks");

    content = fresh_content();
    send(data_packet(0, content));
    wait_quiet("the entry that the mirrored full blocks hit");
    for (int first = 1; first <= 7; first++) begin
      for (int phase = 0; phase < 4; phase++) begin
        lengths = '{BLOCK_BEATS, first, BLOCK_BEATS};
        mirrored_streams(content, lengths, phase);
        for (int second = 1; second <= 7; second++) begin
          lengths = '{first, second, BLOCK_BEATS};
          mirrored_streams(content, lengths, phase);
        end
      end
    end
  endtask

  // Results of two sources that complete close together: port 0's answer, error, miss or hit against
  // port 1's miss or error, with last beats from 10 cycles before to 10 cycles after, first with
  // dsc_ready high and then with it low until both wait.
  task automatic meeting_results();
    dwb_packet first;
    dwb_packet second;
    dwb_content stored;
    stored = fresh_content();
    send(data_packet(1, stored));
    wait_quiet("an entry to hit");
    for (int held = 0; held < 2; held++) begin
      for (int kind = 0; kind < 4; kind++) begin
        for (int error = 0; error < 2; error++) begin
          for (int offset = -10; offset <= 10; offset += held ? 5 : 1) begin
            case (kind)
              0: first = configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0);
              1: first = data_packet(0, fresh_content(), 3);
              2: first = data_packet(0, fresh_content());
              default: first = data_packet(0, stored);
            endcase
            second = error ? data_packet(1, fresh_content(), 5) : data_packet(1, fresh_content());
            first.hold_last = 1;
            second.hold_last = 1;
            if (held) begin
              descriptor_ready.set(READY_LOW, 0);
            end
            send(first);
            send(second);
            release_pair(first, second, offset);
            if (held) begin
              settle(40);
              descriptor_ready.set(READY_HIGH, 100);
            end
            wait_quiet("results that meet");
          end
        end
      end
    end
  endtask

  // Four answers with dsc_ready low, then eight port 1 blocks that take every slot and complete
  // behind them while the answers still wait, so each answer entry is older than the result of
  // each slot. An answer whose packet was taken before a block's first beat leaves before that
  // block's result, and the answers leave in stream order.
  task automatic answers_before_results();
    dwb_packet answers [4];
    dwb_packet blocks [8];
    longint last_answer;
    descriptor_ready.set(READY_LOW, 0);
    foreach (answers[index]) begin
      answers[index] = configuration_packet(OPCODE_READ, REGISTER_NEXT_REF, 32'd0);
      send(answers[index]);
    end
    settle(40);
    foreach (blocks[index]) begin
      blocks[index] = data_packet(1, fresh_content());
      send(blocks[index]);
    end
    settle(BLOCK_BEATS * 8 + 60);
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("answers held ahead of results");
    last_answer = -1;
    foreach (answers[index]) begin
      if (!descriptor_cycle.exists(answers[index].tag) || !configuration_cycle.exists(answers[index].tag)) begin
        fail($sformatf("answer for tag %h never left", answers[index].tag));
        continue;
      end
      if (descriptor_cycle[answers[index].tag] <= last_answer) begin
        fail($sformatf("answer for tag %h left out of stream order", answers[index].tag));
      end
      last_answer = descriptor_cycle[answers[index].tag];
      foreach (blocks[block]) begin
        if (first_beat_cycle.exists(blocks[block].tag) && descriptor_cycle.exists(blocks[block].tag) &&
            configuration_cycle[answers[index].tag] < first_beat_cycle[blocks[block].tag] &&
            descriptor_cycle[blocks[block].tag] < descriptor_cycle[answers[index].tag]) begin
          fail($sformatf("result of tag %h left at %0d, before the answer for tag %h, whose packet was taken at %0d before the block began",
                         blocks[block].tag, descriptor_cycle[blocks[block].tag], answers[index].tag,
                         configuration_cycle[answers[index].tag]));
        end
      end
    end
  endtask

  task automatic test_config();
    dwb_packet held;
    dwb_packet packets [4];
    dwb_content content;
    dwb_content pool [$];
    longint start;
    longint window_end;
    logic [31:0] stored;
    int choice;
    int length;
    wait_walk();
    set_readies(READY_HIGH, 100);

    // reset values, and ENABLE = 0: port 0 discards data, port 1 holds
    for (int address = 0; address < 6; address++) begin
      send(configuration_packet(OPCODE_READ, 8'(address), 32'(random.next())));
    end
    held = data_packet(1, fresh_content());
    send(held);
    send(data_packet(0, fresh_content()));
    send(data_packet(0, fresh_content(), 5));
    send(data_packet(0, fresh_content(), 140));
    start = cycle;
    while (cycle < start + 600) begin
      @(negedge clk);
      if (ingest[1].current != null && ingest[1].beat_index > 0) begin
        fail("port 1 took a beat while ENABLE is 0");
        break;
      end
    end
    if (ingest[1].current == null || ingest[1].beat_index != 0) begin
      fail("port 1 block did not wait for ENABLE");
    end

    // writes: NEXT_REF near the wrap, CONTROL with every bit set reads back as 1
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'hFFFF_FFFD));
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'hFFFF_FFFF));
    send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0));
    wait_quiet("the held port 1 block");
    expect_kind(held, KIND_MISS, "port 1 block after ENABLE");
    for (int index = 0; index < 4; index++) begin
      packets[index] = data_packet(0, fresh_content());
      send(packets[index]);
    end
    wait_quiet("blocks over the reference wrap");
    if (value_of(held) != 32'hFFFF_FFFD || value_of(packets[0]) != 32'hFFFF_FFFE ||
        value_of(packets[1]) != 32'hFFFF_FFFF || value_of(packets[2]) != 32'h0000_0000 ||
        value_of(packets[3]) != 32'h0000_0001) begin
      fail("references across the wrap of NEXT_REF");
    end

    // stream order on port 0: a NEXT_REF write between two blocks back to back
    packets[0] = data_packet(0, fresh_content());
    packets[1] = data_packet(0, fresh_content());
    send(packets[0]);
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'h00AB_C000));
    send(packets[1]);
    wait_quiet("a NEXT_REF write between two blocks");
    if (value_of(packets[0]) != 32'h0000_0002 || value_of(packets[1]) != 32'h00AB_C000) begin
      fail($sformatf("NEXT_REF write between two blocks: references %h and %h, expected 00000002 and 00abc000",
                     value_of(packets[0]), value_of(packets[1])));
    end

    // ENABLE written off and on between blocks back to back
    packets[0] = data_packet(0, fresh_content());
    packets[1] = data_packet(0, fresh_content());
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd0));
    send(packets[0]);
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
    send(packets[1]);
    wait_quiet("ENABLE off and on between blocks");
    expect_kind(packets[0], KIND_ERROR, "block while ENABLE is 0");
    expect_kind(packets[1], KIND_MISS, "block after ENABLE");

    // port 1 held again while ENABLE is 0
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd0));
    wait_quiet("ENABLE off");
    held = data_packet(1, fresh_content());
    send(held);
    settle(300);
    if (ingest[1].current == null || ingest[1].beat_index != 0) begin
      fail("port 1 took a block after ENABLE was written 0");
    end
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
    wait_quiet("port 1 after ENABLE");
    expect_kind(held, KIND_MISS, "port 1 block after ENABLE again");

    // a hit names the stored reference, not NEXT_REF
    content = fresh_content();
    packets[0] = data_packet(1, content);
    send(packets[0]);
    wait_quiet("an entry");
    stored = value_of(packets[0]);
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'h0F00_0000));
    wait_quiet("a NEXT_REF write");
    packets[1] = data_packet(0, content);
    send(packets[1]);
    wait_quiet("a hit after a NEXT_REF write");
    expect_kind(packets[1], KIND_HIT, "hit after a NEXT_REF write");
    if (value_of(packets[1]) != stored) begin
      fail($sformatf("hit names %h, stored reference %h", value_of(packets[1]), stored));
    end

    // counters and NEXT_REF after known traffic
    for (int index = 0; index < 5; index++) begin
      invalidate_noise();
    end
    invalidate(content.fingerprint, stored[7:0]);
    wait_quiet("invalidations");
    for (int address = 1; address < 6; address++) begin
      send(configuration_packet(OPCODE_READ, 8'(address), 32'd0));
    end
    wait_quiet("counter reads");

    // results, answers and errors held while dsc_ready is low leave in completion order (seven
    // blocks, so every one has a slot)
    descriptor_ready.set(READY_LOW, 0);
    for (int index = 0; index < 2; index++) begin
      send(data_packet(0, fresh_content()));
      send(data_packet(1, fresh_content()));
    end
    send(data_packet(1, fresh_content(), 3));
    send(configuration_packet(OPCODE_READ, REGISTER_HIT_COUNT, 32'd0));
    send(data_packet(0, fresh_content(), 130));
    send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0));
    send(data_packet(0, fresh_content()));
    settle(900);
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("held results, answers and errors");

    // answers held while dsc_ready is low: port 0 holds packets while the answer queue is full
    descriptor_ready.set(READY_LOW, 0);
    start = configuration_packets;
    for (int index = 0; index < 8; index++) begin
      send(configuration_packet(OPCODE_READ, REGISTER_CONTROL, 32'd0));
    end
    settle(200);
    $display("case answers held: %0d of 8 configuration packets taken while dsc_ready was low",
             configuration_packets - start);
    if (configuration_packets - start >= 8) begin
      fail("port 0 took every configuration packet while no answer could leave");
    end
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("the held answers");

    answers_before_results();

    // hits, misses, errors and answers mixed under a random dsc_ready, so that results of every
    // source complete close together and wait behind each other
    descriptor_ready.set(READY_RANDOM, 35);
    window_end = cycle + 3000;
    while (cycle < window_end) begin
      for (int port = 0; port < 2; port++) begin
        while (ingest[port].queue.size() < 2) begin
          choice = random.below(10);
          if (port == 0 && choice < 2) begin
            send(configuration_packet(OPCODE_READ, choice == 0 ? REGISTER_CONTROL : REGISTER_HIT_COUNT, 32'd0));
          end else if (port == 0 && choice == 2) begin
            send(configuration_packet(OPCODE_WRITE, REGISTER_HIT_COUNT, 32'd0));
          end else if (choice < 5) begin
            length = 1 + random.below(6);
            send(data_packet(port, fresh_content(), length));
          end else if (choice < 7 && pool.size() > 0) begin
            content = pool[random.below(pool.size())];
            send(data_packet(port, content));
          end else begin
            content = fresh_content();
            pool.push_back(content);
            send(data_packet(port, content));
          end
        end
      end
      @(negedge clk);
    end
    for (int port = 0; port < 2; port++) begin
      ingest[port].drop_waiting();
    end
    descriptor_ready.set(READY_HIGH, 100);
    wait_quiet("the mixed results");
    meeting_results();
  endtask

  // counters across the carry into their high halves, from counts that the internal bench deposits
  task automatic deposit_count(logic [15:0] high, logic [15:0] low);
    for (int counter = 0; counter < 4; counter++) begin
      deposit_value[counter] = {high, low};
      scoreboard.counter_base[counter] = {high, low} - 32'(model.counter_value(counter));
    end
    deposit_pending = 1;
    while (deposit_pending) begin
      @(negedge clk);
    end
    $display("case counters deposited at %h", {high, low});
  endtask

  task automatic read_counters(string what);
    for (int address = REGISTER_HIT_COUNT; address <= REGISTER_HIT_COUNT + 3; address++) begin
      send(configuration_packet(OPCODE_READ, 8'(address), 32'd0));
    end
    wait_quiet(what);
  endtask

  // Each step adds one hit, one miss, one error and one invalidation, so every counter crosses
  // the carry at the second step.
  task automatic test_carry();
    dwb_content content;
    logic [15:0] highs [2] = '{16'h7FFF, 16'hFFFF};
    if (!internal_bench) begin
      fail("test carry deposits counts, which only the internal bench can do");
      return;
    end
    start_up();
    set_readies(READY_HIGH, 100);
    content = fresh_content();
    send(data_packet(0, content));
    wait_quiet("the first entry");
    foreach (highs[round]) begin
      settle(COUNTER_WINDOW);
      deposit_count(highs[round], 16'hFFFE);
      read_counters("counter reads after the deposit");
      for (int step = 0; step < 3; step++) begin
        send(data_packet(step % 2, content));
        content = fresh_content();
        send(data_packet(1 - step % 2, content));
        send(data_packet(0, fresh_content(), 3));
        invalidate_noise();
        wait_quiet("one event of each counter");
        settle(COUNTER_WINDOW);
        read_counters($sformatf("counter reads after step %0d", step));
      end
    end
  endtask

  task automatic test_reset();
    dwb_packet packet;
    dwb_packet first_after [2];
    dwb_packet held;
    dwb_content saved [4];
    dwb_content pool [$];
    dwb_invalidation_item item;
    logic [63:0] fingerprint;
    dwb_packet checks [4];
    longint rise;
    longint window_end;
    int length;
    int errors_before;
    logic [31:0] stored;

    // power-up: a reset of the minimum length from whatever state, with an access on every input in
    // the first cycle after it
    first_after[0] = data_packet(0, fresh_content());
    first_after[1] = data_packet(1, fresh_content());
    first_after[0].start_cycle = 8;
    first_after[1].start_cycle = 8;
    send(first_after[0]);
    send(first_after[1]);
    fingerprint = random.next();
    item = invalidation_item(fingerprint, 8'(random.next()));
    item.start_cycle = 8;
    invalidations.queue.push_back(item);
    set_readies(READY_HIGH, 100);
    wait_walk();
    wait_until(1, "the first accesses");
    expect_kind(first_after[0], KIND_ERROR, "port 0 block before ENABLE");
    if (ingest[1].current == null || ingest[1].beat_index != 0) begin
      fail("port 1 block presented after reset was taken before ENABLE");
    end
    if (item.accept_cycle < walk_done_cycle) begin
      fail("invalidation taken before the table walk ended");
    end
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'h7000_0000));
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
    wait_quiet("the port 1 block after ENABLE");
    expect_kind(first_after[1], KIND_MISS, "port 1 block after ENABLE");

    // a table filled in several sets after a walk from any state: each set fills from way 0 with
    // age as the table requires
    for (int bank = 0; bank < FP_BANKS; bank++) begin
      saved[0] = content_at(bank, random.below(256));
      saved[1] = content_like(saved[0]);
      saved[2] = content_like(saved[0]);
      checks[0] = data_packet(bank % 2, saved[0]);
      checks[1] = data_packet(bank % 2, saved[1]);
      checks[2] = data_packet(bank % 2, saved[2]);
      checks[3] = data_packet(bank % 2, saved[1]);
      foreach (checks[index]) begin
        send(checks[index]);
      end
    end
    wait_quiet("sets filled after the walk");

    // mid-traffic resets of the minimum length with every ready input held low
    for (int round = 0; round < 2; round++) begin
      ingest[0].gap_percent = 10;
      set_readies(READY_RANDOM, 70);
      window_end = cycle + 700 + 131 * round;
      while (cycle < window_end) begin
        feed(pool, 30);
        mapping_engine(50, 10);
        @(negedge clk);
      end
      set_readies(READY_LOW, 0);
      window_end = cycle + 150;
      while (cycle < window_end) begin
        feed(pool, 30);
        @(negedge clk);
      end
      foreach (pool[index]) begin
        if (model.table_state.present(pool[index].fingerprint, stored)) begin
          saved[round] = pool[index];
        end
      end
      ingest[0].flush();
      ingest[1].flush();
      invalidations.flush();
      access_after_reset(8, 0, first_after[1], item);
      reset_dut(8, rise);
      wait_walk();
      settle(100);
      if (drn0_tvalid !== 1'b0 || drn1_tvalid !== 1'b0 || dsc_valid !== 1'b0) begin
        fail("a valid output is high after a reset with every ready input low");
      end
      set_readies(READY_HIGH, 100);
      settle(50);
      ingest[0].gap_percent = 0;
      enable_traffic(32'(random.next()));
      check_access_after_reset(first_after[1], item);
    end

    // contents inserted before a reset miss after it
    checks[0] = data_packet(0, saved[0]);
    checks[1] = data_packet(1, saved[1]);
    send(checks[0]);
    send(checks[1]);
    wait_quiet("lookups after reset");
    expect_kind(checks[0], KIND_MISS, "content from before the reset");
    expect_kind(checks[1], KIND_MISS, "content from before the reset");

    // reset while both ports are in the middle of a block; the host then finishes its blocks and
    // configures, so port 0 discards the rest with code 2 and port 1 sends it as a short block
    packet = data_packet(0, fresh_content());
    held = data_packet(1, fresh_content());
    send(packet);
    send(held);
    while (ingest[0].beat_index < 60 || ingest[0].current != packet) begin
      @(negedge clk);
    end
    errors_before = scoreboard.errors;
    reset_dut(8, rise);
    send(configuration_packet(OPCODE_WRITE, REGISTER_NEXT_REF, 32'h0000_0100));
    send(configuration_packet(OPCODE_WRITE, REGISTER_CONTROL, 32'd1));
    wait_walk();
    wait_quiet("the blocks cut by reset");
    $display("case reset in the middle of a block: %0d error descriptors after it", scoreboard.errors - errors_before);
    if (scoreboard.errors - errors_before != 2) begin
      fail($sformatf("the rests of two blocks cut by reset gave %0d error descriptors, expected 2",
                     scoreboard.errors - errors_before));
    end
    checks[0] = data_packet(0, fresh_content());
    send(checks[0]);
    wait_quiet("a block after the reset in the middle of a block");
    expect_kind(checks[0], KIND_MISS, "block after the reset in the middle of a block");

    // reset during the table walk, and a longer reset, each with accesses in the first cycle after it
    access_after_reset(8, 1, first_after[1], item);
    first_after[0] = after_reset_port0;
    reset_dut(8, rise);
    settle(100);
    reset_dut(8, rise);
    wait_walk();
    wait_until(1, "the accesses after a reset during the walk");
    expect_kind(first_after[0], KIND_ERROR, "port 0 block after a reset during the walk, before ENABLE");
    length = 20 + random.below(20);
    access_after_reset(length, 1, first_after[1], item);
    first_after[0] = after_reset_port0;
    reset_dut(length, rise);
    wait_walk();
    wait_until(1, "the accesses after a longer reset");
    expect_kind(first_after[0], KIND_ERROR, "port 0 block after a longer reset, before ENABLE");
    enable_traffic(32'(random.next()));
    check_access_after_reset(first_after[1], item);
  endtask

  // Accesses presented from the first cycle in which rst_n is high again: a block on port 1 (and one
  // on port 0 when asked), and an invalidation. Called in the cycle the reset is requested.
  dwb_packet after_reset_port0;

  task automatic access_after_reset(int length, bit port0, output dwb_packet held, output dwb_invalidation_item item);
    longint first_high;
    logic [63:0] fingerprint;
    first_high = cycle + length + 1;
    if (port0) begin
      after_reset_port0 = data_packet(0, fresh_content());
      after_reset_port0.start_cycle = first_high;
      send(after_reset_port0);
    end
    held = data_packet(1, fresh_content());
    held.start_cycle = first_high;
    send(held);
    fingerprint = random.next();
    item = invalidation_item(fingerprint, 8'(random.next()));
    item.start_cycle = first_high;
    invalidations.queue.push_back(item);
  endtask

  function automatic void check_access_after_reset(dwb_packet held, dwb_invalidation_item item);
    expect_kind(held, KIND_MISS, "port 1 block presented in the first cycle after reset, taken after ENABLE");
    if (item.accept_cycle < walk_done_cycle) begin
      fail("invalidation presented in the first cycle after reset was taken before the table walk ended");
    end
  endfunction

  initial begin
    logic [63:0] driver_seed;
    model = new(FP_BANKS);
    report = new();
    scoreboard = new(model, report);
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    trace = $test$plusargs("trace");
    driver_seed = 64'(seed) ^ 64'hD0B0_0000_0000_0000;
    random = new(driver_seed);
    driver_seed = random.next();
    ingest[0] = new(0, driver_seed);
    driver_seed = random.next();
    ingest[1] = new(1, driver_seed);
    driver_seed = random.next();
    invalidations = new(driver_seed);
    driver_seed = random.next();
    drain_ready[0] = new(driver_seed);
    driver_seed = random.next();
    drain_ready[1] = new(driver_seed);
    driver_seed = random.next();
    descriptor_ready = new(driver_seed);
    begin
      logic [63:0] table_value;
      logic [63:0] bitwise_value;
      if (!model.crc.check(table_value, bitwise_value)) begin
        fail($sformatf("CRC-64 check value: table %h, bitwise %h, expected 62ec59e3f1a4f00a", table_value, bitwise_value));
      end else begin
        $display("CRC-64 check value %h", table_value);
      end
    end
    $display("test %s seed %0d", test_name, seed);
    case (test_name)
      "workload": begin
        test_code = 16'hA001;
        test_workload();
      end
      "ordering": begin
        test_code = 16'hA002;
        test_ordering();
      end
      "latency": begin
        test_code = 16'hA003;
        test_latency();
      end
      "table": begin
        test_code = 16'hA009;
        test_table();
      end
      "backpressure": begin
        test_code = 16'hA004;
        test_backpressure();
      end
      "invalidate": begin
        test_code = 16'hA005;
        test_invalidate();
      end
      "errors": begin
        test_code = 16'hA006;
        test_errors();
      end
      "config": begin
        test_code = 16'hA007;
        test_config();
      end
      "staging": begin
        test_code = 16'hA00A;
        test_staging();
      end
      "carry": begin
        test_code = 16'hA00B;
        test_carry();
      end
      "reset": begin
        test_code = 16'hA008;
        test_reset();
      end
      default: begin
        fail($sformatf("unknown test %s", test_name));
        conclude();
      end
    endcase
    latency_probe(4);
    wait_quiet("the end of the test");
    conclude();
  end

endmodule
