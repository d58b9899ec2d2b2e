// Multiplier shapes of the image
`default_nettype none

module mult_check (
    input  wire                clk,
    input  wire  signed [23:0] a,
    input  wire  signed [19:0] b,
    output logic signed [35:0] signed_full,
    output logic signed [35:0] signed_by_gain,
    output logic        [33:0] unsigned_gain,
    output logic        [35:0] unsigned_full,
    output logic signed [28:0] by_fraction,
    output logic signed [25:0] packed_slopes,
    output logic signed [43:0] split_wide,
    output wire  signed [35:0] unregistered
);

    logic signed [17:0] a_held, b_held;
    logic        [16:0] gain_held;
    logic        [9:0]  fraction_held;
    logic signed [7:0]  offset_held;
    logic signed [23:0] wide_a;
    logic signed [19:0] wide_b;

    // Register the operands
    always_ff @(posedge clk) begin
        a_held        <= a[17:0];
        b_held        <= b[17:0];
        gain_held     <= b[16:0];
        fraction_held <= b[9:0];
        offset_held   <= a[23:16];
        wide_a        <= a;
        wide_b        <= b;
    end

    // Form each product as the units write it
    always_ff @(posedge clk) begin
        signed_full    <= a_held * b_held;
        signed_by_gain <= a_held * $signed({1'b0, gain_held});
        unsigned_gain  <= a_held[16:0] * gain_held;
        unsigned_full  <= $unsigned(a_held) * $unsigned(b_held);
        by_fraction    <= a_held * $signed({1'b0, fraction_held});
        packed_slopes  <= offset_held * b_held;
        split_wide     <= wide_a * wide_b;
    end

    assign unregistered = b_held * $signed({1'b0, a_held[16:0]});

endmodule

`default_nettype wire
