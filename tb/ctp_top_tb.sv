`timescale 1ns / 1ps

module ctp_top_tb;
  import ctp_tb_pkg::*;

  localparam int D = ctp_pkg::RING_DEPTH;
  localparam int TRIGGER_BINS = D + 10;          // BT at the trigger pin minus the column
  localparam int MESSAGE_LIMIT = 40;
  localparam int COLUMN_TOLERANCE = 8;
  localparam int RECOVERY_LIMIT = 2000;
  localparam int LONG_QUIET_CYCLES = 2000;
  localparam int MAX_EVENT_WORDS = 3 + 4 * 256 + 1;
  localparam int WORKLOAD_CYCLES = 10000;
  localparam int WORKLOAD_WINDOW = 3;
  localparam int WORKLOAD_THRESHOLD = 4;
  localparam int WORKLOAD_HOLDOFF = 300;           // columns, so the readout keeps up at full hit rate
  localparam int REGISTER_CYCLE = 2;               // core cycles
  localparam int WRITE_READY_EDGE = 7;             // after a register reset
  localparam int READ_READY_EDGE = 9;
  localparam int WINDOW_AFTER_TRIGGER = 14;        // REQ_MARGIN of 24 bins less the trigger latency of 10
  localparam int STALE_WAIT = 7936;                // request after the window is complete, flagged from here
  localparam int STALE_GUARD = 8;

  // PINS
  logic          clk;
  logic          core_rst_n;
  logic          reg_rst_n;
  logic [35:0]   link_valid;
  logic [1727:0] link_data;
  logic          trig_valid;
  logic [31:0]   trig_time;
  logic          evt_valid;
  logic          evt_last;
  logic [63:0]   evt_data;
  logic          evt_ready;
  logic          axi_awvalid;
  logic          axi_awready;
  logic [11:0]   axi_awaddr;
  logic          axi_wvalid;
  logic          axi_wready;
  logic [31:0]   axi_wdata;
  logic [3:0]    axi_wstrb;
  logic          axi_bvalid;
  logic          axi_bready;
  logic [1:0]    axi_bresp;
  logic          axi_arvalid;
  logic          axi_arready;
  logic [11:0]   axi_araddr;
  logic          axi_rvalid;
  logic          axi_rready;
  logic [31:0]   axi_rdata;
  logic [1:0]    axi_rresp;
  logic          reg_phase;
  logic [7:0]    scan_out;

  ctp_top dut (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (1'b0),
    .scan_en     (1'b0),
    .scan_in     (8'd0),
    .scan_out    (scan_out),
    .link_valid  (link_valid),
    .link_data   (link_data),
    .trig_valid  (trig_valid),
    .trig_time   (trig_time),
    .evt_valid   (evt_valid),
    .evt_last    (evt_last),
    .evt_data    (evt_data),
    .evt_ready   (evt_ready),
    .axi_awvalid (axi_awvalid),
    .axi_awready (axi_awready),
    .axi_awaddr  (axi_awaddr),
    .axi_wvalid  (axi_wvalid),
    .axi_wready  (axi_wready),
    .axi_wdata   (axi_wdata),
    .axi_wstrb   (axi_wstrb),
    .axi_bvalid  (axi_bvalid),
    .axi_bready  (axi_bready),
    .axi_bresp   (axi_bresp),
    .axi_arvalid (axi_arvalid),
    .axi_arready (axi_arready),
    .axi_araddr  (axi_araddr),
    .axi_rvalid  (axi_rvalid),
    .axi_rready  (axi_rready),
    .axi_rdata   (axi_rdata),
    .axi_rresp   (axi_rresp),
    .reg_phase   (reg_phase)
  );

  // RUN SETTINGS
  string       test_name;
  int unsigned seed;
  real         period_ns;
  longint      cycle_limit;                      // cycles from the start of the sequence
  longint      sequence_start;
  bit          verbose;

  // BENCH STATE
  ctp_model_pkg::ctp_model model;
  event        cycle_done;
  longint      cycle_count;
  int          error_count;
  bit          judging;

  // RESETS
  bit          core_reset_request;
  bit          register_reset_request;
  int          core_since_release;               // cycles since edge 0, -1 while asserted
  int          register_since_release;
  bit          previous_reg_phase;
  int          core_low_edges;                   // rising edges with the reset pin low
  int          register_low_edges;

  // TIME BASE AS THE INTERFACE DEFINES IT
  bit          bt_valid;                         // base known from the alignment hits
  bit          run_stable;                       // in RUN, clear of the run edges
  bit [31:0]   base_time;
  longint      base_step;
  int          run_count;                        // alignments so far

  // REGISTER SHADOW
  bit [31:0]   shadow[bit [11:0]];
  int          readout_changes;

  // TRAFFIC
  int          traffic_period;                   // 0 stops the random traffic
  int          traffic_permille;
  bit [35:0]   traffic_links;
  int          link_phase[36];
  int          on_time_max;
  int          late_permille;
  int          late_span;
  int          far_permille;
  int          power_permille;                   // a single high bit plus 0 to D, late or future
  int          future_permille;
  int          future_span;
  int          drop_permille;
  bit          neutral_tanks;
  bit          coverage_stream;                  // one lateness-0 hit per cycle on links 0 to 17
  bit          garbage_data;

  typedef struct {
    longint    step;
    int        link;
    int        tank;
    bit [15:0] bin;
    bit [23:0] tag;                              // fine time and charge, so the key is known ahead
  } directed_hit_t;

  directed_hit_t directed[$];
  int unsigned directed_tag;
  int          fixed_lateness;                   // -1 draws the lateness at random
  bit          use_link_delay;
  int          link_delay[36];
  longint      last_accepted[36];
  longint      last_presented[36];

  typedef struct {
    longint    step;
    bit        classified;
    bit        on_time;
    bit [15:0] lateness;
    int        run;
  } presented_hit_t;

  presented_hit_t presented[bit [63:0]];
  bit          bins_on_time[longint];
  longint      hits_accepted;

  // EVENT STREAM
  int          ready_mode;                       // 0 ready, 1 held low, 2 random
  int          ready_permille;
  bit          stream_stalled;
  bit [64:0]   stalled_word;
  bit [63:0]   stream_words[$];
  longint      last_stream_cycle;

  // TRIGGERS AND EVENTS OF THE CURRENT CORE RESET EPOCH
  bit [31:0]   epoch_trigger_time[$];
  longint      epoch_trigger_cycle[$];
  int          epoch_trigger_pre[$];
  int          epoch_trigger_post[$];
  int          epoch_trigger_config[$];
  bit [80:0]   epoch_trigger_mask[$];
  int          epoch_trigger_run[$];
  longint      epoch_trigger_complete[$];        // step at which the window is stored
  longint      request_low[int unsigned];        // bounds on the request from the queue level
  longint      request_high[int unsigned];
  longint      fragment_step[int unsigned];      // first fragment word on the stream
  longint      event_done_cycle[int unsigned];
  bit          event_overwritten[int unsigned];
  int unsigned lost_numbers[$];
  int unsigned next_number;
  stream_event pending_events[$];
  bit          trigger_held;
  bit [31:0]   held_time;
  longint      last_trigger_cycle;

  // COUNTS SINCE THE LAST CLEAR
  int          run_edges;                        // run starts and stops, each uncertain by a few columns
  longint      count_triggers;
  longint      count_events;
  longint      count_lost;
  longint      count_overwritten;
  longint      count_truncated;

  // RUN TOTALS
  longint      total_triggers;
  longint      total_events;
  longint      total_partial;
  longint      total_lost;
  longint      total_cut;                        // model hits missing from flagged events
  longint      max_event_latency;
  int          max_latency;

  // DIRECTED EXPECTATIONS
  bit          directed_active;
  bit          directed_events;                  // each directed trigger must deliver its event
  bit [80:0]   directed_columns[int];
  bit [80:0]   directed_masks[int unsigned];
  bit [63:0]   directed_contents[int][$];         // by column, hit keys of the event
  bit [63:0]   directed_event_keys[int unsigned][$];
  bit [63:0]   required_keys[int unsigned][$];    // hits that an unflagged event must hold

  // REGISTER BUS
  typedef struct {
    bit [11:0] addr;
    bit [31:0] data;
    bit [3:0]  strb;
    longint    ticket;
  } bus_request_t;

  typedef struct {
    bit        done;
    bit        aborted;
    bit [1:0]  resp;
    bit [31:0] data;
    longint    present_cycle;
    longint    accept_cycle;
    int        accept_edge;
    int        accept_core_low;                  // rising edges with core_rst_n low up to the accepting one
    int        accept_core_edge;                 // accepting edge after core reset release, -1 while low
    longint    columns;
    bit [31:0] accept_value;                     // shadowed registers only
  } bus_result_t;

  bus_request_t write_queue[$];
  bus_request_t read_queue[$];
  bus_result_t  bus_results[longint];
  longint       next_ticket;
  bit           write_busy;                      // address phase of write_now under way
  bit           aw_wait;
  bit           w_wait;
  bus_request_t write_now;
  bit           write_landing;                   // accepted at the last register edge
  longint       write_accept_cycle;              // cycle of the latest write handshake
  bit [11:0]    landing_addr;
  bit [31:0]    landing_before;
  longint       b_pending[$];
  bit           read_busy;
  bus_request_t read_now;
  longint       r_pending[$];
  int           response_ready_permille;
  bit           b_held;
  bit [1:0]     held_bresp;
  bit           r_held;
  bit [33:0]    held_read;

  // MESSAGES
  function automatic void fail(string message);
    error_count++;
    if (error_count <= MESSAGE_LIMIT)
      $display("ERROR cycle %0d: %s", cycle_count, message);
    else if (error_count == MESSAGE_LIMIT + 1)
      $display("ERROR further errors not shown");
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle_count, message);
  endfunction

  // TIME BASE
  function automatic bit [31:0] bt32(longint step);
    return base_time + 32'(step - base_step);
  endfunction

  function automatic bit [15:0] bt16(longint step);
    bit [31:0] value = bt32(step);
    return value[15:0];
  endfunction

  function automatic longint now_step();
    return model.cycle();
  endfunction

  // REGISTER SHADOW
  function automatic void shadow_reset();
    shadow[ADDR_CONFIG] = register_reset(ADDR_CONFIG);
    shadow[ADDR_ALIGN] = register_reset(ADDR_ALIGN);
    shadow[ADDR_HOLDOFF] = register_reset(ADDR_HOLDOFF);
    shadow[ADDR_READOUT] = register_reset(ADDR_READOUT);
    for (int w = 0; w < 21; w++)
      shadow[ADDR_THRESHOLD + 12'(4 * w)] = 0;
    readout_changes++;
  endfunction

  function automatic bit [31:0] shadow_value(bit [11:0] addr);
    return shadow.exists(addr) ? shadow[addr] : 32'd0;
  endfunction

  function automatic int readout_pre();
    return shadow[ADDR_READOUT][5:0];
  endfunction

  function automatic int readout_post();
    return shadow[ADDR_READOUT][13:8];
  endfunction

  function automatic bit [63:0] hit_key(int link, bit [47:0] packet);
    bit [47:0] clean = packet;
    clean[42:40] = 3'b000;
    return {10'd0, 6'(link), clean};
  endfunction

  // COUNTS
  function automatic void clear_counts();
    run_edges = 0;
    count_triggers = 0;
    count_events = 0;
    count_lost = 0;
    count_overwritten = 0;
    count_truncated = 0;
  endfunction

  // Drops everything that a core reset cuts short
  function automatic void flush_epoch();
    match_events();
    pending_events.delete();
    model.events.delete();
    epoch_trigger_time.delete();
    epoch_trigger_cycle.delete();
    epoch_trigger_pre.delete();
    epoch_trigger_post.delete();
    epoch_trigger_config.delete();
    epoch_trigger_mask.delete();
    epoch_trigger_run.delete();
    epoch_trigger_complete.delete();
    request_low.delete();
    request_high.delete();
    fragment_step.delete();
    event_done_cycle.delete();
    event_overwritten.delete();
    lost_numbers.delete();
    next_number = 0;
    stream_words.delete();
    stream_stalled = 0;
    presented.delete();
    trigger_held = 0;
    bt_valid = 0;
    run_stable = 0;
    foreach (last_accepted[l])
      last_accepted[l] = -1000;
    directed_masks.delete();
    directed_event_keys.delete();
    clear_counts();
  endfunction

  // LINK TRAFFIC
  function automatic bit directed_clear(int link, longint step);
    foreach (directed[i])
      if (directed[i].link == link && directed[i].step >= step && directed[i].step <= step + 8)
        return 0;
    return 1;
  endfunction

  function automatic bit [63:0] schedule_bin(longint step, int link, int tank, bit [15:0] bin);
    directed_hit_t hit;
    hit.step = step;
    hit.link = link;
    hit.tank = tank;
    hit.bin = bin;
    hit.tag = 24'(directed_tag++);
    directed.push_back(hit);
    return hit_key(link, make_packet(tank, bin, hit.tag[23:16], hit.tag[15:0], 3'b000));
  endfunction

  function automatic bit [63:0] schedule_hit(longint step, int link, int tank, bit [15:0] lateness);
    return schedule_bin(step, link, tank, bt16(step) - lateness);
  endfunction

  function automatic bit [63:0] present_hit(longint step, int link, int tank, bit [15:0] bin, bit [23:0] tag,
                                            ref bit [35:0] valid, ref bit [1727:0] data);
    bit [47:0] packet = make_packet(tank, bin, tag[23:16], tag[15:0], 3'($urandom));
    bit        ready = core_rst_n && core_since_release >= 4;
    bit [63:0] key = hit_key(link, packet);

    valid[link] = 1'b1;
    data[48*link +: 48] = packet;
    last_presented[link] = step;
    if (ready && step - last_accepted[link] >= 9) begin
      presented_hit_t record;
      last_accepted[link] = step;
      hits_accepted++;
      record.step = step;
      record.classified = bt_valid && run_stable;
      record.lateness = bt_valid ? bt16(step) - bin : 16'd0;
      record.on_time = record.lateness <= D;
      record.run = run_count;
      presented[key] = record;
      if (record.classified && record.on_time && tank < 25) begin
        bit [31:0] column = bt32(step) - 32'(record.lateness);
        bins_on_time[longint'(column)] = 1'b1;
      end
    end
    return key;
  endfunction

  function automatic bit [15:0] random_lateness();
    int draw = $urandom % 1000;
    if (fixed_lateness >= 0)
      return 16'(fixed_lateness);
    if (draw < future_permille)
      return 16'(-(1 + $urandom % future_span));
    draw -= future_permille;
    if (draw < late_permille)
      return 16'(D + 1 + $urandom % late_span);
    draw -= late_permille;
    if (draw < far_permille)
      return 16'(16384 + $urandom % 16000);
    draw -= far_permille;
    if (draw < power_permille)
      return 16'((1 << (4 + $urandom % 12)) + $urandom % (D + 1));
    return 16'($urandom % (on_time_max + 1));
  endfunction

  function automatic int random_tank();
    if (neutral_tanks)
      return 25 + $urandom % 7;
    return 0 + $urandom % 25;
  endfunction

  function automatic void drive_links(longint step);
    bit [35:0]   valid = '0;
    bit [1727:0] data = '0;

    if (garbage_data)
      for (int w = 0; w < 54; w++)
        data[32*w +: 32] = $urandom;

    for (int i = directed.size() - 1; i >= 0; i--) begin
      if (directed[i].step < step) begin
        fail($sformatf("directed hit on link %0d was scheduled for step %0d, already past", directed[i].link,
                       directed[i].step));
        directed.delete(i);
      end else if (directed[i].step == step) begin
        void'(present_hit(step, directed[i].link, directed[i].tank, directed[i].bin, directed[i].tag, valid, data));
        directed.delete(i);
      end
    end

    if (coverage_stream && bt_valid) begin
      int link = int'(step % 18);
      if (!valid[link] && step - last_presented[link] >= 9)
        void'(present_hit(step, link, random_tank(), bt16(step), 24'($urandom), valid, data));
    end

    if (traffic_period > 0) begin
      for (int l = 0; l < 36; l++) begin
        if (!traffic_links[l] || valid[l] || (step + link_phase[l]) % traffic_period != 0)
          continue;
        if (step - last_presented[l] < 9 || !directed_clear(l, step))
          continue;
        if ($urandom % 1000 < traffic_permille) begin
          bit [15:0] lateness = use_link_delay ? 16'(link_delay[l] + $urandom % (D - link_delay[l] + 1))
                                               : random_lateness();
          bit [15:0] bin = bt_valid ? bt16(step) - lateness : 16'($urandom);
          void'(present_hit(step, l, random_tank(), bin, 24'($urandom), valid, data));
        end
      end
    end

    // Spacing violations, never stored
    if (drop_permille > 0) begin
      for (int l = 0; l < 36; l++) begin
        longint gap = step - last_accepted[l];
        if (valid[l] || gap < 1 || gap > 8 || !traffic_links[l])
          continue;
        if ($urandom % 1000 < drop_permille)
          void'(present_hit(step, l, random_tank(), 16'($urandom), 24'($urandom), valid, data));
      end
    end

    link_valid = valid;
    link_data = data;
  endfunction

  // TRIGGER PINS
  function automatic void check_trigger(longint step, bit valid, bit [31:0] time_value);
    if (!valid && trigger_held && time_value != held_time)
      fail($sformatf("trig_time changed from %h to %h without a trigger", held_time, time_value));

    if (valid) begin
      int unsigned number = epoch_trigger_time.size();
      bit [80:0]   mask = '0;
      epoch_trigger_time.push_back(time_value);
      epoch_trigger_cycle.push_back(cycle_count);
      epoch_trigger_pre.push_back(readout_pre());
      epoch_trigger_post.push_back(readout_post());
      epoch_trigger_config.push_back(readout_changes);
      epoch_trigger_run.push_back(run_count);
      epoch_trigger_complete.push_back(step + readout_post() + WINDOW_AFTER_TRIGGER);
      count_triggers++;
      total_triggers++;
      trigger_held = 1;
      held_time = time_value;
      last_trigger_cycle = cycle_count;

      if (model.triggers.size() > 0 && model.triggers[0].cycle == step) begin
        ctp_model_pkg::model_trigger_t expected = model.triggers.pop_front();
        mask = expected.mask;
        if (expected.time_ != time_value || expected.number != number)
          fail($sformatf("trigger %0d time %h, model expects trigger %0d time %h", number, time_value,
                         expected.number, expected.time_));
      end else begin
        if (model.triggers.size() > 0)
          fail($sformatf("unexpected trigger time %h in step %0d, model expects the next in step %0d time %h",
                         time_value, step, model.triggers[0].cycle, model.triggers[0].time_));
        else
          fail($sformatf("unexpected trigger time %h in step %0d", time_value, step));
      end
      epoch_trigger_mask.push_back(mask);

      if (bt_valid && run_stable) begin
        bit [31:0] expected_time = bt32(step) - TRIGGER_BINS;
        bit [15:0] distance = bt16(step) - time_value[15:0];
        int        latency = int'($signed(distance)) - D - 4;
        if (time_value != expected_time)
          fail($sformatf("trigger time %h in step %0d, the trigger latency gives %h", time_value, step,
                         expected_time));
        if (latency > max_latency)
          max_latency = latency;
      end

      if (directed_active) begin
        int column = int'(time_value[15:0]);
        if (!directed_columns.exists(column)) begin
          fail($sformatf("trigger for column %h, which the directed case leaves empty", time_value[15:0]));
        end else begin
          if (directed_columns[column] != mask)
            fail($sformatf("model mask %h for column %h, directed case gives %h", mask, time_value[15:0],
                           directed_columns[column]));
          if (directed_events)
            directed_masks[number] = directed_columns[column];
          if (directed_contents.exists(column))
            directed_event_keys[number] = directed_contents[column];
          directed_columns.delete(column);
        end
      end
    end

    while (model.triggers.size() > 0 && model.triggers[0].cycle <= step) begin
      ctp_model_pkg::model_trigger_t expected = model.triggers.pop_front();
      fail($sformatf("missing trigger: model expects time %h in step %0d", expected.time_, expected.cycle));
    end
  endfunction

  // EVENT STREAM
  function automatic void dump_event(string label, bit [63:0] words[$]);
    if (error_count > MESSAGE_LIMIT)
      return;
    $display("  %s, %0d words", label, words.size());
    foreach (words[i])
      if (i < 24 || i == words.size() - 1)
        $display("    %0d: %s", i, word_text(words[i]));
  endfunction

  function automatic void complete_event();
    stream_event event_ = new();
    string       problem;
    int unsigned number;

    event_.words = stream_words;
    stream_words.delete();
    count_events++;
    total_events++;

    problem = event_.parse();
    if (problem != "") begin
      fail($sformatf("malformed event: %s", problem));
      dump_event("event", event_.words);
      return;
    end
    number = event_.number;
    event_done_cycle[number] = cycle_count;
    event_overwritten[number] = event_.overwritten();

    if (number < next_number) begin
      fail($sformatf("event %0d follows event %0d", number, next_number - 1));
    end else begin
      for (int unsigned k = next_number; k < number; k++)
        lost_numbers.push_back(k);
      count_lost += number - next_number;
      total_lost += number - next_number;
      next_number = number + 1;
    end
    if (event_.overwritten())
      count_overwritten++;
    if (event_.truncated())
      count_truncated++;
    check_request_age(event_);

    if (number >= epoch_trigger_time.size()) begin
      fail($sformatf("event %0d has no trigger on the pins", number));
    end else begin
      bit [31:0] column = epoch_trigger_time[number];
      int        pre = epoch_trigger_pre[number];
      int        post = epoch_trigger_post[number];
      bit        window_known = (epoch_trigger_config[number] == readout_changes);
      if (event_.time_ != column)
        fail($sformatf("event %0d carries time %h, its trigger %h", number, event_.time_, column));
      if (cycle_count - epoch_trigger_cycle[number] > max_event_latency)
        max_event_latency = cycle_count - epoch_trigger_cycle[number];
      for (int q = 0; q < 4; q++) begin
        foreach (event_.hits[q][i]) begin
          bit [63:0] word = event_.hits[q][i];
          bit [63:0] key = hit_key(9 * q + word[51:48], word[47:0]);
          bit [15:0] offset = word[39:24] - (column[15:0] - 16'(pre));
          if (!presented.exists(key)) begin
            fail($sformatf("event %0d returns a hit that was never accepted: %s", number, word_text(word)));
          end else if (presented[key].classified && word[52] != presented[key].on_time) begin
            fail($sformatf("event %0d on-time bit of a hit of lateness %0d: %s", number, presented[key].lateness,
                           word_text(word)));
          end
          if (window_known && offset > pre + post)
            fail($sformatf("event %0d returns bin %h outside window [%h, %h]", number, word[39:24],
                           column[15:0] - 16'(pre), column[15:0] + 16'(post)));
        end
      end
    end

    // Reads of wide associative entries stay apart from exists(), which Verilator would otherwise create
    if (directed_masks.exists(number)) begin
      bit [80:0] directed_mask = directed_masks[number];
      if (directed_mask != event_.mask)
        fail($sformatf("event %0d mask %h, directed case gives %h", number, event_.mask, directed_mask));
    end
    if (directed_event_keys.exists(number))
      check_contents(event_, directed_event_keys[number]);
    if (required_keys.exists(number))
      check_required(event_, required_keys[number]);

    if (verbose)
      note($sformatf("event %0d time %h hits %0d %0d %0d %0d flags %b %b %b %b", number, event_.time_,
                     event_.hits[0].size(), event_.hits[1].size(), event_.hits[2].size(), event_.hits[3].size(),
                     event_.fragment_trailer[0][17:16], event_.fragment_trailer[1][17:16],
                     event_.fragment_trailer[2][17:16], event_.fragment_trailer[3][17:16]));
    pending_events.push_back(event_);
  endfunction

  // A request that left STALE_WAIT or more cycles after its window was complete is flagged
  // overwritten, and only such a request may carry the flag without a flagged fragment.
  // The request left before the first fragment word, and within the bounds that a test
  // took from the queue level.
  function automatic void check_request_age(stream_event event_);
    int unsigned number = event_.number;
    longint      complete;
    longint      latest;
    if (number >= epoch_trigger_complete.size() || !fragment_step.exists(number))
      return;
    complete = epoch_trigger_complete[number];
    latest = request_high.exists(number) ? request_high[number] : fragment_step[number];
    if (event_.stale && latest - complete < STALE_WAIT - STALE_GUARD)
      fail($sformatf("event %0d is flagged as a late request, but its request left within %0d cycles of its window",
                     number, latest - complete));
    if (request_low.exists(number) && request_low[number] - complete >= STALE_WAIT + STALE_GUARD &&
        !event_.overwritten())
      fail($sformatf("event %0d is not flagged, but its request left %0d cycles after its window was complete",
                     number, request_low[number] - complete));
    if (verbose && request_low.exists(number))
      note($sformatf("event %0d request %0d to %0d cycles after its window, flags %b", number,
                     request_low[number] - complete, latest - complete, event_.trailer[17:16]));
  endfunction

  function automatic void check_required(stream_event event_, bit [63:0] keys[$]);
    if (event_.overwritten()) begin
      fail($sformatf("event %0d is flagged overwritten, but its request left within the limit", event_.number));
      return;
    end
    foreach (keys[i]) begin
      bit seen = 0;
      for (int q = 0; q < 4; q++)
        foreach (event_.hits[q][j])
          if (hit_key(9 * q + event_.hits[q][j][51:48], event_.hits[q][j][47:0]) == keys[i])
            seen = 1;
      if (!seen)
        fail($sformatf("event %0d misses the late hit of link %0d bin %h", event_.number, keys[i][53:48],
                       keys[i][39:24]));
    end
  endfunction

  function automatic void check_contents(stream_event event_, bit [63:0] keys[$]);
    bit [63:0] found[$];
    if (event_.trailer[17:16] != 0)
      fail($sformatf("event %0d of a directed case is flagged truncated or overwritten", event_.number));
    for (int q = 0; q < 4; q++)
      foreach (event_.hits[q][i])
        found.push_back(hit_key(9 * q + event_.hits[q][i][51:48], event_.hits[q][i][47:0]));
    if (found.size() != keys.size())
      fail($sformatf("event %0d returns %0d hits, directed case expects %0d", event_.number, found.size(),
                     keys.size()));
    foreach (keys[i]) begin
      bit seen = 0;
      foreach (found[j])
        if (found[j] == keys[i])
          seen = 1;
      if (!seen)
        fail($sformatf("event %0d misses the hit of link %0d bin %h", event_.number, keys[i][53:48],
                       keys[i][39:24]));
    end
  endfunction

  function automatic void stream_tick(bit valid, bit last, bit [63:0] data, bit core_was_low);
    case (ready_mode)
      0: evt_ready = 1'b1;
      1: evt_ready = 1'b0;
      default: evt_ready = ($urandom % 1000) < ready_permille;
    endcase

    if (stream_stalled && !core_was_low && core_rst_n) begin
      if (!valid)
        fail("evt_valid fell before its word was taken");
      else if ({last, data} != stalled_word)
        fail("evt_data or evt_last changed while stalled");
    end
    stream_stalled = 0;

    if (!core_rst_n || core_was_low) begin
      stream_words.delete();
      return;
    end
    if (!valid)
      return;
    if (!evt_ready) begin
      stream_stalled = 1;
      stalled_word = {last, data};
      return;
    end

    stream_words.push_back(data);
    last_stream_cycle = cycle_count;
    if (stream_words.size() == 4 && stream_words[0][63:60] == 4'b1100) begin
      int unsigned number = stream_words[0][55:32];
      fragment_step[number] = now_step();
      model.request_seen(number, now_step());
    end
    if (last) begin
      complete_event();
    end else if (stream_words.size() > MAX_EVENT_WORDS) begin
      fail("event longer than the format allows");
      dump_event("words so far", stream_words);
      stream_words.delete();
    end
  endfunction

  // MODEL EVENTS
  function automatic void compare_event(stream_event event_, ctp_model_pkg::model_event expected);
    bit subset = expected.partial || event_.overwritten();

    if (expected.partial)
      total_partial++;
    if (!subset) begin
      bit same = (event_.words.size() == expected.words.size());
      if (same)
        foreach (expected.words[i])
          if (expected.words[i] != event_.words[i])
            same = 0;
      if (!same) begin
        fail($sformatf("event %0d differs from the model", event_.number));
        dump_event("design", event_.words);
        dump_event("model", expected.words);
      end
      return;
    end

    total_cut += expected.words.size() - event_.words.size();
    for (int i = 0; i < 3; i++)
      if (expected.words[i] != event_.words[i])
        fail($sformatf("event %0d header %0d is %h, model %h", event_.number, i, event_.words[i], expected.words[i]));

    begin
      bit [63:0] model_hits[4][$];
      bit [63:0] model_loose[4][$];                // the on-time bit of a hit near a run edge
      foreach (expected.words[i])
        if (i >= 3 && is_hit(expected.words[i])) begin
          model_hits[expected.words[i][61:60]].push_back(expected.words[i]);
          model_loose[expected.words[i][61:60]].push_back(
              (i < expected.edge_word.size() && expected.edge_word[i]) ? 64'h0010_0000_0000_0000 : 64'd0);
        end
      for (int q = 0; q < 4; q++) begin
        int j = 0;
        foreach (event_.hits[q][i]) begin
          while (j < model_hits[q].size() && (model_hits[q][j] & ~model_loose[q][j]) !=
                                                (event_.hits[q][i] & ~model_loose[q][j]))
            j++;
          if (j >= model_hits[q].size()) begin
            fail($sformatf("event %0d quadrant %0d returns %s, not in the model fragment or out of order",
                           event_.number, q, word_text(event_.hits[q][i])));
            dump_event("design", event_.words);
            dump_event("model", expected.words);
            break;
          end
          j++;
        end
        // Every on-time hit of the window presented since the trigger's own alignment is
        // returned unless the scan stopped early. Older entries may end the scan first.
        if (!event_.fragment_trailer[q][17] && !event_.fragment_trailer[q][16] && !event_.stale) begin
          int missing = 0;
          foreach (model_hits[q][m]) begin
            bit        seen = 0;
            bit [63:0] key = hit_key(9 * q + model_hits[q][m][51:48], model_hits[q][m][47:0]);
            if (!model_hits[q][m][52] || !presented.exists(key))
              continue;
            if (!presented[key].classified || presented[key].run != epoch_trigger_run[event_.number])
              continue;
            foreach (event_.hits[q][i])
              if ((event_.hits[q][i] & ~model_loose[q][m]) == (model_hits[q][m] & ~model_loose[q][m]))
                seen = 1;
            if (!seen) begin
              if (missing == 0)
                fail($sformatf("event %0d quadrant %0d misses on-time %s without a flag", event_.number, q,
                               word_text(model_hits[q][m])));
              missing++;
            end
          end
          if (missing > 0) begin
            dump_event("design", event_.words);
            dump_event("model", expected.words);
          end
        end
      end
    end
  endfunction

  function automatic void match_events();
    while (pending_events.size() > 0) begin
      stream_event event_ = pending_events[0];
      while (model.events.size() > 0 && model.events[0].number < event_.number)
        void'(model.events.pop_front());
      if (model.events.size() == 0)
        return;
      if (model.events[0].number > event_.number)
        fail($sformatf("model has no event %0d", event_.number));
      else
        compare_event(event_, model.events.pop_front());
      void'(pending_events.pop_front());
    end
  endfunction

  // REGISTER BUS
  function automatic void register_written(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
    model.write_reg(addr, data, strb);
    if (register_writable(addr)) begin
      shadow[addr] = apply_strobes(shadow[addr], data, strb) & register_fields(addr);
      if (addr == ADDR_READOUT)
        readout_changes++;
      if (addr == ADDR_CONFIG && !shadow[addr][0]) begin
        bt_valid = 0;
        run_stable = 0;
        run_edges++;
      end
    end
    if (addr == ADDR_COMMAND && strb[0] && data[0])
      clear_counts();
  endfunction

  function automatic void finish_request(longint ticket, bit aborted);
    bus_results[ticket].aborted = aborted;
    bus_results[ticket].done = 1;
  endfunction

  function automatic void abort_bus();
    if (write_busy)
      finish_request(write_now.ticket, 1);
    if (read_busy)
      finish_request(read_now.ticket, 1);
    foreach (write_queue[i])
      finish_request(write_queue[i].ticket, 1);
    foreach (read_queue[i])
      finish_request(read_queue[i].ticket, 1);
    foreach (b_pending[i])
      finish_request(b_pending[i], 1);
    foreach (r_pending[i])
      finish_request(r_pending[i], 1);
    write_queue.delete();
    read_queue.delete();
    b_pending.delete();
    r_pending.delete();
    write_busy = 0;
    aw_wait = 0;
    w_wait = 0;
    write_landing = 0;
    read_busy = 0;
    b_held = 0;
    r_held = 0;
    axi_bready = 0;
    axi_rready = 0;
    axi_awvalid = 0;
    axi_wvalid = 0;
    axi_arvalid = 0;
  endfunction

  // The master starts a transfer as soon as the address phase before it is done, so
  // several responses can be outstanding when the design accepts them.
  function automatic void bus_tick(bit phase, bit awready, bit wready, bit bvalid, bit [1:0] bresp, bit arready,
                                   bit rvalid, bit [31:0] rdata, bit [1:0] rresp);
    bit write_accepted = 0;

    if (!reg_rst_n) begin
      abort_bus();
      return;
    end
    if (!phase)
      return;

    // One write and one read at a time
    if (bvalid && awready)
      fail("axi_awready high while axi_bvalid is high");
    if (bvalid && wready)
      fail("axi_wready high while axi_bvalid is high");
    if (rvalid && arready)
      fail("axi_arready high while axi_rvalid is high");

    // Responses at this register edge
    axi_bready = ($urandom % 1000) < response_ready_permille;
    axi_rready = ($urandom % 1000) < response_ready_permille;
    if (b_held && (!bvalid || bresp != held_bresp))
      fail("axi_bvalid or axi_bresp changed before axi_bready");
    if (r_held && (!rvalid || {rresp, rdata} != held_read))
      fail("axi_rvalid, axi_rresp or axi_rdata changed before axi_rready");
    b_held = bvalid && !axi_bready;
    held_bresp = bresp;
    r_held = rvalid && !axi_rready;
    held_read = {rresp, rdata};
    if (bvalid && axi_bready) begin
      if (b_pending.size() == 0) begin
        fail("axi_bvalid without an accepted write");
      end else begin
        longint ticket = b_pending.pop_front();
        bus_results[ticket].resp = bresp;
        finish_request(ticket, 0);
      end
    end
    if (rvalid && axi_rready) begin
      if (r_pending.size() == 0) begin
        fail("axi_rvalid without an accepted read");
      end else begin
        longint ticket = r_pending.pop_front();
        bus_results[ticket].resp = rresp;
        bus_results[ticket].data = rdata;
        finish_request(ticket, 0);
      end
    end

    // New transfers
    if (!write_busy && write_queue.size() > 0) begin
      write_now = write_queue.pop_front();
      write_busy = 1;
      aw_wait = 1;
      w_wait = 1;
      bus_results[write_now.ticket].present_cycle = cycle_count;
    end
    if (!read_busy && read_queue.size() > 0) begin
      read_now = read_queue.pop_front();
      read_busy = 1;
      bus_results[read_now.ticket].present_cycle = cycle_count;
    end

    // Address and data lines carry noise while their valid is low
    axi_awvalid = aw_wait;
    axi_awaddr = aw_wait ? write_now.addr : 12'($urandom);
    axi_wvalid = w_wait;
    axi_wdata = w_wait ? write_now.data : $urandom;
    axi_wstrb = w_wait ? write_now.strb : 4'($urandom);
    axi_arvalid = read_busy;
    axi_araddr = read_busy ? read_now.addr : 12'($urandom);

    // Handshakes at this register edge
    // The shadow takes a write at the edge that accepts it, but the register only at the next
    // register edge, so a read accepted at either edge returns the value before the write.
    if (write_busy) begin
      if (aw_wait && awready)
        aw_wait = 0;
      if (w_wait && wready)
        w_wait = 0;
      if (!aw_wait && !w_wait) begin
        bus_results[write_now.ticket].accept_cycle = cycle_count;
        bus_results[write_now.ticket].accept_edge = register_since_release;
        write_accept_cycle = cycle_count;
        write_accepted = 1;
        landing_addr = write_now.addr;
        landing_before = shadow_value(write_now.addr);
        register_written(write_now.addr, write_now.data, write_now.strb);
        b_pending.push_back(write_now.ticket);
        write_busy = 0;
      end
    end
    if (read_busy && arready) begin
      bus_results[read_now.ticket].accept_cycle = cycle_count;
      bus_results[read_now.ticket].accept_edge = register_since_release;
      bus_results[read_now.ticket].accept_core_low = core_rst_n ? 0 : core_low_edges + 1;
      bus_results[read_now.ticket].accept_core_edge = core_since_release;
      bus_results[read_now.ticket].columns = model.columns;
      if ((write_landing || write_accepted) && landing_addr == read_now.addr)
        bus_results[read_now.ticket].accept_value = landing_before;
      else
        bus_results[read_now.ticket].accept_value = shadow_value(read_now.addr);
      r_pending.push_back(read_now.ticket);
      read_busy = 0;
    end
    write_landing = write_accepted;
  endfunction

  // ONE CORE CYCLE
  // Pins change at the falling edge and are taken at the next rising edge. The model
  // steps in the same call. A reset takes effect at the second rising edge with its pin
  // low, and reset_core stands in for every cycle from there and for the four cycles
  // after release whose link inputs are ignored. The settings clear one edge later, at
  // the third, and the shadow follows in the cycle after that edge.
  always @(posedge clk) begin
    core_low_edges = core_rst_n ? 0 : (core_low_edges < 1000 ? core_low_edges + 1 : core_low_edges);
    register_low_edges = reg_rst_n ? 0 : (register_low_edges < 1000 ? register_low_edges + 1 : register_low_edges);
  end

  always @(negedge clk) begin
    bit          sample_trig_valid;
    bit [31:0]   sample_trig_time;
    bit          sample_evt_valid;
    bit          sample_evt_last;
    bit [63:0]   sample_evt_data;
    bit          sample_phase;
    bit          sample_awready;
    bit          sample_wready;
    bit          sample_bvalid;
    bit [1:0]    sample_bresp;
    bit          sample_arready;
    bit          sample_rvalid;
    bit [31:0]   sample_rdata;
    bit [1:0]    sample_rresp;
    bit          core_was_low;
    bit          register_was_low;
    bit          core_held;
    bit          register_held;
    bit          core_entering;
    bit          register_cleared;
    longint      step;

    // Four-state simulators only; Verilator has no X
    if ($isunknown({trig_valid, trig_time, evt_valid, evt_last, evt_data, reg_phase, axi_awready, axi_wready,
                    axi_bvalid, axi_bresp, axi_arready, axi_rvalid, axi_rdata, axi_rresp}) && judging)
      fail("unknown value on an output");

    sample_trig_valid = trig_valid;
    sample_trig_time  = trig_time;
    sample_evt_valid  = evt_valid;
    sample_evt_last   = evt_last;
    sample_evt_data   = evt_data;
    sample_phase      = reg_phase;
    sample_awready    = axi_awready;
    sample_wready     = axi_wready;
    sample_bvalid     = axi_bvalid;
    sample_bresp      = axi_bresp;
    sample_arready    = axi_arready;
    sample_rvalid     = axi_rvalid;
    sample_rdata      = axi_rdata;
    sample_rresp      = axi_rresp;
    core_was_low      = !core_rst_n;
    register_was_low  = !reg_rst_n;
    core_held         = core_low_edges >= 2;
    register_held     = register_low_edges >= 2;
    step              = model.cycle();

    cycle_count++;

`ifdef BENCH_PROBES
    // A write accepted at the register edge before the first edge with the pin low lands at the second
    probe_register_reset(cycle_count - write_accept_cycle == 3);
`endif

    // Reset pins; an assertion may already have come between the edges
    if (core_reset_request)
      core_rst_n = 1'b0;
    else
      core_rst_n = 1'b1;
    if (register_reset_request)
      reg_rst_n = 1'b0;
    else
      reg_rst_n = 1'b1;
    core_entering = !core_rst_n && core_low_edges == 1;
    register_cleared = register_low_edges == 3;
    if (!core_rst_n)
      core_since_release = -1;
    else if (core_was_low)
      core_since_release = 0;
    else if (core_since_release < 1000000)
      core_since_release++;
    if (!reg_rst_n)
      register_since_release = -1;
    else if (register_was_low)
      register_since_release = 0;
    else if (register_since_release < 1000000)
      register_since_release++;

    // Ports held by a reset
    if (judging && core_held && (sample_trig_valid || sample_evt_valid))
      fail("trig_valid or evt_valid high in core reset");
    if (judging && register_held && (sample_awready || sample_wready || sample_arready || sample_bvalid ||
                                     sample_rvalid || sample_phase))
      fail("register port or reg_phase high in register reset");
    if (judging && !register_was_low && reg_rst_n && register_since_release <= 2 && sample_phase)
      fail($sformatf("reg_phase high in the cycle ending at edge %0d after register reset", register_since_release));
    if (judging && !register_was_low && register_since_release >= 4 && sample_phase == previous_reg_phase)
      fail("reg_phase does not alternate");
    if (judging && !register_was_low && register_since_release == 3 && !sample_phase)
      fail("reg_phase low in the cycle ending at edge 3 after register reset");
    previous_reg_phase = sample_phase;

    // Triggers of this cycle
    if (judging && !core_held)
      check_trigger(step, sample_trig_valid, sample_trig_time);

    // Links and model
    drive_links(step);
    if (core_entering || core_held || (core_rst_n && core_since_release < 4))
      model.reset_core();
    else
      model.step(link_valid, link_data);
    if (register_held)
      model.clear_settings();

    if (core_entering) begin
      flush_epoch();
      model.triggers.delete();
    end
    // The shadow clears after the trigger of the cycle that follows the third edge is recorded,
    // so that trigger may carry either window
    if (register_cleared) begin
      shadow_reset();
      bt_valid = 0;
      run_stable = 0;
      run_edges++;
    end

    // Event stream
    if (judging)
      stream_tick(sample_evt_valid, sample_evt_last, sample_evt_data, core_held || core_entering);

    // Register bus
    bus_tick(sample_phase && !register_was_low, sample_awready, sample_wready, sample_bvalid, sample_bresp,
             sample_arready, sample_rvalid, sample_rdata, sample_rresp);

    match_events();
    -> cycle_done;
  end

  // Drops a reset pin at a time after the next rising edge, for resets that fall between the edges
  task automatic assert_between_edges(bit core_side, real offset_ns);
    @(posedge clk);
    #(offset_ns);
    if (core_side) begin
      core_reset_request = 1;
      core_rst_n = 1'b0;
    end else begin
      register_reset_request = 1;
      reg_rst_n = 1'b0;
    end
  endtask

`ifdef BENCH_PROBES
  // WHITE-BOX PROBES
  // These look inside the partitions, so they are built only with BENCH_PROBES, never into
  // a netlist bench. Two mutants of the frozen partition leave no trace at the pins:
  // * the scan's window start taken from the request register in every cycle, not only at
  //   a start. The top changes the request start only with a request and sends a request
  //   only after the previous trailer, so the window start always equals the request start
  //   of the cycle before.
  // * the hit store's write valid left unreset. It can then write entry 0 in the first
  //   cycle of a reset, and every reset returns the write index to 0, so entry 0 is written
  //   again before any read of it.
  for (genvar q = 0; q < 4; q++) begin : g_probe
    logic [15:0] request_start_before;
    bit          written_zero;
    always @(negedge clk) begin
      if (q == 0) probe_scan(dut.u_quad0.u_readout_scan.rst_n, dut.u_quad0.u_readout_scan.window_start,
                             dut.u_quad0.u_readout_scan.request_start, dut.u_quad0.u_link_merge.write_valid,
                             dut.u_quad0.u_link_merge.write_index, dut.u_quad0.u_readout_scan.read_valid,
                             dut.u_quad0.u_readout_scan.read_index, q, request_start_before, written_zero);
      if (q == 1) probe_scan(dut.u_quad1.u_readout_scan.rst_n, dut.u_quad1.u_readout_scan.window_start,
                             dut.u_quad1.u_readout_scan.request_start, dut.u_quad1.u_link_merge.write_valid,
                             dut.u_quad1.u_link_merge.write_index, dut.u_quad1.u_readout_scan.read_valid,
                             dut.u_quad1.u_readout_scan.read_index, q, request_start_before, written_zero);
      if (q == 2) probe_scan(dut.u_quad2.u_readout_scan.rst_n, dut.u_quad2.u_readout_scan.window_start,
                             dut.u_quad2.u_readout_scan.request_start, dut.u_quad2.u_link_merge.write_valid,
                             dut.u_quad2.u_link_merge.write_index, dut.u_quad2.u_readout_scan.read_valid,
                             dut.u_quad2.u_readout_scan.read_index, q, request_start_before, written_zero);
      if (q == 3) probe_scan(dut.u_quad3.u_readout_scan.rst_n, dut.u_quad3.u_readout_scan.window_start,
                             dut.u_quad3.u_readout_scan.request_start, dut.u_quad3.u_link_merge.write_valid,
                             dut.u_quad3.u_link_merge.write_index, dut.u_quad3.u_readout_scan.read_valid,
                             dut.u_quad3.u_readout_scan.read_index, q, request_start_before, written_zero);
    end
  end

  // * the stretch counters left unreset. They count down during the reset as well, from at
  //   most 15, so they differ from reset counters only within 15 cycles of a reset. Run
  //   rises in the partitions no sooner than RESET_TO_RUN cycles after a reset asserts.
  localparam int RESET_TO_RUN = 16;
  int reset_to_run = -1;                           // cycles since the partition reset asserted, until run
  int shortest_reset_to_run = 1000000;
  always @(negedge clk) begin
    if (!dut.u_quad0.rst_n && reset_to_run < 0) begin
      reset_to_run = 0;
    end else if (reset_to_run >= 0) begin
      reset_to_run++;
      if (dut.u_quad0.cfg_run && dut.u_quad0.rst_n) begin
        if (reset_to_run < shortest_reset_to_run)
          shortest_reset_to_run = reset_to_run;
        if (judging && reset_to_run < RESET_TO_RUN)
          fail($sformatf("run high in the partitions %0d cycles after a core reset", reset_to_run));
        reset_to_run = -1;
      end
    end
  end

  // * the core's copy of the register clock phase, which the counters' clear reads and which
  //   clears through its data input: it equals reg_phase after every core clock edge, through
  //   register resets at any phase too.
  int phase_copy_checks;
  always @(negedge clk)
    if (judging && !$isunknown(dut.reg_phase)) begin
      phase_copy_checks++;
      if (dut.u_register_clock.count_phase !== dut.reg_phase)
        fail($sformatf("the counters' phase is %b while reg_phase is %b", dut.u_register_clock.count_phase,
                       dut.reg_phase));
    end

  final
    if (shortest_reset_to_run < 1000000)
      $display("FIGURE shortest_reset_to_run_cycles %0d", shortest_reset_to_run);

  // * the register clock and the settings that the core samples, which have no pins. In a
  //   register reset the clock passes every core pulse from the third edge with the pin low,
  //   and the settings keep their values through the second edge and hold their reset values
  //   from the third.
  typedef struct packed {
    logic         run;
    logic         trig_enable;
    logic [3:0]   window;
    logic [31:0]  align;
    logic [15:0]  holdoff;
    logic [5:0]   pre;
    logic [5:0]   post;
    logic [485:0] threshold;
    logic         clear;
  } settings_t;

  int        register_clock_edges;
  int        register_clock_seen;
  settings_t settings_first_edge;
  bit        register_domain_ran;                  // settings before power-up are unknown
  bit        settings_away;                        // every field but the clear away from its reset value
  bit        clear_at_second_edge;

  always @(posedge dut.reg_clk)
    register_clock_edges++;

  function automatic settings_t settings_now();
    settings_t value;
    value.run = dut.u_register_file.cfg_run;
    value.trig_enable = dut.u_register_file.cfg_trig_enable;
    value.window = dut.u_register_file.cfg_window;
    value.align = {dut.u_register_file.align_cycles, dut.u_register_file.align_offset};
    value.holdoff = dut.u_register_file.holdoff;
    value.pre = dut.u_register_file.readout_pre;
    value.post = dut.u_register_file.readout_post;
    value.threshold = dut.u_register_file.threshold;
    value.clear = dut.u_register_file.clear_request;
    return value;
  endfunction

  function automatic settings_t settings_reset();
    settings_t value = '0;
    bit [31:0] config_value = register_reset(ADDR_CONFIG);
    bit [31:0] readout = register_reset(ADDR_READOUT);
    value.window = config_value[11:8];
    value.align = register_reset(ADDR_ALIGN);
    value.pre = readout[5:0];
    value.post = readout[13:8];
    return value;
  endfunction

  function automatic string settings_difference(settings_t value, settings_t expected);
    string names = "";
    if (value.run != expected.run) names = {names, " run"};
    if (value.trig_enable != expected.trig_enable) names = {names, " trig_enable"};
    if (value.window != expected.window) names = {names, " window"};
    if (value.align != expected.align) names = {names, " ALIGN"};
    if (value.holdoff != expected.holdoff) names = {names, " HOLDOFF"};
    if (value.pre != expected.pre || value.post != expected.post) names = {names, " READOUT"};
    if (value.threshold != expected.threshold) names = {names, " THRESHOLD"};
    if (value.clear != expected.clear) names = {names, " COMMAND clear"};
    return names;
  endfunction

  // Runs at the falling edge before the pins move, so the edge counts refer to the rising edge
  // just past
  function automatic void probe_register_reset(bit write_landed);
    settings_t value;
    settings_t cleared;
    bit        clock_edge = register_clock_edges != register_clock_seen;

    register_clock_seen = register_clock_edges;
    if (register_low_edges == 0)
      register_domain_ran = 1;
    if (!judging)
      return;

    // Register clock
    if (register_low_edges >= 3 && !clock_edge)
      fail($sformatf("no register clock edge at rising edge %0d with reg_rst_n low", register_low_edges));
    if (register_low_edges == 0 && register_since_release >= 2 && register_since_release <= 8 &&
        clock_edge != register_since_release[0]) begin
      if (clock_edge)
        fail($sformatf("register clock edge at edge %0d after register reset, expected at 3, 5, 7 and on only",
                       register_since_release));
      else
        fail($sformatf("no register clock edge at edge %0d after register reset", register_since_release));
    end

    // Settings
    if (register_low_edges == 0)
      return;
    value = settings_now();
    cleared = settings_reset();
    if (register_low_edges == 1) begin
      settings_first_edge = value;
      settings_away = value.run && value.trig_enable && value.window != cleared.window &&
                      value.align[15:0] != cleared.align[15:0] && value.align[31:16] != cleared.align[31:16] &&
                      value.holdoff != cleared.holdoff && value.pre != cleared.pre && value.post != cleared.post;
      for (int i = 0; i < 81; i++)
        if (value.threshold[6*i +: 6] == 0)
          settings_away = 0;
    end
    if (register_low_edges == 2) begin
      clear_at_second_edge = value.clear;
      if (register_domain_ran && !write_landed && value != settings_first_edge)
        fail($sformatf("settings changed at the second edge with reg_rst_n low:%s",
                       settings_difference(value, settings_first_edge)));
    end
    if (register_low_edges >= 3 && value != cleared)
      fail($sformatf("settings away from their reset values after edge %0d with reg_rst_n low:%s", register_low_edges,
                     settings_difference(value, cleared)));
  endfunction

  // Sampled between the edges
  task automatic probe_scan(logic rst_n, logic [15:0] window_start, logic [15:0] request_start, logic write_valid,
                            logic [8:0] write_index, logic read_valid, logic [8:0] read_index, int quadrant,
                            ref logic [15:0] request_start_before, ref bit written_zero);
    if (!rst_n) begin
      written_zero = 0;
    end else begin
      if (judging && window_start != request_start_before)
        fail($sformatf("quadrant %0d window start %h, request start of the cycle before %h", quadrant, window_start,
                       request_start_before));
      if (judging && read_valid && read_index == 0 && !written_zero)
        fail($sformatf("quadrant %0d reads entry 0 before writing it after reset", quadrant));
      if (write_valid && write_index == 0)
        written_zero = 1;
    end
    request_start_before = request_start;
  endtask
`endif

  // TRAFFIC SETTINGS
  function automatic void traffic_off();
    traffic_period = 0;
    coverage_stream = 0;
    drop_permille = 0;
  endfunction

  function automatic void traffic_defaults();
    traffic_period = 0;
    traffic_permille = 1000;
    traffic_links = '1;
    foreach (link_phase[l])
      link_phase[l] = (9 - l % 9) % 9;
    on_time_max = D;
    late_permille = 0;
    late_span = 20;
    far_permille = 0;
    power_permille = 0;
    future_permille = 0;
    future_span = 20;
    drop_permille = 0;
    neutral_tanks = 0;
    coverage_stream = 0;
    fixed_lateness = -1;
    use_link_delay = 0;
  endfunction

  // Full rate: every link one hit every nine cycles, one hit per quadrant per cycle
  function automatic void traffic_full_rate();
    traffic_period = 9;
    traffic_permille = 1000;
    foreach (link_phase[l])
      link_phase[l] = (9 - l % 9) % 9;
  endfunction

  // Half rate: each quadrant writes in every second cycle
  function automatic void traffic_half_rate();
    traffic_period = 18;
    traffic_permille = 1000;
    foreach (link_phase[l])
      link_phase[l] = (18 - 2 * (l % 9)) % 18;
  endfunction

  // TEST SEQUENCES
  // The sequences live in a class because Verilator inlines every module task with
  // timing into its caller, which made the generated code too large to compile.
  class bench_sequence;

    longint longest_recovery;

    // BENCH TASKS
    task automatic wait_cycles(int count);
      repeat (count) @(cycle_done);
    endtask

    task automatic wait_step(longint step);
      while (now_step() < step)
        @(cycle_done);
    endtask

    function automatic longint post_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      bus_request_t request;
      request.addr = addr;
      request.data = data;
      request.strb = strb;
      request.ticket = next_ticket++;
      bus_results[request.ticket] = '{default: 0};
      write_queue.push_back(request);
      return request.ticket;
    endfunction

    function automatic longint post_read(bit [11:0] addr);
      bus_request_t request;
      request.addr = addr;
      request.data = 0;
      request.strb = 0;
      request.ticket = next_ticket++;
      bus_results[request.ticket] = '{default: 0};
      read_queue.push_back(request);
      return request.ticket;
    endfunction

    task automatic wait_result(longint ticket, output bus_result_t result);
      int guard = 0;
      while (!bus_results[ticket].done) begin
        @(cycle_done);
        guard++;
        if (guard > 200) begin
          fail($sformatf("register access %0d got no response", ticket));
          abort_bus();
        end
      end
      result = bus_results[ticket];
      bus_results.delete(ticket);
    endtask

    task automatic bus_write(bit [11:0] addr, bit [31:0] data, bit [3:0] strb, output bus_result_t result);
      longint ticket = post_write(addr, data, strb);
      wait_result(ticket, result);
    endtask

    task automatic bus_read(bit [11:0] addr, output bus_result_t result);
      longint ticket = post_read(addr);
      wait_result(ticket, result);
    endtask

    task automatic write_register(bit [11:0] addr, bit [31:0] data);
      bus_result_t result;
      bus_write(addr, data, 4'hF, result);
      if (result.aborted || result.resp != RESP_OKAY)
        fail($sformatf("write of %h to %h: response %0d%s", data, addr, result.resp,
                       result.aborted ? " (aborted)" : ""));
    endtask

    task automatic read_register(bit [11:0] addr, output bit [31:0] data);
      bus_result_t result;
      bus_read(addr, result);
      if (result.aborted || result.resp != RESP_OKAY)
        fail($sformatf("read of %h: response %0d%s", addr, result.resp, result.aborted ? " (aborted)" : ""));
      data = result.data;
    endtask

    task automatic expect_register(bit [11:0] addr, bit [31:0] value, bit [31:0] mask, string label);
      bit [31:0] data;
      read_register(addr, data);
      if ((data & mask) != (value & mask))
        fail($sformatf("%s: register %h reads %h, expected %h", label, addr, data & mask, value & mask));
    endtask

    // RESETS
    // Returns after the cycle ending at edge 6, so a transfer posted now meets edge 7
    task automatic wait_register_ready();
      while (register_since_release < 6)
        @(cycle_done);
    endtask

    // CONFIGURATION
    task automatic write_config(bit run, bit trigger_enable, int window);
      write_register(ADDR_CONFIG, {20'd0, 4'(window), 6'd0, trigger_enable, run});
    endtask

    task automatic write_thresholds(int values[81]);
      for (int w = 0; w < 21; w++) begin
        bit [31:0] word = '0;
        for (int b = 0; b < 4; b++)
          if (4 * w + b < 81)
            word[8*b +: 8] = 8'(values[4*w + b]);
        write_register(ADDR_THRESHOLD + 12'(4 * w), word);
      end
    endtask

    task automatic write_all_thresholds(int value);
      int values[81];
      foreach (values[i])
        values[i] = value;
      write_thresholds(values);
    endtask

    task automatic configure(int window, int threshold, int holdoff, int pre, int post);
      write_config(0, 1, window);
      write_register(ADDR_HOLDOFF, holdoff);
      write_register(ADDR_READOUT, {18'd0, 6'(post), 2'd0, 6'(pre)});
      write_all_thresholds(threshold);
    endtask

    // RUN START
    // Aligns with hits given as (cycle after the first, link, bin) and returns in RUN.
    task automatic align_with(int delays[$], int links[$], bit [15:0] align_bins[$], int offset, int align_cycles);
      longint    first;
      bit [31:0] base;
      bit [31:0] status;

      write_register(ADDR_ALIGN, {16'(align_cycles), 16'(offset)});
      write_config(1, shadow[ADDR_CONFIG][1], shadow[ADDR_CONFIG][11:8]);
      wait_cycles(12);
      if (model.state() != STATE_ALIGN)
        fail($sformatf("model state %0d after run was set", model.state()));
      read_register(ADDR_STATUS, status);
      if (status[1:0] != STATE_ALIGN)
        fail($sformatf("STATUS state %0d after run was set, expected ALIGN", status[1:0]));

      first = now_step() + 4;
      foreach (delays[i])
        void'(schedule_bin(first + delays[i], links[i], 25, align_bins[i]));

      // Base as the interface defines it: loaded by the first hit, then moved forward only
      run_count++;
      base = {16'd0, align_bins[0] + 16'(offset)};
      base_step = first;
      foreach (delays[i]) begin
        bit [15:0] target = align_bins[i] + 16'(offset);
        bit [15:0] current = base[15:0] + 16'(delays[i]);
        bit [15:0] ahead = target - current;
        if (i > 0 && ahead != 0 && !ahead[15])
          base += 32'(ahead);
      end
      base_time = base;

      wait_step(first + align_cycles + 12);
      read_register(ADDR_STATUS, status);
      if (status[1:0] != STATE_RUN)
        fail($sformatf("STATUS state %0d after alignment, expected RUN", status[1:0]));
      if (model.state() != STATE_RUN)
        fail($sformatf("model state %0d after alignment", model.state()));
      if (model.bt(now_step()) != bt16(now_step()))
        fail($sformatf("model BT %h, the alignment rule gives %h", model.bt(now_step()), bt16(now_step())));
      bt_valid = 1;
      run_stable = 1;
    endtask

    task automatic start_run(bit [15:0] first_bin, int offset, int align_cycles);
      int        delays[$] = '{0};
      int        links[$] = '{$urandom % 36};
      bit [15:0] align_bins[$] = '{first_bin};
      align_with(delays, links, align_bins, offset, align_cycles);
    endtask

    task automatic stop_run();
      write_config(0, shadow[ADDR_CONFIG][1], shadow[ADDR_CONFIG][11:8]);
      bt_valid = 0;
      run_stable = 0;
      wait_cycles(16);
    endtask

    // QUIET POINTS
    // Quiet when the queue is empty and the counters account for every trigger on the pins.
    // A scan can outlast the queue entry by a thousand cycles, so an idle stream alone is not
    // enough. After a register reset the counters may not match the bench, and a long
    // silence stands in.
    task automatic wait_quiet(string label);
      int        guard = 0;
      bit [31:0] status;
      bit [31:0] triggers;
      bit [31:0] events;
      bit [31:0] lost;
      ready_mode = 0;
      while (1) begin
        wait_cycles(32);
        guard += 32;
        if (guard > 40000) begin
          fail($sformatf("%s: the design never went quiet", label));
          break;
        end
        if (cycle_count - last_stream_cycle < 64 || cycle_count - last_trigger_cycle < 64 || directed.size() != 0)
          continue;
        read_register(ADDR_STATUS, status);
        if (status[6:4] != 0)
          continue;
        if (cycle_count - last_stream_cycle >= LONG_QUIET_CYCLES &&
            cycle_count - last_trigger_cycle >= LONG_QUIET_CYCLES)
          break;
        read_register(ADDR_TRIGGERS, triggers);
        read_register(ADDR_EVENTS, events);
        read_register(ADDR_LOST, lost);
        if (events + lost == triggers && events == count_events && triggers == count_triggers)
          break;
      end
    endtask

    task automatic check_counters(string label);
      bit [31:0] value[10];
      bit [11:0] addr[10] = '{ADDR_TRIGGERS, ADDR_EVENTS, ADDR_LOST, ADDR_OVERWRITTEN, ADDR_TRUNCATED, ADDR_LATE,
                              ADDR_FUTURE, ADDR_DROPPED, ADDR_STORED, ADDR_COLUMNS};
      longint    columns_expected;
      bus_result_t result;
      bit [31:0] status;

      for (int i = 0; i < 10; i++) begin
        bus_read(addr[i], result);
        if (result.aborted || result.resp != RESP_OKAY)
          fail($sformatf("%s: counter read of %h failed", label, addr[i]));
        value[i] = result.data;
        if (i == 9)
          columns_expected = result.columns;
      end

      if (value[0] != 32'(count_triggers) || value[0] != 32'(model.triggers_count))
        fail($sformatf("%s: TRIGGERS %0d, pins %0d, model %0d", label, value[0], count_triggers, model.triggers_count));
      if (value[1] != 32'(count_events))
        fail($sformatf("%s: EVENTS %0d, stream %0d", label, value[1], count_events));
      if (value[2] != 32'(count_lost))
        fail($sformatf("%s: LOST %0d, missing event numbers %0d", label, value[2], count_lost));
      if (value[0] != value[1] + value[2])
        fail($sformatf("%s: TRIGGERS %0d is not EVENTS %0d plus LOST %0d", label, value[0], value[1], value[2]));
      if (value[3] != 32'(count_overwritten))
        fail($sformatf("%s: OVERWRITTEN %0d, flagged events %0d", label, value[3], count_overwritten));
      if (value[4] != 32'(count_truncated))
        fail($sformatf("%s: TRUNCATED %0d, flagged events %0d", label, value[4], count_truncated));
      if (value[5] != 32'(model.late))
        fail($sformatf("%s: LATE %0d, model %0d", label, value[5], model.late));
      if (value[6] != 32'(model.future))
        fail($sformatf("%s: FUTURE %0d, model %0d", label, value[6], model.future));
      if (value[7] != 32'(model.dropped))
        fail($sformatf("%s: DROPPED %0d, model %0d", label, value[7], model.dropped));
      if (value[8] != 32'(model.stored))
        fail($sformatf("%s: STORED %0d, model %0d", label, value[8], model.stored));
      if (value[9] > columns_expected + COLUMN_TOLERANCE * (run_edges + 1) ||
          value[9] + COLUMN_TOLERANCE * (run_edges + 1) < columns_expected)
        fail($sformatf("%s: COLUMNS %0d, model %0d over %0d run edges", label, value[9], columns_expected, run_edges));

      read_register(ADDR_STATUS, status);
      if (status[1:0] != model.state())
        fail($sformatf("%s: STATUS state %0d, model %0d", label, status[1:0], model.state()));
      note($sformatf("%s: triggers %0d events %0d lost %0d overwritten %0d late %0d future %0d dropped %0d stored %0d",
                     label, value[0], value[1], value[2], value[3], value[5], value[6], value[7], value[8]));
    endtask

    // A trigger is lost only while four earlier triggers wait for their events
    function automatic void check_lost_triggers(string label);
      foreach (lost_numbers[i]) begin
        int unsigned k = lost_numbers[i];
        int          waiting = 0;
        if (k >= epoch_trigger_cycle.size())
          continue;
        for (int unsigned j = 0; j < k; j++)
          if (event_done_cycle.exists(j))
            if (event_done_cycle[j] > epoch_trigger_cycle[k] - 16)
              waiting++;
        if (waiting < 4)
          fail($sformatf("%s: trigger %0d lost while %0d earlier events were outstanding", label, k, waiting));
      end
    endfunction

    // Drains the design and matches every event with the model, counters aside
    task automatic settle(string label);
      traffic_off();
      wait_quiet(label);
      model.finish();
      match_events();
      if (pending_events.size() > 0) begin
        fail($sformatf("%s: model has no event %0d", label, pending_events[0].number));
        pending_events.delete();
      end

      // Numbers never delivered after the last event were lost
      for (int unsigned k = next_number; k < epoch_trigger_time.size(); k++)
        lost_numbers.push_back(k);
      count_lost += epoch_trigger_time.size() - next_number;
      total_lost += epoch_trigger_time.size() - next_number;
      next_number = epoch_trigger_time.size();
      while (model.events.size() > 0 && model.events[0].number < next_number)
        void'(model.events.pop_front());
      if (model.events.size() > 0)
        fail($sformatf("%s: model event %0d has no trigger on the pins", label, model.events[0].number));
      model.events.delete();

      check_lost_triggers(label);
      lost_numbers.delete();

      // A directed case whose event was lost checked nothing
      foreach (directed_masks[number])
        if (!event_done_cycle.exists(number))
          fail($sformatf("%s: event %0d of a directed case was lost", label, number));
      foreach (directed_event_keys[number])
        if (!event_done_cycle.exists(number))
          fail($sformatf("%s: event %0d of a directed case was lost", label, number));
      directed_masks.delete();
      directed_event_keys.delete();
    endtask

    task automatic checkpoint(string label);
      settle(label);
      check_counters(label);
    endtask

    task automatic clear_counters();
      write_register(ADDR_COMMAND, 32'h1);
    endtask

    function automatic void expect_columns_done(string label);
      foreach (directed_columns[column])
        fail($sformatf("%s: no trigger for column %h", label, column));
      directed_columns.delete();
      directed_contents.delete();
      directed_active = 0;
    endfunction

    function automatic bit [63:0] directed_hit(longint step, int row, int column, bit [15:0] lateness);
      int link;
      int tank;
      tank_at(row, column, link, tank);
      return schedule_hit(step, link, tank, lateness);
    endfunction

    // Column of an on-time hit at threshold 1 everywhere
    function automatic void expect_single(longint step, int row, int column, bit [15:0] lateness);
      int link;
      int tank;
      tank_at(row, column, link, tank);
      if (lateness <= D) begin
        bit [15:0] column_bin = bt16(step) - lateness;
        int        bin = int'(column_bin);
        bit [80:0] mask = tank_clusters(link, tank);
        if (directed_columns.exists(bin))
          mask |= directed_columns[bin];
        directed_columns[bin] = mask;
      end
    endfunction

    function automatic void random_position(int quadrant, output int row, output int column);
      row = (quadrant < 2) ? $urandom % 9 : 21 + $urandom % 9;
      column = (quadrant % 2 == 0) ? $urandom % 9 : 21 + $urandom % 9;
    endfunction

    // TEST STEPS
    // Puts the design, model and bench back into the start state, so that a second sequence
    // of the same run meets what it would meet at time zero. The previous sequence ends on a
    // checkpoint, so no hit, transfer or event is outstanding here.
    task automatic fresh_start(string name);
      note($sformatf("sequence %s", name));
      traffic_off();
      traffic_defaults();
      directed.delete();
      directed_columns.delete();
      directed_contents.delete();
      directed_active = 0;
      directed_events = 1;
      required_keys.delete();
      ready_mode = 0;
      ready_permille = 1000;
      response_ready_permille = 1000;
      longest_recovery = 0;
      core_reset_request = 1;
      register_reset_request = 1;
      sequence_start = cycle_count;
      @(cycle_done);
    endtask

    // Releases both resets after the given number of cycles from the start state
    task automatic bench_start(int reset_cycles);
      wait_cycles(reset_cycles - 1);
      core_reset_request = 0;
      register_reset_request = 0;
      @(cycle_done);
      wait_register_ready();
    endtask

    // Runs in the release cycle (edge 0). After a core reset, in every quadrant, a hit at edge 3
    // is ignored, one at edge 4 is accepted and a second on its link at edge 8 is dropped. After
    // a register reset a write is accepted at edge 7 and a read at edge 9, both posted at once or
    // only for edge 7.
    task automatic after_release(bit core_side, bit register_side, bit early_valid);
      longint    edge_one = now_step();
      bit [31:0] stored;
      bit [31:0] dropped;

      if (core_side) begin
        for (int q = 0; q < 4; q++) begin
          void'(schedule_bin(edge_one + 2, 9 * q + 3, 25, 16'($urandom)));
          void'(schedule_bin(edge_one + 3, 9 * q + 5, 25, 16'($urandom)));
          void'(schedule_bin(edge_one + 7, 9 * q + 5, 25, 16'($urandom)));
        end
      end

      if (register_side) begin
        longint      write_ticket;
        longint      read_ticket;
        bus_result_t write_result;
        bus_result_t read_result;
        if (!early_valid)
          wait_register_ready();
        write_ticket = post_write(ADDR_HOLDOFF, 32'h0000_1234, 4'hF);
        read_ticket = post_read(ADDR_ALIGN);
        wait_result(write_ticket, write_result);
        wait_result(read_ticket, read_result);
        if (write_result.aborted || write_result.resp != RESP_OKAY || write_result.accept_edge != WRITE_READY_EDGE)
          fail($sformatf("write after register reset accepted at edge %0d, response %0d", write_result.accept_edge,
                         write_result.resp));
        if (read_result.aborted || read_result.resp != RESP_OKAY || read_result.accept_edge != READ_READY_EDGE)
          fail($sformatf("read after register reset accepted at edge %0d, response %0d", read_result.accept_edge,
                         read_result.resp));
        if (read_result.data != register_reset(ADDR_ALIGN))
          fail($sformatf("ALIGN reads %h after register reset", read_result.data));
        expect_register(ADDR_HOLDOFF, 32'h0000_1234, 32'hFFFF_FFFF, "HOLDOFF written at edge 7");
      end

      if (core_side) begin
        wait_step(edge_one + 12);
        read_register(ADDR_STORED, stored);
        read_register(ADDR_DROPPED, dropped);
        if (stored != 4 || dropped != 4)
          fail($sformatf("after core reset STORED %0d and DROPPED %0d, expected 4 and 4 (hits at edges 3, 4, 8)",
                         stored, dropped));
      end
    endtask

    // Returns in a cycle without a register edge, so a transfer posted now starts at the next one
    task automatic wait_phase_ahead();
      @(cycle_done);
      while (previous_reg_phase || register_since_release < 8)
        @(cycle_done);
    endtask

    task automatic expect_no_late_future(string label);
      bit [31:0] late_count;
      bit [31:0] future_count;
      read_register(ADDR_LATE, late_count);
      read_register(ADDR_FUTURE, future_count);
      if (late_count != 0 || future_count != 0)
        fail($sformatf("%s: LATE %0d and FUTURE %0d for traffic at lateness 0 to D", label, late_count, future_count));
    endtask

    task automatic expect_reset_values(string label);
      expect_register(ADDR_CONFIG, register_reset(ADDR_CONFIG), register_fields(ADDR_CONFIG), label);
      expect_register(ADDR_READOUT, register_reset(ADDR_READOUT), register_fields(ADDR_READOUT), label);
      expect_register(ADDR_THRESHOLD, 0, register_fields(ADDR_THRESHOLD), label);
      expect_register(ADDR_THRESHOLD + 12'h050, 0, register_fields(ADDR_THRESHOLD + 12'h050), label);
    endtask

    // Random settings, a run and random traffic with stream stalls
    task automatic random_activity(int cycles);
      int values[81];
      foreach (values[i])
        values[i] = ($urandom % 5 == 0) ? 0 : 2 + $urandom % 3;
      configure($urandom % 16, 0, $urandom % 300, $urandom % 17, $urandom % 17);
      write_thresholds(values);
      if ($urandom % 6 == 0)
        write_config(0, 0, shadow[ADDR_CONFIG][11:8]);
      start_run(16'($urandom), $urandom % 4, 16 + $urandom % 64);
      clear_counters();
      traffic_defaults();
      if ($urandom % 2)
        traffic_full_rate();
      else
        traffic_half_rate();
      traffic_permille = 400 + $urandom % 601;
      late_permille = $urandom % 40;
      far_permille = $urandom % 10;
      power_permille = $urandom % 20;
      future_permille = $urandom % 40;
      drop_permille = $urandom % 20;
      ready_mode = 2;
      ready_permille = 200 + $urandom % 801;
      response_ready_permille = 300 + $urandom % 701;
      note($sformatf("random settings: window %0d, holdoff %0d, readout %h, enable %0d, traffic 1/%0d at %0d permille",
                     shadow[ADDR_CONFIG][11:8], shadow[ADDR_HOLDOFF], shadow[ADDR_READOUT], shadow[ADDR_CONFIG][1],
                     traffic_period, traffic_permille));
      // Bursts of register transfers. ALIGN matters only in ALIGN, so writing it changes nothing here.
      repeat (cycles / 100) begin
        longint      tickets[$];
        bus_result_t result;
        bit [31:0]   align_value = $urandom;
        wait_cycles(100);
        repeat ($urandom % 4) begin
          if ($urandom % 2)
            tickets.push_back(post_read(ADDR_TRIGGERS + 12'(4 * ($urandom % 10))));
          else
            tickets.push_back(post_write(ADDR_ALIGN, align_value, 4'hF));
        end
        tickets.push_back(post_read(ADDR_ID));
        foreach (tickets[i])
          wait_result(tickets[i], result);
        if (result.aborted || result.resp != RESP_OKAY || result.data != ID_VALUE)
          fail($sformatf("ID read after a burst returns %h, response %0d", result.data, result.resp));
      end
    endtask

    // Latency from trigger pin to event trailer with a half-rate background of late hits
    // that starts background_offset cycles after the trigger column
    task automatic measure_readout(int background_offset, output longint latency);
      int          link;
      int          tank;
      longint      trigger_step;
      int          number = -1;
      int          guard = 0;

      tank_at(0, 0, link, tank);
      trigger_step = now_step() + 130;
      void'(schedule_hit(trigger_step, link, tank, 0));
      traffic_defaults();
      traffic_half_rate();
      traffic_period = 0;
      traffic_links = ~(36'd1 << link);
      fixed_lateness = 1000;
      wait_step(trigger_step + background_offset);
      traffic_period = 18;
      wait_step(trigger_step + TRIGGER_BINS + 4);
      foreach (epoch_trigger_time[k])
        if (epoch_trigger_time[k] == bt32(trigger_step))
          number = k;
      if (number < 0) begin
        fail("readout rate: the measurement trigger did not come");
        latency = 0;
      end else begin
        while (!event_done_cycle.exists(number) && guard < 4000) begin
          @(cycle_done);
          guard++;
        end
        latency = 0;
        if (!event_done_cycle.exists(number))
          fail("readout rate: the measurement event did not come");
        else
          latency = event_done_cycle[number] - epoch_trigger_cycle[number];
      end
      settle("readout rate");
      traffic_defaults();
    endtask

    // Nine hits at lateness D at each window edge in quadrant q, hits just outside in the
    // next quadrant, and raw hits of a third quadrant, one of them a late entry stored after
    // the in-window entries. The corner cluster of another quadrant triggers at threshold 2.
    // A future hit of quadrant q with a bin in the window is stored well before the window
    // start, so it is the entry that ends the scan and it is not returned. It comes on local
    // link 3, so the arbiter grants the nine hits at the window start from link 4 on.
    task automatic readout_case(int q, int pre, int post);
      int        outside = (q + 1) % 4;
      int        extra = (q + 2) % 4;
      longint    column_step = now_step() + 60;
      bit [15:0] column = bt16(column_step);
      bit [63:0] keys[$];
      bit [80:0] mask = '0;

      if (q == 0) begin
        keys.push_back(directed_hit(column_step, 29, 29, 0));
        keys.push_back(directed_hit(column_step, 24, 29, 0));
        mask[80] = 1'b1;
      end else begin
        keys.push_back(directed_hit(column_step, 0, 0, 0));
        keys.push_back(directed_hit(column_step, 5, 0, 0));
        mask[0] = 1'b1;
      end

      for (int k = 0; k < 9; k++) begin
        keys.push_back(schedule_hit(column_step - pre + D, 9 * q + k, 0, D));
        keys.push_back(schedule_hit(column_step + post + D, 9 * q + k, 0, D));
      end

      void'(schedule_bin(column_step - pre - 30, 9 * q + 3, 0, column));

      void'(schedule_hit(column_step - pre - 1 + D, 9 * outside + 6, 0, D));
      void'(schedule_hit(column_step + post + 1, 9 * outside + 7, 0, 0));

      keys.push_back(schedule_hit(column_step + 1, 9 * extra + 0, 0, 3));
      keys.push_back(schedule_hit(column_step + 4, 9 * extra + 1, 0, 3));
      void'(schedule_hit(column_step + 5, 9 * extra + 2, 0, 1000));
      keys.push_back(schedule_hit(column_step + D + 1, 9 * extra + 3, 0, D + 2));
      keys.push_back(schedule_hit(column_step - 3, 9 * extra + 4, 0, 16'hFFF9));

      directed_active = 1;
      directed_columns[int'(column)] = mask;
      directed_contents[int'(column)] = keys;
      wait_step(column_step + post + D + 40);
      wait_cycles(300);
      expect_columns_done($sformatf("readout case %0d", q));
    endtask

    // A core reset clears the counters, the time base and the queue pointers at the third edge
    // with its pin low, so a read captured up to that edge returns the value before the reset
    function automatic bit captured_before_clear(bus_result_t result, longint fall_cycle);
      return result.accept_cycle < fall_cycle || (result.accept_core_low >= 1 && result.accept_core_low <= 3);
    endfunction

    function automatic string capture_text(bus_result_t result);
      if (result.accept_core_low > 0)
        return $sformatf("low edge %0d", result.accept_core_low);
      return $sformatf("edge %0d after release", result.accept_core_edge);
    endfunction

    // A register or core reset across one register transfer. The reset pin falls
    // offset cycles after the master first drives the transfer.
    task automatic transfer_reset(int kind, int offset);
      bit          register_side = (kind < 2);
      bit [31:0]   written = 32'h100 + 32'(16 * kind + offset);
      bit [31:0]   stored_before = 0;
      longint      ticket;
      longint      fall_cycle;
      bus_result_t result;

      traffic_off();
      if (kind == 3) begin
        // The cases before end in core resets, so STORED needs hits of its own to tell its old value from zero
        for (int q = 0; q < 4; q++)
          void'(schedule_bin(now_step() + 10, 9 * q, 25, 16'($urandom)));
        wait_cycles(30);
        read_register(ADDR_STORED, stored_before);
        if (stored_before == 0)
          fail($sformatf("STORED reads 0 before a core reset at offset %0d", offset));
      end
      wait_phase_ahead();
      case (kind)
        0, 2: ticket = post_write(ADDR_HOLDOFF, written, 4'hF);
        4: ticket = post_write(ADDR_COMMAND, 32'h1, 4'hF);
        default: ticket = post_read(ADDR_STORED);
      endcase
      wait_cycles(offset);
      fall_cycle = cycle_count + 1;
      if (register_side)
        register_reset_request = 1;
      else
        core_reset_request = 1;
      wait_cycles(4);
      register_reset_request = 0;
      core_reset_request = 0;
      @(cycle_done);

      if (register_side) begin
        wait_result(ticket, result);
        after_release(0, 1, offset % 2);
        expect_reset_values($sformatf("register reset %0d cycles into a transfer", offset));
      end else begin
        wait_result(ticket, result);
        if (result.aborted || result.resp != RESP_OKAY)
          fail($sformatf("transfer %0d across a core reset at offset %0d: response %0d", kind, offset, result.resp));
        case (kind)
          2: expect_register(ADDR_HOLDOFF, written, 32'hFFFF, "write across a core reset");
          3: if (result.data != (captured_before_clear(result, fall_cycle) ? stored_before : 0))
               fail($sformatf("STORED read across a core reset, captured at %s, returns %0d (%0d before the reset)",
                              capture_text(result), result.data, stored_before));
          default: expect_register(ADDR_STORED, 0, 32'hFFFF_FFFF, "counters after a core reset");
        endcase
        wait_cycles(8);
      end
    endtask

    // Hits at lateness D on every link in the nine cycles before a core reset, so that tank flags
    // reach the stretched column up to the last edge before it. Run stays set, with the widest
    // window, every threshold at 1 and the shortest alignment, so RUN comes back soon after
    // release. The reset clears the stretch, and no trigger may follow before new hits.
    task automatic reset_after_flags();
      longint first;

      configure(15, 1, 0, 4, 4);
      start_run(16'($urandom), 0, 32);
      write_register(ADDR_ALIGN, {16'd10, 16'd0});

      first = now_step() + 20;
      for (int q = 0; q < 4; q++)
        for (int k = 0; k < 9; k++)
          void'(schedule_hit(first + k, 9 * q + k, $urandom % 25, D));

      wait_step(first + 9);
      core_reset_request = 1;
      wait_cycles(4);
      core_reset_request = 0;
      @(cycle_done);
      after_release(1, 0, 0);

      wait_cycles(60);
      stop_run();
      checkpoint("core reset after flags");
    endtask

    // Reads of one register in every second register cycle across a core reset of the minimum
    // length, with two triggers queued behind a held stream. The pin falls lead cycles after the
    // third read is accepted, so leads 0 to 3 together capture reads at every edge from the first
    // with the pin low to edge 3 after release. Covered gets bit k for low edge k and bit 5 + e for
    // edge e after release.
    task automatic reads_across_core_reset(bit [11:0] addr, int lead, inout int unsigned covered);
      string       name = (addr == ADDR_STATUS) ? "STATUS" : "STORED";
      string       label = $sformatf("%s reads across a core reset, lead %0d", name, lead);
      bit [31:0]   old_value;
      longint      first;
      longint      fall_cycle;
      longint      tickets[$];
      bus_result_t result;

      start_run(16'($urandom), 0, 32);
      ready_mode = 1;
      first = now_step() + 20;
      void'(schedule_hit(first, 0, $urandom % 25, D));
      void'(schedule_hit(first + 4, 13, $urandom % 25, D));
      wait_step(first + 60);
      read_register(addr, old_value);
      if (addr == ADDR_STATUS ? (old_value[1:0] != STATE_RUN || old_value[6:4] == 0) : old_value == 0)
        fail($sformatf("%s: reads %h before the reset, so the clear cannot be seen", label, old_value));

      response_ready_permille = 1000;
      repeat (12)
        tickets.push_back(post_read(addr));
      while (bus_results[tickets[2]].accept_cycle == 0)
        @(cycle_done);
      wait_cycles(lead);
      fall_cycle = cycle_count + 1;
      core_reset_request = 1;
      wait_cycles(4);
      core_reset_request = 0;
      ready_mode = 0;
      @(cycle_done);
      after_release(1, 0, 0);

      // Hits are taken again from edge 4, so later reads are not judged
      foreach (tickets[i]) begin
        bit cleared;
        wait_result(tickets[i], result);
        if (result.aborted || result.resp != RESP_OKAY) begin
          fail($sformatf("%s: read %0d got response %0d", label, i, result.resp));
          continue;
        end
        if (captured_before_clear(result, fall_cycle)) begin
          cleared = 0;
        end else if (result.accept_core_low >= 4 || result.accept_core_edge inside {[0:3]}) begin
          cleared = 1;
        end else begin
          continue;
        end
        if (result.accept_cycle >= fall_cycle)
          covered |= 1 << (result.accept_core_low > 0 ? result.accept_core_low : 5 + result.accept_core_edge);
        if (result.data != (cleared ? 32'd0 : old_value))
          fail($sformatf("%s: read captured at %s returns %h, expected %h", label, capture_text(result), result.data,
                         cleared ? 32'd0 : old_value));
      end
      stop_run();
    endtask

    // Triggers on the pins up to the cycle that ends at the second edge of a core reset must come,
    // and later ones are held. With a holdoff of one column the hits give a trigger in every
    // second pin cycle, from the cycle in which the pin falls or the one after it.
    task automatic triggers_at_core_reset(int shift);
      string  label = $sformatf("core reset, triggers from pin %0d", shift);
      longint fall;
      longint triggers_before;

      start_run(16'($urandom), 0, 32);
      fall = now_step() + 40;
      for (int k = 0; k < 2; k++)
        void'(schedule_hit(fall - 10 + shift + 2 * k, 4 * k, $urandom % 25, D));
      triggers_before = total_triggers;

      wait_step(fall);
      core_reset_request = 1;
      wait_cycles(4);
      core_reset_request = 0;
      @(cycle_done);
      after_release(1, 0, 0);
      if (total_triggers - triggers_before != 1)
        fail($sformatf("%s: %0d triggers, expected 1", label, total_triggers - triggers_before));
      stop_run();
    endtask

    // Triggers decided on either side of the third edge of a register reset of the minimum length.
    // With a holdoff of one column the hits give a trigger in every second pin cycle, from the
    // first or second cycle after the one in which the pin falls. Those up to the cycle after the
    // third edge must come and later ones must not. Every setting but the clear is away from its
    // reset value, so the probes see each field clear at that edge.
    task automatic triggers_at_register_reset(bit phase, int shift);
      string  label = $sformatf("register reset at phase %0d, triggers from pin %0d", phase, 1 + shift);
      longint fall;
      longint triggers_before;

      configure(1, 1, 1, 5, 6);
      start_run(16'($urandom), 2, 32);
      clear_counters();

      // The pin falls in step fall, a cycle whose reg_phase is phase
      fall = now_step() + 40;
      if ((previous_reg_phase ^ 1'((fall - now_step() + 1) % 2)) != phase)
        fall++;
      for (int k = 0; k < 3; k++)
        void'(schedule_hit(fall - 9 + shift + 2 * k, 4 * k, $urandom % 25, D));
      triggers_before = total_triggers;

      wait_step(fall);
      register_reset_request = 1;
      wait_cycles(4);
      register_reset_request = 0;
      @(cycle_done);
      after_release(0, 1, phase);
      expect_reset_values(label);
      if (total_triggers - triggers_before != 2 - shift)
        fail($sformatf("%s: %0d triggers, expected %0d", label, total_triggers - triggers_before, 2 - shift));
`ifdef BENCH_PROBES
      if (!settings_away)
        fail($sformatf("%s: a setting held its reset value before the reset", label));
`endif
      settle(label);
      clear_counters();
    endtask

    // A COMMAND clear accepted at the register edge just before a register reset lands at the
    // second edge with the pin low. It is cleared only at the third, so the counters see it.
    task automatic clear_before_register_reset();
      bit [31:0]   stored;
      longint      ticket;
      bus_result_t result;

      traffic_full_rate();
      wait_cycles(50);
      traffic_off();
      wait_cycles(40);
      read_register(ADDR_STORED, stored);
      if (stored == 0)
        fail("COMMAND before a register reset: no hits stored before it");

      wait_phase_ahead();
      ticket = post_write(ADDR_COMMAND, 32'h1, 4'hF);
      while (bus_results[ticket].accept_cycle == 0)
        @(cycle_done);
      register_reset_request = 1;
      wait_cycles(4);
      register_reset_request = 0;
      @(cycle_done);
      after_release(0, 1, 0);
      wait_result(ticket, result);
      read_register(ADDR_STORED, stored);
      if (stored != 0)
        fail($sformatf("STORED reads %0d after a COMMAND clear accepted just before a register reset", stored));
`ifdef BENCH_PROBES
      if (!clear_at_second_edge)
        fail("COMMAND clear low at the second edge of the register reset that followed it");
`endif
      checkpoint("COMMAND before a register reset");
    endtask

    // TESTS
    task automatic test_workload();
      int          holdoff;
      bus_result_t stored_first;
      bus_result_t stored_last;
      bus_result_t columns_first;
      bus_result_t columns_last;
      real         stored_rate;
      real         columns_rate;
      longint      latency_early;
      longint      latency_late;
      int          values[81];

      cycle_limit = 30000;
      bench_start(8);
      if (!$value$plusargs("holdoff=%d", holdoff))
        holdoff = WORKLOAD_HOLDOFF;
      configure(WORKLOAD_WINDOW, WORKLOAD_THRESHOLD, holdoff, 4, 4);
      start_run(16'($urandom), 0, 32);
      clear_counters();

      // Full column and hit rate
      traffic_full_rate();
      late_permille = 20;
      late_span = 40;
      future_permille = 10;
      future_span = 40;
      power_permille = 5;
      $display("FIGURE traffic_start_ns %0.1f", $realtime);
      wait_cycles(300);
      bus_read(ADDR_STORED, stored_first);
      bus_read(ADDR_COLUMNS, columns_first);
      wait_cycles(WORKLOAD_CYCLES);
      bus_read(ADDR_STORED, stored_last);
      bus_read(ADDR_COLUMNS, columns_last);
      $display("FIGURE traffic_end_ns %0.1f", $realtime);
      checkpoint("workload");

      stored_rate = real'(longint'(stored_last.data) - longint'(stored_first.data)) /
                    (4.0 * real'(stored_last.accept_cycle - stored_first.accept_cycle));
      columns_rate = real'(longint'(columns_last.data) - longint'(columns_first.data)) /
                     real'(columns_last.accept_cycle - columns_first.accept_cycle);
      $display("FIGURE stored_hits_per_cycle %0.4f", stored_rate);
      $display("FIGURE columns_per_cycle %0.4f", columns_rate);
      $display("FIGURE trigger_latency_cycles %0d", max_latency);
      if (stored_rate < 1.0)
        fail($sformatf("%0.4f stored hits per cycle per quadrant at full hit rate", stored_rate));
      if (columns_rate < 1.0)
        fail($sformatf("%0.4f columns per cycle", columns_rate));
      if (max_latency != 6)
        fail($sformatf("trigger latency %0d cycles, the interface gives 6", max_latency));
      if (total_triggers < 5)
        fail($sformatf("only %0d triggers in the workload", total_triggers));
      $display("FIGURE workload_overwritten_events %0d", count_overwritten);

      // Readout rate with writes in every second cycle. The background of the second
      // measurement starts 100 cycles later, so each quadrant scans 50 entries fewer.
      foreach (values[i])
        values[i] = 0;
      values[0] = 1;
      write_thresholds(values);
      write_register(ADDR_HOLDOFF, 0);
      write_register(ADDR_READOUT, {18'd0, 6'd63, 2'd0, 6'd63});
      write_config(1, 1, 1);
      wait_cycles(16);
      measure_readout(-60, latency_early);
      measure_readout(40, latency_late);
      note($sformatf("readout latency %0d cycles with 50 more entries per quadrant, %0d without", latency_early,
                     latency_late));
      if (latency_early <= latency_late)
        fail("readout latency does not grow with the scanned entries");
      else
        $display("FIGURE readout_entries_per_cycle %0.3f", 50.0 / real'(latency_early - latency_late));
      check_counters("readout rate");
    endtask

    task automatic test_ring();
      longint    base;
      int        late_expected = 0;
      int        gap = 2 * D + 1;                  // prime to D, so the hits fall in every slot
      int        spacing = 509;                    // prime, and long enough for four events
      int        sweep_width[2] = '{2, 6};
      bit [31:0] late_count;
      bit [31:0] future_count;

      cycle_limit = 30000 + (D + 2) * D * gap + D * spacing;
      bench_start(8);
      configure(1, 1, 0, 1, 1);
      start_run(16'($urandom), 0, 32);
      clear_counters();

      // Every lateness into every slot, one hit in a column. Its stale flag would fall in an
      // empty column, so the triggers alone show it and most events are lost.
      directed_events = 0;
      directed_active = 1;
      base = now_step() + 20;
      for (int lateness = 0; lateness <= D + 1; lateness++) begin
        for (int j = 0; j < D; j++) begin
          int     index = lateness * D + j;
          longint step = base + index * gap;
          int     row;
          int     column;
          random_position(index % 4, row, column);
          void'(directed_hit(step, row, column, 16'(lateness)));
          expect_single(step, row, column, 16'(lateness));
          if (lateness > D)
            late_expected++;
        end
      end
      wait_step(base + (D + 2) * D * gap + 2 * D + 20);
      expect_columns_done("ring sweep");
      directed_events = 1;
      wait_quiet("ring sweep");

      // Lateness D, 1, D-1 and 0 in one cycle, so the slot read in that cycle is set and
      // cleared at once, in every slot. The masks show any flag kept for D more bins.
      directed_active = 1;
      base = now_step() + 20;
      for (int j = 0; j < D; j++) begin
        longint step = base + j * spacing;
        int     lateness_of[4] = '{D, 1, D - 1, 0};
        for (int q = 0; q < 4; q++) begin
          int row;
          int column;
          random_position(q, row, column);
          void'(directed_hit(step, row, column, 16'(lateness_of[q])));
          expect_single(step, row, column, 16'(lateness_of[q]));
        end
      end
      wait_step(base + D * spacing + 2 * D + 20);
      expect_columns_done("ring same cycle");
      checkpoint("ring directed");
      read_register(ADDR_LATE, late_count);
      read_register(ADDR_FUTURE, future_count);
      if (late_count != late_expected || future_count != 0)
        fail($sformatf("LATE %0d FUTURE %0d, expected %0d and 0", late_count, future_count, late_expected));

      // Every window from 0 to 15 on one hit, and from 6 up a second hit of the tank in
      // the last stretched column, which extends the stretch
      directed_events = 0;
      for (int window = 0; window < 16; window++) begin
        int     width = (window == 0) ? 1 : window;
        longint step;
        int     row;
        int     column;
        write_config(1, 1, window);
        wait_cycles(16);
        directed_active = 1;
        step = now_step() + 20;
        random_position(window % 4, row, column);
        void'(directed_hit(step, row, column, 0));
        for (int k = 0; k < width; k++)
          expect_single(step + k, row, column, 0);
        if (width >= 6) begin
          longint second = step + width - 1 + D;
          void'(directed_hit(second, row, column, D));
          for (int k = 0; k < width; k++)
            expect_single(second + k, row, column, D);
        end
        wait_step(step + 3 * width + 2 * D + 20);
        expect_columns_done($sformatf("stretch of window %0d", window));
      end

      // Every tank stretched over two and then over nine columns, two empty columns apart
      foreach (sweep_width[pass]) begin
        int width = sweep_width[pass];
        write_config(1, 1, width);
        wait_cycles(16);
        directed_active = 1;
        base = now_step() + 20;
        for (int tank = 0; tank < 25; tank++) begin
          for (int link = 0; link < 36; link++) begin
            longint    step = base + (width + 2) * (36 * tank + link);
            bit [15:0] lateness = 16'($urandom % (D + 1));
            void'(schedule_hit(step, link, tank, lateness));
            for (int k = 0; k < width; k++)
              expect_single(step + k, global_row(link, tank), global_column(link, tank), lateness);
          end
        end
        wait_step(base + (width + 2) * 900 + 2 * D + 20);
        expect_columns_done($sformatf("every tank at window %0d", width));
      end
      directed_events = 1;
      checkpoint("ring stretch");

      // Full rate at every lateness from 0 to D+1
      write_config(1, 1, 1);
      wait_cycles(16);
      traffic_full_rate();
      late_permille = 100;
      late_span = 1;
      wait_cycles(1000);
      checkpoint("ring dense");
    endtask

    task automatic test_wrap();
      int values[81];
      cycle_limit = 40000;
      bench_start(8);
      for (int pass = 0; pass < 2; pass++) begin
        int window = (pass == 0) ? 1 : 5;
        foreach (values[i])
          values[i] = ($urandom % 2 == 0) ? 2 + pass : 0;
        configure(window, 0, 4, 4, 4);
        write_thresholds(values);
        start_run(16'hFFFF - 16'd600, 0, 32);
        clear_counters();
        bins_on_time.delete();
        traffic_half_rate();
        traffic_links = {18'h3FFFF, 18'h0};
        coverage_stream = 1;
        while (bt32(now_step()) < 32'h0001_0000 + 400)
          @(cycle_done);
        checkpoint($sformatf("wrap W=%0d", window));
        for (longint column = 64'h1_0000 - 400; column < 64'h1_0000 + 300; column++) begin
          if (!bins_on_time.exists(column)) begin
            fail($sformatf("wrap: bin %h got no on-time hit", column[15:0]));
            break;
          end
        end
        stop_run();
      end

      // After 12,000 idle cycles the 700 entries of each quadrant written last look newer
      // than a fresh window start in 14-bit write time. Only the markers written while the
      // store is idle end the scan there, so the event must come whole and without flags.
      begin
        longint    first;
        longint    trigger_step;
        bit [63:0] keys[$];
        configure(1, 1, 0, 4, 4);
        start_run(16'($urandom), 0, 32);
        clear_counters();
        // The wrap passes left traffic on quadrants 2 and 3 only
        traffic_full_rate();
        traffic_links = '1;
        neutral_tanks = 1;
        wait_cycles(700);
        first = now_step();
        settle("before the idle period");
        neutral_tanks = 0;
        trigger_step = first + 12000;
        wait_step(trigger_step - 100);
        keys.push_back(schedule_hit(trigger_step, 13, 12, 0));
        directed_active = 1;
        expect_single(trigger_step, global_row(13, 12), global_column(13, 12), 0);
        directed_contents[int'(bt16(trigger_step))] = keys;
        wait_step(trigger_step + 400);
        expect_columns_done("after the idle period");
        checkpoint("after the idle period");
      end
    endtask

    task automatic test_readout();
      int values[81];
      cycle_limit = 20000;
      bench_start(8);
      foreach (values[i])
        values[i] = 0;
      values[0] = 2;
      values[80] = 2;
      configure(1, 0, 0, 6, 5);
      write_thresholds(values);
      start_run(16'($urandom), 0, 32);
      clear_counters();
      for (int q = 0; q < 4; q++)
        readout_case(q, 6, 5);
      checkpoint("readout directed");

      // Full rate with wide windows, late and future hits
      write_all_thresholds(4);
      write_register(ADDR_HOLDOFF, 200);
      write_register(ADDR_READOUT, {18'd0, 6'd14, 2'd0, 6'd10});
      write_config(1, 1, 4);
      wait_cycles(16);
      traffic_full_rate();
      late_permille = 10;
      late_span = 30;
      future_permille = 10;
      future_span = 30;
      power_permille = 10;
      wait_cycles(3000);
      checkpoint("readout random");
      truncation_case();
    endtask

    // Every quadrant stores a hit in nearly every cycle, the windows are 127 bins wide and the
    // stream is stalled. The first event fills most of each event buffer, so the second cannot
    // complete and the request of the third, one column later, waits. The late hits with bins
    // in its window stored meanwhile give it more than 255 hits.
    task automatic truncation_case();
      int        values[81];
      longint    start;
      longint    column_step[3];
      bit [15:0] columns[3];
      int        number = -1;

      foreach (values[i])
        values[i] = 0;
      values[80] = 1;
      write_thresholds(values);
      write_register(ADDR_HOLDOFF, 0);
      write_register(ADDR_READOUT, {18'd0, 6'd63, 2'd0, 6'd63});
      write_config(1, 1, 1);
      clear_counters();
      ready_mode = 1;

      start = now_step() + 20;
      column_step[0] = start + 63;
      column_step[1] = start + 63 + 220;
      column_step[2] = column_step[1] + 1;
      foreach (columns[k])
        columns[k] = bt16(column_step[k]);
      void'(schedule_hit(column_step[0], 35, 24, 0));
      void'(schedule_hit(column_step[1], 35, 24, 0));
      void'(schedule_hit(column_step[2], 32, 24, 0));

      for (longint step = start; step < column_step[2] + 64 + D + 150; step++) begin
        bit [15:0] lateness = 16'($urandom % (D + 1));
        if (step > column_step[0] + 63 + 80 && step < column_step[1] - 63)
          continue;
        if (step > column_step[2] + 63 + D)
          lateness = bt16(step) - (columns[2] - 16'd62 + 16'($urandom % 125));
        else if (step > column_step[0] + 63 && step < column_step[1] - 63)
          lateness = bt16(step) - (columns[0] - 16'd63 + 16'($urandom % 127));
        for (int q = 0; q < 4; q++) begin
          int link = 9 * q + int'(step % 9);
          if (link != 32 && link != 35)
            void'(schedule_hit(step, link, 25, lateness));
        end
      end
      wait_step(column_step[2] + 64 + D + 170);
      ready_mode = 0;
      wait_cycles(2000);
      foreach (epoch_trigger_time[n])
        if (epoch_trigger_time[n][15:0] == columns[2])
          number = n;
      settle("truncation");
      if (number < 0 || !event_done_cycle.exists(number)) begin
        fail("truncation: the third event did not come");
      end else begin
        bit [31:0] truncated;
        read_register(ADDR_TRUNCATED, truncated);
        if (truncated == 0)
          fail("truncation: TRUNCATED stays 0 after a request held back while over 255 hits of its window were stored");
      end
      check_counters("truncation");
    endtask

    // One stall of the event stream at full hit rate, then recovery
    task automatic stall_phase(string label, int lead_cycles, int stall_cycles, int follow_cycles, bit check_level);
      int unsigned first_number = epoch_trigger_time.size();
      longint      release_cycle;
      bit [31:0]   status;
      int          lost = 0;
      int          overwritten = 0;
      int          first_good;

      clear_counters();
      traffic_full_rate();
      far_permille = 10;
      wait_cycles(lead_cycles);
      ready_mode = 1;
      wait_cycles(stall_cycles - 100);
      read_register(ADDR_STATUS, status);
      if (check_level && status[6:4] != 4)
        fail($sformatf("%s: trigger queue level %0d after a long stall, expected 4", label, status[6:4]));
      wait_cycles(100);
      ready_mode = 0;
      release_cycle = cycle_count;
      wait_cycles(follow_cycles);
      checkpoint(label);

      for (int unsigned k = first_number; k < epoch_trigger_time.size(); k++) begin
        if (!event_done_cycle.exists(k))
          lost++;
        else if (event_overwritten[k])
          overwritten++;
      end
      note($sformatf("%s: %0d triggers, %0d lost, %0d events overwritten", label,
                     epoch_trigger_time.size() - first_number, lost, overwritten));
      if (lost == 0)
        fail($sformatf("%s: the stall lost no trigger, so the queue never filled", label));

      // Recovery: the first trigger after release from which every event comes whole
      first_good = epoch_trigger_cycle.size();
      for (int k = epoch_trigger_cycle.size() - 1; k >= int'(first_number); k--) begin
        if (epoch_trigger_cycle[k] < release_cycle || !event_done_cycle.exists(k))
          break;
        if (event_overwritten[k])
          break;
        first_good = k;
      end
      if (first_good + 2 > epoch_trigger_cycle.size()) begin
        fail($sformatf("%s: events did not flow again after the stall", label));
      end else begin
        longint recovery = epoch_trigger_cycle[first_good] - release_cycle;
        note($sformatf("%s: recovered %0d cycles after release", label, recovery));
        if (recovery > longest_recovery)
          longest_recovery = recovery;
        if (recovery > RECOVERY_LIMIT)
          fail($sformatf("%s: recovery took %0d cycles, the limit is %0d", label, recovery, RECOVERY_LIMIT));
      end
    endtask

    task automatic test_backpressure();
      cycle_limit = 40000;
      bench_start(8);

      // Short events, a trigger at most every 200 columns, so the trigger queue fills and triggers are lost
      configure(4, 4, 200, 4, 4);
      start_run(16'($urandom), 0, 32);
      stall_phase("short events", 1000, 2000, 3000, 1);

      // Windows of 65 bins, so a few events fill an event buffer and requests wait through the stall
      write_register(ADDR_HOLDOFF, 700);
      write_register(ADDR_READOUT, {18'd0, 6'd32, 2'd0, 6'd32});
      wait_cycles(16);
      stall_phase("long events", 1500, 6000, 4000, 0);
      $display("FIGURE backpressure_recovery_cycles %0d", longest_recovery);
    endtask

    task automatic test_regreset();
      cycle_limit = 30000;
      bench_start(8);
      for (int phase = 0; phase < 2; phase++) begin
        bus_result_t first;
        bus_result_t second;

        configure(3, 3, 40, 4, 4);
        start_run(16'($urandom), 0, 32);
        clear_counters();
        traffic_full_rate();
        late_permille = 10;
        future_permille = 10;
        wait_cycles(1200);

        // Flag-free traffic from here, so the fall of run decides nothing
        neutral_tanks = 1;
        late_permille = 0;
        future_permille = 0;
        wait_cycles(40);
        while (previous_reg_phase != phase)
          @(cycle_done);
        register_reset_request = 1;
        wait_cycles(4 + phase);
        register_reset_request = 0;
        @(cycle_done);
        after_release(0, 1, phase == 0);
        expect_reset_values("after register reset");

        // The core keeps storing four hits per cycle
        bus_read(ADDR_STORED, first);
        wait_cycles(100);
        bus_read(ADDR_STORED, second);
        if (longint'(second.data) - longint'(first.data) != 4 * (second.accept_cycle - first.accept_cycle))
          fail($sformatf("STORED rose by %0d in %0d cycles after register reset", second.data - first.data,
                         second.accept_cycle - first.accept_cycle));
        settle("register reset");
        clear_counters();

        neutral_tanks = 0;
        configure(3, 3, 40, 4, 4);
        start_run(16'($urandom), 0, 32);
        traffic_full_rate();
        wait_cycles(800);
        checkpoint("after register reset");
        stop_run();
      end

      for (int phase = 0; phase < 2; phase++)
        for (int shift = 0; shift < 2; shift++)
          triggers_at_register_reset(phase[0], shift);
      clear_before_register_reset();
    endtask

    task automatic test_align();
      cycle_limit = 20000;
      bench_start(8);
      configure(3, 3, 40, 4, 4);

      // First hit at an arbitrary bin
      start_run(16'($urandom), 0, 64);
      clear_counters();
      traffic_full_rate();
      wait_cycles(800);
      checkpoint("align at a random bin");
      expect_no_late_future("align at a random bin");
      stop_run();

      // First hit eight bins before the wrap. A prompt hit moves the base across it, and a
      // later hit that is more late does not move it back.
      begin
        int        delays[$] = '{0, 8, 12};
        int        links[$] = '{4, 20, 31};
        bit [15:0] align_bins[$] = '{16'hFFF8, 16'h0003, 16'hFFFE};
        align_with(delays, links, align_bins, 0, 64);
      end
      clear_counters();
      traffic_full_rate();
      wait_cycles(800);
      checkpoint("align across the wrap");
      expect_no_late_future("align across the wrap");
      stop_run();

      // In ALIGN the first hit is six bins late and later ones are prompt or less late.
      // The traffic after it has a fixed delay per link, from the offset up to D.
      begin
        int        delays[$] = '{0, 5, 10, 15, 20, 25};
        int        links[$] = '{6, 13, 2, 21, 0, 35};
        int        late_by[$] = '{6, 6, 2, 0, 0, 0};
        int        offset = (D > 4) ? 1 : 0;
        bit [15:0] align_bins[$];
        bit [15:0] start = 16'($urandom);
        foreach (delays[i])
          align_bins.push_back(start + 16'(delays[i]) - 16'(late_by[i]));
        align_with(delays, links, align_bins, offset, 64);
        if (bt16(base_step) != start + 16'(offset))
          fail("alignment rule does not reach the prompt links");
        foreach (link_delay[l])
          link_delay[l] = offset + l % (D - offset + 1);
        use_link_delay = 1;
      end
      clear_counters();
      traffic_full_rate();
      wait_cycles(800);
      checkpoint("align with link delays");
      expect_no_late_future("align with link delays");
      stop_run();
      use_link_delay = 0;

      // Several hits in one cycle in every quadrant. The least late of them comes from each
      // link in turn and leaves the base near 0xFFE0 or near 0x0010, so every bit of the
      // chosen bin is one in some case and zero in another.
      clear_counters();
      for (int q = 0; q < 4; q++) begin
        for (int chosen = 0; chosen < 9; chosen++) begin
          int        delays[$];
          int        links[$];
          bit [15:0] align_bins[$];
          bit [15:0] final_base = (chosen % 2 == 0) ? 16'hFFE0 + 16'($urandom % 8) : 16'h0010 + 16'($urandom % 8);
          bit [31:0] late_before;
          bit [31:0] future_before;
          bit [31:0] late_after;
          bit [31:0] future_after;
          delays.push_back(0);
          links.push_back(9 * ((q + 1) % 4));
          align_bins.push_back(final_base - 16'd20);
          for (int other = 0; other < 4; other++) begin
            for (int k = 0; k < 9; k++) begin
              int behind = (k == chosen) ? 0 : 1 << ((k + chosen) % 8);
              if (other != q)
                behind = 5 + k;
              if (other == (q + 1) % 4 && k == 0)
                continue;
              delays.push_back(10);
              links.push_back(9 * other + k);
              align_bins.push_back(final_base + 16'd10 - 16'(behind));
            end
          end
          align_with(delays, links, align_bins, 0, 32);
          if (bt16(base_step) != final_base)
            fail("alignment rule does not reach the least late hit");
          read_register(ADDR_LATE, late_before);
          read_register(ADDR_FUTURE, future_before);
          traffic_full_rate();
          wait_cycles(100);
          traffic_off();
          wait_cycles(20);
          read_register(ADDR_LATE, late_after);
          read_register(ADDR_FUTURE, future_after);
          if (late_after != late_before || future_after != future_before)
            fail($sformatf("alignment on link %0d: %0d late and %0d future hits at lateness 0 to D", 9 * q + chosen,
                           late_after - late_before, future_after - future_before));
          stop_run();
        end
      end
      checkpoint("align on simultaneous hits");
    endtask

    task automatic test_resets();
      bit [11:0]   read_addresses[2] = '{ADDR_STORED, ADDR_STATUS};
      longint      read_ticket;
      longint      write_ticket;
      bus_result_t read_result;
      bus_result_t write_result;
      bit [31:0]   status;

      cycle_limit = 40000;

      // Both resets at their minimum length from the start state
      wait_cycles(3);
      core_reset_request = 0;
      register_reset_request = 0;
      @(cycle_done);
      after_release(1, 1, 1);
      random_activity(1000 + $urandom % 1000);

      // Core reset alone in mid-traffic, with a read and a write during it
      core_reset_request = 1;
      @(cycle_done);
      read_ticket = post_read(ADDR_STORED);
      write_ticket = post_write(ADDR_HOLDOFF, 32'h55, 4'hF);
      wait_cycles(2);
      core_reset_request = 0;
      traffic_off();
      ready_mode = 0;
      @(cycle_done);
      after_release(1, 0, 0);
      wait_result(read_ticket, read_result);
      wait_result(write_ticket, write_result);
      if (read_result.aborted || read_result.resp != RESP_OKAY || read_result.data != 0)
        fail($sformatf("STORED read in core reset returns %0d, response %0d", read_result.data, read_result.resp));
      if (write_result.aborted || write_result.resp != RESP_OKAY)
        fail("write in core reset got no response");
      expect_register(ADDR_HOLDOFF, 32'h55, 32'hFFFF_FFFF, "write in core reset");
      expect_register(ADDR_CONFIG, shadow[ADDR_CONFIG], register_fields(ADDR_CONFIG), "CONFIG kept by core reset");
      read_register(ADDR_STATUS, status);
      if (status[1:0] != model.state())
        fail($sformatf("STATUS state %0d after core reset with run set, model %0d", status[1:0], model.state()));
      stop_run();
      checkpoint("core reset alone");

      // Register reset alone in mid-traffic
      random_activity(800);
      neutral_tanks = 1;
      late_permille = 0;
      future_permille = 0;
      far_permille = 0;
      wait_cycles(40);
      register_reset_request = 1;
      wait_cycles(4);
      register_reset_request = 0;
      @(cycle_done);
      after_release(0, 1, 0);
      expect_reset_values("register reset alone");
      wait_cycles(200);
      settle("register reset alone");
      clear_counters();

      // Both together in mid-traffic
      random_activity(800);
      neutral_tanks = 1;
      late_permille = 0;
      future_permille = 0;
      far_permille = 0;
      wait_cycles(40);
      core_reset_request = 1;
      register_reset_request = 1;
      wait_cycles(4);
      core_reset_request = 0;
      register_reset_request = 0;
      traffic_off();
      ready_mode = 0;
      @(cycle_done);
      after_release(1, 1, 0);
      expect_reset_values("both resets");
      checkpoint("both resets");
      reset_after_flags();

      // Each reset in each cycle of a transfer between the clocks
      for (int kind = 0; kind < 5; kind++)
        for (int offset = 0; offset < 4; offset++)
          transfer_reset(kind, offset);

      // Triggers, counter and STATUS reads in the cycles of a core reset
      configure(1, 1, 1, 4, 4);
      for (int shift = 0; shift < 2; shift++)
        triggers_at_core_reset(shift);
      foreach (read_addresses[a]) begin
        int unsigned covered = 0;
        for (int lead = 0; lead < 4; lead++)
          reads_across_core_reset(read_addresses[a], lead, covered);
        if (covered != 9'h1FE)
          fail($sformatf("reads of %h across a core reset missed capture edges, covered %b", read_addresses[a],
                         covered));
      end
      checkpoint("triggers and reads across core resets");

      random_activity(600);
      checkpoint("resets end");
    endtask

    task automatic test_axi();
      bit [11:0]   mapped[$];
      bit [11:0]   writable[$];
      bit [11:0]   unmapped[$] = '{12'h01C, 12'h048, 12'h04C, 12'h0FC, 12'h154, 12'h158, 12'h200, 12'h800, 12'hFFC};
      bus_result_t result;
      bus_result_t first;
      bus_result_t second;

      cycle_limit = 30000;
      bench_start(8);
      response_ready_permille = 600;
      for (int a = 0; a <= 'h018; a += 4)
        mapped.push_back(12'(a));
      for (int a = 'h020; a <= 'h044; a += 4)
        mapped.push_back(12'(a));
      for (int w = 0; w < 21; w++)
        mapped.push_back(ADDR_THRESHOLD + 12'(4 * w));
      foreach (mapped[i])
        if (register_writable(mapped[i]))
          writable.push_back(mapped[i]);

      // Reset values
      foreach (mapped[i]) begin
        bus_read(mapped[i], result);
        if (result.aborted || result.resp != RESP_OKAY || result.data != register_reset(mapped[i]))
          fail($sformatf("register %h reads %h with response %0d after reset, expected %h", mapped[i], result.data,
                         result.resp, register_reset(mapped[i])));
      end

      // Unmapped addresses
      foreach (unmapped[i]) begin
        bus_read(unmapped[i], result);
        if (result.aborted || result.resp != RESP_SLVERR || result.data != 0)
          fail($sformatf("unmapped read of %h returns %h with response %0d", unmapped[i], result.data, result.resp));
        bus_write(unmapped[i], $urandom, 4'hF, result);
        if (result.aborted || result.resp != RESP_SLVERR)
          fail($sformatf("unmapped write of %h gets response %0d", unmapped[i], result.resp));
      end
      foreach (writable[i])
        expect_register(writable[i], shadow[writable[i]], register_fields(writable[i]), "after unmapped writes");

      // Every field, with run kept low
      foreach (writable[i]) begin
        bit [31:0] value = $urandom;
        if (writable[i] == ADDR_CONFIG)
          value[0] = 1'b0;
        write_register(writable[i], value);
        expect_register(writable[i], value, register_fields(writable[i]), "field write");
      end

      // Byte strobes: all of them on the control registers and two threshold words, two on the rest
      foreach (writable[i]) begin
        bit full = writable[i] < ADDR_THRESHOLD || writable[i] == ADDR_THRESHOLD ||
                   writable[i] == ADDR_THRESHOLD + 12'h050;
        for (int strb = 1; strb < 16; strb++) begin
          bit [31:0] value = $urandom;
          bit [31:0] expected;
          if (!full && strb != 5 && strb != 10)
            continue;
          if (writable[i] == ADDR_CONFIG)
            value[0] = 1'b0;
          expected = apply_strobes(shadow[writable[i]], value, 4'(strb)) & register_fields(writable[i]);
          bus_write(writable[i], value, 4'(strb), result);
          if (result.aborted || result.resp != RESP_OKAY)
            fail($sformatf("strobed write of %h gets response %0d", writable[i], result.resp));
          expect_register(writable[i], expected, register_fields(writable[i]), $sformatf("strobe %b", 4'(strb)));
        end
      end

      // Read-only registers ignore writes and COMMAND reads zero
      bus_write(ADDR_ID, 32'h0, 4'hF, result);
      bus_write(ADDR_STATUS, 32'hFFFF_FFFF, 4'hF, result);
      bus_write(ADDR_STORED, 32'h1234_5678, 4'hF, result);
      expect_register(ADDR_ID, ID_VALUE, 32'hFFFF_FFFF, "ID after a write");
      expect_register(ADDR_STATUS, 0, 32'hFFFF_FFFF, "STATUS after a write");
      expect_register(ADDR_STORED, 0, 32'hFFFF_FFFF, "STORED after a write");
      expect_register(ADDR_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND");

      // A write and a read of one register presented in one register cycle
      for (int i = 0; i < 6; i++) begin
        bit [11:0] addr = (i < 4) ? writable[1 + i] : writable[4 + $urandom % 21];
        bit [31:0] fields = register_fields(addr);
        bit [31:0] value = $urandom;
        longint    write_ticket = post_write(addr, value, 4'hF);
        longint    read_ticket = post_read(addr);
        wait_result(write_ticket, first);
        wait_result(read_ticket, second);
        if (first.present_cycle != second.present_cycle)
          fail($sformatf("write and read of %h presented in cycles %0d and %0d, not in one register cycle", addr,
                         first.present_cycle, second.present_cycle));
        if (second.accept_cycle - first.accept_cycle != REGISTER_CYCLE)
          fail($sformatf("write and read of %h accepted in cycles %0d and %0d, not one register cycle apart", addr,
                         first.accept_cycle, second.accept_cycle));
        if ((second.data & fields) != (second.accept_value & fields))
          fail($sformatf("read of %h presented with a write returns %h, its value at the accept edge is %h", addr,
                         second.data & fields, second.accept_value & fields));
        expect_register(addr, value, fields, "after a write with a read presented in the same register cycle");
      end

      // Transfers queued while the responses are held back; every one must get its response
      begin
        longint    tickets[$];
        bit [31:0] holdoff_value = $urandom & 32'hFFFF;
        response_ready_permille = 0;
        tickets.push_back(post_write(ADDR_READOUT, 32'h0000_0A05, 4'hF));
        tickets.push_back(post_write(ADDR_HOLDOFF, holdoff_value, 4'hF));
        tickets.push_back(post_read(ADDR_ID));
        tickets.push_back(post_read(ADDR_READOUT));
        tickets.push_back(post_read(ADDR_HOLDOFF));
        wait_cycles(30);
        response_ready_permille = 1000;
        foreach (tickets[i]) begin
          wait_result(tickets[i], first);
          if (first.aborted || first.resp != RESP_OKAY)
            fail($sformatf("queued transfer %0d got response %0d%s", i, first.resp, first.aborted ? " (aborted)" : ""));
        end
        expect_register(ADDR_READOUT, 32'h0000_0A05, 32'hFFFF_FFFF, "READOUT after queued transfers");
        expect_register(ADDR_HOLDOFF, holdoff_value, 32'hFFFF_FFFF, "HOLDOFF after queued transfers");
        response_ready_permille = 600;
      end

      // Write and read of different registers at one edge
      begin
        longint write_ticket = post_write(ADDR_HOLDOFF, 32'h0000_00A5, 4'hF);
        longint read_ticket = post_read(ADDR_ID);
        wait_result(write_ticket, first);
        wait_result(read_ticket, second);
        if (first.aborted || second.aborted || first.resp != RESP_OKAY || second.data != ID_VALUE)
          fail("write of HOLDOFF with a read of ID failed");
      end

      // Counters read while they count, and a clear while they count
      configure(3, 3, 40, 4, 4);
      start_run(16'($urandom), 0, 32);
      clear_counters();
      traffic_full_rate();
      wait_cycles(300);
      bus_read(ADDR_COLUMNS, first);
      bus_read(ADDR_COLUMNS, second);
      if (longint'(second.data) - longint'(first.data) != second.accept_cycle - first.accept_cycle)
        fail($sformatf("COLUMNS rose by %0d in %0d cycles", second.data - first.data,
                       second.accept_cycle - first.accept_cycle));
      bus_read(ADDR_STORED, first);
      wait_cycles(50);
      bus_read(ADDR_STORED, second);
      if (longint'(second.data) - longint'(first.data) != 4 * (second.accept_cycle - first.accept_cycle))
        fail($sformatf("STORED rose by %0d in %0d cycles at full rate", second.data - first.data,
                       second.accept_cycle - first.accept_cycle));
      bus_write(ADDR_COMMAND, 32'h1, 4'hF, first);
      bus_read(ADDR_COLUMNS, second);
      if (second.data > second.accept_cycle - first.accept_cycle + 4 ||
          second.data + 4 < second.accept_cycle - first.accept_cycle)
        fail($sformatf("COLUMNS reads %0d %0d cycles after a clear", second.data,
                       second.accept_cycle - first.accept_cycle));
      bus_read(ADDR_STORED, second);
      if (second.data > 4 * (second.accept_cycle - first.accept_cycle) + 24 ||
          second.data + 24 < 4 * (second.accept_cycle - first.accept_cycle))
        fail($sformatf("STORED reads %0d %0d cycles after a clear at full rate", second.data,
                       second.accept_cycle - first.accept_cycle));
      expect_register(ADDR_COMMAND, 0, 32'hFFFF_FFFF, "COMMAND after a clear");

      // The model counts at the pins, so its counters are compared only after a quiet clear
      settle("axi counting");
      clear_counters();
      traffic_full_rate();
      wait_cycles(300);
      checkpoint("axi");
    endtask

    // Requests held back by a stalled stream. Two dense events of 127-bin windows, each with
    // late hits of its window stored before its request, overfill the event buffers, so the
    // second scan stops and the next two requests wait until the stream runs again. The
    // store then takes a hit every 80 cycles. The first delayed request leaves about 20,000
    // cycles after its window and the second about 4,000. The late hits with bins in the
    // second window come after the model's old 512-bin close and before its request.
    task automatic test_delayed();
      int           values[81];
      int           link;
      int           tank;
      longint       start;
      longint       columns[4] = '{100, 230, 600, 17500};
      longint       release_step = 20600;
      bit [15:0]    column_bins[4];
      int unsigned  queued[$];
      bit [63:0]    late_keys[$];

      cycle_limit = 80000;
      bench_start(8);
      foreach (values[i])
        values[i] = 0;
      values[0] = 1;
      configure(1, 0, 0, 63, 63);
      write_thresholds(values);
      start_run(16'($urandom), 0, 32);
      clear_counters();
      ready_mode = 1;
      traffic_defaults();
      neutral_tanks = 1;
      traffic_full_rate();

      start = now_step() + 20;
      tank_at(0, 0, link, tank);
      foreach (columns[k]) begin
        columns[k] += start;
        column_bins[k] = bt16(columns[k]);
        void'(schedule_hit(columns[k], link, tank, 0));
      end
      release_step += start;
      for (int k = 0; k < 2; k++)
        for (longint step = columns[k] + 63 + D + 2; step < columns[k] + 63 + D + 22; step++)
          for (int q = 0; q < 4; q++)
            void'(schedule_bin(step, 9 * q + int'(step % 9), 25, column_bins[k] - 16'd60 + 16'($urandom % 120)));
      wait_step(columns[1] + 100);
      traffic_period = 720;
      wait_step(columns[3] + 1000);

      // Late hits of the last window on links of quadrants 1 to 3, and one of the first delayed window
      for (int k = 0; k < 6; k++) begin
        longint    when = columns[3] + 1000 + 200 * k;
        bit [15:0] bin = column_bins[3] - 16'd60 + 16'(20 * k);
        late_keys.push_back(schedule_bin(when, 10 + 9 * (k % 3), 25, bin));
      end
      void'(schedule_bin(columns[3] + 2500, 12, 25, column_bins[2]));
      wait_step(columns[3] + 2600);

      foreach (epoch_trigger_time[n])
        for (int k = 2; k < 4; k++)
          if (epoch_trigger_time[n][15:0] == column_bins[k])
            queued.push_back(n);
      if (queued.size() != 2) begin
        fail($sformatf("%0d of the two delayed triggers came", queued.size()));
      end else begin
        required_keys[queued[1]] = late_keys;
        // Nothing frees the buffers before the stream runs, so neither request leaves sooner
        foreach (queued[i])
          request_low[queued[i]] = release_step;
      end
      wait_step(release_step);
      ready_mode = 0;
      checkpoint("delayed requests");
      foreach (queued[i])
        if (!event_done_cycle.exists(queued[i]))
          fail($sformatf("delayed event %0d did not come", queued[i]));
        else
          $display("- delayed request %0d left %0d to %0d cycles after its window, overwritten %0d", i,
                   release_step - epoch_trigger_complete[queued[i]],
                   fragment_step[queued[i]] - epoch_trigger_complete[queued[i]], event_overwritten[queued[i]]);
      required_keys.delete();

      // Late requests close to the limit, on each queue entry in turn. Entry 2 gets one on each
      // side of the limit and within 1,024 cycles of it, so an age error of that size is seen.
      stalled_pair("late pair 1", 0, 7961, 7950);
      stalled_pair("late pair 2", 2, 8500, 7260);
      stalled_pair("late pair 3", 1, 8100, 6850);
    endtask

    // Two requests held back by a stalled scan, with the stream released a given lead after each
    // window is complete. Two dense events in quadrant 0 overfill its event buffer by about 60
    // words, so the second scan stops until the stream runs and the held requests leave within
    // about 250 cycles of the release. Fillers are single events sent ahead, to move the held
    // requests to other queue entries.
    task automatic stalled_pair(string label, int fillers, int first_lead, int second_lead);
      int           link;
      int           tank;
      longint       start;
      longint       columns[4];
      longint       release_step;
      bit [15:0]    column_bins[4];
      int unsigned  numbers[$];

      traffic_period = 720;
      fixed_lateness = 0;
      tank_at(0, 0, link, tank);

      // FILLERS
      for (int k = 0; k < fillers; k++) begin
        start = now_step() + 20;
        void'(schedule_hit(start, link, tank, 0));
        wait_step(start + 400);
      end

      // TRIGGERS
      // The columns keep one phase to the background traffic, so the held requests leave in
      // the same cycle after the release in every run
      ready_mode = 1;
      start = now_step() + 100;
      start += (traffic_period - start % traffic_period) % traffic_period;
      columns[0] = start;
      columns[1] = start + 9;
      columns[2] = start + 400;
      columns[3] = columns[2] + first_lead - second_lead;
      foreach (columns[k]) begin
        column_bins[k] = bt16(columns[k]);
        void'(schedule_hit(columns[k], link, tank, 0));
      end

      // DENSE EVENTS
      // One hit per cycle on the quadrant's links, on time through both windows, then late hits
      // of both windows until the first request and of the second window alone after it
      for (longint step = columns[0] - 63; step <= columns[0] + 125; step++) begin
        int        hit_link = int'(step % 9);
        bit [15:0] bin;
        if (hit_link == link && (step > columns[1] - 9 && step < columns[1] + 9 ||
                                 step > columns[0] - 9 && step < columns[0] + 9))
          continue;
        if (step <= columns[1] + 63)
          bin = bt16(step);
        else if (step <= columns[0] + 85)
          bin = column_bins[0] - 16'd54 + 16'(step % 118);
        else
          bin = column_bins[0] + 16'd64 + 16'(step % 9);
        void'(schedule_bin(step, hit_link, 25, bin));
      end
      wait_step(columns[3] + 200);

      foreach (epoch_trigger_time[n])
        foreach (column_bins[k])
          if (epoch_trigger_time[n][15:0] == column_bins[k] && n + 4 >= epoch_trigger_time.size())
            numbers.push_back(n);
      if (numbers.size() != 4) begin
        fail($sformatf("%s: %0d of the four triggers came", label, numbers.size()));
        release_step = now_step();
      end else begin
        release_step = epoch_trigger_complete[numbers[2]] + first_lead;
        if (epoch_trigger_complete[numbers[3]] + second_lead != release_step)
          fail($sformatf("%s: the second held window is complete in step %0d, not %0d", label,
                         epoch_trigger_complete[numbers[3]], release_step - second_lead));
        for (int i = 2; i < 4; i++)
          request_low[numbers[i]] = release_step;
      end

      // RELEASE
      wait_step(release_step);
      ready_mode = 0;
      checkpoint(label);
      for (int i = 2; i < numbers.size(); i++)
        if (!event_done_cycle.exists(numbers[i]))
          fail($sformatf("%s: held event %0d did not come", label, numbers[i]));
        else
          $display("- %s: request of entry %0d left %0d to %0d cycles after its window, overwritten %0d", label,
                   numbers[i] % 4, release_step - epoch_trigger_complete[numbers[i]],
                   fragment_step[numbers[i]] - epoch_trigger_complete[numbers[i]], event_overwritten[numbers[i]]);
      fixed_lateness = -1;
    endtask

    // Each reset alone in mid-traffic, with the pin falling at a given point of a core cycle
    // (offset after a rising edge, as a fraction of the period) and register phase
    task automatic reset_alone(bit core_side, bit phase, real fraction);
      string       label = $sformatf("%s reset alone, phase %0d, %0.2f of a cycle", core_side ? "core" : "register",
                                     phase, fraction);
      longint      tickets[$];
      bus_result_t result;

      configure(3, 3, 40, 4, 4);
      start_run(16'($urandom), 0, 32);
      clear_counters();
      traffic_defaults();
      traffic_full_rate();
      ready_mode = 2;
      ready_permille = 800;
      response_ready_permille = 700;
      wait_cycles(500 + $urandom % 100);
      for (int i = 0; i < 4; i++)
        tickets.push_back(post_read(ADDR_TRIGGERS + 12'(4 * i)));
      while (previous_reg_phase != phase)
        @(cycle_done);
      assert_between_edges(core_side, fraction * period_ns);
      @(cycle_done);

      if (core_side) begin
        longint read_ticket;
        longint write_ticket;
        traffic_off();
        wait_cycles(3);
        read_ticket = post_read(ADDR_STORED);
        write_ticket = post_write(ADDR_HOLDOFF, 32'h77, 4'hF);
        wait_result(read_ticket, result);
        if (result.aborted || result.resp != RESP_OKAY || result.data != 0)
          fail($sformatf("%s: STORED read in core reset returns %0d, response %0d", label, result.data, result.resp));
        wait_result(write_ticket, result);
        if (result.aborted || result.resp != RESP_OKAY)
          fail($sformatf("%s: write in core reset got response %0d", label, result.resp));
        core_reset_request = 0;
        ready_mode = 0;
        @(cycle_done);
        after_release(1, 0, 0);
        expect_register(ADDR_HOLDOFF, 32'h77, 32'hFFFF_FFFF, label);
        expect_register(ADDR_CONFIG, shadow[ADDR_CONFIG], register_fields(ADDR_CONFIG), label);
        foreach (tickets[i])
          wait_result(tickets[i], result);
        stop_run();
        checkpoint(label);
      end else begin
        wait_cycles(4);
        register_reset_request = 0;
        @(cycle_done);
        foreach (tickets[i])
          wait_result(tickets[i], result);
        after_release(0, 1, phase);
        expect_reset_values(label);
        // Flags keep coming with trig_enable low, and no trigger may follow
        wait_cycles(300);
        settle(label);
        clear_counters();
      end
    endtask

    task automatic test_resetphase();
      real fractions[3] = '{0.1, 0.45, 0.8};
      cycle_limit = 40000;
      bench_start(8);
      for (int side = 0; side < 2; side++)
        for (int phase = 0; phase < 2; phase++)
          foreach (fractions[f])
            reset_alone(side == 1, phase[0], fractions[f]);
      reset_after_every_tank();
    endtask

    // Before each of 13 core resets, two hits on every link flag two tanks each, so every tank's
    // stretch counter is loaded shortly before some reset. Run stays set with the widest window
    // and the shortest alignment, and no trigger may follow the reset before new hits.
    task automatic reset_after_every_tank();
      configure(15, 1, 0, 4, 4);
      start_run(16'($urandom), 0, 32);
      traffic_off();
      write_register(ADDR_ALIGN, {16'd10, 16'd0});
      for (int round = 0; round < 13; round++) begin
        longint first = now_step() + 20;
        for (int l = 0; l < 36; l++) begin
          void'(schedule_hit(first, l, (2 * round) % 25, D));
          void'(schedule_hit(first + 9, l, (2 * round + 1) % 25, D));
        end
        wait_step(first + 10);
        core_reset_request = 1;
        wait_cycles(4);
        core_reset_request = 0;
        @(cycle_done);
        after_release(1, 0, 0);
        wait_cycles(60);
      end
      stop_run();
      checkpoint("core reset after every tank");
    endtask

    // One hit in every column, each tank at every lateness from 0 to D in every ring slot.
    // Column c belongs to link c mod 37 and the 37th column stays empty, so each link meets
    // every slot. A lost flag shows as a missing trigger.
    task automatic test_slots();
      longint base;
      int     per_link = 25 * (D + 1) * D;
      int     columns = 37 * per_link;
      int     scheduled = 0;

      cycle_limit = columns + 4000;
      bench_start(8);
      configure(1, 1, 0, 0, 0);
      start_run(16'($urandom), 0, 32);
      clear_counters();
      directed_events = 0;
      directed_active = 1;
      base = now_step() + 40;
      while (scheduled < columns) begin
        int chunk_end = scheduled + 370;
        wait_step(base + scheduled - 100);
        for (int c = scheduled; c < chunk_end && c < columns; c++) begin
          int     link = c % 37;
          int     k = c / 37;
          int     lateness = (k / D) % (D + 1);
          int     tank = k / (D * (D + 1));
          longint step = base + c + lateness;
          if (link == 36)
            continue;
          void'(schedule_hit(step, link, tank, 16'(lateness)));
          expect_single(step, global_row(link, tank), global_column(link, tank), 16'(lateness));
        end
        scheduled = chunk_end;
      end
      wait_step(base + columns + 2 * D + 20);
      expect_columns_done("every tank, lateness and slot");
      directed_events = 1;
      checkpoint("slots");
    endtask

    task automatic test_random();
      cycle_limit = 30000;
      bench_start(8);
      for (int segment = 0; segment < 3; segment++) begin
        random_activity(1500);
        checkpoint($sformatf("random segment %0d", segment));
        stop_run();
      end
    endtask

    task automatic run_test();
      case (test_name)
        "workload": test_workload();
        "ring": begin
          test_ring();
          fresh_start("slots");
          test_slots();
        end
        "wrap": test_wrap();
        "readout": test_readout();
        "backpressure": begin
          test_backpressure();
          fresh_start("delayed");
          test_delayed();
        end
        "regreset": test_regreset();
        "align": test_align();
        // The phase cases follow only the second seed, to keep the runs within their time budget
        "resets": begin
          test_resets();
          if (seed == 2) begin
            fresh_start("resetphase");
            test_resetphase();
          end
        end
        "axi": test_axi();
        "random": test_random();
        "delayed": test_delayed();
        "resetphase": test_resetphase();
        "slots": test_slots();
        default: fail($sformatf("unknown test %s", test_name));
      endcase
    endtask

  endclass

  bench_sequence tests;

  // MAIN
  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    // Without +seed the simulator's own seed applies, so reseeded runs differ
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    else
      seed = 0;
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 7.5;
    verbose = $test$plusargs("verbose");

    clk = 1'b0;
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    link_valid = '0;
    link_data = '0;
    evt_ready = 1'b0;
    axi_awvalid = 1'b0;
    axi_awaddr = '0;
    axi_wvalid = 1'b0;
    axi_wdata = '0;
    axi_wstrb = '0;
    axi_bready = 1'b0;
    axi_arvalid = 1'b0;
    axi_araddr = '0;
    axi_rready = 1'b0;

    model = new();
    model.follow_requests = 1;
    cycle_count = 0;
    error_count = 0;
    judging = 0;
    core_reset_request = 1;
    register_reset_request = 1;
    core_since_release = -1;
    register_since_release = -1;
    core_low_edges = 0;
    register_low_edges = 0;
    previous_reg_phase = 0;
    bt_valid = 0;
    run_stable = 0;
    base_time = 0;
    base_step = 0;
    run_count = 0;
    readout_changes = 0;
    shadow[ADDR_ID] = ID_VALUE;
    shadow_reset();
    traffic_defaults();
    garbage_data = 1;
    directed_tag = 0;
    foreach (last_accepted[l])
      last_accepted[l] = -1000;
    foreach (last_presented[l])
      last_presented[l] = -1000;
    hits_accepted = 0;
    ready_mode = 0;
    ready_permille = 1000;
    stream_stalled = 0;
    last_stream_cycle = 0;
    next_number = 0;
    trigger_held = 0;
    held_time = 0;
    last_trigger_cycle = 0;
    clear_counts();
    total_triggers = 0;
    total_events = 0;
    total_partial = 0;
    total_lost = 0;
    total_cut = 0;
    max_event_latency = 0;
    max_latency = -1000;
    directed_active = 0;
    directed_events = 1;
    next_ticket = 0;
    write_busy = 0;
    aw_wait = 0;
    w_wait = 0;
    write_landing = 0;
    write_accept_cycle = -1000;
    landing_addr = 0;
    landing_before = 0;
    read_busy = 0;
    write_now = '{default: 0};
    read_now = '{default: 0};
    response_ready_permille = 1000;
    b_held = 0;
    r_held = 0;
    held_bresp = 0;
    held_read = 0;
    cycle_limit = 60000;
    sequence_start = 0;

    // Both resets assert at once; a falling edge makes the flops clear before the first clock
    #0.1;
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      forever #(period_ns / 2.0) clk = ~clk;
    join_none

    @(cycle_done);
    judging = 1;
    note($sformatf("test %s seed %0d period %0.2f ns ring depth %0d", test_name, seed, period_ns, D));
    tests = new();
    tests.run_test();
    finish_bench();
  end

  // WATCHDOG
  always @(cycle_done) begin
    if (cycle_count - sequence_start > cycle_limit) begin
      $display("ERROR watchdog: %0d cycles without the test ending", cycle_count);
      $display("BENCH FAIL");
      $finish;
    end
  end

  task automatic finish_bench();
    note($sformatf("triggers %0d, events %0d (%0d partial in the model), lost %0d, hits accepted %0d",
                   total_triggers, total_events, total_partial, total_lost, hits_accepted));
    note($sformatf("longest trigger to event trailer %0d cycles, %0d model words missing from subset events",
                   max_event_latency, total_cut));
    if (error_count == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", error_count);
    $finish;
  endtask

endmodule
