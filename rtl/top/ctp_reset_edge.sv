// Reset synchronizer whose assertion, like its release, takes effect at a clock edge.
module ctp_reset_edge (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n
);

  logic stage1;
  logic stage2;

  // A reset asserted alone must not clear registers between edges while the other clock domain
  // samples them, so the raw reset reaches only the first stage's data pin.
  always_ff @(posedge clk) begin
    stage1 <= rst_in_n;
    stage2 <= stage1;
  end

  // The tester drives the reset pin directly in scan modes
  assign rst_out_n = test_mode ? rst_in_n : stage2;

endmodule
