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
    output      logic signed [17:0] frequency
);

    logic signed [17:0] history [0:23];

    // Shift in one composite sample per four baseband samples
    always_ff @(posedge clk) begin
        if (clear) begin
            for (int i = 0; i < 24; i++) history[i] <= '0;
        end else if (push) begin
            history[0] <= push_value;
            for (int i = 1; i < 24; i++) history[i] <= history[i-1];
        end
    end

    // Taps 4i + slot, folded onto the stored half
    logic [4:0]         tap;
    logic [6:0]         tap_index;
    logic [5:0]         coef_address;
    logic signed [17:0] coef_data;
    logic signed [17:0] sample;
    logic signed [35:0] product;
    logic signed [41:0] accumulator;
    logic               step_read;
    logic               step_multiply;
    logic               step_accumulate;
    logic               first_multiply;
    logic               first_accumulate;

    assign tap          = 5'(phase - 6'd1);
    assign step_read    = active && phase >= 6'd1 && phase <= 6'd24;
    assign tap_index    = {tap, 2'b00} + {5'd0, slot};
    assign coef_address = (tap_index < 7'd48) ? tap_index[5:0] : 6'(7'd95 - tap_index);

    fm_interp4_rom coef_rom (
        .clk     (clk),
        .address (coef_address),
        .data    (coef_data)
    );

    always_ff @(posedge clk) begin
        sample           <= (tap < 5'd24) ? history[tap] : 18'sd0;
        step_multiply    <= step_read;
        first_multiply   <= tap == 5'd0;
        product          <= coef_data * sample;
        step_accumulate  <= step_multiply;
        first_accumulate <= first_multiply;
        if (step_accumulate) accumulator <= first_accumulate ? 42'(product) : accumulator + 42'(product);
    end

    always_ff @(posedge clk) begin
        if (clear) begin
            frequency <= '0;
        end else if (active && phase == 6'd27) begin
            if (accumulator + 42'sd32768 >= 42'sd8589934592)
                frequency <= 18'sd131071;
            else if (accumulator + 42'sd32768 < -42'sd8589934592)
                frequency <= -18'sd131072;
            else
                frequency <= 18'((accumulator + 42'sd32768) >>> 16);
        end
    end

endmodule

`default_nettype wire
