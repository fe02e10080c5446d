// Drives evt_last to X 1 us after the first reset; the four-state check must fail on it.
`timescale 1ns / 10ps

module fourstate_x_output;

  initial begin
    #1000;
    force ctp_fourstate_tb.evt_last = 1'bx;
  end

endmodule
