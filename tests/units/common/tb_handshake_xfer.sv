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

    bit src_clk_running = 1'b1;
    bit dst_clk_running = 1'b1;

    always #(src_period / 2.0) if (src_clk_running || src_clk) src_clk = ~src_clk;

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

    // Count the edges of each side since the reset of the other side rose
    // A reset of the other side reaches the outputs through synchronizers,
    // so src_ready may stay high for three src_clk edges and dst_valid for
    // four dst_clk edges, and a word accepted in that window may be
    // delivered or dropped.
    int s_edges_after_dst_rst = 0;
    int d_edges_after_src_rst = 0;
    int uncertain = 0;
    int dropped   = 0;

    always @(posedge dst_rst) s_edges_after_dst_rst = 0;
    always @(posedge src_rst) d_edges_after_src_rst = 0;

    // Words taken while the destination clock is stopped are never delivered
    logic [WIDTH-1:0] taken_while_stopped [$];

    // Drive the source
    always @(posedge src_clk) begin
        if (s_edges_after_dst_rst < 1000) s_edges_after_dst_rst++;
        if ((src_rst || dut.s_hold) && src_ready) begin
            $display("  error: src_ready asserted while the source is in reset at %0t", $time);
            errors++;
        end
        if ((dst_rst || dut.d_hold) && s_edges_after_dst_rst > 3 && src_ready) begin
            $display("  error: src_ready asserted at src_clk edge %0d after the destination reset at %0t",
                     s_edges_after_dst_rst, $time);
            errors++;
        end
        if (src_valid && src_ready) begin
            expected.push_back(src_data);
            if (s_edges_after_dst_rst <= 3) uncertain++;
            if (!dst_clk_running) taken_while_stopped.push_back(src_data);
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
        if (d_edges_after_src_rst < 1000) d_edges_after_src_rst++;
        if ((dst_rst || dut.d_hold) && dst_valid) begin
            $display("  error: dst_valid asserted while the destination is in reset at %0t", $time);
            errors++;
        end
        if ((src_rst || dut.s_hold) && d_edges_after_src_rst > 4 && dst_valid) begin
            $display("  error: dst_valid asserted at dst_clk edge %0d after the source reset at %0t",
                     d_edges_after_src_rst, $time);
            errors++;
        end
        if (dst_valid) begin
            foreach (taken_while_stopped[i]) begin
                if (dst_data === taken_while_stopped[i]) begin
                    $display("  error: word %h taken while dst_clk was stopped was delivered at %0t", dst_data, $time);
                    errors++;
                end
            end

            // Drop every word left open by a reset once one of them is skipped
            if (uncertain > 0 && expected.size() > 0 && dst_data !== expected[0]) begin
                repeat (uncertain) void'(expected.pop_front());
                dropped += uncertain;
                uncertain = 0;
            end
            if (expected.size() == 0) begin
                $display("  error: unexpected word %h at %0t", dst_data, $time);
                errors++;
            end else begin
                if (dst_data !== expected[0]) begin
                    $display("  error: got %h, expected %h at %0t", dst_data, expected[0], $time);
                    errors++;
                end
                void'(expected.pop_front());
                if (uncertain > 0) uncertain--;
            end
            received++;
        end
    end

    // Leave what was in flight when either side resets to be delivered or dropped
    always @(posedge src_rst or posedge dst_rst) uncertain = expected.size();

    // Watch the outputs of one side against its own rising edges
    bit      watch_source      = 1'b0;
    bit      watch_destination = 1'b0;
    int      moves             = 0;
    realtime src_rise          = 0.0;
    realtime dst_rise          = 0.0;

    always @(posedge src_clk) src_rise = $realtime;
    always @(posedge dst_clk) dst_rise = $realtime;

    always @(src_ready) begin
        if (watch_source && $realtime != src_rise) begin
            $display("  error: src_ready went %b at %0t, %.3f ns after the src_clk edge", src_ready, $time,
                     $realtime - src_rise);
            errors++;
            moves++;
        end
    end

    always @(dst_valid or dst_data) begin
        if (watch_destination && $realtime != dst_rise) begin
            $display("  error: dst_valid %b dst_data %h at %0t, %.3f ns after the dst_clk edge", dst_valid, dst_data,
                     $time, $realtime - dst_rise);
            errors++;
            moves++;
        end
    end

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

    // Sweep the reset of one side over the period of the other side's clock
    task automatic phase_sweep(input bit source_side, input int steps);
        real   near_period = source_side ? dst_period : src_period;
        string reset_name  = source_side ? "src_rst" : "dst_rst";
        string clock_name  = source_side ? "dst_clk" : "src_clk";
        string output_name = source_side ? "dst_valid or dst_data" : "src_ready";
        int    high_at_reset = 0;
        int    moved_steps   = 0;
        int    latest_low    = 0;
        for (int step = 0; step < steps; step++) begin
            int  moves_before = moves;
            real phase = near_period * (step + 0.5) / steps;
            bit  high;
            int  low_from = 0;
            wait_received(3);
            if (source_side) begin
                @(posedge dst_clk);
                #(phase);
                high = dst_valid || dst_data != '0;
                src_rst = 1'b1;
                fork
                    begin
                        repeat (2) @(posedge src_clk);
                        src_rst <= 1'b0;
                    end
                    for (int edge_count = 1; edge_count <= 8 && low_from == 0; edge_count++) begin
                        @(posedge dst_clk);
                        #0.001;
                        if (!dst_valid && dst_data == '0) low_from = edge_count;
                    end
                join
            end else begin
                // Start from a src_clk cycle with src_ready high
                do begin
                    @(posedge src_clk);
                    #0.001;
                end while (!src_ready);
                #(phase - 0.001);
                high = src_ready;
                dst_rst = 1'b1;
                fork
                    begin
                        repeat (2) @(posedge dst_clk);
                        dst_rst <= 1'b0;
                    end
                    for (int edge_count = 1; edge_count <= 8 && low_from == 0; edge_count++) begin
                        @(posedge src_clk);
                        #0.001;
                        if (!src_ready) low_from = edge_count;
                    end
                join
            end
            if (high && low_from > latest_low) latest_low = low_from;
            repeat (6) @(posedge src_clk);
            repeat (6) @(posedge dst_clk);
            high_at_reset += high;
            moved_steps += moves != moves_before;
            $display("  %s %.3f ns after the %s edge, %s %0d, low after edge %0d: %s", reset_name, phase, clock_name,
                     output_name, high, low_from, moves == moves_before ? "ok" : "moved off the edge");
        end
        $display("  %0d of %0d resets came with %s high, %0d moved it off the edge, low after %s edge %0d at the latest",
                 high_at_reset, steps, output_name, moved_steps, clock_name, latest_low);
        if (high_at_reset < steps / 4) begin
            $display("  error: too few resets met %s high", output_name);
            errors++;
        end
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
        taken_while_stopped.delete();
        finish_test("source reset with the destination clock stopped", start_errors);

        // Reset the source with its own clock stopped and its request toggle high
        // Nothing is offered until well after the restart, so that a stale
        // request would deliver the last word again.
        start_errors = errors;
        do begin
            sending = 1'b1;
            do begin
                @(posedge src_clk);
                #0.001;
            end while (!dut.req_toggle);
            sending = 1'b0;
            do begin
                @(posedge src_clk);
                #0.001;
            end while (src_valid);
        end while (!dut.req_toggle);
        src_clk_running = 1'b0;
        repeat (4) @(posedge dst_clk);
        $display("  source reset with src_clk stopped, %0d words in flight", expected.size());
        src_rst = 1'b1;
        repeat (3) @(posedge dst_clk);
        src_rst = 1'b0;
        repeat (60) @(posedge dst_clk);
        src_clk_running = 1'b1;
        repeat (20) @(posedge dst_clk);
        sending = 1'b1;
        wait_received(50);
        finish_test("source reset with the source clock stopped", start_errors);

        // Send back to back and time the round trip
        start_errors = errors;
        load = 100;
        wait_received(10);
        begin
            realtime started;
            started = $realtime;
            wait_received(200);
            $display("  200 words in %.1f ns, %.2f src_clk and %.2f dst_clk periods a word", $realtime - started,
                     ($realtime - started) / 200.0 / src_period, ($realtime - started) / 200.0 / dst_period);
        end
        finish_test("back-to-back transfers", start_errors);

        // Sweep a destination reset over the src_clk period
        start_errors = errors;
        load = 30;
        watch_source = 1'b1;
        phase_sweep(1'b0, 32);
        watch_source = 1'b0;
        wait_received(50);
        finish_test("destination reset in every src_clk phase", start_errors);

        // Sweep a source reset over the dst_clk period
        start_errors = errors;
        load = 100;
        watch_destination = 1'b1;
        phase_sweep(1'b1, 32);
        watch_destination = 1'b0;
        wait_received(50);
        finish_test("source reset in every dst_clk phase", start_errors);

        sending = 1'b0;
        repeat (40) @(posedge dst_clk);
        if (expected.size() != uncertain) begin
            $display("  error: %0d words left behind", expected.size() - uncertain);
            failed++;
        end
        $display("handshake_xfer: %0d words received, %0d dropped by resets", received, dropped);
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
