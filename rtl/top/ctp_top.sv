// Cluster trigger processor: four quadrant partitions, trigger, event builder and registers.
module ctp_top
  import ctp_pkg::*;
(
  input  logic          clk,
  input  logic          core_rst_n,
  input  logic          reg_rst_n,
  input  logic          test_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out,

  // LINKS
  input  logic [35:0]   link_valid,
  input  logic [1727:0] link_data,

  // TRIGGER
  output logic          trig_valid,
  output logic [31:0]   trig_time,

  // EVENT STREAM
  output logic          evt_valid,
  output logic          evt_last,
  output logic [63:0]   evt_data,
  input  logic          evt_ready,

  // REGISTERS
  input  logic          axi_awvalid,
  output logic          axi_awready,
  input  logic [11:0]   axi_awaddr,
  input  logic          axi_wvalid,
  output logic          axi_wready,
  input  logic [31:0]   axi_wdata,
  input  logic [3:0]    axi_wstrb,
  output logic          axi_bvalid,
  input  logic          axi_bready,
  output logic [1:0]    axi_bresp,
  input  logic          axi_arvalid,
  output logic          axi_arready,
  input  logic [11:0]   axi_araddr,
  output logic          axi_rvalid,
  input  logic          axi_rready,
  output logic [31:0]   axi_rdata,
  output logic [1:0]    axi_rresp,
  output logic          reg_phase
);

  // PIPELINE TIMING
  // Pin cycle n is the cycle in which a hit is on the link pins. The partitions
  // see bin_time = T(n - BIN_TIME_DELAY) in it, which is BT(n).

  // Alignment: stat_bin reaches the slice station in n + STAT_BIN_DELAY + 1,
  // the centre station in n + STAT_BIN_DELAY + 2 and the selection of the least
  // late quadrant in n + STAT_BIN_DELAY + 3. The time base written at the end of
  // that cycle holds T(n + STAT_BIN_DELAY + 4), which must equal
  // BT(n) + STAT_BIN_DELAY + 4 + BIN_TIME_DELAY = bin + offset + 10.
  localparam int ALIGN_LEAD = STAT_BIN_DELAY + 4 + BIN_TIME_DELAY;

  // Trigger time: a hit of lateness D presented in cycle n puts its column
  // c = BT(n) - D in the stretched-column register (C0) in cycle n + 4. The
  // trigger decision (C6) is made in C0 + 5, when the time base reads
  // T(n + 9) = c + D + BIN_TIME_DELAY + 9, which is c + 19 at D = 8.
  localparam int COLUMN_DELAY = 4;                               // link pins to C0 at lateness D
  localparam int DECISION_STAGE = 5;                             // C0 to the C6 decision
  localparam int COLUMN_LAG = RING_DEPTH + BIN_TIME_DELAY + COLUMN_DELAY + DECISION_STAGE;

  // Readout request: the request may leave once BT is past the window end by
  // D + REQ_MARGIN, that is T(m) - BIN_TIME_DELAY > c + post + D + REQ_MARGIN.
  // With T(t) = c + COLUMN_LAG in the decision cycle t this is m - t >= post + 16.
  localparam int REQUEST_WAIT = RING_DEPTH + REQ_MARGIN + BIN_TIME_DELAY + 1 - COLUMN_LAG;

  // Prefetch: a word read in cycle a is in the centre FIFO in a + 3 and its
  // credit is back in the slice in a + 4, so four entries keep one word a cycle.
  localparam int PREFETCH_DEPTH = 4;

  // RESETS
  logic quad_rst_n;                                              // resynchronized again in each partition
  logic rst_n;                                                   // top core logic, released with the partitions
  logic reg_clk;
  logic reg_rst_sync_n;
  logic settings_rst_n;
  logic count_phase;

  ctp_reset_edge u_core_reset (
    .clk       (clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (quad_rst_n)
  );

  ctp_reset_sync u_core_reset_top (
    .clk       (clk),
    .rst_in_n  (quad_rst_n),
    .test_mode (test_mode),
    .rst_out_n (rst_n)
  );

  // REGISTER CLOCK
  ctp_register_clock u_register_clock (
    .clk            (clk),
    .reg_rst_n      (reg_rst_n),
    .test_mode      (test_mode),
    .reg_clk        (reg_clk),
    .reg_phase      (reg_phase),
    .count_phase    (count_phase),
    .reg_rst_sync_n (reg_rst_sync_n),
    .settings_rst_n (settings_rst_n)
  );

  // SIGNALS
  logic                              cfg_run;
  logic                              cfg_trig_enable;
  logic [3:0]                        cfg_window;
  logic [15:0]                       align_offset;
  logic [15:0]                       align_cycles;
  logic [15:0]                       holdoff;
  logic [5:0]                        readout_pre;
  logic [5:0]                        readout_post;
  logic [CLUSTERS-1:0][5:0]          threshold;
  logic                              clear_request;
  logic [9:0][31:0]                  counter;

  logic [31:0]                       time_base;
  logic [1:0]                        state;
  logic                              running;
  logic [BIN_BITS-1:0]               bin_time_station;
  logic [3:0]                        window_station;
  logic                              run_station;

  logic [QUADS-1:0][BIN_BITS-1:0]    quad_bin_time;
  logic [QUADS-1:0][3:0]             quad_window;
  logic [QUADS-1:0]                  quad_run;
  logic [QUADS-1:0]                  quad_req_valid;
  logic [QUADS-1:0][15:0]            quad_req_start;
  logic [QUADS-1:0][15:0]            quad_req_end;
  logic [QUADS-1:0]                  quad_rdo_valid;
  logic [QUADS-1:0]                  quad_rdo_last;
  logic [QUADS-1:0][63:0]            quad_rdo_data;
  logic [QUADS-1:0]                  quad_rdo_ready;
  logic [QUADS-1:0][95:0]            quad_psum_full;
  logic [QUADS-1:0][19:0]            quad_psum_row;
  logic [QUADS-1:0][19:0]            quad_psum_col;
  logic [QUADS-1:0][3:0]             quad_psum_corner;
  logic [QUADS-1:0][3:0]             quad_stat_late;
  logic [QUADS-1:0][3:0]             quad_stat_future;
  logic [QUADS-1:0][3:0]             quad_stat_dropped;
  logic [QUADS-1:0]                  quad_stat_stored;
  logic [QUADS-1:0]                  quad_stat_bin_valid;
  logic [QUADS-1:0][BIN_BITS-1:0]    quad_stat_bin;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [QUADS:0][7:0]               scan_chain;
  /* verilator lint_on UNUSEDSIGNAL */

  logic [QUADS-1:0][15:0][5:0]       slice_threshold;
  logic [QUADS-1:0][15:0]            slice_hit;
  logic [QUADS-1:0][3:0][4:0]        slice_row;
  logic [QUADS-1:0][3:0][4:0]        slice_col;
  logic [QUADS-1:0][3:0]             slice_corner;
  logic [QUADS-1:0][3:0]             slice_late;
  logic [QUADS-1:0][3:0]             slice_future;
  logic [QUADS-1:0][3:0]             slice_dropped;
  logic [QUADS-1:0]                  slice_stored;
  logic [QUADS-1:0]                  slice_bin_valid;
  logic [QUADS-1:0][BIN_BITS-1:0]    slice_bin;
  logic [QUADS-1:0]                  trailer_written;
  logic [QUADS-1:0]                  credit_return;
  logic [QUADS-1:0]                  word_valid;
  logic [QUADS-1:0][63:0]            word;

  logic                              fire;
  logic [31:0]                       column_time;
  logic [CLUSTERS-1:0]               cluster_mask;
  logic                              lost;
  logic [2:0]                        queue_level;
  logic                              request_valid;
  logic [15:0]                       request_start;
  logic [15:0]                       request_end;
  logic                              head_pop;
  logic                              head_ready;
  logic [31:0]                       head_time;
  logic [CLUSTERS-1:0]               head_mask;
  logic [23:0]                       head_number;
  logic                              head_stale;
  logic                              event_done;
  logic                              event_overwritten;
  logic                              event_truncated;

  // PARTITIONS AND SLICES
  // The partition chains run west to east from scan_in. The flow stitches the
  // top chains behind them, so the last partition's scan_out and the top's
  // scan_out stay open until then.
  assign scan_chain[0] = scan_in;
  assign scan_out = '0;

  for (genvar q = 0; q < QUADS; q++) begin : g_quadrant
    ctp_slice #(
      .QUADRANT       (q),
      .PREFETCH_DEPTH (PREFETCH_DEPTH)
    ) u_slice (
      .clk              (clk),
      .rst_n            (rst_n),
      .bin_time_station (bin_time_station),
      .window_station   (window_station),
      .run_station      (run_station),
      .request_valid    (request_valid),
      .request_start    (request_start),
      .request_end      (request_end),
      .threshold        (slice_threshold[q]),
      .bin_time         (quad_bin_time[q]),
      .cfg_window       (quad_window[q]),
      .cfg_run          (quad_run[q]),
      .rdo_req_valid    (quad_req_valid[q]),
      .rdo_req_start    (quad_req_start[q]),
      .rdo_req_end      (quad_req_end[q]),
      .psum_full        (quad_psum_full[q]),
      .psum_row         (quad_psum_row[q]),
      .psum_col         (quad_psum_col[q]),
      .psum_corner      (quad_psum_corner[q]),
      .cluster_hit      (slice_hit[q]),
      .edge_row         (slice_row[q]),
      .edge_col         (slice_col[q]),
      .edge_corner      (slice_corner[q]),
      .stat_late        (quad_stat_late[q]),
      .stat_future      (quad_stat_future[q]),
      .stat_dropped     (quad_stat_dropped[q]),
      .stat_stored      (quad_stat_stored[q]),
      .stat_bin_valid   (quad_stat_bin_valid[q]),
      .stat_bin         (quad_stat_bin[q]),
      .late             (slice_late[q]),
      .future           (slice_future[q]),
      .dropped          (slice_dropped[q]),
      .stored           (slice_stored[q]),
      .bin_valid        (slice_bin_valid[q]),
      .bin              (slice_bin[q]),
      .rdo_valid        (quad_rdo_valid[q]),
      .rdo_last         (quad_rdo_last[q]),
      .rdo_data         (quad_rdo_data[q]),
      .rdo_ready        (quad_rdo_ready[q]),
      .trailer_written  (trailer_written[q]),
      .credit_return    (credit_return[q]),
      .word_valid       (word_valid[q]),
      .word             (word[q])
    );
  end

  ctp_quad u_quad0 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[0]),
    .scan_out       (scan_chain[1]),
    .link_valid     (link_valid[8:0]),
    .link_data      (link_data[431:0]),
    .bin_time       (quad_bin_time[0]),
    .cfg_window     (quad_window[0]),
    .cfg_run        (quad_run[0]),
    .psum_full      (quad_psum_full[0]),
    .psum_row       (quad_psum_row[0]),
    .psum_col       (quad_psum_col[0]),
    .psum_corner    (quad_psum_corner[0]),
    .rdo_req_valid  (quad_req_valid[0]),
    .rdo_req_start  (quad_req_start[0]),
    .rdo_req_end    (quad_req_end[0]),
    .rdo_valid      (quad_rdo_valid[0]),
    .rdo_last       (quad_rdo_last[0]),
    .rdo_data       (quad_rdo_data[0]),
    .rdo_ready      (quad_rdo_ready[0]),
    .stat_late      (quad_stat_late[0]),
    .stat_future    (quad_stat_future[0]),
    .stat_dropped   (quad_stat_dropped[0]),
    .stat_stored    (quad_stat_stored[0]),
    .stat_bin_valid (quad_stat_bin_valid[0]),
    .stat_bin       (quad_stat_bin[0])
  );

  ctp_quad u_quad1 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[1]),
    .scan_out       (scan_chain[2]),
    .link_valid     (link_valid[17:9]),
    .link_data      (link_data[863:432]),
    .bin_time       (quad_bin_time[1]),
    .cfg_window     (quad_window[1]),
    .cfg_run        (quad_run[1]),
    .psum_full      (quad_psum_full[1]),
    .psum_row       (quad_psum_row[1]),
    .psum_col       (quad_psum_col[1]),
    .psum_corner    (quad_psum_corner[1]),
    .rdo_req_valid  (quad_req_valid[1]),
    .rdo_req_start  (quad_req_start[1]),
    .rdo_req_end    (quad_req_end[1]),
    .rdo_valid      (quad_rdo_valid[1]),
    .rdo_last       (quad_rdo_last[1]),
    .rdo_data       (quad_rdo_data[1]),
    .rdo_ready      (quad_rdo_ready[1]),
    .stat_late      (quad_stat_late[1]),
    .stat_future    (quad_stat_future[1]),
    .stat_dropped   (quad_stat_dropped[1]),
    .stat_stored    (quad_stat_stored[1]),
    .stat_bin_valid (quad_stat_bin_valid[1]),
    .stat_bin       (quad_stat_bin[1])
  );

  ctp_quad u_quad2 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[2]),
    .scan_out       (scan_chain[3]),
    .link_valid     (link_valid[26:18]),
    .link_data      (link_data[1295:864]),
    .bin_time       (quad_bin_time[2]),
    .cfg_window     (quad_window[2]),
    .cfg_run        (quad_run[2]),
    .psum_full      (quad_psum_full[2]),
    .psum_row       (quad_psum_row[2]),
    .psum_col       (quad_psum_col[2]),
    .psum_corner    (quad_psum_corner[2]),
    .rdo_req_valid  (quad_req_valid[2]),
    .rdo_req_start  (quad_req_start[2]),
    .rdo_req_end    (quad_req_end[2]),
    .rdo_valid      (quad_rdo_valid[2]),
    .rdo_last       (quad_rdo_last[2]),
    .rdo_data       (quad_rdo_data[2]),
    .rdo_ready      (quad_rdo_ready[2]),
    .stat_late      (quad_stat_late[2]),
    .stat_future    (quad_stat_future[2]),
    .stat_dropped   (quad_stat_dropped[2]),
    .stat_stored    (quad_stat_stored[2]),
    .stat_bin_valid (quad_stat_bin_valid[2]),
    .stat_bin       (quad_stat_bin[2])
  );

  ctp_quad u_quad3 (
    .clk            (clk),
    .rst_n          (quad_rst_n),
    .test_mode      (test_mode),
    .scan_en        (scan_en),
    .scan_in        (scan_chain[3]),
    .scan_out       (scan_chain[4]),
    .link_valid     (link_valid[35:27]),
    .link_data      (link_data[1727:1296]),
    .bin_time       (quad_bin_time[3]),
    .cfg_window     (quad_window[3]),
    .cfg_run        (quad_run[3]),
    .psum_full      (quad_psum_full[3]),
    .psum_row       (quad_psum_row[3]),
    .psum_col       (quad_psum_col[3]),
    .psum_corner    (quad_psum_corner[3]),
    .rdo_req_valid  (quad_req_valid[3]),
    .rdo_req_start  (quad_req_start[3]),
    .rdo_req_end    (quad_req_end[3]),
    .rdo_valid      (quad_rdo_valid[3]),
    .rdo_last       (quad_rdo_last[3]),
    .rdo_data       (quad_rdo_data[3]),
    .rdo_ready      (quad_rdo_ready[3]),
    .stat_late      (quad_stat_late[3]),
    .stat_future    (quad_stat_future[3]),
    .stat_dropped   (quad_stat_dropped[3]),
    .stat_stored    (quad_stat_stored[3]),
    .stat_bin_valid (quad_stat_bin_valid[3]),
    .stat_bin       (quad_stat_bin[3])
  );

  // TIME BASE
  ctp_timebase #(
    .ALIGN_LEAD (ALIGN_LEAD)
  ) u_timebase (
    .clk              (clk),
    .rst_n            (rst_n),
    .run              (cfg_run),
    .window           (cfg_window),
    .align_offset     (align_offset),
    .align_cycles     (align_cycles),
    .hit_valid        (slice_bin_valid),
    .hit_bin          (slice_bin),
    .time_base        (time_base),
    .state            (state),
    .running          (running),
    .bin_time_station (bin_time_station),
    .window_station   (window_station),
    .run_station      (run_station)
  );

  // TRIGGER
  ctp_trigger #(
    .COLUMN_LAG (COLUMN_LAG)
  ) u_trigger (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .threshold       (threshold),
    .slice_threshold (slice_threshold),
    .slice_hit       (slice_hit),
    .slice_row       (slice_row),
    .slice_col       (slice_col),
    .slice_corner    (slice_corner),
    .time_base       (time_base),
    .running         (running),
    .trig_enable     (cfg_trig_enable),
    .holdoff         (holdoff),
    .fire            (fire),
    .column_time     (column_time),
    .cluster_mask    (cluster_mask),
    .trig_valid      (trig_valid),
    .trig_time       (trig_time)
  );

  ctp_trigger_queue #(
    .REQUEST_WAIT (REQUEST_WAIT)
  ) u_trigger_queue (
    .clk             (clk),
    .rst_n           (rst_n),
    .test_mode       (test_mode),
    .fire            (fire),
    .column_time     (column_time),
    .cluster_mask    (cluster_mask),
    .readout_pre     (readout_pre),
    .readout_post    (readout_post),
    .lost            (lost),
    .level           (queue_level),
    .trailer_written (trailer_written),
    .request_valid   (request_valid),
    .request_start   (request_start),
    .request_end     (request_end),
    .head_pop        (head_pop),
    .head_ready      (head_ready),
    .head_time       (head_time),
    .head_mask       (head_mask),
    .head_number     (head_number),
    .head_stale      (head_stale)
  );

  // EVENT BUILDER
  ctp_event_builder #(
    .PREFETCH_DEPTH (PREFETCH_DEPTH)
  ) u_event_builder (
    .clk               (clk),
    .rst_n             (rst_n),
    .test_mode         (test_mode),
    .word_valid        (word_valid),
    .word              (word),
    .credit_return     (credit_return),
    .head_ready        (head_ready),
    .head_time         (head_time),
    .head_mask         (head_mask),
    .head_number       (head_number),
    .head_stale        (head_stale),
    .head_pop          (head_pop),
    .evt_valid         (evt_valid),
    .evt_last          (evt_last),
    .evt_data          (evt_data),
    .evt_ready         (evt_ready),
    .event_done        (event_done),
    .event_overwritten (event_overwritten),
    .event_truncated   (event_truncated)
  );

  // COUNTERS AND REGISTERS
  ctp_counters u_counters (
    .clk               (clk),
    .rst_n             (rst_n),
    .clear_request     (clear_request),
    .phase             (count_phase),
    .late              (slice_late),
    .future            (slice_future),
    .dropped           (slice_dropped),
    .stored            (slice_stored),
    .trigger           (trig_valid),
    .event_done        (event_done),
    .lost              (lost),
    .event_overwritten (event_overwritten),
    .event_truncated   (event_truncated),
    .running           (running),
    .counter           (counter)
  );

  ctp_register_file u_register_file (
    .reg_clk         (reg_clk),
    .rst_n           (reg_rst_sync_n),
    .settings_rst_n  (settings_rst_n),
    .test_mode       (test_mode),
    .axi_awvalid     (axi_awvalid),
    .axi_awready     (axi_awready),
    .axi_awaddr      (axi_awaddr),
    .axi_wvalid      (axi_wvalid),
    .axi_wready      (axi_wready),
    .axi_wdata       (axi_wdata),
    .axi_wstrb       (axi_wstrb),
    .axi_bvalid      (axi_bvalid),
    .axi_bready      (axi_bready),
    .axi_bresp       (axi_bresp),
    .axi_arvalid     (axi_arvalid),
    .axi_arready     (axi_arready),
    .axi_araddr      (axi_araddr),
    .axi_rvalid      (axi_rvalid),
    .axi_rready      (axi_rready),
    .axi_rdata       (axi_rdata),
    .axi_rresp       (axi_rresp),
    .state           (state),
    .queue_level     (queue_level),
    .counter         (counter),
    .cfg_run         (cfg_run),
    .cfg_trig_enable (cfg_trig_enable),
    .cfg_window      (cfg_window),
    .align_offset    (align_offset),
    .align_cycles    (align_cycles),
    .holdoff         (holdoff),
    .readout_pre     (readout_pre),
    .readout_post    (readout_post),
    .threshold       (threshold),
    .clear_request   (clear_request)
  );

endmodule
