// ============================================================================
// llrc_tb_model.svh : reference model and test case loading
// ============================================================================

  // ==========================================================================
  // Case storage
  // ==========================================================================

  logic [31:0]  case_meta  [0:7];
  logic [31:0]  case_regs  [0:2*MAX_REGS-1];
  logic [360:0] beat_mem   [0:MAX_BEATS-1];
  logic [383:0] file_lo    [0:MAX_LINES-1];
  logic [383:0] file_hi    [0:MAX_LINES-1];
  logic [383:0] expect_lo  [0:MAX_LINES-1];
  logic [383:0] expect_hi  [0:MAX_LINES-1];
  string        case_name  = "";
  int           case_reg_count  = 0;
  int           case_beat_count = 0;
  bit           case_from_file  = 1'b0;

  // Descriptor registers as last written, indexed by word offset
  logic [31:0]  shadow_cfg [0:31];
  logic [3:0]   shadow_irq_enable = '0;

  initial begin
    for (int index = 0; index < 32; index++)
      shadow_cfg[index] = '0;
  end

  // ==========================================================================
  // Descriptors and geometry of the running block
  // ==========================================================================

  int cfg_qm;
  int cfg_qm_code;
  int cfg_bg;
  int cfg_cb_count;
  int cfg_slots;
  int cfg_transmissions;
  int cfg_zc;
  int cfg_ncb;
  int cfg_filler;
  int cfg_rv;
  int cfg_c_init;
  int cfg_symbols [0:15];

  int geo_n;
  int geo_k;
  int geo_fs;
  int geo_fe;
  int geo_len;
  int geo_beats;
  int geo_words;
  int geo_nsym;

  function automatic void decode_descriptors();
    logic [31:0] mode;
    logic [31:0] lift;
    mode = shadow_cfg[ADDR_MODE[6:2]];
    lift = shadow_cfg[ADDR_LIFT[6:2]];
    cfg_qm_code       = int'(mode[1:0]);
    cfg_qm            = 2 * (cfg_qm_code + 1);
    cfg_bg            = int'(mode[4]);
    cfg_cb_count      = int'(mode[11:8]) + 1;
    cfg_slots         = int'(mode[18:16]) + 1;
    cfg_transmissions = int'(mode[26:24]) + 1;
    cfg_zc            = int'(lift[8:0]);
    cfg_ncb           = int'(lift[30:16]);
    cfg_filler        = int'(shadow_cfg[ADDR_FILLER[6:2]][13:0]);
    cfg_rv            = int'(shadow_cfg[ADDR_RV[6:2]][7:0]);
    cfg_c_init        = int'(shadow_cfg[ADDR_SCRAMBLE[6:2]][30:0]);
    geo_nsym = 0;
    for (int r = 0; r < 16; r++) begin
      cfg_symbols[r] = int'(shadow_cfg[ADDR_SYMBOLS[6:2] + r][16:0]);
      if (r < cfg_cb_count)
        geo_nsym += cfg_symbols[r];
    end
    geo_n     = (cfg_bg == 0) ? 66 * cfg_zc : 50 * cfg_zc;
    geo_k     = (cfg_bg == 0) ? 22 * cfg_zc : 10 * cfg_zc;
    geo_fe    = geo_k - 2 * cfg_zc;
    geo_fs    = geo_fe - cfg_filler;
    geo_len   = cfg_ncb - cfg_filler;
    geo_beats = (cfg_ncb + 63) / 64;
    geo_words = 8 * geo_beats;
  endfunction

  // Rules of the descriptor checks made at START that the shadow breaks
  function automatic int broken_rules();
    int count;
    decode_descriptors();
    count = 0;
    if (cfg_zc < 2)
      count++;
    if (cfg_ncb > geo_n)
      count++;
    if (cfg_filler >= geo_k - 2 * cfg_zc)
      count++;
    if (geo_fs < 8)
      count++;
    if (cfg_ncb - geo_fe < 8)
      count++;
    if (cfg_cb_count * geo_beats * 64 > STORE_LLRS)
      count++;
    for (int r = 0; r < cfg_cb_count; r++) begin
      if (cfg_symbols[r] < MIN_SYMBOLS) begin
        count++;
        break;
      end
    end
    if (geo_len < MIN_LENGTH)
      count++;
    return count;
  endfunction

  function automatic bit descriptors_valid();
    return broken_rules() == 0;
  endfunction

  // ==========================================================================
  // Rate matching positions
  // ==========================================================================

  // k0 of TS 38.212 Table 5.4.2.1-2
  function automatic int k0_of(input int rv);
    int numerator;
    if (rv == 0)
      return 0;
    if (cfg_bg == 0)
      numerator = (rv == 1) ? 17 : (rv == 2) ? 33 : 56;
    else
      numerator = (rv == 1) ? 13 : (rv == 2) ? 25 : 43;
    return ((numerator * cfg_ncb) / geo_n) * cfg_zc;
  endfunction

  function automatic int q0_of(input int rv);
    int k0;
    k0 = k0_of(rv);
    if (k0 < geo_fs)
      return k0;
    if (k0 < geo_fe)
      return geo_fs;
    return k0 - cfg_filler;
  endfunction

  function automatic int position_of(input int q);
    return (q >= geo_fs) ? q + cfg_filler : q;
  endfunction

  // ==========================================================================
  // Demapper
  // ==========================================================================

  function automatic int abs_of(input int value);
    return (value < 0) ? -value : value;
  endfunction

  function automatic int clamp(input int value, input int limit);
    if (value > limit)
      return limit;
    if (value < -limit)
      return -limit;
    return value;
  endfunction

  function automatic int demap_llr(input int qm, input int j, input logic [43:0] re);
    int     y;
    int     level;
    int     a;
    int     ay;
    int     metric;
    int     scale;
    longint raw;
    y     = (j % 2 == 0) ? int'($signed(re[15:0])) : int'($signed(re[31:16]));
    scale = int'(re[43:32]);
    level = j / 2;
    a     = (qm == 2) ? 11585 : (qm == 4) ? 5181 : (qm == 6) ? 2528 : 1257;
    ay    = abs_of(y);
    case (level)
      0:       metric = y;
      1:       metric = (qm == 4) ? 2 * a - ay : (qm == 6) ? 4 * a - ay : 8 * a - ay;
      2:       metric = (qm == 6) ? 2 * a - abs_of(ay - 4 * a) : 4 * a - abs_of(ay - 8 * a);
      default: metric = 2 * a - abs_of(abs_of(ay - 8 * a) - 4 * a);
    endcase
    raw = longint'(metric) * longint'(scale);
    return clamp(int'((raw + 64'sd32768) >>> 16), 31);
  endfunction

  // ==========================================================================
  // Scrambling sequence, TS 38.211 5.2.1
  // ==========================================================================

  bit scramble_bits [];

  function automatic void make_scramble(input int length);
    logic [30:0] x1;
    logic [30:0] x2;
    logic        next1;
    logic        next2;
    scramble_bits = new[length];
    x1 = 31'd1;
    x2 = cfg_c_init[30:0];
    for (int n = 0; n < 1600 + length; n++) begin
      if (n >= 1600)
        scramble_bits[n - 1600] = x1[0] ^ x2[0];
      next1 = x1[3] ^ x1[0];
      next2 = x2[3] ^ x2[2] ^ x2[1] ^ x2[0];
      x1    = {next1, x1[30:1]};
      x2    = {next2, x2[30:1]};
    end
  endfunction

  // ==========================================================================
  // Combining model
  // ==========================================================================

  int sum_pos        [0:STORE_LLRS-1];
  int sum_neg        [0:STORE_LLRS-1];
  int beat_llrs      [0:MAX_BEATS-1];
  bit beat_crossing  [0:MAX_BEATS-1];
  bit beat_early     [0:MAX_BEATS-1];
  bit beat_edge      [0:MAX_BEATS-1];  // starts a code block, crosses into one or ends its slot
  int seg_last_beat  [0:15];
  int slot_first_beat[0:63];
  int model_beats_used;
  int model_slots;
  int model_llrs;
  bit model_length_error;

  // Follows the slot rules of the symbol input over beats 0 .. beat_count-1
  function automatic void model_run(input int beat_count);
    int cb_offset   [0:16];
    int slot_start  [0:15];
    int total_slots;
    int slot;
    int beat_in_slot;
    int count;
    int symbol;
    int r;
    int column;
    int q;
    int index;
    int llr;
    int first_cb;
    bit by_count;
    bit last;

    decode_descriptors();
    for (index = 0; index < STORE_LLRS; index++) begin
      sum_pos[index] = 0;
      sum_neg[index] = 0;
    end
    cb_offset[0] = 0;
    for (r = 0; r < 16; r++)
      cb_offset[r + 1] = cb_offset[r] + ((r < cfg_cb_count) ? cfg_symbols[r] : 0);
    for (r = 0; r < 16; r++) begin
      seg_last_beat[r] = -1;
      slot_start[r]    = 0;
    end
    make_scramble(geo_nsym * cfg_qm);

    total_slots        = cfg_slots * cfg_transmissions;
    slot               = 0;
    beat_in_slot       = 0;
    model_llrs         = 0;
    model_length_error = 1'b0;
    model_beats_used   = 0;
    for (int beat = 0; beat < beat_count; beat++) begin
      beat_llrs[beat]     = 0;
      beat_crossing[beat] = 1'b0;
      beat_early[beat]    = 1'b0;
      beat_edge[beat]     = 1'b0;
      if (slot >= total_slots)
        continue;

      // slot starts
      if (beat_in_slot == 0) begin
        slot_first_beat[slot] = beat;
        for (r = 0; r < cfg_cb_count; r++) begin
          if (slot % cfg_slots == 0)
            slot_start[r] = q0_of((cfg_rv >> (2 * ((slot / cfg_slots) % 4))) & 3);
          else
            slot_start[r] = (slot_start[r] + cfg_qm * cfg_symbols[r]) % geo_len;
        end
      end

      // lanes of the beat
      count    = 0;
      first_cb = -1;
      for (int lane = 0; lane < 8; lane++) begin
        symbol = 8 * beat_in_slot + lane;
        if (symbol >= geo_nsym)
          continue;
        r = 0;
        while (symbol >= cb_offset[r + 1])
          r++;
        if (first_cb < 0) begin
          first_cb = r;
          if (symbol == cb_offset[r])
            beat_edge[beat] = 1'b1;
        end else if (r != first_cb) begin
          beat_crossing[beat] = 1'b1;
          beat_edge[beat]     = 1'b1;
        end
        if (slot == total_slots - 1)
          seg_last_beat[r] = beat;
        if (!beat_mem[beat][352 + lane])
          continue;
        count++;
        column = symbol - cb_offset[r];
        for (int j = 0; j < cfg_qm; j++) begin
          q     = (slot_start[r] + j * cfg_symbols[r] + column) % geo_len;
          index = r * geo_words * 8 + position_of(q);
          llr   = demap_llr(cfg_qm, j, beat_mem[beat][44 * lane +: 44]);
          if (scramble_bits[symbol * cfg_qm + j])
            llr = -llr;
          if (llr > 0)
            sum_pos[index] += llr;
          else
            sum_neg[index] += llr;
        end
      end
      beat_llrs[beat]   = count * cfg_qm;
      model_llrs       += count * cfg_qm;
      model_beats_used  = beat + 1;

      // slot end
      beat_in_slot++;
      by_count = (8 * beat_in_slot >= geo_nsym);
      last     = beat_mem[beat][360];
      if (last || by_count) begin
        beat_edge[beat] = 1'b1;
        if (last != by_count)
          model_length_error = 1'b1;
        if (last && !by_count)
          beat_early[beat] = 1'b1;
        slot++;
        beat_in_slot = 0;
      end
    end
    model_slots = slot;
  endfunction

  // Bounds of every readout LLR; an order of contributions that can saturate widens them
  function automatic void model_expect(input bit to_expect);
    int line;
    int position;
    int index;
    int low;
    int high;
    for (int r = 0; r < cfg_cb_count; r++) begin
      for (int b = 0; b < geo_beats; b++) begin
        line = r * geo_beats + b;
        for (int m = 0; m < 64; m++) begin
          position = 64 * b + m;
          if (position >= cfg_ncb) begin
            low  = 0;
            high = 0;
          end else if (position >= geo_fs && position < geo_fe) begin
            low  = 31;
            high = 31;
          end else begin
            index = r * geo_words * 8 + position;
            if (sum_pos[index] <= 127 && sum_neg[index] >= -127) begin
              low  = sum_pos[index] + sum_neg[index];
              high = low;
            end else begin
              low  = (sum_neg[index] < -127) ? -127 : sum_neg[index];
              high = (sum_pos[index] > 127) ? 127 : sum_pos[index];
            end
            low  = clamp(low, 31);
            high = clamp(high, 31);
          end
          if (to_expect) begin
            expect_lo[line][6 * m +: 6] = low[5:0];
            expect_hi[line][6 * m +: 6] = high[5:0];
          end else if (file_lo[line][6 * m +: 6] != low[5:0] || file_hi[line][6 * m +: 6] != high[5:0]) begin
            fail($sformatf("case %s: expected bounds of cb %0d beat %0d lane %0d are %0d..%0d in the file, %0d..%0d by the model",
                           case_name, r, b, m, $signed(file_lo[line][6 * m +: 6]), $signed(file_hi[line][6 * m +: 6]), low, high));
          end
        end
      end
    end
  endfunction

  // Model over the beats to stream; file cases must agree with it. It runs as a
  // process of its own for the same reason as the bus master.
  bit model_go         = 1'b0;
  int model_beat_count = 0;

  task automatic prepare_model(input int beat_count);
    model_beat_count = beat_count;
    model_go         = 1'b1;
    wait (!model_go);
  endtask

  initial begin : model_process
    forever begin
      wait (model_go);
      model_run(model_beat_count);
      if (model_slots != cfg_slots * cfg_transmissions)
        fail($sformatf("case %s: the beats fill %0d slots of %0d", case_name, model_slots, cfg_slots * cfg_transmissions));
      if (model_beats_used != model_beat_count)
        fail($sformatf("case %s: %0d beats follow the last slot", case_name, model_beat_count - model_beats_used));
      if (case_from_file) begin
        if (int'(case_meta[2]) != cfg_cb_count || int'(case_meta[3]) != geo_beats ||
            int'(case_meta[4]) != cfg_slots * cfg_transmissions || int'(case_meta[5]) != cfg_qm_code ||
            int'(case_meta[6]) != cfg_ncb)
          fail($sformatf("case %s: meta.hex disagrees with the descriptors in regs.hex", case_name));
        if (int'(case_meta[7]) != model_llrs)
          fail($sformatf("case %s: meta.hex offers %0d LLRs, the beats %0d", case_name, case_meta[7], model_llrs));
        model_expect(1'b0);
        for (int line = 0; line < cfg_cb_count * geo_beats; line++) begin
          expect_lo[line] = file_lo[line];
          expect_hi[line] = file_hi[line];
        end
      end else begin
        model_expect(1'b1);
      end
      model_go = 1'b0;
    end
  end

  // ==========================================================================
  // Case files
  // ==========================================================================

  task automatic require_file(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      fail({"missing test case file ", path});
    $fclose(handle);
  endtask

  // A bad_ case holds descriptors only
  task automatic load_case(input string name);
    string folder;
    folder = {"tests/cases/", name, "/"};
    case_name      = name;
    case_from_file = 1'b1;
    require_file({folder, "meta.hex"});
    require_file({folder, "regs.hex"});
    $readmemh({folder, "meta.hex"}, case_meta);
    case_reg_count  = int'(case_meta[0]);
    case_beat_count = int'(case_meta[1]);
    if (case_reg_count > MAX_REGS || case_beat_count > MAX_BEATS ||
        int'(case_meta[2]) * int'(case_meta[3]) > MAX_LINES)
      fail($sformatf("case %s is larger than the testbench holds", name));
    $readmemh({folder, "regs.hex"}, case_regs);
    if (name.substr(0, 3) != "bad_") begin
      require_file({folder, "beats.hex"});
      require_file({folder, "expect_lo.hex"});
      require_file({folder, "expect_hi.hex"});
      $readmemh({folder, "beats.hex"}, beat_mem);
      $readmemh({folder, "expect_lo.hex"}, file_lo);
      $readmemh({folder, "expect_hi.hex"}, file_hi);
    end
    note($sformatf("case %s: %0d beats, %0d code blocks of %0d beats", name, case_beat_count, case_meta[2], case_meta[3]));
  endtask

  // ==========================================================================
  // Cases built by the testbench
  // ==========================================================================

  int synth_symbols [0:15];

  // A nonzero limit keeps LLRs small, so that many contributions to one position stay exact
  int build_scale_limit = 0;

  function automatic logic [43:0] random_re();
    logic [15:0] i_value;
    logic [15:0] q_value;
    logic [11:0] scale;
    i_value = 16'($urandom);
    q_value = 16'($urandom);
    if (build_scale_limit != 0)
      scale = 12'($urandom_range(build_scale_limit));
    else if ($urandom_range(99) < 70)
      scale = 12'($urandom_range(127));
    else
      scale = 12'($urandom);
    return {scale, q_value, i_value};
  endfunction

  // Descriptors into the register shadow and case_regs, then beats with random REs.
  // early_slot ends that slot with sym_last at half its beats; late_slot drops its sym_last.
  task automatic build_case(input string name, input int qm_code, input int bg, input int zc, input int ncb,
                            input int filler, input int cb_count, input int slots, input int transmissions,
                            input int rv, input int mask_percent, input int early_slot, input int late_slot);
    int nsym;
    case_name       = name;
    case_from_file  = 1'b0;
    case_reg_count  = 0;
    add_case_reg(ADDR_MODE, {5'd0, 3'(transmissions - 1), 5'd0, 3'(slots - 1), 4'd0, 4'(cb_count - 1),
                             3'd0, 1'(bg), 2'd0, 2'(qm_code)});
    add_case_reg(ADDR_LIFT, {1'b0, 15'(ncb), 7'd0, 9'(zc)});
    add_case_reg(ADDR_FILLER, 32'(filler));
    add_case_reg(ADDR_RV, 32'(rv));
    add_case_reg(ADDR_SCRAMBLE, {1'b0, 31'($urandom)});
    nsym = 0;
    for (int r = 0; r < 16; r++) begin
      add_case_reg(ADDR_SYMBOLS + 12'(4 * r), (r < cb_count) ? 32'(synth_symbols[r]) : 32'd0);
      if (r < cb_count)
        nsym += synth_symbols[r];
    end

    build_nsym         = nsym;
    build_slots        = slots * transmissions;
    build_mask_percent = mask_percent;
    build_early_slot   = early_slot;
    build_late_slot    = late_slot;
    build_go           = 1'b1;
    wait (!build_go);
  endtask

  bit build_go           = 1'b0;
  int build_nsym         = 0;
  int build_slots        = 0;
  int build_mask_percent = 0;
  int build_early_slot   = 0;
  int build_late_slot    = 0;

  // Beats offered in each slot, with sym_last on the last of them; 0 offers the whole slot
  int slot_cut_beats [0:63];

  function automatic void clear_slot_cuts();
    for (int slot = 0; slot < 64; slot++)
      slot_cut_beats[slot] = 0;
  endfunction

  initial clear_slot_cuts();

  initial begin : build_process
    int slot_beats;
    int beat;
    int stop;
    forever begin
      wait (build_go);
      beat = 0;
      for (int slot = 0; slot < build_slots; slot++) begin
        slot_beats = (build_nsym + 7) / 8;
        stop       = (slot == build_early_slot) ? slot_beats / 2 : slot_beats;
        if (slot_cut_beats[slot] != 0)
          stop = slot_cut_beats[slot];
        for (int b = 0; b < stop; b++) begin
          if (beat >= MAX_BEATS)
            fail({"built case too long: ", case_name});
          for (int lane = 0; lane < 8; lane++) begin
            beat_mem[beat][44 * lane +: 44] = random_re();
            beat_mem[beat][352 + lane]      = (8 * b + lane < build_nsym) && ($urandom_range(99) < build_mask_percent);
          end
          beat_mem[beat][360] = (b == stop - 1) && (slot != build_late_slot);
          beat++;
        end
      end
      case_beat_count = beat;
      build_go        = 1'b0;
    end
  end

  function automatic void add_case_reg(input logic [11:0] address, input logic [31:0] data);
    case_regs[2 * case_reg_count]     = 32'(address);
    case_regs[2 * case_reg_count + 1] = data;
    case_reg_count++;
  endfunction

  // Small one-slot QPSK block used wherever a start must run to its end quickly
  task automatic build_small_case(input int cb_count, input int slots);
    for (int r = 0; r < 16; r++)
      synth_symbols[r] = MIN_SYMBOLS + 8 * r;
    build_case("small", 0, 1, 4, 200, 8, cb_count, slots, 1, 0, 95, -1, -1);
  endtask
