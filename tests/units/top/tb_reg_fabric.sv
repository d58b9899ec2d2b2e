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

    // Second crossing for the reset phase sweep, with its own resets
    logic sweep_sys_hold = 1'b1;
    logic sweep_bb_hold = 1'b1;
    logic sweep_rst_sys;
    logic sweep_rst_bb;

    reset_sync u_sweep_sys_reset (.clk(clk_sys), .arst(sweep_sys_hold), .rst(sweep_rst_sys));
    reset_sync u_sweep_bb_reset (.clk(clk_bb), .arst(sweep_bb_hold), .rst(sweep_rst_bb));

    logic        sweep_req = 1'b0;
    logic        sweep_we = 1'b0;
    logic [15:0] sweep_addr = '0;
    logic [31:0] sweep_wdata = '0;
    wire         sweep_ack;
    wire  [31:0] sweep_rdata;
    wire         sweep_err;
    wire         sweep_bbr_req;
    wire         sweep_bbr_we;
    wire  [15:0] sweep_bbr_addr;
    wire  [31:0] sweep_bbr_wdata;
    logic        sweep_bbr_ack;
    logic [31:0] sweep_bbr_rdata;

    regbridge_bbr u_sweep (
        .clk_sys, .rst_sys (sweep_rst_sys), .req (sweep_req), .we (sweep_we), .addr (sweep_addr),
        .wdata (sweep_wdata), .ack (sweep_ack), .rdata (sweep_rdata), .err (sweep_err),
        .clk_bb, .rst_bb (sweep_rst_bb), .bbr_req (sweep_bbr_req), .bbr_we (sweep_bbr_we),
        .bbr_addr (sweep_bbr_addr), .bbr_wdata (sweep_bbr_wdata), .bbr_ack (sweep_bbr_ack),
        .bbr_rdata (sweep_bbr_rdata), .bbr_err (1'b0));

    // Target on clk_bb with 16 registers, answering 1 to 8 cycles after the
    // request and keeping its registers through rst_bb
    logic [31:0] sweep_file [16];
    logic  [2:0] sweep_wait;
    int          sweep_torn = 0;
    int          sweep_target_writes = 0;
    int          sweep_target_reads = 0;

    initial for (int word = 0; word < 16; word++) sweep_file[word] = 32'h7100_0000 + 32'(word);

    always_ff @(posedge clk_bb or posedge sweep_rst_bb) begin
        if (sweep_rst_bb) begin
            sweep_bbr_ack <= 1'b0;
            sweep_bbr_rdata <= '0;
            sweep_wait <= '0;
        end else begin
            sweep_bbr_ack <= 1'b0;
            if (sweep_bbr_req && !sweep_bbr_ack) begin
                sweep_wait <= sweep_wait + 3'd1;
                if (sweep_wait == sweep_bbr_addr[4:2]) begin
                    sweep_bbr_ack <= 1'b1;
                    sweep_wait <= '0;
                    if (sweep_bbr_we) begin
                        sweep_target_writes++;
                        if (sweep_bbr_wdata[31:24] != 8'h5A || sweep_bbr_wdata[23:16] != sweep_bbr_addr[7:0])
                            sweep_torn++;
                        sweep_file[sweep_bbr_addr[5:2]] <= sweep_bbr_wdata;
                    end else begin
                        sweep_target_reads++;
                        sweep_bbr_rdata <= sweep_file[sweep_bbr_addr[5:2]];
                    end
                end
            end else begin
                sweep_wait <= '0;
            end
        end
    end

    // Master on clk_sys, writes and reads back to back
    // A read that ends without an error must return what the target holds,
    // since only this master writes it.
    logic        sweep_run = 1'b0;
    logic [15:0] sweep_sequence = '0;
    int          sweep_done = 0;
    int          sweep_errors = 0;
    int          sweep_bad_reads = 0;

    always_ff @(posedge clk_sys or posedge sweep_rst_sys) begin
        if (sweep_rst_sys) begin
            sweep_req <= 1'b0;
        end else if (!sweep_req) begin
            if (sweep_run) begin
                sweep_req <= 1'b1;
                sweep_we <= sweep_sequence[0];
                sweep_addr <= {10'd0, sweep_sequence[4:1] ^ sweep_sequence[8:5], 2'b00};
                sweep_wdata <= {8'h5A, 2'b00, sweep_sequence[4:1] ^ sweep_sequence[8:5], 2'b00, sweep_sequence};
                sweep_sequence <= sweep_sequence + 16'd1;
            end
        end else if (sweep_ack) begin
            sweep_req <= 1'b0;
            sweep_done++;
            if (sweep_err) sweep_errors++;
            else if (!sweep_we && sweep_rdata != sweep_file[sweep_addr[5:2]]) begin
                sweep_bad_reads++;
                if (sweep_bad_reads <= 5)
                    $display("fabric: note read 0x%04h at %.3f ns returned 0x%08h, the target holds 0x%08h",
                             sweep_addr, $realtime, sweep_rdata, sweep_file[sweep_addr[5:2]]);
            end
        end
    end

    // Changes of each side's outputs away from its own rising clock edge
    // A side's own reset clears its outputs at once and is left out.
    realtime sys_rise_at = 0.0;
    realtime bb_rise_at = 0.0;
    logic    sweep_watch = 1'b0;
    int      sys_off_edge = 0;
    int      bb_off_edge = 0;
    int      bb_off_edge_stopped = 0;

    always @(posedge clk_sys) sys_rise_at = $realtime;
    always @(posedge clk_bb) bb_rise_at = $realtime;

    always @(sweep_ack or sweep_err or sweep_rdata) begin
        if (sweep_watch && !sweep_rst_sys && $realtime != sys_rise_at) begin
            sys_off_edge++;
            if (sys_off_edge <= 5)
                $display("fabric: note ack/err/rdata changed at %.3f ns, %.3f ns after the clk_sys edge",
                         $realtime, $realtime - sys_rise_at);
        end
    end

    always @(sweep_bbr_req or sweep_bbr_we or sweep_bbr_addr or sweep_bbr_wdata) begin
        if (sweep_watch && !sweep_rst_bb && $realtime != bb_rise_at) begin
            bb_off_edge++;
            if (!bb_running) bb_off_edge_stopped++;
            if (bb_off_edge <= 5 || (!bb_running && bb_off_edge_stopped <= 2))
                $display("fabric: note bbr_req %0d, bbr_addr 0x%04h changed at %.3f ns, %.3f ns after the clk_bb edge, clk_bb %0s",
                         sweep_bbr_req, sweep_bbr_addr, $realtime, $realtime - bb_rise_at,
                         bb_running ? "running" : "stopped");
        end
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

    // Sweep each side's reset over 16 phases of the other side's clock
    // Each reset comes 0 to 7 cycles after an access starts, with the
    // target answering 1 to 8 clk_bb cycles after the request, so it meets
    // the request in every stage of the crossing.
    int sweep_stalls = 0;

    task automatic sweep_reset(input bit far_is_bb, input int phase, input int lag);
        realtime period;
        int      done_before;
        period = far_is_bb ? 10.0 : 16.276;
        wait (u_sweep.busy);
        repeat (lag) @(posedge clk_sys);
        if (far_is_bb) @(posedge clk_sys);
        else @(posedge clk_bb);
        #(period * phase / 16.0);
        if (far_is_bb) sweep_bb_hold = 1'b1;
        else sweep_sys_hold = 1'b1;
        repeat (3 + phase % 5) @(posedge clk_bb);
        sweep_bb_hold = 1'b0;
        sweep_sys_hold = 1'b0;

        // Expect two accesses to end after the release
        done_before = sweep_done;
        for (int cycle = 0; cycle < 600 && sweep_done < done_before + 2; cycle++) @(posedge clk_sys);
        if (sweep_done < done_before + 2) sweep_stalls++;
    endtask

    task automatic sweep_reset_phases();
        int done_before;
        int errors_before;
        int resets;
        int stopped_errors;
        int late_runs;
        int writes_before;
        int reads_before;
        string outcome;

        @(posedge clk_sys);
        sweep_sys_hold = 1'b0;
        sweep_bb_hold = 1'b0;
        wait_sys(10);
        sweep_watch = 1'b1;
        sweep_run = 1'b1;

        // Sweep rst_bb against clk_sys, then rst_sys against clk_bb
        for (int far = 0; far < 2; far++) begin
            resets = 0;
            done_before = sweep_done;
            errors_before = sweep_errors;
            for (int phase = 0; phase < 16; phase++) begin
                for (int lag = 0; lag < 8; lag++) begin
                    sweep_reset(far == 0, phase, lag);
                    resets++;
                end
            end
            outcome = far == 0 ? "rst_bb" : "rst_sys";
            $display("fabric: %0s asserted %0d times, %0d accesses ended, %0d with an error",
                     outcome, resets, sweep_done - done_before, sweep_errors - errors_before);
        end

        // Abandon an access whose request is at the target while clk_bb is stopped
        stopped_errors = 0;
        for (int phase = 0; phase < 4; phase++) begin
            wait (!u_sweep.busy);
            wait (u_sweep.busy && sweep_addr[4:2] >= 3'd4);
            wait (sweep_bbr_req);
            @(posedge clk_bb);
            #(16.276 * phase / 4.0);
            done_before = sweep_done;
            errors_before = sweep_errors;
            bb_running = 1'b0;
            wait (sweep_done != done_before);
            stopped_errors += sweep_errors - errors_before;
            outcome = sweep_errors != errors_before ? "with an error" : "without one";
            $display("fabric: clk_bb stopped %.3f ns after its edge with bbr_req high, access ended %0s",
                     16.276 * phase / 4.0, outcome);
            wait_sys(20);
            bb_running = 1'b1;
            wait_sys(40);
        end

        // Abandon accesses that start while clk_bb is stopped
        // None has reached the clk_bb synchronizer, so none may run later.
        late_runs = 0;
        for (int stop = 0; stop < 4; stop++) begin
            wait (!u_sweep.busy);
            @(posedge clk_bb);
            bb_running = 1'b0;
            done_before = sweep_done;
            errors_before = sweep_errors;
            wait (sweep_done != done_before);
            stopped_errors += sweep_errors - errors_before;
            sweep_run = 1'b0;
            writes_before = sweep_target_writes;
            reads_before = sweep_target_reads;
            bb_running = 1'b1;
            wait_sys(100);
            late_runs += sweep_target_writes - writes_before + sweep_target_reads - reads_before;
            sweep_run = 1'b1;
        end
        $display("fabric: 4 accesses started with clk_bb stopped, %0d ran at the target after its restart", late_runs);

        sweep_run = 1'b0;
        wait (!sweep_req);
        wait_sys(60);
        sweep_watch = 1'b0;

        $display("fabric: %0d accesses, %0d with an error, %0d target writes, %0d ack/err/rdata and %0d clk_bb output changes off their clock edge (%0d with clk_bb stopped)",
                 sweep_done, sweep_errors, sweep_target_writes, sys_off_edge, bb_off_edge, bb_off_edge_stopped);
        check("two accesses end after every reset", sweep_stalls == 0 && sweep_done >= 512,
              $sformatf("(%0d accesses, %0d resets without)", sweep_done, sweep_stalls));
        check("ack, err and rdata change only on rising clk_sys edges", sys_off_edge == 0,
              $sformatf("(%0d changes off the edge)", sys_off_edge));
        check("bbr_req, bbr_we, bbr_addr and bbr_wdata change only on rising clk_bb edges", bb_off_edge == 0,
              $sformatf("(%0d changes off the edge)", bb_off_edge));
        check("no read ends without an error and a value other than the target's", sweep_bad_reads == 0,
              $sformatf("(%0d reads)", sweep_bad_reads));
        check("the target sees every write whole", sweep_torn == 0, $sformatf("(%0d torn)", sweep_torn));
        check("an access abandoned while clk_bb is stopped ends with an error", stopped_errors == 8,
              $sformatf("(%0d of 8)", stopped_errors));
        check("an access that starts while clk_bb is stopped never runs after the restart", late_runs == 0,
              $sformatf("(%0d ran)", late_runs));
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

        $display("fabric: step reset of each side swept over the other side's clock phase");
        sweep_reset_phases();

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
