// Register clock at half the core rate, its phase flag and the register reset.
module ctp_register_clock (
  input  logic clk,
  input  logic reg_rst_n,
  input  logic test_mode,
  output logic reg_clk,
  output logic reg_phase,                                  // high in the core cycle that ends with a reg_clk edge
  output logic count_phase,                                // reg_phase's copy for core logic, cleared through its data input
  output logic reg_rst_sync_n,
  output logic settings_rst_n                              // core clock edges, for the clear through data inputs
);

  logic gate_rst_n;
  logic gate_enable;
  logic count_phase_q;

  // GATE ENABLE
  ctp_reset_edge u_gate_reset (
    .clk       (clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (gate_rst_n)
  );

  // The phase is released on the free-running core clock. In reset the gate
  // passes every core pulse, so that the settings clear at a clock edge. The
  // first reg_clk edge after reset comes one cycle after the phase rises.
  always_ff @(posedge clk or negedge gate_rst_n) begin
    if (!gate_rst_n) begin
      reg_phase <= 1'b0;
    end else begin
      reg_phase <= ~reg_phase;
    end
  end

  assign gate_enable = reg_phase | ~gate_rst_n;
  assign settings_rst_n = gate_rst_n;

  // CORE COPY OF THE PHASE
  // The core's counters read the phase in any cycle, so their copy clears through its data input
  // at a core clock edge and not through the gate reset's tree between edges. The register toggles
  // like reg_phase and clears at the edge after the gate reset asserts; masked by the gate reset,
  // which changes only at a core clock edge, it equals reg_phase after every core clock edge.
  always_ff @(posedge clk) begin
    count_phase_q <= gate_rst_n & ~count_phase_q;
  end

  assign count_phase = count_phase_q & gate_rst_n;

  ctp_clock_gate u_gate (
    .clk         (clk),
    .enable      (gate_enable),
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
