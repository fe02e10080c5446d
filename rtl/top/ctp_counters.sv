// Status counters of the core, read through the register file.
module ctp_counters
  import ctp_pkg::*;
(
  input  logic                  clk,
  input  logic                  rst_n,

  // CLEAR
  input  logic                  clear_request,             // register clock, high for one register cycle
  input  logic                  phase,                     // high in the core cycle that ends with a reg_clk edge

  // PARTITION COUNTS FROM THE SLICES
  input  logic [QUADS-1:0][3:0] late,
  input  logic [QUADS-1:0][3:0] future,
  input  logic [QUADS-1:0][3:0] dropped,
  input  logic [QUADS-1:0]      stored,

  // TOP EVENTS
  input  logic                  trigger,
  input  logic                  event_done,
  input  logic                  lost,
  input  logic                  event_overwritten,
  input  logic                  event_truncated,
  input  logic                  running,

  // TRIGGERS, EVENTS, LOST, OVERWRITTEN, TRUNCATED, LATE, FUTURE, DROPPED, STORED, COLUMNS
  output logic [9:0][31:0]      counter
);

  logic [5:0]       late_sum;
  logic [5:0]       future_sum;
  logic [5:0]       dropped_sum;
  logic [2:0]       stored_sum;
  logic             event_done_q;
  logic             lost_q;
  logic             event_overwritten_q;
  logic             event_truncated_q;
  logic             clear;
  logic [9:0][5:0]  increment;

  // CENTRE STATION AND EVENT PULSES
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      late_sum <= '0;
      future_sum <= '0;
      dropped_sum <= '0;
      stored_sum <= '0;
      event_done_q <= 1'b0;
      lost_q <= 1'b0;
      event_overwritten_q <= 1'b0;
      event_truncated_q <= 1'b0;
    end else begin
      event_done_q <= event_done;
      lost_q <= lost;
      event_overwritten_q <= event_overwritten;
      event_truncated_q <= event_truncated;
      late_sum <= 6'(late[0]) + 6'(late[1]) + 6'(late[2]) + 6'(late[3]);
      future_sum <= 6'(future[0]) + 6'(future[1]) + 6'(future[2]) + 6'(future[3]);
      dropped_sum <= 6'(dropped[0]) + 6'(dropped[1]) + 6'(dropped[2]) + 6'(dropped[3]);
      stored_sum <= 3'(stored[0]) + 3'(stored[1]) + 3'(stored[2]) + 3'(stored[3]);
    end
  end

  // COUNT
  // The clear request spans two core cycles. Acting only in the first one, after
  // the register edge of the write, keeps the counts of the second. The clear
  // selects after the adder, so the register-clock phase does not pass the carry chain.
  assign clear = clear_request & ~phase;

  assign increment[0] = 6'(trigger);
  assign increment[1] = 6'(event_done_q);
  assign increment[2] = 6'(lost_q);
  assign increment[3] = 6'(event_overwritten_q);
  assign increment[4] = 6'(event_truncated_q);
  assign increment[5] = late_sum;
  assign increment[6] = future_sum;
  assign increment[7] = dropped_sum;
  assign increment[8] = 6'(stored_sum);
  assign increment[9] = 6'(running);

  // The register file reads the counts in any cycle, so a reset clears them through their data
  // inputs at a clock edge and not through the reset tree between edges.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      counter <= '0;
    end else begin
      for (int c = 0; c < 10; c++) begin
        counter[c] <= clear ? 32'(increment[c]) : counter[c] + 32'(increment[c]);
      end
    end
  end

endmodule
