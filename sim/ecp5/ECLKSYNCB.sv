// ECP5 edge clock synchronizer model
`timescale 1ns / 1ps
`default_nettype none

module ECLKSYNCB (
    input  wire ECLKI,
    input  wire STOP,
    output wire ECLKO
);

    reg stop_meta = 1'b0;
    reg stopped = 1'b0;

    // Retime STOP on falling edges so the gate never cuts a high phase
    always @(negedge ECLKI) begin
        stop_meta <= STOP;
        stopped <= stop_meta;
    end

    assign ECLKO = ECLKI & ~stopped;

endmodule

`default_nettype wire
