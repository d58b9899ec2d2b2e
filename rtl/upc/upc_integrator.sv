// CIC integrator, two samples a clock
`default_nettype none

module upc_integrator #(
    parameter int IN_WIDTH = 22,
    parameter int WIDTH    = 22
) (
    input  wire                       clk,
    input  wire                       clear,
    input  wire signed [IN_WIDTH-1:0] in_even,
    input  wire signed [IN_WIDTH-1:0] in_odd,
    output logic signed [WIDTH-1:0]   out_even,
    output logic signed [WIDTH-1:0]   out_odd
);

    logic signed [WIDTH-1:0] pair_sum, even_delayed;

    // Add the pair ahead of the loop so the loop holds a single add
    always_ff @(posedge clk) begin
        if (clear) begin
            pair_sum <= '0;
            even_delayed <= '0;
        end else begin
            pair_sum <= WIDTH'(in_even) + WIDTH'(in_odd);
            even_delayed <= WIDTH'(in_even);
        end
    end

    // Step the odd sample and rebuild the even one from its predecessor
    always_ff @(posedge clk) begin
        if (clear) begin
            out_odd <= '0;
            out_even <= '0;
        end else begin
            out_odd <= out_odd + pair_sum;
            out_even <= out_odd + even_delayed;
        end
    end

endmodule

`default_nettype wire
