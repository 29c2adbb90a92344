module dwb_ingest #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         init_done,
  input  logic         enable,
  input  logic         answer_room,
  input  logic [1:0]   phase,
  input  logic         tvalid,
  output logic         tready,
  input  logic [255:0] tdata,
  input  logic         tlast,
  input  logic [63:0]  tuser,
  input  logic         tdest,
  input  logic         slot_offer_valid,
  input  logic [2:0]   slot_offer,
  output logic         slot_wanted,
  output logic         alloc_valid,
  output logic [2:0]   alloc_slot,
  output logic [63:0]  alloc_tag,
  output logic         stage_valid,
  output logic [1:0]   stage_bank,
  output logic [7:0]   stage_address,
  output logic         fe_valid,
  output logic [255:0] fe_data,
  output logic         fe_last,
  output logic [2:0]   fe_slot,
  output logic         block_abort,
  output logic         end_valid,
  output logic [2:0]   end_slot,
  output logic         end_error,
  output logic         cfg_valid,
  output logic         cfg_bad,
  output logic [63:0]  cfg_word,
  output logic [63:0]  cfg_tag,
  output logic         disabled_valid,
  output logic [63:0]  disabled_tag
);

  localparam int SKID_BITS = 256 + 64 + 2;

  logic [1:0][SKID_BITS-1:0] skid_entry;
  logic [1:0]                skid_count;
  logic                      skid_write_pointer;
  logic                      skid_read_pointer;
  logic                      accept;
  logic                      pin_in_packet;
  logic                      pin_in_packet_next;
  logic                      ready_room;
  logic                      ready_enable;
  logic                      single_waiting;
  logic                      single_waiting_next;
  logic [SKID_BITS-1:0]      head;
  logic                      head_valid;
  logic [255:0]              head_data;
  logic [63:0]               head_user;
  logic                      head_last;
  logic                      head_dest;
  logic                      first;
  logic                      in_data;
  logic                      in_disabled;
  logic                      in_config;
  logic                      final_beat;
  logic [6:0]                beat;
  logic [2:0]                slot;
  logic                      head_config;
  logic                      head_disabled;
  logic                      head_block;
  logic                      head_writes;
  logic                      head_answers;
  logic [1:0]                head_bank;
  logic [2:0]                head_slot;
  logic                      slot_ready;
  logic                      answer_ready;
  logic [2:0]                config_hold;
  logic                      staging_full;
  logic                      stall;
  logic                      take;
  logic                      short_end;
  logic                      full_end;
  logic                      long_end;
  logic [1:0]                local_phase;
  logic [3:0][1:0]           staged;
  logic [3:0][1:0]           staged_next;
  logic [3:0]                staged_full_next;
  logic [3:0]                staged_push;
  logic [3:0]                staged_pop;
  logic [3:0]                turn;
  logic [3:0]                turn_next;
  logic                      data_clock;
  logic                      tag_clock;
  logic [63:0]               tag;

  // skid buffer at the pins
  assign accept = tvalid & tready;

  for (genvar entry = 0; entry < 2; entry++) begin : g_skid
    logic                 entry_clock;
    logic [SKID_BITS-1:0] beat_bits;

    dwb_clock_gate u_skid_gate (
      .clk         (clk),
      .enable      ((accept & (skid_write_pointer == 1'(entry))) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      beat_bits <= {tdest, tlast, tuser, tdata};
    end

    assign skid_entry[entry] = beat_bits;
  end

  assign head = skid_entry[skid_read_pointer];
  assign head_valid = skid_count != 2'd0;
  assign head_data = head[255:0];
  assign head_user = head[319:256];
  assign head_last = head[320];
  assign head_dest = (PORT == 0) & head[321];

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_count <= 2'd0;
      skid_write_pointer <= 1'b0;
      skid_read_pointer <= 1'b0;
    end else begin
      skid_count <= skid_count + 2'(accept) - 2'(take);
      if (accept) begin
        skid_write_pointer <= ~skid_write_pointer;
      end
      if (take) begin
        skid_read_pointer <= ~skid_read_pointer;
      end
    end
  end

  // tready assumes a beat arrives whenever it is high, so the pins never reach it.
  // Port 1 opens for a new packet only while ENABLE is 1.
  assign ready_room = (skid_count == 2'd0) | ((skid_count == 2'd1) & (~tready | take)) | ((skid_count == 2'd2) & take);
  assign pin_in_packet_next = accept ? ~tlast : pin_in_packet;
  assign ready_enable = (PORT == 0) | enable | pin_in_packet_next;

  // A one-beat packet in the buffer has not yet been given its slot, so the next packet's
  // first beat stays out of the buffer until the one-beat packet is taken.
  assign single_waiting_next = (accept & ~pin_in_packet & tlast) | (single_waiting & ~(take & first & head_last));

  always_ff @(posedge clk) begin
    if (reset) begin
      tready <= 1'b0;
      pin_in_packet <= 1'b0;
      single_waiting <= 1'b0;
    end else begin
      tready <= init_done & ready_room & ready_enable & ~single_waiting_next;
      pin_in_packet <= pin_in_packet_next;
      single_waiting <= single_waiting_next;
    end
  end

  // staging occupancy, the same count that the crossbar keeps
  always_ff @(posedge clk) begin
    if (reset) begin
      local_phase <= 2'd0;
    end else begin
      local_phase <= phase + 2'd1;
    end
  end

  for (genvar bank = 0; bank < 4; bank++) begin : g_staged
    assign turn[bank] = (local_phase + 2'(PORT)) == 2'(bank);
    assign turn_next[bank] = (local_phase + 2'(PORT + 1)) == 2'(bank);
    assign staged_push[bank] = stage_valid & (stage_bank == 2'(bank));
    assign staged_pop[bank] = turn[bank] & (staged[bank] != 2'd0);
    assign staged_next[bank] = staged[bank] + 2'(staged_push[bank]) - 2'(staged_pop[bank]);
    assign staged_full_next[bank] = ((staged[bank] == 2'd2) & (staged_push[bank] | ~staged_pop[bank])) | ((staged[bank] == 2'd1) & staged_push[bank] & ~staged_pop[bank]);

    always_ff @(posedge clk) begin
      if (reset) begin
        staged[bank] <= 2'd0;
      end else begin
        staged[bank] <= staged_next[bank];
      end
    end
  end

  // head classification
  assign head_config = first & head_dest;
  assign head_disabled = first & ~head_dest & (PORT == 0) & ~enable;
  assign head_block = first & ~head_dest & ~head_disabled;
  assign head_writes = head_block | in_data;
  assign head_answers = head_last & (head_config | head_disabled | in_disabled | in_config);
  assign head_bank = first ? 2'd0 : beat[1:0];
  assign head_slot = first ? slot_offer : slot;

  // An offer seen in the cycle after a take may name the slot just taken.
  assign slot_ready = slot_offer_valid & ~alloc_valid;

  // answer_room counts an answer only from the cycle after cfg_valid or disabled_valid.
  assign answer_ready = answer_room & ~cfg_valid & ~disabled_valid;

  assign staging_full = staged_full_next[head_bank] & ~turn_next[head_bank];
  assign stall = (head_writes & staging_full) | (head_block & ~slot_ready) | (first & ~head_dest & (config_hold != 3'd0)) | (head_answers & ~answer_ready);
  assign take = head_valid & ~stall;

  // final_beat marks beat 127 of a data block. A long block's tail has no mode flag set.
  assign short_end = head_writes & head_last & ~final_beat;
  assign full_end = head_last & final_beat;
  assign long_end = ~head_last & final_beat;

  // packet state
  always_ff @(posedge clk) begin
    if (reset) begin
      first <= 1'b1;
      in_data <= 1'b0;
      in_disabled <= 1'b0;
      in_config <= 1'b0;
      final_beat <= 1'b0;
      beat <= 7'd0;
      slot <= 3'd0;
    end else if (take) begin
      if (head_last) begin
        first <= 1'b1;
        in_data <= 1'b0;
        in_disabled <= 1'b0;
        in_config <= 1'b0;
      end else if (first) begin
        first <= 1'b0;
        in_data <= head_block;
        in_disabled <= head_disabled;
        in_config <= head_config;
      end else if (long_end) begin
        in_data <= 1'b0;
      end
      final_beat <= in_data & ~head_last & (beat == 7'd126);
      beat <= first ? 7'd1 : beat + 7'd1;
      slot <= head_slot;
    end
  end

  // A configuration packet changes ENABLE four cycles after its beat, so first beats wait
  // that long behind it and see the new value, as the stream order requires.
  always_ff @(posedge clk) begin
    if (reset) begin
      config_hold <= 3'd0;
    end else if (take & head_config & head_last) begin
      config_hold <= 3'd4;
    end else if (config_hold != 3'd0) begin
      config_hold <= config_hold - 3'd1;
    end
  end

  // ingest register
  always_ff @(posedge clk) begin
    if (reset) begin
      slot_wanted <= 1'b0;
      alloc_valid <= 1'b0;
      alloc_slot <= 3'd0;
      fe_valid <= 1'b0;
      fe_last <= 1'b0;
      fe_slot <= 3'd0;
      stage_bank <= 2'd0;
      stage_address <= 8'd0;
      block_abort <= 1'b0;
      end_valid <= 1'b0;
      end_slot <= 3'd0;
      end_error <= 1'b0;
      cfg_valid <= 1'b0;
      cfg_bad <= 1'b0;
      disabled_valid <= 1'b0;
    end else begin
      slot_wanted <= head_valid & head_block & ~take;
      alloc_valid <= take & head_block;
      alloc_slot <= slot_offer;
      fe_valid <= take & head_writes;
      fe_last <= take & full_end;
      fe_slot <= head_slot;
      stage_bank <= head_bank;
      stage_address <= {head_slot, first ? 5'd0 : beat[6:2]};
      block_abort <= take & (short_end | long_end);
      end_valid <= take & (short_end | full_end | long_end);
      end_slot <= head_slot;
      end_error <= short_end | long_end;
      cfg_valid <= take & head_last & (head_config | in_config);
      cfg_bad <= in_config;
      disabled_valid <= take & head_last & (head_disabled | in_disabled);
    end
  end

  // A packet's first beat stays in the data register until its next written beat, so
  // cfg_word of a configuration packet is its first beat.
  dwb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      ((take & (first | head_writes)) | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    fe_data <= head_data;
  end

  dwb_clock_gate u_tag_gate (
    .clk         (clk),
    .enable      ((take & first) | reset),
    .test_enable (scan_en),
    .gated_clk   (tag_clock)
  );

  always_ff @(posedge tag_clock) begin
    tag <= head_user;
  end

  assign stage_valid = fe_valid;
  assign alloc_tag = tag;
  assign cfg_word = fe_data[63:0];
  assign cfg_tag = tag;
  assign disabled_tag = tag;

  no_take_without_slot: assert property (@(posedge clk) disable iff (reset !== 1'b0) (take && head_block) |-> slot_ready);
  no_staging_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) staged_next[0] != 2'd3 && staged_next[1] != 2'd3 && staged_next[2] != 2'd3 && staged_next[3] != 2'd3);
  no_skid_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) accept |-> (skid_count != 2'd2 || take));

endmodule
