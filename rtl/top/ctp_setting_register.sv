// Register bank loaded through its own clock gate and cleared through its data input.
module ctp_setting_register #(
  parameter int WIDTH = 1,
  parameter logic [WIDTH-1:0] RESET_VALUE = '0
)
(
  input  logic             clk,
  input  logic             clear_n,
  input  logic             test_mode,
  input  logic             load,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic gated_clk;

  // The gate also opens in reset, so that the clear takes place at a clock edge.
  ctp_clock_gate u_gate (
    .clk         (clk),
    .enable      (load | ~clear_n),
    .test_enable (test_mode),
    .gclk        (gated_clk)
  );

  always_ff @(posedge gated_clk) begin
    if (!clear_n) begin
      q <= RESET_VALUE;
    end else begin
      q <= d;
    end
  end

endmodule
