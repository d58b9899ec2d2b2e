// Start-second seed
`default_nettype none

module fm_seed #(
    parameter longint MULTIPLIER = 19,
    parameter longint MODULUS    = 240,
    parameter int     WIDTH      = 8
) (
    input  wire logic             clk,
    input  wire logic             rst,
    input  wire logic             start,
    input  wire logic [31:0]      seconds,
    output      logic [WIDTH-1:0] result,
    output      logic             done
);

    localparam logic [WIDTH:0] MOD    = (WIDTH+1)'(MODULUS);
    localparam logic [WIDTH:0] FACTOR = (WIDTH+1)'(MULTIPLIER % MODULUS);

    logic [31:0]    bits;
    logic [5:0]     count;
    logic           busy;
    logic [WIDTH:0] doubled;
    logic [WIDTH:0] reduced;
    logic [WIDTH:0] added;
    logic [WIDTH-1:0] next;

    // Double, then add the factor for a one bit, reducing after each step
    always_comb begin
        doubled = {result, 1'b0};
        reduced = (doubled >= MOD) ? doubled - MOD : doubled;
        added   = reduced + (bits[31] ? FACTOR : '0);
        next    = WIDTH'((added >= MOD) ? added - MOD : added);

        // A factor of zero leaves nothing to compute, as for the pilot in the image
        if (FACTOR == '0) next = '0;
    end

    always_ff @(posedge clk or posedge rst) begin
        if (rst) begin
            busy   <= 1'b0;
            done   <= 1'b0;
            count  <= '0;
            bits   <= '0;
            result <= '0;
        end else begin
            done <= 1'b0;
            if (start) begin
                busy   <= 1'b1;
                count  <= '0;
                bits   <= seconds;
                result <= '0;
            end else if (busy) begin
                result <= next;
                bits   <= {bits[30:0], 1'b0};
                count  <= count + 6'd1;
                if (count == 6'd31) begin
                    busy <= 1'b0;
                    done <= 1'b1;
                end
            end
        end
    end

endmodule

`default_nettype wire
