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
  input  logic [1:0]       answer_flight,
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
  localparam int ORDER_DEPTH = 16;

  // arrivals in tie order: lane 0 result, lane 1 result, port 0 error, port 1 error, answer
  logic [ARRIVALS-1:0]      arrive;
  logic [ARRIVALS-1:0][2:0] arrive_slot;
  logic [1:0][1:0]          result_entry;
  logic [ARRIVALS-1:0][2:0] arrive_position;
  logic [2:0]               arrive_count;
  logic                     first_answer;
  logic [2:0]               first_slot;
  logic [1:0]               first_entry;
  logic [31:0]              first_reference;

  logic [7:0]               store_write;
  logic [7:0][1:0]          store_entry;
  logic [7:0][31:0]         store_reference;
  logic [7:0][63:0]         store_fp;

  logic [ORDER_DEPTH-1:0][3:0] order;
  logic [3:0]               order_head;
  logic [3:0]               order_tail;
  logic [3:0]               order_count;
  logic                     order_empty;
  logic                     second;

  logic [1:0][95:0]         answer_queue_data;
  logic [1:0][2:0]          answer_queue_kind;
  logic                     answer_head;
  logic                     answer_tail;
  logic [1:0]               answer_count;
  logic                     answer_pop;
  logic [2:0]               answer_total;

  logic                     candidate_valid;
  logic                     candidate_answer;
  logic [2:0]               candidate_slot;
  logic [1:0]               candidate_entry;
  logic [31:0]              candidate_reference;
  logic [63:0]              candidate_tag;
  logic [2:0]               candidate_answer_kind;
  logic [95:0]              candidate_answer_data;
  logic                     candidate_finish;
  logic [2:0]               beat_kind;
  logic [95:0]              beat_data;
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
  assign arrive_slot[0] = res_slot[0];
  assign arrive_slot[1] = res_slot[1];
  assign arrive_slot[2] = end_slot[0];
  assign arrive_slot[3] = end_slot[1];
  assign arrive_slot[ANSWER_ARRIVAL] = 3'd0;
  assign result_entry[0] = res_hit[0] ? ENTRY_HIT : ENTRY_MISS;
  assign result_entry[1] = res_hit[1] ? ENTRY_HIT : ENTRY_MISS;

  always_comb begin
    arrive_count = 3'd0;
    for (int source = 0; source < ARRIVALS; source++) begin
      arrive_position[source] = arrive_count;
      arrive_count = arrive_count + 3'(arrive[source]);
    end
  end

  always_comb begin
    first_answer = 1'b0;
    first_slot = 3'd0;
    first_entry = ENTRY_ERROR;
    first_reference = 32'd0;
    if (arrive[0]) begin
      first_slot = res_slot[0];
      first_entry = result_entry[0];
      first_reference = res_reference[0];
    end else if (arrive[1]) begin
      first_slot = res_slot[1];
      first_entry = result_entry[1];
      first_reference = res_reference[1];
    end else if (arrive[2]) begin
      first_slot = end_slot[0];
    end else if (arrive[3]) begin
      first_slot = end_slot[1];
    end else begin
      first_answer = 1'b1;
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

    for (genvar source = 0; source < 4; source++) begin : g_source
      assign source_hit[source] = arrive[source] & (arrive_slot[source] == 3'(slot));
    end

    assign result_write = source_hit[0] | source_hit[1];
    assign store_write[slot] = |source_hit;

    dwb_clock_gate u_store_gate (
      .clk         (clk),
      .enable      (store_write[slot] | reset),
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

    one_source: assert property (@(posedge clk) disable iff (reset) $onehot0(source_hit));
  end

  // completion order
  assign order_count = order_tail - order_head;
  assign order_empty = order_count == 4'd0;

  for (genvar entry = 0; entry < ORDER_DEPTH; entry++) begin : g_order
    logic [ARRIVALS-1:0] entry_hit;
    logic [3:0]          entry_token;

    always_comb begin
      entry_token = 4'd0;
      for (int source = 0; source < ARRIVALS; source++) begin
        entry_hit[source] = arrive[source] & ((order_tail + 4'(arrive_position[source])) == 4'(entry));
        if (entry_hit[source]) begin
          entry_token = entry_token | {source == ANSWER_ARRIVAL, arrive_slot[source]};
        end
      end
    end

    always_ff @(posedge clk) begin
      if (|entry_hit) begin
        order[entry] <= entry_token;
      end
    end
  end

  // The oldest descriptor leaves first. With nothing waiting, the first arrival goes straight to
  // the output register, which gives dsc_valid at L+9.
  assign candidate_valid = ~order_empty | (|arrive);
  assign candidate_answer = order_empty ? first_answer : order[order_head][3];
  assign candidate_slot = order_empty ? first_slot : order[order_head][2:0];
  assign candidate_entry = order_empty ? first_entry : store_entry[candidate_slot];
  assign candidate_reference = order_empty ? first_reference : store_reference[candidate_slot];
  assign candidate_tag = slot_tag[candidate_slot];
  assign candidate_answer_kind = order_empty ? answer_kind : answer_queue_kind[answer_head];
  assign candidate_answer_data = order_empty ? answer_data : answer_queue_data[answer_head];

  always_comb begin
    beat_kind = KIND_ERROR;
    beat_data = {candidate_tag, 24'd0, CODE_LENGTH};
    if (candidate_answer) begin
      beat_kind = candidate_answer_kind;
      beat_data = candidate_answer_data;
    end else if (candidate_entry == ENTRY_HIT) begin
      beat_kind = KIND_HIT;
      beat_data = {candidate_tag, candidate_reference};
    end else if ((candidate_entry == ENTRY_MISS) & second) begin
      beat_kind = KIND_MISS_SECOND;
      beat_data = {store_fp[candidate_slot], candidate_reference};
    end else if (candidate_entry == ENTRY_MISS) begin
      beat_kind = KIND_MISS;
      beat_data = {candidate_tag, candidate_reference};
    end
  end

  assign candidate_finish = candidate_answer | (candidate_entry != ENTRY_MISS) | second;
  assign beat_done = ~candidate_answer & candidate_finish;
  assign output_room = ~skid_valid;
  assign send = candidate_valid & output_room;

  always_ff @(posedge clk) begin
    if (reset) begin
      order_head <= 4'd0;
      order_tail <= 4'd0;
      second <= 1'b0;
    end else begin
      order_tail <= order_tail + 4'(arrive_count);
      if (send & candidate_finish) begin
        order_head <= order_head + 4'd1;
      end
      if (send) begin
        second <= ~candidate_finish;
      end
    end
  end

  // answer queue, two entries
  assign answer_pop = send & candidate_answer;

  for (genvar entry = 0; entry < 2; entry++) begin : g_answer
    logic        answer_clock;
    logic [2:0]  kind_q;
    logic [95:0] data_q;

    dwb_clock_gate u_answer_gate (
      .clk         (clk),
      .enable      ((answer_valid & (answer_tail == 1'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (answer_clock)
    );

    always_ff @(posedge answer_clock) begin
      kind_q <= answer_kind;
      data_q <= answer_data;
    end

    assign answer_queue_kind[entry] = kind_q;
    assign answer_queue_data[entry] = data_q;
  end

  // Port 0 sees answer_room one cycle late and takes nothing in the cycle after cfg_valid or
  // disabled_valid, so the room counts the queue and every answer on its way into it.
  assign answer_total = 3'(answer_count) + 3'(answer_valid) + 3'(answer_flight);

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_head <= 1'b0;
      answer_tail <= 1'b0;
      answer_count <= 2'd0;
      answer_room <= 1'b0;
    end else begin
      if (answer_valid) begin
        answer_tail <= ~answer_tail;
      end
      if (answer_pop) begin
        answer_head <= ~answer_head;
      end
      answer_count <= answer_count + 2'(answer_valid) - 2'(answer_pop);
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
      main_slot <= candidate_slot;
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
    skid_slot <= candidate_slot;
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

  order_bound: assert property (@(posedge clk) disable iff (reset) order_count <= 4'd10);
  answer_bound: assert property (@(posedge clk) disable iff (reset) answer_count <= 2'd2);
  answer_no_overflow: assert property (@(posedge clk) disable iff (reset) !(answer_valid && (answer_count == 2'd2) && !answer_pop));
  never_kind_five: assert property (@(posedge clk) disable iff (reset) main_valid |-> main_kind <= 3'd4);

endmodule
