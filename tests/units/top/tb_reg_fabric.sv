// Register fabric testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_reg_fabric;

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input bit ok, input string detail = "");
        if (ok) begin
            passed++;
            $display("fabric: PASS %s %s", name, detail);
        end else begin
            failed++;
            $display("fabric: FAIL %s %s", name, detail);
        end
    endtask

    // Clocks that can stop
    logic clk_sys = 1'b0;
    logic clk_bb = 1'b0;
    logic bb_running = 1'b1;

    always #5.0 clk_sys = !clk_sys;

    always begin
        #8.138;
        if (bb_running) clk_bb = !clk_bb;
    end

    // Domain resets, asserted at once and released on their own clock
    logic sys_hold = 1'b1;
    logic bb_hold = 1'b1;
    logic rst_sys;
    logic rst_bb;

    reset_sync u_sys_reset (.clk(clk_sys), .arst(sys_hold), .rst(rst_sys));
    reset_sync u_bb_reset (.clk(clk_bb), .arst(bb_hold), .rst(rst_bb));

    // Bus master
    logic        rb_req = 1'b0;
    logic        rb_we = 1'b0;
    logic [15:0] rb_addr = '0;
    logic [31:0] rb_wdata = '0;
    wire         rb_ack;
    wire  [31:0] rb_rdata;
    wire         rb_err;

    // Fabric, crossing and clk_bb decode, with a plain register file on each
    // clk_sys block
    wire [3:0]        sys_req;
    wire              sys_we;
    wire [15:0]       sys_addr;
    wire [31:0]       sys_wdata;
    logic [3:0]       sys_ack;
    logic [3:0][31:0] sys_rdata;
    logic [3:0]       sys_err;
    wire              bbr_req;
    wire              bbr_we;
    wire [15:0]       bbr_addr;
    wire [31:0]       bbr_wdata;
    wire              bbr_ack;
    wire [31:0]       bbr_rdata;
    wire              bbr_err;
    wire [5:0]        block_req;
    wire [5:0]        block_ack;
    wire [5:0][31:0]  block_rdata;
    wire [5:0]        block_err;

    reg_fabric dut (
        .clk_sys, .rst_sys, .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
        .target_req (sys_req), .target_we (sys_we), .target_addr (sys_addr), .target_wdata (sys_wdata),
        .target_ack (sys_ack), .target_rdata (sys_rdata), .target_err (sys_err));

    regbridge_bbr u_bbr (
        .clk_sys, .rst_sys, .req (sys_req[3]), .we (sys_we), .addr (sys_addr), .wdata (sys_wdata),
        .ack (sys_ack[3]), .rdata (sys_rdata[3]), .err (sys_err[3]),
        .clk_bb, .rst_bb, .bbr_req, .bbr_we, .bbr_addr, .bbr_wdata, .bbr_ack, .bbr_rdata, .bbr_err);

    reg_fabric_bb #(.TARGETS(6)) u_decode (
        .clk_bb, .rst_bb, .bbr_req, .bbr_addr (bbr_addr[15:6]), .bbr_ack, .bbr_rdata, .bbr_err,
        .target_req (block_req), .target_ack (block_ack), .target_rdata (block_rdata), .target_err (block_err));

    logic [31:0] sys_file [3][4];

    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            sys_ack[2:0] <= '0;
            sys_rdata[2:0] <= '0;
            sys_err[2:0] <= '0;
            for (int target = 0; target < 3; target++)
                for (int word = 0; word < 4; word++)
                    sys_file[target][word] <= 32'h1000 * target + word;
        end else begin
            for (int target = 0; target < 3; target++) begin
                sys_ack[target] <= sys_req[target] && !sys_ack[target];
                sys_rdata[target] <= '0;
                sys_err[target] <= 1'b0;
                if (sys_req[target] && !sys_ack[target]) begin
                    if (sys_addr[7:4] != 4'd0)
                        sys_err[target] <= 1'b1;
                    else if (sys_we)
                        sys_file[target][sys_addr[3:2]] <= sys_wdata;
                    else
                        sys_rdata[target] <= sys_file[target][sys_addr[3:2]];
                end
            end
        end
    end

    // Stand-ins for the sideband (0x0404) and scheduler (0x0300) blocks,
    // one register each, answering a cycle after the request and keeping
    // the written value through rst_bb
    for (genvar target = 0; target < 2; target++) begin : g_block
        localparam logic [7:0] OFFSET = target == 0 ? 8'h04 : 8'h00;
        logic [31:0] value = target == 0 ? 32'd112 : 32'd10;
        logic        ack;
        logic [31:0] rdata;
        logic        err;

        always_ff @(posedge clk_bb)
            if (block_req[target] && !ack && bbr_addr[7:0] == OFFSET && bbr_we) value <= bbr_wdata;

        always_ff @(posedge clk_bb or posedge rst_bb) begin
            if (rst_bb) begin
                ack <= 1'b0;
                rdata <= '0;
                err <= 1'b0;
            end else begin
                ack <= block_req[target] && !ack;
                rdata <= '0;
                err <= 1'b0;
                if (block_req[target] && !ack) begin
                    if (bbr_addr[7:0] != OFFSET) err <= 1'b1;
                    else if (!bbr_we) rdata <= value;
                end
            end
        end

        assign block_ack[target] = ack;
        assign block_rdata[target] = rdata;
        assign block_err[target] = err;
    end

    // Station blocks
    for (genvar station = 0; station < 4; station++) begin : g_station
        /* verilator lint_off UNUSEDSIGNAL */
        wire [1:0]  fm_preemphasis;
        wire        fm_mono;
        wire [15:0] fm_deviation, fm_pilot_level, fm_rds_level;
        wire [16:0] fm_carrier_amplitude;
        wire        comb_loop_enable, comb_crest_enable;
        wire [16:0] comb_analog_gain, comb_digital_gain, comb_sideband_target;
        wire [15:0] comb_crest_threshold;
        wire [31:0] upc_freq;
        wire        upc_enable;
        /* verilator lint_on UNUSEDSIGNAL */

        station_regs u_regs (
            .clk_bb, .rst_bb,
            .bbr_req (block_req[2 + station]), .bbr_we, .bbr_addr(bbr_addr[7:0]), .bbr_wdata,
            .bbr_ack (block_ack[2 + station]), .bbr_rdata(block_rdata[2 + station]), .bbr_err(block_err[2 + station]),
            .fm_preemphasis, .fm_mono, .fm_deviation, .fm_pilot_level, .fm_rds_level, .fm_carrier_amplitude,
            .fm_rds_fifo_level (6'(station + 3)), .fm_rds_underrun_count (16'(station)),
            .comb_loop_enable, .comb_crest_enable, .comb_analog_gain, .comb_digital_gain,
            .comb_sideband_target, .comb_crest_threshold,
            .comb_gain_current (17'h10000), .comb_clip_count (13'd7), .comb_loop_status (2'd1),
            .upc_freq, .upc_enable, .upc_status (4'hA), .upc_clip_count (32'(station * 11)));
    end

    // One access, returning the cycles from request to acknowledge
    // Each access also checks that the bus never stalls past 256 cycles.
    logic [31:0] read_data;
    logic        read_err;
    int          cycles;

    task automatic access(input bit write, input logic [15:0] address, input logic [31:0] data);
        @(posedge clk_sys);
        rb_req <= 1'b1;
        rb_we <= write;
        rb_addr <= address;
        rb_wdata <= data;
        cycles = 0;
        do begin
            @(posedge clk_sys);
            cycles++;
        end while (!rb_ack && cycles < 400);
        read_data = rb_rdata;
        read_err = rb_err;
        rb_req <= 1'b0;
        if (cycles > 256)
            check($sformatf("access 0x%04h ends within 256 cycles", address), 1'b0, $sformatf("(%0d)", cycles));
    endtask

    task automatic expect_read(input logic [15:0] address, input logic [31:0] value);
        access(1'b0, address, '0);
        check($sformatf("read 0x%04h", address), !read_err && read_data == value,
              $sformatf("(0x%08h, err %0d, %0d cycles)", read_data, read_err, cycles));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] value);
        access(1'b1, address, value);
        check($sformatf("write 0x%04h", address), !read_err, $sformatf("(%0d cycles)", cycles));
    endtask

    task automatic expect_error(input bit write, input logic [15:0] address, input int most_cycles);
        access(write, address, 32'hDEAD_BEEF);
        check($sformatf("%s 0x%04h ends with an error", write ? "write" : "read", address),
              read_err && read_data == 32'd0 && cycles <= most_cycles, $sformatf("(%0d cycles)", cycles));
    endtask

    task automatic wait_sys(input int count);
        repeat (count) @(posedge clk_sys);
    endtask

    string test_case;
    logic [31:0] cut_value;

    initial begin
        if (!$value$plusargs("case=%s", test_case)) test_case = "all";
        $display("fabric: case %s", test_case);
        wait_sys(4);
        sys_hold = 1'b0;
        bb_hold = 1'b0;
        wait_sys(20);

        // Reset values and write back
        $display("fabric: step blocks on clk_sys");
        expect_read(16'h0004, 32'h0000_0001);
        expect_read(16'h0108, 32'h0000_1002);
        expect_read(16'h020C, 32'h0000_2003);
        expect_write(16'h0104, 32'h1234_5678);
        expect_read(16'h0104, 32'h1234_5678);
        expect_error(1'b0, 16'h0040, 8);

        $display("fabric: step blocks on clk_bb");
        expect_read(16'h0404, 32'd112);
        expect_write(16'h0404, 32'd200);
        expect_read(16'h0404, 32'd200);
        expect_read(16'h0300, 32'd10);
        expect_write(16'h0300, 32'd12);
        expect_read(16'h0300, 32'd12);
        expect_read(16'h1044, 32'h8B33);
        expect_read(16'h1150, 32'h10000);
        expect_read(16'h1280, 32'h3);
        expect_read(16'h138C, 32'h51F);
        expect_read(16'h1390, 32'hB333);
        expect_read(16'h12C8, 32'hA);
        expect_read(16'h13CC, 32'd33);
        expect_read(16'h1154, 32'h0001_0004);
        expect_read(16'h1098, 32'h0001_0007);
        expect_write(16'h13C0, 32'h164A_AAAB);
        expect_write(16'h10C0, 32'h0123_4567);
        expect_read(16'h13C0, 32'h164A_AAAB);
        expect_read(16'h10C0, 32'h0123_4567);
        expect_read(16'h11C0, 32'h0);
        expect_write(16'h1240, 32'h7);
        expect_read(16'h1240, 32'h7);
        check("station 2 takes mono and pre-emphasis", g_station[2].fm_mono && g_station[2].fm_preemphasis == 2'd3);
        check("station 3 takes its frequency word", g_station[3].upc_freq == 32'h164A_AAAB);

        $display("fabric: step errors without a stall");
        expect_error(1'b1, 16'h1094, 100);
        expect_error(1'b1, 16'h13C8, 100);
        expect_error(1'b0, 16'h10E0, 100);
        expect_error(1'b0, 16'h1000, 100);
        expect_error(1'b0, 16'h0408, 100);
        expect_error(1'b0, 16'h0304, 100);
        expect_error(1'b0, 16'h0600, 4);
        expect_error(1'b0, 16'h0500, 4);
        expect_error(1'b0, 16'h1400, 4);
        expect_error(1'b0, 16'h2000, 4);
        expect_error(1'b0, 16'h0102, 4);
        expect_read(16'h1044, 32'h8B33);

        $display("fabric: step clk_bb stopped");
        bb_running = 1'b0;
        wait_sys(10);
        expect_error(1'b1, 16'h0404, 256);
        bb_running = 1'b1;
        expect_read(16'h0404, 32'd200);
        bb_running = 1'b0;
        wait_sys(10);
        expect_error(1'b0, 16'h1044, 256);
        expect_read(16'h0104, 32'h1234_5678);
        bb_running = 1'b1;
        wait_sys(20);
        expect_read(16'h13C0, 32'h164A_AAAB);

        $display("fabric: step clk_bb held in reset");
        bb_hold = 1'b1;
        wait_sys(10);
        expect_error(1'b0, 16'h0404, 256);
        expect_read(16'h0108, 32'h0000_1002);

        // Access in the first cycle after the release
        @(posedge clk_bb);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        expect_read(16'h0404, 32'd200);
        expect_read(16'h13C0, 32'h164A_AAAB);
        expect_read(16'h1240, 32'h7);
        check("station 3 keeps its frequency word through rst_bb", g_station[3].upc_freq == 32'h164A_AAAB);

        $display("fabric: step clk_bb reset in mid-access");
        fork
            access(1'b1, 16'h1344, 32'h4444);
            begin
                wait (u_bbr.sent);
                @(posedge clk_bb);
                bb_hold = 1'b1;
                @(posedge clk_bb);
                @(posedge clk_bb);
                bb_hold = 1'b0;
            end
        join
        check("write cut by a clk_bb reset ends", cycles <= 256, $sformatf("(err %0d, %0d cycles)", read_err, cycles));
        // A write that the crossing reports done must have run after the
        // reset, and one that ends with an error must never run.
        cut_value = read_err ? 32'h8B33 : 32'h4444;
        wait_sys(30);
        expect_read(16'h1344, cut_value);
        expect_write(16'h1348, 32'h0E00);
        expect_read(16'h1348, 32'h0E00);

        $display("fabric: step clk_sys reset in mid-access");
        fork
            access(1'b1, 16'h1248, 32'h5555);
            begin
                wait (u_bbr.sent);
                @(posedge clk_sys);
                sys_hold = 1'b1;
                @(posedge clk_sys);
                sys_hold = 1'b0;
            end
        join_any
        disable fork;
        rb_req <= 1'b0;
        @(negedge rst_sys);
        // Access in the first cycle after the release
        expect_read(16'h0104, 32'h0000_1001);
        expect_read(16'h1344, cut_value);
        expect_read(16'h1348, 32'h0E00);
        expect_read(16'h0404, 32'd200);

        $display("fabric: step back to back");
        for (int index = 0; index < 16; index++) begin
            expect_write(16'h10C0 + 16'(index[1:0]) * 16'h100, 32'(index * 3));
            expect_read(16'h10C0 + 16'(index[1:0]) * 16'h100, 32'(index * 3));
        end

        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #2ms;
        $display("fabric: FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
