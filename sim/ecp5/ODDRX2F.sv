// ECP5 4:1 output gearing model
`timescale 1ns / 1ps
`default_nettype none

module ODDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire D3,
    input  wire D2,
    input  wire D1,
    input  wire D0,
    output wire Q
);

    reg [3:0] captured;
    reg [3:0] transfer;
    reg [3:0] shift;
    reg       sclk_high;
    reg       rise_bit;
    reg       fall_bit;

    // Capture the word on SCLK
    always @(posedge SCLK or posedge RST)
        if (RST)
            captured <= 4'b0;
        else
            captured <= {D3, D2, D1, D0};

    // Move the word across at mid-period and load the shifter
    always @(posedge ECLK or posedge RST) begin
        if (RST) begin
            transfer <= 4'b0;
            shift <= 4'b0;
            fall_bit <= 1'b0;
        end else if (!sclk_high) begin
            shift <= transfer;
            fall_bit <= transfer[1];
        end else begin
            transfer <= captured;
            fall_bit <= shift[3];
        end
    end

    // Mark the ECLK cycles from the SCLK level at each falling edge
    always @(negedge ECLK or posedge RST)
        if (RST) begin
            sclk_high <= 1'b0;
            rise_bit <= 1'b0;
        end else begin
            sclk_high <= SCLK;
            rise_bit <= sclk_high ? transfer[0] : shift[2];
        end

    // Select bits set half a cycle ahead, so Q never glitches
    assign Q = ECLK ? rise_bit : fall_bit;

endmodule

`default_nettype wire
