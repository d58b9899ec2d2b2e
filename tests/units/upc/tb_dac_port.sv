// DAC port lane order
`timescale 1ps / 1ps
`default_nettype none

module tb_dac_port;

    localparam int ECLK_HALF = 2035;
    localparam int WORDS = 400;

    logic        eclk = 1'b0;
    logic        sclk = 1'b0;
    logic        probe = 1'b0;
    logic        oddr_rst = 1'b1;
    logic [15:0] sample = '0;
    wire  [3:0]  dac_data;
    wire         dac_word_clock;

    dac_port dut (.*);

    // Divide eclk by two for sclk, and probe each bit in its middle
    always #(ECLK_HALF) eclk = !eclk;
    always @(posedge eclk) sclk <= !sclk;
    initial begin
        #(ECLK_HALF / 2);
        forever #(ECLK_HALF) probe = !probe;
    end

    // Send a counting pattern with every bit position exercised
    logic [15:0] sent [WORDS];
    time         sent_time [WORDS];
    integer      sent_count = 0;

    always @(posedge sclk) begin
        if (!oddr_rst && sent_count < WORDS) begin
            sample <= 16'(sent_count * 16'h1357 + 16'h8001);
            sent[sent_count] <= 16'(sent_count * 16'h1357 + 16'h8001);
            sent_time[sent_count] <= $time;
            sent_count <= sent_count + 1;
        end
    end

    // Collect the serial bits of the five lanes
    logic [4:0] bits [WORDS * 4 + 64];
    time        bit_time [WORDS * 4 + 64];
    integer     bit_count = 0;

    always @(probe) begin
        if (!oddr_rst && bit_count < WORDS * 4 + 64) begin
            bits[bit_count] = {dac_word_clock, dac_data};
            bit_time[bit_count] = $time;
            bit_count = bit_count + 1;
        end
    end

    integer passed = 0;
    integer failed = 0;

    task automatic report(input string name, input bit ok);
        if (ok) passed = passed + 1;
        else failed = failed + 1;
        $display("  %s  %s", ok ? "pass" : "FAIL", name);
    endtask

    integer first_word;
    integer words;
    integer offset;
    bit     found;
    integer matched;
    integer clock_errors;
    logic [15:0] word;
    time    delay;
    time    first_delay;
    integer delay_changes;

    initial begin
        $display("tb_dac_port: lanes and word clock through the ODDRX2F models");
        repeat (4) @(posedge sclk);
        oddr_rst = 1'b0;
        wait (bit_count == WORDS * 4 + 64);

        // Find the first word clock rise
        first_word = -1;
        for (int i = 1; i < 64 && first_word < 0; i++)
            if (bits[i][4] && !bits[i - 1][4]) first_word = i;
        $display("  first word clock rise at bit %0d", first_word);

        // Rebuild the words, lane L carrying bits 4L+3 down to 4L
        words = (bit_count - first_word) / 4;
        clock_errors = 0;
        offset = 0;
        found = 1'b0;
        matched = 0;
        first_delay = 0;
        delay_changes = 0;
        for (int w = 0; w < words; w++) begin
            for (int slot = 0; slot < 4; slot++) begin
                if (bits[first_word + 4 * w + slot][4] !== (slot < 2)) clock_errors = clock_errors + 1;
                for (int lane = 0; lane < 4; lane++)
                    word[4 * lane + 3 - slot] = bits[first_word + 4 * w + slot][lane];
            end
            if (!found) begin
                for (int s = 0; s < 16 && !found; s++)
                    if (word === sent[s] && word != 16'd0) begin
                        offset = s - w;
                        found = 1'b1;
                    end
            end else if (w + offset < WORDS && word === sent[w + offset]) begin
                matched = matched + 1;
            end

            // Time the first bit from the SCLK edge that takes the word, one
            // SCLK period after the edge that drove it
            if (found && w + offset < WORDS) begin
                delay = bit_time[first_word + 4 * w] - ECLK_HALF / 2 - (sent_time[w + offset] + 4 * ECLK_HALF);
                if (first_delay == 0) first_delay = delay;
                else if (delay != first_delay) delay_changes = delay_changes + 1;
            end
        end
        $display("  %0d words rebuilt, %0d match the sent words after the first, offset %0d", words, matched, offset);
        $display("  first bit of each word leaves Q %0d ps after the SCLK edge that takes it", first_delay);
        report("word clock is 1100 in every word", first_word >= 0 && clock_errors == 0);
        report("every word takes the same time to the pin", found && delay_changes == 0);
        report("every sent word comes back in order", found && matched == WORDS - 1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
