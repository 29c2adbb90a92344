# an ingest port stops for one cycle after beat 63 of every data block
/^  assign stall = /i\
  logic bubble;\
\
  always_ff @(posedge clk) begin\
    bubble <= take \& in_data \& (beat == 7'd63);\
  end\

s/^  assign stall = (head_writes & staging_full)/  assign stall = bubble | (head_writes \& staging_full)/
