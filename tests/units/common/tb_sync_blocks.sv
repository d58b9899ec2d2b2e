// Synchronizer and RAM testbench
`timescale 1ns/1ps
`default_nettype none

module tb_sync_blocks;

    logic clk      = 1'b0;
    logic fast_clk = 1'b0;

    always #5.0  clk = ~clk;
    always #1.63 fast_clk = ~fast_clk;

    int errors = 0;
    int passed = 0;
    int failed = 0;

    task automatic finish_test(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    // Reset synchronizer
    logic arst = 1'b0;
    wire  rst;

    reset_sync u_reset (.clk(clk), .arst(arst), .rst(rst));

    // Bit synchronizer
    logic sync_rst = 1'b1;
    logic d        = 1'b0;
    wire  q;

    sync_bit u_sync (.clk(clk), .rst(sync_rst), .d(d), .q(q));

    // Gray counter
    logic count_src_rst = 1'b1;
    logic count_dst_rst = 1'b1;
    wire  [11:0] dst_count;

    gray_count_sync #(.WIDTH(12)) u_count (
        .src_clk   (fast_clk),
        .src_rst   (count_src_rst),
        .dst_clk   (clk),
        .dst_rst   (count_dst_rst),
        .dst_count (dst_count)
    );

    // Dual-port RAM
    logic        we    = 1'b0;
    logic        re    = 1'b0;
    logic [9:0]  waddr = '0;
    logic [9:0]  raddr = '0;
    logic [17:0] wdata = '0;
    wire  [17:0] rdata;

    sdp_ram #(.WIDTH(18), .DEPTH_LOG2(10)) u_ram (
        .wclk (fast_clk), .we (we), .waddr (waddr), .wdata (wdata),
        .rclk (clk), .re (re), .raddr (raddr), .rdata (rdata)
    );

    initial begin
        int start_errors;
        int edges;
        logic [11:0] last_count;
        logic [17:0] held;

        // Assert at once and release on the third edge
        start_errors = errors;
        #3.1 arst = 1'b1;
        #0.1;
        if (rst !== 1'b1) begin
            $display("  error: rst did not assert with arst");
            errors++;
        end
        repeat (2) @(posedge clk);
        #0.7 arst = 1'b0;
        edges = 0;
        while (rst === 1'b1 && edges < 10) begin
            @(posedge clk);
            #0.1;
            edges++;
        end
        if (edges != 3) begin
            $display("  error: rst released after %0d edges", edges);
            errors++;
        end
        @(negedge clk) arst = 1'b1;
        #0.1;
        if (rst !== 1'b1) begin
            $display("  error: rst did not reassert between edges");
            errors++;
        end
        arst = 1'b0;
        finish_test("reset_sync", start_errors);

        // Follow d two edges late
        start_errors = errors;
        @(posedge clk) sync_rst <= 1'b0;
        for (int i = 0; i < 40; i++) begin
            @(negedge clk) d = $urandom_range(1);
        end
        d = 1'b1;
        @(posedge clk);
        #0.1;
        repeat (2) @(posedge clk);
        #0.1;
        if (q !== 1'b1) begin
            $display("  error: q did not follow d after two edges");
            errors++;
        end
        @(negedge clk) sync_rst = 1'b1;
        #0.1;
        if (q !== 1'b0) begin
            $display("  error: q not cleared by rst");
            errors++;
        end
        finish_test("sync_bit", start_errors);

        // Count up smoothly across the crossing
        start_errors = errors;
        @(posedge fast_clk) count_src_rst <= 1'b0;
        @(posedge clk) count_dst_rst <= 1'b0;
        repeat (4) @(posedge clk);
        #0.1 last_count = dst_count;
        for (int i = 0; i < 600; i++) begin
            @(posedge clk);
            #0.1;
            if (12'(dst_count - last_count) > 12'd5) begin
                $display("  error: count stepped from %0d to %0d", last_count, dst_count);
                errors++;
            end
            last_count = dst_count;
        end
        finish_test("gray_count_sync", start_errors);

        // Write a ramp, read it back one cycle late
        start_errors = errors;
        for (int i = 0; i < 1024; i++) begin
            @(posedge fast_clk);
            we <= 1'b1;
            waddr <= 10'(i);
            wdata <= 18'(i * 37 + 5);
        end
        @(posedge fast_clk) we <= 1'b0;
        for (int i = 0; i < 1024; i++) begin
            @(posedge clk);
            re <= 1'b1;
            raddr <= 10'(i);
            @(posedge clk);
            re <= 1'b0;
            #0.1;
            if (rdata !== 18'(i * 37 + 5)) begin
                $display("  error: address %0d read %0d", i, rdata);
                errors++;
            end
        end
        held = rdata;
        @(posedge clk) raddr <= 10'd3;
        repeat (2) @(posedge clk);
        if (rdata !== held) begin
            $display("  error: rdata changed without re");
            errors++;
        end
        finish_test("sdp_ram", start_errors);

        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #1_000_000;
        $display("error: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule

`default_nettype wire
