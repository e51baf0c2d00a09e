// ============================================================================
// llrc_regs.sv : AHB-Lite slave, descriptors, status and interrupt
// ============================================================================
module llrc_regs (
    input  logic           hclk,
    input  logic           hresetn,
    input  logic           scan_en,

    // AHB-Lite slave
    input  logic           hsel,
    input  logic [11:0]    haddr,
    input  logic [1:0]     htrans,
    input  logic           hwrite,
    input  logic [2:0]     hsize,
    input  logic [2:0]     hburst,
    input  logic [3:0]     hprot,
    input  logic [31:0]    hwdata,
    input  logic           hready,
    output logic           hreadyout,
    output logic [31:0]    hrdata,
    output logic           hresp,
    output logic           irq,

    // Descriptors, held while the start request is up
    output logic [31:0]    mode_word,
    output logic [31:0]    lift_word,
    output logic [13:0]    filler_word,
    output logic [7:0]     rv_word,
    output logic [30:0]    scramble_word,
    output logic [271:0]   symbols_word,

    // Handshakes and status from the core
    output logic           start_request,
    output logic           release_request,
    input  logic           start_ack,
    input  logic           release_ack,
    input  logic           core_rst_n,
    input  logic           status_active,
    input  logic           status_received,
    input  logic           status_length_error,
    input  logic           status_bad_request
);

    // ========================================================================
    // Core levels
    // ========================================================================
    logic start_ack_seen;
    logic release_ack_seen;
    logic core_running;
    logic active_seen;
    logic received_seen;
    logic length_error_seen;
    logic bad_request_seen;

    llrc_sync #(.WIDTH(7)) u_status_sync (
        .clk (hclk),
        .d   ({start_ack, release_ack, core_rst_n, status_active,
               status_received, status_length_error, status_bad_request}),
        .q   ({start_ack_seen, release_ack_seen, core_running, active_seen,
               received_seen, length_error_seen, bad_request_seen})
    );

    // ========================================================================
    // Register map
    // ========================================================================
    localparam logic [9:0] ID         = 10'h000;
    localparam logic [9:0] CTRL       = 10'h001;
    localparam logic [9:0] STATUS     = 10'h002;
    localparam logic [9:0] EVENTS     = 10'h003;
    localparam logic [9:0] IRQ_ENABLE = 10'h004;
    localparam logic [9:0] CFG_MODE   = 10'h008;
    localparam logic [9:0] CFG_LIFT   = 10'h009;
    localparam logic [9:0] CFG_FILLER = 10'h00A;
    localparam logic [9:0] CFG_RV     = 10'h00B;
    localparam logic [9:0] CFG_SCRAMBLE = 10'h00C;

    localparam logic [31:0] ID_VALUE  = 32'h4C4C5243;

    localparam int DONE     = 0;
    localparam int ERROR    = 1;
    localparam int ABORTED  = 2;
    localparam int RELEASED = 3;

    function automatic logic mapped(input logic [9:0] index);
        return (index <= IRQ_ENABLE)
            || ((index >= CFG_MODE) && (index <= CFG_SCRAMBLE))
            || ((index >= 10'h010) && (index <= 10'h01F));
    endfunction

    function automatic logic descriptor(input logic [9:0] index);
        return (index >= CFG_MODE);
    endfunction

    // ========================================================================
    // Transfer phases
    // ========================================================================
    logic       data_valid;
    logic       data_write;
    logic       data_illegal;
    logic [9:0] data_index;
    logic       error_second;
    logic       take;

    assign take = hsel && hready && htrans[1];

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            data_valid   <= 1'b0;
            data_write   <= 1'b0;
            data_illegal <= 1'b0;
            data_index   <= 10'd0;
        end else if (hready) begin
            data_valid   <= take;
            data_write   <= hwrite;
            data_illegal <= (hsize != 3'b010) || (haddr[1:0] != 2'b00) || !mapped(haddr[11:2]);
            data_index   <= haddr[11:2];
        end
    end

    // ------------------------------------------------------------------------
    // Response
    // ------------------------------------------------------------------------
    logic start_pending;
    logic release_pending;
    logic start_closing;
    logic release_closing;
    logic error_first;
    logic wait_state;
    logic write_done;

    assign start_request   = start_pending;
    assign release_request = release_pending;
    assign start_closing   = !start_pending && start_ack_seen;
    assign release_closing = !release_pending && release_ack_seen;

    // Descriptor writes during a pending start are refused. Writes that
    // could break a closing handshake wait until the core drops its ack.
    assign error_first = data_valid && !error_second
                         && (data_illegal || (data_write && descriptor(data_index) && start_pending));
    assign wait_state  = data_valid && !error_second && !error_first && data_write
                         && ((descriptor(data_index) && start_closing)
                             || ((data_index == CTRL) && (start_closing || release_closing)));
    assign write_done  = data_valid && !error_second && !error_first && !wait_state && data_write;

    assign hreadyout = !error_first && !wait_state;
    assign hresp     = error_first || error_second;

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            error_second <= 1'b0;
        end else begin
            error_second <= error_first;
        end
    end

    // ========================================================================
    // Descriptors
    // ========================================================================
    // No reset, so that a fabric reset never changes what the core copies
    logic [1:0]  cfg_qm;
    logic        cfg_bg;
    logic [3:0]  cfg_cb;
    logic [2:0]  cfg_slots;
    logic [2:0]  cfg_transmissions;
    logic [8:0]  cfg_zc;
    logic [14:0] cfg_ncb;
    logic [13:0] cfg_filler;
    logic [7:0]  cfg_rv;
    logic [30:0] cfg_scramble;
    logic [16:0] cfg_symbols [15:0];

    // One clock gate per descriptor register
    localparam int GROUPS = 21;

    logic [GROUPS-1:0] group_write;
    logic [GROUPS-1:0] group_clk;

    always_comb begin
        group_write = '0;
        if (write_done && (data_index >= CFG_MODE) && (data_index <= CFG_SCRAMBLE)) begin
            group_write[5'(data_index[2:0])] = 1'b1;
        end
        if (write_done && (data_index[9:4] == 6'd1)) begin
            group_write[5'd5 + 5'(data_index[3:0])] = 1'b1;
        end
    end

    for (genvar g = 0; g < GROUPS; g++) begin : g_group
        llrc_clock_gate u_group_gate (
            .clk         (hclk),
            .enable      (group_write[g]),
            .test_enable (scan_en),
            .clk_gated   (group_clk[g])
        );
    end

    always_ff @(posedge group_clk[0]) begin
        cfg_qm            <= hwdata[1:0];
        cfg_bg            <= hwdata[4];
        cfg_cb            <= hwdata[11:8];
        cfg_slots         <= hwdata[18:16];
        cfg_transmissions <= hwdata[26:24];
    end

    always_ff @(posedge group_clk[1]) begin
        cfg_zc  <= hwdata[8:0];
        cfg_ncb <= hwdata[30:16];
    end

    always_ff @(posedge group_clk[2]) begin
        cfg_filler <= hwdata[13:0];
    end

    always_ff @(posedge group_clk[3]) begin
        cfg_rv <= hwdata[7:0];
    end

    always_ff @(posedge group_clk[4]) begin
        cfg_scramble <= hwdata[30:0];
    end

    for (genvar r = 0; r < 16; r++) begin : g_symbols
        logic [16:0] symbols_value;

        always_ff @(posedge group_clk[5 + r]) begin
            symbols_value <= hwdata[16:0];
        end

        assign cfg_symbols[r] = symbols_value;
    end

    assign mode_word     = {5'd0, cfg_transmissions, 5'd0, cfg_slots, 4'd0, cfg_cb, 3'd0, cfg_bg, 2'd0, cfg_qm};
    assign lift_word     = {1'b0, cfg_ncb, 7'd0, cfg_zc};
    assign filler_word   = cfg_filler;
    assign rv_word       = cfg_rv;
    assign scramble_word = cfg_scramble;

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            symbols_word[17*r +: 17] = cfg_symbols[r];
        end
    end

    // ------------------------------------------------------------------------
    // Checks at START
    // ------------------------------------------------------------------------
    logic [15:0] n_total;
    logic [15:0] systematic_end;
    logic [9:0]  cb_words;
    logic [13:0] store_words;
    logic        symbols_ok;
    logic        descriptors_valid;

    assign n_total        = cfg_bg ? (16'(cfg_zc) * 16'd50) : (16'(cfg_zc) * 16'd66);
    assign systematic_end = cfg_bg ? (16'(cfg_zc) * 16'd8) : (16'(cfg_zc) * 16'd20);
    assign cb_words       = 10'((16'(cfg_ncb) + 16'd63) >> 6);
    assign store_words    = 14'(({10'd0, cfg_cb} + 14'd1) * 14'(cb_words));

    always_comb begin
        symbols_ok = 1'b1;
        for (int r = 0; r < 16; r++) begin
            if ((4'(r) <= cfg_cb) && (cfg_symbols[r] < 17'd108)) begin
                symbols_ok = 1'b0;
            end
        end
    end

    assign descriptors_valid = ({1'b0, cfg_ncb} <= n_total)
                               && ((16'(cfg_filler) + 16'd8) <= systematic_end)
                               && ((systematic_end + 16'd8) <= {1'b0, cfg_ncb})
                               && ((16'(cfg_filler) + 16'd106) <= {1'b0, cfg_ncb})
                               && (store_words <= 14'd512)
                               && symbols_ok
                               && (cfg_zc >= 9'd2);

    // ========================================================================
    // Control, events and interrupt
    // ========================================================================
    logic       block_open;
    logic       received_before;
    logic [3:0] events;
    logic [3:0] events_set;
    logic [3:0] irq_enable;
    logic       write_start;
    logic       write_release;

    assign write_start   = write_done && (data_index == CTRL) && hwdata[0];
    assign write_release = write_done && (data_index == CTRL) && hwdata[1];

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            start_pending   <= 1'b0;
            release_pending <= 1'b0;
            block_open      <= 1'b0;
            received_before <= 1'b0;
            events_set      <= 4'd0;
        end else begin
            received_before <= received_seen;
            events_set      <= 4'd0;

            // Start
            if (write_start && !core_running) begin
                events_set[ABORTED] <= 1'b1;
            end else if (write_start && !start_pending && !descriptors_valid) begin
                events_set[ERROR] <= 1'b1;
            end else if (write_start && !start_pending) begin
                start_pending <= 1'b1;
            end

            if (start_pending && start_ack_seen) begin
                start_pending <= 1'b0;
                block_open    <= 1'b1;
            end

            // Block outcome, ABORTED when a core reset is seen no later
            if (block_open && core_running && received_seen && !received_before) begin
                block_open       <= 1'b0;
                events_set[DONE] <= 1'b1;
            end

            // Release
            if (write_release && !release_pending) begin
                release_pending <= 1'b1;
            end
            if (release_pending && release_ack_seen) begin
                release_pending      <= 1'b0;
                events_set[RELEASED] <= 1'b1;
                if (block_open && !(core_running && received_seen && !received_before)) begin
                    block_open          <= 1'b0;
                    events_set[ABORTED] <= 1'b1;
                end
            end

            // Core reset
            if (!core_running && (start_pending || block_open)) begin
                start_pending       <= 1'b0;
                block_open          <= 1'b0;
                events_set[ABORTED] <= 1'b1;
            end
        end
    end

    always_ff @(posedge hclk) begin
        if (!hresetn) begin
            events     <= 4'd0;
            irq_enable <= 4'd0;
            irq        <= 1'b0;
        end else begin
            if (write_done && (data_index == EVENTS)) begin
                events <= (events & ~hwdata[3:0]) | events_set;
            end else begin
                events <= events | events_set;
            end
            if (write_done && (data_index == IRQ_ENABLE)) begin
                irq_enable <= hwdata[3:0];
            end
            irq <= |(events & irq_enable);
        end
    end

    // ========================================================================
    // Read data
    // ========================================================================
    always_comb begin
        hrdata = 32'd0;
        if (data_valid && !data_write) begin
            case (data_index)
                ID:           hrdata = ID_VALUE;
                STATUS:       hrdata = {25'd0, bad_request_seen, length_error_seen, !core_running,
                                        received_seen, active_seen, release_pending, start_pending};
                EVENTS:       hrdata = {28'd0, events};
                IRQ_ENABLE:   hrdata = {28'd0, irq_enable};
                CFG_MODE:     hrdata = mode_word;
                CFG_LIFT:     hrdata = lift_word;
                CFG_FILLER:   hrdata = {18'd0, cfg_filler};
                CFG_RV:       hrdata = {24'd0, cfg_rv};
                CFG_SCRAMBLE: hrdata = {1'b0, cfg_scramble};
                default: begin
                    if (data_index[9:4] == 6'd1) begin
                        hrdata = {15'd0, cfg_symbols[data_index[3:0]]};
                    end
                end
            endcase
        end
    end

endmodule
