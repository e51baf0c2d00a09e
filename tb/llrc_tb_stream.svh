// ============================================================================
// llrc_tb_stream.svh : symbol input driver and LDPC readout checker
// ============================================================================

  // ==========================================================================
  // Symbol input
  // ==========================================================================

  bit     sym_allowed          = 1'b0;
  int     stream_index         = 0;
  int     stream_end           = 0;
  int     stream_valid_percent = 100;
  int     stream_tail_cycles   = 0;
  bit     stream_abort         = 1'b0;
  bit     stream_running       = 1'b0;
  longint stream_first_cycle   = 0;
  longint stream_last_cycle    = 0;
  longint stream_llrs          = 0;
  int     stream_stall_limit   = 20000;
  int     stream_cb            = -1;
  int     stream_gap_cycles    = 0;
  bit     stream_ready_watch   = 1'b0;

  // Data on the bus while sym_valid is low is random, so that it must be ignored
  function automatic void drive_beat(input int index);
    if (index >= 0) begin
      sym_valid = 1'b1;
      {sym_last, sym_mask, sym_re} = beat_mem[index];
    end else begin
      sym_valid = 1'b0;
      sym_re    = {11{$urandom}};
      sym_mask  = 8'($urandom);
      sym_last  = 1'($urandom);
    end
  endfunction

  // The beat or the one after it starts a code block, crosses into one or ends its slot
  function automatic bit near_edge(input int beat);
    return beat_edge[beat] || (beat + 1 < MAX_BEATS && beat_edge[beat + 1]);
  endfunction

  // Offers beats first .. first+count-1; a beat counts only at an edge with sym_valid and sym_ready
  // With stream_cb set, a request for that code block goes out in the cycle after the last beat is taken
  // stream_gap_cycles idle cycles follow each beat taken. With stream_ready_watch set, sym_ready must
  // stay high from the first beat taken to the last, except after a beat that crosses a code-block
  // edge or ends its slot early, and, once a slot of the block has ended early, ahead of a beat within
  // one beat of a code-block edge (interface document, section 5). That fall has no stated length, so
  // it is excused up to the next beat.
  task automatic stream_beats(input int first, input int count);
    bit     offer;
    bit     excused;
    bit     cut_seen;
    int     gap;
    longint last_taken;
    stream_running = 1'b1;
    stream_abort   = 1'b0;
    sym_allowed    = 1'b1;
    stream_index   = first;
    stream_end     = first + count;
    req_allowed    = 1'b1;
    stream_llrs    = 0;
    clk_step();
    last_taken = cycle;
    excused    = 1'b1;
    cut_seen   = 1'b0;
    gap        = 0;
    while (stream_index < stream_end && !stream_abort) begin
      offer = (gap == 0) && ($urandom_range(99) < stream_valid_percent);
      drive_beat(offer ? stream_index : -1);
      @(posedge clk);
      if (stream_ready_watch && !excused && !(cut_seen && near_edge(stream_index)) && sym_ready !== 1'b1)
        fail($sformatf("case %s: sym_ready low before beat %0d with no crossing or early sym_last before it (%0s)",
                       case_name, stream_index, cut_seen ? "a slot was cut, no code-block edge near" : "no slot cut"));
      if (offer && sym_ready === 1'b1) begin
        if (stream_index == first)
          stream_first_cycle = cycle;
        stream_last_cycle = cycle;
        last_taken        = cycle;
        stream_llrs      += beat_llrs[stream_index];
        excused           = beat_crossing[stream_index] || beat_early[stream_index];
        cut_seen         |= beat_early[stream_index];
        gap               = stream_gap_cycles;
        stream_index++;
      end else if (gap != 0) begin
        gap--;
      end
      if (cycle - last_taken > stream_stall_limit)
        fail($sformatf("case %s: beat %0d of %0d not taken in %0d cycles", case_name, stream_index, stream_end,
                       stream_stall_limit));
      #(CLK_DRIVE_NS);
      if (stream_index == stream_end && stream_cb >= 0) begin
        ldpc_req_valid = 1'b1;
        ldpc_req_cb    = 4'(stream_cb);
      end
    end
    if (!stream_abort) begin
      sym_allowed = 1'b0;
      for (int tail = 0; tail < stream_tail_cycles; tail++) begin
        sym_valid = 1'b1;
        sym_re    = {11{$urandom}};
        sym_mask  = 8'hFF;
        sym_last  = 1'b1;
        clk_step();
      end
    end
    drive_beat(-1);
    stream_running = 1'b0;
  endtask

  task automatic stream_case;
    stream_beats(0, case_beat_count);
  endtask

  // After the last slot, and with no block, sym_ready stays low
  always @(posedge clk) begin : input_monitor
    if (reset_done && rst_n && core_reset_age == 0 && sym_ready === 1'b1 && !sym_allowed)
      fail("sym_ready high while no block can receive");
  end

  // Without a started block, and after its release, no request is taken
  bit req_allowed = 1'b0;

  always @(posedge clk) begin : request_monitor
    if (!rst_n)
      req_allowed = 1'b0;
    else if (reset_done && core_reset_age == 0 && ldpc_req_ready === 1'b1 && !req_allowed)
      fail("ldpc_req_ready high while no block is active");
  end

  // ==========================================================================
  // Readout checker
  // ==========================================================================

  int           blk_cb_count       = 1;
  int           blk_beats          = 1;
  int           read_queue_cb    [$];
  longint       read_queue_cycle [$];
  int           read_queue_bound [$];
  int           read_beat          = 0;
  bit           read_first_seen    = 1'b0;
  int           reads_accepted     = 0;
  int           reads_done         = 0;
  int           read_latency_last  = -1;
  int           beats_checked      = 0;
  bit           stall_pending      = 1'b0;
  logic [383:0] stall_llr          = '0;
  logic         stall_last         = 1'b0;

  // A request that waits for its code block when a release reaches the core is answered with
  // one zero beat. Tests set read_abandoned while such a request is at the head of the queue.
  bit           read_abandoned     = 1'b0;

  // ldpc_ready patterns: 0 high, 1 random, 2 first beat held off, 3 last beat held off,
  // 4 single-cycle drops, 5 one long stall in mid-block
  int   ready_mode      = 0;
  int   ready_percent   = 50;
  int   ready_hold      = 3;
  int   ready_period    = 3;
  int   ready_waited    = 0;
  bit   ready_stalled   = 1'b0;
  logic ready_next      = 1'b1;

  function automatic void check_beat(input int cb, input int beat, input logic [383:0] llr, input logic last);
    int          line;
    int          mismatches;
    logic [5:0]  value;
    logic [5:0]  low;
    logic [5:0]  high;
    if (cb >= blk_cb_count || read_abandoned) begin
      if (llr !== '0 || last !== 1'b1)
        fail($sformatf("request for code block %0d of %0d%s: beat is not one zero beat with ldpc_last", cb, blk_cb_count,
                       read_abandoned ? ", abandoned by a release" : ""));
      return;
    end
    beats_checked++;
    line       = cb * blk_beats + beat;
    mismatches = 0;
    for (int m = 0; m < 64; m++) begin
      value = llr[6 * m +: 6];
      low   = expect_lo[line][6 * m +: 6];
      high  = expect_hi[line][6 * m +: 6];
      if ($signed(value) < $signed(low) || $signed(value) > $signed(high)) begin
        if (mismatches < 4)
          $display("ERROR: case %s cb %0d beat %0d LLR %0d (position %0d) is %0d, expected %0d..%0d",
                   case_name, cb, beat, m, 64 * beat + m, $signed(value), $signed(low), $signed(high));
        mismatches++;
      end
    end
    if (mismatches != 0)
      fail($sformatf("case %s cb %0d beat %0d: %0d LLRs out of bounds", case_name, cb, beat, mismatches));
    if (last !== (beat == blk_beats - 1))
      fail($sformatf("case %s cb %0d beat %0d of %0d: ldpc_last is %0d", case_name, cb, beat, blk_beats, last));
  endfunction

  function automatic int head_beats();
    return (read_queue_cb[0] >= blk_cb_count || read_abandoned) ? 1 : blk_beats;
  endfunction

  // A request taken after DONE meets no combining, and one for a code block already read
  // out meets at most the read-port hold. Either bound applies only with no readout ahead.
  bit block_done_seen   = 1'b0;
  int reads_uncontended = 0;
  int reads_held        = 0;
  bit cb_read_seen [0:15];

  function automatic void forget_block();
    block_done_seen = 1'b0;
    for (int cb = 0; cb < 16; cb++)
      cb_read_seen[cb] = 1'b0;
  endfunction

  initial forget_block();

  function automatic int latency_bound(input int cb);
    if (cb >= blk_cb_count || read_queue_cb.size() != 0)
      return 0;
    if (block_done_seen)
      return LATENCY_UNCONTENDED;
    if (cb_read_seen[cb])
      return LATENCY_HELD;
    return 0;
  endfunction

  function automatic void clear_readouts();
    read_queue_cb.delete();
    read_queue_cycle.delete();
    read_queue_bound.delete();
    read_beat       = 0;
    read_first_seen = 1'b0;
    stall_pending   = 1'b0;
    read_abandoned  = 1'b0;
    reads_done      = reads_accepted;
  endfunction

  always @(posedge clk) begin : output_monitor
    if (!rst_n && core_reset_age >= RESET_SETTLE_CYCLES) begin
      // A core reset abandons every readout
      clear_readouts();
      forget_block();
    end else if (reset_done) begin

      // beat out
      if (ldpc_valid === 1'b1) begin
        if (read_queue_cb.size() == 0)
          fail("ldpc_valid with no readout outstanding");
        if (stall_pending && (ldpc_llr !== stall_llr || ldpc_last !== stall_last))
          fail("ldpc beat changed while ldpc_ready was low");
        if (read_queue_cb.size() != 0) begin
          if (!read_first_seen) begin
            read_first_seen   = 1'b1;
            read_latency_last = int'(cycle - 1 - read_queue_cycle[0]);
            if (read_queue_bound[0] == LATENCY_UNCONTENDED)
              reads_uncontended++;
            else if (read_queue_bound[0] == LATENCY_HELD)
              reads_held++;
            if (read_queue_bound[0] != 0 && read_latency_last > read_queue_bound[0])
              fail($sformatf("case %s cb %0d: first beat %0d cycles after the request, at most %0d allowed",
                             case_name, read_queue_cb[0], read_latency_last, read_queue_bound[0]));
          end
          if (ldpc_ready) begin
            check_beat(read_queue_cb[0], read_beat, ldpc_llr, ldpc_last);
            read_beat++;
            if (read_beat == head_beats()) begin
              if (read_queue_cb[0] < blk_cb_count && !read_abandoned)
                cb_read_seen[read_queue_cb[0]] = 1'b1;
              read_abandoned = 1'b0;
              void'(read_queue_cb.pop_front());
              void'(read_queue_cycle.pop_front());
              void'(read_queue_bound.pop_front());
              read_beat       = 0;
              read_first_seen = 1'b0;
              ready_waited    = 0;
              ready_stalled   = 1'b0;
              reads_done++;
            end
          end
        end
      end else if (stall_pending) begin
        fail("ldpc_valid fell before the beat was taken");
      end
      stall_pending = (ldpc_valid === 1'b1) && !ldpc_ready;
      stall_llr     = ldpc_llr;
      stall_last    = ldpc_last;

      // request in
      if (ldpc_req_valid && ldpc_req_ready === 1'b1) begin
        read_queue_bound.push_back(latency_bound(int'(ldpc_req_cb)));
        read_queue_cb.push_back(int'(ldpc_req_cb));
        read_queue_cycle.push_back(cycle);
        reads_accepted++;
      end
    end

    // ldpc_ready for the next edge
    case (ready_mode)
      1: ready_next = ($urandom_range(99) < ready_percent);
      2: begin
        ready_next = !(read_beat == 0 && ready_waited < ready_hold);
        if (ldpc_valid === 1'b1 && !ready_next)
          ready_waited++;
      end
      3: begin
        ready_next = !(read_queue_cb.size() != 0 && read_beat == head_beats() - 1 && ready_waited < ready_hold);
        if (ldpc_valid === 1'b1 && !ready_next)
          ready_waited++;
      end
      4: ready_next = (cycle % ready_period) != 0;
      5: begin
        if (read_beat == blk_beats / 2 && !ready_stalled && ready_waited < 20) begin
          ready_next = 1'b0;
          ready_waited++;
        end else begin
          ready_next = 1'b1;
          if (ready_waited != 0)
            ready_stalled = 1'b1;
        end
      end
      default: ready_next = 1'b1;
    endcase
  end

  always @(posedge clk) begin : ready_driver
    #(CLK_DRIVE_NS);
    ldpc_ready = ready_next;
  end

  // ==========================================================================
  // Readout requests
  // ==========================================================================

  // Holds ldpc_req_valid until the request is taken
  task automatic request_readout(input int cb, input int limit_cycles);
    longint deadline;
    clk_step();
    deadline       = cycle + limit_cycles;
    ldpc_req_valid = 1'b1;
    ldpc_req_cb    = 4'(cb);
    forever begin
      @(posedge clk);
      if (ldpc_req_ready === 1'b1)
        break;
      if (cycle > deadline)
        fail($sformatf("request for code block %0d not taken in %0d cycles", cb, limit_cycles));
    end
    #(CLK_DRIVE_NS);
    ldpc_req_valid = 1'b0;
    ldpc_req_cb    = 4'($urandom);
  endtask

  // As request_readout, with ldpc_req_valid raised in the current cycle
  task automatic request_now(input int cb, input int limit_cycles);
    longint deadline;
    deadline       = cycle + limit_cycles;
    ldpc_req_valid = 1'b1;
    ldpc_req_cb    = 4'(cb);
    forever begin
      @(posedge clk);
      if (ldpc_req_ready === 1'b1)
        break;
      if (cycle > deadline)
        fail($sformatf("request for code block %0d not taken in %0d cycles", cb, limit_cycles));
    end
    #(CLK_DRIVE_NS);
    ldpc_req_valid = 1'b0;
    ldpc_req_cb    = 4'($urandom);
  endtask

  task automatic wait_readouts(input int target, input int limit_cycles);
    longint deadline;
    deadline = cycle + limit_cycles;
    while (reads_done < target) begin
      clk_step();
      if (cycle > deadline)
        fail($sformatf("readout %0d not finished in %0d cycles (beat %0d)", target, limit_cycles, read_beat));
    end
  endtask

  // One whole code block, compared beat by beat on the way
  task automatic read_block(input int cb);
    int target;
    target = reads_accepted + 1;
    request_readout(cb, 400000);
    wait_readouts(target, 20 * blk_beats + 400);
  endtask

  task automatic read_all_blocks;
    for (int cb = 0; cb < blk_cb_count; cb++)
      read_block(cb);
  endtask

  // Block geometry that the checker uses for the running block
  function automatic void take_block_geometry();
    blk_cb_count = cfg_cb_count;
    blk_beats    = geo_beats;
  endfunction
