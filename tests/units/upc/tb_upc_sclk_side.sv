// Right sclk side for the reset sweep
`default_nettype none

module tb_upc_sclk_side #(
    parameter longint TICKS_PER_SECOND = 61440000,
    parameter int     INPUT_PHASE      = 48
) (
    input  wire               clk_bb,
    input  wire               rst_bb,
    input  wire               sclk,

    // Causes of rst_sclk_r, or a direct drive of the upconverter's rst_sclk
    input  wire               pll_locked,
    input  wire               sclk_ready,
    input  wire               hold_sclk,
    input  wire               direct,
    input  wire               rst_sclk_direct,

    // Upconverter inputs on clk_bb
    input  wire               time_start,
    input  wire               time_running,
    input  wire        [31:0] time_start_seconds,
    input  wire               in_valid,
    input  wire signed [17:0] in_i,
    input  wire signed [17:0] in_q,
    input  wire        [31:0] cfg_freq,
    input  wire               cfg_enable,
    input  wire               sclk_start,

    // Phase tracker inputs on clk_bb
    input  wire        [1:0]  tick_low,
    input  wire               bb_toggle,

    output wire               rst_sclk,
    output wire signed [15:0] dac_sample,
    output wire               status_output_started,
    output wire               phase_start,
    output wire               phase_bb,
    output wire               phase_parity_odd,
    output wire               phase_error
);

    // Reset of the side as the top level builds it
    wire rst_sclk_r;

    reset_control u_reset_control (
        .clk_bb         (clk_bb),
        .clk_sys        (1'b0),
        .sclk_l         (1'b0),
        .sclk_r         (sclk),
        .clk_tx         (1'b0),
        .rxc_main       (1'b0),
        .rxc_backup     (1'b0),
        .pll_r_locked   (pll_locked),
        .pll_l_locked   (1'b1),
        .pll_s_locked   (1'b1),
        .sclk_l_ready   (1'b1),
        .sclk_r_ready   (sclk_ready),
        .hold_bb        (1'b0),
        .hold_sys       (1'b0),
        .hold_sclk_l    (1'b0),
        .hold_sclk_r    (hold_sclk),
        .hold_tx        (1'b0),
        .hold_rx_main   (1'b0),
        .hold_rx_backup (1'b0),
        .rst_sclk_r     (rst_sclk_r)
    );

    assign rst_sclk = direct ? rst_sclk_direct : rst_sclk_r;

    // Phase tracker and upconverter of the side
    sclk_phase u_phase (
        .clk_bb          (clk_bb),
        .rst_bb          (rst_bb),
        .tick_low        (tick_low),
        .bb_toggle       (bb_toggle),
        .restart         (1'b0),
        .sclk            (sclk),
        .rst_sclk        (rst_sclk),
        .bb_parity_odd   (1'b0),
        .sclk_start      (phase_start),
        .sclk_bb_phase   (phase_bb),
        .sclk_parity_odd (phase_parity_odd),
        .phase_error     (phase_error)
    );

    upc_upconverter #(.TICKS_PER_SECOND(TICKS_PER_SECOND), .INPUT_PHASE(INPUT_PHASE)) u_upc (
        .clk_bb                (clk_bb),
        .rst_bb                (rst_bb),
        .time_start            (time_start),
        .time_running          (time_running),
        .time_start_seconds    (time_start_seconds),
        .in_valid              (in_valid),
        .in_i                  (in_i),
        .in_q                  (in_q),
        .cfg_freq              (cfg_freq),
        .cfg_enable            (cfg_enable),
        .status_running        (),
        .status_nco_valid      (),
        .status_input_error    (),
        .status_output_started (status_output_started),
        .clip_count            (),
        .sclk                  (sclk),
        .rst_sclk              (rst_sclk),
        .sclk_start            (sclk_start),
        .bb_parity_odd         (1'b0),
        .dac_sample            (dac_sample),
        .tap_even              (),
        .tap_odd               ()
    );

endmodule

`default_nettype wire
