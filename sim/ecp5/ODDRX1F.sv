// ECP5 2:1 output register model
`timescale 1ns / 1ps
`default_nettype none

module ODDRX1F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire RST,
    input  wire D0,
    input  wire D1,
    output reg  Q
);

    reg rise_data;
    reg fall_data;

    initial Q = 1'b0;

    // Capture both bits on the rising edge
    always @(posedge SCLK or posedge RST)
        if (RST) begin
            rise_data <= 1'b0;
            fall_data <= 1'b0;
        end else begin
            rise_data <= D0;
            fall_data <= D1;
        end

    // Drive D0 in the high phase and D1 in the low phase of the next cycle
    // Note that the captured bits are in the list, so the high phase shows the
    // word taken at its own rising edge rather than the one before.
    always @(SCLK or RST or rise_data or fall_data)
        if (RST)
            Q = 1'b0;
        else
            Q = SCLK ? rise_data : fall_data;

endmodule

`default_nettype wire
