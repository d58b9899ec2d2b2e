// Exciter top level
`default_nettype none

module exciter_top #(
    parameter int TICKS_PER_SECOND = 61_440_000,
    parameter logic [15:0] BUILD_TAG = 16'h0000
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
    // rst_sys is released synchronously, so the bridge may also use it as a
    // synchronous reset.
    wire rst_bb;
    wire rst_bb_sync;
    /* verilator lint_off SYNCASYNCNET */
    wire rst_sys;
    /* verilator lint_on SYNCASYNCNET */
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
        .rst_bb_sync    (rst_bb_sync),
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

    // Copies of the start and run flags, one for each group of consumers
    // away from the time base. The scheduler takes the flags themselves.
    localparam int COPY_PHASE_R  = 0;
    localparam int COPY_PHASE_L  = 1;
    localparam int COPY_SIDEBAND = 2;
    localparam int COPY_DELAY    = 3;
    localparam int DELAY_COPIES  = 5;
    localparam int COPY_STATION  = COPY_DELAY + DELAY_COPIES;
    localparam int TIME_COPIES   = COPY_STATION + 4 * 3;

    wire [TIME_COPIES-1:0] start_copies;
    wire [TIME_COPIES-1:0] running_copies;

    // Baseband phase in each sclk domain
    logic bb_toggle;
    wire  sclk_r_start;
    wire  sclk_l_start;
    wire  sclk_r_bb_phase;
    // Only the right side pairs PPS samples
    /* verilator lint_off UNUSEDSIGNAL */
    wire  sclk_l_bb_phase;
    /* verilator lint_on UNUSEDSIGNAL */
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
        .restart         (start_copies[COPY_PHASE_R]),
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
        .restart         (start_copies[COPY_PHASE_L]),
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

    // Mask the PPS and the free-run start until the mirror has written the
    // host's clk_bb registers back, or while clk_sys is in reset and no
    // write-back can come. The time base keeps rst_bb as its reset, so a label
    // sent across the reset still lands.
    wire        cfg_loaded;
    wire        cfg_ready;

    time_base #(.TICKS_PER_SECOND(TICKS_PER_SECOND), .COPIES(TIME_COPIES)) u_time_base (
        .clk_bb                (clk_bb),
        .rst_bb                (rst_bb),
        .pps_edge              (pps_edge && (cfg_ready || time_running)),
        .pps_ticks_ago         (pps_ticks_ago),
        .pps_parity_odd        (pps_parity_odd),
        .pps_position          (pps_position),
        .rearm                 (time_rearm),
        .free_run_enable       (time_free_run_enable && (cfg_ready || time_running)),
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
        .start_copies          (start_copies),
        .running_copies        (running_copies),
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

    // Register bridge
    wire        request_valid;
    wire        request_ready;
    wire [33:0] request_word;
    wire        reply_valid;
    wire        reply_ready;
    wire [33:0] reply_word;
    wire        rb_req;
    wire        rb_we;
    wire [15:0] rb_addr;
    wire [31:0] rb_wdata;
    wire        rb_ack;
    wire [31:0] rb_rdata;
    wire        rb_err;

    regbridge #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_bridge (
        .clk           (clk_sys),
        .rst           (rst_sys),
        .request_valid (request_valid),
        .request_ready (request_ready),
        .request_word  (request_word),
        .reply_valid   (reply_valid),
        .reply_ready   (reply_ready),
        .reply_word    (reply_word),
        .rb_req        (rb_req),
        .rb_we         (rb_we),
        .rb_addr       (rb_addr),
        .rb_wdata      (rb_wdata),
        .rb_ack        (rb_ack),
        .rb_rdata      (rb_rdata),
        .rb_err        (rb_err)
    );

    // Register fabric on clk_sys
    localparam int SYS_CONTROL = 0;
    localparam int SYS_TIME = 1;
    localparam int SYS_NET = 2;
    localparam int SYS_BB = 3;
    localparam int SYS_SRAM = 4;
    localparam int SYS_CAPTURE = 5;
    localparam int SYS_MONITOR = 6;
    localparam int SYS_SERIAL = 7;

    wire [7:0]        sys_req;
    wire              sys_we;
    wire [15:0]       sys_addr;
    wire [31:0]       sys_wdata;
    wire [7:0]        sys_ack;
    wire [7:0][31:0]  sys_rdata;
    wire [7:0]        sys_err;

    reg_fabric #(.TARGETS(8)) u_reg_fabric (
        .clk_sys      (clk_sys),
        .rst_sys      (rst_sys),
        .rb_req       (rb_req),
        .rb_we        (rb_we),
        .rb_addr      (rb_addr),
        .rb_wdata     (rb_wdata),
        .rb_ack       (rb_ack),
        .rb_rdata     (rb_rdata),
        .rb_err       (rb_err),
        .target_req   (sys_req),
        .target_we    (sys_we),
        .target_addr  (sys_addr),
        .target_wdata (sys_wdata),
        .target_ack   (sys_ack),
        .target_rdata (sys_rdata),
        .target_err   (sys_err)
    );

    // Configuration mirror of the clk_bb blocks
    wire        cross_req;
    wire        cross_we;
    wire [15:0] cross_addr;
    wire [31:0] cross_wdata;
    wire        cross_ack;
    wire [31:0] cross_rdata;
    wire        cross_err;

    cfg_mirror u_cfg_mirror (
        .clk_sys     (clk_sys),
        .rst_sys     (rst_sys),
        .req         (sys_req[SYS_BB]),
        .we          (sys_we),
        .addr        (sys_addr),
        .wdata       (sys_wdata),
        .ack         (sys_ack[SYS_BB]),
        .rdata       (sys_rdata[SYS_BB]),
        .err         (sys_err[SYS_BB]),
        .cross_req   (cross_req),
        .cross_we    (cross_we),
        .cross_addr  (cross_addr),
        .cross_wdata (cross_wdata),
        .cross_ack   (cross_ack),
        .cross_rdata (cross_rdata),
        .cross_err   (cross_err),
        .bb_loaded   (cfg_loaded)
    );

    // Crossing to the clk_bb blocks
    wire        bbr_req;
    wire        bbr_we;
    wire [15:0] bbr_addr;
    wire [31:0] bbr_wdata;
    wire        bbr_ack;
    wire [31:0] bbr_rdata;
    wire        bbr_err;

    regbridge_bbr u_bbr (
        .clk_sys   (clk_sys),
        .rst_sys   (rst_sys),
        .req       (cross_req),
        .we        (cross_we),
        .addr      (cross_addr),
        .wdata     (cross_wdata),
        .ack       (cross_ack),
        .rdata     (cross_rdata),
        .err       (cross_err),
        .clk_bb    (clk_bb),
        .rst_bb    (rst_bb),
        .bbr_req   (bbr_req),
        .bbr_we    (bbr_we),
        .bbr_addr  (bbr_addr),
        .bbr_wdata (bbr_wdata),
        .bbr_ack   (bbr_ack),
        .bbr_rdata (bbr_rdata),
        .bbr_err   (bbr_err)
    );

    // Register decode on clk_bb
    localparam int BB_SIDEBAND = 0;
    localparam int BB_SCHEDULER = 1;
    localparam int BB_STATION = 2;
    localparam int BB_DELAY = 6;

    wire [9:0]        block_req;
    wire [9:0]        block_ack;
    wire [9:0][31:0]  block_rdata;
    wire [9:0]        block_err;

    // Flags of the write-back, ahead of the decode
    wire        fabric_req;
    wire        fabric_ack;
    wire [31:0] fabric_rdata;
    wire        fabric_err;

    cfg_commit u_cfg_commit (
        .clk_bb      (clk_bb),
        .rst_bb      (rst_bb),
        .rst_sys     (rst_sys),
        .bbr_req     (bbr_req),
        .bbr_we      (bbr_we),
        .bbr_addr    (bbr_addr[15:2]),
        .bbr_ack     (bbr_ack),
        .bbr_rdata   (bbr_rdata),
        .bbr_err     (bbr_err),
        .block_req   (fabric_req),
        .block_ack   (fabric_ack),
        .block_rdata (fabric_rdata),
        .block_err   (fabric_err),
        .cfg_loaded  (cfg_loaded),
        .cfg_ready   (cfg_ready)
    );

    reg_fabric_bb #(.TARGETS(10)) u_reg_fabric_bb (
        .clk_bb       (clk_bb),
        .rst_bb       (rst_bb),
        .bbr_req      (fabric_req),
        .bbr_addr     (bbr_addr[15:6]),
        .bbr_ack      (fabric_ack),
        .bbr_rdata    (fabric_rdata),
        .bbr_err      (fabric_err),
        .target_req   (block_req),
        .target_ack   (block_ack),
        .target_rdata (block_rdata),
        .target_err   (block_err)
    );

    // Time registers
    time_regs #(.SYS_TICKS_PER_SECOND(SYS_TICKS_PER_SECOND)) u_time_regs (
        .clk_sys             (clk_sys),
        .rst_sys             (rst_sys),
        .rb_req              (sys_req[SYS_TIME]),
        .rb_we               (sys_we),
        .rb_addr             (sys_addr[7:0]),
        .rb_wdata            (sys_wdata),
        .rb_ack              (sys_ack[SYS_TIME]),
        .rb_rdata            (sys_rdata[SYS_TIME]),
        .rb_err              (sys_err[SYS_TIME]),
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

    // Holds from the control block
    wire phy_main_hold;
    wire phy_backup_hold;
    wire [3:0] dac_hold;

    // Ethernet ports
    wire        stream_valid;
    wire        stream_ready;
    wire [33:0] stream_word;

    wire [1:0] net_rx_error_seen;
    wire [1:0] net_overflow_seen;

    net_top u_net (
        .rxc_main            (rgmii_main_rxc),
        .rst_rx_main         (rst_rx_main),
        .rxc_backup          (rgmii_backup_rxc),
        .rst_rx_backup       (rst_rx_backup),
        .clk_sys             (clk_sys),
        .rst_sys             (rst_sys),
        .clk_tx              (clk_tx),
        .clk_tx90            (clk_tx90),
        .rst_tx              (rst_tx),
        .clk_bb              (clk_bb),
        .rst_bb              (rst_bb),
        .rgmii_main_rxd      (rgmii_main_rxd),
        .rgmii_main_rx_ctl   (rgmii_main_rx_ctl),
        .rgmii_main_txc      (rgmii_main_txc),
        .rgmii_main_txd      (rgmii_main_txd),
        .rgmii_main_tx_ctl   (rgmii_main_tx_ctl),
        .rgmii_backup_rxd    (rgmii_backup_rxd),
        .rgmii_backup_rx_ctl (rgmii_backup_rx_ctl),
        .rgmii_backup_txc    (rgmii_backup_txc),
        .rgmii_backup_txd    (rgmii_backup_txd),
        .rgmii_backup_tx_ctl (rgmii_backup_tx_ctl),
        .stream_valid        (stream_valid),
        .stream_ready        (stream_ready),
        .stream_word         (stream_word),
        .request_valid       (request_valid),
        .request_ready       (request_ready),
        .request_word        (request_word),
        .reply_valid         (reply_valid),
        .reply_ready         (reply_ready),
        .reply_word          (reply_word),
        .rb_req              (sys_req[SYS_NET]),
        .rb_we               (sys_we),
        .rb_addr             (sys_addr),
        .rb_wdata            (sys_wdata),
        .rb_ack              (sys_ack[SYS_NET]),
        .rb_rdata            (sys_rdata[SYS_NET]),
        .rb_err              (sys_err[SYS_NET]),
        .rx_error_seen       (net_rx_error_seen),
        .overflow_seen       (net_overflow_seen)
    );

    // Stream scheduler, jitter buffers and carrier buffer
    wire        cbuf_rd_en;
    wire [1:0]  cbuf_rd_station;
    wire [31:0] cbuf_rd_symbol;
    wire [9:0]  cbuf_rd_position;
    wire [31:0] cbuf_rd_data;
    wire        cbuf_rd_hit;
    wire [3:0]  rds_write_valid;
    wire [25:0] rds_write_block;
    wire [3:0]  rds_write_ready;
    wire [3:0]  scheduler_lost;
    wire [3:0]  pull_request;
    wire [3:0]  pull_answer;
    wire [1:0]  pull_status;
    wire [17:0] pull_left;
    wire [17:0] pull_right;
    wire [31:0] pull_seconds;
    wire [25:0] pull_ticks;
    // The rate trackers pull the audio, so the reader's own audio outputs
    // are left open.
    /* verilator lint_off UNUSEDSIGNAL */
    wire [3:0]       reader_valid;
    wire [3:0][17:0] reader_left;
    wire [3:0][17:0] reader_right;
    wire [3:0]       scheduler_aux_valid;
    wire [3:0][15:0] scheduler_aux_i;
    wire [3:0][15:0] scheduler_aux_q;
    wire [3:0][11:0] audio_error;
    wire [3:0]       audio_concealing;
    /* verilator lint_on UNUSEDSIGNAL */

    wire [3:0] scheduler_backup;

    sched_top #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_scheduler (
        .clk_bb             (clk_bb),
        .rst_bb             (rst_bb_sync),
        .time_start         (time_start),
        .time_running       (time_running),
        .time_seconds       (time_seconds),
        .time_ticks         (time_ticks),
        .stream_valid       (stream_valid),
        .stream_ready       (stream_ready),
        .stream_word        (stream_word),
        .audio_valid        (reader_valid),
        .audio_left         (reader_left),
        .audio_right        (reader_right),
        .audio_error        (audio_error),
        .aux_valid          (scheduler_aux_valid),
        .aux_i              (scheduler_aux_i),
        .aux_q              (scheduler_aux_q),
        .pull_request       (pull_request),
        .pull_answer        (pull_answer),
        .pull_status        (pull_status),
        .pull_left          (pull_left),
        .pull_right         (pull_right),
        .pull_seconds       (pull_seconds),
        .pull_ticks         (pull_ticks),
        .rds_write_valid    (rds_write_valid),
        .rds_write_block    (rds_write_block),
        .rds_write_ready    (rds_write_ready),
        .cbuf_rd_en         (cbuf_rd_en),
        .cbuf_rd_station    (cbuf_rd_station),
        .cbuf_rd_symbol     (cbuf_rd_symbol),
        .cbuf_rd_position   (cbuf_rd_position),
        .cbuf_rd_data       (cbuf_rd_data),
        .cbuf_rd_hit        (cbuf_rd_hit),
        .station_lost       (scheduler_lost),
        .active_port        (scheduler_backup),
        .concealing         (audio_concealing),
        .bbr_req            (block_req[BB_SCHEDULER]),
        .bbr_we             (bbr_we),
        .bbr_addr           (bbr_addr),
        .bbr_wdata          (bbr_wdata),
        .bbr_ack            (block_ack[BB_SCHEDULER]),
        .bbr_rdata          (block_rdata[BB_SCHEDULER]),
        .bbr_err            (block_err[BB_SCHEDULER])
    );

    // Rate trackers, delay lines and the SRAM
    wire [3:0]       audio_valid;
    wire [3:0][17:0] audio_left;
    wire [3:0][17:0] audio_right;

    dly_top #(.TICKS_PER_SECOND(TICKS_PER_SECOND), .FLAG_COPIES(DELAY_COPIES)) u_delay (
        .clk_bb        (clk_bb),
        .rst_bb        (rst_bb_sync),
        .time_start    (start_copies[COPY_DELAY +: DELAY_COPIES]),
        .time_running  (running_copies[COPY_DELAY +: DELAY_COPIES]),
        .time_seconds  (time_seconds),
        .time_ticks    (time_ticks),
        .pull_request  (pull_request),
        .pull_answer   (pull_answer),
        .pull_status   (pull_status),
        .pull_left     (pull_left),
        .pull_right    (pull_right),
        .pull_seconds  (pull_seconds),
        .pull_ticks    (pull_ticks),
        .audio_valid   (audio_valid),
        .audio_left    (audio_left),
        .audio_right   (audio_right),
        .bbr_req       (block_req[BB_DELAY +: 4]),
        .bbr_we        (bbr_we),
        .bbr_addr      (bbr_addr[7:0]),
        .bbr_wdata     (bbr_wdata),
        .bbr_ack       (block_ack[BB_DELAY +: 4]),
        .bbr_rdata     (block_rdata[BB_DELAY +: 4]),
        .bbr_err       (block_err[BB_DELAY +: 4]),
        .clk_sys       (clk_sys),
        .rst_sys       (rst_sys),
        .rb_req        (sys_req[SYS_SRAM]),
        .rb_we         (sys_we),
        .rb_addr       (sys_addr[7:0]),
        .rb_wdata      (sys_wdata),
        .rb_ack        (sys_ack[SYS_SRAM]),
        .rb_rdata      (sys_rdata[SYS_SRAM]),
        .rb_err        (sys_err[SYS_SRAM]),
        .sram_dq       (sram_dq),
        .sram_a        (sram_a),
        .sram_clk      (sram_clk),
        .sram_adv_ld_n (sram_adv_ld_n),
        .sram_we_n     (sram_we_n),
        .sram_ce_n     (sram_ce_n),
        .sram_oe_n     (sram_oe_n),
        .sram_bw_n     (sram_bw_n)
    );

    // Sideband generator
    wire [3:0]        sb_valid;
    wire [3:0][17:0]  sb_i;
    wire [3:0][17:0]  sb_q;
    wire [3:0][1:0]   sb_state;

    sbg_top #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_sideband (
        .clk_bb             (clk_bb),
        .rst_bb             (rst_bb_sync),
        .time_phase         (time_phase),
        .time_start         (start_copies[COPY_SIDEBAND]),
        .time_start_seconds (time_start_seconds),
        .time_running       (running_copies[COPY_SIDEBAND]),
        .bbr_req            (block_req[BB_SIDEBAND]),
        .bbr_we             (bbr_we),
        .bbr_addr           (bbr_addr),
        .bbr_wdata          (bbr_wdata),
        .bbr_ack            (block_ack[BB_SIDEBAND]),
        .bbr_rdata          (block_rdata[BB_SIDEBAND]),
        .bbr_err            (block_err[BB_SIDEBAND]),
        .cbuf_rd_en         (cbuf_rd_en),
        .cbuf_rd_station    (cbuf_rd_station),
        .cbuf_rd_symbol     (cbuf_rd_symbol),
        .cbuf_rd_position   (cbuf_rd_position),
        .cbuf_rd_data       (cbuf_rd_data),
        .cbuf_rd_hit        (cbuf_rd_hit),
        .sb_valid           (sb_valid),
        .sb_i               (sb_i),
        .sb_q               (sb_q),
        .sb_state           (sb_state)
    );

    // Station chains
    // Stations 0 and 1 leave on the left side (DACs in banks 7 and 6),
    // stations 2 and 3 on the right (banks 2 and 3).
    wire [3:0][3:0] dac_lane;
    wire [3:0]      dac_word_clock;

    // Capture points and station levels for the control unit
    wire [3:0]        tap_fm_valid;
    wire [3:0][17:0]  tap_fm_i;
    wire [3:0][17:0]  tap_fm_q;
    wire [3:0]        tap_comb_valid;
    wire [3:0][17:0]  tap_comb_i;
    wire [3:0][17:0]  tap_comb_q;
    wire [3:0][15:0]  tap_if_even;
    wire [3:0][15:0]  tap_if_odd;
    wire [3:0]        upc_input_error;

    for (genvar station = 0; station < 4; station++) begin : g_station
        localparam bit LEFT = station < 2;

        // Registers of the station
        wire [1:0]  fm_preemphasis;
        wire        fm_mono;
        wire [15:0] fm_deviation;
        wire [15:0] fm_pilot_level;
        wire [15:0] fm_rds_level;
        wire [16:0] fm_carrier_amplitude;
        wire [15:0] fm_aux_level;
        wire [31:0] fm_aux_freq;
        wire [5:0]  fm_rds_fifo_level;
        wire [15:0] fm_rds_underrun_count;
        wire        comb_loop_enable;
        wire        comb_crest_enable;
        wire [16:0] comb_analog_gain;
        wire [16:0] comb_digital_gain;
        wire [16:0] comb_sideband_target;
        wire [15:0] comb_crest_threshold;
        wire [16:0] comb_gain_current;
        wire [12:0] comb_clip_count;
        wire [1:0]  comb_loop_status;
        wire [31:0] upc_freq;
        wire        upc_enable;
        wire [3:0]  upc_status;
        wire [31:0] upc_clip_count;

        station_regs u_regs (
            .clk_bb                (clk_bb),
            .rst_bb                (rst_bb),
            .bbr_req               (block_req[BB_STATION + station]),
            .bbr_we                (bbr_we),
            .bbr_addr              (bbr_addr[7:0]),
            .bbr_wdata             (bbr_wdata),
            .bbr_ack               (block_ack[BB_STATION + station]),
            .bbr_rdata             (block_rdata[BB_STATION + station]),
            .bbr_err               (block_err[BB_STATION + station]),
            .fm_preemphasis        (fm_preemphasis),
            .fm_mono               (fm_mono),
            .fm_deviation          (fm_deviation),
            .fm_pilot_level        (fm_pilot_level),
            .fm_rds_level          (fm_rds_level),
            .fm_carrier_amplitude  (fm_carrier_amplitude),
            .fm_aux_level          (fm_aux_level),
            .fm_aux_freq           (fm_aux_freq),
            .fm_rds_fifo_level     (fm_rds_fifo_level),
            .fm_rds_underrun_count (fm_rds_underrun_count),
            .comb_loop_enable      (comb_loop_enable),
            .comb_crest_enable     (comb_crest_enable),
            .comb_analog_gain      (comb_analog_gain),
            .comb_digital_gain     (comb_digital_gain),
            .comb_sideband_target  (comb_sideband_target),
            .comb_crest_threshold  (comb_crest_threshold),
            .comb_gain_current     (comb_gain_current),
            .comb_clip_count       (comb_clip_count),
            .comb_loop_status      (comb_loop_status),
            .upc_freq              (upc_freq),
            .upc_enable            (upc_enable),
            .upc_status            (upc_status),
            .upc_clip_count        (upc_clip_count)
        );

        // FM composite and modulator
        // subcarrier from the scheduler
        wire               aux_valid = scheduler_aux_valid[station];
        wire signed [15:0] aux_i = scheduler_aux_i[station];
        wire signed [15:0] aux_q = scheduler_aux_q[station];
        wire               fm_valid;
        wire signed [17:0] fm_i;
        wire signed [17:0] fm_q;

        fm_modulator #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_fm (
            .clk_bb                (clk_bb),
            .rst_bb                (rst_bb),
            .time_start            (start_copies[COPY_STATION + 3 * station]),
            .time_running          (running_copies[COPY_STATION + 3 * station]),
            .time_start_seconds    (time_start_seconds),
            .audio_valid           (audio_valid[station]),
            .audio_left            (audio_left[station]),
            .audio_right           (audio_right[station]),
            .aux_valid             (aux_valid),
            .aux_i                 (aux_i),
            .aux_q                 (aux_q),
            .rds_write_valid       (rds_write_valid[station]),
            .rds_write_block       (rds_write_block),
            .rds_write_ready       (rds_write_ready[station]),
            .cfg_preemphasis       (fm_preemphasis),
            .cfg_mono              (fm_mono),
            .cfg_deviation         (fm_deviation),
            .cfg_pilot_level       (fm_pilot_level),
            .cfg_rds_level         (fm_rds_level),
            .cfg_carrier_amplitude (fm_carrier_amplitude),
            .cfg_aux_level         (fm_aux_level),
            .cfg_aux_freq          (fm_aux_freq),
            .rds_fifo_level        (fm_rds_fifo_level),
            .rds_underrun_count    (fm_rds_underrun_count),
            .fm_valid              (fm_valid),
            .fm_i                  (fm_i),
            .fm_q                  (fm_q)
        );

        // Combiner
        wire               comb_valid;
        wire signed [17:0] comb_i;
        wire signed [17:0] comb_q;
        wire               station_lost = scheduler_lost[station] || sb_state[station] != 2'd0;

        comb_combiner #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_comb (
            .clk_bb              (clk_bb),
            .rst_bb              (rst_bb),
            .time_start          (start_copies[COPY_STATION + 3 * station + 1]),
            .time_running        (running_copies[COPY_STATION + 3 * station + 1]),
            .time_start_seconds  (time_start_seconds),
            .time_free_run       (time_free_run),
            .fm_valid            (fm_valid),
            .fm_i                (fm_i),
            .fm_q                (fm_q),
            .sb_valid            (sb_valid[station]),
            .sb_i                (sb_i[station]),
            .sb_q                (sb_q[station]),
            .station_lost        (station_lost),
            .cfg_loop_enable     (comb_loop_enable),
            .cfg_crest_enable    (comb_crest_enable),
            .cfg_analog_gain     (comb_analog_gain),
            .cfg_digital_gain    (comb_digital_gain),
            .cfg_sideband_target (comb_sideband_target),
            .cfg_crest_threshold (comb_crest_threshold),
            .gain_current        (comb_gain_current),
            .clip_count          (comb_clip_count),
            .loop_status         (comb_loop_status),
            .comb_valid          (comb_valid),
            .comb_i              (comb_i),
            .comb_q              (comb_q)
        );

        assign tap_fm_valid[station] = fm_valid;
        assign tap_fm_i[station] = fm_i;
        assign tap_fm_q[station] = fm_q;
        assign tap_comb_valid[station] = comb_valid;
        assign tap_comb_i[station] = comb_i;
        assign tap_comb_q[station] = comb_q;
        assign upc_input_error[station] = upc_status[2];

        // Upconverter and gearbox on the sclk of its side
        wire signed [15:0] dac_sample;

        upc_upconverter #(.TICKS_PER_SECOND(TICKS_PER_SECOND), .INPUT_PHASE(48)) u_upc (
            .clk_bb                (clk_bb),
            .rst_bb                (rst_bb),
            .time_start            (start_copies[COPY_STATION + 3 * station + 2]),
            .time_running          (running_copies[COPY_STATION + 3 * station + 2]),
            .time_start_seconds    (time_start_seconds),
            .in_valid              (comb_valid),
            .in_i                  (comb_i),
            .in_q                  (comb_q),
            .cfg_freq              (upc_freq),
            .cfg_enable            (upc_enable),
            .status_running        (upc_status[0]),
            .status_nco_valid      (upc_status[1]),
            .status_input_error    (upc_status[2]),
            .status_output_started (upc_status[3]),
            .clip_count            (upc_clip_count),
            .sclk                  ((LEFT ? sclk_l : sclk_r)),
            .rst_sclk              ((LEFT ? rst_sclk_l : rst_sclk_r)),
            .sclk_start            ((LEFT ? sclk_l_start : sclk_r_start)),
            .bb_parity_odd         ((LEFT ? sclk_l_parity_odd : sclk_r_parity_odd)),
            .dac_sample            (dac_sample),
            .tap_even              (tap_if_even[station]),
            .tap_odd               (tap_if_odd[station])
        );

        // DAC lanes
        dac_port u_dac (
            .sclk           ((LEFT ? sclk_l : sclk_r)),
            .eclk           ((LEFT ? eclk_l : eclk_r)),
            .oddr_rst       ((LEFT ? sclk_l_div_reset : sclk_r_div_reset)),
            .sample         (dac_sample),
            .dac_data       (dac_lane[station]),
            .dac_word_clock (dac_word_clock[station])
        );
    end

    assign dac0_lane_p = dac_lane[0];
    assign dac1_lane_p = dac_lane[1];
    assign dac2_lane_p = dac_lane[2];
    assign dac3_lane_p = dac_lane[3];
    assign dac0_wclk_p = dac_word_clock[0];
    assign dac1_wclk_p = dac_word_clock[1];
    assign dac2_wclk_p = dac_word_clock[2];
    assign dac3_wclk_p = dac_word_clock[3];

    // DAC serial bus and PHY management
    wire       spi_sdio_enable;
    wire       spi_sdio_out;
    wire [1:0] mdio_enable;
    wire [1:0] mdio_out;

    serial_regs u_serial (
        .clk_sys         (clk_sys),
        .rst_sys         (rst_sys),
        .rb_req          (sys_req[SYS_SERIAL]),
        .rb_we           (sys_we),
        .rb_addr         (sys_addr[7:0]),
        .rb_wdata        (sys_wdata),
        .rb_ack          (sys_ack[SYS_SERIAL]),
        .rb_rdata        (sys_rdata[SYS_SERIAL]),
        .rb_err          (sys_err[SYS_SERIAL]),
        .dac_sclk        (dac_spi_sclk),
        .dac_cs_n        (dac_spi_cs_n),
        .dac_sdio_out    (spi_sdio_out),
        .dac_sdio_enable (spi_sdio_enable),
        .dac_sdio_in     (dac_spi_sdio),
        .mdc             ({mdc_backup, mdc_main}),
        .mdio_out        (mdio_out),
        .mdio_enable     (mdio_enable),
        .mdio_in         ({mdio_backup, mdio_main})
    );

    assign dac_spi_sdio = spi_sdio_enable ? spi_sdio_out : 1'bz;
    // Hold each DAC in reset only while the clocks of its side start, never
    // for rst_sys, so the carrier stays on the air while the oscillator is down
    assign dac_reset_n  = ~({rst_clocks_r, rst_clocks_r, rst_clocks_l, rst_clocks_l} | dac_hold);

    assign mdio_main          = mdio_enable[0] ? mdio_out[0] : 1'bz;
    assign mdio_backup        = mdio_enable[1] ? mdio_out[1] : 1'bz;
    assign phy_main_reset_n   = !(rst_sys || phy_main_hold);
    assign phy_backup_reset_n = !(rst_sys || phy_backup_hold);

    // Control block, monitors, capture buffer and status lights
    wire [3:0] sideband_off;

    for (genvar station = 0; station < 4; station++) begin : g_sideband_off
        assign sideband_off[station] = sb_state[station] != 2'd0;
    end

    ctl_unit #(.TICKS_PER_SECOND(TICKS_PER_SECOND), .BUILD_TAG(BUILD_TAG)) u_control (
        .clk_sys             (clk_sys),
        .rst_sys_por         (rst_sys_por),
        .rst_sys             (rst_sys),
        .ctl_req             (sys_req[SYS_CONTROL]),
        .cap_req             (sys_req[SYS_CAPTURE]),
        .mon_req             (sys_req[SYS_MONITOR]),
        .rb_we               (sys_we),
        .rb_addr             (sys_addr[7:0]),
        .rb_wdata            (sys_wdata),
        .ctl_ack             (sys_ack[SYS_CONTROL]),
        .ctl_rdata           (sys_rdata[SYS_CONTROL]),
        .ctl_err             (sys_err[SYS_CONTROL]),
        .cap_ack             (sys_ack[SYS_CAPTURE]),
        .cap_rdata           (sys_rdata[SYS_CAPTURE]),
        .cap_err             (sys_err[SYS_CAPTURE]),
        .mon_ack             (sys_ack[SYS_MONITOR]),
        .mon_rdata           (sys_rdata[SYS_MONITOR]),
        .mon_err             (sys_err[SYS_MONITOR]),
        .clk_bb              (clk_bb),
        .rst_bb_por          (rst_clocks_r),
        .rst_bb              (rst_bb),
        .sclk_l              (sclk_l),
        .sclk_r              (sclk_r),
        .clk_tx              (clk_tx),
        .rxc_main            (rgmii_main_rxc),
        .rxc_backup          (rgmii_backup_rxc),
        .pll_r_locked        (pll_r_locked),
        .pll_l_locked        (pll_l_locked),
        .pll_s_locked        (pll_s_locked),
        .clock_flags         ({sclk_l_phase_error, sclk_r_phase_error, phase_lost_l, phase_lost_r,
                               sclk_l_ready, sclk_r_ready, pll_s_locked, pll_l_locked, pll_r_locked}),
        .attempts_r          (attempts_r),
        .attempts_l          (attempts_l),
        .pps_edge            (pps_edge),
        .time_seconds        (time_seconds),
        .time_ticks          (time_ticks),
        .time_running        (time_running),
        .time_free_run       (time_free_run),
        .time_state          (time_state),
        .time_edge_offset    (time_edge_offset),
        .time_good           (time_good),
        .time_stray          (time_stray),
        .time_missed         (time_missed),
        .time_parity_changed (time_parity_changed),
        .station_lost        (scheduler_lost),
        .sideband_off        (sideband_off),
        .upc_input_error     (upc_input_error),
        .on_backup           (scheduler_backup),
        .rx_error_seen       (net_rx_error_seen),
        .overflow_seen       (net_overflow_seen),
        .fm_valid            (tap_fm_valid),
        .fm_i                (tap_fm_i),
        .fm_q                (tap_fm_q),
        .sb_valid            (sb_valid),
        .sb_i                (sb_i),
        .sb_q                (sb_q),
        .comb_valid          (tap_comb_valid),
        .comb_i              (tap_comb_i),
        .comb_q              (tap_comb_q),
        .if_even             (tap_if_even),
        .if_odd              (tap_if_odd),
        .domain_hold         (domain_hold),
        .phy_main_reset      (phy_main_hold),
        .phy_backup_reset    (phy_backup_hold),
        .dac_reset           (dac_hold),
        .led                 (led)
    );

endmodule

`default_nettype wire
