// ============================================================================
// llrc_xbar.sv : word crossbar, arbitration and drain tracking
// ============================================================================
module llrc_xbar (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // Block geometry
    input  logic [1:0]     qm_code,
    input  logic [5:0]     slot_last_index,

    // Request view of each source tile
    input  logic [23:0]    rq_valid,
    input  logic [71:0]    rq_tile,
    input  logic [23:0]    rq_end,
    output logic [7:0]     rq_pop,
    input  logic [383:0]   rq_data,
    input  logic [63:0]    rq_mask,
    input  logic [71:0]    rq_addr,

    // Words to each destination tile
    output logic [7:0]     bk_valid,
    output logic [383:0]   bk_data,
    output logic [63:0]    bk_mask,
    output logic [71:0]    bk_addr,

    // Read-port hold
    input  logic           grant_open,
    output logic           recent_grant,

    // Drain tracking
    input  logic           segment_end,
    input  logic           segment_ends_slot,
    output logic           segments_high,
    output logic [15:0]    readable,
    output logic           received
);

    // ========================================================================
    // Request view and arbiters
    // ========================================================================
    // The tile shows a pop two cycles after it, so the grants of the last
    // two cycles are still in flight and the first entry not yet granted
    // is entry 0, 1 or 2. The pops in flight are taken from the hub's own
    // pop registers beside the arbiters, not from the tiles' rq_pop copies,
    // so the loop from a grant to the next request stays within the
    // arbiters. From the tile pins to the grant registers lie only the entry
    // select, one destination decode per source and the arbiter. The
    // read-port hold comes from a lookup in the feeder and is applied at the
    // grants, late in the cycle.
    logic [7:0] grant_next [7:0];
    logic [7:0] grant      [7:0];
    logic [7:0] request    [7:0];
    logic [7:0] pop_next;
    logic [7:0] popped;
    logic [7:0] pop_before;
    logic [7:0] head_valid [1:0];
    logic [2:0] head_tile  [1:0][7:0];
    logic [7:0] request_by [1:0][7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_before <= 8'd0;
        end else begin
            pop_before <= popped;
        end
    end

    // First entry not yet granted, decoded for either value of this cycle's
    // pop. The pop register then enters at one select ahead of the
    // arbiters, after the decode and the long wires from the tile pins.
    always_comb begin
        for (int s = 0; s < 8; s++) begin
            for (int p = 0; p < 2; p++) begin
                head_valid[p][s] = pop_before[s] ? rq_valid[3*s + p + 1] : rq_valid[3*s + p];
                head_tile[p][s]  = pop_before[s] ? rq_tile[9*s + 3*(p + 1) +: 3] : rq_tile[9*s + 3*p +: 3];
            end
        end
        for (int p = 0; p < 2; p++) begin
            for (int d = 0; d < 8; d++) begin
                for (int s = 0; s < 8; s++) begin
                    request_by[p][d][s] = head_valid[p][s] && (head_tile[p][s] == 3'(d));
                end
            end
        end
        for (int d = 0; d < 8; d++) begin
            for (int s = 0; s < 8; s++) begin
                request[d][s] = popped[s] ? request_by[1][d][s] : request_by[0][d][s];
            end
        end
    end

    for (genvar d = 0; d < 8; d++) begin : g_arbiter
        llrc_arbiter u_arbiter (
            .clk     (clk),
            .rst_n   (rst_n),
            .enable  (grant_open),
            .request (request[d]),
            .grant   (grant_next[d])
        );
    end

    always_comb begin
        pop_next = 8'd0;
        for (int d = 0; d < 8; d++) begin
            pop_next = pop_next | grant_next[d];
        end
    end

    // ------------------------------------------------------------------------
    // End marks
    // ------------------------------------------------------------------------
    // The end mark of the first entry not yet granted is registered beside
    // the pop, so the grant of an end entry is known one cycle later from
    // registers only.
    logic [7:0] end_view;
    logic [7:0] end_grant;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            end_view <= 8'd0;
        end else begin
            for (int s = 0; s < 8; s++) begin
                case ({popped[s], pop_before[s]})
                    2'b00:   end_view[s] <= rq_end[3*s];
                    2'b11:   end_view[s] <= rq_end[3*s + 2];
                    default: end_view[s] <= rq_end[3*s + 1];
                endcase
            end
        end
    end

    assign end_grant = popped & end_view;

    // ========================================================================
    // Grant registers
    // ========================================================================
    // rq_pop goes to the tiles and popped stays in the hub. They are equal,
    // and synthesis must not merge them, so that each tile's pop can be
    // placed by the tile.
    logic [7:0] grant_mid    [7:0];
    logic [7:0] grant_word   [7:0];
    logic [7:0] grant_source [7:0];
    logic [2:0] grant_history;

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            rq_pop <= 8'd0;
        end else begin
            rq_pop <= pop_next;
        end
    end

    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            popped <= 8'd0;
        end else begin
            popped <= pop_next;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            grant_history <= 3'd0;
            for (int d = 0; d < 8; d++) begin
                grant[d]        <= 8'd0;
                grant_mid[d]    <= 8'd0;
                grant_word[d]   <= 8'd0;
                grant_source[d] <= 8'd0;
            end
        end else begin
            grant_history <= {grant_history[1:0], (popped != 8'd0)};
            for (int d = 0; d < 8; d++) begin
                grant[d]        <= grant_next[d];
                grant_mid[d]    <= grant[d];
                grant_word[d]   <= grant_mid[d];
                grant_source[d] <= grant_word[d];
            end
        end
    end

    // A word granted at edge e reads its macro at edge e+6
    assign recent_grant = (popped != 8'd0) || (grant_history != 3'd0);

    // ========================================================================
    // Word switch
    // ========================================================================
    // The popped word is on rq_ two cycles after its grant. It is registered
    // at the hub's edge by its source tile, and switched to its destination
    // in the cycle after.
    logic [7:0]  pop_word;
    logic [47:0] source_data [7:0];
    logic [7:0]  source_mask [7:0];
    logic [8:0]  source_addr [7:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            pop_word <= 8'd0;
        end else begin
            pop_word <= pop_before;
        end
    end

    for (genvar s = 0; s < 8; s++) begin : g_source
        logic        source_clk;
        logic [47:0] held_data;
        logic [7:0]  held_mask;
        logic [8:0]  held_addr;

        llrc_clock_gate u_source_gate (
            .clk         (clk),
            .enable      (pop_word[s]),
            .test_enable (scan_en),
            .clk_gated   (source_clk)
        );

        always_ff @(posedge source_clk) begin
            held_data <= rq_data[48*s +: 48];
            held_mask <= rq_mask[8*s +: 8];
            held_addr <= rq_addr[9*s +: 9];
        end

        assign source_data[s] = held_data;
        assign source_mask[s] = held_mask;
        assign source_addr[s] = held_addr;
    end

    for (genvar d = 0; d < 8; d++) begin : g_switch
        logic        word_clk;
        logic        word_load;
        logic [47:0] word_data;
        logic [7:0]  word_mask;
        logic [8:0]  word_addr;

        assign word_load = (grant_source[d] != 8'd0);

        always_comb begin
            word_data = 48'd0;
            word_mask = 8'd0;
            word_addr = 9'd0;
            for (int s = 0; s < 8; s++) begin
                if (grant_source[d][s]) begin
                    word_data = word_data | source_data[s];
                    word_mask = word_mask | source_mask[s];
                    word_addr = word_addr | source_addr[s];
                end
            end
        end

        llrc_clock_gate u_word_gate (
            .clk         (clk),
            .enable      (word_load),
            .test_enable (scan_en),
            .clk_gated   (word_clk)
        );

        always_ff @(posedge word_clk) begin
            bk_data[48*d +: 48] <= word_data;
            bk_mask[8*d +: 8]   <= word_mask;
            bk_addr[9*d +: 9]   <= word_addr;
        end

        always_ff @(posedge clk) begin
            if (!rst_n) begin
                bk_valid[d] <= 1'b0;
            end else begin
                bk_valid[d] <= word_load;
            end
        end
    end

    // ========================================================================
    // Drain tracking
    // ========================================================================
    // A segment is written once every active row has had the grant of its
    // last word and that word has passed the bank write, seven cycles later.
    localparam int WRITE_DELAY = 7;

    logic [7:0] end_delay [WRITE_DELAY-1:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < WRITE_DELAY; i++) begin
                end_delay[i] <= 8'd0;
            end
        end else begin
            end_delay[0] <= end_grant;
            for (int i = 1; i < WRITE_DELAY; i++) begin
                end_delay[i] <= end_delay[i-1];
            end
        end
    end

    // Finished segments in order, with the flag of the one that ends a slot
    logic [31:0] order_ends;
    logic [4:0]  order_write;
    logic [4:0]  order_read;
    logic [5:0]  order_count;
    logic        head_ends_slot;
    logic [7:0]  row_active;
    logic [7:0]  row_ready;
    logic [5:0]  ends_waiting [7:0];
    logic        complete;

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            row_active[j] = (4'(j) < ({1'b0, qm_code, 1'b0} + 4'd2));
            row_ready[j]  = !row_active[j] || (ends_waiting[j] != 6'd0);
        end
    end

    assign head_ends_slot = order_ends[order_read];
    assign complete       = (order_count != 6'd0) && (row_ready == 8'hff);

    always_ff @(posedge clk) begin
        if (segment_end) begin
            order_ends[order_write] <= segment_ends_slot;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            order_write   <= 5'd0;
            order_read    <= 5'd0;
            order_count   <= 6'd0;
            segments_high <= 1'b0;
        end else begin
            if (segment_end) begin
                order_write <= order_write + 5'd1;
            end
            if (complete) begin
                order_read <= order_read + 5'd1;
            end
            order_count   <= order_count + {5'd0, segment_end} - {5'd0, complete};
            segments_high <= (order_count >= 6'd16);
        end
    end

    for (genvar j = 0; j < 8; j++) begin : g_row_ends
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                ends_waiting[j] <= 6'd0;
            end else begin
                ends_waiting[j] <= ends_waiting[j] + {5'd0, end_delay[WRITE_DELAY-1][j]}
                                   - {5'd0, complete && row_active[j]};
            end
        end
    end

    // ------------------------------------------------------------------------
    // Readable code blocks
    // ------------------------------------------------------------------------
    logic [5:0]  done_slot;
    logic [3:0]  done_cb;
    logic        done_last_slot;
    logic [15:0] from_done_cb;

    assign done_last_slot = (done_slot == slot_last_index);

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            from_done_cb[r] = (4'(r) >= done_cb);
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            done_slot <= 6'd0;
            done_cb   <= 4'd0;
            readable  <= 16'd0;
            received  <= 1'b0;
        end else if (complete) begin
            if (head_ends_slot) begin
                done_cb <= 4'd0;
                if (done_last_slot) begin
                    readable <= readable | from_done_cb;
                    received <= 1'b1;
                end else begin
                    done_slot <= done_slot + 6'd1;
                end
            end else begin
                done_cb <= done_cb + 4'd1;
                if (done_last_slot) begin
                    readable[done_cb] <= 1'b1;
                end
            end
        end
    end

endmodule
