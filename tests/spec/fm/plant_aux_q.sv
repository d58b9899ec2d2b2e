// FM unit with the subcarrier Q negated
`default_nettype none

// Negate Q ahead of the renamed unit, which flips the sign of the Q product of the mix
module fm_modulator #(
    parameter longint TICKS_PER_SECOND = 61440000
) (
    input  wire logic               clk_bb,
    input  wire logic               rst_bb,
    input  wire logic               time_start,
    input  wire logic               time_running,
    input  wire logic [31:0]        time_start_seconds,
    input  wire logic               audio_valid,
    input  wire logic signed [17:0] audio_left,
    input  wire logic signed [17:0] audio_right,
    input  wire logic               aux_valid,
    input  wire logic signed [15:0] aux_i,
    input  wire logic signed [15:0] aux_q,
    input  wire logic               rds_write_valid,
    input  wire logic [25:0]        rds_write_block,
    output      logic               rds_write_ready,
    input  wire logic [1:0]         cfg_preemphasis,
    input  wire logic               cfg_mono,
    input  wire logic [15:0]        cfg_deviation,
    input  wire logic [15:0]        cfg_pilot_level,
    input  wire logic [15:0]        cfg_rds_level,
    input  wire logic [16:0]        cfg_carrier_amplitude,
    input  wire logic [15:0]        cfg_aux_level,
    input  wire logic [31:0]        cfg_aux_freq,
    output      logic [5:0]         rds_fifo_level,
    output      logic [15:0]        rds_underrun_count,
    output      logic               fm_valid,
    output      logic signed [17:0] fm_i,
    output      logic signed [17:0] fm_q
);

    logic signed [15:0] aux_q_negated;
    assign aux_q_negated = -aux_q;

    fm_modulator_core #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) core (
        .aux_q(aux_q_negated),
        .*
    );

endmodule

`default_nettype wire
