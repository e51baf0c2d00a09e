// ============================================================================
// llrc_block_ctrl.sv : block life, descriptor copy and handshakes
// ============================================================================
module llrc_block_ctrl (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic           port_enable,

    // Fabric side, held while the start request is up
    input  logic           start_request,
    input  logic           release_request,
    input  logic [31:0]    mode_word,
    input  logic [31:0]    lift_word,
    input  logic [13:0]    filler_word,
    input  logic [7:0]     rv_word,
    input  logic [30:0]    scramble_word,
    input  logic [271:0]   symbols_word,
    output logic           start_ack,
    output logic           release_ack,

    // Status levels
    output logic           status_active,
    output logic           status_received,
    output logic           status_length_error,
    output logic           status_bad_request,

    // Copied descriptors
    output logic [1:0]     qm_code,
    output logic           base_graph,
    output logic [3:0]     cb_last_index,
    output logic [2:0]     slots_last,
    output logic [2:0]     transmissions_last,
    output logic [5:0]     slot_last_index,
    output logic [8:0]     zc,
    output logic [14:0]    ncb,
    output logic [13:0]    filler,
    output logic [14:0]    filler_start,
    output logic [14:0]    filler_end,
    output logic [14:0]    length,
    output logic [9:0]     cb_words,
    output logic [7:0]     rv_order,
    output logic [30:0]    c_init,
    output logic [271:0]   symbols,

    // Tile copies of the descriptor and the clear pulse
    output logic [15:0]    tile_qm,
    output logic [111:0]   tile_filler,
    output logic [119:0]   tile_filler_start,
    output logic [119:0]   tile_length,
    output logic [7:0]     tile_clear,

    // Block sequence
    output logic           setup_start,
    input  logic           setup_done,
    input  logic           warm_done,
    output logic           receiving,
    input  logic           received,
    output logic           readout_open,
    output logic           release_pending,
    input  logic           feeder_idle,
    output logic           block_reset,
    input  logic           length_error,
    input  logic           bad_request
);

    // ------------------------------------------------------------------------
    // Request synchronizers
    // ------------------------------------------------------------------------
    logic start_seen;
    logic release_seen;

    llrc_sync #(.WIDTH(2)) u_request_sync (
        .clk (clk),
        .d   ({release_request, start_request}),
        .q   ({release_seen, start_seen})
    );

    // ------------------------------------------------------------------------
    // Block state
    // ------------------------------------------------------------------------
    typedef enum logic [2:0] {
        IDLE,
        COPY,
        CLEAR,
        RECEIVE,
        RECEIVED,
        RELEASE
    } state_t;

    state_t     state;
    logic       start_armed;
    logic       take_start;
    logic [7:0] clear_count;
    logic [3:0] release_count;

    // A start request still up from before a core reset is never taken: the
    // core waits until it has seen the request low. The start also waits one
    // cycle for a release written with it, which is served first.
    logic start_held;

    always_ff @(posedge clk) begin
        start_held <= start_seen;
    end

    assign take_start = (state == IDLE) && start_armed && start_seen && start_held
                        && !start_ack && !release_ack && !release_seen;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state         <= IDLE;
            start_armed   <= 1'b0;
            start_ack     <= 1'b0;
            release_ack   <= 1'b0;
            setup_start   <= 1'b0;
            block_reset   <= 1'b0;
            clear_count   <= 8'd0;
            release_count <= 4'd0;
        end else begin
            setup_start <= 1'b0;

            if (!start_seen) begin
                start_armed <= 1'b1;
                start_ack   <= 1'b0;
            end
            if (!release_seen) begin
                release_ack <= 1'b0;
            end

            case (state)
                IDLE: begin
                    if (take_start) begin
                        state     <= COPY;
                        start_ack <= 1'b1;
                    end else if (release_seen && !release_ack) begin
                        release_ack <= 1'b1;
                    end
                end
                COPY: begin
                    state       <= CLEAR;
                    setup_start <= 1'b1;
                    clear_count <= 8'd0;
                end
                CLEAR: begin
                    if (clear_count != 8'd128) begin
                        clear_count <= clear_count + 8'd1;
                    end else if (setup_done && warm_done) begin
                        state <= RECEIVE;
                    end
                end
                RECEIVE: begin
                    if (received) begin
                        state <= RECEIVED;
                    end
                end
                RECEIVED: begin
                end
                default: begin
                    release_count <= release_count + 4'd1;
                    if (release_count == 4'd7) begin
                        block_reset <= 1'b0;
                    end
                    if (release_count == 4'd15) begin
                        state       <= IDLE;
                        release_ack <= 1'b1;
                    end
                end
            endcase

            // Release after any readout in progress
            if ((state != IDLE) && (state != RELEASE) && release_seen && !release_ack && feeder_idle) begin
                state         <= RELEASE;
                block_reset   <= 1'b1;
                release_count <= 4'd0;
            end
        end
    end

    assign receiving       = (state == RECEIVE);
    assign release_pending = release_seen && !release_ack && (state != IDLE);

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            readout_open <= 1'b0;
        end else begin
            readout_open <= ((state == RECEIVE) || (state == RECEIVED)) && !release_seen;
        end
    end

    // ------------------------------------------------------------------------
    // Status levels
    // ------------------------------------------------------------------------
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            status_active       <= 1'b0;
            status_received     <= 1'b0;
            status_length_error <= 1'b0;
            status_bad_request  <= 1'b0;
        end else begin
            status_active <= (state != IDLE);
            if (take_start) begin
                status_received     <= 1'b0;
                status_length_error <= 1'b0;
                status_bad_request  <= 1'b0;
            end else begin
                // Held off in the cycle before a core reset, so that the
                // fabric never sees RECEIVED rise together with the reset.
                if ((state == RECEIVE) && received && port_enable) begin
                    status_received <= 1'b1;
                end
                if ((state == RELEASE) && (release_count == 4'd15)) begin
                    status_received <= 1'b0;
                end
                if (length_error) begin
                    status_length_error <= 1'b1;
                end
                if (bad_request) begin
                    status_bad_request <= 1'b1;
                end
            end
        end
    end

    // ------------------------------------------------------------------------
    // Descriptor copy
    // ------------------------------------------------------------------------
    logic copy_clk;

    llrc_clock_gate u_copy_gate (
        .clk         (clk),
        .enable      (take_start),
        .test_enable (scan_en),
        .clk_gated   (copy_clk)
    );

    always_ff @(posedge copy_clk) begin
        base_graph         <= mode_word[4];
        cb_last_index      <= mode_word[11:8];
        slots_last         <= mode_word[18:16];
        transmissions_last <= mode_word[26:24];
        zc                 <= lift_word[8:0];
        ncb                <= lift_word[30:16];
        rv_order           <= rv_word;
        c_init             <= scramble_word;
        symbols            <= symbols_word;
    end

    // The fields that the tiles also take have equal copies below
    (* keep *)
    always_ff @(posedge copy_clk) begin
        qm_code <= mode_word[1:0];
        filler  <= filler_word;
    end

    // ------------------------------------------------------------------------
    // Derived geometry
    // ------------------------------------------------------------------------
    // The filler start and the non-filler length are formed from a lead copy
    // of their fields and registered with the descriptor copy, so that the
    // tile copies take them from a register one cycle later. The lead copy
    // loads while the synchronized start request is up, which is at least
    // one cycle before the start is taken, and the fabric holds the words
    // until it sees the acknowledge.
    logic        lead_clk;
    logic        lead_graph;
    logic [8:0]  lead_zc;
    logic [14:0] lead_ncb;
    logic [13:0] lead_filler;
    logic [14:0] lead_systematic_end;
    logic        derive_clk;
    logic [14:0] systematic_end;
    logic [5:0]  slot_total;

    llrc_clock_gate u_lead_gate (
        .clk         (clk),
        .enable      (start_seen),
        .test_enable (scan_en),
        .clk_gated   (lead_clk)
    );

    always_ff @(posedge lead_clk) begin
        lead_graph  <= mode_word[4];
        lead_zc     <= lift_word[8:0];
        lead_ncb    <= lift_word[30:16];
        lead_filler <= filler_word;
    end

    assign lead_systematic_end = lead_graph ? (15'(lead_zc) << 3) : ((15'(lead_zc) << 4) + (15'(lead_zc) << 2));

    always_ff @(posedge copy_clk) begin
        filler_start <= lead_systematic_end - 15'(lead_filler);
        length       <= lead_ncb - 15'(lead_filler);
    end

    assign systematic_end = base_graph ? (15'(zc) << 3) : ((15'(zc) << 4) + (15'(zc) << 2));
    assign slot_total     = 6'(({3'd0, slots_last} + 6'd1) * ({3'd0, transmissions_last} + 6'd1));

    llrc_clock_gate u_derive_gate (
        .clk         (clk),
        .enable      (state == COPY),
        .test_enable (scan_en),
        .clk_gated   (derive_clk)
    );

    always_ff @(posedge derive_clk) begin
        filler_end      <= systematic_end;
        cb_words        <= 10'((16'(ncb) + 16'd63) >> 6);
        slot_last_index <= slot_total - 6'd1;
    end

    // ------------------------------------------------------------------------
    // Tile copies
    // ------------------------------------------------------------------------
    // Each tile takes the descriptor fields and the clear pulse from
    // registers of its own, loaded like the hub's, so that they can be placed
    // by the tile. Synthesis must not merge the equal copies.
    for (genvar t = 0; t < 8; t++) begin : g_tile
        (* keep *)
        always_ff @(posedge copy_clk) begin
            tile_qm[2*t +: 2]       <= mode_word[1:0];
            tile_filler[14*t +: 14] <= filler_word;
        end

        (* keep *)
        always_ff @(posedge derive_clk) begin
            tile_filler_start[15*t +: 15] <= filler_start;
            tile_length[15*t +: 15]       <= length;
        end

        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                tile_clear[t] <= 1'b0;
            end else begin
                tile_clear[t] <= (state == COPY);
            end
        end
    end

endmodule
