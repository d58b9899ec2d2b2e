// Time base testbench
`timescale 1ns / 1ps
`default_nettype none

module tb_time #(
    // Ticks in the short second, lowered for the case that runs for minutes
    parameter int TPS = 8192
);

    localparam int SYS_TPS = TPS * 625 / 384;
    localparam real REF_PERIOD = 1000.0 / 122.88;

    // Stimulus settings
    string  case_name;
    integer seed;
    integer random_state;
    real    pps_offset;

    // Reference, oscillator and PPS
    // The reference keeps counting while it is switched off, as the site
    // reference and PPS do when only the board input is lost.
    reg     ref_phase = 1'b0;
    reg     osc = 1'b0;
    reg     ref_enable = 1'b1;
    reg     pps = 1'b0;
    reg     hold_bb = 1'b0;
    reg     hold_sys = 1'b0;
    reg     hold_sclk_l = 1'b0;
    reg     hold_sclk_r = 1'b0;
    integer ref_edges = 0;
    real    ref_first = -1.0;
    real    ref_period = REF_PERIOD;
    real    second = 2.0 * TPS * REF_PERIOD;
    wire    ref_clock = ref_phase & ref_enable;

    always #(REF_PERIOD / 2.0) ref_phase = !ref_phase;
    always #20.0 osc = !osc;

    // Measure the simulated reference period, which the time precision rounds
    // Counting starts at edge 10, since a simulator may report an edge at time 0.
    always @(posedge ref_phase) begin
        ref_edges = ref_edges + 1;
        if (ref_edges == 10)
            ref_first = $realtime;
        if (ref_edges == 1010) begin
            ref_period = ($realtime - ref_first) / 1000.0;
            second = 2.0 * TPS * ref_period;
        end
    end

    function automatic real ref_time(input integer edge_number);
        ref_time = ref_first + (edge_number - 10) * ref_period;
    endfunction

    // Clocks and resets
    wire clk_bb, clk_det, eclk_r, sclk_r, eclk_l, sclk_l, clk_sys, clk_tx, clk_tx90;
    wire pll_r_locked, pll_l_locked, pll_s_locked;
    wire eclk_r_stop, sclk_r_div_reset, eclk_l_stop, sclk_l_div_reset;
    wire rst_clocks_r, rst_clocks_l, rst_sys_por, rst_bb, rst_sys, rst_sclk_l, rst_sclk_r;
    wire rst_bb_sync;
    wire rst_tx, rst_rx_main, rst_rx_backup;
    wire sclk_r_ready, sclk_l_ready;
    wire [7:0] attempts_r, attempts_l;
    wire phase_lost_r, phase_lost_l;

    clock_core u_clock_core (
        .ref_a (ref_clock), .ref_b (ref_clock), .osc_25m (osc),
        .clk_bb (clk_bb), .clk_det (clk_det), .eclk_r (eclk_r), .sclk_r (sclk_r), .pll_r_locked (pll_r_locked),
        .eclk_r_stop (eclk_r_stop), .sclk_r_div_reset (sclk_r_div_reset),
        .eclk_l (eclk_l), .sclk_l (sclk_l), .pll_l_locked (pll_l_locked), .eclk_l_stop (eclk_l_stop),
        .sclk_l_div_reset (sclk_l_div_reset),
        .clk_sys (clk_sys), .clk_tx (clk_tx), .clk_tx90 (clk_tx90), .pll_s_locked (pll_s_locked)
    );

    reset_control u_reset_control (
        .clk_bb (clk_bb), .clk_sys (clk_sys), .sclk_l (sclk_l), .sclk_r (sclk_r), .clk_tx (clk_tx),
        .rxc_main (clk_tx), .rxc_backup (clk_tx),
        .pll_r_locked (pll_r_locked), .pll_l_locked (pll_l_locked), .pll_s_locked (pll_s_locked),
        .sclk_l_ready (sclk_l_ready), .sclk_r_ready (sclk_r_ready),
        .hold_bb (hold_bb), .hold_sys (hold_sys), .hold_sclk_l (hold_sclk_l), .hold_sclk_r (hold_sclk_r), .hold_tx (1'b0),
        .hold_rx_main (1'b0), .hold_rx_backup (1'b0),
        .rst_clocks_r (rst_clocks_r), .rst_clocks_l (rst_clocks_l), .rst_sys_por (rst_sys_por),
        .rst_bb (rst_bb), .rst_bb_sync (rst_bb_sync), .rst_sys (rst_sys),
        .rst_sclk_l (rst_sclk_l), .rst_sclk_r (rst_sclk_r),
        .rst_tx (rst_tx), .rst_rx_main (rst_rx_main), .rst_rx_backup (rst_rx_backup)
    );

    edge_startup u_startup_r (
        .clk_bb (clk_bb), .rst (rst_clocks_r), .clk_det (clk_det), .sclk (sclk_r),
        .eclk_stop (eclk_r_stop), .div_reset (sclk_r_div_reset), .ready (sclk_r_ready),
        .attempts (attempts_r), .phase_lost (phase_lost_r)
    );

    edge_startup u_startup_l (
        .clk_bb (clk_bb), .rst (rst_clocks_l), .clk_det (clk_det), .sclk (sclk_l),
        .eclk_stop (eclk_l_stop), .div_reset (sclk_l_div_reset), .ready (sclk_l_ready),
        .attempts (attempts_l), .phase_lost (phase_lost_l)
    );

    // Time base under test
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

    sclk_phase u_phase_r (
        .clk_bb (clk_bb), .rst_bb (rst_bb), .tick_low (time_ticks[1:0]), .bb_toggle (bb_toggle), .restart (time_start),
        .sclk (sclk_r), .rst_sclk (rst_sclk_r), .bb_parity_odd (bb_parity_odd),
        .sclk_start (sclk_start), .sclk_bb_phase (sclk_bb_phase), .sclk_parity_odd (sclk_parity_odd),
        .phase_error (sclk_phase_error)
    );

    wire       pps_edge;
    wire [2:0] pps_ticks_ago;
    wire       pps_parity_odd;
    wire [2:0] pps_position;

    pps_capture u_pps_capture (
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

    wire [2:0]  start_copies;
    wire [2:0]  running_copies;

    time_base #(.TICKS_PER_SECOND(TPS), .COPIES(3)) u_time_base (
        .clk_bb (clk_bb), .rst_bb (rst_bb),
        .pps_edge (pps_edge), .pps_ticks_ago (pps_ticks_ago), .pps_parity_odd (pps_parity_odd),
        .pps_position (pps_position), .rearm (rearm), .free_run_enable (free_run_enable), .free_run_timeout (free_run_timeout),
        .label_write (label_write), .label_seconds (label_seconds),
        .keep_valid (keep_valid), .keep_seconds (keep_seconds), .keep_past_half (keep_past_half),
        .time_seconds (time_seconds), .time_ticks (time_ticks), .time_phase (time_phase),
        .time_start (time_start), .time_start_seconds (time_start_seconds), .time_running (time_running),
        .time_free_run (time_free_run), .bb_parity_odd (bb_parity_odd),
        .start_copies (start_copies), .running_copies (running_copies),
        .report_valid (report_valid), .report_seconds (report_seconds),
        .status_state (state), .status_agree (agree), .status_label_pending (label_pending),
        .status_parity_changed (parity_changed), .status_edge_seconds (edge_seconds),
        .status_edge_offset (edge_offset), .status_edge_position (edge_position), .status_good (good), .status_stray (stray), .status_missed (missed)
    );

    reg         rb_req = 1'b0;
    reg         rb_we = 1'b0;
    reg  [7:0]  rb_addr = 8'h00;
    reg  [31:0] rb_wdata = 32'h0;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        rb_err;

    time_regs #(.SYS_TICKS_PER_SECOND(SYS_TPS)) u_time_regs (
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
        .bb_start_seconds (time_start_seconds), .bb_edge_seconds (edge_seconds), .bb_edge_offset (edge_offset), .bb_edge_position (edge_position),
        .bb_good (good), .bb_stray (stray), .bb_missed (missed)
    );

    // Three-stage resets of the sclk sides, for comparison with the copies
    wire rst_sclk_r_three;
    wire rst_sclk_l_three;
    wire sclk_r_cause = !pll_r_locked || !sclk_r_ready || hold_sclk_r;
    wire sclk_l_cause = !pll_l_locked || !sclk_l_ready || hold_sclk_l;

    reset_sync u_sclk_r_three (.clk(sclk_r), .arst(sclk_r_cause), .rst(rst_sclk_r_three));
    reset_sync u_sclk_l_three (.clk(sclk_l), .arst(sclk_l_cause), .rst(rst_sclk_l_three));

    // Watch each edge-aligned reset copy
    bit copy_watch = 1'b0;

    reset_copy_watch u_watch_bb (.clk(clk_bb), .cause(!pll_r_locked || hold_bb), .copy(rst_bb_sync),
                                 .reference(rst_bb), .enable(copy_watch));
    reset_copy_watch u_watch_sclk_r (.clk(sclk_r), .cause(sclk_r_cause), .copy(rst_sclk_r),
                                     .reference(rst_sclk_r_three), .enable(copy_watch));
    reset_copy_watch u_watch_sclk_l (.clk(sclk_l), .cause(sclk_l_cause), .copy(rst_sclk_l),
                                     .reference(rst_sclk_l_three), .enable(copy_watch));

    wire resets_quiet = !rst_bb && !rst_bb_sync && !rst_sys && !rst_sclk_r && !rst_sclk_r_three &&
                        !rst_sclk_l && !rst_sclk_l_three;

    // Watch the PPS group that clk_bb reads
    // It may change only on the sclk_r edges between clk_bb edges, which are
    // those that sample sclk_bb_phase high.
    bit     group_watch = 1'b0;
    real    phase_edge_time = -1.0;
    integer group_changes = 0;
    integer group_bad = 0;
    integer group_clears = 0;

    always @(posedge sclk_r)
        if (sclk_bb_phase) phase_edge_time = $realtime;

    always @(u_pps_capture.group or u_pps_capture.group_live or u_pps_capture.group_seq)
        if (group_watch) begin
            group_changes++;
            if (!u_pps_capture.group_live) group_clears++;
            if ($realtime - phase_edge_time > 0.01) begin
                group_bad++;
                if (group_bad < 4)
                    $display("time: PPS group changed to %b (live %b) %0.3f ns after the last sclk_r edge between clk_bb edges",
                             u_pps_capture.group, u_pps_capture.group_live, $realtime - phase_edge_time);
            end
        end

    // Count the PPS edges reported to clk_bb
    integer pps_edge_count = 0;

    always @(posedge clk_bb)
        if (pps_edge) pps_edge_count++;

    // Checks
    integer passed = 0;
    integer failed = 0;

    task automatic check(input bit condition, input string what);
        if (condition) begin
            passed++;
            $display("time: PASS %s", what);
        end else begin
            failed++;
            $display("time: FAIL %s", what);
        end
    endtask

    // Register access
    task automatic rb_access(input bit write, input [7:0] address, input [31:0] data,
                             output [31:0] read_data, output bit error);
        @(posedge clk_sys);
        rb_req <= 1'b1;
        rb_we <= write;
        rb_addr <= address;
        rb_wdata <= data;
        do @(posedge clk_sys); while (!rb_ack);
        read_data = rb_rdata;
        error = rb_err;
        rb_req <= 1'b0;
        @(posedge clk_sys);
    endtask

    task automatic rb_write(input [7:0] address, input [31:0] data, output bit error);
        reg [31:0] ignored;
        rb_access(1'b1, address, data, ignored, error);
    endtask

    // PPS generator on the reference grid
    // Edge k leaves pps_offset after reference edge grid_edge + 2 TPS k plus
    // any shift, so a shift of one tick moves it by two reference periods.
    integer grid_edge = 0;
    real    grid_start = 0.0;
    integer pps_count = 0;
    integer pps_skip_from = -1;
    integer pps_skip_to = -1;
    integer pps_early_index = -1;
    integer pps_early_ticks = 0;
    integer pps_shift_ticks = 0;
    bit     pps_enable = 1'b1;
    bit     glitches = 1'b0;
    real    pps_reference [0:255];

    initial begin : pps_source
        integer nominal;
        integer target;
        wait (grid_edge > 0);
        forever begin
            nominal = grid_edge + 2 * TPS * pps_count + 2 * pps_shift_ticks;
            target = nominal;
            if (pps_count == pps_early_index)
                target = nominal - 2 * pps_early_ticks;
            pps_reference[pps_count % 256] = ref_time(nominal);
            wait (ref_edges >= target);
            #(pps_offset);
            if (pps_enable && !(pps_count >= pps_skip_from && pps_count <= pps_skip_to)) begin
                pps = 1'b1;
                #(second * 0.15);
                pps = 1'b0;
            end
            if (glitches) begin
                random_state = random_state * 1103515245 + 12345;
                #(second * (0.05 + ((random_state >>> 8) & 32'hffff) / 65536.0 * 0.7));
                pps = 1'b1;
                #(40.0);
                pps = 1'b0;
            end
            pps_count = pps_count + 1;
        end
    end

    // Find the PPS edge that a tick zero belongs to
    function automatic integer pps_index_at(input real when);
        pps_index_at = $rtoi((when - grid_start) / second + 0.5);
    endfunction

    // Watch every tick zero of a running time base
    integer tick_zero_count = 0;
    integer tick_zero_bad = 0;
    integer label_bad = 0;
    integer label_base = 0;
    integer label_edge = 0;
    bit     free_run_expected = 1'b0;
    bit     check_labels = 1'b0;
    bit     check_alignment = 1'b1;
    integer parity_seen [2];
    real    last_alignment;

    always @(posedge clk_bb) begin
        #0.001;
        if (time_running && time_ticks == 0 && !time_free_run && check_alignment) begin
            integer index;
            real    edge_zero;
            real    aligned;
            index = pps_index_at($realtime);
            edge_zero = pps_reference[index % 256] + ref_period;
            aligned = ($realtime - 0.001) + (bb_parity_odd ? ref_period : 0.0);
            last_alignment = aligned - edge_zero;
            tick_zero_count++;
            if (aligned - edge_zero > 0.05 || aligned - edge_zero < -0.05) begin
                tick_zero_bad++;
                if (tick_zero_bad < 4)
                    $display("time: tick zero of second %0d is %0.3f ns from the reference edge after the PPS",
                             index, aligned - edge_zero);
            end
            if (check_labels && time_seconds != label_base + index - label_edge) begin
                label_bad++;
                if (label_bad < 4)
                    $display("time: second %0d labelled %0d, expected %0d", index, time_seconds,
                             label_base + index - label_edge);
            end
        end
    end

    // Running time never jumps
    integer step_count = 0;
    reg     running_last = 1'b0;
    reg [31:0] seconds_last;
    reg [25:0] ticks_last;

    always @(posedge clk_bb) begin
        if (running_last && time_running) begin
            if (!((time_ticks == ticks_last + 1 && time_seconds == seconds_last) ||
                  (time_ticks == 0 && ticks_last == TPS - 1 && time_seconds == seconds_last + 1)))
                step_count++;
        end
        running_last <= time_running;
        seconds_last <= time_seconds;
        ticks_last <= time_ticks;
    end

    // Compare the flag copies with the flags in every cycle
    integer copy_bad = 0;
    integer copy_starts = 0;

    always @(posedge clk_bb) begin
        #0.001;
        if (start_copies != {3{time_start}} || running_copies != {3{time_running}}) begin
            copy_bad++;
            if (copy_bad < 4)
                $display("time: copies start %b running %b against start %b running %b", start_copies,
                         running_copies, time_start, time_running);
        end
        if (start_copies[2]) copy_starts++;
    end

    // Count start strobes and check the second each one starts
    integer start_count = 0;
    integer start_label_bad = 0;

    always @(posedge clk_bb) begin
        #0.001;
        if (time_start) begin
            start_count++;
            if (check_labels && time_start_seconds != label_base + pps_index_at($realtime) - label_edge) begin
                start_label_bad++;
                $display("time: start at second %0d labelled %0d, expected %0d", pps_index_at($realtime),
                         time_start_seconds, label_base + pps_index_at($realtime) - label_edge);
            end
        end
    end

    // Wait for whole seconds of the PPS grid
    task automatic wait_seconds(input real count);
        #(count * second);
    endtask

    // Wait for a point of the PPS second, as a fraction after its edge
    task automatic wait_phase(input real from, input real to);
        wait ($realtime > grid_start + (pps_index_at($realtime) + from) * second &&
              $realtime < grid_start + (pps_index_at($realtime) + to) * second);
    endtask

    // Label the next PPS edge from the middle of a second
    task automatic label_next(input integer value);
        bit error;
        wait ($realtime > grid_start + (pps_index_at($realtime) + 0.3) * second &&
              $realtime < grid_start + (pps_index_at($realtime) + 0.45) * second);
        label_base = value;
        label_edge = pps_index_at($realtime) + 1;
        rb_write(8'h08, value, error);
        check(!error, $sformatf("label %0d accepted while not on air", value));
    endtask

    // Start in free-run on a written label with no PPS and a timeout of 0
    real free_run_time;

    task automatic free_run_from(input integer value);
        bit error;
        pps_enable = 1'b0;
        rb_write(8'h08, value, error);
        check(!error, $sformatf("label %0d accepted while not on air", value));
        rb_write(8'h00, 32'h0000_0002, error);
        wait (start_count == 1);
        free_run_time = $realtime;
        check(time_free_run && time_start_seconds == value,
              $sformatf("free-run start at second %0d, expected %0d", time_start_seconds, value));
    endtask

    // Wait for the next start and check its second, also through TIME_START_SECONDS
    task automatic check_restart(input integer count, input integer expected, input string what);
        bit error;
        reg [31:0] value;
        wait (start_count == count);
        check(time_free_run && time_start_seconds == expected,
              $sformatf("%s, second %0d, expected %0d", what, time_start_seconds, expected));
        #(2000.0);
        rb_access(1'b0, 8'h10, 0, value, error);
        check(!error && value == expected, $sformatf("TIME_START_SECONDS reads %0d", value));
    endtask

    // Raise or drop one cause of the domain resets
    // A PLL lock drop is made by forcing the LOCK output of the model, so the
    // clocks keep running and the drop can be placed anywhere in a period.
    task automatic set_cause(input string cause, input bit level);
        case (cause)
            "hold_bb": hold_bb = level;
            "hold_sys": hold_sys = level;
            "hold_sclk_r": hold_sclk_r = level;
            "hold_sclk_l": hold_sclk_l = level;
            "pll_r": if (level) force u_clock_core.u_pll_r.LOCK = 1'b0; else release u_clock_core.u_pll_r.LOCK;
            "pll_s": if (level) force u_clock_core.u_pll_s.LOCK = 1'b0; else release u_clock_core.u_pll_s.LOCK;
            "pll_l": if (level) force u_clock_core.u_pll_l.LOCK = 1'b0; else release u_clock_core.u_pll_l.LOCK;
            default: check(1'b0, $sformatf("unknown reset cause %s", cause));
        endcase
    endtask

    // Sweep one cause over the period of the clock it is placed against
    task automatic sweep_cause(input string cause, input integer steps, input real length);
        real period;
        period = (cause == "hold_sys" || cause == "pll_s") ? 10.0 :
                 (cause == "hold_bb" || cause == "pll_r") ? 2.0 * ref_period : ref_period;
        $display("time: sweeping %s over %0.3f ns in %0d steps", cause, period, steps);
        for (int step = 0; step < steps; step++) begin
            if (cause == "hold_sys" || cause == "pll_s") @(posedge clk_sys);
            else if (cause == "hold_bb" || cause == "pll_r") @(posedge clk_bb);
            else if (cause == "hold_sclk_r") @(posedge sclk_r);
            else @(posedge sclk_l);
            #((step + 0.5) * period / steps);
            set_cause(cause, 1'b1);
            #(length);
            set_cause(cause, 1'b0);
            wait (resets_quiet);
            #(200.0);
        end
    endtask

    // Report one reset copy
    task automatic check_copy(input string name, input integer causes, input integer asserts, input integer releases,
                              input integer off_edge, input integer wrong_assert, input integer wrong_release);
        check(asserts > 0 && causes == asserts && releases == asserts,
              $sformatf("%s asserted once for each of %0d causes (%0d asserts, %0d releases)", name, causes,
                        asserts, releases));
        check(off_edge == 0, $sformatf("%s changes on its own clock edges only (%0d changes off an edge)",
                                       name, off_edge));
        check(wrong_assert == 0, $sformatf("%s asserts on the second or third edge after its cause (%0d not)",
                                           name, wrong_assert));
        check(wrong_release == 0, $sformatf("%s releases with its three-stage reset (%0d apart)", name,
                                            wrong_release));
    endtask

    // Sweep rst_sclk_r against the PPS group, in one clk_bb period
    task automatic sweep_group(input real shift);
        real period;
        period = 2.0 * ref_period;
        if (pps) $display("time: sweeping DOMAIN_HOLD bit 3 over %0.3f ns with the PPS high", period);
        else     $display("time: sweeping DOMAIN_HOLD bit 3 over %0.3f ns with the PPS low", period);
        for (int step = 0; step < 32; step++) begin
            @(posedge clk_bb);
            #((step + shift) * period / 32);
            hold_sclk_r = 1'b1;
            #(20.0);
            hold_sclk_r = 1'b0;
            wait (!rst_sclk_r);
            #(150.0);
        end
    endtask

    // Time base counts before a disturbance
    reg [7:0] good_before, stray_before, missed_before;

    task automatic note_counts();
        good_before = good;
        stray_before = stray;
        missed_before = missed;
    endtask

    task automatic check_edges_after(input string what);
        check(time_running && good != good_before && stray == stray_before && missed == missed_before &&
              edge_offset == 8'h00,
              $sformatf("PPS edges right after %s (good %0d to %0d, stray %0d to %0d, missed %0d to %0d, offset %0d)",
                        what, good_before, good, stray_before, stray, missed_before, missed, edge_offset));
    endtask

    initial begin
        bit error;
        reg [31:0] value;

        if (!$value$plusargs("case=%s", case_name))
            case_name = "normal";
        if (!$value$plusargs("ecp5_seed=%d", seed))
            seed = 1;
        random_state = seed * 7 + 11;
        pps_offset = 1.5 + (($random(random_state) & 32'h7fff_ffff) % 5100) / 1000.0;
        parity_seen[0] = 0;
        parity_seen[1] = 0;
        $display("time: case %s, seed %0d, PPS %0.3f ns after its reference edge", case_name, seed, pps_offset);

        // Start the PPS grid once the clocks run
        wait (pll_s_locked && pll_r_locked && ref_edges > 1010);
        grid_edge = ref_edges + TPS / 2;
        grid_start = ref_time(grid_edge);
        wait (!rst_sys);
        rb_write(8'h00, 32'h0000_0202, error);

        if (case_name == "normal") begin
            label_next(1000);
            check_labels = 1'b1;
            wait_seconds(6.0);
            check(time_running && !time_free_run, "running on the PPS after three agreeing edges");
            check(start_count == 1, "one start strobe");
            check(start_label_bad == 0, "start second follows the label");
            check(good >= 3 && stray == 0 && missed == 0, $sformatf("edge counts good %0d stray %0d missed %0d",
                  good, stray, missed));
        end else if (case_name == "glitch") begin
            glitches = 1'b1;
            label_next(50);
            check_labels = 1'b1;
            wait_seconds(8.0);
            check(time_running && !time_free_run, "running on the true edges despite glitches");
            check(stray > 0, $sformatf("glitches counted as stray (%0d)", stray));
        end else if (case_name == "missing") begin
            label_next(7);
            check_labels = 1'b1;
            wait_seconds(6.0);
            pps_skip_from = pps_count;
            pps_skip_to = pps_count + 2;
            wait_seconds(6.0);
            check(time_running, "flywheel through three missing edges");
            check(missed >= 3, $sformatf("missing edges counted (%0d)", missed));
        end else if (case_name == "early") begin
            label_next(300);
            check_labels = 1'b1;
            wait_seconds(6.0);
            pps_early_ticks = 1;
            pps_early_index = pps_count + 1;
            wait_seconds(2.0);
            pps_early_ticks = 40;
            pps_early_index = pps_count + 1;
            wait_seconds(3.0);
            check(time_running, "running through an early edge");
            check(stray == 1, $sformatf("edge 40 ticks early counted as stray (%0d)", stray));
            check(edge_offset == 8'h00, "last edge back on time");
        end else if (case_name == "rearm") begin
            label_next(20);
            check_labels = 1'b1;
            wait_seconds(6.0);
            pps_shift_ticks = 100;
            check_alignment = 1'b0;
            wait_seconds(3.0);
            check(time_running && stray >= 2, $sformatf("shifted PPS ignored on air (%0d stray)", stray));
            check_labels = 1'b0;
            rb_write(8'h00, 32'h0000_0203, error);
            check(!error, "re-arm written");
            wait (!time_running);
            #(1000.0);
            check_alignment = 1'b1;
            label_next(500);
            check_labels = 1'b1;
            wait_seconds(7.0);
            check(time_running && start_count == 2, "running again on the shifted PPS after re-arm");
        end else if (case_name == "freerun") begin
            pps_enable = 1'b0;
            rb_write(8'h00, 32'h0000_0202, error);
            rb_write(8'h08, 32'd4242, error);
            check(!error, "free-run time written");
            wait_seconds(5.0);
            check(time_running && time_free_run, "free-run start after the PPS timeout");
            check(time_start_seconds == 4242, $sformatf("free-run start second %0d", time_start_seconds));
            rb_access(1'b0, 8'h04, 0, value, error);
            check(value[5] && value[4], "status shows free-run");
            check(!bb_parity_odd && !value[6], "free-run start without the parity delay");
            rb_write(8'h08, 32'd1, error);
            check(error, "label refused on air");

            // Reset clk_sys alone and read the free-run setting back
            hold_sys = 1'b1;
            #(2000.0);
            hold_sys = 1'b0;
            wait (!rst_sys);
            #(200.0);
            rb_access(1'b0, 8'h00, 0, value, error);
            check(!error && value == 32'h0000_0202, $sformatf("free-run setting kept through rst_sys, read 0x%08h", value));
        end else if (case_name == "refloss") begin
            label_next(9000);
            check_labels = 1'b1;
            wait_seconds(6.0);
            ref_enable = 1'b0;
            wait_seconds(10.3);
            ref_enable = 1'b1;
            wait_seconds(7.0);
            check(time_running && start_count == 2, "restarted after 10 s without the reference");
            check(start_label_bad == 0, "second count kept through the loss");
        end else if (case_name == "bbreset") begin
            label_next(77);
            check_labels = 1'b1;
            wait_seconds(6.3);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait_seconds(6.0);
            check(time_running && start_count == 2, "restarted after a clk_bb reset alone");
            check(start_label_bad == 0, "second count kept through the reset");
        end else if (case_name == "bbreset_nosys") begin
            // Hold clk_sys in reset, as a stopped oscillator does, so no
            // keeper count reaches clk_bb after its reset
            label_next(88);
            check_labels = 1'b1;
            wait_seconds(6.3);
            hold_sys = 1'b1;
            #(2000.0);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait_seconds(6.0);
            check(!keep_valid, "no keeper count on clk_bb while clk_sys is held");
            check(time_running && start_count == 2, "restarted after a clk_bb reset while clk_sys is held");
            check(start_label_bad == 0, "own second count kept through the reset");
            hold_sys = 1'b0;
        end else if (case_name == "bbreset_then_sys") begin
            // Reset clk_bb on a reference glitch while clk_sys runs, then
            // stop the oscillator before the next edge, so the keeper's
            // copy on clk_bb stops at the glitch's half second
            label_next(66);
            check_labels = 1'b1;
            wait_seconds(6.0);
            wait_phase(0.08, 0.12);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait_phase(0.28, 0.32);
            check(keep_valid && !keep_past_half, "keeper copy on clk_bb renewed after the glitch");
            hold_sys = 1'b1;
            wait_seconds(6.0);
            check(!keep_valid, "keeper copy dropped once clk_sys is held");
            check(time_running && start_count == 2, "restarted after the glitch and the oscillator stop");
            check(start_label_bad == 0, "second count right after the glitch and the oscillator stop");
            hold_sys = 1'b0;
        end else if (case_name == "freerun_lost") begin
            // Lose the PPS with the oscillator, then glitch the reference,
            // so the free-run start has neither an edge nor the keeper
            label_next(400);
            check_labels = 1'b1;
            wait_seconds(6.0);
            wait_phase(0.2, 0.25);
            pps_enable = 1'b0;
            hold_sys = 1'b1;
            wait_seconds(1.0);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait_seconds(5.0);
            check(time_running && time_free_run && start_count == 2, "free-run start after the glitch");
            check(time_start_seconds > 400 && start_label_bad == 0,
                  $sformatf("free-run start labelled from the own count, second %0d", time_start_seconds));
            hold_sys = 1'b0;
        end else if (case_name == "freerun_long_loss") begin
            // Flywheel on air through a PPS loss longer than the 255 s of the
            // own count's seconds field, then lose the oscillator and glitch
            // the reference as in freerun_lost
            label_next(3000);
            check_labels = 1'b1;
            wait_seconds(6.0);
            wait_phase(0.2, 0.25);
            pps_enable = 1'b0;
            wait_seconds(260.0);
            check(time_running && !time_free_run, "flywheel on air through 260 s without the PPS");
            hold_sys = 1'b1;
            wait_seconds(1.0);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait_seconds(5.0);
            check(time_running && time_free_run && start_count == 2, "free-run start after the glitch");
            check(time_start_seconds > 3260 && start_label_bad == 0,
                  $sformatf("free-run start labelled from the own count, second %0d", time_start_seconds));
            hold_sys = 1'b0;
        end else if (case_name == "freerun_rearm") begin
            // Re-arm without a label 0.4 s into the first free-run second
            free_run_from(3144);
            wait (time_running && time_ticks >= TPS * 4 / 10);
            rb_write(8'h00, 32'h0000_0003, error);
            check(!error, "re-arm written");
            wait (!time_running);
            check_restart(2, 3145, "free-run start after the re-arm keeps the second count");
        end else if (case_name == "freerun_hold") begin
            // Hold clk_bb in reset for 10 to 50 us early in the first
            // free-run second, as DOMAIN_HOLD does, and end the hold before
            // the half second so the restart rounds to the next second
            integer hold_ns;
            random_state = random_state * 1103515245 + 12345;
            hold_ns = 10_000 + ((random_state >>> 8) & 32'hffff) % 40_001;
            free_run_from(3144);
            wait (time_running && time_ticks >= TPS / 32);
            $display("time: clk_bb held for %0d ns at tick %0d", hold_ns, time_ticks);
            hold_bb = 1'b1;
            #(hold_ns);
            hold_bb = 1'b0;
            check(!keep_valid, "no keeper count in the first free-run second");
            check_restart(2, 3145, "free-run start after the hold keeps the second count");
        end else if (case_name == "freerun_hold_nosys") begin
            // Free-run without a PPS ever, then stop the oscillator and
            // glitch the reference, so only the own count holds the second
            integer expected;
            free_run_from(3144);
            wait_seconds(3.0);
            wait (time_ticks >= TPS * 3 / 10 && time_ticks < TPS * 4 / 10);
            hold_sys = 1'b1;
            #(2000.0);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait (start_count == 2);
            expected = 3144 + $rtoi(($realtime - free_run_time) / second + 0.5);
            check(!keep_valid, "no keeper count on clk_bb while clk_sys is held");
            check(time_free_run && time_start_seconds == expected,
                  $sformatf("free-run start from the own count, second %0d, expected %0d",
                            time_start_seconds, expected));
            hold_sys = 1'b0;
        end else if (case_name == "freerun_relabel") begin
            // Leave the keeper a valid count from an earlier run and a
            // clk_bb reset, start on a new label, then re-arm in its first
            // second, before the keeper hears of the new label
            integer expected;
            free_run_from(3144);
            wait_seconds(2.0);
            wait (time_ticks >= TPS * 3 / 10 && time_ticks < TPS * 4 / 10);
            hold_bb = 1'b1;
            #(1000.0);
            hold_bb = 1'b0;
            wait (start_count == 2);
            expected = 3144 + $rtoi(($realtime - free_run_time) / second + 0.5);
            check(time_start_seconds == expected,
                  $sformatf("restart after the hold from the keeper, second %0d, expected %0d",
                            time_start_seconds, expected));
            rb_write(8'h00, 32'h0000_0001, error);
            wait (!time_running);
            #(5000.0);
            rb_write(8'h08, 32'd5000, error);
            check(!error, "label 5000 accepted while not on air");
            rb_write(8'h00, 32'h0000_0002, error);
            wait (start_count == 3);
            check(time_start_seconds == 5000, $sformatf("free-run start at second %0d, expected 5000",
                                                        time_start_seconds));
            wait (time_running && time_ticks >= TPS * 4 / 10);
            check(keep_valid, "keeper count valid on clk_bb");
            rb_write(8'h00, 32'h0000_0003, error);
            wait (!time_running);
            check_restart(4, 5001, "free-run start after the re-arm takes the new label's count");
        end else if (case_name == "freerun_relabel_hold") begin
            // Leave the keeper a valid count from an earlier run, start on a
            // new label, then hold clk_bb in reset early in its first second
            // with clk_sys running, so the keeper must already hold the label
            integer hold_ns;
            free_run_from(3144);
            wait_seconds(2.0);
            rb_write(8'h00, 32'h0000_0001, error);
            wait (!time_running);
            #(5000.0);
            rb_write(8'h08, 32'd5000, error);
            check(!error, "label 5000 accepted while not on air");
            rb_write(8'h00, 32'h0000_0002, error);
            wait (start_count == 2);
            check(time_start_seconds == 5000, $sformatf("free-run start at second %0d, expected 5000",
                                                        time_start_seconds));
            wait (time_running && time_ticks >= TPS / 32);
            random_state = random_state * 1103515245 + 12345;
            hold_ns = 10_000 + ((random_state >>> 8) & 32'hffff) % 40_001;
            $display("time: clk_bb held for %0d ns at tick %0d", hold_ns, time_ticks);
            hold_bb = 1'b1;
            #(hold_ns);
            hold_bb = 1'b0;
            check_restart(3, 5001, "free-run start after the hold takes the new label's count");
        end else if (case_name == "reset_copy_edges") begin
            // Sweep every cause of the edge-aligned resets over its clock
            // period, each step after the resets of the last have ended
            wait (resets_quiet);
            #(1000.0);
            copy_watch = 1'b1;
            sweep_cause("hold_bb", 32, 100.0);
            sweep_cause("pll_r", 64, 200.0);
            sweep_cause("hold_sclk_r", 32, 100.0);
            sweep_cause("hold_sclk_l", 32, 100.0);
            sweep_cause("pll_l", 32, 200.0);
            copy_watch = 1'b0;
            check_copy("rst_bb_sync", u_watch_bb.causes, u_watch_bb.asserts, u_watch_bb.releases,
                       u_watch_bb.off_edge, u_watch_bb.wrong_assert, u_watch_bb.wrong_release);
            check_copy("rst_sclk_r", u_watch_sclk_r.causes, u_watch_sclk_r.asserts, u_watch_sclk_r.releases,
                       u_watch_sclk_r.off_edge, u_watch_sclk_r.wrong_assert, u_watch_sclk_r.wrong_release);
            check_copy("rst_sclk_l", u_watch_sclk_l.causes, u_watch_sclk_l.asserts, u_watch_sclk_l.releases,
                       u_watch_sclk_l.off_edge, u_watch_sclk_l.wrong_assert, u_watch_sclk_l.wrong_release);
        end else if (case_name == "pps_group_reset_phase") begin
            // Reset the right sclk side on air at every phase of a clk_bb
            // period, once while the PPS is high and once while it is low
            label_next(600);
            check_labels = 1'b1;
            wait_seconds(6.0);
            check(time_running && !time_free_run, "running on the PPS before the sweep");
            note_counts();
            group_watch = 1'b1;
            wait_phase(0.02, 0.05);
            sweep_group(0.25);
            wait_phase(0.3, 0.35);
            sweep_group(0.75);
            group_watch = 1'b0;
            check(group_bad == 0 && group_changes > 0,
                  $sformatf("PPS group changed on sclk_r edges between clk_bb edges only (%0d of %0d changes not)",
                            group_bad, group_changes));
            check(group_clears == 64, $sformatf("PPS group cleared by each of 64 resets (%0d)", group_clears));
            wait_seconds(3.0);
            check_edges_after("the resets");
        end else if (case_name == "pps_sclk_stop") begin
            // Stop the right edge clock just after the group that holds a PPS
            // edge, and start it again 256 eclk_r periods later, so the sclk_r
            // phase is kept
            reg [7:0] group_value;
            reg [7:0] group_last;
            bit       found;
            integer   edges_before;
            integer   sclk_edges;
            integer   bb_edges;
            label_next(700);
            check_labels = 1'b1;
            wait_seconds(6.0);
            check(time_running && !time_free_run, "running on the PPS before the stop");
            note_counts();
            wait_phase(0.35, 0.45);
            edges_before = pps_edge_count;
            group_last = u_pps_capture.group;
            found = 1'b0;
            while (!found) begin
                @(posedge sclk_r);
                #0.001;
                group_value = u_pps_capture.group;
                if (group_value != group_last)
                    found = (group_value[7:1] & ~group_value[6:0]) != 7'd0 || (group_value[0] && !group_last[7]);
                group_last = group_value;
            end
            @(negedge u_clock_core.pll_r_op);
            $display("time: PPS edge in group %b, eclk_r and sclk_r stopped", group_value);
            force u_clock_core.u_eclksync_r.stopped = 1'b1;
            sclk_edges = u_watch_sclk_r.edges;
            bb_edges = u_watch_bb.edges;
            repeat (256) @(posedge u_clock_core.pll_r_op);
            #1.0;
            check(u_watch_sclk_r.edges == sclk_edges && u_watch_bb.edges - bb_edges >= 63,
                  $sformatf("sclk_r stopped for %0d clk_bb edges (%0d sclk_r edges)", u_watch_bb.edges - bb_edges,
                            u_watch_sclk_r.edges - sclk_edges));
            release u_clock_core.u_eclksync_r.stopped;
            $display("time: eclk_r and sclk_r started again");
            #(0.3 * second);
            check(pps_edge_count - edges_before == 1,
                  $sformatf("one PPS edge reported for the group held by the stopped sclk_r (%0d)",
                            pps_edge_count - edges_before));
            wait_seconds(3.0);
            check_edges_after("the stop");
        end else begin
            check(1'b0, $sformatf("unknown case %s", case_name));
        end

        // Skip the time base checks after the reset sweep, which restarts it
        // too often to let it start
        if (case_name != "reset_copy_edges") begin
            if (case_name.substr(0, 6) != "freerun" || case_name == "freerun_lost" ||
                case_name == "freerun_long_loss") begin
                check(tick_zero_count > 0 && tick_zero_bad == 0,
                      $sformatf("%0d tick zeros on the reference edge after the PPS (parity %0d, %0.3f ns)",
                                tick_zero_count, bb_parity_odd, last_alignment));
                check(label_bad == 0, "every second labelled as written");
            end
            check(step_count == 0, "time never stepped while running");
            check(copy_bad == 0 && copy_starts == start_count,
                  $sformatf("flag copies equal the flags (%0d cycles apart, %0d starts)", copy_bad, copy_starts));
            check(!parity_changed && !sclk_phase_error, "parity and sclk phase steady");
            check(strobe_bad == 0 && starts_strobed == starts_seen && starts_seen > 0,
                  $sformatf("gearbox strobe after each of %0d starts, %0d strobes, %0d off N mod 4 = 2",
                            starts_seen, strobe_count, strobe_bad));
        end
        $display("time: parity %0d, sequencer attempts %0d", bb_parity_odd, attempts_r);
        $display("%0d passed, %0d failed", passed, failed);
        $finish;
    end

    // Watch the gearbox strobes
    // Every strobe must start a tick with N mod 4 = 2, and one must follow
    // each time_start.
    int strobe_count = 0;
    int strobe_bad = 0;
    int starts_seen = 0;
    int starts_strobed = 0;
    bit strobe_owed = 1'b0;

    always @(posedge clk_bb)
        if (time_start) begin
            starts_seen++;
            strobe_owed = 1'b1;
        end

    always @(posedge sclk_r)
        if (sclk_start && !rst_sclk_r) begin
            strobe_count++;
            if (time_ticks[1:0] != 2'd2) strobe_bad++;
            if (strobe_owed) starts_strobed++;
            strobe_owed = 1'b0;
        end

    // Give up on a hung case
    initial begin
        string name;
        real   limit;

        limit = 60.0;
        if ($value$plusargs("case=%s", name) && name == "freerun_long_loss") limit = 300.0;
        #(limit * 2.0 * TPS * REF_PERIOD);
        $display("time: FAIL time-out");
        $display("%0d passed, %0d failed", passed, failed + 1);
        $finish;
    end

endmodule

// Reset copy watch
module reset_copy_watch (
    input wire clk,
    input wire cause,
    input wire copy,
    input wire reference,
    input wire enable
);

    real    edge_time = -1.0;
    real    copy_fall = -1.0;
    real    reference_fall = -1.0;
    integer edges = 0;
    integer cause_edge = 0;
    bit     cause_seen = 1'b0;
    bit     release_owed = 1'b0;
    integer causes = 0;
    integer asserts = 0;
    integer releases = 0;
    integer off_edge = 0;
    integer wrong_assert = 0;
    integer wrong_release = 0;

    // Count the rising edges of the own clock
    always @(posedge clk) begin
        edge_time = $realtime;
        edges++;
    end

    // Note each cause that finds the copy released
    always @(posedge cause)
        if (enable && !copy) begin
            causes++;
            cause_edge = edges;
            cause_seen = 1'b1;
        end

    // Check each change of the copy against the last edge and the cause
    always @(copy)
        if (enable) begin
            if ($realtime - edge_time > 0.01) begin
                off_edge++;
                if (off_edge < 4)
                    $display("time: %m copy went %b at %0.3f ns, %0.3f ns after a clock edge", copy, $realtime,
                             $realtime - edge_time);
            end
            if (copy) begin
                asserts++;
                if (!cause_seen || edges - cause_edge < 2 || edges - cause_edge > 3) begin
                    wrong_assert++;
                    if (wrong_assert < 4)
                        $display("time: %m copy asserted at %0.3f ns on edge %0d after its cause", $realtime,
                                 cause_seen ? edges - cause_edge : 0);
                end
                cause_seen = 1'b0;
            end else begin
                copy_fall = $realtime;
                release_owed = 1'b1;
            end
        end

    always @(negedge reference)
        if (enable) begin
            reference_fall = $realtime;
            release_owed = 1'b1;
        end

    // Compare the releases once both are low
    always @(posedge clk)
        if (enable && release_owed && !copy && !reference) begin
            release_owed = 1'b0;
            releases++;
            if (copy_fall - reference_fall > 0.01 || reference_fall - copy_fall > 0.01) begin
                wrong_release++;
                if (wrong_release < 4)
                    $display("time: %m copy released at %0.3f ns, its three-stage reset at %0.3f ns", copy_fall,
                             reference_fall);
            end
        end

endmodule

`default_nettype wire
