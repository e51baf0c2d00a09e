// ============================================================================
// llrc_sym_in.sv : symbol input, beat split and lane spread
// ============================================================================
module llrc_sym_in (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // Block state and descriptors
    input  logic           port_enable,
    input  logic           receiving,
    input  logic           release_pending,
    input  logic [3:0]     cb_last_index,
    input  logic [5:0]     slot_last_index,
    input  logic [271:0]   symbols,

    // Symbol input port
    input  logic           sym_valid,
    output logic           sym_ready,
    input  logic [351:0]   sym_re,
    input  logic [7:0]     sym_mask,
    input  logic           sym_last,

    // Tile backpressure
    input  logic [7:0]     rq_full,

    // Segment descriptors
    input  logic [1:0]     desc_count,
    input  logic           desc_pop,
    output logic           desc_flush,

    // Scrambler
    output logic           scramble_advance,
    output logic           scramble_restart,
    input  logic [63:0]    scramble_bits,

    // Lane spread to the tiles
    output logic [7:0]     re_valid,
    output logic [351:0]   re_data,
    output logic [63:0]    re_scr,

    // Beat information, aligned with re_
    output logic           side_valid,
    output logic [7:0]     side_lanes,
    output logic [7:0]     side_mask,
    output logic           side_first,
    output logic           side_last,
    output logic           side_ends_slot,

    output logic           length_error
);

    // ------------------------------------------------------------------------
    // Position of the next beat
    // ------------------------------------------------------------------------
    logic [5:0]  slot_index;
    logic [3:0]  cb_index;
    logic [16:0] cb_left;
    logic [16:0] next_symbols;
    logic [16:0] first_symbols;
    logic        segment_open;
    logic        input_done;
    logic        slot_final;
    logic        cb_final;

    assign first_symbols = symbols[16:0];
    assign slot_final    = (slot_index == slot_last_index);
    assign cb_final      = (cb_index == cb_last_index);

    logic cb_whole;
    logic cb_exact;
    logic cb_short;
    logic will_split;
    logic count_end;
    logic claims;
    logic skip_after_last;

    assign cb_whole   = (cb_left > 17'd8);
    assign cb_exact   = (cb_left == 17'd8);
    assign cb_short   = !cb_whole && !cb_exact;
    assign will_split = cb_short && !cb_final;
    assign count_end  = cb_final && !cb_whole;
    assign claims     = !segment_open || will_split;

    // Code blocks left without beats when sym_last comes early
    assign skip_after_last = will_split ? ((cb_index + 4'd1) != cb_last_index) : !cb_final;

    // ------------------------------------------------------------------------
    // Descriptor credit
    // ------------------------------------------------------------------------
    // A segment may start only when its row starts have been computed.
    logic [1:0] claimed;
    logic [1:0] available;
    logic       accept;
    logic       claim_now;

    assign accept    = sym_valid && sym_ready;
    assign claim_now = accept && claims;
    assign available = desc_count - claimed;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            claimed <= 2'd0;
        end else begin
            claimed <= claimed + {1'b0, claim_now} - {1'b0, desc_pop};
        end
    end

    // ------------------------------------------------------------------------
    // Early end flush
    // ------------------------------------------------------------------------
    // After an early sym_last the input waits until the cut segment has left
    // the pipeline, then drops the row starts of the skipped code blocks.
    logic [3:0] flush_count;
    logic       flushing;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            flushing    <= 1'b0;
            flush_count <= 4'd0;
        end else if (accept && sym_last && skip_after_last && !slot_final) begin
            flushing    <= 1'b1;
            flush_count <= 4'd0;
        end else if (flushing) begin
            flush_count <= flush_count + 4'd1;
            if (flush_count == 4'd15) begin
                flushing <= 1'b0;
            end
        end
    end

    assign desc_flush = flushing && (flush_count == 4'd12);

    // ------------------------------------------------------------------------
    // Position update
    // ------------------------------------------------------------------------
    logic slot_ends;

    assign slot_ends = count_end || sym_last;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_index   <= 6'd0;
            cb_index     <= 4'd0;
            segment_open <= 1'b0;
            input_done   <= 1'b0;
            length_error <= 1'b0;
        end else begin
            length_error <= accept && (sym_last != count_end);
            if (accept && slot_ends) begin
                cb_index     <= 4'd0;
                segment_open <= 1'b0;
                if (slot_final) begin
                    input_done <= 1'b1;
                end else begin
                    slot_index <= slot_index + 6'd1;
                end
            end else if (accept && cb_whole) begin
                segment_open <= 1'b1;
            end else if (accept && cb_exact) begin
                cb_index     <= cb_index + 4'd1;
                segment_open <= 1'b0;
            end else if (accept) begin
                cb_index     <= cb_index + 4'd1;
                segment_open <= 1'b1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!receiving || (accept && slot_ends)) begin
            cb_left <= first_symbols;
        end else if (accept && cb_whole) begin
            cb_left <= cb_left - 17'd8;
        end else if (accept && cb_exact) begin
            cb_left <= next_symbols;
        end else if (accept) begin
            cb_left <= next_symbols + cb_left - 17'd8;
        end
    end

    // Symbols of the following code block, one cycle behind cb_index. A code
    // block change is always at least seven beats after the previous one.
    logic [16:0] symbol_table [15:0];

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            symbol_table[r] = symbols[17*r +: 17];
        end
    end

    always_ff @(posedge clk) begin
        next_symbols <= symbol_table[cb_index + 4'd1];
    end

    // ------------------------------------------------------------------------
    // Ready
    // ------------------------------------------------------------------------
    // Each outcome of the current cycle is evaluated from registers, and the
    // input pins only select among them.
    logic any_full;
    logic ready_idle;
    logic ready_continue;
    logic ready_last;
    logic open_now;
    logic claim_after_continue;
    logic next_short;

    assign any_full   = |rq_full;
    assign open_now   = port_enable && receiving && !release_pending && !input_done && !flushing;
    assign next_short = (cb_left < 17'd16) && !cb_final;

    always_comb begin
        if (count_end || cb_exact) begin
            claim_after_continue = 1'b1;
        end else if (cb_whole) begin
            claim_after_continue = next_short;
        end else begin
            claim_after_continue = 1'b0;
        end
    end

    assign ready_idle     = open_now && !any_full && (!claims || (available != 2'd0));
    assign ready_continue = open_now && !any_full && !will_split
                            && !(count_end && slot_final)
                            && (!claim_after_continue || (available > {1'b0, claims}));
    assign ready_last     = open_now && !any_full && !will_split && !slot_final && !skip_after_last
                            && (available > {1'b0, claims});

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            sym_ready <= 1'b0;
        end else if (!accept) begin
            sym_ready <= ready_idle;
        end else if (!sym_last) begin
            sym_ready <= ready_continue;
        end else begin
            sym_ready <= ready_last;
        end
    end

    // ------------------------------------------------------------------------
    // Input register
    // ------------------------------------------------------------------------
    logic         input_clk;
    logic [351:0] input_data;
    logic [7:0]   input_mask;
    logic         input_valid;
    logic         input_phase;
    logic [3:0]   input_split_at;
    logic         input_split;
    logic         input_first;
    logic         input_last;
    logic         input_last_second;
    logic         input_ends_slot;

    // The data's gate opens on sym_ready alone, because sym_valid arrives too
    // late for a gate enable. A cycle without a beat loads data that nothing
    // reads. After a beat that is split, sym_ready is low for a cycle, which
    // holds the data for the second half. The mask loads only with a beat,
    // because the lane masks reach the tiles in every cycle.
    llrc_clock_gate u_input_gate (
        .clk         (clk),
        .enable      (sym_ready),
        .test_enable (scan_en),
        .clk_gated   (input_clk)
    );

    always_ff @(posedge input_clk) begin
        input_data <= sym_re;
    end

    always_ff @(posedge clk) begin
        if (accept) begin
            input_mask        <= sym_mask;
            input_split_at    <= cb_short ? cb_left[3:0] : 4'd8;
            input_split       <= will_split;
            input_first       <= !segment_open;
            input_last        <= !cb_whole || sym_last;
            input_last_second <= sym_last;
            input_ends_slot   <= slot_ends;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            input_valid <= 1'b0;
            input_phase <= 1'b0;
        end else if (accept) begin
            input_valid <= 1'b1;
            input_phase <= 1'b0;
        end else if (input_valid && input_split && !input_phase) begin
            input_phase <= 1'b1;
        end else begin
            input_valid <= 1'b0;
            input_phase <= 1'b0;
        end
    end

    // ------------------------------------------------------------------------
    // Split
    // ------------------------------------------------------------------------
    logic [7:0] first_lanes;
    logic [7:0] split_lanes;
    logic [7:0] split_mask;
    logic       split_first;
    logic       split_last;
    logic       split_ends;
    logic       beat_done;

    always_comb begin
        for (int k = 0; k < 8; k++) begin
            first_lanes[k] = (4'(k) < input_split_at);
        end
    end

    always_comb begin
        if (input_phase) begin
            split_lanes = ~first_lanes;
            split_first = 1'b1;
            split_last  = input_last_second;
            split_ends  = input_ends_slot;
        end else begin
            split_lanes = first_lanes;
            split_first = input_first;
            split_last  = input_last;
            split_ends  = input_ends_slot && !input_split;
        end
    end

    assign split_mask = split_lanes & input_mask;
    assign beat_done  = input_valid && (input_phase || !input_split);

    assign scramble_advance = beat_done;
    assign scramble_restart = input_ends_slot;

    // ------------------------------------------------------------------------
    // Split and scrambler stage
    // ------------------------------------------------------------------------
    logic         stage_clk;
    logic [351:0] stage_data;
    logic [63:0]  stage_scr;
    logic         stage_valid;
    logic [7:0]   stage_lanes;
    logic [7:0]   stage_mask;
    logic         stage_first;
    logic         stage_last;
    logic         stage_ends;

    llrc_clock_gate u_stage_gate (
        .clk         (clk),
        .enable      (input_valid),
        .test_enable (scan_en),
        .clk_gated   (stage_clk)
    );

    always_ff @(posedge stage_clk) begin
        stage_data <= input_data;
        stage_scr  <= scramble_bits;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stage_valid <= 1'b0;
        end else begin
            stage_valid <= input_valid;
        end
    end

    always_ff @(posedge clk) begin
        stage_lanes <= split_lanes;
        stage_mask  <= split_mask;
        stage_first <= split_first;
        stage_last  <= split_last;
        stage_ends  <= split_ends;
    end

    // ------------------------------------------------------------------------
    // Lane spread
    // ------------------------------------------------------------------------
    for (genvar k = 0; k < 8; k++) begin : g_lane
        logic lane_clk;
        logic lane_load;

        assign lane_load = stage_valid && stage_mask[k];

        llrc_clock_gate u_lane_gate (
            .clk         (clk),
            .enable      (lane_load),
            .test_enable (scan_en),
            .clk_gated   (lane_clk)
        );

        always_ff @(posedge lane_clk) begin
            re_data[44*k +: 44] <= stage_data[44*k +: 44];
            re_scr[8*k +: 8]    <= stage_scr[8*k +: 8];
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                re_valid[k] <= 1'b0;
            end else begin
                re_valid[k] <= lane_load;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            side_valid <= 1'b0;
        end else begin
            side_valid <= stage_valid;
        end
    end

    always_ff @(posedge clk) begin
        side_lanes     <= stage_lanes;
        side_mask      <= stage_mask;
        side_first     <= stage_first;
        side_last      <= stage_last;
        side_ends_slot <= stage_ends;
    end

endmodule
