// drn1_tlast is forced unknown for one cycle once traffic runs, so the four-state check must fail
module xcheck_unknown_tlast;

  initial begin
    wait (dwb_xcheck_tb.traffic_started);
    repeat (20) @(negedge dwb_xcheck_tb.clk);
    force dwb_xcheck_tb.drn1_tlast = 1'bx;
    @(negedge dwb_xcheck_tb.clk);
    release dwb_xcheck_tb.drn1_tlast;
  end

endmodule

bind dwb_xcheck_tb xcheck_unknown_tlast unknown_tlast ();
