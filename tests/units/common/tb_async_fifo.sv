// Dual-clock FIFO testbench
`timescale 1ns/1ps
`default_nettype none

module tb_async_fifo;

    localparam int WIDTH      = 16;
    localparam int DEPTH_LOG2 = 3;

    real wperiod = 10.0;
    real rperiod = 7.3;

    logic wclk = 1'b0;
    logic rclk = 1'b0;
    logic wrst = 1'b1;
    logic rrst = 1'b1;

    always #(wperiod / 2.0) wclk = ~wclk;
    bit rclk_running = 1'b1;

    always #(rperiod / 2.0) if (rclk_running || rclk) rclk = ~rclk;

    logic             wvalid = 1'b0;
    logic [WIDTH-1:0] wdata  = '0;
    wire              wready;
    wire              rvalid;
    logic             rready = 1'b0;
    wire  [WIDTH-1:0] rdata;

    async_fifo #(.WIDTH(WIDTH), .DEPTH_LOG2(DEPTH_LOG2)) dut (.*);

    int errors   = 0;
    int passed   = 0;
    int failed   = 0;
    int accepted = 0;
    int received = 0;
    int write_load = 70;
    int read_load  = 70;
    bit writing = 1'b0;
    bit reading = 1'b0;
    logic [WIDTH-1:0] next_word = 1;
    logic [WIDTH-1:0] expected [$];

    // Count the edges of each side since the reset of the other side rose
    // A reset of the other side reaches the outputs through synchronizers,
    // so wready may stay high for three wclk edges and rvalid for four rclk
    // edges, and a word accepted in that window may be delivered or dropped.
    int w_edges_after_rrst = 0;
    int r_edges_after_wrst = 0;
    int uncertain = 0;
    int dropped   = 0;

    always @(posedge rrst) w_edges_after_rrst = 0;
    always @(posedge wrst) r_edges_after_wrst = 0;

    // Drive the write side
    always @(posedge wclk) begin
        if (w_edges_after_rrst < 1000) w_edges_after_rrst++;
        if ((wrst || dut.w_hold) && wready) begin
            $display("  error: wready asserted while the write side is in reset at %0t", $time);
            errors++;
        end
        if ((rrst || dut.r_hold) && w_edges_after_rrst > 3 && wready) begin
            $display("  error: wready asserted at wclk edge %0d after the read reset at %0t", w_edges_after_rrst, $time);
            errors++;
        end
        if (wvalid && wready) begin
            expected.push_back(wdata);
            if (w_edges_after_rrst <= 3) uncertain++;
            accepted++;
            wvalid <= 1'b0;
        end
        if ((!wvalid || wready) && writing && $urandom_range(99) < write_load) begin
            wvalid    <= 1'b1;
            wdata     <= next_word;
            next_word <= next_word + 1'b1;
        end
    end

    // Check the read side
    always @(posedge rclk) begin
        if (r_edges_after_wrst < 1000) r_edges_after_wrst++;
        if ((rrst || dut.r_hold) && rvalid) begin
            $display("  error: rvalid asserted while the read side is in reset at %0t", $time);
            errors++;
        end
        if ((wrst || dut.w_hold) && r_edges_after_wrst > 4 && rvalid) begin
            $display("  error: rvalid asserted at rclk edge %0d after the write reset at %0t", r_edges_after_wrst, $time);
            errors++;
        end
        if (rvalid && rready) begin
            // Drop every word left open by a reset once one of them is skipped
            if (uncertain > 0 && expected.size() > 0 && rdata !== expected[0]) begin
                repeat (uncertain) void'(expected.pop_front());
                dropped += uncertain;
                uncertain = 0;
            end
            if (expected.size() == 0) begin
                $display("  error: unexpected word %0d at %0t", rdata, $time);
                errors++;
            end else begin
                if (rdata !== expected[0]) begin
                    $display("  error: got %0d, expected %0d at %0t", rdata, expected[0], $time);
                    errors++;
                end
                void'(expected.pop_front());
                if (uncertain > 0) uncertain--;
            end
            received++;
        end
        rready <= reading && ($urandom_range(99) < read_load);
    end

    // Leave what was in flight when either side resets to be delivered or dropped
    always @(posedge wrst or posedge rrst) uncertain = expected.size();

    // Watch the outputs of one side against its own rising edges
    bit      watch_write = 1'b0;
    bit      watch_read  = 1'b0;
    int      moves       = 0;
    realtime wclk_rise   = 0.0;
    realtime rclk_rise   = 0.0;

    always @(posedge wclk) wclk_rise = $realtime;
    always @(posedge rclk) rclk_rise = $realtime;

    always @(wready) begin
        if (watch_write && $realtime != wclk_rise) begin
            $display("  error: wready went %b at %0t, %.3f ns after the wclk edge", wready, $time,
                     $realtime - wclk_rise);
            errors++;
            moves++;
        end
    end

    always @(rvalid or rdata) begin
        if (watch_read && $realtime != rclk_rise) begin
            $display("  error: rvalid %b rdata %0d at %0t, %.3f ns after the rclk edge", rvalid, rdata, $time,
                     $realtime - rclk_rise);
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
        while (received < target && guard < 20 * count + 200) begin
            @(posedge rclk);
            guard++;
        end
        if (received < target) begin
            $display("  error: only %0d of %0d words arrived", received - target + count, count);
            errors++;
        end
    endtask

    // Keep both sides pressing so the first cycle after release carries an access
    task automatic pulse_write_reset(input int cycles);
        int saved = write_load;
        @(negedge wclk);
        $display("  write reset with %0d words in flight", expected.size());
        #0.013 wrst = 1'b1;
        write_load = 100;
        repeat (cycles) @(posedge wclk);
        wrst <= 1'b0;
        @(posedge wclk);
        if (!wvalid) begin
            $display("  error: no write offered in the first cycle after reset");
            errors++;
        end
        write_load = saved;
    endtask

    task automatic pulse_read_reset(input int cycles);
        int saved = read_load;
        @(negedge rclk);
        $display("  read reset with %0d words in flight", expected.size());
        #0.017 rrst = 1'b1;
        read_load = 100;
        repeat (cycles) @(posedge rclk);
        rrst <= 1'b0;
        @(posedge rclk);
        if (!rready && reading) begin
            $display("  error: no read offered in the first cycle after reset");
            errors++;
        end
        read_load = saved;
    endtask

    // Sweep the reset of one side over the period of the other side's clock
    task automatic phase_sweep(input bit write_side, input int steps);
        real   near_period = write_side ? rperiod : wperiod;
        string reset_name  = write_side ? "wrst" : "rrst";
        string clock_name  = write_side ? "rclk" : "wclk";
        string output_name = write_side ? "rvalid" : "wready";
        int    high_at_reset = 0;
        int    moved_steps   = 0;
        int    latest_low    = 0;
        for (int step = 0; step < steps; step++) begin
            int  moves_before = moves;
            real phase = near_period * (step + 0.5) / steps;
            bit  high;
            int  low_from = 0;
            wait_received(6);
            if (write_side) begin
                @(posedge rclk);
                #(phase);
                high = rvalid;
                wrst = 1'b1;
                fork
                    begin
                        repeat (2) @(posedge wclk);
                        wrst <= 1'b0;
                    end
                    for (int edge_count = 1; edge_count <= 8 && low_from == 0; edge_count++) begin
                        @(posedge rclk);
                        #0.001;
                        if (!rvalid) low_from = edge_count;
                    end
                join
            end else begin
                @(posedge wclk);
                #(phase);
                high = wready;
                rrst = 1'b1;
                fork
                    begin
                        repeat (2) @(posedge rclk);
                        rrst <= 1'b0;
                    end
                    for (int edge_count = 1; edge_count <= 8 && low_from == 0; edge_count++) begin
                        @(posedge wclk);
                        #0.001;
                        if (!wready) low_from = edge_count;
                    end
                join
            end
            if (high && low_from > latest_low) latest_low = low_from;
            repeat (6) @(posedge wclk);
            repeat (6) @(posedge rclk);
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
        void'($value$plusargs("wperiod=%f", wperiod));
        void'($value$plusargs("rperiod=%f", rperiod));
        $display("async_fifo: wclk %.2f ns, rclk %.2f ns", wperiod, rperiod);

        // Release from power-up with traffic waiting
        start_errors = errors;
        writing = 1'b1;
        reading = 1'b1;
        repeat (4) @(posedge wclk);
        wrst <= 1'b0;
        repeat (3) @(posedge rclk);
        rrst <= 1'b0;
        wait_received(300);
        finish_test("startup traffic", start_errors);

        // Reset the write side alone
        start_errors = errors;
        pulse_write_reset(3);
        wait_received(200);
        finish_test("write reset in mid-traffic", start_errors);

        // Reset the write side for one cycle
        start_errors = errors;
        pulse_write_reset(1);
        wait_received(200);
        finish_test("one-cycle write reset", start_errors);

        // Reset the read side alone
        start_errors = errors;
        pulse_read_reset(4);
        wait_received(200);
        finish_test("read reset in mid-traffic", start_errors);

        // Reset the read side for one cycle
        start_errors = errors;
        pulse_read_reset(1);
        wait_received(200);
        finish_test("one-cycle read reset", start_errors);

        // Overlap both resets
        start_errors = errors;
        fork
            pulse_write_reset(5);
            pulse_read_reset(2);
        join
        wait_received(200);
        finish_test("overlapping resets", start_errors);

        // Reset the write side with the read clock stopped
        start_errors = errors;
        rclk_running = 1'b0;
        pulse_write_reset(2);
        repeat (60) @(posedge wclk);
        if (wready) begin
            $display("  error: write side open while the read side has no clock");
            errors++;
        end
        rclk_running = 1'b1;
        wait_received(100);
        finish_test("write reset with the read clock stopped", start_errors);

        // Reset the read side with its own clock stopped
        start_errors = errors;
        rclk_running = 1'b0;
        repeat (4) @(posedge wclk);
        $display("  read reset with rclk stopped, %0d words in flight", expected.size());
        #0.013 rrst = 1'b1;
        repeat (3) @(posedge wclk);
        rrst = 1'b0;
        repeat (60) @(posedge wclk);
        if (wready) begin
            $display("  error: write side open while the read side is held without a clock");
            errors++;
        end
        rclk_running = 1'b1;
        wait_received(100);
        finish_test("read reset with the read clock stopped", start_errors);

        // Fill with the reader stopped
        start_errors = errors;
        reading = 1'b0;
        write_load = 100;
        repeat (60) @(posedge wclk);
        repeat (60) @(posedge rclk);
        if (expected.size() != (1 << DEPTH_LOG2) + 1) begin
            $display("  error: holds %0d words when full, expected %0d",
                     expected.size(), (1 << DEPTH_LOG2) + 1);
            errors++;
        end
        reading = 1'b1;
        read_load = 100;
        wait_received(300);
        finish_test("full and back-to-back", start_errors);

        // Reset the read side with the FIFO full
        start_errors = errors;
        reading = 1'b0;
        repeat (40) @(posedge wclk);
        pulse_read_reset(2);
        reading = 1'b1;
        wait_received(100);
        finish_test("read reset while full", start_errors);

        // Sweep a read reset over the wclk period
        start_errors = errors;
        write_load = 20;
        read_load = 100;
        watch_write = 1'b1;
        phase_sweep(1'b0, 32);
        watch_write = 1'b0;
        write_load = 70;
        read_load = 70;
        wait_received(100);
        finish_test("read reset in every wclk phase", start_errors);

        // Sweep a write reset over the rclk period
        start_errors = errors;
        write_load = 100;
        read_load = 30;
        watch_read = 1'b1;
        phase_sweep(1'b1, 32);
        watch_read = 1'b0;
        read_load = 100;
        wait_received(100);
        finish_test("write reset in every rclk phase", start_errors);

        writing = 1'b0;
        repeat (40) @(posedge wclk);
        repeat (40) @(posedge rclk);
        if (expected.size() != uncertain) begin
            $display("  error: %0d words left behind", expected.size() - uncertain);
            failed++;
        end
        $display("async_fifo: %0d words accepted, %0d received, %0d dropped by resets", accepted, received, dropped);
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
