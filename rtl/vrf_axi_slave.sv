// AXI4-Lite slave in the axi_clk domain.
module vrf_axi_slave (
  input  logic        axi_clk,
  input  logic        reset,
  input  logic        reset_async,               // high from the assertion of rst_axi_n, at once
  input  logic        reset_port,
  input  logic        clk_reset_port,            // clk domain, sampled on axi_clk edges

  // AXI4-LITE PORTS
  input  logic        axi_awvalid,
  output logic        axi_awready,
  input  logic [11:0] axi_awaddr,
  input  logic        axi_wvalid,
  output logic        axi_wready,
  input  logic [31:0] axi_wdata,
  input  logic [3:0]  axi_wstrb,
  output logic        axi_bvalid,
  input  logic        axi_bready,
  output logic [1:0]  axi_bresp,
  input  logic        axi_arvalid,
  output logic        axi_arready,
  input  logic [11:0] axi_araddr,
  output logic        axi_rvalid,
  input  logic        axi_rready,
  output logic [31:0] axi_rdata,
  output logic [1:0]  axi_rresp,

  // REQUEST TO THE REGISTER BLOCK
  output logic        request_toggle,
  output logic        request_write,
  output logic [9:0]  request_address,          // word address
  output logic [31:0] request_data,
  output logic [3:0]  request_strobe,
  input  logic        response_toggle,
  input  logic        response_error,
  input  logic [31:0] response_data,
  output logic        response_held              // a response waits for its handshake
);

  logic       aw_fire;
  logic       w_fire;
  logic       ar_fire;
  logic       aw_held;
  logic       w_held;
  logic       ar_held;
  logic       aw_held_next;
  logic       w_held_next;
  logic       ar_held_next;
  logic [9:0] write_address;
  logic [9:0] read_address;
  logic       request_pending;
  logic       response_arrived;
  logic       write_done;
  logic       read_done;
  logic       issue_read;
  logic       issue_write;
  logic       bvalid_next;
  logic       rvalid_next;
  logic       bresp_error;
  logic       rresp_error;
  logic       ready_allowed;
  logic       bvalid;
  logic       rvalid;

  // HANDSHAKES
  assign aw_fire = axi_awvalid & axi_awready;
  assign w_fire = axi_wvalid & axi_wready;
  assign ar_fire = axi_arvalid & axi_arready;

  // ADDRESS AND DATA HOLDING
  // The held address and data stay until the response, because they are the request's
  // fields for the register block.
  always_ff @(posedge axi_clk) begin
    if (aw_fire) begin
      write_address <= axi_awaddr[11:2];
    end
  end

  always_ff @(posedge axi_clk) begin
    if (w_fire) begin
      request_data <= axi_wdata;
      request_strobe <= axi_wstrb;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (ar_fire) begin
      read_address <= axi_araddr[11:2];
    end
  end

  // REQUEST ISSUE
  // Reads go first. Neither channel can starve, because each has one transaction at most
  // and its held flag clears when its response arrives.
  assign issue_read = ar_held & !request_pending;
  assign issue_write = aw_held & w_held & !request_pending & !ar_held;

  assign response_arrived = request_pending & (response_toggle == request_toggle);
  assign write_done = response_arrived & request_write;
  assign read_done = response_arrived & !request_write;

  always_ff @(posedge axi_clk) begin
    if (reset) begin
      request_pending <= 1'b0;
      request_toggle <= 1'b0;
      request_write <= 1'b0;
    end else if (issue_read | issue_write) begin
      request_pending <= 1'b1;
      request_toggle <= !request_toggle;
      request_write <= issue_write;
    end else if (response_arrived) begin
      request_pending <= 1'b0;
    end
  end

  assign request_address = request_write ? write_address : read_address;

  // CHANNEL STATE
  assign aw_held_next = !reset & (aw_held ? !write_done : aw_fire);
  assign w_held_next = !reset & (w_held ? !write_done : w_fire);
  assign ar_held_next = !reset & (ar_held ? !read_done : ar_fire);
  assign bvalid_next = !reset & (bvalid ? !axi_bready : write_done);
  assign rvalid_next = !reset & (rvalid ? !axi_rready : read_done);

  always_ff @(posedge axi_clk) begin
    aw_held <= aw_held_next;
    w_held <= w_held_next;
    ar_held <= ar_held_next;
    bvalid <= bvalid_next;
    rvalid <= rvalid_next;
  end

  // A slave drives BVALID and RVALID low during an AXI reset. The core reset clears the
  // response registers only some axi_clk edges after the assertion, so the outputs are held
  // low from the assertion itself, and a response is lost.
  assign axi_bvalid = bvalid & !reset_async;
  assign axi_rvalid = rvalid & !reset_async;
  assign response_held = bvalid | rvalid;

  // RESPONSES
  always_ff @(posedge axi_clk) begin
    if (write_done) begin
      bresp_error <= response_error;
    end
  end

  always_ff @(posedge axi_clk) begin
    if (read_done) begin
      rresp_error <= response_error;
      axi_rdata <= response_data;
    end
  end

  assign axi_bresp = {bresp_error, 1'b0};
  assign axi_rresp = {rresp_error, 1'b0};

  // READIES
  // Every ready is low in a reset of either domain. A channel reopens only after its
  // response handshake, which keeps one transaction per channel.
  assign ready_allowed = !reset_port & !clk_reset_port;

  always_ff @(posedge axi_clk) begin
    axi_awready <= ready_allowed & !aw_held_next & !bvalid_next;
    axi_wready <= ready_allowed & !w_held_next & !bvalid_next;
    axi_arready <= ready_allowed & !ar_held_next & !rvalid_next;
  end

endmodule
