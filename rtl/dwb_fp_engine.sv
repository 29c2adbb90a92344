module dwb_fp_engine (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         fe_valid,
  input  logic [255:0] fe_data,
  input  logic         fe_last,
  input  logic [2:0]   fe_slot,
  input  logic         block_abort,
  output logic         lk_valid,
  output logic [63:0]  lk_fp,
  output logic [2:0]   lk_slot
);

  // crc-64/we, not reflected, initial value and final xor all ones
  localparam logic [63:0] POLYNOMIAL = 64'h42F0E1EBA9EA3693;

  function automatic logic [63:0] times_x(input logic [63:0] value);
    times_x = {value[62:0], 1'b0} ^ (value[63] ? POLYNOMIAL : 64'd0);
  endfunction

  // Message bit n of a beat (n = 0 first, bytes in stream order, each byte msb first)
  // enters the state as x^(319 - n) mod P after the whole beat.
  function automatic logic [255:0] term_mask(input logic [5:0] row);
    logic [63:0] power;
    logic [7:0] data_bit;
    power = POLYNOMIAL;
    term_mask = '0;
    for (int position = 255; position >= 0; position--) begin
      data_bit = 8'(8 * (position / 8) + 7 - position % 8);
      term_mask[data_bit] = power[row];
      power = times_x(power);
    end
  endfunction

  // state bit k moves to x^(k + 256) mod P
  function automatic logic [63:0] state_mask(input logic [5:0] row);
    logic [63:0] power;
    power = 64'd1;
    for (int step = 0; step < 256; step++) begin
      power = times_x(power);
    end
    for (int column = 0; column < 64; column++) begin
      state_mask[column] = power[row];
      power = times_x(power);
    end
  endfunction

  logic         block_start;
  logic [63:0]  term_next;
  logic         term_valid;
  logic         term_first;
  logic         term_last;
  logic [2:0]   term_slot;
  logic [63:0]  term;
  logic         term_clock;
  logic [63:0]  state;
  logic [63:0]  state_shifted;
  logic [63:0]  initial_shifted;
  logic [63:0]  state_next;
  logic         state_clock;
  logic         lookup_clock;

  // block boundary
  always_ff @(posedge clk) begin
    if (reset) begin
      block_start <= 1'b1;
    end else if (fe_valid) begin
      block_start <= fe_last | block_abort;
    end else if (block_abort) begin
      block_start <= 1'b1;
    end
  end

  // data term
  for (genvar row = 0; row < 64; row++) begin : g_row
    localparam logic [255:0] TERM_MASK = term_mask(6'(row));
    localparam logic [63:0] STATE_MASK = state_mask(6'(row));
    assign term_next[row] = ^(fe_data & TERM_MASK);
    assign state_shifted[row] = ^(state & STATE_MASK);
    assign initial_shifted[row] = ^STATE_MASK;
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      term_valid <= 1'b0;
    end else begin
      term_valid <= fe_valid;
    end
  end

  dwb_clock_gate u_term_gate (
    .clk         (clk),
    .enable      (fe_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (term_clock)
  );

  // A beat that comes with block_abort still belongs to the aborted block.
  always_ff @(posedge term_clock) begin
    term <= term_next;
    term_first <= block_start;
    term_last <= fe_last & ~block_abort;
    term_slot <= fe_slot;
  end

  // state update
  assign state_next = (term_first ? initial_shifted : state_shifted) ^ term;

  dwb_clock_gate u_state_gate (
    .clk         (clk),
    .enable      (term_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (state_clock)
  );

  always_ff @(posedge state_clock) begin
    state <= state_next;
  end

  // lookup
  always_ff @(posedge clk) begin
    if (reset) begin
      lk_valid <= 1'b0;
    end else begin
      lk_valid <= term_valid & term_last;
    end
  end

  dwb_clock_gate u_lookup_gate (
    .clk         (clk),
    .enable      ((term_valid & term_last) | reset),
    .test_enable (scan_en),
    .gated_clk   (lookup_clock)
  );

  always_ff @(posedge lookup_clock) begin
    lk_fp <= ~state_next;
    lk_slot <= term_slot;
  end

endmodule
