// Hybrid combiner
`default_nettype none

module comb_combiner #(
    parameter longint TICKS_PER_SECOND = 61440000
) (
    input  wire logic               clk_bb,
    input  wire logic               rst_bb,

    // station time
    input  wire logic               time_start,
    input  wire logic               time_running,
    input  wire logic [31:0]        time_start_seconds,
    input  wire logic               time_free_run,

    // input streams
    input  wire logic               fm_valid,
    input  wire logic signed [17:0] fm_i,
    input  wire logic signed [17:0] fm_q,
    input  wire logic               sb_valid,
    input  wire logic signed [17:0] sb_i,
    input  wire logic signed [17:0] sb_q,
    input  wire logic               station_lost,

    // registers
    input  wire logic               cfg_loop_enable,
    input  wire logic               cfg_crest_enable,
    input  wire logic [16:0]        cfg_analog_gain,
    input  wire logic [16:0]        cfg_digital_gain,
    input  wire logic [16:0]        cfg_sideband_target,
    input  wire logic [15:0]        cfg_crest_threshold,
    output      logic [16:0]        gain_current,
    output      logic [12:0]        clip_count,
    output      logic [1:0]         loop_status,

    // sum to the upconverter
    output      logic               comb_valid,
    output      logic signed [17:0] comb_i,
    output      logic signed [17:0] comb_q
);

    function automatic logic signed [17:0] sat18(input logic signed [47:0] value);
        if (value[47:17] == {31{value[47]}}) return value[17:0];
        return value[47] ? -18'sd131072 : 18'sd131071;
    endfunction

    // Tick within the baseband sample
    logic       running;
    logic       active;
    logic       working;
    logic [5:0] phase;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            running <= 1'b0;
            working <= 1'b0;
            phase   <= '0;
        end else if (time_start) begin
            running <= 1'b1;
            working <= 1'b0;
            phase   <= 6'd1;
        end else begin
            running <= running && time_running;
            phase   <= phase + 6'd1;
            if (phase == 6'd63) working <= running && time_running;
        end
    end

    assign active = running && !time_start;

    // Hold each stream until the next slot
    logic               fm_held;
    logic               sb_held;
    logic signed [17:0] hold_fm_i;
    logic signed [17:0] hold_fm_q;
    logic signed [17:0] hold_sb_i;
    logic signed [17:0] hold_sb_q;
    logic               take;

    assign take = active && phase == 6'd0;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            fm_held <= 1'b0;
            sb_held <= 1'b0;
        end else if (time_start || take) begin
            fm_held <= fm_valid;
            sb_held <= sb_valid;
        end else if (active) begin
            if (fm_valid) fm_held <= 1'b1;
            if (sb_valid) sb_held <= 1'b1;
        end
    end

    always_ff @(posedge clk_bb) begin
        if (fm_valid) begin
            hold_fm_i <= fm_i;
            hold_fm_q <= fm_q;
        end
        if (sb_valid) begin
            hold_sb_i <= sb_i;
            hold_sb_q <= sb_q;
        end
    end

    // Take the sample pair and the registers
    logic signed [17:0] carrier_in_i;
    logic signed [17:0] carrier_in_q;
    logic signed [17:0] side_in_i;
    logic signed [17:0] side_in_q;
    logic               lost;
    logic               loop_enable;
    logic               crest_enable;
    logic [16:0]        analog_gain;
    logic [16:0]        target;
    logic [15:0]        threshold;
    logic [16:0]        gain;

    always_ff @(posedge clk_bb) begin
        if (take) begin
            carrier_in_i <= fm_held ? hold_fm_i : 18'sd0;
            carrier_in_q <= fm_held ? hold_fm_q : 18'sd0;
            side_in_i    <= (sb_held && !time_free_run) ? hold_sb_i : 18'sd0;
            side_in_q    <= (sb_held && !time_free_run) ? hold_sb_q : 18'sd0;
            lost         <= station_lost || time_free_run;
            loop_enable  <= cfg_loop_enable;
            crest_enable <= cfg_crest_enable;
            analog_gain  <= cfg_analog_gain;
            target       <= cfg_sideband_target;
            threshold    <= cfg_crest_threshold;
        end
    end

    // Two multiplier lanes, operands chosen by phase
    logic signed [17:0] lane_i_x;
    logic signed [17:0] lane_i_y;
    logic signed [17:0] lane_q_x;
    logic signed [17:0] lane_q_y;
    logic signed [35:0] product_i;
    logic signed [35:0] product_q;
    logic signed [17:0] carrier_i;
    logic signed [17:0] carrier_q;
    logic signed [17:0] side_i;
    logic signed [17:0] side_q;
    logic signed [17:0] half_i;
    logic signed [17:0] half_q;
    logic signed [18:0] sum_i;
    logic signed [18:0] sum_q;
    logic [16:0]        ratio;
    logic [16:0]        carrier_norm;
    logic signed [17:0] analog_operand;
    logic signed [17:0] gain_operand;

    assign analog_operand = $signed({1'b0, analog_gain});
    assign gain_operand   = $signed({1'b0, gain});

    always_ff @(posedge clk_bb) begin
        lane_i_x <= '0;
        lane_i_y <= '0;
        lane_q_x <= '0;
        lane_q_y <= '0;
        case (phase)
            6'd1: begin
                lane_i_x <= analog_operand; lane_i_y <= carrier_in_i;
                lane_q_x <= analog_operand; lane_q_y <= carrier_in_q;
            end
            6'd2: begin
                lane_i_x <= gain_operand; lane_i_y <= side_in_i;
                lane_q_x <= gain_operand; lane_q_y <= side_in_q;
            end
            6'd3: begin
                lane_i_x <= $signed({2'b00, threshold}); lane_i_y <= $signed({2'b00, threshold});
            end
            6'd4: begin
                lane_i_x <= carrier_i; lane_i_y <= carrier_i;
                lane_q_x <= carrier_q; lane_q_y <= carrier_q;
            end
            6'd5: begin
                lane_i_x <= side_i; lane_i_y <= side_i;
                lane_q_x <= side_q; lane_q_y <= side_q;
            end
            6'd6: begin
                lane_i_x <= half_i; lane_i_y <= half_i;
                lane_q_x <= half_q; lane_q_y <= half_q;
            end
            6'd40: begin
                lane_q_x <= $signed({1'b0, target}); lane_q_y <= $signed({1'b0, carrier_norm});
            end
            6'd45: begin
                lane_i_x <= half_i; lane_i_y <= $signed({1'b0, ratio});
                lane_q_x <= half_q; lane_q_y <= $signed({1'b0, ratio});
            end
            default: ;
        endcase
        product_i <= lane_i_x * lane_i_y;
        product_q <= lane_q_x * lane_q_y;
    end

    // Gains and sum
    logic [35:0]        threshold_square;
    logic signed [20:0] round_i;
    logic signed [20:0] round_q;

    assign round_i = product_i[35:15] + 21'sd1;
    assign round_q = product_q[35:15] + 21'sd1;

    always_ff @(posedge clk_bb) begin
        if (phase == 6'd3) begin
            carrier_i <= sat18(48'(round_i >>> 1));
            carrier_q <= sat18(48'(round_q >>> 1));
        end
        if (phase == 6'd4) begin
            side_i <= sat18(48'(round_i >>> 1));
            side_q <= sat18(48'(round_q >>> 1));
        end
        if (phase == 6'd5) begin
            threshold_square <= 36'(product_i);
            sum_i  <= 19'(carrier_i) + 19'(side_i);
            sum_q  <= 19'(carrier_q) + 19'(side_q);
            half_i <= 18'((19'(carrier_i) + 19'(side_i)) >>> 1);
            half_q <= 18'((19'(carrier_q) + 19'(side_q)) >>> 1);
        end
    end

    // Block powers
    logic [47:0] power_carrier;
    logic [47:0] power_sideband;
    logic [36:0] square_sum;
    logic        block_end;
    logic [11:0] position;

    assign square_sum = 37'(product_i) + 37'(product_q);
    assign block_end  = position == 12'd4095;

    always_ff @(posedge clk_bb) begin
        if (time_start || (working && phase == 6'd8 && block_end)) begin
            power_carrier  <= '0;
            power_sideband <= '0;
        end else if (working && phase == 6'd6) begin
            power_carrier <= power_carrier + 48'(square_sum);
        end else if (working && phase == 6'd7) begin
            power_sideband <= power_sideband + 48'(square_sum);
        end
    end

    // Clip test and serial square root
    logic        clip;
    logic [35:0] root_rest;
    logic [35:0] root;
    logic [35:0] root_bit;
    logic [36:0] root_trial;

    assign root_trial = {1'b0, root_rest} - {1'b0, root + root_bit};

    always_ff @(posedge clk_bb) begin
        if (phase == 6'd8) begin
            clip      <= crest_enable && {1'b0, square_sum} > {2'b00, threshold_square};
            root_rest <= square_sum[35:0];
            root      <= '0;
            root_bit  <= 36'd1 << 34;
        end else if (phase >= 6'd9 && phase <= 6'd26) begin
            if (!root_trial[36]) begin
                root_rest <= root_trial[35:0];
                root      <= (root >> 1) + root_bit;
            end else begin
                root <= root >> 1;
            end
            root_bit <= root_bit >> 2;
        end
    end

    // Serial division of the threshold by the magnitude
    logic [33:0] divide_rest;
    logic [33:0] divisor;
    logic [16:0] quotient;
    logic [34:0] divide_trial;
    logic        magnitude_equal;

    assign divide_trial = {1'b0, divide_rest} - {1'b0, divisor};

    // A magnitude equal to the threshold is the only clipped case with a
    // quotient of 2^17, which saturates anyway, so 17 steps are enough
    always_ff @(posedge clk_bb) begin
        if (phase == 6'd27) begin
            divide_rest     <= {1'b0, threshold, 17'd0};
            divisor         <= {root[17:0], 16'd0};
            quotient        <= '0;
            magnitude_equal <= root[17:0] == {2'b00, threshold};
        end else if (phase >= 6'd28 && phase <= 6'd44) begin
            if (!divide_trial[34]) begin
                divide_rest <= divide_trial[33:0];
                quotient    <= {quotient[15:0], 1'b1};
            end else begin
                quotient <= {quotient[15:0], 1'b0};
            end
            divisor <= divisor >> 1;
        end
    end

    assign ratio = magnitude_equal ? 17'h1FFFF : quotient;

    // Output, clipped or plain
    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            comb_valid <= 1'b0;
            comb_i     <= '0;
            comb_q     <= '0;
        end else begin
            comb_valid <= working && time_running && phase == 6'd47;
            if (phase == 6'd47) begin
                comb_i <= clip ? sat18(48'(round_i >>> 1)) : sat18(48'(sum_i));
                comb_q <= clip ? sat18(48'(round_q >>> 1)) : sat18(48'(sum_q));
            end
        end
    end

    // Block position from the start second
    logic [11:0] position_seed;
    logic        seed_valid;

    fm_seed #(.MULTIPLIER(TICKS_PER_SECOND / 64), .MODULUS(4096), .WIDTH(12)) position_seeder (
        .clk     (clk_bb),
        .rst     (rst_bb),
        .start   (time_start),
        .seconds (time_start_seconds),
        .result  (position_seed),
        .done    (seed_valid)
    );

    // Block bookkeeping
    logic        block_whole;
    logic        block_lost;
    logic [12:0] clips;
    logic        decide;
    logic        usable;
    logic [47:0] block_carrier;
    logic [47:0] block_sideband;

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            position    <= '0;
            block_whole <= 1'b0;
            block_lost  <= 1'b0;
            clips       <= '0;
            clip_count  <= '0;
            decide      <= 1'b0;
            usable      <= 1'b0;
        end else if (time_start) begin
            block_lost <= 1'b0;
            clips      <= '0;
            decide     <= 1'b0;
        end else begin
            if (seed_valid) begin
                position    <= position_seed;
                block_whole <= position_seed == 12'd0;
            end
            if (working) begin
                if (phase == 6'd1 && lost) block_lost <= 1'b1;
                if (phase == 6'd9) begin
                    if (block_end) begin
                        clip_count  <= clips + {12'd0, clip};
                        clips       <= '0;
                        usable      <= loop_enable && block_whole && !block_lost &&
                                       block_carrier >= 48'd1073741824;
                        decide      <= 1'b1;
                        block_whole <= 1'b1;
                        block_lost  <= 1'b0;
                    end else begin
                        clips <= clips + {12'd0, clip};
                    end
                end
                if (phase == 6'd43) decide <= 1'b0;
                if (phase == 6'd63) position <= position + 12'd1;
            end
        end
    end

    // Normalize both sums by the carrier's length
    always_ff @(posedge clk_bb) begin
        if (working && phase == 6'd8 && block_end) begin
            block_carrier  <= power_carrier;
            block_sideband <= power_sideband;
        end else if (working && block_end && phase >= 6'd9 && phase <= 6'd39) begin
            if (block_carrier >= 48'd131072) begin
                block_carrier  <= block_carrier >> 1;
                block_sideband <= block_sideband >> 1;
            end
        end
    end

    assign carrier_norm = block_carrier[16:0];

    // Step the digital gain
    logic [50:0] sideband_scaled;
    logic [33:0] target_power;
    logic [34:0] upper;
    logic [33:0] lower;

    assign sideband_scaled = {block_sideband[33:0], 17'd0};
    assign target_power    = product_q[33:0];
    assign upper           = {1'b0, target_power} + {6'd0, target_power[33:5]};
    assign lower           = target_power - {5'd0, target_power[33:5]};

    always_ff @(posedge clk_bb or posedge rst_bb) begin
        if (rst_bb) begin
            gain        <= 17'h10000;
            loop_status <= '0;
        end else if (time_start) begin
            gain <= cfg_digital_gain;
        end else begin
            if (take && !cfg_loop_enable) gain <= cfg_digital_gain;
            if (decide && phase == 6'd42) begin
                if (!usable) begin
                    loop_status <= 2'd0;
                end else if (sideband_scaled > 51'(upper)) begin
                    gain        <= (gain - 17'(gain[16:8]) < 17'd1024) ? 17'd1024 : gain - 17'(gain[16:8]);
                    loop_status <= 2'd2;
                end else if (sideband_scaled < 51'(lower)) begin
                    gain        <= (18'(gain) + 18'(gain[16:8]) > 18'd131071) ? 17'd131071 : gain + 17'(gain[16:8]);
                    loop_status <= 2'd3;
                end else begin
                    loop_status <= 2'd1;
                end
            end
        end
    end

    assign gain_current = gain;

endmodule

`default_nettype wire
