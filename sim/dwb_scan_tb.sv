`timescale 1ns/1ps

module dwb_scan_tb;

  // chain lengths and polarities, traced from the netlist
  `include "scan_chains.svh"

  localparam int RANDOM_BITS = LONGEST + 200;
  localparam int FLUSH_BITS = LONGEST + 50;
  localparam int CYCLES = RANDOM_BITS + 2 * FLUSH_BITS + LONGEST;

  typedef enum int {RANDOM, ZEROS, ONES} phase_t;

  logic clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stream [CYCLES];
  int compared [CHAINS][3];
  int mismatches [CHAINS];
  int seed;
  int failed;

  // shift at 100 MHz
  always #5 clk = ~clk;

  dwb u_dwb (
    .clk(clk),
    .rst_n(1'b1),
    .scan_en(1'b1),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .ing0_tvalid(1'b0),
    .ing0_tdata('0),
    .ing0_tlast(1'b0),
    .ing0_tuser('0),
    .ing0_tdest(1'b0),
    .ing0_tready(),
    .ing1_tvalid(1'b0),
    .ing1_tdata('0),
    .ing1_tlast(1'b0),
    .ing1_tuser('0),
    .ing1_tready(),
    .drn0_tvalid(),
    .drn0_tready(1'b0),
    .drn0_tdata(),
    .drn0_tlast(),
    .drn0_tuser(),
    .drn1_tvalid(),
    .drn1_tready(1'b0),
    .drn1_tdata(),
    .drn1_tlast(),
    .drn1_tuser(),
    .inv_valid(1'b0),
    .inv_ready(),
    .inv_data('0),
    .dsc_valid(),
    .dsc_ready(1'b0),
    .dsc_kind(),
    .dsc_data()
  );

  function automatic phase_t phase_of(int index);
    if (index < RANDOM_BITS || index >= RANDOM_BITS + 2 * FLUSH_BITS)
      return RANDOM;
    if (index < RANDOM_BITS + FLUSH_BITS)
      return ZEROS;
    return ONES;
  endfunction

  initial begin
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    void'($urandom(seed));

    // random bits, a flush of zeros, a flush of ones, random bits to push the ones out
    for (int index = 0; index < CYCLES; index++) begin
      case (phase_of(index))
        ZEROS: stream[index] = '0;
        ONES: stream[index] = '1;
        default: for (int chain = 0; chain < CHAINS; chain++) stream[index][chain] = 1'($urandom);
      endcase
    end

    // A bit sent before the rising edge of a cycle leaves the chain's last flop LENGTH edges later.
    for (int cycle = 1; cycle <= CYCLES; cycle++) begin
      scan_in = stream[cycle - 1];
      @(posedge clk);
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        int index;
        logic expected;
        index = cycle - LENGTH[chain];
        if (index < 0)
          continue;
        expected = stream[index][chain] ^ INVERTED[chain];
        compared[chain][phase_of(index)]++;
        if (scan_out[chain] !== expected) begin
          if (mismatches[chain] == 0)
            $display("FAIL chain %0d cycle %0d: scan_out is %b, expected %b (%s bit %0d)", chain, cycle,
                     scan_out[chain], expected, phase_of(index).name(), index);
          mismatches[chain]++;
        end
      end
    end

    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      string polarity;
      polarity = INVERTED[chain] ? "inverted" : "true";
      $display("chain %0d: length %0d, %s, %0d random, %0d zero and %0d one bits compared, %0d mismatches",
               chain, LENGTH[chain], polarity, compared[chain][RANDOM], compared[chain][ZEROS],
               compared[chain][ONES], mismatches[chain]);
      if (mismatches[chain] != 0)
        failed++;
    end
    if (failed != 0) begin
      $display("SCAN FAIL: %0d of %0d chains", failed, CHAINS);
      $fatal(1, "scan shift failed");
    end
    $display("SCAN PASS: %0d chains, %0d cycles", CHAINS, CYCLES);
    $finish;
  end

endmodule
