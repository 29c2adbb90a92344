module dwb_drain #(
  parameter int PORT = 0
) (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic [1:0]   phase,
  output logic         drain_want,
  output logic         drain_idle,
  input  logic         drain_grant,
  input  logic [2:0]   grant_slot,
  input  logic [63:0]  grant_tag,
  input  logic [31:0]  grant_reference,
  output logic         drain_done,
  output logic [2:0]   drain_done_slot,
  output logic         fetch_valid,
  output logic [1:0]   fetch_bank,
  output logic [7:0]   fetch_address,
  input  logic         return_valid,
  input  logic [255:0] return_data,
  output logic         tvalid,
  input  logic         tready,
  output logic [255:0] tdata,
  output logic         tlast,
  output logic [95:0]  tuser
);

  // Four beats cover the read pipeline (bank command, macro, bank register, return register).
  // Three more cover the wait for the beat's bank turn after back-pressure, so that with tready
  // high the port sends a beat every cycle.
  localparam int DEPTH = 7;

  logic [1:0]              local_phase;
  logic                    active;
  logic [2:0]              slot;
  logic [6:0]              beat;
  logic [95:0]             info;
  logic                    next_valid;
  logic [2:0]              next_slot;
  logic [95:0]             next_info;
  logic                    aligned;
  logic                    credit_ready;
  logic                    issue;
  logic                    block_end;
  logic                    start;
  logic                    active_next;
  logic                    next_valid_next;
  logic [6:0]              beat_next;
  logic [2:0]              credits;
  logic [2:0]              fill;
  logic [DEPTH-1:0]        write_select;
  logic [DEPTH-1:0]        read_select;
  logic [DEPTH-1:0][255:0] entry_data;
  logic [255:0]            fifo_data;
  logic [255:0]            pop_data;
  logic                    empty;
  logic                    push;
  logic                    pop;
  logic                    bypass;
  logic                    unload;
  logic [6:0]              pop_beat;
  logic                    pop_first;
  logic                    pop_final;
  logic [95:0]             pop_info;
  logic [95:0]             in_user;
  logic                    in_last;
  logic                    spare_valid;
  logic [255:0]            spare_data;
  logic                    spare_last;
  logic [95:0]             spare_user;
  logic                    head_load;
  logic                    spare_load;
  logic                    info_clock;
  logic                    next_clock;
  logic                    pop_info_clock;
  logic                    head_clock;
  logic                    spare_clock;

  always_ff @(posedge clk) begin
    if (reset) begin
      local_phase <= 2'd0;
    end else begin
      local_phase <= phase + 2'd1;
    end
  end

  // Reads go out in beat order, each in this port's turn at the beat's bank.
  // With credits for every beat in flight the buffer never overflows. A full count means
  // beats wait in the buffer, so only the spare can stop the pop that frees one.
  assign aligned = beat[1:0] == (local_phase + 2'(PORT + 2));
  assign credit_ready = (credits != 3'(DEPTH)) | ~spare_valid;
  assign issue = active & aligned & credit_ready;
  assign block_end = issue & (beat == 7'd127);
  assign start = next_valid & (~active | block_end);
  assign active_next = start | (active & ~block_end);
  assign next_valid_next = drain_grant | (next_valid & ~start);
  assign beat_next = start ? 7'd0 : beat + 7'(issue);

  always_ff @(posedge clk) begin
    if (reset) begin
      active <= 1'b0;
      slot <= 3'd0;
      beat <= 7'd0;
      next_valid <= 1'b0;
      next_slot <= 3'd0;
      drain_want <= 1'b0;
      drain_idle <= 1'b0;
    end else begin
      active <= active_next;
      beat <= beat_next;
      if (start) begin
        slot <= next_slot;
      end
      next_valid <= next_valid_next;
      if (drain_grant) begin
        next_slot <= grant_slot;
      end
      drain_want <= ~next_valid_next & (~active_next | (~start & (beat[6:3] == 4'hF)));
      drain_idle <= ~next_valid_next & ~active_next;
    end
  end

  dwb_clock_gate u_next_gate (
    .clk         (clk),
    .enable      (drain_grant | reset),
    .test_enable (scan_en),
    .gated_clk   (next_clock)
  );

  always_ff @(posedge next_clock) begin
    next_info <= {grant_tag, grant_reference};
  end

  dwb_clock_gate u_info_gate (
    .clk         (clk),
    .enable      (start | reset),
    .test_enable (scan_en),
    .gated_clk   (info_clock)
  );

  always_ff @(posedge info_clock) begin
    info <= next_info;
  end

  // the crossbar registers the read in its bank command
  assign fetch_valid = issue;
  assign fetch_bank = beat[1:0];
  assign fetch_address = {slot, beat[6:2]};

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_done <= 1'b0;
      drain_done_slot <= 3'd0;
      credits <= 3'd0;
    end else begin
      drain_done <= block_end;
      drain_done_slot <= slot;
      credits <= credits + 3'(issue) - 3'(pop);
    end
  end

  // read data buffer
  for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry
    logic         entry_clock;
    logic [255:0] data;

    dwb_clock_gate u_entry_gate (
      .clk         (clk),
      .enable      ((push & write_select[entry]) | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clock)
    );

    always_ff @(posedge entry_clock) begin
      data <= return_data;
    end

    assign entry_data[entry] = data;
  end

  // one-hot pointers, so the 256-bit read mux is a single and-or level
  always_comb begin
    fifo_data = 256'd0;
    for (int entry = 0; entry < DEPTH; entry++) begin
      fifo_data = fifo_data | ({256{read_select[entry]}} & entry_data[entry]);
    end
  end

  // an empty buffer passes the returned beat straight on
  assign empty = fill == 3'd0;
  assign pop = (~empty | return_valid) & ~spare_valid;
  assign bypass = pop & empty;
  assign unload = pop & ~empty;
  assign push = return_valid & ~bypass;
  assign pop_data = empty ? return_data : fifo_data;

  always_ff @(posedge clk) begin
    if (reset) begin
      fill <= 3'd0;
      write_select <= DEPTH'(1);
      read_select <= DEPTH'(1);
      pop_beat <= 7'd0;
      pop_first <= 1'b1;
      pop_final <= 1'b0;
    end else begin
      fill <= fill + 3'(push) - 3'(unload);
      if (push) begin
        write_select <= {write_select[DEPTH-2:0], write_select[DEPTH-1]};
      end
      if (unload) begin
        read_select <= {read_select[DEPTH-2:0], read_select[DEPTH-1]};
      end
      if (pop) begin
        pop_beat <= pop_beat + 7'd1;
        pop_first <= pop_final;
        pop_final <= pop_beat == 7'd126;
      end
    end
  end

  // Beats leave the buffer at most seven behind the reads, so beat 0 of a block leaves
  // while that block is still the one being read.
  assign in_user = pop_first ? info : pop_info;
  assign in_last = pop_final;

  dwb_clock_gate u_pop_info_gate (
    .clk         (clk),
    .enable      ((pop & pop_first) | reset),
    .test_enable (scan_en),
    .gated_clk   (pop_info_clock)
  );

  always_ff @(posedge pop_info_clock) begin
    pop_info <= info;
  end

  // output buffer at the pins, tready reaches only its enables
  assign head_load = (~tvalid | tready) & (spare_valid | pop);
  assign spare_load = pop & tvalid & ~tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      tvalid <= 1'b0;
      spare_valid <= 1'b0;
    end else begin
      tvalid <= spare_valid | pop | (tvalid & ~tready);
      spare_valid <= (spare_valid & ~tready) | spare_load;
    end
  end

  dwb_clock_gate u_head_gate (
    .clk         (clk),
    .enable      (head_load | reset),
    .test_enable (scan_en),
    .gated_clk   (head_clock)
  );

  always_ff @(posedge head_clock) begin
    if (reset) begin
      tlast <= 1'b0;
    end else begin
      tlast <= spare_valid ? spare_last : in_last;
    end
    tdata <= spare_valid ? spare_data : pop_data;
    tuser <= spare_valid ? spare_user : in_user;
  end

  dwb_clock_gate u_spare_gate (
    .clk         (clk),
    .enable      (spare_load | reset),
    .test_enable (scan_en),
    .gated_clk   (spare_clock)
  );

  always_ff @(posedge spare_clock) begin
    spare_data <= pop_data;
    spare_last <= in_last;
    spare_user <= in_user;
  end

  no_buffer_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) return_valid |-> (fill != 3'(DEPTH) || pop));
  no_credit_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(credits == 3'(DEPTH) && issue && !pop));
  no_grant_while_waiting: assert property (@(posedge clk) disable iff (reset !== 1'b0) drain_grant |-> !next_valid);
  no_change_before_taken: assert property (@(posedge clk) disable iff (reset !== 1'b0) (tvalid && !tready) |=> (tvalid && tdata == $past(tdata) && tuser == $past(tuser) && tlast == $past(tlast)));

endmodule
