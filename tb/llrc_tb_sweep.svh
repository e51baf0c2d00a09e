// ============================================================================
// llrc_tb_sweep.svh : throughput over a spread of 64QAM grants
// ============================================================================

  // ==========================================================================
  // Grants of the workload's class
  // ==========================================================================

  typedef struct {
    int bg;
    int zc;
    int ncb;
    int filler;
    int cb_count;
    int symbols [0:7];
    int slots;
    int transmissions;
    int rv;
  } grant_t;

  localparam int NAMED_GRANTS = 6;

  // Lifting sizes of TS 38.212 Table 5.3.2-1 from 32 to 384
  localparam int LIFT_SIZES [29] = '{32, 36, 40, 44, 48, 52, 56, 60, 64, 72, 80, 88, 96, 104, 112, 120,
                                     128, 144, 160, 176, 192, 208, 224, 240, 256, 288, 320, 352, 384};

  // RV orders 0,2,3,1 and 0,3,0,3 from each starting entry, RV0 in bits [1:0]
  localparam int RV_ORDERS [6] = '{8'b01_11_10_00, 8'b00_01_11_10, 8'b10_00_01_11, 8'b11_10_00_01,
                                   8'b11_00_11_00, 8'b00_11_00_11};

  function automatic grant_t named_grant(input int index);
    grant_t grant;
    grant.bg            = 0;
    grant.zc            = 96;
    grant.ncb           = 6336;
    grant.filler        = 64;
    grant.cb_count      = 4;
    grant.slots         = 2;
    grant.transmissions = 2;
    grant.rv            = RV_ORDERS[0];
    for (int r = 0; r < 8; r++)
      grant.symbols[r] = 0;
    case (index)
      0: begin
        grant.filler     = 72;
        grant.symbols[0] = 1001;
        grant.symbols[1] = 1001;
        grant.symbols[2] = 1002;
        grant.symbols[3] = 1002;
      end
      1: begin
        grant.cb_count = 5;
        for (int r = 0; r < 5; r++)
          grant.symbols[r] = 856;
      end
      2: begin
        for (int r = 0; r < 4; r++)
          grant.symbols[r] = 856;
      end
      3: begin
        for (int r = 0; r < 4; r++)
          grant.symbols[r] = 900;
      end
      4: begin
        for (int r = 0; r < 4; r++)
          grant.symbols[r] = 700;
      end
      default: begin
        grant.bg         = 1;
        grant.zc         = 32;
        grant.ncb        = 876;
        grant.filler     = 0;
        grant.slots      = 4;
        grant.rv         = RV_ORDERS[4];
        grant.symbols[0] = 114;
        grant.symbols[1] = 119;
        grant.symbols[2] = 125;
        grant.symbols[3] = 130;
      end
    endcase
    return grant;
  endfunction

  // Half the draws take the full buffer N and half a limited one from K to N. Every code
  // block has its own E from L / 2 up to L - 1.
  function automatic grant_t draw_grant();
    grant_t grant;
    int     full;
    int     info;
    int     length;
    int     fewest;
    int     most;
    grant.bg            = $urandom_range(1);
    grant.zc            = LIFT_SIZES[$urandom_range(28)];
    full                = (grant.bg == 0) ? 66 * grant.zc : 50 * grant.zc;
    info                = (grant.bg == 0) ? 22 * grant.zc : 10 * grant.zc;
    grant.filler        = $urandom_range(info / 8);
    grant.ncb           = ($urandom_range(1) == 0) ? full : info + $urandom_range(full - info);
    grant.cb_count      = 2 + $urandom_range(6);
    grant.slots         = 2 + $urandom_range(2);
    grant.transmissions = 2 + $urandom_range(2);
    grant.rv            = RV_ORDERS[$urandom_range(5)];
    length              = grant.ncb - grant.filler;
    fewest              = (length + 11) / 12;
    most                = (length - 1) / 6;
    for (int r = 0; r < 8; r++)
      grant.symbols[r] = (r < grant.cb_count) ? fewest + $urandom_range(most - fewest) : 0;
    return grant;
  endfunction

  // The checks of a START, applied to the grant in the register shadow. A grant that
  // passes is written to the design by its block's own setup.
  function automatic bit grant_accepted(input grant_t grant);
    shadow_update(ADDR_MODE, {5'd0, 3'(grant.transmissions - 1), 5'd0, 3'(grant.slots - 1), 4'd0,
                              4'(grant.cb_count - 1), 3'd0, 1'(grant.bg), 2'd0, 2'd2});
    shadow_update(ADDR_LIFT, {1'b0, 15'(grant.ncb), 7'd0, 9'(grant.zc)});
    shadow_update(ADDR_FILLER, 32'(grant.filler));
    for (int r = 0; r < 16; r++)
      shadow_update(ADDR_SYMBOLS + 12'(4 * r), (r < 8) ? 32'(grant.symbols[r]) : 32'd0);
    return descriptors_valid();
  endfunction

  // ==========================================================================
  // Table
  // ==========================================================================

  function automatic string symbol_list(input grant_t grant);
    string text;
    text = $sformatf("%0d", grant.symbols[0]);
    for (int r = 1; r < grant.cb_count; r++)
      text = {text, $sformatf(",%0d", grant.symbols[r])};
    return text;
  endfunction

  function automatic string rv_list(input int rv);
    return $sformatf("%0d,%0d,%0d,%0d", rv & 3, (rv >> 2) & 3, (rv >> 4) & 3, (rv >> 6) & 3);
  endfunction

  // The simulator keeps the left-justify flag of a %-Ns for the fields after it, so the
  // symbol list is padded by hand.
  function automatic string padded(input string text, input int width);
    string result;
    result = text;
    while (result.len() < width)
      result = {result, " "};
    return result;
  endfunction

  function automatic void print_header();
    $display("GRANT %5s %2s %3s %5s %4s %3s %s %5s %2s %7s %7s %6s %12s", "index", "bg", "zc", "ncb", "f",
             "cbs", padded("symbols", 39), "slots", "tx", "rv", "llrs", "cycles", "llrs_per_100");
  endfunction

  function automatic void print_grant(input int index, input grant_t grant, input longint llrs,
                                      input longint cycles, input int figure);
    $display("GRANT %5d %2d %3d %5d %4d %3d %s %5d %2d %7s %7d %6d %12d", index, grant.bg + 1, grant.zc,
             grant.ncb, grant.filler, grant.cb_count, padded(symbol_list(grant), 39), grant.slots,
             grant.transmissions, rv_list(grant.rv), llrs, cycles, figure);
  endfunction

  // Least, median and most of one set, with the grants under the required 4,000
  function automatic void print_summary(input string set_name, input int figures [$], input int indices [$]);
    int  sorted [$];
    int  least;
    int  most;
    int  under;
    real median;
    if (figures.size() == 0)
      return;
    sorted = figures;
    sorted.sort();
    if (sorted.size() % 2 == 1)
      median = sorted[sorted.size() / 2];
    else
      median = (sorted[sorted.size() / 2 - 1] + sorted[sorted.size() / 2]) / 2.0;
    least = 0;
    most  = 0;
    under = 0;
    foreach (figures[index]) begin
      if (figures[index] < figures[least])
        least = index;
      if (figures[index] > figures[most])
        most = index;
      if (figures[index] < 4000)
        under++;
    end
    $display("SWEEP %s %2d grants  least %4d (grant %0d)  median %0.1f  most %4d (grant %0d)  under 4000: %0d",
             padded(set_name, 6), figures.size(), figures[least], indices[least], median, figures[most], indices[most], under);
  endfunction

  // ==========================================================================
  // Measurement of one grant
  // ==========================================================================

  // The decoder requests nothing until DONE and then reads every code block with
  // ldpc_ready held high, so that the figure counts only after a correct readout.
  task automatic measure_grant(input int index, input grant_t grant, output int figure);
    string  name;
    longint cycles;
    name = $sformatf("grant_%0d", index);
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = (r < 8) ? grant.symbols[r] : 0;
    build_case(name, 2, grant.bg, grant.zc, grant.ncb, grant.filler, grant.cb_count, grant.slots,
               grant.transmissions, grant.rv, 100, -1, -1);
    setup_block();

    // input phase
    write_start(1'b1);
    stream_case();
    cycles = stream_last_cycle - stream_first_cycle + 1;
    if (stream_llrs != model_llrs)
      fail($sformatf("%s: %0d LLRs accepted, %0d offered", name, stream_llrs, model_llrs));
    wait_outcome(EVENT_DONE, 4000, name);
    check_received(name);

    // readouts
    read_all_blocks();
    release_block(name);

    figure = int'((100 * stream_llrs) / cycles);
    print_grant(index, grant, stream_llrs, cycles, figure);
  endtask

  // ==========================================================================
  // Throughput sweep
  // ==========================================================================

  // The random grants are all drawn before the first block runs, so that the random
  // symbols of the blocks never move a later draw.
  task automatic test_throughput;
    grant_t grants [$];
    grant_t grant;
    int     wanted;
    int     seed_value;
    int     draws;
    int     refused;
    int     figure;
    int     named_figures [$];
    int     named_indices [$];
    int     random_figures [$];
    int     random_indices [$];
    if (!$value$plusargs("grants=%d", wanted))
      wanted = 40;
    if (!$value$plusargs("seed=%d", seed_value))
      seed_value = 0;
    bus_write(ADDR_IRQ_ENABLE, 32'hF);
    stream_valid_percent = 100;
    ready_mode           = 0;

    // named grants
    for (int index = 0; index < NAMED_GRANTS; index++)
      grants.push_back(named_grant(index));

    // random grants
    draws   = 0;
    refused = 0;
    while (grants.size() < NAMED_GRANTS + wanted) begin
      grant = draw_grant();
      draws++;
      if (grant_accepted(grant))
        grants.push_back(grant);
      else
        refused++;
      if (draws > 100 * wanted + 100)
        fail($sformatf("only %0d of %0d draws pass the descriptor checks", draws - refused, draws));
    end
    note($sformatf("seed %0d, %0d random grants from %0d draws, %0d refused by the descriptor checks",
                   seed_value, wanted, draws, refused));

    // measurement
    print_header();
    foreach (grants[index]) begin
      measure_grant(index + 1, grants[index], figure);
      if (index < NAMED_GRANTS) begin
        named_figures.push_back(figure);
        named_indices.push_back(index + 1);
      end else begin
        random_figures.push_back(figure);
        random_indices.push_back(index + 1);
      end
    end

    $display("SWEEP refused %0d of %0d random draws", refused, draws);
    print_summary("named", named_figures, named_indices);
    print_summary("random", random_figures, random_indices);
  endtask
