// FM composite and modulator
`default_nettype none

module fm_modulator #(
    parameter longint TICKS_PER_SECOND = 61440000
) (
    input  wire logic               clk_bb,
    input  wire logic               rst_bb,

    // station time
    input  wire logic               time_start,
    input  wire logic               time_running,
    input  wire logic [31:0]        time_start_seconds,

    // audio from the jitter-buffer reader
    input  wire logic               audio_valid,
    input  wire logic signed [17:0] audio_left,
    input  wire logic signed [17:0] audio_right,

    // subcarrier baseband from the scheduler, Q1.15
    input  wire logic               aux_valid,
    input  wire logic signed [15:0] aux_i,
    input  wire logic signed [15:0] aux_q,

    // RDS blocks from the scheduler
    input  wire logic               rds_write_valid,
    input  wire logic [25:0]        rds_write_block,
    output      logic               rds_write_ready,

    // registers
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

    // carrier to the combiner
    output      logic               fm_valid,
    output      logic signed [17:0] fm_i,
    output      logic signed [17:0] fm_q
);

    localparam longint COMPOSITE_PER_SECOND = TICKS_PER_SECOND / 256;

    // Tick within the composite sample and audio period
    logic       running;
    logic [7:0] tick;
    logic [2:0] period_slot;
    logic       active;
    logic       tick_bit_step;
    logic       tick_advance;

    // The RDS ticks are decoded a cycle ahead, so each flag is high exactly
    // when tick is 48 or 255 and the RDS bit start has one compare less.
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            running       <= 1'b0;
            tick          <= '0;
            period_slot   <= '0;
            tick_bit_step <= 1'b0;
            tick_advance  <= 1'b0;
        end else if (time_start) begin
            running       <= 1'b1;
            tick          <= 8'd1;
            period_slot   <= '0;
            tick_bit_step <= 1'b0;
            tick_advance  <= 1'b0;
        end else begin
            running       <= running && time_running;
            tick          <= tick + 8'd1;
            tick_bit_step <= tick == 8'd47;
            tick_advance  <= tick == 8'd254;
            if (tick == 8'd255) period_slot <= (period_slot == 3'd4) ? 3'd0 : period_slot + 3'd1;
        end
    end

    // The start cycle itself only clears and samples
    assign active = running && !time_start;

    // Seeds from the start second
    logic [7:0]  pilot_seed;
    logic        pilot_seed_valid;
    logic [18:0] rds_seed;
    logic        rds_seed_valid;

    fm_seed #(.MULTIPLIER(19 * COMPOSITE_PER_SECOND), .MODULUS(240), .WIDTH(8)) pilot_seeder (
        .clk     (clk_bb),
        .rst     (rst_bb),
        .start   (time_start),
        .seconds (time_start_seconds),
        .result  (pilot_seed),
        .done    (pilot_seed_valid)
    );

    fm_seed #(.MULTIPLIER(57 * COMPOSITE_PER_SECOND), .MODULUS(299520), .WIDTH(19)) rds_seeder (
        .clk     (clk_bb),
        .rst     (rst_bb),
        .start   (time_start),
        .seconds (time_start_seconds),
        .result  (rds_seed),
        .done    (rds_seed_valid)
    );

    // RDS
    logic [7:0] rds_point;
    logic [3:0] symbol_sent;
    logic [3:0] symbol_positive;

    fm_rds rds (
        .clk             (clk_bb),
        .rst             (rst_bb),
        .clear           (time_start),
        .seed_valid      (rds_seed_valid),
        .seed_position   (rds_seed),
        .bit_step        (active && tick_bit_step),
        .advance         (active && tick_advance),
        .write_valid     (rds_write_valid),
        .write_block     (rds_write_block),
        .write_ready     (rds_write_ready),
        .point           (rds_point),
        .symbol_sent     (symbol_sent),
        .symbol_positive (symbol_positive),
        .fifo_level      (rds_fifo_level),
        .underrun_count  (rds_underrun_count)
    );

    // Coefficient ROM, one port for the composite and one for the interpolator by four
    logic [9:0]         composite_coef_address;
    logic signed [17:0] composite_coef_data;
    logic [9:0]         interp_coef_address;
    logic signed [17:0] interp_coef_data;

    fm_coef_rom coef_rom (
        .clk       (clk_bb),
        .address   (composite_coef_address),
        .data      (composite_coef_data),
        .address_b (interp_coef_address),
        .data_b    (interp_coef_data)
    );

    // Composite at 240 kS/s
    logic signed [17:0] composite;
    logic [19:0]        aux_phase;
    logic signed [17:0] aux_in_phase;
    logic signed [17:0] aux_quadrature;
    logic signed [17:0] aux_mixed;

    fm_composite #(.COMPOSITE_PER_SECOND(COMPOSITE_PER_SECOND)) composite_path (
        .clk              (clk_bb),
        .rst              (rst_bb),
        .clear            (time_start),
        .active           (active),
        .tick             (tick),
        .period_start     (period_slot == 3'd0),
        .period_slot      (period_slot),
        .pilot_seed_valid (pilot_seed_valid),
        .pilot_seed       (pilot_seed),
        .audio_valid      (audio_valid),
        .audio_left       (audio_left),
        .audio_right      (audio_right),
        .aux_valid        (aux_valid),
        .aux_i            (aux_i),
        .aux_q            (aux_q),
        .start_seconds    (time_start_seconds),
        .aux_phase        (aux_phase),
        .aux_in_phase     (aux_in_phase),
        .aux_quadrature   (aux_quadrature),
        .aux_mixed        (aux_mixed),
        .rds_point        (rds_point),
        .symbol_sent      (symbol_sent),
        .symbol_positive  (symbol_positive),
        .preemphasis      (cfg_preemphasis),
        .mono             (cfg_mono),
        .deviation        (cfg_deviation),
        .pilot_level      (cfg_pilot_level),
        .rds_level        (cfg_rds_level),
        .aux_level        (cfg_aux_level),
        .aux_freq         (cfg_aux_freq),
        .coef_address     (composite_coef_address),
        .coef_data        (composite_coef_data),
        .composite        (composite)
    );

    // Interpolate by four and modulate
    logic signed [17:0] frequency;
    logic [16:0]        amplitude;
    logic signed [17:0] carrier_i;
    logic signed [17:0] carrier_q;

    fm_interp4 interpolator (
        .clk        (clk_bb),
        .clear      (time_start),
        .active     (active),
        .phase      (tick[5:0]),
        .slot       (tick[7:6]),
        .push       (active && tick == 8'd0),
        .push_value   (composite),
        .coef_address (interp_coef_address),
        .coef_data    (interp_coef_data),
        .frequency    (frequency)
    );

    always_ff @(posedge clk_bb) begin
        if (time_start || (active && tick[5:0] == 6'd0)) amplitude <= cfg_carrier_amplitude;
    end

    fm_nco modulator (
        .clk            (clk_bb),
        .clear          (time_start),
        .active         (active),
        .phase          (tick[5:0]),
        .frequency      (frequency),
        .amplitude      (amplitude),
        .carrier_i      (carrier_i),
        .carrier_q      (carrier_q),
        .aux_turn       (tick[7:6] == 2'd1),
        .aux_phase      (aux_phase),
        .aux_in_phase   (aux_in_phase),
        .aux_quadrature (aux_quadrature),
        .aux_mixed      (aux_mixed)
    );

    // Present sample m at time_phase 40
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            fm_valid <= 1'b0;
            fm_i     <= '0;
            fm_q     <= '0;
        end else begin
            fm_valid <= active && time_running && tick[5:0] == 6'd39;
            if (active && tick[5:0] == 6'd39) begin
                fm_i <= carrier_i;
                fm_q <= carrier_q;
            end
        end
    end

endmodule

`default_nettype wire
