// SRAM model self-test
`timescale 1ns / 1ps
`default_nettype none

module tb_sram_model;

    localparam real PERIOD = 10.0;
    localparam real CO = 3.0;
    localparam real OH = 1.5;

    logic        clk = 1'b0;
    logic        adv_ld_n = 1'b0;
    logic        we_n = 1'b1;
    logic        ce_n = 1'b1;
    logic        oe_n = 1'b0;
    logic [3:0]  bw_n = 4'hF;
    logic [20:0] a = '0;
    logic [35:0] bench_dq = '0;
    logic        bench_drive = 1'b0;
    logic        ce_other_n = 1'b1;
    wire  [35:0] dq;
    wire  [35:0] dq_other;

    assign dq = bench_drive ? bench_dq : 36'bz;

    sram_model #(.SEED(1)) sram (
        .clk, .adv_ld_n, .we_n, .ce_n, .oe_n, .bw_n, .a, .dq
    );

    sram_model #(.SEED(2)) sram_other (
        .clk, .adv_ld_n, .we_n(1'b1), .ce_n(ce_other_n), .oe_n(1'b0), .bw_n(4'hF), .a, .dq(dq_other)
    );

    always #(PERIOD / 2) clk = ~clk;

    // Release write data 1 ns after each edge, before a read can drive
    always @(posedge clk) #(1.0) bench_drive = 1'b0;

    int passed = 0;
    int failed = 0;

    // Write data and read checks in flight, by edges since issue
    logic        write_due [2];
    logic [35:0] write_data [2];
    logic        read_due [2];
    logic [35:0] read_expect [2];
    logic [20:0] read_address [2];
    logic [35:0] last_read;
    logic [35:0] last_read_other;
    int          read_mismatches = 0;

    initial begin
        for (int i = 0; i < 2; i++) begin
            write_due[i] = 1'b0;
            write_data[i] = '0;
        end
        for (int i = 0; i < 2; i++) begin
            read_due[i] = 1'b0;
            read_expect[i] = '0;
            read_address[i] = '0;
        end
    end

    function automatic void verdict(input string name, input bit ok);
        if (ok) passed++;
        else failed++;
        $display("tb_sram_model: %s %s", name, ok ? "passed" : "FAILED");
    endfunction

    // Apply one cycle of commands between two rising edges
    task automatic step(input bit valid, input bit write, input logic [20:0] address,
                        input logic [3:0] byte_n = 4'h0, input logic [35:0] data = '0,
                        input logic [35:0] expect_word = 'x);
        @(negedge clk);
        if (read_due[1]) begin
            last_read = dq;
            last_read_other = dq_other;
            if (!$isunknown(read_expect[1]) && dq !== read_expect[1]) begin
                read_mismatches++;
                $display("tb_sram_model: read of %h gave %h, expected %h", read_address[1], dq, read_expect[1]);
            end
        end
        read_due[1] = read_due[0];
        read_expect[1] = read_expect[0];
        read_address[1] = read_address[0];
        read_due[0] = valid && !write;
        read_expect[0] = expect_word;
        read_address[0] = address;

        bench_drive = write_due[1];
        bench_dq = write_due[1] ? write_data[1] : '0;
        write_due[1] = write_due[0];
        write_data[1] = write_data[0];
        write_due[0] = valid && write;
        write_data[0] = data;

        ce_n = !valid;
        we_n = !(valid && write);
        a = valid ? address : '0;
        bw_n = valid && write ? byte_n : 4'hF;
    endtask

    task automatic idle(input int cycles = 1);
        repeat (cycles) step(1'b0, 1'b0, '0);
    endtask

    // Counters before a bad input
    int unsigned before_total, before_contention, before_unknown, before_timing, before_burst;

    task automatic mark();
        idle(4);
        before_total = sram.errors;
        before_contention = sram.contention_errors;
        before_unknown = sram.unknown_errors;
        before_timing = sram.timing_errors;
        before_burst = sram.burst_errors;
    endtask

    task automatic expect_fired(input string name, input string kind);
        int unsigned contention, unknown, timing, burst;
        bit ok;
        idle(4);
        contention = sram.contention_errors - before_contention;
        unknown = sram.unknown_errors - before_unknown;
        timing = sram.timing_errors - before_timing;
        burst = sram.burst_errors - before_burst;
        $display("tb_sram_model: %s: contention %0d, unknown %0d, timing %0d, burst %0d", name, contention, unknown,
                 timing, burst);
        if (kind == "contention") ok = contention > 0 && unknown == 0 && timing == 0 && burst == 0;
        else if (kind == "unknown") ok = unknown > 0 && contention == 0 && timing == 0 && burst == 0;
        else if (kind == "timing") ok = timing > 0 && contention == 0 && unknown == 0 && burst == 0;
        else if (kind == "burst") ok = burst > 0 && contention == 0 && unknown == 0 && timing == 0;
        else ok = 0;
        ok = ok && sram.errors - before_total == contention + unknown + timing + burst;
        verdict(name, ok);
    endtask

    initial begin
        logic [35:0] word;
        logic [35:0] expect_word;
        realtime t;
        int zero_halves;
        int same;
        int repeated;

        // Settle the controls before the first edge
        idle(4);

        // Compare power-up contents of two seeds
        $display("tb_sram_model: reading 256 power-up words of two seeds");
        zero_halves = 0;
        same = 0;
        repeated = 0;
        word = '0;
        ce_other_n = 1'b0;
        for (int i = 0; i < 256 + 2; i++) begin
            if (i < 256) step(1'b1, 1'b0, 21'(i * 8191), 4'hF, '0, sram.initial_word(21'(i * 8191)));
            else idle();
            if (i >= 2) begin
                if (last_read[17:0] == 0 || last_read[35:18] == 0 || last_read_other[17:0] == 0 ||
                    last_read_other[35:18] == 0 || $isunknown(last_read) || $isunknown(last_read_other))
                begin
                    zero_halves++;
                    $display("tb_sram_model: read %0d gave %h and %h", i, last_read, last_read_other);
                end
                if (last_read == last_read_other) same++;
                if (last_read == word) repeated++;
                word = last_read;
            end
        end
        ce_other_n = 1'b1;
        $display("tb_sram_model: zero or unknown halves %0d, equal between seeds %0d, equal to the previous %0d",
                 zero_halves, same, repeated);
        verdict("power-up contents", zero_halves == 0 && same == 0 && repeated == 0 && read_mismatches == 0);

        // Write, then read back in the next cycle
        $display("tb_sram_model: write and read back");
        step(1'b1, 1'b1, 21'h00005, 4'h0, 36'h123456789);
        step(1'b1, 1'b0, 21'h00005, 4'hF, '0, 36'h123456789);
        idle();
        step(1'b1, 1'b1, 21'h1FFFFF, 4'h0, 36'hFEDCBA987);
        step(1'b1, 1'b0, 21'h1FFFFF, 4'hF, '0, 36'hFEDCBA987);
        idle(4);
        verdict("write then read", read_mismatches == 0 && sram.errors == 0);

        // Find the output window of one read and of two in a row
        $display("tb_sram_model: latency of a read");
        step(1'b1, 1'b0, 21'h00005, 4'hF);
        idle();
        begin
            bit ok;
            @(posedge clk);
            #(CO - 0.1);
            ok = dq === 36'bz;
            #(0.2);
            ok = ok && dq === 36'h123456789;
            @(posedge clk);
            #(OH - 0.1);
            ok = ok && dq === 36'h123456789;
            #(0.2);
            ok = ok && dq === 36'bz;
            $display("tb_sram_model: data from %.1f ns after the edge that follows the address edge, held %.1f ns past the next",
                     CO, OH);
            verdict("latency", ok);
        end
        idle(3);
        step(1'b1, 1'b0, 21'h00005, 4'hF);
        step(1'b1, 1'b0, 21'h1FFFFF, 4'hF);
        idle();
        begin
            bit ok;
            @(posedge clk);
            #(OH - 0.1);
            ok = dq === 36'h123456789;
            #(0.2);
            ok = ok && $isunknown(dq) && dq !== 36'bz;
            #(CO - OH - 0.2);
            ok = ok && $isunknown(dq) && dq !== 36'bz;
            #(0.2);
            ok = ok && dq === 36'hFEDCBA987;
            verdict("back-to-back output window", ok);
        end
        idle(3);

        // Byte writes over written and power-up words
        $display("tb_sram_model: byte writes");
        step(1'b1, 1'b1, 21'h00100, 4'h0, 36'h000000000);
        step(1'b1, 1'b1, 21'h00100, 4'b1110, 36'hFFFFFFFFF);
        step(1'b1, 1'b1, 21'h00100, 4'b0111, 36'hFFFFFFFFF);
        step(1'b1, 1'b0, 21'h00100, 4'hF, '0, {9'h1FF, 18'd0, 9'h1FF});
        idle();
        expect_word = sram.initial_word(21'h00200);
        expect_word[17:9] = 9'h0AA;
        expect_word[26:18] = 9'h155;
        step(1'b1, 1'b1, 21'h00200, 4'b1001, {9'h000, 9'h155, 9'h0AA, 9'h000});
        step(1'b1, 1'b0, 21'h00200, 4'hF, '0, expect_word);
        idle(4);
        verdict("byte writes", read_mismatches == 0 && sram.errors == 0);

        // Back-to-back reads, then a write after one idle cycle
        $display("tb_sram_model: back-to-back reads, reads and writes interleaved");
        for (int i = 0; i < 16; i++) step(1'b1, 1'b1, 21'(1000 + i), 4'h0, 36'(i * 36'h111111111));
        for (int i = 0; i < 16; i++) step(1'b1, 1'b0, 21'(1000 + i), 4'hF, '0, 36'(i * 36'h111111111));
        step(1'b1, 1'b1, 21'd2000, 4'h0, 36'h0CAFEF00D);
        step(1'b1, 1'b0, 21'd2000, 4'hF, '0, 36'h0CAFEF00D);
        step(1'b1, 1'b1, 21'd2001, 4'h0, 36'h0BEEFF00D);
        step(1'b1, 1'b0, 21'd1003, 4'hF, '0, 36'(3 * 36'h111111111));
        step(1'b1, 1'b1, 21'd2002, 4'h0, 36'h0FACEB00C);
        step(1'b1, 1'b0, 21'd2001, 4'hF, '0, 36'h0BEEFF00D);
        step(1'b1, 1'b0, 21'd2002, 4'hF, '0, 36'h0FACEB00C);
        idle(4);
        $display("tb_sram_model: %0d reads and %0d writes so far, %0d errors", sram.reads, sram.writes, sram.errors);
        verdict("back-to-back and interleaved", read_mismatches == 0 && sram.errors == 0);

        // Bad inputs, each caught by its own check
        $display("tb_sram_model: bad inputs");
        mark();
        step(1'b1, 1'b0, 21'd1001, 4'hF);
        idle();
        @(posedge clk);
        #(CO + 0.5) bench_drive = 1'b1;
        bench_dq = 36'h0;
        @(posedge clk);
        expect_fired("bench drives during a read", "contention");

        mark();
        @(negedge clk);
        ce_n = 1'b0;
        we_n = 1'b1;
        a = 'x;
        @(negedge clk);
        ce_n = 1'b1;
        a = '0;
        expect_fired("address x while selected", "unknown");

        mark();
        step(1'b1, 1'b1, 21'd3000, 4'h0, 36'h0);
        write_due[0] = 1'b0;
        expect_fired("write data left floating", "unknown");

        mark();
        step(1'b1, 1'b0, 21'd3001, 4'hF);
        @(posedge clk);
        #(PERIOD - 1.0) a = 21'd3002;
        expect_fired("address 1.0 ns before the edge", "timing");

        mark();
        step(1'b1, 1'b0, 21'd3001, 4'hF);
        @(posedge clk);
        #(0.2) a = 21'd3002;
        expect_fired("address 0.2 ns after the edge", "timing");

        mark();
        step(1'b1, 1'b1, 21'd3003, 4'h0, 36'h1);
        idle(2);
        #(PERIOD / 2 - 1.0) bench_dq = 36'h2;
        expect_fired("write data 1.0 ns before the edge", "timing");

        mark();
        @(negedge clk);
        ce_n = 1'b0;
        adv_ld_n = 1'b1;
        @(negedge clk);
        ce_n = 1'b1;
        adv_ld_n = 1'b0;
        expect_fired("burst continue", "burst");

        $display("tb_sram_model: %0d reads, %0d writes, %0d errors counted on bad inputs", sram.reads, sram.writes,
                 sram.errors);
        $display("%0d passed, %0d failed", passed, failed);
        $finish(0);
    end

endmodule

`default_nettype wire
