// DAC lane receiver
`timescale 1fs / 1fs
`default_nettype none

module dac_capture #(
    parameter int DAC = 0
) (
    input wire [3:0] lane,
    input wire       word_clock
);

    import "DPI-C" function void tb_dac_pins(input int dac, input longint time_fs, input int pins);

    // Report every change of the five pins
    // The harness rebuilds the words from these edges, which costs far less
    // simulation time than sampling each bit with its own delay.
    always @(lane or word_clock)
        tb_dac_pins(DAC, longint'($time), {27'd0, word_clock, lane});

endmodule
