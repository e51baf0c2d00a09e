// ============================================================================
// llrc_xcheck_tile_tb.sv : four-state check of tile control outputs
// ============================================================================
`timescale 1ns/1ps

module llrc_xcheck_tile_tb;

    // ========================================================================
    // Clock
    // ========================================================================
    logic clk = 1'b0;

    always #0.4705 clk = ~clk;

    // ========================================================================
    // Design
    // ========================================================================
    logic           rst_n;
    logic [1:0]     scan_out;
    logic           dm_valid;
    logic [47:0]    dm_llr;
    logic [2:0]     rq_valid;
    logic [8:0]     rq_tile;
    logic [2:0]     rq_end;
    logic           rq_full;
    logic [47:0]    rq_data;
    logic [7:0]     rq_mask;
    logic [8:0]     rq_addr;
    logic [47:0]    rd_data;

    llrc_tile dut (
        .clk        (clk),
        .rst_n      (rst_n),
        .scan_en    (1'b0),
        .test_mode  (1'b0),
        .scan_in    (2'd0),
        .scan_out   (scan_out),
        .cfg_qm     (2'd0),
        .cfg_ncb    (15'd0),
        .cfg_len    (15'd0),
        .cfg_fstart (15'd0),
        .cfg_fcount (14'd0),
        .cfg_clear  (1'b0),
        .re_valid   (1'b0),
        .re_data    (44'd0),
        .re_scr     (8'd0),
        .dm_valid   (dm_valid),
        .dm_llr     (dm_llr),
        .st_valid   (1'b0),
        .st_llr     (48'd0),
        .st_lane    (8'd0),
        .st_mask    (8'd0),
        .st_first   (1'b0),
        .st_last    (1'b0),
        .st_start   (15'd0),
        .st_base    (9'd0),
        .rq_valid   (rq_valid),
        .rq_tile    (rq_tile),
        .rq_end     (rq_end),
        .rq_full    (rq_full),
        .rq_pop     (1'b0),
        .rq_data    (rq_data),
        .rq_mask    (rq_mask),
        .rq_addr    (rq_addr),
        .bk_valid   (1'b0),
        .bk_data    (48'd0),
        .bk_mask    (8'd0),
        .bk_addr    (9'd0),
        .rd_valid   (1'b0),
        .rd_addr    (9'd0),
        .rd_data    (rd_data)
    );

    // ========================================================================
    // Reset, then watch the control outputs
    // ========================================================================
    // The entry fields (rq_tile, rq_end, data) hold no reset and count only
    // under their valid bit, so only the valid bits and the flag are judged.
    logic [4:0] control;
    int         unknown_count = 0;

    assign control = {dm_valid, rq_valid, rq_full};

    initial begin
        rst_n = 1'b0;
        repeat (40) @(posedge clk);
        rst_n = 1'b1;
        repeat (40) @(posedge clk);

        repeat (200) begin
            @(negedge clk);
            if ($isunknown(control)) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 5) begin
                    $display("XCHECK unknown at %0.3f ns: dm_valid=%b rq_valid=%b rq_full=%b",
                             $realtime, dm_valid, rq_valid, rq_full);
                end
            end
        end

        if (unknown_count == 0) begin
            $display("XCHECK PASS: control outputs known for 200 cycles after reset");
        end else begin
            $display("XCHECK FAIL: %0d cycles with an unknown control output", unknown_count);
        end
        $finish;
    end

endmodule
