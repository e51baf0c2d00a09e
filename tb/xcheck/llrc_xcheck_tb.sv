// ============================================================================
// llrc_xcheck_tb.sv : four-state check of control outputs after reset
// ============================================================================
`timescale 1ns/1ps

module llrc_xcheck_tb;

    // ========================================================================
    // Clocks
    // ========================================================================
    logic clk  = 1'b0;
    logic hclk = 1'b0;

    always #0.4705 clk  = ~clk;
    always #1.25   hclk = ~hclk;

    // ========================================================================
    // Design
    // ========================================================================
    logic           rst_n;
    logic           hresetn;
    logic           sym_ready;
    logic           ldpc_req_ready;
    logic           ldpc_valid;
    logic [383:0]   ldpc_llr;
    logic           ldpc_last;
    logic           hreadyout;
    logic           hresp;
    logic [31:0]    hrdata;
    logic           irq;
    logic [16:0]    scan_out;

    llrc_top dut (
        .clk            (clk),
        .rst_n          (rst_n),
        .sym_valid      (1'b0),
        .sym_ready      (sym_ready),
        .sym_re         (352'd0),
        .sym_mask       (8'd0),
        .sym_last       (1'b0),
        .ldpc_req_valid (1'b0),
        .ldpc_req_ready (ldpc_req_ready),
        .ldpc_req_cb    (4'd0),
        .ldpc_valid     (ldpc_valid),
        .ldpc_ready     (1'b1),
        .ldpc_llr       (ldpc_llr),
        .ldpc_last      (ldpc_last),
        .hclk           (hclk),
        .hresetn        (hresetn),
        .hsel           (1'b0),
        .hwrite         (1'b0),
        .hready         (1'b1),
        .haddr          (12'd0),
        .htrans         (2'd0),
        .hsize          (3'd2),
        .hburst         (3'd0),
        .hprot          (4'd0),
        .hwdata         (32'd0),
        .hreadyout      (hreadyout),
        .hresp          (hresp),
        .hrdata         (hrdata),
        .irq            (irq),
        .scan_en        (1'b0),
        .test_mode      (1'b0),
        .scan_in        (17'd0),
        .scan_out       (scan_out)
    );

    // ========================================================================
    // Reset, then watch the control outputs
    // ========================================================================
    // Both resets are held for 40 core cycles. The core reset is stretched
    // by eight cycles inside, so checking starts 40 cycles after release.
    logic [6:0] control;
    int         unknown_count = 0;

    assign control = {sym_ready, ldpc_req_ready, ldpc_valid, ldpc_last, hreadyout, hresp, irq};

    initial begin
        rst_n   = 1'b0;
        hresetn = 1'b0;
        repeat (40) @(posedge clk);
        rst_n = 1'b1;
        @(posedge hclk);
        hresetn = 1'b1;
        repeat (40) @(posedge clk);

        repeat (200) begin
            @(negedge clk);
            if ($isunknown(control)) begin
                unknown_count = unknown_count + 1;
                if (unknown_count <= 5) begin
                    $display("XCHECK unknown at %0.3f ns: sym_ready=%b ldpc_req_ready=%b ldpc_valid=%b ldpc_last=%b hreadyout=%b hresp=%b irq=%b",
                             $realtime, sym_ready, ldpc_req_ready, ldpc_valid, ldpc_last, hreadyout, hresp, irq);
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
