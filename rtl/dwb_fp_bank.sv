module dwb_fp_bank #(
  parameter int FP_BANKS = 8,
  localparam int TAG_BITS = 56 - $clog2(FP_BANKS)
) (
  input  logic                     clk,
  input  logic                     reset,
  input  logic                     scan_en,
  input  logic                     request_invalidation,
  input  logic [1:0]               request_lookup,
  input  logic [7:0]               invalidation_set,
  input  logic [TAG_BITS-1:0]      invalidation_tag,
  input  logic [7:0]               invalidation_reference,
  input  logic [1:0][7:0]          lookup_set,
  input  logic [1:0][TAG_BITS-1:0] lookup_tag,
  input  logic [1:0][31:0]         lookup_reference,
  output logic                     invalidation_read,
  output logic                     result_valid,
  output logic                     result_port,
  output logic                     result_hit,
  output logic [31:0]              result_reference,
  output logic                     init_done
);

  localparam int QUEUE_DEPTH = 4;
  localparam int WAY1_TAG = TAG_BITS + 1;
  localparam int WAY1_VALID = 2 * TAG_BITS + 1;
  localparam int AGE = 2 * TAG_BITS + 2;

  // queue entries
  logic [QUEUE_DEPTH-1:0]       entry_lookup;
  logic [QUEUE_DEPTH-1:0]       entry_port;
  logic [QUEUE_DEPTH-1:0][7:0]  entry_set;
  logic [QUEUE_DEPTH-1:0][TAG_BITS-1:0] entry_tag;
  logic [QUEUE_DEPTH-1:0][31:0] entry_reference;
  logic [QUEUE_DEPTH-1:0]       entry_write;
  logic [QUEUE_DEPTH-1:0]       entry_clk;
  logic [1:0]                   head;
  logic [2:0]                   count;
  logic [1:0]                   tail;
  logic [1:0]                   slot_invalidation;
  logic [1:0]                   slot_lookup_0;
  logic [1:0]                   slot_lookup_1;
  logic [2:0]                   arrivals;

  // queue head and read
  logic                head_lookup;
  logic                head_port;
  logic [7:0]          head_set;
  logic [TAG_BITS-1:0] head_tag;
  logic [31:0]         head_reference;
  logic                read;

  // stage 1: read issued
  logic                stage1_valid;
  logic                stage1_clk;
  logic                stage1_lookup;
  logic                stage1_port;
  logic [7:0]          stage1_set;
  logic [TAG_BITS-1:0] stage1_tag;
  logic [31:0]         stage1_reference;
  logic [4:0]          stage1_forward;
  logic [4:0]          stage1_direct;

  // compare
  logic [127:0]        tag_read_data;
  logic [63:0]         reference_read_data;
  logic [127:0]        tag_row;
  logic [63:0]         reference_row;
  logic                match_0;
  logic                match_1;
  logic [31:0]         selected_reference;
  logic                victim;
  logic                insert;

  // stage 2: compare registered
  logic                stage2_valid;
  logic                stage2_clk;
  logic                stage2_lookup;
  logic                stage2_port;
  logic [7:0]          stage2_set;
  logic [TAG_BITS-1:0] stage2_tag;
  logic [31:0]         stage2_reference;
  logic                stage2_insert_0;
  logic                stage2_insert_1;
  logic                stage2_clear_0;
  logic                stage2_clear_1;
  logic                stage2_age;
  logic [127:0]        stage2_tag_row;
  logic [63:0]         stage2_reference_row;
  logic                stage2_hit;
  logic [31:0]         stage2_result_reference;

  // new rows and write
  logic                new_valid_0;
  logic                new_valid_1;
  logic [TAG_BITS-1:0] new_tag_0;
  logic [TAG_BITS-1:0] new_tag_1;
  logic [31:0]         new_reference_0;
  logic [31:0]         new_reference_1;
  logic [127:0]        new_tag_row;
  logic [63:0]         new_reference_row;
  logic                write;

  // table walk and memories
  logic                walking;
  logic [7:0]          walk_row;
  logic                memory_select;
  logic                memory_write;
  logic [7:0]          memory_address;
  logic [127:0]        tag_write_data;
  logic [63:0]         reference_write_data;

  // queue positions in arrival order
  assign slot_invalidation = tail;
  assign slot_lookup_0 = tail + {1'b0, request_invalidation};
  assign slot_lookup_1 = slot_lookup_0 + {1'b0, request_lookup[0]};
  assign arrivals = {2'b00, request_invalidation} + {2'b00, request_lookup[0]} + {2'b00, request_lookup[1]};

  always_comb begin
    for (int i = 0; i < QUEUE_DEPTH; i++) begin
      entry_write[i] = (request_invalidation && slot_invalidation == i[1:0])
                    || (request_lookup[0] && slot_lookup_0 == i[1:0])
                    || (request_lookup[1] && slot_lookup_1 == i[1:0]);
    end
  end

  for (genvar i = 0; i < QUEUE_DEPTH; i++) begin : g_entry
    localparam logic [1:0] INDEX = 2'(i);

    dwb_clock_gate u_gate (
      .clk         (clk),
      .enable      (entry_write[i] | reset),
      .test_enable (scan_en),
      .gated_clk   (entry_clk[i])
    );

    logic                lookup;
    logic                port;
    logic [7:0]          set;
    logic [TAG_BITS-1:0] tag;
    logic [31:0]         reference;

    always_ff @(posedge entry_clk[i]) begin
      if (request_invalidation && slot_invalidation == INDEX) begin
        lookup <= 1'b0;
        port <= 1'b0;
        set <= invalidation_set;
        tag <= invalidation_tag;
        reference <= {24'd0, invalidation_reference};
      end else if (request_lookup[0] && slot_lookup_0 == INDEX) begin
        lookup <= 1'b1;
        port <= 1'b0;
        set <= lookup_set[0];
        tag <= lookup_tag[0];
        reference <= lookup_reference[0];
      end else begin
        lookup <= 1'b1;
        port <= 1'b1;
        set <= lookup_set[1];
        tag <= lookup_tag[1];
        reference <= lookup_reference[1];
      end
    end

    assign entry_lookup[i] = lookup;
    assign entry_port[i] = port;
    assign entry_set[i] = set;
    assign entry_tag[i] = tag;
    assign entry_reference[i] = reference;
  end

  // head of the queue
  assign head_lookup = entry_lookup[head];
  assign head_port = entry_port[head];
  assign head_set = entry_set[head];
  assign head_tag = entry_tag[head];
  assign head_reference = entry_reference[head];

  // a read at edge c only when no read happened at c-2, whose write owns edge c
  assign read = init_done && count != 3'd0 && !stage2_valid;
  assign invalidation_read = read && !head_lookup;

  always_ff @(posedge clk) begin
    if (reset) begin
      head <= 2'd0;
      tail <= 2'd0;
      count <= 3'd0;
    end else begin
      head <= head + {1'b0, read};
      tail <= tail + arrivals[1:0];
      count <= count + arrivals - {2'b00, read};
    end
  end

  // stage 1
  always_ff @(posedge clk) begin
    if (reset) begin
      stage1_valid <= 1'b0;
    end else begin
      stage1_valid <= read;
    end
  end

  dwb_clock_gate u_stage1_gate (
    .clk         (clk),
    .enable      (read | reset),
    .test_enable (scan_en),
    .gated_clk   (stage1_clk)
  );

  always_ff @(posedge stage1_clk) begin
    stage1_lookup <= head_lookup;
    stage1_port <= head_port;
    stage1_set <= head_set;
    stage1_tag <= head_tag;
    stage1_reference <= head_reference;
    stage1_forward <= {5{stage1_valid && stage1_set == head_set}};
    stage1_direct <= {5{!(stage1_valid && stage1_set == head_set)}};
  end

  // compare: the only forward takes the new rows of the operation that read one edge earlier
  // The forward select and its complement are kept in one copy per field. A single register
  // driving all 192 row bits left the read-compare cycle little margin, and the complement spares
  // an inverter behind each flop.
  assign tag_row[TAG_BITS:0] = ({(TAG_BITS+1){stage1_forward[0]}} & new_tag_row[TAG_BITS:0]) | ({(TAG_BITS+1){stage1_direct[0]}} & tag_read_data[TAG_BITS:0]);
  assign tag_row[WAY1_VALID:WAY1_TAG] = ({(TAG_BITS+1){stage1_forward[1]}} & new_tag_row[WAY1_VALID:WAY1_TAG]) | ({(TAG_BITS+1){stage1_direct[1]}} & tag_read_data[WAY1_VALID:WAY1_TAG]);
  assign tag_row[127:AGE] = ({(128-AGE){stage1_forward[2]}} & new_tag_row[127:AGE]) | ({(128-AGE){stage1_direct[2]}} & tag_read_data[127:AGE]);
  assign reference_row[31:0] = ({32{stage1_forward[3]}} & new_reference_row[31:0]) | ({32{stage1_direct[3]}} & reference_read_data[31:0]);
  assign reference_row[63:32] = ({32{stage1_forward[4]}} & new_reference_row[63:32]) | ({32{stage1_direct[4]}} & reference_read_data[63:32]);

  assign match_0 = tag_row[TAG_BITS]
                && tag_row[TAG_BITS-1:0] == stage1_tag
                && (stage1_lookup || reference_row[7:0] == stage1_reference[7:0]);
  assign match_1 = tag_row[WAY1_VALID]
                && tag_row[WAY1_VALID-1:WAY1_TAG] == stage1_tag
                && (stage1_lookup || reference_row[39:32] == stage1_reference[7:0]);

  // way decisions: replacement takes an invalid way, else the older one
  always_comb begin
    if (!tag_row[TAG_BITS]) begin
      victim = 1'b0;
    end else if (!tag_row[WAY1_VALID]) begin
      victim = 1'b1;
    end else begin
      victim = tag_row[AGE];
    end
  end

  assign insert = stage1_lookup && !match_0 && !match_1;

  always_comb begin
    if (match_0) begin
      selected_reference = reference_row[31:0];
    end else if (match_1) begin
      selected_reference = reference_row[63:32];
    end else begin
      selected_reference = stage1_reference;
    end
  end

  // stage 2
  always_ff @(posedge clk) begin
    if (reset) begin
      stage2_valid <= 1'b0;
    end else begin
      stage2_valid <= stage1_valid;
    end
  end

  dwb_clock_gate u_stage2_gate (
    .clk         (clk),
    .enable      (stage1_valid | reset),
    .test_enable (scan_en),
    .gated_clk   (stage2_clk)
  );

  always_ff @(posedge stage2_clk) begin
    stage2_lookup <= stage1_lookup;
    stage2_port <= stage1_port;
    stage2_set <= stage1_set;
    stage2_tag <= stage1_tag;
    stage2_reference <= stage1_reference;
    stage2_insert_0 <= insert && !victim;
    stage2_insert_1 <= insert && victim;
    stage2_clear_0 <= !stage1_lookup && match_0;
    stage2_clear_1 <= !stage1_lookup && match_1;
    stage2_age <= stage1_lookup ? (match_0 || (insert && !victim)) : tag_row[AGE];
    stage2_tag_row <= tag_row;
    stage2_reference_row <= reference_row;
    stage2_hit <= stage1_lookup && (match_0 || match_1);
    stage2_result_reference <= selected_reference;
  end

  // new rows from the registered way decisions
  assign new_valid_0 = stage2_insert_0 || (stage2_tag_row[TAG_BITS] && !stage2_clear_0);
  assign new_valid_1 = stage2_insert_1 || (stage2_tag_row[WAY1_VALID] && !stage2_clear_1);
  assign new_tag_0 = stage2_insert_0 ? stage2_tag : stage2_tag_row[TAG_BITS-1:0];
  assign new_tag_1 = stage2_insert_1 ? stage2_tag : stage2_tag_row[WAY1_VALID-1:WAY1_TAG];
  assign new_reference_0 = stage2_insert_0 ? stage2_reference : stage2_reference_row[31:0];
  assign new_reference_1 = stage2_insert_1 ? stage2_reference : stage2_reference_row[63:32];

  assign new_tag_row = {{(127 - AGE){1'b0}}, stage2_age, new_valid_1, new_tag_1, new_valid_0, new_tag_0};
  assign new_reference_row = {new_reference_1, new_reference_0};
  assign write = stage2_valid && (stage2_lookup || stage2_clear_0 || stage2_clear_1);

  // results to the return station
  assign result_valid = stage2_valid && stage2_lookup;
  assign result_port = stage2_port;
  assign result_hit = stage2_hit;
  assign result_reference = stage2_result_reference;

  // table walk after reset
  always_ff @(posedge clk) begin
    if (reset) begin
      walking <= 1'b1;
      walk_row <= 8'd0;
      init_done <= 1'b0;
    end else begin
      walk_row <= walk_row + {7'd0, walking};
      if (walk_row == 8'd255) begin
        walking <= 1'b0;
      end
      init_done <= !walking;
    end
  end

  // memories: a read and a write never share an edge
  assign memory_select = read || write || walking;
  assign memory_write = write || walking;

  always_comb begin
    if (walking) begin
      memory_address = walk_row;
    end else if (write) begin
      memory_address = stage2_set;
    end else begin
      memory_address = head_set;
    end
  end

  assign tag_write_data = walking ? 128'd0 : new_tag_row;
  assign reference_write_data = walking ? 64'd0 : new_reference_row;

  dwb_sram_256x128 u_tag_sram (
    .clk        (clk),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (tag_write_data),
    .read_data  (tag_read_data)
  );

  dwb_sram_256x64 u_ref_sram (
    .clk        (clk),
    .select     (memory_select),
    .write      (memory_write),
    .address    (memory_address),
    .write_data (reference_write_data),
    .read_data  (reference_read_data)
  );

endmodule
