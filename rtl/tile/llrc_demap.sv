// ============================================================================
// llrc_demap.sv : max-log demapper lane with descrambling
// ============================================================================
module llrc_demap (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_en,
    input  logic [3:0]  qm_select,
    input  logic [13:0] amplitude,

    // RE in, {scale, q, i}
    input  logic        re_valid,
    input  logic [43:0] re_data,
    input  logic [7:0]  re_scr,

    // LLR j at dm_llr[6j +: 6]
    output logic        dm_valid,
    output logic [47:0] dm_llr
);

    // Metrics are kept scaled, m * scale, which equals the plan's product
    // exactly because the scale is unsigned. Every scaled metric is
    // +-|y| * scale plus a multiple of A * scale, chosen by comparing |y|
    // with multiples of A ahead of the multiply.
    localparam int W = 29;

    // ========================================================================
    // Stage valids
    // ========================================================================
    logic in_valid;
    logic part_valid;
    logic product_valid;
    logic metric_valid;

    always_ff @(posedge clk) begin
        if (!rst_n) begin
            in_valid      <= 1'b0;
            part_valid    <= 1'b0;
            product_valid <= 1'b0;
            metric_valid  <= 1'b0;
            dm_valid      <= 1'b0;
        end else begin
            in_valid      <= re_valid;
            part_valid    <= in_valid;
            product_valid <= part_valid;
            metric_valid  <= product_valid;
            dm_valid      <= metric_valid;
        end
    end

    // ========================================================================
    // Input register
    // ========================================================================
    logic               in_clk;
    logic [1:0][15:0]   in_y;
    logic [11:0]        in_scale;
    logic [7:0]         in_scr;

    llrc_clock_gate u_in_gate (
        .clk         (clk),
        .enable      (re_valid),
        .test_enable (scan_en),
        .clk_gated   (in_clk)
    );

    always_ff @(posedge in_clk) begin
        in_y[0]  <= re_data[15:0];
        in_y[1]  <= re_data[31:16];
        in_scale <= re_data[43:32];
        in_scr   <= re_scr;
    end

    // ========================================================================
    // Partial products and regions
    // ========================================================================
    // |y| * scale is formed as (y ^ sign) * scale + sign * scale, in three
    // slices of four scale bits that are added, with the sign row, in the
    // next cycle.
    logic [16:0] level_4;
    logic [16:0] level_8;
    logic [16:0] level_12;

    assign level_4  = qm_select[2] ? 17'd10112 : 17'd5028;
    assign level_8  = 17'd10056;
    assign level_12 = 17'd15084;

    logic                  part_clk;
    logic [1:0][2:0][19:0] part_y;
    logic [2:0][17:0]      part_unit;
    logic [11:0]           part_scale;
    logic [1:0]            part_sign;
    logic [1:0][2:0]       part_above;
    logic [7:0]            part_scr;

    llrc_clock_gate u_part_gate (
        .clk         (clk),
        .enable      (in_valid),
        .test_enable (scan_en),
        .clk_gated   (part_clk)
    );

    for (genvar a = 0; a < 2; a++) begin : g_part
        logic        sign;
        logic [15:0] folded;
        logic [16:0] magnitude;

        assign sign      = in_y[a][15];
        assign folded    = in_y[a] ^ {16{sign}};
        assign magnitude = {1'b0, folded} + 17'(sign);

        always_ff @(posedge part_clk) begin
            for (int c = 0; c < 3; c++) begin
                part_y[a][c] <= (in_scale[4*c]     ? 20'(folded)      : 20'd0)
                              + (in_scale[4*c + 1] ? 20'(folded) << 1 : 20'd0)
                              + (in_scale[4*c + 2] ? 20'(folded) << 2 : 20'd0)
                              + (in_scale[4*c + 3] ? 20'(folded) << 3 : 20'd0);
            end
            part_sign[a]     <= sign;
            part_above[a][0] <= (magnitude >= level_4);
            part_above[a][1] <= (magnitude >= level_8);
            part_above[a][2] <= (magnitude >= level_12);
        end
    end

    always_ff @(posedge part_clk) begin
        for (int c = 0; c < 3; c++) begin
            part_unit[c] <= 18'(amplitude) * 18'(in_scale[4*c +: 4]);
        end
        part_scale <= in_scale;
        part_scr   <= in_scr;
    end

    // ========================================================================
    // Products and metric terms
    // ========================================================================
    // Each metric is X + Y + Z, where X is +-|y| * scale and Y and Z are
    // multiples of the scaled unit A * scale, each possibly negated.
    typedef struct packed {
        logic       negate_y;
        logic [3:0] shift_unit;     // one-hot 2, 4, 8, 16 times the unit
        logic       negate_unit;
        logic [1:0] shift_extra;    // one-hot 2, 4 times the unit
        logic       negate_extra;
    } term_t;

    function automatic term_t term_of(input logic       negate_y,
                                      input logic [3:0] shift_unit,
                                      input logic       negate_unit,
                                      input logic [1:0] shift_extra,
                                      input logic       negate_extra);
        return '{negate_y, shift_unit, negate_unit, shift_extra, negate_extra};
    endfunction

    logic                  product_clk;
    logic [1:0][26:0]      product_y;
    logic [25:0]           product_unit;
    term_t [1:0][3:0]      product_term;
    logic [7:0]            product_scr;

    llrc_clock_gate u_product_gate (
        .clk         (clk),
        .enable      (part_valid),
        .test_enable (scan_en),
        .clk_gated   (product_clk)
    );

    for (genvar a = 0; a < 2; a++) begin : g_product
        term_t first_term;
        term_t second_term;
        term_t third_term;
        logic  above_4;
        logic  above_8;
        logic  above_12;

        assign above_4  = part_above[a][0];
        assign above_8  = part_above[a][1];
        assign above_12 = part_above[a][2];

        // Plan metrics m1, m2 and m3 in the flat form
        always_comb begin
            case (1'b1)
                qm_select[1]: first_term = term_of(1'b1, 4'b0001, 1'b0, 2'b00, 1'b0);
                qm_select[2]: first_term = term_of(1'b1, 4'b0010, 1'b0, 2'b00, 1'b0);
                default:      first_term = term_of(1'b1, 4'b0100, 1'b0, 2'b00, 1'b0);
            endcase

            if (qm_select[2]) begin
                if (above_4) begin
                    second_term = term_of(1'b1, 4'b0010, 1'b0, 2'b01, 1'b0);
                end else begin
                    second_term = term_of(1'b0, 4'b0001, 1'b1, 2'b00, 1'b0);
                end
            end else begin
                if (above_8) begin
                    second_term = term_of(1'b1, 4'b0100, 1'b0, 2'b10, 1'b0);
                end else begin
                    second_term = term_of(1'b0, 4'b0010, 1'b1, 2'b00, 1'b0);
                end
            end

            if (above_12) begin
                third_term = term_of(1'b1, 4'b1000, 1'b0, 2'b01, 1'b1);
            end else if (above_8) begin
                third_term = term_of(1'b0, 4'b0100, 1'b1, 2'b01, 1'b1);
            end else if (above_4) begin
                third_term = term_of(1'b1, 4'b0010, 1'b0, 2'b01, 1'b0);
            end else begin
                third_term = term_of(1'b0, 4'b0001, 1'b1, 2'b00, 1'b0);
            end
        end

        always_ff @(posedge product_clk) begin
            product_y[a]       <= 27'(part_y[a][0]) + (27'(part_y[a][1]) << 4) + (27'(part_y[a][2]) << 8)
                                  + 27'(part_sign[a] ? part_scale : 12'd0);
            product_term[a][0] <= term_of(part_sign[a], 4'b0000, 1'b0, 2'b00, 1'b0);
            product_term[a][1] <= first_term;
            product_term[a][2] <= second_term;
            product_term[a][3] <= third_term;
        end
    end

    always_ff @(posedge product_clk) begin
        product_unit <= 26'(part_unit[0]) + (26'(part_unit[1]) << 4) + (26'(part_unit[2]) << 8);
        product_scr  <= part_scr;
    end

    // ========================================================================
    // Metrics
    // ========================================================================
    logic                   metric_clk;
    logic [1:0][3:0][W-1:0] metric;
    logic [7:0]             metric_scr;

    llrc_clock_gate u_metric_gate (
        .clk         (clk),
        .enable      (product_valid),
        .test_enable (scan_en),
        .clk_gated   (metric_clk)
    );

    logic [W-1:0] unit_times [4];

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            unit_times[k] = W'(product_unit) << (k + 1);
        end
    end

    for (genvar a = 0; a < 2; a++) begin : g_metric
        for (genvar m = 0; m < 4; m++) begin : g_term
            term_t        term;
            logic [W-1:0] x;
            logic [W-1:0] y;
            logic [W-1:0] z;
            logic [W-1:0] sum;
            logic [W-1:0] carry;
            logic [1:0]   negations;
            logic [3:0]   unit_shifts;
            logic [1:0]   extra_shifts;

            assign term         = product_term[a][m];
            assign unit_shifts  = term.shift_unit;
            assign extra_shifts = term.shift_extra;

            always_comb begin
                y = '0;
                z = '0;
                for (int k = 0; k < 4; k++) begin
                    if (unit_shifts[k]) begin
                        y = y | unit_times[k];
                    end
                end
                for (int k = 0; k < 2; k++) begin
                    if (extra_shifts[k]) begin
                        z = z | unit_times[k];
                    end
                end
                x = W'(product_y[a]) ^ {W{term.negate_y}};
                y = y ^ {W{term.negate_unit}};
                z = z ^ {W{term.negate_extra}};
            end

            // Carry-save step, then one carry-propagate add. Each negated
            // term owes a one, placed in the free carry bit and carry-in.
            assign negations = 2'(term.negate_y) + 2'(term.negate_unit) + 2'(term.negate_extra);
            assign sum       = x ^ y ^ z;
            assign carry     = (x & y) | (x & z) | (y & z);

            always_ff @(posedge metric_clk) begin
                metric[a][m] <= sum + {carry[W-2:0], negations != 2'd0} + W'(negations == 2'd2);
            end
        end
    end

    always_ff @(posedge metric_clk) begin
        metric_scr <= product_scr;
    end

    // ========================================================================
    // Rounding, saturation and descrambling
    // ========================================================================
    logic [7:0]  lane_used;
    logic [47:0] llr_next;

    assign lane_used = {{2{qm_select[3]}}, {2{qm_select[3] | qm_select[2]}}, {2{!qm_select[0]}}, 2'b11};

    for (genvar j = 0; j < 8; j++) begin : g_llr
        logic signed [W-1:0] rounded;
        logic signed [5:0]   clamped;

        assign rounded = ($signed(metric[j % 2][j / 2]) >>> 16) + $signed(W'(metric[j % 2][j / 2][15]));

        always_comb begin
            if (rounded > 31) begin
                clamped = 6'sd31;
            end else if (rounded < -31) begin
                clamped = -6'sd31;
            end else begin
                clamped = rounded[5:0];
            end
        end

        always_comb begin
            if (!lane_used[j]) begin
                llr_next[6*j +: 6] = 6'd0;
            end else if (metric_scr[j]) begin
                llr_next[6*j +: 6] = -clamped;
            end else begin
                llr_next[6*j +: 6] = clamped;
            end
        end
    end

    logic llr_clk;

    llrc_clock_gate u_llr_gate (
        .clk         (clk),
        .enable      (metric_valid),
        .test_enable (scan_en),
        .clk_gated   (llr_clk)
    );

    always_ff @(posedge llr_clk) begin
        dm_llr <= llr_next;
    end

endmodule
