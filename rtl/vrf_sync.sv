// Two-stage synchronizer with an optional asynchronous preset.
module vrf_sync #(
  parameter int STAGES = 2,
  parameter bit PRESET_VALUE = 1'b1
) (
  input  logic clk,
  input  logic preset,          // asynchronous, active high; tie low for a plain synchronizer
  input  logic data_in,
  output logic data_out,
  output logic [STAGES-1:0] stages            // every stage, the last one being data_out
);

  logic [STAGES-1:0] stage;

  always_ff @(posedge clk or posedge preset) begin
    if (preset) begin
      stage <= {STAGES{PRESET_VALUE}};
    end else begin
      stage <= {stage[STAGES-2:0], data_in};
    end
  end

  assign data_out = stage[STAGES-1];
  assign stages = stage;

endmodule
