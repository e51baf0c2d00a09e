// ============================================================================
// llrc_tb_bus.svh : AHB-Lite master and register access tasks
// ============================================================================

  localparam logic [1:0] TRANS_IDLE   = 2'd0;
  localparam logic [1:0] TRANS_BUSY   = 2'd1;
  localparam logic [1:0] TRANS_NONSEQ = 2'd2;
  localparam logic [1:0] TRANS_SEQ    = 2'd3;

  localparam int MAX_TRANSFERS = 16;

  // ==========================================================================
  // Transfer list
  // ==========================================================================

  logic        xfer_sel         [0:MAX_TRANSFERS-1];
  logic [1:0]  xfer_trans       [0:MAX_TRANSFERS-1];
  logic        xfer_write       [0:MAX_TRANSFERS-1];
  logic [11:0] xfer_addr        [0:MAX_TRANSFERS-1];
  logic [2:0]  xfer_size        [0:MAX_TRANSFERS-1];
  logic [2:0]  xfer_burst       [0:MAX_TRANSFERS-1];
  logic [31:0] xfer_wdata       [0:MAX_TRANSFERS-1];
  int          xfer_other_waits [0:MAX_TRANSFERS-1];
  logic [31:0] xfer_rdata       [0:MAX_TRANSFERS-1];
  logic        xfer_error       [0:MAX_TRANSFERS-1];
  int          xfer_waits       [0:MAX_TRANSFERS-1];
  int          xfer_count = 0;
  bit          bus_busy   = 1'b0;

  function automatic void xfer_clear();
    xfer_count = 0;
  endfunction

  function automatic void xfer_add(input logic sel, input logic [1:0] trans, input logic write,
                                   input logic [11:0] address, input logic [2:0] size,
                                   input logic [2:0] burst, input logic [31:0] data);
    xfer_sel[xfer_count]         = sel;
    xfer_trans[xfer_count]       = trans;
    xfer_write[xfer_count]       = write;
    xfer_addr[xfer_count]        = address;
    xfer_size[xfer_count]        = size;
    xfer_burst[xfer_count]       = burst;
    xfer_wdata[xfer_count]       = data;
    xfer_other_waits[xfer_count] = 0;
    xfer_rdata[xfer_count]       = '0;
    xfer_error[xfer_count]       = 1'b0;
    xfer_waits[xfer_count]       = 0;
    xfer_count++;
  endfunction

  // ==========================================================================
  // Pipelined master
  // ==========================================================================

  function automatic void drive_address(input int index);
    if (index < xfer_count) begin
      hsel   = xfer_sel[index];
      htrans = xfer_trans[index];
      hwrite = xfer_write[index];
      haddr  = xfer_addr[index];
      hsize  = xfer_size[index];
      hburst = xfer_burst[index];
      hprot  = 4'($urandom);
    end else begin
      hsel   = 1'b0;
      htrans = TRANS_IDLE;
      hwrite = 1'(($urandom));
      haddr  = 12'($urandom);
      hsize  = 3'd2;
      hburst = 3'd0;
    end
  endfunction

  // Callers take the bus before they fill the transfer list
  task automatic xfer_begin;
    while (bus_busy)
      @(posedge hclk);
    bus_busy = 1'b1;
    xfer_clear();
  endtask

  // Runs the list and frees the bus. With aligned set the caller is just after an
  // hclk edge, so the first address phase goes out in this cycle.
  task automatic xfer_run(input bit aligned);
    bus_aligned = aligned;
    bus_go      = 1'b1;
    wait (!bus_go);
    bus_busy = 1'b0;
  endtask

  // A task is compiled into every caller, so the master runs as one process
  // that the tasks hand their lists to; this keeps the build small.
  bit bus_go      = 1'b0;
  bit bus_aligned = 1'b0;

  initial begin : bus_master
    int address_index;
    int data_index;
    int other_left;
    int guard;
    forever begin
      wait (bus_go);
      if (!bus_aligned) begin
        @(posedge hclk);
        #(HCLK_DRIVE_NS);
      end
      address_index = 0;
      data_index    = -1;
      other_left    = 0;
      guard         = 0;
      drive_address(0);
      while (address_index < xfer_count || data_index >= 0) begin
        @(posedge hclk);
        guard++;
        if (guard > 200)
          fail($sformatf("AHB transfer to 0x%03h never completes", xfer_addr[data_index < 0 ? 0 : data_index]));
        if (hready) begin
          if (data_index >= 0) begin
            xfer_rdata[data_index] = hrdata;
            xfer_error[data_index] = hresp;
          end
          data_index = -1;
          if (address_index < xfer_count) begin
            data_index = address_index;
            address_index++;
          end
          #(HCLK_DRIVE_NS);
          other_data_phase = 1'b0;
          other_ready      = 1'b1;
          if (data_index >= 0) begin
            hwdata = xfer_write[data_index] ? xfer_wdata[data_index] : 32'($urandom);
            if (!xfer_sel[data_index] && xfer_trans[data_index][1]) begin
              other_left       = xfer_other_waits[data_index];
              other_data_phase = 1'b1;
              other_ready      = (other_left == 0);
            end
          end
          drive_address(address_index);
        end else begin
          if (data_index >= 0)
            xfer_waits[data_index]++;
          #(HCLK_DRIVE_NS);
          if (other_data_phase) begin
            other_left--;
            other_ready = (other_left <= 0);
          end
        end
      end
      other_data_phase = 1'b0;
      other_ready      = 1'b1;
      bus_go           = 1'b0;
    end
  end

  // ==========================================================================
  // Single transfers
  // ==========================================================================

  task automatic bus_access(input logic write, input logic [11:0] address, input logic [2:0] size,
                            input logic [31:0] data, output logic [31:0] read_data, output logic error,
                            output int waits);
    xfer_begin();
    xfer_add(1'b1, TRANS_NONSEQ, write, address, size, 3'd0, data);
    xfer_run(1'b0);
    read_data = xfer_rdata[0];
    error     = xfer_error[0];
    waits     = xfer_waits[0];
    if (write && !error)
      shadow_update(address, data);
  endtask

  task automatic bus_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    logic        error;
    int          waits;
    bus_access(1'b1, address, 3'd2, data, read_data, error, waits);
    if (error)
      fail($sformatf("write of 0x%08h to 0x%03h got ERROR", data, address));
  endtask

  task automatic bus_read(input logic [11:0] address, output logic [31:0] data);
    logic error;
    int   waits;
    bus_access(1'b0, address, 3'd2, 32'h0, data, error, waits);
    if (error)
      fail($sformatf("read of 0x%03h got ERROR", address));
  endtask

  task automatic bus_expect(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                            input string what);
    logic [31:0] data;
    bus_read(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: 0x%03h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, value, mask));
  endtask

  // Writes that the design takes are mirrored for the model
  function automatic void shadow_update(input logic [11:0] address, input logic [31:0] data);
    if (address >= ADDR_MODE && address <= 12'h07C)
      shadow_cfg[address[6:2]] = data;
    if (address == ADDR_IRQ_ENABLE)
      shadow_irq_enable = data[3:0];
  endfunction

  task automatic write_case_regs;
    for (int index = 0; index < case_reg_count; index++)
      bus_write(case_regs[2 * index][11:0], case_regs[2 * index + 1]);
  endtask

  // ==========================================================================
  // Status and events
  // ==========================================================================

  int starts_counted   = 0;
  int outcomes_counted = 0;

  task automatic read_status(output logic [31:0] status);
    bus_read(ADDR_STATUS, status);
  endtask

  task automatic wait_status(input int bit_index, input logic value, input int limit_hclk, input string what);
    logic [31:0] status;
    longint      deadline;
    deadline = hcycle + limit_hclk;
    forever begin
      read_status(status);
      if (status[bit_index] === value) begin
        if (bit_index == STATUS_RECEIVED && value)
          block_done_seen = 1'b1;
        break;
      end
      if (hcycle > deadline)
        fail($sformatf("%s: STATUS[%0d] stays %0d (STATUS 0x%02h)", what, bit_index, !value, status[6:0]));
    end
  endtask

  task automatic wait_core_out_of_reset;
    clk_wait(24);
    wait_status(STATUS_CORE_RESET, 1'b0, 400, "core reset does not end");
  endtask

  // Waits for DONE, ERROR or ABORTED; exactly one may be set, it must be one of expected, and
  // it is cleared
  task automatic wait_outcome(input logic [3:0] expected, input int limit_hclk, input string what);
    logic [31:0] events;
    logic [3:0]  outcome;
    longint      deadline;
    deadline = hcycle + limit_hclk;
    forever begin
      bus_read(ADDR_EVENTS, events);
      outcome = events[3:0] & (EVENT_DONE | EVENT_ERROR | EVENT_ABORTED);
      if (outcome != 0)
        break;
      if (hcycle > deadline)
        fail($sformatf("%s: no outcome (EVENTS 0x%01h)", what, events[3:0]));
    end
    if (!$onehot(outcome))
      fail($sformatf("%s: a start ended in more than one outcome (EVENTS 0x%01h)", what, events[3:0]));
    if ((outcome & ~expected) != 0)
      fail($sformatf("%s: outcome 0x%01h, expected 0x%01h", what, outcome, expected));
    outcomes_counted++;
    if (outcome == EVENT_DONE)
      block_done_seen = 1'b1;
    check_irq(events[3:0], what);
    bus_write(ADDR_EVENTS, {28'd0, outcome});
  endtask

  // Waits until every bit of mask is set in EVENTS, and leaves them set
  task automatic wait_events(input logic [3:0] mask, input int limit_hclk, input string what);
    logic [31:0] events;
    longint      deadline;
    deadline = hcycle + limit_hclk;
    forever begin
      bus_read(ADDR_EVENTS, events);
      if ((events[3:0] & mask) == mask)
        break;
      if (hcycle > deadline)
        fail($sformatf("%s: EVENTS 0x%01h, waiting for 0x%01h", what, events[3:0], mask));
    end
  endtask

  // irq is registered, so it is judged two hclk cycles after the events were read
  task automatic check_irq(input logic [3:0] events, input string what);
    hclk_wait(2);
    if (irq !== |(events & shadow_irq_enable))
      fail($sformatf("%s: irq is %0d with EVENTS 0x%01h and IRQ_ENABLE 0x%01h", what, irq, events, shadow_irq_enable));
  endtask

  // Every accepted start has had exactly one outcome
  task automatic check_outcome_count;
    if (starts_counted != outcomes_counted)
      fail($sformatf("%0d starts but %0d outcomes", starts_counted, outcomes_counted));
  endtask

  // ==========================================================================
  // Block control
  // ==========================================================================

  // START of valid descriptors; with active set no block is running, so it is taken at once
  task automatic write_start(input bit active);
    if (!descriptors_valid())
      fail("write_start: descriptors are not valid");
    if (active) begin
      sym_allowed = 1'b1;
      req_allowed = 1'b1;
      forget_block();
    end
    bus_write(ADDR_CTRL, CTRL_START);
    starts_counted++;
  endtask

  task automatic wait_released(input string what);
    logic [31:0] events;
    longint      deadline;
    deadline = hcycle + 2000;
    forever begin
      bus_read(ADDR_EVENTS, events);
      if (events[3])
        break;
      if (hcycle > deadline)
        fail($sformatf("%s: RELEASED never set", what));
    end
    if (events[2:0] != 0)
      fail($sformatf("%s: release came with EVENTS 0x%01h", what, events[3:0]));
    req_allowed = sym_allowed;
    forget_block();
    bus_write(ADDR_EVENTS, {28'd0, EVENT_RELEASED});
    wait_status(STATUS_RELEASE_PENDING, 1'b0, 200, what);
  endtask

  task automatic release_block(input string what);
    bus_write(ADDR_CTRL, CTRL_RELEASE);
    wait_released(what);
    wait_status(STATUS_ACTIVE, 1'b0, 200, {what, ": block still active after release"});
  endtask

  // ==========================================================================
  // Response monitor
  // ==========================================================================

  // ERROR takes two cycles: hresp with hreadyout low, then with hreadyout high
  logic error_first_cycle = 1'b0;

  always @(posedge hclk) begin : response_monitor
    if (!hresetn || !reset_done) begin
      error_first_cycle = 1'b0;
    end else if (hresp && !hreadyout) begin
      if (error_first_cycle)
        fail("ERROR response holds hreadyout low for more than one cycle");
      error_first_cycle = 1'b1;
    end else if (hresp) begin
      if (!error_first_cycle)
        fail("ERROR response without its first cycle");
      error_first_cycle = 1'b0;
    end else begin
      if (error_first_cycle)
        fail("ERROR response dropped after its first cycle");
      error_first_cycle = 1'b0;
    end
  end
