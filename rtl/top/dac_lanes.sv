// DAC lane output cells
`default_nettype none

module dac_lanes (
    input  wire        sclk,
    input  wire        eclk,
    input  wire        cell_reset,
    input  wire [15:0] sample,
    output wire [3:0]  lane,
    output wire        word_clock
);

    // Send each lane most significant bit first
    for (genvar index = 0; index < 4; index++) begin : g_lane
        ODDRX2F u_lane (
            .SCLK (sclk),
            .ECLK (eclk),
            .RST  (cell_reset),
            .D0   (sample[4 * index + 3]),
            .D1   (sample[4 * index + 2]),
            .D2   (sample[4 * index + 1]),
            .D3   (sample[4 * index]),
            .Q    (lane[index])
        );
    end

    // Forward the word clock with pattern 1100
    ODDRX2F u_word_clock (
        .SCLK (sclk),
        .ECLK (eclk),
        .RST  (cell_reset),
        .D0   (1'b1),
        .D1   (1'b1),
        .D2   (1'b0),
        .D3   (1'b0),
        .Q    (word_clock)
    );

endmodule

`default_nettype wire
