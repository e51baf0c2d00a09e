// ============================================================================
// llrc_top.sv : soft-bit combiner top level, hub and eight tiles
// ============================================================================
module llrc_top (
    input  logic           clk,
    input  logic           rst_n,

    // Symbol input
    input  logic           sym_valid,
    output logic           sym_ready,
    input  logic [351:0]   sym_re,
    input  logic [7:0]     sym_mask,
    input  logic           sym_last,

    // LDPC feeder
    input  logic           ldpc_req_valid,
    output logic           ldpc_req_ready,
    input  logic [3:0]     ldpc_req_cb,
    output logic           ldpc_valid,
    input  logic           ldpc_ready,
    output logic [383:0]   ldpc_llr,
    output logic           ldpc_last,

    // AHB-Lite slave
    input  logic           hclk,
    input  logic           hresetn,
    input  logic           hsel,
    input  logic           hwrite,
    input  logic           hready,
    input  logic [11:0]    haddr,
    input  logic [1:0]     htrans,
    input  logic [2:0]     hsize,
    input  logic [2:0]     hburst,
    input  logic [3:0]     hprot,
    input  logic [31:0]    hwdata,
    output logic           hreadyout,
    output logic           hresp,
    output logic [31:0]    hrdata,
    output logic           irq,

    // Scan and test
    input  logic           scan_en,
    input  logic           test_mode,
    input  logic [16:0]    scan_in,
    output logic [16:0]    scan_out
);

    // Chains are stitched after placement
    assign scan_out = 17'd0;

    // ========================================================================
    // Resets
    // ========================================================================
    logic       port_enable;
    logic       core_rst_n;
    logic       datapath_rst_n;
    logic       datapath_rst_n_next;
    logic [7:0] tile_rst_n;
    logic       block_reset;

    llrc_reset_sync u_reset_sync (
        .clk                 (clk),
        .rst_n               (rst_n),
        .test_mode           (test_mode),
        .block_reset         (block_reset),
        .port_enable         (port_enable),
        .core_rst_n          (core_rst_n),
        .datapath_rst_n      (datapath_rst_n),
        .datapath_rst_n_next (datapath_rst_n_next),
        .tile_rst_n          (tile_rst_n)
    );

    // ========================================================================
    // Registers and block control
    // ========================================================================
    logic [31:0]  mode_word;
    logic [31:0]  lift_word;
    logic [13:0]  filler_word;
    logic [7:0]   rv_word;
    logic [30:0]  scramble_word;
    logic [271:0] symbols_word;
    logic         start_request;
    logic         release_request;
    logic         start_ack;
    logic         release_ack;
    logic         status_active;
    logic         status_received;
    logic         status_length_error;
    logic         status_bad_request;

    llrc_regs u_regs (
        .hclk                (hclk),
        .hresetn             (hresetn),
        .scan_en             (scan_en),
        .hsel                (hsel),
        .haddr               (haddr),
        .htrans              (htrans),
        .hwrite              (hwrite),
        .hsize               (hsize),
        .hburst              (hburst),
        .hprot               (hprot),
        .hwdata              (hwdata),
        .hready              (hready),
        .hreadyout           (hreadyout),
        .hrdata              (hrdata),
        .hresp               (hresp),
        .irq                 (irq),
        .mode_word           (mode_word),
        .lift_word           (lift_word),
        .filler_word         (filler_word),
        .rv_word             (rv_word),
        .scramble_word       (scramble_word),
        .symbols_word        (symbols_word),
        .start_request       (start_request),
        .release_request     (release_request),
        .start_ack           (start_ack),
        .release_ack         (release_ack),
        .core_rst_n          (core_rst_n),
        .status_active       (status_active),
        .status_received     (status_received),
        .status_length_error (status_length_error),
        .status_bad_request  (status_bad_request)
    );

    logic [1:0]   qm_code;
    logic         base_graph;
    logic [3:0]   cb_last_index;
    logic [2:0]   slots_last;
    logic [2:0]   transmissions_last;
    logic [5:0]   slot_last_index;
    logic [8:0]   zc;
    logic [14:0]  ncb;
    logic [13:0]  filler;
    logic [14:0]  filler_start;
    logic [14:0]  filler_end;
    logic [14:0]  length;
    logic [9:0]   cb_words;
    logic [7:0]   rv_order;
    logic [30:0]  c_init;
    logic [271:0] symbols;
    logic         setup_start;
    logic         setup_done;
    logic         warm_done;
    logic         receiving;
    logic         received;
    logic         readout_open;
    logic         release_pending;
    logic         feeder_idle;
    logic         length_error;
    logic         bad_request;
    logic [15:0]  tile_qm;
    logic [111:0] tile_filler;
    logic [119:0] tile_filler_start;
    logic [119:0] tile_length;
    logic [7:0]   tile_clear;

    llrc_block_ctrl u_block_ctrl (
        .clk                 (clk),
        .rst_n               (core_rst_n),
        .scan_en             (scan_en),
        .port_enable         (port_enable),
        .start_request       (start_request),
        .release_request     (release_request),
        .mode_word           (mode_word),
        .lift_word           (lift_word),
        .filler_word         (filler_word),
        .rv_word             (rv_word),
        .scramble_word       (scramble_word),
        .symbols_word        (symbols_word),
        .start_ack           (start_ack),
        .release_ack         (release_ack),
        .status_active       (status_active),
        .status_received     (status_received),
        .status_length_error (status_length_error),
        .status_bad_request  (status_bad_request),
        .qm_code             (qm_code),
        .base_graph          (base_graph),
        .cb_last_index       (cb_last_index),
        .slots_last          (slots_last),
        .transmissions_last  (transmissions_last),
        .slot_last_index     (slot_last_index),
        .zc                  (zc),
        .ncb                 (ncb),
        .filler              (filler),
        .filler_start        (filler_start),
        .filler_end          (filler_end),
        .length              (length),
        .cb_words            (cb_words),
        .rv_order            (rv_order),
        .c_init              (c_init),
        .symbols             (symbols),
        .tile_qm             (tile_qm),
        .tile_filler         (tile_filler),
        .tile_filler_start   (tile_filler_start),
        .tile_length         (tile_length),
        .tile_clear          (tile_clear),
        .setup_start         (setup_start),
        .setup_done          (setup_done),
        .warm_done           (warm_done),
        .receiving           (receiving),
        .received            (received),
        .readout_open        (readout_open),
        .release_pending     (release_pending),
        .feeder_idle         (feeder_idle),
        .block_reset         (block_reset),
        .length_error        (length_error),
        .bad_request         (bad_request)
    );

    // ========================================================================
    // Segment starts
    // ========================================================================
    logic [1:0]   desc_count;
    logic         desc_pop;
    logic         desc_pop_next;
    logic         desc_flush;
    logic [119:0] head_starts;
    logic [71:0]  head_base;

    llrc_segment u_segment (
        .clk                (clk),
        .rst_n              (datapath_rst_n),
        .setup_start        (setup_start),
        .setup_done         (setup_done),
        .qm_code            (qm_code),
        .base_graph         (base_graph),
        .zc                 (zc),
        .ncb                (ncb),
        .filler             (filler),
        .filler_start       (filler_start),
        .filler_end         (filler_end),
        .length             (length),
        .cb_words           (cb_words),
        .cb_last_index      (cb_last_index),
        .slots_last         (slots_last),
        .transmissions_last (transmissions_last),
        .rv_order           (rv_order),
        .symbols            (symbols),
        .rst_n_next         (datapath_rst_n_next),
        .desc_count         (desc_count),
        .desc_pop           (desc_pop),
        .desc_pop_next      (desc_pop_next),
        .desc_flush         (desc_flush),
        .head_starts        (head_starts),
        .head_base          (head_base)
    );

    // ========================================================================
    // Symbol input and scrambler
    // ========================================================================
    logic         scramble_advance;
    logic         scramble_restart;
    logic [63:0]  scramble_bits;
    logic [7:0]   rq_full;
    logic [7:0]   full_or_high;
    logic         segments_high;
    logic [7:0]   re_valid;
    logic [351:0] re_data;
    logic [63:0]  re_scr;
    logic         side_valid;
    logic [7:0]   side_lanes;
    logic [7:0]   side_mask;
    logic         side_first;
    logic         side_last;
    logic         side_ends_slot;

    llrc_scrambler u_scrambler (
        .clk        (clk),
        .rst_n      (datapath_rst_n),
        .qm_code    (qm_code),
        .c_init     (c_init),
        .warm_start (setup_start),
        .warm_done  (warm_done),
        .advance    (scramble_advance),
        .restart    (scramble_restart),
        .lane_bits  (scramble_bits)
    );

    assign full_or_high = rq_full | {7'd0, segments_high};

    llrc_sym_in u_sym_in (
        .clk              (clk),
        .rst_n            (datapath_rst_n),
        .scan_en          (scan_en),
        .port_enable      (port_enable),
        .receiving        (receiving),
        .release_pending  (release_pending),
        .cb_last_index    (cb_last_index),
        .slot_last_index  (slot_last_index),
        .symbols          (symbols),
        .sym_valid        (sym_valid),
        .sym_ready        (sym_ready),
        .sym_re           (sym_re),
        .sym_mask         (sym_mask),
        .sym_last         (sym_last),
        .rq_full          (full_or_high),
        .desc_count       (desc_count),
        .desc_pop         (desc_pop),
        .desc_flush       (desc_flush),
        .scramble_advance (scramble_advance),
        .scramble_restart (scramble_restart),
        .scramble_bits    (scramble_bits),
        .re_valid         (re_valid),
        .re_data          (re_data),
        .re_scr           (re_scr),
        .side_valid       (side_valid),
        .side_lanes       (side_lanes),
        .side_mask        (side_mask),
        .side_first       (side_first),
        .side_last        (side_last),
        .side_ends_slot   (side_ends_slot),
        .length_error     (length_error)
    );

    // ========================================================================
    // Corner turn
    // ========================================================================
    logic [7:0]   dm_valid;
    logic [383:0] dm_llr;
    logic [7:0]   st_valid;
    logic [383:0] st_llr;
    logic [63:0]  st_lane;
    logic [63:0]  st_mask;
    logic [7:0]   st_first;
    logic [7:0]   st_last;
    logic [119:0] st_start;
    logic [71:0]  st_base;
    logic         segment_end;
    logic         segment_ends_slot;

    llrc_corner u_corner (
        .clk               (clk),
        .rst_n             (datapath_rst_n),
        .scan_en           (scan_en),
        .qm_code           (qm_code),
        .side_valid        (side_valid),
        .side_lanes        (side_lanes),
        .side_mask         (side_mask),
        .side_first        (side_first),
        .side_last         (side_last),
        .side_ends_slot    (side_ends_slot),
        .dm_valid          (dm_valid),
        .dm_llr            (dm_llr),
        .head_starts       (head_starts),
        .head_base         (head_base),
        .desc_pop          (desc_pop),
        .desc_pop_next     (desc_pop_next),
        .st_valid          (st_valid),
        .st_llr            (st_llr),
        .st_lane           (st_lane),
        .st_mask           (st_mask),
        .st_first          (st_first),
        .st_last           (st_last),
        .st_start          (st_start),
        .st_base           (st_base),
        .segment_end       (segment_end),
        .segment_ends_slot (segment_ends_slot)
    );

    // ========================================================================
    // Crossbar
    // ========================================================================
    logic [23:0]  rq_valid;
    logic [71:0]  rq_tile;
    logic [23:0]  rq_end;
    logic [7:0]   rq_pop;
    logic [383:0] rq_data;
    logic [63:0]  rq_mask;
    logic [71:0]  rq_addr;
    logic [7:0]   bk_valid;
    logic [383:0] bk_data;
    logic [63:0]  bk_mask;
    logic [71:0]  bk_addr;
    logic         grant_open;
    logic         recent_grant;
    logic [15:0]  readable;

    llrc_xbar u_xbar (
        .clk               (clk),
        .rst_n             (datapath_rst_n),
        .scan_en           (scan_en),
        .qm_code           (qm_code),
        .slot_last_index   (slot_last_index),
        .rq_valid          (rq_valid),
        .rq_tile           (rq_tile),
        .rq_end            (rq_end),
        .rq_pop            (rq_pop),
        .rq_data           (rq_data),
        .rq_mask           (rq_mask),
        .rq_addr           (rq_addr),
        .bk_valid          (bk_valid),
        .bk_data           (bk_data),
        .bk_mask           (bk_mask),
        .bk_addr           (bk_addr),
        .grant_open        (grant_open),
        .recent_grant      (recent_grant),
        .segment_end       (segment_end),
        .segment_ends_slot (segment_ends_slot),
        .segments_high     (segments_high),
        .readable          (readable),
        .received          (received)
    );

    // ========================================================================
    // Feeder
    // ========================================================================
    logic [7:0]   rd_valid;
    logic [71:0]  rd_addr;
    logic [383:0] rd_data;

    llrc_feeder u_feeder (
        .clk             (clk),
        .rst_n           (core_rst_n),
        .scan_en         (scan_en),
        .port_enable     (port_enable),
        .readout_open    (readout_open),
        .release_pending (release_pending),
        .cb_last_index   (cb_last_index),
        .cb_words        (cb_words),
        .ncb             (ncb),
        .filler_start    (filler_start),
        .filler_end      (filler_end),
        .readable        (readable),
        .idle            (feeder_idle),
        .bad_request     (bad_request),
        .ldpc_req_valid  (ldpc_req_valid),
        .ldpc_req_ready  (ldpc_req_ready),
        .ldpc_req_cb     (ldpc_req_cb),
        .ldpc_valid      (ldpc_valid),
        .ldpc_ready      (ldpc_ready),
        .ldpc_llr        (ldpc_llr),
        .ldpc_last       (ldpc_last),
        .grant_open      (grant_open),
        .recent_grant    (recent_grant),
        .rd_valid        (rd_valid),
        .rd_addr         (rd_addr),
        .rd_data         (rd_data)
    );

    // ========================================================================
    // Tiles
    // ========================================================================
    llrc_tile u_tile_0 (
        .clk        (clk),
        .rst_n      (tile_rst_n[0]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[1:0]),
        .scan_out   (),
        .cfg_qm     (tile_qm[0 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[0 +: 15]),
        .cfg_fstart (tile_filler_start[0 +: 15]),
        .cfg_fcount (tile_filler[0 +: 14]),
        .cfg_clear  (tile_clear[0]),
        .re_valid   (re_valid[0]),
        .re_data    (re_data[0 +: 44]),
        .re_scr     (re_scr[0 +: 8]),
        .dm_valid   (dm_valid[0]),
        .dm_llr     (dm_llr[0 +: 48]),
        .st_valid   (st_valid[0]),
        .st_llr     (st_llr[0 +: 48]),
        .st_lane    (st_lane[0 +: 8]),
        .st_mask    (st_mask[0 +: 8]),
        .st_first   (st_first[0]),
        .st_last    (st_last[0]),
        .st_start   (st_start[0 +: 15]),
        .st_base    (st_base[0 +: 9]),
        .rq_valid   (rq_valid[0 +: 3]),
        .rq_tile    (rq_tile[0 +: 9]),
        .rq_end     (rq_end[0 +: 3]),
        .rq_full    (rq_full[0]),
        .rq_pop     (rq_pop[0]),
        .rq_data    (rq_data[0 +: 48]),
        .rq_mask    (rq_mask[0 +: 8]),
        .rq_addr    (rq_addr[0 +: 9]),
        .bk_valid   (bk_valid[0]),
        .bk_data    (bk_data[0 +: 48]),
        .bk_mask    (bk_mask[0 +: 8]),
        .bk_addr    (bk_addr[0 +: 9]),
        .rd_valid   (rd_valid[0]),
        .rd_addr    (rd_addr[0 +: 9]),
        .rd_data    (rd_data[0 +: 48])
    );

    llrc_tile u_tile_1 (
        .clk        (clk),
        .rst_n      (tile_rst_n[1]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[3:2]),
        .scan_out   (),
        .cfg_qm     (tile_qm[2 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[15 +: 15]),
        .cfg_fstart (tile_filler_start[15 +: 15]),
        .cfg_fcount (tile_filler[14 +: 14]),
        .cfg_clear  (tile_clear[1]),
        .re_valid   (re_valid[1]),
        .re_data    (re_data[44 +: 44]),
        .re_scr     (re_scr[8 +: 8]),
        .dm_valid   (dm_valid[1]),
        .dm_llr     (dm_llr[48 +: 48]),
        .st_valid   (st_valid[1]),
        .st_llr     (st_llr[48 +: 48]),
        .st_lane    (st_lane[8 +: 8]),
        .st_mask    (st_mask[8 +: 8]),
        .st_first   (st_first[1]),
        .st_last    (st_last[1]),
        .st_start   (st_start[15 +: 15]),
        .st_base    (st_base[9 +: 9]),
        .rq_valid   (rq_valid[3 +: 3]),
        .rq_tile    (rq_tile[9 +: 9]),
        .rq_end     (rq_end[3 +: 3]),
        .rq_full    (rq_full[1]),
        .rq_pop     (rq_pop[1]),
        .rq_data    (rq_data[48 +: 48]),
        .rq_mask    (rq_mask[8 +: 8]),
        .rq_addr    (rq_addr[9 +: 9]),
        .bk_valid   (bk_valid[1]),
        .bk_data    (bk_data[48 +: 48]),
        .bk_mask    (bk_mask[8 +: 8]),
        .bk_addr    (bk_addr[9 +: 9]),
        .rd_valid   (rd_valid[1]),
        .rd_addr    (rd_addr[9 +: 9]),
        .rd_data    (rd_data[48 +: 48])
    );

    llrc_tile u_tile_2 (
        .clk        (clk),
        .rst_n      (tile_rst_n[2]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[5:4]),
        .scan_out   (),
        .cfg_qm     (tile_qm[4 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[30 +: 15]),
        .cfg_fstart (tile_filler_start[30 +: 15]),
        .cfg_fcount (tile_filler[28 +: 14]),
        .cfg_clear  (tile_clear[2]),
        .re_valid   (re_valid[2]),
        .re_data    (re_data[88 +: 44]),
        .re_scr     (re_scr[16 +: 8]),
        .dm_valid   (dm_valid[2]),
        .dm_llr     (dm_llr[96 +: 48]),
        .st_valid   (st_valid[2]),
        .st_llr     (st_llr[96 +: 48]),
        .st_lane    (st_lane[16 +: 8]),
        .st_mask    (st_mask[16 +: 8]),
        .st_first   (st_first[2]),
        .st_last    (st_last[2]),
        .st_start   (st_start[30 +: 15]),
        .st_base    (st_base[18 +: 9]),
        .rq_valid   (rq_valid[6 +: 3]),
        .rq_tile    (rq_tile[18 +: 9]),
        .rq_end     (rq_end[6 +: 3]),
        .rq_full    (rq_full[2]),
        .rq_pop     (rq_pop[2]),
        .rq_data    (rq_data[96 +: 48]),
        .rq_mask    (rq_mask[16 +: 8]),
        .rq_addr    (rq_addr[18 +: 9]),
        .bk_valid   (bk_valid[2]),
        .bk_data    (bk_data[96 +: 48]),
        .bk_mask    (bk_mask[16 +: 8]),
        .bk_addr    (bk_addr[18 +: 9]),
        .rd_valid   (rd_valid[2]),
        .rd_addr    (rd_addr[18 +: 9]),
        .rd_data    (rd_data[96 +: 48])
    );

    llrc_tile u_tile_3 (
        .clk        (clk),
        .rst_n      (tile_rst_n[3]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[7:6]),
        .scan_out   (),
        .cfg_qm     (tile_qm[6 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[45 +: 15]),
        .cfg_fstart (tile_filler_start[45 +: 15]),
        .cfg_fcount (tile_filler[42 +: 14]),
        .cfg_clear  (tile_clear[3]),
        .re_valid   (re_valid[3]),
        .re_data    (re_data[132 +: 44]),
        .re_scr     (re_scr[24 +: 8]),
        .dm_valid   (dm_valid[3]),
        .dm_llr     (dm_llr[144 +: 48]),
        .st_valid   (st_valid[3]),
        .st_llr     (st_llr[144 +: 48]),
        .st_lane    (st_lane[24 +: 8]),
        .st_mask    (st_mask[24 +: 8]),
        .st_first   (st_first[3]),
        .st_last    (st_last[3]),
        .st_start   (st_start[45 +: 15]),
        .st_base    (st_base[27 +: 9]),
        .rq_valid   (rq_valid[9 +: 3]),
        .rq_tile    (rq_tile[27 +: 9]),
        .rq_end     (rq_end[9 +: 3]),
        .rq_full    (rq_full[3]),
        .rq_pop     (rq_pop[3]),
        .rq_data    (rq_data[144 +: 48]),
        .rq_mask    (rq_mask[24 +: 8]),
        .rq_addr    (rq_addr[27 +: 9]),
        .bk_valid   (bk_valid[3]),
        .bk_data    (bk_data[144 +: 48]),
        .bk_mask    (bk_mask[24 +: 8]),
        .bk_addr    (bk_addr[27 +: 9]),
        .rd_valid   (rd_valid[3]),
        .rd_addr    (rd_addr[27 +: 9]),
        .rd_data    (rd_data[144 +: 48])
    );

    llrc_tile u_tile_4 (
        .clk        (clk),
        .rst_n      (tile_rst_n[4]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[9:8]),
        .scan_out   (),
        .cfg_qm     (tile_qm[8 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[60 +: 15]),
        .cfg_fstart (tile_filler_start[60 +: 15]),
        .cfg_fcount (tile_filler[56 +: 14]),
        .cfg_clear  (tile_clear[4]),
        .re_valid   (re_valid[4]),
        .re_data    (re_data[176 +: 44]),
        .re_scr     (re_scr[32 +: 8]),
        .dm_valid   (dm_valid[4]),
        .dm_llr     (dm_llr[192 +: 48]),
        .st_valid   (st_valid[4]),
        .st_llr     (st_llr[192 +: 48]),
        .st_lane    (st_lane[32 +: 8]),
        .st_mask    (st_mask[32 +: 8]),
        .st_first   (st_first[4]),
        .st_last    (st_last[4]),
        .st_start   (st_start[60 +: 15]),
        .st_base    (st_base[36 +: 9]),
        .rq_valid   (rq_valid[12 +: 3]),
        .rq_tile    (rq_tile[36 +: 9]),
        .rq_end     (rq_end[12 +: 3]),
        .rq_full    (rq_full[4]),
        .rq_pop     (rq_pop[4]),
        .rq_data    (rq_data[192 +: 48]),
        .rq_mask    (rq_mask[32 +: 8]),
        .rq_addr    (rq_addr[36 +: 9]),
        .bk_valid   (bk_valid[4]),
        .bk_data    (bk_data[192 +: 48]),
        .bk_mask    (bk_mask[32 +: 8]),
        .bk_addr    (bk_addr[36 +: 9]),
        .rd_valid   (rd_valid[4]),
        .rd_addr    (rd_addr[36 +: 9]),
        .rd_data    (rd_data[192 +: 48])
    );

    llrc_tile u_tile_5 (
        .clk        (clk),
        .rst_n      (tile_rst_n[5]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[11:10]),
        .scan_out   (),
        .cfg_qm     (tile_qm[10 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[75 +: 15]),
        .cfg_fstart (tile_filler_start[75 +: 15]),
        .cfg_fcount (tile_filler[70 +: 14]),
        .cfg_clear  (tile_clear[5]),
        .re_valid   (re_valid[5]),
        .re_data    (re_data[220 +: 44]),
        .re_scr     (re_scr[40 +: 8]),
        .dm_valid   (dm_valid[5]),
        .dm_llr     (dm_llr[240 +: 48]),
        .st_valid   (st_valid[5]),
        .st_llr     (st_llr[240 +: 48]),
        .st_lane    (st_lane[40 +: 8]),
        .st_mask    (st_mask[40 +: 8]),
        .st_first   (st_first[5]),
        .st_last    (st_last[5]),
        .st_start   (st_start[75 +: 15]),
        .st_base    (st_base[45 +: 9]),
        .rq_valid   (rq_valid[15 +: 3]),
        .rq_tile    (rq_tile[45 +: 9]),
        .rq_end     (rq_end[15 +: 3]),
        .rq_full    (rq_full[5]),
        .rq_pop     (rq_pop[5]),
        .rq_data    (rq_data[240 +: 48]),
        .rq_mask    (rq_mask[40 +: 8]),
        .rq_addr    (rq_addr[45 +: 9]),
        .bk_valid   (bk_valid[5]),
        .bk_data    (bk_data[240 +: 48]),
        .bk_mask    (bk_mask[40 +: 8]),
        .bk_addr    (bk_addr[45 +: 9]),
        .rd_valid   (rd_valid[5]),
        .rd_addr    (rd_addr[45 +: 9]),
        .rd_data    (rd_data[240 +: 48])
    );

    llrc_tile u_tile_6 (
        .clk        (clk),
        .rst_n      (tile_rst_n[6]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[13:12]),
        .scan_out   (),
        .cfg_qm     (tile_qm[12 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[90 +: 15]),
        .cfg_fstart (tile_filler_start[90 +: 15]),
        .cfg_fcount (tile_filler[84 +: 14]),
        .cfg_clear  (tile_clear[6]),
        .re_valid   (re_valid[6]),
        .re_data    (re_data[264 +: 44]),
        .re_scr     (re_scr[48 +: 8]),
        .dm_valid   (dm_valid[6]),
        .dm_llr     (dm_llr[288 +: 48]),
        .st_valid   (st_valid[6]),
        .st_llr     (st_llr[288 +: 48]),
        .st_lane    (st_lane[48 +: 8]),
        .st_mask    (st_mask[48 +: 8]),
        .st_first   (st_first[6]),
        .st_last    (st_last[6]),
        .st_start   (st_start[90 +: 15]),
        .st_base    (st_base[54 +: 9]),
        .rq_valid   (rq_valid[18 +: 3]),
        .rq_tile    (rq_tile[54 +: 9]),
        .rq_end     (rq_end[18 +: 3]),
        .rq_full    (rq_full[6]),
        .rq_pop     (rq_pop[6]),
        .rq_data    (rq_data[288 +: 48]),
        .rq_mask    (rq_mask[48 +: 8]),
        .rq_addr    (rq_addr[54 +: 9]),
        .bk_valid   (bk_valid[6]),
        .bk_data    (bk_data[288 +: 48]),
        .bk_mask    (bk_mask[48 +: 8]),
        .bk_addr    (bk_addr[54 +: 9]),
        .rd_valid   (rd_valid[6]),
        .rd_addr    (rd_addr[54 +: 9]),
        .rd_data    (rd_data[288 +: 48])
    );

    llrc_tile u_tile_7 (
        .clk        (clk),
        .rst_n      (tile_rst_n[7]),
        .scan_en    (scan_en),
        .test_mode  (test_mode),
        .scan_in    (scan_in[15:14]),
        .scan_out   (),
        .cfg_qm     (tile_qm[14 +: 2]),
        .cfg_ncb    (ncb),
        .cfg_len    (tile_length[105 +: 15]),
        .cfg_fstart (tile_filler_start[105 +: 15]),
        .cfg_fcount (tile_filler[98 +: 14]),
        .cfg_clear  (tile_clear[7]),
        .re_valid   (re_valid[7]),
        .re_data    (re_data[308 +: 44]),
        .re_scr     (re_scr[56 +: 8]),
        .dm_valid   (dm_valid[7]),
        .dm_llr     (dm_llr[336 +: 48]),
        .st_valid   (st_valid[7]),
        .st_llr     (st_llr[336 +: 48]),
        .st_lane    (st_lane[56 +: 8]),
        .st_mask    (st_mask[56 +: 8]),
        .st_first   (st_first[7]),
        .st_last    (st_last[7]),
        .st_start   (st_start[105 +: 15]),
        .st_base    (st_base[63 +: 9]),
        .rq_valid   (rq_valid[21 +: 3]),
        .rq_tile    (rq_tile[63 +: 9]),
        .rq_end     (rq_end[21 +: 3]),
        .rq_full    (rq_full[7]),
        .rq_pop     (rq_pop[7]),
        .rq_data    (rq_data[336 +: 48]),
        .rq_mask    (rq_mask[56 +: 8]),
        .rq_addr    (rq_addr[63 +: 9]),
        .bk_valid   (bk_valid[7]),
        .bk_data    (bk_data[336 +: 48]),
        .bk_mask    (bk_mask[56 +: 8]),
        .bk_addr    (bk_addr[63 +: 9]),
        .rd_valid   (rd_valid[7]),
        .rd_addr    (rd_addr[63 +: 9]),
        .rd_data    (rd_data[336 +: 48])
    );

endmodule
