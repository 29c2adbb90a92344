module dwb_descriptor (
  input  logic             clk,
  input  logic             reset,
  input  logic             scan_en,
  input  logic [1:0]       res_valid,
  input  logic [1:0]       res_hit,
  input  logic [1:0][2:0]  res_slot,
  input  logic [1:0][31:0] res_reference,
  input  logic [1:0][63:0] res_fp,
  input  logic [1:0]       end_valid,
  input  logic [1:0][2:0]  end_slot,
  input  logic [1:0]       end_error,
  input  logic [7:0][63:0] slot_tag,
  input  logic             answer_valid,
  input  logic [2:0]       answer_kind,
  input  logic [95:0]      answer_data,
  input  logic [2:0]       answer_flight,
  output logic             answer_room,
  output logic             dsc_valid,
  input  logic             dsc_ready,
  output logic [95:0]      dsc_data,
  output logic [2:0]       dsc_kind,
  output logic             dsc_done_valid,
  output logic [2:0]       dsc_done_slot
);

  localparam logic [1:0] ENTRY_HIT = 2'd0;
  localparam logic [1:0] ENTRY_MISS = 2'd1;
  localparam logic [1:0] ENTRY_ERROR = 2'd2;
  localparam logic [2:0] KIND_MISS = 3'd0;
  localparam logic [2:0] KIND_MISS_SECOND = 3'd1;
  localparam logic [2:0] KIND_HIT = 3'd2;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [7:0] CODE_LENGTH = 8'd1;
  localparam int ARRIVALS = 5;
  localparam int ANSWER_ARRIVAL = 4;
  localparam int ENTRIES = 10;
  localparam int PAIRS = ENTRIES * (ENTRIES - 1) / 2;

  // position of the pair (row, column), row < column, in the stored half of the age matrix
  function automatic int pair_index(input int row, input int column);
    pair_index = row * (2 * ENTRIES - row - 1) / 2 + column - row - 1;
  endfunction

  // arrivals in tie order: lane 0 result, lane 1 result, port 0 error, port 1 error, answer
  logic [ARRIVALS-1:0]      arrive;
  logic [1:0][7:0]          result_slot_onehot;
  logic [1:0][1:0]          result_entry;
  logic [ARRIVALS-1:0]      first_source;
  logic [2:0]               first_slot;
  logic [1:0]               first_entry;
  logic [31:0]              first_reference;

  // entries 0 to 7 are the slots, 8 and 9 the answer queue
  logic [ENTRIES-1:0]           entry_arrive;
  logic [ENTRIES-1:0][2:0]      entry_rank;
  logic [ENTRIES-1:0]           first_onehot;
  logic [ENTRIES-1:0]           pending;
  logic [PAIRS-1:0]             older;
  logic [ENTRIES-1:0][ENTRIES-1:0] ahead;
  logic [ENTRIES-1:0]           oldest;
  logic [ENTRIES-1:0]           selected;
  logic                         any_pending;

  logic [7:0][1:0]          store_entry;
  logic [7:0][31:0]         store_reference;
  logic [7:0][63:0]         store_fp;
  logic                     second;

  logic [1:0][95:0]         answer_queue_data;
  logic [1:0][2:0]          answer_queue_kind;
  logic                     answer_tail;
  logic [1:0]               answer_count;
  logic [2:0]               answer_total;

  logic                     candidate_valid;
  logic                     candidate_finish;
  logic [1:0]               oldest_entry;
  logic [31:0]              oldest_reference;
  logic [63:0]              oldest_tag;
  logic [63:0]              oldest_fp;
  logic [2:0]               oldest_slot;
  logic [2:0]               oldest_answer_kind;
  logic [95:0]              oldest_answer_data;
  logic                     oldest_answer;
  logic                     oldest_finish;
  logic [2:0]               pending_kind;
  logic [95:0]              pending_data;
  logic                     first_answer;
  logic [63:0]              first_tag;
  logic                     first_finish;
  logic [2:0]               arrival_kind;
  logic [95:0]              arrival_data;
  logic [2:0]               beat_kind;
  logic [95:0]              beat_data;
  logic [2:0]               beat_slot;
  logic                     beat_done;
  logic                     send;

  logic                     main_valid;
  logic [2:0]               main_kind;
  logic [95:0]              main_data;
  logic                     main_done;
  logic [2:0]               main_slot;
  logic                     main_clock;
  logic                     skid_valid;
  logic [2:0]               skid_kind;
  logic [95:0]              skid_data;
  logic                     skid_done;
  logic [2:0]               skid_slot;
  logic                     skid_clock;
  logic                     output_room;

  // arrivals
  assign arrive[0] = res_valid[0];
  assign arrive[1] = res_valid[1];
  assign arrive[2] = end_valid[0] & end_error[0];
  assign arrive[3] = end_valid[1] & end_error[1];
  assign arrive[ANSWER_ARRIVAL] = answer_valid;
  assign result_entry[0] = res_hit[0] ? ENTRY_HIT : ENTRY_MISS;
  assign result_entry[1] = res_hit[1] ? ENTRY_HIT : ENTRY_MISS;

  assign first_source[0] = arrive[0];
  assign first_source[1] = arrive[1] & ~arrive[0];
  assign first_source[2] = arrive[2] & ~(|arrive[1:0]);
  assign first_source[3] = arrive[3] & ~(|arrive[2:0]);
  assign first_source[4] = arrive[4] & ~(|arrive[3:0]);

  assign first_slot = arrive[0] ? res_slot[0] : res_slot[1];
  assign first_entry = arrive[0] ? result_entry[0] : result_entry[1];
  assign first_reference = arrive[0] ? res_reference[0] : res_reference[1];

  // The request station holds a lookup's slot from L+4 until its result, so the slot of each
  // result lane is decoded a cycle ahead and the age matrix starts from a register.
  always_ff @(posedge clk) begin
    for (int lane = 0; lane < 2; lane++) begin
      result_slot_onehot[lane] <= 8'd1 << res_slot[lane];
    end
  end

  // one entry per slot, reserved by the slot itself
  for (genvar slot = 0; slot < 8; slot++) begin : g_store
    logic [3:0]  source_hit;
    logic        result_write;
    logic        store_clock;
    logic [1:0]  entry_q;
    logic [31:0] reference_q;
    logic [63:0] fp_q;

    assign source_hit[0] = arrive[0] & result_slot_onehot[0][slot];
    assign source_hit[1] = arrive[1] & result_slot_onehot[1][slot];
    assign source_hit[2] = arrive[2] & (end_slot[0] == 3'(slot));
    assign source_hit[3] = arrive[3] & (end_slot[1] == 3'(slot));

    assign result_write = source_hit[0] | source_hit[1];
    assign entry_arrive[slot] = |source_hit;
    assign first_onehot[slot] = |(source_hit & first_source[3:0]);

    always_comb begin
      entry_rank[slot] = 3'd3;
      for (int source = 2; source >= 0; source--) begin
        if (source_hit[source]) begin
          entry_rank[slot] = 3'(source);
        end
      end
    end

    dwb_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (entry_arrive[slot] | reset),
      .test_enable (scan_en),
      .gated_clk   (store_clock)
    );

    always_ff @(posedge store_clock) begin
      entry_q <= source_hit[0] ? result_entry[0] : (source_hit[1] ? result_entry[1] : ENTRY_ERROR);
      if (result_write) begin
        reference_q <= source_hit[0] ? res_reference[0] : res_reference[1];
        fp_q <= source_hit[0] ? res_fp[0] : res_fp[1];
      end
    end

    assign store_entry[slot] = entry_q;
    assign store_reference[slot] = reference_q;
    assign store_fp[slot] = fp_q;

    one_source: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(source_hit));
    no_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_arrive[slot] |-> !pending[slot]);
  end

  // answer queue, two entries
  for (genvar entry = 0; entry < 2; entry++) begin : g_answer
    logic        answer_clock;
    logic [2:0]  kind_q;
    logic [95:0] data_q;

    assign entry_arrive[8 + entry] = answer_valid & (answer_tail == 1'(entry));
    assign entry_rank[8 + entry] = 3'(ANSWER_ARRIVAL);
    assign first_onehot[8 + entry] = first_source[ANSWER_ARRIVAL] & (answer_tail == 1'(entry));

    dwb_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      (entry_arrive[8 + entry] | reset),
      .test_enable (scan_en),
      .gated_clk   (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
      kind_q <= answer_kind;
      data_q <= answer_data;
    end

    assign answer_queue_kind[entry] = kind_q;
    assign answer_queue_data[entry] = data_q;

    no_overwrite: assert property (@(posedge clk) disable iff (reset !== 1'b0) entry_arrive[8 + entry] |-> !pending[8 + entry]);
  end

  // Completion order is kept as an age matrix. Every arrival is younger than every entry already
  // pending, and arrivals of one cycle are ordered by their tie rank.
  for (genvar row = 0; row < ENTRIES; row++) begin : g_age
    for (genvar column = 0; column < ENTRIES; column++) begin : g_column
      if (row < column) begin : g_stored
        always_ff @(posedge clk) begin
          if (entry_arrive[row] & entry_arrive[column]) begin
            older[pair_index(row, column)] <= entry_rank[row] < entry_rank[column];
          end else if (entry_arrive[row]) begin
            older[pair_index(row, column)] <= 1'b0;
          end else if (entry_arrive[column]) begin
            older[pair_index(row, column)] <= 1'b1;
          end
        end

        assign ahead[row][column] = older[pair_index(row, column)];
      end else if (row > column) begin : g_mirror
        assign ahead[row][column] = ~older[pair_index(column, row)];
      end else begin : g_self
        assign ahead[row][column] = 1'b1;
      end
    end

    assign oldest[row] = pending[row] & (&(ahead[row] | ~pending));
  end

  // The oldest pending descriptor leaves first. With nothing pending, a first arrival that is a
  // result or an answer goes straight to the output register, which gives dsc_valid at L+9. An
  // error waits one cycle in its entry, because the slot table may take the tag of a one-beat
  // block in the same cycle. The two beats are formed apart so that the late arrival signals only
  // steer the last multiplexer.
  assign any_pending = |pending;
  assign selected = any_pending ? oldest : first_onehot;
  assign candidate_valid = any_pending | arrive[0] | arrive[1] | first_source[ANSWER_ARRIVAL];

  always_comb begin
    oldest_entry = 2'd0;
    oldest_reference = 32'd0;
    oldest_tag = 64'd0;
    oldest_fp = 64'd0;
    oldest_slot = 3'd0;
    oldest_answer_kind = 3'd0;
    oldest_answer_data = 96'd0;
    for (int slot = 0; slot < 8; slot++) begin
      if (oldest[slot]) begin
        oldest_entry = oldest_entry | store_entry[slot];
        oldest_reference = oldest_reference | store_reference[slot];
        oldest_tag = oldest_tag | slot_tag[slot];
        oldest_fp = oldest_fp | store_fp[slot];
        oldest_slot = oldest_slot | 3'(slot);
      end
    end
    for (int entry = 0; entry < 2; entry++) begin
      if (oldest[8 + entry]) begin
        oldest_answer_kind = oldest_answer_kind | answer_queue_kind[entry];
        oldest_answer_data = oldest_answer_data | answer_queue_data[entry];
      end
    end
  end

  // beat of the oldest pending entry
  assign oldest_answer = |oldest[9:8];
  assign oldest_finish = oldest_answer | (oldest_entry != ENTRY_MISS) | second;

  always_comb begin
    pending_kind = KIND_ERROR;
    pending_data = {oldest_tag, 24'd0, CODE_LENGTH};
    if (oldest_answer) begin
      pending_kind = oldest_answer_kind;
      pending_data = oldest_answer_data;
    end else if (oldest_entry == ENTRY_HIT) begin
      pending_kind = KIND_HIT;
      pending_data = {oldest_tag, oldest_reference};
    end else if ((oldest_entry == ENTRY_MISS) & second) begin
      pending_kind = KIND_MISS_SECOND;
      pending_data = {oldest_fp, oldest_reference};
    end else if (oldest_entry == ENTRY_MISS) begin
      pending_kind = KIND_MISS;
      pending_data = {oldest_tag, oldest_reference};
    end
  end

  // beat of the first arrival
  assign first_answer = first_source[ANSWER_ARRIVAL];
  assign first_tag = slot_tag[first_slot];
  assign first_finish = first_answer | (first_entry != ENTRY_MISS);

  always_comb begin
    if (first_answer) begin
      arrival_kind = answer_kind;
      arrival_data = answer_data;
    end else if (first_entry == ENTRY_HIT) begin
      arrival_kind = KIND_HIT;
      arrival_data = {first_tag, first_reference};
    end else begin
      arrival_kind = KIND_MISS;
      arrival_data = {first_tag, first_reference};
    end
  end

  assign beat_kind = any_pending ? pending_kind : arrival_kind;
  assign beat_data = any_pending ? pending_data : arrival_data;
  assign beat_slot = any_pending ? oldest_slot : first_slot;
  assign candidate_finish = any_pending ? oldest_finish : first_finish;
  assign beat_done = candidate_finish & ~(any_pending ? oldest_answer : first_answer);
  assign output_room = ~skid_valid;
  assign send = candidate_valid & output_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      second <= 1'b0;
    end else begin
      pending <= (pending | entry_arrive) & ~({ENTRIES{send & candidate_finish}} & selected);
      if (send) begin
        second <= ~candidate_finish;
      end
    end
  end

  // Port 0 sees answer_room one cycle late and takes nothing in the cycle after cfg_valid or
  // disabled_valid, so the room counts the queue and every answer on its way into it.
  assign answer_count = 2'(pending[8]) + 2'(pending[9]);
  assign answer_total = 3'(answer_count) + 3'(answer_valid) + answer_flight;

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_tail <= 1'b0;
      answer_room <= 1'b0;
    end else begin
      if (answer_valid) begin
        answer_tail <= ~answer_tail;
      end
      answer_room <= answer_total <= 3'd1;
    end
  end

  // two-entry output buffer, dsc_ready reaches only its enables
  dwb_clock_gate u_main_gate (
    .clk         (clk),
    .enable      (((dsc_ready | ~main_valid) & (skid_valid | send)) | reset),
    .test_enable (scan_en),
    .gated_clk   (main_clock)
  );

  always_ff @(posedge main_clock) begin
    if (reset) begin
      main_kind <= 3'd0;
      main_data <= 96'd0;
      main_done <= 1'b0;
      main_slot <= 3'd0;
    end else if (skid_valid) begin
      main_kind <= skid_kind;
      main_data <= skid_data;
      main_done <= skid_done;
      main_slot <= skid_slot;
    end else begin
      main_kind <= beat_kind;
      main_data <= beat_data;
      main_done <= beat_done;
      main_slot <= beat_slot;
    end
  end

  dwb_clock_gate u_skid_gate (
    .clk         (clk),
    .enable      ((send & main_valid) | reset),
    .test_enable (scan_en),
    .gated_clk   (skid_clock)
  );

  always_ff @(posedge skid_clock) begin
    skid_kind <= beat_kind;
    skid_data <= beat_data;
    skid_done <= beat_done;
    skid_slot <= beat_slot;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      main_valid <= 1'b0;
      skid_valid <= 1'b0;
      dsc_done_valid <= 1'b0;
    end else begin
      if (dsc_ready | ~main_valid) begin
        main_valid <= skid_valid | send;
      end
      if (dsc_ready) begin
        skid_valid <= 1'b0;
      end else if (send & main_valid) begin
        skid_valid <= 1'b1;
      end
      dsc_done_valid <= main_valid & dsc_ready & main_done;
    end
  end

  always_ff @(posedge clk) begin
    dsc_done_slot <= main_slot;
  end

  assign dsc_valid = main_valid;
  assign dsc_kind = main_kind;
  assign dsc_data = main_data;

  slot_decoded_0: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid[0] |-> result_slot_onehot[0] == 8'd1 << res_slot[0]);
  slot_decoded_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid[1] |-> result_slot_onehot[1] == 8'd1 << res_slot[1]);
  one_oldest: assert property (@(posedge clk) disable iff (reset !== 1'b0) $onehot0(oldest) && (any_pending == (oldest != '0)));
  second_on_miss: assert property (@(posedge clk) disable iff (reset !== 1'b0) second |-> (any_pending && (oldest_entry == ENTRY_MISS) && !oldest_answer));
  never_kind_five: assert property (@(posedge clk) disable iff (reset !== 1'b0) main_valid |-> main_kind <= 3'd4);

endmodule
