`timescale 1ns/1ps

module dwb_xcheck_tb;

  localparam int RESET_CYCLES = 10;
  localparam int RUN_CYCLES = 1000;
  localparam int WALK_LIMIT = 300;
  localparam int BLOCK_BEATS = 128;

  logic clk = 1'b0;
  logic rst_n = 1'bx;
  logic ing0_tvalid = 1'bx;
  wire ing0_tready;
  logic [255:0] ing0_tdata = 'x;
  logic ing0_tlast = 1'bx;
  logic [63:0] ing0_tuser = 'x;
  logic ing0_tdest = 1'bx;
  logic ing1_tvalid = 1'bx;
  wire ing1_tready;
  logic [255:0] ing1_tdata = 'x;
  logic ing1_tlast = 1'bx;
  logic [63:0] ing1_tuser = 'x;
  wire drn0_tvalid;
  logic drn0_tready = 1'bx;
  wire [255:0] drn0_tdata;
  wire drn0_tlast;
  wire [95:0] drn0_tuser;
  wire drn1_tvalid;
  logic drn1_tready = 1'bx;
  wire [255:0] drn1_tdata;
  wire drn1_tlast;
  wire [95:0] drn1_tuser;
  logic inv_valid = 1'bx;
  wire inv_ready;
  logic [71:0] inv_data = 'x;
  wire dsc_valid;
  logic dsc_ready = 1'bx;
  wire [95:0] dsc_data;
  wire [2:0] dsc_kind;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire [15:0] scan_out;

  dwb dut (
    .clk         (clk),
    .rst_n       (rst_n),
    .ing0_tvalid (ing0_tvalid),
    .ing0_tready (ing0_tready),
    .ing0_tdata  (ing0_tdata),
    .ing0_tlast  (ing0_tlast),
    .ing0_tuser  (ing0_tuser),
    .ing0_tdest  (ing0_tdest),
    .ing1_tvalid (ing1_tvalid),
    .ing1_tready (ing1_tready),
    .ing1_tdata  (ing1_tdata),
    .ing1_tlast  (ing1_tlast),
    .ing1_tuser  (ing1_tuser),
    .drn0_tvalid (drn0_tvalid),
    .drn0_tready (drn0_tready),
    .drn0_tdata  (drn0_tdata),
    .drn0_tlast  (drn0_tlast),
    .drn0_tuser  (drn0_tuser),
    .drn1_tvalid (drn1_tvalid),
    .drn1_tready (drn1_tready),
    .drn1_tdata  (drn1_tdata),
    .drn1_tlast  (drn1_tlast),
    .drn1_tuser  (drn1_tuser),
    .inv_valid   (inv_valid),
    .inv_ready   (inv_ready),
    .inv_data    (inv_data),
    .dsc_valid   (dsc_valid),
    .dsc_ready   (dsc_ready),
    .dsc_data    (dsc_data),
    .dsc_kind    (dsc_kind),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
    .scan_out    (scan_out)
  );

  always #0.5 clk = ~clk;

  // control outputs, in the order of the names below
  wire [10:0] control = {ing0_tready, ing1_tready, inv_ready, drn0_tvalid, drn0_tlast, drn1_tvalid, drn1_tlast,
                         dsc_valid, dsc_kind};
  string control_names [11] = '{"ing0_tready", "ing1_tready", "inv_ready", "drn0_tvalid", "drn0_tlast", "drn1_tvalid",
                                "drn1_tlast", "dsc_valid", "dsc_kind[2]", "dsc_kind[1]", "dsc_kind[0]"};
  wire [5:0] handshake = {ing0_tready, ing1_tready, inv_ready, drn0_tvalid, drn1_tvalid, dsc_valid};

  int cycle = 0;
  int low_edges = 0;
  bit reset_done = 0;
  bit traffic_started = 0;
  int failures = 0;
  int unknown_cycles = 0;
  bit unknown_at_start = 0;
  int descriptor_count [8] = '{default: 0};
  int drain_beats [2] = '{0, 0};
  int drain_blocks [2] = '{0, 0};

  function automatic void fail(string message);
    failures++;
    if (failures <= 20) begin
      $display("ERROR cycle %0d: %s", cycle, message);
    end
  endfunction

  function automatic string unknown_names(logic [10:0] value);
    string text;
    text = "";
    for (int index = 0; index < 11; index++) begin
      if ($isunknown(value[10 - index])) begin
        text = {text, " ", control_names[index]};
      end
    end
    return text;
  endfunction

  // checks and transfers at every rising edge
  always @(posedge clk) begin
    cycle++;
    if (cycle == 1) begin
      unknown_at_start = $isunknown(control);
    end
    if (rst_n === 1'b0) begin
      low_edges++;
    end else if (rst_n === 1'b1 && low_edges >= RESET_CYCLES) begin
      reset_done = 1;
    end

    // from the fifth edge of the reset every ready and valid output is low
    if (rst_n === 1'b0 && low_edges >= 5 && handshake !== 6'b0) begin
      fail($sformatf("ready or valid output not low during reset: %b", handshake));
    end

    if (reset_done && $isunknown(control)) begin
      unknown_cycles++;
      fail($sformatf("control output unknown after reset:%s", unknown_names(control)));
    end

    if (reset_done && dsc_valid === 1'b1 && dsc_ready === 1'b1) begin
      descriptor_count[dsc_kind]++;
    end
    if (reset_done && drn0_tvalid === 1'b1 && drn0_tready === 1'b1) begin
      drain_beats[0]++;
      drain_blocks[0] += drn0_tlast === 1'b1;
    end
    if (reset_done && drn1_tvalid === 1'b1 && drn1_tready === 1'b1) begin
      drain_beats[1]++;
      drain_blocks[1] += drn1_tlast === 1'b1;
    end
  end

  // ready inputs held back now and then, so outputs wait with valid high
  always @(negedge clk) begin
    if (traffic_started) begin
      dsc_ready <= (cycle % 5) != 0;
      drn0_tready <= (cycle % 7) != 3;
      drn1_tready <= (cycle % 3) != 1;
    end
  end

  function automatic logic [255:0] beat_data(int content, int beat);
    logic [255:0] value;
    for (int word = 0; word < 8; word++) begin
      value[32*word +: 32] = {8'(content), 8'(word), 16'(beat)} ^ 32'h5A3C_96E1;
    end
    return value;
  endfunction

  // one packet on an ingest port; payloads are unknown outside transfers and tuser after the first beat
  task automatic send_packet(int port, int beats, logic [63:0] tag, bit destination, logic [255:0] word, int content);
    for (int beat = 0; beat < beats; beat++) begin
      @(negedge clk);
      if (port == 0) begin
        ing0_tvalid = 1'b1;
        ing0_tdata = destination ? word : beat_data(content, beat);
        ing0_tlast = beat == beats - 1;
        ing0_tuser = beat == 0 ? tag : 'x;
        ing0_tdest = beat == 0 ? destination : 1'bx;
        do @(posedge clk); while (ing0_tready !== 1'b1);
      end else begin
        ing1_tvalid = 1'b1;
        ing1_tdata = beat_data(content, beat);
        ing1_tlast = beat == beats - 1;
        ing1_tuser = beat == 0 ? tag : 'x;
        do @(posedge clk); while (ing1_tready !== 1'b1);
      end
    end
    @(negedge clk);
    if (port == 0) begin
      ing0_tvalid = 1'b0;
      ing0_tdata = 'x;
      ing0_tlast = 1'bx;
      ing0_tuser = 'x;
      ing0_tdest = 1'bx;
    end else begin
      ing1_tvalid = 1'b0;
      ing1_tdata = 'x;
      ing1_tlast = 1'bx;
      ing1_tuser = 'x;
    end
  endtask

  task automatic write_register(logic [7:0] address, logic [31:0] value, logic [63:0] tag);
    logic [255:0] word;
    word = '0;
    word[7:0] = 8'h02;
    word[15:8] = address;
    word[63:32] = value;
    send_packet(0, 1, tag, 1'b1, word, 0);
  endtask

  task automatic invalidate(logic [71:0] value);
    @(negedge clk);
    inv_valid = 1'b1;
    inv_data = value;
    do @(posedge clk); while (inv_ready !== 1'b1);
    @(negedge clk);
    inv_valid = 1'b0;
    inv_data = 'x;
  endtask

  initial begin
    // unknown inputs and state until the reset starts
    repeat (2) @(negedge clk);
    rst_n = 1'b0;
    ing0_tvalid = 1'b0;
    ing1_tvalid = 1'b0;
    inv_valid = 1'b0;
    drn0_tready = 1'b0;
    drn1_tready = 1'b0;
    dsc_ready = 1'b0;
    repeat (RESET_CYCLES) @(negedge clk);
    rst_n = 1'b1;

    fork
      begin
        repeat (WALK_LIMIT) @(posedge clk);
        if (ing0_tready !== 1'b1) begin
          fail($sformatf("ing0_tready not high %0d cycles after reset", WALK_LIMIT));
        end
      end
      begin
        wait (ing0_tready === 1'b1);
      end
    join_any
    disable fork;

    // a little traffic: configuration, two misses, a hit and an invalidation
    traffic_started = 1;
    write_register(8'h01, 32'h0000_1000, 64'hC0DE_0000_0000_0001);
    write_register(8'h00, 32'd1, 64'hC0DE_0000_0000_0002);
    fork
      send_packet(0, BLOCK_BEATS, 64'hB10C_0000_0000_0001, 1'b0, '0, 1);
      send_packet(1, BLOCK_BEATS, 64'hB10C_0000_0000_0002, 1'b0, '0, 2);
      invalidate(72'h0123_4567_89AB_CDEF_42);
    join
    send_packet(1, BLOCK_BEATS, 64'hB10C_0000_0000_0003, 1'b0, '0, 1);

    while (cycle < RUN_CYCLES) begin
      @(posedge clk);
    end
    conclude();
  end

  initial begin
    repeat (RUN_CYCLES + 500) @(posedge clk);
    fail("watchdog: the traffic did not finish");
    conclude();
  end

  function automatic void conclude();
    if (!unknown_at_start) begin
      fail("control outputs were known before the reset, so the run did not start from an unknown state");
    end
    if (descriptor_count[3] != 2 || descriptor_count[0] != 2 || descriptor_count[1] != 2 || descriptor_count[2] != 1) begin
      fail($sformatf("traffic incomplete: %0d answers, %0d misses with %0d second beats, %0d hits",
                     descriptor_count[3], descriptor_count[0], descriptor_count[1], descriptor_count[2]));
    end
    if (drain_beats[0] + drain_beats[1] != 2 * BLOCK_BEATS || drain_blocks[0] + drain_blocks[1] != 2) begin
      fail($sformatf("drains incomplete: %0d and %0d beats, %0d and %0d blocks", drain_beats[0], drain_beats[1],
                     drain_blocks[0], drain_blocks[1]));
    end
    $display("xcheck: %0d cycles, %0d after reset with a control output unknown, %0d descriptors, %0d drain beats",
             cycle, unknown_cycles, descriptor_count[0] + descriptor_count[1] + descriptor_count[2] + descriptor_count[3],
             drain_beats[0] + drain_beats[1]);
    if (failures > 0) begin
      $display("XCHECK FAIL");
      $error("%0d failures", failures);
    end else begin
      $display("XCHECK PASS");
    end
    $finish;
  endfunction

endmodule
