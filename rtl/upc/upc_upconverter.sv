// Station upconverter
`default_nettype none

module upc_upconverter #(
    parameter longint TICKS_PER_SECOND = 61440000,
    parameter int     INPUT_PHASE      = 48
) (
    input  wire               clk_bb,
    input  wire               rst_bb,
    input  wire               time_start,
    input  wire               time_running,
    input  wire        [31:0] time_start_seconds,
    input  wire               in_valid,
    input  wire signed [17:0] in_i,
    input  wire signed [17:0] in_q,
    input  wire        [31:0] cfg_freq,
    input  wire               cfg_enable,
    output logic              status_running,
    output logic              status_nco_valid,
    output logic              status_input_error,
    output logic              status_output_started,
    output logic       [31:0] clip_count,
    input  wire               sclk,
    input  wire               rst_sclk,
    input  wire               sclk_start,
    input  wire               bb_parity_odd,
    output logic signed [15:0] dac_sample,
    output wire  signed [15:0] tap_even,
    output wire  signed [15:0] tap_odd
);

    // Track the run and the tick within the baseband sample
    logic       running;
    logic [5:0] phase_count;
    logic [5:0] cur_phase;
    logic       stop;
    logic       clear;
    logic       live;

    assign cur_phase = time_start ? 6'd0 : phase_count;
    assign stop      = running && !time_running && !time_start;
    assign clear     = time_start || stop;
    assign live      = time_start || (running && time_running);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            running <= 1'b0;
            phase_count <= '0;
        end else begin
            running <= live;
            phase_count <= cur_phase + 6'd1;
        end
    end

    // Take the input at its phase, and flag a valid anywhere else
    logic       input_tick;
    logic [5:0] slot;

    assign input_tick = live && cur_phase == 6'(INPUT_PHASE);
    assign slot       = cur_phase - 6'(INPUT_PHASE);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) status_input_error <= 1'b0;
        else if (live && in_valid && cur_phase != 6'(INPUT_PHASE)) status_input_error <= 1'b1;
        else if (time_start) status_input_error <= 1'b0;
    end

    logic               u_valid;
    logic signed [17:0] u_i, u_q;

    upc_comp_filter comp_filter (
        .clk(clk_bb), .rst(rst_bb), .clear,
        .write(input_tick),
        .slot,
        .x_i(in_valid ? in_i : 18'sd0),
        .x_q(in_valid ? in_q : 18'sd0),
        .u_valid, .u_i, .u_q);

    logic signed [17:0] v_i_even, v_i_odd, v_q_even, v_q_odd;

    upc_cic cic_i (.clk(clk_bb), .rst(rst_bb), .clear, .u_valid, .u(u_i), .v_even(v_i_even), .v_odd(v_i_odd));
    upc_cic cic_q (.clk(clk_bb), .rst(rst_bb), .clear, .u_valid, .u(u_q), .v_even(v_q_even), .v_odd(v_q_odd));

    logic signed [17:0] sine_even, cosine_even, sine_odd, cosine_odd;
    logic               carrier_valid, carrier_enable;

    upc_nco #(.TICKS_PER_SECOND(TICKS_PER_SECOND)) nco (
        .clk(clk_bb), .rst(rst_bb), .clear,
        .start(time_start), .live, .cur_phase,
        .start_seconds(time_start_seconds),
        .cfg_freq, .cfg_enable,
        .sine_even, .cosine_even, .sine_odd, .cosine_odd,
        .carrier_valid, .carrier_enable);

    logic signed [15:0] sample_even, sample_odd;
    logic               clipped_even, clipped_odd;

    upc_mixer mixer_even (
        .clk(clk_bb), .rst(rst_bb), .clear,
        .active(carrier_valid && carrier_enable),
        .v_i(v_i_even), .v_q(v_q_even), .cosine(cosine_even), .sine(sine_even),
        .sample(sample_even), .clipped(clipped_even));
    upc_mixer mixer_odd (
        .clk(clk_bb), .rst(rst_bb), .clear,
        .active(carrier_valid && carrier_enable),
        .v_i(v_i_odd), .v_q(v_q_odd), .cosine(cosine_odd), .sine(sine_odd),
        .sample(sample_odd), .clipped(clipped_odd));

    // Report the NCO valid in step with the output
    logic [2:0] valid_delay;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)     valid_delay <= '0;
        else if (clear) valid_delay <= '0;
        else            valid_delay <= {valid_delay[1:0], carrier_valid};
    end

    assign status_nco_valid = valid_delay[2];

    // Count clipped samples of the pair on the output
    logic [1:0] clipped_pair;
    assign clipped_pair = 2'(clipped_even) + 2'(clipped_odd);

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb)          clip_count <= '0;
        else if (time_start) clip_count <= '0;
        else                 clip_count <= clip_count + 32'(clipped_pair);
    end

    assign status_running = running;

    logic output_started;

    upc_gearbox gearbox (
        .clk_bb, .rst_bb,
        .write_entry(cur_phase[1:0]),
        .sample_even, .sample_odd,
        .sclk, .rst_sclk, .sclk_start, .bb_parity_odd,
        .dac_sample,
        .started(output_started));

    assign tap_even = sample_even;
    assign tap_odd = sample_odd;

    sync_bit #(.STAGES(2)) started_sync (.clk(clk_bb), .rst(rst_bb), .d(output_started), .q(status_output_started));

endmodule

`default_nettype wire
