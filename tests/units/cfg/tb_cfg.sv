// Configuration mirror testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_cfg;

    int passed = 0;
    int failed = 0;

    task automatic check(input string name, input bit ok, input string detail = "");
        if (ok) begin
            passed++;
            $display("cfg: PASS %s %s", name, detail);
        end else begin
            failed++;
            $display("cfg: FAIL %s %s", name, detail);
        end
    endtask

    // Clocks, clk_bb can stop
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

    // Fabric, mirror, crossing, flags and clk_bb decode
    wire [3:0]        sys_req;
    wire              sys_we;
    wire [15:0]       sys_addr;
    wire [31:0]       sys_wdata;
    logic [3:0]       sys_ack;
    logic [3:0][31:0] sys_rdata;
    logic [3:0]       sys_err;
    wire              cross_req;
    wire              cross_we;
    wire [15:0]       cross_addr;
    wire [31:0]       cross_wdata;
    wire              cross_ack;
    wire [31:0]       cross_rdata;
    wire              cross_err;
    wire              bbr_req;
    wire              bbr_we;
    wire [15:0]       bbr_addr;
    wire [31:0]       bbr_wdata;
    wire              bbr_ack;
    wire [31:0]       bbr_rdata;
    wire              bbr_err;
    wire              fabric_req;
    wire              fabric_ack;
    wire [31:0]       fabric_rdata;
    wire              fabric_err;
    wire              cfg_loaded;
    wire [5:0]        block_req;
    wire [5:0]        block_ack;
    wire [5:0][31:0]  block_rdata;
    wire [5:0]        block_err;

    reg_fabric u_fabric (
        .clk_sys, .rst_sys, .rb_req, .rb_we, .rb_addr, .rb_wdata, .rb_ack, .rb_rdata, .rb_err,
        .target_req (sys_req), .target_we (sys_we), .target_addr (sys_addr), .target_wdata (sys_wdata),
        .target_ack (sys_ack), .target_rdata (sys_rdata), .target_err (sys_err));

    cfg_mirror u_mirror (
        .clk_sys, .rst_sys, .req (sys_req[3]), .we (sys_we), .addr (sys_addr), .wdata (sys_wdata),
        .ack (sys_ack[3]), .rdata (sys_rdata[3]), .err (sys_err[3]),
        .cross_req, .cross_we, .cross_addr, .cross_wdata, .cross_ack, .cross_rdata, .cross_err,
        .bb_loaded (cfg_loaded));

    regbridge_bbr u_bbr (
        .clk_sys, .rst_sys, .req (cross_req), .we (cross_we), .addr (cross_addr), .wdata (cross_wdata),
        .ack (cross_ack), .rdata (cross_rdata), .err (cross_err),
        .clk_bb, .rst_bb, .bbr_req, .bbr_we, .bbr_addr, .bbr_wdata, .bbr_ack, .bbr_rdata, .bbr_err);

    wire cfg_ready;

    cfg_commit u_commit (
        .clk_bb, .rst_bb, .rst_sys, .bbr_req, .bbr_we, .bbr_addr (bbr_addr[15:2]), .bbr_ack, .bbr_rdata, .bbr_err,
        .block_req (fabric_req), .block_ack (fabric_ack), .block_rdata (fabric_rdata), .block_err (fabric_err),
        .cfg_loaded, .cfg_ready);

    reg_fabric_bb #(.TARGETS(6)) u_decode (
        .clk_bb, .rst_bb, .bbr_req (fabric_req), .bbr_addr (bbr_addr[15:6]), .bbr_ack (fabric_ack),
        .bbr_rdata (fabric_rdata), .bbr_err (fabric_err),
        .target_req (block_req), .target_ack (block_ack), .target_rdata (block_rdata), .target_err (block_err));

    // The clk_sys blocks answer their identification or an error
    always_ff @(posedge clk_sys or posedge rst_sys) begin
        if (rst_sys) begin
            sys_ack[2:0] <= '0;
            sys_rdata[2:0] <= '0;
            sys_err[2:0] <= '0;
        end else begin
            for (int target = 0; target < 3; target++) begin
                sys_ack[target] <= sys_req[target] && !sys_ack[target];
                sys_rdata[target] <= sys_addr == 16'h0000 ? 32'h4E58_4531 : 32'd0;
                sys_err[target] <= sys_addr != 16'h0000;
            end
        end
    end

    // Stand-ins for the sideband (0x0404 read-write, 0x0400 read-only) and
    // scheduler (0x0300 clamped to 9 to 15) blocks, whose written values keep
    // through rst_bb as the interface states
    for (genvar target = 0; target < 2; target++) begin : g_block
        logic [31:0] value = target == 0 ? 32'd112 : 32'd10;
        logic        ack;
        logic [31:0] rdata;
        logic        err;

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
                    if (target == 0 && bbr_addr[7:0] == 8'h00) begin
                        rdata <= 32'd2048;
                        err <= bbr_we;
                    end else if (bbr_addr[7:0] != (target == 0 ? 8'h04 : 8'h00)) begin
                        err <= 1'b1;
                    end else if (!bbr_we) begin
                        rdata <= value;
                    end
                end
            end
        end

        always_ff @(posedge clk_bb) begin
            if (block_req[target] && !ack && bbr_we && !(target == 0 && bbr_addr[7:0] == 8'h00) &&
                bbr_addr[7:0] == (target == 0 ? 8'h04 : 8'h00))
                value <= target == 1 ? (bbr_wdata < 32'd9 ? 32'd9 : bbr_wdata > 32'd15 ? 32'd15 : bbr_wdata) : bbr_wdata;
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
            .fm_rds_fifo_level (6'd0), .fm_rds_underrun_count (16'd0),
            .comb_loop_enable, .comb_crest_enable, .comb_analog_gain, .comb_digital_gain,
            .comb_sideband_target, .comb_crest_threshold,
            .comb_gain_current (17'h10000), .comb_clip_count (13'd0), .comb_loop_status (2'd0),
            .upc_freq, .upc_enable, .upc_status (4'h1), .upc_clip_count (32'd0));

        // Live value of a writable word
        function automatic logic [31:0] word(input logic [7:0] offset);
            case (offset)
                8'h40:   word = {29'd0, fm_mono, fm_preemphasis};
                8'h44:   word = 32'(fm_deviation);
                8'h48:   word = 32'(fm_pilot_level);
                8'h4C:   word = 32'(fm_rds_level);
                8'h50:   word = 32'(fm_carrier_amplitude);
                8'h80:   word = {30'd0, comb_crest_enable, comb_loop_enable};
                8'h84:   word = 32'(comb_analog_gain);
                8'h88:   word = 32'(comb_digital_gain);
                8'h8C:   word = 32'(comb_sideband_target);
                8'h90:   word = 32'(comb_crest_threshold);
                8'hC0:   word = upc_freq;
                8'hC4:   word = 32'(upc_enable);
                default: word = 32'hFFFF_FFFF;
            endcase
        endfunction
    end

    // Registers the bench writes, with the value each must read back
    logic [31:0] expected [logic [15:0]];

    // Live value of a register the bench writes, taken from the block
    function automatic logic [31:0] live(input logic [15:0] address);
        case (address[12:8])
            5'h03:   live = g_block[1].value;
            5'h04:   live = g_block[0].value;
            5'h10:   live = g_station[0].word(address[7:0]);
            5'h11:   live = g_station[1].word(address[7:0]);
            5'h12:   live = g_station[2].word(address[7:0]);
            5'h13:   live = g_station[3].word(address[7:0]);
            default: live = 32'hFFFF_FFFF;
        endcase
    endfunction

    // The time base takes no PPS edge before cfg_loaded, so every register
    // must be in place when the flag rises
    int releases = 0;
    int partial = 0;

    always @(posedge cfg_loaded) begin
        releases++;
        foreach (expected[address])
            if (live(address) != expected[address]) begin
                partial++;
                $display("cfg: flag rose with 0x%04h at 0x%08h, expected 0x%08h", address, live(address),
                         expected[address]);
            end
    end

    // One access, returning the cycles from request to acknowledge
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
              $sformatf("(0x%08h, expected 0x%08h, err %0d, %0d cycles)", read_data, value, read_err, cycles));
    endtask

    task automatic expect_write(input logic [15:0] address, input logic [31:0] value, input logic [31:0] kept);
        access(1'b1, address, value);
        check($sformatf("write 0x%04h", address), !read_err, $sformatf("(%0d cycles)", cycles));
        if (!read_err) expected[address] = kept;
    endtask

    task automatic expect_error(input bit write, input logic [15:0] address, input int most_cycles);
        access(write, address, 32'hDEAD_BEEF);
        check($sformatf("%s 0x%04h ends with an error", write ? "write" : "read", address),
              read_err && read_data == 32'd0 && cycles <= most_cycles, $sformatf("(%0d cycles)", cycles));
    endtask

    task automatic wait_sys(input int count);
        repeat (count) @(posedge clk_sys);
    endtask

    // Wait for the mirror to finish its write-back, and return its length
    int written_back;

    task automatic wait_idle(input string label);
        written_back = 0;
        while (u_mirror.state.name() != "IDLE" && written_back < 20000) begin
            @(posedge clk_sys);
            written_back++;
        end
        check($sformatf("write-back ends %s", label), u_mirror.state.name() == "IDLE",
              $sformatf("(%0d cycles)", written_back));
    endtask

    // Read back every register the bench wrote
    task automatic expect_all(input string label);
        int wrong = 0;
        foreach (expected[address]) begin
            access(1'b0, address, '0);
            if (read_err || read_data != expected[address]) begin
                wrong++;
                $display("cfg: 0x%04h reads 0x%08h, expected 0x%08h, err %0d", address, read_data,
                         expected[address], read_err);
            end
        end
        check($sformatf("every written register reads back %s", label), wrong == 0,
              $sformatf("(%0d registers, %0d wrong)", expected.num(), wrong));
    endtask

    logic [31:0] stable;
    int releases_before;
    logic [31:0] value;

    // Writable station words and the bits that each keeps
    logic [31:0] station_words [int] = '{
        8'h40: 32'h7, 8'h44: 32'hFFFF, 8'h48: 32'hFFFF, 8'h4C: 32'hFFFF, 8'h50: 32'h1FFFF,
        8'h80: 32'h3, 8'h84: 32'h1FFFF, 8'h88: 32'h1FFFF, 8'h8C: 32'h1FFFF, 8'h90: 32'hFFFF,
        8'hC0: 32'hFFFF_FFFF, 8'hC4: 32'h1};

    initial begin
        $display("cfg: step start with an empty mirror");
        wait_sys(4);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        repeat (50) @(posedge clk_bb);
        check("no start on reset values while clk_sys is held before a first write-back", !cfg_ready);

        // Keep the oscillator dead from power-up through a reference glitch
        $display("cfg: step dead oscillator at power-up and a clk_bb reset");
        begin
            int ready_cycles = 0;

            repeat (1000) begin
                @(posedge clk_bb);
                ready_cycles += int'(cfg_ready);
            end
            bb_hold = 1'b1;
            repeat (20) @(posedge clk_bb);
            bb_hold = 1'b0;
            @(negedge rst_bb);
            repeat (1000) begin
                @(posedge clk_bb);
                ready_cycles += int'(cfg_ready);
            end
            check("no start while clk_sys has been held since power-up, across a clk_bb reset",
                  ready_cycles == 0 && !cfg_loaded, $sformatf("(ready in %0d of 2,000 cycles)", ready_cycles));
        end
        sys_hold = 1'b0;
        @(negedge rst_sys);
        expect_error(1'b0, 16'h10C0, 8);
        wait_idle("with an empty mirror");
        check("flag set after the first write-back", cfg_loaded);
        expect_read(16'h10C0, 32'h0);
        expect_read(16'h0000, 32'h4E58_4531);

        $display("cfg: step configure");
        for (int station = 0; station < 4; station++)
            foreach (station_words[word]) begin
                value = (32'h0001_2345 + 32'(station * 1024 + word * 77)) & station_words[word];
                expect_write(16'h1000 + 16'(station * 256) + 16'(word), value, value);
            end
        for (int station = 0; station < 4; station++)
            expect_write(16'h10C0 + 16'(station * 256), 32'h164A_AAAB + 32'(station) * 32'h0100_0000,
                         32'h164A_AAAB + 32'(station) * 32'h0100_0000);
        expect_write(16'h13C4, 32'h1, 32'h1);
        expect_write(16'h1044, 32'h7000, 32'h7000);
        expect_write(16'h1144, 32'h7100, 32'h7100);
        expect_write(16'h0404, 32'd200, 32'd200);
        expect_write(16'h0300, 32'd20, 32'd15);
        expect_error(1'b1, 16'h10C8, 100);
        expect_error(1'b1, 16'h0400, 100);
        expect_error(1'b1, 16'h1000, 100);
        expect_all("after configuration");
        check("failed writes are not recorded", u_mirror.memory[8'h32][32] == 1'b0 && u_mirror.memory[9'h140][32] == 1'b0
              && u_mirror.memory[0][32] == 1'b0);

        $display("cfg: step clk_bb reset alone in mid-traffic");
        fork
            access(1'b1, 16'h1144, 32'h7111);
            begin
                wait (u_bbr.sent);
                @(posedge clk_bb);
                bb_hold = 1'b1;
            end
        join
        if (!read_err) expected[16'h1144] = 32'h7111;
        check("write cut by a clk_bb reset ends", cycles <= 256, $sformatf("(err %0d, %0d cycles)", read_err, cycles));
        wait_sys(100);
        expect_error(1'b1, 16'h1044, 8);
        expect_error(1'b0, 16'h10C0, 8);
        expect_read(16'h0000, 32'h4E58_4531);
        check("flag low while clk_bb is in reset", !cfg_loaded);
        wait_sys(300);

        // Access in the first cycle after the release, then a write while
        // the mirror writes back
        @(posedge clk_bb);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        expect_error(1'b0, 16'h10C0, 8);
        expect_error(1'b1, 16'h13C0, 8);
        wait_idle("after a clk_bb reset");
        check("flag set after the clk_bb reset", cfg_loaded);
        $display("cfg: %0d registers written back in %0d cycles", expected.num(), written_back);
        expect_all("after a clk_bb reset");

        $display("cfg: step clk_sys reset alone after a write reached clk_bb");
        stable = g_station[0].upc_freq;
        fork
            access(1'b1, 16'h1248, 32'h5555);
            begin
                wait (g_station[2].fm_pilot_level == 16'h5555);
                @(posedge clk_sys);
                sys_hold = 1'b1;
            end
        join_any
        disable fork;
        rb_req <= 1'b0;
        expected[16'h1248] = 32'h5555;
        wait_sys(20);
        check("clk_bb registers run on through a clk_sys reset", g_station[0].upc_freq == stable);
        @(posedge clk_sys);
        sys_hold = 1'b0;
        @(negedge rst_sys);
        expect_error(1'b0, 16'h1248, 8);
        wait_idle("after a clk_sys reset");
        expect_all("after a clk_sys reset");

        // The cut write must survive a later clk_bb reset
        bb_hold = 1'b1;
        wait_sys(50);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        wait_sys(4);
        wait_idle("after the clk_bb reset that follows");
        expect_all("after the clk_bb reset that follows a cut write");

        $display("cfg: step clk_sys reset alone before a write reached clk_bb");
        stable = live(16'h134C);
        fork
            access(1'b1, 16'h134C, 32'h0777);
            begin
                wait (u_bbr.sent);
                sys_hold = 1'b1;
            end
        join_any
        disable fork;
        rb_req <= 1'b0;
        check("cut write had not reached clk_bb", live(16'h134C) == stable);
        expected[16'h134C] = 32'h0777;
        wait_sys(20);
        sys_hold = 1'b0;
        @(negedge rst_sys);
        wait_idle("after a clk_sys reset that cut a write");
        expect_all("with the cut write completed");

        $display("cfg: step both resets together");
        sys_hold = 1'b1;
        bb_hold = 1'b1;
        wait_sys(20);
        sys_hold = 1'b0;
        @(negedge rst_sys);
        wait_sys(2000);
        check("mirror waits for clk_bb", u_mirror.state.name() != "IDLE" && !cfg_loaded);
        expect_error(1'b0, 16'h10C0, 8);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        wait_sys(4);
        wait_idle("after both resets");
        expect_all("after both resets");

        $display("cfg: step clk_bb stopped without a reset");
        bb_running = 1'b0;
        wait_sys(10);
        expect_error(1'b1, 16'h11C0, 256);
        bb_running = 1'b1;
        wait_sys(50);
        expect_read(16'h11C0, expected[16'h11C0]);
        check("write that failed on a stopped clk_bb is not recorded", u_mirror.memory[9'h070][31:0] == expected[16'h11C0]);
        bb_hold = 1'b1;
        wait_sys(50);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        wait_sys(4);
        wait_idle("after the stopped clock");
        expect_all("after the stopped clock");

        $display("cfg: step short clk_bb reset in the middle of a write-back");
        bb_hold = 1'b1;
        wait_sys(50);
        bb_hold = 1'b0;
        while (u_mirror.state.name() != "ENTRY" || u_mirror.scan < 9'd256) @(posedge clk_sys);
        releases_before = releases;
        @(posedge clk_bb);
        bb_hold = 1'b1;
        @(posedge clk_bb);
        bb_hold = 1'b0;
        wait_sys(4);
        wait_idle("after a reset in the middle of a write-back");
        check("flag rose once more after the cut write-back", releases == releases_before + 1 && cfg_loaded,
              $sformatf("(%0d releases)", releases - releases_before));
        expect_all("after a reset in the middle of a write-back");

        $display("cfg: step clk_bb reset while clk_sys is held");
        sys_hold = 1'b1;
        wait_sys(20);
        bb_hold = 1'b1;
        repeat (20) @(posedge clk_bb);
        bb_hold = 1'b0;
        @(negedge rst_bb);
        repeat (4) @(posedge clk_bb);
        begin
            int kept = 0;
            foreach (expected[address]) kept += live(address) == expected[address];
            check("registers kept through a clk_bb reset while clk_sys is held", kept == expected.num(),
                  $sformatf("(%0d of %0d registers)", kept, expected.num()));
        end
        check("start allowed without the write-back while clk_sys is held", cfg_ready && !cfg_loaded);
        repeat (200) @(posedge clk_bb);
        check("start still allowed while clk_sys is held", cfg_ready && !cfg_loaded);
        sys_hold = 1'b0;
        @(negedge rst_sys);
        repeat (4) @(posedge clk_bb);
        check("start held again once clk_sys returns", !cfg_ready);
        wait_idle("after clk_sys returns");
        check("flag set after clk_sys returns", cfg_loaded && cfg_ready);
        expect_all("after a clk_bb reset while clk_sys was held");

        check("flag rose only with every register in place", partial == 0,
              $sformatf("(%0d releases, %0d registers out of place)", releases, partial));
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Stop a hung run
    initial begin
        #20ms;
        $display("cfg: FAIL time limit");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
