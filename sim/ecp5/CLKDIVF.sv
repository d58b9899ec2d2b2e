// ECP5 clock divider model
`timescale 1ns / 1ps
`default_nettype none

module CLKDIVF #(
    parameter GSR = "DISABLED",
    parameter DIV = "2.0"
) (
    input  wire CLKI,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  CDIVX
);

    `include "ecp5_seed.vh"

    localparam integer HALF = (DIV == "4.0") ? 2 : 1;

    integer seed;
    integer count;
    reg     align_last;

    initial begin
        if (DIV != "2.0" && DIV != "4.0")
            $fatal(1, "%m: DIV %s is not modelled", DIV);
        seed = instance_seed($sformatf("%m"));
        CDIVX = 1'b0;
        count = 0;
        align_last = 1'b0;
    end

    // Start on a random input edge after reset, as the silicon does
    always @(posedge CLKI or posedge RST) begin
        if (RST) begin
            CDIVX <= 1'b0;
            seed = random_step(seed);
            count = -(seed & 1);
            align_last = 1'b0;
        end else begin
            if (ALIGNWD && !align_last)
                count = count - 1;
            align_last = ALIGNWD;
            count = count + 1;
            if (count >= HALF) begin
                count = 0;
                CDIVX <= ~CDIVX;
            end
        end
    end

endmodule

`default_nettype wire
