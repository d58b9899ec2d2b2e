// Four-state check after reset
`timescale 1ns / 1ps
`default_nettype none

module tb_sbg_xcheck;

    logic        clk_bb = 1'b0;
    logic        rst_bb = 1'b1;
    logic [5:0]  time_phase = '0;
    logic        time_start = 1'b0;
    logic        time_running = 1'b0;
    logic        bbr_req = 1'b0;
    logic        bbr_we = 1'b0;
    logic [15:0] bbr_addr = '0;
    logic [31:0] bbr_wdata = '0;
    logic        bbr_ack;
    logic [31:0] bbr_rdata;
    logic        bbr_err;
    logic        cbuf_rd_en;
    logic [1:0]  cbuf_rd_station;
    logic [31:0] cbuf_rd_symbol;
    logic [9:0]  cbuf_rd_position;
    logic [31:0] cbuf_rd_data = '0;
    logic        cbuf_rd_hit = 1'b0;
    logic [3:0]  sb_valid;
    logic [3:0][17:0] sb_i;
    logic [3:0][17:0] sb_q;
    logic [3:0][1:0]  sb_state;

    sbg_top #(.TICKS_PER_SECOND(655360)) dut (.*);

    always #8.138 clk_bb = ~clk_bb;

    // Carrier stand-in: every read hits two cycles later
    logic [1:0] hit_pipe = '0;
    always_ff @(posedge clk_bb) begin
        hit_pipe     <= {hit_pipe[0], cbuf_rd_en === 1'b1};
        cbuf_rd_hit  <= hit_pipe[0];
        cbuf_rd_data <= {16'h4000, 16'hC000};
    end

    int unknown = 0;
    int checked = 0;
    int reads = 0;
    int passed = 0;
    int failed = 0;

    // Count unknown control outputs after reset
    always @(negedge clk_bb) begin
        if (!rst_bb) begin
            checked++;
            if ($isunknown(bbr_ack) || $isunknown(bbr_err) || $isunknown(cbuf_rd_en) ||
                $isunknown(sb_valid) || $isunknown(sb_state)) begin
                unknown++;
                if (unknown <= 5) $display("tb_sbg_xcheck: unknown control output at %0t: ack %b err %b rd %b valid %b state %b",
                                           $time, bbr_ack, bbr_err, cbuf_rd_en, sb_valid, sb_state);
            end
            if (cbuf_rd_en === 1'b1) begin
                reads++;
                if ($isunknown(cbuf_rd_station) || $isunknown(cbuf_rd_symbol) || $isunknown(cbuf_rd_position)) begin
                    unknown++;
                    $display("tb_sbg_xcheck: unknown carrier read address at %0t", $time);
                end
            end
            if (sb_valid === 4'hF && ($isunknown(sb_i) || $isunknown(sb_q))) begin
                unknown++;
                if (unknown <= 5) $display("tb_sbg_xcheck: unknown stream sample at %0t", $time);
            end
        end
    end

    initial begin
        $display("tb_sbg_xcheck: reset");
        repeat (4) @(posedge clk_bb);
        rst_bb <= 1'b0;

        // Write one carrier range in the first cycle after reset
        bbr_req   <= 1'b1;
        bbr_we    <= 1'b1;
        bbr_addr  <= 16'h0440;
        bbr_wdata <= {16'd8, 16'h07F0};
        @(posedge clk_bb);
        while (bbr_ack !== 1'b1) @(posedge clk_bb);
        bbr_req <= 1'b0;
        bbr_we  <= 1'b0;

        // Start at second 29, whose first batch begins after about 25 frames
        $display("tb_sbg_xcheck: start at second 29");
        @(posedge clk_bb);
        time_start   <= 1'b1;
        time_running <= 1'b1;
        @(posedge clk_bb);
        time_start <= 1'b0;
        for (int k = 0; k < 64 * 1200; k++) begin
            time_phase <= time_phase + 6'd1;
            @(posedge clk_bb);
        end

        if (unknown == 0 && checked > 0) passed++; else failed++;
        if (reads > 4) passed++; else failed++;
        $display("tb_sbg_xcheck: %0d cycles checked, %0d unknown, %0d carrier reads", checked, unknown, reads);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // The start pulse comes with time_phase 0 and second 29
    wire [31:0] time_start_seconds = 32'd29;

endmodule

`default_nettype wire
