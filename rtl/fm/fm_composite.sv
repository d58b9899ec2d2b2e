// Stereo and RDS composite
`default_nettype none

module fm_composite #(
    parameter longint COMPOSITE_PER_SECOND = 240000
) (
    input  wire logic               clk,
    input  wire logic               rst,

    // slot position
    input  wire logic               clear,
    input  wire logic               active,
    input  wire logic [7:0]         tick,
    input  wire logic               period_start,
    input  wire logic [2:0]         period_slot,

    // pilot seed
    input  wire logic               pilot_seed_valid,
    input  wire logic [7:0]         pilot_seed,

    // audio
    input  wire logic               audio_valid,
    input  wire logic signed [17:0] audio_left,
    input  wire logic signed [17:0] audio_right,

    // subcarrier baseband and its oscillator
    input  wire logic               aux_valid,
    input  wire logic signed [15:0] aux_i,
    input  wire logic signed [15:0] aux_q,
    input  wire logic [31:0]        start_seconds,
    output      logic [19:0]        aux_phase,
    output      logic signed [17:0] aux_in_phase,
    output      logic signed [17:0] aux_quadrature,
    input  wire logic signed [17:0] aux_mixed,

    // RDS symbols
    input  wire logic [7:0]         rds_point,
    input  wire logic [3:0]         symbol_sent,
    input  wire logic [3:0]         symbol_positive,

    // registers
    input  wire logic [1:0]         preemphasis,
    input  wire logic               mono,
    input  wire logic [15:0]        deviation,
    input  wire logic [15:0]        pilot_level,
    input  wire logic [15:0]        rds_level,
    input  wire logic [15:0]        aux_level,
    input  wire logic [31:0]        aux_freq,

    // coefficient ROM port
    output      logic [9:0]         coef_address,
    input  wire logic signed [17:0] coef_data,

    output      logic signed [17:0] composite
);

    function automatic logic signed [17:0] sat18(input logic signed [47:0] value);
        if (value[47:17] == {31{value[47]}}) return value[17:0];
        return value[47] ? -18'sd131072 : 18'sd131071;
    endfunction


    logic slot_begin;
    assign slot_begin = active && tick == 8'd0;

    // Audio capture
    logic               audio_present;
    logic signed [17:0] latched_left;
    logic signed [17:0] latched_right;
    logic signed [17:0] current_left;
    logic signed [17:0] current_right;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            audio_present <= 1'b0;
        end else if (clear || (slot_begin && period_start)) begin
            audio_present <= audio_valid;
        end else if (active && audio_valid) begin
            audio_present <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            current_left  <= '0;
            current_right <= '0;
        end else if (slot_begin && period_start) begin
            current_left  <= audio_present ? latched_left : 18'sd0;
            current_right <= audio_present ? latched_right : 18'sd0;
        end
        if ((clear || active) && audio_valid) begin
            latched_left  <= audio_left;
            latched_right <= audio_right;
        end
    end

    // Subcarrier capture, with the rule of the audio
    logic               aux_present;
    logic signed [15:0] latched_aux_i;
    logic signed [15:0] latched_aux_q;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            aux_present <= 1'b0;
        end else if (clear || (slot_begin && period_start)) begin
            aux_present <= aux_valid;
        end else if (active && aux_valid) begin
            aux_present <= 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        if ((clear || active) && aux_valid) begin
            latched_aux_i <= aux_i;
            latched_aux_q <= aux_q;
        end
    end

    // Register shadow
    logic [1:0]  emphasis_select;
    logic        mono_slot;
    logic [15:0] deviation_slot;
    logic [15:0] pilot_slot;
    logic [15:0] rds_slot;
    logic [15:0] aux_level_slot;
    logic [31:0] aux_freq_slot;

    // Clamp the subcarrier fields again here, since a reset that meets a
    // write can leave a torn register value
    always_ff @(posedge clk) begin
        if (clear || slot_begin) begin
            emphasis_select <= (preemphasis == 2'd3) ? 2'd2 : preemphasis;
            mono_slot       <= mono;
            deviation_slot  <= deviation;
            pilot_slot      <= pilot_level;
            rds_slot        <= rds_level;
            aux_level_slot  <= (aux_level > 16'h1000) ? 16'h1000 : aux_level;
            if (aux_freq < 32'h40000000)
                aux_freq_slot <= 32'h40000000;
            else if (aux_freq > 32'h6AAAAAAA)
                aux_freq_slot <= 32'h6AAAAAAA;
            else
                aux_freq_slot <= aux_freq;
        end
    end

    // Operation schedule
    localparam logic [2:0] OP_NONE   = 3'd0;
    localparam logic [2:0] OP_LEFT   = 3'd1;
    localparam logic [2:0] OP_RIGHT  = 3'd2;
    localparam logic [2:0] OP_SUM    = 3'd3;
    localparam logic [2:0] OP_DIFF   = 3'd4;

    logic [2:0] op_kind;
    logic [1:0] op_term;
    logic       op_first;
    logic       op_live;
    logic       op_aux;
    logic       aux_ops;
    logic [6:0] interp_step;
    logic [5:0] tap;
    logic [7:0] emphasis_step;
    logic [1:0] emphasis_term;
    logic [5:0] history_write;
    logic [5:0] history_fill;

    // Subcarrier taps run from tick 12, audio taps from tick 108
    assign aux_ops       = tick < 8'd108;
    assign interp_step   = aux_ops ? 7'(tick - 8'd12) : 7'(tick - 8'd108);
    assign tap           = interp_step[6:1];
    assign emphasis_step = tick - 8'd1;
    assign emphasis_term = (emphasis_step >= 8'd3) ? 2'(emphasis_step - 8'd3) : emphasis_step[1:0];

    logic [9:0] rds_base;

    always_comb begin
        case (tick[1:0])
            2'd0:    rds_base = 10'd256;
            2'd1:    rds_base = 10'd436;
            2'd2:    rds_base = 10'd616;
            default: rds_base = 10'd796;
        endcase
    end

    always_comb begin
        op_kind      = OP_NONE;
        op_term      = 2'd0;
        op_first     = 1'b0;
        op_live      = 1'b1;
        op_aux       = 1'b0;
        coef_address = '0;
        if (active && period_start && tick >= 8'd1 && tick <= 8'd6) begin
            op_kind      = (emphasis_step < 8'd3) ? OP_LEFT : OP_RIGHT;
            op_term      = emphasis_term;
            op_first     = emphasis_term == 2'd0;
            coef_address = 10'd240 + {7'd0, emphasis_select, 1'b0} + 10'(emphasis_select) + 10'(emphasis_term);
        end else if (active && tick >= 8'd12 && tick <= 8'd203) begin
            op_kind      = interp_step[0] ? OP_DIFF : OP_SUM;
            op_first     = tap == 6'd0;
            op_live      = tap < history_fill;
            op_aux       = aux_ops;
            coef_address = {2'd0, tap, 2'b00} + 10'(tap) + 10'(period_slot);
        end else if (tick >= 8'd204 && tick <= 8'd207) begin
            coef_address = rds_base + 10'(rds_point);
        end
    end

    // Audio history in the lower half, subcarrier history in the upper half
    logic               history_we;
    logic               history_aux_write;
    logic [35:0]        history_wdata;
    logic [35:0]        history_rdata;

    sdp_ram #(.WIDTH(36), .DEPTH_LOG2(7)) history (
        .wclk  (clk),
        .we    (history_we),
        .waddr ({history_aux_write, clear ? 6'd0 : history_write}),
        .wdata (history_wdata),
        .rclk  (clk),
        .re    (1'b1),
        .raddr ({op_aux, 6'(history_write - 6'd1 - tap)}),
        .rdata (history_rdata)
    );

    // Audio multiplier: operands, product, accumulate
    logic [2:0]         kind_operand;
    logic [1:0]         term_operand;
    logic               first_operand;
    logic               live_operand;
    logic [2:0]         kind_product;
    logic               first_product;
    logic               subtract_operand;
    logic signed [17:0] audio_x;
    logic signed [17:0] audio_y;
    logic signed [35:0] audio_product;
    logic signed [41:0] sum_accumulator;
    logic signed [41:0] difference_accumulator;
    logic signed [17:0] input_left;
    logic signed [17:0] input_right;
    logic signed [17:0] output_left;
    logic signed [17:0] output_right;
    logic signed [17:0] emphasis_value;
    logic signed [17:0] emphasis_other;

    always_ff @(posedge clk) begin
        kind_operand  <= op_kind;
        term_operand  <= op_term;
        first_operand <= op_first;
        live_operand  <= op_live;
    end

    assign subtract_operand = (kind_operand == OP_LEFT || kind_operand == OP_RIGHT) && term_operand == 2'd2;

    always_comb begin
        emphasis_value = current_left;
        emphasis_other = (kind_operand == OP_LEFT) ? current_left : current_right;
        case (term_operand)
            2'd0:    emphasis_value = emphasis_other;
            2'd1:    emphasis_value = (kind_operand == OP_LEFT) ? input_left : input_right;
            default: emphasis_value = (kind_operand == OP_LEFT) ? output_left : output_right;
        endcase
    end

    always_ff @(posedge clk) begin
        audio_x          <= subtract_operand ? -coef_data : coef_data;
        kind_product     <= kind_operand;
        first_product    <= first_operand;
        case (kind_operand)
            OP_LEFT, OP_RIGHT: audio_y <= emphasis_value;
            OP_SUM:            audio_y <= live_operand ? $signed(history_rdata[17:0]) : 18'sd0;
            OP_DIFF:           audio_y <= live_operand ? $signed(history_rdata[35:18]) : 18'sd0;
            default:           audio_y <= '0;
        endcase
        audio_product <= audio_x * audio_y;
    end

    logic [2:0] kind_accumulate;
    logic       first_accumulate;
    logic signed [41:0] signed_product;

    always_ff @(posedge clk) begin
        kind_accumulate     <= kind_product;
        first_accumulate    <= first_product;
    end

    assign signed_product = 42'(audio_product);

    always_ff @(posedge clk) begin
        case (kind_accumulate)
            OP_LEFT, OP_RIGHT, OP_SUM:
                sum_accumulator <= first_accumulate ? signed_product : sum_accumulator + signed_product;
            OP_DIFF:
                difference_accumulator <= first_accumulate ? signed_product : difference_accumulator + signed_product;
            default: ;
        endcase
    end

    // Pre-emphasis results and the history write
    logic signed [17:0] filtered;
    logic signed [18:0] pair_sum;
    logic signed [18:0] pair_difference;

    logic signed [28:0] filtered_round;
    logic signed [19:0] difference_round;
    logic signed [18:0] sum_round;

    assign filtered_round   = sum_accumulator[41:13] + 29'sd1;
    assign filtered         = sat18(48'(filtered_round >>> 1));
    assign difference_round = 20'(pair_difference) + 20'sd1;
    assign sum_round        = pair_sum + 19'sd1;
    assign pair_sum        = 19'(output_left) + 19'(output_right);
    assign pair_difference = 19'(output_left) - 19'(output_right);

    always_ff @(posedge clk) begin
        if (clear) begin
            input_left   <= '0;
            input_right  <= '0;
            output_left  <= '0;
            output_right <= '0;
        end else if (active && period_start) begin
            if (tick == 8'd7) begin
                output_left <= filtered;
                input_left  <= current_left;
            end
            if (tick == 8'd10) begin
                output_right <= filtered;
                input_right  <= current_right;
            end
        end
    end

    // Write the subcarrier sample as the period starts and the audio at tick 11,
    // which advances the pointer. The start writes a zero subcarrier sample at
    // slot 0, because its first period has no tick 0.
    assign history_aux_write = clear || (slot_begin && period_start);
    assign history_we        = history_aux_write || (active && period_start && tick == 8'd11);
    assign history_wdata     = history_aux_write ? ((aux_present && !clear) ? {latched_aux_q, 2'b00, latched_aux_i, 2'b00} : 36'd0)
                                                 : {sat18(48'(difference_round >>> 1)), 18'(sum_round >>> 1)};

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            history_write <= '0;
            history_fill  <= '0;
        end else if (clear) begin
            history_write <= '0;
            history_fill  <= '0;
        end else if (history_we && !history_aux_write) begin
            history_write <= history_write + 6'd1;
            if (history_fill != 6'd48) history_fill <= history_fill + 6'd1;
        end
    end

    // Interpolated sum and difference
    logic signed [17:0] sum_value;
    logic signed [17:0] difference_value;

    logic signed [25:0] sum_rounded;
    logic signed [25:0] difference_rounded;

    assign sum_rounded        = sum_accumulator[41:16] + 26'sd1;
    assign difference_rounded = difference_accumulator[41:16] + 26'sd1;

    // The subcarrier taps end first and use the same accumulators

    always_ff @(posedge clk) begin
        if (active && tick == 8'd110) aux_in_phase <= sat18(48'(sum_rounded >>> 1));
        if (active && tick == 8'd111) aux_quadrature <= sat18(48'(difference_rounded >>> 1));
        if (active && tick == 8'd206) sum_value <= sat18(48'(sum_rounded >>> 1));
        if (active && tick == 8'd207) difference_value <= sat18(48'(difference_rounded >>> 1));
    end

    // RDS waveform sum
    logic [1:0]         rds_term;
    logic               rds_add;
    logic signed [19:0] rds_accumulator;
    logic signed [17:0] rds_value;

    always_ff @(posedge clk) begin
        rds_add  <= tick >= 8'd204 && tick <= 8'd207;
        rds_term <= tick[1:0];
        if (rds_add) begin
            if (!symbol_sent[rds_term])
                rds_accumulator <= (rds_term == 2'd0) ? 20'sd0 : rds_accumulator;
            else if (symbol_positive[rds_term])
                rds_accumulator <= ((rds_term == 2'd0) ? 20'sd0 : rds_accumulator) + 20'(coef_data);
            else
                rds_accumulator <= ((rds_term == 2'd0) ? 20'sd0 : rds_accumulator) - 20'(coef_data);
        end
        if (tick == 8'd209) rds_value <= sat18(48'(rds_accumulator));
    end

    // Pilot phase and subcarrier tones
    logic [7:0]         pilot_phase;
    logic [8:0]         double_phase;
    logic [7:0]         phase_38;
    logic [8:0]         triple_phase;
    logic [7:0]         phase_57;
    logic [7:0]         tone_index;
    logic [5:0]         fold_address;
    logic               fold_negate;
    logic [5:0]         tone_address;
    logic               tone_negate;
    logic               tone_negate_hold;
    logic signed [17:0] tone_data;
    logic signed [17:0] tone_value;

    // The subcarrier phases settle long before they are read, so they are registered
    assign double_phase = {pilot_phase, 1'b0};
    assign triple_phase = 9'(pilot_phase) + 9'(phase_38);

    always_ff @(posedge clk) begin
        phase_38 <= (double_phase >= 9'd240) ? 8'(double_phase - 9'd240) : double_phase[7:0];
        phase_57 <= (triple_phase >= 9'd240) ? 8'(triple_phase - 9'd240) : triple_phase[7:0];
    end

    always_comb begin
        case (tick)
            8'd208:  tone_index = phase_38;
            8'd209:  tone_index = pilot_phase;
            default: tone_index = phase_57;
        endcase
        if (tone_index <= 8'd60) begin
            fold_address = tone_index[5:0];
            fold_negate  = 1'b0;
        end else if (tone_index < 8'd120) begin
            fold_address = 6'(8'd120 - tone_index);
            fold_negate  = 1'b0;
        end else if (tone_index <= 8'd180) begin
            fold_address = 6'(tone_index - 8'd120);
            fold_negate  = 1'b1;
        end else begin
            fold_address = 6'(8'd240 - tone_index);
            fold_negate  = 1'b1;
        end
    end

    always_ff @(posedge clk) begin
        tone_address     <= fold_address;
        tone_negate      <= fold_negate;
        tone_negate_hold <= tone_negate;
    end

    fm_tone_rom tone_rom (
        .clk     (clk),
        .address (tone_address),
        .data    (tone_data)
    );

    assign tone_value = tone_negate_hold ? -tone_data : tone_data;

    always_ff @(posedge clk) begin
        if (pilot_seed_valid) begin
            pilot_phase <= pilot_seed;
        end else if (clear) begin
            pilot_phase <= '0;
        end else if (active && tick == 8'd255) begin
            pilot_phase <= (pilot_phase >= 8'd221) ? pilot_phase - 8'd221 : pilot_phase + 8'd19;
        end
    end

    // Composite multiplier
    logic signed [17:0] mux_x;
    logic signed [17:0] mux_y;
    logic signed [35:0] mux_product;
    logic signed [17:0] tone_57;
    logic signed [17:0] audio_total;
    logic signed [17:0] pilot_term;
    logic signed [17:0] rds_scaled;
    logic signed [17:0] audio_term;
    logic signed [17:0] difference_term;
    logic signed [17:0] aux_term;

    logic signed [19:0] mux_round_17;
    logic signed [20:0] mux_round_16;
    logic signed [18:0] audio_sum;
    logic signed [19:0] composite_sum;

    assign mux_round_17    = mux_product[35:16] + 20'sd1;
    assign mux_round_16    = mux_product[35:15] + 21'sd1;
    assign difference_term = 18'(mux_round_17 >>> 1);
    assign audio_sum       = 19'(sum_value) + 19'(difference_term);
    assign composite_sum   = 20'(audio_term) + 20'(pilot_term) + 20'(mux_round_17 >>> 1) + 20'(aux_term);

    // Subcarrier phase theta[31:12] from c x F. The modulator's rotator turns
    // it into the cosine and sine at ticks 104 to 109 and mixes I and Q at 112.
    always_ff @(posedge clk) begin
        case (tick)
            8'd68: aux_phase <= mux_product[31:12];
            8'd69, 8'd70: aux_phase[19:4] <= aux_phase[19:4] + 16'(mux_product);
            default: ;
        endcase
        if (tick == 8'd118) aux_term <= 18'(mux_round_16 >>> 1);
    end

    // Subcarrier composite index, c mod 2^32
    localparam logic [31:0] SECOND = 32'(COMPOSITE_PER_SECOND);

    logic        aux_seeding;
    logic [31:0] aux_index;
    logic [31:0] index_step;

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            aux_seeding <= 1'b0;
        end else if (clear) begin
            aux_seeding <= 1'b1;
        end else if (tick == 8'd6) begin
            aux_seeding <= 1'b0;
        end
    end

    // Seed c0 = S0 x CPS mod 2^32 in the first sample after the start, on the
    // adder that counts the index
    assign index_step = aux_seeding ? {16'(mux_product), 16'd0} : 32'd1;

    always_ff @(posedge clk) begin
        if (clear) begin
            aux_index <= start_seconds;
        end else if (aux_seeding && tick == 8'd4) begin
            aux_index <= mux_product[31:0];
        end else if ((aux_seeding && (tick == 8'd5 || tick == 8'd6)) || (active && tick == 8'd255)) begin
            aux_index <= aux_index + index_step;
        end
    end

    // Take lo x lo, hi x lo and lo x hi of the index at ticks 2 to 4 while
    // seeding and at ticks 66 to 68, with CPS or F as the factor
    logic        index_product;
    logic [31:0] index_factor;

    assign index_product = (tick[7:6] == 2'd1 || (tick[7:6] == 2'd0 && aux_seeding)) &&
                           tick[5:0] >= 6'd2 && tick[5:0] <= 6'd4;
    assign index_factor  = tick[6] ? aux_freq_slot : SECOND;

    always_ff @(posedge clk) begin
        mux_product <= mux_x * mux_y;
        mux_x <= '0;
        mux_y <= '0;
        if (index_product) begin
            mux_x <= $signed({2'b00, (tick[5:0] == 6'd3) ? aux_index[31:16] : aux_index[15:0]});
            mux_y <= $signed({2'b00, (tick[5:0] == 6'd4) ? index_factor[31:16] : index_factor[15:0]});
        end
        case (tick)
            8'd116: begin mux_x <= aux_mixed; mux_y <= $signed({2'b00, aux_level_slot}); end
            8'd210: begin mux_x <= difference_value; mux_y <= mono_slot ? 18'sd0 : tone_value; end
            8'd211: begin mux_x <= mono_slot ? 18'sd0 : tone_value; mux_y <= $signed({2'b00, pilot_slot}); end
            8'd212: begin mux_x <= rds_value; mux_y <= $signed({2'b00, rds_slot}); tone_57 <= tone_value; end
            8'd213: begin mux_x <= audio_total; mux_y <= $signed({2'b00, deviation_slot}); end
            8'd215: begin mux_x <= rds_scaled; mux_y <= tone_57; end
            default: ;
        endcase
        if (tick == 8'd212) audio_total <= sat18(48'(audio_sum));
        if (tick == 8'd213) pilot_term <= 18'(mux_round_16 >>> 1);
        if (tick == 8'd214) rds_scaled <= 18'(mux_round_16 >>> 1);
        if (tick == 8'd215) audio_term <= 18'(mux_round_16 >>> 1);
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            composite <= '0;
        end else if (active && tick == 8'd217) begin
            composite <= sat18(48'(composite_sum));
        end
    end

endmodule

`default_nettype wire
