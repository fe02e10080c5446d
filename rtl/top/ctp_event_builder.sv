// Event builder: header, the four fragments in quadrant order and the event trailer.
module ctp_event_builder
  import ctp_pkg::*;
#(
  parameter int PREFETCH_DEPTH = 4
)
(
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       test_mode,

  // WORDS FROM THE SLICES
  input  logic [QUADS-1:0]           word_valid,
  input  logic [QUADS-1:0][63:0]     word,
  output logic [QUADS-1:0]           credit_return,

  // QUEUE HEAD
  input  logic                       head_ready,
  input  logic [31:0]                head_time,
  input  logic [CLUSTERS-1:0]        head_mask,
  input  logic [23:0]                head_number,
  input  logic                       head_stale,
  output logic                       head_pop,

  // EVENT STREAM
  output logic                       evt_valid,
  output logic                       evt_last,
  output logic [63:0]                evt_data,
  input  logic                       evt_ready,

  // COUNTS
  output logic                       event_done,
  output logic                       event_overwritten,
  output logic                       event_truncated
);

  typedef enum logic [2:0] {
    HEADER0,
    HEADER1,
    HEADER2,
    FRAGMENT,
    TRAILER
  } step_t;

  step_t                   step;
  logic [1:0]              quadrant;
  logic [15:0]             hit_count;
  logic                    any_overwritten;
  logic                    any_truncated;
  logic [QUADS-1:0]        fifo_valid;
  logic [QUADS-1:0][63:0]  fifo_word;
  logic [QUADS-1:0]        fifo_pop;
  logic [1:0]              fetch_quadrant;
  logic                    stage_valid;
  logic [63:0]             stage_word;
  logic                    stage_load;
  logic                    stage_take;
  logic                    available;
  logic [63:0]             next_word;
  logic                    next_last;
  logic                    push;
  logic                    trailer_seen;
  logic                    output_free;
  logic                    skid_valid;
  logic                    skid_last;
  logic [63:0]             skid_data;

  // PREFETCH
  for (genvar q = 0; q < QUADS; q++) begin : g_fifo
    ctp_fragment_fifo #(
      .DEPTH (PREFETCH_DEPTH)
    ) u_fifo (
      .clk        (clk),
      .rst_n      (rst_n),
      .test_mode  (test_mode),
      .push       (word_valid[q]),
      .push_word  (word[q]),
      .pop        (fifo_pop[q]),
      .head_valid (fifo_valid[q]),
      .head_word  (fifo_word[q])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_return <= '0;
    end else begin
      credit_return <= fifo_pop;
    end
  end

  // STAGING REGISTER
  // Holds the next fragment word in quadrant order. It may already hold the
  // first word of the next event while this event's trailer waits.
  assign stage_take = push & (step == FRAGMENT);
  assign stage_load = fifo_valid[fetch_quadrant] & (~stage_valid | stage_take);

  for (genvar q = 0; q < QUADS; q++) begin : g_pop
    assign fifo_pop[q] = stage_load & (fetch_quadrant == 2'(q));
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      fetch_quadrant <= '0;
      stage_valid <= 1'b0;
    end else if (stage_load) begin
      stage_valid <= 1'b1;
      if (fifo_word[fetch_quadrant][63:62] == 2'b10) begin
        fetch_quadrant <= fetch_quadrant + 1'b1;
      end
    end else if (stage_take) begin
      stage_valid <= 1'b0;
    end
  end

  ctp_gated_register #(
    .WIDTH (64)
  ) u_stage (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (stage_load),
    .d         (fifo_word[fetch_quadrant]),
    .q         (stage_word)
  );

  // NEXT WORD
  always_comb begin
    available = 1'b1;
    next_last = 1'b0;
    case (step)
      HEADER0: begin
        available = head_ready;
        next_word = {4'b1100, 4'd0, head_number, head_time};
      end
      HEADER1: begin
        next_word = {4'b1101, head_mask[59:0]};
      end
      HEADER2: begin
        next_word = {4'b1110, 39'd0, head_mask[CLUSTERS-1:60]};
      end
      FRAGMENT: begin
        available = stage_valid;
        next_word = stage_word;
      end
      default: begin
        next_word = {4'b1111, 42'd0, any_truncated, any_overwritten, hit_count};
        next_last = 1'b1;
      end
    endcase
  end

  assign push = available & ~skid_valid;
  assign trailer_seen = stage_word[63:62] == 2'b10;

  assign head_pop = push & (step == HEADER2);
  assign event_done = push & (step == TRAILER);
  assign event_overwritten = event_done & any_overwritten;
  assign event_truncated = event_done & any_truncated;

  // SEQUENCE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step <= HEADER0;
      quadrant <= '0;
      hit_count <= '0;
      any_overwritten <= 1'b0;
      any_truncated <= 1'b0;
    end else if (push) begin
      case (step)
        HEADER0: begin
          step <= HEADER1;
          quadrant <= '0;
          hit_count <= '0;
          any_overwritten <= 1'b0;
          any_truncated <= 1'b0;
        end
        HEADER1: begin
          step <= HEADER2;
        end
        // The head's stale flag is registered one cycle after its request leaves, which may be
        // the cycle of the first header word.
        HEADER2: begin
          step <= FRAGMENT;
          any_overwritten <= head_stale;
        end
        FRAGMENT: begin
          if (trailer_seen) begin
            hit_count <= hit_count + stage_word[15:0];
            any_overwritten <= any_overwritten | stage_word[16];
            any_truncated <= any_truncated | stage_word[17];
            quadrant <= quadrant + 1'b1;
            if (quadrant == 2'(QUADS - 1)) begin
              step <= TRAILER;
            end
          end
        end
        default: begin
          step <= HEADER0;
        end
      endcase
    end
  end

  // OUTPUT AND SKID REGISTERS
  // The builder sees only the registered skid state, so evt_ready reaches no
  // further than the load enables of these two registers.
  assign output_free = ~evt_valid | evt_ready;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      evt_valid <= 1'b0;
      skid_valid <= 1'b0;
    end else if (output_free) begin
      evt_valid <= skid_valid | push;
      skid_valid <= 1'b0;
    end else if (push) begin
      skid_valid <= 1'b1;
    end
  end

  ctp_gated_register #(
    .WIDTH (65)
  ) u_output (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (output_free & (skid_valid | push)),
    .d         (skid_valid ? {skid_last, skid_data} : {next_last, next_word}),
    .q         ({evt_last, evt_data})
  );

  ctp_gated_register #(
    .WIDTH (65)
  ) u_skid (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (~output_free & push),
    .d         ({next_last, next_word}),
    .q         ({skid_last, skid_data})
  );

endmodule
