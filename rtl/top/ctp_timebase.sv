// Time base: a free-running bin counter aligned to the links at run start.
module ctp_timebase
  import ctp_pkg::*;
#(
  parameter int ALIGN_LEAD = 10
)
(
  input  logic                           clk,
  input  logic                           rst_n,

  // CONFIGURATION
  input  logic                           run,
  input  logic [3:0]                     window,
  input  logic [15:0]                    align_offset,
  input  logic [15:0]                    align_cycles,

  // NEWEST BINS FROM THE SLICES
  input  logic [QUADS-1:0]               hit_valid,
  input  logic [QUADS-1:0][BIN_BITS-1:0] hit_bin,

  // TIME BASE
  output logic [31:0]                    time_base,
  output logic [1:0]                     state,
  output logic                           running,

  // FIRST STATION TO THE PARTITIONS
  output logic [BIN_BITS-1:0]            bin_time_station,
  output logic [3:0]                     window_station,
  output logic                           run_station
);

  localparam logic [1:0] IDLE = 2'd0;
  localparam logic [1:0] ALIGN = 2'd1;
  localparam logic [1:0] RUN = 2'd2;

  logic [QUADS-1:0]               candidate_valid;
  logic [QUADS-1:0][BIN_BITS-1:0] candidate;            // bin plus offset
  logic                           west_valid;
  logic                           east_valid;
  logic                           ahead_01;
  logic                           ahead_23;
  logic                           ahead_02;
  logic                           ahead_03;
  logic                           ahead_12;
  logic                           ahead_13;
  logic                           west_first;
  logic                           east_first;
  logic                           west_ahead;
  logic                           west_chosen;
  logic [1:0]                     chosen;
  logic                           best_valid;
  logic [BIN_BITS-1:0]            best;                 // bin plus offset, the BT wanted for its pin cycle
  logic [BIN_BITS-1:0]            delta;
  logic [31:0]                    step;
  logic [31:0]                    load_value;
  logic                           loaded;
  logic [15:0]                    remaining;

  // A is at or ahead of B on the 16-bit ring
  function automatic logic not_behind(input logic [BIN_BITS-1:0] a, input logic [BIN_BITS-1:0] b);
    logic [BIN_BITS-1:0] difference;
    difference = a - b;
    return ~difference[BIN_BITS-1];
  endfunction

  // CENTRE STATION
  // The offset is common to all candidates, so it is added before the choice
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_valid <= '0;
      candidate <= '0;
    end else begin
      candidate_valid <= hit_valid;
      for (int q = 0; q < QUADS; q++) begin
        candidate[q] <= hit_bin[q] + align_offset;
      end
    end
  end

  // LEAST LATE CANDIDATE
  // The ring order is not transitive, so all four west-east comparisons are made
  // and the pair winners pick the one that decides. All six subtractions run side
  // by side, so only one of them lies on the path to the choice.
  assign ahead_01 = not_behind(candidate[0], candidate[1]);
  assign ahead_23 = not_behind(candidate[2], candidate[3]);
  assign ahead_02 = not_behind(candidate[0], candidate[2]);
  assign ahead_03 = not_behind(candidate[0], candidate[3]);
  assign ahead_12 = not_behind(candidate[1], candidate[2]);
  assign ahead_13 = not_behind(candidate[1], candidate[3]);

  always_comb begin
    west_valid = candidate_valid[0] | candidate_valid[1];
    west_first = candidate_valid[0] & (~candidate_valid[1] | ahead_01);
    east_valid = candidate_valid[2] | candidate_valid[3];
    east_first = candidate_valid[2] & (~candidate_valid[3] | ahead_23);

    case ({west_first, east_first})
      2'b11: west_ahead = ahead_02;
      2'b10: west_ahead = ahead_03;
      2'b01: west_ahead = ahead_12;
      default: west_ahead = ahead_13;
    endcase

    west_chosen = west_valid & (~east_valid | west_ahead);

    if (west_chosen) begin
      chosen = west_first ? 2'd0 : 2'd1;
    end else begin
      chosen = east_first ? 2'd2 : 2'd3;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      best_valid <= 1'b0;
      best <= '0;
    end else begin
      best_valid <= west_valid | east_valid;
      best <= candidate[chosen];
    end
  end

  // FORWARD STEP
  // The time base of the next cycle gives the best candidate's pin cycle the BT
  // time_base + 1 - ALIGN_LEAD. A candidate ahead of that by less than half the
  // bin range moves the base, and every other one leaves it alone.
  assign delta = best + BIN_BITS'(ALIGN_LEAD - 1) - time_base[BIN_BITS-1:0];
  assign step = (best_valid & ~delta[BIN_BITS-1]) ? 32'(delta) : 32'd0;
  assign load_value = {16'd0, best} + 32'(ALIGN_LEAD);

  // STATE AND COUNTER
  // The upper half is zero at the load on the BT scale, so the lead is added in
  // 32 bits. RUN is entered early on the remaining count so that it reaches the
  // partitions ALIGN.cycles after the first hit's pin cycle, or ALIGN_LEAD
  // cycles after it for shorter settings. The register file reads the state in
  // any cycle, so a reset clears this block through its data inputs.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      time_base <= '0;
      state <= IDLE;
      loaded <= 1'b0;
      remaining <= '0;
    end else begin
      time_base <= time_base + 1'b1;
      case (state)
        IDLE: begin
          if (run) begin
            state <= ALIGN;
            loaded <= 1'b0;
          end
        end
        ALIGN: begin
          if (!run) begin
            state <= IDLE;
          end else if (!loaded) begin
            if (best_valid) begin
              time_base <= load_value;
              loaded <= 1'b1;
              remaining <= align_cycles;
              if (align_cycles <= 16'(ALIGN_LEAD)) begin
                state <= RUN;
              end
            end
          end else begin
            time_base <= time_base + step + 1'b1;
            if (remaining <= 16'(ALIGN_LEAD + 1)) begin
              state <= RUN;
            end else begin
              remaining <= remaining - 1'b1;
            end
          end
        end
        default: begin
          if (!run) begin
            state <= IDLE;
          end
        end
      endcase
    end
  end

  assign running = state == RUN;

  // FIRST STATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      bin_time_station <= '0;
      window_station <= '0;
      run_station <= 1'b0;
    end else begin
      bin_time_station <= time_base[BIN_BITS-1:0];
      window_station <= window;
      run_station <= running;
    end
  end

endmodule
