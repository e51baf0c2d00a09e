// ============================================================================
// llrc_segment.sv : block set-up and row starts of each segment
// ============================================================================
module llrc_segment (
    input  logic           clk,
    input  logic           rst_n,

    // Descriptors
    input  logic           setup_start,
    output logic           setup_done,
    input  logic [1:0]     qm_code,
    input  logic           base_graph,
    input  logic [8:0]     zc,
    input  logic [14:0]    ncb,
    input  logic [13:0]    filler,
    input  logic [14:0]    filler_start,
    input  logic [14:0]    filler_end,
    input  logic [14:0]    length,
    input  logic [9:0]     cb_words,
    input  logic [3:0]     cb_last_index,
    input  logic [2:0]     slots_last,
    input  logic [2:0]     transmissions_last,
    input  logic [7:0]     rv_order,
    input  logic [271:0]   symbols,

    // Descriptor queue
    input  logic           rst_n_next,
    output logic [1:0]     desc_count,
    input  logic           desc_pop,
    input  logic           desc_pop_next,
    input  logic           desc_flush,
    output logic [119:0]   head_starts,
    output logic [71:0]    head_base
);

    // ========================================================================
    // k0 of each redundancy version
    // ========================================================================
    // floor(c Ncb / N) Zc for the constant c of the redundancy version. The
    // product c Ncb is formed by shift and add, then divided by restoring
    // division, one bit per cycle. The quotient is below 64 because Ncb <= N.
    function automatic logic [5:0] k0_constant(input logic graph, input logic [1:0] rv);
        case ({graph, rv})
            3'b001:  return 6'd17;
            3'b010:  return 6'd33;
            3'b011:  return 6'd56;
            3'b101:  return 6'd13;
            3'b110:  return 6'd25;
            3'b111:  return 6'd43;
            default: return 6'd0;
        endcase
    endfunction

    logic [15:0] n_total;
    logic [1:0]  k0_rv;
    logic [3:0]  k0_step;
    logic        k0_busy;
    logic [5:0]  k0_factor;
    logic [21:0] k0_rem;
    logic [22:0] k0_diff;
    logic [21:0] k0_divisor;
    logic [14:0] k0_addend;
    logic [14:0] k0_acc;
    logic [14:0] q0_table [3:1];
    logic [14:0] k0_mapped;
    logic        k0_multiply;
    logic        k0_divide;
    logic        k0_store;

    assign n_total = base_graph ? ((16'(zc) << 5) + (16'(zc) << 4) + (16'(zc) << 1))
                                : ((16'(zc) << 6) + (16'(zc) << 1));

    always_comb begin
        if (k0_acc < filler_start) begin
            k0_mapped = k0_acc;
        end else if (k0_acc < filler_end) begin
            k0_mapped = filler_start;
        end else begin
            k0_mapped = k0_acc - 15'(filler);
        end
    end

    // Steps 0..5 multiply, 6..11 divide, 12 stores
    assign k0_multiply = k0_busy && (k0_step < 4'd6);
    assign k0_divide   = k0_busy && (k0_step >= 4'd6) && (k0_step < 4'd12);
    assign k0_store    = k0_busy && (k0_step == 4'd12);
    assign k0_diff     = {1'b0, k0_rem} - {1'b0, k0_divisor};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            k0_busy <= 1'b0;
            k0_rv   <= 2'd1;
            k0_step <= 4'd0;
        end else if (setup_start) begin
            k0_busy <= 1'b1;
            k0_rv   <= 2'd1;
            k0_step <= 4'd0;
        end else if (k0_busy) begin
            if (k0_store) begin
                k0_step <= 4'd0;
                k0_rv   <= k0_rv + 2'd1;
                if (k0_rv == 2'd3) begin
                    k0_busy <= 1'b0;
                end
            end else begin
                k0_step <= k0_step + 4'd1;
            end
        end
    end

    // The constant is shifted out from its top bit, one bit per multiply step
    always_ff @(posedge clk) begin
        if (setup_start) begin
            k0_factor <= k0_constant(base_graph, 2'd1);
        end else if (k0_store) begin
            k0_factor <= k0_constant(base_graph, k0_rv + 2'd1);
        end else if (k0_multiply) begin
            k0_factor <= k0_factor << 1;
        end
    end

    always_ff @(posedge clk) begin
        if (setup_start || k0_store) begin
            k0_rem     <= 22'd0;
            k0_divisor <= {1'b0, n_total, 5'd0};
            k0_addend  <= {1'b0, zc, 5'd0};
            k0_acc     <= 15'd0;
        end else if (k0_multiply) begin
            k0_rem <= (k0_rem << 1) + (k0_factor[5] ? 22'(ncb) : 22'd0);
        end else if (k0_divide) begin
            if (!k0_diff[22]) begin
                k0_rem <= k0_diff[21:0];
                k0_acc <= k0_acc + k0_addend;
            end
            k0_divisor <= k0_divisor >> 1;
            k0_addend  <= k0_addend >> 1;
        end
    end

    // The mapped start is registered before it is written, so the filler
    // compares do not drive the table's enables. The last write lands at the
    // edge at which setup_done rises.
    logic        k0_write;
    logic [1:0]  k0_index;
    logic [14:0] k0_value;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            k0_write <= 1'b0;
        end else begin
            k0_write <= k0_store;
        end
    end

    always_ff @(posedge clk) begin
        k0_index <= k0_rv;
        k0_value <= k0_mapped;
    end

    always_ff @(posedge clk) begin
        if (k0_write) begin
            q0_table[k0_index] <= k0_value;
        end
    end

    // ========================================================================
    // SYMBOLS(r) mod L
    // ========================================================================
    // Two quotient bits per cycle. SYMBOLS(r) < 2^17 and L >= 16, so the
    // quotient has at most 13 bits and seven cycles cover it. The remainder
    // stays below four times mod_divisor, so the three multiples are tried
    // side by side and the largest that fits is taken.
    logic [14:0] stride_table [15:0];
    logic [16:0] symbol_table [15:0];
    logic        mod_busy;
    logic [3:0]  mod_index;
    logic [2:0]  mod_step;
    logic [16:0] mod_rem;
    logic [26:0] mod_divisor;
    logic [27:0] mod_double;
    logic [28:0] mod_triple;
    logic [29:0] mod_less_one;
    logic [29:0] mod_less_two;
    logic [29:0] mod_less_three;
    logic [16:0] mod_next;
    logic        stride_write;
    logic [3:0]  stride_index;
    logic [14:0] stride_value;

    always_comb begin
        for (int r = 0; r < 16; r++) begin
            symbol_table[r] = symbols[17*r +: 17];
        end
    end

    // Twice the divisor is the divisor shifted: its lowest bit is 0 after at
    // most six shifts of a divisor whose twelve lowest bits load as 0. A
    // register of its own was merged into the divisor's by synthesis.
    assign mod_double     = {mod_divisor, 1'b0};
    assign mod_less_one   = {13'd0, mod_rem} - {3'd0, mod_divisor};
    assign mod_less_two   = {13'd0, mod_rem} - {2'd0, mod_double};
    assign mod_less_three = {13'd0, mod_rem} - {1'd0, mod_triple};

    always_comb begin
        if (!mod_less_three[29]) begin
            mod_next = mod_less_three[16:0];
        end else if (!mod_less_two[29]) begin
            mod_next = mod_less_two[16:0];
        end else if (!mod_less_one[29]) begin
            mod_next = mod_less_one[16:0];
        end else begin
            mod_next = mod_rem;
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            mod_busy  <= 1'b0;
            mod_index <= 4'd0;
            mod_step  <= 3'd0;
        end else if (setup_start) begin
            mod_busy  <= 1'b1;
            mod_index <= 4'd0;
            mod_step  <= 3'd0;
        end else if (mod_busy) begin
            if (mod_step == 3'd6) begin
                mod_step  <= 3'd0;
                mod_index <= mod_index + 4'd1;
                if (mod_index == cb_last_index) begin
                    mod_busy <= 1'b0;
                end
            end else begin
                mod_step <= mod_step + 3'd1;
            end
        end
    end

    always_ff @(posedge clk) begin
        if (setup_start || (mod_busy && (mod_step == 3'd6))) begin
            mod_divisor <= {length, 12'd0};
            mod_triple  <= {1'b0, length, 13'd0} + {2'd0, length, 12'd0};
        end else if (mod_busy) begin
            mod_divisor <= mod_divisor >> 2;
            mod_triple  <= mod_triple >> 2;
        end
    end

    always_ff @(posedge clk) begin
        if (setup_start) begin
            mod_rem <= symbols[16:0];
        end else if (mod_busy) begin
            if (mod_step == 3'd6) begin
                mod_rem <= symbol_table[mod_index + 4'd1];
            end else begin
                mod_rem <= mod_next;
            end
        end
    end

    // The stride is registered before it is written into the table, so the
    // remainder select does not drive the table's 240 enables. The last
    // write lands at the edge at which setup_done rises.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            stride_write <= 1'b0;
        end else begin
            stride_write <= mod_busy && (mod_step == 3'd6);
        end
    end

    always_ff @(posedge clk) begin
        stride_index <= mod_index;
        stride_value <= mod_next[14:0];
    end

    always_ff @(posedge clk) begin
        if (stride_write) begin
            stride_table[stride_index] <= stride_value;
        end
    end

    logic setup_running;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            setup_running <= 1'b0;
            setup_done    <= 1'b0;
        end else if (setup_start) begin
            setup_running <= 1'b1;
            setup_done    <= 1'b0;
        end else if (setup_running && !k0_busy && !mod_busy) begin
            setup_running <= 1'b0;
            setup_done    <= 1'b1;
        end
    end

    // ========================================================================
    // Descriptor queue
    // ========================================================================
    // The row starts of the two entries are held as head and tail, so that
    // head row j drives st_start of tile j straight from a register. The head
    // is the entry of slot read_ptr. Whenever read_ptr moves, reset included,
    // head and tail swap, and a row write goes to the head when its slot is
    // the one that read_ptr selects after the edge.
    logic [14:0]  head_rows  [7:0];
    logic [14:0]  tail_rows  [7:0];
    logic [8:0]   queue_base [1:0];
    logic         queue_tag  [1:0];
    logic         write_ptr;
    logic         read_ptr;
    logic         read_next;
    logic         advance;
    logic         pop_tag;
    logic [1:0]   drop_count;
    logic         dropping;
    logic         push;
    logic         push_delayed;
    logic         row_write_next;
    logic [2:0]   row_index_next;
    logic [14:0]  row_value;
    logic [8:0]   push_base;
    logic         push_tag;

    assign advance   = desc_pop || dropping;
    assign read_next = rst_n && (read_ptr != advance);

    // The swap and the row writes of the next cycle are formed from the
    // queue's next state and registered by each row, so that a head row's
    // register sees only local selects and the row value. The next state
    // includes the next cycle's reset, which moves read_ptr as well.
    //
    // Drops remove the row starts of code blocks that an early sym_last left
    // without beats. The pipeline is empty then, so nothing pops meanwhile.
    // The drop is also decided a cycle ahead, to keep it out of the queue's
    // next state.
    logic [1:0] count_after;
    logic [1:0] drops_after;
    logic       pop_tag_after;
    logic       tag_after [1:0];
    logic       drop_after;
    logic       read_after;
    logic       swap_after;
    logic       write_ptr_after;
    logic       base_push_after;

    assign count_after     = rst_n ? (desc_count + {1'b0, push_delayed} - {1'b0, advance}) : 2'd0;
    assign pop_tag_after   = rst_n && (desc_pop ? queue_tag[read_ptr] : pop_tag);
    assign write_ptr_after = rst_n && (write_ptr != push_delayed);

    always_comb begin
        if (!rst_n) begin
            drops_after = 2'd0;
        end else if (desc_flush) begin
            drops_after = 2'd2;
        end else if (drop_count != 2'd0) begin
            drops_after = drop_count - 2'd1;
        end else begin
            drops_after = 2'd0;
        end
        for (int i = 0; i < 2; i++) begin
            tag_after[i] = (push_delayed && (write_ptr == 1'(i))) ? push_tag : queue_tag[i];
        end
    end

    assign drop_after      = (drops_after != 2'd0) && (count_after != 2'd0) && (tag_after[read_next] == pop_tag_after);
    assign read_after      = rst_n_next && (read_next != (desc_pop_next || drop_after));
    assign swap_after      = (read_after != read_next);
    assign base_push_after = rst_n && push && (write_ptr_after == read_after);

    always_ff @(posedge clk) begin
        dropping   <= drop_after;
        desc_count <= count_after;
        drop_count <= drops_after;
        pop_tag    <= pop_tag_after;
        write_ptr  <= write_ptr_after;
        read_ptr   <= read_next;
    end

    for (genvar j = 0; j < 8; j++) begin : g_rows
        logic swap_row;
        logic head_write;
        logic tail_write;
        logic write_after;

        assign write_after = row_write_next && (row_index_next == 3'(j));

        // One copy per row, placed by its tile
        (* keep *)
        always_ff @(posedge clk) begin
            swap_row   <= swap_after;
            head_write <= write_after && (write_ptr == read_after);
            tail_write <= write_after && (write_ptr != read_after);
        end

        always_ff @(posedge clk) begin
            if (head_write) begin
                head_rows[j] <= row_value;
            end else if (swap_row) begin
                head_rows[j] <= tail_rows[j];
            end
            if (tail_write) begin
                tail_rows[j] <= row_value;
            end else if (swap_row) begin
                tail_rows[j] <= head_rows[j];
            end
        end

        assign head_starts[15*j +: 15] = head_rows[j];
    end

    // Code block base, one copy per tile
    logic       read_following;
    logic       base_from_push;
    logic [8:0] base_next;

    always_ff @(posedge clk) begin
        read_following <= read_after;
        base_from_push <= base_push_after;
    end

    assign base_next = base_from_push ? push_base : queue_base[read_following];

    for (genvar t = 0; t < 8; t++) begin : g_base
        (* keep *)
        always_ff @(posedge clk) begin
            head_base[9*t +: 9] <= base_next;
        end
    end

    // ========================================================================
    // Row start engine
    // ========================================================================
    // Row j of code block r starts at (slot start + j SYMBOLS(r)) mod L, one
    // row per cycle. Row Qm is the start of the same code block in the next
    // slot of the transmission.
    //
    // The stride of the code block is registered, and stride - L is
    // registered from it, so each row needs two additions side by side and
    // a select. eng_cb moves at the end of a code block, and the engine
    // waits one cycle after it (eng_settle) before the next code block
    // starts, so both registers hold the new code block's values by its
    // first row.
    logic [2:0]  slot_in_tx;
    logic [2:0]  tx_index;
    logic [3:0]  eng_cb;
    logic [3:0]  eng_row;
    logic        eng_busy;
    logic        eng_done;
    logic        eng_settle;
    logic        eng_skip;
    logic        eng_tag;
    logic [14:0] eng_acc;
    logic [8:0]  eng_base;
    logic [14:0] running_start [15:0];
    logic [3:0]  row_count;
    logic [1:0]  rv_now;
    logic [14:0] first_start;
    logic [14:0] stride;
    logic [15:0] stride_wrap;
    logic [15:0] step_sum;
    logic [15:0] step_wrap;
    logic [14:0] step_next;
    logic        row_final;
    logic        cb_final;
    logic        slot_final;
    logic        tx_final;
    logic        suppress;
    logic        can_start;
    logic        running_write;
    logic [3:0]  running_cb;

    assign rv_now     = rv_order[2*tx_index[1:0] +: 2];
    assign step_sum   = {1'b0, eng_acc} + {1'b0, stride};
    assign step_wrap  = {1'b0, eng_acc} + stride_wrap;
    assign step_next  = step_wrap[15] ? step_sum[14:0] : step_wrap[14:0];
    assign row_final  = (eng_row == row_count);
    assign cb_final   = (eng_cb == cb_last_index);
    assign slot_final = (slot_in_tx == slots_last);
    assign tx_final   = (tx_index == transmissions_last);

    always_comb begin
        if (slot_in_tx != 3'd0) begin
            first_start = running_start[eng_cb];
        end else if (rv_now == 2'd0) begin
            first_start = 15'd0;
        end else begin
            first_start = q0_table[rv_now];
        end
    end

    // A flush that finds the engine inside the slot being cut stops its push
    assign suppress  = eng_skip || (desc_flush && (eng_tag == pop_tag));
    assign push      = eng_busy && (eng_row != 4'd0) && row_final && !suppress;
    assign can_start = setup_done && !eng_done && !eng_busy && !eng_settle && (eng_skip || (desc_count != 2'd2))
                       && (drop_count == 2'd0) && !desc_flush;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            slot_in_tx <= 3'd0;
            tx_index   <= 3'd0;
            eng_cb     <= 4'd0;
            eng_row    <= 4'd0;
            eng_busy   <= 1'b0;
            eng_done   <= 1'b0;
            eng_settle <= 1'b0;
            eng_skip   <= 1'b0;
            eng_tag    <= 1'b0;
            eng_base   <= 9'd0;
        end else begin
            eng_settle <= eng_busy && row_final;

            if (desc_flush && (eng_tag == pop_tag)) begin
                eng_skip <= 1'b1;
            end

            if (can_start) begin
                eng_busy <= 1'b1;
                eng_row  <= 4'd1;
            end else if (eng_busy && !row_final) begin
                eng_row <= eng_row + 4'd1;
            end else if (eng_busy) begin
                eng_busy <= 1'b0;
                eng_row  <= 4'd0;
                if (cb_final) begin
                    eng_cb   <= 4'd0;
                    eng_base <= 9'd0;
                    eng_tag  <= !eng_tag;
                    eng_skip <= 1'b0;
                    if (slot_final) begin
                        slot_in_tx <= 3'd0;
                        tx_index   <= tx_index + 3'd1;
                        if (tx_final) begin
                            eng_done <= 1'b1;
                        end
                    end else begin
                        slot_in_tx <= slot_in_tx + 3'd1;
                    end
                end else begin
                    eng_cb   <= eng_cb + 4'd1;
                    eng_base <= eng_base + cb_words[8:0];
                end
            end
        end
    end

    // The row count follows qm_code a cycle late, long before the first row
    always_ff @(posedge clk) begin
        row_count <= {1'b0, qm_code, 1'b0} + 4'd2;
    end

    always_ff @(posedge clk) begin
        stride      <= stride_table[eng_cb];
        stride_wrap <= {1'b0, stride} - {1'b0, length};
    end

    always_ff @(posedge clk) begin
        if (can_start) begin
            eng_acc <= first_start;
        end else if (eng_busy) begin
            eng_acc <= step_next;
        end
    end

    // ------------------------------------------------------------------------
    // Delayed queue write
    // ------------------------------------------------------------------------
    // Each row start is registered once before it is written into the queue
    // and the running starts, so the row adder does not drive their 480
    // enables. The push follows one cycle later to match. The engine waits a
    // cycle after each code block (eng_settle), so the next code block still
    // sees the new write pointer, queue count and running start.
    assign row_write_next = rst_n && ((can_start && !eng_skip) || (eng_busy && !suppress && (eng_row < 4'd8)));
    assign row_index_next = can_start ? 3'd0 : eng_row[2:0];

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            running_write <= 1'b0;
            push_delayed  <= 1'b0;
        end else begin
            running_write <= eng_busy && row_final;
            push_delayed  <= push;
        end
    end

    always_ff @(posedge clk) begin
        row_value  <= can_start ? first_start : step_next;
        running_cb <= eng_cb;
        push_base  <= eng_base;
        push_tag   <= eng_tag;
    end

    always_ff @(posedge clk) begin
        if (running_write) begin
            running_start[running_cb] <= row_value;
        end
        if (push_delayed) begin
            queue_base[write_ptr] <= push_base;
            queue_tag[write_ptr]  <= push_tag;
        end
    end

endmodule
