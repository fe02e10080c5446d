// Scan shift test: a pseudo-random sequence through every chain of the netlist.
`timescale 1ns / 10ps
module scan_shift_tb;
  import scan_shift_design_pkg::*;

  localparam int CHECKED_BITS = 256;                             // compared at each scan_out after the fill

  logic              clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  logic [CHAINS-1:0] scan_out;

  scan_shift_dut u_dut (
    .clk      (clk),
    .scan_in  (scan_in),
    .scan_out (scan_out)
  );

  // 40 ns scan clock
  always #20 clk = ~clk;

  function automatic int longest();
    int length = 0;
    foreach (CHAIN_LENGTH[chain]) length = (CHAIN_LENGTH[chain] > length) ? CHAIN_LENGTH[chain] : length;
    return length;
  endfunction

  // SHIFT AND COMPARE
  // Bit k enters at the falling edge of cycle k and must be at scan_out at the falling edge
  // of cycle k + length, after exactly length rising edges.
  logic [30:0] lfsr [CHAINS];
  logic        sent [CHAINS][$];
  int          checked [CHAINS];
  int          errors [CHAINS];

  initial begin
    int cycles;
    int passed;
    int failed;

    cycles = longest() + CHECKED_BITS;
    foreach (lfsr[chain]) begin
      lfsr[chain] = 31'h1234567 + 31'(chain) * 31'h01F3_5A7;
      checked[chain] = 0;
      errors[chain] = 0;
    end

    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(negedge clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (cycle >= CHAIN_LENGTH[chain]) begin
          if (scan_out[chain] !== sent[chain][cycle - CHAIN_LENGTH[chain]]) begin
            if (errors[chain] < 4) begin
              $display("chain %0d: bit %0d arrived as %b after %0d cycles, sent %b", chain,
                       cycle - CHAIN_LENGTH[chain], scan_out[chain], CHAIN_LENGTH[chain],
                       sent[chain][cycle - CHAIN_LENGTH[chain]]);
            end
            errors[chain]++;
          end
          checked[chain]++;
        end
        lfsr[chain] = {lfsr[chain][29:0], lfsr[chain][30] ^ lfsr[chain][27]};
        scan_in[chain] = lfsr[chain][0];
        sent[chain].push_back(lfsr[chain][0]);
      end
    end

    // VERDICT
    passed = 0;
    failed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0 && checked[chain] >= CHECKED_BITS) begin
        passed++;
        $display("PASS chain %0d: %0d flops, %0d bits checked", chain, CHAIN_LENGTH[chain], checked[chain]);
      end else begin
        failed++;
        $display("FAIL chain %0d: %0d flops, %0d of %0d bits wrong", chain, CHAIN_LENGTH[chain],
                 errors[chain], checked[chain]);
      end
    end
    $display("scan_shift: %0d passed, %0d failed", passed, failed);
    if (failed != 0) begin
      $fatal(1, "scan shift failed");
    end
    $finish;
  end

endmodule
