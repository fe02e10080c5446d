`timescale 1ns / 10ps

module ctp_fourstate_tb;

  localparam real PERIOD_NS = 7.5;
  localparam int POWER_UP_CYCLES = 3;            // clock running, reset pins unknown
  localparam int RESET_CYCLES = 4;               // minimum length of either reset
  localparam int RUN_CYCLES = 300;
  localparam int SINGLE_RESET_RUN_CYCLES = 100;
  localparam int ACCEPT_EDGE = 7;                // first edge at which the slave accepts a write
  localparam int MESSAGE_LIMIT = 20;

  // PINS
  logic          clk;
  logic          core_rst_n;
  logic          reg_rst_n;
  logic          test_mode;
  logic          scan_en;
  logic [7:0]    scan_in;
  logic [7:0]    scan_out;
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

  ctp_top dut (
    .clk         (clk),
    .core_rst_n  (core_rst_n),
    .reg_rst_n   (reg_rst_n),
    .test_mode   (test_mode),
    .scan_en     (scan_en),
    .scan_in     (scan_in),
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

  // BENCH STATE
  bit          skip_reset;                       // bad run: the reset pins never go low
  bit          core_in_reset;
  bit          register_in_reset;
  bit          core_defined;                     // core outputs must be known
  bit          register_defined;                 // register outputs must be known
  bit          register_counting;
  int          register_edge;                    // last edge since the register reset release, edge 0 first
  int          error_count;
  int          sample_count;
  int          phase_highs;
  string       first_error;
  string       phase_name;

  function automatic void fail(string message);
    string text;
    text = $sformatf("%0t, %s: %s", $realtime, phase_name, message);
    if (error_count == 0)
      first_error = text;
    if (error_count < MESSAGE_LIMIT)
      $display("ERROR %s", text);
    error_count++;
  endfunction

  function automatic void expect_known(string name, logic [63:0] value, int width = 1);
    string bits;
    if (^value === 1'bx) begin
      bits = "";
      for (int i = width - 1; i >= 0; i--)
        bits = {bits, $sformatf("%b", value[i])};
      fail($sformatf("%s is %s", name, bits));
    end
  endfunction

  function automatic void expect_low(string name, logic value);
    if (value !== 1'b0)
      fail($sformatf("%s is %b in reset, the interface gives 0", name, value));
  endfunction

  // CLOCK
  initial clk = 1'b0;
  always #(PERIOD_NS / 2) clk = ~clk;

  always @(posedge clk)
    if (register_counting)
      register_edge <= register_edge + 1;

  // CHECKS
  // Outputs are sampled at the falling edge, half a cycle clear of the
  // register and reset edges, so every core cycle is seen once.
  always @(negedge clk) begin
    if (core_in_reset) begin
      expect_low("trig_valid", trig_valid);
      expect_low("evt_valid", evt_valid);
    end
    if (register_in_reset) begin
      expect_low("axi_awready", axi_awready);
      expect_low("axi_wready", axi_wready);
      expect_low("axi_arready", axi_arready);
      expect_low("axi_bvalid", axi_bvalid);
      expect_low("axi_rvalid", axi_rvalid);
      expect_low("reg_phase", reg_phase);
    end

    if (core_defined) begin
      expect_known("trig_valid", trig_valid);
      expect_known("evt_valid", evt_valid);
      expect_known("evt_last", evt_last);
      if (trig_valid === 1'b1)
        expect_known("trig_time", trig_time, 32);
      if (evt_valid === 1'b1)
        expect_known("evt_data", evt_data, 64);
    end

    if (register_defined) begin
      expect_known("axi_awready", axi_awready);
      expect_known("axi_wready", axi_wready);
      expect_known("axi_arready", axi_arready);
      expect_known("axi_bvalid", axi_bvalid);
      expect_known("axi_bresp", axi_bresp, 2);
      expect_known("axi_rvalid", axi_rvalid);
      expect_known("axi_rresp", axi_rresp, 2);
      expect_known("reg_phase", reg_phase);
      if (axi_rvalid === 1'b1)
        expect_known("axi_rdata", axi_rdata, 32);
    end

    if (core_defined || register_defined) begin
      expect_known("scan_out", scan_out, 8);
      sample_count++;
    end

    // Register clock and slave alive
    // The register clock's edges are 3, 5, 7 and so on after a register
    // reset, so reg_phase is high after even edges from edge 2. With the
    // AXI4-Lite master idle both write readies are high in the cycle ending at
    // the accepting edge. The read ready waits for a read address, so it is
    // only checked for being known. A netlist stuck in reset fails here.
    if (register_counting) begin
      if (reg_phase !== (register_edge >= 2 && register_edge % 2 == 0))
        fail($sformatf("reg_phase is %b after edge %0d of the register reset", reg_phase, register_edge));
      if (reg_phase === 1'b1)
        phase_highs++;
      if (register_edge == ACCEPT_EDGE - 1 && {axi_awready, axi_wready} !== 2'b11)
        fail($sformatf("readies aw, w are %b in the cycle ending at edge %0d", {axi_awready, axi_wready}, ACCEPT_EDGE));
    end
  end

  // RESET PULSE
  // Both resets are asserted 1 ns after a clock edge and released 1 ns after
  // the fourth edge, so each lasts four core cycles. The link inputs and
  // evt_ready are unknown while the core reset is asserted, as the interface
  // lets the core ignore them.
  task automatic reset_pulse(input string name, input bit core, input bit register);
    phase_name = name;
    #1;
    if (core) begin
      core_rst_n = skip_reset;
      link_valid = 'x;
      evt_ready = 1'bx;
    end
    if (register) begin
      reg_rst_n = skip_reset;
      register_counting = 1'b0;
    end

    // The ports hold their reset values from the second rising edge that sees the pin low
    repeat (2) @(posedge clk);
    #1;
    core_in_reset = core;
    register_in_reset = register;
    repeat (RESET_CYCLES - 2) @(posedge clk);
    #1;
    if (core) begin
      core_rst_n = 1'b1;
      core_in_reset = 1'b0;
      core_defined = 1'b1;
      link_valid = '0;
      evt_ready = 1'b1;
    end
    if (register) begin
      reg_rst_n = 1'b1;
      register_in_reset = 1'b0;
      register_defined = 1'b1;
      register_counting = 1'b1;
      register_edge = -1;
    end
    phase_name = {"after ", name};
  endtask

  // SEQUENCE
  // Mission mode throughout. Data inputs stay unknown because their valids
  // are low, and the AXI4-Lite master is idle but ready for responses.
  initial begin
    $timeformat(-9, 2, " ns", 0);
    skip_reset = $test$plusargs("no_reset");
    phase_name = "power-up";
    test_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = 'x;
    core_rst_n = 1'bx;
    reg_rst_n = 1'bx;
    link_valid = 'x;
    link_data = 'x;
    evt_ready = 1'bx;
    axi_awvalid = 1'b0;
    axi_awaddr = 'x;
    axi_wvalid = 1'b0;
    axi_wdata = 'x;
    axi_wstrb = 'x;
    axi_bready = 1'b1;
    axi_arvalid = 1'b0;
    axi_araddr = 'x;
    axi_rready = 1'b1;
    repeat (POWER_UP_CYCLES) @(posedge clk);

    reset_pulse("both resets", 1'b1, 1'b1);
    repeat (RUN_CYCLES) @(posedge clk);

    reset_pulse("core reset", 1'b1, 1'b0);
    repeat (SINGLE_RESET_RUN_CYCLES) @(posedge clk);

    reset_pulse("register reset", 1'b0, 1'b1);
    repeat (SINGLE_RESET_RUN_CYCLES) @(posedge clk);

    @(negedge clk);
    if (phase_highs == 0)
      fail("reg_phase never rose");
    if (error_count == 0 && sample_count > 0)
      $display("FOURSTATE PASS: %0d cycles, control outputs known and reset values as specified", sample_count);
    else
      $display("FOURSTATE FAIL: %0d errors in %0d cycles, first at %s", error_count, sample_count, first_error);
    $finish;
  end

endmodule
