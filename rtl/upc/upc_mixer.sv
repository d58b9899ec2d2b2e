// IF mixer for one sample
`default_nettype none

module upc_mixer (
    input  wire               clk,
    input  wire               rst,
    input  wire               clear,
    input  wire               active,
    input  wire signed [17:0] v_i,
    input  wire signed [17:0] v_q,
    input  wire signed [17:0] cosine,
    input  wire signed [17:0] sine,
    output logic signed [15:0] sample,
    output logic              clipped
);

    logic signed [35:0] product_i, product_q;
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [36:0] sum;
    /* verilator lint_on UNUSEDSIGNAL */
    logic [1:0]         active_pipe;

    // Multiply
    always_ff @(posedge clk) begin
        product_i <= v_i * cosine;
        product_q <= v_q * sine;
    end

    // Subtract
    always_ff @(posedge clk) begin
        sum <= 37'(product_i) - 37'(product_q);
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)        active_pipe <= '0;
        else if (clear) active_pipe <= '0;
        else            active_pipe <= {active_pipe[0], active};
    end

    // Round, shift and clip to 16 bits. The half LSB is added here on the top
    // 20 bits, because a three-input sum above maps to LUTs instead of a carry chain.
    /* verilator lint_off UNUSEDSIGNAL */
    logic signed [19:0] rounded;
    /* verilator lint_on UNUSEDSIGNAL */
    logic signed [18:0] shifted;
    logic               high, low;

    assign rounded = sum[36:17] + 20'sd1;
    assign shifted = rounded[19:1];
    assign high    = !shifted[18] && (shifted[17:15] != 3'b000);
    assign low     = shifted[18] && (shifted[17:15] != 3'b111);

    // Zero the sample through the synchronous reset of its flops, which a
    // second, asynchronous reset would push into LUTs
    always_ff @(posedge clk) begin
        if (clear || !active_pipe[1]) begin
            sample <= '0;
            clipped <= 1'b0;
        end else begin
            sample <= (high || low) ? {shifted[18], {15{!shifted[18]}}} : shifted[15:0];
            clipped <= high || low;
        end
    end

endmodule

`default_nettype wire
