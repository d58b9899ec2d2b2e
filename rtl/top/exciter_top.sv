// Exciter top level
`default_nettype none

module exciter_top #(
    parameter int TICKS_PER_SECOND = 61_440_000
) (
    // Clocks and time
    input  wire        ref_a_p,
    input  wire        ref_b_p,
    input  wire        osc_25m,
    input  wire        pps_in,

    // DACs
    output wire [3:0]  dac0_lane_p,
    output wire        dac0_wclk_p,
    output wire [3:0]  dac1_lane_p,
    output wire        dac1_wclk_p,
    output wire [3:0]  dac2_lane_p,
    output wire        dac2_wclk_p,
    output wire [3:0]  dac3_lane_p,
    output wire        dac3_wclk_p,
    output wire        dac_spi_sclk,
    inout  wire        dac_spi_sdio,
    output wire [3:0]  dac_spi_cs_n,
    output wire [3:0]  dac_reset_n,

    // RGMII main
    input  wire        rgmii_main_rxc,
    input  wire [3:0]  rgmii_main_rxd,
    input  wire        rgmii_main_rx_ctl,
    output wire        rgmii_main_txc,
    output wire [3:0]  rgmii_main_txd,
    output wire        rgmii_main_tx_ctl,
    output wire        mdc_main,
    inout  wire        mdio_main,
    output wire        phy_main_reset_n,

    // RGMII backup
    input  wire        rgmii_backup_rxc,
    input  wire [3:0]  rgmii_backup_rxd,
    input  wire        rgmii_backup_rx_ctl,
    output wire        rgmii_backup_txc,
    output wire [3:0]  rgmii_backup_txd,
    output wire        rgmii_backup_tx_ctl,
    output wire        mdc_backup,
    inout  wire        mdio_backup,
    output wire        phy_backup_reset_n,

    // Delay-line SRAM
    inout  wire [35:0] sram_dq,
    output wire [20:0] sram_a,
    output wire        sram_clk,
    output wire        sram_adv_ld_n,
    output wire        sram_we_n,
    output wire        sram_ce_n,
    output wire        sram_oe_n,
    output wire [3:0]  sram_bw_n,

    // Status
    output wire [3:0]  led
);

    // Clocks
    wire clk_bb;
    wire clk_det;
    wire eclk_r;
    wire eclk_l;
    wire sclk_r;
    wire sclk_l;
    wire clk_sys;
    wire clk_tx;
    wire clk_tx90;
    wire pll_r_locked;
    wire pll_l_locked;
    wire pll_s_locked;
    wire eclk_r_stop;
    wire eclk_l_stop;
    wire sclk_r_div_reset;
    wire sclk_l_div_reset;

    clock_core u_clock_core (
        .ref_a            (ref_a_p),
        .ref_b            (ref_b_p),
        .osc_25m          (osc_25m),
        .clk_bb           (clk_bb),
        .clk_det          (clk_det),
        .eclk_r           (eclk_r),
        .sclk_r           (sclk_r),
        .pll_r_locked     (pll_r_locked),
        .eclk_r_stop      (eclk_r_stop),
        .sclk_r_div_reset (sclk_r_div_reset),
        .eclk_l           (eclk_l),
        .sclk_l           (sclk_l),
        .pll_l_locked     (pll_l_locked),
        .eclk_l_stop      (eclk_l_stop),
        .sclk_l_div_reset (sclk_l_div_reset),
        .clk_sys          (clk_sys),
        .clk_tx           (clk_tx),
        .clk_tx90         (clk_tx90),
        .pll_s_locked     (pll_s_locked)
    );

    // Resets
    wire rst_clocks_r;
    wire rst_clocks_l;
    wire rst_sys_por;
    wire rst_bb;
    wire rst_sys;
    wire rst_sclk_l;
    wire rst_sclk_r;
    wire rst_tx;
    wire rst_rx_main;
    wire rst_rx_backup;
    wire sclk_l_ready;
    wire sclk_r_ready;
    wire [6:0] domain_hold;

    reset_control u_reset_control (
        .clk_bb         (clk_bb),
        .clk_sys        (clk_sys),
        .sclk_l         (sclk_l),
        .sclk_r         (sclk_r),
        .clk_tx         (clk_tx),
        .rxc_main       (rgmii_main_rxc),
        .rxc_backup     (rgmii_backup_rxc),
        .pll_r_locked   (pll_r_locked),
        .pll_l_locked   (pll_l_locked),
        .pll_s_locked   (pll_s_locked),
        .sclk_l_ready   (sclk_l_ready),
        .sclk_r_ready   (sclk_r_ready),
        .hold_bb        (domain_hold[0]),
        .hold_sys       (domain_hold[1]),
        .hold_sclk_l    (domain_hold[2]),
        .hold_sclk_r    (domain_hold[3]),
        .hold_tx        (domain_hold[4]),
        .hold_rx_main   (domain_hold[5]),
        .hold_rx_backup (domain_hold[6]),
        .rst_clocks_r   (rst_clocks_r),
        .rst_clocks_l   (rst_clocks_l),
        .rst_sys_por    (rst_sys_por),
        .rst_bb         (rst_bb),
        .rst_sys        (rst_sys),
        .rst_sclk_l     (rst_sclk_l),
        .rst_sclk_r     (rst_sclk_r),
        .rst_tx         (rst_tx),
        .rst_rx_main    (rst_rx_main),
        .rst_rx_backup  (rst_rx_backup)
    );

    // Edge clock start-up, one sequencer per side
    wire [7:0] attempts_r;
    wire [7:0] attempts_l;
    wire       phase_lost_r;
    wire       phase_lost_l;

    edge_startup u_startup_r (
        .clk_bb     (clk_bb),
        .rst        (rst_clocks_r),
        .clk_det    (clk_det),
        .sclk       (sclk_r),
        .eclk_stop  (eclk_r_stop),
        .div_reset  (sclk_r_div_reset),
        .ready      (sclk_r_ready),
        .attempts   (attempts_r),
        .phase_lost (phase_lost_r)
    );

    edge_startup u_startup_l (
        .clk_bb     (clk_bb),
        .rst        (rst_clocks_l),
        .clk_det    (clk_det),
        .sclk       (sclk_l),
        .eclk_stop  (eclk_l_stop),
        .div_reset  (sclk_l_div_reset),
        .ready      (sclk_l_ready),
        .attempts   (attempts_l),
        .phase_lost (phase_lost_l)
    );

    // Station time
    localparam int SYS_TICKS_PER_SECOND = int'(longint'(TICKS_PER_SECOND) * 625 / 384);

    wire [31:0] time_seconds;
    wire [25:0] time_ticks;
    wire [5:0]  time_phase;
    wire        time_start;
    wire [31:0] time_start_seconds;
    wire        time_running;
    wire        time_free_run;
    wire        bb_parity_odd;

    // Baseband phase in each sclk domain
    logic bb_toggle;
    wire  sclk_r_start;
    wire  sclk_l_start;
    wire  sclk_r_bb_phase;
    wire  sclk_l_bb_phase;
    wire  sclk_r_parity_odd;
    wire  sclk_l_parity_odd;
    wire  sclk_r_phase_error;
    wire  sclk_l_phase_error;

    always_ff @(posedge clk_bb or posedge rst_clocks_r)
        if (rst_clocks_r)
            bb_toggle <= 1'b0;
        else
            bb_toggle <= !bb_toggle;

    sclk_phase u_phase_r (
        .clk_bb          (clk_bb),
        .rst_bb          (rst_bb),
        .tick_low        (time_ticks[1:0]),
        .bb_toggle       (bb_toggle),
        .sclk            (sclk_r),
        .rst_sclk        (rst_sclk_r),
        .bb_parity_odd   (bb_parity_odd),
        .sclk_start      (sclk_r_start),
        .sclk_bb_phase   (sclk_r_bb_phase),
        .sclk_parity_odd (sclk_r_parity_odd),
        .phase_error     (sclk_r_phase_error)
    );

    sclk_phase u_phase_l (
        .clk_bb          (clk_bb),
        .rst_bb          (rst_bb),
        .tick_low        (time_ticks[1:0]),
        .bb_toggle       (bb_toggle),
        .sclk            (sclk_l),
        .rst_sclk        (rst_sclk_l),
        .bb_parity_odd   (bb_parity_odd),
        .sclk_start      (sclk_l_start),
        .sclk_bb_phase   (sclk_l_bb_phase),
        .sclk_parity_odd (sclk_l_parity_odd),
        .phase_error     (sclk_l_phase_error)
    );

    // PPS capture
    wire       pps_edge;
    wire [2:0] pps_ticks_ago;
    wire       pps_parity_odd;
    wire [2:0] pps_position;

    pps_capture u_pps_capture (
        .pps_in         (pps_in),
        .eclk_r         (eclk_r),
        .sclk_r         (sclk_r),
        .cell_reset     (sclk_r_div_reset),
        .rst_sclk_r     (rst_sclk_r),
        .sclk_bb_phase  (sclk_r_bb_phase),
        .clk_bb         (clk_bb),
        .rst_bb         (rst_bb),
        .pps_edge       (pps_edge),
        .pps_ticks_ago  (pps_ticks_ago),
        .pps_parity_odd (pps_parity_odd),
        .pps_position   (pps_position)
    );

    // Time base and its registers
    wire        time_rearm;
    wire        time_free_run_enable;
    wire [7:0]  time_free_run_timeout;
    wire        time_label_write;
    wire [31:0] time_label_seconds;
    wire        time_keep_valid;
    wire [31:0] time_keep_seconds;
    wire        time_keep_past_half;
    wire        time_report_valid;
    wire [31:0] time_report_seconds;
    wire [1:0]  time_state;
    wire [1:0]  time_agree;
    wire        time_label_pending;
    wire        time_parity_changed;
    wire [31:0] time_edge_seconds;
    wire [7:0]  time_edge_offset;
    wire [2:0]  time_edge_position;
    wire [7:0]  time_good;
    wire [7:0]  time_stray;
    wire [7:0]  time_missed;

    time_base #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_time_base (
        .clk_bb                (clk_bb),
        .rst_bb                (rst_bb),
        .pps_edge              (pps_edge),
        .pps_ticks_ago         (pps_ticks_ago),
        .pps_parity_odd        (pps_parity_odd),
        .pps_position          (pps_position),
        .rearm                 (time_rearm),
        .free_run_enable       (time_free_run_enable),
        .free_run_timeout      (time_free_run_timeout),
        .label_write           (time_label_write),
        .label_seconds         (time_label_seconds),
        .keep_valid            (time_keep_valid),
        .keep_seconds          (time_keep_seconds),
        .keep_past_half        (time_keep_past_half),
        .time_seconds          (time_seconds),
        .time_ticks            (time_ticks),
        .time_phase            (time_phase),
        .time_start            (time_start),
        .time_start_seconds    (time_start_seconds),
        .time_running          (time_running),
        .time_free_run         (time_free_run),
        .bb_parity_odd         (bb_parity_odd),
        .report_valid          (time_report_valid),
        .report_seconds        (time_report_seconds),
        .status_state          (time_state),
        .status_agree          (time_agree),
        .status_label_pending  (time_label_pending),
        .status_parity_changed (time_parity_changed),
        .status_edge_seconds   (time_edge_seconds),
        .status_edge_offset    (time_edge_offset),
        .status_edge_position  (time_edge_position),
        .status_good           (time_good),
        .status_stray          (time_stray),
        .status_missed         (time_missed)
    );

    // Register bus, idle until the bridge is wired
    wire        time_rb_ack;
    wire [31:0] time_rb_rdata;
    wire        time_rb_err;
    wire        control_rb_ack;
    wire [31:0] control_rb_rdata;
    wire        control_rb_err;

    time_regs #(.SYS_TICKS_PER_SECOND(SYS_TICKS_PER_SECOND)) u_time_regs (
        .clk_sys             (clk_sys),
        .rst_sys             (rst_sys),
        .rb_req              (1'b0),
        .rb_we               (1'b0),
        .rb_addr             (8'h00),
        .rb_wdata            (32'h0),
        .rb_ack              (time_rb_ack),
        .rb_rdata            (time_rb_rdata),
        .rb_err              (time_rb_err),
        .clk_bb              (clk_bb),
        .rst_bb              (rst_bb),
        .bb_rearm            (time_rearm),
        .bb_free_run_enable  (time_free_run_enable),
        .bb_free_run_timeout (time_free_run_timeout),
        .bb_label_write      (time_label_write),
        .bb_label_seconds    (time_label_seconds),
        .bb_keep_valid       (time_keep_valid),
        .bb_keep_seconds     (time_keep_seconds),
        .bb_keep_past_half   (time_keep_past_half),
        .bb_report_valid     (time_report_valid),
        .bb_report_seconds   (time_report_seconds),
        .bb_state            (time_state),
        .bb_agree            (time_agree),
        .bb_running          (time_running),
        .bb_free_run         (time_free_run),
        .bb_parity_odd       (bb_parity_odd),
        .bb_parity_changed   (time_parity_changed),
        .bb_label_pending    (time_label_pending),
        .bb_start_seconds    (time_start_seconds),
        .bb_edge_seconds     (time_edge_seconds),
        .bb_edge_offset      (time_edge_offset),
        .bb_edge_position    (time_edge_position),
        .bb_good             (time_good),
        .bb_stray            (time_stray),
        .bb_missed           (time_missed)
    );

    wire phy_main_hold;
    wire phy_backup_hold;
    wire [3:0] dac_hold;

    control_regs u_control_regs (
        .clk_sys          (clk_sys),
        .rst_sys_por      (rst_sys_por),
        .rb_req           (1'b0),
        .rb_we            (1'b0),
        .rb_addr          (8'h00),
        .rb_wdata         (32'h0),
        .rb_ack           (control_rb_ack),
        .rb_rdata         (control_rb_rdata),
        .rb_err           (control_rb_err),
        .clock_flags      ({sclk_l_phase_error, sclk_r_phase_error, phase_lost_l, phase_lost_r,
                            sclk_l_ready, sclk_r_ready, pll_s_locked, pll_l_locked, pll_r_locked}),
        .attempts_r       (attempts_r),
        .attempts_l       (attempts_l),
        .domain_hold      (domain_hold),
        .phy_main_reset   (phy_main_hold),
        .phy_backup_reset (phy_backup_hold),
        .dac_reset        (dac_hold)
    );

    // DAC samples, idle until the gearboxes are wired
    wire [15:0] dac_sample [4];

    assign dac_sample[0] = 16'h0000;
    assign dac_sample[1] = 16'h0000;
    assign dac_sample[2] = 16'h0000;
    assign dac_sample[3] = 16'h0000;

    dac_lanes u_dac0 (.sclk(sclk_l), .eclk(eclk_l), .cell_reset(sclk_l_div_reset), .sample(dac_sample[0]),
                      .lane(dac0_lane_p), .word_clock(dac0_wclk_p));
    dac_lanes u_dac1 (.sclk(sclk_l), .eclk(eclk_l), .cell_reset(sclk_l_div_reset), .sample(dac_sample[1]),
                      .lane(dac1_lane_p), .word_clock(dac1_wclk_p));
    dac_lanes u_dac2 (.sclk(sclk_r), .eclk(eclk_r), .cell_reset(sclk_r_div_reset), .sample(dac_sample[2]),
                      .lane(dac2_lane_p), .word_clock(dac2_wclk_p));
    dac_lanes u_dac3 (.sclk(sclk_r), .eclk(eclk_r), .cell_reset(sclk_r_div_reset), .sample(dac_sample[3]),
                      .lane(dac3_lane_p), .word_clock(dac3_wclk_p));

    // DAC control pins at rest
    wire spi_sdio_enable = 1'b0;
    wire spi_sdio_out = 1'b0;

    assign dac_spi_sclk = 1'b0;
    assign dac_spi_sdio = spi_sdio_enable ? spi_sdio_out : 1'bz;
    assign dac_spi_cs_n = 4'hf;
    assign dac_reset_n  = ~({4{rst_sys}} | dac_hold);

    // Ethernet pins at rest
    wire mdio_main_enable = 1'b0;
    wire mdio_main_out = 1'b0;
    wire mdio_backup_enable = 1'b0;
    wire mdio_backup_out = 1'b0;

    assign rgmii_main_txc      = 1'b0;
    assign rgmii_main_txd      = 4'h0;
    assign rgmii_main_tx_ctl   = 1'b0;
    assign rgmii_backup_txc    = 1'b0;
    assign rgmii_backup_txd    = 4'h0;
    assign rgmii_backup_tx_ctl = 1'b0;
    assign mdc_main            = 1'b0;
    assign mdio_main           = mdio_main_enable ? mdio_main_out : 1'bz;
    assign mdc_backup          = 1'b0;
    assign mdio_backup         = mdio_backup_enable ? mdio_backup_out : 1'bz;
    assign phy_main_reset_n    = !(rst_sys || phy_main_hold);
    assign phy_backup_reset_n  = !(rst_sys || phy_backup_hold);

    // SRAM pins at rest, deselected
    wire        sram_dq_enable = 1'b0;
    wire [35:0] sram_dq_out = '0;

    assign sram_dq       = sram_dq_enable ? sram_dq_out : {36{1'bz}};
    assign sram_a        = '0;
    assign sram_clk      = 1'b0;
    assign sram_adv_ld_n = 1'b1;
    assign sram_we_n     = 1'b1;
    assign sram_ce_n     = 1'b1;
    assign sram_oe_n     = 1'b1;
    assign sram_bw_n     = 4'hf;

    // Status lights
    assign led[0] = pll_r_locked && pll_l_locked && pll_s_locked && sclk_r_ready && sclk_l_ready;
    assign led[1] = time_running && !time_free_run;
    assign led[2] = time_free_run;
    assign led[3] = phase_lost_r || phase_lost_l || sclk_r_phase_error || sclk_l_phase_error || time_parity_changed;

endmodule

`default_nettype wire
