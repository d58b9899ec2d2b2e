// FM phase accumulator and rotator
`default_nettype none

module fm_nco (
    input  wire logic               clk,
    input  wire logic               clear,
    input  wire logic               active,
    input  wire logic [5:0]         phase,
    input  wire logic signed [17:0] frequency,
    input  wire logic [16:0]        amplitude,
    output      logic signed [17:0] carrier_i,
    output      logic signed [17:0] carrier_q,

    // subcarrier oscillator on the idle rotator
    input  wire logic               aux_turn,
    input  wire logic [19:0]        aux_phase,
    input  wire logic signed [17:0] aux_in_phase,
    input  wire logic signed [17:0] aux_quadrature,
    output      logic signed [17:0] aux_mixed
);

    function automatic logic signed [17:0] sat18(input logic signed [47:0] value);
        if (value[47:17] == {31{value[47]}}) return value[17:0];
        return value[47] ? -18'sd131072 : 18'sd131071;
    endfunction

    // Accumulate the frequency
    logic [19:0] accumulator;

    always_ff @(posedge clk) begin
        if (clear) begin
            accumulator <= '0;
        end else if (active && phase == 6'd29) begin
            accumulator <= accumulator + 20'(frequency);
        end
    end

    // Rotate the subcarrier phase in its turn, ten cycles behind the carrier
    logic        aux_rotate;
    logic [19:0] angle;

    always_ff @(posedge clk) begin
        aux_rotate <= aux_turn && phase >= 6'd39 && phase <= 6'd44;
    end

    function automatic logic at(input logic [5:0] carrier_phase);
        return phase == carrier_phase || (aux_rotate && phase == carrier_phase + 6'd10);
    endfunction

    assign angle = aux_rotate ? aux_phase : accumulator;

    // Read the table at k and at its mirror
    logic [9:0]         sine_address;
    logic signed [17:0] sine_data;
    logic signed [17:0] direct;

    assign sine_address = at(6'd31) ? ~angle[17:8] : angle[17:8];

    fm_sine_rom sine_rom (
        .clk     (clk),
        .address (sine_address),
        .data    (sine_data)
    );

    always_ff @(posedge clk) begin
        if (at(6'd31)) direct <= sine_data;
    end

    // Fold the quadrant and form the offset from the table point
    logic signed [17:0] sine;
    logic signed [17:0] cosine;
    logic signed [17:0] offset;
    logic signed [8:0]  residual;

    assign residual = $signed({1'b0, angle[7:0]}) - 9'sd128;

    always_ff @(posedge clk) begin
        if (at(6'd32)) begin
            case (angle[19:18])
                2'd0: begin sine <= direct;     cosine <= sine_data;  end
                2'd1: begin sine <= sine_data;  cosine <= -direct;    end
                2'd2: begin sine <= -direct;    cosine <= -sine_data; end
                default: begin sine <= -sine_data; cosine <= direct;  end
            endcase
            offset <= (18'(residual) <<< 9) + (18'(residual) <<< 8) + (18'(residual) <<< 5) + (18'(residual) <<< 2);
        end
    end

    // Correct, then scale by the amplitude
    logic signed [17:0] lane_i_x;
    logic signed [17:0] lane_i_y;
    logic signed [17:0] lane_q_x;
    logic signed [17:0] lane_q_y;
    // Bits below the rounding point of every product are never used
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [35:0] product_i;
    logic signed [35:0] product_q;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] corrected_i;
    logic signed [17:0] corrected_q;

    logic signed [9:0]  round_i_27;
    logic signed [9:0]  round_q_27;
    logic signed [19:0] round_i_17;
    logic signed [19:0] round_q_17;
    logic signed [18:0] wide_i;
    logic signed [18:0] wide_q;
    logic               aux_mix_step;
    logic signed [19:0] aux_difference;

    assign round_i_27 = product_i[35:26] + 10'sd1;
    assign round_q_27 = product_q[35:26] + 10'sd1;
    assign round_i_17 = product_i[35:16] + 20'sd1;
    assign round_q_17 = product_q[35:16] + 20'sd1;
    assign wide_i     = 19'(cosine) - 19'(round_i_27 >>> 1);
    assign wide_q     = 19'(sine) + 19'(round_q_27 >>> 1);

    // Mix the subcarrier on both lanes at phase 48 of its turn, while its
    // cosine and sine are still held
    assign aux_mix_step   = aux_turn && phase == 6'd48;
    assign aux_difference = 20'(round_i_17 >>> 1) - 20'(round_q_17 >>> 1);

    always_ff @(posedge clk) begin
        if (at(6'd33)) begin
            lane_i_x <= offset;
            lane_i_y <= sine;
            lane_q_x <= offset;
            lane_q_y <= cosine;
        end else if (phase == 6'd36 || aux_mix_step) begin
            lane_i_x <= aux_mix_step ? aux_in_phase : $signed({1'b0, amplitude});
            lane_i_y <= corrected_i;
            lane_q_x <= aux_mix_step ? aux_quadrature : $signed({1'b0, amplitude});
            lane_q_y <= corrected_q;
        end
        product_i <= lane_i_x * lane_i_y;
        product_q <= lane_q_x * lane_q_y;
        if (at(6'd35)) begin
            corrected_i <= sat18(48'(wide_i));
            corrected_q <= sat18(48'(wide_q));
        end
        if (phase == 6'd38) begin
            carrier_i <= 18'(round_i_17 >>> 1);
            carrier_q <= 18'(round_q_17 >>> 1);
        end
        if (aux_turn && phase == 6'd50) aux_mixed <= sat18(48'(aux_difference));
    end

endmodule

`default_nettype wire
