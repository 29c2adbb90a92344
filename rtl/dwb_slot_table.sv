module dwb_slot_table (
  input  logic                clk,
  input  logic                reset,
  input  logic                scan_en,
  output logic [1:0]          slot_offer_valid,
  output logic [1:0][2:0]     slot_offer,
  input  logic [1:0]          slot_wanted,
  input  logic [1:0]          alloc_valid,
  input  logic [1:0][2:0]     alloc_slot,
  input  logic [1:0][63:0]    alloc_tag,
  input  logic [1:0]          stage_valid,
  input  logic [1:0][7:0]     stage_address,
  input  logic [7:0]          staging_busy,
  output logic [7:0][63:0]    slot_tag,
  input  logic [1:0]          res_valid,
  input  logic [1:0]          res_hit,
  input  logic [1:0][2:0]     res_slot,
  input  logic [1:0][31:0]    res_reference,
  input  logic                dsc_done_valid,
  input  logic [2:0]          dsc_done_slot,
  input  logic [1:0]          drain_want,
  input  logic [1:0]          drain_idle,
  output logic [1:0]          drain_grant,
  output logic [1:0][2:0]     grant_slot,
  output logic [1:0][63:0]    grant_tag,
  output logic [1:0][31:0]    grant_reference,
  input  logic [1:0]          drain_done,
  input  logic [1:0][2:0]     drain_done_slot
);

  logic [7:0]       busy;
  logic [7:0]       missed;
  logic [7:0]       drained;
  logic [7:0]       described;
  logic [7:0]       release_slot;
  logic [7:0][31:0] reference;
  logic [7:0]       alloc_mask;
  logic [7:0]       offered_0;
  logic [7:0]       offered_1;
  logic [7:0]       candidate_0;
  logic [7:0]       candidate_1;
  logic [7:0]       first_pick_0;
  logic [7:0]       first_pick_1;
  logic [7:0]       second_pick_0;
  logic [7:0]       second_pick_1;
  logic [7:0]       offer_next_0;
  logic [7:0]       offer_next_1;
  logic             favor_1;
  logic             priority_1;
  logic [7:0][2:0]  queue;
  logic [2:0]       queue_write_pointer;
  logic [2:0]       queue_read_pointer;
  logic [3:0]       queue_count;
  logic [1:0]       queue_push;
  logic [2:0]       queue_second;
  logic [1:0]       eligible;
  logic             first_is_1;
  logic             grant_0_next;
  logic             grant_1_next;
  logic [1:0]       queue_pop;

  function automatic logic [7:0] slot_bit(input logic [2:0] index);
    slot_bit = 8'd1 << index;
  endfunction

  function automatic logic [7:0] lowest(input logic [7:0] value);
    lowest = value & (~value + 8'd1);
  endfunction

  function automatic logic [7:0] highest(input logic [7:0] value);
    logic [7:0] reversed;
    logic [7:0] picked;
    reversed = {<<{value}};
    picked = reversed & (~reversed + 8'd1);
    highest = {<<{picked}};
  endfunction

  function automatic logic [2:0] encode(input logic [7:0] onehot);
    encode = 3'd0;
    for (int index = 0; index < 8; index++) begin
      if (onehot[index]) begin
        encode = encode | 3'(index);
      end
    end
  endfunction

  // slot state
  assign release_slot = busy & described & ~staging_busy & (~missed | drained);

  for (genvar slot = 0; slot < 8; slot++) begin : g_slot
    logic        taken;
    logic        tag_clock;
    logic        reference_clock;
    logic        result_0;
    logic        result_1;
    logic [63:0] tag;
    logic [31:0] value;

    assign taken = (alloc_valid[0] & (alloc_slot[0] == 3'(slot))) | (alloc_valid[1] & (alloc_slot[1] == 3'(slot)));
    assign result_0 = res_valid[0] & (res_slot[0] == 3'(slot));
    assign result_1 = res_valid[1] & (res_slot[1] == 3'(slot));

    always_ff @(posedge clk) begin
      if (reset) begin
        busy[slot] <= 1'b0;
        missed[slot] <= 1'b0;
        drained[slot] <= 1'b0;
        described[slot] <= 1'b0;
      end else if (taken) begin
        busy[slot] <= 1'b1;
        missed[slot] <= 1'b0;
        drained[slot] <= 1'b0;
        described[slot] <= 1'b0;
      end else if (release_slot[slot]) begin
        busy[slot] <= 1'b0;
      end else begin
        if ((result_0 & ~res_hit[0]) | (result_1 & ~res_hit[1])) begin
          missed[slot] <= 1'b1;
        end
        if ((drain_done[0] & (drain_done_slot[0] == 3'(slot))) | (drain_done[1] & (drain_done_slot[1] == 3'(slot)))) begin
          drained[slot] <= 1'b1;
        end
        if (dsc_done_valid & (dsc_done_slot == 3'(slot))) begin
          described[slot] <= 1'b1;
        end
      end
    end

    // tag of the block's first beat
    dwb_clock_gate u_tag_gate (
      .clk         (clk),
      .enable      (taken | reset),
      .test_enable (scan_en),
      .gated_clk   (tag_clock)
    );

    always_ff @(posedge tag_clock) begin
      tag <= (alloc_valid[1] & (alloc_slot[1] == 3'(slot))) ? alloc_tag[1] : alloc_tag[0];
    end

    assign slot_tag[slot] = tag;

    // reference from the result lanes
    dwb_clock_gate u_reference_gate (
      .clk         (clk),
      .enable      (result_0 | result_1 | reset),
      .test_enable (scan_en),
      .gated_clk   (reference_clock)
    );

    always_ff @(posedge reference_clock) begin
      value <= result_1 ? res_reference[1] : res_reference[0];
    end

    assign reference[slot] = value;
  end

  // Free slots are offered ahead of time, port 0 from the lowest and port 1 from the highest.
  // A slot offered to one port is kept from the other for a cycle, because the first port may
  // take it in that cycle, and the take is seen here one cycle later. A port that waits for a
  // slot picks first (both waiting take turns), and the other gets nothing when the first finds
  // none, so a single free slot moves to the waiting port.
  assign alloc_mask = (alloc_valid[0] ? slot_bit(alloc_slot[0]) : 8'd0) | (alloc_valid[1] ? slot_bit(alloc_slot[1]) : 8'd0);
  assign offered_0 = slot_offer_valid[0] ? slot_bit(slot_offer[0]) : 8'd0;
  assign offered_1 = slot_offer_valid[1] ? slot_bit(slot_offer[1]) : 8'd0;
  assign candidate_0 = ~busy & ~alloc_mask & ~offered_1;
  assign candidate_1 = ~busy & ~alloc_mask & ~offered_0;
  assign first_pick_0 = lowest(candidate_0);
  assign first_pick_1 = highest(candidate_1);
  assign second_pick_1 = (first_pick_0 == 8'd0) ? 8'd0 : highest(candidate_1 & ~first_pick_0);
  assign second_pick_0 = (first_pick_1 == 8'd0) ? 8'd0 : lowest(candidate_0 & ~first_pick_1);
  assign offer_next_0 = priority_1 ? second_pick_0 : first_pick_0;
  assign offer_next_1 = priority_1 ? first_pick_1 : second_pick_1;

  always_ff @(posedge clk) begin
    if (reset) begin
      favor_1 <= 1'b0;
      priority_1 <= 1'b0;
      slot_offer_valid <= 2'b00;
      slot_offer <= '0;
    end else begin
      if (alloc_valid[0]) begin
        favor_1 <= 1'b1;
      end else if (alloc_valid[1]) begin
        favor_1 <= 1'b0;
      end
      priority_1 <= slot_wanted[1] & (~slot_wanted[0] | favor_1);
      slot_offer_valid[0] <= offer_next_0 != 8'd0;
      slot_offer_valid[1] <= offer_next_1 != 8'd0;
      slot_offer[0] <= encode(offer_next_0);
      slot_offer[1] <= encode(offer_next_1);
    end
  end

  // Misses queue in result order, lane 0 first. A drain asks for its next block while idle
  // or in the last reads of its block. The older block goes to an idle drain first, then to
  // the lower number.
  assign queue_push[0] = res_valid[0] & ~res_hit[0];
  assign queue_push[1] = res_valid[1] & ~res_hit[1];
  assign queue_second = queue_read_pointer + 3'd1;
  assign eligible = drain_want & ~drain_grant;

  assign first_is_1 = eligible[1] & (~eligible[0] | (drain_idle[1] & ~drain_idle[0]));
  assign grant_0_next = eligible[0] & ((~first_is_1 & (queue_count != 4'd0)) | (first_is_1 & (queue_count >= 4'd2)));
  assign grant_1_next = eligible[1] & ((first_is_1 & (queue_count != 4'd0)) | (~first_is_1 & (queue_count >= 4'd2)));
  assign queue_pop = 2'(grant_0_next) + 2'(grant_1_next);

  always_ff @(posedge clk) begin
    if (reset) begin
      queue_write_pointer <= 3'd0;
      queue_read_pointer <= 3'd0;
      queue_count <= 4'd0;
    end else begin
      queue_write_pointer <= queue_write_pointer + 3'(queue_push[0]) + 3'(queue_push[1]);
      queue_read_pointer <= queue_read_pointer + 3'(queue_pop);
      queue_count <= queue_count + 4'(queue_push[0]) + 4'(queue_push[1]) - 4'(queue_pop);
    end
  end

  always_ff @(posedge clk) begin
    if (queue_push[0]) begin
      queue[queue_write_pointer] <= res_slot[0];
    end
    if (queue_push[1]) begin
      queue[queue_write_pointer + 3'(queue_push[0])] <= res_slot[1];
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_grant <= 2'b00;
      grant_slot <= '0;
    end else begin
      drain_grant <= {grant_1_next, grant_0_next};
      if (grant_0_next) begin
        grant_slot[0] <= first_is_1 ? queue[queue_second] : queue[queue_read_pointer];
      end
      if (grant_1_next) begin
        grant_slot[1] <= first_is_1 ? queue[queue_read_pointer] : queue[queue_second];
      end
    end
  end

  assign grant_tag[0] = slot_tag[grant_slot[0]];
  assign grant_tag[1] = slot_tag[grant_slot[1]];
  assign grant_reference[0] = reference[grant_slot[0]];
  assign grant_reference[1] = reference[grant_slot[1]];

  no_double_take: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(alloc_valid[0] && alloc_valid[1] && alloc_slot[0] == alloc_slot[1]));
  no_take_of_busy_0: assert property (@(posedge clk) disable iff (reset !== 1'b0) alloc_valid[0] |-> !busy[alloc_slot[0]]);
  no_take_of_busy_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) alloc_valid[1] |-> !busy[alloc_slot[1]]);
  no_write_to_free_0: assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_valid[0] |-> (busy[stage_address[0][7:5]] || (alloc_valid[0] && alloc_slot[0] == stage_address[0][7:5])));
  no_write_to_free_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) stage_valid[1] |-> (busy[stage_address[1][7:5]] || (alloc_valid[1] && alloc_slot[1] == stage_address[1][7:5])));
  no_second_descriptor: assert property (@(posedge clk) disable iff (reset !== 1'b0) dsc_done_valid |-> (busy[dsc_done_slot] && !described[dsc_done_slot]));
  no_second_drain_0: assert property (@(posedge clk) disable iff (reset !== 1'b0) drain_done[0] |-> (busy[drain_done_slot[0]] && missed[drain_done_slot[0]] && !drained[drain_done_slot[0]]));
  no_second_drain_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) drain_done[1] |-> (busy[drain_done_slot[1]] && missed[drain_done_slot[1]] && !drained[drain_done_slot[1]]));
  no_result_for_free_0: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid[0] |-> busy[res_slot[0]]);
  no_result_for_free_1: assert property (@(posedge clk) disable iff (reset !== 1'b0) res_valid[1] |-> busy[res_slot[1]]);
  no_queue_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) queue_count <= 4'd8);

endmodule
