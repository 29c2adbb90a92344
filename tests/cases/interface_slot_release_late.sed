# a slot is released one cycle after its outcome is complete
/^  assign release_slot = /i\
  logic [7:0] described_late;\
\
  always_ff @(posedge clk) begin\
    described_late <= described \& busy;\
  end\

s/^  assign release_slot = busy & described & /  assign release_slot = busy \& described \& described_late \& /
