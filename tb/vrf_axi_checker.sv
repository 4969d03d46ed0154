module vrf_axi_checker (
  input  logic        aclk,
  input  logic        aresetn,
  input  logic        enable,
  input  logic        clk_domain_held,  // clk-domain reset seen long enough for every ready to be low
  input  logic        awvalid,
  input  logic        awready,
  input  logic [11:0] awaddr,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [1:0]  bresp,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [11:0] araddr,
  input  logic        rvalid,
  input  logic        rready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  output int          failures,
  output int          responses
);
  timeunit 1ns;
  timeprecision 1ps;

  localparam int ANSWER_EDGES = 32;     // axi_aclk edges from a request to its response valid
  localparam real SETTLE_NS = 0.01;     // from the fall of aresetn to the sample of the response valids

  // STATE
  int reset_edges = 0;
  int release_edges = 99;
  bit judged = 0;
  bit last_judged = 0;
  int write_addresses = 0;
  int write_data = 0;
  int read_addresses = 0;
  int write_wait = 0;
  int read_wait = 0;

  logic        last_awvalid = 0;
  logic        last_awready = 0;
  logic [11:0] last_awaddr = '0;
  logic        last_wvalid = 0;
  logic        last_wready = 0;
  logic [31:0] last_wdata = '0;
  logic [3:0]  last_wstrb = '0;
  logic        last_bvalid = 0;
  logic        last_bready = 0;
  logic [1:0]  last_bresp = '0;
  logic        last_arvalid = 0;
  logic        last_arready = 0;
  logic [11:0] last_araddr = '0;
  logic        last_rvalid = 0;
  logic        last_rready = 0;
  logic [31:0] last_rdata = '0;
  logic [1:0]  last_rresp = '0;

  initial begin
    failures = 0;
    responses = 0;
  end

  function automatic void fail(string message);
    failures++;
    $display("BENCH FAIL: AXI protocol: %s (%.3f ns)", message, $realtime);
    $error("AXI protocol: %s", message);
  endfunction

  // RESET
  // Every rule restarts at the fall of the AXI reset, because the master drops its valids there
  // and the slave loses its responses.
  always @(negedge aresetn) begin
    reset_edges = 0;
    release_edges = 0;
    last_judged = 0;
    write_addresses = 0;
    write_data = 0;
    read_addresses = 0;
    write_wait = 0;
    read_wait = 0;
  end

  // The response valids must fall with the reset itself, also while axi_aclk is stopped, so
  // they are sampled once just after the fall as well as at every edge of the reset.
  always @(negedge aresetn) begin
    #(SETTLE_NS);
    if (!aresetn && (bvalid || rvalid))
      fail($sformatf("%s high at the assertion of the AXI reset", bvalid ? "BVALID" : "RVALID"));
  end

  // RULES AT EACH EDGE
  always @(posedge aclk) begin
    if (!aresetn) begin
      reset_edges++;
      if (bvalid || rvalid)
        fail($sformatf("%s high at AXI edge %0d of an AXI reset", bvalid ? "BVALID" : "RVALID", reset_edges));
      if (enable) begin
        if (awvalid || wvalid || arvalid)
          fail("master valid high in reset");
        if (reset_edges >= 4 && (awready || wready || arready))
          fail($sformatf("ready high at AXI edge %0d of an AXI reset", reset_edges));
      end
    end else if (enable) begin
      release_edges++;
    end

    // Judged from the first edge that samples the release, since the master may offer a
    // request there. At power-on axi_aclk may have stopped early in the reset, so no edge
    // before the release is counted on.
    judged = aresetn && enable;
    if (judged) begin

      // Valid held and payload stable until the handshake
      if (last_judged) begin
        if (last_awvalid && !last_awready && (!awvalid || awaddr != last_awaddr))
          fail("AW dropped or changed before its handshake");
        if (last_wvalid && !last_wready && (!wvalid || wdata != last_wdata || wstrb != last_wstrb))
          fail("W dropped or changed before its handshake");
        if (last_arvalid && !last_arready && (!arvalid || araddr != last_araddr))
          fail("AR dropped or changed before its handshake");
        if (last_bvalid && !last_bready && (!bvalid || bresp != last_bresp))
          fail("B dropped or changed before its handshake");
        if (last_rvalid && !last_rready && (!rvalid || rdata != last_rdata || rresp != last_rresp))
          fail("R dropped or changed before its handshake");
      end

      // Responses only to requests, with the two codes in use
      if (bvalid && (write_addresses == 0 || write_data == 0))
        fail("B valid without a complete write request");
      if (rvalid && read_addresses == 0)
        fail("R valid without a read request");
      if (bvalid && bresp != 2'b00 && bresp != 2'b10)
        fail($sformatf("BRESP %0d", bresp));
      if (rvalid && rresp != 2'b00 && rresp != 2'b10)
        fail($sformatf("RRESP %0d", rresp));
      if (rvalid && rresp == 2'b10 && rdata != '0)
        fail($sformatf("SLVERR read with data 0x%08h", rdata));

      // Readies rise at the fifth edge that sees the AXI reset released, so the first
      // handshake falls on the sixth
      if (release_edges <= 5) begin
        if ((awvalid && awready) || (wvalid && wready) || (arvalid && arready))
          fail($sformatf("request accepted at AXI edge %0d after an AXI reset", release_edges));
        else if (awready || wready || arready)
          fail($sformatf("ready high at AXI edge %0d after an AXI reset", release_edges));
      end

      // No request taken while the clk domain is in reset
      if (clk_domain_held && ((awvalid && awready) || (wvalid && wready) || (arvalid && arready)))
        fail("request accepted while the clk domain is in reset");

      // Outstanding requests
      if (awvalid && awready)
        write_addresses++;
      if (wvalid && wready)
        write_data++;
      if (arvalid && arready)
        read_addresses++;
      if (bvalid && bready) begin
        write_addresses--;
        write_data--;
        responses++;
      end
      if (rvalid && rready) begin
        read_addresses--;
        responses++;
      end
      if (write_addresses > 1 || write_data > 1 || read_addresses > 1)
        fail("more than one outstanding request on a channel");

      // Every accepted request is answered
      write_wait = write_addresses > 0 && write_data > 0 && !bvalid ? write_wait + 1 : 0;
      read_wait = read_addresses > 0 && !rvalid ? read_wait + 1 : 0;
      if (write_wait == ANSWER_EDGES)
        fail($sformatf("write not answered %0d AXI edges after its request", ANSWER_EDGES));
      if (read_wait == ANSWER_EDGES)
        fail($sformatf("read not answered %0d AXI edges after its request", ANSWER_EDGES));
    end

    last_judged = judged;
    last_awvalid = awvalid;
    last_awready = awready;
    last_awaddr = awaddr;
    last_wvalid = wvalid;
    last_wready = wready;
    last_wdata = wdata;
    last_wstrb = wstrb;
    last_bvalid = bvalid;
    last_bready = bready;
    last_bresp = bresp;
    last_arvalid = arvalid;
    last_arready = arready;
    last_araddr = araddr;
    last_rvalid = rvalid;
    last_rready = rready;
    last_rdata = rdata;
    last_rresp = rresp;
  end

endmodule
