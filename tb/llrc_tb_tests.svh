// ============================================================================
// llrc_tb_tests.svh : test sequences selected by +test=NAME
// ============================================================================
// Seen to fail: the ahb run on a copy of llrc_regs.sv without the Ncb - F
// check, and the backpressure run on a tile whose almost-full room has bit 3
// stuck at 1 (dense_resume at 170 beats).

  // ==========================================================================
  // Common sequences
  // ==========================================================================

  string list_items [$];

  // "a,b,c" into list_items
  function automatic void split_list(input string text);
    int start;
    list_items.delete();
    start = 0;
    for (int index = 0; index <= text.len(); index++) begin
      if (index == text.len() || text.getc(index) == ",") begin
        if (index > start)
          list_items.push_back(text.substr(start, index - 1));
        start = index + 1;
      end
    end
  endfunction

  // Case list of a run: +cases=a,b overrides the default
  function automatic void case_list(input string fallback);
    string text;
    if (!$value$plusargs("cases=%s", text))
      text = fallback;
    split_list(text);
  endfunction

  task automatic check_received(input string what);
    logic [31:0] status;
    read_status(status);
    if (status[STATUS_START_PENDING] || status[STATUS_RELEASE_PENDING] || !status[STATUS_ACTIVE] ||
        !status[STATUS_RECEIVED] || status[STATUS_CORE_RESET] || status[STATUS_BAD_REQUEST])
      fail($sformatf("%s: STATUS 0x%02h after DONE", what, status[6:0]));
    if (status[STATUS_LENGTH_ERROR] !== model_length_error)
      fail($sformatf("%s: LENGTH_ERROR is %0d, expected %0d", what, status[STATUS_LENGTH_ERROR], model_length_error));
  endtask

  task automatic setup_block;
    write_case_regs();
    prepare_model(case_beat_count);
    take_block_geometry();
  endtask

  // One block from its descriptors to its release
  task automatic run_block(input int pattern, input string what);
    setup_block();
    write_start(1'b1);
    stream_case();
    wait_outcome(EVENT_DONE, 4000, what);
    check_received(what);
    ready_mode = pattern;
    read_all_blocks();
    ready_mode = 0;
    release_block(what);
  endtask

  task automatic run_named_case(input string name, input int pattern);
    load_case(name);
    run_block(pattern, name);
  endtask

  task automatic reset_between;
    reset_all();
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
  endtask

  // ==========================================================================
  // Sustained 64QAM workload and figures
  // ==========================================================================

  task automatic test_workload;
    string  name;
    longint cycles;
    longint start_cycle;
    int     worst;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    load_case(name);
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    setup_block();
    if (cfg_qm != 6)
      note("the workload is not 64QAM");

    // input phase, sym_valid held high throughout
    stream_valid_percent = 100;
    start_cycle = cycle;
    write_start(1'b1);
    stream_case();
    cycles = stream_last_cycle - stream_first_cycle + 1;
    if (stream_llrs != model_llrs)
      fail($sformatf("%0d LLRs accepted, %0d offered", stream_llrs, model_llrs));
    note($sformatf("start to first beat %0d cycles, input phase %0d cycles for %0d LLRs",
                   stream_first_cycle - start_cycle, cycles, stream_llrs));
    wait_outcome(EVENT_DONE, 4000, name);
    check_received(name);

    // uncontended readouts
    worst = 0;
    for (int cb = 0; cb < blk_cb_count; cb++) begin
      read_block(cb);
      if (read_latency_last > worst)
        worst = read_latency_last;
    end
    release_block(name);

    $display("FIGURE llrs_per_100_cycles %0d", (100 * stream_llrs) / cycles);
    $display("FIGURE readout_cycles %0d", worst);
  endtask

  // ==========================================================================
  // Modulations, TBoMS, repetition and edges
  // ==========================================================================

  // Case tboms8 takes eight slots on cycled redundancy versions, read out under random
  // backpressure like qam16
  task automatic test_modulations;
    case_list("qpsk,qam16,qam256,tboms8");
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    foreach (list_items[index]) begin
      if (index != 0)
        reset_between();
      ready_percent = (list_items[index] == "tboms8") ? 70 : 50;
      run_named_case(list_items[index], (index % 2 == 1) ? 1 : 0);
    end
  endtask

  task automatic test_edges;
    case_list("repetition,edges");
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    foreach (list_items[index])
      run_named_case(list_items[index], 0);

    // early sym_last, then a slot without sym_last
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS + 3 * r;
    build_case("early_last", 1, 1, 4, 200, 8, 2, 2, 1, 8'h00, 90, 0, -1);
    run_block(0, "early_last");
    build_case("missing_last", 1, 1, 4, 200, 8, 2, 2, 1, 8'h00, 90, -1, 0);
    run_block(0, "missing_last");

    // code-block edges inside beats, filler and cycled RVs; LENGTH_ERROR clears at the start
    synth_symbols[0] = 115;
    synth_symbols[1] = 115;
    synth_symbols[2] = 130;
    build_case("crossing", 2, 0, 8, 528, 24, 3, 2, 2, 8'b00_10_11_01, 85, -1, -1);
    stream_valid_percent = 60;
    stream_tail_cycles   = 4;
    run_block(0, "crossing");
    stream_valid_percent = 100;
    stream_tail_cycles   = 0;

    // One beat in sixteen cycles at 256QAM, with crossing beats, an early and a missing sym_last.
    // No FIFO nears its threshold of DEPTH - RESERVE (12) words here. A row gets one word per
    // beat and two more at each break, and a row segment of at least 108 LLRs (14 beats, 224
    // cycles) has at most three breaks. An arbiter grants a waiting source within eight cycles,
    // so each FIFO drains 28 words in the 224 cycles that bring it at most 20.
    synth_symbols[0] = 115;
    synth_symbols[1] = 115;
    synth_symbols[2] = 130;
    build_case("sparse", 3, 1, 8, 400, 16, 3, 2, 2, 8'b00_10_11_01, 90, 1, 2);
    stream_gap_cycles  = 15;
    stream_ready_watch = 1'b1;
    run_block(0, "sparse");
    stream_gap_cycles  = 0;
    stream_ready_watch = 1'b0;

    // 256QAM on short buffers with FS and Ncb off the word grid, in all 16 code blocks. A jump
    // that falls just after a word boundary completes two words in one beat, so the FIFO entries
    // of every row take words on their second write port.
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS + (2 * r) % 9;
    build_case("jumps256", 3, 1, 4, 141, 7, 16, 2, 2, 8'b00_00_10_00, 95, -1, -1);
    run_block(0, "jumps256");

    // Row 7 ends code block 7 and starts code block 8 on the same indices 254 to 261, across
    // FS = 257. The last beat completes four words with its flush, so two words still wait in the
    // stream engine when the next beat completes three, and the third of these (local address
    // 121) is held in the engine's last occupied place.
    synth_symbols[0]  = 160;
    synth_symbols[1]  = 160;
    synth_symbols[2]  = 160;
    synth_symbols[3]  = 152;
    synth_symbols[4]  = 128;
    synth_symbols[5]  = 128;
    synth_symbols[6]  = 136;
    synth_symbols[7]  = 120;
    synth_symbols[8]  = 136;
    synth_symbols[9]  = 152;
    synth_symbols[10] = 160;
    synth_symbols[11] = 120;
    synth_symbols[12] = 112;
    build_case("held_words", 3, 0, 29, 873, 323, 13, 1, 2, 8'b00_10_11_11, 100, -1, -1);
    run_block(0, "held_words");

    // E above Ncb wraps the buffer within one slot
    synth_symbols[0] = 150;
    synth_symbols[1] = 133;
    build_case("wrap", 0, 1, 4, 120, 0, 2, 1, 2, 8'b0000_1110, 100, -1, -1);
    run_block(0, "wrap");

    // eight transmissions of eight slots, the most that a block holds
    synth_symbols[0] = MIN_SYMBOLS;
    build_case("max_slots", 0, 1, 4, 200, 8, 1, 8, 8, 8'b01_11_10_00, 90, -1, -1);
    run_block(0, "max_slots");

    // every code block that the store holds
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS;
    build_case("store_full", 3, 1, 48, 2048, 0, 16, 1, 1, 8'h00, 100, -1, -1);
    run_block(0, "store_full");
  endtask

  // ==========================================================================
  // Output backpressure
  // ==========================================================================

  task automatic test_backpressure;
    string name;
    int    resume;
    if (!$value$plusargs("case=%s", name))
      name = "workload";
    load_case(name);
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    setup_block();
    write_start(1'b1);
    stream_case();
    wait_outcome(EVENT_DONE, 4000, name);
    check_received(name);

    // every pattern over every code block
    for (int pass = 0; pass < 2; pass++) begin
      for (int cb = 0; cb < blk_cb_count; cb++) begin
        ready_mode    = 1 + (cb + 3 * pass) % 5;
        ready_hold    = 1 + $urandom_range(3);
        ready_period  = 2 + $urandom_range(3);
        ready_percent = 30 + $urandom_range(50);
        read_block(cb);
      end
    end

    // one zero beat for a code block beyond CB_COUNT
    if (blk_cb_count < 16) begin
      ready_mode = 2;
      read_block(blk_cb_count + $urandom_range(15 - blk_cb_count));
      bus_expect(ADDR_STATUS, 32'h1 << STATUS_BAD_REQUEST, 32'h1 << STATUS_BAD_REQUEST, "BAD_REQUEST after cb >= CB_COUNT");
      ready_mode = 1;
      read_block(0);
    end
    ready_mode = 0;
    release_block(name);

    // a long stall on the first beat of a readout while later code blocks combine
    for (int block = 0; block < 3; block++)
      long_stall_block(MIN_SYMBOLS + 7 * block, 300);
    dense_stall_block();
    if ($value$plusargs("dense_resume=%d", resume)) begin
      dense_resume_block(resume);
    end else begin
      dense_resume_block(DENSE_RESUME_FULL);
      dense_resume_block(DENSE_RESUME_LATE);
    end
  endtask

  // Case dense holds 21 words of one row in the 14 beats of one round trip, the most that the
  // descriptor limits allow and exactly what RESERVE covers. Code block 0 is requested some
  // beats into the last slot (+dense_at=N) and its first beat is held off for 300 cycles, so
  // no word is granted and the FIFOs fill to the almost-full threshold and the words in
  // flight. Code blocks 8 to 15 lie at local addresses 72 to 143.
  task automatic dense_stall_block;
    int    target;
    int    offset;
    string what;
    if (!$value$plusargs("dense_at=%d", offset))
      offset = DENSE_REQUEST_BEAT;
    what = "dense";
    load_case(what);
    setup_block();
    write_start(1'b1);
    fork
      stream_case();
      begin
        wait (stream_running && stream_index >= slot_first_beat[model_slots - 1] + offset);
        target     = reads_accepted + 1;
        ready_mode = 2;
        ready_hold = 300;
        request_readout(0, 4000);
        wait (ldpc_valid === 1'b1);
        if (!stream_running)
          fail({what, ": the input ended before the stalled readout began"});
        wait_readouts(target, 20 * blk_beats + 700);
        ready_mode = 0;
      end
    join
    wait_outcome(EVENT_DONE, 4000, what);
    check_received(what);
    read_all_blocks();
    release_block(what);
  endtask

  // Case dense with its input paused in the last slot until every FIFO has drained, and resumed
  // (+dense_resume=N beats into the slot) while a held readout of code block 0 keeps every grant
  // back. The FIFOs fill from empty, so the resume beat alone sets which words are in flight when
  // the almost-full flag rises. DENSE_RESUME_FULL fills one FIFO to DEPTH - 2 entries, the most
  // seen. At DENSE_RESUME_LATE a flag that rises a few words late overflows a FIFO.
  task automatic dense_resume_block(input int resume);
    int    first;
    int    target;
    string what;
    what = "dense_resume";
    load_case("dense");
    setup_block();
    write_start(1'b1);
    first = slot_first_beat[model_slots - 1] + resume;
    stream_beats(0, first);
    sym_allowed = 1'b1;
    clk_wait(100);
    target     = reads_accepted + 1;
    ready_mode = 2;
    ready_hold = 300;
    request_readout(0, 4000);
    clk_wait(4);
    fork
      stream_beats(first, case_beat_count - first);
      begin
        wait_readouts(target, 20 * blk_beats + 700);
        ready_mode = 0;
      end
    join
    wait_outcome(EVENT_DONE, 4000, what);
    check_received(what);
    read_all_blocks();
    release_block(what);
  endtask

  // The read-port hold stays on through the stall, so no word is granted and the FIFOs fill up
  // to the almost-full threshold and the words still in flight. Code block 0 is requested at the
  // start of the last slot and waits there until it is readable.
  task automatic long_stall_block(input int first_symbols, input int stall_cycles);
    int    target;
    string what;
    what = $sformatf("long_stall_%0d", first_symbols);
    synth_symbols[0] = first_symbols;
    for (int r = 1; r < 16; r++)
      synth_symbols[r] = 120 + 3 * r;
    build_case(what, 3, 1, 24, 1200, 24, 4, 1, 2, 8'b01_11_10_00, 100, -1, -1);
    setup_block();
    write_start(1'b1);
    fork
      stream_case();
      begin
        wait (stream_running && stream_index >= slot_first_beat[model_slots - 1]);
        target     = reads_accepted + 1;
        ready_mode = 2;
        ready_hold = stall_cycles;
        request_readout(0, 4000);
        wait (ldpc_valid === 1'b1);
        if (!stream_running)
          fail({what, ": the input ended before the stalled readout began"});
        wait_readouts(target, 20 * blk_beats + 400 + stall_cycles);
        ready_mode = 0;
      end
    join
    wait_outcome(EVENT_DONE, 4000, what);
    check_received(what);
    read_all_blocks();
    release_block(what);
  endtask

  // ==========================================================================
  // AHB-Lite slave
  // ==========================================================================

  // Transfers in the first hclk cycle after hresetn rises: a write, then its read-back
  // Transfers while hresetn is low are ignored, with hreadyout high and hresp low. The
  // write to CFG_SYMBOLS(15) and the byte write below must leave no trace.
  task automatic fabric_reset_then_access(input int delay_hclk, input logic [11:0] address, input logic [31:0] data,
                                          input string what);
    logic [31:0] kept;
    kept = shadow_cfg[ADDR_SYMBOLS[6:2] + 15];
    xfer_begin();
    repeat (delay_hclk) @(posedge hclk);
    @(posedge hclk);
    #(HCLK_DRIVE_NS);
    hresetn = 1'b0;
    hsel    = 1'b1;
    htrans  = TRANS_NONSEQ;
    hwrite  = 1'b1;
    haddr   = ADDR_SYMBOLS + 12'h03C;
    hsize   = 3'd2;
    for (int step = 0; step < 3; step++) begin
      @(posedge hclk);
      if (hreadyout !== 1'b1 || hresp !== 1'b0)
        fail({what, ": transfer answered while hresetn is low"});
      #(HCLK_DRIVE_NS);
      hwdata = kept ^ 32'h0001_5A5A;
      hsize  = (step == 0) ? 3'd0 : 3'd2;
    end
    hsel     = 1'b0;
    htrans   = TRANS_IDLE;
    hresetn  = 1'b1;
    shadow_irq_enable = '0;
    xfer_add(1'b1, TRANS_NONSEQ, 1'b1, address, 3'd2, 3'd0, data);
    xfer_add(1'b1, TRANS_NONSEQ, 1'b0, address, 3'd2, 3'd0, 32'h0);
    xfer_add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_SYMBOLS + 12'h03C, 3'd2, 3'd0, 32'h0);
    xfer_run(1'b1);
    if (xfer_error[0] || xfer_error[1])
      fail({what, ": ERROR on the first transfers after hresetn"});
    if (xfer_waits[0] > 5)
      fail($sformatf("%s: %0d wait states on the first write after hresetn", what, xfer_waits[0]));
    if (xfer_rdata[1] !== data)
      fail($sformatf("%s: wrote 0x%08h in the first cycle after hresetn, read 0x%08h", what, data, xfer_rdata[1]));
    if (xfer_rdata[2][16:0] !== kept[16:0])
      fail($sformatf("%s: a write during hresetn changed CFG_SYMBOLS(15) to 0x%05h", what, xfer_rdata[2][16:0]));
    reset_waits = xfer_waits[0];
    shadow_update(address, data);
  endtask

  int reset_waits = 0;

  // START, then a fabric reset delay_hclk cycles later. The core copies the descriptors only
  // while hresetn is low, so the write in the first cycle after it never reaches the block.
  task automatic start_then_fabric_reset(input int delay_hclk, output bit taken);
    logic [31:0] status;
    logic [31:0] scramble;
    scramble    = shadow_cfg[ADDR_SCRAMBLE[6:2]];
    sym_allowed = 1'b1;
    req_allowed = 1'b1;
    bus_write(ADDR_CTRL, CTRL_START);
    fabric_reset_then_access(delay_hclk, ADDR_SCRAMBLE, scramble ^ 32'h2468_ACE1,
                             $sformatf("fabric reset %0d hclk after START", delay_hclk));
    hclk_wait(12);
    read_status(status);
    taken = status[STATUS_ACTIVE];
    note($sformatf("fabric reset %0d hclk after START: %0d wait states after it, start %s", delay_hclk,
                   reset_waits, taken ? "taken by the core" : "withdrawn"));
    if (status[STATUS_START_PENDING])
      fail($sformatf("fabric reset %0d hclk after START: START_PENDING survives the reset", delay_hclk));
    check_cfg_readback("descriptors after a fabric reset right after START");
    if (taken) begin
      stream_case();
      wait_status(STATUS_RECEIVED, 1'b1, 4000, "block started across a fabric reset");
      read_all_blocks();
      hclk_wait(20);
      bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "DONE of a block started before a fabric reset");
      release_block("block started across a fabric reset");
    end else begin
      sym_allowed = 1'b0;
      req_allowed = 1'b0;
      clk_wait(300);
      bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "start withdrawn by a fabric reset");
    end
    bus_write(ADDR_SCRAMBLE, scramble);
  endtask

  // A transfer that must get the two-cycle ERROR and change nothing
  task automatic expect_bus_error(input logic write, input logic [11:0] address, input logic [2:0] size, input string what);
    logic [31:0] data;
    logic        error;
    int          waits;
    bus_access(write, address, size, 32'h0000_0013, data, error, waits);
    if (!error)
      fail($sformatf("%s: %s of 0x%03h with hsize %0d got OKAY", what, write ? "write" : "read", address, size));
    if (waits != 1)
      fail($sformatf("%s: ERROR response took %0d cycles", what, waits + 1));
  endtask

  task automatic check_cfg_readback(input string what);
    bus_expect(ADDR_MODE,     32'h0707_0F13, shadow_cfg[ADDR_MODE[6:2]],     what);
    bus_expect(ADDR_LIFT,     32'h7FFF_01FF, shadow_cfg[ADDR_LIFT[6:2]],     what);
    bus_expect(ADDR_FILLER,   32'h0000_3FFF, shadow_cfg[ADDR_FILLER[6:2]],   what);
    bus_expect(ADDR_RV,       32'h0000_00FF, shadow_cfg[ADDR_RV[6:2]],       what);
    bus_expect(ADDR_SCRAMBLE, 32'h7FFF_FFFF, shadow_cfg[ADDR_SCRAMBLE[6:2]], what);
    for (int r = 0; r < 16; r++)
      bus_expect(ADDR_SYMBOLS + 12'(4 * r), 32'h0001_FFFF, shadow_cfg[ADDR_SYMBOLS[6:2] + r], what);
  endtask

  // START of invalid descriptors: ERROR at once and nothing else
  task automatic expect_start_error(input string what);
    if (descriptors_valid())
      fail({what, ": the testbench takes these descriptors as valid"});
    start_error(what);
  endtask

  // As expect_start_error, for descriptors that break exactly one rule
  task automatic expect_rule_error(input string what);
    if (broken_rules() != 1)
      fail($sformatf("%s: the descriptors break %0d rules, not one", what, broken_rules()));
    start_error(what);
  endtask

  task automatic start_error(input string what);
    bus_write(ADDR_CTRL, CTRL_START);
    starts_counted++;
    wait_outcome(EVENT_ERROR, 0, what);
    bus_expect(ADDR_STATUS, 32'h7, 32'h0, {what, ": STATUS after an invalid start"});
  endtask

  task automatic test_ahb;
    logic [11:0] rw_address [0:20];
    logic [31:0] rw_mask    [0:20];
    logic [31:0] patterns   [0:4];
    logic [31:0] data;
    logic [31:0] status;
    logic [31:0] old_scramble;
    logic        error;
    int          waits;
    string       bad_text;
    bit          taken;
    int          taken_count;
    int          target;

    // reset values, and the first cycle after hresetn
    bus_expect(ADDR_ID,         32'hFFFF_FFFF, ID_VALUE, "ID");
    bus_expect(ADDR_CTRL,       32'hFFFF_FFFF, 32'h0,    "CTRL reads zero");
    bus_expect(ADDR_STATUS,     32'h0000_007F, 32'h0,    "STATUS after reset");
    bus_expect(ADDR_EVENTS,     32'h0000_000F, 32'h0,    "EVENTS after reset");
    bus_expect(ADDR_IRQ_ENABLE, 32'h0000_000F, 32'h0,    "IRQ_ENABLE after reset");

    // descriptors are undefined until written, and the next step checks that one keeps its value
    bus_write(ADDR_SYMBOLS + 12'h03C, 32'h0001_2345);
    fabric_reset_then_access(0, ADDR_RV, 32'h0000_00A5, "idle fabric reset");

    // read and write rules of every register
    rw_address[0] = ADDR_IRQ_ENABLE;
    rw_mask[0]    = 32'h0000_000F;
    rw_address[1] = ADDR_MODE;
    rw_mask[1]    = 32'h0707_0F13;
    rw_address[2] = ADDR_LIFT;
    rw_mask[2]    = 32'h7FFF_01FF;
    rw_address[3] = ADDR_FILLER;
    rw_mask[3]    = 32'h0000_3FFF;
    rw_address[4] = ADDR_RV;
    rw_mask[4]    = 32'h0000_00FF;
    rw_address[5] = ADDR_SCRAMBLE;
    rw_mask[5]    = 32'h7FFF_FFFF;
    for (int r = 0; r < 15; r++) begin
      rw_address[6 + r] = ADDR_SYMBOLS + 12'(4 * r);
      rw_mask[6 + r]    = 32'h0001_FFFF;
    end
    patterns[0] = 32'hFFFF_FFFF;
    patterns[1] = 32'h0000_0000;
    patterns[2] = 32'hA5A5_A5A5;
    patterns[3] = 32'h5A5A_5A5A;
    patterns[4] = $urandom;
    for (int p = 0; p < 5; p++) begin
      for (int index = 0; index < 21; index++)
        bus_write(rw_address[index], patterns[p] ^ 32'(index));
      for (int index = 0; index < 21; index++)
        bus_expect(rw_address[index], rw_mask[index], patterns[p] ^ 32'(index), "register read-back");
    end
    bus_write(ADDR_IRQ_ENABLE, 32'h0);
    bus_access(1'b1, ADDR_ID, 3'd2, 32'h0, data, error, waits);
    bus_expect(ADDR_ID, 32'hFFFF_FFFF, ID_VALUE, "ID after a write");
    bus_access(1'b1, ADDR_STATUS, 3'd2, 32'h7F, data, error, waits);
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after a write");
    bus_write(ADDR_CTRL, 32'hFFFF_FFFC);
    bus_expect(ADDR_CTRL, 32'hFFFF_FFFF, 32'h0, "CTRL reads zero");
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after CTRL without action bits");

    // EVENTS and irq, from a release with no block
    bus_write(ADDR_CTRL, CTRL_RELEASE);
    wait_events(EVENT_RELEASED, 200, "release without a block");
    bus_expect(ADDR_EVENTS, 32'hF, EVENT_RELEASED, "RELEASED without a block");
    wait_status(STATUS_RELEASE_PENDING, 1'b0, 100, "release without a block");
    bus_write(ADDR_IRQ_ENABLE, 32'h7);
    check_irq(EVENT_RELEASED, "irq masked");
    bus_write(ADDR_IRQ_ENABLE, 32'h8);
    check_irq(EVENT_RELEASED, "irq enabled");
    bus_write(ADDR_EVENTS, 32'h7);
    bus_expect(ADDR_EVENTS, 32'hF, EVENT_RELEASED, "EVENTS after writing zeros over it");
    bus_write(ADDR_EVENTS, 32'h8);
    bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "EVENTS after write-one-to-clear");
    check_irq(4'h0, "irq after clear");

    // ERROR responses: size and address
    bus_write(ADDR_RV, 32'h0000_0042);
    for (int size = 0; size < 8; size++) begin
      if (size == 2)
        continue;
      expect_bus_error(1'b1, ADDR_RV, 3'(size), "hsize");
      expect_bus_error(1'b0, ADDR_RV, 3'(size), "hsize");
      expect_bus_error(1'b1, ADDR_CTRL, 3'(size), "hsize");
    end
    bus_expect(ADDR_RV, 32'hFF, 32'h42, "RV after refused writes");
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after refused CTRL writes");
    bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "EVENTS after refused CTRL writes");
    expect_unmapped();

    // error inside a pipelined sequence
    xfer_begin();
    xfer_add(1'b1, TRANS_NONSEQ, 1'b1, ADDR_RV,  3'd2, 3'd0, 32'h33);
    xfer_add(1'b1, TRANS_NONSEQ, 1'b1, 12'h014,  3'd2, 3'd0, 32'h44);
    xfer_add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_RV,  3'd2, 3'd0, 32'h0);
    xfer_run(1'b0);
    if (xfer_error[0] || !xfer_error[1] || xfer_error[2] || xfer_rdata[2][7:0] !== 8'h33)
      fail("pipelined transfers around an ERROR response");
    shadow_update(ADDR_RV, 32'h33);

    // IDLE and BUSY: zero-wait OKAY, no effect
    xfer_begin();
    xfer_add(1'b1, TRANS_IDLE, 1'b1, ADDR_RV, 3'd2, 3'd0, 32'h55);
    xfer_add(1'b1, TRANS_BUSY, 1'b1, ADDR_RV, 3'd2, 3'd1, 32'h66);
    xfer_add(1'b1, TRANS_IDLE, 1'b0, 12'h014, 3'd0, 3'd0, 32'h0);
    xfer_run(1'b0);
    for (int index = 0; index < 3; index++)
      if (xfer_error[index] || xfer_waits[index] != 0)
        fail("IDLE or BUSY transfer not answered with a zero-wait OKAY");
    bus_expect(ADDR_RV, 32'hFF, 32'h33, "RV after IDLE and BUSY transfers");

    // another slave's wait states, and a transfer with hsel low
    xfer_begin();
    xfer_add(1'b0, TRANS_NONSEQ, 1'b1, ADDR_RV,       3'd2, 3'd0, 32'h77);
    xfer_other_waits[0] = 3;
    xfer_add(1'b1, TRANS_NONSEQ, 1'b1, ADDR_SCRAMBLE, 3'd2, 3'd0, 32'h0BAD_CAFE);
    xfer_add(1'b0, TRANS_NONSEQ, 1'b1, ADDR_FILLER,   3'd2, 3'd0, 32'h0);
    xfer_other_waits[2] = 2;
    xfer_add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_SCRAMBLE, 3'd2, 3'd0, 32'h0);
    xfer_run(1'b0);
    if (xfer_error[1] || xfer_error[3] || xfer_rdata[3] !== 32'h0BAD_CAFE)
      fail("transfer after another slave's wait states");
    shadow_update(ADDR_SCRAMBLE, 32'h0BAD_CAFE);
    bus_expect(ADDR_RV, 32'hFF, 32'h33, "RV after a transfer to another slave");
    check_cfg_readback("descriptors after transfers with hsel low");

    // bursts, one with BUSY inside
    xfer_begin();
    for (int r = 0; r < 4; r++)
      xfer_add(1'b1, (r == 0) ? TRANS_NONSEQ : TRANS_SEQ, 1'b1, ADDR_SYMBOLS + 12'(4 * r), 3'd2, 3'd3, 32'(100 + r));
    xfer_add(1'b1, TRANS_NONSEQ, 1'b1, ADDR_SYMBOLS + 12'd16, 3'd2, 3'd1, 32'd200);
    xfer_add(1'b1, TRANS_BUSY,   1'b1, ADDR_SYMBOLS + 12'd20, 3'd2, 3'd1, 32'd999);
    xfer_add(1'b1, TRANS_SEQ,    1'b1, ADDR_SYMBOLS + 12'd20, 3'd2, 3'd1, 32'd201);
    xfer_run(1'b0);
    xfer_begin();
    for (int r = 0; r < 6; r++)
      xfer_add(1'b1, (r == 0) ? TRANS_NONSEQ : TRANS_SEQ, 1'b0, ADDR_SYMBOLS + 12'(4 * r), 3'd2, 3'd1, 32'h0);
    xfer_run(1'b0);
    for (int r = 0; r < 6; r++)
      if (xfer_error[r] || xfer_rdata[r][16:0] !== 17'((r < 4) ? 100 + r : 196 + r))
        fail($sformatf("burst read-back of CFG_SYMBOLS(%0d): 0x%08h", r, xfer_rdata[r]));
    for (int r = 0; r < 6; r++)
      shadow_update(ADDR_SYMBOLS + 12'(4 * r), 32'((r < 4) ? 100 + r : 196 + r));

    // invalid descriptors, one rule at a time, on BG2 with Zc = 4 (FE = 32, N = 200), F = 8
    // and Ncb = 200 (L = 192). An F that is not below K - 2Zc leaves FS at 0, and Zc below 2
    // leaves N below MIN_LENGTH, so those two rules are only met together with another.
    build_small_case(2, 1);
    write_case_regs();
    bus_write(ADDR_LIFT, {1'b0, 15'd201, 7'd0, 9'd4});
    expect_rule_error("Ncb above N");
    bus_write(ADDR_LIFT, {1'b0, 15'd135, 7'd0, 9'd16});
    expect_rule_error("Ncb - FE below 8");
    bus_write(ADDR_LIFT, {1'b0, 15'd200, 7'd0, 9'd4});
    bus_write(ADDR_FILLER, 32'd32);
    expect_start_error("F not below K - 2Zc");
    bus_write(ADDR_FILLER, 32'd25);
    expect_rule_error("FS below 8");
    bus_write(ADDR_FILLER, 32'd8);
    bus_write(ADDR_SYMBOLS + 12'd4, 32'(MIN_SYMBOLS - 1));
    expect_rule_error("SYMBOLS one below its limit");
    bus_write(ADDR_SYMBOLS + 12'd4, 32'(MIN_SYMBOLS));
    bus_write(ADDR_LIFT, {1'b0, 15'(MIN_LENGTH + 7), 7'd0, 9'd4});
    expect_rule_error("L one below its limit");

    // 16 buffers of L = 18 (BG1, Zc = 23, Ncb = 469, F = 451), on which a request FIFO
    // overflowed while L was not checked
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS + (3 * r) % 7;
    build_case("short_buffers", 3, 0, 23, 469, 451, 16, 1, 2, 8'b01_11_10_00, 100, -1, -1);
    write_case_regs();
    expect_rule_error("buffers of L = 18");
    build_small_case(2, 1);
    write_case_regs();
    bus_write(ADDR_LIFT, {1'b0, 15'd50, 7'd0, 9'd1});
    bus_write(ADDR_FILLER, 32'd0);
    expect_start_error("Zc below 2");
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS;
    build_case("store_over", 0, 1, 48, 2112, 0, 16, 1, 1, 8'h00, 100, -1, -1);
    write_case_regs();
    expect_rule_error("code blocks beyond the store");

    // both limits met exactly (Ncb = MIN_LENGTH + 8 and F = 8) run to DONE
    build_case("limits", 2, 1, 4, MIN_LENGTH + 8, 8, 2, 1, 1, 8'h00, 100, -1, -1);
    write_case_regs();
    if (broken_rules() != 0 || geo_len != MIN_LENGTH || cfg_symbols[1] != MIN_SYMBOLS)
      fail("the block at the descriptor limits is not built at them");
    run_block(0, "limits");
    if (!$value$plusargs("bad=%s", bad_text))
      bad_text = "bad_ncb,bad_filler,bad_tail,bad_store,bad_symbols,bad_symbols_limit,bad_length,bad_zc";
    split_list(bad_text);
    foreach (list_items[index]) begin
      load_case(list_items[index]);
      write_case_regs();
      expect_start_error(list_items[index]);
    end

    // a pending start: descriptor writes refused, a second START ignored
    bus_write(ADDR_IRQ_ENABLE, 32'h1);
    build_small_case(2, 1);
    setup_block();
    write_start(1'b1);
    stream_case();
    wait_outcome(EVENT_DONE, 4000, "first block");
    bus_write(ADDR_CTRL, CTRL_START);
    starts_counted++;
    bus_write(ADDR_CTRL, CTRL_START);
    read_status(status);
    if (!status[STATUS_START_PENDING] || !status[STATUS_ACTIVE] || !status[STATUS_RECEIVED])
      fail($sformatf("STATUS 0x%02h with a start pending behind a received block", status[6:0]));
    old_scramble = shadow_cfg[ADDR_SCRAMBLE[6:2]];
    expect_bus_error(1'b1, ADDR_SCRAMBLE, 3'd2, "descriptor write with START pending");
    expect_bus_error(1'b1, ADDR_MODE, 3'd2, "descriptor write with START pending");
    expect_bus_error(1'b1, ADDR_SYMBOLS + 12'h03C, 3'd2, "descriptor write with START pending");
    check_cfg_readback("descriptors after refused writes");
    bus_write(ADDR_IRQ_ENABLE, 32'h5);
    read_block(0);

    // release starts the pending block; a descriptor write right after may wait
    sym_allowed = 1'b1;
    bus_write(ADDR_CTRL, CTRL_RELEASE);
    wait_released("release with a start pending");
    wait_status(STATUS_START_PENDING, 1'b0, 400, "pending start after release");
    bus_access(1'b1, ADDR_SCRAMBLE, 3'd2, old_scramble ^ 32'h1357_9BDF, data, error, waits);
    if (error)
      fail("descriptor write after the start handshake got ERROR");
    note($sformatf("descriptor write after the start acknowledge: %0d wait states", waits));
    if (waits > 5)
      fail($sformatf("descriptor write after the start acknowledge: %0d wait states", waits));
    bus_expect(ADDR_SCRAMBLE, 32'h7FFF_FFFF, old_scramble ^ 32'h1357_9BDF, "descriptor written while the block runs");
    stream_case();
    wait_outcome(EVENT_DONE, 4000, "block started by release");
    read_all_blocks();
    bus_write(ADDR_SCRAMBLE, old_scramble);
    release_block("second block");

    // fabric reset in mid-traffic: the core runs on, DONE is not reported
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS + 8 * r;
    build_case("fabric_reset", 0, 1, 4, 200, 8, 3, 4, 1, 8'h00, 100, -1, -1);
    setup_block();
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    write_start(1'b1);
    fork
      stream_case();
      begin
        wait (stream_running && stream_index >= case_beat_count / 3);
        fabric_reset_then_access(0, ADDR_IRQ_ENABLE, 32'h5, "fabric reset in mid-traffic");
      end
    join
    bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "EVENTS after a fabric reset");
    check_cfg_readback("descriptors after a fabric reset");
    wait_status(STATUS_RECEIVED, 1'b1, 4000, "block running through a fabric reset");
    bus_expect(ADDR_STATUS, 32'h7F, 32'hC, "STATUS of a block received across a fabric reset");
    hclk_wait(20);
    bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "DONE of a block started before a fabric reset");
    check_irq(4'h0, "irq after a fabric reset");
    // its outcome went with the fabric reset
    starts_counted--;

    // a fabric reset during a readout, with ldpc_ready stalls; the readout goes on
    target     = reads_accepted + 1;
    ready_mode = 1;
    fork
      read_block(1);
      begin
        wait (reads_accepted == target);
        fabric_reset_then_access(0, ADDR_IRQ_ENABLE, 32'hF, "fabric reset during a readout");
      end
    join
    ready_mode = 0;
    read_all_blocks();
    release_block("block across a fabric reset");
    bus_write(ADDR_IRQ_ENABLE, 32'hF);

    // fabric reset right after a START, at several distances
    build_small_case(1, 1);
    setup_block();
    taken_count = 0;
    for (int delay = 0; delay < 6; delay++) begin
      start_then_fabric_reset(delay, taken);
      taken_count += taken;
      bus_write(ADDR_IRQ_ENABLE, 32'hF);
    end
    if (taken_count == 0)
      fail("no START before a fabric reset was taken by the core, so the descriptor copy went untested");
  endtask

  task automatic expect_unmapped;
    logic [11:0] addresses [0:10];
    addresses[0]  = 12'h014;
    addresses[1]  = 12'h018;
    addresses[2]  = 12'h01C;
    addresses[3]  = 12'h034;
    addresses[4]  = 12'h038;
    addresses[5]  = 12'h03C;
    addresses[6]  = 12'h080;
    addresses[7]  = 12'h0FC;
    addresses[8]  = 12'h100;
    addresses[9]  = 12'h404;
    addresses[10] = 12'hFFC;
    for (int index = 0; index < 11; index++) begin
      expect_bus_error(1'b1, addresses[index], 3'd2, "unmapped address");
      expect_bus_error(1'b0, addresses[index], 3'd2, "unmapped address");
    end
  endtask

  // ==========================================================================
  // Core reset
  // ==========================================================================

  // START written at offset_ns from an rst_n edge; it must end in exactly one outcome
  int stepped_aborted = 0;
  int stepped_done    = 0;

  task automatic stepped_start(input bit at_fall, input real offset_ns, input real phase);
    real         edge_ns;
    logic [31:0] events;
    logic [31:0] status;
    longint      deadline;
    @(posedge clk);
    #(phase * clk_period_ns);
    edge_ns = at_fall ? 20.0 : 20.0 + 12 * clk_period_ns;
    sym_allowed = 1'b1;
    fork
      begin
        #(20.0);
        rst_n = 1'b0;
        #(12 * clk_period_ns);
        rst_n = 1'b1;
      end
      begin
        #(edge_ns + offset_ns);
        bus_write(ADDR_CTRL, CTRL_START);
        starts_counted++;
      end
    join
    req_allowed = 1'b1;
    wait_core_out_of_reset();

    deadline = hcycle + 400;
    forever begin
      bus_read(ADDR_EVENTS, events);
      if (events[2:0] != 0) begin
        wait_outcome(EVENT_ABORTED, 0, $sformatf("start %0.2f ns from the %s edge of rst_n", offset_ns, at_fall ? "falling" : "rising"));
        stepped_aborted++;
        sym_allowed = 1'b0;
        break;
      end
      read_status(status);
      if (status[STATUS_ACTIVE] && !status[STATUS_START_PENDING]) begin
        stream_case();
        wait_outcome(EVENT_DONE, 4000, "start after a core reset");
        stepped_done++;
        read_block(0);
        release_block("start after a core reset");
        break;
      end
      if (hcycle > deadline)
        fail($sformatf("start %0.2f ns from the %s edge of rst_n: no outcome and no block (STATUS 0x%02h)",
                       offset_ns, at_fall ? "falling" : "rising", status[6:0]));
    end
  endtask

  task automatic test_core_reset;
    logic [31:0] status;
    int          target;

    // reset in mid-traffic, with a request and a beat held through it
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS + 8 * r;
    build_case("core_reset", 0, 1, 4, 200, 8, 3, 4, 1, 8'h00, 100, -1, -1);
    setup_block();
    bus_write(ADDR_IRQ_ENABLE, 32'h4);
    write_start(1'b1);
    fork
      stream_case();
      begin
        wait (stream_running && stream_index >= case_beat_count / 2);
        @(posedge clk);
        #(0.63 * clk_period_ns);
        rst_n        = 1'b0;
        stream_abort = 1'b1;
        clk_step();
      end
    join
    drive_beat(0);
    ldpc_req_valid = 1'b1;
    ldpc_req_cb    = 4'd0;
    sym_allowed    = 1'b0;
    repeat (20) @(posedge clk);
    read_status(status);
    if (!status[STATUS_CORE_RESET])
      fail($sformatf("STATUS 0x%02h during a core reset", status[6:0]));
    repeat (20) @(posedge clk);
    #(0.41 * clk_period_ns);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    wait_outcome(EVENT_ABORTED, 400, "core reset in mid-traffic");
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after a core reset");

    // START while the core is in reset
    core_reset_start();

    // a complete block after the reset; the held beat and request go at the first ready
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    target = reads_accepted + 1;
    write_start(1'b1);
    fork
      stream_case();
      begin
        request_readout(0, 400000);
        wait_readouts(target, 20 * blk_beats + 400);
      end
    join
    wait_outcome(EVENT_DONE, 4000, "block after a core reset");
    check_received("block after a core reset");
    read_all_blocks();

    // a reset after DONE aborts nothing
    core_reset(16, 0.21);
    wait_core_out_of_reset();
    bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "EVENTS after a core reset of a received block");
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after a core reset of a received block");
    bus_write(ADDR_CTRL, CTRL_RELEASE);
    wait_released("release after a core reset");

    // START stepped across both edges of rst_n at several phases
    build_small_case(1, 1);
    setup_block();
    bus_write(ADDR_IRQ_ENABLE, 32'h7);
    for (int step = 0; step < 3; step++) begin
      hclk_shift_ns = 0.31 * (step + 1);
      for (int k = 0; k < 10; k++) begin
        stepped_start(1'b1, -8.0 + 2.35 * k, 0.1 + 0.27 * ((k + step) % 4));
        stepped_start(1'b0, -8.0 + 2.35 * k, 0.2 + 0.23 * ((k + 2 * step) % 4));
      end
    end
    note($sformatf("starts stepped across rst_n: %0d ABORTED, %0d ran to DONE", stepped_aborted, stepped_done));
    if (stepped_aborted == 0 || stepped_done == 0)
      fail("the stepped starts did not reach both outcomes");

    // the shortest legal rst_n pulse, two clk cycles, still aborts a running block
    build_small_case(3, 1);
    setup_block();
    for (int pulse = 0; pulse < 6; pulse++) begin
      write_start(1'b1);
      fork
        stream_case();
        begin
          wait (stream_running && stream_index >= 4 + pulse);
          @(posedge clk);
          #((0.15 + 0.14 * pulse) * clk_period_ns);
          rst_n        = 1'b0;
          stream_abort = 1'b1;
          sym_allowed  = 1'b0;
          repeat (2) @(posedge clk);
          #((0.15 + 0.14 * pulse) * clk_period_ns);
          rst_n = 1'b1;
        end
      join
      drive_beat(-1);
      wait_core_out_of_reset();
      wait_outcome(EVENT_ABORTED, 400, $sformatf("two-cycle rst_n pulse %0d", pulse));
    end

    // both resets in mid-traffic: the fabric forgets the block, so no ABORTED follows
    build_small_case(2, 1);
    setup_block();
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    write_start(1'b1);
    fork
      stream_case();
      begin
        wait (stream_running && stream_index >= case_beat_count / 2);
        @(posedge clk);
        #(0.52 * clk_period_ns);
        rst_n        = 1'b0;
        stream_abort = 1'b1;
        sym_allowed  = 1'b0;
        @(posedge hclk);
        #(HCLK_DRIVE_NS);
        hresetn = 1'b0;
        clk_step();
      end
    join
    drive_beat(-1);
    hclk_wait(3);
    hresetn = 1'b1;
    shadow_irq_enable = '0;
    starts_counted--;
    repeat (20) @(posedge clk);
    #(0.33 * clk_period_ns);
    rst_n = 1'b1;
    wait_core_out_of_reset();
    hclk_wait(100);
    bus_expect(ADDR_EVENTS, 32'hF, 32'h0, "EVENTS after both resets in mid-traffic");
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after both resets in mid-traffic");
    check_cfg_readback("descriptors after both resets");
    run_block(0, "block after both resets");

    // STATUS.CORE_RESET read back to back across the rising edge of rst_n
    for (int step = 0; step < 8; step++)
      core_reset_status_reads(0.37 + 0.31 * step);
  endtask

  // The core reset ends no earlier than the tenth clk edge after rst_n rises (two synchronizer
  // stages, then eight edges of the stretch register), which is nine clk periods on, and the
  // second stage of the hclk synchronizer takes it one hclk period after that at the earliest.
  // A read sampled before then still shows CORE_RESET, and one sampled after the 17.9 ns window
  // no longer does. The 0.1 ns keeps the bound off coinciding clock edges.
  task automatic core_reset_status_reads(input real rise_ns);
    localparam int READS = 10;
    real    first_edge_ns;
    real    rise_time_ns;
    real    sampled_ns;
    logic   seen;
    @(posedge clk);
    #(0.29 * clk_period_ns);
    rst_n = 1'b0;
    repeat (24) @(posedge clk);
    xfer_begin();
    @(posedge hclk);
    first_edge_ns = $realtime;
    #(HCLK_DRIVE_NS);
    for (int k = 0; k < READS; k++)
      xfer_add(1'b1, TRANS_NONSEQ, 1'b0, ADDR_STATUS, 3'd2, 3'd0, 32'h0);
    fork
      begin
        #(rise_ns - HCLK_DRIVE_NS);
        rst_n        = 1'b1;
        rise_time_ns = $realtime;
      end
      xfer_run(1'b1);
    join
    for (int k = 0; k < READS; k++) begin
      sampled_ns = first_edge_ns + (k + 1) * 2.0 * HCLK_HALF_NS;
      seen       = xfer_rdata[k][STATUS_CORE_RESET];
      if (xfer_waits[k] != 0 || xfer_error[k])
        fail("STATUS read across the end of a core reset was not a zero-wait OKAY");
      if (sampled_ns < rise_time_ns + 9.0 * clk_period_ns + 2.0 * HCLK_HALF_NS - 0.1 && seen !== 1'b1)
        fail($sformatf("CORE_RESET read 0 at %0.2f ns after rst_n rose", sampled_ns - rise_time_ns));
      if (sampled_ns > rise_time_ns + 17.9 && seen !== 1'b0)
        fail($sformatf("CORE_RESET read 1 at %0.2f ns after rst_n rose", sampled_ns - rise_time_ns));
    end
    wait_core_out_of_reset();
  endtask

  task automatic core_reset_start;
    fork
      core_reset(60, 0.77);
      begin
        repeat (30) @(posedge clk);
        bus_write(ADDR_CTRL, CTRL_START);
        starts_counted++;
        wait_outcome(EVENT_ABORTED, 0, "START during a core reset");
      end
    join
    wait_core_out_of_reset();
  endtask

  // ==========================================================================
  // Readouts against combining, queued starts and releases
  // ==========================================================================

  // Case contend, then the same against the workload's traffic
  task automatic test_readout_phases;
    case_list("contend,workload");
    foreach (list_items[index]) begin
      if (index != 0)
        reset_between();
      readout_phases_case(list_items[index]);
    end
  endtask

  task automatic readout_phases_case(input string name);
    logic [31:0] status;
    int          target;
    int          accepted_before;
    load_case(name);
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    setup_block();
    if (blk_cb_count < 2)
      fail({name, ": readout phases need two code blocks"});

    // Code block 0 is read four times while the later code blocks of the last slot
    // are combined, with ldpc_ready stalls inside the readouts. Gaps in the input keep
    // the last slot running for as long as the readouts take.
    write_start(1'b1);
    stream_valid_percent = 30;
    fork
      stream_case();
      begin
        wait (stream_running && stream_index > seg_last_beat[0]);
        for (int phase = 0; phase < 4; phase++) begin
          clk_wait(phase + 1);
          if (!stream_running)
            fail($sformatf("%s: the input ended before the readout at phase %0d, so it met no combining", name, phase));
          ready_mode    = (phase == 0) ? 0 : (phase == 1) ? 5 : 1;
          ready_percent = 50;
          read_block(0);
        end
        ready_mode = 0;
        if (!stream_running)
          note("readout of the last code block started after the last beat");
        read_block(blk_cb_count - 1);
      end
    join
    stream_valid_percent = 100;
    wait_outcome(EVENT_DONE, 4000, name);
    check_received(name);

    // the next START during a readout stays pending; every code block matches afterwards
    target        = reads_accepted + 1;
    ready_mode    = 1;
    ready_percent = 40;
    fork
      read_block(1);
      begin
        wait (reads_accepted == target);
        clk_wait(3);
        bus_write(ADDR_CTRL, CTRL_START);
        starts_counted++;
      end
    join
    ready_mode = 0;
    read_status(status);
    if (!status[STATUS_START_PENDING] || !status[STATUS_RECEIVED])
      fail($sformatf("STATUS 0x%02h with a start written during a readout", status[6:0]));
    read_all_blocks();

    // release starts it
    sym_allowed = 1'b1;
    bus_write(ADDR_CTRL, CTRL_RELEASE);
    wait_released("release with a start pending");
    wait_status(STATUS_START_PENDING, 1'b0, 400, "start pending after release");

    // a START queued in mid-slot of the first slot; this block's beats go on, and
    // its whole store is read before the release that lets the queued start in
    fork
      stream_case();
      begin
        wait (stream_running && stream_index >= slot_first_beat[1] / 2);
        bus_write(ADDR_CTRL, CTRL_START);
        starts_counted++;
        bus_expect(ADDR_STATUS, 32'h1 << STATUS_START_PENDING, 32'h1 << STATUS_START_PENDING, "start queued in mid-slot");
      end
    join
    wait_outcome(EVENT_DONE, 4000, "block with a start queued");
    check_received_pending("block with a start queued");
    read_all_blocks();

    // a code block beyond CB_COUNT
    if (blk_cb_count < 16) begin
      read_block(15);
      bus_expect(ADDR_STATUS, 32'h1 << STATUS_BAD_REQUEST, 32'h1 << STATUS_BAD_REQUEST, "BAD_REQUEST");
    end
    sym_allowed = 1'b1;
    bus_write(ADDR_CTRL, CTRL_RELEASE);
    wait_released("release with the queued start");
    wait_status(STATUS_START_PENDING, 1'b0, 400, "start queued in mid-slot");
    wait_status(STATUS_BAD_REQUEST, 1'b0, 400, "BAD_REQUEST after the next start");

    // release during a readout: the readout completes first
    stream_case();
    wait_outcome(EVENT_DONE, 4000, "third block");
    check_received("third block");
    target     = reads_accepted + 1;
    ready_mode = 5;
    fork
      read_block(blk_cb_count - 1);
      begin
        wait (reads_accepted == target);
        clk_wait(2);
        bus_write(ADDR_CTRL, CTRL_RELEASE);
      end
    join
    ready_mode = 0;
    wait_released("release during a readout");
    wait_status(STATUS_ACTIVE, 1'b0, 200, "release during a readout");

    // no request is taken after the release
    accepted_before = reads_accepted;
    clk_step();
    ldpc_req_valid = 1'b1;
    ldpc_req_cb    = 4'd0;
    clk_wait(40);
    ldpc_req_valid = 1'b0;
    if (reads_accepted != accepted_before)
      fail("request taken after the block was released");
  endtask

  // As check_received, for a block with the next START pending
  task automatic check_received_pending(input string what);
    logic [31:0] status;
    read_status(status);
    if (!status[STATUS_START_PENDING] || status[STATUS_RELEASE_PENDING] || !status[STATUS_ACTIVE] ||
        !status[STATUS_RECEIVED] || status[STATUS_CORE_RESET])
      fail($sformatf("%s: STATUS 0x%02h after DONE", what, status[6:0]));
  endtask

  // ==========================================================================
  // Requests at the end of the input, releases
  // ==========================================================================

  task automatic test_requests;
    int target;
    int accepted_before;
    case_list("small,tboms8");
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    foreach (list_items[index]) begin
      load_case(list_items[index]);
      setup_block();

      // a request for the last code block in the cycle after the last beat is taken; it
      // waits until the code block is readable and returns every LLR of the last slot
      write_start(1'b1);
      target    = reads_accepted + 1;
      stream_cb = blk_cb_count - 1;
      stream_case();
      stream_cb = -1;
      request_now(blk_cb_count - 1, 0);
      wait_readouts(target, 20 * blk_beats + 400);
      note($sformatf("request at the last beat: first beat %0d cycles after the request", read_latency_last));
      wait_outcome(EVENT_DONE, 4000, case_name);
      check_received(case_name);

      // a second read of that code block, then a release with the others unread
      read_block(blk_cb_count - 1);
      release_block({case_name, ": release with code blocks unread"});
      accepted_before = reads_accepted;
      clk_step();
      ldpc_req_valid = 1'b1;
      ldpc_req_cb    = 4'd0;
      clk_wait(40);
      ldpc_req_valid = 1'b0;
      if (reads_accepted != accepted_before)
        fail("request taken after the block was released");

      // a release in mid-slot abandons the block; words in flight must not reach the next one
      write_start(1'b1);
      fork
        stream_case();
        begin
          wait (stream_running && stream_index >= (2 * case_beat_count) / 3);
          bus_write(ADDR_CTRL, CTRL_RELEASE);
          wait_events(EVENT_RELEASED | EVENT_ABORTED, 2000, "release before the block is received");
          sym_allowed  = 1'b0;
          stream_abort = 1'b1;
        end
      join
      wait_outcome(EVENT_ABORTED, 0, "release before the block is received");
      wait_released("release before the block is received");
      bus_expect(ADDR_STATUS, 32'h7F, 32'h0, "STATUS after a release before the block is received");

      // the next block on the same store
      run_block(1, {case_name, " after an abandoned block"});
    end
  endtask

  // ==========================================================================
  // Random blocks built by the testbench
  // ==========================================================================

  task automatic test_random;
    int blocks;
    int bg;
    int zc;
    int fe;
    int n;
    int filler;
    int ncb_low;
    int ncb;
    int cb_limit;
    int cb_count;
    int slots;
    int transmissions;
    if (!$value$plusargs("blocks=%d", blocks))
      blocks = 6;
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    for (int block = 0; block < blocks; block++) begin
      // Zc from 3 leaves room for L >= MIN_LENGTH in both base graphs; one block in four
      // takes the shortest Ncb that the draw allows
      bg       = $urandom_range(1);
      zc       = 3 + $urandom_range(29);
      fe       = (bg == 0) ? 20 * zc : 8 * zc;
      n        = (bg == 0) ? 66 * zc : 50 * zc;
      filler   = $urandom_range((fe - 8 < n - MIN_LENGTH) ? fe - 8 : n - MIN_LENGTH);
      ncb_low  = (fe + 8 > filler + MIN_LENGTH) ? fe + 8 : filler + MIN_LENGTH;
      ncb      = ncb_low + (($urandom_range(3) == 0) ? 0 : $urandom_range(n - ncb_low));
      cb_limit = STORE_LLRS / (64 * ((ncb + 63) / 64));
      cb_count = 1 + $urandom_range(((cb_limit < 4) ? cb_limit : 4) - 1);
      slots         = 1 + $urandom_range(2);
      transmissions = 1 + $urandom_range(2);
      for (int r = 0; r < 16; r++)
        synth_symbols[r] = MIN_SYMBOLS + $urandom_range(120);
      build_case($sformatf("random_%0d", block), $urandom_range(3), bg, zc, ncb, filler, cb_count, slots,
                 transmissions, $urandom_range(255), 80 + $urandom_range(20), -1, -1);
      stream_valid_percent = 70 + $urandom_range(30);
      ready_percent        = 50 + $urandom_range(50);
      note($sformatf("BG%0d Zc %0d Ncb %0d F %0d, %0d code blocks, %0d x %0d slots, %0d beats",
                     bg + 1, zc, ncb, filler, cb_count, slots, transmissions, case_beat_count));
      run_block(block % 6, case_name);
    end
    stream_valid_percent = 100;
  endtask

  // ==========================================================================
  // Slots cut short and releases in full-rate traffic
  // ==========================================================================

  task automatic test_pipeline;
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    for (int qm_code = 1; qm_code < 4; qm_code++)
      cut_block(qm_code);
    release_sweep();
  endtask

  // Sixteen slots of three code blocks, each slot ended by sym_last at another beat. A cut a
  // few beats into the last code block lets the next slot's first beat follow that code
  // block's first beat closely, so its row starts are popped while the row starts of the
  // code block after it are still being written. Cuts in the earlier code blocks skip the
  // rest of the slot, the last slot among them, and beats are offered after it.
  task automatic cut_block(input int qm_code);
    int    last_first_beat;
    string what;
    what = $sformatf("cuts_qm%0d", 2 * (qm_code + 1));
    synth_symbols[0] = 115;
    synth_symbols[1] = 110;
    synth_symbols[2] = 130;
    last_first_beat  = (synth_symbols[0] + synth_symbols[1]) / 8;
    clear_slot_cuts();
    for (int slot = 0; slot < 12; slot++)
      slot_cut_beats[slot] = last_first_beat + 1 + slot;
    slot_cut_beats[12] = 5;
    slot_cut_beats[13] = synth_symbols[0] / 8 + 1;
    slot_cut_beats[15] = last_first_beat - 8;
    build_scale_limit = 12;
    build_case(what, qm_code, 1, 24, 1200, 24, 3, 8, 2, 8'b01_11_10_00, 95, -1, -1);
    build_scale_limit = 0;
    clear_slot_cuts();
    stream_tail_cycles = 6;
    stream_ready_watch = $test$plusargs("watch_ready");
    run_block(0, what);
    stream_ready_watch = 1'b0;
    stream_tail_cycles = 0;
  endtask

  // Releases that reach the core at eight points of a full-rate 64QAM stream abandon the block
  // with words at every stage between the FIFOs and the banks. Each is followed by a whole
  // block on the same store, which must read back its own sums alone.
  task automatic release_sweep;
    string what;
    synth_symbols[0] = MIN_SYMBOLS;
    synth_symbols[1] = MIN_SYMBOLS + 9;
    build_case("release_sweep", 2, 1, 4, 200, 8, 2, 2, 1, 8'h00, 95, -1, -1);
    setup_block();
    for (int point = 0; point < 8; point++) begin
      what = $sformatf("release at point %0d", point);
      write_start(1'b1);
      fork
        stream_case();
        begin
          wait (stream_running && stream_index >= case_beat_count / 2);
          clk_wait(point);
          bus_write(ADDR_CTRL, CTRL_RELEASE);
          wait_events(EVENT_RELEASED | EVENT_ABORTED, 2000, what);
          sym_allowed  = 1'b0;
          stream_abort = 1'b1;
        end
      join
      wait_outcome(EVENT_ABORTED, 0, what);
      wait_released(what);
      run_block(point % 6, {what, ", next block"});
    end
  endtask

  // ==========================================================================
  // Hub defects: early split beat, release races, status and outcome at reset
  // ==========================================================================

  // Last clk edge, counted from the hclk edge that completes a RELEASE write, at which a beat
  // or a request may still be taken. The figure is the most that the release race reaches on
  // a design that stops both ports once the release reaches the core.
  localparam int RELEASE_TAKE_EDGES = 3;

  // Beats taken before the release race pauses the input, and the pause
  localparam int RACE_FIRST_BEATS = 40;
  localparam int RACE_IDLE_CYCLES = 400;

  // Release race scenarios
  localparam int RACE_READOUT = 0;
  localparam int RACE_IDLE    = 1;
  localparam int RACE_WAITING = 2;

  task automatic test_hub_defects;
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    case_list("early_split,early_split_256,release_bound,readout_end,status_release,reset_outcome");
    foreach (list_items[index]) begin
      if (list_items[index] == "early_split")
        early_split_block();
      else if (list_items[index] == "early_split_256")
        early_split_tboms();
      else if (list_items[index] == "release_bound")
        release_take_bound();
      else if (list_items[index] == "readout_end")
        release_at_readout_end();
      else if (list_items[index] == "status_release")
        status_after_release();
      else if (list_items[index] == "reset_outcome")
        reset_meets_done();
      else
        fail({"unknown part of hub_defects: ", list_items[index]});
    end
  endtask

  // The RELEASE write is timed from the bus: its address phase goes out after the first hclk
  // edge that follows the call, so the data phase completes two edges later. One low phase of
  // hclk is stretched to put that edge on target_ns.
  task automatic release_write_at(input real target_ns, input string what);
    real stretch;
    xfer_begin();
    forever begin
      @(posedge hclk);
      stretch = target_ns - $realtime - 6.0 * HCLK_HALF_NS;
      if (stretch < 0.0)
        fail($sformatf("%s: RELEASE cannot complete at %0.3f ns any more", what, target_ns));
      if (stretch < 2.0 * HCLK_HALF_NS)
        break;
    end
    #(HCLK_DRIVE_NS);
    hclk_shift_ns = stretch;
    xfer_add(1'b1, TRANS_NONSEQ, 1'b1, ADDR_CTRL, 3'd2, 3'd0, CTRL_RELEASE);
    xfer_run(1'b0);
    if (xfer_error[0])
      fail({what, ": RELEASE got ERROR"});
  endtask

  // Stretches one hclk low phase so that an hclk rising edge falls on edge_ns
  task automatic align_hclk(input real edge_ns);
    real spare;
    @(posedge hclk);
    spare = edge_ns - $realtime - 2.0 * HCLK_HALF_NS;
    if (spare < 0.0)
      fail($sformatf("hclk cannot be moved onto %0.3f ns any more", edge_ns));
    #(HCLK_DRIVE_NS);
    hclk_shift_ns = spare - 2.0 * HCLK_HALF_NS * $floor(spare / (2.0 * HCLK_HALF_NS));
  endtask

  // Holds a request for cb until it is taken or offer_stop is set
  bit offer_stop  = 1'b0;
  bit offer_taken = 1'b0;

  task automatic offer_request(input int cb);
    offer_taken    = 1'b0;
    ldpc_req_valid = 1'b1;
    ldpc_req_cb    = 4'(cb);
    while (!offer_stop) begin
      @(posedge clk);
      if (ldpc_req_ready === 1'b1) begin
        offer_taken = 1'b1;
        break;
      end
    end
    #(CLK_DRIVE_NS);
    ldpc_req_valid = 1'b0;
    ldpc_req_cb    = 4'($urandom);
  endtask

  // Takes after a RELEASE write
  bit     release_watch     = 1'b0;
  bit     release_seen      = 1'b0;
  real    release_write_ns  = 0.0;
  int     release_edges     = 0;
  int     release_last_take = -1;
  int     release_last_beat = -1;
  int     release_last_req  = -1;
  int     release_bound     = RELEASE_TAKE_EDGES;
  string  release_what      = "";
  logic   ctrl_data_phase   = 1'b0;

  // The write completes at the edge that ends its data phase with hready high
  always @(posedge hclk) begin : release_write_monitor
    if (!hresetn) begin
      ctrl_data_phase = 1'b0;
    end else if (hready) begin
      if (ctrl_data_phase && hwdata[1] && release_watch && !release_seen) begin
        release_seen      = 1'b1;
        release_write_ns  = $realtime;
        release_edges     = 0;
        release_last_take = -1;
        release_last_beat = -1;
        release_last_req  = -1;
      end
      ctrl_data_phase = hsel && htrans[1] && hwrite && (haddr == ADDR_CTRL);
    end
  end

  always @(posedge clk) begin : release_take_monitor
    if (release_watch && release_seen && $realtime > release_write_ns) begin
      release_edges++;
      if (sym_valid && sym_ready === 1'b1)
        release_last_beat = release_edges;
      if (ldpc_req_valid && ldpc_req_ready === 1'b1)
        release_last_req = release_edges;
      if (release_last_beat == release_edges || release_last_req == release_edges) begin
        release_last_take = release_edges;
        if (release_edges > release_bound && release_last_beat == release_edges)
          fail($sformatf("%s: beat taken at clk edge %0d after the RELEASE write, at most %0d allowed", release_what,
                         release_edges, release_bound));
        else if (release_edges > release_bound)
          fail($sformatf("%s: request taken at clk edge %0d after the RELEASE write, at most %0d allowed", release_what,
                         release_edges, release_bound));
      end
    end
  end

  // Slot 0 ends with sym_last on beat 15, whose lanes 4 to 7 are the first symbols of code
  // block 1. Both code blocks are requested from the start and must hold the whole slot's sums.
  task automatic early_split_block;
    synth_symbols[0] = 124;
    synth_symbols[1] = 120;
    clear_slot_cuts();
    slot_cut_beats[0] = 16;
    build_case("early_split", 0, 1, 40, 2000, 0, 2, 2, 1, 8'h00, 100, -1, -1);
    clear_slot_cuts();
    setup_block();
    if (!beat_crossing[15] || !beat_early[15])
      fail("early_split: beat 15 is not an early sym_last on a code-block crossing");
    write_start(1'b1);
    fork
      stream_case();
      begin
        read_block(0);
        read_block(1);
      end
    join
    wait_outcome(EVENT_DONE, 4000, case_name);
    check_received(case_name);
    release_block(case_name);
  endtask

  // 256QAM over four transmissions of four slots at half rate. Slots 3, 7 and 13 end on the
  // crossing beat, slots 1, 5 and 10 elsewhere, and slot 2 has no sym_last. Small scales
  // keep all sixteen contributions to a position exact.
  task automatic early_split_tboms;
    synth_symbols[0] = 124;
    synth_symbols[1] = 122;
    slot_cut_beats[1]  = 20;
    slot_cut_beats[3]  = 16;
    slot_cut_beats[5]  = 8;
    slot_cut_beats[7]  = 16;
    slot_cut_beats[10] = 25;
    slot_cut_beats[13] = 16;
    build_scale_limit = 12;
    build_case("early_split_256", 3, 1, 58, 2900, 0, 2, 4, 4, 8'b01_11_10_00, 95, -1, 2);
    build_scale_limit = 0;
    clear_slot_cuts();
    setup_block();
    if (!beat_crossing[slot_first_beat[7] + 15] || !beat_early[slot_first_beat[7] + 15])
      fail("early_split_256: slot 7 does not end early on its crossing beat");
    stream_valid_percent = 50;
    write_start(1'b1);
    stream_case();
    stream_valid_percent = 100;
    wait_outcome(EVENT_DONE, 4000, case_name);
    check_received(case_name);
    read_all_blocks();
    release_block(case_name);
  endtask

  // Code block 1 of this block takes 250 of its 265 beats, so it never becomes readable
  // before the release, while code block 0 is complete after 15 beats
  task automatic release_take_bound;
    int most;
    synth_symbols[0] = 120;
    synth_symbols[1] = 2000;
    build_case("release_race", 0, 0, 64, 4224, 0, 2, 1, 1, 8'h00, 100, -1, -1);
    setup_block();
    if (!$value$plusargs("release_bound=%d", release_bound))
      release_bound = RELEASE_TAKE_EDGES;
    most = -1;
    for (int scenario = 0; scenario < 3; scenario++) begin
      for (int phase = 0; phase < 3; phase++) begin
        release_race(scenario, phase);
        if (release_last_take > most)
          most = release_last_take;
      end
    end
    $display("FIGURE release_last_take_edge %0d", most);
  endtask

  // After 40 beats and a pause, the source offers the rest of the slot at full rate and the
  // RELEASE write lands on one of three phases of clk. A readout of code block 0 is in
  // progress, or no request is out, or a request for code block 1 waits inside. A second
  // request is held from around the write on, which no design may take once the release has
  // reached the core. With no request out, it is first offered one cycle before the write
  // completes, or one or three cycles after it. The waiting request is answered with one zero
  // beat and leaves BAD_REQUEST clear.
  task automatic release_race(input int scenario, input int phase);
    string what;
    string held_text;
    real   fraction;
    real   target_ns;
    int    held_cb;
    fraction = 0.15 + 0.35 * phase;
    if (scenario == RACE_READOUT)
      what = "readout in progress";
    else if (scenario == RACE_IDLE)
      what = "no request";
    else
      what = "request waiting";
    what = $sformatf("release race, %0s, clk phase %0.2f", what, fraction);
    write_start(1'b1);
    stream_beats(0, RACE_FIRST_BEATS);
    sym_allowed = 1'b1;
    clk_wait(RACE_IDLE_CYCLES);

    // first request
    held_cb = 0;
    if (scenario == RACE_READOUT) begin
      request_readout(0, 100);
      held_cb = 1;
    end else if (scenario == RACE_WAITING) begin
      request_readout(1, 100);
      read_abandoned = 1'b1;
    end
    target_ns = $realtime - CLK_DRIVE_NS + (11.0 + fraction) * clk_period_ns;

    release_watch = 1'b1;
    release_seen  = 1'b0;
    release_what  = what;
    offer_stop    = 1'b0;
    fork
      stream_beats(RACE_FIRST_BEATS, case_beat_count - RACE_FIRST_BEATS);
      begin
        if (scenario == RACE_IDLE)
          #(target_ns + (2 * phase - 1) * clk_period_ns - $realtime);
        offer_request(held_cb);
      end
      begin
        release_write_at(target_ns, what);
        if (!release_seen || release_write_ns < target_ns - 0.002 || release_write_ns > target_ns + 0.002)
          fail($sformatf("%s: RELEASE write completed at %0.3f ns, aimed at %0.3f ns", what, release_write_ns, target_ns));
        wait_events(EVENT_RELEASED | EVENT_ABORTED, 2000, what);
        sym_allowed  = 1'b0;
        stream_abort = 1'b1;
        offer_stop   = 1'b1;
      end
    join
    wait_readouts(reads_accepted, 400);
    release_watch = 1'b0;
    wait_outcome(EVENT_ABORTED, 0, what);
    wait_released(what);
    bus_expect(ADDR_STATUS, 32'h7F, 32'h0, {what, ": STATUS after the release"});
    if (!offer_taken)
      held_text = "held request refused";
    else if (release_last_req < 1)
      held_text = "held request taken before the write completed";
    else
      held_text = $sformatf("held request taken at edge %0d", release_last_req);
    note($sformatf("%0s: last beat taken at clk edge %0d after the write, %0s", what, release_last_beat, held_text));
  endtask

  // Code block 1 is read out at one beat per cycle while a request for code block 0 is held.
  // The RELEASE write completes a fraction of a cycle after beat 26 to 31 of that readout, so
  // the release reaches the core as the readout ends. The held request must then be refused,
  // or answered in full from the store before the release is acknowledged.
  task automatic release_at_readout_end;
    string what;
    real   fraction;
    real   first_ns;
    int    served;
    synth_symbols[0] = 120;
    synth_symbols[1] = 120;
    build_case("readout_end", 0, 1, 40, 2000, 0, 2, 1, 1, 8'h00, 100, -1, -1);
    setup_block();
    served = 0;
    for (int beat = 26; beat < 32; beat++) begin
      for (int phase = 0; phase < 3; phase++) begin
        fraction = 0.15 + 0.35 * phase;
        what = $sformatf("RELEASE %0.2f cycles after beat %0d of a readout", fraction, beat);
        write_start(1'b1);
        stream_case();
        wait_outcome(EVENT_DONE, 4000, what);
        request_readout(1, 100);
        offer_stop = 1'b0;
        fork
          offer_request(0);
          begin
            forever begin
              @(posedge clk);
              if (ldpc_valid === 1'b1 && ldpc_ready)
                break;
            end
            first_ns = $realtime;
            release_write_at(first_ns + (beat + fraction) * clk_period_ns, what);
            wait_events(EVENT_RELEASED, 2000, what);
            offer_stop = 1'b1;
          end
        join
        if (reads_done != reads_accepted)
          fail({what, ": RELEASED before the answer to the held request ended"});
        if (offer_taken)
          note({what, ": held request taken and answered in full"});
        served += offer_taken;
        wait_released(what);
      end
    end
    note($sformatf("held request served in %0d of 18 releases at the end of a readout", served));
  endtask

  // STATUS read once RELEASED is set, after a readout and without one
  task automatic status_after_release;
    string what;
    synth_symbols[0] = MIN_SYMBOLS;
    build_case("status_release", 0, 1, 16, 800, 0, 1, 1, 1, 8'h00, 100, -1, -1);
    setup_block();
    for (int trial = 0; trial < 2; trial++) begin
      if (trial == 0)
        what = "release of a received block";
      else
        what = "release after a readout";
      write_start(1'b1);
      stream_case();
      wait_outcome(EVENT_DONE, 4000, what);
      check_received(what);
      if (trial != 0)
        read_block(0);
      bus_write(ADDR_CTRL, CTRL_RELEASE);
      wait_events(EVENT_RELEASED, 2000, what);
      bus_expect(ADDR_STATUS, 32'h7F, 32'h0, {what, ": STATUS once RELEASED is set"});
      wait_released(what);
    end
  endtask

  // rst_n falls 14 to 40 clk cycles after the last beat is taken, so that the core reset
  // meets the block's last words, and the fabric sees it before, with or after RECEIVED. The
  // EVENTS read follows the end of the reset and must hold exactly one of DONE and ABORTED.
  // Each block shape gets its own offset from the rst_n edge to the next hclk edge.
  task automatic reset_meets_done;
    string what;
    string outcomes;
    real   fraction;
    real   fall_ns;
    real   hclk_offset_ns;
    int    low_cycles;
    int    done_count;
    done_count = 0;
    for (int shape = 0; shape < 3; shape++) begin
      if (shape == 0) begin
        build_small_case(1, 1);
      end else if (shape == 1) begin
        synth_symbols[0] = 133;
        synth_symbols[1] = 150;
        build_case("reset_done_2", 1, 1, 16, 800, 0, 2, 1, 1, 8'h00, 100, -1, -1);
      end else begin
        synth_symbols[0] = 108;
        synth_symbols[1] = 120;
        synth_symbols[2] = 112;
        synth_symbols[3] = 130;
        build_case("reset_done_4", 2, 1, 16, 800, 0, 4, 1, 1, 8'h00, 100, -1, -1);
      end
      setup_block();
      hclk_offset_ns = 0.31 + 0.83 * shape;
      outcomes       = "";
      for (int delay = 14; delay <= 40; delay++) begin
        fraction   = 0.13 + 0.25 * (delay % 4);
        low_cycles = 2 + delay % 5;
        what = $sformatf("%s: rst_n falls %0d cycles after the last beat", case_name, delay);
        write_start(1'b1);
        stream_case();
        fall_ns = $realtime - CLK_DRIVE_NS + (delay + fraction) * clk_period_ns;
        align_hclk(fall_ns + hclk_offset_ns);
        #(fall_ns - $realtime);
        rst_n = 1'b0;
        repeat (low_cycles) @(posedge clk);
        #(fraction * clk_period_ns);
        rst_n = 1'b1;
        wait_core_out_of_reset();
        wait_outcome(EVENT_DONE | EVENT_ABORTED, 400, what);
        if (block_done_seen)
          done_count++;
        outcomes = {outcomes, block_done_seen ? "D" : "A"};
        bus_expect(ADDR_STATUS, 32'h7F, 32'h0, {what, ": STATUS after the reset"});
      end
      note($sformatf("%s: outcomes for rst_n 14 to 40 cycles after the last beat (D for DONE, A for ABORTED): %s",
                     case_name, outcomes));
    end
    note($sformatf("core reset at the end of a block: %0d of 81 starts ended in DONE, the others in ABORTED", done_count));
  endtask
