module dwb_fp_xbar #(
  parameter int FP_BANKS = 8,
  localparam int BANK_BITS = $clog2(FP_BANKS),
  localparam int TAG_BITS = 56 - BANK_BITS
) (
  input  logic                             clk,
  input  logic                             reset,
  input  logic                             scan_en,
  input  logic [1:0]                       lk_valid,
  input  logic [1:0][63:0]                 lk_fp,
  input  logic [1:0][2:0]                  lk_slot,
  input  logic [31:0]                      next_reference,
  input  logic [31:0]                      next_reference_plus_one,
  input  logic                             inv_valid,
  output logic                             inv_ready,
  input  logic [71:0]                      inv_data,
  output logic                             inv_accepted,
  output logic [1:0]                       res_valid,
  output logic [1:0]                       res_hit,
  output logic [1:0][2:0]                  res_slot,
  output logic [1:0][31:0]                 res_reference,
  output logic [1:0][63:0]                 res_fp,
  output logic                             init_done,
  output logic [FP_BANKS-1:0]              bank_request_invalidation,
  output logic [FP_BANKS-1:0][1:0]         bank_request_lookup,
  output logic [7:0]                       bank_invalidation_set,
  output logic [TAG_BITS-1:0]              bank_invalidation_tag,
  output logic [7:0]                       bank_invalidation_reference,
  output logic [1:0][7:0]                  bank_lookup_set,
  output logic [1:0][TAG_BITS-1:0]         bank_lookup_tag,
  output logic [1:0][31:0]                 bank_lookup_reference,
  input  logic [FP_BANKS-1:0]              bank_invalidation_read,
  input  logic [FP_BANKS-1:0]              bank_result_valid,
  input  logic [FP_BANKS-1:0]              bank_result_port,
  input  logic [FP_BANKS-1:0]              bank_result_hit,
  input  logic [FP_BANKS-1:0][31:0]        bank_result_reference,
  input  logic [FP_BANKS-1:0]              bank_init_done
);

  // two queue entries of every bank are kept for lookups, the rest are invalidation credits
  localparam int INVALIDATION_CREDITS = 2;

  // request station
  logic [1:0][FP_BANKS-1:0] station_select;
  logic [1:0]               station_clk;
  logic [1:0][63:0]         station_fp;
  logic [1:0][2:0]          station_slot;
  logic [1:0][31:0]         station_reference;
  logic [1:0][31:0]         assigned_reference;

  // invalidation input register and hub register
  logic                     accept;
  logic                     input_valid;
  logic                     input_clk;
  logic [71:0]              input_data;
  logic                     hub_clk;

  // credits
  logic [FP_BANKS-1:0][1:0] pending;
  logic [FP_BANKS-1:0][1:0] pending_next;
  logic [FP_BANKS-1:0]      accept_bank;
  logic [FP_BANKS-1:0]      room;
  logic                     all_done;

  // return station
  logic [1:0]               lane_valid;
  logic [1:0]               lane_hit;
  logic [1:0][31:0]         lane_reference;
  logic [1:0]               return_clk;

  // references in port order
  assign assigned_reference[0] = next_reference;
  assign assigned_reference[1] = lk_valid[0] ? next_reference_plus_one : next_reference;

  for (genvar p = 0; p < 2; p++) begin : g_station
    always_ff @(posedge clk) begin
      if (reset) begin
        station_select[p] <= '0;
      end else begin
        for (int k = 0; k < FP_BANKS; k++) begin
          station_select[p][k] <= lk_valid[p] && lk_fp[p][BANK_BITS-1:0] == k[BANK_BITS-1:0];
        end
      end
    end

    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (lk_valid[p] | reset),
      .test_enable (scan_en),
      .gated_clk   (station_clk[p])
    );

    logic [63:0] fp;
    logic [2:0]  slot;
    logic [31:0] reference;

    // held until the result returns, because a port has one lookup in flight at most
    always_ff @(posedge station_clk[p]) begin
      fp <= lk_fp[p];
      slot <= lk_slot[p];
      reference <= assigned_reference[p];
    end

    assign station_fp[p] = fp;
    assign station_slot[p] = slot;
    assign station_reference[p] = reference;

    assign bank_lookup_set[p] = station_fp[p][BANK_BITS+7:BANK_BITS];
    assign bank_lookup_tag[p] = station_fp[p][63:BANK_BITS+8];
    assign bank_lookup_reference[p] = station_reference[p];
  end

  always_comb begin
    for (int k = 0; k < FP_BANKS; k++) begin
      bank_request_lookup[k][0] = station_select[0][k];
      bank_request_lookup[k][1] = station_select[1][k];
    end
  end

  // invalidation input register at the pins
  assign accept = inv_valid && inv_ready;

  always_ff @(posedge clk) begin
    if (reset) begin
      input_valid <= 1'b0;
    end else begin
      input_valid <= accept;
    end
  end

  dwb_clock_gate u_input_gate (
    .clk         (clk),
    .enable      (accept | reset),
    .test_enable (scan_en),
    .gated_clk   (input_clk)
  );

  always_ff @(posedge input_clk) begin
    input_data <= inv_data;
  end

  assign inv_accepted = input_valid;

  // hub register, one edge before the bank queues
  always_ff @(posedge clk) begin
    if (reset) begin
      bank_request_invalidation <= '0;
    end else begin
      for (int k = 0; k < FP_BANKS; k++) begin
        bank_request_invalidation[k] <= input_valid && input_data[BANK_BITS+7:8] == k[BANK_BITS-1:0];
      end
    end
  end

  dwb_clock_gate u_hub_gate (
    .clk         (clk),
    .enable      (input_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (hub_clk)
  );

  always_ff @(posedge hub_clk) begin
    bank_invalidation_set <= input_data[BANK_BITS+15:BANK_BITS+8];
    bank_invalidation_tag <= input_data[71:BANK_BITS+16];
    bank_invalidation_reference <= input_data[7:0];
  end

  // credits count an invalidation from its acceptance to its read at the bank
  always_comb begin
    for (int k = 0; k < FP_BANKS; k++) begin
      accept_bank[k] = accept && inv_data[BANK_BITS+7:8] == k[BANK_BITS-1:0];
      pending_next[k] = pending[k] + {1'b0, accept_bank[k]} - {1'b0, bank_invalidation_read[k]};
      room[k] = pending_next[k] < 2'(INVALIDATION_CREDITS);
    end
  end

  assign all_done = &bank_init_done;

  always_ff @(posedge clk) begin
    if (reset) begin
      pending <= '0;
      inv_ready <= 1'b0;
      init_done <= 1'b0;
    end else begin
      pending <= pending_next;
      inv_ready <= all_done && &room;
      init_done <= all_done;
    end
  end

  // return station
  always_comb begin
    lane_valid = '0;
    lane_hit = '0;
    lane_reference = '0;
    for (int k = 0; k < FP_BANKS; k++) begin
      for (int p = 0; p < 2; p++) begin
        if (bank_result_valid[k] && bank_result_port[k] == p[0]) begin
          lane_valid[p] = 1'b1;
          lane_hit[p] = lane_hit[p] | bank_result_hit[k];
          lane_reference[p] = lane_reference[p] | bank_result_reference[k];
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      res_valid <= '0;
    end else begin
      res_valid <= lane_valid;
    end
  end

  for (genvar p = 0; p < 2; p++) begin : g_return
    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (lane_valid[p] | reset),
      .test_enable (scan_en),
      .gated_clk   (return_clk[p])
    );

    logic        hit;
    logic [31:0] reference;

    always_ff @(posedge return_clk[p]) begin
      hit <= lane_hit[p];
      reference <= lane_reference[p];
    end

    assign res_hit[p] = hit;
    assign res_reference[p] = reference;

    assign res_slot[p] = station_slot[p];
    assign res_fp[p] = station_fp[p];
  end

endmodule
