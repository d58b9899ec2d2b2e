// Corrected sine and cosine
`default_nettype none

module upc_sincos (
    input  wire                clk,
    // The phase is truncated to 19 bits
    /* verilator lint_off UNUSEDSIGNAL */
    input  wire         [31:0] phase,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic signed [17:0] sine,
    output logic signed [17:0] cosine
);

    // Read the rising and falling quarter waves from both EBR ports
    logic [16:0] rising_read, falling_read;
    logic [1:0]  quadrant_address;
    logic [6:0]  residual_address;

    upc_sine_rom table_rom (
        .clk,
        .address_a(phase[29:20]),
        .address_b(~phase[29:20]),
        .data_a(rising_read),
        .data_b(falling_read));

    always_ff @(posedge clk) begin
        quadrant_address <= phase[31:30];
        residual_address <= phase[19:13];
    end

    // Register the EBR data, whose clock-to-output alone takes 4.1 ns
    logic [16:0] rising, falling;
    logic [1:0]  quadrant_read;
    logic [6:0]  residual_read;

    always_ff @(posedge clk) begin
        rising <= rising_read;
        falling <= falling_read;
        quadrant_read <= quadrant_address;
        residual_read <= residual_address;
    end

    // Map onto the quadrant, negating as invert and add one so that the swap
    // and the invert share a LUT ahead of the carry chain
    logic [17:0] sine_inverted, cosine_inverted;
    logic        sine_negative, cosine_negative;
    logic signed [17:0] bin_sine, bin_cosine;
    logic [6:0]  residual_mapped;

    assign sine_negative   = quadrant_read[1];
    assign cosine_negative = quadrant_read[1] ^ quadrant_read[0];
    assign sine_inverted   = {1'b0, quadrant_read[0] ? falling : rising} ^ {18{sine_negative}};
    assign cosine_inverted = {1'b0, quadrant_read[0] ? rising : falling} ^ {18{cosine_negative}};

    always_ff @(posedge clk) begin
        bin_sine <= $signed(sine_inverted) + 18'(sine_negative);
        bin_cosine <= $signed(cosine_inverted) + 18'(cosine_negative);
        residual_mapped <= residual_read;
    end

    // Round the sine and cosine to units of 2^13 and pack them
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [6:0]  sine_half, cosine_half;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [5:0]  sine_coarse, cosine_coarse;
    logic signed [17:0] packed_slopes;
    logic signed [7:0]  offset;
    logic signed [17:0] sine_held, cosine_held;

    assign sine_half     = $signed(bin_sine[17:12]) + 7'sd1;
    assign cosine_half   = $signed(bin_cosine[17:12]) + 7'sd1;
    assign sine_coarse   = sine_half[6:1];
    assign cosine_coarse = cosine_half[6:1];

    always_ff @(posedge clk) begin
        packed_slopes <= (18'(sine_coarse) <<< 12) + 18'(cosine_coarse);
        offset <= $signed({residual_mapped, 1'b0}) - 8'sd127;
        sine_held <= bin_sine;
        cosine_held <= bin_cosine;
    end

    // Multiply both slopes in one MULT18X18D. The cosine term sits in the low
    // 12 bits and the sine term above it, which holds because d x rnd(C, 13)
    // stays within -2,032 to 2,032 and the packed operand within 18 bits.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [25:0] slope_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [17:0] sine_held1, cosine_held1;

    always_ff @(posedge clk) begin
        slope_product <= offset * packed_slopes;
        sine_held1 <= sine_held;
        cosine_held1 <= cosine_held;
    end

    // Split the packed product
    logic signed [11:0] cosine_slope, sine_slope;
    logic signed [17:0] sine_held2, cosine_held2;

    always_ff @(posedge clk) begin
        cosine_slope <= slope_product[11:0];
        sine_slope <= slope_product[23:12] + 12'(slope_product[11]);
        sine_held2 <= sine_held1;
        cosine_held2 <= cosine_held1;
    end

    // Scale by 25/8 for pi and round
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [17:0] sine_scaled, cosine_scaled;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [8:0]  sine_step, cosine_step;
    logic signed [17:0] sine_held3, cosine_held3;

    assign sine_scaled   = (18'(cosine_slope) <<< 4) + (18'(cosine_slope) <<< 3) + 18'(cosine_slope) + 18'sd256;
    assign cosine_scaled = (18'(sine_slope) <<< 4) + (18'(sine_slope) <<< 3) + 18'(sine_slope) + 18'sd256;

    always_ff @(posedge clk) begin
        sine_step <= sine_scaled[17:9];
        cosine_step <= cosine_scaled[17:9];
        sine_held3 <= sine_held2;
        cosine_held3 <= cosine_held2;
    end

    // Apply the correction
    always_ff @(posedge clk) begin
        sine <= sine_held3 + 18'(sine_step);
        cosine <= cosine_held3 - 18'(cosine_step);
    end

endmodule

`default_nettype wire
