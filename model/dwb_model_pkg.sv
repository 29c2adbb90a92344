package dwb_model_pkg;

  typedef logic [255:0] beat_t;

  localparam int BLOCK_BEATS = 128;
  localparam int SLOTS = 8;
  // a block waiting for a slot, and a drained block's beats still in the drain pipeline
  localparam int WAITING_BEATS = 2;
  localparam int DRAIN_PIPELINE_BEATS = 9;
  localparam int MAX_BANKS = 8;

  localparam logic [2:0] KIND_MISS = 3'd0;
  localparam logic [2:0] KIND_MISS_FINGERPRINT = 3'd1;
  localparam logic [2:0] KIND_HIT = 3'd2;
  localparam logic [2:0] KIND_ANSWER = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;

  localparam logic [7:0] CODE_LENGTH = 8'd1;
  localparam logic [7:0] CODE_DISABLED = 8'd2;
  localparam logic [7:0] CODE_CONFIGURATION = 8'd3;

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;

  localparam logic [7:0] REGISTER_CONTROL = 8'h00;
  localparam logic [7:0] REGISTER_NEXT_REF = 8'h01;
  localparam logic [7:0] REGISTER_HIT_COUNT = 8'h02;
  localparam logic [7:0] REGISTER_MISS_COUNT = 8'h03;
  localparam logic [7:0] REGISTER_ERROR_COUNT = 8'h04;
  localparam logic [7:0] REGISTER_INVALIDATION_COUNT = 8'h05;

  // descriptor sources, each one delivered in its own order
  localparam int SOURCE_LOOKUP0 = 0;
  localparam int SOURCE_LOOKUP1 = 1;
  localparam int SOURCE_ERROR0 = 2;
  localparam int SOURCE_ERROR1 = 3;
  localparam int SOURCE_ANSWER = 4;
  localparam int SOURCE_BAD_CONFIGURATION = 5;
  localparam int SOURCES = 6;

  // counters by register address minus 2
  localparam int COUNTER_HIT = 0;
  localparam int COUNTER_MISS = 1;
  localparam int COUNTER_ERROR = 2;
  localparam int COUNTER_INVALIDATION = 3;

  // event ranks within one cycle at the table
  localparam int RANK_INVALIDATION = 0;
  localparam int RANK_LOOKUP0 = 1;
  localparam int RANK_LOOKUP1 = 2;
  localparam int RANK_CONFIGURATION = 3;

  // pipeline offsets from the accepting edge
  localparam int LOOKUP_QUEUE_OFFSET = 5;
  localparam int INVALIDATION_QUEUE_OFFSET = 2;
  localparam int CONFIGURATION_OFFSET = 5;
  localparam int RESULT_OFFSET = 8;

  // a busy bank can hold a result back by about this much
  localparam int BUSY_WINDOW = 64;
  // a counter read may miss events this close to it
  localparam int COUNTER_WINDOW = 16;
  // port 1 blocks this close to a configuration packet have a free order
  localparam int PORT1_WINDOW = 4;

  class dwb_crc64;
    localparam logic [63:0] POLYNOMIAL = 64'h42F0_E1EB_A9EA_3693;

    logic [63:0] byte_table [256];
    logic [63:0] last_bytes_solution [64];
    bit solvable;

    function new();
      for (int value = 0; value < 256; value++) begin
        byte_table[value] = reference_byte(64'd0, 8'(value));
      end
      build_solution();
    endfunction

    // bitwise form of one byte, most significant bit first
    function logic [63:0] reference_byte(logic [63:0] state, logic [7:0] data);
      logic feedback;
      for (int bit_index = 7; bit_index >= 0; bit_index--) begin
        feedback = state[63] ^ data[bit_index];
        state = {state[62:0], 1'b0};
        if (feedback) begin
          state = state ^ POLYNOMIAL;
        end
      end
      return state;
    endfunction

    function logic [63:0] update_byte(logic [63:0] state, logic [7:0] data);
      return {state[55:0], 8'd0} ^ byte_table[state[63:56] ^ data];
    endfunction

    function logic [63:0] update_beat(logic [63:0] state, beat_t beat);
      for (int index = 0; index < 32; index++) begin
        state = update_byte(state, beat[8*index +: 8]);
      end
      return state;
    endfunction

    function logic [63:0] start();
      return '1;
    endfunction

    function logic [63:0] finish(logic [63:0] state);
      return state ^ '1;
    endfunction

    function logic [63:0] fingerprint(beat_t beats [$]);
      logic [63:0] state;
      state = start();
      foreach (beats[index]) begin
        state = update_beat(state, beats[index]);
      end
      return finish(state);
    endfunction

    // check value of ASCII "123456789", both with the table and bit by bit
    function bit check(output logic [63:0] table_value, output logic [63:0] bitwise_value);
      logic [63:0] table_state;
      logic [63:0] bitwise_state;
      table_state = start();
      bitwise_state = start();
      for (int index = 0; index < 9; index++) begin
        table_state = update_byte(table_state, 8'h31 + 8'(index));
        bitwise_state = reference_byte(bitwise_state, 8'h31 + 8'(index));
      end
      table_value = finish(table_state);
      bitwise_value = finish(bitwise_state);
      return table_value == 64'h62EC_59E3_F1A4_F00A && bitwise_value == table_value && solvable;
    endfunction

    // Changing bit i of the last eight bytes (byte i/8 of them, bit i%8) changes the fingerprint of a
    // message of fixed length by the CRC of that change alone, from a zero state.
    function logic [63:0] last_bytes_effect(logic [63:0] change);
      logic [63:0] state;
      state = 64'd0;
      for (int index = 0; index < 8; index++) begin
        state = update_byte(state, change[8*index +: 8]);
      end
      return state;
    endfunction

    function void build_solution();
      logic [63:0] vector [64];
      logic [63:0] combination [64];
      logic [63:0] swap;
      int row;
      solvable = 1;
      for (int index = 0; index < 64; index++) begin
        vector[index] = last_bytes_effect(64'd1 << index);
        combination[index] = 64'd1 << index;
      end
      for (int pivot = 0; pivot < 64; pivot++) begin
        row = -1;
        for (int index = pivot; index < 64; index++) begin
          if (row < 0 && vector[index][pivot]) begin
            row = index;
          end
        end
        if (row < 0) begin
          solvable = 0;
          return;
        end
        swap = vector[pivot];
        vector[pivot] = vector[row];
        vector[row] = swap;
        swap = combination[pivot];
        combination[pivot] = combination[row];
        combination[row] = swap;
        for (int index = 0; index < 64; index++) begin
          if (index != pivot && vector[index][pivot]) begin
            vector[index] = vector[index] ^ vector[pivot];
            combination[index] = combination[index] ^ combination[pivot];
          end
        end
      end
      for (int index = 0; index < 64; index++) begin
        last_bytes_solution[index] = combination[index];
      end
    endfunction

    // change of the last eight bytes (tdata[255:192] of beat 127) that moves a fingerprint by delta
    function logic [63:0] solve_last_bytes(logic [63:0] delta);
      logic [63:0] change;
      change = 64'd0;
      for (int index = 0; index < 64; index++) begin
        if (delta[index]) begin
          change = change ^ last_bytes_solution[index];
        end
      end
      return change;
    endfunction
  endclass

  class dwb_table;
    int banks;
    int bank_bits;
    logic [63:0] way_tag [MAX_BANKS*256][2];
    bit way_valid [MAX_BANKS*256][2];
    logic [31:0] way_reference [MAX_BANKS*256][2];
    bit age [MAX_BANKS*256];

    function new(int bank_count);
      banks = bank_count;
      bank_bits = $clog2(bank_count);
      clear();
    endfunction

    function void clear();
      for (int index = 0; index < MAX_BANKS*256; index++) begin
        for (int way = 0; way < 2; way++) begin
          way_tag[index][way] = 64'd0;
          way_valid[index][way] = 0;
          way_reference[index][way] = 32'd0;
        end
        age[index] = 0;
      end
    endfunction

    function int bank_of(logic [63:0] fingerprint);
      return int'(fingerprint & 64'(banks - 1));
    endfunction

    function int set_of(logic [63:0] fingerprint);
      return int'((fingerprint >> bank_bits) & 64'hFF);
    endfunction

    function logic [63:0] tag_of(logic [63:0] fingerprint);
      return fingerprint >> (bank_bits + 8);
    endfunction

    function int index_of(logic [63:0] fingerprint);
      return bank_of(fingerprint) * 256 + set_of(fingerprint);
    endfunction

    // returns 1 on a hit with the stored reference, else 0 with the assigned one
    function bit lookup(logic [63:0] fingerprint, logic [31:0] assigned, output logic [31:0] result,
                        output int way);
      int index;
      logic [63:0] tag;
      index = index_of(fingerprint);
      tag = tag_of(fingerprint);
      for (int candidate = 0; candidate < 2; candidate++) begin
        if (way_valid[index][candidate] && way_tag[index][candidate] == tag) begin
          result = way_reference[index][candidate];
          way = candidate;
          age[index] = (candidate == 0);
          return 1;
        end
      end
      if (!way_valid[index][0]) begin
        way = 0;
      end else if (!way_valid[index][1]) begin
        way = 1;
      end else begin
        way = int'(age[index]);
      end
      way_valid[index][way] = 1;
      way_tag[index][way] = tag;
      way_reference[index][way] = assigned;
      age[index] = (way == 0);
      result = assigned;
      return 0;
    endfunction

    function bit invalidate(logic [63:0] fingerprint, logic [7:0] reference_low);
      int index;
      logic [63:0] tag;
      index = index_of(fingerprint);
      tag = tag_of(fingerprint);
      for (int way = 0; way < 2; way++) begin
        if (way_valid[index][way] && way_tag[index][way] == tag && way_reference[index][way][7:0] == reference_low) begin
          way_valid[index][way] = 0;
          return 1;
        end
      end
      return 0;
    endfunction

    function bit present(logic [63:0] fingerprint, output logic [31:0] result);
      int index;
      index = index_of(fingerprint);
      for (int way = 0; way < 2; way++) begin
        if (way_valid[index][way] && way_tag[index][way] == tag_of(fingerprint)) begin
          result = way_reference[index][way];
          return 1;
        end
      end
      result = 32'd0;
      return 0;
    endfunction
  endclass

  // one packet as the ingest port took it
  class dwb_block;
    int id;
    int port;
    logic [63:0] tag;
    longint first_cycle;
    longint last_cycle;
    beat_t beats [$];
    logic [63:0] fingerprint;
    int bank;
    bit holds_slot;
    bit hit;
    bit miss;
    bit descriptor_done;
    bit drain_done;
    int drain_beats;
    bit released;

    function new(int block_id, int block_port, logic [63:0] block_tag, longint cycle);
      id = block_id;
      port = block_port;
      tag = block_tag;
      first_cycle = cycle;
      last_cycle = cycle;
      fingerprint = 64'd0;
      bank = -1;
      holds_slot = 0;
      hit = 0;
      miss = 0;
      descriptor_done = 0;
      drain_done = 0;
      drain_beats = 0;
      released = 0;
    endfunction
  endclass

  class dwb_expected_descriptor;
    int source;
    logic [2:0] kind;
    logic [63:0] tag;
    logic [31:0] value;
    logic [63:0] fingerprint;
    int counter;
    longint read_cycle;
    bit ambiguous;
    longint last_cycle;
    longint key_cycle;
    int bank;
    int port;
    dwb_block block;
    int serial;
    longint stream_index;

    function new(int descriptor_source, logic [2:0] descriptor_kind, logic [63:0] descriptor_tag,
                 logic [31:0] descriptor_value);
      source = descriptor_source;
      kind = descriptor_kind;
      tag = descriptor_tag;
      value = descriptor_value;
      fingerprint = 64'd0;
      counter = -1;
      read_cycle = 0;
      ambiguous = 0;
      last_cycle = 0;
      key_cycle = 0;
      bank = -1;
      port = -1;
      block = null;
      serial = 0;
      stream_index = 0;
    endfunction

    function string describe();
      case (kind)
        KIND_MISS: return $sformatf("miss tag %h reference %h fingerprint %h (port %0d, last beat %0d, bank %0d)",
                                    tag, value, fingerprint, port, last_cycle, bank);
        KIND_HIT: return $sformatf("hit tag %h reference %h (port %0d, last beat %0d, bank %0d)",
                                   tag, value, port, last_cycle, bank);
        KIND_ANSWER: begin
          if (counter >= 0) begin
            return $sformatf("answer tag %h counter %0d read at %0d", tag, counter, read_cycle);
          end
          return $sformatf("answer tag %h value %h", tag, value);
        end
        KIND_ERROR: return $sformatf("error tag %h code %0d (found at %0d)", tag, value, last_cycle);
        default: return $sformatf("kind %0d tag %h value %h", kind, tag, value);
      endcase
    endfunction
  endclass

  class dwb_expected_drain;
    dwb_block block;
    logic [63:0] tag;
    logic [31:0] block_reference;
    longint key_cycle;
    int bank;
    int serial;
    int port;
    longint first_valid_cycle;
    longint last_accept_cycle;

    function new(dwb_block drained, logic [31:0] drain_reference, longint key, int drain_serial);
      block = drained;
      tag = drained.tag;
      block_reference = drain_reference;
      key_cycle = key;
      bank = drained.bank;
      serial = drain_serial;
      port = -1;
      first_valid_cycle = -1;
      last_accept_cycle = -1;
    endfunction
  endclass

  class dwb_event;
    int kind;
    longint key_cycle;
    int rank;
    int serial;
    longint cycle;
    dwb_block block;
    logic [63:0] fingerprint;
    logic [7:0] reference_low;
    logic [63:0] tag;
    logic [7:0] opcode;
    logic [7:0] address;
    logic [31:0] value;
    longint stream_index;

    function new(int event_kind, longint key, int event_rank, int event_serial, longint accept_cycle);
      kind = event_kind;
      key_cycle = key;
      rank = event_rank;
      serial = event_serial;
      cycle = accept_cycle;
      block = null;
    endfunction

    function bit precedes(dwb_event other);
      if (key_cycle != other.key_cycle) begin
        return key_cycle < other.key_cycle;
      end
      if (rank != other.rank) begin
        return rank < other.rank;
      end
      return serial < other.serial;
    endfunction
  endclass

  class dwb_counter_event;
    int counter;
    longint earliest;
    longint latest;

    function new(int counter_index, longint first, longint last);
      counter = counter_index;
      earliest = first;
      latest = last;
    endfunction
  endclass

  class dwb_bank_operation;
    int bank;
    longint key_cycle;
    int block_id;
    int port;
    longint last_cycle;

    function new(int operation_bank, longint key, int id, int operation_port, longint cycle);
      bank = operation_bank;
      key_cycle = key;
      block_id = id;
      port = operation_port;
      last_cycle = cycle;
    endfunction
  endclass

  localparam int EVENT_INVALIDATION = 0;
  localparam int EVENT_LOOKUP = 1;
  localparam int EVENT_CONFIGURATION = 2;

  class dwb_model;
    int banks;
    dwb_crc64 crc;
    dwb_table table_state;

    bit enable;
    bit stream_enable;
    logic [31:0] next_reference;
    longint stream_enable_cycle;
    longint enable_cycle;

    dwb_event events [$];
    dwb_expected_descriptor new_descriptors [$];
    dwb_expected_drain new_drains [$];
    // one queue each: queues inside unpacked arrays of a class lose entries in one simulator
    dwb_counter_event counter_events [$];
    dwb_bank_operation bank_operations [$];
    dwb_bank_operation lookups [$];
    longint next_reference_writes [$];
    string problems [$];
    int serial;
    int result_serial;
    longint answer_serial;
    longint now;

    function new(int bank_count);
      banks = bank_count;
      crc = new();
      table_state = new(bank_count);
      serial = 0;
      result_serial = 0;
      answer_serial = 0;
      reset(0);
    endfunction

    // the state after reset and the table walk
    function void reset(longint cycle);
      table_state.clear();
      enable = 0;
      stream_enable = 0;
      next_reference = 32'd0;
      stream_enable_cycle = cycle;
      enable_cycle = cycle;
      events.delete();
      new_descriptors.delete();
      new_drains.delete();
      counter_events.delete();
      bank_operations.delete();
      lookups.delete();
      next_reference_writes.delete();
      now = cycle;
    endfunction

    function int bank_of(logic [63:0] fingerprint);
      return table_state.bank_of(fingerprint);
    endfunction

    function void schedule(dwb_event item);
      int position;
      position = events.size();
      while (position > 0 && item.precedes(events[position - 1])) begin
        position--;
      end
      events.insert(position, item);
    endfunction

    function void count(int counter, longint earliest, longint latest);
      dwb_counter_event item;
      item = new(counter, earliest, latest);
      counter_events.push_back(item);
    endfunction

    function void note_bank_operation(int bank, longint key, int block_id, int port, longint cycle);
      dwb_bank_operation item;
      item = new(bank, key, block_id, port, cycle);
      bank_operations.push_back(item);
      while (bank_operations.size() > 0 && bank_operations[0].key_cycle < key - 4 * BUSY_WINDOW) begin
        void'(bank_operations.pop_front());
      end
    endfunction

    // a good 128-beat block; its lookup takes effect at the table at L+5
    function void block_ended(dwb_block block);
      dwb_event item;
      longint key;
      int rank;
      int number;
      key = block.last_cycle + LOOKUP_QUEUE_OFFSET;
      block.bank = bank_of(block.fingerprint);
      rank = block.port == 0 ? RANK_LOOKUP0 : RANK_LOOKUP1;
      number = serial;
      serial++;
      item = new(EVENT_LOOKUP, key, rank, number, block.last_cycle);
      item.block = block;
      schedule(item);
      note_bank_operation(block.bank, key, block.id, block.port, block.last_cycle);
    endfunction

    function void invalidation(longint cycle, logic [71:0] data);
      dwb_event item;
      longint key;
      int number;
      key = cycle + INVALIDATION_QUEUE_OFFSET;
      number = serial;
      serial++;
      item = new(EVENT_INVALIDATION, key, RANK_INVALIDATION, number, cycle);
      item.fingerprint = data[71:8];
      item.reference_low = data[7:0];
      schedule(item);
      note_bank_operation(bank_of(data[71:8]), key, -1, -1, cycle);
      count(COUNTER_INVALIDATION, cycle, cycle + COUNTER_WINDOW);
    endfunction

    function dwb_expected_descriptor error_descriptor(int source, logic [63:0] tag, logic [7:0] code,
                                                      longint cycle);
      dwb_expected_descriptor item;
      logic [31:0] value;
      value = {24'd0, code};
      item = new(source, KIND_ERROR, tag, value);
      item.last_cycle = cycle;
      item.key_cycle = cycle;
      item.serial = result_serial++;
      new_descriptors.push_back(item);
      return item;
    endfunction

    // An error is counted once its packet has ended, between the cycle it could first be found and a
    // little after the packet's last beat.
    function void count_error(longint earliest, longint latest);
      count(COUNTER_ERROR, earliest, latest + COUNTER_WINDOW);
    endfunction

    // block of the wrong length; found at its short tlast or at beat 127 without tlast
    function void length_error(dwb_block block, longint found_cycle);
      dwb_expected_descriptor item;
      item = error_descriptor(block.port == 0 ? SOURCE_ERROR0 : SOURCE_ERROR1, block.tag, CODE_LENGTH, found_cycle);
      item.block = block;
      item.port = block.port;
    endfunction

    // Data block on port 0 while ENABLE is 0, known from its first beat. It takes its place in the
    // answer queue in stream order with the configuration packets.
    function void disabled_block(logic [63:0] tag, longint first_cycle);
      dwb_expected_descriptor item;
      item = error_descriptor(SOURCE_ANSWER, tag, CODE_DISABLED, first_cycle);
      item.port = 0;
      item.stream_index = answer_serial;
      answer_serial++;
    endfunction

    function bit configuration_good(logic [7:0] opcode, logic [7:0] address);
      if (opcode != OPCODE_READ && opcode != OPCODE_WRITE) begin
        return 0;
      end
      if (address > REGISTER_INVALIDATION_COUNT) begin
        return 0;
      end
      if (opcode == OPCODE_WRITE && address > REGISTER_NEXT_REF) begin
        return 0;
      end
      return 1;
    endfunction

    // a bad packet: bad word or more than one beat
    function void configuration_error(logic [63:0] tag, longint first_cycle);
      dwb_expected_descriptor item;
      item = error_descriptor(SOURCE_BAD_CONFIGURATION, tag, CODE_CONFIGURATION, first_cycle);
      item.port = 0;
    endfunction

    // a one-beat packet with a good word; takes effect in stream order with port 0's blocks
    function void configuration(longint cycle, logic [63:0] tag, logic [7:0] opcode, logic [7:0] address,
                                logic [31:0] value);
      dwb_event item;
      longint key;
      int number;
      key = cycle + CONFIGURATION_OFFSET;
      number = serial;
      serial++;
      item = new(EVENT_CONFIGURATION, key, RANK_CONFIGURATION, number, cycle);
      item.tag = tag;
      item.opcode = opcode;
      item.address = address;
      item.value = value;
      item.stream_index = answer_serial;
      answer_serial++;
      schedule(item);
      if (opcode == OPCODE_WRITE && address == REGISTER_CONTROL) begin
        stream_enable = value[0];
        stream_enable_cycle = cycle;
      end
      if (opcode == OPCODE_WRITE && address == REGISTER_NEXT_REF) begin
        next_reference_writes.push_back(cycle);
      end
    endfunction

    // takes effect every event whose table cycle is up to cycle
    function void advance(longint cycle);
      dwb_event item;
      now = cycle;
      while (events.size() > 0 && events[0].key_cycle <= cycle) begin
        item = events.pop_front();
        case (item.kind)
          EVENT_INVALIDATION: begin
            void'(table_state.invalidate(item.fingerprint, item.reference_low));
          end
          EVENT_LOOKUP: begin
            apply_lookup(item);
          end
          default: begin
            apply_configuration(item);
          end
        endcase
      end
    endfunction

    function void apply_lookup(dwb_event item);
      dwb_block block;
      dwb_expected_descriptor descriptor;
      dwb_expected_drain drain;
      logic [31:0] assigned;
      logic [31:0] result;
      int way;
      bit hit;
      int source;
      logic [2:0] kind;
      dwb_bank_operation lookup_record;
      block = item.block;
      if (block.port == 1) begin
        foreach (next_reference_writes[index]) begin
          if (block.last_cycle >= next_reference_writes[index] - PORT1_WINDOW &&
              block.last_cycle <= next_reference_writes[index] + PORT1_WINDOW) begin
            problems.push_back($sformatf("port 1 block ending at %0d is within %0d cycles of a NEXT_REF packet at %0d, so its order is free",
                                         block.last_cycle, PORT1_WINDOW, next_reference_writes[index]));
          end
        end
      end
      assigned = next_reference;
      next_reference = next_reference + 32'd1;
      hit = table_state.lookup(block.fingerprint, assigned, result, way);
      block.hit = hit;
      block.miss = !hit;
      source = block.port == 0 ? SOURCE_LOOKUP0 : SOURCE_LOOKUP1;
      kind = hit ? KIND_HIT : KIND_MISS;
      descriptor = new(source, kind, block.tag, result);
      descriptor.fingerprint = block.fingerprint;
      descriptor.last_cycle = block.last_cycle;
      descriptor.key_cycle = item.key_cycle;
      descriptor.bank = block.bank;
      descriptor.port = block.port;
      descriptor.block = block;
      descriptor.serial = result_serial++;
      new_descriptors.push_back(descriptor);
      if (!hit) begin
        drain = new(block, result, item.key_cycle, descriptor.serial);
        new_drains.push_back(drain);
      end
      count(hit ? COUNTER_HIT : COUNTER_MISS, block.last_cycle + RESULT_OFFSET,
            block.last_cycle + RESULT_OFFSET + BUSY_WINDOW);
      lookup_record = new(block.bank, item.key_cycle, block.id, block.port, block.last_cycle);
      lookups.push_back(lookup_record);
      while (lookups.size() > 64) begin
        void'(lookups.pop_front());
      end
    endfunction

    function void apply_configuration(dwb_event item);
      dwb_expected_descriptor descriptor;
      logic [31:0] value;
      value = 32'd0;
      if (item.opcode == OPCODE_WRITE) begin
        case (item.address)
          REGISTER_CONTROL: begin
            enable = item.value[0];
            enable_cycle = item.cycle;
          end
          default: begin
            next_reference = item.value;
          end
        endcase
      end
      descriptor = new(SOURCE_ANSWER, KIND_ANSWER, item.tag, 32'd0);
      case (item.address)
        REGISTER_CONTROL: value = {31'd0, enable};
        REGISTER_NEXT_REF: value = next_reference;
        default: begin
          descriptor.counter = int'(item.address) - 2;
          descriptor.read_cycle = item.cycle;
        end
      endcase
      if (item.address == REGISTER_NEXT_REF && item.opcode == OPCODE_READ) begin
        foreach (lookups[index]) begin
          if (lookups[index].port == 1 && lookups[index].last_cycle >= item.cycle - PORT1_WINDOW) begin
            problems.push_back($sformatf("NEXT_REF read at %0d is within %0d cycles of a port 1 block ending at %0d",
                                         item.cycle, PORT1_WINDOW, lookups[index].last_cycle));
          end
        end
        next_reference_writes.push_back(item.cycle);
      end
      descriptor.value = value;
      descriptor.stream_index = item.stream_index;
      descriptor.last_cycle = item.cycle;
      descriptor.key_cycle = item.key_cycle;
      descriptor.port = 0;
      descriptor.serial = result_serial++;
      new_descriptors.push_back(descriptor);
    endfunction

    // range a counter read may return: every event certainly before the read, up to every event
    // that may have happened before the answer was taken
    function void counter_range(int counter, longint read_cycle, longint answer_cycle, output logic [31:0] low,
                                output logic [31:0] high);
      int certain;
      int possible;
      certain = 0;
      possible = 0;
      foreach (counter_events[index]) begin
        if (counter_events[index].counter == counter && counter_events[index].latest <= read_cycle - COUNTER_WINDOW) begin
          certain++;
        end
        if (counter_events[index].counter == counter && counter_events[index].earliest <= answer_cycle) begin
          possible++;
        end
      end
      low = 32'(certain);
      high = 32'(possible);
    endfunction

    function int counter_value(int counter);
      int total;
      total = 0;
      foreach (counter_events[index]) begin
        if (counter_events[index].counter == counter) begin
          total++;
        end
      end
      return total;
    endfunction

    // another operation that may be ahead of this one in its bank
    function bit bank_busy(int bank, longint key, int block_id);
      foreach (bank_operations[index]) begin
        if (bank_operations[index].bank == bank && bank_operations[index].block_id != block_id &&
            bank_operations[index].key_cycle <= key &&
            bank_operations[index].key_cycle >= key - BUSY_WINDOW) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // another lookup whose result may complete in the same cycle
    function bit lookup_near(int block_id, longint last_cycle);
      foreach (lookups[index]) begin
        if (lookups[index].block_id != block_id &&
            lookups[index].last_cycle >= last_cycle - 2 && lookups[index].last_cycle <= last_cycle + 2) begin
          return 1;
        end
      end
      return 0;
    endfunction

    // the interface fixes the order of two lookup results when they share a bank, or when both banks
    // are idle (both complete eight cycles after their last beats)
    function bit must_precede(dwb_expected_descriptor first, dwb_expected_descriptor second);
      if (first.last_cycle > second.last_cycle) begin
        return 0;
      end
      if (first.last_cycle == second.last_cycle && first.port >= second.port) begin
        return 0;
      end
      if (first.bank == second.bank) begin
        return 1;
      end
      return !bank_busy(first.bank, first.key_cycle, first.block.id) &&
             !bank_busy(second.bank, second.key_cycle, second.block.id);
    endfunction
  endclass

endpackage
