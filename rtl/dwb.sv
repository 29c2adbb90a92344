module dwb #(
  parameter int FP_BANKS = 8
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         ing0_tvalid,
  output logic         ing0_tready,
  input  logic [255:0] ing0_tdata,
  input  logic         ing0_tlast,
  input  logic [63:0]  ing0_tuser,
  input  logic         ing0_tdest,
  input  logic         ing1_tvalid,
  output logic         ing1_tready,
  input  logic [255:0] ing1_tdata,
  input  logic         ing1_tlast,
  input  logic [63:0]  ing1_tuser,
  output logic         drn0_tvalid,
  input  logic         drn0_tready,
  output logic [255:0] drn0_tdata,
  output logic         drn0_tlast,
  output logic [95:0]  drn0_tuser,
  output logic         drn1_tvalid,
  input  logic         drn1_tready,
  output logic [255:0] drn1_tdata,
  output logic         drn1_tlast,
  output logic [95:0]  drn1_tuser,
  input  logic         inv_valid,
  output logic         inv_ready,
  input  logic [71:0]  inv_data,
  output logic         dsc_valid,
  input  logic         dsc_ready,
  output logic [95:0]  dsc_data,
  output logic [2:0]   dsc_kind,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  localparam int TAG_BITS = 56 - $clog2(FP_BANKS);

  // reset tree
  logic reset_root;
  logic reset_west;
  logic reset_buffer;
  logic reset_fingerprint;
  logic reset_notch;
  logic [1:0] reset_ingest;
  logic [1:0] reset_engine;
  logic [1:0] reset_drain;
  logic reset_slot_table;
  logic reset_buf_xbar;
  logic reset_fp_xbar;
  logic reset_descriptor;
  logic reset_config;

  // ingest ports
  logic [1:0]         slot_wanted;
  logic [1:0]         alloc_valid;
  logic [1:0][2:0]    alloc_slot;
  logic [1:0][63:0]   alloc_tag;
  logic [1:0]         stage_valid;
  logic [1:0][1:0]    stage_bank;
  logic [1:0][7:0]    stage_address;
  logic [1:0]         fe_valid;
  logic [1:0][255:0]  fe_data;
  logic [1:0]         fe_last;
  logic [1:0][2:0]    fe_slot;
  logic [1:0]         block_abort;
  logic [1:0]         end_valid;
  logic [1:0][2:0]    end_slot;
  logic [1:0]         end_error;
  logic [1:0]         cfg_valid;
  logic [1:0]         cfg_bad;
  logic [1:0][63:0]   cfg_word;
  logic [1:0][63:0]   cfg_tag;
  logic [1:0]         disabled_valid;
  logic [1:0][63:0]   disabled_tag;
  logic [1:0]         tvalid;
  logic [1:0]         tready;
  logic [1:0][255:0]  tdata;
  logic [1:0]         tlast;
  logic [1:0][63:0]   tuser;
  logic [1:0]         tdest;

  // slot table
  logic [1:0]         slot_offer_valid;
  logic [1:0][2:0]    slot_offer;
  logic [7:0][63:0]   slot_tag;
  logic [1:0]         drain_want;
  logic [1:0]         drain_idle;
  logic [1:0]         drain_grant;
  logic [1:0][2:0]    grant_slot;
  logic [1:0][63:0]   grant_tag;
  logic [1:0][31:0]   grant_reference;
  logic [1:0]         drain_done;
  logic [1:0][2:0]    drain_done_slot;

  // buffer
  logic [1:0]         phase;
  logic [7:0]         staging_busy;
  logic [1:0]         fetch_valid;
  logic [1:0][1:0]    fetch_bank;
  logic [1:0][7:0]    fetch_address;
  logic [1:0]         return_valid;
  logic [1:0][255:0]  return_data;
  logic [3:0]         bank_select;
  logic [3:0]         bank_write;
  logic [3:0][7:0]    bank_address;
  logic [3:0][255:0]  bank_write_data;
  logic [3:0]         bank_read_valid;
  logic [3:0][255:0]  bank_read_data;

  // drain ports
  logic [1:0]         drain_tvalid;
  logic [1:0]         drain_tready;
  logic [1:0][255:0]  drain_tdata;
  logic [1:0]         drain_tlast;
  logic [1:0][95:0]   drain_tuser;

  // fingerprint path
  logic [1:0]         lk_valid;
  logic [1:0][63:0]   lk_fp;
  logic [1:0][2:0]    lk_slot;
  logic [31:0]        next_reference;
  logic [31:0]        next_reference_plus_one;
  logic [1:0]         res_valid;
  logic [1:0]         res_hit;
  logic [1:0][2:0]    res_slot;
  logic [1:0][31:0]   res_reference;
  logic [1:0][63:0]   res_fp;
  logic               inv_accepted;
  logic               init_done;

  // fingerprint banks
  logic [FP_BANKS-1:0]          bank_request_invalidation;
  logic [FP_BANKS-1:0][1:0]     bank_request_lookup;
  logic [7:0]                   bank_invalidation_set;
  logic [TAG_BITS-1:0]          bank_invalidation_tag;
  logic [7:0]                   bank_invalidation_reference;
  logic [1:0][7:0]              bank_lookup_set;
  logic [1:0][TAG_BITS-1:0]     bank_lookup_tag;
  logic [1:0][31:0]             bank_lookup_reference;
  logic [FP_BANKS-1:0]          bank_invalidation_read;
  logic [FP_BANKS-1:0]          bank_result_valid;
  logic [FP_BANKS-1:0]          bank_result_port;
  logic [FP_BANKS-1:0]          bank_result_hit;
  logic [FP_BANKS-1:0][31:0]    bank_result_reference;
  logic [FP_BANKS-1:0]          bank_init_done;

  // control
  logic               enable;
  logic               answer_room;
  logic [2:0]         answer_flight;
  logic               answer_valid;
  logic [2:0]         answer_kind;
  logic [95:0]        answer_data;
  logic               dsc_done_valid;
  logic [2:0]         dsc_done_slot;

  // The root samples rst_n at the west edge, one register per region follows, and each unit
  // has its own leaf, so no reset net crosses the die within one cycle.
  always_ff @(posedge clk) begin
    reset_root <= ~rst_n;
  end

  always_ff @(posedge clk) begin
    reset_west <= reset_root;
    reset_buffer <= reset_root;
    reset_fingerprint <= reset_root;
    reset_notch <= reset_root;
  end

  always_ff @(posedge clk) begin
    reset_ingest[0] <= reset_west;
    reset_ingest[1] <= reset_west;
    reset_engine[0] <= reset_west;
    reset_engine[1] <= reset_west;
    reset_slot_table <= reset_buffer;
    reset_buf_xbar <= reset_buffer;
    reset_drain[0] <= reset_buffer;
    reset_drain[1] <= reset_buffer;
    reset_fp_xbar <= reset_fingerprint;
    reset_descriptor <= reset_notch;
    reset_config <= reset_notch;
  end

  // ingest pins
  assign tvalid[0] = ing0_tvalid;
  assign tdata[0] = ing0_tdata;
  assign tlast[0] = ing0_tlast;
  assign tuser[0] = ing0_tuser;
  assign tdest[0] = ing0_tdest;
  assign ing0_tready = tready[0];
  assign tvalid[1] = ing1_tvalid;
  assign tdata[1] = ing1_tdata;
  assign tlast[1] = ing1_tlast;
  assign tuser[1] = ing1_tuser;
  assign tdest[1] = 1'b0;
  assign ing1_tready = tready[1];

  // drain pins
  assign drain_tready[0] = drn0_tready;
  assign drn0_tvalid = drain_tvalid[0];
  assign drn0_tdata = drain_tdata[0];
  assign drn0_tlast = drain_tlast[0];
  assign drn0_tuser = drain_tuser[0];
  assign drain_tready[1] = drn1_tready;
  assign drn1_tvalid = drain_tvalid[1];
  assign drn1_tdata = drain_tdata[1];
  assign drn1_tlast = drain_tlast[1];
  assign drn1_tuser = drain_tuser[1];

  // scan chains are stitched in layout
  assign scan_out = 16'd0;

  // ingest and fingerprint engines
  dwb_ingest #(
    .PORT (0)
  ) u_ingest_0 (
    .clk              (clk),
    .reset            (reset_ingest[0]),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .enable           (enable),
    .answer_room      (answer_room),
    .phase            (phase),
    .tvalid           (tvalid[0]),
    .tready           (tready[0]),
    .tdata            (tdata[0]),
    .tlast            (tlast[0]),
    .tuser            (tuser[0]),
    .tdest            (tdest[0]),
    .slot_offer_valid (slot_offer_valid[0]),
    .slot_offer       (slot_offer[0]),
    .slot_wanted      (slot_wanted[0]),
    .alloc_valid      (alloc_valid[0]),
    .alloc_slot       (alloc_slot[0]),
    .alloc_tag        (alloc_tag[0]),
    .stage_valid      (stage_valid[0]),
    .stage_bank       (stage_bank[0]),
    .stage_address    (stage_address[0]),
    .fe_valid         (fe_valid[0]),
    .fe_data          (fe_data[0]),
    .fe_last          (fe_last[0]),
    .fe_slot          (fe_slot[0]),
    .block_abort      (block_abort[0]),
    .end_valid        (end_valid[0]),
    .end_slot         (end_slot[0]),
    .end_error        (end_error[0]),
    .cfg_valid        (cfg_valid[0]),
    .cfg_bad          (cfg_bad[0]),
    .cfg_word         (cfg_word[0]),
    .cfg_tag          (cfg_tag[0]),
    .disabled_valid   (disabled_valid[0]),
    .disabled_tag     (disabled_tag[0])
  );

  dwb_ingest #(
    .PORT (1)
  ) u_ingest_1 (
    .clk              (clk),
    .reset            (reset_ingest[1]),
    .scan_en          (scan_en),
    .init_done        (init_done),
    .enable           (enable),
    .answer_room      (answer_room),
    .phase            (phase),
    .tvalid           (tvalid[1]),
    .tready           (tready[1]),
    .tdata            (tdata[1]),
    .tlast            (tlast[1]),
    .tuser            (tuser[1]),
    .tdest            (tdest[1]),
    .slot_offer_valid (slot_offer_valid[1]),
    .slot_offer       (slot_offer[1]),
    .slot_wanted      (slot_wanted[1]),
    .alloc_valid      (alloc_valid[1]),
    .alloc_slot       (alloc_slot[1]),
    .alloc_tag        (alloc_tag[1]),
    .stage_valid      (stage_valid[1]),
    .stage_bank       (stage_bank[1]),
    .stage_address    (stage_address[1]),
    .fe_valid         (fe_valid[1]),
    .fe_data          (fe_data[1]),
    .fe_last          (fe_last[1]),
    .fe_slot          (fe_slot[1]),
    .block_abort      (block_abort[1]),
    .end_valid        (end_valid[1]),
    .end_slot         (end_slot[1]),
    .end_error        (end_error[1]),
    .cfg_valid        (cfg_valid[1]),
    .cfg_bad          (cfg_bad[1]),
    .cfg_word         (cfg_word[1]),
    .cfg_tag          (cfg_tag[1]),
    .disabled_valid   (disabled_valid[1]),
    .disabled_tag     (disabled_tag[1])
  );

  dwb_fp_engine u_fp_engine_0 (
    .clk         (clk),
    .reset       (reset_engine[0]),
    .scan_en     (scan_en),
    .fe_valid    (fe_valid[0]),
    .fe_data     (fe_data[0]),
    .fe_last     (fe_last[0]),
    .fe_slot     (fe_slot[0]),
    .block_abort (block_abort[0]),
    .lk_valid    (lk_valid[0]),
    .lk_fp       (lk_fp[0]),
    .lk_slot     (lk_slot[0])
  );

  dwb_fp_engine u_fp_engine_1 (
    .clk         (clk),
    .reset       (reset_engine[1]),
    .scan_en     (scan_en),
    .fe_valid    (fe_valid[1]),
    .fe_data     (fe_data[1]),
    .fe_last     (fe_last[1]),
    .fe_slot     (fe_slot[1]),
    .block_abort (block_abort[1]),
    .lk_valid    (lk_valid[1]),
    .lk_fp       (lk_fp[1]),
    .lk_slot     (lk_slot[1])
  );

  // slots, buffer and drains
  dwb_slot_table u_slot_table (
    .clk              (clk),
    .reset            (reset_slot_table),
    .scan_en          (scan_en),
    .slot_offer_valid (slot_offer_valid),
    .slot_offer       (slot_offer),
    .slot_wanted      (slot_wanted),
    .alloc_valid      (alloc_valid),
    .alloc_slot       (alloc_slot),
    .alloc_tag        (alloc_tag),
    .stage_valid      (stage_valid),
    .stage_address    (stage_address),
    .staging_busy     (staging_busy),
    .slot_tag         (slot_tag),
    .res_valid        (res_valid),
    .res_hit          (res_hit),
    .res_slot         (res_slot),
    .res_reference    (res_reference),
    .dsc_done_valid   (dsc_done_valid),
    .dsc_done_slot    (dsc_done_slot),
    .drain_want       (drain_want),
    .drain_idle       (drain_idle),
    .drain_grant      (drain_grant),
    .grant_slot       (grant_slot),
    .grant_tag        (grant_tag),
    .grant_reference  (grant_reference),
    .drain_done       (drain_done),
    .drain_done_slot  (drain_done_slot)
  );

  dwb_buf_xbar u_buf_xbar (
    .clk             (clk),
    .reset           (reset_buf_xbar),
    .scan_en         (scan_en),
    .phase           (phase),
    .stage_valid     (stage_valid),
    .stage_bank      (stage_bank),
    .stage_address   (stage_address),
    .stage_data      (fe_data),
    .staging_busy    (staging_busy),
    .fetch_valid     (fetch_valid),
    .fetch_bank      (fetch_bank),
    .fetch_address   (fetch_address),
    .return_valid    (return_valid),
    .return_data     (return_data),
    .bank_select     (bank_select),
    .bank_write      (bank_write),
    .bank_address    (bank_address),
    .bank_write_data (bank_write_data),
    .bank_read_valid (bank_read_valid),
    .bank_read_data  (bank_read_data)
  );

  for (genvar bank = 0; bank < 4; bank++) begin : g_buf_bank
    logic reset_leaf;

    always_ff @(posedge clk) begin
      reset_leaf <= reset_buffer;
    end

    dwb_buf_bank u_bank (
      .clk        (clk),
      .reset      (reset_leaf),
      .scan_en    (scan_en),
      .select     (bank_select[bank]),
      .write      (bank_write[bank]),
      .address    (bank_address[bank]),
      .write_data (bank_write_data[bank]),
      .read_valid (bank_read_valid[bank]),
      .read_data  (bank_read_data[bank])
    );
  end

  dwb_drain #(
    .PORT (0)
  ) u_drain_0 (
    .clk             (clk),
    .reset           (reset_drain[0]),
    .scan_en         (scan_en),
    .phase           (phase),
    .drain_want      (drain_want[0]),
    .drain_idle      (drain_idle[0]),
    .drain_grant     (drain_grant[0]),
    .grant_slot      (grant_slot[0]),
    .grant_tag       (grant_tag[0]),
    .grant_reference (grant_reference[0]),
    .drain_done      (drain_done[0]),
    .drain_done_slot (drain_done_slot[0]),
    .fetch_valid     (fetch_valid[0]),
    .fetch_bank      (fetch_bank[0]),
    .fetch_address   (fetch_address[0]),
    .return_valid    (return_valid[0]),
    .return_data     (return_data[0]),
    .tvalid          (drain_tvalid[0]),
    .tready          (drain_tready[0]),
    .tdata           (drain_tdata[0]),
    .tlast           (drain_tlast[0]),
    .tuser           (drain_tuser[0])
  );

  dwb_drain #(
    .PORT (1)
  ) u_drain_1 (
    .clk             (clk),
    .reset           (reset_drain[1]),
    .scan_en         (scan_en),
    .phase           (phase),
    .drain_want      (drain_want[1]),
    .drain_idle      (drain_idle[1]),
    .drain_grant     (drain_grant[1]),
    .grant_slot      (grant_slot[1]),
    .grant_tag       (grant_tag[1]),
    .grant_reference (grant_reference[1]),
    .drain_done      (drain_done[1]),
    .drain_done_slot (drain_done_slot[1]),
    .fetch_valid     (fetch_valid[1]),
    .fetch_bank      (fetch_bank[1]),
    .fetch_address   (fetch_address[1]),
    .return_valid    (return_valid[1]),
    .return_data     (return_data[1]),
    .tvalid          (drain_tvalid[1]),
    .tready          (drain_tready[1]),
    .tdata           (drain_tdata[1]),
    .tlast           (drain_tlast[1]),
    .tuser           (drain_tuser[1])
  );

  // fingerprint path
  dwb_fp_xbar #(
    .FP_BANKS (FP_BANKS)
  ) u_fp_xbar (
    .clk                         (clk),
    .reset                       (reset_fp_xbar),
    .scan_en                     (scan_en),
    .lk_valid                    (lk_valid),
    .lk_fp                       (lk_fp),
    .lk_slot                     (lk_slot),
    .next_reference              (next_reference),
    .next_reference_plus_one     (next_reference_plus_one),
    .inv_valid                   (inv_valid),
    .inv_ready                   (inv_ready),
    .inv_data                    (inv_data),
    .inv_accepted                (inv_accepted),
    .res_valid                   (res_valid),
    .res_hit                     (res_hit),
    .res_slot                    (res_slot),
    .res_reference               (res_reference),
    .res_fp                      (res_fp),
    .init_done                   (init_done),
    .bank_request_invalidation   (bank_request_invalidation),
    .bank_request_lookup         (bank_request_lookup),
    .bank_invalidation_set       (bank_invalidation_set),
    .bank_invalidation_tag       (bank_invalidation_tag),
    .bank_invalidation_reference (bank_invalidation_reference),
    .bank_lookup_set             (bank_lookup_set),
    .bank_lookup_tag             (bank_lookup_tag),
    .bank_lookup_reference       (bank_lookup_reference),
    .bank_invalidation_read      (bank_invalidation_read),
    .bank_result_valid           (bank_result_valid),
    .bank_result_port            (bank_result_port),
    .bank_result_hit             (bank_result_hit),
    .bank_result_reference       (bank_result_reference),
    .bank_init_done              (bank_init_done)
  );

  for (genvar bank = 0; bank < FP_BANKS; bank++) begin : g_fp_bank
    logic reset_leaf;

    always_ff @(posedge clk) begin
      reset_leaf <= reset_fingerprint;
    end

    dwb_fp_bank #(
      .FP_BANKS (FP_BANKS)
    ) u_bank (
      .clk                    (clk),
      .reset                  (reset_leaf),
      .scan_en                (scan_en),
      .request_invalidation   (bank_request_invalidation[bank]),
      .request_lookup         (bank_request_lookup[bank]),
      .invalidation_set       (bank_invalidation_set),
      .invalidation_tag       (bank_invalidation_tag),
      .invalidation_reference (bank_invalidation_reference),
      .lookup_set             (bank_lookup_set),
      .lookup_tag             (bank_lookup_tag),
      .lookup_reference       (bank_lookup_reference),
      .invalidation_read      (bank_invalidation_read[bank]),
      .result_valid           (bank_result_valid[bank]),
      .result_port            (bank_result_port[bank]),
      .result_hit             (bank_result_hit[bank]),
      .result_reference       (bank_result_reference[bank]),
      .init_done              (bank_init_done[bank])
    );
  end

  // descriptors and configuration
  dwb_descriptor u_descriptor (
    .clk            (clk),
    .reset          (reset_descriptor),
    .scan_en        (scan_en),
    .res_valid      (res_valid),
    .res_hit        (res_hit),
    .res_slot       (res_slot),
    .res_reference  (res_reference),
    .res_fp         (res_fp),
    .end_valid      (end_valid),
    .end_slot       (end_slot),
    .end_error      (end_error),
    .slot_tag       (slot_tag),
    .answer_valid   (answer_valid),
    .answer_kind    (answer_kind),
    .answer_data    (answer_data),
    .answer_flight  (answer_flight),
    .answer_room    (answer_room),
    .dsc_valid      (dsc_valid),
    .dsc_ready      (dsc_ready),
    .dsc_data       (dsc_data),
    .dsc_kind       (dsc_kind),
    .dsc_done_valid (dsc_done_valid),
    .dsc_done_slot  (dsc_done_slot)
  );

  dwb_config u_config (
    .clk                     (clk),
    .reset                   (reset_config),
    .scan_en                 (scan_en),
    .cfg_valid               (cfg_valid[0]),
    .cfg_bad                 (cfg_bad[0]),
    .cfg_word                (cfg_word[0]),
    .cfg_tag                 (cfg_tag[0]),
    .disabled_valid          (disabled_valid[0]),
    .disabled_tag            (disabled_tag[0]),
    .lk_valid                (lk_valid),
    .res_valid               (res_valid),
    .res_hit                 (res_hit),
    .end_valid               (end_valid),
    .end_error               (end_error),
    .inv_accepted            (inv_accepted),
    .enable                  (enable),
    .next_reference          (next_reference),
    .next_reference_plus_one (next_reference_plus_one),
    .answer_flight           (answer_flight),
    .answer_valid            (answer_valid),
    .answer_kind             (answer_kind),
    .answer_data             (answer_data)
  );

endmodule
