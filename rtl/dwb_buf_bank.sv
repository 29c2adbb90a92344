module dwb_buf_bank (
  input  logic         clk,
  input  logic         reset,
  input  logic         scan_en,
  input  logic         select,
  input  logic         write,
  input  logic [7:0]   address,
  input  logic [255:0] write_data,
  output logic         read_valid,
  output logic [255:0] read_data
);

  logic         read_pending;
  logic [255:0] sram_data;
  logic         data_clock;

  // address = slot * 32 + beat / 4
  dwb_sram_256x128 u_sram_low (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data[127:0]),
    .read_data  (sram_data[127:0])
  );

  dwb_sram_256x128 u_sram_high (
    .clk        (clk),
    .select     (select),
    .write      (write),
    .address    (address),
    .write_data (write_data[255:128]),
    .read_data  (sram_data[255:128])
  );

  // read data register beside the macros
  always_ff @(posedge clk) begin
    if (reset) begin
      read_pending <= 1'b0;
      read_valid <= 1'b0;
    end else begin
      read_pending <= select & ~write;
      read_valid <= read_pending;
    end
  end

  dwb_clock_gate u_data_gate (
    .clk         (clk),
    .enable      (read_pending | reset),
    .test_enable (scan_en),
    .gated_clk   (data_clock)
  );

  always_ff @(posedge data_clock) begin
    read_data <= sram_data;
  end

endmodule
