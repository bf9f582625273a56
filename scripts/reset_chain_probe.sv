// bound into the testbench for random start states only
module reset_chain_probe;

  // the core reset reaches each partition through four plain flops
  always @(posedge xbar_tb.dut.clk)
    if ($realtime < 4.0)
      $display("probe %0.3f ns: rst_n %b, synchronizer %b%b, part_rst_n %b, partition reset_n %b%b%b%b",
        $realtime, xbar_tb.dut.rst_n, xbar_tb.dut.u_core_reset.stage1, xbar_tb.dut.u_core_reset.stage2,
        xbar_tb.dut.part_rst_n, xbar_tb.dut.u_part0.reset_n, xbar_tb.dut.u_part1.reset_n,
        xbar_tb.dut.u_part2.reset_n, xbar_tb.dut.u_part3.reset_n);

endmodule

bind xbar_tb reset_chain_probe u_reset_chain_probe ();
