// Exciter top-level testbench
`timescale 1ns / 1fs
`default_nettype none

module tb;

    parameter int TICKS_PER_SECOND = 655360;

    import "DPI-C" function real tb_next_event(input longint time_fs);
    import "DPI-C" function int  tb_event_kind();
    import "DPI-C" function real tb_event_value();
    import "DPI-C" function void tb_window(input int open, input longint time_fs);
    import "DPI-C" function void tb_pps_edge(input longint time_fs);

    localparam real REF_PERIOD = 1000.0 / 122.88;
    localparam real BB_PERIOD = 2.0 * REF_PERIOD;
    localparam real OSC_PERIOD = 40.0;

    localparam int EVENT_NONE        = -1;
    localparam int EVENT_FINISH      = 0;
    localparam int EVENT_REF_STOP    = 1;
    localparam int EVENT_REF_START   = 2;
    localparam int EVENT_OSC_STOP    = 3;
    localparam int EVENT_OSC_START   = 4;
    localparam int EVENT_OSC_PPM     = 5;
    localparam int EVENT_PPS_OFFSET  = 6;
    localparam int EVENT_PPS_ENABLE  = 7;
    localparam int EVENT_WINDOW_OPEN = 8;
    localparam int EVENT_WINDOW_SHUT = 9;
    localparam int EVENT_GLITCH_DELAY = 11;
    localparam int EVENT_GLITCH_ADDRESS = 12;

    // Take the time through a real variable because Verilator truncates
    // $realtime to whole units inside a longint cast
    function automatic longint now_fs();
        realtime now;
        now = $realtime;
        return longint'(now * 1.0e6);
    endfunction

    // Scenario controls
    logic ref_running;
    logic osc_running;
    logic pps_enabled;
    real  osc_ppm;
    real  pps_offset;

    initial begin
        ref_running = 1'b1;
        osc_running = 1'b1;
        pps_enabled = 1'b1;
        osc_ppm     = 0.0;
        pps_offset  = 1.0;
    end

    // Reference clocks
    // Edges sit on a fixed grid of absolute time, so a reference that stops
    // and returns keeps its phase to the PPS as a GPS receiver would. Rising
    // edges fall on whole reference periods, the grid of the PPS.
    logic ref_a_p;
    wire  ref_b_p;
    longint ref_edges;

    initial begin
        ref_a_p   = 1'b0;
        ref_edges = 0;
        forever begin
            ref_edges++;
            #(ref_edges * REF_PERIOD / 2.0 - $realtime);
            if (ref_running) ref_a_p = !ref_edges[0];
            else             ref_a_p = 1'b0;
        end
    end

    // Drive ref_b_p in the same time step as ref_a_p, because a board skew
    // would add two simulator time steps to every reference period
    assign ref_b_p = ref_a_p;

    // Oscillator of 25 MHz
    logic osc_25m;

    initial begin
        osc_25m = 1'b0;
        forever begin
            #(OSC_PERIOD * (1.0 + osc_ppm * 1.0e-6) / 2.0);
            osc_25m = osc_running ? !osc_25m : 1'b0;
        end
    end

    // Site 1PPS
    // Each second starts 2 x TICKS_PER_SECOND reference periods after the
    // last, offset from its reference edge by pps_offset. The first edge comes
    // a tenth of a second in, which saves most of a second of start-up.
    logic   pps_in;
    longint pps_count;

    initial begin
        pps_in    = 1'b0;
        pps_count = 0;
        forever begin
            pps_count++;
            #((real'(pps_count) - 0.9) * 2.0 * TICKS_PER_SECOND * REF_PERIOD + pps_offset - $realtime);
            if (pps_enabled) begin
                pps_in = 1'b1;
                tb_pps_edge(now_fs());
                #(1000.0) pps_in = 1'b0;
            end
        end
    end

    // Host ports
    logic       rgmii_main_rxc, rgmii_main_rx_ctl;
    logic [3:0] rgmii_main_rxd;
    logic       rgmii_backup_rxc, rgmii_backup_rx_ctl;
    logic [3:0] rgmii_backup_rxd;
    wire        rgmii_main_txc, rgmii_main_tx_ctl;
    wire  [3:0] rgmii_main_txd;
    wire        rgmii_backup_txc, rgmii_backup_tx_ctl;
    wire  [3:0] rgmii_backup_txd;

    rgmii_source #(.PORT(0)) u_main_source (
        .rxc(rgmii_main_rxc), .rx_ctl(rgmii_main_rx_ctl), .rxd(rgmii_main_rxd));
    rgmii_source #(.PORT(1)) u_backup_source (
        .rxc(rgmii_backup_rxc), .rx_ctl(rgmii_backup_rx_ctl), .rxd(rgmii_backup_rxd));
    rgmii_sink #(.PORT(0)) u_main_sink (
        .txc(rgmii_main_txc), .tx_ctl(rgmii_main_tx_ctl), .txd(rgmii_main_txd));
    rgmii_sink #(.PORT(1)) u_backup_sink (
        .txc(rgmii_backup_txc), .tx_ctl(rgmii_backup_tx_ctl), .txd(rgmii_backup_txd));

    // DAC lanes
    wire [3:0] dac_lane[4];
    wire [3:0] dac_wclk;

    for (genvar d = 0; d < 4; d++) begin : g_dac
        dac_capture #(.DAC(d)) u_capture (
            .lane(dac_lane[d]), .word_clock(dac_wclk[d]));
    end

    // DAC serial bus and PHY management, pulled up on the board
    // The models only listen and answer, so a case reads what they decoded
    // from g_dac_serial[d].u_model and u_phy_<p>.
    wire        mdio_main, mdio_backup, mdc_main, mdc_backup;
    wire        phy_main_reset_n, phy_backup_reset_n;
    wire [3:0]  dac_reset_n, dac_spi_cs_n;
    wire        dac_spi_sclk, dac_spi_sdio;

    pullup (dac_spi_sdio);
    pullup (mdio_main);
    pullup (mdio_backup);

    for (genvar d = 0; d < 4; d++) begin : g_dac_serial
        dac_serial_model #(.DAC(d)) u_model (
            .sclk (dac_spi_sclk), .cs_n (dac_spi_cs_n[d]), .reset_n (dac_reset_n[d]), .sdio (dac_spi_sdio));
    end

    phy_mdio_model #(.PORT(0), .PHY_ADDRESS(5'd1)) u_phy_main (
        .mdc (mdc_main), .reset_n (phy_main_reset_n), .mdio (mdio_main));
    phy_mdio_model #(.PORT(1), .PHY_ADDRESS(5'd1), .IDENTIFIER_2(16'h5A02)) u_phy_backup (
        .mdc (mdc_backup), .reset_n (phy_backup_reset_n), .mdio (mdio_backup));

    // Register of a device model, DACs 0 to 3 and then the main and backup PHYs
    export "DPI-C" function tb_serial_register;
    function automatic int tb_serial_register(input int device, input int address);
        case (device)
            0: return int'(g_dac_serial[0].u_model.registers[address[14:0]]);
            1: return int'(g_dac_serial[1].u_model.registers[address[14:0]]);
            2: return int'(g_dac_serial[2].u_model.registers[address[14:0]]);
            3: return int'(g_dac_serial[3].u_model.registers[address[14:0]]);
            4: return int'(u_phy_main.registers[address[4:0]]);
            5: return int'(u_phy_backup.registers[address[4:0]]);
            default: return -1;
        endcase
    endfunction

    // Board pins without a model
    wire [3:0]  led;

    // The netlist run takes a synthesized top with the short second built in
`ifdef TB_NETLIST
    exciter_short dut (
`else
    exciter_top #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) dut (
`endif
        .ref_a_p             (ref_a_p),
        .ref_b_p             (ref_b_p),
        .osc_25m             (osc_25m),
        .pps_in              (pps_in),
        .rgmii_main_rxc      (rgmii_main_rxc),
        .rgmii_main_rx_ctl   (rgmii_main_rx_ctl),
        .rgmii_main_rxd      (rgmii_main_rxd),
        .rgmii_main_txc      (rgmii_main_txc),
        .rgmii_main_tx_ctl   (rgmii_main_tx_ctl),
        .rgmii_main_txd      (rgmii_main_txd),
        .rgmii_backup_rxc    (rgmii_backup_rxc),
        .rgmii_backup_rx_ctl (rgmii_backup_rx_ctl),
        .rgmii_backup_rxd    (rgmii_backup_rxd),
        .rgmii_backup_txc    (rgmii_backup_txc),
        .rgmii_backup_tx_ctl (rgmii_backup_tx_ctl),
        .rgmii_backup_txd    (rgmii_backup_txd),
        .dac0_lane_p         (dac_lane[0]),
        .dac0_wclk_p         (dac_wclk[0]),
        .dac1_lane_p         (dac_lane[1]),
        .dac1_wclk_p         (dac_wclk[1]),
        .dac2_lane_p         (dac_lane[2]),
        .dac2_wclk_p         (dac_wclk[2]),
        .dac3_lane_p         (dac_lane[3]),
        .dac3_wclk_p         (dac_wclk[3]),
        .dac_reset_n         (dac_reset_n),
        .dac_spi_cs_n        (dac_spi_cs_n),
        .dac_spi_sclk        (dac_spi_sclk),
        .dac_spi_sdio        (dac_spi_sdio),
        .sram_dq             (sram_dq),
        .sram_a              (sram_a),
        .sram_adv_ld_n       (sram_adv_ld_n),
        .sram_bw_n           (sram_bw_n),
        .sram_ce_n           (sram_ce_n),
        .sram_clk            (sram_clk),
        .sram_oe_n           (sram_oe_n),
        .sram_we_n           (sram_we_n),
        .mdc_main            (mdc_main),
        .mdio_main           (mdio_main),
        .mdc_backup          (mdc_backup),
        .mdio_backup         (mdio_backup),
        .phy_main_reset_n    (phy_main_reset_n),
        .phy_backup_reset_n  (phy_backup_reset_n),
        .led                 (led)
    );

    // SRAM on the board
    // Every FPGA output, sram_clk included, reaches the SRAM 3.3 ns after its
    // I/O register switches (2.8 ns to the pad and 0.5 ns of trace), and read
    // data take 0.5 ns back. Verilator takes no delay on a tristate net, so
    // each direction of the data bus is delayed in its own variables and
    // driven on from them.
    import "DPI-C" function void tb_check(input string name, input int ok, input string detail);

    localparam real SRAM_OUT_NS = 3.3;
    localparam real SRAM_BACK_NS = 0.5;

    wire [35:0] sram_dq;
    wire [20:0] sram_a;
    wire        sram_adv_ld_n, sram_ce_n, sram_clk, sram_oe_n, sram_we_n;
    wire [3:0]  sram_bw_n;
    wire [35:0] board_dq;
    logic [20:0] board_a;
    logic        board_adv_ld_n, board_ce_n, board_clk, board_oe_n, board_we_n;
    logic [3:0]  board_bw_n;

    always @(sram_a or sram_adv_ld_n or sram_ce_n or sram_clk or sram_oe_n or sram_we_n or sram_bw_n) begin
        board_a        <= #(SRAM_OUT_NS) sram_a;
        board_adv_ld_n <= #(SRAM_OUT_NS) sram_adv_ld_n;
        board_ce_n     <= #(SRAM_OUT_NS) sram_ce_n;
        board_clk      <= #(SRAM_OUT_NS) sram_clk;
        board_oe_n     <= #(SRAM_OUT_NS) sram_oe_n;
        board_we_n     <= #(SRAM_OUT_NS) sram_we_n;
        board_bw_n     <= #(SRAM_OUT_NS) sram_bw_n;
    end

`ifndef TB_NETLIST
    wire         fpga_drives = dut.u_delay.u_pads.pad_dq_drive;
    logic [35:0] to_sram_dq = '0;
    logic        to_sram_drive = 1'b0;
    logic [35:0] to_fpga_dq = '0;
    logic        to_fpga_drive = 1'b0;

    always @(sram_dq or fpga_drives) begin
        to_sram_dq    <= #(SRAM_OUT_NS) sram_dq;
        to_sram_drive <= #(SRAM_OUT_NS) fpga_drives;
    end

    always @(board_dq or u_sram.driving) begin
        to_fpga_dq    <= #(SRAM_BACK_NS) board_dq;
        to_fpga_drive <= #(SRAM_BACK_NS) u_sram.driving;
    end

    assign board_dq = to_sram_drive ? to_sram_dq : 36'bz;
    assign sram_dq  = to_fpga_drive ? to_fpga_dq : 36'bz;
`endif

    // The netlist keeps no pad hierarchy, so its data bus has no board delay
    sram_model #(.SEED(7)) u_sram (
        .clk      (board_clk),
        .adv_ld_n (board_adv_ld_n),
        .we_n     (board_we_n),
        .ce_n     (board_ce_n),
        .oe_n     (board_oe_n),
        .bw_n     (board_bw_n),
        .a        (board_a),
`ifdef TB_NETLIST
        .dq       (sram_dq)
`else
        .dq       (board_dq)
`endif
    );

    final
        tb_check("SRAM model saw no contention, unknown input or timing error", int'(u_sram.errors == 0),
                 $sformatf("%0d errors (%0d contention, %0d unknown, %0d timing), %0d reads, %0d writes",
                           u_sram.errors, u_sram.contention_errors, u_sram.unknown_errors, u_sram.timing_errors,
                           u_sram.reads, u_sram.writes));

    final
        tb_check("DAC and PHY models saw no protocol or timing error",
                 int'(g_dac_serial[0].u_model.errors + g_dac_serial[1].u_model.errors + g_dac_serial[2].u_model.errors
                      + g_dac_serial[3].u_model.errors + u_phy_main.errors + u_phy_backup.errors == 0),
                 $sformatf("%0d, %0d, %0d and %0d DAC errors, %0d and %0d PHY errors; %0d DAC and %0d PHY frames",
                           g_dac_serial[0].u_model.errors, g_dac_serial[1].u_model.errors,
                           g_dac_serial[2].u_model.errors, g_dac_serial[3].u_model.errors, u_phy_main.errors,
                           u_phy_backup.errors, g_dac_serial[0].u_model.frames + g_dac_serial[1].u_model.frames
                           + g_dac_serial[2].u_model.frames + g_dac_serial[3].u_model.frames,
                           u_phy_main.frames + u_phy_backup.frames));

    // Report the audio that reaches each FM unit, each delay line's verdict,
    // every stream word that the scheduler takes, the end of every register
    // request that the bridge takes and the clk_sys reset
`ifndef TB_NETLIST
    import "DPI-C" function void tb_fm_audio(input int station, input longint time_fs, input int left, input int right);
    import "DPI-C" function void tb_line_verdict(input int station, input longint time_fs, input int missed,
                                                 input int read_done, input int unwritten);
    import "DPI-C" function void tb_sys_reset(input longint time_fs, input int asserted);

    always @(posedge dut.clk_bb) begin
        if (dut.u_delay.g_station[0].u_station.u_line.phase == 11'd1210 && dut.u_delay.g_station[0].u_station.u_line.in_period)
            tb_line_verdict(0, now_fs(), int'(!dut.u_delay.g_station[0].u_station.u_line.write_done),
                            int'(dut.u_delay.g_station[0].u_station.u_line.read_done),
                            int'(dut.u_delay.g_station[0].u_station.u_line.in_set));
        if (dut.u_delay.g_station[1].u_station.u_line.phase == 11'd1210 && dut.u_delay.g_station[1].u_station.u_line.in_period)
            tb_line_verdict(1, now_fs(), int'(!dut.u_delay.g_station[1].u_station.u_line.write_done),
                            int'(dut.u_delay.g_station[1].u_station.u_line.read_done),
                            int'(dut.u_delay.g_station[1].u_station.u_line.in_set));
        if (dut.u_delay.g_station[2].u_station.u_line.phase == 11'd1210 && dut.u_delay.g_station[2].u_station.u_line.in_period)
            tb_line_verdict(2, now_fs(), int'(!dut.u_delay.g_station[2].u_station.u_line.write_done),
                            int'(dut.u_delay.g_station[2].u_station.u_line.read_done),
                            int'(dut.u_delay.g_station[2].u_station.u_line.in_set));
        if (dut.u_delay.g_station[3].u_station.u_line.phase == 11'd1210 && dut.u_delay.g_station[3].u_station.u_line.in_period)
            tb_line_verdict(3, now_fs(), int'(!dut.u_delay.g_station[3].u_station.u_line.write_done),
                            int'(dut.u_delay.g_station[3].u_station.u_line.read_done),
                            int'(dut.u_delay.g_station[3].u_station.u_line.in_set));
    end

    // DLY_STATUS[2] of each line, five ticks after its verdict
    import "DPI-C" function void tb_line_status(input int station, input longint time_fs, input int unwritten);

    for (genvar station = 0; station < 4; station++) begin : g_status_probe
        always @(posedge dut.clk_bb)
            if (dut.u_delay.g_station[station].u_station.u_line.phase == 11'd1215
                && dut.u_delay.g_station[station].u_station.u_line.in_period)
                tb_line_status(station, now_fs(), int'(dut.u_delay.g_station[station].u_station.u_line.status_unwritten));
    end

    always @(dut.rst_sys) tb_sys_reset(now_fs(), int'(dut.rst_sys));

    // Record the DAC reset pins
    import "DPI-C" function void tb_dac_reset(input longint time_fs, input int pins);

    always @(dac_reset_n) tb_dac_reset(now_fs(), int'(dac_reset_n));

    import "DPI-C" function void tb_tracker(input int station, input longint time_fs, input int left, input int right);

    for (genvar station = 0; station < 4; station++) begin : g_tracker_probe
        always @(posedge dut.clk_bb)
            if (dut.u_delay.g_station[station].u_station.sample_valid)
                tb_tracker(station, now_fs(), 32'(signed'(dut.u_delay.g_station[station].u_station.sample_left)),
                           32'(signed'(dut.u_delay.g_station[station].u_station.sample_right)));
    end

    import "DPI-C" function void tb_pull(input int station, input longint time_fs, input int request, input int answer,
                                         input int status, input int left, input longint seconds, input int ticks);

    always @(posedge dut.clk_bb)
        for (int station = 0; station < 4; station++)
            if (dut.pull_request[station] || dut.pull_answer[station])
                tb_pull(station, now_fs(), int'(dut.pull_request[station]), int'(dut.pull_answer[station]),
                        int'(dut.pull_status), 32'(signed'(dut.pull_left)), longint'(dut.pull_seconds),
                        int'(dut.pull_ticks));

    import "DPI-C" function void tb_stream_word(input longint time_fs, input int flags, input int word);

    always @(posedge dut.clk_bb)
        if (dut.stream_valid && dut.stream_ready)
            tb_stream_word(now_fs(), int'(dut.stream_word[33:32]), int'(dut.stream_word[31:0]));

    import "DPI-C" function void tb_request_end(input longint time_fs);

    always @(posedge dut.clk_sys)
        if (dut.request_valid && dut.request_ready && dut.request_word[32])
            tb_request_end(now_fs());

    // Subcarrier at the FM inputs, the subcarrier fields that each FM unit
    // samples, station 0's oscillator index in mid-sample, and with
    // +aux_record the composite, frequency word and output of every station
    import "DPI-C" function void tb_aux_sample(input int station, input longint time_fs, input int i, input int q);
    import "DPI-C" function void tb_aux_slot(input int station, input longint time_fs, input int frequency,
                                             input int value);
    import "DPI-C" function void tb_aux_record(input int station, input longint time_fs, input int kind, input int a,
                                               input int b, input int c);
    import "DPI-C" function void tb_aux_index(input longint time_fs, input int index);

    bit aux_record;

    initial aux_record = $test$plusargs("aux_record");

    for (genvar station = 0; station < 4; station++) begin : g_aux_probe
        always @(posedge dut.clk_bb)
            if (dut.scheduler_aux_valid[station])
                tb_aux_sample(station, now_fs(), 32'(signed'(dut.scheduler_aux_i[station])), 32'(signed'(dut.scheduler_aux_q[station])));

        always @(dut.g_station[station].u_fm.composite_path.aux_level_slot)
            tb_aux_slot(station, now_fs(), 0, int'(dut.g_station[station].u_fm.composite_path.aux_level_slot));
        always @(dut.g_station[station].u_fm.composite_path.aux_freq_slot)
            tb_aux_slot(station, now_fs(), 1, int'(dut.g_station[station].u_fm.composite_path.aux_freq_slot));

        always @(posedge dut.clk_bb)
            if (aux_record) begin
                if (dut.g_station[station].u_fm.active && dut.g_station[station].u_fm.tick == 8'd0)
                    tb_aux_record(station, now_fs(), 0, 32'(signed'(dut.g_station[station].u_fm.composite)), 0, 0);
                if (dut.g_station[station].fm_valid)
                    tb_aux_record(station, now_fs(), 1, 32'(signed'(dut.g_station[station].u_fm.frequency)),
                                  32'(signed'(dut.g_station[station].fm_i)), 32'(signed'(dut.g_station[station].fm_q)));
            end
    end

    always @(posedge dut.clk_bb)
        if (dut.g_station[0].u_fm.active && dut.g_station[0].u_fm.tick == 8'd128)
            tb_aux_index(now_fs(), int'(dut.g_station[0].u_fm.composite_path.aux_index));

    always @(posedge dut.clk_bb)
        for (int station = 0; station < 4; station++)
            if (dut.audio_valid[station])
                tb_fm_audio(station, now_fs(), 32'(signed'(dut.audio_left[station])),
                            32'(signed'(dut.audio_right[station])));

    // Edges of the resets and flags that the restart cases judge
    import "DPI-C" function void tb_probe_edge(input string name, input longint time_fs, input int value);

    always @(dut.rst_bb) tb_probe_edge("rst_bb", now_fs(), int'(dut.rst_bb));
    always @(dut.rst_bb_sync) tb_probe_edge("rst_bb_sync", now_fs(), int'(dut.rst_bb_sync));
    always @(dut.domain_hold[0]) tb_probe_edge("hold_bb", now_fs(), int'(dut.domain_hold[0]));
    always @(posedge dut.time_label_write) tb_probe_edge("label_write", now_fs(), 1);
    always @(dut.u_time_base.label_pending) tb_probe_edge("label_pending", now_fs(), int'(dut.u_time_base.label_pending));

    // Time base stops and the control crossing of its registers
    always @(dut.time_running) tb_probe_edge("time_running", now_fs(), int'(dut.time_running));
    always @(dut.u_time_regs.free_run_timeout)
        tb_probe_edge("free_run_timeout_sys", now_fs(), int'(dut.u_time_regs.free_run_timeout));
    always @(posedge dut.u_time_regs.rearm_request) tb_probe_edge("rearm_request", now_fs(), 1);
    always @(dut.u_time_regs.u_control.req_toggle) tb_probe_edge("time_control_sent", now_fs(), 1);
    always @(posedge dut.u_time_regs.control_valid_bb) tb_probe_edge("time_control_valid", now_fs(), 1);

    // Crossing resets, and whether each met a write that a clk_bb block had
    // not sampled yet
    import "DPI-C" function void tb_crossing_reset(input longint time_fs, input int by_sys, input int in_window,
                                                   input int address);

    logic [15:0] bb_address_held;

    always @(posedge dut.clk_bb) bb_address_held <= dut.bbr_addr;

    always @(posedge dut.u_bbr.d_hold)
        tb_crossing_reset(now_fs(), int'(dut.rst_sys),
                          int'(dut.u_reg_fabric_bb.target_req != '0 && !dut.fabric_ack && dut.bbr_we),
                          int'(bb_address_held));

    // A reset of the clk_sys half clears the clk_bb half on a clk_bb edge,
    // so report it on the edge where the clear is applied, with the values
    // from before that edge
    logic bb_clear_seen = 1'b0;

    always @(posedge dut.clk_bb) begin
        if (dut.u_bbr.d_clear && !bb_clear_seen)
            tb_crossing_reset(now_fs(), int'(dut.rst_sys),
                              int'(dut.u_reg_fabric_bb.target_req != '0 && !dut.fabric_ack && dut.bbr_we),
                              int'(bb_address_held));
        bb_clear_seen <= dut.u_bbr.d_clear;
    end

    // Audio slot flags at each scheduler reset and at each start
    // The epochs argument carries the current flags of the 32 audio slots.
    // Bit s of first_tags is set when slot 1 of station s is current and
    // holds tag 1, the tag of the first packet after a start.
    import "DPI-C" function void tb_slot_epochs(input longint time_fs, input int at_reset, input int epochs,
                                                input int first_tags);

    logic [3:0] clear_last = '0;

    function automatic int first_tags();
        int tags = 0;
        for (int station = 0; station < 4; station++)
            if (dut.u_scheduler.u_audio.slot_current[8 * station + 1]
                && dut.u_scheduler.u_audio.writer_table[8 * station + 1].status != 2'd0
                && dut.u_scheduler.u_audio.writer_table[8 * station + 1].tag == 8'd1)
                tags |= 1 << station;
        return tags;
    endfunction

    // Take the slot table as rst_bb rises
    // The scheduler's own reset comes two or three clk_bb edges later, when
    // the stop of the time base has already cleared every slot.
    always @(posedge dut.rst_bb)
        tb_slot_epochs(now_fs(), 1, int'(dut.u_scheduler.u_audio.slot_current), first_tags());

    always @(posedge dut.clk_bb) begin
        if (clear_last == 4'hF && dut.u_scheduler.u_audio.clear == 4'h0)
            tb_slot_epochs(now_fs(), 0, int'(dut.u_scheduler.u_audio.slot_current), first_tags());
        clear_last <= dut.u_scheduler.u_audio.clear;
    end

    // Scheduler flags and sideband samples of the supervision cases, and the
    // scheduler's millisecond strobe, whose phase the model takes
    import "DPI-C" function void tb_sideband(input int station, input longint time_fs, input int i, input int q);
    import "DPI-C" function void tb_ms_strobe(input longint time_fs);

    always @(posedge dut.clk_bb)
        if (dut.u_scheduler.u_stream.ms_tick) tb_ms_strobe(now_fs());

    always @(dut.scheduler_lost) tb_probe_edge("scheduler_lost", now_fs(), int'(dut.scheduler_lost));
    always @(dut.scheduler_backup) tb_probe_edge("scheduler_backup", now_fs(), int'(dut.scheduler_backup));
    always @(dut.audio_concealing) tb_probe_edge("concealing", now_fs(), int'(dut.audio_concealing));
    always @(dut.u_scheduler.reader_running)
        tb_probe_edge("reader_running", now_fs(), int'(dut.u_scheduler.reader_running));

    always @(posedge dut.clk_bb)
        for (int station = 0; station < 4; station++)
            if (dut.sb_valid[station])
                tb_sideband(station, now_fs(), 32'(signed'(dut.sb_i[station])), 32'(signed'(dut.sb_q[station])));

    // Oscillator glitch timed from a write-back write
    // The request of the write of glitch_address reaches the last stage of
    // the far half's synchronizer on the edge found here, the far half raises
    // the write one edge later, and the glitch comes glitch_delay clk_bb
    // periods after the edge found here. A rising edge off the oscillator's
    // grid unlocks PLL_S at once, so rst_sys rises at exactly that time.
    int  glitch_address = -1;
    real glitch_delay = 0.0;

    always @(posedge dut.clk_bb)
        if (glitch_address >= 0 && !dut.u_bbr.running && dut.u_bbr.d_alive && dut.u_bbr.d_peer_alive
            && dut.u_bbr.u_req.sync_stage[1] != dut.u_bbr.ack_toggle
            && dut.u_bbr.req_at_bb == dut.u_bbr.ack_toggle && dut.u_bbr.xfer_hold_we
            && int'(dut.u_bbr.xfer_hold_addr) == glitch_address) begin
            glitch_address = -1;
            #(glitch_delay * BB_PERIOD);
            tb_probe_edge("glitch", now_fs(), 1);
            if (osc_25m) begin
                osc_25m = 1'b0;
                #(0.001);
            end
            osc_25m = 1'b1;
        end
`endif

    // Apply the case's scenario events in time order
    real delay;
    int  kind;

    initial begin
        forever begin
            delay = tb_next_event(now_fs());
            #(delay);
            kind = tb_event_kind();
            case (kind)
                EVENT_NONE:        ;
                EVENT_FINISH:      $finish;
                EVENT_REF_STOP:    ref_running = 1'b0;
                EVENT_REF_START:   ref_running = 1'b1;
                EVENT_OSC_STOP:    osc_running = 1'b0;
                EVENT_OSC_START:   osc_running = 1'b1;
                EVENT_OSC_PPM:     osc_ppm = tb_event_value();
                EVENT_PPS_OFFSET:  pps_offset = tb_event_value();
                EVENT_PPS_ENABLE:  pps_enabled = tb_event_value() != 0.0;
                EVENT_WINDOW_OPEN: tb_window(1, now_fs());
                EVENT_WINDOW_SHUT: tb_window(0, now_fs());
`ifndef TB_NETLIST
                EVENT_GLITCH_DELAY:   glitch_delay = tb_event_value();
                EVENT_GLITCH_ADDRESS: glitch_address = int'(tb_event_value());
`endif
                default:           $fatal(1, "unknown scenario event %0d", kind);
            endcase
        end
    end

endmodule
