// Trigger queue, event numbers and the readout request to the partitions.
module ctp_trigger_queue
  import ctp_pkg::*;
#(
  parameter int REQUEST_WAIT = 16
)
(
  input  logic                 clk,
  input  logic                 rst_n,
  input  logic                 test_mode,

  // TRIGGERS
  input  logic                 fire,
  input  logic [31:0]          column_time,
  input  logic [CLUSTERS-1:0]  cluster_mask,
  input  logic [5:0]           readout_pre,
  input  logic [5:0]           readout_post,
  output logic                 lost,
  output logic [2:0]           level,

  // READOUT REQUEST
  input  logic [QUADS-1:0]     trailer_written,
  output logic                 request_valid,
  output logic [15:0]          request_start,
  output logic [15:0]          request_end,

  // HEAD TO THE EVENT BUILDER
  input  logic                 head_pop,
  output logic                 head_ready,                 // head entry has been requested
  output logic [31:0]          head_time,
  output logic [CLUSTERS-1:0]  head_mask,
  output logic [23:0]          head_number,
  output logic                 head_stale                  // requested too late for the write-time compare
);

  localparam int ENTRIES = 4;
  localparam int WAIT_BITS = 7;
  localparam int OVERDUE_BITS = 13;

  // A partition tells older entries from newer ones by a 14-bit write time, which holds while its
  // newest entry is less than 2^13 bins past the window start. A request that leaves this many
  // cycles after its window is complete is flagged instead: with the widest window and the
  // request's way to the partitions it still arrives within 2^13 bins of the window start.
  localparam int STALE_WAIT = 7936;

  typedef struct packed {
    logic [31:0]         column;
    logic [CLUSTERS-1:0] mask;
    logic [23:0]         number;
    logic [5:0]          pre;
    logic [5:0]          post;
  } entry_t;

  entry_t                            new_entry;
  entry_t [ENTRIES-1:0]              entry;
  logic [ENTRIES-1:0][WAIT_BITS-1:0] entry_wait;               // cycles until the window is stored
  logic [ENTRIES-1:0][OVERDUE_BITS-1:0] entry_overdue;         // cycles since, saturating
  logic [ENTRIES-1:0]                entry_stale;
  logic [15:0]                       window_start;
  logic [15:0]                       window_end;
  logic [2:0]                        write_pointer;
  logic [2:0]                        request_pointer;
  logic [2:0]                        read_pointer;
  logic [1:0]                        request_index;
  logic [23:0]                       event_number;
  logic                              full;
  logic                              enqueue;
  logic                              issue;
  logic                              outstanding;              // request whose trailers are not all written
  logic [QUADS-1:0]                  fragment_done;
  logic [QUADS-1:0]                  fragment_done_next;
  logic                              stale;

  assign level = write_pointer - read_pointer;
  assign full = level == 3'(ENTRIES);
  assign enqueue = fire & ~full;
  assign lost = fire & full;
  assign request_index = request_pointer[1:0];
  assign issue = (request_pointer != write_pointer) & (entry_wait[request_index] == '0) & ~outstanding;

  // ENTRIES
  assign new_entry.column = column_time;
  assign new_entry.mask = cluster_mask;
  assign new_entry.number = event_number;
  assign new_entry.pre = readout_pre;
  assign new_entry.post = readout_post;

  for (genvar e = 0; e < ENTRIES; e++) begin : g_entry
    ctp_gated_register #(
      .WIDTH ($bits(entry_t))
    ) u_entry (
      .clk       (clk),
      .rst_n     (rst_n),
      .test_mode (test_mode),
      .load      (enqueue & (write_pointer[1:0] == 2'(e))),
      .d         (new_entry),
      .q         (entry[e])
    );
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      entry_wait <= '0;
      entry_overdue <= '0;
      event_number <= '0;
    end else begin
      for (int e = 0; e < ENTRIES; e++) begin
        if (entry_wait[e] != '0) begin
          entry_wait[e] <= entry_wait[e] - 1'b1;
        end else if (~&entry_overdue[e]) begin
          entry_overdue[e] <= entry_overdue[e] + 1'b1;
        end
      end
      if (enqueue) begin
        entry_wait[write_pointer[1:0]] <= WAIT_BITS'(readout_post) + WAIT_BITS'(REQUEST_WAIT - 1);
        entry_overdue[write_pointer[1:0]] <= '0;
      end
      if (fire) begin
        event_number <= event_number + 1'b1;
      end
    end
  end

  // The register file reads the level in any cycle, so a reset clears both pointers through their
  // data inputs at a clock edge.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else if (enqueue) begin
      write_pointer <= write_pointer + 1'b1;
    end
  end

  // REQUEST
  assign window_start = entry[request_index].column[15:0] - 16'(entry[request_index].pre);
  assign window_end = entry[request_index].column[15:0] + 16'(entry[request_index].post);
  assign fragment_done_next = fragment_done | trailer_written;
  assign stale = entry_overdue[request_index] >= OVERDUE_BITS'(STALE_WAIT);

  ctp_gated_register #(
    .WIDTH (32)
  ) u_request_window (
    .clk       (clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (issue),
    .d         ({window_end, window_start}),
    .q         ({request_end, request_start})
  );

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_pointer <= '0;
      request_valid <= 1'b0;
      outstanding <= 1'b0;
      fragment_done <= '0;
      entry_stale <= '0;
    end else begin
      request_valid <= issue;
      if (issue) begin
        entry_stale[request_index] <= stale;
        request_pointer <= request_pointer + 1'b1;
        outstanding <= 1'b1;
      end else if (outstanding) begin
        if (&fragment_done_next) begin
          outstanding <= 1'b0;
          fragment_done <= '0;
        end else begin
          fragment_done <= fragment_done_next;
        end
      end
    end
  end

  // HEAD
  // The head entry is copied into a register in every cycle, so the pointer's wide selection ends
  // there and not in the event builder's output register. The copy lags a pop by one cycle, which
  // no reader sees: a popped event's next header follows at least five cycles later, and an entry
  // written at the head is read only once its request has left, at least 16 cycles later.
  assign head_ready = read_pointer != request_pointer;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      head_time <= '0;
      head_mask <= '0;
      head_number <= '0;
      head_stale <= 1'b0;
    end else begin
      head_time <= entry[read_pointer[1:0]].column;
      head_mask <= entry[read_pointer[1:0]].mask;
      head_number <= entry[read_pointer[1:0]].number;
      head_stale <= entry_stale[read_pointer[1:0]];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
    end else if (head_pop) begin
      read_pointer <= read_pointer + 1'b1;
    end
  end

endmodule
