// ============================================================================
// llrc_tile_tb.sv : self-checking testbench of one llrc_tile
// ============================================================================

`timescale 1ns/1ps

module llrc_tile_tb;

  // ==========================================================================
  // Sizes and hub timing
  // ==========================================================================

  localparam int DEPTH   = 32;
  localparam int RESERVE = 20;

  // A beat taken by the symbol input reaches st_ this many cycles later
  localparam int FLIGHT = 10;

  // Beats taken in this many cycles up to the fall of sym_ready are not in the almost-full count
  localparam int WINDOW = 14;

  localparam int MAX_BEATS = 512;
  localparam int MAX_WORDS = 2048;

  localparam int POP_HOLD   = 0;
  localparam int POP_DRAIN  = 1;
  localparam int POP_RANDOM = 2;

  // ==========================================================================
  // Tile
  // ==========================================================================

  logic        clk        = 1'b0;
  logic        rst_n      = 1'b0;
  logic        scan_en    = 1'b0;
  logic        test_mode  = 1'b0;
  logic [1:0]  scan_in    = '0;
  logic [1:0]  scan_out;

  logic [1:0]  cfg_qm     = 2'd2;
  logic [14:0] cfg_ncb    = '0;
  logic [14:0] cfg_len    = '0;
  logic [14:0] cfg_fstart = '0;
  logic [13:0] cfg_fcount = '0;
  logic        cfg_clear  = 1'b0;

  logic        re_valid   = 1'b0;
  logic [43:0] re_data    = '0;
  logic [7:0]  re_scr     = '0;
  logic        dm_valid;
  logic [47:0] dm_llr;

  logic        st_valid   = 1'b0;
  logic [47:0] st_llr     = '0;
  logic [7:0]  st_lane    = '0;
  logic [7:0]  st_mask    = '0;
  logic        st_first   = 1'b0;
  logic        st_last    = 1'b0;
  logic [14:0] st_start   = '0;
  logic [8:0]  st_base    = '0;

  logic [2:0]  rq_valid;
  logic [8:0]  rq_tile;
  logic [2:0]  rq_end;
  logic        rq_full;
  logic        rq_pop     = 1'b0;
  logic [47:0] rq_data;
  logic [7:0]  rq_mask;
  logic [8:0]  rq_addr;

  logic        bk_valid   = 1'b0;
  logic [47:0] bk_data    = '0;
  logic [7:0]  bk_mask    = '0;
  logic [8:0]  bk_addr    = '0;
  logic        rd_valid   = 1'b0;
  logic [8:0]  rd_addr    = '0;
  logic [47:0] rd_data;

  llrc_tile dut (
    .clk        (clk),
    .rst_n      (rst_n),
    .scan_en    (scan_en),
    .test_mode  (test_mode),
    .scan_in    (scan_in),
    .scan_out   (scan_out),
    .cfg_qm     (cfg_qm),
    .cfg_ncb    (cfg_ncb),
    .cfg_len    (cfg_len),
    .cfg_fstart (cfg_fstart),
    .cfg_fcount (cfg_fcount),
    .cfg_clear  (cfg_clear),
    .re_valid   (re_valid),
    .re_data    (re_data),
    .re_scr     (re_scr),
    .dm_valid   (dm_valid),
    .dm_llr     (dm_llr),
    .st_valid   (st_valid),
    .st_llr     (st_llr),
    .st_lane    (st_lane),
    .st_mask    (st_mask),
    .st_first   (st_first),
    .st_last    (st_last),
    .st_start   (st_start),
    .st_base    (st_base),
    .rq_valid   (rq_valid),
    .rq_tile    (rq_tile),
    .rq_end     (rq_end),
    .rq_full    (rq_full),
    .rq_pop     (rq_pop),
    .rq_data    (rq_data),
    .rq_mask    (rq_mask),
    .rq_addr    (rq_addr),
    .bk_valid   (bk_valid),
    .bk_data    (bk_data),
    .bk_mask    (bk_mask),
    .bk_addr    (bk_addr),
    .rd_valid   (rd_valid),
    .rd_addr    (rd_addr),
    .rd_data    (rd_data)
  );

  // ==========================================================================
  // Clock and verdict
  // ==========================================================================

  real    clk_period_ns = 0.941;
  longint cycle         = 0;
  string  test_name     = "";

  initial begin : core_clock
    int period_ps;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 0.941;
    period_ps = $rtoi(clk_period_ns * 1000.0 + 0.5);
    forever begin
      #((period_ps - period_ps / 2) / 1000.0);
      clk = 1'b1;
      #((period_ps / 2) / 1000.0);
      clk = 1'b0;
    end
  end

  function automatic void fail(input string message);
    $display("ERROR: %s (cycle %0d)", message, cycle);
    $display("BENCH FAIL");
    $finish;
  endfunction

  function automatic void note(input string message);
    $display("[%0d] %s: %s", cycle, test_name, message);
  endfunction

  // ==========================================================================
  // Beats, words and the reference model
  // ==========================================================================

  typedef struct packed {
    logic [7:0]  lanes;
    logic [7:0]  mask;
    logic        first;
    logic        last;
    logic [14:0] start;
    logic [8:0]  base;
    logic [47:0] llr;
  } beat_t;

  typedef struct packed {
    logic        last;
    logic [2:0]  tile;
    logic [8:0]  addr;
    logic [7:0]  mask;
    logic [47:0] data;
  } word_t;

  beat_t beats     [MAX_BEATS];
  int    completed [MAX_BEATS];
  int    beat_count = 0;
  word_t words     [MAX_WORDS];
  int    word_count = 0;

  // Descriptor as the model sees it
  int length       = 0;
  int filler_start = 0;
  int filler_count = 0;

  logic [31:0] noise = 32'h2545F491;

  function automatic logic [31:0] next_noise();
    noise = noise ^ (noise << 13);
    noise = noise ^ (noise >> 17);
    noise = noise ^ (noise << 5);
    return noise;
  endfunction

  function automatic int position_of(input int index);
    return (index < filler_start) ? index : index + filler_count;
  endfunction

  function automatic void add_beat(input logic [7:0] lanes, input logic [7:0] mask, input bit first,
                                   input bit last, input int start, input int base);
    beat_t beat;
    if (beat_count == MAX_BEATS)
      fail("bench: beat list full");
    beat.lanes = lanes;
    beat.mask  = mask;
    beat.first = first;
    beat.last  = last;
    beat.start = 15'(start);
    beat.base  = 9'(base);
    beat.llr   = {next_noise(), next_noise()};
    beats[beat_count] = beat;
    beat_count++;
  endfunction

  // A segment of count indices from start, beginning at first_lane of its
  // first beat. Lane erased of each middle beat is left unwritten (-1 for none).
  function automatic void add_segment(input int start, input int base, input int count,
                                      input int first_lane, input int erased);
    int   left  = count;
    int   lane  = first_lane;
    bit   first = 1'b1;
    int   take;
    logic [7:0] lanes;
    logic [7:0] mask;
    while (left > 0) begin
      take  = (8 - lane < left) ? 8 - lane : left;
      lanes = 8'(((1 << take) - 1) << lane);
      mask  = lanes;
      if (!first && left > take && erased >= 0)
        mask[erased] = 1'b0;
      add_beat(lanes, mask, first, left == take, start, base);
      left  = left - take;
      lane  = 0;
      first = 1'b0;
    end
  endfunction

  // One-beat segments that complete one or two words
  function automatic void add_one_word(input int base);
    add_beat(8'hFF, 8'hFF, 1'b1, 1'b1, 0, base);
  endfunction

  function automatic void add_two_words(input int base);
    add_beat(8'hFF, 8'hFF, 1'b1, 1'b1, 4, base);
  endfunction

  // Expected words in FIFO order. A word is one visit of the row to an
  // aligned group of eight positions. Visits with no lane written are
  // dropped, except the last of a segment, which carries the end mark.
  int          model_index = 0;
  int          model_base  = 0;
  bit          model_open  = 1'b0;
  logic [11:0] model_word  = '0;
  logic [7:0]  model_mask  = '0;
  logic [47:0] model_data  = '0;

  function automatic void close_word(input bit last, input int beat);
    word_t word;
    if (model_mask != 8'd0 || last) begin
      if (word_count == MAX_WORDS)
        fail("bench: word list full");
      word.last  = last;
      word.tile  = model_word[2:0] + model_word[5:3];
      word.addr  = model_word[11:3];
      word.mask  = model_mask;
      word.data  = model_data;
      words[word_count] = word;
      word_count++;
      completed[beat]++;
    end
    model_open = 1'b0;
  endfunction

  function automatic void build_expected();
    int          position;
    int          previous;
    int          breaks;
    logic [11:0] word;
    word_count = 0;
    for (int b = 0; b < beat_count; b++) begin
      completed[b] = 0;
      breaks       = 0;
      previous     = -1;
      if (beats[b].first) begin
        model_index = int'(beats[b].start);
        model_base  = int'(beats[b].base);
        model_open  = 1'b0;
      end
      for (int k = 0; k < 8; k++) begin
        if (beats[b].lanes[k]) begin
          position = position_of(model_index);
          if (previous >= 0 && position != previous + 1)
            breaks++;
          previous = position;
          word = 12'(model_base * 8 + position / 8);
          if (model_open && word != model_word)
            close_word(1'b0, b);
          if (!model_open) begin
            model_open = 1'b1;
            model_word = word;
            model_mask = '0;
            model_data = '0;
          end
          if (beats[b].mask[k]) begin
            model_mask[position % 8]            = 1'b1;
            model_data[6 * (position % 8) +: 6] = beats[b].llr[6 * k +: 6];
          end
          model_index = (model_index + 1 == length) ? 0 : model_index + 1;
        end
      end
      // A beat holds one run of positions, or two at the filler or the wrap
      if (breaks > 1)
        fail($sformatf("bench: beat %0d breaks its positions %0d times", b, breaks));
      if (beats[b].last)
        close_word(1'b1, b);
    end
  endfunction

  // ==========================================================================
  // Hub side of the stream engine
  // ==========================================================================

  // sym_ready follows the registered flag one cycle later, and a taken beat
  // reaches st_ FLIGHT cycles after that.
  bit     offer_on      = 1'b0;
  int     offer_limit   = 0;
  int     next_beat     = 0;
  int     flight [FLIGHT];
  int     window [WINDOW];
  int     window_limit  = RESERVE + 1;
  int     idle_cycles   = 0;
  bit     full_seen     = 1'b0;
  int     force_beat    = -1;
  longint force_cycle   = -1;

  initial begin
    for (int s = 0; s < FLIGHT; s++)
      flight[s] = -1;
    for (int s = 0; s < WINDOW; s++)
      window[s] = 0;
  end

  always @(posedge clk) begin : hub_stream
    int taken;
    int shown;
    int words_seen;
    taken = -1;
    if (offer_on && next_beat < offer_limit && !rq_full) begin
      taken     = next_beat;
      next_beat = next_beat + 1;
    end
    shown = flight[FLIGHT - 1];
    for (int s = FLIGHT - 1; s > 0; s--)
      flight[s] = flight[s - 1];
    flight[0] = taken;

    if (rq_full === 1'b1)
      full_seen <= 1'b1;

    // Words completed in the last WINDOW cycles of st_
    words_seen = (shown >= 0) ? completed[shown] : 0;
    for (int s = WINDOW - 1; s > 0; s--) begin
      window[s]  = window[s - 1];
      words_seen = words_seen + window[s];
    end
    window[0] = (shown >= 0) ? completed[shown] : 0;
    if (words_seen > window_limit)
      fail($sformatf("bench: %0d words in %0d cycles of st_, over the %0d allowed", words_seen, WINDOW, window_limit));

    if (shown >= 0) begin
      st_valid    <= 1'b1;
      st_llr      <= beats[shown].llr;
      st_lane     <= beats[shown].lanes;
      st_mask     <= beats[shown].mask;
      st_first    <= beats[shown].first;
      st_last     <= beats[shown].last;
      st_start    <= beats[shown].start;
      st_base     <= beats[shown].base;
      idle_cycles <= 0;
      // Pop two cycles after this beat, so that the FIFO's registered pop
      // meets the write of the beat's words
      if (shown == force_beat)
        force_cycle <= cycle + 3;
    end else begin
      st_valid    <= 1'b0;
      st_llr      <= {next_noise(), next_noise()};
      st_lane     <= 8'(next_noise());
      st_first    <= 1'b0;
      st_last     <= 1'b0;
      idle_cycles <= idle_cycles + 1;
    end
  end

  // ==========================================================================
  // Crossbar side of the request FIFO
  // ==========================================================================

  // A pop returns its word on rq_ two cycles later, and the request view
  // shows the pop from the second cycle on, so the pops of the last two
  // cycles are counted against the view.
  int     pop_mode      = POP_HOLD;
  int     pops          = 0;
  int     checked       = 0;
  logic   pop_1         = 1'b0;
  logic   pop_2         = 1'b0;

  always @(posedge clk) begin : crossbar
    int   shown_from;
    int   visible;
    bit   wanted;
    word_t expected;
    cycle <= cycle + 1;

    if (rst_n) begin
      // Popped word
      if (pop_2) begin
        if (checked >= word_count)
          fail("a word is popped beyond the expected words");
        expected = words[checked];
        if (rq_mask !== expected.mask || rq_addr !== expected.addr)
          fail($sformatf("word %0d: mask %h address %0d, expected mask %h address %0d",
                         checked, rq_mask, rq_addr, expected.mask, expected.addr));
        for (int l = 0; l < 8; l++)
          if (expected.mask[l] && rq_data[6 * l +: 6] !== expected.data[6 * l +: 6])
            fail($sformatf("word %0d lane %0d: LLR %0d, expected %0d", checked, l,
                           $signed(rq_data[6 * l +: 6]), $signed(expected.data[6 * l +: 6])));
        checked = checked + 1;
      end

      // Request view
      if ($isunknown({rq_valid, rq_full}))
        fail("request view unknown");
      shown_from = pops - int'(rq_pop) - int'(pop_1);
      for (int j = 0; j < 3; j++) begin
        if (rq_valid[j]) begin
          if (shown_from + j >= word_count)
            fail($sformatf("view entry %0d shows a word that was never sent", j));
          expected = words[shown_from + j];
          if (rq_tile[3 * j +: 3] !== expected.tile || rq_end[j] !== expected.last)
            fail($sformatf("view entry %0d (word %0d): tile %0d end %b, expected tile %0d end %b", j,
                           shown_from + j, rq_tile[3 * j +: 3], rq_end[j], expected.tile, expected.last));
        end
        if (j > 0 && rq_valid[j] && !rq_valid[j - 1])
          fail("request view has a gap");
      end

      // Next pop
      visible = int'(rq_valid[0]) + int'(rq_valid[1]) + int'(rq_valid[2]);
      case (pop_mode)
        POP_DRAIN:  wanted = 1'b1;
        POP_RANDOM: wanted = (next_noise() % 3) != 0;
        default:    wanted = 1'b0;
      endcase
      if (cycle + 1 == force_cycle) begin
        if (visible <= int'(rq_pop) + int'(pop_1))
          fail("bench: the forced pop finds no entry");
        wanted = 1'b1;
      end
      wanted = wanted && (visible > int'(rq_pop) + int'(pop_1));
      pop_2  <= pop_1;
      pop_1  <= rq_pop;
      rq_pop <= wanted;
      if (wanted)
        pops = pops + 1;
    end
  end

  // ==========================================================================
  // Sequences
  // ==========================================================================

  task automatic load_descriptor(input int new_length, input int new_start, input int new_count);
    length       = new_length;
    filler_start = new_start;
    filler_count = new_count;
    @(negedge clk);
    cfg_len    = 15'(new_length);
    cfg_fstart = 15'(new_start);
    cfg_fcount = 14'(new_count);
    cfg_ncb    = 15'(new_length + new_count);
    cfg_clear  = 1'b1;
    @(negedge clk);
    cfg_clear  = 1'b0;
    repeat (4) @(negedge clk);
  endtask

  function automatic void clear_lists();
    beat_count  = 0;
    word_count  = 0;
    next_beat   = 0;
    offer_limit = 0;
    pops        = 0;
    checked     = 0;
    force_beat  = -1;
    force_cycle = -1;
    full_seen   = 1'b0;
  endfunction

  // Offer the beats up to limit and wait until their words are checked
  task automatic stream_until(input int limit, input int mode);
    int words_due;
    @(negedge clk);
    offer_limit = limit;
    offer_on    = 1'b1;
    pop_mode    = mode;
    words_due   = 0;
    for (int b = 0; b < limit; b++)
      words_due = words_due + completed[b];
    while (checked < words_due)
      @(negedge clk);
  endtask

  // Offer the beats up to limit with pops held, wait until the input stops,
  // then drain. A fill that stops at another count than its target no longer
  // reaches the corner that it was arranged for, so it fails as well.
  task automatic fill_then_drain(input int limit, input int target_held);
    int words_due;
    int words_held;
    @(negedge clk);
    full_seen   = 1'b0;
    offer_limit = limit;
    offer_on    = 1'b1;
    pop_mode    = POP_HOLD;
    words_due   = 0;
    for (int b = 0; b < limit; b++)
      words_due = words_due + completed[b];
    while (!full_seen || idle_cycles < 3 * FLIGHT)
      @(negedge clk);

    // Every word of the beats taken has reached the FIFO by now
    words_held = -pops;
    for (int b = 0; b < next_beat; b++)
      words_held = words_held + completed[b];
    note($sformatf("input stopped after beat %0d with %0d words in the FIFO", next_beat, words_held));
    if (words_held > DEPTH)
      fail($sformatf("the almost-full flag let %0d words into a FIFO of %0d entries", words_held, DEPTH));
    if (words_held != target_held)
      fail($sformatf("bench: the fill stopped at %0d words, not at its target of %0d", words_held, target_held));
    pop_mode = POP_DRAIN;
    while (checked < words_due)
      @(negedge clk);
  endtask

  task automatic finish_stream;
    repeat (8) @(negedge clk);
    if (checked != word_count || pops != word_count)
      fail($sformatf("%0d words popped and %0d checked, expected %0d", pops, checked, word_count));
    if (rq_valid !== 3'b000 || rq_full !== 1'b0)
      fail("request FIFO not empty after the last word");
    note($sformatf("%0d beats, %0d words checked", beat_count, checked));
    pop_mode = POP_HOLD;
    offer_on = 1'b0;
  endtask

  // FS below 8, with beats that wrap at L and end exactly at FS. A beat that
  // wraps and then crosses FS would need three runs, which the model refuses.
  task automatic test_wrap;
    load_descriptor(109, 2, 6);
    clear_lists();
    add_segment(95, 0, 23, 0, -1);
    add_segment(105, 4, 22, 2, 5);
    add_segment(101, 8, 16, 0, -1);
    add_segment(87, 12, 40, 0, 1);
    build_expected();
    stream_until(beat_count, POP_RANDOM);
    finish_stream();

    load_descriptor(108, 3, 5);
    clear_lists();
    add_segment(103, 16, 30, 0, -1);
    add_segment(106, 20, 20, 3, -1);
    add_segment(98, 24, 9, 0, -1);
    build_expected();
    stream_until(beat_count, POP_DRAIN);
    finish_stream();
  endtask

  // FS and the filler above 2^14 positions
  task automatic test_high_filler;
    load_descriptor(16413, 16389, 3);
    clear_lists();
    add_segment(16384, 0, 24, 0, -1);
    add_segment(16376, 1, 24, 0, 6);
    add_segment(16386, 2, 13, 3, -1);
    add_segment(16405, 3, 16, 0, -1);
    add_segment(16409, 4, 12, 0, -1);
    add_segment(16390, 5, 30, 1, -1);
    build_expected();
    stream_until(beat_count, POP_RANDOM);
    finish_stream();
  endtask

  // Eleven beats bring the almost-full count to the threshold in the cycle
  // in which the word behind the filler from the tenth is written. The
  // fourteen beats from the eleventh on complete 14 + two_word_beats words,
  // which is RESERVE + 1 for seven two-word beats.
  function automatic void add_fill(input int two_word_beats, input int base);
    for (int b = 0; b < 9; b++)
      add_one_word(base + b);
    add_beat(8'hFF, 8'hFF, 1'b1, 1'b1, filler_start - 4, base + 9);
    add_one_word(base + 10);
    for (int b = 0; b < 13 - two_word_beats; b++)
      add_one_word(base + 11 + b);
    for (int b = 0; b < two_word_beats; b++)
      add_two_words(base + 24 + b);
  endfunction

  // The second fill stops one word short of DEPTH and is held there with
  // entry 27 at the head, which the next write would take.
  task automatic test_reserve;
    int first_fill;
    int first_pass;
    load_descriptor(2000, 100, 28);
    clear_lists();
    add_fill(7, 0);
    add_one_word(40);
    add_segment(0, 48, 60, 0, -1);
    add_segment(92, 56, 60, 4, 2);
    first_fill = beat_count;
    for (int b = 0; b < 9; b++)
      add_one_word(200 + b);
    first_pass = beat_count;
    add_fill(6, 64);
    build_expected();
    fill_then_drain(first_fill, DEPTH);
    stream_until(first_pass, POP_DRAIN);
    if (pops % DEPTH != 27)
      fail("bench: the second fill does not start at entry 27");
    fill_then_drain(beat_count, DEPTH - 1);
    finish_stream();
  endtask

  // The beats in flight complete RESERVE + 2 words, one more than the flag
  // covers, and the head is popped in the cycle in which the last pair is
  // written. The FIFO then holds DEPTH entries and the second write lands in
  // the entry being read, which is entry 19 after the first pass.
  task automatic test_depth;
    load_descriptor(2000, 100, 28);
    clear_lists();
    for (int b = 0; b < 19; b++)
      add_one_word(100 + b);
    add_fill(8, 0);
    force_beat   = beat_count - 1;
    window_limit = RESERVE + 2;
    add_segment(0, 48, 60, 0, -1);
    build_expected();
    stream_until(19, POP_DRAIN);
    if (pops != 19)
      fail("bench: the first pass did not pop 19 words");
    fill_then_drain(beat_count, DEPTH);
    finish_stream();
    window_limit = RESERVE + 1;
  endtask

  // ==========================================================================
  // Main sequence
  // ==========================================================================

  real watchdog_us = 40.0;

  initial begin : watchdog
    #1;
    void'($value$plusargs("watchdog_us=%f", watchdog_us));
    #(watchdog_us * 1000.0);
    fail($sformatf("watchdog: no verdict after %0.0f us", watchdog_us));
  end

  initial begin : main
    if (!$value$plusargs("test=%s", test_name))
      fail("no +test=NAME given");
    repeat (6) @(negedge clk);
    rst_n = 1'b1;
    repeat (4) @(negedge clk);
    if (rq_valid !== 3'b000 || rq_full !== 1'b0 || dm_valid !== 1'b0)
      fail("tile outputs not at rest after reset");

    if (test_name == "wrap")
      test_wrap();
    else if (test_name == "high_filler")
      test_high_filler();
    else if (test_name == "reserve")
      test_reserve();
    else if (test_name == "depth")
      test_depth();
    else
      fail({"unknown test ", test_name});

    repeat (4) @(negedge clk);
    $display("BENCH PASS");
    $finish;
  end

endmodule
