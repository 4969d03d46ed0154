// Reset synchronizer of one clock domain.
module vrf_reset_sync (
  input  logic clk,
  input  logic reset_n,
  output logic reset_async,                      // high from the assertion of reset_n, at once
  output logic reset_port,                       // clears the ready registers
  output logic reset_core,                       // synchronous reset of the functional registers
  output logic reset_chain                       // every stage of the chain is set
);

  logic       reset_sync;
  logic [1:0] port_stages;

  // ASYNCHRONOUS ASSERTION
  vrf_sync #(
    .STAGES       (2),
    .PRESET_VALUE (1'b1)
  ) u_assert (
    .clk      (clk),
    .preset   (!reset_n),
    .data_in  (1'b0),
    .data_out (reset_sync),
    .stages   ()
  );

  // The assertion of reset_sync is asynchronous to clk, so it passes a second, plain
  // synchronizer before it reaches the input of any functional register.
  vrf_sync #(
    .STAGES       (2),
    .PRESET_VALUE (1'b1)
  ) u_port (
    .clk      (clk),
    .preset   (1'b0),
    .data_in  (reset_sync),
    .data_out (reset_port),
    .stages   (port_stages)
  );

  assign reset_async = reset_sync;

  // CORE RESET
  always_ff @(posedge clk) begin
    reset_core <= reset_port;
  end

  // The plain synchronizer's stages have no preset and power up at either value, so the chain
  // is set only once each of its stages is.
  assign reset_chain = reset_sync & (&port_stages) & reset_core;

endmodule
