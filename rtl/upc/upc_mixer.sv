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

    // Subtract with half an LSB of the output
    always_ff @(posedge clk) begin
        sum <= 37'(product_i) - 37'(product_q) + 37'sd131072;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst)        active_pipe <= '0;
        else if (clear) active_pipe <= '0;
        else            active_pipe <= {active_pipe[0], active};
    end

    // Shift and clip to 16 bits
    logic signed [18:0] shifted;
    logic               high, low;

    assign shifted = sum[36:18];
    assign high    = !shifted[18] && (shifted[17:15] != 3'b000);
    assign low     = shifted[18] && (shifted[17:15] != 3'b111);

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            sample <= '0;
            clipped <= 1'b0;
        end else if (clear || !active_pipe[1]) begin
            sample <= '0;
            clipped <= 1'b0;
        end else begin
            sample <= high ? 16'sd32767 : (low ? -16'sd32768 : shifted[15:0]);
            clipped <= high || low;
        end
    end

endmodule

`default_nettype wire
