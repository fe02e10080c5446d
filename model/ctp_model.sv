package ctp_model_pkg;

  // SIZES
  localparam int LINKS = 36;
  localparam int TANKS = 900;
  localparam int SPACING = 9;                    // cycles between accepted hits of one link
  localparam int TRIGGER_DELAY = 10;             // column read at lateness D to trig_valid
  localparam int RING_ENTRIES = 512;
  localparam int MAX_HITS = 255;
  localparam int MARKER_IDLE = 4096;

  // UNCERTAINTY
  // The model changes state at the pins, while the hardware applies a run edge a few
  // stations later. Hits presented within EDGE_CYCLES of the ALIGN to RUN step or of
  // the RUN to IDLE step can be classified either way, and so can the columns read
  // in those cycles. A test keeps its traffic that far from the edges. A write to
  // CONFIG, HOLDOFF or a threshold applies from the next step here but from a column
  // up to four cycles later in the hardware, so a test also keeps such writes at
  // least TRIGGER_DELAY cycles away from columns that can trigger.
  localparam int EDGE_CYCLES = 8;
  localparam int WRITE_SLACK = 16;               // grant to hit-store write, not known to the model
  localparam int FINAL_BINS = 512;               // bins after window end plus D before an event is closed
  localparam int REQ_MARGIN = 24;                // window end plus D to the request, in bins
  localparam int REQUEST_SLACK = 16;             // request at the top to pointer latch, and write lag
  localparam int RISK_ENTRIES = 448;             // scan depth plus writes during the scan that may meet the writer
  localparam int SCAN_LATENCY = 64;
  localparam int KEEP_ENTRIES = 2048;

  typedef struct {
    longint      cycle;     // pin cycle (step index) in which trig_valid is high
    bit [31:0]   time_;     // trig_time
    bit [80:0]   mask;      // cluster hit mask of the column, bit 9I+J
    int unsigned number;    // event number
  } model_trigger_t;

  // A partial event carries every hit that the hardware may return, in ring order.
  // The hardware fragment must then be an ordered subset of the model fragment, and
  // its trailer is not compared. Hardware trailers with the overwritten flag need the
  // same rule, because a scan held up by rdo_ready is outside the model.
  class model_event;
    int unsigned number;
    bit [31:0]   time_;
    bit [80:0]   mask;
    bit [63:0]   words[$];
    bit          partial;
    bit          edge_word[$];  // hit word whose on-time bit depends on a run edge
    int unsigned scanned[4];  // entries scanned per quadrant up to the stop entry
  endclass

  typedef struct packed {
    longint    present_step;
    longint    present_time;
    int        epoch;
    bit [3:0]  link;
    bit        on_time;
    bit [47:0] packet;
  } link_hit_t;

  typedef struct packed {
    longint    seq;
    longint    write_step;
    longint    write_time;
    int        epoch;
    bit        settled;     // written well clear of an alignment move
    bit        marker;
    link_hit_t hit;
  } store_entry_t;

  // One quadrant's link FIFOs, arbiter and hit store
  class model_partition;
    link_hit_t    waiting[9][4];
    int           waiting_count[9];
    int           next_link;
    store_entry_t entries[$];
    longint       next_seq;
    longint       idle_cycles;

    function void clear();
      foreach (waiting_count[k])
        waiting_count[k] = 0;
      next_link = 0;
      entries.delete();
      next_seq = 0;
      idle_cycles = 0;
    endfunction

    function void push(int link, link_hit_t hit);
      if (waiting_count[link] < 4) begin
        waiting[link][waiting_count[link]] = hit;
        waiting_count[link]++;
      end
    endfunction

    function link_hit_t pop(int link);
      link_hit_t hit = waiting[link][0];
      for (int i = 1; i < 4; i++)
        waiting[link][i-1] = waiting[link][i];
      waiting_count[link]--;
      return hit;
    endfunction
  endclass

  typedef struct {
    int unsigned number;
    bit [31:0]   time_;
    bit [80:0]   mask;
    longint      column;
    int          epoch;
    int          pre;
    int          post;
    longint      complete_step;  // the time base passes the window end plus D and REQ_MARGIN
    longint      earliest;       // bounds on the request at the top, in steps
    longint      latest;
    bit          bounded;
  } open_trigger_t;

  typedef struct {
    int        link;
    int        tank;
    bit [15:0] bin;
    bit [15:0] lateness;
    bit        on_time;
    bit [47:0] packet;
  } accepted_hit_t;

  class ctp_model;

    // RESULTS
    model_trigger_t triggers[$];
    model_event     events[$];
    longint unsigned late, future, dropped, stored, triggers_count, columns;

    // COLUMN OF THE LATEST STEP
    bit         column_valid;             // the column was evaluated in RUN
    longint     column_time;              // absolute bin of the column in this alignment
    bit [899:0] column_flags;             // F, bit 25l+t
    bit [899:0] column_stretch;           // S, bit 25l+t
    int         column_sums[81];          // N(I,J) at 9I+J
    bit [80:0]  column_mask;

    int depth;

    // REGISTERS
    bit [31:0] config_reg;
    bit [31:0] align_reg;
    bit [31:0] holdoff_reg;
    bit [31:0] readout_reg;
    bit [31:0] threshold_reg[21];

    // TIME BASE AND STATE
    local longint step_count;
    local int     run_state;
    local bit     restart;
    local bit     loaded;
    local longint run_step;
    local longint base;
    local int     epoch;
    local longint move_step;
    local longint segment_step[$];
    local longint segment_base[$];
    local longint edge_steps[$];

    // LINKS AND RING
    local longint     last_accept[LINKS];
    local bit [899:0] ring[];
    local int         read_slot;
    local bit [15:0]  history[TANKS];
    local int         holdoff_left;      // core cycles, equal to columns while running

    // HIT STORE
    local model_partition partitions[4];

    // With follow_requests set, an event is built from the request's bounds given by
    // request_seen, and never closed by FINAL_BINS alone
    bit follow_requests;

    // TRIGGERS
    local int unsigned   event_number;
    local longint        issue_cycles[$];
    local open_trigger_t open_triggers[$];
    local longint        fire_steps[$];      // latest decisions, for the holdoff after a cut
    local int            fire_holdoffs[$];

    function new(int ring_depth = ctp_pkg::RING_DEPTH);
      follow_requests = 0;
      depth = ring_depth;
      ring = new[ring_depth];
      step_count = 0;
      epoch = 0;
      reset_reg();
      clear_core();
    endfunction

    // RESETS
    // Every reset_core call stands for one core cycle in reset, so cycle() keeps
    // counting core cycles. Call it in every cycle with core_rst_n low and in the
    // four cycles after release whose link inputs are ignored (ending at edges 0 to 3).
    function void reset_core();
      clear_core();
      while (triggers.size() > 0 && triggers[$].cycle >= step_count)
        void'(triggers.pop_back());
      step_count++;
    endfunction

    // A register reset clears the settings at the third rising edge with reg_rst_n low. Call
    // clear_settings after the step of the cycle that ends at that edge and after each later
    // step in reset. The hardware tests trig_enable in the cycle before the trigger pin, while
    // the model decides TRIGGER_DELAY cycles ahead, so the triggers already decided for pins
    // after the next cycle are withdrawn.
    function void clear_settings();
      reset_reg();
      cut_triggers(step_count + 1);
    endfunction

    function void reset_reg();
      config_reg = 32'h0000_0400;
      align_reg = 32'h0100_0000;
      holdoff_reg = 0;
      readout_reg = 32'h0000_0404;
      foreach (threshold_reg[i])
        threshold_reg[i] = 0;
    endfunction

    local function void clear_core();
      run_state = 0;
      restart = 1;
      loaded = 0;
      base = 0;
      epoch++;
      move_step = step_count;
      segment_step.delete();
      segment_base.delete();
      edge_steps.delete();
      foreach (last_accept[l])
        last_accept[l] = -100;
      foreach (ring[s])
        ring[s] = '0;
      read_slot = 0;
      foreach (history[x])
        history[x] = 0;
      holdoff_left = 0;
      foreach (partitions[q]) begin
        if (partitions[q] == null)
          partitions[q] = new;
        partitions[q].clear();
      end
      event_number = 0;
      issue_cycles.delete();
      open_triggers.delete();
      fire_steps.delete();
      fire_holdoffs.delete();
      column_valid = 0;
      clear_counters();
    endfunction

    local function void clear_counters();
      late = 0;
      future = 0;
      dropped = 0;
      stored = 0;
      triggers_count = 0;
      columns = 0;
    endfunction

    // REGISTER WRITES
    local function bit [31:0] merge(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb, bit [31:0] used);
      bit [31:0] value = old_value;
      for (int b = 0; b < 4; b++)
        if (strb[b])
          value[8*b +: 8] = data[8*b +: 8];
      return value & used;
    endfunction

    function void write_reg(bit [11:0] addr, bit [31:0] data, bit [3:0] strb);
      case (addr)
        12'h004: config_reg = merge(config_reg, data, strb, 32'h0000_0F03);
        12'h00C: align_reg = merge(align_reg, data, strb, 32'hFFFF_FFFF);
        12'h010: holdoff_reg = merge(holdoff_reg, data, strb, 32'h0000_FFFF);
        12'h014: readout_reg = merge(readout_reg, data, strb, 32'h0000_3F3F);
        12'h018: if (strb[0] && data[0]) clear_counters();
        default:
          if (addr >= 12'h100 && addr <= 12'h150 && addr[1:0] == 2'b00)
            threshold_reg[(addr - 12'h100) >> 2] = merge(threshold_reg[(addr - 12'h100) >> 2], data, strb, 32'h3F3F_3F3F);
      endcase
    endfunction

    // QUERIES
    function longint cycle();
      return step_count;
    endfunction

    function int state();
      return run_state;
    endfunction

    // Cycles beyond the latest step are extrapolated, so a test can aim a hit at a lateness.
    function bit [15:0] bt(longint pin_cycle);
      longint value;
      for (int i = segment_step.size() - 1; i >= 0; i--)
        if (segment_step[i] <= pin_cycle) begin
          value = segment_base[i] + (pin_cycle - segment_step[i]);
          return value[15:0];
        end
      return 0;
    endfunction

    function bit [31:0] threshold(int cluster);
      return threshold_reg[cluster / 4][8 * (cluster % 4) +: 6];
    endfunction

    // ONE CORE CYCLE
    function void step(bit [35:0] link_valid, bit [1727:0] link_data);
      longint        n = step_count;
      accepted_hit_t hits[$];

      advance_time(n);
      update_state(n);
      accept_hits(n, link_valid, link_data, hits);
      read_column(hits);
      evaluate_column(n);
      arbitrate(n);
      enter_fifos(n, hits);

      while (issue_cycles.size() > 0 && issue_cycles[0] <= n) begin
        triggers_count++;
        void'(issue_cycles.pop_front());
      end
      foreach (open_triggers[i])
        if (open_triggers[i].complete_step < 0 && open_triggers[i].epoch == epoch &&
            base >= open_triggers[i].column + open_triggers[i].post + depth + REQ_MARGIN)
          open_triggers[i].complete_step = n;
      close_events(0);
      step_count++;
    endfunction

    // An event is appended FINAL_BINS after its window, or once its request is bounded
    // with follow_requests, so a test calls finish() once its traffic has ended to close
    // the rest.
    function void finish();
      close_events(1);
    endfunction

    // REQUESTS
    // The request of an event left the top before the step latest, which a test takes
    // from the first fragment word of the event on the stream. A test that watches the
    // queue level narrows it to [earliest, latest]. Requests leave in event order.
    function void request_seen(int unsigned number, longint latest, longint earliest = -1);
      longint floor = -1;
      foreach (open_triggers[i]) begin
        if (open_triggers[i].bounded)
          floor = open_triggers[i].earliest;
        if (open_triggers[i].number != number)
          continue;
        if (!open_triggers[i].bounded) begin
          open_triggers[i].earliest = open_triggers[i].complete_step;
          open_triggers[i].latest = latest;
        end
        if (open_triggers[i].earliest < floor)
          open_triggers[i].earliest = floor;
        if (open_triggers[i].earliest < earliest)
          open_triggers[i].earliest = earliest;
        if (open_triggers[i].latest > latest)
          open_triggers[i].latest = latest;
        if (open_triggers[i].earliest < 0 || open_triggers[i].earliest > open_triggers[i].latest)
          open_triggers[i].earliest = open_triggers[i].latest;
        open_triggers[i].bounded = 1;
      end
    endfunction

    // A trigger that the test allows the hardware to leave out, near a reset, gives up
    // its event number
    function void drop_trigger(int unsigned number);
      longint issue = -1;
      for (int i = open_triggers.size() - 1; i >= 0; i--)
        if (open_triggers[i].number == number)
          open_triggers.delete(i);
      foreach (open_triggers[i])
        if (open_triggers[i].number > number)
          open_triggers[i].number--;
      for (int i = triggers.size() - 1; i >= 0; i--)
        if (triggers[i].number == number) begin
          issue = triggers[i].cycle;
          triggers.delete(i);
        end
      foreach (triggers[i])
        if (triggers[i].number > number)
          triggers[i].number--;
      event_number--;
      foreach (issue_cycles[i])
        if (issue_cycles[i] == issue) begin
          issue_cycles.delete(i);
          return;
        end
      triggers_count--;
    endfunction

    // Withdraws the triggers due on the pins from first_pin on. The holdoff then runs from the
    // latest decision that stays.
    local function void cut_triggers(longint first_pin);
      while (triggers.size() > 0 && triggers[$].cycle >= first_pin)
        drop_trigger(triggers[$].number);
      while (fire_steps.size() > 0 && fire_steps[$] + TRIGGER_DELAY >= first_pin) begin
        void'(fire_steps.pop_back());
        void'(fire_holdoffs.pop_back());
      end
      holdoff_left = 0;
      if (fire_steps.size() > 0 && fire_steps[$] + fire_holdoffs[$] >= step_count)
        holdoff_left = fire_holdoffs[$] - int'(step_count - 1 - fire_steps[$]);
    endfunction

    // TIME BASE
    local function void record_segment(longint n);
      if (segment_step.size() > 0 && segment_step[$] == n) begin
        segment_base[$] = base;
      end else begin
        segment_step.push_back(n);
        segment_base.push_back(base);
      end
    endfunction

    local function void advance_time(longint n);
      if (restart) begin
        base = 0;
        restart = 0;
        record_segment(n);
      end else begin
        base++;
      end
    endfunction

    local function void update_state(longint n);
      if (!config_reg[0]) begin
        if (run_state == 2)
          edge_steps.push_back(n);
        run_state = 0;
      end else if (run_state == 0) begin
        run_state = 1;
        loaded = 0;
      end else if (run_state == 1 && loaded && n >= run_step) begin
        run_state = 2;
        edge_steps.push_back(n);
      end
    endfunction

    // ACCEPTANCE, ALIGNMENT AND CLASSIFICATION
    local function void accept_hits(longint n, bit [35:0] link_valid, bit [1727:0] link_data, ref accepted_hit_t hits[$]);
      bit [15:0] offset = align_reg[15:0];

      for (int l = 0; l < LINKS; l++) begin
        accepted_hit_t hit;
        if (!link_valid[l])
          continue;
        if (n - last_accept[l] < SPACING) begin
          dropped++;
          continue;
        end
        last_accept[l] = n;
        hit.link = l;
        hit.packet = link_data[48*l +: 48];
        hit.packet[42:40] = 3'b000;
        hit.tank = hit.packet[47:43];
        hit.bin = hit.packet[39:24];
        hits.push_back(hit);
        stored++;
      end

      if (run_state == 1) begin
        foreach (hits[i]) begin
          bit [15:0] target = hits[i].bin + offset;
          if (!loaded) begin
            base = {48'd0, target};
            loaded = 1;
            epoch++;
            run_step = n + ((align_reg[31:16] == 0) ? 1 : align_reg[31:16]);
            move_step = n;
            record_segment(n);
          end else begin
            bit signed [15:0] ahead = target - base[15:0];
            if (ahead > 0) begin
              base += ahead;
              move_step = n;
              record_segment(n);
            end
          end
        end
      end

      foreach (hits[i]) begin
        hits[i].lateness = base[15:0] - hits[i].bin;
        hits[i].on_time = 0;
        if (run_state == 2) begin
          if (hits[i].lateness <= depth)
            hits[i].on_time = 1;
          else if (hits[i].lateness < 16'h8000)
            late++;
          else
            future++;
        end
      end
    endfunction

    // TANK RING
    // Slots follow a read pointer that steps every cycle, never bin mod D, because
    // 2^16 is not a multiple of most depths. A lateness-D hit joins the column being
    // read, and a lateness-0 hit sets the slot after it has been read and cleared.
    local function void read_column(accepted_hit_t hits[$]);
      bit [899:0] flags = ring[read_slot];

      foreach (hits[i])
        if (hits[i].on_time && hits[i].tank < 25 && hits[i].lateness == depth)
          flags[25 * hits[i].link + hits[i].tank] = 1'b1;
      ring[read_slot] = '0;
      foreach (hits[i])
        if (hits[i].on_time && hits[i].tank < 25 && hits[i].lateness < depth) begin
          int         slot = (read_slot + depth - hits[i].lateness) % depth;
          bit [899:0] slot_flags = ring[slot];
          slot_flags[25 * hits[i].link + hits[i].tank] = 1'b1;
          ring[slot] = slot_flags;
        end
      read_slot = (read_slot + 1) % depth;

      column_flags = flags;
      column_time = base - depth;
    endfunction

    // STRETCH, SUMS AND TRIGGER
    local function void evaluate_column(longint n);
      int         width = (config_reg[11:8] == 0) ? 1 : config_reg[11:8];
      bit [15:0]  keep = (16'd1 << width) - 1;
      int         blocks[4][5][5];
      int         windows[4][5][5];
      bit         blocked;
      bit         fire;

      foreach (blocks[q, r, s])
        blocks[q][r][s] = 0;
      for (int x = 0; x < TANKS; x++) begin
        history[x] = {history[x][14:0], column_flags[x]};
        column_stretch[x] = |(history[x] & keep);
        if (column_stretch[x]) begin
          int l = x / 25;
          int t = x % 25;
          int k = l % 9;
          int u = 5 * (k / 3) + t / 5;
          int v = 5 * (k % 3) + t % 5;
          blocks[l / 9][u / 3][v / 3]++;
        end
      end

      // Window w0 is block 0, window a from 1 to 4 is blocks a-1 and a
      foreach (windows[q, a, b]) begin
        windows[q][a][b] = 0;
        for (int r = (a == 0) ? 0 : a - 1; r <= a; r++)
          for (int c = (b == 0) ? 0 : b - 1; c <= b; c++)
            windows[q][a][b] += blocks[q][r][c];
      end

      // Clusters in row 4 or column 4 add the windows of both halves
      for (int i = 0; i < 9; i++)
        for (int j = 0; j < 9; j++) begin
          int sum = 0;
          int row_window = (i < 4) ? 4 - i : (i > 4) ? i - 4 : 0;
          int column_window = (j < 4) ? 4 - j : (j > 4) ? j - 4 : 0;
          for (int q = 0; q < 4; q++) begin
            bit north = (q < 2);
            bit west = (q % 2 == 0);
            bit row_in = (i == 4) || (i < 4 && north) || (i > 4 && !north);
            bit column_in = (j == 4) || (j < 4 && west) || (j > 4 && !west);
            if (row_in && column_in)
              sum += windows[q][row_window][column_window];
          end
          column_sums[9*i + j] = sum;
          column_mask[9*i + j] = (threshold(9*i + j) != 0) && (sum >= threshold(9*i + j));
        end

      column_valid = (run_state == 2);
      if (column_valid)
        columns++;

      blocked = (holdoff_left > 0);
      if (holdoff_left > 0)
        holdoff_left--;
      fire = column_valid && config_reg[1] && (column_mask != 0) && !blocked;
      if (fire) begin
        model_trigger_t trigger;
        open_trigger_t  pending;
        bit [31:0]      column_word = base[31:0] - depth;
        holdoff_left = holdoff_reg[15:0];
        fire_steps.push_back(n);
        fire_holdoffs.push_back(holdoff_left);
        if (fire_steps.size() > 2 * TRIGGER_DELAY) begin
          void'(fire_steps.pop_front());
          void'(fire_holdoffs.pop_front());
        end
        trigger.cycle = n + TRIGGER_DELAY;
        trigger.time_ = column_word;
        trigger.mask = column_mask;
        trigger.number = event_number;
        triggers.push_back(trigger);
        issue_cycles.push_back(trigger.cycle);
        pending.number = event_number;
        pending.time_ = column_word;
        pending.mask = column_mask;
        pending.column = column_time;
        pending.epoch = epoch;
        pending.pre = readout_reg[5:0];
        pending.post = readout_reg[13:8];
        pending.complete_step = -1;
        pending.earliest = -1;
        pending.latest = -1;
        pending.bounded = 0;
        open_triggers.push_back(pending);
        event_number++;
      end
    endfunction

    // LINK MERGE AND HIT STORE
    local function void write_entry(int quadrant, longint n, bit marker, link_hit_t hit);
      store_entry_t entry;
      model_partition partition = partitions[quadrant];
      entry.seq = partition.next_seq++;
      entry.write_step = n;
      entry.write_time = base;
      entry.epoch = epoch;
      entry.settled = (n >= move_step + WRITE_SLACK);
      entry.marker = marker;
      entry.hit = hit;
      partition.entries.push_back(entry);
      // An entry is kept while an open event can still scan it
      while (partition.entries.size() > KEEP_ENTRIES && !needed(partition.entries[0]))
        partition.entries.delete(0);
      partition.idle_cycles = 0;
    endfunction

    local function bit needed(store_entry_t entry);
      foreach (open_triggers[i])
        if (open_triggers[i].epoch == entry.epoch &&
            entry.write_time + 2 * WRITE_SLACK >= open_triggers[i].column - open_triggers[i].pre)
          return 1;
      return 0;
    endfunction

    local function void arbitrate(longint n);
      for (int q = 0; q < 4; q++) begin
        model_partition partition = partitions[q];
        bit             granted = 0;
        for (int i = 0; i < 9 && !granted; i++) begin
          int k = (partition.next_link + i) % 9;
          if (partition.waiting_count[k] > 0) begin
            write_entry(q, n, 0, partition.pop(k));
            partition.next_link = (k + 1) % 9;
            granted = 1;
          end
        end
        if (!granted) begin
          partition.idle_cycles++;
          if (partition.idle_cycles >= MARKER_IDLE) begin
            link_hit_t none;
            none = '{default: 0};
            write_entry(q, n, 1, none);
          end
        end
      end
    endfunction

    local function void enter_fifos(longint n, accepted_hit_t hits[$]);
      foreach (hits[i]) begin
        link_hit_t hit;
        hit.present_step = n;
        hit.present_time = base;
        hit.epoch = epoch;
        hit.link = hits[i].link % 9;
        hit.on_time = hits[i].on_time;
        hit.packet = hits[i].packet;
        partitions[hits[i].link / 9].push(hits[i].link % 9, hit);
      end
    endfunction

    // EVENTS
    local function void close_events(bit all);
      while (open_triggers.size() > 0) begin
        open_trigger_t pending = open_triggers[0];
        bit            overtaken = 0;
        // An unbounded event behind a bounded one was lost; a bounded one waits for the
        // entries written up to its bound
        for (int i = 1; i < open_triggers.size(); i++)
          overtaken |= open_triggers[i].bounded;
        if (!all && pending.epoch == epoch && follow_requests &&
            (pending.bounded ? step_count <= pending.latest + 4 : !overtaken))
          break;
        if (!all && pending.epoch == epoch && !follow_requests &&
            base < pending.column + pending.post + depth + FINAL_BINS)
          break;
        events.push_back(build_event(pending));
        void'(open_triggers.pop_front());
      end
    endfunction

    local function bit near_edge(longint n);
      foreach (edge_steps[i])
        if (n >= edge_steps[i] - EDGE_CYCLES && n <= edge_steps[i] + EDGE_CYCLES)
          return 1;
      return 0;
    endfunction

    local function model_event build_event(open_trigger_t pending);
      model_event event_ = new;
      int         total = 0;
      bit         any_truncated = 0;
      bit         any_overwritten = 0;

      event_.number = pending.number;
      event_.time_ = pending.time_;
      event_.mask = pending.mask;
      event_.partial = 0;
      event_.words.push_back({4'b1100, 4'b0000, pending.number[23:0], pending.time_});
      event_.words.push_back({4'b1101, pending.mask[59:0]});
      event_.words.push_back({4'b1110, 39'd0, pending.mask[80:60]});
      repeat (3)
        event_.edge_word.push_back(0);
      for (int q = 0; q < 4; q++) begin
        int count;
        bit truncated;
        bit overwritten;
        scan_fragment(q, pending, event_, count, truncated, overwritten);
        total += count;
        any_truncated |= truncated;
        any_overwritten |= overwritten;
      end
      event_.words.push_back({4'b1111, 42'd0, any_truncated, any_overwritten, total[15:0]});
      event_.edge_word.push_back(0);
      return event_;
    endfunction

    // Scans one quadrant's store back from the newest entry that surely precedes the
    // request. An entry presented up to the window end plus D is stored before the
    // request, because the merge delay is bounded and the request waits for it.
    local function void scan_fragment(int quadrant, open_trigger_t pending, model_event event_,
                                      output int count, output bit truncated, output bit overwritten);
      longint     start = pending.column - pending.pre;
      longint     last_in = pending.column + pending.post + depth;
      bit [15:0]  start_bin = start[15:0];
      int         span = pending.pre + pending.post;
      longint     latch_seq = -1;
      int         scanned = 0;
      int         writes = 0;
      bit         partial = 0;
      bit         stopped = 0;
      bit [63:0]  found[$];
      bit         found_edge[$];
      longint     risk_from = pending.bounded ? pending.earliest - REQUEST_SLACK : 0;
      longint     risk_until;
      store_entry_t entries[$] = partitions[quadrant].entries;

      overwritten = 0;
      truncated = 0;

      // Request latch
      // Without bounds the request is taken as early as it can be. With them, entries
      // written between the bounds may or may not precede the latch, and entries written
      // after the upper bound are surely not scanned.
      for (int i = entries.size() - 1; i >= 0; i--) begin
        store_entry_t entry = entries[i];
        longint       when = entry.marker ? entry.write_time : entry.hit.present_time;
        bit           earlier = pending.bounded ? entry.write_step < pending.earliest - REQUEST_SLACK : when <= last_in;
        if (entry.epoch < pending.epoch || (entry.epoch == pending.epoch && earlier)) begin
          latch_seq = entry.seq;
          break;
        end
      end

      // Backward scan
      for (int i = entries.size() - 1; i >= 0; i--) begin
        store_entry_t entry = entries[i];
        bit           after;
        bit           maybe = 0;
        bit [15:0]    bin_offset;

        if (entry.epoch > pending.epoch)
          continue;
        if (pending.bounded && entry.epoch == pending.epoch && entry.write_step >= pending.latest)
          continue;
        after = (entry.seq > latch_seq);
        if (!after) begin
          if (scanned == RING_ENTRIES) begin
            overwritten = 1;
            partial = 1;
            stopped = 1;
            break;
          end
          scanned++;
        end

        if (entry.epoch == pending.epoch && entry.settled) begin
          if (entry.write_time + WRITE_SLACK < start) begin
            stopped = 1;
            break;
          end
          maybe = (entry.write_time < start);
        end else begin
          maybe = 1;
        end

        if (entry.marker)
          continue;
        bin_offset = entry.hit.packet[39:24] - start_bin;
        if (bin_offset <= span) begin
          found.push_back({2'b01, quadrant[1:0], 7'd0, entry.hit.on_time, entry.hit.link, entry.hit.packet});
          found_edge.push_back(near_edge(entry.hit.present_step));
          if (after || maybe || found_edge[$])
            partial = 1;
        end
      end

      // Entries lost to trimming would make the scan incomplete
      if (!stopped && entries.size() > 0 && entries[0].seq > 0)
        partial = 1;

      // Overwrite risk
      // Writes during the scan are counted from the earliest request, as at the full rate
      // they come at the same pace whenever the request left
      risk_until = pending.earliest + SCAN_LATENCY + 2 * scanned;
      foreach (entries[i]) begin
        store_entry_t entry = entries[i];
        if (entry.seq <= latch_seq || entry.epoch != pending.epoch)
          continue;
        if (pending.bounded ? (entry.write_step >= risk_from && entry.write_step <= risk_until)
                            : entry.write_time <= last_in + SCAN_LATENCY + 2 * scanned)
          writes++;
      end
      if (scanned + writes >= RISK_ENTRIES || (!pending.bounded && SCAN_LATENCY + 2 * scanned > FINAL_BINS))
        partial = 1;

      count = found.size();
      if (count > MAX_HITS) begin
        truncated = 1;
        if (!partial) begin
          found = found[0:MAX_HITS-1];
          count = MAX_HITS;
        end
      end

      foreach (found[i]) begin
        event_.words.push_back(found[i]);
        event_.edge_word.push_back(found_edge[i]);
      end
      event_.words.push_back({2'b10, quadrant[1:0], 42'd0, truncated, overwritten, count[15:0]});
      event_.edge_word.push_back(0);
      event_.scanned[quadrant] = scanned;
      event_.partial |= partial;
    endfunction

  endclass

endpackage
