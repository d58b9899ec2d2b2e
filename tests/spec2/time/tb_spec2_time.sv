// Station time base bench
`timescale 1ns / 1ps
`default_nettype none

module tb_spec2_time;

    localparam int TPS = 7680;
    localparam int SYS_TPS = TPS * 625 / 384;
    localparam real REF_HALF = 4.069;
    localparam real REF_PERIOD = 2.0 * REF_HALF;
    localparam real SECOND = 2.0 * TPS * REF_PERIOD;

    // Case settings
    string  case_name;
    string  expected_failures;
    integer seed;
    real    pps_offset;

    // Reference, oscillator and PPS
    // The reference counts on while the board input is off, as the site
    // reference does when only the fanout to the FPGA is lost.
    reg     ref_phase = 1'b0;
    reg     ref_enable = 1'b1;
    reg     osc = 1'b0;
    reg     pps = 1'b0;
    reg     hold_bb = 1'b0;
    reg     hold_sys = 1'b0;
    integer ref_edges = 0;
    wire    ref_clock = ref_phase & ref_enable;

    always #(REF_HALF) ref_phase = !ref_phase;
    always #20.0 osc = !osc;
    always @(posedge ref_phase) ref_edges = ref_edges + 1;

    // Rising edge n of the reference, counted from 1
    function automatic real ref_rise(input integer edge_number);
        ref_rise = REF_HALF + (edge_number - 1) * REF_PERIOD;
    endfunction

    // Clocks, resets and the clk_bb phase of sclk_r
    wire clk_bb, clk_det, eclk_r, sclk_r, eclk_l, sclk_l, clk_sys, clk_tx, clk_tx90;
    wire pll_r_locked, pll_l_locked, pll_s_locked;
    wire eclk_r_stop, sclk_r_div_reset, sclk_r_ready, phase_lost_r;
    wire rst_clocks_r, rst_clocks_l, rst_sys_por, rst_bb, rst_sys, rst_sclk_l, rst_sclk_r;
    wire rst_tx, rst_rx_main, rst_rx_backup;
    wire [7:0] attempts_r;

    clock_core u_clocks (
        .ref_a (ref_clock), .ref_b (ref_clock), .osc_25m (osc),
        .clk_bb (clk_bb), .clk_det (clk_det), .eclk_r (eclk_r), .sclk_r (sclk_r), .pll_r_locked (pll_r_locked),
        .eclk_r_stop (eclk_r_stop), .sclk_r_div_reset (sclk_r_div_reset),
        .eclk_l (eclk_l), .sclk_l (sclk_l), .pll_l_locked (pll_l_locked), .eclk_l_stop (1'b0),
        .sclk_l_div_reset (1'b1),
        .clk_sys (clk_sys), .clk_tx (clk_tx), .clk_tx90 (clk_tx90), .pll_s_locked (pll_s_locked)
    );

    reset_control u_resets (
        .clk_bb (clk_bb), .clk_sys (clk_sys), .sclk_l (sclk_l), .sclk_r (sclk_r), .clk_tx (clk_tx),
        .rxc_main (clk_tx), .rxc_backup (clk_tx),
        .pll_r_locked (pll_r_locked), .pll_l_locked (pll_l_locked), .pll_s_locked (pll_s_locked),
        .sclk_l_ready (1'b0), .sclk_r_ready (sclk_r_ready),
        .hold_bb (hold_bb), .hold_sys (hold_sys), .hold_sclk_l (1'b0), .hold_sclk_r (1'b0), .hold_tx (1'b0),
        .hold_rx_main (1'b0), .hold_rx_backup (1'b0),
        .rst_clocks_r (rst_clocks_r), .rst_clocks_l (rst_clocks_l), .rst_sys_por (rst_sys_por),
        .rst_bb (rst_bb), .rst_sys (rst_sys), .rst_sclk_l (rst_sclk_l), .rst_sclk_r (rst_sclk_r),
        .rst_tx (rst_tx), .rst_rx_main (rst_rx_main), .rst_rx_backup (rst_rx_backup)
    );

    edge_startup u_startup (
        .clk_bb (clk_bb), .rst (rst_clocks_r), .clk_det (clk_det), .sclk (sclk_r),
        .eclk_stop (eclk_r_stop), .div_reset (sclk_r_div_reset), .ready (sclk_r_ready),
        .attempts (attempts_r), .phase_lost (phase_lost_r)
    );

    reg bb_toggle = 1'b0;
    always @(posedge clk_bb) bb_toggle <= !bb_toggle;

    wire [31:0] time_seconds;
    wire [25:0] time_ticks;
    wire [5:0]  time_phase;
    wire        time_start;
    wire [31:0] time_start_seconds;
    wire        time_running;
    wire        time_free_run;
    wire        bb_parity_odd;
    wire        sclk_start, sclk_bb_phase, sclk_parity_odd, sclk_phase_error;

    sclk_phase u_phase (
        .clk_bb (clk_bb), .rst_bb (rst_bb), .tick_low (time_ticks[1:0]), .bb_toggle (bb_toggle),
        .restart (time_start), .sclk (sclk_r), .rst_sclk (rst_sclk_r), .bb_parity_odd (bb_parity_odd),
        .sclk_start (sclk_start), .sclk_bb_phase (sclk_bb_phase), .sclk_parity_odd (sclk_parity_odd),
        .phase_error (sclk_phase_error)
    );

    // Units under test
    wire       pps_edge;
    wire [2:0] pps_ticks_ago;
    wire       pps_parity_odd;
    wire [2:0] pps_position;

    pps_capture u_capture (
        .pps_in (pps), .eclk_r (eclk_r), .sclk_r (sclk_r), .cell_reset (sclk_r_div_reset),
        .rst_sclk_r (rst_sclk_r), .sclk_bb_phase (sclk_bb_phase), .clk_bb (clk_bb), .rst_bb (rst_bb),
        .pps_edge (pps_edge), .pps_ticks_ago (pps_ticks_ago), .pps_parity_odd (pps_parity_odd),
        .pps_position (pps_position)
    );

    wire        rearm, free_run_enable, label_write, keep_valid, keep_past_half, report_valid;
    wire [7:0]  free_run_timeout;
    wire [31:0] label_seconds, keep_seconds, report_seconds;
    wire [1:0]  state, agree;
    wire        label_pending, parity_changed;
    wire [31:0] edge_seconds;
    wire [7:0]  edge_offset, good, stray, missed;
    wire [2:0]  edge_position;

    time_base #(.TICKS_PER_SECOND(TPS)) u_time_base (
        .clk_bb (clk_bb), .rst_bb (rst_bb),
        .pps_edge (pps_edge), .pps_ticks_ago (pps_ticks_ago), .pps_parity_odd (pps_parity_odd),
        .pps_position (pps_position), .rearm (rearm), .free_run_enable (free_run_enable),
        .free_run_timeout (free_run_timeout), .label_write (label_write), .label_seconds (label_seconds),
        .keep_valid (keep_valid), .keep_seconds (keep_seconds), .keep_past_half (keep_past_half),
        .time_seconds (time_seconds), .time_ticks (time_ticks), .time_phase (time_phase),
        .time_start (time_start), .time_start_seconds (time_start_seconds), .time_running (time_running),
        .time_free_run (time_free_run), .bb_parity_odd (bb_parity_odd),
        .report_valid (report_valid), .report_seconds (report_seconds),
        .status_state (state), .status_agree (agree), .status_label_pending (label_pending),
        .status_parity_changed (parity_changed), .status_edge_seconds (edge_seconds),
        .status_edge_offset (edge_offset), .status_edge_position (edge_position), .status_good (good),
        .status_stray (stray), .status_missed (missed)
    );

    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [7:0]  rb_addr = 8'h00;
    reg  [31:0] rb_wdata = 32'h0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        rb_err;

    time_regs #(.SYS_TICKS_PER_SECOND(SYS_TPS)) u_regs (
        .clk_sys (clk_sys), .rst_sys (rst_sys),
        .rb_req (rb_req), .rb_we (rb_we), .rb_addr (rb_addr), .rb_wdata (rb_wdata),
        .rb_ack (rb_ack), .rb_rdata (rb_rdata), .rb_err (rb_err),
        .clk_bb (clk_bb), .rst_bb (rst_bb),
        .bb_rearm (rearm), .bb_free_run_enable (free_run_enable), .bb_free_run_timeout (free_run_timeout),
        .bb_label_write (label_write), .bb_label_seconds (label_seconds),
        .bb_keep_valid (keep_valid), .bb_keep_seconds (keep_seconds), .bb_keep_past_half (keep_past_half),
        .bb_report_valid (report_valid), .bb_report_seconds (report_seconds),
        .bb_state (state), .bb_agree (agree), .bb_running (time_running), .bb_free_run (time_free_run),
        .bb_parity_odd (bb_parity_odd), .bb_parity_changed (parity_changed), .bb_label_pending (label_pending),
        .bb_start_seconds (time_start_seconds), .bb_edge_seconds (edge_seconds), .bb_edge_offset (edge_offset),
        .bb_edge_position (edge_position), .bb_good (good), .bb_stray (stray), .bb_missed (missed)
    );

    // Check tally with expected failures
    integer passed = 0;
    integer failed = 0;
    integer expected_seen = 0;

    function automatic bit listed(input string name);
        string full;
        full = {",", expected_failures, ","};
        listed = 1'b0;
        for (int i = 0; i + name.len() + 2 <= full.len(); i++)
            if (full.substr(i, i + name.len() + 1) == {",", name, ","})
                listed = 1'b1;
    endfunction

    task automatic check(input bit good_result, input string name, input string detail);
        if (good_result) begin
            passed++;
        end else if (listed(name)) begin
            $display("xfail %s.%s %s", case_name, name, detail);
            expected_seen++;
        end else begin
            failed++;
            $display("FAIL %s.%s %s", case_name, name, detail);
        end
    endtask

    // Register access, offsets within the time block
    integer access_cycles;

    task automatic bus(input bit write, input [7:0] address, input [31:0] data, output [31:0] read_data,
                       output bit error);
        integer cycles;
        @(negedge clk_sys);
        rb_req = 1'b1;
        rb_we = write;
        rb_addr = address;
        rb_wdata = data;
        cycles = 0;
        do begin
            @(negedge clk_sys);
            cycles++;
        end while (!rb_ack && cycles < 400);
        access_cycles = cycles;
        read_data = rb_rdata;
        error = rb_err;
        rb_req = 1'b0;
        if (cycles >= 400)
            check(1'b0, "bus_answered", $sformatf("offset 0x%02h", address));
    endtask

    task automatic write_register(input [7:0] address, input [31:0] data, output bit error);
        reg [31:0] ignored;
        bus(1'b1, address, data, ignored, error);
    endtask

    task automatic read_register(input [7:0] address, output [31:0] value);
        bit error;
        bus(1'b0, address, 32'h0, value, error);
        check(!error, "read_no_error", $sformatf("offset 0x%02h", address));
    endtask

    // PPS source on the reference grid
    // Second k of the site starts at reference edge grid + 2 TPS k + 2 shift,
    // and its PPS edge comes pps_offset after that edge.
    integer grid = 0;
    integer pps_shift = 0;
    integer pps_count = 0;
    bit     pps_enable = 1'b0;
    integer skip_from = -1;
    integer skip_to = -1;
    integer early_index = -1;
    integer early_ticks = 0;
    bit     glitches = 1'b0;
    integer glitch_count = 0;
    integer glitch_state = 1;

    function automatic integer site_edge(input integer second_number);
        site_edge = grid + 2 * TPS * second_number + 2 * pps_shift;
    endfunction

    initial begin : pps_source
        integer target;
        wait (grid > 0);
        forever begin
            target = site_edge(pps_count);
            if (pps_count == early_index)
                target = target - 2 * early_ticks;
            wait (ref_edges >= target);
            #(pps_offset);
            if (pps_enable && !(pps_count >= skip_from && pps_count <= skip_to)) begin
                pps = 1'b1;
                #(SECOND * 0.1);
                pps = 1'b0;
            end
            if (glitches) begin
                glitch_state = glitch_state * 1103515245 + 12345;
                #(SECOND * (0.15 + ((glitch_state >>> 8) & 32'hffff) / 65536.0 * 0.6));
                pps = 1'b1;
                #(40.0);
                pps = 1'b0;
                glitch_count++;
            end
            pps_count = pps_count + 1;
        end
    end

    // Station time monitor
    // Each clk_bb cycle is judged at its falling edge, where the outputs of the
    // rising edge that began it are settled.
    real    cycle_start;
    bit     have_previous = 1'b0;
    reg [31:0] previous_seconds;
    reg [25:0] previous_ticks;
    bit     previous_running = 1'b0;
    integer jumps = 0;
    integer phase_errors = 0;
    integer starts = 0;
    integer start_errors = 0;
    real    start_time;
    reg [31:0] start_seconds;
    integer zeros = 0;
    integer zero_misaligned = 0;
    integer label_errors = 0;
    bit     check_alignment = 1'b1;
    bit     plant_parity = 1'b0;
    bit     check_labels = 1'b0;
    integer label_base = 0;
    integer parity_seen [2];
    real    worst_alignment = 0.0;
    integer running_drops = 0;

    always @(posedge clk_bb) cycle_start = $realtime;

    always @(negedge clk_bb) begin
        if (time_running) begin
            // Check that running time counts on by one tick
            if (have_previous && previous_running) begin
                if (previous_ticks == TPS - 1) begin
                    if (time_ticks != 0 || time_seconds != previous_seconds + 1)
                        jumps++;
                end else if (time_ticks != previous_ticks + 1 || time_seconds != previous_seconds) begin
                    jumps++;
                end
            end
            if (time_phase != 6'((time_seconds * TPS + time_ticks) % 64))
                phase_errors++;

            // Check tick zero against the reference edge after the PPS
            if (time_ticks == 0) begin
                real nominal;
                real want;
                integer second_number;
                zeros++;
                parity_seen[bb_parity_odd]++;
                second_number = $rtoi((cycle_start - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
                nominal = ref_rise(site_edge(second_number) + 1);
                want = nominal - ((bb_parity_odd ^ plant_parity) ? REF_PERIOD : 0.0);
                if (check_alignment) begin
                    if (cycle_start - want > worst_alignment || want - cycle_start > worst_alignment)
                        worst_alignment = (cycle_start > want) ? cycle_start - want : want - cycle_start;
                    if (cycle_start - want > 0.05 || want - cycle_start > 0.05)
                        zero_misaligned++;
                end
                if (check_labels && time_seconds != label_base + second_number)
                    label_errors++;
            end
        end
        if (previous_running && !time_running)
            running_drops++;
        if (time_start) begin
            $display("time: start at %0.1f us, PPS second %0d, S0 %0d, parity %0d, free run %0d",
                     cycle_start / 1000.0, $rtoi((cycle_start - ref_rise(site_edge(0) + 1)) / SECOND + 0.5),
                     time_seconds, bb_parity_odd, time_free_run);
            starts++;
            start_time = cycle_start;
            start_seconds = time_seconds;
            if (time_ticks != 0 || !time_running || time_start_seconds != time_seconds)
                start_errors++;
        end
        have_previous = 1'b1;
        previous_seconds = time_seconds;
        previous_ticks = time_ticks;
        previous_running = time_running;
    end

    // Wait whole site seconds measured from the first PPS edge
    task automatic wait_until_second(input real second_number);
        real target;
        target = ref_rise(grid) + second_number * SECOND;
        if ($realtime < target)
            #(target - $realtime);
    endtask

    function automatic integer site_second_now();
        site_second_now = $rtoi($floor(($realtime - ref_rise(grid)) / SECOND));
    endfunction

    // Write a label for the next PPS edge half a second ahead of it
    task automatic label_next_second(input integer label, output integer labelled_second);
        bit error;
        integer now_second;
        now_second = $rtoi(($realtime - ref_rise(grid)) / SECOND + 1.0);
        wait_until_second(now_second - 0.5);
        labelled_second = now_second;
        write_register(8'h08, label, error);
        check(!error, "label_write_accepted", "");
    endtask

    // Common cases
    reg [31:0] value;
    bit        error;
    integer    labelled;
    integer    count_before;
    integer    missed_before;
    integer    stray_before;
    integer    good_before;

    task automatic start_normally(input integer label);
        wait (!rst_bb && !rst_sys);
        #(2000.0);
        grid = ref_edges + 2 * TPS * 8 / 10;
        pps_enable = 1'b1;
        label_next_second(label, labelled);
        label_base = label - labelled;
        check_labels = 1'b1;
    endtask

    task automatic expect_start(input integer start_second, input integer start_label);
        wait_until_second(start_second + 0.6);
        check(starts == 1, "one_start", $sformatf("%0d starts", starts));
        check(start_errors == 0, "start_pulse_at_n0", "");
        if (starts >= 1) begin
            integer second_number;
            second_number = $rtoi((start_time - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
            check(second_number == start_second, "start_after_three_edges",
                  $sformatf("started at second %0d of the PPS, expected %0d", second_number, start_second));
            check(start_seconds == start_label, "start_label",
                  $sformatf("S0 %0d, expected %0d", start_seconds, start_label));
        end
    endtask

    task automatic summary_checks();
        check(jumps == 0, "time_never_jumps", $sformatf("%0d jumps", jumps));
        check(phase_errors == 0, "time_phase_is_n_mod_64", $sformatf("%0d cycles", phase_errors));
        check(zero_misaligned == 0, "tick_zero_on_reference_edge",
              $sformatf("%0d of %0d tick zeros off, worst %0.3f ns", zero_misaligned, zeros, worst_alignment));
        check(label_errors == 0, "second_labels", $sformatf("%0d of %0d tick zeros", label_errors, zeros));
        $display("time: %0d tick zeros, parity odd %0d even %0d, worst alignment %0.3f ns", zeros,
                 parity_seen[1], parity_seen[0], worst_alignment);
    endtask

    // Cases
    initial begin
        integer position;
        integer hold_second;
        parity_seen[0] = 0;
        parity_seen[1] = 0;
        if (!$value$plusargs("case=%s", case_name))
            case_name = "normal";
        if (!$value$plusargs("seed=%d", seed))
            seed = 1;
        if (!$value$plusargs("xfail=%s", expected_failures))
            expected_failures = "";
        pps_offset = 1.5 + ((seed * 1733) % 5100) / 1000.0;
        if (case_name == "window_early")
            pps_offset = 1.5;
        if (case_name == "window_late")
            pps_offset = 6.6;
        $display("case %s seed %0d, PPS %0.3f ns after the reference edge", case_name, seed, pps_offset);

        // Check the register block in the first cycle after rst_sys
        wait (pll_s_locked);
        if (rst_sys)
            @(negedge rst_sys);
        read_register(8'h00, value);
        check(value == 32'h0000_0502, "reset_time_control", $sformatf("0x%08h", value));
        check(access_cycles <= 256, "answer_within_256_cycles", $sformatf("%0d cycles", access_cycles));
        for (int offset = 8'h08; offset <= 8'h1C; offset += 4) begin
            read_register(8'(offset), value);
            check(value == 0, "reset_value_zero", $sformatf("offset 0x%02h reads 0x%08h", offset, value));
        end

        if (case_name == "normal" || case_name == "window_early" || case_name == "window_late" ||
            case_name == "planted") begin
            start_normally(1000);

            // Expect the wrong second on purpose to show that labels are checked
            if (case_name == "planted") begin
                label_base = label_base + 1;
                plant_parity = 1'b1;
            end
            $display("time: PPS running, label 1000 for second %0d", labelled);
            wait_until_second(1.3);
            read_register(8'h04, value);
            check(value[1:0] == 0 && !value[4], "searching_after_one_edge", $sformatf("TIME_STATUS 0x%03h", value));
            expect_start(3, 1003);
            read_register(8'h04, value);
            check(value[1:0] == 2 && value[4] && !value[5] && value[9], "status_running",
                  $sformatf("TIME_STATUS 0x%03h", value));
            check(value[6] == bb_parity_odd, "status_parity", $sformatf("TIME_STATUS 0x%03h", value));
            read_register(8'h10, value);
            check(value == 1003, "start_seconds_register", $sformatf("%0d", value));
            wait_until_second(6.5);
            read_register(8'h14, value);
            check(value == 1006, "edge_seconds_register", $sformatf("%0d", value));
            read_register(8'h0C, value);
            check(value == 1006, "kept_seconds_register", $sformatf("%0d", value));
            read_register(8'h18, value);
            position = 0;
            while (position * REF_PERIOD / 4.0 < pps_offset)
                position++;
            check(value[7:0] == 0 && value[9:8] == 2'(position % 4), "pps_offset_register",
                  $sformatf("0x%03h with the edge %0.3f ns after the reference, sample %0d", value, pps_offset,
                            position % 4));
            read_register(8'h1C, value);
            check(value[15:8] == 0 && value[23:16] == 0 && value[7:0] >= 3 && value[7:0] <= 7, "pps_counts",
                  $sformatf("good %0d stray %0d missing %0d", value[7:0], value[15:8], value[23:16]));
            write_register(8'h08, 32'd5000, error);
            check(error, "label_refused_on_air", "");
            read_register(8'h08, value);
            check(value == 1000, "label_unchanged_on_air", $sformatf("%0d", value));
            wait_until_second(9.5);

        end else if (case_name == "glitch") begin
            glitches = 1'b1;
            start_normally(20);
            expect_start(3, 23);
            wait_until_second(4.05);
            read_register(8'h1C, value);
            count_before = glitch_count;
            stray_before = value[15:8];
            good_before = value[7:0];
            wait_until_second(10.05);
            read_register(8'h1C, value);
            check(value[15:8] - stray_before == glitch_count - count_before, "glitches_counted_stray",
                  $sformatf("stray %0d for %0d glitches", value[15:8] - stray_before, glitch_count - count_before));
            check(value[7:0] - good_before == 6, "true_edges_good", $sformatf("%0d", value[7:0] - good_before));
            check(value[23:16] == 0, "none_missing", $sformatf("%0d", value[23:16]));

        end else if (case_name == "missing") begin
            start_normally(77);
            expect_start(3, 80);
            skip_from = 6;
            skip_to = 8;
            wait_until_second(5.5);
            read_register(8'h1C, value);
            missed_before = value[23:16];
            wait_until_second(11.5);
            read_register(8'h1C, value);
            check(value[23:16] - missed_before == 3, "three_missing_counted",
                  $sformatf("%0d", value[23:16] - missed_before));
            check(starts == 1 && running_drops == 0, "flywheel_keeps_running", "");

        end else if (case_name == "early") begin
            start_normally(500);
            expect_start(3, 503);
            early_index = 6;
            early_ticks = 1;
            wait_until_second(6.5);
            read_register(8'h18, value);
            check(value[7:0] == 8'hFF, "one_tick_early_offset", $sformatf("TIME_PPS_OFFSET 0x%03h", value));
            read_register(8'h1C, value);
            good_before = value[7:0];
            check(value[15:8] == 0 && value[23:16] == 0, "one_tick_early_is_good",
                  $sformatf("stray %0d missing %0d", value[15:8], value[23:16]));
            wait_until_second(7.2);
            early_index = 9;
            early_ticks = 40;
            wait_until_second(10.5);
            read_register(8'h1C, value);
            check(value[15:8] == 1 && value[23:16] == 1, "forty_ticks_early_stray_and_missing",
                  $sformatf("stray %0d missing %0d", value[15:8], value[23:16]));
            check(starts == 1 && running_drops == 0, "no_step", "");

        end else if (case_name == "window") begin
            integer shifts [4];
            integer is_good [4];
            shifts = '{2, -2, 3, -3};
            is_good = '{1, 1, 0, 0};
            start_normally(100);
            expect_start(3, 103);
            for (int n = 0; n < 4; n++) begin
                // Set the shift before the source schedules the edge, then take the counts after the edge before it
                wait_until_second(3.9 + 2 * n);
                early_index = 5 + 2 * n;
                early_ticks = shifts[n];
                wait_until_second(4.05 + 2 * n);
                read_register(8'h1C, value);
                good_before = value[7:0];
                stray_before = value[15:8];
                missed_before = value[23:16];
                wait_until_second(5.5 + 2 * n);
                read_register(8'h1C, value);
                if (is_good[n]) begin
                    check(value[7:0] - good_before == 1 && value[15:8] == stray_before, "two_ticks_off_is_good",
                          $sformatf("edge %0d ticks early: good +%0d stray +%0d", shifts[n], value[7:0] - good_before,
                                    value[15:8] - stray_before));
                    read_register(8'h18, value);
                    check(value[7:0] == 8'(-shifts[n]), "two_ticks_off_offset",
                          $sformatf("edge %0d ticks early: TIME_PPS_OFFSET 0x%03h", shifts[n], value));
                end else begin
                    check(value[15:8] - stray_before == 1 && value[23:16] - missed_before == 1 &&
                          value[7:0] == good_before, "three_ticks_off_is_stray",
                          $sformatf("edge %0d ticks early: good +%0d stray +%0d missing +%0d", shifts[n],
                                    value[7:0] - good_before, value[15:8] - stray_before,
                                    value[23:16] - missed_before));
                end
            end
            check(starts == 1 && running_drops == 0, "no_step", "");

        end else if (case_name == "rearm") begin
            start_normally(300);
            expect_start(3, 303);
            pps_shift = 100;
            check_alignment = 1'b0;
            wait_until_second(9.5);
            read_register(8'h1C, value);
            check(value[23:16] >= 3 && value[15:8] >= 3, "shifted_edges_ignored",
                  $sformatf("stray %0d missing %0d", value[15:8], value[23:16]));
            check(starts == 1 && running_drops == 0, "not_stepped_before_rearm", "");

            // Re-arm and align to the shifted grid, keeping the second count
            check_alignment = 1'b0;
            check_labels = 1'b0;
            write_register(8'h00, 32'h0000_0503, error);
            check(!error, "rearm_accepted", "");
            #(2000.0);
            check(!time_running, "rearm_drops_running", "");
            read_register(8'h00, value);
            check(value[0] == 0, "rearm_bit_reads_zero", $sformatf("0x%08h", value));
            wait_until_second(10.0);
            check_alignment = 1'b1;
            check_labels = 1'b1;
            wait_until_second(14.6);
            check(starts == 2, "new_start_after_rearm", $sformatf("%0d starts", starts));
            if (starts == 2) begin
                integer second_number;
                second_number = $rtoi((start_time - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
                check(start_seconds == label_base + second_number, "rearm_start_label",
                      $sformatf("S0 %0d at second %0d", start_seconds, second_number));
                check(second_number == 13, "rearm_start_after_three_edges", $sformatf("second %0d", second_number));
            end

        end else if (case_name == "rearm_late") begin
            // Lose the PPS for 258 s and bring it back moved, so the gap count
            // has stopped when the re-arm searches
            start_normally(300);
            expect_start(3, 303);
            pps_shift = 100;
            skip_from = 5;
            skip_to = 262;
            check_alignment = 1'b0;
            wait_until_second(263.5);
            check(starts == 1 && running_drops == 0, "not_stepped_before_rearm", "");
            check_labels = 1'b0;
            write_register(8'h00, 32'h0000_0503, error);
            check(!error, "rearm_accepted", "");
            wait_until_second(264.0);
            check_alignment = 1'b1;
            check_labels = 1'b1;
            wait_until_second(267.6);
            check(starts == 2, "new_start_after_rearm", $sformatf("%0d starts", starts));
            if (starts == 2) begin
                integer second_number;
                second_number = $rtoi((start_time - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
                check(start_seconds == label_base + second_number, "rearm_late_start_label",
                      $sformatf("S0 %0d at second %0d, expected %0d", start_seconds, second_number,
                                label_base + second_number));
            end

        end else if (case_name == "rearm_label") begin
            start_normally(700);
            expect_start(3, 703);
            wait_until_second(4.3);
            check_alignment = 1'b0;
            check_labels = 1'b0;
            write_register(8'h00, 32'h0000_0503, error);
            label_next_second(2000, labelled);
            label_base = 2000 - labelled;
            check_alignment = 1'b1;
            check_labels = 1'b1;
            wait_until_second(labelled + 3.6);
            check(starts == 2, "new_start_after_rearm", $sformatf("%0d starts", starts));
            if (starts == 2) begin
                integer second_number;
                second_number = $rtoi((start_time - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
                check(start_seconds == label_base + second_number, "rearm_written_label",
                      $sformatf("S0 %0d at second %0d, expected %0d", start_seconds, second_number,
                                label_base + second_number));
            end

        end else if (case_name == "freerun" || case_name == "freerun_timeout") begin
            integer timeout;
            timeout = case_name == "freerun" ? 5 : 2;
            wait (!rst_bb && !rst_sys);
            if (timeout != 5) begin
                write_register(8'h00, {16'h0, 8'(timeout), 8'h02}, error);
            end
            write_register(8'h08, 32'd4242, error);
            check_alignment = 1'b0;
            #(SECOND * (timeout - 0.2));
            check(starts == 0, "no_start_before_timeout", $sformatf("%0d starts", starts));
            #(SECOND * 1.4);
            check(starts == 1 && time_free_run, "free_run_start_after_timeout",
                  $sformatf("%0d starts, free run %0d", starts, time_free_run));
            check(start_seconds == 4242, "free_run_label", $sformatf("S0 %0d", start_seconds));
            check(!bb_parity_odd, "free_run_parity_clear", "");
            read_register(8'h04, value);
            check(value[4] && value[5] && !value[6], "free_run_status", $sformatf("TIME_STATUS 0x%03h", value));
            write_register(8'h08, 32'd1, error);
            check(error, "label_refused_in_free_run", "");

            // Let a PPS appear: no step and no alignment until a re-arm
            grid = ref_edges + 400;
            pps_enable = 1'b1;
            #(SECOND * 4.5);
            read_register(8'h04, value);
            check(value[4] && value[5], "free_run_status_with_pps", $sformatf("TIME_STATUS 0x%03h", value));
            check(starts == 1 && running_drops == 0 && time_free_run, "free_run_kept_with_pps", "");

        end else if (case_name == "freerun_off") begin
            wait (!rst_bb && !rst_sys);
            write_register(8'h00, 32'h0000_0500, error);
            check_alignment = 1'b0;
            #(SECOND * 8.0);
            check(starts == 0 && !time_running, "no_free_run_when_disabled", $sformatf("%0d starts", starts));

        end else if (case_name == "refloss") begin
            start_normally(9000);
            expect_start(3, 9003);
            wait_until_second(5.3);
            $display("time: reference off for 10.3 s");
            ref_enable = 1'b0;
            #(SECOND * 0.1);
            read_register(8'h04, value);
            check(!value[9], "copies_stale_without_clk_bb", $sformatf("TIME_STATUS 0x%03h", value));
            #(SECOND * 4.0);
            read_register(8'h0C, value);
            check(value == label_base + site_second_now(), "second_count_kept_during_loss",
                  $sformatf("%0d, expected %0d", value, label_base + site_second_now()));
            #(SECOND * 6.2);
            ref_enable = 1'b1;
            $display("time: reference back");
            wait_until_second(21.6);
            check(starts == 2, "restart_after_loss", $sformatf("%0d starts", starts));
            read_register(8'h04, value);
            check(value[9] && value[4], "copies_fresh_again", $sformatf("TIME_STATUS 0x%03h", value));
            if (starts == 2) begin
                integer second_number;
                second_number = $rtoi((start_time - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
                check(start_seconds == label_base + second_number, "restart_label_from_keeper",
                      $sformatf("S0 %0d at second %0d, expected %0d", start_seconds, second_number,
                                label_base + second_number));
            end

        end else if (case_name == "bbreset") begin
            start_normally(60);
            expect_start(3, 63);
            wait_until_second(5.4);
            $display("time: rst_bb alone for 1 us");
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            @(negedge rst_bb);
            read_register(8'h04, value);
            check(access_cycles <= 256, "first_cycle_access_after_rst_bb", $sformatf("%0d cycles", access_cycles));
            wait_until_second(10.6);
            check(starts == 2, "restart_after_rst_bb", $sformatf("%0d starts", starts));
            if (starts == 2) begin
                integer second_number;
                second_number = $rtoi((start_time - ref_rise(site_edge(0) + 1)) / SECOND + 0.5);
                check(start_seconds == label_base + second_number, "restart_label_after_rst_bb",
                      $sformatf("S0 %0d at second %0d, expected %0d", start_seconds, second_number,
                                label_base + second_number));
            end

        end else if (case_name == "sysreset") begin
            start_normally(40);
            expect_start(3, 43);
            wait_until_second(5.4);
            $display("time: rst_sys alone for 1 us");
            hold_sys = 1'b1;
            #(1000.0);
            hold_sys = 1'b0;
            @(negedge rst_sys);
            read_register(8'h00, value);
            check(access_cycles <= 256 && value == 32'h0502, "first_cycle_access_after_rst_sys",
                  $sformatf("%0d cycles, TIME_CONTROL 0x%08h", access_cycles, value));
            wait_until_second(8.5);
            read_register(8'h0C, value);
            check(value == 48, "kept_seconds_relearned", $sformatf("%0d", value));
            check(starts == 1 && running_drops == 0, "air_time_untouched_by_rst_sys", "");

        end else begin
            check(1'b0, "known_case", case_name);
        end

        summary_checks();
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Give up on a hung case
    initial begin
        string name;
        if (!$value$plusargs("case=%s", name))
            name = "normal";
        #(SECOND * ((name == "rearm_late") ? 280.0 : 30.0));
        $display("FAIL %s.time_out", case_name);
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

`default_nettype wire
