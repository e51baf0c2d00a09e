// ============================================================================
// llrc_reset_sync.sv : core reset synchronizer, stretch and copies
// ============================================================================
module llrc_reset_sync (
    input  logic       clk,
    input  logic       rst_n,
    input  logic       test_mode,
    input  logic       block_reset,
    output logic       port_enable,
    output logic       core_rst_n,
    output logic       datapath_rst_n,
    output logic       datapath_rst_n_next,
    output logic [7:0] tile_rst_n
);

    // ------------------------------------------------------------------------
    // Synchronizer with scan bypass
    // ------------------------------------------------------------------------
    logic synced_rst_n;
    logic source_rst_n;

    llrc_sync #(.WIDTH(1)) u_sync (
        .clk (clk),
        .d   (rst_n),
        .q   (synced_rst_n)
    );

    assign source_rst_n = test_mode ? rst_n : synced_rst_n;

    // ------------------------------------------------------------------------
    // Stretch
    // ------------------------------------------------------------------------
    // The core stays in reset for 8 cycles after the synchronizer releases,
    // so that the fabric side always samples the reset level.
    logic [2:0] stretch_count;
    logic       release_next;

    always_ff @(posedge clk) begin
        if (!source_rst_n) begin
            stretch_count <= 3'd0;
        end else if (stretch_count != 3'd7) begin
            stretch_count <= stretch_count + 3'd1;
        end
    end

    assign release_next = source_rst_n && (stretch_count == 3'd7);

    // Port ready registers drop one cycle ahead of the logic behind them
    assign port_enable = release_next;

    always_ff @(posedge clk) begin
        core_rst_n <= release_next;
    end

    // ------------------------------------------------------------------------
    // Datapath and tile copies
    // ------------------------------------------------------------------------
    // The hub's datapath reset and the eight tile resets are equal registers.
    // They are kept apart, because merged copies would drive every tile's
    // reset from one flop across the die.
    assign datapath_rst_n_next = release_next && !block_reset;

    (* keep *)
    always_ff @(posedge clk) begin
        datapath_rst_n <= datapath_rst_n_next;
    end

    for (genvar t = 0; t < 8; t++) begin : g_tile
        (* keep *)
        always_ff @(posedge clk) begin
            tile_rst_n[t] <= release_next && !block_reset;
        end
    end

endmodule
