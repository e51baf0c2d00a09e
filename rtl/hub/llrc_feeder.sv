// ============================================================================
// llrc_feeder.sv : code-block readout to the LDPC decoder
// ============================================================================
module llrc_feeder (
    input  logic           clk,
    input  logic           rst_n,
    input  logic           scan_en,

    // Block state and geometry
    input  logic           port_enable,
    input  logic           readout_open,
    input  logic           release_pending,
    input  logic [3:0]     cb_last_index,
    input  logic [9:0]     cb_words,
    input  logic [14:0]    ncb,
    input  logic [14:0]    filler_start,
    input  logic [14:0]    filler_end,
    input  logic [15:0]    readable,
    output logic           idle,
    output logic           bad_request,

    // Request port
    input  logic           ldpc_req_valid,
    output logic           ldpc_req_ready,
    input  logic [3:0]     ldpc_req_cb,

    // Output port
    output logic           ldpc_valid,
    input  logic           ldpc_ready,
    output logic [383:0]   ldpc_llr,
    output logic           ldpc_last,

    // Crossbar hold
    output logic           grant_open,
    input  logic           recent_grant,

    // Tile read ports, one copy per tile, word of tile t at rd_data[48t +: 48]
    output logic [7:0]     rd_valid,
    output logic [71:0]    rd_addr,
    input  logic [383:0]   rd_data
);

    // ========================================================================
    // Request control
    // ========================================================================
    typedef enum logic [2:0] {
        IDLE,
        CHECK,
        WAIT,
        ISSUE,
        ANSWER,
        DRAIN
    } state_t;

    localparam int CREDITS = 7;

    state_t      state;
    logic [3:0]  cb;
    logic [9:0]  group;
    logic [14:0] position;
    logic [2:0]  outstanding;
    logic [15:0] cb_range;
    logic [15:0] cb_ready;
    logic        accept;
    logic        check_ready;
    logic        check_bad;
    logic        depart;
    logic        departed;
    logic        credit;
    logic        issue_read;
    logic        issue_zero;
    logic        issue;
    logic        group_final;

    assign accept      = ldpc_req_valid && ldpc_req_ready;
    assign depart      = ldpc_valid && ldpc_ready;
    assign credit      = (outstanding != 3'(CREDITS)) || departed;
    assign group_final = (group == (cb_words - 10'd1));

    // Request lookups
    // The request is registered as it is taken and looked up in the cycle
    // after (CHECK), so ldpc_req_cb drives only the cb register. A readable
    // code block holds the arbiters from that cycle on, as if the hold had
    // been registered at the request's edge. cb_last_index is fixed from the
    // start of the block, long before a request is taken.
    always_ff @(posedge clk) begin
        for (int r = 0; r < 16; r++) begin
            cb_range[r] <= (4'(r) <= cb_last_index);
        end
    end

    assign cb_ready    = readable & cb_range;
    assign check_ready = (state == CHECK) && cb_ready[cb];
    assign check_bad   = (state == CHECK) && !cb_range[cb];
    assign grant_open  = !((state == ISSUE) || check_ready);

    // The first read waits until no granted word can still reach a read port
    // in one of the readout's read cycles.
    assign issue_read = ((state == ISSUE) || check_ready) && !recent_grant && credit;
    assign issue_zero = ((state == ANSWER) || check_bad) && credit;
    assign issue      = issue_read || issue_zero;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            state          <= IDLE;
            ldpc_req_ready <= 1'b0;
            bad_request    <= 1'b0;
            cb             <= 4'd0;
        end else begin
            ldpc_req_ready <= port_enable && readout_open && !release_pending && (state == IDLE) && !accept;
            bad_request    <= check_bad;
            case (state)
                IDLE: begin
                    if (accept) begin
                        cb    <= ldpc_req_cb;
                        state <= CHECK;
                    end
                end
                CHECK: begin
                    if (check_bad && issue_zero) begin
                        state <= DRAIN;
                    end else if (check_bad) begin
                        state <= ANSWER;
                    end else if (check_ready && issue_read && group_final) begin
                        state <= DRAIN;
                    end else if (check_ready) begin
                        state <= ISSUE;
                    end else begin
                        state <= WAIT;
                    end
                end
                WAIT: begin
                    if (readable[cb]) begin
                        state <= ISSUE;
                    end else if (release_pending) begin
                        state <= ANSWER;
                    end
                end
                ISSUE: begin
                    if (issue_read && group_final) begin
                        state <= DRAIN;
                    end
                end
                ANSWER: begin
                    if (issue_zero) begin
                        state <= DRAIN;
                    end
                end
                default: begin
                    if (outstanding == {2'd0, departed}) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    assign idle = (state == IDLE) && !ldpc_req_ready;

    // A credit comes back from a registered copy of the departure, so
    // ldpc_ready drives no logic of the address side. The extra cycle of the
    // return costs one credit and one buffer entry.
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            departed    <= 1'b0;
            outstanding <= 3'd0;
        end else begin
            departed    <= depart;
            outstanding <= outstanding + {2'd0, issue} - {2'd0, departed};
        end
    end

    // ========================================================================
    // Group addresses
    // ========================================================================
    // Group G of code block r is at local address r B + G in every tile,
    // and its word k lies in tile (k + r B + G) mod 8.
    logic [8:0] cb_base;
    logic [8:0] group_address;

    assign cb_base       = 9'(cb * cb_words[8:0]);
    assign group_address = cb_base + group[8:0];

    always_ff @(posedge clk) begin
        if (state == IDLE) begin
            group    <= 10'd0;
            position <= 15'd0;
        end else if (issue_read) begin
            group    <= group + 10'd1;
            position <= position + 15'd64;
        end
    end

    // ------------------------------------------------------------------------
    // Read address, one copy per tile
    // ------------------------------------------------------------------------
    // Synthesis must not merge the equal copies, so that each can be placed by
    // its tile. The hub's own copy holds the address between reads.
    logic [8:0] read_address;
    logic [8:0] read_address_next;

    assign read_address_next = issue_read ? group_address : read_address;

    (* keep *)
    always_ff @(posedge clk) begin
        read_address <= read_address_next;
    end

    for (genvar t = 0; t < 8; t++) begin : g_read
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                rd_valid[t] <= 1'b0;
            end else begin
                rd_valid[t] <= issue_read;
            end
            rd_addr[9*t +: 9] <= read_address_next;
        end
    end

    // ------------------------------------------------------------------------
    // Fill bounds of the beat
    // ------------------------------------------------------------------------
    // Lanes [filler_low, filler_high) are filler and lanes from zero_from on
    // lie past Ncb, all relative to the beat and clamped to 0..64.
    function automatic logic [6:0] relative(input logic [14:0] bound, input logic [14:0] start);
        logic [15:0] diff;
        diff = {1'b0, bound} - {1'b0, start};
        if (diff[15]) begin
            return 7'd0;
        end else if (diff > 16'd64) begin
            return 7'd64;
        end else begin
            return diff[6:0];
        end
    endfunction

    // Beat tags: valid, last, zero, rotation, filler_low, filler_high, zero_from
    localparam int TAG_WIDTH = 27;
    localparam int TAG_DELAY = 3;

    logic [TAG_WIDTH-1:0] tag_new;
    logic [TAG_WIDTH-1:0] tag_pipe [TAG_DELAY-1:0];

    assign tag_new = {issue,
                      issue_zero || group_final,
                      issue_zero,
                      group_address[2:0],
                      relative(filler_start, position),
                      relative(filler_end, position),
                      relative(ncb, position)};

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            for (int i = 0; i < TAG_DELAY; i++) begin
                tag_pipe[i] <= '0;
            end
        end else begin
            tag_pipe[0] <= tag_new;
            for (int i = 1; i < TAG_DELAY; i++) begin
                tag_pipe[i] <= tag_pipe[i-1];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Tag stage
    // ------------------------------------------------------------------------
    logic       pipe_valid;
    logic       pipe_last;
    logic       pipe_zero;
    logic [2:0] pipe_rotation;
    logic [6:0] pipe_filler_low;
    logic [6:0] pipe_filler_high;
    logic [6:0] pipe_zero_from;

    assign {pipe_valid, pipe_last, pipe_zero, pipe_rotation,
            pipe_filler_low, pipe_filler_high, pipe_zero_from} = tag_pipe[TAG_DELAY-1];

    logic       tag_valid;
    logic       tag_last;
    logic       tag_zero;
    logic [2:0] tag_rotation;
    logic [6:0] tag_filler_low;
    logic [6:0] tag_filler_high;
    logic [6:0] tag_zero_from;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            tag_valid <= 1'b0;
        end else begin
            tag_valid <= pipe_valid;
        end
    end

    always_ff @(posedge clk) begin
        tag_last        <= pipe_last;
        tag_zero        <= pipe_zero;
        tag_rotation    <= pipe_rotation;
        tag_filler_low  <= pipe_filler_low;
        tag_filler_high <= pipe_filler_high;
        tag_zero_from   <= pipe_zero_from;
    end

    // ========================================================================
    // Beat register
    // ========================================================================
    // The read data is registered as it arrives from the tiles, and the fill
    // of every lane and a one-hot word select per output word are decoded
    // beside it. Rotation and fill follow the register, so the wires from
    // the tiles carry no logic and the readout keeps its latency.
    logic         beat_clk;
    logic         beat_valid;
    logic         beat_last;
    logic [383:0] beat_data;
    logic [7:0]   beat_select [7:0];
    logic [63:0]  beat_zero_lane;
    logic [63:0]  beat_filler_lane;

    llrc_clock_gate u_beat_gate (
        .clk         (clk),
        .enable      (tag_valid),
        .test_enable (scan_en),
        .clk_gated   (beat_clk)
    );

    always_ff @(posedge beat_clk) begin
        beat_data <= rd_data;
        beat_last <= tag_last;
        for (int k = 0; k < 8; k++) begin
            for (int t = 0; t < 8; t++) begin
                beat_select[k][t] <= (3'(t) == 3'(k) + tag_rotation);
            end
        end
        for (int m = 0; m < 64; m++) begin
            beat_zero_lane[m]   <= tag_zero || (7'(m) >= tag_zero_from);
            beat_filler_lane[m] <= (7'(m) >= tag_filler_low) && (7'(m) < tag_filler_high);
        end
    end

    // ------------------------------------------------------------------------
    // Rotation and fill
    // ------------------------------------------------------------------------
    logic [383:0] rotated;
    logic [383:0] filled;

    always_comb begin
        rotated = '0;
        for (int k = 0; k < 8; k++) begin
            for (int t = 0; t < 8; t++) begin
                if (beat_select[k][t]) begin
                    rotated[48*k +: 48] = rotated[48*k +: 48] | beat_data[48*t +: 48];
                end
            end
        end
    end

    always_comb begin
        for (int m = 0; m < 64; m++) begin
            if (beat_zero_lane[m]) begin
                filled[6*m +: 6] = 6'd0;
            end else if (beat_filler_lane[m]) begin
                filled[6*m +: 6] = 6'd31;
            end else begin
                filled[6*m +: 6] = rotated[6*m +: 6];
            end
        end
    end

    // ========================================================================
    // Output buffer and output registers
    // ========================================================================
    // Every issued beat holds a credit until it leaves the port. The beat
    // register, the four buffer entries and the two output registers take
    // all beats in flight, so ldpc_ready may fall in any cycle. The beat
    // register holds only while the buffer is full, and no beat can reach it
    // then from behind. The buffer pointers are one-hot rings.
    //
    // One output register presents its beat on the port while the other
    // takes the next one, and a select register picks the register that
    // drives ldpc_llr. Loads depend on registers alone, so ldpc_ready steers
    // only the select, ldpc_valid, ldpc_last and the credit return.
    localparam int ENTRIES = CREDITS - 3;

    logic [383:0]       entry_llr  [ENTRIES-1:0];
    logic               entry_last [ENTRIES-1:0];
    logic [ENTRIES-1:0] write_ring;
    logic [ENTRIES-1:0] read_ring;
    logic [2:0]         entry_count;
    logic               buffer_any;
    logic               buffer_room;
    logic               spare;
    logic               output_room;
    logic               output_load;
    logic               bypass;
    logic               push;
    logic               pop;

    assign buffer_any  = (entry_count != 3'd0);
    assign buffer_room = (entry_count != 3'(ENTRIES));
    assign output_room = !ldpc_valid || !spare;
    assign output_load = output_room && (buffer_any || beat_valid);
    assign bypass      = output_room && !buffer_any && beat_valid;
    assign pop         = output_room && buffer_any;
    assign push        = beat_valid && !bypass && buffer_room;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            beat_valid <= 1'b0;
        end else begin
            beat_valid <= tag_valid || (beat_valid && !push && !bypass);
        end
    end

    for (genvar i = 0; i < ENTRIES; i++) begin : g_entry
        logic         entry_clk;
        logic [383:0] entry_value;
        logic         entry_end;

        llrc_clock_gate u_entry_gate (
            .clk         (clk),
            .enable      (push && write_ring[i]),
            .test_enable (scan_en),
            .clk_gated   (entry_clk)
        );

        always_ff @(posedge entry_clk) begin
            entry_value <= filled;
            entry_end   <= beat_last;
        end

        assign entry_llr[i]  = entry_value;
        assign entry_last[i] = entry_end;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            write_ring  <= ENTRIES'(1);
            read_ring   <= ENTRIES'(1);
            entry_count <= 3'd0;
        end else begin
            if (push) begin
                write_ring <= {write_ring[ENTRIES-2:0], write_ring[ENTRIES-1]};
            end
            if (pop) begin
                read_ring <= {read_ring[ENTRIES-2:0], read_ring[ENTRIES-1]};
            end
            entry_count <= entry_count + {2'd0, push} - {2'd0, pop};
        end
    end

    // ------------------------------------------------------------------------
    // Next beat
    // ------------------------------------------------------------------------
    // The source of the next load is decoded one cycle ahead into a one-hot
    // select, so the 384 multiplexers see a register behind their buffer
    // tree and not the decode of the buffer count.
    localparam logic [ENTRIES:0] FROM_BEAT = (ENTRIES+1)'(1 << ENTRIES);

    logic [2:0]         count_next;
    logic [ENTRIES-1:0] read_next;
    logic [ENTRIES:0]   source_next;
    logic [ENTRIES:0]   source;
    logic [383:0]       next_llr;
    logic               next_last;

    assign count_next = entry_count + {2'd0, push} - {2'd0, pop};
    assign read_next  = pop ? {read_ring[ENTRIES-2:0], read_ring[ENTRIES-1]} : read_ring;

    always_comb begin
        if (count_next == 3'd0) begin
            source_next = FROM_BEAT;
        end else begin
            source_next = {1'b0, read_next};
        end
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            source <= FROM_BEAT;
        end else begin
            source <= source_next;
        end
    end

    always_comb begin
        next_llr  = source[ENTRIES] ? filled : '0;
        next_last = source[ENTRIES] && beat_last;
        for (int i = 0; i < ENTRIES; i++) begin
            if (source[i]) begin
                next_llr  = next_llr | entry_llr[i];
                next_last = next_last || entry_last[i];
            end
        end
    end

    // ------------------------------------------------------------------------
    // Output registers
    // ------------------------------------------------------------------------
    // The register that shown names holds the beat on the port while
    // ldpc_valid is high, and the other one holds the next beat while spare
    // is high. A beat loads into the shown register when the port is empty,
    // else into the other one.
    logic         shown;
    logic [7:0]   shown_word;
    logic [383:0] held_llr  [1:0];
    logic         held_last [1:0];
    logic         other_last;

    assign other_last = shown ? held_last[0] : held_last[1];

    for (genvar k = 0; k < 2; k++) begin : g_output
        logic         held_clk;
        logic         held_load;
        logic [383:0] held_value;
        logic         held_end;

        assign held_load = output_load && ((ldpc_valid ? !shown : shown) == 1'(k));

        llrc_clock_gate u_held_gate (
            .clk         (clk),
            .enable      (held_load),
            .test_enable (scan_en),
            .clk_gated   (held_clk)
        );

        always_ff @(posedge held_clk) begin
            held_value <= next_llr;
            held_end   <= next_last;
        end

        assign held_llr[k]  = held_value;
        assign held_last[k] = held_end;
    end

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            ldpc_valid <= 1'b0;
            ldpc_last  <= 1'b0;
            spare      <= 1'b0;
        end else if (depart) begin
            ldpc_valid <= spare || output_load;
            ldpc_last  <= spare ? other_last : (output_load && next_last);
            spare      <= 1'b0;
        end else if (ldpc_valid) begin
            spare <= spare || output_load;
        end else begin
            ldpc_valid <= output_load;
            ldpc_last  <= output_load && next_last;
        end
    end

    // The select has one copy per output word, each by its 48 pins, and a
    // copy of its own for the load decode.
    (* keep *)
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            shown <= 1'b0;
        end else begin
            shown <= shown != depart;
        end
    end

    for (genvar k = 0; k < 8; k++) begin : g_word
        (* keep *)
        always_ff @(posedge clk) begin
            if (!rst_n) begin
                shown_word[k] <= 1'b0;
            end else begin
                shown_word[k] <= shown != depart;
            end
        end

        assign ldpc_llr[48*k +: 48] = shown_word[k] ? held_llr[1][48*k +: 48] : held_llr[0][48*k +: 48];
    end

endmodule
