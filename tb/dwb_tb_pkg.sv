package dwb_tb_pkg;

  import dwb_model_pkg::*;

  // last beat to descriptor taken, idle bank and dsc_ready high (interface timing table)
  localparam int IDLE_LATENCY = 10;
  localparam int LATENCY_BOUND = 12;

  localparam int READY_HIGH = 0;
  localparam int READY_LOW = 1;
  localparam int READY_RANDOM = 2;
  localparam int READY_TOGGLE = 3;

  // Counter deposits. Only the internal bench can force registers, so the bench sets
  // deposit_pending and that bench forces the counters and clears it.
  bit internal_bench = 0;
  bit deposit_pending = 0;
  logic [3:0][31:0] deposit_value;

  class dwb_random;
    logic [63:0] state;

    function new(logic [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 64'd0) begin
        state = 64'd1;
      end
      for (int index = 0; index < 4; index++) begin
        void'(next());
      end
    endfunction

    function logic [63:0] next();
      state = state ^ (state >> 12);
      state = state ^ (state << 25);
      state = state ^ (state >> 27);
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int below(int limit);
      logic [63:0] value;
      value = next();
      return int'((value >> 20) % 64'(limit));
    endfunction

    function bit percent(int chance);
      return below(100) < chance;
    endfunction
  endclass

  function automatic logic [63:0] mix64(logic [63:0] value);
    value = value + 64'h9E37_79B9_7F4A_7C15;
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  // block contents from a seed; seed 0 is the zero-filled block
  class dwb_content;
    logic [63:0] seed;
    logic [63:0] patch;
    logic [63:0] fingerprint;

    function new(dwb_crc64 crc, logic [63:0] content_seed);
      seed = content_seed;
      patch = 64'd0;
      compute(crc);
    endfunction

    function beat_t beat(int index);
      beat_t value;
      if (seed == 64'd0) begin
        value = '0;
      end else begin
        for (int word = 0; word < 4; word++) begin
          value[64*word +: 64] = mix64(seed ^ (64'(index) << 2) ^ 64'(word));
        end
      end
      if (index == BLOCK_BEATS - 1) begin
        value[255:192] = value[255:192] ^ patch;
      end
      return value;
    endfunction

    function void compute(dwb_crc64 crc);
      logic [63:0] state;
      state = crc.start();
      for (int index = 0; index < BLOCK_BEATS; index++) begin
        state = crc.update_beat(state, beat(index));
      end
      fingerprint = crc.finish(state);
    endfunction

    // changes the last eight bytes so that the fingerprint becomes target
    function bit retarget(dwb_crc64 crc, logic [63:0] target);
      patch = patch ^ crc.solve_last_bytes(fingerprint ^ target);
      compute(crc);
      return fingerprint == target;
    endfunction
  endclass

  class dwb_packet;
    int port;
    int length;
    bit destination;
    logic [63:0] tag;
    dwb_content content;
    beat_t word;
    logic [63:0] noise;
    bit hold_last;
    longint release_cycle;
    longint start_cycle;
    int start_phase;
    int id;

    function new(int packet_port, int beats, logic [63:0] packet_tag);
      port = packet_port;
      length = beats;
      destination = 0;
      tag = packet_tag;
      content = null;
      word = '0;
      noise = mix64(packet_tag ^ 64'h5A5A);
      hold_last = 0;
      release_cycle = -1;
      start_cycle = 0;
      start_phase = -1;
      id = 0;
    endfunction

    function beat_t beat(int index);
      beat_t value;
      if (content != null && index < BLOCK_BEATS) begin
        return content.beat(index);
      end
      if (content == null && index == 0) begin
        return word;
      end
      for (int part = 0; part < 4; part++) begin
        value[64*part +: 64] = mix64(noise ^ (64'(index) << 8) ^ 64'(part));
      end
      return value;
    endfunction
  endclass

  class dwb_report;
    int failures;
    int limit;
    longint now;

    function new();
      failures = 0;
      limit = 40;
      now = 0;
    endfunction

    function void fail(string message);
      failures++;
      if (failures <= limit) begin
        $display("ERROR cycle %0d: %s", now, message);
      end
    endfunction

    function void note(string message);
      $display("NOTE cycle %0d: %s", now, message);
    endfunction
  endclass

  class dwb_ingest_driver;
    int port;
    dwb_packet queue [$];
    dwb_packet current;
    int beat_index;
    bit valid;
    beat_t data;
    logic [63:0] user;
    bit last;
    bit destination;
    int gap_percent;
    bit holding;
    dwb_random random;
    longint accepted_beats;

    function new(int driver_port, logic [63:0] seed);
      port = driver_port;
      random = new(seed);
      current = null;
      beat_index = 0;
      valid = 0;
      data = '0;
      user = '0;
      last = 0;
      destination = 0;
      gap_percent = 0;
      holding = 0;
      accepted_beats = 0;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0 && !valid;
    endfunction

    function void push(dwb_packet packet);
      queue.push_back(packet);
    endfunction

    // drops the packets not yet started; the one being sent goes on
    function void drop_waiting();
      queue.delete();
    endfunction

    function void flush();
      queue.delete();
      current = null;
      valid = 0;
      holding = 0;
    endfunction

    // called at every edge; accepted is the transfer at this edge
    function void step(longint now, bit accepted);
      if (accepted && valid) begin
        accepted_beats++;
        beat_index++;
        valid = 0;
        if (beat_index >= current.length) begin
          current = null;
        end
      end
      if (valid) begin
        return;
      end
      if (current == null) begin
        if (queue.size() == 0) begin
          return;
        end
        if (queue[0].start_cycle > now) begin
          return;
        end
        if (queue[0].start_phase >= 0 && ((now + 1) % 4) != longint'(queue[0].start_phase)) begin
          return;
        end
        current = queue.pop_front();
        beat_index = 0;
      end
      if (current.hold_last && beat_index == current.length - 1 &&
          (current.release_cycle < 0 || now < current.release_cycle)) begin
        holding = 1;
        return;
      end
      holding = 0;
      if (gap_percent > 0 && !current.hold_last && random.percent(gap_percent)) begin
        return;
      end
      valid = 1;
      data = current.beat(beat_index);
      last = (beat_index == current.length - 1);
      if (beat_index == 0) begin
        user = current.tag;
        destination = current.destination;
      end else begin
        user = random.next();
        destination = random.next() >> 63;
      end
    endfunction
  endclass

  class dwb_invalidation_item;
    logic [71:0] data;
    bit hold;
    longint release_cycle;
    longint start_cycle;
    longint accept_cycle;

    function new(logic [71:0] value);
      data = value;
      hold = 0;
      release_cycle = -1;
      start_cycle = 0;
      accept_cycle = -1;
    endfunction
  endclass

  class dwb_invalidation_driver;
    dwb_invalidation_item queue [$];
    dwb_invalidation_item current;
    bit valid;
    logic [71:0] data;
    int gap_percent;
    bit holding;
    dwb_random random;
    longint accepted_count;
    longint last_accept_cycle;

    function new(logic [63:0] seed);
      random = new(seed);
      current = null;
      valid = 0;
      data = '0;
      gap_percent = 0;
      holding = 0;
      accepted_count = 0;
      last_accept_cycle = -1;
    endfunction

    function bit idle();
      return current == null && queue.size() == 0 && !valid;
    endfunction

    function void flush();
      queue.delete();
      current = null;
      valid = 0;
      holding = 0;
    endfunction

    function void step(longint now, bit accepted);
      if (accepted && valid) begin
        accepted_count++;
        last_accept_cycle = now;
        current.accept_cycle = now;
        valid = 0;
        current = null;
      end
      if (valid) begin
        return;
      end
      if (current == null) begin
        if (queue.size() == 0 || queue[0].start_cycle > now) begin
          return;
        end
        current = queue.pop_front();
      end
      if (current.hold && (current.release_cycle < 0 || now < current.release_cycle)) begin
        holding = 1;
        return;
      end
      holding = 0;
      if (gap_percent > 0 && !current.hold && random.percent(gap_percent)) begin
        return;
      end
      valid = 1;
      data = current.data;
    endfunction
  endclass

  class dwb_ready_driver;
    int mode;
    int chance;
    bit value;
    dwb_random random;

    function new(logic [63:0] seed);
      random = new(seed);
      mode = READY_HIGH;
      chance = 50;
      value = 0;
    endfunction

    function void set(int ready_mode, int ready_chance);
      mode = ready_mode;
      chance = ready_chance;
    endfunction

    function bit step();
      case (mode)
        READY_HIGH: value = 1;
        READY_LOW: value = 0;
        READY_RANDOM: value = random.percent(chance);
        default: value = !value;
      endcase
      return value;
    endfunction
  endclass

  // queues inside unpacked arrays of a class lose entries in one simulator, so each source's queue
  // sits in an object of its own
  class dwb_descriptor_list;
    dwb_expected_descriptor items [$];

    // kept in stream order; only the answer queue receives entries out of that order
    function void push(dwb_expected_descriptor item);
      int position;
      position = items.size();
      while (position > 0 && item.source == SOURCE_ANSWER && items[position - 1].stream_index > item.stream_index) begin
        position--;
      end
      items.insert(position, item);
    endfunction

    function void remove(int position);
      items.delete(position);
    endfunction

    function void clear();
      items.delete();
    endfunction
  endclass

  class dwb_scoreboard;
    dwb_model model;
    dwb_report report;
    dwb_descriptor_list queues [SOURCES];
    dwb_expected_descriptor second_pending;
    dwb_expected_drain drains [$];
    dwb_expected_drain active [2];
    int active_beat [2];
    bit active_unknown [2];
    longint next_first_valid [2];
    dwb_expected_drain last_started [2];
    dwb_expected_drain finished [$];
    dwb_block blocks [$];

    // held until the last drain beat is taken, so a slot counted free here is free in the block
    int slots_held;
    int slots_peak;
    longint dsc_ready_low_cycle;
    longint accept_cycles [$];
    int latency_max;
    int latency_count;
    int contended_count;
    int bank_latency [MAX_BANKS];
    int bank_count [MAX_BANKS];
    int hits;
    int misses;
    int answers;
    int errors;
    logic [2:0] tag_kind [logic [63:0]];
    logic [31:0] tag_value [logic [63:0]];
    logic [95:0] observed_misses [$];

    // deposited count less the model's events, by counter
    logic [31:0] counter_base [4];

    function new(dwb_model reference_model, dwb_report reporter);
      model = reference_model;
      report = reporter;
      for (int source = 0; source < SOURCES; source++) begin
        queues[source] = new();
      end
      latency_max = -1;
      latency_count = 0;
      contended_count = 0;
      for (int bank = 0; bank < MAX_BANKS; bank++) begin
        bank_latency[bank] = -1;
        bank_count[bank] = 0;
      end
      hits = 0;
      misses = 0;
      answers = 0;
      errors = 0;
      flush();
    endfunction

    // everything in flight is lost with a reset
    function void flush();
      for (int source = 0; source < SOURCES; source++) begin
        queues[source].clear();
      end
      second_pending = null;
      drains.delete();
      finished.delete();
      blocks.delete();
      for (int port = 0; port < 2; port++) begin
        active[port] = null;
        active_beat[port] = 0;
        active_unknown[port] = 0;
        next_first_valid[port] = -1;
        last_started[port] = null;
      end
      slots_held = 0;
      slots_peak = 0;
      dsc_ready_low_cycle = -1;
      accept_cycles.delete();
      observed_misses.delete();
      foreach (counter_base[counter]) begin
        counter_base[counter] = 32'd0;
      end
    endfunction

    function void collect();
      while (model.new_descriptors.size() > 0) begin
        dwb_expected_descriptor item;
        item = model.new_descriptors.pop_front();
        queues[item.source].push(item);
      end
      while (model.new_drains.size() > 0) begin
        drains.push_back(model.new_drains.pop_front());
      end
    endfunction

    function int outstanding();
      int total;
      collect();
      total = drains.size();
      for (int source = 0; source < SOURCES; source++) begin
        total += queues[source].items.size();
      end
      if (second_pending != null) begin
        total++;
      end
      for (int port = 0; port < 2; port++) begin
        if (active[port] != null || active_unknown[port]) begin
          total++;
        end
      end
      return total;
    endfunction

    function void take_slot(dwb_block block);
      block.holds_slot = 1;
      slots_held++;
      if (slots_held > slots_peak) begin
        slots_peak = slots_held;
      end
      blocks.push_back(block);
      while (blocks.size() > 256) begin
        void'(blocks.pop_front());
      end
    endfunction

    // A miss stops holding its slot once both descriptor beats were taken and at most nine of its
    // beats are left at its drain, since the slot may go while those beats wait in the drain pipeline.
    function bit counts_slot(dwb_block block);
      if (!block.holds_slot || block.released) begin
        return 0;
      end
      if (!block.descriptor_done) begin
        return 1;
      end
      return block.miss && block.drain_beats < BLOCK_BEATS - DRAIN_PIPELINE_BEATS;
    endfunction

    // The newest block of a port with at most two beats taken may be waiting for a slot in the input
    // buffer, so it is counted apart.
    function bit waiting(dwb_block block, bit newest);
      return newest && block.beats.size() <= WAITING_BEATS;
    endfunction

    function int slots_in_use(output int waiting_blocks);
      bit newer_seen [2];
      bit newest;
      int count;
      count = 0;
      waiting_blocks = 0;
      newer_seen[0] = 0;
      newer_seen[1] = 0;
      for (int index = blocks.size() - 1; index >= 0; index--) begin
        newest = !newer_seen[blocks[index].port];
        newer_seen[blocks[index].port] = 1;
        if (counts_slot(blocks[index])) begin
          if (waiting(blocks[index], newest)) begin
            waiting_blocks++;
          end else begin
            count++;
          end
        end
      end
      return count;
    endfunction

    function string held_slots();
      string text;
      bit newer_seen [2];
      bit newest;
      text = "";
      newer_seen[0] = 0;
      newer_seen[1] = 0;
      for (int index = blocks.size() - 1; index >= 0; index--) begin
        newest = !newer_seen[blocks[index].port];
        newer_seen[blocks[index].port] = 1;
        if (counts_slot(blocks[index])) begin
          text = {$sformatf("\n    tag %h port %0d beats %0d first %0d last %0d %s descriptor %0d drained %0d%s",
                            blocks[index].tag, blocks[index].port, blocks[index].beats.size(),
                            blocks[index].first_cycle, blocks[index].last_cycle,
                            blocks[index].hit ? "hit" : (blocks[index].miss ? "miss" : "other"),
                            blocks[index].descriptor_done, blocks[index].drain_beats,
                            waiting(blocks[index], newest) ? " waiting" : ""), text};
        end
      end
      return text;
    endfunction

    function void release_check(dwb_block block);
      if (block == null || !block.holds_slot || block.released) begin
        return;
      end
      if (block.descriptor_done && (!block.miss || block.drain_done)) begin
        block.released = 1;
        slots_held--;
      end
    endfunction

    function void record_latency(dwb_expected_descriptor item, longint now);
      int latency;
      bit contended;
      latency = int'(now - item.last_cycle);
      contended = 0;
      if (model.bank_busy(item.bank, item.key_cycle, item.block.id)) begin
        contended = 1;
      end
      if (model.lookup_near(item.block.id, item.last_cycle)) begin
        contended = 1;
      end
      if (dsc_ready_low_cycle >= item.last_cycle) begin
        contended = 1;
      end
      foreach (accept_cycles[index]) begin
        if (accept_cycles[index] > item.last_cycle && accept_cycles[index] < now) begin
          contended = 1;
        end
      end
      if (contended) begin
        contended_count++;
        return;
      end
      latency_count++;
      if (latency > latency_max) begin
        latency_max = latency;
      end
      bank_count[item.bank]++;
      if (latency > bank_latency[item.bank]) begin
        bank_latency[item.bank] = latency;
      end
      if (latency > LATENCY_BOUND) begin
        report.fail($sformatf("descriptor latency %0d cycles without contention, over the bound of %0d: %s",
                              latency, LATENCY_BOUND, item.describe()));
      end else if (latency != IDLE_LATENCY) begin
        report.fail($sformatf("descriptor latency %0d cycles without contention, the interface gives %0d: %s",
                              latency, IDLE_LATENCY, item.describe()));
      end
    endfunction

    function string heads();
      string text;
      text = "";
      for (int source = 0; source < SOURCES; source++) begin
        if (queues[source].items.size() > 0) begin
          text = {text, $sformatf(" [source %0d: %s]", source, queues[source].items[0].describe())};
        end
      end
      if (text == "") begin
        text = " none";
      end
      return text;
    endfunction

    function string show(logic [2:0] kind, logic [95:0] data);
      return $sformatf("kind %0d data %h_%h", kind, data[95:32], data[31:0]);
    endfunction

    function void descriptor(longint now, logic [2:0] kind, logic [95:0] data);
      dwb_expected_descriptor item;
      int source;
      int position;
      collect();
      if (second_pending != null) begin
        item = second_pending;
        second_pending = null;
        if (kind != KIND_MISS_FINGERPRINT || data != {item.fingerprint, item.value}) begin
          report.fail($sformatf("second beat of %s: expected kind 1 data %h_%h, seen %s",
                                item.describe(), item.fingerprint, item.value, show(kind, data)));
        end else begin
          observed_misses.push_back(data);
        end
        item.block.descriptor_done = 1;
        release_check(item.block);
        accept_cycles.push_back(now);
        return;
      end
      case (kind)
        KIND_MISS, KIND_HIT: begin
          source = -1;
          position = -1;
          for (int port = 0; port < 2; port++) begin
            if (source < 0) begin
              foreach (queues[port].items[index]) begin
                if (position < 0 && queues[port].items[index].kind == kind && queues[port].items[index].tag == data[95:32] &&
                    queues[port].items[index].value == data[31:0]) begin
                  position = index;
                end
              end
              if (position >= 0) begin
                source = port;
              end
            end
          end
          if (source < 0) begin
            report.fail($sformatf("unexpected descriptor %s; expected heads:%s", show(kind, data), heads()));
          end else begin
            item = queues[source].items[position];
            if (position != 0) begin
              report.fail($sformatf("descriptor %s out of order on port %0d: %s was due first",
                                    item.describe(), source, queues[source].items[0].describe()));
            end
            queues[source].remove(position);
            foreach (queues[1 - source].items[index]) begin
              if (model.must_precede(queues[1 - source].items[index], item)) begin
                report.fail($sformatf("descriptor order: %s left before %s, whose result completes first",
                                      item.describe(), queues[1 - source].items[index].describe()));
              end
            end
            record_latency(item, now);
            tag_kind[item.tag] = kind;
            tag_value[item.tag] = item.value;
            if (kind == KIND_MISS) begin
              misses++;
              second_pending = item;
            end else begin
              hits++;
              item.block.descriptor_done = 1;
              release_check(item.block);
            end
          end
        end
        KIND_ANSWER: begin
          answers++;
          check_queue_head(SOURCE_ANSWER, kind, data, now);
        end
        KIND_ERROR: begin
          errors++;
          tag_kind[data[95:32]] = kind;
          tag_value[data[95:32]] = data[31:0];
          if (data[31:8] != 24'd0) begin
            report.fail($sformatf("error descriptor with nonzero bits 31:8: %s", show(kind, data)));
          end
          case (data[7:0])
            CODE_LENGTH: begin
              if (queues[SOURCE_ERROR0].items.size() > 0 && queues[SOURCE_ERROR0].items[0].tag == data[95:32]) begin
                check_queue_head(SOURCE_ERROR0, kind, data, now);
              end else begin
                check_queue_head(SOURCE_ERROR1, kind, data, now);
              end
            end
            CODE_DISABLED: check_queue_head(SOURCE_ANSWER, kind, data, now);
            CODE_CONFIGURATION: check_queue_head(SOURCE_BAD_CONFIGURATION, kind, data, now);
            default: report.fail($sformatf("error descriptor with unknown code: %s", show(kind, data)));
          endcase
        end
        default: begin
          report.fail($sformatf("descriptor of a kind never sent: %s", show(kind, data)));
        end
      endcase
      accept_cycles.push_back(now);
      while (accept_cycles.size() > 64) begin
        void'(accept_cycles.pop_front());
      end
    endfunction

    // A lookup result in an idle bank completes eight cycles after its last beat. An answer or an
    // error cannot complete before its packet's beat was taken, so an idle lookup that completed
    // earlier must leave first.
    function void check_completed_before(dwb_expected_descriptor item);
      for (int port = 0; port < 2; port++) begin
        foreach (queues[port].items[index]) begin
          if (queues[port].items[index].last_cycle + RESULT_OFFSET < item.last_cycle &&
              !model.bank_busy(queues[port].items[index].bank, queues[port].items[index].key_cycle,
                               queues[port].items[index].block.id)) begin
            report.fail($sformatf("descriptor order: %s left before %s, whose result completed at %0d",
                                  item.describe(), queues[port].items[index].describe(),
                                  queues[port].items[index].last_cycle + RESULT_OFFSET));
          end
        end
      end
    endfunction

    function bit fits(dwb_expected_descriptor item, logic [2:0] kind, logic [95:0] data, longint now);
      logic [31:0] low;
      logic [31:0] high;
      if (item.kind != kind || item.tag != data[95:32]) begin
        return 0;
      end
      if (item.counter >= 0) begin
        model.counter_range(item.counter, item.read_cycle, now, low, high);
        return data[31:0] - counter_base[item.counter] >= low && data[31:0] - counter_base[item.counter] <= high;
      end
      return item.value == data[31:0];
    endfunction

    function void check_queue_head(int source, logic [2:0] kind, logic [95:0] data, longint now);
      dwb_expected_descriptor item;
      logic [31:0] low;
      logic [31:0] high;
      if (queues[source].items.size() == 0) begin
        report.fail($sformatf("unexpected descriptor %s; expected heads:%s", show(kind, data), heads()));
        return;
      end
      item = queues[source].items[0];
      check_completed_before(item);
      if (!fits(item, kind, data, now)) begin
        if (item.counter >= 0) begin
          model.counter_range(item.counter, item.read_cycle, now, low, high);
          report.fail($sformatf("descriptor %s, expected %s with a value from %0d to %0d",
                                show(kind, data), item.describe(), low + counter_base[item.counter],
                                high + counter_base[item.counter]));
        end else begin
          report.fail($sformatf("descriptor %s, expected %s", show(kind, data), item.describe()));
        end
        foreach (queues[source].items[index]) begin
          if (index > 0 && fits(queues[source].items[index], kind, data, now)) begin
            report.note($sformatf("it matches entry %0d of the same queue, so the order differs", index));
          end
        end
      end
      queues[source].remove(0);
      if (item.block != null) begin
        item.block.descriptor_done = 1;
        release_check(item.block);
      end
    endfunction

    function void drain_valid(int port, longint now);
      if (active[port] == null && !active_unknown[port] && next_first_valid[port] < 0) begin
        next_first_valid[port] = now;
      end
    endfunction

    function void drain_beat(int port, longint now, beat_t data, logic [95:0] user, bit last);
      dwb_expected_drain item;
      int position;
      collect();
      if (active_unknown[port]) begin
        if (last) begin
          active_unknown[port] = 0;
        end
        return;
      end
      if (active[port] == null) begin
        position = -1;
        foreach (drains[index]) begin
          if (position < 0 && drains[index].tag == user[95:32] && drains[index].block_reference == user[31:0]) begin
            position = index;
          end
        end
        if (position < 0) begin
          report.fail($sformatf("drain %0d: unexpected block tuser %h_%h (beat data %h)", port, user[95:32],
                                user[31:0], data[63:0]));
          next_first_valid[port] = -1;
          if (!last) begin
            active_unknown[port] = 1;
          end
          return;
        end
        item = drains[position];
        drains.delete(position);
        if (last_started[port] != null && model.must_precede(descriptor_of(item), descriptor_of(last_started[port]))) begin
          report.fail($sformatf("drain %0d: block tag %h reference %h started after tag %h reference %h, against the lookup order",
                                port, item.tag, item.block_reference, last_started[port].tag, last_started[port].block_reference));
        end
        item.port = port;
        item.first_valid_cycle = next_first_valid[port] >= 0 ? next_first_valid[port] : now;
        next_first_valid[port] = -1;
        last_started[port] = item;
        active[port] = item;
        active_beat[port] = 0;
      end
      item = active[port];
      if (user != {item.tag, item.block_reference}) begin
        report.fail($sformatf("drain %0d: beat %0d of tag %h reference %h has tuser %h_%h", port, active_beat[port],
                              item.tag, item.block_reference, user[95:32], user[31:0]));
      end
      if (data != item.block.beats[active_beat[port]]) begin
        report.fail($sformatf("drain %0d: beat %0d of tag %h reference %h has data %h, expected %h", port,
                              active_beat[port], item.tag, item.block_reference, data, item.block.beats[active_beat[port]]));
      end
      if (last != (active_beat[port] == BLOCK_BEATS - 1)) begin
        report.fail($sformatf("drain %0d: beat %0d of tag %h reference %h has tlast %0d", port, active_beat[port],
                              item.tag, item.block_reference, last));
      end
      active_beat[port]++;
      item.block.drain_beats = active_beat[port];
      if (last || active_beat[port] == BLOCK_BEATS) begin
        if (active_beat[port] != BLOCK_BEATS) begin
          report.fail($sformatf("drain %0d: block tag %h reference %h ended after %0d beats", port, item.tag,
                                item.block_reference, active_beat[port]));
        end
        item.last_accept_cycle = now;
        item.block.drain_done = 1;
        release_check(item.block);
        finished.push_back(item);
        active[port] = null;
      end
    endfunction

    // a stand-in descriptor for order questions about drains
    function dwb_expected_descriptor descriptor_of(dwb_expected_drain drain);
      dwb_expected_descriptor item;
      int source;
      source = drain.block.port == 0 ? SOURCE_LOOKUP0 : SOURCE_LOOKUP1;
      item = new(source, KIND_MISS, drain.tag, drain.block_reference);
      item.last_cycle = drain.block.last_cycle;
      item.key_cycle = drain.key_cycle;
      item.bank = drain.bank;
      item.port = drain.block.port;
      item.block = drain.block;
      return item;
    endfunction

    // A block drained on port 1 while port 0 was free for the whole time from its result to its
    // first beat should have taken port 0.
    function void check_drain_ports();
      longint window_start;
      longint window_end;
      bit port0_busy;
      foreach (finished[index]) begin
        if (finished[index].port == 1) begin
          window_start = finished[index].block.last_cycle + RESULT_OFFSET;
          window_end = finished[index].first_valid_cycle - 1;
          if (window_end > window_start + 2) begin
            port0_busy = 0;
            foreach (finished[other]) begin
              if (finished[other].port == 0 && finished[other].first_valid_cycle - 16 <= window_end &&
                  finished[other].last_accept_cycle + 8 >= window_start) begin
                port0_busy = 1;
              end
            end
            if (!port0_busy) begin
              report.fail($sformatf("drain: block tag %h reference %h went to drain 1 while drain 0 was free from cycle %0d to %0d",
                                    finished[index].tag, finished[index].block_reference, window_start, window_end));
            end
          end
        end
      end
      finished.delete();
    endfunction

    function void list_outstanding();
      collect();
      for (int source = 0; source < SOURCES; source++) begin
        foreach (queues[source].items[index]) begin
          report.fail($sformatf("descriptor never seen: %s", queues[source].items[index].describe()));
        end
      end
      if (second_pending != null) begin
        report.fail($sformatf("second beat never seen: %s", second_pending.describe()));
      end
      foreach (drains[index]) begin
        report.fail($sformatf("drain never started: tag %h reference %h (last beat %0d)", drains[index].tag,
                              drains[index].block_reference, drains[index].block.last_cycle));
      end
      for (int port = 0; port < 2; port++) begin
        if (active[port] != null) begin
          report.fail($sformatf("drain %0d stopped at beat %0d of tag %h reference %h", port, active_beat[port],
                                active[port].tag, active[port].block_reference));
        end
      end
    endfunction
  endclass

endpackage
