// Control unit cases

    // Control block offsets
    localparam logic [7:0] ID = 8'h00, CLOCK_STATUS = 8'h04, DOMAIN_HOLD = 8'h08, BOARD_RESETS = 8'h0C;
    localparam logic [7:0] BUILD_INFO = 8'h10, BUILD_TPS = 8'h14, BUILD_TAG = 8'h18;
    localparam logic [7:0] ALARM_SUMMARY = 8'h20;

    // Capture offsets
    localparam logic [7:0] CAPTURE_CONTROL = 8'h00, CAPTURE_COMMAND = 8'h04, CAPTURE_STATUS = 8'h08;
    localparam logic [7:0] TRIGGER_SECONDS = 8'h10, TRIGGER_TICKS = 8'h14, START_SECONDS = 8'h18;
    localparam logic [7:0] START_TICKS = 8'h1C, READ_ADDRESS = 8'h20, DATA = 8'h24, DATA_HIGH = 8'h28;
    localparam logic [31:0] ARM = 32'd1, TRIGGER = 32'd2, ABORT = 32'd4;

    // Monitor offsets
    localparam logic [7:0] MONITOR_ALARMS = 8'h00, MONITOR_STATUS = 8'h04, COUNT_CLK_SYS = 8'h10;
    localparam logic [7:0] FAULTS_SYS_PLL_S = 8'h40, PLL_LOSSES = 8'h50, PPS_MISSED_STRAY = 8'h54;
    localparam logic [7:0] PPS_OFFSET_ABSENT = 8'h58;

    // Control block
    task automatic case_control();
        logic [7:0] unmapped[5] = '{8'h1C, 8'h24, 8'h28, 8'h80, 8'hFC};
        int cycles;
        expect_read("identification", BLOCK_CONTROL, ID, 32'h4E58_4531);
        expect_read("build information reads version 1.1", BLOCK_CONTROL, BUILD_INFO, 32'h0101_7402);
        expect_read("build tag", BLOCK_CONTROL, BUILD_TAG, 32'h0);
        expect_read("ticks per second of the build", BLOCK_CONTROL, BUILD_TPS, TPS);

        // Clock status from the flags and attempt counts
        flags_phase = 4'b1010;
        attempts_r  = 8'h3C;
        attempts_l  = 8'hC3;
        wait_sys(8);
        expect_read("clock status follows its inputs", BLOCK_CONTROL, CLOCK_STATUS,
                    {8'hC3, 8'h3C, 7'd0, 4'b1010, 2'b11, 3'b111});
        flags_phase = 4'b0000;

        // Domain holds
        write(BLOCK_CONTROL, planted("bad-write") ? 8'hF0 : DOMAIN_HOLD, 32'h0000_007C);
        expect_done("domain hold write");
        expect_read("domain hold reads back", BLOCK_CONTROL, DOMAIN_HOLD, 32'h7C);
        check("domain hold drives its outputs", domain_hold == 7'h7C, $sformatf("domain_hold 0x%02h", domain_hold));
        if (!planted("skip-undo")) write(BLOCK_CONTROL, DOMAIN_HOLD, 32'h0);
        check("domain hold released", domain_hold == 7'h00, $sformatf("domain_hold 0x%02h", domain_hold));

        // Board holds
        write(BLOCK_CONTROL, BOARD_RESETS, 32'h0000_00F3);
        expect_read("board resets read back", BLOCK_CONTROL, BOARD_RESETS, 32'hF3);
        check("board resets drive their outputs", phy_main_reset && phy_backup_reset && dac_reset == 4'hF,
              $sformatf("phy %b%b dac 0x%h", phy_backup_reset, phy_main_reset, dac_reset));
        write(BLOCK_CONTROL, BOARD_RESETS, 32'h0000_0050);
        check("board resets follow a second write", !phy_main_reset && !phy_backup_reset && dac_reset == 4'h5,
              $sformatf("phy %b%b dac 0x%h", phy_backup_reset, phy_main_reset, dac_reset));

        // Pulse the clk_sys reset through bit 1 and measure it
        write(BLOCK_CONTROL, DOMAIN_HOLD, 32'h0000_0022);
        cycles = 0;
        while (domain_hold[1] && cycles < 5000) begin
            cycles++;
            @(negedge clk_sys);
        end
        check("clk_sys reset pulse lasts 1,023 cycles", cycles == 1023, $sformatf("%0d cycles", cycles));
        wait (!rst_sys);
        read(BLOCK_CONTROL, DOMAIN_HOLD);
        check("access in the first cycle after the clk_sys reset ends",
              last_ack && !last_err && last_data == 32'h20, $sformatf("read 0x%08h", last_data));
        check("domain holds outlive the clk_sys reset", domain_hold == 7'h20, $sformatf("domain_hold 0x%02h", domain_hold));
        write(BLOCK_CONTROL, DOMAIN_HOLD, 32'h0);

        // Refused accesses
        expect_error("write to identification refused", BLOCK_CONTROL, 1'b1, ID, 32'h1);
        expect_error("write to build information refused", BLOCK_CONTROL, 1'b1, BUILD_INFO, 32'h1);
        expect_error("write to the alarm summary refused", BLOCK_CONTROL, 1'b1, ALARM_SUMMARY, 32'h1);
        foreach (unmapped[i]) expect_error("unmapped control offset refused", BLOCK_CONTROL, 1'b0, unmapped[i]);
        check("board resets unchanged by refused writes", !phy_main_reset && dac_reset == 4'h5,
              $sformatf("dac 0x%h", dac_reset));
    endtask

    // Alarm summary and lights
    task automatic case_summary();
        logic [3:0] pattern;
        if (planted("early-fault")) begin
            station_lost  = 4'b0001;
            time_free_run = 1'b1;
            flags_started = 4'b0001;
            wait_us(1.0);
        end
        expect_read("summary clear at the start", BLOCK_CONTROL, ALARM_SUMMARY, 32'h0);
        check("light 0 lit with every PLL locked and both sides started", led[0] === 1'b1, $sformatf("led %b", led));
        check("light 1 lit with time running on a qualified PPS", led[1] === 1'b1, $sformatf("led %b", led));
        check("lights 2 and 3 dark without alarms", led[3:2] === 2'b00, $sformatf("led %b", led));

        // Walk every station level
        for (int s = 0; s < 4; s++) begin
            pattern = 4'b1 << s;
            if (!planted("no-fault")) begin
                station_lost    = pattern;
                sideband_off    = ~pattern;
                upc_input_error = pattern;
            end
            wait_us(1.0);
            expect_read("summary shows the levels of each station", BLOCK_CONTROL,
                        ALARM_SUMMARY, {12'h0, pattern, ~pattern, pattern, 8'h00});
        end
        if (!planted("skip-undo")) station_lost = '0;
        sideband_off    = '0;
        upc_input_error = '0;

        // Time base levels
        if (!planted("no-fault")) time_running = 1'b0;
        wait_us(1.0);
        expect_read("summary shows time not running", BLOCK_CONTROL, ALARM_SUMMARY, 32'h4);
        check("light 1 dark while time is not running", led[1] === 1'b0, $sformatf("led %b", led));
        time_running = 1'b1;
        if (!planted("no-fault")) time_free_run = 1'b1;
        if (planted("early-fault")) time_free_run = 1'b0;
        wait_us(1.0);
        expect_read("summary shows free-run", BLOCK_CONTROL, ALARM_SUMMARY, 32'h8);
        check("light 2 lit in free-run", led[2] === 1'b1 && led[1] === 1'b0, $sformatf("led %b", led));
        time_free_run = 1'b0;

        // Phase flags of the sides
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            if (!planted("no-fault")) flags_phase = 4'b1 << bit_index;
            wait_us(1.0);
            expect_read("summary shows each phase flag", BLOCK_CONTROL,
                        ALARM_SUMMARY, 32'h10);
            check("light 3 lit by each phase flag", led[3] === 1'b1, $sformatf("flag %0d, led %b", bit_index + 5, led));
        end
        flags_phase = 4'b0000;
        if (!planted("no-fault")) time_parity_changed = 1'b1;
        wait_us(1.0);
        check("light 3 lit by a parity change", led[3] === 1'b1, $sformatf("led %b", led));
        expect_read("parity change not in the summary", BLOCK_CONTROL, ALARM_SUMMARY, 32'h0);
        time_parity_changed = 1'b0;

        // Stations on their backup stream
        for (int s = 0; s < 4; s++) begin
            if (!planted("no-fault")) on_backup = 4'b1 << s;
            wait_us(1.0);
            expect_read("summary shows each station on its backup stream", BLOCK_CONTROL, ALARM_SUMMARY,
                        32'(1) << (26 + s));
        end
        if (!planted("skip-undo")) on_backup = '0;
        wait_us(1.0);
        expect_read("backup bits clear with their levels", BLOCK_CONTROL, ALARM_SUMMARY, 32'h0, 32'h3C00_0000);
        on_backup = '0;

        // Receive errors and overflows, held for one to two periods of 10.24 us
        for (int bit_index = 0; bit_index < 4; bit_index++) begin
            @(negedge clk_sys);
            if (!planted("no-fault")) {overflow_seen, rx_error_seen} = 4'b1 << bit_index;
            @(negedge clk_sys);
            if (!planted("skip-undo")) {overflow_seen, rx_error_seen} = '0;
            wait_us(9.0);
            expect_read("summary holds each receive event", BLOCK_CONTROL, ALARM_SUMMARY, 32'(1) << (22 + bit_index));
            wait_us(13.0);
            expect_read("receive event gone after two hold periods", BLOCK_CONTROL, ALARM_SUMMARY, 32'h0,
                        32'h03C0_0000);
            {overflow_seen, rx_error_seen} = '0;
        end

        // Receive clocks stopped, which reads as link down
        for (int port = 0; port < 2; port++) begin
            if (!planted("no-fault")) begin
                if (port == 0) rxm_run = 1'b0;
                else           rxb_run = 1'b0;
            end
            wait_us(2.0 * SYS_WINDOW_US + 20.0);
            expect_read("summary shows the link down with its receive clock stopped", BLOCK_CONTROL, ALARM_SUMMARY,
                        32'(1) << (20 + port), 32'h0030_0000);
            if (!planted("skip-undo")) begin
                rxm_run = 1'b1;
                rxb_run = 1'b1;
            end
            wait_us(2.0 * SYS_WINDOW_US + 20.0);
            expect_read("link up again once its clock returns", BLOCK_CONTROL, ALARM_SUMMARY, 32'h0, 32'h0030_0000);
            read(BLOCK_MONITOR, MONITOR_ALARMS);
            clear_alarms(16'h0060);
        end

        // A side not started
        if (!planted("no-fault")) flags_started = 4'b0001;
        wait_us(1.0);
        check("light 0 dark while a side has not started", led[0] === 1'b0, $sformatf("led %b", led));
        if (!planted("skip-undo")) flags_started = 4'b0011;
        wait_us(1.0);
        expect_read("summary clear again", BLOCK_CONTROL, ALARM_SUMMARY, 32'h0);
        check("lights back to normal", led === 4'b0011, $sformatf("led %b", led));
    endtask

    // Clock monitors
    localparam int LOW_LIMIT[7]  = '{13281, 10027, 20054, 20054, 20400, 20400, 20400};
    localparam int HIGH_LIMIT[7] = '{13385, 10105, 20210, 20210, 20560, 20560, 20560};

    function automatic string clock_name(input int index);
        case (index)
            0: return "clk_sys";
            1: return "clk_bb";
            2: return "sclk_l";
            3: return "sclk_r";
            4: return "clk_tx";
            5: return "rxc_main";
            default: return "rxc_backup";
        endcase
    endfunction

    // Set one clock to its nominal period scaled by a factor, or stop it
    task automatic set_clock(input int index, input bit run, input real factor);
        case (index)
            0: begin sys_period    = 10.0 * factor;  sys_run    = run; end
            1: begin bb_period     = 16.276 * factor; bb_run    = run; end
            2: begin sclk_l_period = 8.138 * factor; sclk_l_run = run; end
            3: begin sclk_r_period = 8.138 * factor; sclk_r_run = run; end
            4: begin tx_period     = 8.0 * factor;   tx_run     = run; end
            5: begin rxm_period    = 8.0 * factor;   rxm_run    = run; end
            default: begin rxb_period = 8.0 * factor; rxb_run   = run; end
        endcase
    endtask

    // Fault count of one clock from its FAULTS register
    task automatic read_faults(input int index, output int count);
        logic [7:0] offset;
        offset = index == 0 ? FAULTS_SYS_PLL_S : 8'h44 + 8'(4 * ((index - 1) / 2));
        read(BLOCK_MONITOR, offset);
        count = index == 0 || index % 2 == 1 ? int'(last_data[15:0]) : int'(last_data[31:16]);
    endtask

    function automatic real window_us(input int index);
        return index == 0 ? BB_WINDOW_US : SYS_WINDOW_US;
    endfunction

    // Clear alarm bits, or write nothing useful under the planted fault
    task automatic clear_alarms(input logic [15:0] bits);
        write(BLOCK_MONITOR, MONITOR_ALARMS, planted("skip-clear") ? 32'h0 : {16'h0, bits});
    endtask

    task automatic baseline();
        expect_read("no alarm before the fault", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        expect_read("every clock in range and locked before the fault", BLOCK_MONITOR, MONITOR_STATUS, 32'h000B_777F,
                    32'h000F_777F);
        expect_read("unnamed status bits read 0", BLOCK_MONITOR, MONITOR_STATUS, 32'h0, 32'h00F0_8880);
    endtask

    // One clock stopped or off frequency, caught, counted and cleared
    task automatic case_clock(input int index, input string fault);
        real    factor;
        bit     run;
        int     count;
        logic [15:0] expected;
        logic [15:0] mask;
        string  name;
        name   = clock_name(index);
        run    = fault != "stop";
        factor = fault == "fast" ? 0.99 : (fault == "slow" ? 1.01 : 1.0);
        expected = 16'(1) << index;
        mask = 16'hFFFF;

        // A clk_sys fault moves every count that clk_sys measures, and a clk_bb
        // fault the count of clk_sys. The window that spans a stop of clk_sys
        // counts every other clock too long. After a stop of clk_bb that is
        // left free for bit 0.
        if (index == 0) expected = 16'h007F;
        if (index == 1 && run) expected = 16'h0003;
        if (index == 1 && !run) mask = 16'hFFFE;

        if (planted("early-fault")) begin
            set_clock(index, run, factor);
            wait_us(2.5 * window_us(index));
        end
        baseline();
        read(BLOCK_MONITOR, COUNT_CLK_SYS + 8'(4 * index));
        check("count of a healthy clock in range", last_data >= LOW_LIMIT[index] && last_data <= HIGH_LIMIT[index],
              $sformatf("%s counted %0d", name, last_data));

        // Apply the fault for two and a half windows
        if (!planted("no-fault")) set_clock(index, run, factor);
        if (index == 0 && !run) begin
            wait_us(2.5 * window_us(index));
            check("light 3 lit while clk_sys is stopped", led[3] === 1'b1, $sformatf("led %b", led));
            if (!planted("skip-undo")) set_clock(index, 1'b1, 1.0);

            // Let the clk_sys window that spans the stop end
            wait_us(1.2 * SYS_WINDOW_US);
        end else begin
            wait_us(2.5 * window_us(index));
        end
        $display("ctl: %s %s", pick(fault == "stop", "stopped", "off-frequency"), name);
        expect_read("alarm set by its cause", BLOCK_MONITOR,
                    MONITOR_ALARMS, {16'h0, expected}, {16'h0, mask});
        check("light 3 lit by a clock alarm", led[3] === 1'b1, $sformatf("led %b", led));
        expect_read("summary shows a monitor alarm", BLOCK_CONTROL, ALARM_SUMMARY, 32'h1, 32'h1);
        read_faults(index, count);
        check("fault counted once", count == 1, $sformatf("%s faults %0d", name, count));
        if (run) begin
            read(BLOCK_MONITOR, MONITOR_STATUS);
            check("status shows the clock out of range", last_data[index] == 1'b0, $sformatf("status 0x%08h", last_data));
            read(BLOCK_MONITOR, COUNT_CLK_SYS + 8'(4 * index));
            check("count of the faulty window outside the range",
                  last_data < LOW_LIMIT[index] || last_data > HIGH_LIMIT[index], $sformatf("%s counted %0d", name, last_data));

            // Clear while the fault lasts: the next window sets it again, and
            // the run of faulty windows still counts once
            clear_alarms(16'(1) << index);
            wait_us(2.5 * window_us(index));
            expect_read("alarm sets again while the fault lasts", BLOCK_MONITOR, MONITOR_ALARMS, 32'(1) << index,
                        32'(1) << index);
            read_faults(index, count);
            check("consecutive faulty windows count once", count == 1, $sformatf("%s faults %0d", name, count));
        end
        if (!planted("skip-undo")) set_clock(index, 1'b1, 1.0);

        // Back to normal, the alarm stays until cleared
        wait_us(3.0 * window_us(index));
        expect_read("alarm stays set after the clock returns", BLOCK_MONITOR, MONITOR_ALARMS, {16'h0, expected},
                    {16'h0, expected});
        expect_read("status back in range", BLOCK_MONITOR, MONITOR_STATUS, 32'h7F, 32'h7F);
        read(BLOCK_MONITOR, MONITOR_ALARMS);
        clear_alarms(last_data[15:0]);
        expect_read("alarm cleared by a write of 1", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        wait_us(1.0);
        check("light 3 dark after the clear", led[3] === 1'b0, $sformatf("led %b", led));

        // A second fault counts again
        if (!planted("no-fault")) set_clock(index, run, factor);
        wait_us(2.5 * window_us(index));
        set_clock(index, 1'b1, 1.0);
        wait_us(3.0 * window_us(index));
        read_faults(index, count);
        check("a later fault counted again", count == 2, $sformatf("%s faults %0d", name, count));
        read(BLOCK_MONITOR, MONITOR_ALARMS);
        clear_alarms(last_data[15:0]);
        expect_read("alarm cleared again", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
    endtask

    // Healthy clocks off by the ppm that the board allows
    task automatic case_clock_ppm();
        rxm_period    = 8.0 / (1.0 + (planted("big-offset") ? 5000.0e-6 : 100.0e-6));
        rxb_period    = 8.0 / (1.0 - 100.0e-6);
        tx_period     = 8.0 / (1.0 + 50.0e-6);
        sclk_l_period = 8.138 / (1.0 - 50.0e-6);
        wait_us(4.0 * SYS_WINDOW_US);
        expect_read("no alarm from clocks within 100 ppm", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        expect_read("every clock in range within 100 ppm", BLOCK_MONITOR, MONITOR_STATUS, 32'h7F, 32'h7F);
        for (int index = 0; index < 7; index++) begin
            read(BLOCK_MONITOR, COUNT_CLK_SYS + 8'(4 * index));
            check("count of a clock within 100 ppm in range",
                  last_data >= LOW_LIMIT[index] && last_data <= HIGH_LIMIT[index],
                  $sformatf("%s counted %0d", clock_name(index), last_data));
        end
    endtask

    // PLL lock lost with its clocks stopped, as the PLL does
    task automatic case_pll(input string pll);
        logic [15:0] expected;
        int          index;
        index    = pll == "r" ? 0 : (pll == "l" ? 1 : 2);
        expected = 16'h0100 << index;
        if (planted("early-fault")) pll_l_locked = 1'b0;
        wait_us(1.0);
        baseline();
        expect_read("lock latches set after the start", BLOCK_MONITOR, MONITOR_STATUS, 32'h0000_7700, 32'h0000_7700);
        if (pll == "s") begin
            write(BLOCK_CONTROL, DOMAIN_HOLD, 32'h60);
            write(BLOCK_CONTROL, BOARD_RESETS, 32'h53);
        end

        // Drop the lock and stop the clocks of that PLL
        if (!planted("no-fault")) begin
            case (pll)
                "r": begin
                    pll_r_locked = 1'b0;
                    bb_run = 1'b0;
                    sclk_r_run = 1'b0;
                    flags_started[0] = 1'b0;
                end
                "l": begin
                    pll_l_locked = 1'b0;
                    sclk_l_run = 1'b0;
                    flags_started[1] = 1'b0;
                end
                default: begin
                    pll_s_locked = 1'b0;
                    sys_run = 1'b0;
                    tx_run = 1'b0;
                end
            endcase
        end
        wait_us(60.0);
        check("light 3 lit while a PLL is unlocked", led[3] === 1'b1, $sformatf("led %b", led));
        check("light 0 dark while a PLL is unlocked", led[0] === 1'b0, $sformatf("led %b", led));
        if (pll != "s") begin
            read(BLOCK_MONITOR, MONITOR_STATUS);
            check("status shows the lock lost and the latch kept",
                  last_data[8 + index] == 1'b0 && last_data[12 + index] == 1'b1, $sformatf("status 0x%08h", last_data));
        end

        // Start the clocks, then the lock, then the side
        bb_run = 1'b1;
        sclk_r_run = 1'b1;
        sclk_l_run = 1'b1;
        sys_run = 1'b1;
        tx_run = 1'b1;
        wait_us(5.0);
        pll_r_locked = 1'b1;
        pll_l_locked = !planted("skip-undo");
        pll_s_locked = 1'b1;
        wait_us(20.0);
        flags_started = 4'b0011;
        wait (!rst_sys_por && !rst_bb_por);
        if (pll == "s") begin
            read(BLOCK_CONTROL, ID);
            check("access in the first cycle after the PLL_S reset ends", last_ack && !last_err && last_data == 32'h4E58_4531,
                  $sformatf("read 0x%08h", last_data));
            expect_read("domain holds cleared while PLL_S was unlocked", BLOCK_CONTROL, DOMAIN_HOLD, 32'h0);
            expect_read("PHY holds cleared and DAC holds kept while PLL_S was unlocked", BLOCK_CONTROL, BOARD_RESETS,
                        32'h50);
        end
        wait_us(3.0 * SYS_WINDOW_US);
        $display("ctl: PLL_%s lock lost", pll.toupper());
        expect_read("loss of lock sets its alarm alone", BLOCK_MONITOR, MONITOR_ALARMS,
                    {16'h0, expected}, 32'hFFFF);
        if (pll == "s")
            expect_read("lock loss counted", BLOCK_MONITOR, FAULTS_SYS_PLL_S, 32'h0001_0000);
        else
            expect_read("lock loss counted", BLOCK_MONITOR, PLL_LOSSES,
                        pll == "r" ? 32'h0000_0001 : 32'h0001_0000);
        expect_read("lock and latch set again", BLOCK_MONITOR, MONITOR_STATUS, 32'h0000_7700, 32'h0000_7700);
        check("light 3 stays lit until the clear", led[3] === 1'b1, $sformatf("led %b", led));
        clear_alarms(expected);
        expect_read("PLL alarm cleared by a write of 1", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        wait_us(1.0);
        check("lights back to normal after the clear", led === 4'b0011, $sformatf("led %b", led));
    endtask

    // Wait for the first station tick of the next second
    task automatic next_second();
        do @(posedge clk_bb); while (time_ticks != 26'd1);
    endtask

    // PPS absent for more than 1.5 s
    task automatic case_pps_absent();
        if (planted("unqualified")) time_state = 2'd0;
        wait_us(1.0);
        baseline();
        expect_read("PPS present and qualified", BLOCK_MONITOR, MONITOR_STATUS, 32'h0003_0000, 32'h0007_0000);
        next_second();
        if (!planted("no-fault")) pps_on = 1'b0;
        wait_us((planted("early-fault") ? 1.65 : 1.45) * SECOND_US);
        expect_read("no absent alarm before 1.5 s", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'h1000);
        wait_us(0.1 * SECOND_US);
        expect_read("absent alarm after 1.5 s without an edge", BLOCK_MONITOR, MONITOR_ALARMS, 32'h1000, 32'hF000);
        expect_read("status shows the PPS absent", BLOCK_MONITOR, MONITOR_STATUS, 32'h0, 32'h0001_0000);
        check("light 2 lit by a PPS alarm", led[2] === 1'b1, $sformatf("led %b", led));
        expect_read("absence counted", BLOCK_MONITOR, PPS_OFFSET_ABSENT, 32'h0001_0000, 32'hFFFF_0000);
        pps_on = !planted("skip-undo");
        next_second();
        wait_us(5.0);
        expect_read("PPS present again after an edge", BLOCK_MONITOR, MONITOR_STATUS, 32'h0001_0000, 32'h0001_0000);
        expect_read("absent alarm stays until cleared", BLOCK_MONITOR, MONITOR_ALARMS, 32'h1000, 32'h1000);
        clear_alarms(16'h1000);
        expect_read("absent alarm cleared by a write of 1", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        wait_us(1.0);
        check("light 2 dark after the clear", led[2] === 1'b0, $sformatf("led %b", led));
    endtask

    // Read repeatedly after a clear of a clk_bb alarm, which must never show it again
    task automatic clear_and_watch(input logic [15:0] bits, input string name);
        int seen;
        clear_alarms(bits);
        seen = 0;
        for (int i = 0; i < 20; i++) begin
            read(BLOCK_MONITOR, MONITOR_ALARMS);
            if ((last_data[15:0] & bits) != 0) seen++;
        end
        check("clk_bb alarm cleared by a write of 1, never seen again", seen == 0,
              $sformatf("%s, %0d of 20 reads showed it", name, seen));
    endtask

    task automatic case_pps_counts();
        baseline();

        // Missed edge
        @(posedge clk_bb);
        if (!planted("no-fault")) add_missed = 1'b1;
        @(posedge clk_bb);
        add_missed = 1'b0;
        wait_us(2.0);
        expect_read("missed-edge alarm set by the time base count", BLOCK_MONITOR, MONITOR_ALARMS, 32'h2000, 32'hFFFF);
        expect_read("missed edge counted", BLOCK_MONITOR, PPS_MISSED_STRAY, 32'h0000_0001);
        check("light 2 lit by a missed edge", led[2] === 1'b1, $sformatf("led %b", led));
        clear_and_watch(16'h2000, "missed-edge alarm");

        // Stray edge
        @(posedge clk_bb);
        if (!planted("no-fault")) add_stray = 1'b1;
        @(posedge clk_bb);
        add_stray = 1'b0;
        wait_us(2.0);
        expect_read("stray-edge alarm set by the time base count", BLOCK_MONITOR, MONITOR_ALARMS, 32'h4000, 32'hFFFF);
        expect_read("stray edge counted", BLOCK_MONITOR, PPS_MISSED_STRAY, 32'h0001_0001);
        clear_and_watch(16'h4000, "stray-edge alarm");

        // Offsets of one tick are in the limit, two are not
        next_offset = planted("no-fault") ? 8'h00 : 8'h01;
        next_second();
        next_offset = planted("no-fault") ? 8'h00 : 8'hFF;
        next_second();
        wait_us(2.0);
        expect_read("edges one tick off raise no alarm", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        expect_read("status shows the last offset", BLOCK_MONITOR, MONITOR_STATUS, 32'hFF00_0000, 32'hFF00_0000);
        next_offset = planted("no-fault") ? 8'h00 : 8'h02;
        next_second();
        next_offset = planted("no-fault") ? 8'h00 : 8'hFE;
        next_second();
        next_offset = 8'h00;
        wait_us(2.0);
        expect_read("offset alarm set by an edge two ticks off", BLOCK_MONITOR, MONITOR_ALARMS, 32'h8000, 32'hFFFF);
        expect_read("each edge outside the limit counted", BLOCK_MONITOR, PPS_OFFSET_ABSENT, 32'h0000_0002,
                    32'h0000_FFFF);
        clear_and_watch(16'h8000, "offset alarm");
        next_second();
        wait_us(2.0);
        expect_read("no alarm after good edges", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
    endtask

    // Qualified PPS from the time base state
    task automatic case_pps_qualified();
        logic [1:0] states[4] = '{2'd0, 2'd1, 2'd2, 2'd3};
        bit         qualified[4] = '{1'b0, 1'b1, 1'b1, 1'b0};
        for (int i = 0; i < 4; i++) begin
            if (!planted("no-fault")) time_state = states[i];
            wait_us(2.0);
            $display("ctl: time state %0d", states[i]);
            expect_read("PPS qualified follows the time state", BLOCK_MONITOR, MONITOR_STATUS,
                        32'(qualified[i]) << 17, 32'h0002_0000);
        end
        time_state = 2'd2;
        if (!planted("no-fault")) time_free_run = 1'b1;
        wait_us(2.0);
        expect_read("free-run shown and not qualified", BLOCK_MONITOR, MONITOR_STATUS, 32'h0004_0000, 32'h0006_0000);
        if (!planted("skip-undo")) time_free_run = 1'b0;
        if (planted("stopped-bb")) bb_run = 1'b0;
        wait_us(4.0);
        expect_read("qualified again after free-run", BLOCK_MONITOR, MONITOR_STATUS, 32'h0002_0000, 32'h0006_0000);
        expect_read("copies from clk_bb fresh", BLOCK_MONITOR, MONITOR_STATUS, 32'h0008_0000, 32'h0008_0000);
    endtask

    // A clk_bb domain reset clears the time base counts and no alarm
    task automatic case_pps_reset();
        baseline();
        @(posedge clk_bb);
        add_stray = !planted("no-fault");
        add_missed = 1'b1;
        @(posedge clk_bb);
        add_stray = 1'b0;
        add_missed = 1'b0;
        wait_us(2.0);
        read(BLOCK_MONITOR, MONITOR_ALARMS);
        clear_alarms(last_data[15:0]);

        // Wait for the clear to reach clk_bb, which would take the next stray with it
        wait_us(2.0);
        @(posedge clk_bb);
        add_stray = !planted("no-fault");
        @(posedge clk_bb);
        add_stray = 1'b0;
        wait_us(2.0);
        expect_read("stray alarm set ahead of the reset", BLOCK_MONITOR, MONITOR_ALARMS, 32'h4000, 32'hFFFF);

        // Hold clk_bb in reset across a PPS edge, as DOMAIN_HOLD would
        if (!planted("no-reset")) bb_hold = 1'b1;
        next_second();
        wait_us(5.0);
        bb_hold = 1'b0;
        wait (!rst_bb);
        if (planted("extra-edge")) begin
            repeat (3) @(posedge clk_bb);
            add_missed = 1'b1;
            @(posedge clk_bb);
            add_missed = 1'b0;
        end
        next_second();
        wait_us(5.0);
        expect_read("clk_bb reset keeps the alarms and adds none", BLOCK_MONITOR, MONITOR_ALARMS, 32'h4000, 32'hFFFF);
        expect_read("counts of the monitor survive the clk_bb reset", BLOCK_MONITOR, PPS_MISSED_STRAY, 32'h0002_0001);
        clear_alarms(16'h4000);
        wait_us(2.0);
        @(posedge clk_bb);
        add_missed = !planted("no-fault");
        @(posedge clk_bb);
        add_missed = 1'b0;
        wait_us(2.0);
        expect_read("monitor catches a missed edge after the reset", BLOCK_MONITOR, MONITOR_ALARMS, 32'h2000, 32'hFFFF);
    endtask

    // Clear of a clk_bb alarm while clk_bb is stopped
    task automatic case_clear_bb_stopped();
        @(posedge clk_bb);
        add_missed = !planted("no-fault");
        @(posedge clk_bb);
        add_missed = 1'b0;
        wait_us(2.0);
        expect_read("missed-edge alarm set before the stop", BLOCK_MONITOR, MONITOR_ALARMS, 32'h2000, 32'hFFFF);
        if (!planted("no-fault")) bb_run = 1'b0;
        wait_us(5.0);
        expect_read("copies marked stale while clk_bb is stopped", BLOCK_MONITOR, MONITOR_STATUS, 32'h0, 32'h0008_0000);
        clear_alarms(16'h2000);
        expect_done("clear completes while clk_bb is stopped");
        expect_read("copy reads 0 after the clear", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'h2000);
        wait_us(20.0);
        bb_run = !planted("skip-undo");
        wait_us(20.0);
        expect_read("copies fresh after clk_bb returns", BLOCK_MONITOR, MONITOR_STATUS, 32'h0008_0000, 32'h0008_0000);
        expect_read("clear reaches clk_bb once it returns", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'h2000);
    endtask

    // Pulse the missed-edge count once, some clk_bb cycles from now
    task automatic missed_edge_after(input int cycles);
        repeat (cycles) @(posedge clk_bb);
        add_missed = !planted("no-fault");
        @(posedge clk_bb);
        add_missed = 1'b0;
    endtask

    // Events that meet a clear of a clk_bb alarm
    task automatic case_clear_meet();
        int lost;
        int kept_light;
        int cleared;
        baseline();
        missed_edge_after(1);
        wait_us(2.0);
        expect_read("missed-edge alarm set", BLOCK_MONITOR, MONITOR_ALARMS, 32'h2000, 32'hFFFF);

        // Start an edge with the write, 1 to 16 clk_bb cycles from it
        lost = 0;
        kept_light = 0;
        cleared = 0;
        for (int delay = 1; delay <= 16; delay++) begin
            read(BLOCK_MONITOR, MONITOR_ALARMS);
            fork
                clear_alarms(16'h2000);
                missed_edge_after(delay);
            join
            wait_us(2.0);
            read(BLOCK_MONITOR, MONITOR_ALARMS);
            if (last_data[13] !== 1'b1) begin
                lost++;
                $display("ctl: edge %0d clk_bb cycles after the write was cleared", delay);
            end
            if (led[2] === 1'b1) kept_light++;

            // Read and clear with no edge in flight
            clear_alarms(16'h2000);
            wait_us(2.0);
            read(BLOCK_MONITOR, MONITOR_ALARMS);
            if (last_data[13] === 1'b0 && led[2] === 1'b0) cleared++;
        end
        check("edge during the clear's crossing still shows", lost == 0, $sformatf("%0d of 16 lost", lost));
        check("edge during the clear keeps light 2 lit", kept_light == 16, $sformatf("%0d of 16 lit", kept_light));
        check("clear after a read with no new edge clears", cleared == 16, $sformatf("%0d of 16 cleared", cleared));
        expect_read("every edge counted", BLOCK_MONITOR, PPS_MISSED_STRAY, 32'h0000_0011, 32'h0000_FFFF);

        // An edge between the read and the write
        missed_edge_after(1);
        wait_us(2.0);
        read(BLOCK_MONITOR, MONITOR_ALARMS);
        missed_edge_after(1);
        wait_us(2.0);
        clear_alarms(16'h2000);
        wait_us(2.0);
        expect_read("edge after the read survives the clear", BLOCK_MONITOR, MONITOR_ALARMS, 32'h2000, 32'hFFFF);
        clear_alarms(16'h2000);
        wait_us(2.0);
        expect_read("clear after the last read", BLOCK_MONITOR, MONITOR_ALARMS, 32'h0, 32'hFFFF);
        check("light 2 dark after the last clear", led[2] === 1'b0, $sformatf("led %b", led));
    endtask

    // Capture tasks
    longint capture_start;

    task automatic setup_capture(input int station, input int source, input bit timed, input longint at = 0);
        write(BLOCK_CAPTURE, CAPTURE_CONTROL, {23'h0, timed, 2'b0, 2'(source), 2'b0, 2'(station)});
        write(BLOCK_CAPTURE, TRIGGER_SECONDS, 32'(at / TPS));
        write(BLOCK_CAPTURE, TRIGGER_TICKS, 32'(at % TPS));
    endtask

    task automatic command(input logic [31:0] bits);
        write(BLOCK_CAPTURE, CAPTURE_COMMAND, bits);
    endtask

    // Arm, or under the planted fault write two bits, which is refused
    task automatic arm();
        command(planted("bad-arm") ? 32'h3 : ARM);
    endtask

    task automatic wait_state(input int state, input real limit_us, output bit reached);
        realtime deadline;
        deadline = $realtime + limit_us * 1000.0;
        reached = 1'b0;
        while (!reached && $realtime < deadline) begin
            read(BLOCK_CAPTURE, CAPTURE_STATUS);
            reached = last_ack && !last_err && last_data[1:0] == 2'(state);
            if (!reached) wait_us(2.0);
        end
    endtask

    task automatic read_start(output longint start);
        longint seconds;
        read(BLOCK_CAPTURE, START_SECONDS);
        seconds = longint'(last_data);
        read(BLOCK_CAPTURE, START_TICKS);
        start = seconds * TPS + longint'(last_data[25:0]);
    endtask

    // Name the source, station and tick near n whose value a wrong word holds
    function automatic string identify(input logic [35:0] word, input longint n);
        for (int d = -256; d <= 256; d++)
            for (int source = 0; source < 4; source++)
                for (int station = 0; station < 4; station++)
                    if (expected_word(source, station, n + d) == word)
                        return $sformatf(" (source %0d of station %0d at %0d ticks)", source, station, d);
        return "";
    endfunction

    // Read count words from the present read address and compare them
    task automatic read_words(input string name, input int source, input int station, input longint start,
                              input int first, input int count);
        int           mismatches;
        int           refused;
        string        detail;
        logic [35:0]  word;
        logic [35:0]  wanted;
        longint       n;
        int           compared_station;
        compared_station = planted("wrong-station") ? (station + 1) % 4 : station;
        mismatches = 0;
        refused = 0;
        detail = "";
        for (int k = first; k < first + count; k++) begin
            read(BLOCK_CAPTURE, DATA);
            if (!last_ack || last_err) refused++;
            word[31:0] = last_data;
            word[35:32] = 4'h0;
            if (source != 3) begin
                read(BLOCK_CAPTURE, DATA_HIGH);
                if (!last_ack || last_err) refused++;
                word[35:32] = last_data[3:0];
            end
            n = source == 3 ? start + k : start + 64 * k;
            wanted = expected_word(source, compared_station, n);
            if (word !== wanted) begin
                if (mismatches < 3)
                    detail = {detail, pick(mismatches == 0, "", "; "),
                              $sformatf("word %0d read 0x%09h, expected 0x%09h%s", k, word, wanted, identify(word, n))};
                mismatches++;
            end
        end
        check(name, mismatches == 0 && refused == 0,
              $sformatf("%0d words from %0d, %0d differ, %0d reads refused%s", count, first, mismatches, refused,
                        pick(detail == "", "", {", ", detail})));
        if (mismatches > 0) $display("ctl: capture started at %0d, now %0d", start, station_n);
    endtask

    // Take a whole capture and check its start and words
    task automatic full_capture(input string what, input int station, input int source, input bit timed,
                                input longint at = 0);
        bit     reached;
        longint issued;
        longint wanted;
        setup_capture(station, source, timed, at);
        $display("ctl: %s", what);
        arm();
        issued = last_request_n;
        expect_done("arm accepted");
        wait_state(3, source == 3 ? 600.0 : 14000.0, reached);
        check("capture done", reached, $sformatf("status 0x%08h", last_data));
        read_start(capture_start);
        if (timed) begin
            wanted = at;
            if (source != 3) wanted = at + (valid_phase(source) - at % 64 + 64) % 64;
            if (planted("late-start")) wanted += source == 3 ? 1 : 64;
            check("word 0 at the first valid cycle from the trigger time", capture_start == wanted,
                  $sformatf("start %0d, expected %0d", capture_start, wanted));
        end else begin
            if (planted("late-start")) issued += 64;
            check("word 0 soon after the arm command",
                  capture_start >= issued && capture_start <= issued + (source == 3 ? 40 : 104) &&
                  (source == 3 || capture_start % 64 == valid_phase(source)),
                  $sformatf("start %0d, command written at %0d", capture_start, issued));
        end
        read_words("every word equals its source", source, station, capture_start, 0,
                   planted("short-read") ? WORDS - 1 : WORDS);
        expect_read("read address back at 0 after the last word", BLOCK_CAPTURE, READ_ADDRESS, 32'h0);
    endtask

    task automatic case_capture_stream(input int source, input bit timed);
        longint at;
        bit     reached;
        string  what;
        int     station;
        station = (source + 1) % 4;
        what = $sformatf("source %0d of station %0d %s", source, station, pick(timed, "at a time", "at once"));
        expect_error("data read refused before any capture", BLOCK_CAPTURE, 1'b0, DATA);
        at = station_n + 2000 + 17 * source;
        if (timed) begin
            setup_capture(station, source, !planted("no-fault"), at);
            arm();
            wait_us(2.0);
            wait_state(1, 5.0, reached);
            check("timed capture waits armed", reached, $sformatf("status 0x%08h", last_data));
            command(ABORT);
        end
        at = station_n + 3000 + 17 * source;
        full_capture(what, station, source, timed, at);
    endtask

    // Trigger commands in every state
    task automatic case_capture_trigger();
        longint      issued;
        bit          reached;
        logic [31:0] trigger;
        trigger = planted("no-trigger") ? 32'h6 : TRIGGER;

        command(trigger);
        expect_done("trigger command in idle completes");
        expect_read("trigger in idle ignored and counted", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0001_0000);

        // A trigger command starts an armed capture at once
        setup_capture(2, 3, 1'b1, station_n + 100 * TPS);
        arm();
        wait_state(1, 5.0, reached);
        check("capture armed for a distant time", reached, $sformatf("status 0x%08h", last_data));
        command(trigger);
        issued = last_request_n;
        if (planted("late-start")) issued += 64;
        wait_state(3, 600.0, reached);
        check("trigger command starts an armed capture", reached, $sformatf("status 0x%08h", last_data));
        read_start(capture_start);
        check("word 0 soon after the trigger command", capture_start >= issued && capture_start <= issued + 40,
              $sformatf("start %0d, command written at %0d", capture_start, issued));
        expect_read("trigger that fired is not counted", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0001_0003);
        read_words("words of the triggered capture equal the IF", 3, 2, capture_start, 0, WORDS);

        // A trigger while capturing
        setup_capture(1, 3, 1'b0);
        arm();
        wait_state(2, 5.0, reached);
        command(trigger);
        expect_read("trigger while capturing ignored and counted", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0002_0002);
        wait_state(3, 600.0, reached);
        read_start(capture_start);
        read_words("capture unaffected by the ignored trigger", 3, 1, capture_start, 0, WORDS);
    endtask

    // Trigger command meeting a timed trigger
    task automatic case_capture_meet();
        bit     reached;
        longint at;
        int     offset_ticks;
        for (int attempt = 0; attempt < 6; attempt++) begin
            at = station_n + 600;
            setup_capture(attempt % 4, 3, 1'b1, at);
            arm();

            // Aim the command so that it reaches clk_bb around the timed trigger
            offset_ticks = planted("late-trigger") ? 2000 : 6 * attempt - 14;
            while (station_n < at + offset_ticks - 16) @(negedge clk_sys);
            command(TRIGGER);
            wait_state(3, 600.0, reached);
            read_start(capture_start);
            read(BLOCK_CAPTURE, CAPTURE_STATUS);
            check("trigger command meeting a timed trigger gives one capture, not counted",
                  reached && last_data == 32'h3 && capture_start <= at && capture_start >= at - 40,
                  $sformatf("status 0x%08h, start %0d against %0d", last_data, capture_start, at));
        end
    endtask

    // Trigger during a read-out
    task automatic case_capture_readout_trigger();
        bit reached;
        full_capture("capture ahead of the read-out", 2, 3, 1'b0);
        write(BLOCK_CAPTURE, READ_ADDRESS, 32'h0);
        read_words("first part of the read-out", 3, 2, capture_start, 0, 5000);
        command(planted("no-trigger") ? 32'h6 : TRIGGER);
        expect_done("trigger during the read-out completes");
        expect_read("trigger during a read-out ignored and counted", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0001_0003);
        expect_read("read address kept by the trigger", BLOCK_CAPTURE, READ_ADDRESS, 32'd5000);
        read_words("read-out goes on with the same data", 3, 2, capture_start, 5000, WORDS - 5000);
    endtask

    // Re-arm during a capture, and writes while armed or capturing
    task automatic case_capture_rearm();
        bit     reached;
        longint first_start;

        // Values written while capturing apply only at the next arm
        setup_capture(0, 3, 1'b0);
        arm();
        wait_state(2, 5.0, reached);
        setup_capture(1, 2, 1'b1, station_n + 10);
        wait_state(3, 600.0, reached);
        read_start(capture_start);
        read_words("capture keeps the values it was armed with", 3, 0, capture_start, 0, WORDS);

        // An arm in the done state gives up the data
        setup_capture(1, 3, 1'b1, station_n + 100 * TPS);
        arm();
        expect_error("data refused after an arm in the done state", BLOCK_CAPTURE, 1'b0, DATA);
        expect_read("arm in the done state arms", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h1, 32'h3);

        // Re-arm while armed, then while capturing
        setup_capture(3, 3, 1'b0);
        arm();
        first_start = last_request_n;
        wait_state(2, 5.0, reached);
        wait_us(60.0);
        setup_capture(2, 3, 1'b0);
        if (!planted("no-rearm")) command(ARM);
        wait_state(3, 600.0, reached);
        check("re-armed capture done", reached, $sformatf("status 0x%08h", last_data));
        read_start(capture_start);
        check("re-arm during a capture starts a new one", capture_start > first_start + 2000,
              $sformatf("start %0d after a dropped start %0d", capture_start, first_start));
        read_words("re-armed capture takes the current values", 3, 2, capture_start, 0, WORDS);
    endtask

    // Abort in every state
    task automatic case_capture_abort();
        bit reached;
        setup_capture(0, 3, 1'b1, station_n + 100 * TPS);
        arm();
        if (!planted("no-abort")) command(ABORT);
        expect_read("abort while armed returns to idle", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0, 32'h3);
        setup_capture(0, 2, 1'b0);
        arm();
        wait_state(2, 5.0, reached);
        if (!planted("no-abort")) command(ABORT);
        wait_us(1.0);
        expect_read("abort while capturing returns to idle", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0, 32'h3);
        expect_error("data refused after an abort", BLOCK_CAPTURE, 1'b0, DATA);
        full_capture("capture after the aborts", 1, 3, 1'b0);
        if (!planted("no-abort")) command(ABORT);
        expect_read("abort in the done state returns to idle", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0, 32'h3);
        expect_error("data of a done capture refused after an abort", BLOCK_CAPTURE, 1'b0, DATA);
    endtask

    // Timed triggers that never come
    task automatic case_capture_never();
        bit reached;
        setup_capture(0, 3, 1'b1, station_n - TPS);
        if (planted("no-fault")) setup_capture(0, 3, 1'b1, station_n + 2000);
        arm();
        wait_us(300.0);
        expect_read("trigger time in the past never fires", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h1, 32'h3);
        write(BLOCK_CAPTURE, TRIGGER_SECONDS, time_seconds + 1);
        write(BLOCK_CAPTURE, TRIGGER_TICKS, planted("no-fault") ? TPS - 1 : TPS);
        arm();
        wait_us(2.2 * SECOND_US);
        expect_read("tick beyond the second never fires", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h1, 32'h3);
        command(planted("no-trigger") ? 32'h6 : TRIGGER);
        wait_state(3, 600.0, reached);
        check("a trigger command still starts it", reached, $sformatf("status 0x%08h", last_data));
    endtask

    // Domain resets during a capture and a read-out
    task automatic hold_bb(input real us);
        if (!planted("no-reset")) bb_hold = 1'b1;
        wait_us(us);
        bb_hold = 1'b0;
    endtask

    task automatic case_capture_bb_reset();
        bit     reached;
        int     cycles;
        longint issued;

        // Reset while capturing a stream
        setup_capture(1, 2, 1'b0);
        arm();
        wait_state(2, 5.0, reached);
        wait_us(50.0);
        if (!planted("no-reset")) bb_hold = 1'b1;
        wait_sys(5);
        expect_read("clk_bb reset ends a capture, bit 4 set", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h10, 32'h13);
        expect_read("summary shows a capture ended by a reset", BLOCK_CONTROL, ALARM_SUMMARY, 32'h2, 32'h2);

        // A command cannot cross while clk_bb is in reset
        arm();
        cycles = last_cycles;
        check("arm refused while clk_bb is in reset", last_ack && last_err && cycles <= 100,
              $sformatf("%s after %0d cycles", pick(last_err, "rb_err", "done"), cycles));
        expect_read("state unchanged by the refused arm", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h10, 32'h13);

        // Arm in the first cycle after the reset ends
        setup_capture(3, 3, 1'b0);
        bb_hold = 1'b0;
        wait (!rst_bb);
        arm();
        issued = last_request_n;
        check("arm in the first cycle after the clk_bb reset ends", last_ack && !last_err,
              pick(last_err, "rb_err", "done"));
        wait_state(3, 600.0, reached);
        check("capture after the clk_bb reset done", reached, $sformatf("status 0x%08h", last_data));
        expect_read("next arm clears bit 4", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h3, 32'h13);
        read_start(capture_start);
        read_words("capture after the clk_bb reset equals its source", 3, 3, capture_start, 0, WORDS);

        // Reset while armed
        setup_capture(0, 3, 1'b1, station_n + 100 * TPS);
        arm();
        hold_bb(2.0);
        wait (!rst_bb);
        expect_read("clk_bb reset ends an armed capture, bit 4 set", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h10, 32'h13);

        // Reset during a read-out
        full_capture("capture ahead of the clk_bb reset", 0, 3, 1'b0);
        write(BLOCK_CAPTURE, READ_ADDRESS, 32'h0);
        read_words("read-out before the clk_bb reset", 3, 0, capture_start, 0, 3000);
        if (planted("wrong-reset")) sys_hold = 1'b1;
        if (!planted("no-reset")) bb_hold = 1'b1;
        read_words("read-out during the clk_bb reset", 3, 0, capture_start, 3000, 200);
        bb_hold = 1'b0;
        sys_hold = 1'b0;
        wait (!rst_bb);
        read_words("clk_bb reset leaves a read-out unchanged", 3, 0, capture_start, 3200, WORDS - 3200);
        expect_read("state still done after the clk_bb reset", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h3, 32'h13);
    endtask

    task automatic case_capture_sys_reset();
        bit reached;

        // Reset while capturing a stream, through DOMAIN_HOLD bit 1
        setup_capture(2, 2, 1'b1, station_n + 500);
        write(BLOCK_CAPTURE, READ_ADDRESS, 32'd77);
        arm();
        wait_state(2, 50.0, reached);
        check("stream capture running", reached, $sformatf("status 0x%08h", last_data));
        if (!planted("no-reset")) begin
            write(BLOCK_CONTROL, DOMAIN_HOLD, 32'h2);
            wait (rst_sys);
        end
        wait (!rst_sys);
        read(BLOCK_CAPTURE, CAPTURE_STATUS);
        check("access in the first cycle after the clk_sys reset ends", last_ack && !last_err && last_data == 32'h0,
              $sformatf("status 0x%08h%s", last_data, pick(last_err, " with rb_err", "")));
        expect_read("capture control back to its reset value", BLOCK_CAPTURE, CAPTURE_CONTROL, 32'h0);
        expect_read("trigger seconds back to its reset value", BLOCK_CAPTURE, TRIGGER_SECONDS, 32'h0);
        expect_read("trigger ticks back to its reset value", BLOCK_CAPTURE, TRIGGER_TICKS, 32'h0);
        expect_read("read address back to its reset value", BLOCK_CAPTURE, READ_ADDRESS, 32'h0);
        expect_error("data refused after a clk_sys reset", BLOCK_CAPTURE, 1'b0, planted("shift-read") ? DATA_HIGH : DATA);
        wait_us(20.0);
        expect_read("capture stays idle after the clk_sys reset", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0);
        full_capture("capture after the clk_sys reset", 1, 3, 1'b0);

        // Reset during a read-out
        write(BLOCK_CAPTURE, READ_ADDRESS, 32'h0);
        read_words("read-out before the clk_sys reset", 3, 1, capture_start, 0, 1000);
        if (!planted("no-reset")) begin
            write(BLOCK_CONTROL, DOMAIN_HOLD, 32'h2);
            wait (rst_sys);
        end
        wait (!rst_sys);
        expect_read("clk_sys reset ends a read-out", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h0);
        expect_error("data refused after a clk_sys reset during a read-out", BLOCK_CAPTURE, 1'b0, DATA);
        full_capture("capture after the second clk_sys reset", 2, 1, 1'b0);
    endtask

    // Refused accesses of the capture block
    task automatic case_capture_errors();
        logic [31:0] bad_commands[4] = '{32'h0, 32'h3, 32'h6, 32'h7};
        logic [7:0]  read_only[5] = '{CAPTURE_STATUS, START_SECONDS, START_TICKS, DATA, DATA_HIGH};
        logic [7:0]  unmapped[4] = '{8'h0C, 8'h2C, 8'h80, 8'hFC};
        bit          reached;
        full_capture("capture ahead of the refused accesses", 0, 3, 1'b0);

        // Read address limits
        write(BLOCK_CAPTURE, READ_ADDRESS, 32'd100);
        expect_error("read address of 12,288 refused", BLOCK_CAPTURE, 1'b1, READ_ADDRESS,
                     planted("no-fault") ? 32'd12287 : 32'd12288);
        expect_read("read address unchanged by the refused write", BLOCK_CAPTURE, READ_ADDRESS, 32'd100);
        write(BLOCK_CAPTURE, READ_ADDRESS, 32'd12287);
        read_words("last word readable", 3, 0, capture_start, WORDS - 1, 1);
        expect_read("read address wraps after the last word", BLOCK_CAPTURE, READ_ADDRESS, 32'h0);

        // Commands with other than one bit
        foreach (bad_commands[i])
            expect_error("command with other than one bit refused", BLOCK_CAPTURE, 1'b1, CAPTURE_COMMAND,
                         planted("no-fault") ? ABORT : bad_commands[i]);
        expect_read("command register reads 0", BLOCK_CAPTURE, planted("shift-read") ? CAPTURE_STATUS : CAPTURE_COMMAND,
                    32'h0);
        expect_read("state unchanged by refused commands", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h3, 32'h3);

        // Read-only and unmapped offsets
        foreach (read_only[i])
            expect_error("write to a read-only capture offset refused", BLOCK_CAPTURE, 1'b1,
                         read_only[i], 32'h1);
        foreach (unmapped[i]) begin
            expect_error("read of an unmapped capture offset refused", BLOCK_CAPTURE, 1'b0, unmapped[i]);
            expect_error("write of an unmapped capture offset refused", BLOCK_CAPTURE, 1'b1,
                         unmapped[i], 32'h1);
        end

        // A command that cannot cross while clk_bb is stopped
        if (!planted("no-fault")) bb_run = 1'b0;
        wait_us(1.0);
        arm();
        check("arm refused while clk_bb is stopped", last_ack && last_err && last_cycles <= 100,
              $sformatf("%s after %0d cycles", pick(last_err, "rb_err", "done"), last_cycles));
        bb_run = 1'b1;
        wait_us(2.0);
        expect_read("refused arm never runs", BLOCK_CAPTURE, CAPTURE_STATUS, 32'h3);
        read_words("data still readable after the refused arm", 3, 0, capture_start, 0, 16);
    endtask

    // Case table
    task automatic run_case(input string name);
        int    index;
        string fault;

        // Stop the clocks that no capture needs, which saves most of the run
        if (name.substr(0, 6) == "capture") begin
            sclk_l_run = 1'b0;
            sclk_r_run = 1'b0;
            tx_run     = 1'b0;
            rxm_run    = 1'b0;
            rxb_run    = 1'b0;
        end

        if (!$value$plusargs("clock=%d", index)) index = 2;
        if (!$value$plusargs("fault=%s", fault)) fault = "stop";
        case (name)
            "control":                 case_control();
            "summary":                 case_summary();
            "clock":                   case_clock(index, fault);
            "clock-ppm":               case_clock_ppm();
            "pll-r":                   case_pll("r");
            "pll-l":                   case_pll("l");
            "pll-s":                   case_pll("s");
            "pps-absent":              case_pps_absent();
            "pps-counts":              case_pps_counts();
            "pps-qualified":           case_pps_qualified();
            "pps-reset":               case_pps_reset();
            "clear-bb-stopped":        case_clear_bb_stopped();
            "clear-meet":              case_clear_meet();
            "capture-fm":              case_capture_stream(0, 1'b1);
            "capture-sb":              case_capture_stream(1, 1'b0);
            "capture-comb":            case_capture_stream(2, 1'b1);
            "capture-if-once":         case_capture_stream(3, 1'b0);
            "capture-if-time":         case_capture_stream(3, 1'b1);
            "capture-trigger":         case_capture_trigger();
            "capture-meet":            case_capture_meet();
            "capture-readout-trigger": case_capture_readout_trigger();
            "capture-rearm":           case_capture_rearm();
            "capture-abort":           case_capture_abort();
            "capture-never":           case_capture_never();
            "capture-bb-reset":        case_capture_bb_reset();
            "capture-sys-reset":       case_capture_sys_reset();
            "capture-errors":          case_capture_errors();
            default:                   check("case is known", 1'b0, name);
        endcase
    endtask
