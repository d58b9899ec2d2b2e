// Upconverter four-state run
`timescale 1ns / 1ps
`default_nettype none

module tb_upc_xcheck;

    localparam real BB_PERIOD = 16.276;
    localparam real SCLK_PERIOD = 8.138;
    localparam int  TICKS_PER_SECOND = 655360;
    localparam int  START_SECOND = 5;

    logic        clk_bb = 1'b0;
    logic        sclk = 1'b0;
    logic        rst_bb = 1'b1;
    logic        rst_sclk = 1'b1;
    logic        time_start = 1'b0;
    logic        time_running = 1'b0;
    logic [31:0] time_start_seconds = '0;
    logic        in_valid = 1'b0;
    logic [17:0] in_i = '0;
    logic [17:0] in_q = '0;
    logic [31:0] cfg_freq = 32'h164AAAAB;
    logic        cfg_enable = 1'b1;
    logic        sclk_start = 1'b0;
    logic        bb_parity_odd = 1'b0;

    wire         status_running;
    wire         status_nco_valid;
    wire         status_input_error;
    wire         status_output_started;
    wire  [31:0] clip_count;
    wire  [15:0] dac_sample;
    wire  [15:0] tap_even;
    wire  [15:0] tap_odd;

    upc_upconverter #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) dut (.*);

    // Run sclk a quarter period behind clk_bb
    always #(BB_PERIOD / 2) clk_bb = !clk_bb;
    initial begin
        #(SCLK_PERIOD / 4);
        forever #(SCLK_PERIOD / 2) sclk = !sclk;
    end

    integer passed = 0;
    integer failed = 0;
    integer unknown_bb = 0;
    integer unknown_sclk = 0;
    integer nonzero = 0;
    integer cycle = 0;
    integer tick = 0;
    logic   checking = 1'b0;

    // Drive station time and a random input at phase 48
    always @(posedge clk_bb) begin
        cycle <= cycle + 1;
        if (time_running) tick <= tick + 1;
        time_start <= 1'b0;
        in_valid <= 1'b0;
        if (cycle == 40) begin
            time_start <= 1'b1;
            time_running <= 1'b1;
            time_start_seconds <= START_SECOND;
            tick <= 1;
        end
        if (time_running && (tick % 64) == 48) begin
            in_valid <= 1'b1;
            in_i <= 18'($urandom);
            in_q <= 18'($urandom);
        end
    end

    // Strobe on the first sclk edge of tick 6, two ticks after tick 4
    logic strobe_request = 1'b0;
    logic strobe_seen = 1'b0;
    always @(posedge clk_bb) strobe_request <= time_running && tick == 5;
    always @(posedge sclk) begin
        sclk_start <= strobe_request && !strobe_seen;
        strobe_seen <= strobe_request;
    end

    // Check every control output for unknown bits
    always @(posedge clk_bb) begin
        if (checking && ^{status_running, status_nco_valid, status_input_error, status_output_started, clip_count} === 1'bx) begin
            unknown_bb = unknown_bb + 1;
            if (unknown_bb <= 5) $display("  unknown clk_bb output at cycle %0d", cycle);
        end
    end
    always @(posedge sclk) begin
        if (checking && ^dac_sample === 1'bx) begin
            unknown_sclk = unknown_sclk + 1;
            if (unknown_sclk <= 5) $display("  unknown dac_sample at cycle %0d", cycle);
        end
        if (checking && dac_sample != 16'd0) nonzero = nonzero + 1;
    end

    task automatic report(input string name, input bit ok);
        if (ok) passed = passed + 1;
        else failed = failed + 1;
        $display("  %s  %s", ok ? "pass" : "FAIL", name);
    endtask

    initial begin
        $display("tb_upc_xcheck: four-state run after reset");
        repeat (3) @(posedge clk_bb);
        checking = 1'b1;
        repeat (2) @(posedge clk_bb);
        rst_bb = 1'b0;
        rst_sclk = 1'b0;
        $display("  resets released at cycle %0d", cycle);
        repeat (3000) @(posedge clk_bb);
        $display("  %0d nonzero samples after the strobe", nonzero);
        report("no unknown clk_bb output in or after reset", unknown_bb == 0);
        report("no unknown dac_sample in or after reset", unknown_sclk == 0);
        report("samples reach dac_sample", nonzero > 1000);
        report("status shows the run and the started output", status_running === 1'b1 && status_output_started === 1'b1);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

endmodule

`default_nettype wire
