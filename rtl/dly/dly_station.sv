// Station audio path on clk_bb
`default_nettype none

module dly_station #(
    parameter int         TICKS_PER_SECOND = 61440000,
    parameter logic [1:0] STATION = 2'd0
) (
    input  wire         clk_bb,
    input  wire         rst_bb,

    input  wire         time_start,
    input  wire         time_running,
    input  wire  [31:0] time_seconds,
    input  wire  [25:0] time_ticks,
    input  wire  [10:0] phase,
    input  wire  [18:0] period,

    // Jitter-buffer reader
    output wire         pull_request,
    input  wire         pull_answer,
    input  wire  [1:0]  pull_status,
    input  wire  [17:0] pull_left,
    input  wire  [17:0] pull_right,
    input  wire  [31:0] pull_seconds,
    input  wire  [25:0] pull_ticks,

    // Delayed audio to the FM composite
    output wire         audio_valid,
    output wire  [17:0] audio_left,
    output wire  [17:0] audio_right,

    // Registers
    input  wire         bbr_req,
    input  wire         bbr_we,
    input  wire  [7:0]  bbr_addr,
    input  wire  [31:0] bbr_wdata,
    output wire         bbr_ack,
    output wire  [31:0] bbr_rdata,
    output wire         bbr_err,

    // SRAM requests and responses
    output wire         request_valid,
    input  wire         request_ready,
    output wire  [65:0] request_word,
    input  wire         response_valid,
    output wire         response_ready,
    input  wire  [46:0] response_word
);

    wire [18:0] rt_target_delay;
    wire [3:0]  rt_kp;
    wire [3:0]  rt_ki;
    wire        rt_timed;
    wire        rt_acquiring;
    wire        rt_locked;
    wire        rt_concealing;
    wire        rt_muted;
    wire [15:0] rt_jumps;
    wire [15:0] rt_missing;
    wire [19:0] rt_ratio;
    wire [31:0] rt_phase_error;
    wire        sample_valid;
    wire [17:0] sample_left;
    wire [17:0] sample_right;

    rt_tracker #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) u_tracker (
        .clk_bb             (clk_bb),
        .rst_bb             (rst_bb),
        .time_start         (time_start),
        .time_running       (time_running),
        .time_seconds       (time_seconds),
        .time_ticks         (time_ticks),
        .pull_request       (pull_request),
        .pull_answer        (pull_answer),
        .pull_status        (pull_status),
        .pull_left          (pull_left),
        .pull_right         (pull_right),
        .pull_seconds       (pull_seconds),
        .pull_ticks         (pull_ticks),
        .audio_valid        (sample_valid),
        .audio_left         (sample_left),
        .audio_right        (sample_right),
        .cfg_target_delay   (rt_target_delay),
        .cfg_kp             (rt_kp),
        .cfg_ki             (rt_ki),
        .status_timed       (rt_timed),
        .status_acquiring   (rt_acquiring),
        .status_locked      (rt_locked),
        .status_concealing  (rt_concealing),
        .status_muted       (rt_muted),
        .status_jumps       (rt_jumps),
        .status_missing     (rt_missing),
        .status_ratio       (rt_ratio),
        .status_phase_error (rt_phase_error)
    );

    wire [18:0] dly_delay;
    wire [18:0] dly_active;
    wire        dly_muted;
    wire        dly_changing;
    wire        dly_unwritten;
    wire [15:0] dly_late;
    wire [15:0] dly_stale;
    wire [15:0] dly_unwritten_count;
    wire [15:0] dly_missed;

    dly_line #(.STATION(STATION)) u_line (
        .clk_bb           (clk_bb),
        .rst_bb           (rst_bb),
        .time_start       (time_start),
        .time_running     (time_running),
        .phase            (phase),
        .period           (period),
        .sample_valid     (sample_valid),
        .sample_left      (sample_left),
        .sample_right     (sample_right),
        .request_valid    (request_valid),
        .request_ready    (request_ready),
        .request_word     (request_word),
        .response_valid   (response_valid),
        .response_ready   (response_ready),
        .response_word    (response_word),
        .audio_valid      (audio_valid),
        .audio_left       (audio_left),
        .audio_right      (audio_right),
        .cfg_delay        (dly_delay),
        .status_active    (dly_active),
        .status_muted     (dly_muted),
        .status_changing  (dly_changing),
        .status_unwritten (dly_unwritten),
        .count_late       (dly_late),
        .count_stale      (dly_stale),
        .count_unwritten  (dly_unwritten_count),
        .count_missed     (dly_missed)
    );

    dly_station_regs u_regs (
        .clk_bb              (clk_bb),
        .rst_bb              (rst_bb),
        .bbr_req             (bbr_req),
        .bbr_we              (bbr_we),
        .bbr_addr            (bbr_addr),
        .bbr_wdata           (bbr_wdata),
        .bbr_ack             (bbr_ack),
        .bbr_rdata           (bbr_rdata),
        .bbr_err             (bbr_err),
        .rt_target_delay     (rt_target_delay),
        .rt_kp               (rt_kp),
        .rt_ki               (rt_ki),
        .rt_timed            (rt_timed),
        .rt_acquiring        (rt_acquiring),
        .rt_locked           (rt_locked),
        .rt_concealing       (rt_concealing),
        .rt_muted            (rt_muted),
        .rt_jumps            (rt_jumps),
        .rt_missing          (rt_missing),
        .rt_ratio            (rt_ratio),
        .rt_phase_error      (rt_phase_error),
        .dly_delay           (dly_delay),
        .dly_active          (dly_active),
        .dly_muted           (dly_muted),
        .dly_changing        (dly_changing),
        .dly_unwritten       (dly_unwritten),
        .dly_late            (dly_late),
        .dly_stale           (dly_stale),
        .dly_unwritten_count (dly_unwritten_count),
        .dly_missed          (dly_missed)
    );

endmodule

`default_nettype wire
