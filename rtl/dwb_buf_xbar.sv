module dwb_buf_xbar (
  input  logic              clk,
  input  logic              reset,
  input  logic              scan_en,
  output logic [1:0]        phase,
  input  logic [1:0]        stage_valid,
  input  logic [1:0][1:0]   stage_bank,
  input  logic [1:0][7:0]   stage_address,
  input  logic [1:0][255:0] stage_data,
  output logic [7:0]        staging_busy,
  input  logic [1:0]        fetch_valid,
  input  logic [1:0][1:0]   fetch_bank,
  input  logic [1:0][7:0]   fetch_address,
  output logic [1:0]        return_valid,
  output logic [1:0][255:0] return_data,
  output logic [3:0]        bank_select,
  output logic [3:0]        bank_write,
  output logic [3:0][7:0]   bank_address,
  output logic [3:0][255:0] bank_write_data,
  input  logic [3:0]        bank_read_valid,
  input  logic [3:0][255:0] bank_read_data
);

  logic [1:0][3:0]             ingest_turn;
  logic [1:0][3:0]             drain_turn;
  logic [1:0][3:0]             return_select;
  logic [1:0][3:0]             push;
  logic [1:0][3:0]             pop;
  logic [1:0][3:0]             write_pointer;
  logic [1:0][3:0]             read_pointer;
  logic [1:0][3:0][1:0]        entry_valid;
  logic [1:0][3:0][1:0]        entry_pick;
  logic [1:0][3:0][1:0][7:0]   entry_address;
  logic [1:0][3:0][1:0][255:0] entry_data;
  logic [1:0][3:0]             read_request;
  logic [3:0]                  write_request;
  logic [3:0]                  select_next;
  logic [3:0][7:0]             address_next;
  logic [3:0][255:0]           write_data_next;
  logic [1:0]                  return_valid_next;
  logic [1:0][255:0]           return_data_next;
  logic [7:0]                  staging_busy_next;

  // requester k (ingest 0, ingest 1, drain 0, drain 1) owns bank (phase + k) mod 4
  always_ff @(posedge clk) begin
    if (reset) begin
      phase <= 2'd0;
    end else begin
      phase <= phase + 2'd1;
    end
  end

  // Read data leaves the bank register three cycles after the turn, so drain d then
  // takes bank (phase + 3 + d) mod 4.
  for (genvar port = 0; port < 2; port++) begin : g_turn
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign ingest_turn[port][bank] = (phase + 2'(port)) == 2'(bank);
      assign drain_turn[port][bank] = (phase + 2'(port + 2)) == 2'(bank);
      assign return_select[port][bank] = (phase + 2'(port + 3)) == 2'(bank);
    end
  end

  // write staging, two entries per ingest port and bank
  for (genvar port = 0; port < 2; port++) begin : g_port
    for (genvar bank = 0; bank < 4; bank++) begin : g_bank
      assign push[port][bank] = stage_valid[port] & (stage_bank[port] == 2'(bank));
      assign pop[port][bank] = ingest_turn[port][bank] & entry_valid[port][bank][read_pointer[port][bank]];

      always_ff @(posedge clk) begin
        if (reset) begin
          write_pointer[port][bank] <= 1'b0;
          read_pointer[port][bank] <= 1'b0;
        end else begin
          if (push[port][bank]) begin
            write_pointer[port][bank] <= ~write_pointer[port][bank];
          end
          if (pop[port][bank]) begin
            read_pointer[port][bank] <= ~read_pointer[port][bank];
          end
        end
      end

      for (genvar entry = 0; entry < 2; entry++) begin : g_entry
        logic         load;
        logic         valid;
        logic         entry_clock;
        logic [7:0]   address;
        logic [255:0] data;

        assign load = push[port][bank] & (write_pointer[port][bank] == 1'(entry));
        assign entry_pick[port][bank][entry] = pop[port][bank] & (read_pointer[port][bank] == 1'(entry));

        always_ff @(posedge clk) begin
          if (reset) begin
            valid <= 1'b0;
          end else if (load) begin
            valid <= 1'b1;
          end else if (entry_pick[port][bank][entry]) begin
            valid <= 1'b0;
          end
        end

        dwb_clock_gate u_entry_gate (
          .clk         (clk),
          .enable      (load | reset),
          .test_enable (scan_en),
          .gated_clk   (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
          address <= stage_address[port];
          data <= stage_data[port];
        end

        assign entry_valid[port][bank][entry] = valid;
        assign entry_address[port][bank][entry] = address;
        assign entry_data[port][bank][entry] = data;

        no_staging_overflow: assert property (@(posedge clk) disable iff (reset !== 1'b0) !(load && valid && !entry_pick[port][bank][entry]));
      end
    end
  end

  // bank commands
  for (genvar bank = 0; bank < 4; bank++) begin : g_command
    logic         command_clock;
    logic [255:0] write_data;

    assign read_request[0][bank] = fetch_valid[0] & (fetch_bank[0] == 2'(bank)) & drain_turn[0][bank];
    assign read_request[1][bank] = fetch_valid[1] & (fetch_bank[1] == 2'(bank)) & drain_turn[1][bank];
    assign write_request[bank] = pop[0][bank] | pop[1][bank];
    assign select_next[bank] = write_request[bank] | read_request[0][bank] | read_request[1][bank];

    always_comb begin
      address_next[bank] = 8'd0;
      write_data_next[bank] = 256'd0;
      for (int port = 0; port < 2; port++) begin
        for (int entry = 0; entry < 2; entry++) begin
          address_next[bank] = address_next[bank] | ({8{entry_pick[port][bank][entry]}} & entry_address[port][bank][entry]);
          write_data_next[bank] = write_data_next[bank] | ({256{entry_pick[port][bank][entry]}} & entry_data[port][bank][entry]);
        end
        address_next[bank] = address_next[bank] | ({8{read_request[port][bank]}} & fetch_address[port]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        bank_select[bank] <= 1'b0;
        bank_write[bank] <= 1'b0;
        bank_address[bank] <= 8'd0;
      end else begin
        bank_select[bank] <= select_next[bank];
        bank_write[bank] <= write_request[bank];
        bank_address[bank] <= address_next[bank];
      end
    end

    dwb_clock_gate u_command_gate (
      .clk         (clk),
      .enable      (write_request[bank] | reset),
      .test_enable (scan_en),
      .gated_clk   (command_clock)
    );

    always_ff @(posedge command_clock) begin
      write_data <= write_data_next[bank];
    end

    assign bank_write_data[bank] = write_data;

    no_read_outside_turn: assert property (@(posedge clk) disable iff (reset !== 1'b0) bank_read_valid[bank] |-> (return_select[0][bank] || return_select[1][bank]));
  end

  // read data return
  for (genvar port = 0; port < 2; port++) begin : g_return
    logic         return_clock;
    logic [255:0] data;

    assign return_valid_next[port] = |(return_select[port] & bank_read_valid);

    always_comb begin
      return_data_next[port] = 256'd0;
      for (int bank = 0; bank < 4; bank++) begin
        return_data_next[port] = return_data_next[port] | ({256{return_select[port][bank]}} & bank_read_data[bank]);
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        return_valid[port] <= 1'b0;
      end else begin
        return_valid[port] <= return_valid_next[port];
      end
    end

    dwb_clock_gate u_return_gate (
      .clk         (clk),
      .enable      (return_valid_next[port] | reset),
      .test_enable (scan_en),
      .gated_clk   (return_clock)
    );

    always_ff @(posedge return_clock) begin
      data <= return_data_next[port];
    end

    assign return_data[port] = data;

    no_fetch_outside_turn: assert property (@(posedge clk) disable iff (reset !== 1'b0) fetch_valid[port] |-> drain_turn[port][fetch_bank[port]]);
  end

  // Slots with a beat in an ingest register or in staging. The slot table releases a slot
  // only after this clears, one cycle after the last write left for its bank.
  always_comb begin
    staging_busy_next = 8'd0;
    for (int slot = 0; slot < 8; slot++) begin
      for (int port = 0; port < 2; port++) begin
        if (stage_valid[port] && stage_address[port][7:5] == 3'(slot)) begin
          staging_busy_next[slot] = 1'b1;
        end
        for (int bank = 0; bank < 4; bank++) begin
          for (int entry = 0; entry < 2; entry++) begin
            if (entry_valid[port][bank][entry] && entry_address[port][bank][entry][7:5] == 3'(slot)) begin
              staging_busy_next[slot] = 1'b1;
            end
          end
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      staging_busy <= 8'd0;
    end else begin
      staging_busy <= staging_busy_next;
    end
  end

endmodule
