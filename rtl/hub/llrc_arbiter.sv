// ============================================================================
// llrc_arbiter.sv : eight-way round-robin arbiter
// ============================================================================
module llrc_arbiter (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       enable,
    input  logic [7:0] request,
    output logic [7:0] grant
);

    // ========================================================================
    // Priority
    // ========================================================================
    // Sources above the last grant go first, lowest index first. The order
    // comes from the registered last grant only, so each grant is one wide
    // AND-OR of the requests and no carry chain lies in the request-to-grant
    // loop.
    logic [7:0] last;
    logic [7:0] above;
    logic [7:0] ahead [7:0];

    always_comb begin
        for (int j = 0; j < 8; j++) begin
            above[j] = 1'b0;
            for (int i = 0; i < j; i++) begin
                above[j] = above[j] || last[i];
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            for (int j = 0; j < 8; j++) begin
                if (j < i) begin
                    ahead[i][j] = above[j] || !above[i];
                end else if (j > i) begin
                    ahead[i][j] = above[j] && !above[i];
                end else begin
                    ahead[i][j] = 1'b0;
                end
            end
        end
    end

    always_comb begin
        for (int i = 0; i < 8; i++) begin
            grant[i] = enable && request[i] && ((request & ahead[i]) == 8'd0);
        end
    end

    // ========================================================================
    // Last grant
    // ========================================================================
    // Source 7 after reset, so that source 0 goes first
    always_ff @(posedge clk) begin
        if (!rst_n) begin
            last <= 8'h80;
        end else if (enable && (request != 8'd0)) begin
            last <= grant;
        end
    end

endmodule
