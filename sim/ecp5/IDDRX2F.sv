// ECP5 1:4 input gearing model
`timescale 1ns / 1ps
`default_nettype none

module IDDRX2F #(
    parameter GSR = "ENABLED"
) (
    input  wire D,
    input  wire SCLK,
    input  wire ECLK,
    input  wire RST,
    input  wire ALIGNWD,
    output reg  Q3,
    output reg  Q2,
    output reg  Q1,
    output reg  Q0
);

    reg       sample0;
    reg       sample1;
    reg       sample2;
    reg       sample3;
    reg [3:0] word;
    reg [3:0] transfer;
    reg       sclk_high;
    reg       second_cycle;

    // Sample rising edges and collect the word at each SCLK period start
    always @(posedge ECLK or posedge RST) begin
        if (RST) begin
            sample0 <= 1'b0;
            sample2 <= 1'b0;
            word <= 4'b0;
            transfer <= 4'b0;
            second_cycle <= 1'b0;
        end else if (!sclk_high) begin
            word <= {sample3, sample2, sample1, sample0};
            sample0 <= D;
            second_cycle <= 1'b0;
        end else begin
            transfer <= word;
            sample2 <= D;
            second_cycle <= 1'b1;
        end
    end

    // Sample falling edges and mark the ECLK cycles
    always @(negedge ECLK or posedge RST)
        if (RST) begin
            sample1 <= 1'b0;
            sample3 <= 1'b0;
            sclk_high <= 1'b0;
        end else begin
            sclk_high <= SCLK;
            if (second_cycle)
                sample3 <= D;
            else
                sample1 <= D;
        end

    // Present the word on SCLK, Q0 first received
    always @(posedge SCLK or posedge RST)
        if (RST)
            {Q3, Q2, Q1, Q0} <= 4'b0;
        else
            {Q3, Q2, Q1, Q0} <= transfer;

endmodule

`default_nettype wire
