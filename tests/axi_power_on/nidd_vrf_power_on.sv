module nidd_vrf_power_on;

  nidd_vrf_tb bench ();

  // POWER-UP STATE
  // Synchronizer stages without a preset power up at either value. Here the axi_clk chain is
  // split with its core reset set, the divider has already seen the slave quiet and the clk-side
  // stages stand in reset, so axi_clk stops at the first clk edge of the power-on reset. Every
  // other register starts at zero, from +verilator+rand+reset+0 on the command line.
  initial begin
    bench.dut.u_axi_reset_sync.u_port.stage = 2'b10;
    bench.dut.u_axi_reset_sync.reset_core = 1'b1;
    bench.dut.u_axi_slave.axi_awready = 1'b0;
    bench.dut.u_axi_slave.axi_wready = 1'b0;
    bench.dut.u_axi_slave.axi_arready = 1'b0;
    bench.dut.u_axi_slave.request_toggle = 1'b0;
    bench.dut.u_clock_divider.axi_quiet_seen = 1'b1;
    bench.dut.u_clk_reset_sync.u_port.stage = 2'b11;
    bench.dut.u_axi_reset_clk_sync.u_port.stage = 2'b11;
  end

endmodule
