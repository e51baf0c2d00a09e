// ============================================================================
// llrc_corner.sv : corner turn from demapper lanes to row engines
// ============================================================================
module llrc_corner (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,
    input  logic [1:0]     qm_code,

    // Beat information, aligned with re_
    input  logic           side_valid,
    input  logic [7:0]     side_lanes,
    input  logic [7:0]     side_mask,
    input  logic           side_first,
    input  logic           side_last,
    input  logic           side_ends_slot,

    // Demapped LLRs, LLR j of lane k at dm_llr[48k + 6j +: 6]
    input  logic [7:0]     dm_valid,
    input  logic [383:0]   dm_llr,

    // Row starts
    input  logic [119:0]   head_starts,
    input  logic [71:0]    head_base,
    output logic           desc_pop,
    output logic           desc_pop_next,

    // Row engines, LLR from lane k of row j at st_llr[48j + 6k +: 6]
    output logic [7:0]     st_valid,
    output logic [383:0]   st_llr,
    output logic [63:0]    st_lane,
    output logic [63:0]    st_mask,
    output logic [7:0]     st_first,
    output logic [7:0]     st_last,
    output logic [119:0]   st_start,
    output logic [71:0]    st_base,

    // Finished segments
    output logic           segment_end,
    output logic           segment_ends_slot
);

    // ------------------------------------------------------------------------
    // Beat information delay
    // ------------------------------------------------------------------------
    // The tile returns dm_ five cycles after re_, and the first corner stage
    // adds one more. Six stages bring the beat to the st_ register.
    localparam int DELAY = 6;

    logic       delay_valid [DELAY-1:0];
    logic [7:0] delay_lanes [DELAY-1:0];
    logic [7:0] delay_mask  [DELAY-1:0];
    logic       delay_first [DELAY-1:0];
    logic       delay_last  [DELAY-1:0];
    logic       delay_ends  [DELAY-1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < DELAY; i++) begin
                delay_valid[i] <= 1'b0;
            end
        end else begin
            delay_valid[0] <= side_valid;
            for (int i = 1; i < DELAY; i++) begin
                delay_valid[i] <= delay_valid[i-1];
            end
        end
    end

    always_ff @(posedge clk) begin
        delay_lanes[0] <= side_lanes;
        delay_mask[0]  <= side_mask;
        delay_first[0] <= side_first;
        delay_last[0]  <= side_last;
        delay_ends[0]  <= side_ends_slot;
        for (int i = 1; i < DELAY; i++) begin
            delay_lanes[i] <= delay_lanes[i-1];
            delay_mask[i]  <= delay_mask[i-1];
            delay_first[i] <= delay_first[i-1];
            delay_last[i]  <= delay_last[i-1];
            delay_ends[i]  <= delay_ends[i-1];
        end
    end

    logic beat_valid;
    logic beat_first;

    assign beat_valid = delay_valid[DELAY-1];
    assign beat_first = delay_first[DELAY-1];

    // ------------------------------------------------------------------------
    // Active rows
    // ------------------------------------------------------------------------
    logic [7:0] row_active;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            row_active[j] = (4'(j) < ({1'b0, qm_code, 1'b0} + 4'd2));
        end
    end

    // ------------------------------------------------------------------------
    // First stage, by source lane
    // ------------------------------------------------------------------------
    logic [383:0] lane_llr;

    for (genvar k = 0; k < 8; k++) begin : g_source
        logic source_clk;

        llrc_clock_gate u_source_gate (
            .clk         (clk),
            .enable      (dm_valid[k]),
            .test_enable (scan_en),
            .clk_gated   (source_clk)
        );

        always_ff @(posedge source_clk) begin
            lane_llr[48*k +: 48] <= dm_llr[48*k +: 48];
        end
    end

    // ------------------------------------------------------------------------
    // Second stage, by destination row
    // ------------------------------------------------------------------------
    for (genvar j = 0; j < 8; j++) begin : g_row
        logic        row_clk;
        logic        row_load;
        logic [47:0] row_llr;

        assign row_load = beat_valid && row_active[j];

        always_comb begin
            for (int k = 0; k < 8; k++) begin
                row_llr[6*k +: 6] = lane_llr[48*k + 6*j +: 6];
            end
        end

        llrc_clock_gate u_row_gate (
            .clk         (clk),
            .enable      (row_load),
            .test_enable (scan_en),
            .clk_gated   (row_clk)
        );

        always_ff @(posedge row_clk) begin
            st_llr[48*j +: 48] <= row_llr;
        end

        // Rows 0 and 1 are active in every mode, so their valid registers
        // are equal and are kept apart like the other copies below
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                st_valid[j] <= 1'b0;
            end else begin
                st_valid[j] <= row_load;
            end
        end

    end

    // ------------------------------------------------------------------------
    // Row fields, one copy per tile
    // ------------------------------------------------------------------------
    // The fields are equal in every row. Each tile gets registers of its own,
    // which synthesis must not merge, so that they can be placed by the tile.
    for (genvar j = 0; j < 8; j++) begin : g_fields
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                st_lane[8*j +: 8] <= 8'd0;
                st_mask[8*j +: 8] <= 8'd0;
                st_first[j]       <= 1'b0;
                st_last[j]        <= 1'b0;
            end else begin
                st_lane[8*j +: 8] <= delay_lanes[DELAY-1];
                st_mask[8*j +: 8] <= delay_mask[DELAY-1];
                st_first[j]       <= beat_valid && beat_first;
                st_last[j]        <= beat_valid && delay_last[DELAY-1];
            end
        end
    end

    // The first beat of a segment pops its row starts. The queue's head holds
    // still until then, and the queue reads the pop one cycle ahead.
    assign desc_pop_next = rst_n && beat_valid && beat_first;

    (* keep *)
    always_ff @(posedge clk) begin
        desc_pop <= desc_pop_next;
    end

    assign st_start = head_starts;
    assign st_base  = head_base;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            segment_end       <= 1'b0;
            segment_ends_slot <= 1'b0;
        end else begin
            segment_end       <= beat_valid && delay_last[DELAY-1];
            segment_ends_slot <= beat_valid && delay_last[DELAY-1] && delay_ends[DELAY-1];
        end
    end

endmodule
