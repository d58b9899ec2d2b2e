// Toggle handshake testbench
`timescale 1ns/1ps
`default_nettype none

module tb_handshake_xfer;

    localparam int WIDTH = 24;

    real src_period = 10.0;
    real dst_period = 16.28;

    logic src_clk = 1'b0;
    logic dst_clk = 1'b0;
    logic src_rst = 1'b1;
    logic dst_rst = 1'b1;

    always #(src_period / 2.0) src_clk = ~src_clk;
    bit dst_clk_running = 1'b1;

    always #(dst_period / 2.0) if (dst_clk_running || dst_clk) dst_clk = ~dst_clk;

    logic             src_valid = 1'b0;
    logic [WIDTH-1:0] src_data  = '0;
    wire              src_ready;
    wire              dst_valid;
    wire  [WIDTH-1:0] dst_data;

    handshake_xfer #(.WIDTH(WIDTH)) dut (.*);

    int errors   = 0;
    int passed   = 0;
    int failed   = 0;
    int received = 0;
    int load     = 60;
    bit sending  = 1'b0;
    logic [WIDTH-1:0] next_word = 24'h5A0001;
    logic [WIDTH-1:0] expected [$];

    // Drive the source
    always @(posedge src_clk) begin
        if ((src_rst || dst_rst || dut.s_hold || dut.d_hold) && src_ready) begin
            $display("  error: src_ready asserted while a side is in reset at %0t", $time);
            errors++;
        end
        if (src_valid && src_ready) begin
            expected.push_back(src_data);
            src_valid <= 1'b0;
        end
        if ((!src_valid || src_ready) && sending && $urandom_range(99) < load) begin
            src_valid <= 1'b1;
            src_data  <= next_word;
            next_word <= next_word + 1'b1;
        end
    end

    // Check the destination
    always @(posedge dst_clk) begin
        if ((src_rst || dst_rst || dut.s_hold || dut.d_hold) && dst_valid) begin
            $display("  error: dst_valid asserted while a side is in reset at %0t", $time);
            errors++;
        end
        if (dst_valid) begin
            if (expected.size() == 0) begin
                $display("  error: unexpected word %h at %0t", dst_data, $time);
                errors++;
            end else begin
                if (dst_data !== expected[0]) begin
                    $display("  error: got %h, expected %h at %0t", dst_data, expected[0], $time);
                    errors++;
                end
                void'(expected.pop_front());
            end
            received++;
        end
    end

    // Drop what was in flight when either side resets
    always @(posedge src_rst or posedge dst_rst) expected.delete();

    task automatic finish_test(input string name, input int errors_before);
        if (errors == errors_before) begin
            passed++;
            $display("PASS %s", name);
        end else begin
            failed++;
            $display("FAIL %s", name);
        end
    endtask

    task automatic wait_received(input int count);
        int target = received + count;
        int guard  = 0;
        while (received < target && guard < 40 * count + 200) begin
            @(posedge dst_clk);
            guard++;
        end
        if (received < target) begin
            $display("  error: only %0d of %0d words arrived", received - target + count, count);
            errors++;
        end
    endtask

    task automatic pulse_src_reset(input int cycles);
        int saved = load;
        @(negedge src_clk);
        $display("  source reset with %0d words in flight", expected.size());
        #0.013 src_rst = 1'b1;
        load = 100;
        repeat (cycles) @(posedge src_clk);
        src_rst <= 1'b0;
        @(posedge src_clk);
        if (!src_valid) begin
            $display("  error: no transfer offered in the first cycle after reset");
            errors++;
        end
        load = saved;
    endtask

    task automatic pulse_dst_reset(input int cycles);
        @(negedge dst_clk);
        $display("  destination reset with %0d words in flight", expected.size());
        #0.017 dst_rst = 1'b1;
        repeat (cycles) @(posedge dst_clk);
        dst_rst <= 1'b0;
    endtask

    // Hit a reset while a request is on its way
    task automatic reset_during_request(input bit source_side);
        int guard = 0;
        while (!(src_valid && src_ready) && guard < 1000) begin
            @(posedge src_clk);
            guard++;
        end
        #1.0;
        if (source_side) pulse_src_reset(2);
        else             pulse_dst_reset(2);
    endtask

    initial begin
        int start_errors;
        void'($value$plusargs("src_period=%f", src_period));
        void'($value$plusargs("dst_period=%f", dst_period));
        $display("handshake_xfer: src_clk %.2f ns, dst_clk %.2f ns", src_period, dst_period);

        // Release from power-up with a transfer waiting
        start_errors = errors;
        sending = 1'b1;
        repeat (3) @(posedge src_clk);
        src_rst <= 1'b0;
        repeat (5) @(posedge dst_clk);
        dst_rst <= 1'b0;
        wait_received(100);
        finish_test("startup traffic", start_errors);

        // Reset the source alone
        start_errors = errors;
        pulse_src_reset(3);
        wait_received(50);
        finish_test("source reset in mid-traffic", start_errors);

        // Reset the destination alone
        start_errors = errors;
        pulse_dst_reset(3);
        wait_received(50);
        finish_test("destination reset in mid-traffic", start_errors);

        // Reset the source with a request pending
        start_errors = errors;
        reset_during_request(1'b1);
        wait_received(50);
        finish_test("source reset during a request", start_errors);

        // Reset the destination with a request pending
        start_errors = errors;
        reset_during_request(1'b0);
        wait_received(50);
        finish_test("destination reset during a request", start_errors);

        // Reset the source with the destination clock stopped
        start_errors = errors;
        dst_clk_running = 1'b0;
        pulse_src_reset(2);
        repeat (60) @(posedge src_clk);
        if (src_ready) begin
            $display("  error: source open while the destination has no clock");
            errors++;
        end
        dst_clk_running = 1'b1;
        wait_received(50);
        finish_test("source reset with the destination clock stopped", start_errors);

        // Send back to back
        start_errors = errors;
        load = 100;
        wait_received(200);
        finish_test("back-to-back transfers", start_errors);

        sending = 1'b0;
        repeat (40) @(posedge dst_clk);
        if (expected.size() != 0) begin
            $display("  error: %0d words left behind", expected.size());
            failed++;
        end
        $display("handshake_xfer: %0d words received", received);
        $display("%0d passed, %0d failed", passed, failed);
        if (failed != 0) $fatal(1);
        $finish;
    end

    initial begin
        #2_000_000;
        $display("error: time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $fatal(1);
    end

endmodule

`default_nettype wire
