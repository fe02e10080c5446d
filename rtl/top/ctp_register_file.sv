// AXI4-Lite slave and register file on the register clock.
module ctp_register_file
  import ctp_pkg::*;
(
  input  logic                       reg_clk,
  input  logic                       rst_n,
  input  logic                       settings_rst_n,          // core clock edges, cleared at a register clock edge
  input  logic                       test_mode,

  // AXI4-LITE
  input  logic                       axi_awvalid,
  output logic                       axi_awready,
  input  logic [11:0]                axi_awaddr,
  input  logic                       axi_wvalid,
  output logic                       axi_wready,
  input  logic [31:0]                axi_wdata,
  input  logic [3:0]                 axi_wstrb,
  output logic                       axi_bvalid,
  input  logic                       axi_bready,
  output logic [1:0]                 axi_bresp,
  input  logic                       axi_arvalid,
  output logic                       axi_arready,
  input  logic [11:0]                axi_araddr,
  output logic                       axi_rvalid,
  input  logic                       axi_rready,
  output logic [31:0]                axi_rdata,
  output logic [1:0]                 axi_rresp,

  // CORE STATUS
  input  logic [1:0]                 state,
  input  logic [2:0]                 queue_level,
  input  logic [9:0][31:0]           counter,

  // CONFIGURATION
  output logic                       cfg_run,
  output logic                       cfg_trig_enable,
  output logic [3:0]                 cfg_window,
  output logic [15:0]                align_offset,
  output logic [15:0]                align_cycles,
  output logic [15:0]                holdoff,
  output logic [5:0]                 readout_pre,
  output logic [5:0]                 readout_post,
  output logic [CLUSTERS-1:0][5:0]   threshold,
  output logic                       clear_request
);

  localparam logic [31:0] ID_VALUE = 32'h4354_5001;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;

  // Word addresses, mapped only with byte address bits 1:0 zero
  localparam logic [9:0] ID = 10'h000;
  localparam logic [9:0] CONFIG = 10'h001;
  localparam logic [9:0] STATUS = 10'h002;
  localparam logic [9:0] ALIGN = 10'h003;
  localparam logic [9:0] HOLDOFF = 10'h004;
  localparam logic [9:0] READOUT = 10'h005;
  localparam logic [9:0] COMMAND = 10'h006;
  localparam logic [9:0] COUNTER_FIRST = 10'h008;
  localparam logic [9:0] COUNTER_LAST = 10'h011;
  localparam logic [9:0] THRESHOLD_FIRST = 10'h040;
  localparam logic [9:0] THRESHOLD_LAST = 10'h054;

  logic        write_address_full;
  logic [11:0] write_byte_address;
  logic [9:0]  write_address;
  logic        write_enable;
  logic        write_data_full;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  logic        commit;
  logic        read_address_held;
  logic [11:0] read_byte_address;
  logic [9:0]  read_address;
  logic        read_aligned;
  logic [31:0] read_value;
  logic [1:0]  read_response;
  logic        write_address_load;
  logic        write_data_load;
  logic        read_load;

  function automatic logic mapped(input logic [11:0] byte_address);
    logic [9:0] address;
    address = byte_address[11:2];
    return (byte_address[1:0] == 2'b00)
      & ((address <= COMMAND)
      | ((address >= COUNTER_FIRST) & (address <= COUNTER_LAST))
      | ((address >= THRESHOLD_FIRST) & (address <= THRESHOLD_LAST)));
  endfunction

  // Byte lane update of a register field
  function automatic logic [31:0] merge(input logic [31:0] current, input logic [31:0] data, input logic [3:0] strobe);
    for (int b = 0; b < 4; b++) begin
      if (strobe[b]) begin
        current[8*b +: 8] = data[8*b +: 8];
      end
    end
    return current;
  endfunction

  // WRITE CHANNELS
  // The ready outputs follow the synchronized reset directly, so that the first
  // transfer completes at the third register clock edge.
  assign axi_awready = rst_n & ~write_address_full & ~axi_bvalid;
  assign axi_wready = rst_n & ~write_data_full & ~axi_bvalid;
  assign commit = write_address_full & write_data_full;
  assign write_address_load = axi_awvalid & axi_awready;
  assign write_data_load = axi_wvalid & axi_wready;

  ctp_gated_register #(
    .WIDTH (12)
  ) u_write_address (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (write_address_load),
    .d         (axi_awaddr),
    .q         (write_byte_address)
  );

  assign write_address = write_byte_address[11:2];
  assign write_enable = commit & (write_byte_address[1:0] == 2'b00);

  ctp_gated_register #(
    .WIDTH (36)
  ) u_write_data (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (write_data_load),
    .d         ({axi_wstrb, axi_wdata}),
    .q         ({write_strobe, write_data})
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      write_address_full <= 1'b0;
      write_data_full <= 1'b0;
      axi_bvalid <= 1'b0;
      axi_bresp <= OKAY;
    end else begin
      if (write_address_load) begin
        write_address_full <= 1'b1;
      end
      if (write_data_load) begin
        write_data_full <= 1'b1;
      end
      if (commit) begin
        write_address_full <= 1'b0;
        write_data_full <= 1'b0;
        axi_bvalid <= 1'b1;
        axi_bresp <= mapped(write_byte_address) ? OKAY : SLVERR;
      end else if (axi_bready) begin
        axi_bvalid <= 1'b0;
      end
    end
  end

  // REGISTERS
  // The core samples these in every cycle, so a register reset clears them through their data
  // inputs at a register clock edge, which runs at the core rate in reset, and never between edges.
  always_ff @(posedge reg_clk) begin
    if (!settings_rst_n) begin
      cfg_run <= 1'b0;
      cfg_trig_enable <= 1'b0;
      cfg_window <= 4'd4;
      align_offset <= '0;
      align_cycles <= 16'h0100;
      holdoff <= '0;
      readout_pre <= 6'd4;
      readout_post <= 6'd4;
      clear_request <= 1'b0;
    end else begin
      clear_request <= 1'b0;
      if (write_enable) begin
        case (write_address)
          CONFIG: begin
            if (write_strobe[0]) begin
              cfg_run <= write_data[0];
              cfg_trig_enable <= write_data[1];
            end
            if (write_strobe[1]) begin
              cfg_window <= write_data[11:8];
            end
          end
          ALIGN: begin
            {align_cycles, align_offset} <= merge({align_cycles, align_offset}, write_data, write_strobe);
          end
          HOLDOFF: begin
            if (write_strobe[0]) begin
              holdoff[7:0] <= write_data[7:0];
            end
            if (write_strobe[1]) begin
              holdoff[15:8] <= write_data[15:8];
            end
          end
          READOUT: begin
            if (write_strobe[0]) begin
              readout_pre <= write_data[5:0];
            end
            if (write_strobe[1]) begin
              readout_post <= write_data[13:8];
            end
          end
          COMMAND: begin
            clear_request <= write_strobe[0] & write_data[0];
          end
          default: begin
          end
        endcase
      end
    end
  end

  // Threshold i sits in byte i % 4 of word i / 4
  for (genvar i = 0; i < CLUSTERS; i++) begin : g_threshold
    ctp_setting_register #(
      .WIDTH (6)
    ) u_threshold (
      .clk       (reg_clk),
      .clear_n   (settings_rst_n),
      .test_mode (test_mode),
      .load      (write_enable & (write_address == THRESHOLD_FIRST + 10'(i / 4)) & write_strobe[i % 4]),
      .d         (write_data[8*(i % 4) +: 6]),
      .q         (threshold[i])
    );
  end

  // READ CHANNEL
  // The read address is registered at the first edge that sees it valid and accepted one register
  // cycle later, so that the read multiplexer starts from a register and not from the pins, which
  // arrive halfway through the cycle.
  assign axi_arready = rst_n & read_address_held & ~axi_rvalid;

  ctp_gated_register #(
    .WIDTH (12)
  ) u_read_address (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (axi_arvalid & ~read_address_held),
    .d         (axi_araddr),
    .q         (read_byte_address)
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      read_address_held <= 1'b0;
    end else begin
      read_address_held <= axi_arvalid & ~read_load;
    end
  end

  assign read_address = read_byte_address[11:2];
  assign read_aligned = read_byte_address[1:0] == 2'b00;

  always_comb begin
    read_value = '0;
    case (read_address)
      ID: read_value = ID_VALUE;
      CONFIG: read_value = {20'd0, cfg_window, 6'd0, cfg_trig_enable, cfg_run};
      STATUS: read_value = {25'd0, queue_level, 2'd0, state};
      ALIGN: read_value = {align_cycles, align_offset};
      HOLDOFF: read_value = {16'd0, holdoff};
      READOUT: read_value = {18'd0, readout_post, 2'd0, readout_pre};
      default: begin
        if ((read_address >= COUNTER_FIRST) & (read_address <= COUNTER_LAST)) begin
          read_value = counter[4'(read_address - COUNTER_FIRST)];
        end
        for (int i = 0; i < CLUSTERS; i++) begin
          if (read_address == THRESHOLD_FIRST + 10'(i / 4)) begin
            read_value[8*(i % 4) +: 6] = threshold[i];
          end
        end
      end
    endcase
    if (!read_aligned) begin
      read_value = '0;
    end
  end

  assign read_load = axi_arvalid & axi_arready;
  assign read_response = mapped(read_byte_address) ? OKAY : SLVERR;

  ctp_gated_register #(
    .WIDTH (34)
  ) u_read_data (
    .clk       (reg_clk),
    .rst_n     (rst_n),
    .test_mode (test_mode),
    .load      (read_load),
    .d         ({read_response, read_value}),
    .q         ({axi_rresp, axi_rdata})
  );

  always_ff @(posedge reg_clk or negedge rst_n) begin
    if (!rst_n) begin
      axi_rvalid <= 1'b0;
    end else if (read_load) begin
      axi_rvalid <= 1'b1;
    end else if (axi_rready) begin
      axi_rvalid <= 1'b0;
    end
  end

endmodule
