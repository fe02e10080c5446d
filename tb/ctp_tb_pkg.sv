package ctp_tb_pkg;

  // REGISTER MAP
  localparam bit [11:0] ADDR_ID          = 12'h000;
  localparam bit [11:0] ADDR_CONFIG      = 12'h004;
  localparam bit [11:0] ADDR_STATUS      = 12'h008;
  localparam bit [11:0] ADDR_ALIGN       = 12'h00C;
  localparam bit [11:0] ADDR_HOLDOFF     = 12'h010;
  localparam bit [11:0] ADDR_READOUT     = 12'h014;
  localparam bit [11:0] ADDR_COMMAND     = 12'h018;
  localparam bit [11:0] ADDR_TRIGGERS    = 12'h020;
  localparam bit [11:0] ADDR_EVENTS      = 12'h024;
  localparam bit [11:0] ADDR_LOST        = 12'h028;
  localparam bit [11:0] ADDR_OVERWRITTEN = 12'h02C;
  localparam bit [11:0] ADDR_TRUNCATED   = 12'h030;
  localparam bit [11:0] ADDR_LATE        = 12'h034;
  localparam bit [11:0] ADDR_FUTURE      = 12'h038;
  localparam bit [11:0] ADDR_DROPPED     = 12'h03C;
  localparam bit [11:0] ADDR_STORED      = 12'h040;
  localparam bit [11:0] ADDR_COLUMNS     = 12'h044;
  localparam bit [11:0] ADDR_THRESHOLD   = 12'h100;

  localparam bit [31:0] ID_VALUE = 32'h4354_5001;
  localparam bit [1:0]  RESP_OKAY = 2'b00;
  localparam bit [1:0]  RESP_SLVERR = 2'b10;

  localparam int STATE_IDLE = 0;
  localparam int STATE_ALIGN = 1;
  localparam int STATE_RUN = 2;

  // Reset value and defined bits of each register
  function automatic bit register_writable(bit [11:0] addr);
    return addr == ADDR_CONFIG || addr == ADDR_ALIGN || addr == ADDR_HOLDOFF ||
           addr == ADDR_READOUT || (addr >= ADDR_THRESHOLD && addr <= ADDR_THRESHOLD + 12'h050);
  endfunction

  function automatic bit [31:0] register_reset(bit [11:0] addr);
    case (addr)
      ADDR_ID:      return ID_VALUE;
      ADDR_CONFIG:  return 32'h0000_0400;
      ADDR_ALIGN:   return 32'h0100_0000;
      ADDR_READOUT: return 32'h0000_0404;
      default:      return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] register_fields(bit [11:0] addr);
    case (addr)
      ADDR_CONFIG:  return 32'h0000_0F03;
      ADDR_STATUS:  return 32'h0000_0073;
      ADDR_ALIGN:   return 32'hFFFF_FFFF;
      ADDR_HOLDOFF: return 32'h0000_FFFF;
      ADDR_READOUT: return 32'h0000_3F3F;
      ADDR_THRESHOLD + 12'h050: return 32'h0000_003F;
      default: begin
        if (addr >= ADDR_THRESHOLD && addr < ADDR_THRESHOLD + 12'h050) return 32'h3F3F_3F3F;
        return 32'hFFFF_FFFF;
      end
    endcase
  endfunction

  function automatic bit [31:0] apply_strobes(bit [31:0] old_value, bit [31:0] data, bit [3:0] strb);
    bit [31:0] value = old_value;
    for (int b = 0; b < 4; b++) begin
      if (strb[b]) value[8*b +: 8] = data[8*b +: 8];
    end
    return value;
  endfunction

  // ARRAY GEOMETRY
  function automatic int global_row(int link, int tank);
    int quadrant = link / 9;
    int local_link = link % 9;
    int u = 5 * (local_link / 3) + tank / 5;
    return (quadrant < 2) ? 14 - u : 15 + u;
  endfunction

  function automatic int global_column(int link, int tank);
    int quadrant = link / 9;
    int local_link = link % 9;
    int v = 5 * (local_link % 3) + tank % 5;
    return (quadrant % 2 == 0) ? 14 - v : 15 + v;
  endfunction

  function automatic void tank_at(int row, int column, output int link, output int tank);
    int quadrant = (row >= 15 ? 2 : 0) + (column >= 15 ? 1 : 0);
    int u = (row >= 15) ? row - 15 : 14 - row;
    int v = (column >= 15) ? column - 15 : 14 - column;
    link = 9 * quadrant + 3 * (u / 5) + v / 5;
    tank = 5 * (u % 5) + v % 5;
  endfunction

  function automatic bit [80:0] tank_clusters(int link, int tank);
    bit [80:0] mask = '0;
    int row = global_row(link, tank);
    int column = global_column(link, tank);
    if (tank > 24) return mask;
    for (int i = 0; i < 9; i++) begin
      for (int j = 0; j < 9; j++) begin
        if (row >= 3 * i && row <= 3 * i + 5 && column >= 3 * j && column <= 3 * j + 5) mask[9 * i + j] = 1'b1;
      end
    end
    return mask;
  endfunction

  // HIT PACKET
  function automatic bit [47:0] make_packet(int tank, bit [15:0] bin, bit [7:0] fine, bit [15:0] charge,
                                            bit [2:0] reserved);
    return {tank[4:0], reserved, bin, fine, charge};
  endfunction

  // EVENT WORDS
  function automatic bit is_hit(bit [63:0] word);
    return word[63:62] == 2'b01;
  endfunction

  function automatic string word_text(bit [63:0] word);
    case (word[63:62])
      2'b01: return $sformatf("hit q%0d link %0d on_time %0d bin %04h packet %012h", word[61:60], word[51:48],
                              word[52], word[39:24], word[47:0]);
      2'b10: return $sformatf("fragment trailer q%0d truncated %0d overwritten %0d count %0d", word[61:60],
                              word[17], word[16], word[15:0]);
      2'b11: return $sformatf("header/trailer %0d %016h", word[61:60], word);
      default: return $sformatf("invalid %016h", word);
    endcase
  endfunction

  // One event as it left the stream
  class stream_event;
    bit [63:0]   words[$];
    int unsigned number;
    bit [31:0]   time_;
    bit [80:0]   mask;
    bit [63:0]   hits[4][$];
    bit [63:0]   fragment_trailer[4];
    bit [63:0]   trailer;
    bit          stale;

    // Returns an empty string when the word sequence has the specified layout
    function string parse();
      int index = 3;
      int total = 0;
      bit any_truncated = 0;
      bit any_overwritten = 0;
      if (words.size() < 8) return $sformatf("only %0d words", words.size());
      if (words[0][63:60] != 4'b1100 || words[0][59:56] != 0) return "header 0 malformed";
      if (words[1][63:60] != 4'b1101) return "header 1 malformed";
      if (words[2][63:60] != 4'b1110 || words[2][59:21] != 0) return "header 2 malformed";
      number = words[0][55:32];
      time_ = words[0][31:0];
      mask = {words[2][20:0], words[1][59:0]};
      for (int q = 0; q < 4; q++) begin
        hits[q].delete();
        while (index < words.size() && words[index][63:62] == 2'b01) begin
          bit [63:0] word = words[index];
          if (word[61:60] != q[1:0]) return $sformatf("hit word %0d carries quadrant %0d in fragment %0d", index,
                                                      word[61:60], q);
          if (word[59:53] != 0 || word[42:40] != 0) return $sformatf("hit word %0d has unlisted bits set", index);
          if (word[51:48] > 8) return $sformatf("hit word %0d has local link %0d", index, word[51:48]);
          hits[q].push_back(word);
          index++;
        end
        if (index >= words.size() || words[index][63:62] != 2'b10) return $sformatf("fragment %0d has no trailer", q);
        fragment_trailer[q] = words[index];
        if (words[index][61:60] != q[1:0]) return $sformatf("fragment trailer %0d carries quadrant %0d", q,
                                                            words[index][61:60]);
        if (words[index][59:18] != 0) return $sformatf("fragment trailer %0d has unlisted bits set", q);
        if (words[index][15:0] != hits[q].size()) return $sformatf("fragment %0d counts %0d hits and carries %0d", q,
                                                                   words[index][15:0], hits[q].size());
        if (hits[q].size() > 255) return $sformatf("fragment %0d carries %0d hits", q, hits[q].size());
        if (words[index][17] && hits[q].size() != 255) return $sformatf("fragment %0d truncated at %0d hits", q,
                                                                        hits[q].size());
        total += hits[q].size();
        any_truncated |= words[index][17];
        any_overwritten |= words[index][16];
        index++;
      end
      if (index != words.size() - 1) return $sformatf("%0d words after the last fragment", words.size() - index);
      trailer = words[index];
      if (trailer[63:60] != 4'b1111 || trailer[59:18] != 0) return "event trailer malformed";
      if (trailer[15:0] != total) return $sformatf("event trailer counts %0d hits, fragments hold %0d", trailer[15:0],
                                                   total);
      // Overwritten without a flagged fragment marks a request that left too late
      if (trailer[17] != any_truncated || (any_overwritten && !trailer[16]))
        return "event trailer flags differ from fragments";
      stale = trailer[16] && !any_overwritten;
      return "";
    endfunction

    function bit overwritten();
      return trailer[16];
    endfunction

    function bit truncated();
      return trailer[17];
    endfunction
  endclass

endpackage
