module dwb_tb_internal;

  import dwb_tb_pkg::*;

  localparam int FP_BANKS = 8;
  localparam int BUFFER_SRAMS = 8;
  localparam int TABLE_SRAMS = 2 * FP_BANKS;
  localparam int TABLE_ROWS = 256;

  dwb_tb bench ();

  initial begin
    internal_bench = 1;
  end

  function automatic void fail(string message);
    bench.report.fail(message);
  endfunction

  // counter deposit
  // The counters are forced and released in the same instant, so each register keeps the value
  // until its next edge, as a deposit would.
  logic [3:0][15:0] deposit_low;
  logic [3:0][15:0] deposit_high;

  always @(negedge bench.clk) begin
    if (deposit_pending) begin
      for (int counter = 0; counter < 4; counter++) begin
        deposit_low[counter] = deposit_value[counter][15:0];
        deposit_high[counter] = deposit_value[counter][31:16];
      end
      force bench.dut.u_config.count_low = deposit_low;
      force bench.dut.u_config.count_low_seen = deposit_low;
      force bench.dut.u_config.count_high = deposit_high;
      release bench.dut.u_config.count_low;
      release bench.dut.u_config.count_low_seen;
      release bench.dut.u_config.count_high;
      deposit_pending = 0;
    end
  end

  // SRAM pins, buffer halves low then high by bank, table SRAMs tag then reference by bank
  logic [BUFFER_SRAMS-1:0]      buffer_select;
  logic [BUFFER_SRAMS-1:0]      buffer_write;
  logic [BUFFER_SRAMS-1:0][7:0] buffer_address;
  logic [TABLE_SRAMS-1:0]       table_select;
  logic [TABLE_SRAMS-1:0]       table_write;
  logic [TABLE_SRAMS-1:0][7:0]  table_address;
  logic [FP_BANKS-1:0]          table_reset;
  logic [FP_BANKS-1:0]          request_invalidation;
  logic [FP_BANKS-1:0][1:0]     request_lookup;

  for (genvar bank = 0; bank < 4; bank++) begin : g_buffer
    assign buffer_select[2 * bank] = bench.dut.g_buf_bank[bank].u_bank.u_sram_low.u_macro.ce_in;
    assign buffer_write[2 * bank] = bench.dut.g_buf_bank[bank].u_bank.u_sram_low.u_macro.we_in;
    assign buffer_address[2 * bank] = bench.dut.g_buf_bank[bank].u_bank.u_sram_low.u_macro.addr_in;
    assign buffer_select[2 * bank + 1] = bench.dut.g_buf_bank[bank].u_bank.u_sram_high.u_macro.ce_in;
    assign buffer_write[2 * bank + 1] = bench.dut.g_buf_bank[bank].u_bank.u_sram_high.u_macro.we_in;
    assign buffer_address[2 * bank + 1] = bench.dut.g_buf_bank[bank].u_bank.u_sram_high.u_macro.addr_in;
  end

  for (genvar bank = 0; bank < FP_BANKS; bank++) begin : g_table
    assign table_select[2 * bank] = bench.dut.g_fp_bank[bank].u_bank.u_tag_sram.u_macro.ce_in;
    assign table_write[2 * bank] = bench.dut.g_fp_bank[bank].u_bank.u_tag_sram.u_macro.we_in;
    assign table_address[2 * bank] = bench.dut.g_fp_bank[bank].u_bank.u_tag_sram.u_macro.addr_in;
    assign table_select[2 * bank + 1] = bench.dut.g_fp_bank[bank].u_bank.u_ref_sram.u_macro.ce_in;
    assign table_write[2 * bank + 1] = bench.dut.g_fp_bank[bank].u_bank.u_ref_sram.u_macro.we_in;
    assign table_address[2 * bank + 1] = bench.dut.g_fp_bank[bank].u_bank.u_ref_sram.u_macro.addr_in;
    assign table_reset[bank] = bench.dut.g_fp_bank[bank].u_bank.reset;
    assign request_invalidation[bank] = bench.dut.g_fp_bank[bank].u_bank.request_invalidation;
    assign request_lookup[bank] = bench.dut.g_fp_bank[bank].u_bank.request_lookup;
  end

  function automatic string buffer_name(int sram);
    return $sformatf("g_buf_bank[%0d].u_sram_%s", sram / 2, sram % 2 == 0 ? "low" : "high");
  endfunction

  function automatic string table_name(int sram);
    return $sformatf("g_fp_bank[%0d].u_%s_sram", sram / 2, sram % 2 == 0 ? "tag" : "ref");
  endfunction

  // buffer: staged beats against writes, drain fetches against reads, slot release
  // Beats are counted by SRAM and row from the staging register on. A write must take one, and a
  // slot is released only when none of its rows has one left. A read must follow a drain fetch of
  // its bank and row by one cycle, as the bank command register sits between them.
  int staged [BUFFER_SRAMS][256];
  bit buffer_armed = 0;
  logic [1:0]      fetch_valid;
  logic [1:0][1:0] fetch_bank;
  logic [1:0][7:0] fetch_address;
  longint buffer_writes = 0;
  longint buffer_reads = 0;
  longint releases = 0;

  always @(negedge bench.clk) begin
    if (bench.dut.u_buf_xbar.reset !== 1'b0) begin
      foreach (staged[sram, row]) begin
        staged[sram][row] = 0;
      end
      buffer_armed = 1;
    end else if (buffer_armed) begin
      for (int port = 0; port < 2; port++) begin
        if (bench.dut.u_buf_xbar.stage_valid[port]) begin
          for (int half = 0; half < 2; half++) begin
            staged[2 * bench.dut.u_buf_xbar.stage_bank[port] + half][bench.dut.u_buf_xbar.stage_address[port]]++;
          end
        end
      end

      for (int slot = 0; slot < 8; slot++) begin
        if (bench.dut.u_slot_table.release_slot[slot]) begin
          int waiting;
          waiting = 0;
          for (int sram = 0; sram < BUFFER_SRAMS; sram++) begin
            for (int row = 32 * slot; row < 32 * slot + 32; row++) begin
              waiting += staged[sram][row];
            end
          end
          if (waiting > 0) begin
            fail($sformatf("slot %0d released with %0d staged writes not yet made", slot, waiting));
          end
          releases++;
        end
      end

      for (int sram = 0; sram < BUFFER_SRAMS; sram++) begin
        if (buffer_select[sram] && buffer_write[sram]) begin
          if (staged[sram][buffer_address[sram]] == 0) begin
            fail($sformatf("SRAM %s written at row %0d with no staged beat", buffer_name(sram), buffer_address[sram]));
          end else begin
            staged[sram][buffer_address[sram]]--;
          end
          buffer_writes++;
        end else if (buffer_select[sram]) begin
          bit fetched;
          fetched = 0;
          for (int port = 0; port < 2; port++) begin
            if (fetch_valid[port] && 2 * fetch_bank[port] == (sram & ~1) && fetch_address[port] == buffer_address[sram]) begin
              fetched = 1;
            end
          end
          if (!fetched) begin
            fail($sformatf("SRAM %s read at row %0d with no request", buffer_name(sram), buffer_address[sram]));
          end
          buffer_reads++;
        end
      end
    end
    fetch_valid = bench.dut.u_buf_xbar.fetch_valid;
    fetch_bank = bench.dut.u_buf_xbar.fetch_bank;
    fetch_address = bench.dut.u_buf_xbar.fetch_address;
  end

  // table: the walk, then a read for each request that reached the bank, in arrival order and at
  // the request's set, and a write two cycles after a read at the same set, which a lookup must have
  logic [7:0] waiting_set [TABLE_SRAMS][8];
  bit waiting_lookup [TABLE_SRAMS][8];
  int waiting_first [TABLE_SRAMS];
  int waiting_count [TABLE_SRAMS];
  int walk_row [TABLE_SRAMS];
  logic [1:0] read_valid [TABLE_SRAMS];
  logic [1:0] read_lookup [TABLE_SRAMS];
  logic [1:0][7:0] read_set [TABLE_SRAMS];
  bit table_armed [TABLE_SRAMS];
  longint table_accesses = 0;

  function automatic void table_arrival(int sram, logic [7:0] set, bit lookup);
    if (waiting_count[sram] == 8) begin
      fail($sformatf("SRAM %s: more than 8 requests waiting", table_name(sram)));
      return;
    end
    waiting_set[sram][(waiting_first[sram] + waiting_count[sram]) % 8] = set;
    waiting_lookup[sram][(waiting_first[sram] + waiting_count[sram]) % 8] = lookup;
    waiting_count[sram]++;
  endfunction

  initial begin
    foreach (table_armed[sram]) begin
      table_armed[sram] = 0;
    end
  end

  always @(negedge bench.clk) begin
    for (int sram = 0; sram < TABLE_SRAMS; sram++) begin
      int bank;
      bank = sram / 2;
      if (table_reset[bank] !== 1'b0) begin
        waiting_first[sram] = 0;
        waiting_count[sram] = 0;
        walk_row[sram] = 0;
        read_valid[sram] = 2'b00;
        read_lookup[sram] = 2'b00;
        table_armed[sram] = 1;
      end else if (table_armed[sram]) begin
        bit read;
        bit lookup;
        read = 0;
        lookup = 0;
        if (walk_row[sram] < TABLE_ROWS) begin
          if (!table_select[sram] || !table_write[sram] || table_address[sram] != 8'(walk_row[sram])) begin
            fail($sformatf("SRAM %s: table walk at row %0d, found select %b, write %b, row %0d", table_name(sram),
                           walk_row[sram], table_select[sram], table_write[sram], table_address[sram]));
          end
          walk_row[sram]++;
        end else if (table_select[sram] && table_write[sram]) begin
          if (!read_valid[sram][1] || read_set[sram][1] != table_address[sram]) begin
            fail($sformatf("SRAM %s written at row %0d with no request", table_name(sram), table_address[sram]));
          end
          table_accesses++;
        end else begin
          if (read_valid[sram][1] && read_lookup[sram][1]) begin
            fail($sformatf("SRAM %s: lookup at row %0d not written back", table_name(sram), read_set[sram][1]));
          end
          if (table_select[sram]) begin
            if (waiting_count[sram] == 0 || waiting_set[sram][waiting_first[sram]] != table_address[sram]) begin
              fail($sformatf("SRAM %s read at row %0d with no request", table_name(sram), table_address[sram]));
            end
            if (waiting_count[sram] > 0) begin
              lookup = waiting_lookup[sram][waiting_first[sram]];
              waiting_first[sram] = (waiting_first[sram] + 1) % 8;
              waiting_count[sram]--;
            end
            read = 1;
            table_accesses++;
          end
        end
        read_valid[sram] = {read_valid[sram][0], read};
        read_lookup[sram] = {read_lookup[sram][0], lookup};
        read_set[sram] = {read_set[sram][0], table_address[sram]};
        if (request_invalidation[bank]) begin
          table_arrival(sram, bench.dut.bank_invalidation_set, 0);
        end
        for (int port = 0; port < 2; port++) begin
          if (request_lookup[bank][port]) begin
            table_arrival(sram, bench.dut.bank_lookup_set[port], 1);
          end
        end
      end
    end
  end

  // A check that saw nothing proves nothing, so the run must have met every kind of access.
  final begin
    $display("internal checks: %0d buffer writes, %0d buffer reads, %0d slot releases, %0d table reads and writes",
             buffer_writes, buffer_reads, releases, table_accesses);
    if (buffer_writes == 0 || buffer_reads == 0 || releases == 0 || table_accesses == 0) begin
      $display("INTERNAL FAIL");
    end else begin
      $display("INTERNAL PASS");
    end
  end

endmodule
