// Register clock at half the core rate, its phase flag and the register reset.
module ctp_register_clock (
  input  logic clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic reg_clk,
  output logic reg_phase,                                  // high in the core cycle that ends with a reg_clk edge
  output logic reg_rst_sync_n
);

  logic gate_rst_n;

  // GATE ENABLE
  ctp_reset_edge u_gate_reset (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (gate_rst_n)
  );

  // The enable is released on the free-running core clock and held closed in
  // reset. The first reg_clk edge comes one cycle after the enable rises.
  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      reg_phase <= 1'b0;
    end else begin
      reg_phase <= ~reg_phase;
    end
  end

  ctp_clock_gate u_gate (
    .clk         (clk),
    .enable      (reg_phase),
    .test_enable (test_mode),
    .gclk        (reg_clk)
  );

  // REGISTER RESET
  // Asserted from the gate's own reset, which changes only at a core clock edge, and released on
  // the register clock two of its edges after that clock starts.
  ctp_reset_sync u_register_reset (
    .clk       (reg_clk),
    .rst_in_n  (gate_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_rst_sync_n)
  );

endmodule
