// ============================================================================
// llrc_tb.sv : self-checking top-level testbench of llrc_top
// ============================================================================

`timescale 1ns/1ps

module llrc_tb;

  // ==========================================================================
  // Sizes, register map and timing
  // ==========================================================================

  localparam int MAX_BEATS  = 16384;
  localparam int MAX_REGS   = 64;
  localparam int MAX_LINES  = 512;
  localparam int STORE_LLRS = 32768;

  // Descriptor limits checked at START
  localparam int MIN_SYMBOLS = 108;
  localparam int MIN_LENGTH  = 106;

  // Latest first output beat after a request, in cycles, without contention (the required
  // readout latency) and under the read-port hold, whose first group address comes at edge 5
  // at the latest, five cycles ahead of ldpc_valid
  localparam int LATENCY_UNCONTENDED = 7;
  localparam int LATENCY_HELD        = 10;

  // Beats of the last slot of case dense at which its stalled readout is requested, and at
  // which its paused input resumes under a held readout
  localparam int DENSE_REQUEST_BEAT = 50;
  localparam int DENSE_RESUME_FULL  = 60;
  localparam int DENSE_RESUME_LATE  = 170;

  localparam logic [11:0] ADDR_ID         = 12'h000;
  localparam logic [11:0] ADDR_CTRL       = 12'h004;
  localparam logic [11:0] ADDR_STATUS     = 12'h008;
  localparam logic [11:0] ADDR_EVENTS     = 12'h00C;
  localparam logic [11:0] ADDR_IRQ_ENABLE = 12'h010;
  localparam logic [11:0] ADDR_MODE       = 12'h020;
  localparam logic [11:0] ADDR_LIFT       = 12'h024;
  localparam logic [11:0] ADDR_FILLER     = 12'h028;
  localparam logic [11:0] ADDR_RV         = 12'h02C;
  localparam logic [11:0] ADDR_SCRAMBLE   = 12'h030;
  localparam logic [11:0] ADDR_SYMBOLS    = 12'h040;

  localparam logic [31:0] ID_VALUE        = 32'h4C4C5243;

  localparam logic [31:0] CTRL_START      = 32'h1;
  localparam logic [31:0] CTRL_RELEASE    = 32'h2;

  localparam int STATUS_START_PENDING   = 0;
  localparam int STATUS_RELEASE_PENDING = 1;
  localparam int STATUS_ACTIVE          = 2;
  localparam int STATUS_RECEIVED        = 3;
  localparam int STATUS_CORE_RESET      = 4;
  localparam int STATUS_LENGTH_ERROR    = 5;
  localparam int STATUS_BAD_REQUEST     = 6;

  localparam logic [3:0] EVENT_DONE     = 4'b0001;
  localparam logic [3:0] EVENT_ERROR    = 4'b0010;
  localparam logic [3:0] EVENT_ABORTED  = 4'b0100;
  localparam logic [3:0] EVENT_RELEASED = 4'b1000;

  localparam real CLK_DRIVE_NS  = 0.1;
  localparam real HCLK_HALF_NS  = 1.25;
  localparam real HCLK_DRIVE_NS = 0.3;

  // Core outputs are judged from this many clk edges after rst_n falls. rst_n moves away
  // from clk edges, so the synchronizer takes two edges and the stretch register one, and
  // the registered readies are low from the next edge on. ldpc_valid gets one edge more.
  localparam int READY_SETTLE_CYCLES = 3;
  localparam int RESET_SETTLE_CYCLES = 4;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic         clk;
  logic         rst_n;
  logic         sym_valid;
  logic         sym_ready;
  logic [351:0] sym_re;
  logic [7:0]   sym_mask;
  logic         sym_last;
  logic         ldpc_req_valid;
  logic         ldpc_req_ready;
  logic [3:0]   ldpc_req_cb;
  logic         ldpc_valid;
  logic         ldpc_ready;
  logic [383:0] ldpc_llr;
  logic         ldpc_last;
  logic         hclk;
  logic         hresetn;
  logic         hsel;
  logic         hwrite;
  logic         hready;
  logic [11:0]  haddr;
  logic [1:0]   htrans;
  logic [2:0]   hsize;
  logic [2:0]   hburst;
  logic [3:0]   hprot;
  logic [31:0]  hwdata;
  logic         hreadyout;
  logic         hresp;
  logic [31:0]  hrdata;
  logic         irq;
  logic         scan_en;
  logic         test_mode;
  logic [16:0]  scan_in;
  logic [16:0]  scan_out;

  // A second slave shares the bus, so hready follows whichever slave is in its data phase
  logic         other_data_phase;
  logic         other_ready;

  assign hready = other_data_phase ? other_ready : hreadyout;

  llrc_top dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .sym_valid      (sym_valid),
    .sym_ready      (sym_ready),
    .sym_re         (sym_re),
    .sym_mask       (sym_mask),
    .sym_last       (sym_last),
    .ldpc_req_valid (ldpc_req_valid),
    .ldpc_req_ready (ldpc_req_ready),
    .ldpc_req_cb    (ldpc_req_cb),
    .ldpc_valid     (ldpc_valid),
    .ldpc_ready     (ldpc_ready),
    .ldpc_llr       (ldpc_llr),
    .ldpc_last      (ldpc_last),
    .hclk           (hclk),
    .hresetn        (hresetn),
    .hsel           (hsel),
    .hwrite         (hwrite),
    .hready         (hready),
    .haddr          (haddr),
    .htrans         (htrans),
    .hsize          (hsize),
    .hburst         (hburst),
    .hprot          (hprot),
    .hwdata         (hwdata),
    .hreadyout      (hreadyout),
    .hresp          (hresp),
    .hrdata         (hrdata),
    .irq            (irq),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Clocks
  // ==========================================================================

  real    clk_period_ns = 0.941;
  real    clk_high_ns   = 0.470;
  real    clk_low_ns    = 0.471;
  real    hclk_shift_ns = 0.0;
  longint cycle         = 0;
  longint hcycle        = 0;

  // The period is split in whole picoseconds, so that it stays exact
  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    period_ps   = $rtoi(clk_period_ns * 1000.0 + 0.5);
    clk_high_ns = (period_ps / 2) / 1000.0;
    clk_low_ns  = (period_ps - period_ps / 2) / 1000.0;
    clk = 1'b0;
    forever begin
      #(clk_low_ns);
      clk = 1'b1;
      #(clk_high_ns);
      clk = 1'b0;
    end
  end

  // hclk_shift_ns lengthens one low phase, which steps the phase against clk
  initial begin : fabric_clock
    hclk = 1'b0;
    #(0.77);
    forever begin
      hclk = 1'b1;
      #(HCLK_HALF_NS);
      hclk = 1'b0;
      #(HCLK_HALF_NS + hclk_shift_ns);
      hclk_shift_ns = 0.0;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge hclk)
    hcycle <= hcycle + 1;

  // ==========================================================================
  // Verdict
  // ==========================================================================

  string test_name = "";

  function automatic void fail(input string message);
    $display("ERROR: %s (clk cycle %0d, %0t)", message, cycle, $realtime);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  task automatic clk_step;
    @(posedge clk);
    #(CLK_DRIVE_NS);
  endtask

  task automatic clk_wait(input int count);
    repeat (count) @(posedge clk);
    #(CLK_DRIVE_NS);
  endtask

  task automatic hclk_wait(input int count);
    repeat (count) @(posedge hclk);
    #(HCLK_DRIVE_NS);
  endtask

  `include "llrc_tb_model.svh"
  `include "llrc_tb_bus.svh"
  `include "llrc_tb_stream.svh"
  `include "llrc_tb_tests.svh"
  `include "llrc_tb_sweep.svh"

  // ==========================================================================
  // Resets
  // ==========================================================================

  int core_reset_age = 0;

  always @(posedge clk)
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;

  // rst_n is asynchronous, so it is moved at a fraction of the clk period
  task automatic core_reset(input int low_cycles, input real phase);
    @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b0;
    repeat (low_cycles) @(posedge clk);
    #(phase * clk_period_ns);
    rst_n = 1'b1;
  endtask

  // Both resets at once, with every bench driver back at rest
  task automatic reset_all;
    rst_n   = 1'b0;
    hresetn = 1'b0;
    idle_inputs();
    repeat (4) @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b1;
    repeat (16) @(posedge clk);
    #(0.37 * clk_period_ns);
    rst_n = 1'b1;
    clk_wait(2);
    check_reset_outputs();
    shadow_irq_enable = '0;
    wait_core_out_of_reset();
  endtask

  task automatic idle_inputs;
    sym_valid      = 1'b0;
    sym_re         = '0;
    sym_mask       = '0;
    sym_last       = 1'b0;
    ldpc_req_valid = 1'b0;
    ldpc_req_cb    = '0;
    ldpc_ready     = 1'b1;
    hsel           = 1'b0;
    hwrite         = 1'b0;
    haddr          = '0;
    htrans         = TRANS_IDLE;
    hsize          = 3'd2;
    hburst         = '0;
    hprot          = '0;
    hwdata         = '0;
    other_data_phase = 1'b0;
    other_ready    = 1'b1;
  endtask

  task automatic check_reset_outputs;
    if (sym_ready !== 1'b0 || ldpc_req_ready !== 1'b0 || ldpc_valid !== 1'b0)
      fail("core handshake outputs are not low after reset");
    if (hreadyout !== 1'b1 || hresp !== 1'b0 || irq !== 1'b0)
      fail("fabric outputs are not at rest after reset");
  endtask

  // ==========================================================================
  // Output monitors
  // ==========================================================================

  // In reset every core handshake output is low
  always @(posedge clk) begin : reset_monitor
    if (!rst_n && core_reset_age >= READY_SETTLE_CYCLES) begin
      if (sym_ready !== 1'b0)
        fail("sym_ready high during core reset");
      if (ldpc_req_ready !== 1'b0)
        fail("ldpc_req_ready high during core reset");
    end
    if (!rst_n && core_reset_age >= RESET_SETTLE_CYCLES) begin
      if (ldpc_valid !== 1'b0)
        fail("ldpc_valid high during core reset");
    end
  end

  // Control outputs are never unknown once both resets have acted
  bit reset_done = 1'b0;

  always @(posedge clk) begin : known_monitor
    if (reset_done && rst_n) begin
      if ($isunknown({sym_ready, ldpc_req_ready, ldpc_valid}))
        fail("core control output unknown");
      if (ldpc_valid === 1'b1 && $isunknown({ldpc_last, ldpc_llr}))
        fail("ldpc beat unknown");
    end
  end

  always @(posedge hclk) begin : fabric_known_monitor
    if (reset_done && hresetn) begin
      if ($isunknown({hreadyout, hresp, irq}))
        fail("fabric control output unknown");
    end
  end

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  real watchdog_us = 200.0;

  initial begin : watchdog
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
  end

  int seed = 0;

  initial begin : main
    scan_en   = 1'b0;
    test_mode = 1'b0;
    scan_in   = '0;
    rst_n     = 1'b0;
    hresetn   = 1'b0;
    idle_inputs();
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));
    reset_all();
    reset_done = 1'b1;

    if (test_name == "workload")
      test_workload();
    else if (test_name == "modulations")
      test_modulations();
    else if (test_name == "edges")
      test_edges();
    else if (test_name == "backpressure")
      test_backpressure();
    else if (test_name == "ahb")
      test_ahb();
    else if (test_name == "core_reset")
      test_core_reset();
    else if (test_name == "readout_phases")
      test_readout_phases();
    else if (test_name == "requests")
      test_requests();
    else if (test_name == "random")
      test_random();
    else if (test_name == "pipeline")
      test_pipeline();
    else if (test_name == "hub_defects")
      test_hub_defects();
    else if (test_name == "throughput")
      test_throughput();
    else
      fail({"unknown test ", test_name});

    check_outcome_count();
    note($sformatf("%0d readouts, %0d output beats checked, %0d starts", reads_done, beats_checked, starts_counted));
    note($sformatf("first beat bounded in %0d readouts without contention and %0d under the read-port hold",
                   reads_uncontended, reads_held));
    clk_wait(4);
    $display("BENCH PASS");
    $finish;
  end

endmodule
