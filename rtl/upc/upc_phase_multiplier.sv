// Sequential product modulo 2^25
`default_nettype none

module upc_phase_multiplier (
    input  wire         clk,
    input  wire         rst,
    input  wire         clear,
    input  wire         go,
    input  wire  [24:0] multiplicand,
    input  wire  [24:0] multiplier,
    output logic [24:0] product,
    output logic        done
);

    logic [24:0] held_multiplicand;
    logic [24:0] held_multiplier;
    logic [4:0]  remaining;
    logic        busy;

    // Count the bits
    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy <= 1'b0;
            done <= 1'b0;
            remaining <= '0;
        end else if (go) begin
            busy <= 1'b1;
            done <= 1'b0;
            remaining <= 5'd24;
        end else if (clear) begin
            busy <= 1'b0;
            done <= 1'b0;
        end else if (busy) begin
            remaining <= remaining - 5'd1;
            busy <= remaining != 5'd0;
            done <= remaining == 5'd0;
        end else begin
            done <= 1'b0;
        end
    end

    // Shift and add from the top bit, one bit a cycle
    always_ff @(posedge clk) begin
        if (go) begin
            product <= '0;
            held_multiplicand <= multiplicand;
            held_multiplier <= multiplier;
        end else if (busy) begin
            product <= {product[23:0], 1'b0} + (held_multiplier[24] ? held_multiplicand : 25'd0);
            held_multiplier <= {held_multiplier[23:0], 1'b0};
        end
    end

endmodule

`default_nettype wire
