// Interpolator by four
`default_nettype none

module fm_interp4 (
    input  wire logic               clk,
    input  wire logic               clear,
    input  wire logic               active,
    input  wire logic [5:0]         phase,
    input  wire logic [1:0]         slot,
    input  wire logic               push,
    input  wire logic signed [17:0] push_value,
    output      logic [9:0]         coef_address,
    input  wire logic signed [17:0] coef_data,
    output      logic signed [17:0] frequency
);

    logic signed [17:0] history [0:31];
    logic [4:0]         write_pointer;
    logic [4:0]         fill;

    // Keep the last 24 composite samples in LUT RAM, newest at the pointer
    always_ff @(posedge clk) begin
        if (push) history[write_pointer] <= push_value;
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            write_pointer <= '0;
            fill          <= '0;
        end else if (push) begin
            write_pointer <= write_pointer + 5'd1;
            if (fill != 5'd24) fill <= fill + 5'd1;
        end
    end

    // Taps 4i + slot, folded onto the stored half
    logic [4:0]         tap;
    logic [6:0]         tap_index;
    logic signed [17:0] sample;
    logic signed [35:0] product;
    logic signed [41:0] accumulator;
    logic signed [17:0] sample_read;
    logic signed [17:0] coef_hold;
    logic               step_read;
    logic               step_hold;
    logic               first_hold;
    logic               step_multiply;
    logic               step_accumulate;
    logic               first_multiply;
    logic               first_accumulate;

    assign tap          = 5'(phase - 6'd1);
    assign step_read    = active && phase >= 6'd1 && phase <= 6'd24;
    assign tap_index    = {tap, 2'b00} + {5'd0, slot};
    assign coef_address = 10'd976 + ((tap_index < 7'd48) ? 10'(tap_index) : 10'(7'd95 - tap_index));

    // Register the EBR output before the multiplier, since its clock-to-out is long
    always_ff @(posedge clk) begin
        sample_read      <= (tap < fill) ? history[write_pointer - 5'd1 - tap] : 18'sd0;
        step_hold        <= step_read;
        first_hold       <= tap == 5'd0;
        sample           <= sample_read;
        coef_hold        <= coef_data;
        step_multiply    <= step_hold;
        first_multiply   <= first_hold;
        product          <= coef_hold * sample;
        step_accumulate  <= step_multiply;
        first_accumulate <= first_multiply;
        if (step_accumulate) accumulator <= first_accumulate ? 42'(product) : accumulator + 42'(product);
    end

    logic signed [26:0] rounded_up;
    logic signed [25:0] rounded;

    assign rounded_up = accumulator[41:15] + 27'sd1;
    assign rounded    = 26'(rounded_up >>> 1);

    always_ff @(posedge clk) begin
        if (clear) begin
            frequency <= '0;
        end else if (active && phase == 6'd28) begin
            if (rounded[25:17] == {9{rounded[25]}})
                frequency <= rounded[17:0];
            else
                frequency <= rounded[25] ? -18'sd131072 : 18'sd131071;
        end
    end

endmodule

`default_nettype wire
