module dwb_config (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        cfg_valid,
  input  logic        cfg_bad,
  input  logic [63:0] cfg_word,
  input  logic [63:0] cfg_tag,
  input  logic        disabled_valid,
  input  logic [63:0] disabled_tag,
  input  logic [1:0]  lk_valid,
  input  logic [1:0]  res_valid,
  input  logic [1:0]  res_hit,
  input  logic [1:0]  end_valid,
  input  logic [1:0]  end_error,
  input  logic        inv_accepted,
  output logic        enable,
  output logic [31:0] next_reference,
  output logic [31:0] next_reference_plus_one,
  output logic [2:0]  answer_flight,
  output logic        answer_valid,
  output logic [2:0]  answer_kind,
  output logic [95:0] answer_data
);

  localparam logic [7:0] OPCODE_READ = 8'h01;
  localparam logic [7:0] OPCODE_WRITE = 8'h02;
  localparam logic [7:0] ADDRESS_CONTROL = 8'h00;
  localparam logic [7:0] ADDRESS_NEXT_REF = 8'h01;
  localparam logic [7:0] ADDRESS_LAST = 8'h05;
  localparam logic [2:0] KIND_ANSWER = 3'd3;
  localparam logic [2:0] KIND_ERROR = 3'd4;
  localparam logic [7:0] CODE_DISABLED = 8'd2;
  localparam logic [7:0] CODE_BAD_PACKET = 8'd3;

  // The amount is added to the bottom three bits. Each byte above is incremented on its own, and
  // the bottom carry with an and of the bits between picks it, so no carry runs further than a
  // byte. A 32-bit carry chain does not fit in one cycle at the slow corner.
  function automatic logic [31:0] advance(input logic [31:0] value, input logic [2:0] amount);
    logic       carry;
    logic [4:0] raised_0;
    logic [7:0] raised_1;
    logic [7:0] raised_2;
    logic [7:0] raised_3;
    logic       ones_0;
    logic       ones_1;
    logic       ones_2;
    {carry, advance[2:0]} = {1'b0, value[2:0]} + {1'b0, amount};
    raised_0 = value[7:3] + 5'd1;
    raised_1 = value[15:8] + 8'd1;
    raised_2 = value[23:16] + 8'd1;
    raised_3 = value[31:24] + 8'd1;
    ones_0 = &value[7:3];
    ones_1 = &value[15:8];
    ones_2 = &value[23:16];
    advance[7:3] = carry ? raised_0 : value[7:3];
    advance[15:8] = (carry & ones_0) ? raised_1 : value[15:8];
    advance[23:16] = (carry & ones_0 & ones_1) ? raised_2 : value[23:16];
    advance[31:24] = (carry & ones_0 & ones_1 & ones_2) ? raised_3 : value[31:24];
  endfunction

  logic [7:0]  opcode;
  logic [7:0]  address;
  logic        known_opcode;
  logic        known_address;
  logic        read_only;
  logic        packet_bad;
  logic        first_valid;
  logic        first_disabled;
  logic        first_bad;
  logic        first_write;
  logic [2:0]  first_address;
  logic [31:0] first_value;
  logic [63:0] first_tag;
  logic        first_clock;
  logic        second_valid;
  logic        second_error;
  logic        second_bad;
  logic [7:0]  second_code;
  logic        second_control_write;
  logic        second_next_write;
  logic [5:0]  second_select;
  logic [31:0] second_value;
  logic [16:0] second_low_plus_one;
  logic [15:0] second_high_plus_one;
  logic [63:0] second_tag;
  logic        second_clock;
  logic        control_next;
  logic [31:0] next_reference_next;
  logic [31:0] plus_one_next;
  logic [31:0] written_plus_one;
  logic [31:0] reference_plus_two;
  logic [31:0] reference_plus_three;
  logic [31:0] hit_count;
  logic [31:0] miss_count;
  logic [31:0] error_count;
  logic [31:0] invalidation_count;
  logic [1:0]  hit_increment;
  logic [1:0]  miss_increment;
  logic [2:0]  error_increment;
  logic        invalidation_increment;
  logic [3:0][2:0]  count_increment;
  logic [3:0][15:0] count_low;
  logic [3:0]       count_carry;
  logic [3:0][15:0] count_high;
  logic [3:0][15:0] count_low_seen;
  logic [3:0][31:0] count_value;
  logic [1:0]  lane_hit;
  logic [1:0]  lane_miss;
  logic [1:0]  length_error;
  logic [1:0]  hits;
  logic [1:0]  misses;
  logic [2:0]  errors;
  logic        third_valid;
  logic        third_error;
  logic [7:0]  third_code;
  logic [5:0]  third_select;
  logic [63:0] third_tag;
  logic        third_clock;
  logic [31:0] read_value;
  logic        answer_clock;

  // decode, L+2
  assign opcode = cfg_word[7:0];
  assign address = cfg_word[15:8];
  assign known_opcode = (opcode == OPCODE_READ) | (opcode == OPCODE_WRITE);
  assign known_address = address <= ADDRESS_LAST;
  assign read_only = (address != ADDRESS_CONTROL) & (address != ADDRESS_NEXT_REF);
  assign packet_bad = cfg_bad | ~known_opcode | ~known_address | ((opcode == OPCODE_WRITE) & read_only);

  always_ff @(posedge clk) begin
    if (reset) begin
      first_valid <= 1'b0;
    end else begin
      first_valid <= cfg_valid | disabled_valid;
    end
  end

  dwb_clock_gate u_first_gate (
    .clk         (clk),
    .enable      (cfg_valid | disabled_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (first_clock)
  );

  always_ff @(posedge first_clock) begin
    first_disabled <= disabled_valid;
    first_bad <= packet_bad;
    first_write <= opcode == OPCODE_WRITE;
    first_address <= address[2:0];
    first_value <= cfg_word[63:32];
    first_tag <= disabled_valid ? disabled_tag : cfg_tag;
  end

  // strobes, L+3
  always_ff @(posedge clk) begin
    if (reset) begin
      second_valid <= 1'b0;
    end else begin
      second_valid <= first_valid;
    end
  end

  dwb_clock_gate u_second_gate (
    .clk         (clk),
    .enable      (first_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (second_clock)
  );

  always_ff @(posedge second_clock) begin
    second_error <= first_disabled | first_bad;
    second_bad <= first_bad & ~first_disabled;
    second_code <= first_disabled ? CODE_DISABLED : CODE_BAD_PACKET;
    second_control_write <= ~first_disabled & ~first_bad & first_write & (first_address == 3'd0);
    second_next_write <= ~first_disabled & ~first_bad & first_write & (first_address == 3'd1);
    for (int register_index = 0; register_index < 6; register_index++) begin
      second_select[register_index] <= first_address == 3'(register_index);
    end
    second_value <= first_value;
    second_low_plus_one <= {1'b0, first_value[15:0]} + 17'd1;
    second_high_plus_one <= first_value[31:16] + 16'd1;
    second_tag <= first_tag;
  end

  assign answer_flight = 3'(cfg_valid | disabled_valid) + 3'(first_valid) + 3'(second_valid) + 3'(third_valid);

  // registers, applied at L+4 in line with the request station
  assign lane_hit = res_valid & res_hit;
  assign lane_miss = res_valid & ~res_hit;
  assign length_error = end_valid & end_error;
  assign hits = 2'(lane_hit[0]) + 2'(lane_hit[1]);
  assign misses = 2'(lane_miss[0]) + 2'(lane_miss[1]);
  assign errors = 3'(length_error[0]) + 3'(length_error[1]) + 3'(disabled_valid) + 3'(second_valid & second_bad);

  // NEXT_REF plus one is kept in a register of its own, so the request station only selects. A
  // written value gets its plus one a stage early, in halves. lk_valid comes from the west strip,
  // so it only picks one of the sums.
  assign written_plus_one = {second_low_plus_one[16] ? second_high_plus_one : second_value[31:16], second_low_plus_one[15:0]};
  assign reference_plus_two = advance(next_reference, 3'd2);
  assign reference_plus_three = advance(next_reference, 3'd3);

  always_comb begin
    if (second_valid & second_next_write) begin
      next_reference_next = second_value;
      plus_one_next = written_plus_one;
    end else if (lk_valid[0] & lk_valid[1]) begin
      next_reference_next = reference_plus_two;
      plus_one_next = reference_plus_three;
    end else if (lk_valid[0] | lk_valid[1]) begin
      next_reference_next = next_reference_plus_one;
      plus_one_next = reference_plus_two;
    end else begin
      next_reference_next = next_reference;
      plus_one_next = next_reference_plus_one;
    end
  end

  assign control_next = (second_valid & second_control_write) ? second_value[0] : enable;

  // Events are counted one edge after they are seen.
  always_ff @(posedge clk) begin
    if (reset) begin
      hit_increment <= 2'd0;
      miss_increment <= 2'd0;
      error_increment <= 3'd0;
      invalidation_increment <= 1'b0;
    end else begin
      hit_increment <= hits;
      miss_increment <= misses;
      error_increment <= errors;
      invalidation_increment <= inv_accepted;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      enable <= 1'b0;
      next_reference <= 32'd0;
      next_reference_plus_one <= 32'd1;
    end else begin
      enable <= control_next;
      next_reference <= next_reference_next;
      next_reference_plus_one <= plus_one_next;
    end
  end

  // counters in register order: hits, misses, errors, invalidations
  // The carry between the halves of a counter is registered, because a 32-bit carry chain does
  // not fit in one cycle at the slow corner. A read takes the low half one edge late, so that both
  // halves show the same count.
  assign count_increment[0] = 3'(hit_increment);
  assign count_increment[1] = 3'(miss_increment);
  assign count_increment[2] = error_increment;
  assign count_increment[3] = 3'(invalidation_increment);

  for (genvar counter = 0; counter < 4; counter++) begin : g_counter
    logic [16:0] low_sum;

    assign low_sum = {1'b0, count_low[counter]} + 17'(count_increment[counter]);

    always_ff @(posedge clk) begin
      if (reset) begin
        count_low[counter] <= 16'd0;
        count_carry[counter] <= 1'b0;
        count_high[counter] <= 16'd0;
        count_low_seen[counter] <= 16'd0;
      end else begin
        count_low[counter] <= low_sum[15:0];
        count_carry[counter] <= low_sum[16];
        count_high[counter] <= count_high[counter] + 16'(count_carry[counter]);
        count_low_seen[counter] <= count_low[counter];
      end
    end

    assign count_value[counter] = {count_high[counter], count_low_seen[counter]};
  end

  assign hit_count = count_value[0];
  assign miss_count = count_value[1];
  assign error_count = count_value[2];
  assign invalidation_count = count_value[3];

  // The answer reads the registers one edge after the operation, so it holds their contents
  // after it.
  always_ff @(posedge clk) begin
    if (reset) begin
      third_valid <= 1'b0;
    end else begin
      third_valid <= second_valid;
    end
  end

  dwb_clock_gate u_third_gate (
    .clk         (clk),
    .enable      (second_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (third_clock)
  );

  always_ff @(posedge third_clock) begin
    third_error <= second_error;
    third_code <= second_code;
    third_select <= second_select;
    third_tag <= second_tag;
  end

  always_comb begin
    read_value = 32'd0;
    if (third_select[0]) begin
      read_value = read_value | {31'd0, enable};
    end
    if (third_select[1]) begin
      read_value = read_value | next_reference;
    end
    if (third_select[2]) begin
      read_value = read_value | hit_count;
    end
    if (third_select[3]) begin
      read_value = read_value | miss_count;
    end
    if (third_select[4]) begin
      read_value = read_value | error_count;
    end
    if (third_select[5]) begin
      read_value = read_value | invalidation_count;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      answer_valid <= 1'b0;
    end else begin
      answer_valid <= third_valid;
    end
  end

  dwb_clock_gate u_answer_gate (
    .clk         (clk),
    .enable      (third_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (answer_clock)
  );

  always_ff @(posedge answer_clock) begin
    answer_kind <= third_error ? KIND_ERROR : KIND_ANSWER;
    answer_data <= {third_tag, third_error ? {24'd0, third_code} : read_value};
  end

  plus_one_kept: assert property (@(posedge clk) disable iff (reset !== 1'b0) lk_valid[0] |-> next_reference_plus_one == next_reference + 32'd1);
  one_source: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(cfg_valid && disabled_valid));

endmodule
